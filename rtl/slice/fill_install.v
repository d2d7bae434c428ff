// Landing buffers and the line sequencer. Fills land in two buffers and are
// handled in arrival order, one sequence at a time: an increment entry is
// installed over eleven cycles (victim choice, four read and write pairs, tag
// write), a sweep entry is sent to the write-back buffer as a sweep record,
// and a sweep hit reads, halves and records the four sub-lines of its way.
// The sequencer owns the way it works on, so hits to that way wait.
module fill_install (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,

    // Fills
    input  wire         fill_valid,
    input  wire [511:0] fill_data,
    output reg          fill_credit,
    output wire         fill_arrive,
    input  wire [3:0]   fill_entry,

    // Merge entry of the landing buffer in turn
    output wire [3:0]   head_entry,
    input  wire [17:0]  entry_line,
    input  wire         entry_sweep,
    input  wire         entry_halve,
    output wire         entry_mark,
    output wire         entry_release,

    // Lookup
    input  wire         lookup_valid,
    input  wire [17:0]  lookup_line,
    input  wire         lookup_halve,
    input  wire         sweep_hit_commit,
    input  wire [1:0]   hit_way,
    output wire         holds_issue,
    output wire         owner_valid,
    output wire         idle,

    // Tags
    output wire         tag_read,
    output wire [5:0]   read_set,
    output wire         tag_write,
    output wire         tag_bank,
    output wire [27:0]  tag_word,
    output wire         install_done,
    output reg  [5:0]   set,
    output reg  [1:0]   way,
    input  wire [55:0]  tag_words,
    input  wire [2:0]   plru,
    input  wire [3:0]   dirty,

    // Counter arithmetic
    output wire         sram_read,
    output wire         sram_write,
    output reg  [1:0]   subline,
    output reg          install,
    output reg          sweep_hit,
    output reg          halve,
    output wire         operand_load,
    output wire [127:0] landing_subline,

    // Write-back buffer
    input  wire         writeback_free,
    output wire         writeback_reserve,
    output wire [17:0]  writeback_reserve_line,
    output wire         writeback_reserve_sweep,
    output wire         writeback_line_write,
    output wire [17:0]  writeback_victim_line,
    output wire         writeback_write,
    output wire         writeback_finish,
    output wire         writeback_keep
);

    // Landing buffers. The buffer next in line is clocked while it is free,
    // so it takes fill_data straight from the port; the registered fill_valid
    // then marks it full, and its clock stops from that cycle on.
    reg        fill_valid_in;
    reg  [1:0] landing_full;
    reg        write_slot;
    reg        read_slot;
    reg  [3:0] landing_entry [0:1];

    wire       next_slot = write_slot ^ fill_valid_in;
    wire [1:0] capture = ~landing_full & {next_slot, !next_slot};
    wire       landing_clock_0;
    wire       landing_clock_1;

    clock_gate u_landing_gate_0 (
        .clk         (clk),
        .enable      (capture[0]),
        .test_enable (scan_en),
        .gated_clk   (landing_clock_0)
    );

    clock_gate u_landing_gate_1 (
        .clk         (clk),
        .enable      (capture[1]),
        .test_enable (scan_en),
        .gated_clk   (landing_clock_1)
    );

    reg [511:0] landing_0;
    reg [511:0] landing_1;

    always @(posedge landing_clock_0) begin
        landing_0 <= fill_data;
    end

    always @(posedge landing_clock_1) begin
        landing_1 <= fill_data;
    end

    wire [511:0] landing_head = read_slot ? landing_1 : landing_0;

    assign landing_subline = landing_head[128 * subline +: 128];
    assign head_entry = landing_entry[read_slot];
    assign fill_arrive = fill_valid_in;

    always @(posedge clk) begin
        if (fill_valid_in)
            landing_entry[write_slot] <= fill_entry;
    end

    // Sequencer steps: 1 victim, 2 idle, odd 3 to 9 read, even 4 to 10 write,
    // tag write in 10. Sweep sequences begin at 3.
    reg [3:0]  step;
    reg [11:0] new_tag;
    reg [11:0] victim_tag;
    reg [13:0] partner_word;
    reg        victim_dirty;

    wire landing_ready = landing_full[read_slot];
    wire start = (step == 4'd0) && landing_ready && writeback_free && !lookup_valid;
    wire read_step = step[0] && (step >= 4'd3);
    wire write_step = !step[0] && (step >= 4'd4);
    wire finish = (step == 4'd10);
    wire landing_done = finish && !sweep_hit;

    always @(posedge clk) begin
        if (!reset_n) begin
            fill_valid_in <= 1'b0;
            landing_full <= 2'b00;
            write_slot <= 1'b0;
            read_slot <= 1'b0;
            fill_credit <= 1'b0;
        end else begin
            fill_valid_in <= fill_valid;
            if (fill_valid_in) begin
                landing_full[write_slot] <= 1'b1;
                write_slot <= !write_slot;
            end
            if (landing_done) begin
                landing_full[read_slot] <= 1'b0;
                read_slot <= !read_slot;
            end
            fill_credit <= landing_done;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            step <= 4'd0;
            install <= 1'b0;
            sweep_hit <= 1'b0;
        end else if (start) begin
            step <= entry_sweep ? 4'd3 : 4'd1;
            install <= !entry_sweep;
            sweep_hit <= 1'b0;
        end else if (sweep_hit_commit) begin
            step <= 4'd3;
            install <= 1'b0;
            sweep_hit <= 1'b1;
        end else if (finish) begin
            step <= 4'd0;
        end else if (step != 4'd0) begin
            step <= step + 4'd1;
        end
    end

    // Victim: the lowest invalid way, else the pseudo-LRU way
    wire [3:0]  valid = {tag_words[54], tag_words[40], tag_words[26], tag_words[12]};
    wire [1:0]  lru_way = plru[0] ? (plru[2] ? 2'd3 : 2'd2) : (plru[1] ? 2'd1 : 2'd0);
    wire [1:0]  victim = !valid[0] ? 2'd0 : !valid[1] ? 2'd1 : !valid[2] ? 2'd2 : !valid[3] ? 2'd3 : lru_way;
    wire [1:0]  partner_way = victim ^ 2'd1;
    wire [11:0] victim_tag_read = tag_words[14 * victim +: 12];
    wire [13:0] partner = tag_words[14 * partner_way +: 14];

    always @(posedge clk) begin
        if (start) begin
            set <= entry_line[5:0];
            new_tag <= entry_line[17:6];
            halve <= entry_sweep && entry_halve;
            subline <= 2'd0;
        end else if (sweep_hit_commit) begin
            set <= lookup_line[5:0];
            way <= hit_way;
            halve <= lookup_halve;
            subline <= 2'd0;
        end else if (write_step) begin
            subline <= subline + 2'd1;
        end
        if (step == 4'd1) begin
            way <= victim;
            victim_tag <= victim_tag_read;
            partner_word <= partner;
            victim_dirty <= valid[victim] && dirty[victim];
        end
    end

    // Ownership and the issue slot
    assign idle = (step == 4'd0);
    assign owner_valid = (step >= 4'd2) && (install || sweep_hit);
    assign holds_issue = start || install_done;

    // Tags
    wire [13:0] new_word = {~^new_tag, 1'b1, new_tag};

    assign tag_read = start && !entry_sweep;
    assign read_set = entry_line[5:0];
    assign install_done = finish && install;
    assign tag_write = install_done;
    assign tag_bank = way[1];
    assign tag_word = way[0] ? {new_word, partner_word} : {partner_word, new_word};

    // Merge entry
    assign entry_mark = start;
    assign entry_release = landing_done;

    // Data SRAM slots
    assign sram_read = read_step && (install || sweep_hit);
    assign sram_write = write_step && (install || (sweep_hit && halve));
    assign operand_load = read_step && !sweep_hit;

    // Write-back entry
    assign writeback_reserve = start || sweep_hit_commit;
    assign writeback_reserve_line = start ? entry_line : lookup_line;
    assign writeback_reserve_sweep = !start || entry_sweep;
    assign writeback_line_write = install && (step == 4'd2);
    assign writeback_victim_line = {victim_tag, set};
    assign writeback_write = write_step && (!install || victim_dirty);
    assign writeback_finish = finish;
    assign writeback_keep = !install || victim_dirty;

endmodule
