// Slice numbers of accepted fill requests, oldest first
module order_fifo (
    input  wire       clk,
    input  wire       reset_n,
    input  wire       push,
    input  wire [2:0] push_slice,
    input  wire       pop,
    output reg  [2:0] head
);

    // Eight slices of twelve merge entries each can have 96 fills outstanding
    localparam DEPTH = 96;

    reg [2:0] slot [0:DEPTH-1];
    reg [6:0] write_pointer;
    reg [6:0] read_pointer;

    wire [6:0] write_after = (write_pointer == DEPTH - 1) ? 7'd0 : write_pointer + 7'd1;
    wire [6:0] read_after = (read_pointer == DEPTH - 1) ? 7'd0 : read_pointer + 7'd1;

    always @(posedge clk) begin
        if (push) begin
            slot[write_pointer] <= push_slice;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            write_pointer <= 7'd0;
            read_pointer <= 7'd0;
        end else begin
            if (push) begin
                write_pointer <= write_after;
            end
            if (pop) begin
                read_pointer <= read_after;
            end
        end
    end

    // Head register, so that the pop arrives only at its last multiplexer.
    // A push into the slot that becomes the head is taken directly.
    wire [2:0] next_slot = slot[read_after];
    wire       write_at_head = push & (write_pointer == read_pointer);
    wire       write_at_next = push & (write_pointer == read_after);
    wire [2:0] head_kept = write_at_head ? push_slice : head;
    wire [2:0] head_moved = write_at_next ? push_slice : next_slot;

    always @(posedge clk) begin
        head <= pop ? head_moved : head_kept;
    end

endmodule
