// Fill responses from DRAM. The north register and one skid entry take lines
// while more requests are outstanding than lines held here. The head line is
// broadcast to every slice, and fill_valid rises for the slice at the head of
// the order FIFO once that slice has a landing credit.
module fill_response (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         fill_resp_valid,
    output reg          fill_resp_ready,
    input  wire [511:0] fill_resp_data,
    input  wire         request_accepted,
    input  wire [2:0]   order_head,
    output wire         order_pop,
    output reg  [7:0]   slice_fill_valid,
    output wire [511:0] slice_fill_data,
    input  wire [7:0]   slice_fill_credit
);

    reg          head_valid;
    reg  [511:0] head_data;
    reg          skid_valid;
    reg  [511:0] skid_data;
    reg  [7:0]   credit_pulse;
    reg  [15:0]  landing_credit;
    reg  [6:0]   outstanding;
    wire         head_clk;
    wire         skid_clk;

    // Occupancy
    // The head line is delivered in the cycle its fill_valid is high, so the
    // register is free again at the end of that cycle.
    wire accepted = fill_resp_valid & fill_resp_ready;
    wire head_sent = |slice_fill_valid;
    wire head_free = ~head_valid | head_sent;
    wire head_valid_next = head_free ? (skid_valid | accepted) : 1'b1;
    wire skid_valid_next = head_free ? (skid_valid & accepted) : (skid_valid | accepted);

    // Delivery
    wire [7:0] has_credit;
    wire       deliver;
    wire [7:0] deliver_slice;

    genvar slice;

    generate
        for (slice = 0; slice < 8; slice = slice + 1) begin : g_slice
            wire [1:0] credit = landing_credit[2*slice +: 2];

            // The counter takes a delivery off when its fill_valid is out,
            // and the line in flight is subtracted here, so the response pin
            // stays off the counter.
            assign has_credit[slice] = credit > {1'b0, slice_fill_valid[slice]};
            assign deliver_slice[slice] = deliver & (order_head == slice);

            always @(posedge clk) begin
                if (!reset_n) begin
                    landing_credit[2*slice +: 2] <= 2'd2;
                end else begin
                    landing_credit[2*slice +: 2] <= credit + {1'b0, credit_pulse[slice]} - {1'b0, slice_fill_valid[slice]};
                end
            end
        end
    endgenerate

    assign deliver = head_valid_next & has_credit[order_head];
    assign order_pop = deliver;

    // Requests without a response yet
    wire [6:0] outstanding_next = outstanding + {6'd0, request_accepted} - {6'd0, accepted};
    wire [1:0] held_next = {1'b0, head_valid_next} + {1'b0, skid_valid_next};

    always @(posedge clk) begin
        if (!reset_n) begin
            head_valid <= 1'b0;
            skid_valid <= 1'b0;
            credit_pulse <= 8'd0;
            outstanding <= 7'd0;
            fill_resp_ready <= 1'b0;
            slice_fill_valid <= 8'd0;
        end else begin
            head_valid <= head_valid_next;
            skid_valid <= skid_valid_next;
            credit_pulse <= slice_fill_credit;
            outstanding <= outstanding_next;
            fill_resp_ready <= (outstanding_next != 7'd0) & (held_next <= 2'd1);
            slice_fill_valid <= deliver_slice;
        end
    end

    // Line registers
    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_free),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (fill_resp_ready & (skid_valid | ~head_free)),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge head_clk) begin
        head_data <= skid_valid ? skid_data : fill_resp_data;
    end

    always @(posedge skid_clk) begin
        skid_data <= fill_resp_data;
    end

    assign slice_fill_data = head_data;

endmodule
