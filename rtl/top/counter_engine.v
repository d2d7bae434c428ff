// Access-counter engine: eight counter-cache slices and the top logic that
// steers samples to them, merges their DRAM traffic onto the north port, runs
// the epoch sweep and holds the registers.
module counter_engine (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         apb_clk,
    input  wire         apb_rst_n,

    output wire         hot_valid,
    input  wire         hot_ready,
    output wire [63:0]  hot_data,

    input  wire         sample0_valid,
    output wire         sample0_ready,
    input  wire [25:0]  sample0_page,
    input  wire         sample0_write,
    input  wire         sample1_valid,
    output wire         sample1_ready,
    input  wire [25:0]  sample1_page,
    input  wire         sample1_write,
    input  wire         sample2_valid,
    output wire         sample2_ready,
    input  wire [25:0]  sample2_page,
    input  wire         sample2_write,
    input  wire         sample3_valid,
    output wire         sample3_ready,
    input  wire [25:0]  sample3_page,
    input  wire         sample3_write,

    output wire         fill_req_valid,
    input  wire         fill_req_ready,
    output wire [20:0]  fill_req_addr,

    input  wire         fill_resp_valid,
    output wire         fill_resp_ready,
    input  wire [511:0] fill_resp_data,

    output wire         wb_valid,
    input  wire         wb_ready,
    output wire [20:0]  wb_addr,
    output wire [511:0] wb_data,

    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,

    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [36:0]  scan_in,
    output wire [36:0]  scan_out
);

    // Resets
    wire reset_n;
    wire apb_reset_n;

    reset_sync u_reset_sync (
        .clk           (clk),
        .async_reset_n (rst_n),
        .scan_mode     (scan_mode),
        .reset_n       (reset_n)
    );

    reset_sync u_apb_reset_sync (
        .clk           (apb_clk),
        .async_reset_n (apb_rst_n),
        .scan_mode     (scan_mode),
        .reset_n       (apb_reset_n)
    );

    // The slices take their reset from one register each, placed above the
    // column, so the synchroniser drives only the top logic and eight loads.
    reg [7:0] slice_reset_n;

    always @(posedge clk) begin
        slice_reset_n <= {8{reset_n}};
    end

    // Slice ports, slice k in bits of k
    wire [7:0]    slice_req_valid;
    wire [143:0]  slice_req_line;
    wire [39:0]   slice_req_index;
    wire [23:0]   slice_req_reads;
    wire [23:0]   slice_req_writes;
    wire [7:0]    slice_req_sweep;
    wire [7:0]    slice_req_halve;
    wire [7:0]    slice_req_credit;
    wire [7:0]    slice_fill_req_valid;
    wire [143:0]  slice_fill_req_line;
    wire [7:0]    slice_fill_req_credit;
    wire [7:0]    slice_fill_valid;
    wire [511:0]  slice_fill_data;
    wire [7:0]    slice_fill_credit;
    wire [7:0]    slice_wb_valid;
    wire [143:0]  slice_wb_line;
    wire [4095:0] slice_wb_data;
    wire [7:0]    slice_wb_sweep;
    wire [7:0]    slice_wb_credit;
    wire [7:0]    slice_tag_error;

    // Sample lanes
    wire         slices_ready;
    wire [3:0]   lane_valid;
    wire [103:0] lane_page;
    wire [3:0]   lane_write;
    wire [3:0]   lane_pop;

    sample_in u_sample_in (
        .clk          (clk),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
        .slices_ready (slices_ready),
        .sample_valid ({sample3_valid, sample2_valid, sample1_valid, sample0_valid}),
        .sample_ready ({sample3_ready, sample2_ready, sample1_ready, sample0_ready}),
        .sample_page  ({sample3_page, sample2_page, sample1_page, sample0_page}),
        .sample_write ({sample3_write, sample2_write, sample1_write, sample0_write}),
        .head_valid   (lane_valid),
        .head_page    (lane_page),
        .head_write   (lane_write),
        .head_pop     (lane_pop)
    );

    // Steering
    wire        sweep_op_valid;
    wire [20:0] sweep_op_line;
    wire        sweep_op_halve;
    wire        sweep_op_grant;

    steer u_steer (
        .clk              (clk),
        .reset_n          (reset_n),
        .lane_valid       (lane_valid),
        .lane_page        (lane_page),
        .lane_write       (lane_write),
        .lane_pop         (lane_pop),
        .sweep_valid      (sweep_op_valid),
        .sweep_line       (sweep_op_line),
        .sweep_halve      (sweep_op_halve),
        .sweep_grant      (sweep_op_grant),
        .slice_req_credit (slice_req_credit),
        .slices_ready     (slices_ready),
        .slice_req_valid  (slice_req_valid),
        .slice_req_line   (slice_req_line),
        .slice_req_index  (slice_req_index),
        .slice_req_reads  (slice_req_reads),
        .slice_req_writes (slice_req_writes),
        .slice_req_sweep  (slice_req_sweep),
        .slice_req_halve  (slice_req_halve)
    );

    // Fill requests
    wire       request_accepted;
    wire       order_pop;
    wire [2:0] order_head;
    wire [7:0] wb_departure;

    fill_request_merge u_fill_request_merge (
        .clk                   (clk),
        .reset_n               (reset_n),
        .scan_en               (scan_en),
        .slice_fill_req_valid  (slice_fill_req_valid),
        .slice_fill_req_line   (slice_fill_req_line),
        .slice_fill_req_credit (slice_fill_req_credit),
        .slice_wb_valid        (slice_wb_valid),
        .wb_departure          (wb_departure),
        .fill_req_valid        (fill_req_valid),
        .fill_req_ready        (fill_req_ready),
        .fill_req_addr         (fill_req_addr),
        .request_accepted      (request_accepted),
        .order_pop             (order_pop),
        .order_head            (order_head)
    );

    // Fill responses
    fill_response u_fill_response (
        .clk               (clk),
        .reset_n           (reset_n),
        .scan_en           (scan_en),
        .fill_resp_valid   (fill_resp_valid),
        .fill_resp_ready   (fill_resp_ready),
        .fill_resp_data    (fill_resp_data),
        .request_accepted  (request_accepted),
        .order_head        (order_head),
        .order_pop         (order_pop),
        .slice_fill_valid  (slice_fill_valid),
        .slice_fill_data   (slice_fill_data),
        .slice_fill_credit (slice_fill_credit)
    );

    // Write-backs
    wire         record_valid;
    wire [20:0]  record_line;
    wire [511:0] record_data;

    writeback_merge u_writeback_merge (
        .clk             (clk),
        .reset_n         (reset_n),
        .scan_en         (scan_en),
        .slice_wb_valid  (slice_wb_valid),
        .slice_wb_line   (slice_wb_line),
        .slice_wb_data   (slice_wb_data),
        .slice_wb_sweep  (slice_wb_sweep),
        .slice_wb_credit (slice_wb_credit),
        .wb_valid        (wb_valid),
        .wb_ready        (wb_ready),
        .wb_addr         (wb_addr),
        .wb_data         (wb_data),
        .wb_departure    (wb_departure),
        .record_valid    (record_valid),
        .record_line     (record_line),
        .record_data     (record_data)
    );

    // Sweep
    wire         sweep_start;
    wire         sweep_keep;
    wire [15:0]  threshold;
    wire [20:0]  sweep_base;
    wire [21:0]  sweep_count;
    wire         busy;
    wire [21:0]  epoch;
    wire [511:0] histogram_bins;

    sweep u_sweep (
        .clk            (clk),
        .reset_n        (reset_n),
        .scan_en        (scan_en),
        .start          (sweep_start),
        .keep           (sweep_keep),
        .base           (sweep_base),
        .count          (sweep_count),
        .threshold      (threshold),
        .busy           (busy),
        .epoch          (epoch),
        .op_valid       (sweep_op_valid),
        .op_line        (sweep_op_line),
        .op_halve       (sweep_op_halve),
        .op_grant       (sweep_op_grant),
        .record_valid   (record_valid),
        .record_line    (record_line),
        .record_data    (record_data),
        .hot_valid      (hot_valid),
        .hot_ready      (hot_ready),
        .hot_data       (hot_data),
        .histogram_bins (histogram_bins)
    );

    // Registers and the APB slave
    wire        register_request;
    wire [9:0]  register_address;
    wire        register_write;
    wire [21:0] register_write_data;
    wire        register_acknowledge;
    wire [31:0] register_read_data;
    wire        register_error;

    apb_slave u_apb_slave (
        .apb_clk         (apb_clk),
        .reset_n         (apb_reset_n),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_paddr       (apb_paddr),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .request         (register_request),
        .request_address (register_address),
        .request_write   (register_write),
        .request_data    (register_write_data),
        .acknowledge     (register_acknowledge),
        .read_data       (register_read_data),
        .error           (register_error)
    );

    registers u_registers (
        .clk             (clk),
        .reset_n         (reset_n),
        .request         (register_request),
        .request_address (register_address),
        .request_write   (register_write),
        .request_data    (register_write_data),
        .acknowledge     (register_acknowledge),
        .read_data       (register_read_data),
        .error           (register_error),
        .slice_tag_error (slice_tag_error),
        .sweep_start     (sweep_start),
        .sweep_keep      (sweep_keep),
        .threshold       (threshold),
        .sweep_base      (sweep_base),
        .sweep_count     (sweep_count),
        .busy            (busy),
        .epoch           (epoch),
        .histogram_bins  (histogram_bins)
    );

    // Slices
    genvar slice;

    generate
        for (slice = 0; slice < 8; slice = slice + 1) begin : g_slice
            counter_slice u_slice (
                .clk             (clk),
                .rst_n           (slice_reset_n[slice]),
                .req_valid       (slice_req_valid[slice]),
                .req_line        (slice_req_line[18*slice +: 18]),
                .req_index       (slice_req_index[5*slice +: 5]),
                .req_reads       (slice_req_reads[3*slice +: 3]),
                .req_writes      (slice_req_writes[3*slice +: 3]),
                .req_sweep       (slice_req_sweep[slice]),
                .req_halve       (slice_req_halve[slice]),
                .req_credit      (slice_req_credit[slice]),
                .fill_req_valid  (slice_fill_req_valid[slice]),
                .fill_req_line   (slice_fill_req_line[18*slice +: 18]),
                .fill_req_credit (slice_fill_req_credit[slice]),
                .fill_valid      (slice_fill_valid[slice]),
                .fill_data       (slice_fill_data),
                .fill_credit     (slice_fill_credit[slice]),
                .wb_valid        (slice_wb_valid[slice]),
                .wb_line         (slice_wb_line[18*slice +: 18]),
                .wb_data         (slice_wb_data[512*slice +: 512]),
                .wb_sweep        (slice_wb_sweep[slice]),
                .wb_credit       (slice_wb_credit[slice]),
                .tag_error       (slice_tag_error[slice]),
                .scan_en         (scan_en),
                .scan_in         (scan_in[4*slice +: 4]),
                .scan_out        (scan_out[4*slice +: 4])
            );
        end
    endgenerate

    // The top's own chains are stitched after placement
    assign scan_out[36:32] = 5'd0;

endmodule
