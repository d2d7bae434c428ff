// Hot-page extractor. A sweep record lands in the lowest free of four record
// buffers. The extractor takes one full buffer at a time and reads out one
// counter a cycle, in counter order, into a read register beside the buffers,
// and from there to the histogram and the threshold compare, and frees the
// buffer after the 32nd. It stops while the hot queue might not take a
// report.
module hot_page_extractor (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         record_valid,
    input  wire [20:0]  record_line,
    input  wire [511:0] record_data,
    input  wire [15:0]  threshold,
    input  wire [21:0]  epoch,
    input  wire [3:0]   queue_count,
    output reg          value_valid,
    output reg  [15:0]  value,
    output wire         report_valid,
    output wire [63:0]  report,
    output wire         record_freed,
    output wire         idle
);

    reg  [3:0] buffer_full;
    reg        active;
    reg  [1:0] current;
    reg  [4:0] index;
    reg [25:0] value_page;
    reg        read_valid;
    reg [15:0] read_value;
    reg [25:0] read_page;

    // Record buffers
    wire [3:0]    buffer_free = ~buffer_full;
    wire [3:0]    lowest_free = buffer_free & (~buffer_free + 4'd1);
    wire [3:0]    load = {4{record_valid}} & lowest_free;
    wire [83:0]   buffer_line;
    wire [2047:0] buffer_data;

    genvar buffer;

    generate
        for (buffer = 0; buffer < 4; buffer = buffer + 1) begin : g_buffer
            record_buffer u_buffer (
                .clk     (clk),
                .scan_en (scan_en),
                .load    (load[buffer]),
                .in_line (record_line),
                .in_data (record_data),
                .line    (buffer_line[21*buffer +: 21]),
                .data    (buffer_data[512*buffer +: 512])
            );
        end
    endgenerate

    // Buffer choice
    wire [3:0] lowest_full = buffer_full & (~buffer_full + 4'd1);
    wire [1:0] lowest_full_number = {lowest_full[2] | lowest_full[3], lowest_full[1] | lowest_full[3]};

    // Read-out. The queue must have room for this counter and the two in the
    // read and value registers, whatever the north port does.
    wire [4:0]  in_flight = {1'b0, queue_count} + {4'd0, value_valid} + {4'd0, read_valid};
    wire        advance = active & (in_flight < 5'd8);
    wire        last = index == 5'd31;
    wire [20:0] current_line = buffer_line[21*current +: 21];
    wire [15:0] counter = buffer_data[512*current + 16*index +: 16];
    wire [3:0]  current_mask = 4'd1 << current;

    assign record_freed = advance & last;

    always @(posedge clk) begin
        if (!reset_n) begin
            buffer_full <= 4'd0;
            active <= 1'b0;
            read_valid <= 1'b0;
            value_valid <= 1'b0;
        end else begin
            buffer_full <= (buffer_full | load) & ~({4{record_freed}} & current_mask);
            if (!active) begin
                active <= |buffer_full;
            end else if (record_freed) begin
                active <= 1'b0;
            end
            read_valid <= advance;
            value_valid <= read_valid;
        end
    end

    always @(posedge clk) begin
        if (!active) begin
            current <= lowest_full_number;
            index <= 5'd0;
        end else if (advance) begin
            index <= index + 5'd1;
        end
        if (advance) begin
            read_value <= counter;
            read_page <= {current_line, index};
        end
        if (read_valid) begin
            value <= read_value;
            value_page <= read_page;
        end
    end

    // Threshold compare
    assign report_valid = value_valid & (value > threshold);
    assign report = {epoch, value, value_page};

    assign idle = ~active & (buffer_full == 4'd0) & ~read_valid & ~value_valid;

endmodule
