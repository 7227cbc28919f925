// IEEE 1149.1 test access port for scan mode, BIST start and BIST status.
module dcu_tap (
  input         tck,
  input         trst_n,
  input         tms,
  input         tdi,
  output        tdo,

  // MODES
  output        test_mode,
  output        bist_start,            // level, rises at Update-IR of BIST_START
  output        bist_abort,            // TAP in reset or Test-Logic-Reset

  // BIST STATUS, CORE DOMAIN
  input         status_done,
  input         status_pass,
  input         status_aborted,
  input  [5:0]  status_index,
  input  [55:0] status_fail
);

  // Controller states, in the usual encoding
  localparam [3:0] EXIT2_DR   = 4'h0;
  localparam [3:0] EXIT1_DR   = 4'h1;
  localparam [3:0] SHIFT_DR   = 4'h2;
  localparam [3:0] PAUSE_DR   = 4'h3;
  localparam [3:0] SELECT_IR  = 4'h4;
  localparam [3:0] UPDATE_DR  = 4'h5;
  localparam [3:0] CAPTURE_DR = 4'h6;
  localparam [3:0] SELECT_DR  = 4'h7;
  localparam [3:0] EXIT2_IR   = 4'h8;
  localparam [3:0] EXIT1_IR   = 4'h9;
  localparam [3:0] SHIFT_IR   = 4'hA;
  localparam [3:0] PAUSE_IR   = 4'hB;
  localparam [3:0] IDLE       = 4'hC;
  localparam [3:0] UPDATE_IR  = 4'hD;
  localparam [3:0] CAPTURE_IR = 4'hE;
  localparam [3:0] RESET      = 4'hF;

  // Instructions
  localparam [3:0] IDCODE      = 4'b0001;
  localparam [3:0] SCAN_MODE   = 4'b0010;
  localparam [3:0] BIST_START  = 4'b0011;
  localparam [3:0] BIST_STATUS = 4'b0100;

  localparam [31:0] IDCODE_VALUE = 32'h1DC00001;

  reg  [3:0]  state;
  reg  [3:0]  state_next;
  reg  [3:0]  ir_shift;
  reg  [3:0]  instruction;
  reg         test_mode_q;
  reg         start_q;
  reg         abort_q;
  reg  [64:0] dr;
  reg  [64:0] dr_capture;
  reg         tdo_q;
  wire        done_sync;

  // STATE MACHINE
  always @(*) begin
    case (state)
      RESET:      state_next = tms ? RESET : IDLE;
      IDLE:       state_next = tms ? SELECT_DR : IDLE;
      SELECT_DR:  state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  state_next = tms ? SELECT_DR : IDLE;
      SELECT_IR:  state_next = tms ? RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:    state_next = tms ? SELECT_DR : IDLE;
    endcase
  end

  // The TAP flops reset from the pin without tck, as IEEE 1149.1 requires,
  // so that power-up with tck stopped leaves scan mode off.
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= RESET;
    end else begin
      state <= state_next;
    end
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      abort_q <= 1'b1;
    end else begin
      abort_q <= (state_next == RESET);
    end
  end

  // INSTRUCTION REGISTER
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IDCODE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IDCODE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // The current instruction and its levels change on the falling edge of tck
  // in Update-IR and Test-Logic-Reset. The start level drops at every
  // Capture-IR, so loading BIST_START again gives a new rising edge.
  always @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
      test_mode_q <= 1'b0;
      start_q <= 1'b0;
    end else if (state == RESET) begin
      instruction <= IDCODE;
      test_mode_q <= 1'b0;
      start_q <= 1'b0;
    end else if (state == CAPTURE_IR) begin
      start_q <= 1'b0;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
      test_mode_q <= (ir_shift == SCAN_MODE);
      start_q <= (ir_shift == BIST_START);
    end
  end

  // The pin also gates test_mode, which selects the reset bypass, so that scan
  // mode is off from the first instant of power-up whatever the flop holds.
  assign test_mode = test_mode_q & trst_n;
  assign bist_start = start_q;
  assign bist_abort = abort_q;

  // DATA REGISTERS
  dcu_sync #(.WIDTH(1)) u_done_sync (
    .clk      (tck),
    .async_in (status_done),
    .sync_out (done_sync)
  );

  // The status is held once done, so it is captured only behind the synchronized done.
  always @(*) begin
    dr_capture = 65'd0;
    if (instruction == IDCODE) begin
      dr_capture[31:0] = IDCODE_VALUE;
    end else if ((instruction == BIST_STATUS) & done_sync) begin
      dr_capture = {status_fail, status_index, status_aborted, status_pass, 1'b1};
    end
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr <= 65'd0;
    end else if (state == CAPTURE_DR) begin
      dr <= dr_capture;
    end else if (state == SHIFT_DR) begin
      if (instruction == IDCODE) begin
        dr[31:0] <= {tdi, dr[31:1]};
      end else if (instruction == BIST_STATUS) begin
        dr <= {tdi, dr[64:1]};
      end else begin
        dr[0] <= tdi;
      end
    end
  end

  // TDO
  always @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else if (state == SHIFT_DR) begin
      tdo_q <= dr[0];
    end else if (state == SHIFT_IR) begin
      tdo_q <= ir_shift[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

endmodule
