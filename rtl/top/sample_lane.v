// One sample lane: two entries written straight from the pins, ready from a flop
module sample_lane (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire        slices_ready,
    input  wire        sample_valid,
    output reg         sample_ready,
    input  wire [25:0] sample_page,
    input  wire        sample_write,
    output wire        head_valid,
    output wire [25:0] head_page,
    output wire        head_write,
    input  wire        head_pop
);

    reg  [1:0]  entry_valid;
    reg         write_pointer;
    reg         read_pointer;
    reg  [26:0] entry_0;
    reg  [26:0] entry_1;
    wire        entry_clk_0;
    wire        entry_clk_1;

    // Entries
    // While ready is high the entry under the write pointer is free, so it
    // can load on every ready cycle and the pins need no enable logic.
    clock_gate u_gate_0 (
        .clk         (clk),
        .enable      (sample_ready & ~write_pointer),
        .test_enable (scan_en),
        .gated_clk   (entry_clk_0)
    );

    clock_gate u_gate_1 (
        .clk         (clk),
        .enable      (sample_ready & write_pointer),
        .test_enable (scan_en),
        .gated_clk   (entry_clk_1)
    );

    always @(posedge entry_clk_0) begin
        entry_0 <= {sample_write, sample_page};
    end

    always @(posedge entry_clk_1) begin
        entry_1 <= {sample_write, sample_page};
    end

    // Head
    wire [26:0] head = read_pointer ? entry_1 : entry_0;

    assign head_valid = read_pointer ? entry_valid[1] : entry_valid[0];
    assign head_page = head[25:0];
    assign head_write = head[26];

    // Occupancy
    wire       push = sample_valid & sample_ready;
    wire [1:0] push_mask = {push & write_pointer, push & ~write_pointer};
    wire [1:0] pop_mask = {head_pop & read_pointer, head_pop & ~read_pointer};
    wire [1:0] count = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]};

    // Ready assumes that a ready cycle always brings a sample, so the pin
    // valid stays out of it. The pop comes late from steer and only selects.
    wire [1:0] worst_count = count + {1'b0, sample_ready};
    wire       fits_kept = worst_count <= 2'd1;
    wire       fits_popped = worst_count <= 2'd2;

    always @(posedge clk) begin
        if (!reset_n) begin
            entry_valid <= 2'b00;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            sample_ready <= 1'b0;
        end else begin
            entry_valid <= (entry_valid | push_mask) & ~pop_mask;
            write_pointer <= write_pointer ^ push;
            read_pointer <= read_pointer ^ head_pop;
            sample_ready <= slices_ready & (head_pop ? fits_popped : fits_kept);
        end
    end

endmodule
