// Hot-page report queue of eight entries and the north register
module hot_queue (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire        push,
    input  wire [63:0] report,
    output reg  [3:0]  count,
    output reg         hot_valid,
    input  wire        hot_ready,
    output reg  [63:0] hot_data
);

    reg  [2:0]   write_pointer;
    reg  [2:0]   read_pointer;
    wire [511:0] entry;

    // Entries
    genvar slot;

    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
            reg  [63:0] stored;
            wire        slot_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (push & (write_pointer == slot)),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                stored <= report;
            end

            assign entry[64*slot +: 64] = stored;
        end
    endgenerate

    // North register
    wire north_load = ~hot_valid | hot_ready;
    wire not_empty = count != 4'd0;
    wire pop = north_load & not_empty;
    wire north_clk;

    clock_gate u_north_gate (
        .clk         (clk),
        .enable      (pop),
        .test_enable (scan_en),
        .gated_clk   (north_clk)
    );

    always @(posedge north_clk) begin
        hot_data <= entry[64*read_pointer +: 64];
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 4'd0;
            hot_valid <= 1'b0;
        end else begin
            write_pointer <= write_pointer + {2'b00, push};
            read_pointer <= read_pointer + {2'b00, pop};
            count <= count + {3'b000, push} - {3'b000, pop};
            if (north_load) begin
                hot_valid <= not_empty;
            end
        end
    end

endmodule
