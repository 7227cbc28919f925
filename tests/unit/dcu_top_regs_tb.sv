// Unit test of the register port crossing and the core register file.
`timescale 1ps/1ps

module dcu_top_regs_tb;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_pin_n = 1'b0;
  logic reg_rst_pin_n = 1'b0;
  int   reg_half_period = 2500;

  always #370 clk = ~clk;

  initial begin
    #1234;
    forever #(reg_half_period) reg_clk = ~reg_clk;
  end

  logic core_rst_n;
  logic reg_rst_n;

  dcu_reset_sync u_core_reset (
    .clk       (clk),
    .rst_pin_n (rst_pin_n),
    .test_mode (1'b0),
    .rst_n     (core_rst_n)
  );

  dcu_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_pin_n (reg_rst_pin_n),
    .test_mode (1'b0),
    .rst_n     (reg_rst_n)
  );

  // REGISTER PORT
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [9:0]  reg_addr = 10'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  dcu_reg_bridge u_bridge (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_rst_pin_n(reg_rst_pin_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  // STAND-IN SLICE STATUS
  logic [3:0]   drained = 4'd0;
  logic [3:0]   order_error_a = 4'd0;
  logic [3:0]   order_error_b = 4'd0;
  logic [3:0]   saturated = 4'd0;
  logic [15:0]  dropped_inc = 16'd0;
  logic         count_valid = 1'b0;
  logic [1:0]   count_slice = 2'd0;
  logic [2:0]   count_distinct = 3'd0;
  logic [2:0]   count_match = 3'd0;
  logic [3:0]   enable;
  logic [127:0] key_lo;
  logic [131:0] key_hi;

  dcu_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata),
    .drained        (drained),
    .order_error_a  (order_error_a),
    .order_error_b  (order_error_b),
    .saturated      (saturated),
    .dropped_inc    (dropped_inc),
    .count_valid    (count_valid),
    .count_slice    (count_slice),
    .count_distinct (count_distinct),
    .count_match    (count_match),
    .enable         (enable),
    .key_lo         (key_lo),
    .key_hi         (key_hi)
  );

  // RESULTS
  int passed = 0;
  int failed = 0;

  task automatic check(string name, bit condition);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", name);
    end
  endtask

  // PROTOCOL MONITOR
  int protocol_errors = 0;
  int performed = 0;
  logic ack_seen = 1'b0;
  logic request_seen = 1'b0;

  // Each value seen here was sampled by the port one edge earlier. The port's
  // flops are undefined at power-up until the synchronized reset reaches them.
  logic port_reset_seen = 1'b0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      port_reset_seen <= 1'b1;
    end
  end

  always @(posedge reg_clk) begin
    if (port_reset_seen && reg_ack && !ack_seen && !request_seen) begin
      protocol_errors++;
      $display("ERROR: reg_ack rose without a request at %0t", $time);
    end
    if (port_reset_seen && reg_rst_n && !reg_ack && ack_seen && request_seen && reg_req) begin
      protocol_errors++;
      $display("ERROR: reg_ack fell while the request was held at %0t", $time);
    end
    ack_seen <= reg_ack;
    request_seen <= reg_req;
  end

  always @(posedge clk) begin
    if (access_valid) begin
      performed++;
    end
  end

  // MASTER
  // The master works on the falling edge, so it never races the port's flops.
  task automatic access(input bit write, input logic [9:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int wait_cycles;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    wait_cycles = 0;
    do begin
      @(negedge reg_clk);
      wait_cycles++;
    end while (!reg_ack && wait_cycles < 200);
    if (!reg_ack) begin
      failed++;
      $display("FAIL: no acknowledge for address %h", addr);
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    reg_addr = $urandom;
    reg_wdata = $urandom;
    reg_write = $urandom;
    wait_cycles = 0;
    do begin
      @(negedge reg_clk);
      wait_cycles++;
    end while (reg_ack && wait_cycles < 200);
  endtask

  task automatic write_reg(input logic [9:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    access(1'b1, addr, wdata, unused);
  endtask

  task automatic read_reg(input logic [9:0] addr, output logic [31:0] rdata);
    access(1'b0, addr, 32'd0, rdata);
  endtask

  task automatic expect_reg(string name, input logic [9:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    read_reg(addr, rdata);
    check(name, rdata === value);
    if (rdata !== value) begin
      $display("  address %h read %h, expected %h", addr, rdata, value);
    end
  endtask

  // COUNTER MODEL
  longint model_distinct [4];
  longint model_match [4];
  longint model_dropped [4];
  bit     traffic_on = 1'b0;

  always @(posedge clk) begin
    if (traffic_on) begin
      count_valid <= $urandom_range(0, 1);
      count_slice <= $urandom_range(0, 3);
      count_distinct <= $urandom_range(0, 4);
      count_match <= $urandom_range(0, 4);
      dropped_inc <= $urandom;
    end else begin
      count_valid <= 1'b0;
      dropped_inc <= 16'd0;
    end
  end

  // The model adds what the counters will see one register stage later.
  always @(posedge clk) begin
    if (core_rst_n) begin
      if (count_valid) begin
        model_distinct[count_slice] += count_distinct;
        model_match[count_slice] += count_match;
      end
      for (int s = 0; s < 4; s++) begin
        model_dropped[s] += dropped_inc[4 * s +: 4];
      end
    end
  end

  function automatic longint counter_value(int kind, int s);
    longint value;
    case (kind)
      0: value = model_distinct[s];
      1: value = model_match[s];
      default: value = model_dropped[s];
    endcase
    return value & 48'hFFFF_FFFF_FFFF;
  endfunction

  // Value of DISTINCT[0] in the cycle in which its low word is read
  logic [47:0] sampled_value;

  always @(posedge clk) begin
    if (access_valid && !access_write && access_addr == 10'h040) begin
      sampled_value <= {u_regs.g_counter[0].u_distinct.high_value, u_regs.g_counter[0].u_distinct.low};
    end
  end

  task automatic read_counter(input int kind, input int s, output logic [47:0] value);
    logic [31:0] low;
    logic [31:0] high;
    read_reg(10'h040 + 8 * s + 2 * kind, low);
    read_reg(10'h041 + 8 * s + 2 * kind, high);
    value = {high[15:0], low};
    check("counter high word has 16 bits", high[31:16] == 16'd0);
  endtask

  // STICKY SET AGAINST CLEAR
  bit arm_collision = 1'b0;

  always @(negedge clk) begin
    if (arm_collision && u_bridge.capture) begin
      order_error_a[2] = 1'b1;
      arm_collision = 1'b0;
    end else begin
      order_error_a[2] = 1'b0;
    end
  end

  // TEST SEQUENCE
  logic [31:0] rdata;
  logic [47:0] value;
  logic [47:0] previous;
  int          errors;

  initial begin
    for (int s = 0; s < 4; s++) begin
      model_distinct[s] = 0;
      model_match[s] = 0;
      model_dropped[s] = 0;
    end
    repeat (3) @(posedge reg_clk);
    rst_pin_n = 1'b1;
    reg_rst_pin_n = 1'b1;
    repeat (3) @(posedge reg_clk);

    // Identification and unlisted addresses
    expect_reg("ID", 10'h000, 32'h44435501);
    write_reg(10'h003, 32'hFFFF_FFFF);
    expect_reg("unlisted 0x003 reads 0", 10'h003, 32'd0);
    expect_reg("unlisted 0x013 reads 0", 10'h013, 32'd0);
    expect_reg("unlisted 0x046 reads 0", 10'h046, 32'd0);
    expect_reg("unlisted 0x3FF reads 0", 10'h3FF, 32'd0);
    write_reg(10'h000, 32'h0);
    expect_reg("ID ignores writes", 10'h000, 32'h44435501);

    // Control
    write_reg(10'h001, 32'hFFFF_FFFA);
    expect_reg("CONTROL holds four bits", 10'h001, 32'h0000_000A);
    check("enable outputs", enable == 4'hA);

    // Key ranges are refused while a slice is enabled or not drained
    drained = 4'b0101;
    write_reg(10'h014, 32'h1111_1111);
    expect_reg("KEY_LO[1] refused while enabled", 10'h014, 32'd0);
    expect_reg("REFUSED[1] set", 10'h002, 32'h0002_0005);
    write_reg(10'h01C, 32'h3333_3333);
    expect_reg("KEY_LO[3] refused while enabled", 10'h01C, 32'd0);
    write_reg(10'h001, 32'h0);
    write_reg(10'h014, 32'h1111_1111);
    expect_reg("KEY_LO[1] refused while not drained", 10'h014, 32'd0);
    write_reg(10'h002, 32'hFFFF_FFFF);
    expect_reg("W1C clears REFUSED, DRAINED ignores writes", 10'h002, 32'h0000_0005);
    write_reg(10'h010, 32'h1000_0000);
    write_reg(10'h011, 32'h2000_0000);
    write_reg(10'h012, 32'hFFFF_FFFF);
    expect_reg("KEY_LO[0] written", 10'h010, 32'h1000_0000);
    expect_reg("KEY_HI[0] written", 10'h011, 32'h2000_0000);
    expect_reg("KEY_HI_TOP[0] holds one bit", 10'h012, 32'h0000_0001);
    check("slice 0 key outputs", key_lo[31:0] == 32'h1000_0000 && key_hi[32:0] == 33'h1_2000_0000);
    write_reg(10'h017, 32'hFFFF_FFFF);
    expect_reg("unlisted key address causes no refusal", 10'h002, 32'h0000_0005);
    drained = 4'b1111;
    write_reg(10'h01D, 32'hCAFE_0000);
    expect_reg("KEY_HI[3] written when drained", 10'h01D, 32'hCAFE_0000);
    check("slice 3 key_hi output", key_hi[131:99] == 33'h0_CAFE_0000);

    // Sticky status bits
    @(negedge clk);
    order_error_b[1] = 1'b1;
    saturated[3] = 1'b1;
    @(negedge clk);
    order_error_b[1] = 1'b0;
    saturated[3] = 1'b0;
    expect_reg("ORDER_B[1] and SATURATED[3] sticky", 10'h002, 32'h0000_820F);
    write_reg(10'h002, 32'h0000_0200);
    expect_reg("W1C clears ORDER_B[1] only", 10'h002, 32'h0000_800F);
    arm_collision = 1'b1;
    write_reg(10'h002, 32'h0000_8040);
    expect_reg("set wins over a clear in the same cycle", 10'h002, 32'h0000_004F);
    check("collision was staged", !arm_collision);
    write_reg(10'h002, 32'h0000_0040);
    expect_reg("ORDER_A[2] cleared afterwards", 10'h002, 32'h0000_000F);

    // Counters in quiet conditions
    traffic_on = 1'b1;
    repeat (3000) @(posedge clk);
    traffic_on = 1'b0;
    repeat (10) @(posedge clk);
    errors = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int s = 0; s < 4; s++) begin
        read_counter(kind, s, value);
        if (value != counter_value(kind, s)) begin
          errors++;
          $display("  counter %0d of slice %0d read %0d, expected %0d", kind, s, value, counter_value(kind, s));
        end
      end
    end
    check("twelve counters match the model", errors == 0);

    // High word latched by the low word read while the counter moves across bit 32
    @(negedge clk);
    u_regs.g_counter[0].u_distinct.low = 32'hFFFF_FF00;
    u_regs.g_counter[0].u_distinct.high = 16'h0000;
    u_regs.g_counter[0].u_distinct.carry = 1'b0;
    model_distinct[0] = 48'h0000_FFFF_FF00;
    traffic_on = 1'b1;
    previous = 48'd0;
    errors = 0;
    for (int i = 0; i < 40; i++) begin
      read_counter(0, 0, value);
      if (value !== sampled_value || value < previous) begin
        errors++;
        $display("  read %h, value at the access %h, previous %h", value, sampled_value, previous);
      end
      previous = value;
    end
    check("latched reads are never torn", errors == 0);
    check("counter crossed bit 32", previous[47:32] != 16'd0);
    traffic_on = 1'b0;
    repeat (10) @(posedge clk);
    read_counter(0, 0, value);
    check("counter exact after crossing bit 32", value == counter_value(0, 0));

    // Wrap at 48 bits
    traffic_on = 1'b0;
    repeat (5) @(posedge clk);
    @(negedge clk);
    u_regs.g_counter[2].u_dropped.low = 32'hFFFF_FFFF;
    u_regs.g_counter[2].u_dropped.high = 16'hFFFF;
    u_regs.g_counter[2].u_dropped.carry = 1'b0;
    dropped_inc = 16'h0300;
    @(negedge clk);
    dropped_inc = 16'h0000;
    repeat (5) @(posedge clk);
    read_counter(2, 2, value);
    check("DROPPED wraps at 48 bits", value == 48'd2);

    // Random accesses with a drifting register clock
    errors = 0;
    for (int i = 0; i < 150; i++) begin
      logic [31:0] data;
      reg_half_period = 2500 + $urandom_range(0, 60) - 30;
      data = $urandom;
      write_reg(10'h018, data);
      read_reg(10'h018, rdata);
      if (rdata != data) begin
        errors++;
      end
      read_reg(10'h000, rdata);
      if (rdata != 32'h44435501) begin
        errors++;
      end
    end
    reg_half_period = 2500;
    check("random accesses across the crossing", errors == 0);

    // Register-port reset in the middle of an access
    performed = 0;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = 10'h001;
    reg_wdata = 32'h5;
    @(negedge reg_clk);
    reg_rst_pin_n = 1'b0;
    repeat (2) @(negedge reg_clk);
    reg_req = 1'b0;
    repeat (6) @(negedge reg_clk);
    check("reg_ack low in register-port reset", !reg_ack);
    check("reg_rdata 0 in register-port reset", reg_rdata == 32'd0);
    reg_rst_pin_n = 1'b1;
    @(negedge reg_clk);
    while (!reg_rst_n) @(negedge reg_clk);
    read_reg(10'h000, rdata);
    check("access in the first cycle after register-port reset", rdata == 32'h44435501);
    read_reg(10'h001, rdata);
    check("cut-off write performed at most once", performed <= 3 && (rdata == 32'h5 || rdata == 32'h0));

    // Core reset: a request waits without acknowledge, then is serviced
    write_reg(10'h001, 32'h3);
    rst_pin_n = 1'b0;
    repeat (4) @(negedge reg_clk);
    fork
      begin
        read_reg(10'h001, rdata);
      end
      begin
        repeat (30) begin
          @(negedge reg_clk);
          if (reg_ack) begin
            failed++;
            $display("FAIL: acknowledge while the core is in reset");
          end
        end
        rst_pin_n = 1'b1;
      end
    join
    check("request serviced after core reset, CONTROL cleared", rdata == 32'd0);
    expect_reg("STATUS cleared by core reset", 10'h002, {28'd0, drained});
    read_counter(0, 1, value);
    check("counters cleared by core reset", value == 48'd0);
    check("no protocol errors", protocol_errors == 0);

    if (failed != 0) begin
      $display("%0d passed, %0d failed", passed, failed);
      $fatal(1, "register test failed");
    end
    $finish;
  end

  // The summary is printed after the simulator's own line for $finish.
  final begin
    $display("%0d passed, %0d failed", passed, failed);
  end

  // WATCHDOG
  initial begin
    #400000000;
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "watchdog");
  end

endmodule
