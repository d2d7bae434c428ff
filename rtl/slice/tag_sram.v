// Tag memory of two ways for every set
module tag_sram (
    input  wire        clk,
    input  wire        chip_enable,
    input  wire        write_enable,
    input  wire [5:0]  address,
    input  wire [27:0] write_data,
    output wire [27:0] read_data
);

    fakeram7_64x28 u_ram (
        .rd_out  (read_data),
        .addr_in (address),
        .we_in   (write_enable),
        .wd_in   (write_data),
        .clk     (clk),
        .ce_in   (chip_enable)
    );

endmodule
