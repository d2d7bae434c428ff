// Far-row station of the fill broadcast, one above each column
module fill_station (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         in_valid,
    input  wire [511:0] in_data,
    output reg          out_valid,
    output reg  [511:0] out_data
);

    wire data_clk;

    always @(posedge clk) begin
        if (!reset_n)
            out_valid <= 1'b0;
        else
            out_valid <= in_valid;
    end

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        out_data <= in_data;
    end

endmodule
