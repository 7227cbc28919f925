`timescale 1ns/1ps

module dcu_tb;

  import dcu_model_pkg::*;
  import dcu_traffic_pkg::*;

  // REGISTER MAP AND TAP CODES

  localparam bit [9:0]  ADDR_ID         = 10'h000;
  localparam bit [9:0]  ADDR_CONTROL    = 10'h001;
  localparam bit [9:0]  ADDR_STATUS     = 10'h002;
  localparam bit [31:0] ID_VALUE        = 32'h4443_5501;
  localparam bit [31:0] IDCODE_VALUE    = 32'h1DC0_0001;

  localparam bit [3:0]  IR_IDCODE       = 4'b0001;
  localparam bit [3:0]  IR_SCAN_MODE    = 4'b0010;
  localparam bit [3:0]  IR_BIST_START   = 4'b0011;
  localparam bit [3:0]  IR_BIST_STATUS  = 4'b0100;
  localparam bit [3:0]  IR_BYPASS       = 4'b1111;

  localparam int        REG_TIMEOUT     = 400;    // reg_clk cycles
  localparam int        BIST_TIMEOUT    = 60000;  // clk cycles

  // March C- makes ten passes over the 256-word SRAMs, so BIST cannot finish in fewer than 2,560
  // core cycles. The margin covers the TAP's own latency around BIST_START.
  localparam int        BIST_MIN_CYCLES = 2400;

  // A lone slice behind a stalled output fills its staging, its result FIFO and the output buffer
  // before ready falls. With four-record groups each pair of A and B beats makes one row, so each
  // stream takes at least 124 + 256 + 512 beats.
  localparam int        FILL_MIN_BEATS  = 124 + 256 + 512;

  function automatic bit [9:0] key_lo_addr(int slice);
    return 10'h010 + 10'(4 * slice);
  endfunction

  function automatic bit [9:0] key_hi_addr(int slice);
    return 10'h011 + 10'(4 * slice);
  endfunction

  function automatic bit [9:0] key_hi_top_addr(int slice);
    return 10'h012 + 10'(4 * slice);
  endfunction

  // counter 0 is DISTINCT, 1 MATCH and 2 DROPPED
  function automatic bit [9:0] counter_addr(int slice, int counter);
    return 10'h040 + 10'(8 * slice + 2 * counter);
  endfunction

  // CLOCKS

  real  clk_period_ns = 0.7407;
  logic clk = 0;
  logic reg_clk = 0;
  logic tck = 0;
  bit   tck_run = 0;
  bit   reg_clk_run = 1;                // reg_clk stops low while this is 0

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 0.7407;
    forever begin
      #(clk_period_ns / 2.0) clk = 1;
      #(clk_period_ns / 2.0) clk = 0;
    end
  end

  // The offsets keep the three clocks from sharing edges at the start.
  initial begin
    #1.3;
    forever begin
      #2.5;
      if (reg_clk_run || reg_clk) reg_clk = ~reg_clk;
    end
  end

  initial begin
    #3.7;
    forever begin
      #10.0;
      if (tck_run || tck) tck = ~tck;
    end
  end

  // DUT

  logic         rst_n = 0;
  logic         reg_rst_n = 0;
  logic         trst_n = 1;           // falls at the start of each test, so the TAP sees an edge
  logic         tms = 1;
  logic         tdi = 0;
  wire          tdo;

  logic [511:0] stream_data [8];
  logic [3:0]   stream_count [8];
  logic [7:0]   stream_last = 0;
  logic [7:0]   stream_valid = 0;
  wire  [7:0]   stream_ready;

  wire  [511:0] result_data;
  wire  [3:0]   result_keep;
  wire  [1:0]   result_slice;
  wire          result_last;
  wire          result_valid;
  logic         result_ready = 0;

  logic         reg_req = 0;
  logic         reg_write = 0;
  logic [9:0]   reg_addr = 0;
  logic [31:0]  reg_wdata = 0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  logic         scan_en = 0;
  logic [103:0] scan_in = 0;
  wire  [103:0] scan_out;

  initial begin
    for (int i = 0; i < 8; i++) begin
      stream_data[i] = 0;
      stream_count[i] = 0;
    end
  end

  dcu_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .stream0_a_data    (stream_data[0]),
    .stream0_a_count   (stream_count[0]),
    .stream0_a_last    (stream_last[0]),
    .stream0_a_valid   (stream_valid[0]),
    .stream0_a_ready   (stream_ready[0]),
    .stream0_b_data    (stream_data[1]),
    .stream0_b_count   (stream_count[1]),
    .stream0_b_last    (stream_last[1]),
    .stream0_b_valid   (stream_valid[1]),
    .stream0_b_ready   (stream_ready[1]),
    .stream1_a_data    (stream_data[2]),
    .stream1_a_count   (stream_count[2]),
    .stream1_a_last    (stream_last[2]),
    .stream1_a_valid   (stream_valid[2]),
    .stream1_a_ready   (stream_ready[2]),
    .stream1_b_data    (stream_data[3]),
    .stream1_b_count   (stream_count[3]),
    .stream1_b_last    (stream_last[3]),
    .stream1_b_valid   (stream_valid[3]),
    .stream1_b_ready   (stream_ready[3]),
    .stream2_a_data    (stream_data[4]),
    .stream2_a_count   (stream_count[4]),
    .stream2_a_last    (stream_last[4]),
    .stream2_a_valid   (stream_valid[4]),
    .stream2_a_ready   (stream_ready[4]),
    .stream2_b_data    (stream_data[5]),
    .stream2_b_count   (stream_count[5]),
    .stream2_b_last    (stream_last[5]),
    .stream2_b_valid   (stream_valid[5]),
    .stream2_b_ready   (stream_ready[5]),
    .stream3_a_data    (stream_data[6]),
    .stream3_a_count   (stream_count[6]),
    .stream3_a_last    (stream_last[6]),
    .stream3_a_valid   (stream_valid[6]),
    .stream3_a_ready   (stream_ready[6]),
    .stream3_b_data    (stream_data[7]),
    .stream3_b_count   (stream_count[7]),
    .stream3_b_last    (stream_last[7]),
    .stream3_b_valid   (stream_valid[7]),
    .stream3_b_ready   (stream_ready[7]),
    .result_data       (result_data),
    .result_keep       (result_keep),
    .result_slice      (result_slice),
    .result_last       (result_last),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // BENCH STATE

  dcu_slice_model slice_model [4];
  dcu_traffic     traffic;

  typedef string string_list_t[$];

  string  test_name = "workload";
  bit     checks_armed = 0;
  longint cycle = 0;

  bit [7:0] stream_hold = 0;           // source paused by the test
  int       stream_budget [8];         // beats a source may still offer, -1 for no limit
  int       stream_valid_pct [8];     // chance of offering a waiting beat in a cycle
  int       result_ready_pct = 100;
  bit       result_stall = 0;

  bit [3:0] enable_shadow = 0;         // slices that may run, as far as software knows
  bit [3:0] control_value = 0;
  bit [3:0] refused_expected = 0;
  int       stopped_cycles [4];
  int       quiet_cycles [8];          // cycles since the stream last offered a beat
  int       enabled_cycles [4];        // cycles since software last enabled the slice
  longint   closed_cycle [8];          // cycle in which the stream's last beat was taken
  int       accepted_beats [8];
  bit       control_in_flight = 0;

  bit       core_sync1 = 0;
  bit       core_sync2 = 0;
  bit       core_window = 1;           // core logic held in reset before this edge
  bit       reg_sync1 = 0;
  bit       reg_sync2 = 0;
  bit       reg_window = 1;
  bit       test_mode = 0;             // TAP instruction is SCAN_MODE
  event     core_reset_entered;

  // output beat waiting for result_ready
  bit         held_valid = 0;
  bit [511:0] held_data = 0;
  bit [3:0]   held_keep = 0;
  bit [1:0]   held_slice = 0;
  bit         held_last = 0;

  // throughput window
  bit     measuring = 0;
  longint window_cycles = 0;
  longint window_results = 0;
  longint window_records = 0;
  longint window_beats [4];


  function automatic void reset_core_state();
    for (int s = 0; s < 4; s++) begin
      slice_model[s].reset();
      stopped_cycles[s] = 0;
    end
    traffic.flush();
    enable_shadow = 0;
    control_value = 0;
    refused_expected = 0;
  endfunction

  function automatic bit slice_stopped(int s);
    return !enable_shadow[s] &&
           slice_model[s].lasts[0] == slice_model[s].lasts[1] &&
           slice_model[s].open_length[0] == 0 && slice_model[s].open_length[1] == 0;
  endfunction

  // CORE CLOCK MONITOR AND DRIVERS

  always @(posedge clk) begin
    bit       window;
    bit       pin_reset;
    bit [7:0] taken;

    cycle++;

    // reset window of the core domain
    window = test_mode ? !core_sync1 : !core_sync2;
    core_sync2 = core_sync1;
    core_sync1 = rst_n;

    // In scan mode the pin reaches the reset nets directly, so the outputs may fall before this edge.
    pin_reset = test_mode && !rst_n;

    if (window && !core_window) begin
      reset_core_state();
      stream_valid <= 0;
      held_valid = 0;
      -> core_reset_entered;
    end
    core_window = window;

    // handshake outputs
    if (checks_armed) begin
      if ($isunknown(stream_ready) || $isunknown(result_valid)) begin
        report_error($sformatf("unknown handshake output: stream ready %b, result_valid %b", stream_ready, result_valid));
      end
      if (window && (stream_ready != 0 || result_valid !== 1'b0)) begin
        report_error($sformatf("core in reset but stream ready %b, result_valid %b", stream_ready, result_valid));
      end
      for (int s = 0; s < 4; s++) begin
        if (!window && stopped_cycles[s] >= 2 && stream_ready[2*s +: 2] != 0) begin
          report_error($sformatf("slice %0d is disabled and stopped but ready is %b", s, stream_ready[2*s +: 2]));
        end
      end

      // An enabled slice with nothing left in flight has empty staging, so ready must be high.
      for (int i = 0; i < 8; i++) begin
        if (!window && !pin_reset && enabled_cycles[i/2] >= 64 && quiet_cycles[i] >= 64 &&
            slice_model[i/2].idle() && stream_ready[i] !== 1'b1) begin
          report_error($sformatf("stream %0d ready is low on an enabled slice with empty staging", i));
        end
      end
      if (held_valid && !window && !pin_reset) begin
        if (result_valid !== 1'b1 || result_data !== held_data || result_keep !== held_keep ||
            result_slice !== held_slice || result_last !== held_last) begin
          report_error("output beat changed or withdrawn before it was taken");
        end
      end
      if (result_valid === 1'b1 && $isunknown({result_keep, result_slice, result_last})) begin
        report_error("unknown result_keep, result_slice or result_last on a valid beat");
      end
    end

    // stream handshakes
    for (int i = 0; i < 8; i++) begin
      taken[i] = stream_valid[i] && stream_ready[i] === 1'b1;
      if (taken[i] && checks_armed && !window) begin
        if (stopped_cycles[i/2] >= 1) begin
          report_error($sformatf("stream %0d accepted a beat while slice %0d was disabled and stopped", i, i/2));
        end
        slice_model[i/2].accept(i % 2, stream_data[i], stream_count[i], stream_last[i]);
        accepted_beats[i]++;
        if (measuring) begin
          window_records += stream_last[i] ? ((stream_count[i] > 8) ? 8 : stream_count[i]) : 8;
        end
      end
      if (taken[i] && stream_last[i]) closed_cycle[i] = cycle;
      if (taken[i] && traffic.queue[i].size() > 0) void'(traffic.queue[i].pop_front());
    end
    for (int s = 0; s < 4; s++) begin
      stopped_cycles[s] = slice_stopped(s) ? stopped_cycles[s] + 1 : 0;
    end
    for (int i = 0; i < 8; i++) begin
      quiet_cycles[i] = (stream_valid[i] || window) ? 0 : quiet_cycles[i] + 1;
    end
    for (int s = 0; s < 4; s++) begin
      enabled_cycles[s] = (control_value[s] && !control_in_flight && !window) ? enabled_cycles[s] + 1 : 0;
    end

    // output handshake
    if (result_valid === 1'b1 && result_ready && checks_armed && !window && !$isunknown(result_slice)) begin
      slice_model[result_slice].observe(result_data, result_keep, result_last, cycle);
      if (measuring) begin
        window_beats[result_slice]++;
        window_results += $countones(result_keep);
      end
    end
    held_valid = result_valid === 1'b1 && !result_ready && !window;
    held_data = result_data;
    held_keep = result_keep;
    held_slice = result_slice;
    held_last = result_last;
    if (measuring) window_cycles++;

    // next stream beats
    for (int i = 0; i < 8; i++) begin
      if (!stream_valid[i] || taken[i]) begin
        if (traffic.queue[i].size() > 0 && !stream_hold[i] && stream_budget[i] != 0 &&
            $urandom_range(99) < stream_valid_pct[i]) begin
          if (stream_budget[i] > 0) stream_budget[i]--;
          stream_valid[i] <= 1;
          stream_data[i] <= traffic.queue[i][0].data;
          stream_count[i] <= traffic.queue[i][0].count;
          stream_last[i] <= traffic.queue[i][0].last;
        end else begin
          stream_valid[i] <= 0;
        end
      end
    end
    result_ready <= !result_stall && $urandom_range(99) < result_ready_pct;
  end

  // REGISTER PORT MONITOR

  bit        ack_before = 0;
  bit [31:0] rdata_before = 0;

  always @(posedge reg_clk) begin
    bit window;
    window = test_mode ? !reg_sync1 : !reg_sync2;
    reg_sync2 = reg_sync1;
    reg_sync1 = reg_rst_n;
    reg_window = window;
    if (checks_armed) begin
      if ($isunknown(reg_ack)) report_error("unknown reg_ack");
      if (window) begin
        if (reg_ack !== 1'b0 || reg_rdata !== 32'h0) begin
          report_error($sformatf("register port in reset but reg_ack %b reg_rdata %h", reg_ack, reg_rdata));
        end
      end else begin
        if (reg_ack === 1'b1 && !ack_before && !reg_req) report_error("reg_ack rose without a request");
        if (reg_ack === 1'b0 && ack_before && reg_req) report_error("reg_ack fell while reg_req was high");
        if (reg_ack === 1'b1 && ack_before && reg_rdata !== rdata_before) begin
          report_error($sformatf("reg_rdata moved from %h to %h while reg_ack was high", rdata_before, reg_rdata));
        end
      end
    end
    ack_before = reg_ack === 1'b1;
    rdata_before = reg_rdata;
  end

  // REGISTER PORT MASTER

  realtime ack_time = 0;
  longint  request_cycle = 0;          // core cycle at the first reg_clk edge that sees the request

  // The master drives just after the edge, clear of the monitor's sampling. With at_once the
  // request follows the current edge, for the first cycle after a reset.
  task automatic reg_access(input bit write, input bit [9:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, input bit at_once = 0);
    int waited;
    read_data = 0;
    if (!at_once) @(posedge reg_clk);
    #0.2;
    reg_req = 1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    if (write && address == ADDR_CONTROL) begin
      enable_shadow |= data[3:0];
      control_in_flight = 1;
    end

    waited = 0;
    do begin
      @(posedge reg_clk);
      if (waited == 0) request_cycle = cycle;
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      report_error($sformatf("no reg_ack for %s of address %h", write ? "write" : "read", address));
      control_in_flight = 0;
      #0.2;
      reg_req = 0;
      return;
    end
    read_data = reg_rdata;
    ack_time = $realtime;
    if (write && address == ADDR_CONTROL) begin
      enable_shadow = data[3:0];
      control_value = data[3:0];
      control_in_flight = 0;
    end
    #0.2;
    reg_req = 0;

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < REG_TIMEOUT);
    if (reg_ack !== 1'b0) report_error($sformatf("reg_ack stayed high after the request for %h fell", address));
  endtask

  task automatic reg_write_word(input bit [9:0] address, input bit [31:0] data);
    bit [31:0] ignored;
    reg_access(1, address, data, ignored);
  endtask

  task automatic reg_read_word(input bit [9:0] address, output bit [31:0] data, input bit at_once = 0);
    reg_access(0, address, 0, data, at_once);
  endtask

  task automatic reg_expect(input bit [9:0] address, input bit [31:0] expected, input string what,
                            input bit at_once = 0);
    bit [31:0] data;
    reg_read_word(address, data, at_once);
    if (data !== expected) report_error($sformatf("%s (address %h) read %h, expected %h", what, address, data, expected));
  endtask

  // TAP MONITOR

  typedef enum int {
    TLR, RTI, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TLR;
  bit [3:0]   tap_instruction = IR_IDCODE;
  bit [3:0]   ir_shift = 0;
  bit [64:0]  dr_shift = 0;
  int         dr_length = 1;
  bit         dr_known = 1;
  bit         tdo_armed = 0;

  function automatic tap_state_t tap_next(tap_state_t state, bit mode);
    case (state)
      TLR:        return mode ? TLR : RTI;
      RTI:        return mode ? SELECT_DR : RTI;
      SELECT_DR:  return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  return mode ? SELECT_DR : RTI;
      SELECT_IR:  return mode ? TLR : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   return mode ? UPDATE_IR : SHIFT_IR;
      default:    return mode ? SELECT_DR : RTI;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TLR;
      tap_instruction <= IR_IDCODE;
    end else begin
      bit expected_tdo;
      bit known;
      known = 1;
      expected_tdo = 0;
      if (tap_state == SHIFT_IR) begin
        expected_tdo = ir_shift[0];
      end else if (tap_state == SHIFT_DR) begin
        expected_tdo = dr_shift[0];
        known = dr_known;
      end
      if (checks_armed && tdo_armed && known && tdo !== expected_tdo) begin
        report_error($sformatf("tdo %b in TAP state %s, expected %b", tdo, tap_state.name(), expected_tdo));
      end

      case (tap_state)
        CAPTURE_IR: ir_shift <= 4'b0001;
        SHIFT_IR:   ir_shift <= {tdi, ir_shift[3:1]};
        CAPTURE_DR: begin
          dr_known <= tap_instruction != IR_BIST_STATUS;
          case (tap_instruction)
            IR_IDCODE: begin
              dr_shift <= {33'b0, IDCODE_VALUE};
              dr_length <= 32;
            end
            IR_BIST_STATUS: begin
              dr_shift <= 0;
              dr_length <= 65;
            end
            default: begin
              dr_shift <= 0;
              dr_length <= 1;
            end
          endcase
        end
        SHIFT_DR: begin
          bit [64:0] shifted;
          shifted = dr_shift >> 1;
          shifted[dr_length - 1] = tdi;
          dr_shift <= shifted;
        end
        UPDATE_IR:  tap_instruction <= ir_shift;
        default: ;
      endcase

      if (tap_next(tap_state, tms) == TLR) tap_instruction <= IR_IDCODE;
      tap_state <= tap_next(tap_state, tms);
    end
  end

  // tdo is judged once a falling edge of tck has followed the TAP reset
  always @(negedge tck or negedge trst_n) begin
    tdo_armed <= trst_n;
  end

  always @(*) test_mode = trst_n && tap_instruction == IR_SCAN_MODE;

  // TAP MASTER

  task automatic tap_cycle(input bit mode, input bit data_in, output bit data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  // Leaves Test-Logic-Reset on the first rising edge of tck.
  task automatic tap_restart();
    bit ignored;
    tms = 0;
    tck_run = 1;
    tap_cycle(0, 0, ignored);
  endtask

  task automatic tap_reset_by_tms();
    bit ignored;
    repeat (5) tap_cycle(1, 0, ignored);
    tap_cycle(0, 0, ignored);
  endtask

  // From and back to Run-Test/Idle.
  task automatic tap_ir(input bit [3:0] code, output bit [3:0] captured);
    bit ignored;
    tap_cycle(1, 0, ignored);
    tap_cycle(1, 0, ignored);
    tap_cycle(0, 0, ignored);
    tap_cycle(0, 0, ignored);
    for (int i = 0; i < 4; i++) tap_cycle(i == 3, code[i], captured[i]);
    tap_cycle(1, 0, ignored);
    tap_cycle(0, 0, ignored);
  endtask

  task automatic tap_dr(input int length, input bit [64:0] data_in, output bit [64:0] data_out);
    bit ignored;
    data_out = 0;
    tap_cycle(1, 0, ignored);
    tap_cycle(0, 0, ignored);
    tap_cycle(0, 0, ignored);
    for (int i = 0; i < length; i++) tap_cycle(i == length - 1, data_in[i], data_out[i]);
    tap_cycle(1, 0, ignored);
    tap_cycle(0, 0, ignored);
  endtask

  // Shifts in two parts with a stay in Pause between them.
  task automatic tap_dr_paused(input int length, input int split, input bit [64:0] data_in,
                               output bit [64:0] data_out);
    bit ignored;
    data_out = 0;
    tap_cycle(1, 0, ignored);
    tap_cycle(0, 0, ignored);
    tap_cycle(0, 0, ignored);
    for (int i = 0; i < split; i++) tap_cycle(i == split - 1, data_in[i], data_out[i]);
    tap_cycle(0, 0, ignored);
    tap_cycle(0, 0, ignored);
    tap_cycle(1, 0, ignored);
    tap_cycle(0, 0, ignored);
    for (int i = split; i < length; i++) tap_cycle(i == length - 1, data_in[i], data_out[i]);
    tap_cycle(1, 0, ignored);
    tap_cycle(0, 0, ignored);
  endtask

  task automatic tap_ir_paused(input bit [3:0] code, output bit [3:0] captured);
    bit ignored;
    tap_cycle(1, 0, ignored);
    tap_cycle(1, 0, ignored);
    tap_cycle(0, 0, ignored);
    tap_cycle(0, 0, ignored);
    tap_cycle(0, code[0], captured[0]);
    tap_cycle(1, code[1], captured[1]);
    tap_cycle(0, 0, ignored);
    tap_cycle(1, 0, ignored);
    tap_cycle(0, 0, ignored);
    tap_cycle(0, code[2], captured[2]);
    tap_cycle(1, code[3], captured[3]);
    tap_cycle(1, 0, ignored);
    tap_cycle(0, 0, ignored);
  endtask

  // Capture straight to Exit1 and Update, with no shift.
  task automatic tap_skip_shift(input bit instruction_register);
    bit ignored;
    tap_cycle(1, 0, ignored);
    if (instruction_register) tap_cycle(1, 0, ignored);
    tap_cycle(0, 0, ignored);
    tap_cycle(1, 0, ignored);
    tap_cycle(1, 0, ignored);
    tap_cycle(0, 0, ignored);
  endtask

  task automatic tap_instruction_set(input bit [3:0] code);
    bit [3:0] captured;
    tap_ir(code, captured);
    if (captured !== 4'b0001) report_error($sformatf("instruction register captured %b, expected 0001", captured));
  endtask

  task automatic tap_expect_idcode();
    bit [64:0] data_out;
    tap_dr(32, 0, data_out);
    if (data_out[31:0] !== IDCODE_VALUE) report_error($sformatf("IDCODE read %h", data_out[31:0]));
  endtask

  task automatic bist_status_read(output bit [64:0] status);
    tap_dr(65, 0, status);
  endtask

  // TEST STEPS

  function automatic bit all_idle();
    if (!traffic.empty()) return 0;
    for (int s = 0; s < 4; s++) begin
      if (!slice_model[s].idle()) return 0;
    end
    return 1;
  endfunction

  task automatic finish_test();
    for (int s = 0; s < 4; s++) begin
      $display("slice %0d: %0d runs and %0d beats checked", s, slice_model[s].runs_checked, slice_model[s].beats_checked);
      if (!slice_model[s].idle()) report_error($sformatf("at the end, %s", slice_model[s].describe()));
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
      $fatal(1, "bench failed");
    end
  endtask

  task automatic stop_on_errors();
    if (error_count >= error_limit) begin
      $display("stopping after %0d errors", error_count);
      $display("BENCH FAIL");
      $fatal(1, "bench failed");
    end
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  function automatic void set_valid_pct(int pct);
    for (int i = 0; i < 8; i++) stream_valid_pct[i] = pct;
  endfunction

  task automatic wait_queue(int stream, int size);
    int waited;
    waited = 0;
    while (traffic.queue[stream].size() > size && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (traffic.queue[stream].size() > size) begin
      report_error($sformatf("stream %0d still holds %0d beats", stream, traffic.queue[stream].size()));
      finish_test();
    end
  endtask

  task automatic wait_idle(int max_cycles, string what);
    int waited;
    waited = 0;
    while (!all_idle() && waited < max_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (!all_idle()) begin
      report_error($sformatf("%s: traffic did not complete within %0d cycles", what, max_cycles));
      for (int i = 0; i < 8; i++) begin
        if (traffic.queue[i].size() > 0) report_error($sformatf("stream %0d still holds %0d beats", i, traffic.queue[i].size()));
      end
      for (int s = 0; s < 4; s++) begin
        if (!slice_model[s].idle()) report_error(slice_model[s].describe());
      end
      finish_test();
    end
    stop_on_errors();
  endtask

  // Mid-cycle edges keep the pins clear of the sampling edge.
  task automatic power_up();
    rst_n = 0;
    reg_rst_n = 0;
    #0.5;
    trst_n = 0;
    tck_run = 1;
    wait_clk(60);
    #(clk_period_ns * 0.3);
    rst_n = 1;
    trst_n = 1;
    @(posedge reg_clk);
    #1.0;
    reg_rst_n = 1;
    checks_armed = 1;
    wait (!core_window && !reg_window);
    wait_clk(4);
  endtask

  task automatic set_range(int slice, bit [31:0] lo, bit [32:0] hi);
    reg_write_word(key_lo_addr(slice), lo);
    reg_write_word(key_hi_addr(slice), hi[31:0]);
    reg_write_word(key_hi_top_addr(slice), {31'b0, hi[32]});
    slice_model[slice].set_range(lo, hi);
  endtask

  task automatic expect_range(int slice, bit [31:0] lo, bit [32:0] hi);
    reg_expect(key_lo_addr(slice), lo, $sformatf("KEY_LO[%0d]", slice));
    reg_expect(key_hi_addr(slice), hi[31:0], $sformatf("KEY_HI[%0d]", slice));
    reg_expect(key_hi_top_addr(slice), {31'b0, hi[32]}, $sformatf("KEY_HI_TOP[%0d]", slice));
  endtask

  task automatic default_ranges();
    for (int s = 0; s < 4; s++) set_range(s, 32'(s) << 30, 33'(s + 1) << 30);
  endtask

  task automatic set_control(bit [3:0] mask);
    reg_write_word(ADDR_CONTROL, {28'b0, mask});
  endtask

  function automatic bit [31:0] status_expected(bit [3:0] drained);
    bit [3:0] order_a;
    bit [3:0] order_b;
    for (int s = 0; s < 4; s++) begin
      order_a[s] = slice_model[s].order_seen[0];
      order_b[s] = slice_model[s].order_seen[1];
    end
    return {12'b0, refused_expected, 4'b0, order_b, order_a, drained};
  endfunction

  // Only once traffic is idle, so DRAINED follows CONTROL.
  task automatic check_status_idle();
    wait_clk(40);
    reg_expect(ADDR_STATUS, status_expected(~control_value), "STATUS");
  endtask

  task automatic check_counters_exact();
    for (int s = 0; s < 4; s++) begin
      bit [47:0] want [3];
      want[0] = slice_model[s].distinct;
      want[1] = slice_model[s].matched;
      want[2] = slice_model[s].dropped;
      for (int counter = 0; counter < 3; counter++) begin
        string name;
        name = $sformatf("%s[%0d]", counter == 0 ? "DISTINCT" : counter == 1 ? "MATCH" : "DROPPED", s);
        reg_expect(counter_addr(s, counter), want[counter][31:0], {name, "_LO"});
        reg_expect(counter_addr(s, counter) + 10'd1, {16'b0, want[counter][47:32]}, {name, "_HI"});
      end
    end
  endtask

  // A live read lies between what was delivered before the request and what could have been counted by the acknowledge.
  task automatic check_counters_live(int s);
    for (int counter = 0; counter < 3; counter++) begin
      bit [47:0] lower;
      bit [47:0] upper;
      bit [31:0] low_word;
      bit [31:0] high_word;
      string     name;
      name = counter == 0 ? "DISTINCT" : counter == 1 ? "MATCH" : "DROPPED";
      fork
        begin
          reg_read_word(counter_addr(s, counter), low_word);
        end
        begin
          @(posedge reg_clk);
          lower = counter == 0 ? slice_model[s].distinct_seen :
                  counter == 1 ? slice_model[s].matched_seen : slice_model[s].dropped_seen;
        end
      join
      upper = counter == 0 ? slice_model[s].distinct + slice_model[s].pending_owned() :
              counter == 1 ? slice_model[s].matched + slice_model[s].pending_owned() :
                             slice_model[s].dropped + slice_model[s].pending_outside();
      if ({16'b0, low_word} < lower || {16'b0, low_word} > upper) begin
        report_error($sformatf("%s_LO[%0d] read %0d during traffic, expected %0d to %0d", name, s, low_word, lower, upper));
      end
      reg_read_word(counter_addr(s, counter) + 10'd1, high_word);
      if (high_word !== 32'h0) report_error($sformatf("%s_HI[%0d] read %h, expected 0", name, s, high_word));
    end
  endtask

  task automatic wait_drained(int slice, int max_reads);
    bit [31:0] status;
    int reads;
    reads = 0;
    do begin
      reg_read_word(ADDR_STATUS, status);
      reads++;
    end while (!status[slice] && reads < max_reads);
    if (!status[slice]) report_error($sformatf("DRAINED[%0d] did not rise", slice));
  endtask

  task automatic clear_sticky(bit [31:0] mask);
    reg_write_word(ADDR_STATUS, mask);
    for (int s = 0; s < 4; s++) begin
      if (mask[4 + s]) slice_model[s].order_seen[0] = 0;
      if (mask[8 + s]) slice_model[s].order_seen[1] = 0;
      if (mask[16 + s]) refused_expected[s] = 0;
    end
  endtask

  // TESTS

  task automatic test_workload(int group_size);
    int    runs;
    real   results_rate;
    realtime window_start_ns;
    real   records_rate;
    longint fair_share;

    runs = group_size == 4 ? 18 : 20;
    default_ranges();
    for (int s = 0; s < 4; s++) traffic.push_grouped_runs(s, slice_model[s].key_lo + 32'd16, runs, 128, group_size);
    set_valid_pct(100);
    result_ready_pct = 100;
    set_control(4'hf);

    wait_clk(group_size == 4 ? 3000 : 1200);
    window_start_ns = $realtime;
    measuring = 1;
    wait_clk(3000);
    measuring = 0;
    for (int i = 0; i < 8; i++) begin
      if (traffic.queue[i].size() == 0) report_error($sformatf("stream %0d ran dry inside the measuring window", i));
    end

    results_rate = 1000.0 * window_results / window_cycles;
    records_rate = 1000.0 * window_records / window_cycles;
    if (group_size == 4) begin
      $display("FIGURE steady_from_ns %0d", longint'(window_start_ns));
      $display("FIGURE steady_to_ns %0d", longint'($realtime));
      $display("FIGURE results_per_kcycle %0d", longint'(results_rate));
      $display("FIGURE records_per_kcycle %0d", longint'(records_rate));
      if (results_rate < 3800.0) report_error($sformatf("%0.1f results per 1,000 cycles, below 3,800", results_rate));
      fair_share = (window_beats[0] + window_beats[1] + window_beats[2] + window_beats[3]) / 4;
      for (int s = 0; s < 4; s++) begin
        $display("slice %0d took %0d of the window's output beats", s, window_beats[s]);
        if (window_beats[s] * 100 < fair_share * 95) begin
          report_error($sformatf("slice %0d got %0d beats against a fair share of %0d", s, window_beats[s], fair_share));
        end
      end
    end else begin
      $display("FIGURE peak_records_per_kcycle %0d", longint'(records_rate));
      if (records_rate < 30400.0) begin
        report_error($sformatf("%0.1f records per 1,000 cycles, below 95%% of 4 slices x 8 lanes", records_rate));
      end
    end

    wait_idle(40000, "workload");

    // one stream of each slice carries every record and must keep the merge busy on its own
    if (group_size == 16) begin
      for (int s = 0; s < 4; s++) traffic.push_one_sided_runs(s, slice_model[s].key_lo + 32'd16, 36, 64, 16, s % 2);
      wait_clk(600);
      window_cycles = 0;
      window_records = 0;
      measuring = 1;
      wait_clk(1500);
      measuring = 0;
      for (int s = 0; s < 4; s++) begin
        if (traffic.queue[2 * s + s % 2].size() == 0) begin
          report_error($sformatf("stream %0d ran dry inside the one-sided window", 2 * s + s % 2));
        end
      end
      records_rate = 1000.0 * window_records / window_cycles;
      $display("one-sided streams: %0.1f records per 1,000 cycles", records_rate);
      if (records_rate < 30400.0) begin
        report_error($sformatf("%0.1f records per 1,000 cycles from one-sided streams, below 95%% of 4 slices x 8 lanes", records_rate));
      end
      wait_idle(40000, "one-sided workload");

      // Four-record groups give a lone slice two results per cycle, well inside the output
      // link, so each slice must keep its eight lanes busy without help from the others.
      for (int s = 0; s < 4; s++) begin
        traffic.push_grouped_runs(s, slice_model[s].key_lo + 32'd16, 14, 64, 4);
        wait_clk(400);
        window_cycles = 0;
        window_records = 0;
        measuring = 1;
        wait_clk(800);
        measuring = 0;
        if (traffic.queue[2 * s].size() == 0 || traffic.queue[2 * s + 1].size() == 0) begin
          report_error($sformatf("slice %0d ran dry inside its own window", s));
        end
        records_rate = 1000.0 * window_records / window_cycles;
        $display("slice %0d alone with groups of four: %0.1f records per 1,000 cycles", s, records_rate);
        if (records_rate < 7600.0) begin
          report_error($sformatf("slice %0d alone took %0.1f records per 1,000 cycles, below 95%% of 8 lanes", s, records_rate));
        end
        wait_idle(20000, $sformatf("slice %0d alone", s));
      end

      // Runs of one beat per stream keep the lanes busy only if each run starts merging in the
      // cycle in which the one before it closes, so any lost cycle at a run boundary shows here.
      for (int s = 0; s < 4; s++) begin
        traffic.push_grouped_runs(s, slice_model[s].key_lo + 32'd16, 640, 1, 16);
        wait_clk(400);
        window_cycles = 0;
        window_records = 0;
        measuring = 1;
        wait_clk(400);
        measuring = 0;
        if (traffic.queue[2 * s].size() == 0 || traffic.queue[2 * s + 1].size() == 0) begin
          report_error($sformatf("slice %0d ran dry inside its short-run window", s));
        end
        records_rate = 1000.0 * window_records / window_cycles;
        $display("slice %0d alone with runs of one beat: %0.1f records per 1,000 cycles", s, records_rate);
        if (records_rate < 7600.0) begin
          report_error($sformatf("slice %0d alone took %0.1f records per 1,000 cycles in runs of one beat, below 95%% of 8 lanes", s, records_rate));
        end
        wait_idle(20000, $sformatf("slice %0d with short runs", s));
      end
    end
    $display("FIGURE cycles %0d", cycle);
    check_counters_exact();
    check_status_idle();
  endtask

  task automatic test_runs();
    bit [31:0] keys [$];
    default_ranges();
    set_control(4'hf);

    // DR-1: A's second run is staged before B's first
    stream_hold[1] = 1;
    traffic.push_keys(0, '{32'd5, 32'd7}, 0);
    traffic.push_keys(0, '{32'd1, 32'd7}, 0);
    traffic.push_keys(1, '{32'd7}, 0);
    traffic.push_keys(1, '{32'd8}, 0);
    wait_queue(0, 0);
    wait_clk(30);
    stream_hold[1] = 0;

    // one key over two runs, then one stream empty
    keys.delete();
    repeat (20) keys.push_back(32'd0);
    traffic.push_keys(0, keys, 0);
    keys.delete();
    repeat (13) keys.push_back(32'd0);
    traffic.push_keys(1, keys, 0);
    keys.delete();
    repeat (8) keys.push_back(32'd0);
    traffic.push_keys(0, keys, 0);
    traffic.push_empty_run(1, 0);
    traffic.push_empty_run(0, 0);
    traffic.push_keys(1, '{32'd0, 32'd0, 32'd0, 32'd0, 32'd0}, 0);

    // slice 1: stream A three runs ahead, then stream B
    stream_hold[3] = 1;
    for (int run = 0; run < 3; run++) begin
      keys.delete();
      for (int i = 0; i < 12 + 5 * run; i++) keys.push_back(32'h4000_0000 + 32'(i / 2));
      traffic.push_keys(2, keys, 0);
      keys.delete();
      for (int i = 0; i < 9 + run; i++) keys.push_back(32'h4000_0003 + 32'(i));
      traffic.push_keys(3, keys, 0);
    end
    wait_queue(2, 0);
    wait_clk(300);
    stream_hold[3] = 0;
    wait_queue(3, 0);
    stream_hold[2] = 1;
    for (int run = 0; run < 3; run++) begin
      keys.delete();
      for (int i = 0; i < 7; i++) keys.push_back(32'h4000_0010 + 32'(i));
      traffic.push_keys(2, keys, 0);
      keys.delete();
      for (int i = 0; i < 17; i++) keys.push_back(32'h4000_0010 + 32'(i / 3));
      traffic.push_keys(3, keys, 0);
    end
    wait_queue(3, 0);
    wait_clk(300);
    stream_hold[2] = 0;

    // slice 2: counts taken as 8, junk lanes, empty closing beats
    for (int run = 0; run < 12; run++) begin
      traffic.push_random_run(2, 8 * (run % 4) + 8, slice_model[2].key_lo, slice_model[2].key_hi, 1);
    end

    // slice 3: empty runs and one-sided runs
    repeat (3) begin
      traffic.push_empty_run(6, 0);
      traffic.push_empty_run(7, 0);
    end
    traffic.push_empty_run(6, 0);
    traffic.push_keys(7, '{32'hc000_0001, 32'hc000_0001, 32'hc000_0002}, 0);
    traffic.push_keys(6, '{32'hc000_0005}, 0);
    traffic.push_empty_run(7, 0);
    traffic.push_empty_run(6, 1);
    traffic.push_empty_run(7, 1);

    wait_idle(20000, "directed runs");

    // The leading stream's lowest keys come first, so the first firing takes lead records from it
    // and the rest from the other stream, whose second beat is held back. At lead 7 only queue 0
    // of the held stream is empty, and every lane must wait for it.
    for (int lagging = 0; lagging < 2; lagging++) begin
      for (int lead = 1; lead < 8; lead++) begin
        for (int s = 0; s < 4; s++) begin
          bit [31:0] keys_lead [$];
          bit [31:0] keys_lag [$];
          bit [31:0] base;
          base = slice_model[s].key_lo + 32'h100;
          for (int i = 0; i < 16; i++) begin
            keys_lead.push_back((i < lead) ? base + 32'(i) : base + 32'h80 + 32'(i));
            keys_lag.push_back(base + 32'h40 + 32'(i));
          end
          stream_budget[2 * s + 1 - lagging] = 1;
          traffic.push_keys(2 * s + lagging, keys_lead, 0);
          traffic.push_keys(2 * s + 1 - lagging, keys_lag, 0);
        end
        wait_clk(60);
        for (int i = 0; i < 8; i++) stream_budget[i] = -1;
        wait_idle(4000, "one stream a record short");
      end
    end

    // wide keys, stream B lagging inside each run and then stream A
    for (int lagging = 0; lagging < 2; lagging++) begin
      for (int s = 0; s < 4; s++) begin
        stream_valid_pct[2 * s + 1 - lagging] = 15;
        for (int run = 0; run < 3; run++) begin
          traffic.push_wide_run(s, slice_model[s].key_lo, slice_model[s].key_hi, 30);
        end
      end
      wait_idle(20000, "lagging streams");
      set_valid_pct(100);
    end

    // successive keys differ in one bit, in groups that cross partly filled beats
    set_valid_pct(35);
    for (int s = 0; s < 4; s++) begin
      for (int order = 0; order < 2; order++) begin
        bit [31:0] keys_a [$];
        bit [31:0] keys_b [$];
        bit [31:0] key;
        key = slice_model[s].key_lo;
        for (int step = 0; step < 30; step++) begin
          key[order ? 29 - step : step] = 1'b1;
          repeat ($urandom_range(6, 1)) keys_a.push_back(key);
          repeat ($urandom_range(6, 0)) keys_b.push_back(key);
        end
        traffic.push_keys(2 * s, keys_a, 0);
        traffic.push_keys(2 * s + 1, keys_b, 0);
      end
    end
    wait_idle(20000, "single-bit key steps");
    set_valid_pct(100);

    // random short runs on every slice with stalls
    set_valid_pct(70);
    result_ready_pct = 60;
    for (int run = 0; run < 10; run++) begin
      for (int s = 0; s < 4; s++) begin
        traffic.push_random_run(s, 30, slice_model[s].key_lo, slice_model[s].key_hi, run % 2);
      end
    end
    wait_idle(30000, "random runs");
    result_ready_pct = 100;
    check_counters_exact();
    check_status_idle();
  endtask

  task automatic test_ranges();
    bit [31:0] keys [$];

    // register map
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_write_word(ADDR_ID, 32'h1234_5678);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_expect(10'h003, 0, "unlisted address 003");
    reg_expect(10'h013, 0, "unlisted address 013");
    reg_expect(10'h046, 0, "unlisted address 046");
    reg_expect(10'h3ff, 0, "unlisted address 3ff");
    reg_write_word(10'h3ff, 32'hffff_ffff);
    reg_expect(10'h3ff, 0, "unlisted address 3ff after a write");
    reg_expect(ADDR_CONTROL, 0, "CONTROL after reset");
    reg_expect(ADDR_STATUS, 32'h0000_000f, "STATUS after reset");
    for (int s = 0; s < 4; s++) expect_range(s, 0, 0);

    // first set of ranges
    set_range(0, 0, 100);
    set_range(1, 1000, 2000);
    set_range(2, 5000, 6000);
    set_range(3, 32'hffff_ff00, 33'h1_0000_0000);
    expect_range(0, 0, 100);
    expect_range(3, 32'hffff_ff00, 33'h1_0000_0000);
    reg_write_word(counter_addr(0, 0), 32'hffff_ffff);
    set_control(4'hf);
    reg_expect(ADDR_CONTROL, 32'hf, "CONTROL");

    // slice 0: four owned results fill a beat, then out-of-range records
    traffic.push_keys(0, '{32'd0, 32'd0, 32'd1, 32'd50, 32'd99, 32'd100, 32'd101, 32'd200}, 0);
    traffic.push_keys(1, '{32'd0, 32'd99, 32'd99, 32'd100, 32'd150}, 0);
    traffic.push_keys(0, '{32'd10, 32'd11, 32'd12, 32'd13}, 0);
    traffic.push_empty_run(1, 0);
    traffic.push_keys(0, '{32'd20, 32'd21, 32'd22, 32'd23, 32'd24, 32'd25, 32'd26, 32'd27, 32'd99}, 0);
    traffic.push_keys(1, '{32'd99, 32'd100, 32'd100}, 0);

    // slice 1: out-of-range records below key_lo and at or above key_hi in mid-beat
    traffic.push_keys(2, '{32'd998, 32'd999, 32'd1000, 32'd1000, 32'd1500, 32'd1999, 32'd2000, 32'd2001,
                   32'd2001, 32'd3000, 32'hffff_ffff}, 0);
    traffic.push_keys(3, '{32'd0, 32'd5, 32'd999, 32'd1000, 32'd1999, 32'd1999, 32'd2000}, 0);

    // slice 2: no owned record
    keys.delete();
    for (int i = 10; i < 21; i++) keys.push_back(32'(i));
    traffic.push_keys(4, keys, 0);
    traffic.push_keys(5, keys, 0);
    traffic.push_keys(4, '{32'd4999}, 0);
    traffic.push_keys(5, '{32'd6000, 32'hffff_ffff}, 0);

    // slice 3: key 0xFFFFFFFF with the range ending at 2^32, keys 0 and key_lo - 1
    traffic.push_keys(6, '{32'hffff_feff, 32'hffff_ff00, 32'hffff_ffff, 32'hffff_ffff}, 0);
    traffic.push_keys(7, '{32'h0000_0000, 32'hffff_ff00, 32'hffff_ffff}, 0);

    wait_idle(20000, "first ranges");
    check_counters_exact();
    check_status_idle();

    // second set of ranges, written while disabled and drained
    set_control(4'h0);
    for (int s = 0; s < 4; s++) wait_drained(s, 20);
    set_range(0, 32'hffff_ffff, 33'h1_0000_0000);
    set_range(1, 0, 33'h1_0000_0005);
    set_range(2, 7000, 7000);
    set_range(3, 32'hffff_ff00, 33'h0_ffff_ffff);
    expect_range(1, 0, 33'h1_0000_0005);
    expect_range(3, 32'hffff_ff00, 33'h0_ffff_ffff);
    reg_expect(ADDR_STATUS, 32'h0000_000f, "STATUS with every slice disabled");
    set_control(4'hf);

    traffic.push_keys(0, '{32'h0, 32'hffff_fffe, 32'hffff_ffff, 32'hffff_ffff}, 0);
    traffic.push_keys(1, '{32'hffff_ffff}, 0);
    traffic.push_keys(2, '{32'h0, 32'h0, 32'h7fff_ffff, 32'hffff_ffff}, 0);
    traffic.push_keys(3, '{32'h0, 32'h8000_0000, 32'hffff_ffff}, 0);
    traffic.push_keys(4, '{32'd6999, 32'd7000, 32'd7000, 32'd7001}, 0);
    traffic.push_keys(5, '{32'd7000}, 0);
    traffic.push_keys(6, '{32'hffff_feff, 32'hffff_ff00, 32'hffff_fffe, 32'hffff_ffff}, 0);
    traffic.push_keys(7, '{32'hffff_fffe, 32'hffff_ffff, 32'hffff_ffff}, 0);
    wait_idle(20000, "second ranges");

    // a range with KEY_HI below KEY_LO owns nothing
    set_control(4'hb);
    wait_drained(2, 20);
    set_range(2, 9000, 8000);
    set_control(4'hf);
    for (int run = 0; run < 6; run++) begin
      traffic.push_random_run(2, 20, slice_model[2].key_lo, slice_model[2].key_hi, 1);
      for (int s = 0; s < 4; s += 3) begin
        traffic.push_random_run(s, 20, slice_model[s].key_lo, slice_model[s].key_hi, 1);
      end
    end
    wait_idle(20000, "empty range");
    check_counters_exact();
    check_status_idle();
  endtask

  task automatic test_order();
    bit [31:0] keys [$];
    default_ranges();
    set_control(4'hf);

    // slice 0: A out of order, then a run that starts lower after last
    traffic.push_keys(0, '{32'd5, 32'd6, 32'd4, 32'd7, 32'd7}, 0);
    traffic.push_keys(1, '{32'd5, 32'd9}, 0);
    traffic.push_keys(0, '{32'd1, 32'd2}, 0);
    traffic.push_keys(1, '{32'd3}, 0);

    // slice 1: B drops back across a beat boundary
    keys.delete();
    for (int i = 0; i < 8; i++) keys.push_back(32'h4000_0000 + 32'(10 * i));
    keys.push_back(32'h4000_0020);
    keys.push_back(32'h4000_0021);
    traffic.push_keys(2, '{32'h4000_0020, 32'h4000_0030}, 0);
    traffic.push_keys(3, keys, 0);
    traffic.push_keys(2, '{32'h4000_0001}, 0);
    traffic.push_keys(3, '{32'h4000_0000}, 0);
    wait_idle(5000, "order errors on slices 0 and 1");
    check_status_idle();

    clear_sticky(32'h0000_0010);
    check_status_idle();
    clear_sticky(32'h0000_0200);
    check_status_idle();

    // slice 2: both streams out of order, slice 3 in order
    traffic.push_keys(4, '{32'h8000_0009, 32'h8000_0002, 32'h8000_0002}, 0);
    traffic.push_keys(5, '{32'h8000_0007, 32'h8000_0001, 32'h8000_0009}, 0);
    traffic.push_keys(6, '{32'hc000_0009, 32'hc000_000a}, 0);
    traffic.push_keys(7, '{32'hc000_0009}, 0);
    traffic.push_keys(4, '{32'h8000_0001, 32'h8000_0001}, 0);
    traffic.push_keys(5, '{32'h8000_0001}, 0);
    wait_idle(5000, "order errors on slice 2");
    check_status_idle();

    // writing zero or DRAINED bits clears nothing
    clear_sticky(32'h0000_000f);
    check_status_idle();
    clear_sticky(32'hfff0_0000);
    check_status_idle();
    clear_sticky(32'h0000_0ff0);
    check_status_idle();
    clear_sticky(32'h0000_f000);
    check_status_idle();
    clear_sticky(32'h000f_0000);
    check_status_idle();

    // random disorder on every slice
    set_valid_pct(80);
    result_ready_pct = 70;
    for (int run = 0; run < 8; run++) begin
      for (int s = 0; s < 4; s++) traffic.push_disordered_run(s, 32'(s) << 30, run % 2);
    end
    wait_idle(20000, "random disorder");
    result_ready_pct = 100;
    check_counters_exact();
    check_status_idle();
  endtask

  task automatic test_stalls();
    for (int phase = 0; phase < 3; phase++) begin
      bit [3:0] mask;
      set_control(4'h0);
      for (int s = 0; s < 4; s++) wait_drained(s, 20);

      for (int s = 0; s < 4; s++) begin
        bit [31:0] lo;
        bit [32:0] hi;
        case ($urandom_range(5))
          0: begin
            lo = $urandom();
            hi = 33'h1_0000_0000;
          end
          1: begin
            lo = 0;
            hi = {1'b0, $urandom()};
          end
          2: begin
            lo = $urandom();
            hi = {1'b0, lo} + 33'($urandom_range(40));
          end
          3: begin
            lo = $urandom();
            hi = {1'b0, $urandom()};
          end
          default: begin
            lo = 32'(s) << 30;
            hi = 33'(s + 1) << 30;
          end
        endcase
        set_range(s, lo, hi);
      end
      mask = (phase == 1) ? 4'(1 + $urandom_range(14)) : 4'hf;
      set_control(mask);

      set_valid_pct(50 + $urandom_range(50));
      result_ready_pct = 20 + $urandom_range(70);
      for (int run = 0; run < 12; run++) begin
        for (int s = 0; s < 4; s++) begin
          if (!mask[s]) continue;
          traffic.push_random_run(s, 40, slice_model[s].key_lo, slice_model[s].key_hi, $urandom_range(1));
        end
      end

      // live counter reads while the output stalls now and then
      fork
        begin
          for (int s = 0; s < 4; s++) begin
            if (mask[s]) check_counters_live(s);
          end
        end
        begin
          repeat (6) begin
            wait_clk($urandom_range(400));
            result_stall = 1;
            wait_clk($urandom_range(300));
            result_stall = 0;
          end
        end
      join
      wait_idle(40000, $sformatf("phase %0d", phase));
      check_counters_exact();
      check_status_idle();
    end
    result_ready_pct = 100;

    // every buffer fills behind a stalled output and drains again
    set_control(4'h0);
    for (int s = 0; s < 4; s++) wait_drained(s, 20);
    default_ranges();
    set_control(4'hf);
    set_valid_pct(100);
    result_stall = 1;
    for (int s = 0; s < 4; s++) traffic.push_grouped_runs(s, slice_model[s].key_lo + 32'd16, 5, 128, 4);
    wait_clk(2500);
    if (stream_ready != 0) report_error($sformatf("stream ready %b after 2,500 cycles of stalled output", stream_ready));
    result_stall = 0;
    wait_idle(40000, "full buffers");
    check_counters_exact();
    check_status_idle();

    // each slice alone behind a stalled output
    for (int s = 0; s < 4; s++) fill_alone(s);
    check_counters_exact();
    check_status_idle();
  endtask

  task automatic fill_alone(int slice);
    int low_cycles;
    int waited;

    result_stall = 1;
    accepted_beats[2 * slice] = 0;
    accepted_beats[2 * slice + 1] = 0;
    traffic.push_grouped_runs(slice, slice_model[slice].key_lo + 32'd16, 9, 128, 4);

    low_cycles = 0;
    waited = 0;
    while (low_cycles < 200 && waited < 4000) begin
      @(posedge clk);
      low_cycles = (stream_ready[2 * slice +: 2] == 0) ? low_cycles + 1 : 0;
      waited++;
    end
    for (int i = 2 * slice; i < 2 * slice + 2; i++) begin
      $display("stream %0d took %0d beats behind the stalled output", i, accepted_beats[i]);
      if (low_cycles < 200) report_error($sformatf("stream %0d still ready after %0d cycles of stalled output", i, waited));
      if (accepted_beats[i] < FILL_MIN_BEATS) begin
        report_error($sformatf("stream %0d took %0d beats behind the stalled output, expected at least %0d",
                               i, accepted_beats[i], FILL_MIN_BEATS));
      end
    end

    result_stall = 0;
    wait_idle(40000, $sformatf("slice %0d filled alone", slice));
  endtask

  // Runs of 20 keys from base on both streams of a slice, three beats each.
  function automatic void push_drain_runs(int slice, int runs, bit [31:0] base);
    for (int run = 0; run < runs; run++) begin
      bit [31:0] keys [$];
      for (int i = 0; i < 20; i++) keys.push_back(base + 32'(5 * run + i));
      traffic.push_keys(2 * slice, keys, 0);
      traffic.push_keys(2 * slice + 1, keys, 0);
    end
  endfunction

  task automatic expect_left(int slice, int left_a, int left_b, string what);
    int size_a;
    int size_b;
    size_a = traffic.queue[2 * slice].size();
    size_b = traffic.queue[2 * slice + 1].size();
    if (size_a != left_a || size_b != left_b) begin
      report_error($sformatf("%s: slice %0d left %0d and %0d beats, expected %0d and %0d", what,
                             slice, size_a, size_b, left_a, left_b));
    end
  endtask

  task automatic test_drain();
    bit [31:0] keys [$];
    bit [31:0] status;
    default_ranges();
    set_control(4'h3);

    // slice 0: A two runs ahead of B, output stalled
    result_stall = 1;
    stream_hold[1] = 1;
    push_drain_runs(0, 2, 100);
    wait_queue(0, 0);

    // slice 1: a range write in mid-run is refused
    stream_hold[3] = 1;
    keys.delete();
    for (int i = 0; i < 30; i++) keys.push_back(32'h4000_0000 + 32'(i));
    traffic.push_keys(2, keys, 0);
    traffic.push_keys(3, keys, 0);
    wait_queue(2, 0);
    reg_write_word(key_lo_addr(1), 32'h4000_0100);
    refused_expected[1] = 1;
    expect_range(1, 32'h4000_0000, 33'h0_8000_0000);
    stream_hold[3] = 0;

    // B of slice 0 sends part of its first run, then the slice is disabled
    stream_budget[1] = 1;
    stream_hold[1] = 0;
    wait_queue(1, 5);
    stream_hold = 8'h03;
    stream_budget[1] = -1;
    set_control(4'h2);
    reg_write_word(key_hi_addr(0), 32'h0000_1000);
    refused_expected[0] = 1;
    reg_read_word(ADDR_STATUS, status);
    if (status[0]) report_error("DRAINED[0] set while stream B of slice 0 was a run behind");
    expect_range(0, 0, 33'h0_4000_0000);

    // B catches up while A offers its next run, which must wait
    push_drain_runs(0, 1, 200);
    stream_hold = 8'h00;
    wait_queue(1, 3);
    wait_clk(200);
    expect_left(0, 3, 3, "A ahead");

    // DRAINED does not wait for the output link
    wait_drained(0, 20);
    set_range(0, 200, 300);
    expect_range(0, 200, 300);
    reg_expect(ADDR_STATUS, 32'h0003_000d, "STATUS with slice 0 drained");
    clear_sticky(32'h0003_0000);
    result_stall = 0;

    // resume with the new range
    set_control(4'h3);
    wait_idle(10000, "A ahead");
    reg_read_word(ADDR_STATUS, status);
    if (status[0]) report_error("DRAINED[0] still set after ENABLE[0] returned");
    check_counters_exact();
    check_status_idle();

    // B two runs ahead and A not started, then A catches up while B offers its next run
    stream_hold[0] = 1;
    push_drain_runs(0, 2, 220);
    wait_queue(1, 0);
    stream_hold = 8'h03;
    push_drain_runs(0, 1, 240);
    set_control(4'h2);
    stream_hold = 8'h00;
    wait_queue(0, 3);
    wait_clk(200);
    expect_left(0, 3, 3, "B ahead");
    wait_drained(0, 20);
    set_control(4'h3);
    wait_idle(10000, "B ahead");

    // Both inside the same run when disabled, with A ending it first, then B first, then both in
    // one cycle. Last, both already at the boundary when disabled. Every slice in turn.
    set_control(4'hf);
    for (int s = 0; s < 4; s++) begin
      bit [31:0] base;
      int        stream_a;
      int        stream_b;
      stream_a = 2 * s;
      stream_b = 2 * s + 1;
      base = (s == 0) ? 32'd260 : slice_model[s].key_lo + 32'h100;
      for (int first = 0; first < 4; first++) begin
        int offered;
        offered = (first == 3) ? 3 : 2;
        stream_budget[stream_a] = offered;
        stream_budget[stream_b] = offered;
        push_drain_runs(s, 2, base + 32'(40 * first));
        wait_queue(stream_a, 6 - offered);
        wait_queue(stream_b, 6 - offered);
        stream_hold = 8'h03 << stream_a;
        stream_budget[stream_a] = -1;
        stream_budget[stream_b] = -1;
        set_control(4'hf & ~(4'h1 << s));
        if (first < 2) begin
          stream_hold[stream_a + first] = 0;
          wait_queue(stream_a + first, 3);
          wait_clk(100);
          expect_left(s, 3 + first, 4 - first, "one stream ended its run after the disable");
        end
        stream_hold = 8'h00;
        wait_clk(200);
        expect_left(s, 3, 3, "both streams ended their run after the disable");
        wait_drained(s, 20);
        set_control(4'hf);
        wait_idle(10000, "open run at the disable");
      end
    end
    check_counters_exact();
    check_status_idle();

    sweep_drained_rise();
    check_counters_exact();
    check_status_idle();
  endtask

  // Every slice is disabled with stream A one run ahead, then stream B closes the run and STATUS
  // is read at a sweep of offsets from that last beat. A disabled slice that has stopped takes
  // nothing more, so once one offset has read DRAINED[s] set, no later offset may read it clear.
  task automatic sweep_drained_rise();
    int        first_set [4];          // smallest offset that read DRAINED set
    int        last_clear [4];         // largest offset that read DRAINED clear
    bit [31:0] status;

    for (int s = 0; s < 4; s++) begin
      first_set[s] = 1 << 30;
      last_clear[s] = -(1 << 30);
    end

    for (int target = 0; target < 40; target++) begin
      int periods;
      int edges;

      set_control(4'hf);
      stream_hold = 8'haa;
      for (int s = 0; s < 4; s++) begin
        bit [31:0] base;
        base = slice_model[s].key_lo + 32'd10;
        traffic.push_keys(2 * s, '{base, base + 32'd1, base + 32'd1}, 0);
        traffic.push_keys(2 * s + 1, '{base + 32'd1, base + 32'd2}, 0);
      end
      for (int s = 0; s < 4; s++) wait_queue(2 * s, 0);
      set_control(4'h0);

      // Both sides count from one reg_clk edge, so the request meets the core at a known
      // offset, to within a cycle, from the beat that B takes two clk edges after its release.
      periods = target / 6 + 2;
      edges = int'($floor(periods * 5.0 / clk_period_ns)) - target - 2;
      @(posedge reg_clk);
      fork
        begin
          repeat (edges) @(posedge clk);
          stream_hold = 8'h00;
        end
        begin
          repeat (periods - 1) @(posedge reg_clk);
          reg_read_word(ADDR_STATUS, status, 1);
        end
      join

      for (int s = 0; s < 4; s++) begin
        int offset;
        if (traffic.queue[2 * s + 1].size() != 0) begin
          report_error($sformatf("stream %0d did not close its run after the disable", 2 * s + 1));
          continue;
        end
        offset = int'(request_cycle - closed_cycle[2 * s + 1]);
        if (status[s] && offset < first_set[s]) first_set[s] = offset;
        if (!status[s] && offset > last_clear[s]) last_clear[s] = offset;
      end
      for (int s = 0; s < 4; s++) wait_drained(s, 20);
    end

    // One cycle of slack covers the phase of the request's synchronizer.
    for (int s = 0; s < 4; s++) begin
      $display("DRAINED[%0d] read clear up to %0d cycles and set from %0d cycles after the last beat",
               s, last_clear[s], first_set[s]);
      if (last_clear[s] < 0 || first_set[s] == 1 << 30) begin
        report_error($sformatf("the sweep did not cross the rise of DRAINED[%0d]", s));
      end else if (last_clear[s] > first_set[s] + 1) begin
        report_error($sformatf("DRAINED[%0d] read set %0d cycles after the last beat but clear at %0d cycles",
                               s, first_set[s], last_clear[s]));
      end
    end
    set_control(4'hf);
  endtask

  // Streams of every slice keep flowing in the background.
  task automatic background_traffic(int runs, int max_length);
    for (int run = 0; run < runs; run++) begin
      for (int s = 0; s < 4; s++) begin
        traffic.push_random_run(s, max_length, slice_model[s].key_lo, slice_model[s].key_hi, run % 2);
      end
    end
  endtask

  task automatic start_traffic();
    default_ranges();
    set_control(4'hf);
  endtask

  // Every stream ready and result_valid, with a beat waiting, stay high at the first edge after
  // rst_n falls and are low after the second, or after the first in scan mode.
  task automatic check_core_reset_edges(bit scan);
    stream_hold = 8'hfc;
    result_stall = 1;
    set_range(0, 0, 100);
    set_control(4'hf);
    traffic.push_empty_run(0, 0);
    traffic.push_empty_run(1, 0);
    wait_clk(60);
    if (stream_ready !== 8'hff) report_error($sformatf("stream ready %b on enabled, empty slices", stream_ready));
    if (result_valid !== 1'b1) report_error("no output beat waiting before the reset edge check");
    @(posedge clk);
    #(clk_period_ns * 0.4);
    rst_n = 0;
    // before the next edge: in scan mode the output link's reset comes from
    // the pin itself, so result_valid is low at once; outside it the
    // synchronizer holds it high until the second edge
    #(clk_period_ns * 0.2);
    if (scan) begin
      if (result_valid !== 1'b0) report_error("in scan mode result_valid stayed high with rst_n low, before a clock edge");
    end else begin
      if (result_valid !== 1'b1) report_error("result_valid fell with rst_n before any clock edge, outside scan mode");
    end
    @(posedge clk);
    #(clk_period_ns * 0.1);
    if (scan) begin
      if (stream_ready !== 8'h00 || result_valid !== 1'b0) begin
        report_error($sformatf("in scan mode stream ready %b result_valid %b one edge after rst_n fell", stream_ready, result_valid));
      end
    end else begin
      if (stream_ready !== 8'hff || result_valid !== 1'b1) begin
        report_error($sformatf("stream ready %b result_valid %b one edge after rst_n fell, before the synchronizer", stream_ready, result_valid));
      end
    end
    @(posedge clk);
    #(clk_period_ns * 0.1);
    if (stream_ready !== 8'h00 || result_valid !== 1'b0) begin
      report_error($sformatf("stream ready %b result_valid %b two edges after rst_n fell", stream_ready, result_valid));
    end
    wait_clk(10);
    #(clk_period_ns * 0.4);
    rst_n = 1;
    wait (!core_window);
    stream_hold = 0;
    result_stall = 0;
    wait_clk(2);
  endtask

  task automatic test_reset_core();
    bit [31:0] data;
    realtime   release_time;

    start_traffic();
    background_traffic(20, 40);
    wait_clk(300);

    // output stalled with beats waiting, then reset in mid-traffic
    result_stall = 1;
    wait_clk(200);
    if (result_valid !== 1'b1) report_error("no output beat waiting before the core reset");
    #(clk_period_ns * 0.5);
    rst_n = 0;
    @(core_reset_entered);

    // a beat is offered through the release, and a request waits for it
    traffic.push_keys(0, '{32'd3, 32'd4, 32'd4}, 0);
    traffic.push_keys(1, '{32'd4}, 0);
    release_time = 1.0e9;
    fork
      begin
        reg_read_word(ADDR_ID, data);
        if (data !== ID_VALUE) report_error($sformatf("ID read across the core reset gave %h", data));
        if (ack_time < release_time) report_error("reg_ack came while the core was in reset");
      end
      begin
        wait_clk(150);
        result_stall = 0;
        #(clk_period_ns * 0.3);
        release_time = $realtime;
        rst_n = 1;
      end
    join

    // ready stays low until enabled, and registers are back at their reset values
    wait_clk(30);
    if (stream_valid[0] !== 1'b1) report_error("stream 0 should still be offering its beat");
    reg_expect(ADDR_CONTROL, 0, "CONTROL after the core reset");
    reg_expect(ADDR_STATUS, 32'h0000_000f, "STATUS after the core reset");
    expect_range(0, 0, 0);
    check_counters_exact();

    // the empty range after reset closes the run with an empty beat and drops its records
    set_control(4'h1);
    wait_idle(4000, "first run after the core reset");
    check_counters_exact();

    // second reset: a request in the first cycle after the release
    #(clk_period_ns * 0.5);
    rst_n = 0;
    @(core_reset_entered);
    wait_clk(20);
    #(clk_period_ns * 0.5);
    rst_n = 1;
    wait_clk(2);
    reg_expect(key_lo_addr(2), 0, "KEY_LO[2] right after the core reset", 1);
    start_traffic();
    background_traffic(6, 30);
    wait_idle(20000, "traffic after the core reset");
    check_counters_exact();
    check_status_idle();

    check_core_reset_edges(0);
  endtask

  task automatic test_reset_reg();
    bit [31:0] data;

    start_traffic();
    set_control(4'h7);
    set_valid_pct(80);
    result_ready_pct = 70;
    for (int run = 0; run < 30; run++) begin
      for (int s = 0; s < 3; s++) begin
        traffic.push_random_run(s, 30, slice_model[s].key_lo, slice_model[s].key_hi, run % 2);
      end
    end
    wait_clk(200);

    // reg_ack held by a long request falls at the second reg_clk edge after reg_rst_n
    result_stall = 1;
    @(posedge reg_clk);
    #0.2;
    reg_req = 1;
    reg_write = 0;
    reg_addr = ADDR_ID;
    wait (reg_ack === 1'b1);
    @(posedge reg_clk);
    #1.0;
    reg_rst_n = 0;
    @(posedge reg_clk);
    #0.5;
    if (reg_ack !== 1'b1 || reg_rdata !== ID_VALUE) report_error("reg_ack or reg_rdata dropped one edge after reg_rst_n fell");
    @(posedge reg_clk);
    #0.5;
    if (reg_ack !== 1'b0 || reg_rdata !== 0) report_error("reg_ack or reg_rdata not cleared two edges after reg_rst_n fell");
    reg_req = 0;
    wait_clk(40);
    @(posedge reg_clk);
    #1.0;
    reg_rst_n = 1;
    @(posedge reg_clk);
    @(posedge reg_clk);
    reg_expect(ADDR_ID, ID_VALUE, "ID in the first cycle after the register port reset", 1);

    // a write cut off by the reset is either performed or not
    @(posedge reg_clk);
    #0.2;
    reg_req = 1;
    reg_write = 1;
    reg_addr = key_lo_addr(3);
    reg_wdata = 32'h0000_7777;
    @(posedge reg_clk);
    @(posedge reg_clk);
    #1.0;
    reg_rst_n = 0;
    wait (reg_window);
    #0.2;
    reg_req = 0;
    wait_clk(30);
    @(posedge reg_clk);
    #1.0;
    reg_rst_n = 1;
    @(posedge reg_clk);
    @(posedge reg_clk);
    reg_read_word(key_lo_addr(3), data, 1);
    if (data !== 32'hc000_0000 && data !== 32'h0000_7777) begin
      report_error($sformatf("KEY_LO[3] after a cut write read %h", data));
    end
    result_stall = 0;
    set_range(3, 32'hc000_0000, 33'h1_0000_0000);
    expect_range(3, 32'hc000_0000, 33'h1_0000_0000);

    for (int s = 0; s < 3; s++) check_counters_live(s);
    wait_idle(40000, "traffic across the register port resets");
    result_ready_pct = 100;
    check_counters_exact();
    check_status_idle();
  endtask

  task automatic test_reset_tap();
    bit [64:0] data;
    bit        ignored;

    // power-up with tck stopped: trst_n alone resets the TAP, so rst_n keeps its synchronizer
    tck_run = 0;
    rst_n = 0;
    reg_rst_n = 0;
    #0.5;
    trst_n = 0;
    wait_clk(60);
    #(clk_period_ns * 0.3);
    rst_n = 1;
    #2.0;
    reg_rst_n = 1;
    checks_armed = 1;
    wait (!core_window && !reg_window);
    check_core_reset_edges(0);
    #5.0;
    trst_n = 1;
    tap_restart();
    tap_expect_idcode();

    // TAP reset in mid-traffic and in mid-scan, with the output stalled
    start_traffic();
    set_valid_pct(90);
    background_traffic(16, 40);
    tap_instruction_set(IR_BYPASS);
    result_stall = 1;
    tap_cycle(1, 0, ignored);
    tap_cycle(0, 0, ignored);
    tap_cycle(0, 0, ignored);
    repeat (5) tap_cycle(0, 1, ignored);
    @(negedge tck);
    #3.0;
    trst_n = 0;
    #25.0;
    trst_n = 1;
    result_stall = 0;

    // the first tck edge after the release leaves Test-Logic-Reset with IDCODE selected
    tap_restart();
    tap_expect_idcode();
    tap_instruction_set(IR_BYPASS);
    tap_dr(12, 65'h5a5, data);
    if (data[0] !== 1'b0 || data[11:1] !== 11'h5a5) report_error($sformatf("BYPASS shifted out %h", data[11:0]));
    tap_reset_by_tms();
    tap_expect_idcode();
    wait_idle(30000, "traffic across the TAP reset");
    check_counters_exact();
    check_status_idle();

    // scan mode bypasses the reset synchronizers, and trst_n with tck stopped ends it
    tap_instruction_set(IR_SCAN_MODE);
    check_core_reset_edges(1);
    tck_run = 0;
    wait (tck == 0);
    #30.0;
    trst_n = 0;
    #10.0;
    trst_n = 1;
    check_core_reset_edges(0);
    tap_restart();
    tap_expect_idcode();
  endtask

  task automatic test_tap_bist();
    bit [64:0] data;
    bit [3:0]  captured;
    bit [3:0]  one_bit_codes [6];
    longint    bist_start_cycle;

    one_bit_codes = '{IR_BYPASS, 4'b0000, 4'b0101, 4'b1000, 4'b1110, IR_SCAN_MODE};

    // instruction register and data registers
    tap_ir(IR_IDCODE, captured);
    if (captured !== 4'b0001) report_error($sformatf("IR captured %b", captured));
    tap_expect_idcode();
    foreach (one_bit_codes[i]) begin
      bit [3:0] code;
      code = one_bit_codes[i];
      tap_instruction_set(code);
      tap_dr(20, 65'h3_5a5c, data);
      if (data[0] !== 1'b0 || data[19:1] !== 19'h3_5a5c) begin
        report_error($sformatf("instruction %b: one-bit register shifted out %h", code, data[19:0]));
      end
    end
    tap_instruction_set(IR_IDCODE);
    tap_dr(40, 65'h12_3456_789a, data);
    if (data[31:0] !== IDCODE_VALUE || data[39:32] !== 8'h9a) report_error($sformatf("IDCODE path shifted out %h", data[39:0]));

    // pauses, and an instruction scan with no shift, which loads the captured 0001
    tap_ir_paused(IR_BYPASS, captured);
    if (captured !== 4'b0001) report_error($sformatf("IR captured %b through Pause-IR", captured));
    tap_dr_paused(8, 3, 65'h5c, data);
    if (data[7:0] !== 8'hb8) report_error($sformatf("BYPASS through Pause-DR shifted out %h", data[7:0]));
    tap_skip_shift(0);
    tap_skip_shift(1);
    tap_dr_paused(36, 17, 65'ha, data);
    if (data[35:0] !== {4'ha, IDCODE_VALUE}) report_error($sformatf("IDCODE through Pause-DR shifted out %h", data[35:0]));

    // status is clear after reset
    tap_instruction_set(IR_BIST_STATUS);
    bist_status_read(data);
    if (data !== 0) report_error($sformatf("BIST_STATUS after reset is %h", data));

    // full BIST run, with a second BIST_START that must be ignored
    tap_instruction_set(IR_BIST_START);
    bist_start_cycle = cycle;
    tap_instruction_set(IR_BIST_STATUS);
    tap_dr(3, 0, data);
    if (data[2:0] !== 3'b000) report_error($sformatf("BIST_STATUS while running is %b", data[2:0]));
    tap_instruction_set(IR_BIST_START);
    tap_instruction_set(IR_BIST_STATUS);
    do begin
      tap_dr(3, 0, data);
    end while (!data[0] && cycle - bist_start_cycle < BIST_TIMEOUT);
    $display("BIST done within %0d clk cycles of the first BIST_START", cycle - bist_start_cycle);
    if (cycle - bist_start_cycle < BIST_MIN_CYCLES) begin
      report_error($sformatf("BIST reported done %0d cycles after BIST_START", cycle - bist_start_cycle));
    end
    bist_status_read(data);
    if (data !== 65'b011) begin
      report_error($sformatf("BIST_STATUS after a run: done %b pass %b aborted %b index %0d map %h",
                             data[0], data[1], data[2], data[8:3], data[64:9]));
    end

    // core reset clears the status, then traffic runs
    core_reset_pulse();
    bist_status_read(data);
    if (data !== 0) report_error($sformatf("BIST_STATUS after the core reset is %h", data));
    start_traffic();
    background_traffic(6, 40);
    wait_idle(20000, "traffic after BIST");
    check_counters_exact();

    // TAP reset during BIST aborts it
    set_control(4'h0);
    tap_instruction_set(IR_BIST_START);
    wait_clk(300);
    @(negedge tck);
    #4.0;
    trst_n = 0;
    #30.0;
    trst_n = 1;
    tap_restart();
    tap_instruction_set(IR_BIST_STATUS);
    wait_clk(100);
    bist_status_read(data);
    if (data[2] !== 1'b1 || data[1] !== 1'b0) begin
      report_error($sformatf("BIST_STATUS after a TAP reset during BIST: done %b pass %b aborted %b",
                             data[0], data[1], data[2]));
    end

    core_reset_pulse();
    bist_status_read(data);
    if (data !== 0) report_error($sformatf("BIST_STATUS after the core reset is %h", data));
    start_traffic();
    background_traffic(8, 40);
    wait_idle(20000, "traffic after the aborted BIST");
    check_counters_exact();
    check_status_idle();
  endtask

  task automatic core_reset_pulse();
    @(posedge clk);
    #(clk_period_ns * 0.5);
    rst_n = 0;
    @(core_reset_entered);
    wait_clk(10);
    #(clk_period_ns * 0.5);
    rst_n = 1;
    wait (!core_window);
    wait_clk(2);
  endtask

  // RESULT RATE

  // Two-record groups give a lone slice four results for every eight records, one row of its
  // result FIFO per cycle, so the result path must move a row in every cycle.
  task automatic measure_alone(int slice, string what);
    real records_rate;
    real results_rate;

    window_cycles = 0;
    window_records = 0;
    window_results = 0;
    measuring = 1;
    wait_clk(1000);
    measuring = 0;
    if (traffic.queue[2 * slice].size() == 0 || traffic.queue[2 * slice + 1].size() == 0) begin
      report_error($sformatf("slice %0d ran dry inside its window %s", slice, what));
    end

    records_rate = 1000.0 * window_records / window_cycles;
    results_rate = 1000.0 * window_results / window_cycles;
    $display("slice %0d alone with groups of two %s: %0.1f records and %0.1f results per 1,000 cycles",
             slice, what, records_rate, results_rate);
    if (records_rate < 7600.0) begin
      report_error($sformatf("slice %0d alone took %0.1f records per 1,000 cycles %s, below 95%% of 8 lanes",
                             slice, records_rate, what));
    end
  endtask

  task automatic test_rate();
    for (int s = 0; s < 4; s++) set_range(s, 0, 33'h1_0000_0000);

    for (int s = 0; s < 4; s++) begin
      traffic.push_grouped_runs(s, 32'd16, 3, 1125, 2);
      set_control(4'(1 << s));
      wait_clk(300);
      measure_alone(s, "from the start");

      // The stall fills the output buffer, so afterwards the slice can only go as fast as the
      // output link, which carries one row per cycle.
      result_stall = 1;
      wait_clk(1000);
      result_stall = 0;
      wait_clk(1500);
      measure_alone(s, "after an output stall");

      wait_idle(40000, $sformatf("slice %0d alone with groups of two", s));
      set_control(4'h0);
      wait_drained(s, 20);
    end
    check_counters_exact();
    check_status_idle();
  endtask

  // REGISTER READ ACROSS A CORE RESET

  bit        read_watch = 0;
  int        read_acks = 0;
  int        read_bad_acks = 0;        // reg_clk edges that saw reg_ack with wrong data
  bit [31:0] read_bad_data = 0;
  realtime   read_bad_time = 0;
  bit        read_bad_in_reset = 0;
  bit        read_ack_before = 0;

  always @(posedge reg_clk) begin
    if (read_watch) begin
      if (reg_ack === 1'b1 && !read_ack_before) read_acks++;
      if (reg_ack === 1'b1 && reg_rdata !== ID_VALUE) begin
        if (read_bad_acks == 0) begin
          read_bad_data = reg_rdata;
          read_bad_time = $realtime;
          read_bad_in_reset = core_window;
        end
        read_bad_acks++;
      end
    end
    read_ack_before = reg_ack === 1'b1;
  end

  // rst_n falls delay_ns after reg_req rises and stays low for length clk cycles. The read may be
  // acknowledged before the core enters reset or after it leaves, but only once and with the ID.
  task automatic read_across_reset(real delay_ns, int length, ref int latest_ns);
    realtime request_time;
    realtime release_time;
    realtime acknowledged;
    int      waited;

    @(posedge reg_clk);
    #0.2;
    read_acks = 0;
    read_bad_acks = 0;
    read_watch = 1;
    reg_req = 1;
    reg_write = 0;
    reg_addr = ADDR_ID;
    request_time = $realtime;
    release_time = 0;
    acknowledged = 0;

    fork
      begin
        #(delay_ns);
        rst_n = 0;
        repeat (length) @(posedge clk);
        #(clk_period_ns * 0.3);
        rst_n = 1;
        release_time = $realtime;
      end
      begin
        waited = 0;
        do begin
          @(posedge reg_clk);
          waited++;
        end while (reg_ack !== 1'b1 && waited < 100);
        if (reg_ack === 1'b1) acknowledged = $realtime;
        #0.2;
        reg_req = 0;
      end
    join

    waited = 0;
    while (reg_ack !== 1'b0 && waited < 100) begin
      @(posedge reg_clk);
      waited++;
    end
    wait_clk(30);
    read_watch = 0;

    if (read_bad_acks != 0) begin
      report_error($sformatf("ID read with rst_n falling %0.1f ns after the request for %0d cycles: reg_ack %0.1f ns after the request with reg_rdata %h, core %s",
                             delay_ns, length, read_bad_time - request_time, read_bad_data,
                             read_bad_in_reset ? "in reset" : "out of reset"));
    end
    if (acknowledged == 0) begin
      report_error($sformatf("ID read with rst_n falling %0.1f ns after the request for %0d cycles: no reg_ack",
                             delay_ns, length));
    end else if (acknowledged > release_time) begin
      if (int'(acknowledged - release_time) > latest_ns) latest_ns = int'(acknowledged - release_time);
    end
    if (reg_ack !== 1'b0) report_error("reg_ack stayed high after the request fell");
    if (acknowledged != 0 && read_acks != 1) begin
      report_error($sformatf("ID read with rst_n falling %0.1f ns after the request for %0d cycles: %0d acknowledges",
                             delay_ns, length, read_acks));
    end
    reg_expect(ADDR_ID, ID_VALUE, "ID after a read cut by the core reset");
  endtask

  task automatic test_reset_read();
    int lengths [4];
    int latest_ns;

    lengths = '{4, 11, 23, 34};
    latest_ns = 0;
    foreach (lengths[i]) begin
      for (int step = 0; step <= 80; step++) read_across_reset(0.5 * step, lengths[i], latest_ns);
    end

    // A pending request needs about ten reg_clk cycles once the core is out of reset.
    $display("latest reg_ack came %0d ns after the release of rst_n", latest_ns);
    if (latest_ns > 150) report_error($sformatf("reg_ack came %0d ns after the release of rst_n", latest_ns));
    reg_expect(ADDR_ID, ID_VALUE, "ID after the sweep");
    reg_write_word(key_lo_addr(1), 32'h0000_1234);
    reg_expect(key_lo_addr(1), 32'h0000_1234, "KEY_LO[1] after the sweep");
  endtask

  // BIST STATUS ACROSS A CORE RESET

  task automatic bist_pass_run();
    bit [64:0] data;
    longint    start_cycle;

    tap_instruction_set(IR_BIST_START);
    start_cycle = cycle;
    tap_instruction_set(IR_BIST_STATUS);
    do begin
      tap_dr(3, 0, data);
    end while (!data[0] && cycle - start_cycle < BIST_TIMEOUT);
    bist_status_read(data);
    if (data !== 65'b011) begin
      report_error($sformatf("BIST_STATUS after a run: done %b pass %b aborted %b index %0d map %h",
                             data[0], data[1], data[2], data[8:3], data[64:9]));
    end
  endtask

  // rst_n falls lead_ns before the rising edge of tck in Capture-DR and clears the status. The
  // scan must see either the whole status of the passed run or none of it.
  task automatic test_reset_status();
    bit [64:0] data;

    // Every point of the sweep needs a whole BIST run of its own.
    watchdog_cycles = 800000;
    for (int step = 0; step <= 38; step++) begin
      real lead_ns;
      lead_ns = 2.5 + step;
      bist_pass_run();

      // from Run-Test/Idle the third rising edge of the scan is the one in Capture-DR
      @(posedge tck);
      fork
        bist_status_read(data);
        begin
          #(60.0 - lead_ns);
          rst_n = 0;
        end
      join
      if (data !== 65'b011 && data !== 65'b0) begin
        report_error($sformatf("BIST_STATUS with rst_n falling %0.1f ns before Capture-DR: done %b pass %b aborted %b index %0d map %h",
                               lead_ns, data[0], data[1], data[2], data[8:3], data[64:9]));
      end

      wait_clk(4);
      #(clk_period_ns * 0.5);
      rst_n = 1;
      wait (!core_window);
      wait_clk(2);
      stop_on_errors();
    end
    bist_status_read(data);
    if (data !== 0) report_error($sformatf("BIST_STATUS after the last core reset is %h", data));
  endtask

  // INSTRUCTION UPDATE

  // BIST_START takes effect at the falling edge of tck in Update-IR, so a TAP reset that comes
  // before the next rising edge aborts the run that it started.
  // Power-up in which the core leaves reset while reg_clk is stopped and the
  // register port is held in reset. After reg_clk starts and reg_rst_n is
  // released, the first access is a write, whose reg_rdata must be 0 and not
  // unknown. As the first test of a run it starts from the power-up state.
  task automatic test_reg_first_write();
    bit        acked;
    bit [31:0] data;

    reg_clk_run = 0;
    rst_n = 0;
    reg_rst_n = 0;
    #0.5;
    trst_n = 0;
    tck_run = 1;
    wait (reg_clk == 0);
    wait_clk(8);
    #(clk_period_ns * 0.3);
    rst_n = 1;
    trst_n = 1;
    wait (!core_window);
    wait_clk(150);
    reg_clk_run = 1;
    repeat (4) @(posedge reg_clk);
    #1.0;
    reg_rst_n = 1;
    checks_armed = 1;
    wait (!reg_window);
    wait_clk(4);

    #0.2;
    reg_req = 1;
    reg_write = 1;
    reg_addr = ADDR_CONTROL;
    reg_wdata = 32'd0;
    acked = 0;
    for (int waited = 0; waited < REG_TIMEOUT && !acked; waited++) begin
      @(posedge reg_clk);
      acked = reg_ack === 1'b1;
    end
    if (!acked) begin
      report_error("no reg_ack for the first write after a power-up with reg_clk stopped");
    end else if (reg_rdata !== 32'd0) begin
      report_error($sformatf("first write after a power-up with reg_clk stopped returned reg_rdata %h, expected 0", reg_rdata));
    end
    #0.2;
    reg_req = 0;
    for (int waited = 0; waited < REG_TIMEOUT && reg_ack !== 1'b0; waited++) @(posedge reg_clk);
    if (reg_ack !== 1'b0) report_error("reg_ack stayed high after the first write's request fell");

    reg_expect(ADDR_ID, ID_VALUE, "ID after the first write");
    reg_expect(ADDR_CONTROL, 32'd0, "CONTROL after the first write");
    tap_restart();
    tap_expect_idcode();
  endtask

  task automatic bist_start_cut(real fall_ns, real hold_ns);
    bit        ignored;
    bit [64:0] data;
    longint    reset_cycle;

    tap_cycle(1, 0, ignored);
    tap_cycle(1, 0, ignored);
    tap_cycle(0, 0, ignored);
    tap_cycle(0, 0, ignored);
    for (int i = 0; i < 4; i++) tap_cycle(i == 3, IR_BIST_START[i], ignored);
    tap_cycle(1, 0, ignored);

    @(negedge tck);
    tms = 1;
    #(fall_ns);
    trst_n = 0;
    reset_cycle = cycle;
    #(hold_ns);
    trst_n = 1;
    repeat (3) tap_cycle(1, 0, ignored);
    tap_cycle(0, 0, ignored);

    tap_instruction_set(IR_BIST_STATUS);
    wait (cycle >= reset_cycle + 3300);
    bist_status_read(data);
    if (data[2:0] !== 3'b101) begin
      report_error($sformatf("BIST_STATUS with trst_n falling %0.1f ns after the falling edge in Update-IR for %0.1f ns: done %b pass %b aborted %b, expected done and aborted",
                             fall_ns, hold_ns, data[0], data[1], data[2]));
    end

    core_reset_pulse();
    bist_status_read(data);
    if (data !== 0) report_error($sformatf("BIST_STATUS after the core reset is %h", data));
  endtask

  task automatic test_tap_update();
    real falls [3];
    real holds [4];

    falls = '{3.0, 5.5, 8.0};
    holds = '{2.0, 9.0, 15.0, 22.0};
    foreach (falls[f]) begin
      foreach (holds[h]) bist_start_cut(falls[f], holds[h]);
    end
  endtask

  // MAIN

  longint watchdog_cycles = 400000;

  function automatic string_list_t split_tests(string names);
    string_list_t list;
    int           start = 0;
    for (int position = 0; position <= names.len(); position++) begin
      if (position == names.len() || names[position] == ",") begin
        list.push_back(names.substr(start, position - 1));
        start = position + 1;
      end
    end
    return list;
  endfunction

  initial begin
    int           seed;
    string_list_t tests;
    traffic = new();
    for (int i = 0; i < 8; i++) begin
      stream_valid_pct[i] = 100;
      stream_budget[i] = -1;
      quiet_cycles[i] = 0;
      closed_cycle[i] = 0;
      accepted_beats[i] = 0;
    end
    for (int s = 0; s < 4; s++) enabled_cycles[s] = 0;
    for (int s = 0; s < 4; s++) begin
      slice_model[s] = new(s);
      stopped_cycles[s] = 0;
      window_beats[s] = 0;
    end
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("error_limit=%d", error_limit));

    // A run may name several tests, joined by commas, because sign-off takes
    // at most twelve runs. Each test starts from a fresh power-up.
    tests = split_tests(test_name);
    foreach (tests[index]) begin
      test_name = tests[index];
      if (test_name == "reset_tap") begin
        test_reset_tap();
        continue;
      end
      if (test_name == "reg_first_write") begin
        test_reg_first_write();
        continue;
      end
      power_up();
      tap_reset_by_tms();
      case (test_name)
        "workload": test_workload(4);
        "peak":     test_workload(16);
        "runs":     test_runs();
        "ranges":   test_ranges();
        "order":    test_order();
        "stalls":   test_stalls();
        "drain":    test_drain();
        "reset_core": test_reset_core();
        "reset_reg":  test_reset_reg();
        "tap_bist":   test_tap_bist();
        "rate":       test_rate();
        "reset_read": test_reset_read();
        "reset_status": test_reset_status();
        "tap_update": test_tap_update();
        default:    report_error($sformatf("unknown test %s", test_name));
      endcase
    end
    finish_test();
  end

  initial begin
    wait (cycle >= watchdog_cycles);
    report_error($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
    finish_test();
  end

  always @(posedge clk) begin
    if (error_count >= error_limit) stop_on_errors();
  end

endmodule
