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
    wire synced_reset_n;
    wire apb_reset_n;

    reset_sync u_reset_sync (
        .clk           (clk),
        .async_reset_n (rst_n),
        .scan_mode     (scan_mode),
        .reset_n       (synced_reset_n)
    );

    reset_sync u_apb_reset_sync (
        .clk           (apb_clk),
        .async_reset_n (apb_rst_n),
        .scan_mode     (scan_mode),
        .reset_n       (apb_reset_n)
    );

    // rst_n as seen by the APB side
    wire clk_reset_apb_n;

    reset_sync u_clk_reset_apb_sync (
        .clk           (apb_clk),
        .async_reset_n (rst_n),
        .scan_mode     (scan_mode),
        .reset_n       (clk_reset_apb_n)
    );

    // The band takes the synchroniser's output through one register, so that
    // the synchroniser does not have to reach the whole band within one cycle.
    reg reset_n;

    always @(posedge clk) begin
        reset_n <= synced_reset_n;
    end

    // The slices take their reset from one register each, placed above the
    // column, so the band register drives only the top logic and eight loads.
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
        .clk_reset_n     (clk_reset_apb_n),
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

    // Far-row fill stations. The broadcast reaches a far slice over the near
    // one on bare M7, so the far row takes its line one cycle later from a
    // register above its column. Landing credits are counted at delivery,
    // before the station, so the extra cycle changes no count.
    wire [3:0]    far_fill_valid;
    wire [2047:0] far_fill_data;

    genvar column;

    generate
        for (column = 0; column < 4; column = column + 1) begin : g_column
            fill_station u_fill_station (
                .clk       (clk),
                .reset_n   (reset_n),
                .scan_en   (scan_en),
                .in_valid  (slice_fill_valid[column + 4]),
                .in_data   (slice_fill_data),
                .out_valid (far_fill_valid[column]),
                .out_data  (far_fill_data[512*column +: 512])
            );
        end
    endgenerate

    // Slices, near row 0 to 3 and far row 4 to 7, west to east
    counter_slice u_slice_0 (
        .clk             (clk),
        .rst_n           (slice_reset_n[0]),
        .req_valid       (slice_req_valid[0]),
        .req_line        (slice_req_line[17:0]),
        .req_index       (slice_req_index[4:0]),
        .req_reads       (slice_req_reads[2:0]),
        .req_writes      (slice_req_writes[2:0]),
        .req_sweep       (slice_req_sweep[0]),
        .req_halve       (slice_req_halve[0]),
        .req_credit      (slice_req_credit[0]),
        .fill_req_valid  (slice_fill_req_valid[0]),
        .fill_req_line   (slice_fill_req_line[17:0]),
        .fill_req_credit (slice_fill_req_credit[0]),
        .fill_valid      (slice_fill_valid[0]),
        .fill_data       (slice_fill_data),
        .fill_credit     (slice_fill_credit[0]),
        .wb_valid        (slice_wb_valid[0]),
        .wb_line         (slice_wb_line[17:0]),
        .wb_data         (slice_wb_data[511:0]),
        .wb_sweep        (slice_wb_sweep[0]),
        .wb_credit       (slice_wb_credit[0]),
        .tag_error       (slice_tag_error[0]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[3:0]),
        .scan_out        (scan_out[3:0])
    );

    counter_slice u_slice_1 (
        .clk             (clk),
        .rst_n           (slice_reset_n[1]),
        .req_valid       (slice_req_valid[1]),
        .req_line        (slice_req_line[35:18]),
        .req_index       (slice_req_index[9:5]),
        .req_reads       (slice_req_reads[5:3]),
        .req_writes      (slice_req_writes[5:3]),
        .req_sweep       (slice_req_sweep[1]),
        .req_halve       (slice_req_halve[1]),
        .req_credit      (slice_req_credit[1]),
        .fill_req_valid  (slice_fill_req_valid[1]),
        .fill_req_line   (slice_fill_req_line[35:18]),
        .fill_req_credit (slice_fill_req_credit[1]),
        .fill_valid      (slice_fill_valid[1]),
        .fill_data       (slice_fill_data),
        .fill_credit     (slice_fill_credit[1]),
        .wb_valid        (slice_wb_valid[1]),
        .wb_line         (slice_wb_line[35:18]),
        .wb_data         (slice_wb_data[1023:512]),
        .wb_sweep        (slice_wb_sweep[1]),
        .wb_credit       (slice_wb_credit[1]),
        .tag_error       (slice_tag_error[1]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[7:4]),
        .scan_out        (scan_out[7:4])
    );

    counter_slice u_slice_2 (
        .clk             (clk),
        .rst_n           (slice_reset_n[2]),
        .req_valid       (slice_req_valid[2]),
        .req_line        (slice_req_line[53:36]),
        .req_index       (slice_req_index[14:10]),
        .req_reads       (slice_req_reads[8:6]),
        .req_writes      (slice_req_writes[8:6]),
        .req_sweep       (slice_req_sweep[2]),
        .req_halve       (slice_req_halve[2]),
        .req_credit      (slice_req_credit[2]),
        .fill_req_valid  (slice_fill_req_valid[2]),
        .fill_req_line   (slice_fill_req_line[53:36]),
        .fill_req_credit (slice_fill_req_credit[2]),
        .fill_valid      (slice_fill_valid[2]),
        .fill_data       (slice_fill_data),
        .fill_credit     (slice_fill_credit[2]),
        .wb_valid        (slice_wb_valid[2]),
        .wb_line         (slice_wb_line[53:36]),
        .wb_data         (slice_wb_data[1535:1024]),
        .wb_sweep        (slice_wb_sweep[2]),
        .wb_credit       (slice_wb_credit[2]),
        .tag_error       (slice_tag_error[2]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[11:8]),
        .scan_out        (scan_out[11:8])
    );

    counter_slice u_slice_3 (
        .clk             (clk),
        .rst_n           (slice_reset_n[3]),
        .req_valid       (slice_req_valid[3]),
        .req_line        (slice_req_line[71:54]),
        .req_index       (slice_req_index[19:15]),
        .req_reads       (slice_req_reads[11:9]),
        .req_writes      (slice_req_writes[11:9]),
        .req_sweep       (slice_req_sweep[3]),
        .req_halve       (slice_req_halve[3]),
        .req_credit      (slice_req_credit[3]),
        .fill_req_valid  (slice_fill_req_valid[3]),
        .fill_req_line   (slice_fill_req_line[71:54]),
        .fill_req_credit (slice_fill_req_credit[3]),
        .fill_valid      (slice_fill_valid[3]),
        .fill_data       (slice_fill_data),
        .fill_credit     (slice_fill_credit[3]),
        .wb_valid        (slice_wb_valid[3]),
        .wb_line         (slice_wb_line[71:54]),
        .wb_data         (slice_wb_data[2047:1536]),
        .wb_sweep        (slice_wb_sweep[3]),
        .wb_credit       (slice_wb_credit[3]),
        .tag_error       (slice_tag_error[3]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[15:12]),
        .scan_out        (scan_out[15:12])
    );

    counter_slice u_slice_4 (
        .clk             (clk),
        .rst_n           (slice_reset_n[4]),
        .req_valid       (slice_req_valid[4]),
        .req_line        (slice_req_line[89:72]),
        .req_index       (slice_req_index[24:20]),
        .req_reads       (slice_req_reads[14:12]),
        .req_writes      (slice_req_writes[14:12]),
        .req_sweep       (slice_req_sweep[4]),
        .req_halve       (slice_req_halve[4]),
        .req_credit      (slice_req_credit[4]),
        .fill_req_valid  (slice_fill_req_valid[4]),
        .fill_req_line   (slice_fill_req_line[89:72]),
        .fill_req_credit (slice_fill_req_credit[4]),
        .fill_valid      (far_fill_valid[0]),
        .fill_data       (far_fill_data[511:0]),
        .fill_credit     (slice_fill_credit[4]),
        .wb_valid        (slice_wb_valid[4]),
        .wb_line         (slice_wb_line[89:72]),
        .wb_data         (slice_wb_data[2559:2048]),
        .wb_sweep        (slice_wb_sweep[4]),
        .wb_credit       (slice_wb_credit[4]),
        .tag_error       (slice_tag_error[4]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[19:16]),
        .scan_out        (scan_out[19:16])
    );

    counter_slice u_slice_5 (
        .clk             (clk),
        .rst_n           (slice_reset_n[5]),
        .req_valid       (slice_req_valid[5]),
        .req_line        (slice_req_line[107:90]),
        .req_index       (slice_req_index[29:25]),
        .req_reads       (slice_req_reads[17:15]),
        .req_writes      (slice_req_writes[17:15]),
        .req_sweep       (slice_req_sweep[5]),
        .req_halve       (slice_req_halve[5]),
        .req_credit      (slice_req_credit[5]),
        .fill_req_valid  (slice_fill_req_valid[5]),
        .fill_req_line   (slice_fill_req_line[107:90]),
        .fill_req_credit (slice_fill_req_credit[5]),
        .fill_valid      (far_fill_valid[1]),
        .fill_data       (far_fill_data[1023:512]),
        .fill_credit     (slice_fill_credit[5]),
        .wb_valid        (slice_wb_valid[5]),
        .wb_line         (slice_wb_line[107:90]),
        .wb_data         (slice_wb_data[3071:2560]),
        .wb_sweep        (slice_wb_sweep[5]),
        .wb_credit       (slice_wb_credit[5]),
        .tag_error       (slice_tag_error[5]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[23:20]),
        .scan_out        (scan_out[23:20])
    );

    counter_slice u_slice_6 (
        .clk             (clk),
        .rst_n           (slice_reset_n[6]),
        .req_valid       (slice_req_valid[6]),
        .req_line        (slice_req_line[125:108]),
        .req_index       (slice_req_index[34:30]),
        .req_reads       (slice_req_reads[20:18]),
        .req_writes      (slice_req_writes[20:18]),
        .req_sweep       (slice_req_sweep[6]),
        .req_halve       (slice_req_halve[6]),
        .req_credit      (slice_req_credit[6]),
        .fill_req_valid  (slice_fill_req_valid[6]),
        .fill_req_line   (slice_fill_req_line[125:108]),
        .fill_req_credit (slice_fill_req_credit[6]),
        .fill_valid      (far_fill_valid[2]),
        .fill_data       (far_fill_data[1535:1024]),
        .fill_credit     (slice_fill_credit[6]),
        .wb_valid        (slice_wb_valid[6]),
        .wb_line         (slice_wb_line[125:108]),
        .wb_data         (slice_wb_data[3583:3072]),
        .wb_sweep        (slice_wb_sweep[6]),
        .wb_credit       (slice_wb_credit[6]),
        .tag_error       (slice_tag_error[6]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[27:24]),
        .scan_out        (scan_out[27:24])
    );

    counter_slice u_slice_7 (
        .clk             (clk),
        .rst_n           (slice_reset_n[7]),
        .req_valid       (slice_req_valid[7]),
        .req_line        (slice_req_line[143:126]),
        .req_index       (slice_req_index[39:35]),
        .req_reads       (slice_req_reads[23:21]),
        .req_writes      (slice_req_writes[23:21]),
        .req_sweep       (slice_req_sweep[7]),
        .req_halve       (slice_req_halve[7]),
        .req_credit      (slice_req_credit[7]),
        .fill_req_valid  (slice_fill_req_valid[7]),
        .fill_req_line   (slice_fill_req_line[143:126]),
        .fill_req_credit (slice_fill_req_credit[7]),
        .fill_valid      (far_fill_valid[3]),
        .fill_data       (far_fill_data[2047:1536]),
        .fill_credit     (slice_fill_credit[7]),
        .wb_valid        (slice_wb_valid[7]),
        .wb_line         (slice_wb_line[143:126]),
        .wb_data         (slice_wb_data[4095:3584]),
        .wb_sweep        (slice_wb_sweep[7]),
        .wb_credit       (slice_wb_credit[7]),
        .tag_error       (slice_tag_error[7]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[31:28]),
        .scan_out        (scan_out[31:28])
    );

    // The top's own chains are stitched after placement
    assign scan_out[36:32] = 5'd0;

endmodule
