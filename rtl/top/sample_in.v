// North-edge sample registers of the four lanes
module sample_in (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         slices_ready,
    input  wire [3:0]   sample_valid,
    output wire [3:0]   sample_ready,
    input  wire [103:0] sample_page,
    input  wire [3:0]   sample_write,
    output wire [3:0]   head_valid,
    output wire [103:0] head_page,
    output wire [3:0]   head_write,
    input  wire [3:0]   head_pop
);

    genvar lane;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            sample_lane u_lane (
                .clk          (clk),
                .reset_n      (reset_n),
                .scan_en      (scan_en),
                .slices_ready (slices_ready),
                .sample_valid (sample_valid[lane]),
                .sample_ready (sample_ready[lane]),
                .sample_page  (sample_page[26*lane +: 26]),
                .sample_write (sample_write[lane]),
                .head_valid   (head_valid[lane]),
                .head_page    (head_page[26*lane +: 26]),
                .head_write   (head_write[lane]),
                .head_pop     (head_pop[lane])
            );
        end
    endgenerate

endmodule
