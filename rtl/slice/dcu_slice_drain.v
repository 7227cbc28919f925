// Enable and drain control: stops both streams at one run boundary.
module dcu_slice_drain (
  input  clk,
  input  reset_n,
  input  enable,

  // pin handshakes
  input  ready_a,
  input  accept_a,
  input  last_a,
  input  ready_b,
  input  accept_b,
  input  last_b,
  output allow_a_next,
  output allow_b_next,

  // beats in the pin registers
  input  pin_a_valid,
  input  pin_a_last,
  input  pin_b_valid,
  input  pin_b_last,

  // merge handshakes
  input  merge_take_a,
  input  merge_last_a,
  input  merge_take_b,
  input  merge_last_b,
  input  merge_run_end,

  input  pipeline_empty,     // staging, reduction, result FIFO and link
  output drained
);

  // RUN COUNT AT THE PINS
  // lead counts last beats accepted on A minus those on B. The merge cannot pass
  // a run boundary, so the lead is bounded by what staging and the merge hold.
  // The registers follow the beats in the pin registers, a cycle after they
  // were accepted, so the pins themselves only drive the final selects below.
  reg [8:0] lead_counted;
  reg       mid_a_counted;
  reg       mid_b_counted;

  wire [8:0] lead;
  wire       mid_a;
  wire       mid_b;

  assign lead = lead_counted + {8'd0, pin_a_valid & pin_a_last} - {8'd0, pin_b_valid & pin_b_last};
  assign mid_a = pin_a_valid ? ~pin_a_last : mid_a_counted;
  assign mid_b = pin_b_valid ? ~pin_b_last : mid_b_counted;

  always @(posedge clk) begin
    if (!reset_n) begin
      lead_counted <= 9'd0;
      mid_a_counted <= 1'b0;
      mid_b_counted <= 1'b0;
    end else begin
      lead_counted <= lead;
      mid_a_counted <= mid_a;
      mid_b_counted <= mid_b;
    end
  end

  // ACCEPT RULE
  wire lead_zero_down;
  wire lead_zero_same;
  wire lead_zero_up;
  wire lead_negative_down;
  wire lead_negative_same;
  wire lead_negative_up;
  wire step_a;
  wire step_b;
  wire mid_a_next;
  wire mid_b_next;
  reg  lead_negative;
  reg  lead_zero;

  assign lead_zero_down = lead == 9'd1;
  assign lead_zero_same = lead == 9'd0;
  assign lead_zero_up = lead == 9'h1FF;
  assign lead_negative_down = lead[8] | lead_zero_same;
  assign lead_negative_same = lead[8];
  assign lead_negative_up = lead[8] & ~lead_zero_up;

  assign step_a = accept_a & last_a;
  assign step_b = accept_b & last_b;
  assign mid_a_next = accept_a ? ~last_a : mid_a;
  assign mid_b_next = accept_b ? ~last_b : mid_b;

  always @(*) begin
    case ({step_a, step_b})
      2'b10: begin
        lead_negative = lead_negative_up;
        lead_zero = lead_zero_up;
      end
      2'b01: begin
        lead_negative = lead_negative_down;
        lead_zero = lead_zero_down;
      end
      default: begin
        lead_negative = lead_negative_same;
        lead_zero = lead_zero_same;
      end
    endcase
  end

  // With enable low a stream goes on while its last count is below
  // max(last_a + mid_a, last_b + mid_b).
  assign allow_a_next = enable | mid_a_next | lead_negative | (lead_zero & mid_b_next);
  assign allow_b_next = enable | mid_b_next | (~lead_negative & ~lead_zero) | (lead_zero & mid_a_next);

  // RUNS INSIDE THE MERGE
  reg [7:0] merge_pending_a;
  reg [7:0] merge_pending_b;
  reg       merge_mid_a;
  reg       merge_mid_b;

  wire last_in_a;
  wire last_in_b;

  assign last_in_a = merge_take_a & merge_last_a;
  assign last_in_b = merge_take_b & merge_last_b;

  always @(posedge clk) begin
    if (!reset_n) begin
      merge_pending_a <= 8'd0;
      merge_pending_b <= 8'd0;
      merge_mid_a <= 1'b0;
      merge_mid_b <= 1'b0;
    end else begin
      merge_pending_a <= merge_pending_a + {7'd0, last_in_a} - {7'd0, merge_run_end};
      merge_pending_b <= merge_pending_b + {7'd0, last_in_b} - {7'd0, merge_run_end};
      if (merge_take_a) begin
        merge_mid_a <= ~merge_last_a;
      end
      if (merge_take_b) begin
        merge_mid_b <= ~merge_last_b;
      end
    end
  end

  // DRAINED
  reg drained_q;

  wire stopped;
  wire merge_idle;

  assign stopped = (lead == 9'd0) & ~mid_a & ~mid_b & ~ready_a & ~ready_b;
  assign merge_idle = (merge_pending_a == 8'd0) & (merge_pending_b == 8'd0) & ~merge_mid_a & ~merge_mid_b;

  always @(posedge clk) begin
    if (!reset_n) begin
      drained_q <= 1'b0;
    end else begin
      drained_q <= ~enable & stopped & merge_idle & pipeline_empty;
    end
  end

  assign drained = drained_q;

endmodule
