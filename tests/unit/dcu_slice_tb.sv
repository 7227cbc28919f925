`timescale 1ns/1ps

module dcu_slice_tb;

  parameter int LANES = 8;
  parameter int unsigned WATCHDOG_CYCLES = 2000000;

  // CLOCK
  logic clk = 1'b0;
  bit   clock_on = 1'b1;
  int unsigned cycle = 0;

  // The clock stops at the end, so the simulation ends with no event left and
  // the summary stays the last line printed.
  initial begin
    while (clock_on) begin
      #1 clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("watchdog: no progress after %0d cycles", cycle);
      $display("0 passed, 1 failed");
      $fatal(1);
    end
  end

  // DUT
  logic         rst_n;
  logic [511:0] a_data;
  logic [3:0]   a_count;
  logic         a_last;
  logic         a_valid;
  logic         a_ready;
  logic [511:0] b_data;
  logic [3:0]   b_count;
  logic         b_last;
  logic         b_valid;
  logic         b_ready;
  logic [511:0] result_data;
  logic [3:0]   result_keep;
  logic         result_last;
  logic         result_valid;
  logic         result_ready;
  logic [31:0]  key_lo;
  logic [32:0]  key_hi;
  logic         enable;
  logic         drained;
  logic         order_error_a;
  logic         order_error_b;
  logic         saturated;
  logic [3:0]   dropped_inc;
  logic         bist_start;
  logic         bist_abort;
  logic         bist_done;
  logic [11:0]  bist_fail;
  logic [23:0]  scan_out;

  dcu_slice #(.LANES(LANES)) u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .a_data        (a_data),
    .a_count       (a_count),
    .a_last        (a_last),
    .a_valid       (a_valid),
    .a_ready       (a_ready),
    .b_data        (b_data),
    .b_count       (b_count),
    .b_last        (b_last),
    .b_valid       (b_valid),
    .b_ready       (b_ready),
    .result_data   (result_data),
    .result_keep   (result_keep),
    .result_last   (result_last),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .key_lo        (key_lo),
    .key_hi        (key_hi),
    .enable        (enable),
    .drained       (drained),
    .order_error_a (order_error_a),
    .order_error_b (order_error_b),
    .saturated     (saturated),
    .dropped_inc   (dropped_inc),
    .bist_start    (bist_start),
    .bist_abort    (bist_abort),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (24'd0),
    .scan_out      (scan_out)
  );

  // BOOKKEEPING
  int passed = 0;
  int failed = 0;
  int errors = 0;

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

  // STREAM SOURCES
  typedef struct {
    logic [511:0] data;
    logic [3:0]   count;
    logic         last;
  } beat_t;

  typedef struct {
    logic [31:0] key;
    logic [31:0] value;
  } record_t;

  typedef record_t records_t[$];

  beat_t a_queue[$];
  beat_t b_queue[$];
  int    a_valid_percent = 100;
  int    b_valid_percent = 100;
  int    a_lasts = 0;
  int    b_lasts = 0;
  bit    a_mid = 0;
  bit    b_mid = 0;
  bit    sources_flush = 0;
  int    handshakes_in_reset = 0;
  int    reset_edges = 0;

  always @(posedge clk) begin
    if (sources_flush) begin
      a_queue.delete();
      a_valid <= 1'b0;
    end else begin
      if (a_valid && a_ready) begin
        void'(a_queue.pop_front());
        a_lasts += a_last;
        a_mid = !a_last;
        a_valid <= 1'b0;
      end
      if ((!a_valid || a_ready) && a_queue.size() > 0 && $urandom_range(99) < a_valid_percent) begin
        a_valid <= 1'b1;
        a_data <= a_queue[0].data;
        a_count <= a_queue[0].count;
        a_last <= a_queue[0].last;
      end
    end
  end

  always @(posedge clk) begin
    if (sources_flush) begin
      b_queue.delete();
      b_valid <= 1'b0;
    end else begin
      if (b_valid && b_ready) begin
        void'(b_queue.pop_front());
        b_lasts += b_last;
        b_mid = !b_last;
        b_valid <= 1'b0;
      end
      if ((!b_valid || b_ready) && b_queue.size() > 0 && $urandom_range(99) < b_valid_percent) begin
        b_valid <= 1'b1;
        b_data <= b_queue[0].data;
        b_count <= b_queue[0].count;
        b_last <= b_queue[0].last;
      end
    end
  end

  // MODEL
  typedef struct {
    logic [511:0] data;
    logic [3:0]   keep;
    logic         last;
    bit           unordered;     // order error in the run, so only the record count is checked
    longint       records;
  } row_t;

  row_t        expected[$];
  int          expected_dropped = 0;
  int          seen_dropped = 0;
  int          expected_order_a = 0;
  int          expected_order_b = 0;
  int          seen_order_a = 0;
  int          seen_order_b = 0;
  int          rows_seen = 0;
  int          runs_seen = 0;
  longint      unordered_records = 0;
  int          ready_percent = 100;
  int          saturated_seen = 0;
  bit          checking = 0;

  function automatic bit owned(logic [31:0] key);
    return ({1'b0, key} >= {1'b0, key_lo}) && ({1'b0, key} < key_hi);
  endfunction

  // Cuts a stream's records into beats, with the freedoms the interface allows:
  // any count on a beat without last, counts above 8 on a full last beat, an
  // empty last beat after a full one, and junk in unused lanes.
  function automatic int push_beats(ref beat_t queue[$], input records_t records);
    int     index = 0;
    int     order_errors = 0;
    bit     have_previous = 0;
    logic [31:0] previous = 0;
    forever begin
      beat_t beat;
      int    left = records.size() - index;
      int    take = (left > 8) ? 8 : left;
      bit    descending = 0;
      for (int word = 0; word < 16; word++) begin
        beat.data[32*word +: 32] = $urandom;
      end
      if (left > 8) begin
        beat.last = 1'b0;
      end else if (left == 8 && $urandom_range(2) == 0) begin
        beat.last = 1'b0;
      end else begin
        beat.last = 1'b1;
      end
      for (int lane = 0; lane < take; lane++) begin
        logic [31:0] key = records[index + lane].key;
        beat.data[64*lane +: 64] = {key, records[index + lane].value};
        if (have_previous && key < previous) begin
          descending = 1;
        end
        previous = key;
        have_previous = 1;
      end
      order_errors += descending;
      if (!beat.last) begin
        beat.count = 4'($urandom_range(15));
      end else if (take == 8 && $urandom_range(1) == 0) begin
        beat.count = 4'($urandom_range(15, 9));
      end else begin
        beat.count = 4'(take);
      end
      queue.push_back(beat);
      index += take;
      if (beat.last) begin
        break;
      end
    end
    return order_errors;
  endfunction

  function automatic void add_run(records_t a, records_t b, bit unordered = 0);
    int unsigned count[logic [31:0]];
    longint unsigned sum[logic [31:0]];
    bit from_a[logic [31:0]];
    bit from_b[logic [31:0]];
    logic [127:0] results[$];
    longint owned_records = 0;

    expected_order_a += push_beats(a_queue, a);
    expected_order_b += push_beats(b_queue, b);

    foreach (a[i]) begin
      if (owned(a[i].key)) begin
        count[a[i].key] = count.exists(a[i].key) ? count[a[i].key] + 1 : 1;
        sum[a[i].key] = (sum.exists(a[i].key) ? sum[a[i].key] : 0) + 64'(a[i].value);
        from_a[a[i].key] = 1;
        owned_records++;
      end else begin
        expected_dropped++;
      end
    end
    foreach (b[i]) begin
      if (owned(b[i].key)) begin
        count[b[i].key] = count.exists(b[i].key) ? count[b[i].key] + 1 : 1;
        sum[b[i].key] = (sum.exists(b[i].key) ? sum[b[i].key] : 0) + 64'(b[i].value);
        from_b[b[i].key] = 1;
        owned_records++;
      end else begin
        expected_dropped++;
      end
    end

    if (unordered) begin
      row_t row;
      row.unordered = 1;
      row.records = owned_records;
      expected.push_back(row);
      return;
    end

    foreach (count[key]) begin
      bit match = from_a.exists(key) && from_b.exists(key);
      results.push_back({key, match, count[key][30:0], sum[key]});
    end

    // full rows go out as they fill, and the run closes with one more row
    for (int first = 0; ; first += 4) begin
      row_t row;
      row.data = '0;
      row.keep = '0;
      row.unordered = 0;
      for (int slot = 0; slot < 4 && first + slot < results.size(); slot++) begin
        row.data[128*slot +: 128] = results[first + slot];
        row.keep[slot] = 1'b1;
      end
      row.last = (results.size() - first) < 4;
      expected.push_back(row);
      if (row.last) begin
        break;
      end
    end
  endfunction

  // RESULT CHECKER
  always @(posedge clk) begin
    result_ready <= ($urandom_range(99) < ready_percent);
    if (checking) begin
      seen_dropped += int'(dropped_inc);
      seen_order_a += order_error_a;
      seen_order_b += order_error_b;
      saturated_seen += saturated;
    end
    // the slice registers rst_n once, so its logic is in reset from the second edge on
    if (reset_edges >= 2) begin
      if ((a_valid && a_ready) || (b_valid && b_ready) || (result_valid && result_ready)) begin
        handshakes_in_reset++;
      end
    end
    reset_edges <= (rst_n === 1'b0) ? reset_edges + 1 : 0;
    if (checking && result_valid && result_ready) begin
      rows_seen++;
      runs_seen += result_last;
      for (int slot = 0; slot < 4; slot++) begin
        if (result_keep[slot] !== (result_data[128*slot+64 +: 31] != 0)) begin
          error($sformatf("keep[%0d] does not follow the count", slot));
        end
        if (!result_keep[slot] && result_data[128*slot +: 128] !== '0) begin
          error($sformatf("empty slot %0d is not zero", slot));
        end
      end
      if (expected.size() == 0) begin
        error("row with none expected");
      end else if (expected[0].unordered) begin
        for (int slot = 0; slot < 4; slot++) begin
          unordered_records += 64'(result_data[128*slot+64 +: 31]);
        end
        if (result_last) begin
          if (unordered_records != expected[0].records) begin
            error($sformatf("unordered run counted %0d records, expected %0d", unordered_records, expected[0].records));
          end
          unordered_records = 0;
          void'(expected.pop_front());
        end
      end else begin
        row_t row;
        row = expected.pop_front();
        if (result_keep !== row.keep || result_last !== row.last) begin
          error($sformatf("row keep %b last %b, expected keep %b last %b", result_keep, result_last, row.keep, row.last));
        end
        for (int slot = 0; slot < 4; slot++) begin
          if (row.keep[slot] && result_data[128*slot +: 128] !== row.data[128*slot +: 128]) begin
            error($sformatf("slot %0d is %h, expected %h", slot, result_data[128*slot +: 128], row.data[128*slot +: 128]));
          end
        end
      end
    end
  end

  // RECORD GENERATORS
  // Sorted keys from [base, base + spread), with values spread over 32 bits.
  function automatic records_t sorted_records(int size, int unsigned base, int unsigned spread);
    records_t records;
    logic [31:0] keys[$];
    for (int i = 0; i < size; i++) begin
      keys.push_back(base + ($urandom % spread));
    end
    keys.sort();
    foreach (keys[i]) begin
      records.push_back('{keys[i], $urandom});
    end
    return records;
  endfunction

  function automatic void random_run(int max_records, int unsigned base, int unsigned spread);
    int size_a = $urandom_range(max_records);
    int size_b = $urandom_range(max_records);
    if ($urandom_range(9) == 0) begin
      size_a = 0;
    end
    if ($urandom_range(9) == 0) begin
      size_b = 0;
    end
    add_run(sorted_records(size_a, base, spread), sorted_records(size_b, base, spread));
  endfunction

  // COMMON TASKS
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(int limit = 100000);
    int unsigned start = cycle;
    while (a_queue.size() > 0 || b_queue.size() > 0 || a_valid || b_valid || expected.size() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        error($sformatf("not idle: %0d A beats, %0d B beats, %0d rows left", a_queue.size(), b_queue.size(), expected.size()));
        break;
      end
    end
    cycles(40);
    if (seen_dropped != expected_dropped) begin
      error($sformatf("dropped %0d records, expected %0d", seen_dropped, expected_dropped));
    end
    if (seen_order_a != expected_order_a || seen_order_b != expected_order_b) begin
      error($sformatf("order errors %0d/%0d, expected %0d/%0d", seen_order_a, seen_order_b, expected_order_a, expected_order_b));
    end
    if (result_valid) begin
      error("result offered with nothing expected");
    end
  endtask

  task automatic wait_drained(int limit = 20000);
    int unsigned start = cycle;
    while (drained !== 1'b1) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        error("drained never rose");
        break;
      end
    end
  endtask

  task automatic set_range(logic [31:0] low, logic [32:0] high);
    @(posedge clk);
    enable <= 1'b0;
    wait_drained();
    @(posedge clk);
    key_lo <= low;
    key_hi <= high;
    @(posedge clk);
    enable <= 1'b1;
    @(posedge clk);
  endtask

  task automatic reset_dut(int length = 4);
    @(posedge clk);
    rst_n <= 1'b0;
    sources_flush = 1;
    cycles(length);
    expected.delete();
    expected_dropped = 0;
    seen_dropped = 0;
    expected_order_a = 0;
    expected_order_b = 0;
    seen_order_a = 0;
    seen_order_b = 0;
    unordered_records = 0;
    a_lasts = 0;
    b_lasts = 0;
    a_mid = 0;
    b_mid = 0;
    runs_seen = 0;
    sources_flush = 0;
    rst_n <= 1'b1;
    @(posedge clk);
  endtask

  // TESTS
  task automatic test_random_runs();
    ready_percent = 70;
    for (int run = 0; run < 600; run++) begin
      random_run(40, 32'h1000, 64);
    end
    for (int run = 0; run < 200; run++) begin
      random_run(24, $urandom, 1 << 20);
    end
    wait_idle();
    finish_test("random sorted runs");
  endtask

  task automatic test_empty_runs();
    records_t none;
    ready_percent = 80;
    add_run(none, none);
    add_run(none, none);
    random_run(20, 32'h1000, 32);
    add_run(none, none);
    add_run(sorted_records(12, 32'h10, 8), none);
    add_run(none, sorted_records(3, 32'h10, 8));
    // every key below the range, then every key at or above it
    add_run(sorted_records(20, 0, 32'h100), sorted_records(9, 0, 32'h100));
    add_run(sorted_records(17, 32'h8000_0000, 32'h100), sorted_records(30, 32'h8000_0000, 32'h100));
    wait_idle();

    // an empty range owns nothing
    set_range(32'h1000, 33'h1000);
    for (int run = 0; run < 6; run++) begin
      random_run(30, 32'hFF0, 64);
    end
    wait_idle();
    set_range(32'h1000, 33'h1_0000);
    finish_test("empty, unowned and empty-range runs");
  endtask

  task automatic test_range_edges();
    records_t a;
    records_t b;
    ready_percent = 100;
    set_range(32'hFFFF_FF00, 33'h1_0000_0000);
    a.push_back('{32'hFFFF_FEFF, 32'h1});
    a.push_back('{32'hFFFF_FF00, 32'h2});
    a.push_back('{32'hFFFF_FFFF, 32'hFFFF_FFFF});
    a.push_back('{32'hFFFF_FFFF, 32'hFFFF_FFFF});
    b.push_back('{32'h0, 32'h5});
    b.push_back('{32'hFFFF_FFFF, 32'h7});
    add_run(a, b);
    for (int run = 0; run < 8; run++) begin
      random_run(30, 32'hFFFF_FE80, 32'h180);
    end
    wait_idle();

    set_range(32'h0, 33'h10);
    a.delete();
    b.delete();
    a.push_back('{32'h0, 32'h9});
    a.push_back('{32'hF, 32'h9});
    a.push_back('{32'h10, 32'h9});
    b.push_back('{32'h0, 32'h1});
    add_run(a, b);
    wait_idle();
    set_range(32'h1000, 33'h1_0000);
    finish_test("range edges and key 0xFFFFFFFF");
  endtask

  task automatic test_group_shapes();
    ready_percent = 60;
    // long groups that span many beats
    for (int run = 0; run < 40; run++) begin
      random_run(200, 32'h2000, 3);
    end
    // every record its own group, so beats close up to nine groups
    for (int run = 0; run < 40; run++) begin
      add_run(sorted_records(60, 32'h1000, 32'hF000), sorted_records(60, 32'h1000, 32'hF000));
    end
    // one value of key across both streams and runs
    for (int run = 0; run < 20; run++) begin
      random_run(40, 32'h3000, 1);
    end
    wait_idle();
    finish_test("long groups and many groups per beat");
  endtask

  task automatic test_uneven_streams();
    records_t none;
    ready_percent = 90;
    a_valid_percent = 100;
    b_valid_percent = 10;
    for (int run = 0; run < 40; run++) begin
      if (run % 3 == 0) begin
        add_run(none, none);
      end else begin
        random_run(30, 32'h1000, 40);
      end
    end
    wait_idle();
    a_valid_percent = 15;
    b_valid_percent = 100;
    for (int run = 0; run < 40; run++) begin
      add_run(sorted_records(9, 32'h1000, 20), none);
    end
    wait_idle();
    a_valid_percent = 100;
    b_valid_percent = 100;
    finish_test("one stream ahead of the other");
  endtask

  task automatic test_result_stall();
    int rows_before;
    ready_percent = 0;
    for (int run = 0; run < 24; run++) begin
      add_run(sorted_records(80, 32'h1000, 32'hF000), sorted_records(80, 32'h1000, 32'hF000));
    end
    cycles(6000);
    if (a_queue.size() == 0 && b_queue.size() == 0) begin
      error("sources were never held back by a full slice");
    end
    rows_before = rows_seen;
    ready_percent = 100;
    cycles(3);
    ready_percent = 30;
    wait_idle();
    if (rows_seen - rows_before < 256) begin
      error("the result FIFO never filled");
    end
    ready_percent = 100;
    finish_test("result link stalled until the FIFO is full");
  endtask

  task automatic test_drain();
    ready_percent = 80;
    for (int round = 0; round < 40; round++) begin
      int target;
      a_valid_percent = $urandom_range(100, 20);
      b_valid_percent = $urandom_range(100, 20);
      for (int run = 0; run < 30; run++) begin
        random_run(24, 32'h1000, 50);
      end
      cycles($urandom_range(300, 5));
      enable <= 1'b0;
      @(posedge clk);
      @(negedge clk);
      target = (a_lasts + a_mid > b_lasts + b_mid) ? a_lasts + a_mid : b_lasts + b_mid;
      if (drained && !(runs_seen == a_lasts && a_lasts == b_lasts && !a_mid && !b_mid)) begin
        error("drained while traffic was in flight");
      end
      wait_drained();
      if (a_lasts != target || b_lasts != target) begin
        error($sformatf("stopped at %0d/%0d last beats, expected %0d on both", a_lasts, b_lasts, target));
      end
      repeat (30) begin
        @(posedge clk);
        if (a_ready || b_ready || !drained) begin
          error("a stream accepted or drained fell while disabled");
        end
      end
      if (runs_seen != target) begin
        error($sformatf("drained after %0d runs came out, expected %0d", runs_seen, target));
      end
      enable <= 1'b1;
      @(posedge clk);
      @(negedge clk);
      if (drained) begin
        error("drained stayed high after enable");
      end
    end
    wait_idle();
    a_valid_percent = 100;
    b_valid_percent = 100;
    finish_test("enable and drain rule");
  endtask

  task automatic test_order_error();
    records_t a;
    records_t b;
    ready_percent = 100;
    a = sorted_records(20, 32'h1000, 64);
    a[5].key = a[4].key - 1;
    b = sorted_records(9, 32'h1000, 64);
    b[8].key = 32'h0FFF;
    add_run(a, b, 1);
    // the check restarts after last: a lower key in the next run is legal
    add_run(sorted_records(10, 32'h1000, 4), sorted_records(10, 32'h1000, 4));
    wait_idle();
    if (seen_order_a == 0 || seen_order_b == 0) begin
      error("no order error pulse");
    end
    finish_test("order error pulses");
  endtask

  task automatic test_reset_in_traffic();
    ready_percent = 50;
    for (int run = 0; run < 20; run++) begin
      random_run(40, 32'h1000, 64);
    end
    cycles(150);
    @(posedge clk);
    rst_n <= 1'b0;
    sources_flush = 1;
    // the slice re-registers its reset, so its logic enters reset on the second edge
    cycles(2);
    repeat (6) begin
      @(negedge clk);
      if (a_ready || b_ready || result_valid || drained) begin
        error("a port handshake output is high in reset");
      end
    end
    expected.delete();
    expected_dropped = 0;
    seen_dropped = 0;
    expected_order_a = 0;
    expected_order_b = 0;
    seen_order_a = 0;
    seen_order_b = 0;
    a_lasts = 0;
    b_lasts = 0;
    a_mid = 0;
    b_mid = 0;
    runs_seen = 0;
    sources_flush = 0;
    // a beat is offered in the first cycle after the release
    random_run(30, 32'h1000, 64);
    @(posedge clk);
    rst_n <= 1'b1;
    for (int run = 0; run < 10; run++) begin
      random_run(30, 32'h1000, 64);
    end
    wait_idle();
    if (handshakes_in_reset != 0) begin
      error("a handshake completed while the slice was held in reset");
    end
    finish_test("reset in mid-traffic");
  endtask

  // BIST
  // Macro index order: A staging 0 to 3, B staging 4 to 7, result FIFO 8 to 11.
  task automatic fill_macros(logic [255:0] pattern);
    for (int word = 0; word < 64; word++) begin
      u_dut.u_staging_a.g_bank[0].u_low.u_macro.mem[word] = pattern;
      u_dut.u_staging_a.g_bank[0].u_high.u_macro.mem[word] = pattern;
      u_dut.u_staging_a.g_bank[1].u_low.u_macro.mem[word] = pattern;
      u_dut.u_staging_a.g_bank[1].u_high.u_macro.mem[word] = pattern;
      u_dut.u_staging_b.g_bank[0].u_low.u_macro.mem[word] = pattern;
      u_dut.u_staging_b.g_bank[0].u_high.u_macro.mem[word] = pattern;
      u_dut.u_staging_b.g_bank[1].u_low.u_macro.mem[word] = pattern;
      u_dut.u_staging_b.g_bank[1].u_high.u_macro.mem[word] = pattern;
    end
    for (int word = 0; word < 256; word++) begin
      u_dut.u_result_fifo.g_slot[0].u_sram.u_macro.mem[word] = pattern[127:0];
      u_dut.u_result_fifo.g_slot[1].u_sram.u_macro.mem[word] = pattern[127:0];
      u_dut.u_result_fifo.g_slot[2].u_sram.u_macro.mem[word] = pattern[127:0];
      u_dut.u_result_fifo.g_slot[3].u_sram.u_macro.mem[word] = pattern[127:0];
    end
  endtask

  function automatic logic [11:0] nonzero_macros();
    logic [11:0] map = '0;
    for (int word = 0; word < 64; word++) begin
      map[0] |= |u_dut.u_staging_a.g_bank[0].u_low.u_macro.mem[word];
      map[1] |= |u_dut.u_staging_a.g_bank[0].u_high.u_macro.mem[word];
      map[2] |= |u_dut.u_staging_a.g_bank[1].u_low.u_macro.mem[word];
      map[3] |= |u_dut.u_staging_a.g_bank[1].u_high.u_macro.mem[word];
      map[4] |= |u_dut.u_staging_b.g_bank[0].u_low.u_macro.mem[word];
      map[5] |= |u_dut.u_staging_b.g_bank[0].u_high.u_macro.mem[word];
      map[6] |= |u_dut.u_staging_b.g_bank[1].u_low.u_macro.mem[word];
      map[7] |= |u_dut.u_staging_b.g_bank[1].u_high.u_macro.mem[word];
    end
    for (int word = 0; word < 256; word++) begin
      map[8] |= |u_dut.u_result_fifo.g_slot[0].u_sram.u_macro.mem[word];
      map[9] |= |u_dut.u_result_fifo.g_slot[1].u_sram.u_macro.mem[word];
      map[10] |= |u_dut.u_result_fifo.g_slot[2].u_sram.u_macro.mem[word];
      map[11] |= |u_dut.u_result_fifo.g_slot[3].u_sram.u_macro.mem[word];
    end
    return map;
  endfunction

  int unsigned bist_started;

  // Word 40 of a staging macro or word 200 of a result macro is set to all
  // ones, which the next read of 0 finds.
  task automatic plant_fault(int macro);
    case (macro)
      0: u_dut.u_staging_a.g_bank[0].u_low.u_macro.mem[40] = {256{1'b1}};
      1: u_dut.u_staging_a.g_bank[0].u_high.u_macro.mem[40] = {256{1'b1}};
      2: u_dut.u_staging_a.g_bank[1].u_low.u_macro.mem[40] = {256{1'b1}};
      3: u_dut.u_staging_a.g_bank[1].u_high.u_macro.mem[40] = {256{1'b1}};
      4: u_dut.u_staging_b.g_bank[0].u_low.u_macro.mem[40] = {256{1'b1}};
      5: u_dut.u_staging_b.g_bank[0].u_high.u_macro.mem[40] = {256{1'b1}};
      6: u_dut.u_staging_b.g_bank[1].u_low.u_macro.mem[40] = {256{1'b1}};
      7: u_dut.u_staging_b.g_bank[1].u_high.u_macro.mem[40] = {256{1'b1}};
      8: u_dut.u_result_fifo.g_slot[0].u_sram.u_macro.mem[200] = {128{1'b1}};
      9: u_dut.u_result_fifo.g_slot[1].u_sram.u_macro.mem[200] = {128{1'b1}};
      10: u_dut.u_result_fifo.g_slot[2].u_sram.u_macro.mem[200] = {128{1'b1}};
      default: u_dut.u_result_fifo.g_slot[3].u_sram.u_macro.mem[200] = {128{1'b1}};
    endcase
  endtask

  task automatic pulse_bist_start();
    @(posedge clk);
    bist_start <= 1'b1;
    @(posedge clk);
    bist_start <= 1'b0;
    bist_started = cycle;
  endtask

  // length counts from the edge that sampled the start pulse
  task automatic wait_bist(output int length);
    while (bist_done !== 1'b1) begin
      @(posedge clk);
      if (cycle - bist_started > 20000) begin
        error("BIST never finished");
        break;
      end
    end
    length = cycle - bist_started;
  endtask

  task automatic test_bist();
    int length;
    int second_length;

    // pass run over macros that start all ones
    fill_macros({256{1'b1}});
    pulse_bist_start();
    @(posedge clk);
    if (bist_done) begin
      error("done did not clear at start");
    end
    wait_bist(length);
    $display("  BIST pass run took %0d cycles", length);
    if (bist_fail !== 12'h000) begin
      error($sformatf("fail map %h on fault-free macros", bist_fail));
    end
    if (nonzero_macros() !== 12'h000) begin
      error($sformatf("macros %h were not fully written by BIST", nonzero_macros()));
    end

    // a start while running is ignored
    pulse_bist_start();
    cycles(20);
    pulse_bist_start();
    wait_bist(second_length);
    if (second_length + 22 != length) begin
      error($sformatf("a second start changed the run length to %0d", second_length + 22));
    end
    if (bist_fail !== 12'h000) begin
      error($sformatf("fail map %h on the second run", bist_fail));
    end

    // one fault per run, placed after the first element has written its word
    for (int macro = 0; macro < 12; macro++) begin
      pulse_bist_start();
      cycles(300);
      plant_fault(macro);
      wait_bist(length);
      if (bist_fail !== 12'(1 << macro)) begin
        error($sformatf("fault in macro %0d gave fail map %h", macro, bist_fail));
      end
    end

    // a reset stops a run and clears its status
    pulse_bist_start();
    cycles(100);
    @(posedge clk);
    rst_n <= 1'b0;
    cycles(3);
    rst_n <= 1'b1;
    cycles(3);
    if (bist_done || bist_fail !== 12'h000 || u_dut.bist_active) begin
      error("reset did not stop BIST");
    end

    // abort
    pulse_bist_start();
    cycles(50);
    if (bist_done || bist_fail !== 12'h000) begin
      error("start did not clear done and the fail map");
    end
    @(posedge clk);
    bist_abort <= 1'b1;
    @(posedge clk);
    bist_abort <= 1'b0;
    @(posedge clk);
    if (!bist_done) begin
      error("abort did not finish the run");
    end
    if (u_dut.bist_active) begin
      error("BIST still owns the macros after abort");
    end

    // traffic after a reset
    reset_dut();
    for (int run = 0; run < 10; run++) begin
      random_run(30, 32'h1000, 64);
    end
    wait_idle();
    finish_test("BIST pass, fail map of each macro, abort, reset and traffic after it");
  endtask

  // THROUGHPUT
  // Every source and the result link are always ready. The slice must neither
  // hold back the merge nor leave it waiting for staged beats, so the merge
  // alone sets the rate, and the results must keep up with the records.
  function automatic void grouped_runs(int runs, int groups, int size);
    for (int run = 0; run < runs; run++) begin
      records_t a;
      records_t b;
      for (int group = 0; group < groups; group++) begin
        logic [31:0] key = 32'h1000 + 32'(group);
        int from_a = $urandom_range(size);
        for (int i = 0; i < size; i++) begin
          if (i < from_a) begin
            a.push_back('{key, $urandom});
          end else begin
            b.push_back('{key, $urandom});
          end
        end
      end
      add_run(a, b);
    end
  endfunction

  task automatic measure_rates(int size);
    int     window = 2000;
    longint records = 0;
    longint results = 0;
    int     held_back = 0;
    int     starved = 0;
    cycles(300);
    repeat (window) begin
      @(posedge clk);
      if (u_dut.merged_valid && u_dut.merged_ready) begin
        records += $countones(u_dut.merged_lane_valid);
      end
      if (result_valid && result_ready) begin
        results += $countones(result_keep);
      end
      held_back += u_dut.merged_valid && !u_dut.merged_ready;
      starved += (u_dut.staged_a_ready && !u_dut.staged_a_valid) || (u_dut.staged_b_ready && !u_dut.staged_b_valid);
    end
    $display("  groups of %0d: %0.2f records and %0.2f results per cycle, merge held back %0d and starved %0d of %0d cycles",
             size, real'(records) / window, real'(results) / window, held_back, starved, window);
    if (held_back > window / 20 || starved > window / 20) begin
      error($sformatf("the slice slowed the merge with groups of %0d", size));
    end
    if (results * size * 10 < records * 9) begin
      error($sformatf("results fell behind the records with groups of %0d", size));
    end
  endtask

  task automatic test_throughput();
    ready_percent = 100;
    a_valid_percent = 100;
    b_valid_percent = 100;
    grouped_runs(60, 40, 16);
    measure_rates(16);
    wait_idle();
    grouped_runs(60, 160, 4);
    measure_rates(4);
    wait_idle();
    finish_test("throughput with groups of 16 and of 4");
  endtask

  // RESULT RATE
  // Each key appears LANES / 4 times, so every merged beat closes four groups and the result
  // FIFO takes one full row per cycle. The slice keeps LANES records per cycle only if its result
  // path moves a row in every cycle, also once the result link has stalled and released.
  longint records_taken = 0;
  longint rows_taken = 0;

  always @(posedge clk) begin
    if (a_valid && a_ready) begin
      records_taken += a_last ? ((a_count > 8) ? 8 : a_count) : 8;
    end
    if (b_valid && b_ready) begin
      records_taken += b_last ? ((b_count > 8) ? 8 : b_count) : 8;
    end
    rows_taken += result_valid && result_ready;
  end

  // At 4 lanes the keys are dealt alternately to A and B, at 8 lanes each key is on both.
  function automatic void rate_run(int keys, int unsigned base);
    records_t a;
    records_t b;
    for (int i = 0; i < keys; i++) begin
      if (LANES == 8 || i % 2 == 0) begin
        a.push_back('{base + i, $urandom});
      end
      if (LANES == 8 || i % 2 == 1) begin
        b.push_back('{base + i, $urandom});
      end
    end
    add_run(a, b);
  endfunction

  task automatic measure_records(string what);
    longint records_before = records_taken;
    longint rows_before = rows_taken;
    int     least = 95 * LANES * 10;
    cycles(1000);
    $display("  %s: %0d records and %0d result rows in 1,000 cycles", what, records_taken - records_before, rows_taken - rows_before);
    if (a_queue.size() == 0 || b_queue.size() == 0) begin
      error($sformatf("%s: the sources ran dry inside the window", what));
    end
    if (records_taken - records_before < least) begin
      error($sformatf("%s: %0d records in 1,000 cycles, expected at least %0d", what, records_taken - records_before, least));
    end
  endtask

  // Staging takes 256 beats ahead of the merge, so three runs keep the sources busy to the end
  // of each window.
  task automatic test_result_rate();
    int stalls[4] = '{0, 1, 40, 300};
    ready_percent = 100;
    a_valid_percent = 100;
    b_valid_percent = 100;
    set_range(32'h0, 33'h1_0000_0000);

    foreach (stalls[i]) begin
      for (int run = 0; run < 3; run++) begin
        rate_run(6000, 32'h100 + 32'h2000 * run);
      end
      cycles(300);
      if (stalls[i] == 0) begin
        measure_records("from the start");
      end else begin
        ready_percent = 0;
        cycles(stalls[i]);
        ready_percent = 100;
        cycles(800);
        measure_records($sformatf("after a stall of %0d cycles", stalls[i]));
      end
      wait_idle();
    end

    set_range(32'h1000, 33'h1_0000);
    finish_test("result rate from the start and after result link stalls");
  endtask

  // SATURATION
  // A count near 2^31 is planted in the open group, so the result must saturate.
  task automatic test_saturation();
    records_t a;
    records_t none;
    ready_percent = 100;
    for (int i = 0; i < 120; i++) begin
      a.push_back('{32'h2000, 32'(i)});
    end
    add_run(a, none);
    expected[expected.size() - 1].data[94:64] = 31'h7FFF_FFFF;
    saturated_seen = 0;
    while (!(u_dut.u_carry.in_valid && u_dut.u_carry.in_continue && u_dut.advance)) begin
      @(posedge clk);
    end
    @(negedge clk);
    u_dut.u_carry.carry_count = 31'h7FFF_FFF0;
    wait_idle();
    if (saturated_seen == 0) begin
      error("no saturated pulse");
    end
    finish_test("count saturation");
  endtask

  // MAIN
  initial begin
    rst_n = 1'b0;
    enable = 1'b1;
    key_lo = 32'h1000;
    key_hi = 33'h1_0000;
    a_valid = 1'b0;
    b_valid = 1'b0;
    a_data = '0;
    b_data = '0;
    a_count = '0;
    b_count = '0;
    a_last = 1'b0;
    b_last = 1'b0;
    result_ready = 1'b0;
    bist_start = 1'b0;
    bist_abort = 1'b0;
    cycles(4);
    rst_n <= 1'b1;
    checking = 1;
    cycles(4);

    test_random_runs();
    test_empty_runs();
    test_range_edges();
    test_group_shapes();
    test_uneven_streams();
    test_result_stall();
    test_drain();
    test_order_error();
    test_throughput();
    test_result_rate();
    test_saturation();
    test_reset_in_traffic();
    test_bist();

    $display("LANES %0d, %0d cycles", LANES, cycle);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    clock_on = 0;
  end

endmodule
