`timescale 1ns/1ps

module dcu_march_tb;

  // The top's arrangement: eight result macros of 256 words, none short.
  localparam int MACROS = 8;

  logic clk = 1'b0;
  bit   clock_on = 1'b1;
  int unsigned cycle = 0;

  // The clock stops at the end, so the simulation ends with no event left.
  initial begin
    while (clock_on) begin
      #1 clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 200000) begin
      $display("watchdog: no progress after %0d cycles", cycle);
      $display("0 passed, 1 failed");
      $fatal(1);
    end
  end

  // DUT AND MACROS
  logic              rst_n;
  logic              start;
  logic              abort;
  logic              active;
  logic [MACROS-1:0] macro_ce;
  logic              we;
  logic [7:0]        addr;
  logic              data;
  logic [MACROS-1:0] all_ones;
  logic [MACROS-1:0] all_zeros;
  logic              done;
  logic [MACROS-1:0] fail;

  dcu_march #(
    .MACROS (MACROS),
    .SHORT  (8'h00)
  ) u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .abort     (abort),
    .active    (active),
    .macro_ce  (macro_ce),
    .we        (we),
    .addr      (addr),
    .data      (data),
    .all_ones  (all_ones),
    .all_zeros (all_zeros),
    .done      (done),
    .fail      (fail)
  );

  genvar macro;
  generate
    for (macro = 0; macro < MACROS; macro = macro + 1) begin : g_macro
      logic [127:0] rdata;

      dcu_sram_256x128 u_sram (
        .clk            (clk),
        .ce             (1'b0),
        .we             (1'b0),
        .addr           (8'd0),
        .wdata          (128'd0),
        .rdata          (rdata),
        .bist_mode      (active),
        .bist_ce        (macro_ce[macro]),
        .bist_we        (we),
        .bist_addr      (addr),
        .bist_data      (data),
        .bist_all_ones  (all_ones[macro]),
        .bist_all_zeros (all_zeros[macro])
      );
    end
  endgenerate

  // BOOKKEEPING
  int passed = 0;
  int failed = 0;
  int errors = 0;
  int unsigned started;
  int     run_length;      // cycles of a whole run, from the pass test

  task automatic error(string message);
    errors++;
    if (errors <= 10) begin
      $display("  error at cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic finish_test(string name);
    if (errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors);
    end
    errors = 0;
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic pulse_start();
    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    started = cycle;
  endtask

  task automatic wait_done(output int length);
    while (done !== 1'b1) begin
      @(posedge clk);
      if (cycle - started > 20000) begin
        error("BIST never finished");
        break;
      end
    end
    length = cycle - started;
  endtask

  task automatic fill(logic [127:0] pattern);
    for (int word = 0; word < 256; word++) begin
      g_macro[0].u_sram.u_macro.mem[word] = pattern;
      g_macro[1].u_sram.u_macro.mem[word] = pattern;
      g_macro[2].u_sram.u_macro.mem[word] = pattern;
      g_macro[3].u_sram.u_macro.mem[word] = pattern;
      g_macro[4].u_sram.u_macro.mem[word] = pattern;
      g_macro[5].u_sram.u_macro.mem[word] = pattern;
      g_macro[6].u_sram.u_macro.mem[word] = pattern;
      g_macro[7].u_sram.u_macro.mem[word] = pattern;
    end
  endtask

  task automatic plant(int index, int word, logic [127:0] value);
    case (index)
      0: g_macro[0].u_sram.u_macro.mem[word] = value;
      1: g_macro[1].u_sram.u_macro.mem[word] = value;
      2: g_macro[2].u_sram.u_macro.mem[word] = value;
      3: g_macro[3].u_sram.u_macro.mem[word] = value;
      4: g_macro[4].u_sram.u_macro.mem[word] = value;
      5: g_macro[5].u_sram.u_macro.mem[word] = value;
      6: g_macro[6].u_sram.u_macro.mem[word] = value;
      default: g_macro[7].u_sram.u_macro.mem[word] = value;
    endcase
  endtask

  function automatic logic [MACROS-1:0] nonzero();
    logic [MACROS-1:0] map = '0;
    for (int word = 0; word < 256; word++) begin
      map[0] |= |g_macro[0].u_sram.u_macro.mem[word];
      map[1] |= |g_macro[1].u_sram.u_macro.mem[word];
      map[2] |= |g_macro[2].u_sram.u_macro.mem[word];
      map[3] |= |g_macro[3].u_sram.u_macro.mem[word];
      map[4] |= |g_macro[4].u_sram.u_macro.mem[word];
      map[5] |= |g_macro[5].u_sram.u_macro.mem[word];
      map[6] |= |g_macro[6].u_sram.u_macro.mem[word];
      map[7] |= |g_macro[7].u_sram.u_macro.mem[word];
    end
    return map;
  endfunction

  // ACCESS ORDER
  // Every operation is checked against March C- as written out here, from
  // the registered outputs that reach the macros.
  typedef struct {
    bit       write;
    bit       value;
    int       address;
  } operation_t;

  operation_t expected_order[$];
  int         order_errors = 0;
  bit         order_check = 0;

  function automatic void build_order();
    expected_order.delete();
    for (int element = 0; element < 6; element++) begin
      for (int step = 0; step < 256; step++) begin
        int address = (element == 3 || element == 4) ? 255 - step : step;
        case (element)
          0: expected_order.push_back('{1, 0, address});
          1: begin
            expected_order.push_back('{0, 0, address});
            expected_order.push_back('{1, 1, address});
          end
          2: begin
            expected_order.push_back('{0, 1, address});
            expected_order.push_back('{1, 0, address});
          end
          3: begin
            expected_order.push_back('{0, 0, address});
            expected_order.push_back('{1, 1, address});
          end
          4: begin
            expected_order.push_back('{0, 1, address});
            expected_order.push_back('{1, 0, address});
          end
          default: expected_order.push_back('{0, 0, address});
        endcase
      end
    end
  endfunction

  always @(posedge clk) begin
    if (order_check && macro_ce != '0) begin
      if (macro_ce != {MACROS{1'b1}}) begin
        order_errors++;
      end else if (expected_order.size() == 0) begin
        order_errors++;
      end else begin
        operation_t operation;
        operation = expected_order.pop_front();
        if (we !== operation.write || addr !== 8'(operation.address)) begin
          order_errors++;
        end
        if (operation.write && data !== operation.value) begin
          order_errors++;
        end
      end
    end
  end

  // TESTS
  task automatic test_pass();
    int length;
    fill({128{1'b1}});
    build_order();
    order_errors = 0;
    order_check = 1;
    pulse_start();
    @(posedge clk);
    if (done) begin
      error("done did not clear at start");
    end
    wait_done(length);
    order_check = 0;
    run_length = length;
    $display("  run of %0d cycles", length);
    if (fail !== '0) begin
      error($sformatf("fail map %h on fault-free macros", fail));
    end
    if (order_errors != 0 || expected_order.size() != 0) begin
      error($sformatf("%0d operations out of March C- order, %0d left over", order_errors, expected_order.size()));
    end
    if (nonzero() !== '0) begin
      error($sformatf("macros %h not cleared by the run", nonzero()));
    end
    if (active) begin
      error("BIST still owns the macros after done");
    end
    finish_test("March C- order and a pass on every macro");
  endtask

  task automatic test_faults();
    int length;
    for (int index = 0; index < MACROS; index++) begin
      // a bit stuck at one in a high word, found by the first read of 0
      pulse_start();
      cycles(300);
      plant(index, 200 + index, 128'd1 << index);
      wait_done(length);
      if (fail !== MACROS'(1 << index)) begin
        error($sformatf("fault in macro %0d gave fail map %h", index, fail));
      end
    end
    // a word that loses its ones, found by a read of 1 in the second element
    pulse_start();
    cycles(520);
    plant(3, 10, 128'd0);
    wait_done(length);
    if (fail !== MACROS'(1 << 3)) begin
      error($sformatf("lost ones in macro 3 gave fail map %h", fail));
    end
    finish_test("fail map of each macro");
  endtask

  task automatic test_control();
    int length;
    int unsigned first;

    // a start while running is ignored
    pulse_start();
    first = started;
    cycles(40);
    pulse_start();
    started = first;
    wait_done(length);
    if (length != run_length) begin
      error($sformatf("a second start changed the run to %0d cycles", length));
    end

    // abort
    pulse_start();
    cycles(60);
    if (done || fail !== '0) begin
      error("start did not clear done and the fail map");
    end
    @(posedge clk);
    abort <= 1'b1;
    @(posedge clk);
    abort <= 1'b0;
    @(posedge clk);
    if (!done || active || macro_ce != '0) begin
      error("abort did not end the run");
    end

    // reset
    pulse_start();
    cycles(60);
    @(posedge clk);
    rst_n <= 1'b0;
    @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    if (done || active || fail !== '0) begin
      error("reset did not clear the run");
    end
    finish_test("start while running, abort and reset");
  endtask

  // MAIN
  initial begin
    rst_n = 1'b0;
    start = 1'b0;
    abort = 1'b0;
    cycles(3);
    rst_n <= 1'b1;
    cycles(2);

    test_pass();
    test_faults();
    test_control();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    clock_on = 0;
  end

endmodule
