// Counter arithmetic beside the data SRAMs. A hit reads its sub-line in the
// read cycle and writes it back in the next with one counter raised by the
// amount, saturating at 16 bits. A merge or an allocation adds the amount to
// a partial count of its merge entry in the read cycle. For the line
// sequencer, a sub-line from a landing buffer or a data SRAM is halved if
// asked and added to the entry's partial counts, and the result goes to the
// data SRAM or the write-back buffer.
module counter_update #(
    parameter MERGE_ENTRIES = 12
) (
    input  wire                     clk,
    input  wire                     reset_n,
    input  wire                     scan_en,

    // Lookup
    input  wire [4:0]               lookup_index,
    input  wire [3:0]               lookup_reads,
    input  wire [3:0]               lookup_writes,
    input  wire [MERGE_ENTRIES-1:0] match,
    input  wire [MERGE_ENTRIES-1:0] free_lowest,
    output wire                     partial_overflow,

    // Compare register
    input  wire                     cmp_hit,
    input  wire                     cmp_update,
    input  wire                     cmp_alloc,
    input  wire [1:0]               cmp_way,
    input  wire [5:0]               cmp_set,
    input  wire [4:0]               cmp_index,

    // Line sequencer
    input  wire                     sequencer_read,
    input  wire                     sequencer_write,
    input  wire [1:0]               sequencer_way,
    input  wire [5:0]               sequencer_set,
    input  wire [1:0]               sequencer_subline,
    input  wire [3:0]               sequencer_entry,
    input  wire                     sequencer_install,
    input  wire                     sequencer_sweep_hit,
    input  wire                     sequencer_halve,
    input  wire                     sequencer_load,
    input  wire [127:0]             landing_subline,
    output wire [127:0]             writeback_subline
);

    localparam COUNT_BITS = 256 * MERGE_ENTRIES;

    // Amount of a request
    wire [4:0] amount = {1'b0, lookup_reads} + {1'b0, lookup_writes};

    // Partial counts, 32 of 8 bits for every merge entry
    wire [COUNT_BITS-1:0] partial;
    reg  [MERGE_ENTRIES-1:0] cmp_entry;
    reg  [7:0] update_sum;

    genvar e;
    genvar c;
    generate
        for (e = 0; e < MERGE_ENTRIES; e = e + 1) begin : g_entry
            for (c = 0; c < 32; c = c + 1) begin : g_count
                wire at_index = (cmp_index == c);
                wire load = cmp_update && cmp_entry[e] && (cmp_alloc || at_index);
                reg  [7:0] count;

                always @(posedge clk) begin
                    if (load)
                        count <= at_index ? update_sum : 8'd0;
                end

                assign partial[256 * e + 8 * c +: 8] = count;
            end
        end
    endgenerate

    // Overflow check in the lookup cycle
    reg [7:0] selected;
    integer i;

    always @(*) begin
        selected = 8'd0;
        for (i = 0; i < MERGE_ENTRIES; i = i + 1)
            selected = selected | (partial[256 * i + 8 * lookup_index +: 8] & {8{match[i]}});
    end

    wire [8:0] partial_sum = {1'b0, selected} + {4'd0, amount};

    // The limit leaves room for the largest amount that any rule of counting
    // can form (45), so the lookup does not depend on the amount.
    assign partial_overflow = (selected > 8'd210);

    // Read and write stages. An allocation matches no entry, so its sum is
    // the amount alone.
    reg [4:0] read_amount;
    reg [4:0] write_amount;
    reg       write_hit;
    reg [1:0] write_way;
    reg [5:0] write_set;
    reg [4:0] write_index;

    always @(posedge clk) begin
        cmp_entry <= (match != {MERGE_ENTRIES{1'b0}}) ? match : free_lowest;
        update_sum <= partial_sum[7:0];
        read_amount <= amount;
        write_amount <= read_amount;
        write_way <= cmp_way;
        write_set <= cmp_set;
        write_index <= cmp_index;
    end

    always @(posedge clk) begin
        if (!reset_n)
            write_hit <= 1'b0;
        else
            write_hit <= cmp_hit;
    end

    // Data SRAMs, one per way
    wire [511:0] read_data;
    wire [127:0] hit_word;
    wire [127:0] sequencer_result;
    wire [7:0]   request_address = cmp_hit ? {cmp_set, cmp_index[4:3]} : {write_set, write_index[4:3]};

    genvar way;
    generate
        for (way = 0; way < 4; way = way + 1) begin : g_way
            wire request_read = cmp_hit && (cmp_way == way);
            wire request_write = write_hit && (write_way == way);
            wire sequencer_here = (sequencer_read || sequencer_write) && (sequencer_way == way);
            wire chip_enable = request_read || request_write || sequencer_here;
            wire write_enable = request_write || (sequencer_write && (sequencer_way == way));
            wire [7:0] address = sequencer_here ? {sequencer_set, sequencer_subline} : request_address;
            wire [127:0] write_data = sequencer_here ? sequencer_result : hit_word;

            data_sram u_data (
                .clk          (clk),
                .chip_enable  (chip_enable),
                .write_enable (write_enable),
                .address      (address),
                .write_data   (write_data),
                .read_data    (read_data[128 * way +: 128])
            );
        end
    endgenerate

    // Hit: one counter of the sub-line raised
    wire [127:0] hit_read = read_data[128 * write_way +: 128];
    wire [15:0]  old_counter = hit_read[16 * write_index[2:0] +: 16];
    wire [16:0]  raised = {1'b0, old_counter} + {12'd0, write_amount};
    wire [15:0]  new_counter = raised[16] ? 16'hffff : raised[15:0];

    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
            assign hit_word[16 * slot +: 16] = (write_index[2:0] == slot) ? new_counter : hit_read[16 * slot +: 16];
        end
    endgenerate

    // Line sequencer: halve, then add the partial counts. The landing
    // sub-line and its partial counts are registered in the read slot before
    // the write, to keep their selection out of the write cycle.
    reg [63:0] entry_counts;

    always @(*) begin
        entry_counts = 64'd0;
        for (i = 0; i < MERGE_ENTRIES; i = i + 1) begin
            if (sequencer_entry == i[3:0])
                entry_counts = partial[256 * i + 64 * sequencer_subline +: 64];
        end
    end

    wire        operand_clock;
    reg [127:0] landing_operand;
    reg [63:0]  operand_counts;

    clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (sequencer_load),
        .test_enable (scan_en),
        .gated_clk   (operand_clock)
    );

    always @(posedge operand_clock) begin
        landing_operand <= landing_subline;
        operand_counts <= entry_counts;
    end

    wire [127:0] sequencer_read_data = read_data[128 * sequencer_way +: 128];
    wire [127:0] operand = sequencer_sweep_hit ? sequencer_read_data : landing_operand;

    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_line
            wire [15:0] value = operand[16 * slot +: 16];
            wire [15:0] halved = sequencer_halve ? {1'b0, value[15:1]} : value;
            wire [7:0]  addend = sequencer_sweep_hit ? 8'd0 : operand_counts[8 * slot +: 8];
            wire [16:0] total = {1'b0, halved} + {9'd0, addend};

            assign sequencer_result[16 * slot +: 16] = total[16] ? 16'hffff : total[15:0];
        end
    endgenerate

    assign writeback_subline = sequencer_install ? sequencer_read_data : sequencer_result;

endmodule
