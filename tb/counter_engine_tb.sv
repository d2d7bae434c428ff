// Self-checking testbench of counter_engine
`timescale 1ns/1ps

module counter_engine_tb;
  import counter_model_pkg::*;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] THRESHOLD = 12'h00C;
  localparam logic [11:0] SWEEP_BASE = 12'h010;
  localparam logic [11:0] SWEEP_COUNT = 12'h014;
  localparam logic [11:0] EPOCH = 12'h018;
  localparam logic [11:0] HIST = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h4143_0001;

  // clocks and resets
  real period_ns = 1.0;
  // APB at 100 MHz, off any integer ratio to clk and shifted against it
  real apb_period_ns = 10.03;
  real apb_phase_ns = 3.71;
  logic clk = 0;
  logic apb_clk = 0;
  logic rst_n = 0;
  logic apb_rst_n = 0;
  logic scan_mode = 0;

  string test_name = "basic";
  int unsigned seed = 1;
  longint unsigned cycle = 0;
  longint unsigned watchdog_cycles = 300000;

  // engine ports
  logic         hot_valid;
  logic         hot_ready = 0;
  logic [63:0]  hot_data;
  logic [3:0]   sample_valid;
  logic [3:0]   sample_ready;
  logic [25:0]  sample_page [4];
  logic [3:0]   sample_write;
  logic         fill_req_valid;
  logic         fill_req_ready;
  logic [20:0]  fill_req_addr;
  logic         fill_resp_valid;
  logic         fill_resp_ready;
  logic [511:0] fill_resp_data;
  logic         wb_valid;
  logic         wb_ready;
  logic [20:0]  wb_addr;
  logic [511:0] wb_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [36:0]  scan_out;

  counter_engine dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .hot_valid       (hot_valid),
    .hot_ready       (hot_ready),
    .hot_data        (hot_data),
    .sample0_valid   (sample_valid[0]),
    .sample0_ready   (sample_ready[0]),
    .sample0_page    (sample_page[0]),
    .sample0_write   (sample_write[0]),
    .sample1_valid   (sample_valid[1]),
    .sample1_ready   (sample_ready[1]),
    .sample1_page    (sample_page[1]),
    .sample1_write   (sample_write[1]),
    .sample2_valid   (sample_valid[2]),
    .sample2_ready   (sample_ready[2]),
    .sample2_page    (sample_page[2]),
    .sample2_write   (sample_write[2]),
    .sample3_valid   (sample_valid[3]),
    .sample3_ready   (sample_ready[3]),
    .sample3_page    (sample_page[3]),
    .sample3_write   (sample_write[3]),
    .fill_req_valid  (fill_req_valid),
    .fill_req_ready  (fill_req_ready),
    .fill_req_addr   (fill_req_addr),
    .fill_resp_valid (fill_resp_valid),
    .fill_resp_ready (fill_resp_ready),
    .fill_resp_data  (fill_resp_data),
    .wb_valid        (wb_valid),
    .wb_ready        (wb_ready),
    .wb_addr         (wb_addr),
    .wb_data         (wb_data),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (1'b0),
    .scan_mode       (scan_mode),
    .scan_in         (37'd0),
    .scan_out        (scan_out)
  );

  sample_driver u_samples (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (sample_valid),
    .ready (sample_ready),
    .page  (sample_page),
    .write (sample_write)
  );

  dram_model u_dram (
    .clk             (clk),
    .rst_n           (rst_n),
    .fill_req_valid  (fill_req_valid),
    .fill_req_ready  (fill_req_ready),
    .fill_req_addr   (fill_req_addr),
    .fill_resp_valid (fill_resp_valid),
    .fill_resp_ready (fill_resp_ready),
    .fill_resp_data  (fill_resp_data),
    .wb_valid        (wb_valid),
    .wb_ready        (wb_ready),
    .wb_addr         (wb_addr),
    .wb_data         (wb_data)
  );

  apb_master u_apb (
    .apb_clk   (apb_clk),
    .apb_rst_n (apb_rst_n),
    .psel      (apb_psel),
    .penable   (apb_penable),
    .pwrite    (apb_pwrite),
    .paddr     (apb_paddr),
    .pwdata    (apb_pwdata),
    .prdata    (apb_prdata),
    .pready    (apb_pready),
    .pslverr   (apb_pslverr)
  );

  port_checker u_checker (
    .clk             (clk),
    .rst_n           (rst_n),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .hot_valid       (hot_valid),
    .hot_ready       (hot_ready),
    .hot_data        (hot_data),
    .sample_valid    (sample_valid),
    .sample_ready    (sample_ready),
    .sample_page     (sample_page),
    .sample_write    (sample_write),
    .fill_req_valid  (fill_req_valid),
    .fill_req_ready  (fill_req_ready),
    .fill_req_addr   (fill_req_addr),
    .fill_resp_valid (fill_resp_valid),
    .fill_resp_ready (fill_resp_ready),
    .wb_valid        (wb_valid),
    .wb_ready        (wb_ready),
    .wb_addr         (wb_addr),
    .wb_data         (wb_data),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_out        (scan_out)
  );

  counter_model model;

  // register copies
  logic [31:0] threshold_copy = '0;
  logic [31:0] base_copy = '0;
  logic [31:0] count_copy = '0;

  // hot port
  int unsigned hot_ready_percent = 100;
  bit hot_hold = 0;

  // traffic seen at the ports
  longint unsigned samples_accepted = 0;
  longint unsigned fill_requests = 0;
  longint unsigned fill_responses = 0;
  longint unsigned writebacks = 0;
  longint unsigned hot_reports = 0;
  longint unsigned resp_ready_cycles = 0;
  longint unsigned last_activity = 0;
  bit watch_hot = 1;
  int unsigned wb_seen [int unsigned];
  int unsigned fill_seen [int unsigned];
  int unsigned hot_count_max [int unsigned];

  // sweep records: with no traffic on the swept range every write-back in it is a record
  bit records_only = 0;
  int unsigned records_base = 0;
  int unsigned records_count = 0;
  int unsigned record_count [int unsigned];
  int unsigned sweep_lines = 0;

  // write-backs of a line only grow while no halving sweep is near
  int unsigned halving_started = 0;
  bit halving_running = 0;
  int unsigned written_stamp [int unsigned];

  // a sweep has been started and not yet seen to end
  bit sweep_running = 0;

  // Ranges of the sweeps since the engine was last idle. Their records may
  // still be inside, and only outside them is a write-back known to be a victim.
  int unsigned window_base[$];
  int unsigned window_count[$];
  longint unsigned clean_victims_checked = 0;

  // victims by slice and set, and a pseudo-LRU model of every set
  bit victim_log_on = 0;
  int unsigned victim_log [8][64][$];
  int unsigned victim_expected [8][64][$];
  int unsigned way_line [8][64][4];
  bit way_valid [8][64][4];
  bit way_dirty [8][64][4];
  bit lru_pair [8][64];
  bit lru_way [8][64][2];
  int unsigned evicted_lines[$];
  longint unsigned victims_checked = 0;

  // slices of the write-backs in the order they leave
  bit grant_log_on = 0;
  int unsigned grant_log[$];

  // STATUS.TAG_ERROR bits that may read 1; every run but tag_word keeps them 0
  logic [7:0] tag_errors_allowed = '0;

  // Loops over every set are bounded by variables, because Verilator unrolls
  // loops with constant bounds, which made the bench's C++ ten times larger.
  int unsigned slice_count = 8;
  int unsigned set_count = 64;

  // first fill request and first write-back of each line while watched
  bit order_watch = 0;
  longint unsigned watch_fill_cycle [int unsigned];
  longint unsigned watch_wb_cycle [int unsigned];

  // falls of rst_n in reset_access, by the state of the access
  int unsigned cut_in_flight = 0;
  int unsigned cut_at_ready = 0;
  int unsigned cut_after_end = 0;

  // random APB traffic
  bit apb_random_on = 0;
  longint unsigned apb_random_accesses = 0;
  longint unsigned apb_range_writes = 0;

  function automatic bit chance(int unsigned percent);
    return percent >= 100 || $urandom_range(99, 0) < percent;
  endfunction

  function automatic int unsigned line_of(int unsigned slice, int unsigned set, int unsigned tag);
    int unsigned fold = (tag & 7) ^ ((tag >> 3) & 7) ^ ((tag >> 6) & 7) ^ ((tag >> 9) & 7);
    return (tag << 9) | ((set & 63) << 3) | ((slice ^ fold) & 7);
  endfunction

  function automatic int unsigned slice_of(int unsigned line);
    return (line ^ (line >> 9) ^ (line >> 12) ^ (line >> 15) ^ (line >> 18)) & 7;
  endfunction

  function automatic int unsigned set_of(int unsigned line);
    return (line >> 3) & 63;
  endfunction

  function automatic void shuffle(ref int unsigned items[$]);
    for (int i = items.size() - 1; i > 0; i--) begin
      int unsigned other = $urandom_range(i, 0);
      int unsigned item = items[i];
      items[i] = items[other];
      items[other] = item;
    end
  endfunction

  function automatic bit in_window(int unsigned line);
    foreach (window_base[i])
      if (((line - window_base[i]) & (LINE_COUNT - 1)) < window_count[i])
        return 1;
    return 0;
  endfunction

  function automatic bit in_records(int unsigned line);
    return ((line - records_base) & (LINE_COUNT - 1)) < records_count;
  endfunction

  function automatic bit [511:0] random_line(int unsigned limit, bit odd);
    bit [511:0] data;
    for (int i = 0; i < 32; i++) begin
      int unsigned value = $urandom_range(limit, 0);
      if (odd)
        value = value | 1;
      data[16*i +: 16] = value;
    end
    return data;
  endfunction

  function automatic bit [511:0] random_line_between(int unsigned lowest, int unsigned highest);
    bit [511:0] data;
    for (int i = 0; i < 32; i++)
      data[16*i +: 16] = $urandom_range(highest, lowest);
    return data;
  endfunction

  function automatic void preload(int unsigned line, bit [511:0] data);
    u_dram.write_line(line, data);
    model.load_line(line, data);
  endfunction

  function automatic int check_dram(int unsigned line, string what);
    return model.check_line(line, u_dram.read_line(line), what);
  endfunction

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(apb_phase_ns);
        forever #(apb_period_ns / 2.0) apb_clk = ~apb_clk;
      end
    join_none
  end

  always @(posedge clk)
    cycle++;

  always @(posedge clk)
    hot_ready <= !hot_hold && chance(hot_ready_percent);

  always @(posedge clk)
    if (cycle == watchdog_cycles) begin
      bench_fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      finish_run();
    end

  // Port monitor
  always @(negedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < 4; lane++)
        if (sample_valid[lane] && sample_ready[lane]) begin
          model.sample(sample_page[lane]);
          samples_accepted++;
        end
      if (fill_req_valid === 1'b1 && fill_req_ready) begin
        fill_requests++;
        fill_seen[fill_req_addr] = fill_seen.exists(fill_req_addr) ? fill_seen[fill_req_addr] + 1 : 1;
        if (order_watch && !watch_fill_cycle.exists(fill_req_addr))
          watch_fill_cycle[fill_req_addr] = cycle;
      end
      if (fill_resp_valid && fill_resp_ready === 1'b1)
        fill_responses++;
      if (fill_resp_ready === 1'b1)
        resp_ready_cycles++;
      if (wb_valid === 1'b1 && wb_ready)
        writeback_seen(wb_addr, wb_data);
      if (hot_valid === 1'b1 && hot_ready) begin
        model.hot_report(hot_data);
        hot_reports++;
        if (!hot_count_max.exists(hot_data[25:0]) || hot_count_max[hot_data[25:0]] < hot_data[41:26])
          hot_count_max[hot_data[25:0]] = hot_data[41:26];
      end
    end
    if (sample_valid != 0 || fill_req_valid !== 1'b0 || fill_resp_valid || wb_valid !== 1'b0 ||
        (watch_hot && hot_valid !== 1'b0) || u_dram.outstanding() != 0)
      last_activity = cycle;
  end

  function automatic void writeback_seen(int unsigned line, bit [511:0] data);
    bit [511:0] older = u_dram.read_line(line);
    int unsigned stamp = halving_running ? (32'h8000_0000 | halving_started) : halving_started;
    if (!halving_running && written_stamp.exists(line) && written_stamp[line] == stamp) begin
      for (int i = 0; i < 32; i++)
        if (data[16*i +: 16] < older[16*i +: 16]) begin
          bench_fail($sformatf("write-back of line 0x%06h counter %0d: %0d replaces the newer %0d (write-backs of a line out of order)",
                               line, i, data[16*i +: 16], older[16*i +: 16]));
          break;
        end
    end
    written_stamp[line] = stamp;
    void'(model.check_writeback(line, data));

    // A victim that counted nothing since its fill or last write-back is never
    // written, so a victim equal to DRAM is an error unless a counter in it
    // is saturated and may have taken the samples.
    if (!in_window(line)) begin
      bit saturated = 0;
      for (int i = 0; i < 32; i++)
        if (data[16*i +: 16] == 16'hFFFF)
          saturated = 1;
      if (data == older && !saturated)
        bench_fail($sformatf("victim write-back of line 0x%06h equals its DRAM copy: a clean line was written back", line));
      clean_victims_checked++;
    end
    if (victim_log_on)
      victim_log[slice_of(line)][set_of(line)].push_back(line);
    if (grant_log_on)
      grant_log.push_back(slice_of(line));
    if (order_watch && !watch_wb_cycle.exists(line))
      watch_wb_cycle[line] = cycle;
    if (records_only && in_records(line)) begin
      void'(model.check_record(line, data));
      record_count[line] = record_count.exists(line) ? record_count[line] + 1 : 1;
    end
    wb_seen[line] = wb_seen.exists(line) ? wb_seen[line] + 1 : 1;
    writebacks++;
  endfunction

  // Registers
  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error, aborted;
    u_apb.access(0, address, 0, data, error, aborted);
    if (aborted)
      bench_fail($sformatf("APB read of 0x%03h cut off", address));
    else if (error)
      bench_fail($sformatf("APB read of 0x%03h ended with apb_pslverr", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    bit error, aborted;
    logic [31:0] unused;
    u_apb.access(1, address, data, unused, error, aborted);
    if (aborted)
      bench_fail($sformatf("APB write of 0x%03h cut off", address));
    else if (error)
      bench_fail($sformatf("APB write of 0x%03h ended with apb_pslverr", address));
    case (address & 12'hFFC)
      THRESHOLD: begin
        threshold_copy = data & 32'hFFFF;
        model.threshold = data & 32'hFFFF;
      end
      SWEEP_BASE: base_copy = data & 32'h1F_FFFF;
      SWEEP_COUNT: count_copy = data & 32'h3F_FFFF;
      default: ;
    endcase
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      bench_fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  function automatic void check_status(logic [31:0] value);
    if ((value[15:8] & ~tag_errors_allowed) != 0)
      bench_fail($sformatf("STATUS.TAG_ERROR is 0x%02h: a tag word was read with bad parity", value[15:8]));
    if ((value & 32'hFFFF_00FE) != 0)
      bench_fail($sformatf("STATUS reads 0x%08h: bits outside BUSY and TAG_ERROR are set", value));
  endfunction

  task automatic check_registers(input string what);
    logic [31:0] value;
    reg_expect(ID, ID_VALUE, what);
    reg_expect(THRESHOLD, threshold_copy, what);
    reg_expect(SWEEP_BASE, base_copy, what);
    reg_expect(SWEEP_COUNT, count_copy, what);
    reg_expect(EPOCH, model.epoch, what);
    reg_read(STATUS, value);
    check_status(value);
  endtask

  task automatic check_reset_values(input string what);
    reg_expect(ID, ID_VALUE, what);
    reg_expect(CONTROL, 0, what);
    reg_expect(STATUS, 0, what);
    reg_expect(THRESHOLD, 32'hFFFF, what);
    reg_expect(SWEEP_BASE, 0, what);
    reg_expect(SWEEP_COUNT, 0, what);
    reg_expect(EPOCH, 0, what);
    for (int bin = 0; bin < 16; bin++)
      reg_expect(HIST + 4 * bin, 0, what);
  endtask

  task automatic check_unlisted(input logic [11:0] address);
    logic [31:0] value;
    bit error, aborted;
    u_apb.access(0, address, 0, value, error, aborted);
    if (!aborted && (!error || value !== 0))
      bench_fail($sformatf("APB read of unlisted 0x%03h: apb_pslverr %b, data 0x%08h (expected error and 0)", address, error, value));
    u_apb.access(1, address, 32'hFFFF_FFFF, value, error, aborted);
    if (!aborted && !error)
      bench_fail($sformatf("APB write of unlisted 0x%03h ended without apb_pslverr", address));
  endtask

  // Resets
  function automatic void core_reset_released();
    model.core_reset();
    threshold_copy = 32'hFFFF;
    base_copy = 0;
    count_copy = 0;
    halving_running = 0;
    records_only = 0;
    sweep_running = 0;
    window_base.delete();
    window_count.delete();
    foreach (model.touched[line])
      model.load_line(line, u_dram.read_line(line));
  endfunction

  // rst_n alone; a sample is offered on every lane in the first cycle after it
  task automatic core_reset_pulse(int unsigned cycles);
    #(period_ns * ($urandom_range(90, 10) / 100.0));
    rst_n = 0;
    repeat (cycles) @(posedge clk);
    #(period_ns * ($urandom_range(90, 10) / 100.0));
    rst_n = 1;
    core_reset_released();
    for (int lane = 0; lane < 4; lane++)
      u_samples.push(lane, line_of(lane, 63, 'hFFF) * 32 + $urandom_range(31, 0), lane[0]);
  endtask

  task automatic apb_reset_pulse(int unsigned cycles);
    #(apb_period_ns * ($urandom_range(90, 10) / 100.0));
    apb_rst_n = 0;
    repeat (cycles) @(posedge apb_clk);
    #(apb_period_ns * ($urandom_range(90, 10) / 100.0));
    apb_rst_n = 1;
  endtask

  task automatic start_run();
    model = new;
    repeat (5) @(posedge apb_clk);
    #(apb_period_ns * 0.37);
    apb_rst_n = 1;
    // an access in the first APB cycle after its reset, pending until the clk domain is out of reset too
    fork
      reg_expect(ID, ID_VALUE, "first access after apb_rst_n");
    join_none
    repeat (5) @(posedge clk);
    #(period_ns * 0.61);
    rst_n = 1;
    core_reset_released();
    for (int lane = 0; lane < 4; lane++)
      u_samples.push(lane, line_of(lane, 63, 'hFFF) * 32 + lane, lane[0]);
    wait_cycles(20);
  endtask

  task automatic wait_cycles(int unsigned count);
    repeat (count) @(posedge clk);
  endtask

  // Idle: no traffic, nothing outstanding, and a quiet north edge for a while
  task automatic quiesce(bit include_hot = 1, longint unsigned limit = 60000);
    longint unsigned start = cycle;
    u_samples.mode = TRAFFIC_OFF;
    watch_hot = include_hot;
    while (!u_samples.idle() && cycle - start < limit)
      @(posedge clk);
    while ((cycle - last_activity < 200 || u_dram.outstanding() != 0) && cycle - start < limit)
      @(posedge clk);
    if (cycle - start >= limit)
      bench_fail($sformatf("engine not idle after %0d cycles: %0d samples queued, %0d fills outstanding, wb_valid %b, fill_resp_ready %b",
                           limit, u_samples.queued(), u_dram.outstanding(), wb_valid, fill_resp_ready));
    watch_hot = 1;
    model.settle();
    window_base.delete();
    window_count.delete();
  endtask

  task automatic dram_plain();
    u_dram.fill_depth = 96;
    u_dram.latency_min = 150;
    u_dram.latency_max = 150;
    u_dram.fill_ready_percent = 100;
    u_dram.response_percent = 100;
    u_dram.wb_depth = 16;
    u_dram.wb_retire_percent = 100;
    u_dram.wb_ready_percent = 100;
    u_dram.fill_hold = 0;
    u_dram.response_hold = 0;
    u_dram.wb_hold = 0;
  endtask

  // Sweeps
  task automatic sweep_begin(int unsigned base, int unsigned count, bit keep, bit records);
    reg_write(SWEEP_BASE, base);
    reg_write(SWEEP_COUNT, count);
    if (!keep) begin
      halving_started++;
      halving_running = 1;
    end
    record_count.delete();
    records_only = records;
    records_base = base;
    records_count = count;
    sweep_lines = count;
    window_base.push_back(base & (LINE_COUNT - 1));
    window_count.push_back(count);
    model.sweep_start(base, count, keep);
    reg_write(CONTROL, keep ? 3 : 1);
    sweep_running = 1;
  endtask

  task automatic check_histogram();
    logic [31:0] value;
    longint unsigned total = 0;
    string seen = "";
    string expected = "";
    bit bad = 0;
    for (int bin = 0; bin < 16; bin++) begin
      reg_read(HIST + 4 * bin, value);
      total += value;
      seen = {seen, $sformatf(" %0d", value)};
      expected = {expected, (model.hist_low[bin] == model.hist_high[bin]) ? $sformatf(" %0d", model.hist_low[bin])
                                                                          : $sformatf(" %0d..%0d", model.hist_low[bin], model.hist_high[bin])};
      if (value < model.hist_low[bin] || value > model.hist_high[bin])
        bad = 1;
    end
    if (bad)
      bench_fail($sformatf("histogram of the sweep of %0d lines from 0x%06h reads%s, expected%s",
                           sweep_lines, records_base, seen, expected));
    if (total != longint'(sweep_lines) * 32)
      bench_fail($sformatf("histogram holds %0d counters, the sweep wrote %0d", total, sweep_lines * 32));
  endtask

  task automatic sweep_wait(bit read_histogram = 1, longint unsigned limit = 150000);
    logic [31:0] status;
    longint unsigned start = cycle;
    do begin
      // back-to-back polls would keep the random accesses off the bus
      if (apb_random_on)
        repeat (8) @(posedge apb_clk);
      reg_read(STATUS, status);
      check_status(status);
      if (cycle - start > limit) begin
        bench_fail($sformatf("sweep of %0d lines from 0x%06h still busy after %0d cycles", sweep_lines, records_base, limit));
        break;
      end
    end while (status[0]);
    sweep_running = 0;
    model.sweep_end();
    halving_running = 0;
    if (records_only) begin
      // records may still wait at wb_* after BUSY falls
      start = cycle;
      while ((cycle - last_activity < 50) && cycle - start < 20000)
        @(posedge clk);
      for (int unsigned i = 0; i < records_count; i++) begin
        int unsigned line = (records_base + i) & (LINE_COUNT - 1);
        if (!record_count.exists(line) || record_count[line] != 1) begin
          bench_fail($sformatf("sweep wrote line 0x%06h %0d times, expected once",
                               line, record_count.exists(line) ? record_count[line] : 0));
          break;
        end
      end
    end
    records_only = 0;
    if (read_histogram)
      check_histogram();
    reg_expect(EPOCH, model.epoch, "EPOCH after a sweep");
  endtask

  task automatic sweep(int unsigned base, int unsigned count, bit keep, bit records, bit read_histogram = 1);
    sweep_begin(base, count, keep, records);
    sweep_wait(read_histogram);
  endtask

  // End of every run: drain, snapshot every touched line, compare DRAM
  task automatic final_check();
    int unsigned bases[$];
    int unsigned counts[$];
    int bad = 0;
    longint unsigned start = cycle;
    apb_random_on = 0;
    u_samples.mode = TRAFFIC_OFF;
    hot_hold = 0;
    hot_ready_percent = 100;
    dram_plain();
    quiesce();

    // Sweeps of lines that miss wait for DRAM, four at a time, so the final
    // snapshot runs against a fast DRAM. Sixteen reads of the histogram cost
    // more than a short sweep, so only the first range reads it.
    u_dram.latency_min = 4;
    u_dram.latency_max = 4;
    model.touched_ranges(bases, counts);
    foreach (bases[i])
      sweep(bases[i], counts[i], 1, 1, i == 0);
    quiesce();
    foreach (model.touched[line])
      bad += check_dram(line, "DRAM at the end of the run");
    model.reports_complete(1 << 30);
    check_registers("registers at the end of the run");
    $display("end of run: %0d samples, %0d fills, %0d write-backs (%0d known victims), %0d hot reports checked, %0d lines in %0d final sweeps (%0d cycles), %0d counters known only to a range",
             samples_accepted, fill_requests, writebacks, clean_victims_checked, model.reports_checked, model.touched.num(),
             bases.size(), cycle - start, model.ranged_counters());
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (bench_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Random APB accesses from the apb_clk side, mixed with the test's own
  task automatic apb_random();
    logic [31:0] value;
    while (apb_random_on) begin
      repeat ($urandom_range(30, 0)) @(posedge apb_clk);
      if (!apb_random_on)
        break;
      // the running sweep took its range at the start
      if (sweep_running && $urandom_range(3, 0) == 0) begin
        reg_write($urandom_range(1, 0) ? SWEEP_BASE : SWEEP_COUNT, $urandom());
        apb_range_writes++;
      end else begin
        case ($urandom_range(9, 0))
          0: reg_expect(ID, ID_VALUE, "random read of ID");
          1: begin
            reg_read(STATUS, value);
            check_status(value);
          end
          2: begin
            reg_read(THRESHOLD, value);
            if (value !== threshold_copy)
              bench_fail($sformatf("random read of THRESHOLD: 0x%08h, expected 0x%08h", value, threshold_copy));
          end
          3: begin
            reg_read(SWEEP_BASE, value);
            if (value !== base_copy)
              bench_fail($sformatf("random read of SWEEP_BASE: 0x%08h, expected 0x%08h", value, base_copy));
          end
          4: begin
            reg_read(SWEEP_COUNT, value);
            if (value !== count_copy)
              bench_fail($sformatf("random read of SWEEP_COUNT: 0x%08h, expected 0x%08h", value, count_copy));
          end
          5: begin
            reg_read(EPOCH, value);
            if (value != model.epoch && !(model.sweep_active && value == model.epoch + 1))
              bench_fail($sformatf("random read of EPOCH: %0d, expected %0d", value, model.epoch));
          end
          6: reg_read(HIST + 4 * $urandom_range(15, 0), value);
          7: check_unlisted(12'h01C + 4 * $urandom_range(8, 0));
          8: reg_write(STATUS, 32'h0000_FF00);
          default: check_unlisted(12'h080 + 4 * $urandom_range(991, 0));
        endcase
      end
      apb_random_accesses++;
    end
  endtask

  // Tests
  // Register map, an empty sweep, mixed traffic and a quiet halving sweep
  task automatic test_basic();
    logic [11:0] unlisted [7] = '{12'h01C, 12'h020, 12'h03C, 12'h080, 12'h0C0, 12'h400, 12'hFFC};
    int unsigned pool_lines[$];

    check_reset_values("reset values");

    // field widths
    reg_write(THRESHOLD, 32'hFFFF_FFFF);
    reg_expect(THRESHOLD, 32'h0000_FFFF, "THRESHOLD keeps bits 15:0");
    reg_write(SWEEP_BASE, 32'hFFFF_FFFF);
    reg_expect(SWEEP_BASE, 32'h001F_FFFF, "SWEEP_BASE keeps bits 20:0");
    reg_write(SWEEP_COUNT, 32'hFFFF_FFFF);
    reg_expect(SWEEP_COUNT, 32'h003F_FFFF, "SWEEP_COUNT keeps bits 21:0");
    reg_write(THRESHOLD, 32'h0000_1234);

    // byte address bits are ignored
    reg_write(SWEEP_BASE | 12'h3, 32'h0001_2345);
    reg_expect(SWEEP_BASE | 12'h1, 32'h0001_2345, "SWEEP_BASE at a byte offset");
    reg_expect(THRESHOLD | 12'h2, 32'h0000_1234, "THRESHOLD at a byte offset");

    // read-only and write-only registers
    reg_write(ID, 0);
    reg_write(EPOCH, 32'h55);
    reg_write(HIST + 8, 32'h77);
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_write(CONTROL, 32'h2);
    reg_expect(CONTROL, 0, "CONTROL reads 0");
    reg_expect(HIST + 8, 0, "HIST2 after a write");
    check_registers("after writes to read-only registers");

    foreach (unlisted[i])
      check_unlisted(unlisted[i]);
    check_registers("after accesses to unlisted addresses");

    // a sweep of no lines ends at once
    sweep('h100, 0, 0, 1);

    // mixed traffic over lines that overflow their sets
    for (int tag = 0; tag < 6; tag++)
      for (int set = 0; set < 2; set++)
        for (int low = 0; low < 8; low++)
          pool_lines.push_back((tag << 9) | (set << 3) | low);
    u_samples.pool = pool_lines;
    u_samples.index_mask = 7;
    u_samples.valid_percent = 60;
    u_samples.mode = TRAFFIC_POOL;
    u_dram.latency_min = 20;
    u_dram.latency_max = 200;
    u_dram.fill_ready_percent = 70;
    u_dram.wb_ready_percent = 70;
    u_dram.response_percent = 80;
    hot_ready_percent = 70;
    wait_cycles(3000);
    quiesce();

    // halving sweep of the tag-0 lines with nothing else moving: every figure exact
    reg_write(THRESHOLD, 3);
    sweep(0, 16, 0, 1);
  endtask

  // R1 and R13: a request held across an install into its way
  task automatic test_tag_word();
    int unsigned lines [4];
    int unsigned written [4];

    // R1: four lines fill ways 0 to 3 of one set in order, so 0/1 and 2/3 share tag words
    for (int way = 0; way < 4; way++) begin
      lines[way] = line_of(3, 17, 'h101 * (way + 1));
      preload(lines[way], random_line(30000, 0));
    end
    for (int way = 0; way < 4; way++) begin
      u_samples.push(0, lines[way] * 32);
      quiesce();
    end

    // sweeps leave all four clean
    for (int way = 0; way < 4; way++)
      sweep(lines[way], 1, way[0], 1, way == 0);
    quiesce();
    foreach (lines[way])
      written[way] = wb_seen.exists(lines[way]) ? wb_seen[lines[way]] : 0;

    // alternate increments to the two lines of each tag word
    for (int i = 0; i < 64; i++) begin
      u_samples.push(0, lines[i % 2] * 32 + (i / 2) % 32, i[2]);
      u_samples.push(1, lines[2 + i % 2] * 32 + (i / 2) % 32, i[3]);
    end
    quiesce();

    // eight new lines of the set evict all four
    for (int i = 0; i < 8; i++)
      u_samples.push(i % 4, line_of(3, 17, 'h800 + i) * 32 + i);
    quiesce();
    foreach (lines[way]) begin
      if (!wb_seen.exists(lines[way]) || wb_seen[lines[way]] == written[way])
        bench_fail($sformatf("R1: dirty line 0x%06h (way %0d) left the cache without a write-back", lines[way], way));
      void'(check_dram(lines[way], "R1: DRAM after eviction of lines sharing a tag word"));
    end

    // R13: a miss installs into a full set while every resident line
    // takes increments, so whichever way is chosen has requests held on it
    for (int round = 0; round < 6; round++) begin
      int unsigned set = 30 + round;
      int unsigned residents [4];
      for (int way = 0; way < 4; way++) begin
        residents[way] = line_of(5, set, 'h010 + way);
        u_samples.push(way, residents[way] * 32 + way);
      end
      quiesce();
      u_samples.push(0, line_of(5, set, 'h020) * 32 + 1);
      wait_cycles(110 + 5 * round);
      for (int i = 0; i < 40; i++)
        for (int lane = 0; lane < 4; lane++)
          u_samples.push(lane, residents[(lane + i) % 4] * 32 + (i % 32), i[0]);
      quiesce();
    end

    tag_upset();
  endtask

  // A tag word read with bad parity. The SRAM model, given
  // +fakeram7_64x28_upset=SET, leaves one bit set in word SET of every tag
  // SRAM after the tag clear, so in every slice one way of each pair holds a
  // bad word, whose tag is 0 or has one bit set. The slice must raise its own
  // bit of STATUS.TAG_ERROR at the first lookup of the set.
  task automatic tag_upset();
    // two bits set or more, so never the tag of an upset way
    int unsigned tags [6] = '{'h5A0, 'h5A1, 'h5A2, 'h5A3, 'h5A4, 'h5A5};
    int unsigned set;
    int unsigned valid_reading = 0, word_reading = 0;

    if (!$value$plusargs("fakeram7_64x28_upset=%d", set)) begin
      bench_fail("tag_word: no +fakeram7_64x28_upset=SET, so no tag word was upset");
      return;
    end
    quiesce();
    tag_errors_allowed = 8'hFF;
    reg_expect(STATUS, 0, "tag_word: STATUS before the first lookup of the upset set");

    // one slice at a time: the first lookup sets that slice's bit alone,
    // which a write of 1 clears and a write of 0 or of other bits leaves
    for (int slice = 0; slice < slice_count; slice++) begin
      logic [31:0] own = 32'h100 << slice;
      u_samples.push(slice % 4, line_of(slice, set, tags[0]) * 32 + slice);
      quiesce();
      reg_expect(STATUS, own, $sformatf("tag_word: STATUS after the first lookup of the upset set in slice %0d", slice));
      reg_write(STATUS, 32'hFF00 & ~own);
      reg_expect(STATUS, own, "tag_word: STATUS after a write of 1 to the other TAG_ERROR bits");
      reg_write(STATUS, 0);
      reg_expect(STATUS, own, "tag_word: STATUS after a write of 0");
      reg_write(STATUS, own);
      reg_expect(STATUS, 0, "tag_word: STATUS after a write of 1 to the set bit");
    end

    // Five more lines in every slice, on one lane each. The specification
    // says that a bad word "is counted as valid with the tag that it holds",
    // which can mean a valid line in the upset way or the word taken as it
    // reads, valid bit and all. In the first case the upset ways take the
    // third and fourth lines without a write-back and the sixth line evicts
    // the second. In the second case a way whose valid bit reads 0 stays
    // free, the set fills in way order and the sixth line evicts the third.
    // Either way the first line leaves first and no upset way is written.
    victim_log_on = 1;
    for (int i = 1; i < 6; i++)
      for (int slice = 0; slice < slice_count; slice++)
        u_samples.push(slice % 4, line_of(slice, set, tags[i]) * 32 + (8 * i + slice) % 32, i[1]);
    drain();
    victim_log_on = 0;
    for (int slice = 0; slice < slice_count; slice++) begin
      int unsigned written[$] = victim_log[slice][set];
      int unsigned first = line_of(slice, set, tags[0]);
      if (written.size() == 2 && written[0] == first && written[1] == line_of(slice, set, tags[1]))
        valid_reading++;
      else if (written.size() == 2 && written[0] == first && written[1] == line_of(slice, set, tags[2]))
        word_reading++;
      else
        bench_fail($sformatf("tag_word: set %0d of slice %0d wrote back%s, expected 0x%06h and then 0x%06h or 0x%06h",
                             set, slice, line_list(written), first, line_of(slice, set, tags[1]), line_of(slice, set, tags[2])));
      victim_log[slice][set].delete();
    end
    $display("tag_word: the upset ways held a valid line in %0d slices and were taken as read in %0d",
             valid_reading, word_reading);
    quiesce();
    reg_expect(STATUS, 32'hFF00, "tag_word: STATUS after misses in the upset set of every slice");
    reg_write(STATUS, 32'hFF00);
    reg_expect(STATUS, 0, "tag_word: STATUS after a write of 1 to every TAG_ERROR bit");
  endtask

  // Sweeps: snapshot, halving, held hot_ready, ignored START, wrap, R2, R11, R15
  task automatic test_sweep();
    int unsigned region = 'h40000;
    logic [31:0] value;

    hot_ready_percent = 50;
    for (int i = 0; i < 16; i++)
      preload(region + i, random_line(40000, 0));

    // a snapshot shows the exact counts in DRAM, histogram and reports
    reg_write(THRESHOLD, 20000);
    sweep(region, 16, 1, 1);

    // halving with hot_ready held for a while
    reg_write(THRESHOLD, 9000);
    hot_hold = 1;
    sweep_begin(region, 16, 0, 1);
    wait_cycles(1500);
    hot_hold = 0;
    sweep_wait();

    // a second START while the sweep runs is ignored, and so are new base and
    // count until the next start; held reports keep the sweep busy
    reg_write(THRESHOLD, 0);
    hot_hold = 1;
    sweep_begin(region, 16, 1, 1);
    wait_cycles(300);
    reg_read(STATUS, value);
    if (!value[0])
      bench_fail("STATUS.BUSY low while held hot reports stop the sweep");
    reg_write(CONTROL, 1);
    reg_write(SWEEP_BASE, region + 100);
    reg_write(SWEEP_COUNT, 3);
    hot_hold = 0;
    sweep_wait();
    hot_ready_percent = 100;

    // a range that wraps past the last line
    for (int i = 0; i < 4; i++)
      preload((LINE_COUNT - 2 + i) % LINE_COUNT, random_line(3000, 0));
    reg_write(THRESHOLD, 1000);
    sweep(LINE_COUNT - 2, 4, 1, 1);
    sweep(LINE_COUNT - 2, 4, 0, 1);

    sweep_hit_then_evict();
    saturated_sweep_miss();
    increments_during_sweep_hits();
  endtask

  // R2: the record of a swept line, then increments and its eviction, while reports drain slowly
  task automatic sweep_hit_then_evict();
    int unsigned target = line_of(6, 40, 'h123);
    int unsigned written;
    longint unsigned start;

    for (int i = 0; i < 16; i++)
      preload(target - 8 + i, random_line_between(500, 4000));
    for (int i = 0; i < 8; i++)
      u_samples.push(i % 4, target * 32 + i);
    quiesce();
    written = wb_seen.exists(target) ? wb_seen[target] : 0;
    reg_write(THRESHOLD, 200);
    hot_ready_percent = 10;
    sweep_begin(target - 8, 16, 0, 0);

    start = cycle;
    while ((!wb_seen.exists(target) || wb_seen[target] == written) && cycle - start < 30000)
      @(posedge clk);
    if (cycle - start >= 30000)
      bench_fail("R2: the sweep never wrote the cached line");
    model.halving_seen(target);
    for (int i = 0; i < 40; i++)
      u_samples.push(i % 4, target * 32 + i % 32);
    while (!u_samples.idle())
      @(posedge clk);
    wait_cycles(30);
    for (int i = 0; i < 6; i++)
      u_samples.push(i % 4, line_of(6, 40, 'h200 + i) * 32 + i);
    sweep_wait();
    hot_ready_percent = 100;
    quiesce();
    if (wb_seen[target] < written + 2)
      bench_fail("R2: the line was not written back after its eviction");
    void'(check_dram(target, "R2: DRAM after a sweep record and a later victim of one line"));
  endtask

  // R11: a saturated counter swept on a miss while increments merge
  task automatic saturated_sweep_miss();
    int unsigned line = line_of(2, 50, 'h2AB);
    int unsigned asked;
    bit [511:0] data = random_line(1000, 0);
    longint unsigned start;

    data[16*5 +: 16] = 65535;
    data[16*6 +: 16] = 65534;
    data[16*7 +: 16] = 65535;
    preload(line, data);
    reg_write(THRESHOLD, 32'h7FFF);
    asked = fill_seen.exists(line) ? fill_seen[line] : 0;
    sweep_begin(line, 1, 0, 1);

    // once the sweep has asked for the line, later samples land after the halving
    start = cycle;
    while ((!fill_seen.exists(line) || fill_seen[line] == asked) && cycle - start < 20000)
      @(posedge clk);
    model.halving_seen(line);
    for (int i = 0; i < 30; i++)
      u_samples.push(i % 3, line * 32 + 5 + i % 3, i[1]);
    sweep_wait();
    quiesce();
    if (!hot_count_max.exists(line * 32 + 5) || hot_count_max[line * 32 + 5] < 32768)
      bench_fail("R11: no increment merged into the swept saturated counter; the case was not reached");
  endtask

  // R15: every counter of cached dirty lines takes one sample around
  // their sweep hits. The counts are odd, so both orders give (count + 1) / 2.
  task automatic increments_during_sweep_hits();
    int unsigned base = 'h50000;

    for (int i = 0; i < 16; i++) begin
      preload(base + i, random_line(20000, 1));
      u_samples.push(i % 4, (base + i) * 32);
      u_samples.push(i % 4, (base + i) * 32);
    end
    quiesce();
    reg_write(THRESHOLD, 5000);
    fork
      sweep_begin(base, 16, 0, 1);
      begin
        wait_cycles(150);
        for (int i = 0; i < 16 * 32; i++) begin
          u_samples.push(i % 4, (base + i / 32) * 32 + i % 32, i[3]);
          if (i % 4 == 3)
            wait_cycles(4);
        end
      end
    join
    sweep_wait();
    quiesce();
    for (int i = 0; i < 16; i++)
      for (int counter = 0; counter < 32; counter++)
        if (!model.exact((base + i) * 32 + counter)) begin
          bench_fail($sformatf("R15: the model lost exactness on line 0x%06h", base + i));
          return;
        end
  endtask

  // R3: hot_ready held low through a sweep under full traffic
  task automatic test_hot_hold();
    int unsigned region = 'h60000;
    longint unsigned mark, baseline, held;
    logic [31:0] value;

    for (int i = 0; i < 48; i++)
      preload(region + i, random_line_between(1000, 60000));
    for (int line = 0; line < 128; line++) begin
      u_samples.pool.push_back(line);
      u_samples.push(line % 4, line * 32 + line % 32);
    end
    quiesce();

    // six lines per set in sets 32 and 33 miss on every visit and evict each other
    for (int tag = 1; tag <= 6; tag++)
      for (int set = 32; set < 34; set++)
        for (int low = 0; low < 8; low++)
          u_samples.miss_lines.push_back((tag << 9) | (set << 3) | low);
    u_samples.miss_percent = 10;
    u_samples.mode = TRAFFIC_WORKLOAD;
    wait_cycles(500);
    mark = samples_accepted;
    wait_cycles(1000);
    baseline = samples_accepted - mark;

    reg_write(THRESHOLD, 500);
    hot_hold = 1;
    sweep_begin(region, 48, 0, 1);
    wait_cycles(300);
    mark = samples_accepted;
    wait_cycles(1000);
    held = samples_accepted - mark;
    reg_read(STATUS, value);
    if (!value[0])
      bench_fail("R3: the sweep ended while hot_ready was held; the case was not reached");
    $display("R3: %0d samples in 1000 cycles before the sweep, %0d with hot_ready held", baseline, held);
    if (held * 10 < baseline * 9)
      bench_fail($sformatf("R3: counting fell from %0d to %0d samples per 1000 cycles while hot_ready was held",
                           baseline, held));
    u_samples.mode = TRAFFIC_OFF;
    hot_hold = 0;
    sweep_wait();
  endtask

  // R10 and R4: one page at full rate
  task automatic test_one_page();
    int unsigned line = line_of(2, 9, 'h033);
    int unsigned page = line * 32 + 7;
    bit [511:0] data = random_line(1000, 0);
    longint unsigned mark, count, start;
    int unsigned other_line;

    data[16*7 +: 16] = 55000;
    preload(line, data);

    // R10: three lanes name the same page every cycle
    u_samples.one_page = page;
    u_samples.lane_enable = 4'b0111;
    u_samples.write_percent = 50;
    u_samples.mode = TRAFFIC_ONE_PAGE;
    wait_cycles(400);
    mark = samples_accepted;
    wait_cycles(2000);
    count = samples_accepted - mark;
    $display("R10: one page from three lanes: %0d samples in 2000 cycles", count);
    if (count < 5800)
      bench_fail($sformatf("R10: one page from three lanes is counted at %0d per 1000 cycles, not 3000", count / 2));

    u_samples.lane_enable = 4'hF;
    wait_cycles(100);
    mark = samples_accepted;
    wait_cycles(1000);
    $display("one page from four lanes: %0d samples in 1000 cycles", samples_accepted - mark);

    // R4: fills install into the page's way (way 0: first in every empty set) while it runs
    u_samples.lane_enable = 4'b0111;
    u_dram.response_wait_max = 0;
    for (int set = 10; set < 34; set++)
      u_samples.push(3, line_of(2, set, 'h044) * 32 + set % 32);
    for (int tag = 0; tag < 6; tag++)
      u_samples.push(3, line_of(2, 9, 'h050 + tag) * 32 + tag);
    start = cycle;
    while (u_samples.queue_page[3].size() != 0 && cycle - start < 40000)
      @(posedge clk);
    wait_cycles(400);
    u_samples.mode = TRAFFIC_OFF;
    quiesce();
    $display("R4: longest wait of a fill response: %0d cycles", u_dram.response_wait_max);
    if (u_dram.response_wait_max > 300)
      bench_fail($sformatf("R4: a fill response waited %0d cycles while one page ran at full rate", u_dram.response_wait_max));
    if (model.value_of(page) != 65535 || !model.exact(page))
      bench_fail("one_page: the page did not reach saturation; the case was not reached");

    // R10 in every other slice, whose request queue must merge the page's
    // requests into its tail as well
    u_samples.lane_enable = 4'b0111;
    for (int slice = 0; slice < 8; slice++) begin
      if (slice == 2)
        continue;
      other_line = line_of(slice, 9, 'h033);
      preload(other_line, random_line(1000, 0));
      u_samples.one_page = other_line * 32 + 7;
      u_samples.mode = TRAFFIC_ONE_PAGE;
      wait_cycles(400);
      mark = samples_accepted;
      wait_cycles(600);
      count = samples_accepted - mark;
      u_samples.mode = TRAFFIC_OFF;
      quiesce();
      $display("R10: one page of slice %0d from three lanes: %0d samples in 600 cycles", slice, count);
      if (count < 1740)
        bench_fail($sformatf("R10: one page of slice %0d is counted at %0d per 1000 cycles, not 3000",
                             slice, count * 10 / 6));
    end
  endtask

  // R14 and R17: finite DRAM queues, write-backs accepted while fill responses wait
  task automatic test_dram_stall();
    int unsigned pool_lines[$];

    for (int tag = 0; tag < 8; tag++)
      for (int set = 0; set < 4; set++)
        for (int low = 0; low < 8; low++)
          pool_lines.push_back('h8000 + ((tag << 9) | (set << 3) | low));
    u_samples.pool = pool_lines;
    u_samples.mode = TRAFFIC_POOL;
    u_dram.fill_depth = 32;
    u_dram.wb_depth = 2;
    u_dram.wb_retire_percent = 20;
    u_dram.latency_min = 20;
    u_dram.latency_max = 80;
    u_dram.response_percent = 70;

    // a full write queue backs victims up into the slices until installs
    // stop and fill_resp_ready falls; then write-backs drain past the waiting response
    for (int round = 0; round < 4; round++) begin
      wait_cycles(400);
      u_dram.wb_hold = 1;
      wait_cycles(600);
      u_dram.wb_hold = 0;
    end
    wait_cycles(300);
    u_dram.response_hold = 1;
    wait_cycles(500);
    u_dram.response_hold = 0;
    wait_cycles(600);
    quiesce();
    $display("R14: %0d write-backs accepted while a fill response waited, longest wait %0d cycles",
             u_dram.stalled_response_writebacks, u_dram.response_wait_max);
    if (u_dram.stalled_response_writebacks == 0)
      bench_fail("R14: no write-back was accepted while a fill response waited; the case was not reached");
  endtask

  // R7, R16 and R26: rst_n alone in mid-traffic, with accesses pending across it
  task automatic test_reset_core();
    int unsigned region = 'h78000;
    int unsigned pool_lines[$];
    int unsigned outstanding;
    logic [31:0] value;

    for (int i = 0; i < 32; i++)
      preload(region + i, random_line_between(100, 9000));
    for (int i = 0; i < 256; i++)
      pool_lines.push_back('h70000 + i);
    u_dram.latency_min = 250;
    u_dram.latency_max = 400;
    u_samples.pool = pool_lines;
    u_samples.mode = TRAFFIC_POOL;
    hot_ready_percent = 30;
    reg_write(THRESHOLD, 32'h1234);
    sweep_begin(region, 32, 0, 0);

    // R7: many fills outstanding when rst_n falls
    while (u_dram.outstanding() < 32 && cycle < 20000)
      @(posedge clk);
    outstanding = u_dram.outstanding();
    u_samples.mode = TRAFFIC_OFF;
    fork
      core_reset_pulse(300);
      begin
        while (rst_n)
          @(posedge clk);
        wait_cycles(20);
        reg_read(THRESHOLD, value);
        if (value !== 32'hFFFF)
          bench_fail($sformatf("R16: a read pending across rst_n returned THRESHOLD 0x%08h, not its reset value", value));
        if (rst_n !== 1'b1)
          bench_fail("R16: an APB access ended while rst_n was still held");
      end
    join
    $display("R7: %0d fills outstanding at the reset", outstanding);
    if (outstanding < 20)
      bench_fail("R7: fewer than 20 fills outstanding at the reset; the case was not reached");
    check_reset_values("R16: registers after rst_n alone");

    u_samples.mode = TRAFFIC_POOL;
    wait_cycles(1500);
    u_samples.mode = TRAFFIC_OFF;
    fork
      core_reset_pulse(150);
      begin
        while (rst_n)
          @(posedge clk);
        wait_cycles(10);
        reg_write(SWEEP_BASE, 32'h4321);
      end
    join
    reg_expect(SWEEP_BASE, 32'h4321, "R16: a write pending across rst_n acts after it");
    reg_expect(THRESHOLD, 32'hFFFF, "R16: THRESHOLD after the second rst_n");
    u_samples.mode = TRAFFIC_POOL;
    wait_cycles(1000);

    scan_reset();
    four_cycle_reset();
  endtask

  // Edges of clk from the release of rst_n to the first edge after which
  // lane 0 is ready
  task automatic reset_release_edges(output int unsigned edges);
    fork
      core_reset_pulse(20);
      begin
        @(negedge rst_n);
        @(posedge rst_n);
        edges = 0;
        do begin
          @(posedge clk);
          edges++;
          @(negedge clk);
        end while (!sample_ready[0]);
      end
    join
  endtask

  // scan_mode hands rst_n to the logic without its synchroniser, so a
  // release reaches the engine two clk edges sooner than in functional use.
  task automatic scan_reset();
    int unsigned functional_edges, scan_edges;

    u_samples.mode = TRAFFIC_OFF;
    quiesce();
    reset_release_edges(functional_edges);
    @(negedge clk);
    scan_mode = 1;
    reset_release_edges(scan_edges);
    wait_cycles(10);
    @(negedge clk);
    scan_mode = 0;
    $display("scan_mode: lane 0 ready %0d edges after the release of rst_n, %0d with scan_mode high",
             functional_edges, scan_edges);
    if (functional_edges != scan_edges + 2)
      bench_fail($sformatf("scan_mode: the release of rst_n reached lane 0 after %0d edges, not %0d",
                           scan_edges, functional_edges - 2));
  endtask

  // R35: rst_n held for exactly four clk cycles, the least that the
  // interface allows, while samples, fills, write-backs, a sweep and hot
  // reports are all in flight. It falls and rises at the same point of a
  // cycle, before the falling edge at which the bench samples the ports.
  task automatic four_cycle_reset();
    int unsigned pool_lines[$];
    real phase = $urandom_range(40, 10) / 100.0;
    int unsigned outstanding;

    // six lines for each of two sets in every slice, so that misses go on
    for (int tag = 'h3A0; tag < 'h3A6; tag++)
      for (int i = 0; i < 16; i++)
        pool_lines.push_back((tag << 9) + i);
    u_samples.pool = pool_lines;
    u_samples.valid_percent = 100;
    u_samples.mode = TRAFFIC_POOL;
    u_dram.latency_min = 40;
    u_dram.latency_max = 200;
    u_dram.wb_ready_percent = 60;
    u_dram.response_percent = 80;
    hot_ready_percent = 50;
    reg_write(THRESHOLD, 32'h0040);
    wait_cycles(1000);
    sweep_begin('h3A0 << 9, 16, 0, 0);
    wait_cycles(200);

    @(posedge clk);
    #(period_ns * phase);
    outstanding = u_dram.outstanding();
    rst_n = 0;
    repeat (4) @(posedge clk);
    #(period_ns * phase);
    rst_n = 1;
    core_reset_released();
    @(negedge clk);
    if (sample_valid !== 4'hF)
      bench_fail($sformatf("R35: lanes %b offer no sample in the first cycle after the release", sample_valid));
    $display("R35: rst_n low for four cycles with %0d fills outstanding", outstanding);
    if (outstanding == 0)
      bench_fail("R35: no fill was outstanding at the reset; the case was not reached");

    wait_cycles(1500);
    check_reset_values("R35: registers after a four-cycle rst_n");
    sweep('h3A1 << 9, 16, 1, 0, 0);
    wait_cycles(500);
  endtask

  // R16: apb_rst_n alone leaves registers, sweep and traffic alone
  task automatic test_reset_apb();
    int unsigned region = 'h7C000;
    int unsigned pool_lines[$];
    logic [31:0] value;
    bit error, aborted;
    longint unsigned mark, start;

    for (int i = 0; i < 32; i++)
      preload(region + i, random_line_between(1000, 30000));
    for (int i = 0; i < 256; i++)
      pool_lines.push_back('h20000 + i);
    u_samples.pool = pool_lines;
    u_samples.valid_percent = 90;
    u_samples.mode = TRAFFIC_POOL;
    reg_write(THRESHOLD, 32'h2345);
    reg_write(SWEEP_COUNT, 32'h77);
    wait_cycles(300);
    mark = samples_accepted;
    start = cycle;

    // idle bus
    apb_reset_pulse(5);
    reg_expect(THRESHOLD, 32'h2345, "first access after apb_rst_n");

    // in the access phase of a write, and in the setup phase of another
    for (int phase = 0; phase < 2; phase++) begin
      fork
        u_apb.access(1, THRESHOLD, 32'h3456 + phase, value, error, aborted);
        begin
          do @(posedge apb_clk); while (!(apb_psel && (apb_penable || phase == 1)));
          apb_reset_pulse(4);
        end
      join
      reg_read(THRESHOLD, value);
      if (value != threshold_copy && value != 32'h3456 + phase)
        bench_fail($sformatf("R16: THRESHOLD is 0x%08h after apb_rst_n cut a write of 0x%08h over 0x%08h",
                             value, 32'h3456 + phase, threshold_copy));
      threshold_copy = value;
      model.threshold = value;
      check_registers("R16: registers after apb_rst_n cut a write");
    end

    // during a read
    fork
      begin
        u_apb.access(0, EPOCH, 0, value, error, aborted);
      end
      begin
        do @(posedge apb_clk); while (!(apb_psel && apb_penable));
        apb_reset_pulse(3);
      end
    join
    reg_expect(THRESHOLD, threshold_copy, "first access after apb_rst_n cut a read");

    // while a sweep runs: held reports keep it busy
    hot_hold = 1;
    sweep_begin(region, 32, 0, 1);
    apb_reset_pulse(6);
    reg_read(STATUS, value);
    if (!value[0])
      bench_fail("R16: STATUS.BUSY low after apb_rst_n during a sweep");
    fork
      u_apb.access(1, CONTROL, 32'h1, value, error, aborted);
      begin
        do @(posedge apb_clk); while (!(apb_psel && apb_penable));
        apb_reset_pulse(2);
      end
    join
    check_registers("R16: registers after apb_rst_n during a sweep");
    hot_hold = 0;
    sweep_wait();

    $display("R16: %0d samples accepted over %0d cycles with apb_rst_n pulses", samples_accepted - mark, cycle - start);
    if ((samples_accepted - mark) * 2 < (cycle - start))
      bench_fail("R16: samples slowed down around apb_rst_n");
  endtask

  // Edges of apb_clk from the setup phase of a read of THRESHOLD to the edge
  // that raises apb_pready
  task automatic access_length(output int unsigned edges);
    logic [31:0] value;
    fork
      reg_read(THRESHOLD, value);
      begin
        @(posedge apb_psel);
        edges = 0;
        do begin
          @(posedge apb_clk);
          edges++;
          @(negedge apb_clk);
        end while (apb_pready !== 1'b1);
      end
    join
  endtask

  // rst_n falls `delay` ns after the setup edge of an access to THRESHOLD,
  // at the next clk edge plus 12% to 88% of a cycle, and is held for `hold`
  // cycles. An access in flight must end after the reset and act on the
  // registers after their reset. One whose apb_pready is already high ends
  // at the next apb_clk edge with its result from before.
  task automatic reset_in_access(bit write, real delay, int unsigned hold, logic [31:0] previous);
    logic [31:0] written = 32'hA201;
    logic [31:0] value, expected;
    bit error, aborted, pready_at_fall, ended_before;
    realtime setup_time, fall_time, release_time, end_time;
    string kind = "read";
    string what;
    string note = "";
    int unsigned waited = 0;

    reg_write(THRESHOLD, previous);
    fork
      begin
        u_apb.access(write, THRESHOLD, written, value, error, aborted);
        end_time = $realtime;
      end
      begin
        @(posedge apb_psel);
        setup_time = $realtime;
        #(delay);
        @(posedge clk);
        // apb_clk edges lie on multiples of 5 ps, and 2 ps more keep the fall off them
        #(period_ns * ($urandom_range(88, 12) / 100.0) + 0.002);
        pready_at_fall = apb_pready === 1'b1;
        ended_before = !apb_psel;
        fall_time = $realtime;
        rst_n = 0;
        #(period_ns * hold);
        rst_n = 1;
        release_time = $realtime;
        core_reset_released();
      end
    join
    while (sample_ready !== 4'hF && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 500)
      bench_fail("reset_access: the lanes are not ready 500 cycles after rst_n");

    if (write)
      kind = "write";
    what = $sformatf("%s of THRESHOLD, rst_n low for %0d cycles from %0.2f ns after the setup edge (apb_pready %0d)",
                     kind, hold, fall_time - setup_time, pready_at_fall);
    if (ended_before) begin
      cut_after_end++;
      return;
    end
    if (aborted || error) begin
      bench_fail($sformatf("reset_access: %s ended cut off or with apb_pslverr", what));
      return;
    end

    if (pready_at_fall) begin
      cut_at_ready++;
      if (end_time - fall_time > apb_period_ns)
        bench_fail($sformatf("reset_access: %s ended %0.2f ns after the fall, not at the next apb_clk edge",
                             what, end_time - fall_time));
      expected = write ? 32'hFFFF : previous;
    end else begin
      cut_in_flight++;
      if (end_time < release_time)
        bench_fail($sformatf("reset_access: %s ended at %0.2f ns, inside the reset (%0.2f to %0.2f ns)",
                             what, end_time, fall_time, release_time));
      expected = write ? written : 32'hFFFF;
    end

    if (write) begin
      reg_read(THRESHOLD, value);
      if (expected == written && value === 32'hFFFF)
        note = " (the write was lost)";
      if (value !== expected)
        bench_fail($sformatf("reset_access: %s: THRESHOLD reads 0x%08h after the reset, expected 0x%08h%s",
                             what, value, expected, note));
      threshold_copy = expected;
      model.threshold = expected;
    end else if (value !== expected) begin
      if (value === previous)
        note = " (the value from before the reset)";
      bench_fail($sformatf("reset_access: %s returned 0x%08h, expected 0x%08h%s", what, value, expected, note));
    end
  endtask

  // rst_n alone at every point of a write and of a read of THRESHOLD, from
  // the setup phase to the cycle in which apb_pready is high, in four places
  // of each apb_clk cycle
  task automatic test_reset_access();
    int unsigned length;
    int unsigned trial = 0;

    access_length(length);
    $display("reset_access: apb_pready rises %0d apb_clk edges after the setup edge", length);
    for (int write = 1; write >= 0; write--) begin
      string kind = "read";
      if (write)
        kind = "write";
      cut_in_flight = 0;
      cut_at_ready = 0;
      cut_after_end = 0;
      for (int edge_index = 0; edge_index <= length; edge_index++)
        for (int quarter = 0; quarter < 4; quarter++) begin
          int unsigned hold = (trial % 6 == 0) ? 4 : $urandom_range(40, 4);
          reset_in_access(write, apb_period_ns * (edge_index + quarter / 4.0), hold, 32'h0300 + trial);
          trial++;
        end
      $display("reset_access: %s in flight at the fall %0d times, with apb_pready high %0d times, ended before it %0d times",
               kind, cut_in_flight, cut_at_ready, cut_after_end);
      if (cut_at_ready == 0 || cut_in_flight < 4 * (length - 1))
        bench_fail($sformatf("reset_access: the %s was not cut at every point; the case was not reached", kind));
    end
  endtask

  // Random traffic and backpressure on every port, with random APB accesses
  task automatic randomize_ports();
    u_dram.fill_depth = $urandom_range(64, 4);
    u_dram.latency_min = $urandom_range(150, 2);
    u_dram.latency_max = u_dram.latency_min + $urandom_range(300, 0);
    u_dram.fill_ready_percent = $urandom_range(100, 30);
    u_dram.response_percent = $urandom_range(100, 30);
    u_dram.wb_depth = $urandom_range(16, 1);
    u_dram.wb_retire_percent = $urandom_range(100, 10);
    u_dram.wb_ready_percent = $urandom_range(100, 30);
    u_samples.valid_percent = $urandom_range(100, 20);
    u_samples.write_percent = $urandom_range(100, 0);
    u_samples.index_mask = $urandom_range(1, 0) ? 31 : 3;
    hot_ready_percent = $urandom_range(100, 10);
    $display("ports: fill depth %0d, latency %0d..%0d, fill_req_ready %0d%%, response %0d%%, wb depth %0d, retire %0d%%, wb_ready %0d%%, samples %0d%%, hot_ready %0d%%",
             u_dram.fill_depth, u_dram.latency_min, u_dram.latency_max, u_dram.fill_ready_percent,
             u_dram.response_percent, u_dram.wb_depth, u_dram.wb_retire_percent, u_dram.wb_ready_percent,
             u_samples.valid_percent, hot_ready_percent);
  endtask

  task automatic test_random();
    int unsigned evicting[$];
    int unsigned streaming[$];

    // tags 0 and 'h200 differ only in line bit 18, the others set the high bits
    int unsigned tags [6] = '{'h000, 'h001, 'h200, 'h5A5, 'hA5A, 'hFFF};

    foreach (tags[t])
      for (int set = 0; set < 4; set++)
        for (int low = 0; low < 8; low++)
          evicting.push_back((tags[t] << 9) | (set << 3) | low);
    // sets 32 to 39: no victim of the evicting lines can come from these
    for (int i = 0; i < 64; i++)
      streaming.push_back('h30100 + i);
    apb_random_on = 1;
    fork
      apb_random();
    join_none

    // traffic on lines that overflow their sets, with a snapshot sweep under it
    randomize_ports();
    u_samples.pool = evicting;
    u_samples.mode = TRAFFIC_POOL;
    wait_cycles(800);
    reg_write(THRESHOLD, $urandom_range(40, 0));
    sweep(0, 16, 1, 0);
    wait_cycles(500);

    // halving sweep of lines that no sample touches meanwhile: exact figures
    quiesce();
    randomize_ports();
    reg_write(THRESHOLD, $urandom_range(20, 1));
    u_samples.pool = streaming;
    u_samples.mode = TRAFFIC_POOL;
    sweep(0, 32, 0, 1);

    // everything at once, with a halving sweep over lines in use
    randomize_ports();
    u_samples.pool = {evicting, streaming};
    wait_cycles(400);
    sweep_begin(0, 32, 0, 0);
    wait_cycles(300);
    sweep_wait();
    wait_cycles(300);
    apb_random_on = 0;
    $display("random APB accesses: %0d, %0d of them writes of the sweep range during a sweep",
             apb_random_accesses, apb_range_writes);
  endtask

  // Every set and way of every slice
  localparam int unsigned EVERY_WAY_SLICE = 5;
  localparam int unsigned NO_LINE = 32'hFFFF_FFFF;

  function automatic void lru_touch(int unsigned slice, int unsigned set, int unsigned way);
    lru_pair[slice][set] = (way < 2);
    lru_way[slice][set][way / 2] = !way[0];
  endfunction

  function automatic int unsigned lru_victim(int unsigned slice, int unsigned set);
    for (int way = 0; way < 4; way++)
      if (!way_valid[slice][set][way])
        return way;
    return 2 * lru_pair[slice][set] + lru_way[slice][set][lru_pair[slice][set]];
  endfunction

  function automatic int way_of(int unsigned line);
    int unsigned slice = slice_of(line);
    int unsigned set = set_of(line);
    for (int way = 0; way < 4; way++)
      if (way_valid[slice][set][way] && way_line[slice][set][way] == line)
        return way;
    return -1;
  endfunction

  // the line that the next miss in the set evicts, or NO_LINE
  function automatic int unsigned victim_of(int unsigned slice, int unsigned set);
    int unsigned way = lru_victim(slice, set);
    return way_valid[slice][set][way] ? way_line[slice][set][way] : NO_LINE;
  endfunction

  function automatic void clear_ways();
    for (int slice = 0; slice < slice_count; slice++)
      for (int set = 0; set < set_count; set++) begin
        for (int way = 0; way < 4; way++) begin
          way_valid[slice][set][way] = 0;
          way_dirty[slice][set][way] = 0;
        end
        victim_log[slice][set].delete();
        victim_expected[slice][set].delete();
      end
  endfunction

  // Hits and misses of one set go on one lane in order (set % 4 unless a lane
  // is given), and a batch holds all its hits of a set before its misses: a
  // slice serves requests in order, but a miss changes the set only when its
  // fill installs.
  function automatic void way_hit(int unsigned line, int unsigned index, int lane = -1);
    int unsigned slice = slice_of(line);
    int unsigned set = set_of(line);
    int way = way_of(line);
    if (way < 0) begin
      bench_fail($sformatf("line 0x%06h is not cached in the set model", line));
      return;
    end
    way_dirty[slice][set][way] = 1;
    lru_touch(slice, set, way);
    u_samples.push((lane < 0) ? set % 4 : lane, line * 32 + index, index[0]);
  endfunction

  function automatic void way_miss(int unsigned line, int unsigned index, int lane = -1);
    int unsigned slice = slice_of(line);
    int unsigned set = set_of(line);
    int unsigned way = lru_victim(slice, set);
    if (way_valid[slice][set][way]) begin
      evicted_lines.push_back(way_line[slice][set][way]);
      if (way_dirty[slice][set][way])
        victim_expected[slice][set].push_back(way_line[slice][set][way]);
    end
    way_line[slice][set][way] = line;
    way_valid[slice][set][way] = 1;
    way_dirty[slice][set][way] = 1;
    lru_touch(slice, set, way);
    u_samples.push((lane < 0) ? set % 4 : lane, line * 32 + index, index[1]);
  endfunction

  // a line that is cached already, dirty and the most recent of its set
  function automatic void way_resident(int unsigned line);
    int unsigned slice = slice_of(line);
    int unsigned set = set_of(line);
    int unsigned way = lru_victim(slice, set);
    way_line[slice][set][way] = line;
    way_valid[slice][set][way] = 1;
    way_dirty[slice][set][way] = 1;
    lru_touch(slice, set, way);
  endfunction

  function automatic string line_list(int unsigned lines[$]);
    string text = "";
    foreach (lines[i])
      text = {text, $sformatf(" 0x%06h", lines[i])};
    return (lines.size() == 0) ? " none" : text;
  endfunction

  // every victim since the last check, in order, is the one the pseudo-LRU model predicts
  function automatic void check_victims(string step);
    int bad = 0;
    for (int slice = 0; slice < slice_count; slice++)
      for (int set = 0; set < set_count; set++) begin
        bit same = victim_log[slice][set].size() == victim_expected[slice][set].size();
        for (int i = 0; same && i < victim_log[slice][set].size(); i++)
          if (victim_log[slice][set][i] != victim_expected[slice][set][i])
            same = 0;
        if (!same) begin
          bad++;
          if (bad <= 4)
            bench_fail($sformatf("%s: set %0d of slice %0d wrote back%s, expected%s", step, set, slice,
                                 line_list(victim_log[slice][set]), line_list(victim_expected[slice][set])));
        end
        victims_checked += victim_expected[slice][set].size();
        victim_log[slice][set].delete();
        victim_expected[slice][set].delete();
      end
  endfunction

  task automatic drain(int unsigned quiet = 80);
    longint unsigned start = cycle;
    while ((!u_samples.idle() || u_dram.outstanding() != 0 || cycle - last_activity < quiet) && cycle - start < 40000)
      @(posedge clk);
    if (cycle - start >= 40000)
      bench_fail($sformatf("engine not idle after 40000 cycles, %0d samples queued, %0d fills outstanding",
                           u_samples.queued(), u_dram.outstanding()));
  endtask

  // write-backs are taken again, but at most one in every 8 to 16 cycles
  task automatic release_writebacks();
    u_dram.wb_gap_min = 8;
    u_dram.wb_gap_max = 16;
    u_dram.wb_hold = 0;
    drain();
    u_dram.wb_gap_min = 0;
    u_dram.wb_gap_max = 0;
  endtask

  // Every line evicted since the last call must be exact in DRAM. Lines
  // that are still cached are left out of the final snapshot, which would
  // hide a lost write-back, and sweeping them would take too long.
  task automatic check_evicted(string step);
    int bad = 0;
    int unsigned checked = 0;
    quiesce();
    foreach (evicted_lines[i])
      if (way_of(evicted_lines[i]) < 0) begin
        bad += check_dram(evicted_lines[i], $sformatf("every_way %s: DRAM of an evicted line", step));
        checked++;
      end
    $display("every_way %s: %0d victims in order so far, %0d evicted lines exact in DRAM, %0d bad",
             step, victims_checked, checked, bad);
    foreach (evicted_lines[i])
      model.touched.delete(evicted_lines[i]);
    evicted_lines.delete();
    for (int slice = 0; slice < slice_count; slice++)
      for (int set = 0; set < set_count; set++)
        for (int way = 0; way < 4; way++)
          if (way_valid[slice][set][way])
            model.touched.delete(way_line[slice][set][way]);
  endtask

  task automatic test_every_way();
    // tags of A and B, and of C and D, differ only in bit 9 (line bit 18)
    int unsigned tag_a = 'h480, tag_b = 'h680, tag_c = 'h97C, tag_d = 'hB7C, tag_e = 'hE6B;
    int unsigned touch [4][3] = '{'{0, 2, 0}, '{3, 1, 0}, '{0, 1, 3}, '{2, 0, 0}};
    int unsigned touches [4] = '{2, 2, 3, 2};
    int unsigned next_tag [8][64];

    clear_ways();
    for (int lane = 0; lane < 4; lane++)
      way_resident(line_of(lane, 63, 'hFFF));
    victim_log_on = 1;
    u_dram.latency_min = 10;
    u_dram.latency_max = 30;

    // installs only: A0 to A3 fill ways 0 to 3, B0 to B3 evict each of them dirty
    for (int i = 0; i < 8; i++)
      for (int set = 0; set < set_count; set++)
        for (int slice = 0; slice < slice_count; slice++)
          way_miss(line_of(slice, set, ((i < 4) ? tag_a : tag_b) + i % 4), (set + i) % 32);
    drain();
    check_victims("every_way installs");

    // pseudo-LRU: a way touched and then one of the other pair leaves its partner as victim
    // The C line that lands in way (set / 4) % 4 takes tag_c, so that one
    // sweep of that tag's 512 lines cleans exactly one way of every set.
    for (int slice = 0; slice < slice_count; slice++)
      for (int set = 0; set < set_count; set++)
        next_tag[slice][set] = 1;
    for (int step = 0; step < 4; step++) begin
      for (int set = 0; set < set_count; set++)
        for (int slice = 0; slice < slice_count; slice++) begin
          int unsigned tag = tag_c;
          for (int i = 0; i < touches[step]; i++)
            way_hit(way_line[slice][set][touch[step][i]], (set + 3 * i) % 32);
          if (lru_victim(slice, set) != (set / 4) % 4) begin
            tag = tag_c + next_tag[slice][set];
            next_tag[slice][set]++;
          end
          way_miss(line_of(slice, set, tag), (set + step) % 32);
        end
      drain();
      check_victims($sformatf("every_way pseudo-LRU step %0d", step));
    end

    // A snapshot sweep leaves one way of every set clean. In sets with bit 1
    // clear it then takes one hit, and four D lines evict all four ways: every
    // way is written back but the clean ones.
    quiesce();
    victim_log_on = 0;
    u_dram.latency_min = 4;
    u_dram.latency_max = 4;
    sweep(tag_c << 9, 512, 1, 1, 0);
    quiesce();
    victim_log_on = 1;
    u_dram.latency_min = 10;
    u_dram.latency_max = 30;
    for (int set = 0; set < set_count; set++)
      for (int slice = 0; slice < slice_count; slice++) begin
        int clean = way_of(line_of(slice, set, tag_c));
        if (clean != (set / 4) % 4) begin
          bench_fail($sformatf("every_way: set %0d of slice %0d holds its swept line in way %0d", set, slice, clean));
          continue;
        end
        way_dirty[slice][set][clean] = 0;
        if ((set & 2) == 0)
          way_hit(line_of(slice, set, tag_c), set % 32);
        for (int i = 0; i < 4; i++)
          way_miss(line_of(slice, set, tag_d + i), (set + 5 * i) % 32);
      end
    drain();
    check_victims("every_way after a snapshot");
    check_evicted("sets and ways");

    writeback_buffer_match();
    column_grant_order();
    check_evicted("write-back order");
    victim_log_on = 0;

    saturate_at_install(EVERY_WAY_SLICE, tag_e);
    fill_merge_entries(EVERY_WAY_SLICE, tag_e);
  endtask

  // A miss that finds its own line in the slice's write-back buffer waits
  // for the record, and one whose line differs from a held line only in line
  // bit 18 (bit 15 of the slice's local line) does not. With wb_ready low,
  // nine records fill the path of slice 0 to wb_*: seven in the top and two
  // in the buffer. The slice's output register holds a record only in the
  // cycle in which the top takes it. Every sample goes on lane 0, so the
  // slice installs in the order they are sent.
  task automatic writeback_buffer_match();
    int unsigned tag_fresh = 'h3A6, tag_y = 'h1A5, tag_late = 'h6D3;
    int unsigned held[$], twins[$];
    int unsigned held_sets [2] = '{19, 29};
    int unsigned late_sets [9] = '{20, 21, 22, 23, 24, 25, 26, 19, 29};

    order_watch = 1;
    watch_fill_cycle.delete();
    watch_wb_cycle.delete();

    // nine misses evict dirty D lines (line bit 18 set), and the eighth and
    // ninth victims are sampled again while their records are in the buffer
    $display("every_way: lines held on the write-back path from cycle %0d", cycle);
    u_dram.wb_hold = 1;
    for (int set = 0; set < 9; set++) begin
      if (set >= 7)
        held.push_back(victim_of(0, set));
      way_miss(line_of(0, set, tag_fresh), set, 0);
    end
    wait_cycles(400);
    foreach (held[i])
      way_miss(held[i], i, 0);
    wait_cycles(200);
    release_writebacks();
    check_victims("every_way: victims under wb_ready low");
    foreach (held[i])
      if (!watch_fill_cycle.exists(held[i]))
        bench_fail($sformatf("every_way: line 0x%06h was not fetched again after its eviction; the case was not reached", held[i]));
      else if (!watch_wb_cycle.exists(held[i]) || watch_wb_cycle[held[i]] >= watch_fill_cycle[held[i]])
        bench_fail($sformatf("every_way: fill request for line 0x%06h at cycle %0d, before the write-back of its eviction (%s)",
                             held[i], watch_fill_cycle[held[i]],
                             watch_wb_cycle.exists(held[i]) ? $sformatf("cycle %0d", watch_wb_cycle[held[i]]) : "none"));

    // lines with line bit 18 clear are made dirty and the victims of their sets
    held.delete();
    foreach (held_sets[i]) begin
      held.push_back(line_of(0, held_sets[i], tag_y));
      twins.push_back(line_of(0, held_sets[i], tag_y | 'h200));
      way_miss(held[i], 2, 0);
    end
    drain();
    foreach (held_sets[i]) begin
      int way = way_of(held[i]);
      for (int other = 1; other < 4; other++)
        way_hit(way_line[0][held_sets[i]][way ^ other], 2 + other, 0);
    end
    drain();

    // With wb_ready low they are the last two of nine victims, and then
    // their twins with line bit 18 set miss. A twin's fill request waits only
    // for the seven records in the top, so it leaves before the record of the
    // line that it differs from.
    foreach (held[i])
      if (victim_of(0, held_sets[i]) != held[i])
        bench_fail($sformatf("every_way: the set model does not evict line 0x%06h", held[i]));
    u_dram.wb_hold = 1;
    foreach (late_sets[i])
      way_miss(line_of(0, late_sets[i], tag_late), late_sets[i], 0);
    wait_cycles(400);
    foreach (twins[i])
      way_miss(twins[i], 6 + i, 0);
    wait_cycles(200);
    release_writebacks();
    check_victims("every_way: victims under wb_ready low, second round");
    order_watch = 0;
    foreach (twins[i])
      if (!watch_fill_cycle.exists(twins[i]) || !watch_wb_cycle.exists(held[i]))
        bench_fail($sformatf("every_way: no fill request for line 0x%06h or no write-back of line 0x%06h; the case was not reached",
                             twins[i], held[i]));
      else if (watch_fill_cycle[twins[i]] >= watch_wb_cycle[held[i]])
        bench_fail($sformatf("every_way: fill request for line 0x%06h at cycle %0d waited for the write-back of line 0x%06h at cycle %0d, which differs in line bit 18",
                             twins[i], watch_fill_cycle[twins[i]], held[i], watch_wb_cycle[held[i]]));
  endtask

  // The merge above column c joins slices c and c + 4 round-robin. While
  // both slices evict dirty lines faster than DRAM takes write-backs, their
  // records must leave alternately. The first eight records and the last
  // eight are left out: they passed the merge while wb_ready was low, or
  // after one slice had run dry.
  task automatic column_grant_order();
    for (int column = 0; column < 4; column++) begin
      int unsigned repeats = 0;
      string order = "";
      $display("every_way: grant order of column %0d from cycle %0d", column, cycle);
      grant_log.delete();
      grant_log_on = 1;
      u_dram.wb_hold = 1;
      for (int i = 0; i < 16; i++)
        for (int row = 0; row < 2; row++)
          way_miss(line_of(column + 4 * row, 40 + i, 'hC30 + column), i);
      wait_cycles(300);
      release_writebacks();
      grant_log_on = 0;
      check_victims($sformatf("every_way: victims of column %0d", column));
      foreach (grant_log[i]) begin
        order = {order, $sformatf(" %0d", grant_log[i])};
        if (i > 8 && i + 8 < grant_log.size() && grant_log[i] == grant_log[i - 1])
          repeats++;
      end
      $display("every_way: slices of column %0d in write-back order:%s", column, order);
      if (grant_log.size() != 32)
        bench_fail($sformatf("every_way: column %0d wrote back %0d lines, expected 32", column, grant_log.size()));
      if (repeats != 0)
        bench_fail($sformatf("every_way: the merge of column %0d gave one slice two turns in a row %0d times while both had records:%s",
                             column, repeats, order));
    end
  endtask

  // Counters near 65,535 in DRAM take more samples than their headroom while
  // the fill is outstanding, so the install itself must saturate.
  task automatic saturate_at_install(int unsigned slice, int unsigned tag);
    int unsigned spare = line_of(slice ^ 1, 24, tag);

    // the spare line is cached first, so that it never waits for a fill
    u_samples.push(0, spare * 32);
    quiesce();
    $display("every_way: saturation at install from cycle %0d", cycle);
    u_dram.latency_min = 10;
    u_dram.latency_max = 10;
    u_dram.response_hold = 1;
    for (int set = 24; set < 32; set++) begin
      int unsigned line = line_of(slice ^ 2, set, tag);
      bit [511:0] data;
      for (int i = 0; i < 32; i++)
        data[16*i +: 16] = 65520 + (5 * i + set) % 16;
      preload(line, data);
      for (int i = 0; i < 32; i++)
        push_together(line * 32 + i, 1 + (3 * i + set) % 14, spare);
    end
    while (!u_samples.idle())
      @(posedge clk);
    wait_cycles(100);
    u_dram.response_hold = 0;
    quiesce();
  endtask

  // The four lanes offer a page in the same cycles, so that steer combines
  // them, and a lane with no sample of it left names another slice meanwhile.
  function automatic void push_together(int unsigned page, int unsigned count, int unsigned spare);
    for (int round = 0; round < (count + 3) / 4; round++)
      for (int lane = 0; lane < 4; lane++)
        u_samples.push(lane, (4 * round + lane < count) ? page : spare * 32 + lane, lane[1]);
  endfunction

  // Twelve missing lines of one slice take every merge entry while their
  // fills are held, with samples on every counter (15 each, one counter 200),
  // and two more wait for a free entry.
  task automatic fill_merge_entries(int unsigned slice, int unsigned tag);
    int unsigned spare = line_of(slice ^ 1, 24, tag);
    $display("every_way: merge entries from cycle %0d", cycle);
    u_dram.latency_min = 10;
    u_dram.latency_max = 10;
    u_dram.response_hold = 1;
    for (int entry = 0; entry < 14; entry++) begin
      int unsigned line = line_of(slice, 24 + entry, tag);
      for (int i = 0; i < 32; i++)
        push_together(line * 32 + i, (i == (7 * entry) % 32) ? 200 : 15, spare);
      if (entry == 11) begin
        while (!u_samples.idle())
          @(posedge clk);
        wait_cycles(100);
      end
    end
    wait_cycles(300);
    u_dram.response_hold = 0;
    quiesce();
    dram_plain();
  endtask

  // R5, R6: sustained throughput at a 10% miss rate
  task automatic test_workload();
    int unsigned warm_up = 1000;
    int unsigned window = 3000;
    int unsigned hot_in_set [8][64];
    int unsigned lines[$];
    longint unsigned samples_before, fills_before, ready_before;
    longint unsigned accepted, rate, miss_rate, ready_duty;

    // Lines 0 to 2047 hold four lines of every set of every slice. 512 of
    // them, drawn at random, are the hot lines. A set takes at most three,
    // because four would leave the set's new lines no way of their own.
    for (int line = 0; line < 4 * slice_count * set_count; line++)
      lines.push_back(line);
    shuffle(lines);
    for (int slice = 0; slice < slice_count; slice++)
      for (int set = 0; set < set_count; set++)
        hot_in_set[slice][set] = 0;
    u_samples.pool.delete();
    foreach (lines[i])
      if (u_samples.pool.size() < 512 && hot_in_set[slice_of(lines[i])][set_of(lines[i])] < 3) begin
        u_samples.pool.push_back(lines[i]);
        hot_in_set[slice_of(lines[i])][set_of(lines[i])]++;
      end

    // Each set takes its four lines in random order on one lane, so the hot
    // lines sit in every way and the cache starts full. Nothing is measured
    // yet, so the fills are fast.
    u_dram.latency_min = 20;
    u_dram.latency_max = 20;
    for (int set = 0; set < set_count; set++)
      for (int slice = 0; slice < slice_count; slice++) begin
        lines.delete();
        for (int tag = 0; tag < 4; tag++)
          lines.push_back(line_of(slice, set, tag));
        shuffle(lines);
        foreach (lines[i])
          u_samples.push(set % 4, lines[i] * 32 + $urandom_range(31, 0), $urandom_range(1, 0));
      end
    quiesce();

    // all lanes every cycle, half writes, 10% of samples to new lines
    if ($value$plusargs("window=%d", window))
      $display("workload: counting window of %0d cycles", window);
    u_dram.fill_depth = 128;
    u_dram.latency_min = 150;
    u_dram.latency_max = 150;
    u_samples.miss_percent = 10;
    u_samples.write_percent = 50;
    u_dram.outstanding_max = 0;
    u_samples.mode = TRAFFIC_WORKLOAD;
    wait_cycles(warm_up);
    samples_before = samples_accepted;
    fills_before = fill_requests;
    ready_before = resp_ready_cycles;
    wait_cycles(window);
    accepted = samples_accepted - samples_before;
    rate = accepted * 1000 / window;
    miss_rate = ((fill_requests - fills_before) * 1000 / accepted + 5) / 10;
    ready_duty = (resp_ready_cycles - ready_before) * 100 / window;
    $display("FIGURE sustained_increments_per_1000_cycles %0d", rate);
    $display("FIGURE miss_rate_percent %0d", miss_rate);
    $display("FIGURE fill_resp_ready_percent %0d", ready_duty);
    $display("FIGURE fills_per_1000_cycles %0d", (fill_requests - fills_before) * 1000 / window);
    $display("workload: %0d fills outstanding at most, of %0d that the DRAM model takes", u_dram.outstanding_max, u_dram.fill_depth);
    u_samples.mode = TRAFFIC_OFF;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    dram_plain();
    start_run();
    case (test_name)
      "basic": test_basic();
      "tag_word": test_tag_word();
      "sweep": test_sweep();
      "hot_hold": test_hot_hold();
      "one_page": test_one_page();
      "dram_stall": test_dram_stall();
      "reset_core": test_reset_core();
      "reset_apb": begin
        test_reset_apb();
        test_reset_access();
      end
      "random": test_random();
      "workload": test_workload();
      "every_way": test_every_way();
      default: bench_fail($sformatf("no test named %s", test_name));
    endcase
    final_check();
    finish_run();
  end

endmodule
