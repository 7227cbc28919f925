`timescale 1ns/1ps

package dcu_traffic_pkg;

  typedef struct {
    bit [511:0] data;
    bit [3:0]   count;
    bit         last;
  } stream_beat_t;

  // Beats waiting on the eight stream sources, stream 2s is A and 2s+1 is B of slice s.
  class dcu_traffic;

    stream_beat_t queue [8][$];

    function bit [63:0] make_record(bit [31:0] key);
      return {key, $urandom()};
    endfunction

    function bit empty();
      for (int i = 0; i < 8; i++) begin
        if (queue[i].size() > 0) return 0;
      end
      return 1;
    endfunction

    function void push_empty_run(int stream, bit junk);
      bit [63:0] records [$];
      push_run(stream, records, junk);
    endfunction

    function void flush();
      for (int i = 0; i < 8; i++) queue[i].delete();
    endfunction

    // Junk fills unused lanes, gives non-last beats a wrong count and a full last beat a count
    // above 8, and sometimes closes the run with an empty beat.
    function void push_run(int stream, bit [63:0] records [$], bit junk);
      int remaining;
      int position;
      bit done;
      remaining = records.size();
      position = 0;
      done = 0;
      while (!done) begin
        stream_beat_t beat;
        int take;
        take = (remaining > 8) ? 8 : remaining;
        beat.data = 0;
        if (junk) begin
          for (int word = 0; word < 16; word++) beat.data[32*word +: 32] = $urandom();
        end
        for (int lane = 0; lane < take; lane++) beat.data[64*lane +: 64] = records[position + lane];
        beat.last = remaining <= 8;
        if (junk && beat.last && take == 8 && $urandom_range(1) == 1) beat.last = 0;
        if (beat.last) begin
          beat.count = (junk && take == 8) ? 4'(8 + $urandom_range(7)) : 4'(take);
        end else begin
          beat.count = junk ? 4'($urandom_range(15)) : 4'd8;
        end
        queue[stream].push_back(beat);
        position += take;
        remaining -= take;
        done = beat.last;
      end
    endfunction

    function void push_keys(int stream, bit [31:0] keys [$], bit junk);
      bit [63:0] records [$];
      foreach (keys[i]) records.push_back(make_record(keys[i]));
      push_run(stream, records, junk);
    endfunction

    // Keys around both ends of the range, plus 0 and 0xFFFFFFFF.
    function void range_candidates(bit [31:0] key_lo, bit [32:0] key_hi, output bit [31:0] candidates [$]);
      candidates.delete();
      for (int offset = -3; offset < 24; offset++) begin
        bit [32:0] key;
        key = {1'b0, key_lo} + 33'(offset);
        if (!key[32]) candidates.push_back(key[31:0]);
      end
      for (int offset = -4; offset < 3; offset++) begin
        bit [32:0] key;
        key = key_hi + 33'(offset);
        if (!key[32]) candidates.push_back(key[31:0]);
      end
      candidates.push_back(32'h0000_0000);
      candidates.push_back(32'hffff_ffff);
    endfunction

    // One run on both streams of a slice, sorted keys drawn from the candidates.
    function void push_random_run(int slice, int max_length, bit [31:0] key_lo, bit [32:0] key_hi, bit junk);
      bit [31:0] candidates [$];
      range_candidates(key_lo, key_hi, candidates);
      for (int side = 0; side < 2; side++) begin
        bit [31:0] keys [$];
        int length;
        length = ($urandom_range(9) == 0) ? 0 : $urandom_range(max_length);
        for (int i = 0; i < length; i++) keys.push_back(candidates[$urandom_range(candidates.size() - 1)]);
        keys.sort();
        push_keys(2 * slice + side, keys, junk);
      end
    endfunction

    // Random keys over the whole range, so groups of any key bits cross beat boundaries.
    function void push_wide_run(int slice, bit [31:0] key_lo, bit [32:0] key_hi, int groups);
      bit [31:0] keys [$];
      bit [31:0] keys_a [$];
      bit [31:0] keys_b [$];
      bit [32:0] span;
      span = key_hi - {1'b0, key_lo};
      for (int group = 0; group < groups; group++) begin
        if (key_hi > {1'b0, key_lo}) keys.push_back(key_lo + 32'({1'b0, $urandom()} % span));
        else keys.push_back($urandom());
      end
      keys.sort();
      foreach (keys[i]) begin
        int copies_a;
        int copies_b;
        copies_a = $urandom_range(6);
        copies_b = $urandom_range(6);
        if (copies_a == 0 && copies_b == 0) copies_a = 1;
        repeat (copies_a) keys_a.push_back(keys[i]);
        repeat (copies_b) keys_b.push_back(keys[i]);
      end
      push_keys(2 * slice, keys_a, 0);
      push_keys(2 * slice + 1, keys_b, 0);
    endfunction

    // Runs of random keys near base, sorted only now and then.
    function void push_disordered_run(int slice, bit [31:0] base, bit junk);
      for (int side = 0; side < 2; side++) begin
        bit [31:0] keys [$];
        int length;
        length = $urandom_range(20);
        for (int i = 0; i < length; i++) keys.push_back(base + $urandom_range(12));
        if ($urandom_range(3) == 0) keys.sort();
        push_keys(2 * slice + side, keys, junk);
      end
    endfunction

    // Every lane busy: each key gives group_size records, half on each stream.
    function void push_grouped_runs(int slice, bit [31:0] base, int runs, int beats_per_run, int group_size);
      int half;
      half = group_size / 2;
      for (int run = 0; run < runs; run++) begin
        bit [63:0] run_a [$];
        bit [63:0] run_b [$];
        for (int key_index = 0; key_index < beats_per_run * 8 / half; key_index++) begin
          bit [31:0] key;
          key = base + 32'(3 * key_index + run % 3);
          for (int copy = 0; copy < half; copy++) begin
            run_a.push_back(make_record(key));
            run_b.push_back(make_record(key));
          end
        end
        push_run(2 * slice, run_a, 0);
        push_run(2 * slice + 1, run_b, 0);
      end
    endfunction

    // Every record on one stream, the other stream's runs empty.
    function void push_one_sided_runs(int slice, bit [31:0] base, int runs, int beats_per_run, int group_size, int side);
      for (int run = 0; run < runs; run++) begin
        bit [63:0] records [$];
        for (int key_index = 0; key_index < beats_per_run * 8 / group_size; key_index++) begin
          bit [31:0] key;
          key = base + 32'(3 * key_index + run % 3);
          repeat (group_size) records.push_back(make_record(key));
        end
        push_run(2 * slice + side, records, 0);
        push_empty_run(2 * slice + 1 - side, 0);
      end
    endfunction

  endclass

endpackage
