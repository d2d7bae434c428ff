// Write-back records of the eight slices onto the north port. Each slice's
// record lands in its own input register, a registered 2:1 merge above each
// column joins the near and the far slice, and a chain of registered 2:1
// merges joins the columns from west to east into the north register, which
// has one skid entry. Every path is first in, first out, so
// the records of one slice leave in order. Sweep records are copied to the
// sweep unit as they enter the north register.
module writeback_merge (
    input  wire          clk,
    input  wire          reset_n,
    input  wire          scan_en,
    input  wire [7:0]    slice_wb_valid,
    input  wire [143:0]  slice_wb_line,
    input  wire [4095:0] slice_wb_data,
    input  wire [7:0]    slice_wb_sweep,
    output wire [7:0]    slice_wb_credit,
    output reg           wb_valid,
    input  wire          wb_ready,
    output wire [20:0]   wb_addr,
    output wire [511:0]  wb_data,
    output reg  [7:0]    wb_departure,
    output wire          record_valid,
    output wire [20:0]   record_line,
    output wire [511:0]  record_data
);

    // Records carry the slice number only as far as the merges have mixed
    // them: the far-row bit from the column merge on, then the column bits.
    localparam COLUMN_WIDTH = 535;
    localparam CHAIN_1_WIDTH = 536;
    localparam CHAIN_2_WIDTH = 537;

    // Slice input registers
    wire [7:0]    head_valid;
    wire [143:0]  head_line;
    wire [4095:0] head_data;
    wire [7:0]    head_sweep;
    wire [7:0]    head_pop;
    wire [4279:0] head_record;

    genvar slice;

    generate
        for (slice = 0; slice < 8; slice = slice + 1) begin : g_slice
            wire [20:0] line;
            wire [2:0]  slice_number = slice;

            writeback_input u_input (
                .clk        (clk),
                .reset_n    (reset_n),
                .scan_en    (scan_en),
                .in_valid   (slice_wb_valid[slice]),
                .in_line    (slice_wb_line[18*slice +: 18]),
                .in_data    (slice_wb_data[512*slice +: 512]),
                .in_sweep   (slice_wb_sweep[slice]),
                .head_valid (head_valid[slice]),
                .head_line  (head_line[18*slice +: 18]),
                .head_data  (head_data[512*slice +: 512]),
                .head_sweep (head_sweep[slice]),
                .pop        (head_pop[slice]),
                .credit     (slice_wb_credit[slice])
            );

            line_rebuild u_rebuild (
                .slice      (slice_number),
                .local_line (head_line[18*slice +: 18]),
                .line       (line)
            );

            assign head_record[COLUMN_WIDTH*slice +: COLUMN_WIDTH] = {slice_number[2], head_sweep[slice], line, head_data[512*slice +: 512]};
        end
    endgenerate

    // Column merges: slice k (near row) and slice k + 4 (far row). Record:
    // far [534], sweep [533], line [532:512], data [511:0]
    wire [3:0]    column_valid;
    wire [2139:0] column_record;
    wire [3:0]    column_taken;

    genvar column;

    generate
        for (column = 0; column < 4; column = column + 1) begin : g_column
            merge_stage #(
                .WIDTH (COLUMN_WIDTH)
            ) u_merge (
                .clk           (clk),
                .reset_n       (reset_n),
                .scan_en       (scan_en),
                .first_valid   (head_valid[column]),
                .first_record  (head_record[COLUMN_WIDTH*column +: COLUMN_WIDTH]),
                .first_taken   (head_pop[column]),
                .second_valid  (head_valid[column+4]),
                .second_record (head_record[COLUMN_WIDTH*(column+4) +: COLUMN_WIDTH]),
                .second_taken  (head_pop[column+4]),
                .out_valid     (column_valid[column]),
                .out_record    (column_record[COLUMN_WIDTH*column +: COLUMN_WIDTH]),
                .out_taken     (column_taken[column])
            );
        end
    endgenerate

    wire [COLUMN_WIDTH-1:0] column_0 = column_record[COLUMN_WIDTH*0 +: COLUMN_WIDTH];
    wire [COLUMN_WIDTH-1:0] column_1 = column_record[COLUMN_WIDTH*1 +: COLUMN_WIDTH];
    wire [COLUMN_WIDTH-1:0] column_2 = column_record[COLUMN_WIDTH*2 +: COLUMN_WIDTH];
    wire [COLUMN_WIDTH-1:0] column_3 = column_record[COLUMN_WIDTH*3 +: COLUMN_WIDTH];

    // Chain from west to east. Chain 1 record: far [535], column [534],
    // then as above; chain 2 record: far [536], column [535:534]
    wire                     chain_1_valid;
    wire [CHAIN_1_WIDTH-1:0] chain_1_record;
    wire                     chain_1_taken;
    wire                     chain_2_valid;
    wire [CHAIN_2_WIDTH-1:0] chain_2_record;
    wire                     chain_2_taken;

    merge_stage #(
        .WIDTH (CHAIN_1_WIDTH)
    ) u_chain_1 (
        .clk           (clk),
        .reset_n       (reset_n),
        .scan_en       (scan_en),
        .first_valid   (column_valid[0]),
        .first_record  ({column_0[534], 1'b0, column_0[533:0]}),
        .first_taken   (column_taken[0]),
        .second_valid  (column_valid[1]),
        .second_record ({column_1[534], 1'b1, column_1[533:0]}),
        .second_taken  (column_taken[1]),
        .out_valid     (chain_1_valid),
        .out_record    (chain_1_record),
        .out_taken     (chain_1_taken)
    );

    merge_stage #(
        .WIDTH (CHAIN_2_WIDTH)
    ) u_chain_2 (
        .clk           (clk),
        .reset_n       (reset_n),
        .scan_en       (scan_en),
        .first_valid   (chain_1_valid),
        .first_record  ({chain_1_record[535], 1'b0, chain_1_record[534:0]}),
        .first_taken   (chain_1_taken),
        .second_valid  (column_valid[2]),
        .second_record ({column_2[534], 2'b10, column_2[533:0]}),
        .second_taken  (column_taken[2]),
        .out_valid     (chain_2_valid),
        .out_record    (chain_2_record),
        .out_taken     (chain_2_taken)
    );

    // Last merge into the north register and its skid entry. The merge looks
    // only at the registered occupancy, so wb_ready reaches no further than
    // the north register.
    reg              skid_valid;
    reg  [535:0]     skid_record;
    reg  [535:0]     north_record;
    wire [1:0]       north_choice;
    wire             north_clk;
    wire             skid_clk;

    wire room = ~(wb_valid & skid_valid);
    wire incoming_valid = room & (chain_2_valid | column_valid[3]);

    round_robin #(
        .WIDTH (2)
    ) u_north_arbiter (
        .clk     (clk),
        .reset_n (reset_n),
        .request ({column_valid[3], chain_2_valid}),
        .taken   (incoming_valid),
        .choice  (north_choice)
    );

    assign chain_2_taken = room & north_choice[0];
    assign column_taken[3] = room & north_choice[1];

    wire [CHAIN_2_WIDTH-1:0] incoming = north_choice[1] ? {column_3[534], 2'b11, column_3[533:0]} : chain_2_record;
    wire [535:0]             incoming_north = {incoming[536:534], incoming[532:0]};
    wire                     north_free = ~wb_valid | wb_ready;

    clock_gate u_north_gate (
        .clk         (clk),
        .enable      (north_free & (skid_valid | incoming_valid)),
        .test_enable (scan_en),
        .gated_clk   (north_clk)
    );

    // The skid entry takes every incoming record and keeps it only while it
    // is valid, so that wb_ready drives just the north register's gate.
    clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (incoming_valid),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge north_clk) begin
        north_record <= skid_valid ? skid_record : incoming_north;
    end

    always @(posedge skid_clk) begin
        skid_record <= incoming_north;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            wb_valid <= 1'b0;
            skid_valid <= 1'b0;
            wb_departure <= 8'd0;
        end else begin
            wb_valid <= north_free ? (skid_valid | incoming_valid) : 1'b1;
            skid_valid <= north_free ? (skid_valid & incoming_valid) : (skid_valid | incoming_valid);
            wb_departure <= {8{wb_valid & wb_ready}} & (8'd1 << north_record[535:533]);
        end
    end

    assign wb_addr = north_record[532:512];
    assign wb_data = north_record[511:0];

    // Sweep record copy
    assign record_valid = incoming_valid & incoming[533];
    assign record_line = incoming[532:512];
    assign record_data = incoming[511:0];

endmodule
