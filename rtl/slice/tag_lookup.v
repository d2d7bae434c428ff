// Tag lookup of the slice. The issued request reads both tag SRAMs at its
// set; in the next cycle the four ways are compared, and together with the
// merge entries, the write-back buffer, way ownership and the partial counts
// the request is decided: hit, merge, allocate, sweep hit, or wait and replay.
// Dirty bits and pseudo-LRU state live here in flops. After reset the tag
// SRAMs are cleared one set per cycle before any request is issued.
module tag_lookup (
    input  wire        clk,
    input  wire        reset_n,

    // Issue candidate
    input  wire        candidate_valid,
    input  wire [17:0] candidate_line,
    input  wire [4:0]  candidate_index,
    input  wire [3:0]  candidate_reads,
    input  wire [3:0]  candidate_writes,
    input  wire        candidate_sweep,
    input  wire        candidate_halve,
    output wire        issue,
    output wire        commit,
    output wire        replay,
    output reg         clear_done,

    // Request in lookup
    output reg         lookup_valid,
    output reg  [17:0] lookup_line,
    output reg  [4:0]  lookup_index,
    output reg  [3:0]  lookup_reads,
    output reg  [3:0]  lookup_writes,
    output reg         lookup_sweep,
    output reg         lookup_halve,

    // Checks from the other units
    input  wire        match_any,
    input  wire        match_installing,
    input  wire        free_any,
    input  wire        partial_overflow,
    input  wire        writeback_match,
    input  wire        writeback_free,
    input  wire        owner_valid,
    input  wire        sequencer_idle,

    // Decision
    output wire        alloc_commit,
    output wire        sweep_hit_commit,
    output wire [1:0]  hit_way,
    output reg         cmp_hit,
    output reg         cmp_update,
    output reg         cmp_alloc,
    output reg  [1:0]  cmp_way,
    output reg  [5:0]  cmp_set,
    output reg  [4:0]  cmp_index,

    // Line sequencer
    input  wire        sequencer_holds_issue,
    input  wire        sequencer_tag_read,
    input  wire [5:0]  sequencer_read_set,
    input  wire        sequencer_tag_write,
    input  wire        sequencer_tag_bank,
    input  wire [27:0] sequencer_tag_word,
    input  wire        install_done,
    input  wire [5:0]  sequencer_set,
    input  wire [1:0]  sequencer_way,
    output wire [55:0] tag_words,
    output wire [2:0]  sequencer_plru,
    output wire [3:0]  sequencer_dirty,

    output reg         tag_error
);

    // Tag clear after reset
    reg [5:0] clear_set;

    always @(posedge clk) begin
        if (!reset_n) begin
            clear_set <= 6'd0;
            clear_done <= 1'b0;
        end else if (!clear_done) begin
            clear_set <= clear_set + 6'd1;
            clear_done <= (clear_set == 6'd63);
        end
    end

    // Issue, at most every second cycle
    wire slot_free = clear_done && !lookup_valid && !sequencer_holds_issue;

    assign issue = candidate_valid && slot_free;

    // Tag SRAM port
    wire       tag_read = issue || sequencer_tag_read;
    wire       tag_write = !clear_done || sequencer_tag_write;
    wire       low_enable = tag_read || !clear_done || (sequencer_tag_write && !sequencer_tag_bank);
    wire       high_enable = tag_read || !clear_done || (sequencer_tag_write && sequencer_tag_bank);
    wire [27:0] write_word = clear_done ? sequencer_tag_word : 28'd0;
    reg  [5:0] tag_address;

    always @(*) begin
        if (!clear_done)
            tag_address = clear_set;
        else if (sequencer_tag_write)
            tag_address = sequencer_set;
        else if (sequencer_tag_read)
            tag_address = sequencer_read_set;
        else
            tag_address = candidate_line[5:0];
    end

    tag_sram u_tag_low (
        .clk          (clk),
        .chip_enable  (low_enable),
        .write_enable (tag_write),
        .address      (tag_address),
        .write_data   (write_word),
        .read_data    (tag_words[27:0])
    );

    tag_sram u_tag_high (
        .clk          (clk),
        .chip_enable  (high_enable),
        .write_enable (tag_write),
        .address      (tag_address),
        .write_data   (write_word),
        .read_data    (tag_words[55:28])
    );

    // Lookup register
    always @(posedge clk) begin
        lookup_line <= candidate_line;
        lookup_index <= candidate_index;
        lookup_reads <= candidate_reads;
        lookup_writes <= candidate_writes;
        lookup_sweep <= candidate_sweep;
        lookup_halve <= candidate_halve;
    end

    reg sequencer_read_done;

    always @(posedge clk) begin
        if (!reset_n) begin
            lookup_valid <= 1'b0;
            sequencer_read_done <= 1'b0;
        end else begin
            lookup_valid <= issue;
            sequencer_read_done <= sequencer_tag_read;
        end
    end

    // Way compare and parity; a word with bad parity still counts as valid
    // with the tag it holds
    wire [3:0] way_match;
    wire [3:0] way_bad;

    genvar way;
    generate
        for (way = 0; way < 4; way = way + 1) begin : g_way
            wire [13:0] word = tag_words[14 * way +: 14];
            assign way_match[way] = word[12] && (word[11:0] == lookup_line[17:6]);
            assign way_bad[way] = ^word;
        end
    endgenerate

    always @(posedge clk) begin
        if (!reset_n)
            tag_error <= 1'b0;
        else
            tag_error <= (lookup_valid || sequencer_read_done) && (way_bad != 4'd0);
    end

    wire       hit_any = (way_match != 4'd0);
    wire [5:0] lookup_set = lookup_line[5:0];
    // A sequence owns the data SRAM of its way, in every set
    wire       owned = owner_valid && (sequencer_way == hit_way);

    assign hit_way = way_match[0] ? 2'd0 : way_match[1] ? 2'd1 : way_match[2] ? 2'd2 : 2'd3;

    // Decision
    wire increment = lookup_valid && !lookup_sweep;
    wire sweep = lookup_valid && lookup_sweep;
    wire merge_commit = increment && match_any && !match_installing && !partial_overflow;
    wire hit_commit = increment && !match_any && hit_any && !owned;

    assign alloc_commit = lookup_valid && !match_any && !hit_any && free_any && !writeback_match;
    assign sweep_hit_commit = sweep && !match_any && hit_any && sequencer_idle && writeback_free;
    assign commit = merge_commit || hit_commit || alloc_commit || sweep_hit_commit;
    assign replay = lookup_valid && !commit;

    // Compare register
    always @(posedge clk) begin
        if (!reset_n) begin
            cmp_hit <= 1'b0;
            cmp_update <= 1'b0;
        end else begin
            cmp_hit <= hit_commit;
            cmp_update <= merge_commit || alloc_commit;
        end
    end

    always @(posedge clk) begin
        cmp_alloc <= alloc_commit;
        cmp_way <= hit_way;
        cmp_set <= lookup_set;
        cmp_index <= lookup_index;
    end

    // Dirty bits and pseudo-LRU state. A PLRU set points at its least recent
    // way: bit 0 picks the pair, bits 1 and 2 the way within pairs 0-1 and 2-3.
    wire [255:0] dirty;
    wire [191:0] plru;

    genvar set;
    generate
        for (set = 0; set < 64; set = set + 1) begin : g_set
            wire hit_here = hit_commit && (lookup_set == set);
            wire sweep_here = sweep_hit_commit && (lookup_set == set);
            wire install_here = install_done && (sequencer_set == set);
            wire touch = hit_here || install_here;
            wire [1:0] touch_way = hit_here ? hit_way : sequencer_way;
            reg  [2:0] lru;

            for (way = 0; way < 4; way = way + 1) begin : g_dirty
                wire mark = (hit_here && (hit_way == way)) || (install_here && (sequencer_way == way));
                wire clean = sweep_here && (hit_way == way);
                reg  bit_dirty;

                always @(posedge clk) begin
                    if (!reset_n)
                        bit_dirty <= 1'b0;
                    else if (mark)
                        bit_dirty <= 1'b1;
                    else if (clean)
                        bit_dirty <= 1'b0;
                end

                assign dirty[4 * set + way] = bit_dirty;
            end

            always @(posedge clk) begin
                if (!reset_n) begin
                    lru <= 3'd0;
                end else if (touch) begin
                    lru[0] <= !touch_way[1];
                    if (!touch_way[1])
                        lru[1] <= !touch_way[0];
                    else
                        lru[2] <= !touch_way[0];
                end
            end

            assign plru[3 * set +: 3] = lru;
        end
    endgenerate

    assign sequencer_plru = plru[3 * sequencer_set +: 3];
    assign sequencer_dirty = dirty[4 * sequencer_set +: 4];

endmodule
