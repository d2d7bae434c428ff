// Fill requests of the eight slices onto the north port. Each slice has a
// two-entry buffer that keeps a request behind that slice's write-backs, an
// 8:1 round-robin picks among the eligible heads, and the line address is
// rebuilt into the north register, which has one skid entry. Each accepted
// request pushes its slice number onto the order FIFO, which routes the
// responses.
module fill_request_merge (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire [7:0]   slice_fill_req_valid,
    input  wire [143:0] slice_fill_req_line,
    output wire [7:0]   slice_fill_req_credit,
    input  wire [7:0]   slice_wb_valid,
    input  wire [7:0]   wb_departure,
    output reg          fill_req_valid,
    input  wire         fill_req_ready,
    output reg  [20:0]  fill_req_addr,
    output reg          request_accepted,
    input  wire         order_pop,
    output wire [2:0]   order_head
);

    wire [7:0]   eligible;
    wire [143:0] head_line;
    wire [7:0]   choice;
    wire [7:0]   grant;

    genvar slice;

    generate
        for (slice = 0; slice < 8; slice = slice + 1) begin : g_slice
            fill_request_buffer u_buffer (
                .clk          (clk),
                .reset_n      (reset_n),
                .in_valid     (slice_fill_req_valid[slice]),
                .in_line      (slice_fill_req_line[18*slice +: 18]),
                .wb_valid     (slice_wb_valid[slice]),
                .wb_departure (wb_departure[slice]),
                .eligible     (eligible[slice]),
                .head_line    (head_line[18*slice +: 18]),
                .grant        (grant[slice]),
                .credit       (slice_fill_req_credit[slice])
            );
        end
    endgenerate

    // Arbitration into the north register and its skid entry. The choice
    // looks only at the registered occupancy, so fill_req_ready reaches no
    // further than the north register.
    reg         skid_valid;
    reg  [23:0] skid_request;
    reg  [2:0]  north_slice;
    reg  [2:0]  accepted_slice;

    wire room = ~(fill_req_valid & skid_valid);
    wire incoming_valid = room & (|eligible);

    round_robin #(
        .WIDTH (8)
    ) u_arbiter (
        .clk     (clk),
        .reset_n (reset_n),
        .request (eligible),
        .taken   (incoming_valid),
        .choice  (choice)
    );

    assign grant = {8{room}} & choice;

    wire [2:0]  chosen_slice;
    wire [17:0] chosen_line;
    wire [20:0] rebuilt_line;

    assign chosen_slice[0] = choice[1] | choice[3] | choice[5] | choice[7];
    assign chosen_slice[1] = choice[2] | choice[3] | choice[6] | choice[7];
    assign chosen_slice[2] = choice[4] | choice[5] | choice[6] | choice[7];
    assign chosen_line = ({18{choice[0]}} & head_line[17:0]) | ({18{choice[1]}} & head_line[35:18]) | ({18{choice[2]}} & head_line[53:36]) | ({18{choice[3]}} & head_line[71:54]) | ({18{choice[4]}} & head_line[89:72]) | ({18{choice[5]}} & head_line[107:90]) | ({18{choice[6]}} & head_line[125:108]) | ({18{choice[7]}} & head_line[143:126]);

    line_rebuild u_rebuild (
        .slice      (chosen_slice),
        .local_line (chosen_line),
        .line       (rebuilt_line)
    );

    // North register. The skid entry takes every incoming request, which
    // it only keeps while it is valid, so that the ready pin drives just the
    // north register's clock gate.
    wire [23:0] incoming = {chosen_slice, rebuilt_line};
    wire        north_free = ~fill_req_valid | fill_req_ready;
    wire        north_clk;

    clock_gate u_north_gate (
        .clk         (clk),
        .enable      (north_free),
        .test_enable (scan_en),
        .gated_clk   (north_clk)
    );

    always @(posedge north_clk) begin
        {north_slice, fill_req_addr} <= skid_valid ? skid_request : incoming;
    end

    always @(posedge clk) begin
        if (incoming_valid) begin
            skid_request <= incoming;
        end
        accepted_slice <= north_slice;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            fill_req_valid <= 1'b0;
            skid_valid <= 1'b0;
            request_accepted <= 1'b0;
        end else begin
            fill_req_valid <= north_free ? (skid_valid | incoming_valid) : 1'b1;
            skid_valid <= north_free ? (skid_valid & incoming_valid) : (skid_valid | incoming_valid);
            request_accepted <= fill_req_valid & fill_req_ready;
        end
    end

    // Order of accepted requests, pushed a cycle after the handshake to keep
    // the ready pin off the FIFO's write decode
    order_fifo u_order_fifo (
        .clk        (clk),
        .reset_n    (reset_n),
        .push       (request_accepted),
        .push_slice (accepted_slice),
        .pop        (order_pop),
        .head       (order_head)
    );

endmodule
