// Epoch sweep. The walker sends one sweep operation per line through the
// slices' request path, the halved records come back through the write-back
// merge into the record buffers, and the extractor feeds each counter to the
// histogram and the hot-page queue. BUSY falls and EPOCH counts up once the
// last record has passed the histogram and its reports are queued.
module sweep (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         start,
    input  wire         keep,
    input  wire [20:0]  base,
    input  wire [21:0]  count,
    input  wire [15:0]  threshold,
    output reg          busy,
    output reg  [21:0]  epoch,
    output wire         op_valid,
    output wire [20:0]  op_line,
    output reg          op_halve,
    input  wire         op_grant,
    input  wire         record_valid,
    input  wire [20:0]  record_line,
    input  wire [511:0] record_data,
    output wire         hot_valid,
    input  wire         hot_ready,
    output wire [63:0]  hot_data,
    output wire [511:0] histogram_bins
);

    wire        walker_idle;
    wire        extractor_idle;
    wire        record_freed;
    wire        value_valid;
    wire [15:0] value;
    wire        report_valid;
    wire [63:0] report;
    wire [3:0]  queue_count;

    // Control
    // A start while busy is ignored, and so is its histogram clear
    wire begin_sweep = start & ~busy;
    wire finish = busy & walker_idle & extractor_idle;

    always @(posedge clk) begin
        if (!reset_n) begin
            busy <= 1'b0;
            epoch <= 22'd0;
            op_halve <= 1'b0;
        end else begin
            if (begin_sweep) begin
                busy <= 1'b1;
                op_halve <= ~keep;
            end else if (finish) begin
                busy <= 1'b0;
            end
            if (finish) begin
                epoch <= epoch + 22'd1;
            end
        end
    end

    // The walker sees a freed buffer one cycle late, which only delays its
    // next operation, to keep the hot queue's count off its issue path.
    reg record_freed_late;

    always @(posedge clk) begin
        if (!reset_n)
            record_freed_late <= 1'b0;
        else
            record_freed_late <= record_freed;
    end

    sweep_walker u_walker (
        .clk          (clk),
        .reset_n      (reset_n),
        .start        (begin_sweep),
        .base         (base),
        .count        (count),
        .op_valid     (op_valid),
        .op_line      (op_line),
        .op_grant     (op_grant),
        .record_freed (record_freed_late),
        .idle         (walker_idle)
    );

    hot_page_extractor u_extractor (
        .clk          (clk),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
        .record_valid (record_valid),
        .record_line  (record_line),
        .record_data  (record_data),
        .threshold    (threshold),
        .epoch        (epoch),
        .queue_count  (queue_count),
        .value_valid  (value_valid),
        .value        (value),
        .report_valid (report_valid),
        .report       (report),
        .record_freed (record_freed),
        .idle         (extractor_idle)
    );

    histogram u_histogram (
        .clk         (clk),
        .reset_n     (reset_n),
        .clear       (begin_sweep),
        .value_valid (value_valid),
        .value       (value),
        .totals      (histogram_bins)
    );

    hot_queue u_hot_queue (
        .clk       (clk),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .push      (report_valid),
        .report    (report),
        .count     (queue_count),
        .hot_valid (hot_valid),
        .hot_ready (hot_ready),
        .hot_data  (hot_data)
    );

endmodule
