// One sweep record: line address and the 32 written counters
module record_buffer (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         load,
    input  wire [20:0]  in_line,
    input  wire [511:0] in_data,
    output reg  [20:0]  line,
    output reg  [511:0] data
);

    wire record_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
    );

    always @(posedge record_clk) begin
        line <= in_line;
        data <= in_data;
    end

endmodule
