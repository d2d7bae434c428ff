`timescale 1ns/1ps
// Increment latency from the north-edge register to the data SRAM write.
// This bench looks inside the design on purpose, so it is not one of the
// sign-off bench's runs: it watches every data SRAM's write enable. For each
// slice it caches one line, lets the engine go idle, sends one sample of that
// line and counts the clock edges from the edge that takes the sample to the
// edge at which the SRAM writes the counter.
module latency_tb;

  localparam int LIMIT_DEFAULT = 8;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  always #0.5 clk = ~clk;
  always #5 apb_clk = ~apb_clk;

  // North edge
  logic        sample_valid;
  logic        sample_ready;
  logic [25:0] sample_page;
  logic        fill_req_valid;
  logic [20:0] fill_req_addr;
  logic        fill_resp_valid;
  logic        fill_resp_ready;
  logic        wb_valid;
  logic        hot_valid;
  logic [63:0] hot_data;
  logic [20:0] wb_addr;
  logic [511:0] wb_data;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [36:0] scan_out;
  logic [3:1]  other_ready;

  counter_engine dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .hot_valid       (hot_valid),
    .hot_ready       (1'b1),
    .hot_data        (hot_data),
    .sample0_valid   (sample_valid),
    .sample0_ready   (sample_ready),
    .sample0_page    (sample_page),
    .sample0_write   (1'b0),
    .sample1_valid   (1'b0),
    .sample1_ready   (other_ready[1]),
    .sample1_page    (26'd0),
    .sample1_write   (1'b0),
    .sample2_valid   (1'b0),
    .sample2_ready   (other_ready[2]),
    .sample2_page    (26'd0),
    .sample2_write   (1'b0),
    .sample3_valid   (1'b0),
    .sample3_ready   (other_ready[3]),
    .sample3_page    (26'd0),
    .sample3_write   (1'b0),
    .fill_req_valid  (fill_req_valid),
    .fill_req_ready  (1'b1),
    .fill_req_addr   (fill_req_addr),
    .fill_resp_valid (fill_resp_valid),
    .fill_resp_ready (fill_resp_ready),
    .fill_resp_data  (512'd0),
    .wb_valid        (wb_valid),
    .wb_ready        (1'b1),
    .wb_addr         (wb_addr),
    .wb_data         (wb_data),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'd0),
    .apb_pwdata      (32'd0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (37'd0),
    .scan_out        (scan_out)
  );

  // Data SRAM writes, one bit per slice
  logic [7:0] sram_write;

  `define SLICE_WRITE(k) \
    assign sram_write[k] = \
      (dut.u_slice_``k.u_counter_update.g_way[0].u_data.chip_enable && dut.u_slice_``k.u_counter_update.g_way[0].u_data.write_enable) || \
      (dut.u_slice_``k.u_counter_update.g_way[1].u_data.chip_enable && dut.u_slice_``k.u_counter_update.g_way[1].u_data.write_enable) || \
      (dut.u_slice_``k.u_counter_update.g_way[2].u_data.chip_enable && dut.u_slice_``k.u_counter_update.g_way[2].u_data.write_enable) || \
      (dut.u_slice_``k.u_counter_update.g_way[3].u_data.chip_enable && dut.u_slice_``k.u_counter_update.g_way[3].u_data.write_enable);

  `SLICE_WRITE(0)
  `SLICE_WRITE(1)
  `SLICE_WRITE(2)
  `SLICE_WRITE(3)
  `SLICE_WRITE(4)
  `SLICE_WRITE(5)
  `SLICE_WRITE(6)
  `SLICE_WRITE(7)

  // DRAM: every fill answered with zeros 20 cycles after its request
  int unsigned fills_pending = 0;
  int unsigned fill_wait = 0;

  always @(posedge clk) begin
    if (fill_req_valid)
      fills_pending <= fills_pending + 1;
    if (fill_resp_valid && fill_resp_ready) begin
      fills_pending <= fills_pending + (fill_req_valid ? 1 : 0) - 1;
      fill_wait <= 0;
    end else if (fills_pending != 0) begin
      fill_wait <= fill_wait + 1;
    end
  end

  assign fill_resp_valid = (fills_pending != 0) && (fill_wait >= 20);

  // Edge counter
  longint unsigned edge_count = 0;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // A line of the given slice: the hash of line[20:3] and the slice gives line[2:0]
  function automatic logic [20:0] line_of_slice(int slice, int seed);
    logic [20:0] line;
    line = 21'(seed * 2371 + 4096);
    line[2:0] = 3'(slice) ^ line[11:9] ^ line[14:12] ^ line[17:15] ^ line[20:18];
    return line;
  endfunction

  task automatic send(logic [25:0] page, output longint unsigned taken);
    sample_page <= page;
    sample_valid <= 1'b1;
    do @(posedge clk); while (!sample_ready);
    taken = edge_count;
    sample_valid <= 1'b0;
  endtask

  int limit;
  int worst;
  int failures;

  initial begin
    longint unsigned taken;
    longint unsigned written;
    logic [25:0] page;

    if (!$value$plusargs("limit=%d", limit))
      limit = LIMIT_DEFAULT;
    sample_valid = 1'b0;
    sample_page = '0;
    worst = 0;
    failures = 0;

    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    apb_rst_n <= 1'b1;
    repeat (200) @(posedge clk);

    for (int slice = 0; slice < 8; slice++) begin
      for (int trial = 0; trial < 3; trial++) begin
        page = {line_of_slice(slice, 8 * trial + slice), 5'(3 * trial + 1)};

        // Cache the line, then let the engine go idle
        send(page, taken);
        repeat (150) @(posedge clk);

        // One sample to the cached line
        send(page, taken);
        @(posedge clk iff sram_write[slice]);
        written = edge_count;
        $display("slice %0d page %h: taken at edge %0d, written at edge %0d, %0d edges",
                 slice, page, taken, written, written - taken);
        if (written - taken > limit) begin
          $error("slice %0d: increment reached its data SRAM after %0d edges, limit %0d",
                 slice, written - taken, limit);
          failures++;
        end
        if (int'(written - taken) > worst)
          worst = int'(written - taken);
        repeat (20) @(posedge clk);
      end
    end

    $display("FIGURE increment_latency_edges %0d", worst);
    if (failures == 0)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL");
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog: the latency bench did not finish");
    $display("LATENCY FAIL");
    $finish;
  end

endmodule
