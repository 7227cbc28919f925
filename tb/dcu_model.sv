`timescale 1ns/1ps

package dcu_model_pkg;

  // TYPES

  typedef struct {
    bit [511:0] data;
    bit [3:0]   keep;
    bit         last;
    bit         loose;     // run with an order error, only its totals are known
    int         owned;     // owned records of a loose run
    bit [47:0]  dropped;   // records of the run outside the range, on its last beat
  } expected_beat_t;

  typedef struct {
    bit [511:0] data;
    bit [3:0]   keep;
    bit         last;
    longint     cycle;
  } observed_beat_t;

  localparam bit [30:0] COUNT_MAX = 31'h7fff_ffff;

  // ERROR REPORTING

  int error_count = 0;
  int error_limit = 12;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= error_limit) begin
      $display("ERROR at %0t ps: %s", $realtime, message);
    end
  endfunction

  function automatic bit [31:0] record_key(bit [63:0] record);
    return record[63:32];
  endfunction

  // SLICE MODEL

  class dcu_slice_model;

    int          slice;
    bit [31:0]   key_lo;
    bit [32:0]   key_hi;

    // accepted records not yet merged, index 0 is stream A and 1 is stream B
    bit [63:0]   records [2][$];
    int          closed_length [2][$];
    bit          closed_error [2][$];
    int          open_length [2];
    bit          open_error [2];
    bit [31:0]   previous_key [2];
    int          lasts [2];
    bit          order_seen [2];

    expected_beat_t expected [$];
    observed_beat_t observed [$];
    int          beats_checked;
    int          runs_checked;

    // totals of the runs merged so far
    bit [47:0]   distinct;
    bit [47:0]   matched;
    bit [47:0]   dropped;

    // totals delivered on the output link
    bit [47:0]   distinct_seen;
    bit [47:0]   matched_seen;
    bit [47:0]   dropped_seen;

    // run being merged
    bit [127:0]  run_results [$];
    bit [47:0]   run_dropped;

    // loose run being delivered
    int          loose_count;
    int          loose_results;
    int          loose_matches;

    function new(int index);
      slice = index;
      beats_checked = 0;
      runs_checked = 0;
      reset();
    endfunction

    function void reset();
      key_lo = 0;
      key_hi = 0;
      for (int stream = 0; stream < 2; stream++) begin
        records[stream].delete();
        closed_length[stream].delete();
        closed_error[stream].delete();
        open_length[stream] = 0;
        open_error[stream] = 0;
        previous_key[stream] = 0;
        lasts[stream] = 0;
        order_seen[stream] = 0;
      end
      expected.delete();
      observed.delete();
      distinct = 0;
      matched = 0;
      dropped = 0;
      distinct_seen = 0;
      matched_seen = 0;
      dropped_seen = 0;
      loose_count = 0;
      loose_results = 0;
      loose_matches = 0;
    endfunction

    function void set_range(bit [31:0] lo, bit [32:0] hi);
      key_lo = lo;
      key_hi = hi;
    endfunction

    function bit owns(bit [31:0] key);
      return ({1'b0, key} >= {1'b0, key_lo}) && ({1'b0, key} < key_hi);
    endfunction

    // STREAM SIDE

    function void accept(int stream, bit [511:0] data, bit [3:0] count, bit last);
      int taken;
      taken = last ? ((count > 8) ? 8 : int'(count)) : 8;
      for (int lane = 0; lane < taken; lane++) begin
        bit [63:0] record;
        record = data[64*lane +: 64];
        if (open_length[stream] > 0 && record_key(record) < previous_key[stream]) begin
          open_error[stream] = 1;
          order_seen[stream] = 1;
        end
        previous_key[stream] = record_key(record);
        records[stream].push_back(record);
        open_length[stream]++;
      end
      if (last) begin
        closed_length[stream].push_back(open_length[stream]);
        closed_error[stream].push_back(open_error[stream]);
        open_length[stream] = 0;
        open_error[stream] = 0;
        lasts[stream]++;
        merge_runs();
      end
    endfunction

    function void merge_runs();
      while (closed_length[0].size() > 0 && closed_length[1].size() > 0) begin
        bit [63:0] run_a [$];
        bit [63:0] run_b [$];
        int length_a;
        int length_b;
        bit disorder;
        length_a = closed_length[0].pop_front();
        length_b = closed_length[1].pop_front();
        disorder = closed_error[0].pop_front();
        disorder |= closed_error[1].pop_front();
        for (int i = 0; i < length_a; i++) run_a.push_back(records[0].pop_front());
        for (int i = 0; i < length_b; i++) run_b.push_back(records[1].pop_front());
        if (disorder) begin
          add_loose_run(run_a, run_b);
        end else begin
          add_run(run_a, run_b);
        end
      end
    endfunction

    // Groups of equal key in the merged order, ties taken from stream A.
    function void add_run(bit [63:0] run_a [$], bit [63:0] run_b [$]);
      int         index_a;
      int         index_b;
      bit         group_open;
      bit [31:0]  group_key;
      longint     group_count;
      bit [63:0]  group_sum;
      bit         group_a;
      bit         group_b;

      index_a = 0;
      index_b = 0;
      group_open = 0;
      run_results.delete();
      run_dropped = 0;
      group_key = 0;
      group_count = 0;
      group_sum = 0;
      group_a = 0;
      group_b = 0;

      while (index_a < run_a.size() || index_b < run_b.size()) begin
        bit [63:0] record;
        bit        from_b;
        if (index_b >= run_b.size()) begin
          from_b = 0;
        end else if (index_a >= run_a.size()) begin
          from_b = 1;
        end else begin
          from_b = record_key(run_b[index_b]) < record_key(run_a[index_a]);
        end
        if (from_b) begin
          record = run_b[index_b];
          index_b++;
        end else begin
          record = run_a[index_a];
          index_a++;
        end

        if (group_open && record_key(record) != group_key) begin
          close_group(group_key, group_count, group_sum, group_a && group_b);
          group_open = 0;
        end
        if (!group_open) begin
          group_open = 1;
          group_key = record_key(record);
          group_count = 0;
          group_sum = 0;
          group_a = 0;
          group_b = 0;
        end
        group_count++;
        group_sum += 64'(record[31:0]);
        group_a |= !from_b;
        group_b |= from_b;
      end
      if (group_open) begin
        close_group(group_key, group_count, group_sum, group_a && group_b);
      end

      pack_results();
    endfunction

    function void close_group(bit [31:0] key, longint count, bit [63:0] sum, bit match);
      bit [30:0] count_field;
      if (!owns(key)) begin
        run_dropped += 48'(count);
        return;
      end
      count_field = (count > longint'(COUNT_MAX)) ? COUNT_MAX : 31'(count);
      run_results.push_back({key, match, count_field, sum});
    endfunction

    // Full beats of four, then the closing beat with what is left, possibly nothing.
    function void pack_results();
      int total;
      int position;
      total = run_results.size();
      position = 0;
      forever begin
        expected_beat_t beat;
        int slots;
        slots = (total - position >= 4) ? 4 : total - position;
        beat.data = 0;
        beat.keep = 0;
        beat.loose = 0;
        beat.owned = 0;
        beat.dropped = 0;
        for (int slot = 0; slot < slots; slot++) begin
          beat.data[128*slot +: 128] = run_results[position + slot];
          beat.keep[slot] = 1;
          if (run_results[position + slot][95]) matched++;
        end
        position += slots;
        beat.last = (slots < 4);
        if (beat.last) beat.dropped = run_dropped;
        expected.push_back(beat);
        if (beat.last) break;
      end
      distinct += 48'(total);
      dropped += run_dropped;
    endfunction

    function void add_loose_run(bit [63:0] run_a [$], bit [63:0] run_b [$]);
      expected_beat_t beat;
      beat.data = 0;
      beat.keep = 0;
      beat.last = 1;
      beat.loose = 1;
      beat.owned = 0;
      beat.dropped = 0;
      foreach (run_a[i]) begin
        if (owns(record_key(run_a[i]))) beat.owned++;
        else beat.dropped++;
      end
      foreach (run_b[i]) begin
        if (owns(record_key(run_b[i]))) beat.owned++;
        else beat.dropped++;
      end
      dropped += beat.dropped;
      expected.push_back(beat);
    endfunction

    // OUTPUT SIDE

    function void observe(bit [511:0] data, bit [3:0] keep, bit last, longint cycle);
      observed_beat_t beat;
      bit [3:0] filled;
      for (int slot = 0; slot < 4; slot++) begin
        filled[slot] = data[128*slot+64 +: 31] != 0;
      end
      if (keep !== filled) begin
        report_error($sformatf("slice %0d cycle %0d: keep %b but slots with a count are %b",
                               slice, cycle, keep, filled));
      end
      if (!(keep inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111})) begin
        report_error($sformatf("slice %0d cycle %0d: keep %b is not packed from slot 0", slice, cycle, keep));
      end
      if (!last && keep != 4'b1111) begin
        report_error($sformatf("slice %0d cycle %0d: beat without last holds only keep %b", slice, cycle, keep));
      end
      beat.data = data;
      beat.keep = keep;
      beat.last = last;
      beat.cycle = cycle;
      observed.push_back(beat);
      compare();
    endfunction

    function void compare();
      while (observed.size() > 0 && expected.size() > 0) begin
        observed_beat_t got;
        expected_beat_t want;
        got = observed.pop_front();
        want = expected[0];

        for (int slot = 0; slot < 4; slot++) begin
          if (got.keep[slot]) begin
            distinct_seen++;
            if (got.data[128*slot+95]) matched_seen++;
          end
        end

        if (want.loose) begin
          for (int slot = 0; slot < 4; slot++) begin
            if (got.keep[slot]) begin
              bit [31:0] key;
              key = got.data[128*slot+96 +: 32];
              loose_count += int'(got.data[128*slot+64 +: 31]);
              loose_results++;
              if (got.data[128*slot+95]) loose_matches++;
              if (!owns(key)) begin
                report_error($sformatf("slice %0d cycle %0d: result key %h of a disordered run lies outside [%h, %h)",
                                       slice, got.cycle, key, key_lo, key_hi));
              end
            end
          end
          if (got.last) begin
            if (loose_count != want.owned) begin
              report_error($sformatf("slice %0d cycle %0d: disordered run counted %0d records, %0d are owned",
                                     slice, got.cycle, loose_count, want.owned));
            end
            distinct += 48'(loose_results);
            matched += 48'(loose_matches);
            dropped_seen += want.dropped;
            loose_count = 0;
            loose_results = 0;
            loose_matches = 0;
            void'(expected.pop_front());
            runs_checked++;
          end
          beats_checked++;
          continue;
        end

        void'(expected.pop_front());
        if (got.last !== want.last || got.keep !== want.keep) begin
          report_error($sformatf("slice %0d beat %0d cycle %0d: keep %b last %b, expected keep %b last %b",
                                 slice, beats_checked, got.cycle, got.keep, got.last, want.keep, want.last));
        end
        for (int slot = 0; slot < 4; slot++) begin
          bit [127:0] got_result;
          bit [127:0] want_result;
          got_result = got.data[128*slot +: 128];
          want_result = want.data[128*slot +: 128];
          if (want.keep[slot] && got_result !== want_result) begin
            report_error($sformatf("slice %0d beat %0d cycle %0d slot %0d: key %h match %b count %0d sum %h, expected key %h match %b count %0d sum %h",
                                   slice, beats_checked, got.cycle, slot,
                                   got_result[127:96], got_result[95], got_result[94:64], got_result[63:0],
                                   want_result[127:96], want_result[95], want_result[94:64], want_result[63:0]));
          end
        end
        if (want.last) begin
          dropped_seen += want.dropped;
          runs_checked++;
        end
        beats_checked++;
      end
    endfunction

    // QUERIES

    function bit idle();
      return records[0].size() == 0 && records[1].size() == 0 &&
             closed_length[0].size() == 0 && closed_length[1].size() == 0 &&
             open_length[0] == 0 && open_length[1] == 0 &&
             expected.size() == 0 && observed.size() == 0;
    endfunction

    function bit output_done();
      return expected.size() == 0 && observed.size() == 0;
    endfunction

    // Live counter bounds: every accepted record not yet merged may still close a group.
    function bit [47:0] pending_owned();
      bit [47:0] total;
      total = 0;
      for (int stream = 0; stream < 2; stream++) begin
        for (int i = 0; i < records[stream].size(); i++) begin
          if (owns(record_key(records[stream][i]))) total++;
        end
      end
      foreach (expected[i]) begin
        if (expected[i].loose) total += 48'(expected[i].owned);
      end
      return total;
    endfunction

    function bit [47:0] pending_outside();
      bit [47:0] total;
      total = 0;
      for (int stream = 0; stream < 2; stream++) begin
        for (int i = 0; i < records[stream].size(); i++) begin
          if (!owns(record_key(records[stream][i]))) total++;
        end
      end
      return total;
    endfunction

    function string describe();
      return $sformatf("slice %0d: %0d/%0d records unmerged, %0d/%0d lasts, %0d beats expected, %0d observed unmatched",
                       slice, records[0].size(), records[1].size(), lasts[0], lasts[1],
                       expected.size(), observed.size());
    endfunction

  endclass

endpackage
