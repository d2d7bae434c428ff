// Two fill requests of one slice, each held behind the write-backs of that
// slice that were inside the top when it arrived. A request snapshots the
// count of those records and counts it down as records of the slice leave on
// wb_*; the head may leave only once its count is zero.
module fill_request_buffer (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        in_valid,
    input  wire [17:0] in_line,
    input  wire        wb_valid,
    input  wire        wb_departure,
    output wire        eligible,
    output wire [17:0] head_line,
    input  wire        grant,
    output reg         credit
);

    reg  [3:0] wb_inside;
    reg  [1:0] entry_valid;
    reg        write_pointer;
    reg        read_pointer;
    reg [17:0] line_0;
    reg [17:0] line_1;
    reg  [3:0] hold_0;
    reg  [3:0] hold_1;

    // Records of this slice inside the top at the end of this cycle. A record
    // arriving now counts. Departures come a cycle late from the north
    // register, so a record leaving now is still counted and its departure
    // is taken off the new entry too.
    wire [3:0] wb_inside_next = wb_inside + {3'b000, wb_valid} - {3'b000, wb_departure};

    // Entries
    wire load_0 = in_valid & ~write_pointer;
    wire load_1 = in_valid & write_pointer;
    wire [1:0] pop_mask = {grant & read_pointer, grant & ~read_pointer};

    always @(posedge clk) begin
        if (load_0) begin
            line_0 <= in_line;
        end
        if (load_1) begin
            line_1 <= in_line;
        end
    end

    always @(posedge clk) begin
        if (load_0) begin
            hold_0 <= wb_inside_next;
        end else if (wb_departure & (hold_0 != 4'd0)) begin
            hold_0 <= hold_0 - 4'd1;
        end
        if (load_1) begin
            hold_1 <= wb_inside_next;
        end else if (wb_departure & (hold_1 != 4'd0)) begin
            hold_1 <= hold_1 - 4'd1;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            wb_inside <= 4'd0;
            entry_valid <= 2'b00;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            credit <= 1'b0;
        end else begin
            wb_inside <= wb_inside_next;
            entry_valid <= (entry_valid | {load_1, load_0}) & ~pop_mask;
            write_pointer <= write_pointer ^ in_valid;
            read_pointer <= read_pointer ^ grant;
            credit <= grant;
        end
    end

    // Head
    wire       head_valid = read_pointer ? entry_valid[1] : entry_valid[0];
    wire [3:0] head_hold = read_pointer ? hold_1 : hold_0;

    assign head_line = read_pointer ? line_1 : line_0;
    assign eligible = head_valid & (head_hold == 4'd0);

endmodule
