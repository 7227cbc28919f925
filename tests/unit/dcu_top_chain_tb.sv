// Unit test of the result chain and the output buffer with stand-in slice links.
`timescale 1ps/1ps

module dcu_top_chain_tb;

  localparam int PERIOD = 740;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  // SLICE LINKS
  logic [511:0] slice_data  [4];
  logic [3:0]   slice_keep  [4];
  logic         slice_last  [4];
  logic         slice_valid [4];
  logic         slice_ready [4];

  // CHAIN
  logic [518:0] chain_beat  [4];
  logic         chain_valid [4];
  logic         chain_ready [4];
  logic         upstream_ready [4];

  // OUTPUT LINK
  logic [511:0] result_data;
  logic [3:0]   result_keep;
  logic [1:0]   result_slice;
  logic         result_last;
  logic         result_valid;
  logic         result_ready;

  logic         count_valid;
  logic [1:0]   count_slice;
  logic [2:0]   count_distinct;
  logic [2:0]   count_match;

  for (genvar s = 0; s < 4; s++) begin : g_stop
    dcu_chain_stop #(.INDEX(s)) u_stop (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (1'b0),
      .slice_data  (slice_data[s]),
      .slice_keep  (slice_keep[s]),
      .slice_last  (slice_last[s]),
      .slice_valid (slice_valid[s]),
      .slice_ready (slice_ready[s]),
      .up_beat     ((s == 0) ? 519'd0 : chain_beat[(s + 3) % 4]),
      .up_valid    ((s == 0) ? 1'b0 : chain_valid[(s + 3) % 4]),
      .up_ready    (upstream_ready[s]),
      .down_beat   (chain_beat[s]),
      .down_valid  (chain_valid[s]),
      .down_ready  (chain_ready[s])
    );
  end

  assign chain_ready[0] = upstream_ready[1];
  assign chain_ready[1] = upstream_ready[2];
  assign chain_ready[2] = upstream_ready[3];

  dcu_out_buffer u_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .link_rst_n     (rst_n),
    .scan_en        (1'b0),
    .in_beat        (chain_beat[3]),
    .in_valid       (chain_valid[3]),
    .in_ready       (chain_ready[3]),
    .count_valid    (count_valid),
    .count_slice    (count_slice),
    .count_distinct (count_distinct),
    .count_match    (count_match),
    .result_data    (result_data),
    .result_keep    (result_keep),
    .result_slice   (result_slice),
    .result_last    (result_last),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .bist_mode      (1'b0),
    .bist_ce        (8'd0),
    .bist_we        (1'b0),
    .bist_addr      (8'd0),
    .bist_data      (1'b0),
    .bist_all_ones  (),
    .bist_all_zeros ()
  );

  // STIMULUS SETTINGS
  int   source_percent [4];            // chance of a new beat when the link is free
  int   ready_percent;
  int   passed = 0;
  int   failed = 0;

  typedef struct packed {
    logic [511:0] data;
    logic [3:0]   keep;
    logic         last;
  } beat_t;

  beat_t expected [4][$];
  int    sequence_number [4];
  longint sent_distinct [4];
  longint sent_match [4];
  longint seen_distinct [4];
  longint seen_match [4];
  int    out_count [4];
  int    out_total;
  int    mismatches;

  function automatic beat_t make_beat(int s, int number);
    beat_t beat;
    int    results;
    results = $urandom_range(0, 4);
    beat.last = (results < 4) || ($urandom_range(0, 7) == 0);
    for (int r = 0; r < 4; r++) begin
      logic [127:0] result;
      result[127:96] = {s[3:0], number[23:0], r[3:0]};
      result[95] = $urandom_range(0, 1);
      result[94:64] = (r < results) ? $urandom_range(1, 1000) : 31'd0;
      result[63:0] = {$urandom, $urandom};
      beat.data[128 * r +: 128] = result;
      beat.keep[r] = (r < results);
    end
    return beat;
  endfunction

  function automatic int count_ones(logic [3:0] bits);
    return bits[0] + bits[1] + bits[2] + bits[3];
  endfunction

  // STAND-IN SLICES
  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst_n) begin
        slice_valid[s] <= 1'b0;
      end else if (!slice_valid[s] || slice_ready[s]) begin
        if ($urandom_range(1, 100) <= source_percent[s]) begin
          beat_t beat;
          beat = make_beat(s, sequence_number[s]);
          sequence_number[s]++;
          expected[s].push_back(beat);
          slice_data[s] <= beat.data;
          slice_keep[s] <= beat.keep;
          slice_last[s] <= beat.last;
          slice_valid[s] <= 1'b1;
          sent_distinct[s] += count_ones(beat.keep);
          sent_match[s] += count_ones(beat.keep & {beat.data[3 * 128 + 95], beat.data[2 * 128 + 95],
                                                   beat.data[128 + 95], beat.data[95]});
        end else begin
          slice_valid[s] <= 1'b0;
        end
      end
    end
  end

  // OUTPUT CONSUMER
  always @(posedge clk) begin
    if (!rst_n) begin
      result_ready <= 1'b0;
    end else begin
      result_ready <= ($urandom_range(1, 100) <= ready_percent);
    end
  end

  always @(posedge clk) begin
    if (rst_n && result_valid && result_ready) begin
      beat_t beat;
      int s;
      s = result_slice;
      out_count[s]++;
      out_total++;
      if (expected[s].size() == 0) begin
        mismatches++;
        $display("ERROR: beat of slice %0d with none expected", s);
      end else begin
        beat = expected[s].pop_front();
        if (beat.data !== result_data || beat.keep !== result_keep || beat.last !== result_last) begin
          mismatches++;
          if (mismatches < 10) begin
            $display("ERROR: slice %0d beat differs: keep %h/%h last %b/%b", s, result_keep, beat.keep,
                     result_last, beat.last);
          end
        end
      end
    end
    if (rst_n && count_valid) begin
      seen_distinct[count_slice] += count_distinct;
      seen_match[count_slice] += count_match;
    end
  end

  // INVARIANTS
  int           overflows = 0;
  int           hold_errors = 0;
  logic         offered_waiting = 1'b0;
  logic [518:0] offered_beat;

  // A beat offered and not taken stays on the link unchanged
  always @(posedge clk) begin
    if (rst_n && offered_waiting && (!result_valid || {result_slice, result_last, result_keep, result_data} !== offered_beat)) begin
      hold_errors++;
    end
    offered_waiting <= rst_n && result_valid && !result_ready;
    offered_beat <= {result_slice, result_last, result_keep, result_data};
  end

  always @(posedge clk) begin
    if (rst_n && u_buffer.sram_valid && (u_buffer.u_queue.entry_valid & u_buffer.u_queue.write_select) != 4'd0) begin
      overflows++;
    end
    if (rst_n && u_buffer.allocated > 10'd512) begin
      overflows++;
    end
  end

  // CHECKS
  task automatic check(string name, bit condition);
    if (condition) begin
      passed++;
      $display("PASS: %s", name);
    end else begin
      failed++;
      $display("FAIL: %s", name);
    end
  endtask

  task automatic set_sources(int p0, int p1, int p2, int p3);
    source_percent[0] = p0;
    source_percent[1] = p1;
    source_percent[2] = p2;
    source_percent[3] = p3;
  endtask

  task automatic clear_counts();
    for (int s = 0; s < 4; s++) begin
      out_count[s] = 0;
    end
    out_total = 0;
  endtask

  task automatic drain(int cycles);
    set_sources(0, 0, 0, 0);
    ready_percent = 100;
    repeat (cycles) @(posedge clk);
  endtask

  function automatic bit all_delivered();
    for (int s = 0; s < 4; s++) begin
      if (expected[s].size() != 0) begin
        return 1'b0;
      end
    end
    return !slice_valid[0] && !slice_valid[1] && !slice_valid[2] && !slice_valid[3];
  endfunction

  // The output link runs at the buffer's full rate once the pipeline is primed.
  task automatic measure_rate(string name, int p0, int p1, int p2, int p3, int window, int low_share);
    set_sources(p0, p1, p2, p3);
    ready_percent = 100;
    repeat (300) @(posedge clk);
    clear_counts();
    repeat (window) @(posedge clk);
    $display("%s: %0d beats in %0d cycles, per slice %0d %0d %0d %0d", name, out_total, window,
             out_count[0], out_count[1], out_count[2], out_count[3]);
    check({name, " one beat per cycle"}, out_total >= window - 1);
    for (int s = 0; s < 4; s++) begin
      if (low_share > 0) begin
        check($sformatf("%s slice %0d share", name, s), out_count[s] * 100 >= low_share * window);
      end
    end
  endtask

  initial begin
    set_sources(0, 0, 0, 0);
    ready_percent = 100;
    for (int s = 0; s < 4; s++) begin
      sequence_number[s] = 0;
      sent_distinct[s] = 0;
      sent_match[s] = 0;
      seen_distinct[s] = 0;
      seen_match[s] = 0;
    end
    mismatches = 0;
    clear_counts();
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // Throughput and fairness, every slice backlogged
    measure_rate("all slices", 100, 100, 100, 100, 4000, 24);

    // One slice alone gets the whole link
    drain(2000);
    measure_rate("slice 0 alone", 100, 0, 0, 0, 2000, 0);
    drain(2000);
    measure_rate("slice 3 alone", 0, 0, 0, 100, 2000, 0);
    drain(2000);
    measure_rate("slices 1 and 2", 0, 100, 100, 0, 2000, 0);
    check("slices 1 and 2 share", out_count[1] * 100 >= 25 * 2000 && out_count[2] * 100 >= 25 * 2000);

    // Fairness with a slow consumer
    drain(2000);
    set_sources(100, 100, 100, 100);
    ready_percent = 60;
    repeat (2000) @(posedge clk);
    clear_counts();
    repeat (6000) @(posedge clk);
    $display("slow consumer: %0d beats, per slice %0d %0d %0d %0d", out_total, out_count[0], out_count[1],
             out_count[2], out_count[3]);
    for (int s = 0; s < 4; s++) begin
      check($sformatf("slow consumer slice %0d share", s), out_count[s] * 100 >= 24 * out_total);
    end

    // Bursty sources and consumer, which exercise the park register
    drain(2000);
    set_sources(70, 30, 90, 50);
    ready_percent = 80;
    repeat (8000) @(posedge clk);

    // Sparse beats and a slow consumer, which leave one beat waiting alone
    set_sources(6, 4, 6, 4);
    ready_percent = 40;
    repeat (4000) @(posedge clk);

    // Stopped consumer fills the buffer
    set_sources(100, 100, 100, 100);
    ready_percent = 0;
    repeat (1500) @(posedge clk);
    check("buffer fills to 512 beats", u_buffer.allocated == 10'd512);
    check("chain stops when full", !chain_ready[3]);
    ready_percent = 100;
    repeat (200) @(posedge clk);

    drain(4000);
    check("every beat delivered once in order", mismatches == 0 && all_delivered());
    check("no overflow after the SRAM read", overflows == 0);
    check("beat held while not taken", hold_errors == 0);
    for (int s = 0; s < 4; s++) begin
      check($sformatf("slice %0d distinct and match counts", s),
            seen_distinct[s] == sent_distinct[s] && seen_match[s] == sent_match[s]);
    end

    // Reset in mid-traffic empties the chain and the buffer
    set_sources(100, 100, 100, 100);
    ready_percent = 50;
    repeat (700) @(posedge clk);
    rst_n <= 1'b0;
    @(posedge clk);
    #1;
    check("result_valid low on the reset edge", !result_valid);
    repeat (3) @(posedge clk);
    for (int s = 0; s < 4; s++) begin
      expected[s].delete();
    end
    set_sources(0, 0, 0, 0);
    repeat (2) @(posedge clk);
    rst_n <= 1'b1;
    repeat (50) @(posedge clk);
    check("nothing offered after reset", !result_valid);
    mismatches = 0;
    set_sources(100, 0, 50, 100);
    ready_percent = 70;
    repeat (2000) @(posedge clk);
    drain(3000);
    check("traffic after reset delivered", mismatches == 0 && all_delivered());

    if (failed != 0) begin
      $display("%0d passed, %0d failed", passed, failed);
      $fatal(1, "chain test failed");
    end
    $finish;
  end

  // The summary is printed after the simulator's own line for $finish.
  final begin
    $display("%0d passed, %0d failed", passed, failed);
  end

  // WATCHDOG
  initial begin
    #(PERIOD * 200000);
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "watchdog");
  end

endmodule

// Behavioural integrated clock gate for the testbench.
module ICGx2_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
