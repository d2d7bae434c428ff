// Write-back buffer: two line entries in FIFO order and the output register
// toward the top. The line sequencer reserves an entry when it starts and
// fills it one sub-line at a time; a complete head entry leaves when the top
// has a credit. A clean victim's entry is given back unused.
module writeback_buffer (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,

    // Line sequencer
    input  wire         reserve,
    input  wire [17:0]  reserve_line,
    input  wire         reserve_sweep,
    input  wire         line_write,
    input  wire [17:0]  victim_line,
    input  wire         subline_write,
    input  wire [1:0]   subline,
    input  wire [127:0] subline_data,
    input  wire         finish,
    input  wire         keep,
    output wire         free,

    // Lookup
    input  wire [17:0]  lookup_line,
    output wire         line_match,

    // Toward the top
    output reg          wb_valid,
    output reg  [17:0]  wb_line,
    output reg  [511:0] wb_data,
    output reg          wb_sweep,
    input  wire         wb_credit
);

    reg [1:0]  entry_valid;
    reg [1:0]  entry_complete;
    reg [1:0]  entry_sweep;
    reg [17:0] entry_line_0;
    reg [17:0] entry_line_1;
    reg        head;
    reg        filling;
    reg [1:0]  credits;
    reg        wb_credit_in;

    wire target = entry_valid[head] ? !head : head;
    wire send = entry_complete[head] && (credits != 2'd0);

    assign free = !(entry_valid[0] && entry_valid[1]);

    // Entry state
    always @(posedge clk) begin
        if (!reset_n) begin
            entry_valid <= 2'b00;
            entry_complete <= 2'b00;
            head <= 1'b0;
            filling <= 1'b0;
            credits <= 2'd1;
            wb_credit_in <= 1'b0;
            wb_valid <= 1'b0;
        end else begin
            if (reserve) begin
                entry_valid[target] <= 1'b1;
                filling <= target;
            end
            if (finish && keep)
                entry_complete[filling] <= 1'b1;
            if (finish && !keep)
                entry_valid[filling] <= 1'b0;
            if (send) begin
                entry_valid[head] <= 1'b0;
                entry_complete[head] <= 1'b0;
                head <= !head;
            end
            credits <= credits + {1'b0, wb_credit_in} - {1'b0, send};
            wb_credit_in <= wb_credit;
            wb_valid <= send;
        end
    end

    always @(posedge clk) begin
        if (reserve) begin
            entry_sweep[target] <= reserve_sweep;
        end
        if ((reserve && !target) || (line_write && !filling))
            entry_line_0 <= reserve ? reserve_line : victim_line;
        if ((reserve && target) || (line_write && filling))
            entry_line_1 <= reserve ? reserve_line : victim_line;
    end

    // Entry data, one clock gate per sub-line
    wire [1023:0] entry_data;

    genvar e;
    genvar s;
    generate
        for (e = 0; e < 2; e = e + 1) begin : g_entry
            for (s = 0; s < 4; s = s + 1) begin : g_subline
                wire        gated_clock;
                reg [127:0] data;

                clock_gate u_gate (
                    .clk         (clk),
                    .enable      (subline_write && (filling == e) && (subline == s)),
                    .test_enable (scan_en),
                    .gated_clk   (gated_clock)
                );

                always @(posedge gated_clock) begin
                    data <= subline_data;
                end

                assign entry_data[512 * e + 128 * s +: 128] = data;
            end
        end
    endgenerate

    // Misses wait while their line is here or in the output register
    assign line_match = (entry_valid[0] && (entry_line_0 == lookup_line)) || (entry_valid[1] && (entry_line_1 == lookup_line)) || (wb_valid && (wb_line == lookup_line));

    // Output register
    wire output_clock;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (send),
        .test_enable (scan_en),
        .gated_clk   (output_clock)
    );

    always @(posedge output_clock) begin
        wb_line <= head ? entry_line_1 : entry_line_0;
        wb_data <= entry_data[512 * head +: 512];
    end

    always @(posedge clk) begin
        if (!reset_n)
            wb_sweep <= 1'b0;
        else if (send)
            wb_sweep <= entry_sweep[head];
    end

endmodule
