// Registers, all in the clk domain, and the clk side of the APB handshake.
// The synchronised request captures the held address and data, the access is
// performed in the next cycle, and the acknowledge rises with the read data
// held beside it. The acknowledge falls once the request has fallen.
module registers (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         request,
    input  wire [9:0]   request_address,
    input  wire         request_write,
    input  wire [21:0]  request_data,
    output reg          acknowledge,
    output reg  [31:0]  read_data,
    output reg          error,
    input  wire [7:0]   slice_tag_error,
    output reg          sweep_start,
    output reg          sweep_keep,
    output reg  [15:0]  threshold,
    output reg  [20:0]  sweep_base,
    output reg  [21:0]  sweep_count,
    input  wire         busy,
    input  wire [21:0]  epoch,
    input  wire [511:0] histogram_bins
);

    // Word addresses
    localparam ID = 10'h000;
    localparam CONTROL = 10'h001;
    localparam STATUS = 10'h002;
    localparam THRESHOLD = 10'h003;
    localparam SWEEP_BASE = 10'h004;
    localparam SWEEP_COUNT = 10'h005;
    localparam EPOCH = 10'h006;
    localparam ID_VALUE = 32'h41430001;

    wire request_synced;

    bit_sync u_request_sync (
        .clk      (clk),
        .data_in  (request),
        .data_out (request_synced)
    );

    // Handshake
    reg        pending;
    reg  [9:0] address;
    reg        write;
    reg [21:0] data;

    wire capture = request_synced & ~acknowledge & ~pending;

    always @(posedge clk) begin
        if (capture) begin
            address <= request_address;
            write <= request_write;
            data <= request_data;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            pending <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            pending <= capture;
            if (pending) begin
                acknowledge <= 1'b1;
            end else if (!request_synced) begin
                acknowledge <= 1'b0;
            end
        end
    end

    // Decode
    wire is_histogram = address[9:4] == 6'b000001;
    wire known = (address <= EPOCH) | is_histogram;
    wire write_strobe = pending & write;
    reg  [7:0]  tag_error;
    reg  [7:0]  tag_pulse;
    reg  [31:0] register_value;

    always @(*) begin
        case (address)
            ID: register_value = ID_VALUE;
            STATUS: register_value = {16'd0, tag_error, 7'd0, busy};
            THRESHOLD: register_value = {16'd0, threshold};
            SWEEP_BASE: register_value = {11'd0, sweep_base};
            SWEEP_COUNT: register_value = {10'd0, sweep_count};
            EPOCH: register_value = {10'd0, epoch};
            default: register_value = is_histogram ? histogram_bins[32*address[3:0] +: 32] : 32'd0;
        endcase
    end

    // Read data and error are held for the APB side, which samples them only
    // after it has seen the acknowledge.
    always @(posedge clk) begin
        if (pending) begin
            read_data <= write ? 32'd0 : register_value;
            error <= ~known;
        end
    end

    // Writes
    wire       clear_tag_error = write_strobe & (address == STATUS);
    wire [7:0] tag_error_kept = clear_tag_error ? tag_error & ~data[15:8] : tag_error;

    always @(posedge clk) begin
        if (!reset_n) begin
            tag_pulse <= 8'd0;
            tag_error <= 8'd0;
            sweep_start <= 1'b0;
            sweep_keep <= 1'b0;
            threshold <= 16'hffff;
            sweep_base <= 21'd0;
            sweep_count <= 22'd0;
        end else begin
            tag_pulse <= slice_tag_error;
            tag_error <= tag_error_kept | tag_pulse;
            sweep_start <= write_strobe & (address == CONTROL) & data[0];
            if (write_strobe & (address == CONTROL)) begin
                sweep_keep <= data[1];
            end
            if (write_strobe & (address == THRESHOLD)) begin
                threshold <= data[15:0];
            end
            if (write_strobe & (address == SWEEP_BASE)) begin
                sweep_base <= data[20:0];
            end
            if (write_strobe & (address == SWEEP_COUNT)) begin
                sweep_count <= data[21:0];
            end
        end
    end

endmodule
