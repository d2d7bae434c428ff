// Input register for one slice's write-back records
module writeback_input (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         in_valid,
    input  wire [17:0]  in_line,
    input  wire [511:0] in_data,
    input  wire         in_sweep,
    output reg          head_valid,
    output wire [17:0]  head_line,
    output wire [511:0] head_data,
    output wire         head_sweep,
    input  wire         pop,
    output reg          credit
);

    reg  [530:0] record;
    wire         record_clk;

    // The slice holds one credit, so a record only arrives into an empty
    // register and loads straight from the slice's output register.
    clock_gate u_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
    );

    always @(posedge record_clk) begin
        record <= {in_sweep, in_line, in_data};
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            head_valid <= 1'b0;
            credit <= 1'b0;
        end else begin
            head_valid <= in_valid | (head_valid & ~pop);
            credit <= pop;
        end
    end

    assign head_sweep = record[530];
    assign head_line = record[529:512];
    assign head_data = record[511:0];

endmodule
