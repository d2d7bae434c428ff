// Slice that caches a line
module slice_hash (
    input  wire [20:0] line,
    output wire [2:0]  slice
);

    assign slice = line[2:0] ^ line[11:9] ^ line[14:12] ^ line[17:15] ^ line[20:18];

endmodule
