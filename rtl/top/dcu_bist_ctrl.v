// Core-domain BIST control: start and abort from the TAP, status of the five March C- engines.
module dcu_bist_ctrl (
  input             clk,
  input             rst_n,

  // TAP LEVELS, TCK DOMAIN
  input             tap_start,
  input             tap_abort,

  // ENGINES
  output reg [4:0]  bist_start,        // one-cycle pulse, one flop per engine
  output reg [4:0]  bist_abort,        // level, one flop per engine
  input      [4:0]  engine_done,       // slices 0 to 3, then the output buffer
  input      [55:0] engine_fail,       // SRAM index order

  // STATUS
  output reg        status_done,
  output reg        status_pass,
  output reg        status_aborted,
  output reg [5:0]  status_index,
  output reg [55:0] status_fail
);

  wire       start_sync;
  wire       abort_sync;
  reg        start_seen;
  reg        aborting;
  reg        running;
  reg        finishing;
  reg        indexing;
  reg  [4:0] done_q;
  reg  [4:0] done_low_seen;
  reg [55:0] fail_q;
  wire       start;
  wire       finish;

  // CROSSINGS
  dcu_sync #(.WIDTH(1)) u_start_sync (
    .clk      (clk),
    .async_in (tap_start),
    .sync_out (start_sync)
  );

  dcu_sync #(.WIDTH(1)) u_abort_sync (
    .clk      (clk),
    .async_in (tap_abort),
    .sync_out (abort_sync)
  );

  // START DETECTION
  // The edge flop resets to 1, so a start level that is already high when
  // the core leaves reset does not start BIST.
  always @(posedge clk) begin
    if (!rst_n) begin
      start_seen <= 1'b1;
    end else begin
      start_seen <= start_sync;
    end
  end

  assign start = start_sync & ~start_seen & ~running;

  // Each engine takes start and abort from its own flop, so that each flop
  // can be placed beside its slice and not in one spot for all five.
  always @(posedge clk) begin
    if (!rst_n) begin
      bist_start <= 5'd0;
      bist_abort <= 5'd0;
      aborting <= 1'b0;
    end else begin
      bist_start <= {5{start}};
      bist_abort <= {5{abort_sync}};
      aborting <= abort_sync;
    end
  end

  // ENGINE STATUS
  always @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 5'd0;
    end else begin
      done_q <= engine_done;
    end
  end

  always @(posedge clk) begin
    fail_q <= engine_fail;
  end

  // An engine counts as finished once its done has been seen low after the
  // start, whatever its latency from the start pulse. An abort ends the run at
  // once, because an engine that sees it before the start may not clear done.
  always @(posedge clk) begin
    if (!rst_n) begin
      done_low_seen <= 5'd0;
    end else if (start) begin
      done_low_seen <= 5'd0;
    end else begin
      done_low_seen <= done_low_seen | ~done_q;
    end
  end

  assign finish = running & ((&(done_low_seen & done_q)) | aborting);

  always @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      finishing <= 1'b0;
      indexing <= 1'b0;
    end else begin
      running <= (running & ~finish) | start;
      finishing <= finish;
      indexing <= finishing;
    end
  end

  // LOWEST FAILING INDEX
  // Found within groups of eight SRAMs first and then across the groups, one
  // cycle each, so done rises three cycles after the finish.
  reg  [6:0]  group_fail_next;
  reg  [20:0] group_lowest_next;       // lowest failing SRAM within each group
  reg  [6:0]  group_fail;
  reg  [20:0] group_lowest;
  reg  [5:0]  lowest_fail;

  integer group;
  integer member;
  integer candidate;

  always @(*) begin
    for (group = 0; group < 7; group = group + 1) begin
      group_fail_next[group] = |status_fail[8 * group +: 8];
      group_lowest_next[3 * group +: 3] = 3'd0;
      for (member = 7; member >= 0; member = member - 1) begin
        if (status_fail[8 * group + member]) begin
          group_lowest_next[3 * group +: 3] = member[2:0];
        end
      end
    end
  end

  always @(posedge clk) begin
    group_fail <= group_fail_next;
    group_lowest <= group_lowest_next;
  end

  always @(*) begin
    lowest_fail = 6'd0;
    for (candidate = 6; candidate >= 0; candidate = candidate - 1) begin
      if (group_fail[candidate]) begin
        lowest_fail = {candidate[2:0], group_lowest[3 * candidate +: 3]};
      end
    end
  end

  // STATUS
  // The core reset clears only the done flag. tck captures the other fields
  // behind its synchronized copy, which stays high for two more tck edges, so
  // they must hold until the next start clears them.
  always @(posedge clk) begin
    if (!rst_n) begin
      status_done <= 1'b0;
    end else if (start) begin
      status_done <= 1'b0;
    end else if (indexing) begin
      status_done <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      status_pass <= 1'b0;
      status_aborted <= 1'b0;
      status_index <= 6'd0;
      status_fail <= 56'd0;
    end else begin
      if (running & aborting) begin
        status_aborted <= 1'b1;
      end
      if (finish) begin
        status_fail <= fail_q;
      end
      if (indexing) begin
        status_pass <= ~status_aborted & ~(|status_fail);
        status_index <= lowest_fail;
      end
    end
  end

endmodule
