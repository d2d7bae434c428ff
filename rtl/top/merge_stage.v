// Registered 2:1 merge, round-robin between its inputs
module merge_stage #(
    parameter WIDTH = 537
) (
    input  wire             clk,
    input  wire             reset_n,
    input  wire             scan_en,
    input  wire             first_valid,
    input  wire [WIDTH-1:0] first_record,
    output wire             first_taken,
    input  wire             second_valid,
    input  wire [WIDTH-1:0] second_record,
    output wire             second_taken,
    output reg              out_valid,
    output reg  [WIDTH-1:0] out_record,
    input  wire             out_taken
);

    wire       free = ~out_valid | out_taken;
    wire       any_valid = first_valid | second_valid;
    wire       load = free & any_valid;
    wire [1:0] choice;
    wire       record_clk;

    round_robin #(
        .WIDTH (2)
    ) u_arbiter (
        .clk     (clk),
        .reset_n (reset_n),
        .request ({second_valid, first_valid}),
        .taken   (load),
        .choice  (choice)
    );

    assign first_taken = free & choice[0];
    assign second_taken = free & choice[1];

    clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
    );

    always @(posedge record_clk) begin
        out_record <= choice[1] ? second_record : first_record;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            out_valid <= 1'b0;
        end else if (free) begin
            out_valid <= load;
        end
    end

endmodule
