// Sweep histogram: sixteen bins of the written counter values
module histogram (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         clear,
    input  wire         value_valid,
    input  wire [15:0]  value,
    output wire [511:0] totals
);

    // Bin 0 holds 0, bin k holds 2^(k-1) to 2^k - 1, and bin 15 everything
    // from 16384 on, because increments merged during a sweep fill can push a
    // halved count past 32767.
    wire [3:0] bin = (value[15] | value[14]) ? 4'd15 :
                     value[13] ? 4'd14 :
                     value[12] ? 4'd13 :
                     value[11] ? 4'd12 :
                     value[10] ? 4'd11 :
                     value[9] ? 4'd10 :
                     value[8] ? 4'd9 :
                     value[7] ? 4'd8 :
                     value[6] ? 4'd7 :
                     value[5] ? 4'd6 :
                     value[4] ? 4'd5 :
                     value[3] ? 4'd4 :
                     value[2] ? 4'd3 :
                     value[1] ? 4'd2 :
                     value[0] ? 4'd1 : 4'd0;

    // A sweep writes at most 2^22 - 1 lines of 32 counters and the bins are
    // cleared at each start, so 27 bits never saturate. The register still
    // reads 32 bits.
    genvar number;

    generate
        for (number = 0; number < 16; number = number + 1) begin : g_bin
            reg  [26:0] total;
            wire        hit = value_valid & (bin == number);

            always @(posedge clk) begin
                if (!reset_n | clear) begin
                    total <= 27'd0;
                end else if (hit) begin
                    total <= total + 27'd1;
                end
            end

            assign totals[32*number +: 32] = {5'd0, total};
        end
    endgenerate

endmodule
