// Round-robin arbiter: the requester taken last has the lowest priority next
module round_robin #(
    parameter WIDTH = 2
) (
    input  wire             clk,
    input  wire             reset_n,
    input  wire [WIDTH-1:0] request,
    input  wire             taken,
    output wire [WIDTH-1:0] choice
);

    // Last choice taken, one-hot; all zeros stands for the top requester, so
    // after reset requester 0 comes first
    reg  [WIDTH-2:0] last;

    wire [WIDTH-1:0] one = {{(WIDTH-1){1'b0}}, 1'b1};
    wire [WIDTH-1:0] shifted = {last, 1'b0};
    wire [WIDTH-1:0] above = ~(shifted - one);
    wire [WIDTH-1:0] masked = request & above;
    wire [WIDTH-1:0] pool = (|masked) ? masked : request;

    assign choice = pool & (~pool + one);

    always @(posedge clk) begin
        if (!reset_n) begin
            last <= {(WIDTH-1){1'b0}};
        end else if (taken) begin
            last <= choice[WIDTH-2:0];
        end
    end

endmodule
