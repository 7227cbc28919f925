// Unit test of the TAP and BIST control with stand-in March C- engines.
`timescale 1ps/1ps

module dcu_top_tap_tb;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic tck = 1'b0;
  logic tck_running = 1'b0;
  logic trst_n = 1'b0;
  logic rst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;

  always #370 clk = ~clk;

  always begin
    #10000;
    if (tck_running) begin
      tck = ~tck;
    end
  end

  // DESIGN
  logic        tdo;
  logic        test_mode;
  logic        tap_start;
  logic        tap_abort;
  logic [4:0]  bist_start;             // one per engine
  logic [4:0]  bist_abort;
  logic [4:0]  engine_done;
  logic [55:0] engine_fail;
  logic        status_done;
  logic        status_pass;
  logic        status_aborted;
  logic [5:0]  status_index;
  logic [55:0] status_fail;

  dcu_tap u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .test_mode      (test_mode),
    .bist_start     (tap_start),
    .bist_abort     (tap_abort),
    .status_done    (status_done),
    .status_pass    (status_pass),
    .status_aborted (status_aborted),
    .status_index   (status_index),
    .status_fail    (status_fail)
  );

  dcu_bist_ctrl u_bist (
    .clk            (clk),
    .rst_n          (rst_n),
    .tap_start      (tap_start),
    .tap_abort      (tap_abort),
    .bist_start     (bist_start),
    .bist_abort     (bist_abort),
    .engine_done    (engine_done),
    .engine_fail    (engine_fail),
    .status_done    (status_done),
    .status_pass    (status_pass),
    .status_aborted (status_aborted),
    .status_index   (status_index),
    .status_fail    (status_fail)
  );

  // STAND-IN ENGINES
  // Engine e clears done e + 1 cycles after the start and runs 400 + 150 e cycles.
  logic [55:0] fail_pattern = 56'd0;
  int          engine_delay [5];
  int          engine_count [5];
  int          start_pulses = 0;
  int          copy_errors = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < 5; e++) begin
        engine_delay[e] <= 0;
        engine_count[e] <= 0;
        engine_done[e] <= 1'b0;
      end
      engine_fail <= 56'd0;
    end else begin
      if (bist_start[0]) begin
        start_pulses <= start_pulses + 1;
      end
      for (int e = 0; e < 5; e++) begin
        if (bist_start[e]) begin
          engine_delay[e] <= e + 1;
        end else if (engine_delay[e] == 1) begin
          engine_delay[e] <= 0;
          engine_done[e] <= 1'b0;
          engine_count[e] <= 400 + 150 * e;
        end else if (engine_delay[e] > 1) begin
          engine_delay[e] <= engine_delay[e] - 1;
        end else if (engine_count[e] != 0) begin
          if (engine_count[e] == 1 || bist_abort[e]) begin
            engine_count[e] <= 0;
            engine_done[e] <= 1'b1;
            if (e == 4) begin
              engine_fail[55:48] <= fail_pattern[55:48];
            end else begin
              engine_fail[12 * e +: 12] <= fail_pattern[12 * e +: 12];
            end
          end else begin
            engine_count[e] <= engine_count[e] - 1;
          end
        end
      end
    end
  end

  // Every engine sees the same start and abort in the same cycle
  always @(posedge clk) begin
    if (rst_n && (bist_start != {5{bist_start[0]}} || bist_abort != {5{bist_abort[0]}})) begin
      copy_errors++;
    end
  end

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

  // TDO MONITOR
  int tdo_errors = 0;

  always @(tdo) begin
    if (trst_n && tck !== 1'b0) begin
      tdo_errors++;
      $display("ERROR: tdo changed while tck was high at %0t", $time);
    end
  end

  // TAP DRIVER
  // TMS and TDI change on the falling edge, TDO is read on the rising edge.
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_move(input logic tms_value);
    logic unused;
    tap_step(tms_value, 1'b0, unused);
  endtask

  task automatic tap_logic_reset();
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // From Run-Test/Idle through one IR or DR scan and back
  task automatic tap_scan(input bit instruction_scan, input int length, input logic [127:0] data_in,
                          output logic [127:0] data_out);
    tap_move(1'b1);
    if (instruction_scan) begin
      tap_move(1'b1);
    end
    tap_move(1'b0);
    tap_move(1'b0);
    data_out = 128'd0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], data_out[i]);
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Ends on the falling edge after Update-IR, so that the new mode is visible.
  task automatic load_instruction(input logic [3:0] code, output logic [3:0] captured);
    logic [127:0] data_out;
    tap_scan(1'b1, 4, {124'd0, code}, data_out);
    captured = data_out[3:0];
    @(negedge tck);
  endtask

  task automatic read_data(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    tap_scan(1'b0, length, data_in, data_out);
  endtask

  task automatic read_status(output logic [64:0] status);
    logic [3:0]   captured;
    logic [127:0] data_out;
    load_instruction(4'b0100, captured);
    read_data(65, 128'd0, data_out);
    status = data_out[64:0];
  endtask

  task automatic wait_status_done();
    logic [64:0] status;
    int          polls;
    polls = 0;
    do begin
      repeat (20) @(posedge tck);
      read_status(status);
      polls++;
    end while (!status[0] && polls < 50);
  endtask

  // TEST SEQUENCE
  logic [3:0]   captured;
  logic [127:0] data_out;
  logic [64:0]  status;
  int           pulses_before;

  initial begin
    // Power-up with tck stopped and trst_n low
    #50000;
    check("test_mode 0 at power-up without tck", test_mode === 1'b0);
    // A simulator sees no falling edge on a trst_n that is low from time 0,
    // so the TAP flops are reset once more by a pulse, with the core still in reset.
    trst_n = 1'b1;
    #5000;
    trst_n = 1'b0;
    #5000;
    check("tdo 0 in TAP reset", tdo === 1'b0);
    check("abort level high while the TAP is in reset", tap_abort === 1'b1);
    check("no start level in TAP reset", tap_start === 1'b0);
    check("test_mode 0 in TAP reset", test_mode === 1'b0);
    trst_n = 1'b1;
    #5000;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    tck_running = 1'b1;
    repeat (2) @(posedge tck);

    // IDCODE is selected after reset
    tap_move(1'b0);
    read_data(32, 128'd0, data_out);
    check("IDCODE after reset", data_out[31:0] == 32'h1DC00001);
    check("tdo 0 outside the shift states", tdo === 1'b0);

    // Instruction register captures 0b0001
    load_instruction(4'b1111, captured);
    check("IR captures 0b0001", captured == 4'b0001);
    read_data(10, 128'h2B5, data_out);
    check("BYPASS delays by one bit and captures 0", data_out[9:0] == {9'h0B5, 1'b0});
    load_instruction(4'b0101, captured);
    read_data(10, 128'h1C3, data_out);
    check("unused code selects BYPASS", data_out[9:0] == {9'h1C3, 1'b0});
    load_instruction(4'b0001, captured);
    read_data(40, {8'hA5, 32'h0}, data_out);
    check("IDCODE shifts 32 bits then TDI", data_out[31:0] == 32'h1DC00001 && data_out[39:32] == 8'h00);

    // SCAN_MODE
    load_instruction(4'b0010, captured);
    check("SCAN_MODE sets test_mode", test_mode === 1'b1);
    read_data(6, 128'h15, data_out);
    check("SCAN_MODE data register is one bit", data_out[5:0] == {5'h15, 1'b0});
    load_instruction(4'b0001, captured);
    check("another instruction clears test_mode", test_mode === 1'b0);
    load_instruction(4'b0010, captured);
    tap_logic_reset();
    @(negedge tck);
    check("Test-Logic-Reset clears test_mode", test_mode === 1'b0);
    read_data(32, 128'd0, data_out);
    check("Test-Logic-Reset selects IDCODE", data_out[31:0] == 32'h1DC00001);
    load_instruction(4'b0010, captured);
    tck_running = 1'b0;
    #30000;
    trst_n = 1'b0;
    #1000;
    check("trst_n clears test_mode without tck", test_mode === 1'b0);
    trst_n = 1'b1;
    #5000;
    tck_running = 1'b1;
    tap_logic_reset();

    // Status reads 0 before any run
    read_status(status);
    check("status 0 before BIST", status == 65'd0);

    // A passing run
    pulses_before = start_pulses;
    load_instruction(4'b0011, captured);
    read_status(status);
    check("status 0 while BIST runs", status == 65'd0);
    wait_status_done();
    read_status(status);
    check("one start pulse per BIST_START", start_pulses == pulses_before + 1);
    check("passing run: done, pass, not aborted", status[2:0] == 3'b011);
    check("passing run: index 0 and no failures", status[64:3] == 62'd0);

    // A failing run, started twice in a row while running
    fail_pattern = (56'd1 << 13) | (56'd1 << 50) | (56'd1 << 20);
    pulses_before = start_pulses;
    load_instruction(4'b0011, captured);
    load_instruction(4'b0011, captured);
    wait_status_done();
    read_status(status);
    check("start while running ignored", start_pulses == pulses_before + 1);
    check("failing run: done, fail, not aborted", status[2:0] == 3'b001);
    check("failing run: lowest index 13", status[8:3] == 6'd13);
    check("failing run: fail map", status[64:9] == fail_pattern);

    // A later BIST_START after the run starts again
    fail_pattern = 56'd1 << 55;
    pulses_before = start_pulses;
    load_instruction(4'b0011, captured);
    wait_status_done();
    read_status(status);
    check("new run after completion", start_pulses == pulses_before + 1);
    check("output buffer SRAM 55 reported", status[8:3] == 6'd55 && status[64:9] == fail_pattern);

    // Test-Logic-Reset during BIST aborts it
    fail_pattern = 56'd0;
    load_instruction(4'b0011, captured);
    repeat (10) @(posedge tck);
    tap_logic_reset();
    read_status(status);
    check("TAP reset during BIST: done and aborted", status[2:0] == 3'b101);

    // trst_n during BIST aborts it
    load_instruction(4'b0011, captured);
    repeat (5) @(posedge tck);
    trst_n = 1'b0;
    #40000;
    trst_n = 1'b1;
    tap_logic_reset();
    read_status(status);
    check("trst_n during BIST: done and aborted", status[2:0] == 3'b101);

    // A run after an abort passes again
    pulses_before = start_pulses;
    load_instruction(4'b0011, captured);
    wait_status_done();
    read_status(status);
    check("run after abort passes", status[2:0] == 3'b011 && start_pulses == pulses_before + 1);

    // Core reset clears the status
    @(posedge clk);
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    read_status(status);
    check("core reset clears the status", status == 65'd0);

    // A start level already high when the core leaves reset does not start BIST
    load_instruction(4'b0011, captured);
    wait_status_done();
    pulses_before = start_pulses;
    @(posedge clk);
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (200) @(posedge clk);
    check("no start after core reset", start_pulses == pulses_before);

    check("tdo changed only on falling edges", tdo_errors == 0);
    check("start and abort copies agree", copy_errors == 0);

    if (failed != 0) begin
      $display("%0d passed, %0d failed", passed, failed);
      $fatal(1, "TAP test failed");
    end
    $finish;
  end

  // The summary is printed after the simulator's own line for $finish.
  final begin
    $display("%0d passed, %0d failed", passed, failed);
  end

  // WATCHDOG
  initial begin
    #200000000;
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "watchdog");
  end

endmodule
