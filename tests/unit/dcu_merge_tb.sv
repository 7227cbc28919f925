// Unit testbench of the slice merge against a sequential reference merge.
module dcu_merge_tb;

  parameter LANES = 8;

  localparam int HANG_LIMIT = 3000;      // cycles without any transfer
  localparam int MAX_CYCLES = 400000;

  typedef bit [65:0] record_t;           // {key, from_b, owned, value}

  typedef struct packed {
    bit [511:0] data;
    bit [3:0]   count;
    bit         last;
    bit [7:0]   owned;
  } beat_t;

  // DEVICE UNDER TEST
  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 a_valid = 1'b0;
  wire                  a_ready;
  logic [511:0]         a_data = '0;
  logic [3:0]           a_count = '0;
  logic                 a_last = 1'b0;
  logic [7:0]           a_owned = '0;
  logic                 b_valid = 1'b0;
  wire                  b_ready;
  logic [511:0]         b_data = '0;
  logic [3:0]           b_count = '0;
  logic                 b_last = 1'b0;
  logic [7:0]           b_owned = '0;
  wire                  m_valid;
  logic                 m_ready = 1'b0;
  wire [LANES*32-1:0]   m_key;
  wire [LANES*32-1:0]   m_value;
  wire [LANES-1:0]      m_from_b;
  wire [LANES-1:0]      m_owned;
  wire [LANES-1:0]      m_lane_valid;
  wire                  m_run_end;

  dcu_merge #(
    .LANES (LANES)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .a_valid      (a_valid),
    .a_ready      (a_ready),
    .a_data       (a_data),
    .a_count      (a_count),
    .a_last       (a_last),
    .a_owned      (a_owned),
    .b_valid      (b_valid),
    .b_ready      (b_ready),
    .b_data       (b_data),
    .b_count      (b_count),
    .b_last       (b_last),
    .b_owned      (b_owned),
    .m_valid      (m_valid),
    .m_ready      (m_ready),
    .m_key        (m_key),
    .m_value      (m_value),
    .m_from_b     (m_from_b),
    .m_owned      (m_owned),
    .m_lane_valid (m_lane_valid),
    .m_run_end    (m_run_end)
  );

  always #5 clk = ~clk;

  // BOOKKEEPING
  int      passed = 0;
  int      failed = 0;
  int      messages = 0;
  int      cycle = 0;
  int      last_progress = 0;

  beat_t   a_beats[$];
  beat_t   b_beats[$];
  record_t expected[$];
  int      expected_size[$];
  bit      expected_sorted[$];
  record_t received[$];

  // knobs, changed by the sequencer between scenarios
  int      a_idle = 0;                  // percent of cycles without a new beat
  int      b_idle = 0;
  int      m_stall = 0;                 // percent of cycles with m_ready low
  int      a_start = 0;                 // first cycle a stream may present a beat
  int      b_start = 0;
  int      owned_rate = 80;             // percent of records inside the range
  int      odd_count_rate = 0;          // percent of full beats with an unusual count
  bit      reset_checked = 1'b0;        // outputs must be low in reset

  // throughput window
  bit      measuring = 1'b0;
  int      measured_records = 0;
  int      measured_first = -1;
  int      measured_last = -1;
  int      measured_start_records = 0;
  int      measured_stop_records = 0;
  int      window_records = 0;
  int      window_cycles = 0;

  function automatic void fail(string text);
    failed++;
    if (messages < 40)
      $display("FAIL cycle %0d: %s", cycle, text);
    messages++;
  endfunction

  function automatic void check(bit condition, string text);
    if (condition)
      passed++;
    else
      fail(text);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > MAX_CYCLES) begin
      fail("watchdog expired");
      $display("%0d passed, %0d failed", passed, failed);
      $fatal(1, "watchdog");
    end
  end

  // STIMULUS
  function automatic record_t make_record(bit [31:0] key, bit from_b);
    bit owned = ($urandom_range(99) < owned_rate);
    return {key, from_b, owned, $urandom()};
  endfunction

  function automatic void push_beats(bit stream, record_t records[$]);
    int     remaining = records.size();
    int     next = 0;
    bit     done = 1'b0;
    while (!done) begin
      beat_t beat;
      int    fill;
      beat.data  = {16{$urandom()}};
      beat.owned = 8'($urandom());
      // a run of whole beats sometimes closes with an empty last beat
      if (remaining > 8 || (remaining == 8 && $urandom_range(3) == 0)) begin
        fill = 8;
        beat.last = 1'b0;
        beat.count = ($urandom_range(99) < odd_count_rate) ? 4'($urandom()) : 4'd8;
      end else begin
        fill = remaining;
        beat.last = 1'b1;
        beat.count = 4'(fill);
        if (fill == 8 && $urandom_range(99) < odd_count_rate)
          beat.count = 4'($urandom_range(15, 9));
        done = 1'b1;
      end
      for (int slot = 0; slot < fill; slot++) begin
        record_t record = records[next + slot];
        beat.data[64*slot +: 64] = {record[65:34], record[31:0]};
        beat.owned[slot] = record[32];
      end
      next += fill;
      remaining -= fill;
      if (stream)
        b_beats.push_back(beat);
      else
        a_beats.push_back(beat);
    end
  endfunction

  // Keys of one stream's run, sorted unless asked otherwise. A span of 0
  // draws from the whole key space and forces both ends of it in.
  function automatic void make_keys(output bit [31:0] keys[$], input int size, input bit [31:0] base,
                                    input int unsigned span, input bit sorted);
    keys = {};
    for (int index = 0; index < size; index++) begin
      if (span == 0)
        keys.push_back(($urandom_range(9) == 0) ? (($urandom_range(1) != 0) ? 32'hFFFF_FFFF : 32'h0) : $urandom());
      else
        keys.push_back(base + $urandom_range(span - 1));
    end
    if (sorted)
      keys.sort();
  endfunction

  function automatic void add_run(bit [31:0] a_keys[$], bit [31:0] b_keys[$], bit sorted);
    record_t a_records[$];
    record_t b_records[$];
    int      a_next = 0;
    int      b_next = 0;
    foreach (a_keys[index])
      a_records.push_back(make_record(a_keys[index], 1'b0));
    foreach (b_keys[index])
      b_records.push_back(make_record(b_keys[index], 1'b1));
    push_beats(1'b0, a_records);
    push_beats(1'b1, b_records);

    // plain sequential merge, A first on equal keys
    while (a_next < a_records.size() || b_next < b_records.size()) begin
      if (b_next == b_records.size() ||
          (a_next < a_records.size() && a_records[a_next][65:34] <= b_records[b_next][65:34])) begin
        expected.push_back(a_records[a_next]);
        a_next++;
      end else begin
        expected.push_back(b_records[b_next]);
        b_next++;
      end
    end
    expected_size.push_back(a_records.size() + b_records.size());
    expected_sorted.push_back(sorted);
  endfunction

  function automatic void add_random_run(int max_size, int unsigned span, bit sorted);
    bit [31:0]   a_keys[$];
    bit [31:0]   b_keys[$];
    bit [31:0]   base = $urandom();
    int          a_size = $urandom_range(max_size);
    int          b_size = $urandom_range(max_size);
    if (span != 0 && base > 32'hFFFF_FFFF - span)
      base = 32'hFFFF_FFFF - span;
    make_keys(a_keys, a_size, base, span, sorted);
    make_keys(b_keys, b_size, base, span, sorted);
    add_run(a_keys, b_keys, sorted);
  endfunction

  // STREAM DRIVERS
  always @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      if (a_valid && a_ready) begin
        void'(a_beats.pop_front());
        last_progress <= cycle;
      end
      if (!(a_valid && !a_ready)) begin
        if (a_beats.size() > 0 && cycle >= a_start && $urandom_range(99) >= a_idle) begin
          a_valid <= 1'b1;
          a_data  <= a_beats[0].data;
          a_count <= a_beats[0].count;
          a_last  <= a_beats[0].last;
          a_owned <= a_beats[0].owned;
        end else begin
          a_valid <= 1'b0;
          a_data  <= {16{$urandom()}};
          a_count <= 4'($urandom());
          a_last  <= 1'($urandom());
        end
      end

      if (b_valid && b_ready) begin
        void'(b_beats.pop_front());
        last_progress <= cycle;
      end
      if (!(b_valid && !b_ready)) begin
        if (b_beats.size() > 0 && cycle >= b_start && $urandom_range(99) >= b_idle) begin
          b_valid <= 1'b1;
          b_data  <= b_beats[0].data;
          b_count <= b_beats[0].count;
          b_last  <= b_beats[0].last;
          b_owned <= b_beats[0].owned;
        end else begin
          b_valid <= 1'b0;
          b_data  <= {16{$urandom()}};
          b_count <= 4'($urandom());
          b_last  <= 1'($urandom());
        end
      end
    end
    m_ready <= ($urandom_range(99) >= m_stall);
  end

  // OUTPUT MONITOR
  bit                 held = 1'b0;
  bit [LANES*67+1:0]  held_beat;

  function automatic void check_run();
    record_t want[$];
    record_t got_sorted[$];
    record_t want_sorted[$];
    int      size;
    bit      sorted;
    bit      good = 1'b1;
    if (expected_size.size() == 0) begin
      fail($sformatf("run end with %0d records but no run was sent", received.size()));
      received = {};
      return;
    end
    size = expected_size.pop_front();
    sorted = expected_sorted.pop_front();
    for (int index = 0; index < size; index++)
      want.push_back(expected.pop_front());
    if (received.size() != size) begin
      fail($sformatf("run has %0d records, expected %0d", received.size(), size));
      received = {};
      return;
    end
    // order and tie rule, then exactly-once delivery of the full records
    if (sorted) begin
      for (int index = 0; index < size; index++) begin
        if (received[index][65:33] != want[index][65:33]) begin
          if (good)
            fail($sformatf("record %0d of run: key %h from_b %0d, expected key %h from_b %0d", index,
                           received[index][65:34], received[index][33], want[index][65:34], want[index][33]));
          good = 1'b0;
        end
      end
    end
    got_sorted = received;
    want_sorted = want;
    got_sorted.sort();
    want_sorted.sort();
    for (int index = 0; index < size; index++) begin
      if (got_sorted[index] != want_sorted[index]) begin
        if (good)
          fail("records of a run are not delivered exactly once");
        good = 1'b0;
      end
    end
    if (good)
      passed++;
    received = {};
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      if (reset_checked && (m_valid || a_ready || b_ready))
        fail("handshake output high during reset");
    end else begin
      if (held && (!m_valid || held_beat != {m_run_end, m_lane_valid, m_key, m_value, m_from_b, m_owned, 1'b1}))
        fail("merged beat changed while m_ready was low");
      held <= m_valid && !m_ready;
      held_beat <= {m_run_end, m_lane_valid, m_key, m_value, m_from_b, m_owned, 1'b1};

      if (m_valid && m_ready) begin
        int records;
        records = 0;
        last_progress <= cycle;
        if ((m_lane_valid & (m_lane_valid + 1'b1)) != '0)
          fail($sformatf("lane valid %b is not packed from lane 0", m_lane_valid));
        if (m_lane_valid == '0 && !m_run_end)
          fail("beat without records or run end");
        for (int lane = 0; lane < LANES; lane++) begin
          if (m_lane_valid[lane]) begin
            received.push_back({m_key[32*lane +: 32], m_from_b[lane], m_owned[lane], m_value[32*lane +: 32]});
            records++;
          end
        end
        if (measuring) begin
          measured_records += records;
          if (measured_records >= measured_start_records && measured_first < 0) begin
            measured_first = cycle;
            window_records = measured_records;
          end
          if (measured_records >= measured_stop_records && measured_last < 0) begin
            measured_last = cycle;
            window_records = measured_records - window_records;
          end
        end
        if (m_run_end)
          check_run();
      end
    end
  end

  // FORCED PROGRESS
  // The merge forces its lanes only to break a wait that out-of-order input
  // can cause, so it must never do so while every run is sorted.
  int  force_cycles = 0;
  int  sorted_force_cycles = 0;
  bit  unsorted_traffic = 1'b0;

  always @(posedge clk) begin
    if (rst_n && dut.force_q) begin
      if (unsorted_traffic)
        force_cycles <= force_cycles + 1;
      else
        sorted_force_cycles <= sorted_force_cycles + 1;
    end
  end

  // SEQUENCER

  task automatic apply_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    reset_checked = 1'b1;
    repeat (cycles) @(negedge clk);
    a_beats = {};
    b_beats = {};
    expected = {};
    expected_size = {};
    expected_sorted = {};
    received = {};
    reset_checked = 1'b0;
    rst_n = 1'b1;
  endtask

  task automatic drain(string name);
    last_progress = cycle;
    while (expected_size.size() > 0 || a_beats.size() > 0 || b_beats.size() > 0) begin
      @(negedge clk);
      if (cycle - last_progress > HANG_LIMIT) begin
        fail($sformatf("%s: no transfer for %0d cycles, %0d runs outstanding", name, HANG_LIMIT, expected_size.size()));
        apply_reset(4);
        break;
      end
    end
    repeat (20) @(negedge clk);
    check(received.size() == 0 && !m_valid, $sformatf("%s: records after the last run end", name));
  endtask

  task automatic set_knobs(int new_a_idle, int new_b_idle, int new_m_stall);
    a_idle = new_a_idle;
    b_idle = new_b_idle;
    m_stall = new_m_stall;
    a_start = 0;
    b_start = 0;
  endtask

  task automatic scenario_boundary();
    bit [31:0] a_keys[$];
    bit [31:0] b_keys[$];
    // run 1 A={5,7} B={7}, run 2 A={1,7} B={8}, with A's second run queued
    // before B has sent its first
    for (int turn = 0; turn < 2; turn++) begin
      set_knobs(0, 0, 0);
      if (turn == 0)
        b_start = cycle + 40;
      else
        a_start = cycle + 40;
      a_keys = {32'd5, 32'd7};
      b_keys = {32'd7};
      add_run(a_keys, b_keys, 1'b1);
      a_keys = {32'd1, 32'd7};
      b_keys = {32'd8};
      add_run(a_keys, b_keys, 1'b1);
      a_keys = {32'd0, 32'd0, 32'd0, 32'd0, 32'd0};
      b_keys = {32'd0, 32'd0, 32'd0};
      add_run(a_keys, b_keys, 1'b1);
      add_run(a_keys, b_keys, 1'b1);
      drain("shared keys across run boundary");
    end
  endtask

  task automatic scenario_small_runs();
    bit [31:0] a_keys[$];
    bit [31:0] b_keys[$];
    set_knobs(20, 20, 20);
    for (int index = 0; index < 60; index++) begin
      int shape = $urandom_range(3);
      make_keys(a_keys, int'(shape[0]), 32'd100, 8, 1'b1);
      make_keys(b_keys, int'(shape[1]), 32'd100, 8, 1'b1);
      add_run(a_keys, b_keys, 1'b1);
    end
    for (int index = 0; index < 20; index++) begin
      a_keys = {};
      b_keys = {};
      add_run(a_keys, b_keys, 1'b1);
    end
    drain("empty and single-record runs");
  endtask

  task automatic scenario_uneven();
    bit [31:0] a_keys[$];
    bit [31:0] b_keys[$];
    for (int turn = 0; turn < 4; turn++) begin
      set_knobs(10, 10, 10);
      make_keys(a_keys, (turn % 2 == 0) ? 1 : 200, 32'd0, 1000, 1'b1);
      make_keys(b_keys, (turn % 2 == 0) ? 200 : 1, 32'd0, 1000, 1'b1);
      add_run(a_keys, b_keys, 1'b1);
      make_keys(a_keys, (turn < 2) ? 0 : 3, 32'd990, 20, 1'b1);
      make_keys(b_keys, 150, 32'd0, 2000, 1'b1);
      add_run(a_keys, b_keys, 1'b1);
      drain("one stream ending long before the other");
    end
  endtask

  task automatic scenario_ahead();
    for (int turn = 0; turn < 4; turn++) begin
      set_knobs(5, 5, 10);
      if (turn % 2 == 0)
        b_start = cycle + 300;
      else
        a_start = cycle + 300;
      for (int index = 0; index < 8; index++)
        add_random_run(30, (turn < 2) ? 50 : 0, 1'b1);
      drain("one stream several runs ahead");
    end
  endtask

  task automatic scenario_equal_keys();
    set_knobs(15, 15, 15);
    for (int index = 0; index < 80; index++)
      add_random_run(40, 1 + $urandom_range(2), 1'b1);
    drain("many equal keys");
  endtask

  task automatic scenario_random();
    for (int turn = 0; turn < 6; turn++) begin
      set_knobs($urandom_range(60), $urandom_range(60), (turn == 5) ? 90 : $urandom_range(60));
      odd_count_rate = (turn % 2) * 30;
      owned_rate = $urandom_range(100);
      for (int index = 0; index < 40; index++)
        add_random_run(($urandom_range(3) == 0) ? 120 : 24, ($urandom_range(1) == 0) ? 0 : $urandom_range(200, 1), 1'b1);
      drain("random sorted runs with stalls");
    end
    odd_count_rate = 0;
    owned_rate = 80;
  endtask

  task automatic scenario_unsorted();
    bit [31:0] a_keys[$];
    bit [31:0] b_keys[$];
    unsorted_traffic = 1'b1;
    for (int turn = 0; turn < 4; turn++) begin
      set_knobs(turn * 10, turn * 5, turn * 10);
      for (int index = 0; index < 30; index++)
        add_random_run(60, 1000, 1'b0);
      // opposing orders drain one end of the lane queues first
      for (int index = 0; index < 6; index++) begin
        make_keys(a_keys, 64, 32'd0, 1000, 1'b1);
        make_keys(b_keys, 64, 32'd0, 1000, 1'b1);
        a_keys.reverse();
        add_run(a_keys, b_keys, 1'b0);
        b_keys.reverse();
        a_keys.reverse();
        add_run(b_keys, a_keys, 1'b0);
      end
      drain("out-of-order input");
    end
    unsorted_traffic = 1'b0;
  endtask

  task automatic scenario_reset();
    set_knobs(10, 10, 10);
    for (int index = 0; index < 20; index++)
      add_random_run(40, 0, 1'b1);
    repeat (60) @(negedge clk);
    apply_reset(3);
    check(!m_valid && !a_ready && !b_ready, "handshake outputs low after reset");
    for (int index = 0; index < 10; index++)
      add_random_run(40, 0, 1'b1);
    drain("traffic after a reset in mid-run");
  endtask

  task automatic scenario_throughput(string name, bit split);
    bit [31:0] a_keys[$];
    bit [31:0] b_keys[$];
    int        total = 0;
    set_knobs(0, 0, 0);
    for (int index = 0; index < 4; index++) begin
      int a_size = 797 + $urandom_range(6);
      int b_size = 797 + $urandom_range(6);
      make_keys(a_keys, a_size, 32'd0, split ? 1000 : 1000000, 1'b1);
      make_keys(b_keys, b_size, split ? 32'd1000 : 32'd0, 1000000, 1'b1);
      add_run(a_keys, b_keys, 1'b1);
      total += a_size + b_size;
    end
    measured_records = 0;
    measured_first = -1;
    measured_last = -1;
    measured_start_records = total / 10;
    measured_stop_records = total - total / 10;
    measuring = 1'b1;
    drain(name);
    measuring = 1'b0;
    window_cycles = measured_last - measured_first;
    if (window_cycles > 0) begin
      real rate;
      rate = real'(window_records) / real'(window_cycles);
      $display("%s: %0d records in %0d cycles, %0.3f records per cycle (floor %0.2f)", name,
               window_records, window_cycles, rate, 0.95 * LANES);
      check(rate >= 0.95 * LANES, $sformatf("%s below 95%% of %0d lanes", name, LANES));
    end else begin
      fail($sformatf("%s: no measurement window", name));
    end
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("merge unit test, LANES = %0d, seed %0d", LANES, seed);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    scenario_boundary();
    scenario_small_runs();
    scenario_uneven();
    scenario_ahead();
    scenario_equal_keys();
    scenario_random();
    scenario_unsorted();
    scenario_reset();
    scenario_throughput("throughput, interleaved keys", 1'b0);
    scenario_throughput("throughput, A then B", 1'b1);

    $display("forced lane cycles during out-of-order input: %0d", force_cycles);
    check(sorted_force_cycles == 0, $sformatf("lanes forced %0d times with sorted input", sorted_force_cycles));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "merge unit test failed");
    $finish(0);
  end

endmodule
