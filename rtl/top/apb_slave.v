// APB slave in the apb_clk domain. An access is captured into holding
// registers and raised as a request toward the clk domain; the acknowledge
// comes back through a synchroniser, and the read data is taken and the
// access ended. A new access starts only after the acknowledge has dropped.
// While the clk domain is in reset an access is held, and it ends only after
// the clk side has performed it again out of reset.
module apb_slave (
    input  wire        apb_clk,
    input  wire        reset_n,
    input  wire        clk_reset_n,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output reg  [31:0] apb_prdata,
    output reg         apb_pready,
    output reg         apb_pslverr,
    output reg         request,
    output reg  [9:0]  request_address,
    output reg         request_write,
    output reg  [21:0] request_data,
    input  wire        acknowledge,
    input  wire [31:0] read_data,
    input  wire        error
);

    wire acknowledge_synced;

    bit_sync u_acknowledge_sync (
        .clk      (apb_clk),
        .data_in  (acknowledge),
        .data_out (acknowledge_synced)
    );

    // The access phase stays up while pready is low. pready is high for one
    // cycle, and the access ends with that cycle, so it must not start again.
    wire start = apb_psel & apb_penable & ~apb_pready & ~request & ~acknowledge_synced;

    // An acknowledge may still be crossing when rst_n falls, and the register
    // it answers for is then cleared. Holding the access until the clk domain
    // is out of reset keeps the request up, so the clk side takes it again.
    wire done = request & acknowledge_synced & clk_reset_n;

    // Holding registers are not reset: an access that the clk domain is still
    // performing must never see them change under it.
    always @(posedge apb_clk) begin
        if (start) begin
            request_address <= apb_paddr[11:2];
            request_write <= apb_pwrite;
            request_data <= apb_pwdata[21:0];
        end
    end

    always @(posedge apb_clk) begin
        if (!reset_n) begin
            request <= 1'b0;
            apb_pready <= 1'b0;
            apb_prdata <= 32'd0;
            apb_pslverr <= 1'b0;
        end else begin
            apb_pready <= done;
            if (start) begin
                request <= 1'b1;
            end else if (done) begin
                request <= 1'b0;
            end
            if (done) begin
                apb_prdata <= read_data;
                apb_pslverr <= error;
            end
        end
    end

endmodule
