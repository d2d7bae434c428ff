// Sweep line walker: one sweep operation per line, at most four outstanding
module sweep_walker (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        start,
    input  wire [20:0] base,
    input  wire [21:0] count,
    output reg         op_valid,
    output reg  [20:0] op_line,
    input  wire        op_grant,
    input  wire        record_freed,
    output wire        idle
);

    // An operation is outstanding from its grant until its record buffer is
    // freed, so four of them never need more than the four record buffers.
    localparam LIMIT = 3'd4;

    reg [21:0] remaining;
    reg [2:0]  outstanding;

    // Both outcomes of the grant are prepared, to keep the counters off the
    // grant path
    wire [21:0] remaining_less = remaining - 22'd1;
    wire [20:0] line_after = op_line + 21'd1;
    wire        any_left = remaining != 22'd0;
    wire        more_than_one = remaining_less != 22'd0;
    wire [2:0]  outstanding_kept = outstanding - {2'b00, record_freed};
    wire [2:0]  outstanding_next = op_grant ? outstanding_kept + 3'd1 : outstanding_kept;
    wire        room_if_granted = outstanding_kept < LIMIT - 3'd1;
    wire        room_if_not = outstanding_kept < LIMIT;
    wire        issue_next = op_grant ? (more_than_one & room_if_granted) : (any_left & room_if_not);

    always @(posedge clk) begin
        if (!reset_n) begin
            remaining <= 22'd0;
            outstanding <= 3'd0;
            op_valid <= 1'b0;
        end else begin
            outstanding <= outstanding_next;
            if (start) begin
                remaining <= count;
                op_valid <= count != 22'd0;
            end else begin
                if (op_grant) begin
                    remaining <= remaining_less;
                end
                op_valid <= issue_next;
            end
        end
    end

    always @(posedge clk) begin
        if (start) begin
            op_line <= base;
        end else if (op_grant) begin
            op_line <= line_after;
        end
    end

    assign idle = ~any_left & (outstanding == 3'd0);

endmodule
