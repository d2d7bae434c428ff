// Reference model of the access-counter engine, driven from what crosses its ports
`timescale 1ns/1ps

package counter_model_pkg;

  localparam int unsigned LINE_COUNT = 1 << 21;
  localparam int unsigned COUNTER_MAX = 65535;

  int unsigned bench_errors = 0;

  typedef enum int {TRAFFIC_OFF, TRAFFIC_POOL, TRAFFIC_WORKLOAD, TRAFFIC_ONE_PAGE} traffic_t;

  function automatic void bench_fail(string message);
    bench_errors++;
    $error("%s", message);
  endfunction

  // A sample and a halving sweep of its line may meet in either order, and a
  // sample accepted at the port may still be inside the engine long after. We
  // keep two bounds for every counter: low applies each sample as soon as it is
  // accepted and each halving as late as the sweep allows, high applies each
  // halving at the sweep start and each sample only when the bench has seen the
  // engine go idle (settle). Both maps are monotonic and add at most 1 per
  // sample, so every legal order ends between the two bounds. Without a sweep
  // over unsettled samples the bounds are equal and the count is exact.
  class counter_model;

    // counter bounds by page
    int unsigned low[int unsigned];
    int unsigned high[int unsigned];
    int unsigned pending[int unsigned];
    // bound as if the last halving had not happened, for victims made before it
    int unsigned stale[int unsigned];
    bit touched[int unsigned];

    int unsigned threshold = 'hFFFF;
    int unsigned epoch;
    longint unsigned samples;

    // sweep in progress
    bit sweep_active;
    bit sweep_keep;
    int unsigned sweep_base;
    int unsigned sweep_count;
    int unsigned sweep_epoch;
    int unsigned start_low[int unsigned];
    int unsigned start_high[int unsigned];
    int unsigned start_pending[int unsigned];
    int unsigned during[int unsigned];
    bit halved_early[int unsigned];

    // histogram bounds of the last finished sweep
    int unsigned hist_low[16];
    int unsigned hist_high[16];

    // expected hot reports, by {epoch, page}
    int unsigned report_low[longint unsigned];
    int unsigned report_high[longint unsigned];
    bit report_seen[longint unsigned];
    longint unsigned report_certain[$];
    bit epoch_ended[int unsigned];
    int unsigned epoch_threshold[int unsigned];
    bit [63:0] early_reports[$];
    int last_report_epoch = -1;
    int last_report_index[longint unsigned];
    longint unsigned reports_checked;

    static function int unsigned saturate(longint unsigned value);
      return (value > COUNTER_MAX) ? COUNTER_MAX : int'(value);
    endfunction

    static function int unsigned bin_of(int unsigned value);
      int unsigned bin = 0;
      while (value != 0 && bin < 15) begin
        value = value >> 1;
        bin++;
      end
      return bin;
    endfunction

    static function longint unsigned report_key(int unsigned report_epoch, int unsigned page);
      return (longint'(report_epoch) << 26) | longint'(page);
    endfunction

    function int unsigned get_low(int unsigned page);
      return low.exists(page) ? low[page] : 0;
    endfunction

    function int unsigned get_high(int unsigned page);
      return high.exists(page) ? high[page] : 0;
    endfunction

    function int unsigned get_pending(int unsigned page);
      return pending.exists(page) ? pending[page] : 0;
    endfunction

    // largest value the engine may hold for the counter now
    function int unsigned upper_bound(int unsigned page);
      int unsigned bound = saturate(longint'(get_high(page)) + get_pending(page));
      if (stale.exists(page) && stale[page] > bound)
        bound = stale[page];
      return bound;
    endfunction

    function bit in_sweep(int unsigned line);
      return sweep_active && (((line - sweep_base) & (LINE_COUNT - 1)) < sweep_count);
    endfunction

    // DRAM content set behind the engine, for a line it does not hold
    function void load_line(int unsigned line, bit [511:0] data);
      touched[line] = 1;
      for (int i = 0; i < 32; i++) begin
        int unsigned page = line * 32 + i;
        low[page] = data[16*i +: 16];
        high[page] = data[16*i +: 16];
        pending.delete(page);
        stale.delete(page);
      end
    endfunction

    function void sample(int unsigned page);
      int unsigned line = page >> 5;
      touched[line] = 1;
      low[page] = saturate(longint'(get_low(page)) + 1);
      pending[page] = get_pending(page) + 1;
      if (stale.exists(page))
        stale[page] = saturate(longint'(stale[page]) + 1);
      if (in_sweep(line))
        during[page] = (during.exists(page) ? during[page] : 0) + 1;
      samples++;
    endfunction

    // the engine has been idle long enough that every accepted sample is in
    function void settle();
      foreach (pending[page])
        high[page] = saturate(longint'(get_high(page)) + pending[page]);
      pending.delete();
      stale.delete();
    endfunction

    function void sweep_start(int unsigned base, int unsigned count, bit keep);
      sweep_active = 1;
      sweep_keep = keep;
      sweep_base = base & (LINE_COUNT - 1);
      sweep_count = count;
      sweep_epoch = epoch;
      epoch_threshold[epoch] = threshold;
      start_low.delete();
      start_high.delete();
      start_pending.delete();
      during.delete();
      halved_early.delete();
      foreach (touched[line]) begin
        if (in_sweep(line)) begin
          for (int i = 0; i < 32; i++) begin
            int unsigned page = line * 32 + i;
            start_low[page] = get_low(page);
            start_high[page] = get_high(page);
            start_pending[page] = get_pending(page);
            if (!keep) begin
              int unsigned previous_bound = upper_bound(page);
              stale[page] = previous_bound;
              high[page] = get_high(page) >> 1;
            end
          end
        end
      end
    endfunction

    // The bench has seen the sweep act on the line (its record on wb_*, or its
    // fill request), so every sample accepted from now on comes after the halving.
    function void halving_seen(int unsigned line);
      if (!in_sweep(line) || sweep_keep || halved_early.exists(line))
        return;
      halved_early[line] = 1;
      touched[line] = 1;
      for (int i = 0; i < 32; i++) begin
        int unsigned page = line * 32 + i;
        if (low.exists(page))
          low[page] = low[page] >> 1;
      end
    endfunction

    // bounds of the value that the sweep writes for a counter
    function int unsigned record_low(int unsigned page);
      int unsigned first_low = start_low.exists(page) ? start_low[page] : 0;
      int unsigned first_pending = start_pending.exists(page) ? start_pending[page] : 0;
      int unsigned settled_low = (first_low > first_pending) ? first_low - first_pending : 0;
      return sweep_keep ? settled_low : settled_low >> 1;
    endfunction

    function int unsigned record_high(int unsigned page);
      int unsigned first_high = start_high.exists(page) ? start_high[page] : 0;
      int unsigned first_pending = start_pending.exists(page) ? start_pending[page] : 0;
      int unsigned added = during.exists(page) ? during[page] : 0;
      return saturate(longint'(sweep_keep ? first_high : first_high >> 1) + first_pending + added);
    endfunction

    function int check_record(int unsigned line, bit [511:0] data);
      int bad = 0;
      for (int i = 0; i < 32; i++) begin
        int unsigned page = line * 32 + i;
        int unsigned lowest = record_low(page);
        int unsigned highest = record_high(page);
        int unsigned value = data[16*i +: 16];
        if (value < lowest || value > highest) begin
          bad++;
          if (bad <= 4)
            bench_fail($sformatf("sweep record of line 0x%06h: counter %0d is %0d, expected %0d..%0d",
                                 line, i, value, lowest, highest));
        end
      end
      return bad;
    endfunction

    function int unsigned touched_in_sweep();
      int unsigned count = 0;
      foreach (touched[line])
        if (in_sweep(line))
          count++;
      return count;
    endfunction

    // One simulator's optimiser drops updates of a counter kept across the
    // main loop below, so the untouched lines are counted beforehand.
    function void sweep_end();
      int unsigned zeros = (sweep_count - touched_in_sweep()) * 32;
      longint unsigned total_low = 0;
      longint unsigned total_high = 0;
      foreach (hist_low[bin]) begin
        hist_low[bin] = 0;
        hist_high[bin] = 0;
      end
      foreach (touched[line]) begin
        if (in_sweep(line)) begin
          for (int i = 0; i < 32; i++) begin
            int unsigned page = line * 32 + i;
            int unsigned lowest, highest, bin_low, bin_high;
            if (!sweep_keep && !halved_early.exists(line) && low.exists(page))
              low[page] = low[page] >> 1;
            lowest = record_low(page);
            highest = record_high(page);
            bin_low = bin_of(lowest);
            bin_high = bin_of(highest);
            if (bin_low == bin_high) begin
              hist_low[bin_low]++;
              hist_high[bin_low]++;
            end else begin
              for (int unsigned bin = bin_low; bin <= bin_high; bin++)
                hist_high[bin]++;
            end
            if (highest > epoch_threshold[sweep_epoch]) begin
              longint unsigned key = report_key(sweep_epoch, page);
              report_low[key] = lowest;
              report_high[key] = highest;
              if (lowest > epoch_threshold[sweep_epoch])
                report_certain.push_back(key);
            end
          end
        end
      end
      hist_low[0] += zeros;
      hist_high[0] += zeros;
      foreach (hist_low[bin]) begin
        total_low += hist_low[bin];
        total_high += hist_high[bin];
      end
      if (total_low > longint'(sweep_count) * 32 || total_high < longint'(sweep_count) * 32)
        bench_fail($sformatf("model: histogram bounds hold %0d..%0d counters for a sweep of %0d lines",
                             total_low, total_high, sweep_count));
      epoch_ended[sweep_epoch] = 1;
      epoch++;
      sweep_active = 0;
      while (early_reports.size() > 0)
        match_report(early_reports.pop_front());
    endfunction

    function void match_report(bit [63:0] data);
      int unsigned page = data[25:0];
      int unsigned count = data[41:26];
      int unsigned report_epoch = data[63:42];
      longint unsigned key = report_key(report_epoch, page);
      if (!epoch_ended.exists(report_epoch))
        bench_fail($sformatf("hot report of page 0x%07h carries epoch %0d, which no sweep had", page, report_epoch));
      else if (!report_high.exists(key))
        bench_fail($sformatf("hot report of page 0x%07h, count %0d, epoch %0d: no such report expected (threshold %0d)",
                             page, count, report_epoch, epoch_threshold[report_epoch]));
      else if (report_seen.exists(key))
        bench_fail($sformatf("hot report of page 0x%07h, epoch %0d, came twice", page, report_epoch));
      else if (count < report_low[key] || count > report_high[key] || count <= epoch_threshold[report_epoch])
        bench_fail($sformatf("hot report of page 0x%07h, epoch %0d: count %0d, expected %0d..%0d above %0d",
                             page, report_epoch, count, report_low[key], report_high[key],
                             epoch_threshold[report_epoch]));
      report_seen[key] = 1;
      reports_checked++;
    endfunction

    // every report that had to come for epochs up to last_epoch has come
    function void reports_complete(int last_epoch);
      longint unsigned keep_keys[$];
      int missing = 0;
      foreach (report_certain[i]) begin
        longint unsigned key = report_certain[i];
        if (int'(key >> 26) > last_epoch) begin
          keep_keys.push_back(key);
        end else if (!report_seen.exists(key)) begin
          missing++;
          if (missing <= 4)
            bench_fail($sformatf("hot report of page 0x%07h, epoch %0d, count %0d..%0d never came",
                                 key & 'h3FFFFFF, key >> 26, report_low[key], report_high[key]));
        end
      end
      report_certain = keep_keys;
    endfunction

    function void hot_report(bit [63:0] data);
      int unsigned page = data[25:0];
      int unsigned report_epoch = data[63:42];
      longint unsigned line_key = report_key(report_epoch, page >> 5);
      if (int'(report_epoch) < last_report_epoch)
        bench_fail($sformatf("hot report of page 0x%07h carries epoch %0d after a report of epoch %0d",
                             page, report_epoch, last_report_epoch));
      if (int'(report_epoch) > last_report_epoch) begin
        reports_complete(int'(report_epoch) - 1);
        last_report_epoch = report_epoch;
      end
      if (last_report_index.exists(line_key) && int'(page & 31) <= last_report_index[line_key])
        bench_fail($sformatf("hot report of page 0x%07h left after counter %0d of its line",
                             page, last_report_index[line_key]));
      last_report_index[line_key] = page & 31;
      if (sweep_active && report_epoch == sweep_epoch)
        early_reports.push_back(data);
      else
        match_report(data);
    endfunction

    // rst_n clears the engine: epoch, registers and sweep restart, and every
    // counter falls back to its DRAM copy, which the bench loads afterwards
    function void core_reset();
      sweep_active = 0;
      epoch = 0;
      threshold = 'hFFFF;
      pending.delete();
      stale.delete();
      start_low.delete();
      start_high.delete();
      start_pending.delete();
      during.delete();
      halved_early.delete();
      report_low.delete();
      report_high.delete();
      report_seen.delete();
      report_certain.delete();
      epoch_ended.delete();
      epoch_threshold.delete();
      early_reports.delete();
      last_report_epoch = -1;
      last_report_index.delete();
      foreach (hist_low[bin]) begin
        hist_low[bin] = 0;
        hist_high[bin] = 0;
      end
    endfunction

    function int check_line(int unsigned line, bit [511:0] data, string what);
      int bad = 0;
      for (int i = 0; i < 32; i++) begin
        int unsigned page = line * 32 + i;
        int unsigned lowest = get_low(page);
        int unsigned highest = saturate(longint'(get_high(page)) + get_pending(page));
        int unsigned value = data[16*i +: 16];
        if (value < lowest || value > highest) begin
          bad++;
          if (bad <= 4)
            bench_fail($sformatf("%s: line 0x%06h counter %0d is %0d, model %0d..%0d",
                                 what, line, i, value, lowest, highest));
        end
      end
      return bad;
    endfunction

    // a write-back never holds more than was counted
    function int check_writeback(int unsigned line, bit [511:0] data);
      int bad = 0;
      for (int i = 0; i < 32; i++) begin
        int unsigned page = line * 32 + i;
        int unsigned value = data[16*i +: 16];
        int unsigned bound = upper_bound(page);
        if (value > bound) begin
          bad++;
          if (bad <= 4)
            bench_fail($sformatf("write-back of line 0x%06h: counter %0d is %0d, but at most %0d were counted",
                                 line, i, value, bound));
        end
      end
      return bad;
    endfunction

    function int unsigned value_of(int unsigned page);
      return get_low(page);
    endfunction

    function bit exact(int unsigned page);
      return get_pending(page) == 0 && get_low(page) == get_high(page);
    endfunction

    function int unsigned ranged_counters();
      int unsigned count = 0;
      foreach (low[page])
        if (low[page] != saturate(longint'(get_high(page)) + get_pending(page)))
          count++;
      return count;
    endfunction

    // Touched lines as sweep ranges. A gap of up to 12 lines is swept along,
    // because a line costs about 40 cycles and a sweep of its own about 500.
    function void touched_ranges(ref int unsigned bases[$], ref int unsigned counts[$]);
      int unsigned first = 0;
      int unsigned last = 0;
      bit open = 0;
      bases.delete();
      counts.delete();
      foreach (touched[line]) begin
        if (open && line - last <= 13) begin
          last = line;
        end else begin
          if (open) begin
            bases.push_back(first);
            counts.push_back(last - first + 1);
          end
          first = line;
          last = line;
          open = 1;
        end
      end
      if (open) begin
        bases.push_back(first);
        counts.push_back(last - first + 1);
      end
    endfunction

  endclass

endpackage
