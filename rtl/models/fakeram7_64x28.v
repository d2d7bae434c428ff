// Simulation model of the 64x28 SRAM macro (never synthesized)
module fakeram7_64x28 (
    output reg  [27:0] rd_out,
    input  wire [5:0]  addr_in,
    input  wire        we_in,
    input  wire [27:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [27:0] mem [0:63];

    // Fault injection for the testbench. With +fakeram7_64x28_upset=A, a
    // write of an all-zero word to word A stores bit 0 set, as if that cell
    // were upset right after the write. The tag clear is the only zero write,
    // so every tag SRAM then holds one word with bad parity at set A.
    integer upset_address;

    initial
        if (!$value$plusargs("fakeram7_64x28_upset=%d", upset_address))
            upset_address = -1;

    // A write replaces the word and returns the old one, as a read would.
    // With ce_in low the output holds.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= (wd_in == 28'd0 && addr_in == upset_address) ? 28'd1 : wd_in;
            rd_out <= mem[addr_in];
        end
    end

endmodule
