// Full line address from a slice number and the slice's local line
module line_rebuild (
    input  wire [2:0]  slice,
    input  wire [17:0] local_line,
    output wire [20:0] line
);

    wire [2:0] low_bits = slice ^ local_line[8:6] ^ local_line[11:9] ^ local_line[14:12] ^ local_line[17:15];

    assign line = {local_line, low_bits};

endmodule
