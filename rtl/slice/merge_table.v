// Merge entries of the slice. A miss takes the lowest free entry, which keeps
// the line and its kind until the line sequencer has installed its fill or
// sent it as a sweep record. Fill requests leave in allocation order, and a
// FIFO of entry numbers in that order tells which entry each returning fill
// belongs to.
module merge_table #(
    parameter MERGE_ENTRIES = 12
) (
    input  wire                     clk,
    input  wire                     reset_n,

    // Lookup
    input  wire [17:0]              lookup_line,
    input  wire                     lookup_sweep,
    input  wire                     lookup_halve,
    input  wire                     alloc_commit,
    output wire [MERGE_ENTRIES-1:0] match,
    output wire                     match_any,
    output wire                     match_installing,
    output wire [MERGE_ENTRIES-1:0] free_lowest,
    output wire                     free_any,

    // Fill requests
    output reg                      fill_req_valid,
    output reg  [17:0]              fill_req_line,
    input  wire                     fill_req_credit,

    // Fills and the line sequencer
    input  wire                     fill_arrive,
    output reg  [3:0]               fill_entry,
    input  wire [3:0]               sequencer_entry,
    input  wire                     sequencer_mark,
    input  wire                     sequencer_release,
    output reg  [17:0]              entry_line,
    output reg                      entry_sweep,
    output reg                      entry_halve
);

    localparam [3:0] LAST = MERGE_ENTRIES - 1;

    // Entries
    reg [MERGE_ENTRIES-1:0] entry_valid;
    reg [MERGE_ENTRIES-1:0] entry_installing;
    reg [3:0]               alloc_pointer;
    reg [3:0]               free_number;

    wire [MERGE_ENTRIES-1:0]    free = ~entry_valid;
    wire [MERGE_ENTRIES-1:0]    sequencer_mask;
    wire [18*MERGE_ENTRIES-1:0] entry_lines;
    wire [MERGE_ENTRIES-1:0]    entry_kind_sweep;
    wire [MERGE_ENTRIES-1:0]    entry_kind_halve;
    wire [4*MERGE_ENTRIES-1:0]  fill_order;

    genvar e;
    generate
        for (e = 0; e < MERGE_ENTRIES; e = e + 1) begin : g_entry
            reg [17:0] line;
            reg        kind_sweep;
            reg        kind_halve;
            reg [3:0]  order;

            always @(posedge clk) begin
                if (alloc_commit && free_lowest[e]) begin
                    line <= lookup_line;
                    kind_sweep <= lookup_sweep;
                    kind_halve <= lookup_halve;
                end
                if (alloc_commit && (alloc_pointer == e))
                    order <= free_number;
            end

            assign match[e] = entry_valid[e] && (line == lookup_line);
            assign sequencer_mask[e] = (sequencer_entry == e);
            assign entry_lines[18 * e +: 18] = line;
            assign entry_kind_sweep[e] = kind_sweep;
            assign entry_kind_halve[e] = kind_halve;
            assign fill_order[4 * e +: 4] = order;
        end
    endgenerate

    assign match_any = (match != {MERGE_ENTRIES{1'b0}});
    assign match_installing = ((match & entry_installing) != {MERGE_ENTRIES{1'b0}});
    assign free_lowest = free & (~free + {{LAST{1'b0}}, 1'b1});
    assign free_any = (free != {MERGE_ENTRIES{1'b0}});

    integer i;

    always @(*) begin
        free_number = 4'd0;
        for (i = MERGE_ENTRIES - 1; i >= 0; i = i - 1) begin
            if (free[i])
                free_number = i[3:0];
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            entry_valid <= {MERGE_ENTRIES{1'b0}};
            entry_installing <= {MERGE_ENTRIES{1'b0}};
        end else begin
            entry_valid <= (entry_valid | (free_lowest & {MERGE_ENTRIES{alloc_commit}})) & ~(sequencer_mask & {MERGE_ENTRIES{sequencer_release}});
            entry_installing <= (entry_installing & ~(free_lowest & {MERGE_ENTRIES{alloc_commit}})) | (sequencer_mask & {MERGE_ENTRIES{sequencer_mark}});
        end
    end

    // Fill order: allocated, sent as a request, returned
    reg [3:0] send_pointer;
    reg [3:0] land_pointer;
    reg [3:0] unsent;
    reg [1:0] fill_credits;
    reg       fill_req_credit_in;

    wire send = (unsent != 4'd0) && (fill_credits != 2'd0);

    // Entry numbers and lines read by explicit selection, because the
    // numbers are wider than the table
    reg [3:0]  send_entry;
    reg [17:0] send_line;

    always @(*) begin
        fill_entry = 4'd0;
        send_entry = 4'd0;
        for (i = 0; i < MERGE_ENTRIES; i = i + 1) begin
            if (land_pointer == i[3:0])
                fill_entry = fill_order[4 * i +: 4];
            if (send_pointer == i[3:0])
                send_entry = fill_order[4 * i +: 4];
        end
    end

    always @(*) begin
        send_line = 18'd0;
        entry_line = 18'd0;
        entry_sweep = 1'b0;
        entry_halve = 1'b0;
        for (i = 0; i < MERGE_ENTRIES; i = i + 1) begin
            if (send_entry == i[3:0])
                send_line = entry_lines[18 * i +: 18];
            if (sequencer_entry == i[3:0]) begin
                entry_line = entry_lines[18 * i +: 18];
                entry_sweep = entry_kind_sweep[i];
                entry_halve = entry_kind_halve[i];
            end
        end
    end

    always @(posedge clk) begin
        if (send)
            fill_req_line <= send_line;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            alloc_pointer <= 4'd0;
            send_pointer <= 4'd0;
            land_pointer <= 4'd0;
            unsent <= 4'd0;
            fill_credits <= 2'd2;
            fill_req_credit_in <= 1'b0;
            fill_req_valid <= 1'b0;
        end else begin
            if (alloc_commit)
                alloc_pointer <= (alloc_pointer == LAST) ? 4'd0 : alloc_pointer + 4'd1;
            if (send)
                send_pointer <= (send_pointer == LAST) ? 4'd0 : send_pointer + 4'd1;
            if (fill_arrive)
                land_pointer <= (land_pointer == LAST) ? 4'd0 : land_pointer + 4'd1;
            unsent <= unsent + {3'd0, alloc_commit} - {3'd0, send};
            fill_credits <= fill_credits + {1'b0, fill_req_credit_in} - {1'b0, send};
            fill_req_credit_in <= fill_req_credit;
            fill_req_valid <= send;
        end
    end

endmodule
