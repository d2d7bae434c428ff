// Counter-cache slice: a 4-way, 64-set cache of counter lines with merge
// entries for misses and a line sequencer for fills and sweep hits. Every
// port is registered inside the slice, and flow control toward the top is by
// credits.
module counter_slice #(
    parameter MERGE_ENTRIES = 12
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         req_valid,
    input  wire [17:0]  req_line,
    input  wire [4:0]   req_index,
    input  wire [2:0]   req_reads,
    input  wire [2:0]   req_writes,
    input  wire         req_sweep,
    input  wire         req_halve,
    output wire         req_credit,

    output wire         fill_req_valid,
    output wire [17:0]  fill_req_line,
    input  wire         fill_req_credit,

    input  wire         fill_valid,
    input  wire [511:0] fill_data,
    output wire         fill_credit,

    output wire         wb_valid,
    output wire [17:0]  wb_line,
    output wire [511:0] wb_data,
    output wire         wb_sweep,
    input  wire         wb_credit,

    output wire         tag_error,

    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out
);

    // Chains are stitched after placement
    assign scan_out = 4'd0;

    // Reset, registered again at the edge
    reg reset_n;

    always @(posedge clk) begin
        reset_n <= rst_n;
    end

    // Request queue
    wire        clear_done;
    wire        issue;
    wire        commit;
    wire        replay;
    wire        candidate_valid;
    wire [17:0] candidate_line;
    wire [4:0]  candidate_index;
    wire [3:0]  candidate_reads;
    wire [3:0]  candidate_writes;
    wire        candidate_sweep;
    wire        candidate_halve;

    request_queue u_request_queue (
        .clk              (clk),
        .reset_n          (reset_n),
        .req_valid        (req_valid),
        .req_line         (req_line),
        .req_index        (req_index),
        .req_reads        (req_reads),
        .req_writes       (req_writes),
        .req_sweep        (req_sweep),
        .req_halve        (req_halve),
        .req_credit       (req_credit),
        .clear_done       (clear_done),
        .issue            (issue),
        .commit           (commit),
        .replay           (replay),
        .candidate_valid  (candidate_valid),
        .candidate_line   (candidate_line),
        .candidate_index  (candidate_index),
        .candidate_reads  (candidate_reads),
        .candidate_writes (candidate_writes),
        .candidate_sweep  (candidate_sweep),
        .candidate_halve  (candidate_halve)
    );

    // Tag lookup
    wire        lookup_valid;
    wire [17:0] lookup_line;
    wire [4:0]  lookup_index;
    wire [3:0]  lookup_reads;
    wire [3:0]  lookup_writes;
    wire        lookup_sweep;
    wire        lookup_halve;
    wire        match_any;
    wire        match_installing;
    wire        free_any;
    wire        partial_overflow;
    wire        writeback_match;
    wire        writeback_free;
    wire        owner_valid;
    wire        sequencer_idle;
    wire        alloc_commit;
    wire        sweep_hit_commit;
    wire [1:0]  hit_way;
    wire        cmp_hit;
    wire        cmp_update;
    wire        cmp_alloc;
    wire [1:0]  cmp_way;
    wire [5:0]  cmp_set;
    wire [4:0]  cmp_index;
    wire        holds_issue;
    wire        tag_read;
    wire [5:0]  read_set;
    wire        tag_write;
    wire        tag_bank;
    wire [27:0] tag_word;
    wire        install_done;
    wire [5:0]  sequencer_set;
    wire [1:0]  sequencer_way;
    wire [55:0] tag_words;
    wire [2:0]  sequencer_plru;
    wire [3:0]  sequencer_dirty;

    tag_lookup u_tag_lookup (
        .clk                   (clk),
        .reset_n               (reset_n),
        .candidate_valid       (candidate_valid),
        .candidate_line        (candidate_line),
        .candidate_index       (candidate_index),
        .candidate_reads       (candidate_reads),
        .candidate_writes      (candidate_writes),
        .candidate_sweep       (candidate_sweep),
        .candidate_halve       (candidate_halve),
        .issue                 (issue),
        .commit                (commit),
        .replay                (replay),
        .clear_done            (clear_done),
        .lookup_valid          (lookup_valid),
        .lookup_line           (lookup_line),
        .lookup_index          (lookup_index),
        .lookup_reads          (lookup_reads),
        .lookup_writes         (lookup_writes),
        .lookup_sweep          (lookup_sweep),
        .lookup_halve          (lookup_halve),
        .match_any             (match_any),
        .match_installing      (match_installing),
        .free_any              (free_any),
        .partial_overflow      (partial_overflow),
        .writeback_match       (writeback_match),
        .writeback_free        (writeback_free),
        .owner_valid           (owner_valid),
        .sequencer_idle        (sequencer_idle),
        .alloc_commit          (alloc_commit),
        .sweep_hit_commit      (sweep_hit_commit),
        .hit_way               (hit_way),
        .cmp_hit               (cmp_hit),
        .cmp_update            (cmp_update),
        .cmp_alloc             (cmp_alloc),
        .cmp_way               (cmp_way),
        .cmp_set               (cmp_set),
        .cmp_index             (cmp_index),
        .sequencer_holds_issue (holds_issue),
        .sequencer_tag_read    (tag_read),
        .sequencer_read_set    (read_set),
        .sequencer_tag_write   (tag_write),
        .sequencer_tag_bank    (tag_bank),
        .sequencer_tag_word    (tag_word),
        .install_done          (install_done),
        .sequencer_set         (sequencer_set),
        .sequencer_way         (sequencer_way),
        .tag_words             (tag_words),
        .sequencer_plru        (sequencer_plru),
        .sequencer_dirty       (sequencer_dirty),
        .tag_error             (tag_error)
    );

    // Merge entries
    wire [MERGE_ENTRIES-1:0] match;
    wire [MERGE_ENTRIES-1:0] free_lowest;
    wire        fill_arrive;
    wire [3:0]  fill_entry;
    wire [3:0]  head_entry;
    wire        entry_mark;
    wire        entry_release;
    wire [17:0] entry_line;
    wire        entry_sweep;
    wire        entry_halve;

    merge_table #(
        .MERGE_ENTRIES (MERGE_ENTRIES)
    ) u_merge_table (
        .clk               (clk),
        .reset_n           (reset_n),
        .lookup_line       (lookup_line),
        .lookup_sweep      (lookup_sweep),
        .lookup_halve      (lookup_halve),
        .alloc_commit      (alloc_commit),
        .match             (match),
        .match_any         (match_any),
        .match_installing  (match_installing),
        .free_lowest       (free_lowest),
        .free_any          (free_any),
        .fill_req_valid    (fill_req_valid),
        .fill_req_line     (fill_req_line),
        .fill_req_credit   (fill_req_credit),
        .fill_arrive       (fill_arrive),
        .fill_entry        (fill_entry),
        .sequencer_entry   (head_entry),
        .sequencer_mark    (entry_mark),
        .sequencer_release (entry_release),
        .entry_line        (entry_line),
        .entry_sweep       (entry_sweep),
        .entry_halve       (entry_halve)
    );

    // Counter arithmetic and data SRAMs
    wire         sram_read;
    wire         sram_write;
    wire [1:0]   subline;
    wire         sequencer_install;
    wire         sequencer_sweep_hit;
    wire         sequencer_halve;
    wire         operand_load;
    wire [127:0] landing_subline;
    wire [127:0] writeback_subline;

    counter_update #(
        .MERGE_ENTRIES (MERGE_ENTRIES)
    ) u_counter_update (
        .clk                 (clk),
        .reset_n             (reset_n),
        .scan_en             (scan_en),
        .lookup_index        (lookup_index),
        .lookup_reads        (lookup_reads),
        .lookup_writes       (lookup_writes),
        .match               (match),
        .free_lowest         (free_lowest),
        .partial_overflow    (partial_overflow),
        .cmp_hit             (cmp_hit),
        .cmp_update          (cmp_update),
        .cmp_alloc           (cmp_alloc),
        .cmp_way             (cmp_way),
        .cmp_set             (cmp_set),
        .cmp_index           (cmp_index),
        .sequencer_read      (sram_read),
        .sequencer_write     (sram_write),
        .sequencer_way       (sequencer_way),
        .sequencer_set       (sequencer_set),
        .sequencer_subline   (subline),
        .sequencer_entry     (head_entry),
        .sequencer_install   (sequencer_install),
        .sequencer_sweep_hit (sequencer_sweep_hit),
        .sequencer_halve     (sequencer_halve),
        .sequencer_load      (operand_load),
        .landing_subline     (landing_subline),
        .writeback_subline   (writeback_subline)
    );

    // Landing buffers and line sequencer
    wire        writeback_reserve;
    wire [17:0] writeback_reserve_line;
    wire        writeback_reserve_sweep;
    wire        writeback_line_write;
    wire [17:0] writeback_victim_line;
    wire        writeback_write;
    wire        writeback_finish;
    wire        writeback_keep;

    fill_install u_fill_install (
        .clk                     (clk),
        .reset_n                 (reset_n),
        .scan_en                 (scan_en),
        .fill_valid              (fill_valid),
        .fill_data               (fill_data),
        .fill_credit             (fill_credit),
        .fill_arrive             (fill_arrive),
        .fill_entry              (fill_entry),
        .head_entry              (head_entry),
        .entry_line              (entry_line),
        .entry_sweep             (entry_sweep),
        .entry_halve             (entry_halve),
        .entry_mark              (entry_mark),
        .entry_release           (entry_release),
        .lookup_valid            (lookup_valid),
        .lookup_line             (lookup_line),
        .lookup_halve            (lookup_halve),
        .sweep_hit_commit        (sweep_hit_commit),
        .hit_way                 (hit_way),
        .holds_issue             (holds_issue),
        .owner_valid             (owner_valid),
        .idle                    (sequencer_idle),
        .tag_read                (tag_read),
        .read_set                (read_set),
        .tag_write               (tag_write),
        .tag_bank                (tag_bank),
        .tag_word                (tag_word),
        .install_done            (install_done),
        .set                     (sequencer_set),
        .way                     (sequencer_way),
        .tag_words               (tag_words),
        .plru                    (sequencer_plru),
        .dirty                   (sequencer_dirty),
        .sram_read               (sram_read),
        .sram_write              (sram_write),
        .subline                 (subline),
        .install                 (sequencer_install),
        .sweep_hit               (sequencer_sweep_hit),
        .halve                   (sequencer_halve),
        .operand_load            (operand_load),
        .landing_subline         (landing_subline),
        .writeback_free          (writeback_free),
        .writeback_reserve       (writeback_reserve),
        .writeback_reserve_line  (writeback_reserve_line),
        .writeback_reserve_sweep (writeback_reserve_sweep),
        .writeback_line_write    (writeback_line_write),
        .writeback_victim_line   (writeback_victim_line),
        .writeback_write         (writeback_write),
        .writeback_finish        (writeback_finish),
        .writeback_keep          (writeback_keep)
    );

    // Write-back buffer
    writeback_buffer u_writeback_buffer (
        .clk           (clk),
        .reset_n       (reset_n),
        .scan_en       (scan_en),
        .reserve       (writeback_reserve),
        .reserve_line  (writeback_reserve_line),
        .reserve_sweep (writeback_reserve_sweep),
        .line_write    (writeback_line_write),
        .victim_line   (writeback_victim_line),
        .subline_write (writeback_write),
        .subline       (subline),
        .subline_data  (writeback_subline),
        .finish        (writeback_finish),
        .keep          (writeback_keep),
        .free          (writeback_free),
        .lookup_line   (lookup_line),
        .line_match    (writeback_match),
        .wb_valid      (wb_valid),
        .wb_line       (wb_line),
        .wb_data       (wb_data),
        .wb_sweep      (wb_sweep),
        .wb_credit     (wb_credit)
    );

endmodule
