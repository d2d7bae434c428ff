// Two-flop synchroniser for one level signal
module bit_sync (
    input  wire clk,
    input  wire data_in,
    output wire data_out
);

    reg first;
    reg second;

    always @(posedge clk) begin
        first <= data_in;
        second <= first;
    end

    assign data_out = second;

endmodule
