// Request queue of the slice. A request is captured in the input register and
// then written into an eight-entry FIFO; when the FIFO is empty it is issued
// from the input register in the same cycle. The head stays in the FIFO from
// its issue until the lookup commits it, and a head that has to wait is issued
// again. An increment that names the same counter as the unissued tail entry is
// added to that entry instead, and its credit goes back at once.
module request_queue (
    input  wire        clk,
    input  wire        reset_n,

    input  wire        req_valid,
    input  wire [17:0] req_line,
    input  wire [4:0]  req_index,
    input  wire [2:0]  req_reads,
    input  wire [2:0]  req_writes,
    input  wire        req_sweep,
    input  wire        req_halve,
    output reg         req_credit,

    input  wire        clear_done,
    input  wire        issue,
    input  wire        commit,
    input  wire        replay,

    output wire        candidate_valid,
    output wire [17:0] candidate_line,
    output wire [4:0]  candidate_index,
    output wire [3:0]  candidate_reads,
    output wire [3:0]  candidate_writes,
    output wire        candidate_sweep,
    output wire        candidate_halve
);

    // Input register
    reg        in_valid;
    reg [17:0] in_line;
    reg [4:0]  in_index;
    reg [2:0]  in_reads;
    reg [2:0]  in_writes;
    reg        in_sweep;
    reg        in_halve;

    always @(posedge clk) begin
        in_line <= req_line;
        in_index <= req_index;
        in_reads <= req_reads;
        in_writes <= req_writes;
        in_sweep <= req_sweep;
        in_halve <= req_halve;
    end

    always @(posedge clk) begin
        if (!reset_n)
            in_valid <= 1'b0;
        else
            in_valid <= req_valid;
    end

    // Storage
    reg [17:0] queue_line   [0:7];
    reg [4:0]  queue_index  [0:7];
    reg [3:0]  queue_reads  [0:7];
    reg [3:0]  queue_writes [0:7];
    reg        queue_sweep  [0:7];
    reg        queue_halve  [0:7];

    reg [2:0] head;
    reg [2:0] tail;
    reg [3:0] count;
    reg       head_issued;

    wire       queue_empty = (count == 4'd0);
    wire [2:0] last = tail - 3'd1;
    wire       last_is_head = (count == 4'd1);

    // Issue candidate
    assign candidate_valid = queue_empty ? in_valid : !head_issued;
    assign candidate_line = queue_empty ? in_line : queue_line[head];
    assign candidate_index = queue_empty ? in_index : queue_index[head];
    assign candidate_reads = queue_empty ? {1'b0, in_reads} : queue_reads[head];
    assign candidate_writes = queue_empty ? {1'b0, in_writes} : queue_writes[head];
    assign candidate_sweep = queue_empty ? in_sweep : queue_sweep[head];
    assign candidate_halve = queue_empty ? in_halve : queue_halve[head];

    // Tail merge
    wire [4:0] merged_reads = {1'b0, queue_reads[last]} + {2'b00, in_reads};
    wire [4:0] merged_writes = {1'b0, queue_writes[last]} + {2'b00, in_writes};
    wire       counts_fit = !merged_reads[4] && !merged_writes[4];
    wire       last_open = !(last_is_head && (head_issued || issue));
    wire       same_counter = (queue_line[last] == in_line) && (queue_index[last] == in_index);
    wire       tail_merge = in_valid && !queue_empty && last_open && !in_sweep && !queue_sweep[last] && same_counter && counts_fit;
    wire       push = in_valid && !tail_merge;

    always @(posedge clk) begin
        if (push) begin
            queue_line[tail] <= in_line;
            queue_index[tail] <= in_index;
            queue_reads[tail] <= {1'b0, in_reads};
            queue_writes[tail] <= {1'b0, in_writes};
            queue_sweep[tail] <= in_sweep;
            queue_halve[tail] <= in_halve;
        end
        if (tail_merge) begin
            queue_reads[last] <= merged_reads[3:0];
            queue_writes[last] <= merged_writes[3:0];
        end
    end

    // Pointers
    always @(posedge clk) begin
        if (!reset_n) begin
            head <= 3'd0;
            tail <= 3'd0;
            count <= 4'd0;
            head_issued <= 1'b0;
        end else begin
            if (push)
                tail <= tail + 3'd1;
            if (commit)
                head <= head + 3'd1;
            count <= count + {3'd0, push} - {3'd0, commit};
            if (issue)
                head_issued <= 1'b1;
            else if (commit || replay)
                head_issued <= 1'b0;
        end
    end

    // Credits, eight once the tags are clear
    reg [3:0] credit_pending;
    wire      credit_give = clear_done && (credit_pending != 4'd0);

    always @(posedge clk) begin
        if (!reset_n) begin
            credit_pending <= 4'd8;
            req_credit <= 1'b0;
        end else begin
            credit_pending <= credit_pending + {3'd0, commit} + {3'd0, tail_merge} - {3'd0, credit_give};
            req_credit <= credit_give;
        end
    end

endmodule
