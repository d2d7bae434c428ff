// Steering of samples to slices. Lane heads that name the same page are
// combined: the lowest lane of the group leads and carries the summed read and
// write counts, and the others leave with it. Each slice then grants one
// request a cycle, round-robin over the four lanes and the sweep walker, while
// it holds a request credit, and the grant is registered toward that slice.
module steer (
    input  wire         clk,
    input  wire         reset_n,
    input  wire [3:0]   lane_valid,
    input  wire [103:0] lane_page,
    input  wire [3:0]   lane_write,
    output wire [3:0]   lane_pop,
    input  wire         sweep_valid,
    input  wire [20:0]  sweep_line,
    input  wire         sweep_halve,
    output wire         sweep_grant,
    input  wire [7:0]   slice_req_credit,
    output reg          slices_ready,
    output wire [7:0]   slice_req_valid,
    output wire [143:0] slice_req_line,
    output wire [39:0]  slice_req_index,
    output wire [23:0]  slice_req_reads,
    output wire [23:0]  slice_req_writes,
    output wire [7:0]   slice_req_sweep,
    output wire [7:0]   slice_req_halve
);

    // Lane heads
    wire [25:0] page_0 = lane_page[25:0];
    wire [25:0] page_1 = lane_page[51:26];
    wire [25:0] page_2 = lane_page[77:52];
    wire [25:0] page_3 = lane_page[103:78];
    wire [11:0] lane_slice;
    wire [2:0]  sweep_slice;

    slice_hash u_hash_0 (.line(page_0[25:5]), .slice(lane_slice[2:0]));
    slice_hash u_hash_1 (.line(page_1[25:5]), .slice(lane_slice[5:3]));
    slice_hash u_hash_2 (.line(page_2[25:5]), .slice(lane_slice[8:6]));
    slice_hash u_hash_3 (.line(page_3[25:5]), .slice(lane_slice[11:9]));
    slice_hash u_hash_sweep (.line(sweep_line), .slice(sweep_slice));

    // Same-page groups
    wire same_01 = lane_valid[0] & lane_valid[1] & (page_0 == page_1);
    wire same_02 = lane_valid[0] & lane_valid[2] & (page_0 == page_2);
    wire same_03 = lane_valid[0] & lane_valid[3] & (page_0 == page_3);
    wire same_12 = lane_valid[1] & lane_valid[2] & (page_1 == page_2);
    wire same_13 = lane_valid[1] & lane_valid[3] & (page_1 == page_3);
    wire same_23 = lane_valid[2] & lane_valid[3] & (page_2 == page_3);

    wire [3:0] leader;

    assign leader[0] = lane_valid[0];
    assign leader[1] = lane_valid[1] & ~same_01;
    assign leader[2] = lane_valid[2] & ~same_02 & ~same_12;
    assign leader[3] = lane_valid[3] & ~same_03 & ~same_13 & ~same_23;

    // Group counts, carried by the leader
    wire [3:0] is_read = lane_valid & ~lane_write;
    wire [3:0] is_write = lane_valid & lane_write;

    wire [2:0] reads_0 = {2'b00, is_read[0]} + {2'b00, same_01 & is_read[1]} + {2'b00, same_02 & is_read[2]} + {2'b00, same_03 & is_read[3]};
    wire [2:0] reads_1 = {2'b00, is_read[1]} + {2'b00, same_12 & is_read[2]} + {2'b00, same_13 & is_read[3]};
    wire [2:0] reads_2 = {2'b00, is_read[2]} + {2'b00, same_23 & is_read[3]};
    wire [2:0] reads_3 = {2'b00, is_read[3]};
    wire [2:0] writes_0 = {2'b00, is_write[0]} + {2'b00, same_01 & is_write[1]} + {2'b00, same_02 & is_write[2]} + {2'b00, same_03 & is_write[3]};
    wire [2:0] writes_1 = {2'b00, is_write[1]} + {2'b00, same_12 & is_write[2]} + {2'b00, same_13 & is_write[3]};
    wire [2:0] writes_2 = {2'b00, is_write[2]} + {2'b00, same_23 & is_write[3]};
    wire [2:0] writes_3 = {2'b00, is_write[3]};

    // Per-slice credit, grant and request register
    wire [39:0] grant;
    wire [7:0]  credit_seen;

    genvar slice;

    generate
        for (slice = 0; slice < 8; slice = slice + 1) begin : g_slice
            reg        credit_pulse;
            reg  [3:0] credit_count;
            reg        credit_available;
            reg        seen;
            reg        request_valid;
            reg [17:0] request_line;
            reg  [4:0] request_index;
            reg  [2:0] request_reads;
            reg  [2:0] request_writes;
            reg        request_sweep;
            reg        request_halve;

            wire [4:0] request;
            wire [4:0] chosen = grant[5*slice +: 5];
            wire       granted = |chosen;

            assign request[0] = leader[0] & (lane_slice[2:0] == slice);
            assign request[1] = leader[1] & (lane_slice[5:3] == slice);
            assign request[2] = leader[2] & (lane_slice[8:6] == slice);
            assign request[3] = leader[3] & (lane_slice[11:9] == slice);
            assign request[4] = sweep_valid & (sweep_slice == slice);

            round_robin #(
                .WIDTH (5)
            ) u_arbiter (
                .clk     (clk),
                .reset_n (reset_n),
                .request (request & {5{credit_available}}),
                .taken   (granted),
                .choice  (grant[5*slice +: 5])
            );

            // Credits: the slice returns eight after its tag clear. The
            // availability flag is prepared for both outcomes of the grant
            // to keep the counter off the grant path.
            wire [3:0] credit_sum = credit_count + {3'b000, credit_pulse};

            always @(posedge clk) begin
                if (!reset_n) begin
                    credit_pulse <= 1'b0;
                    credit_count <= 4'd0;
                    credit_available <= 1'b0;
                    seen <= 1'b0;
                    request_valid <= 1'b0;
                end else begin
                    credit_pulse <= slice_req_credit[slice];
                    credit_count <= credit_sum - {3'b000, granted};
                    credit_available <= granted ? (credit_sum >= 4'd2) : (credit_sum != 4'd0);
                    seen <= seen | credit_pulse;
                    request_valid <= granted;
                end
            end

            // Request register
            always @(posedge clk) begin
                request_line <= ({18{chosen[0]}} & page_0[25:8]) | ({18{chosen[1]}} & page_1[25:8]) | ({18{chosen[2]}} & page_2[25:8]) | ({18{chosen[3]}} & page_3[25:8]) | ({18{chosen[4]}} & sweep_line[20:3]);
                request_index <= ({5{chosen[0]}} & page_0[4:0]) | ({5{chosen[1]}} & page_1[4:0]) | ({5{chosen[2]}} & page_2[4:0]) | ({5{chosen[3]}} & page_3[4:0]);
                request_reads <= ({3{chosen[0]}} & reads_0) | ({3{chosen[1]}} & reads_1) | ({3{chosen[2]}} & reads_2) | ({3{chosen[3]}} & reads_3);
                request_writes <= ({3{chosen[0]}} & writes_0) | ({3{chosen[1]}} & writes_1) | ({3{chosen[2]}} & writes_2) | ({3{chosen[3]}} & writes_3);
                request_sweep <= chosen[4];
                request_halve <= chosen[4] & sweep_halve;
            end

            assign credit_seen[slice] = seen;
            assign slice_req_valid[slice] = request_valid;
            assign slice_req_line[18*slice +: 18] = request_line;
            assign slice_req_index[5*slice +: 5] = request_index;
            assign slice_req_reads[3*slice +: 3] = request_reads;
            assign slice_req_writes[3*slice +: 3] = request_writes;
            assign slice_req_sweep[slice] = request_sweep;
            assign slice_req_halve[slice] = request_halve;
        end
    endgenerate

    // Tag clear done once every slice has returned a credit
    always @(posedge clk) begin
        if (!reset_n) begin
            slices_ready <= 1'b0;
        end else begin
            slices_ready <= &credit_seen;
        end
    end

    // Pops: a lane leaves when it is granted or when its group's leader is
    wire [3:0] lane_granted;

    assign lane_granted[0] = grant[0] | grant[5] | grant[10] | grant[15] | grant[20] | grant[25] | grant[30] | grant[35];
    assign lane_granted[1] = grant[1] | grant[6] | grant[11] | grant[16] | grant[21] | grant[26] | grant[31] | grant[36];
    assign lane_granted[2] = grant[2] | grant[7] | grant[12] | grant[17] | grant[22] | grant[27] | grant[32] | grant[37];
    assign lane_granted[3] = grant[3] | grant[8] | grant[13] | grant[18] | grant[23] | grant[28] | grant[33] | grant[38];
    assign sweep_grant = grant[4] | grant[9] | grant[14] | grant[19] | grant[24] | grant[29] | grant[34] | grant[39];

    assign lane_pop[0] = lane_granted[0];
    assign lane_pop[1] = lane_granted[1] | (same_01 & lane_granted[0]);
    assign lane_pop[2] = lane_granted[2] | (same_02 & lane_granted[0]) | (same_12 & lane_granted[1]);
    assign lane_pop[3] = lane_granted[3] | (same_03 & lane_granted[0]) | (same_13 & lane_granted[1]) | (same_23 & lane_granted[2]);

endmodule
