// Reset synchroniser: asynchronous assertion, release after two clock edges
module reset_sync (
    input  wire clk,
    input  wire async_reset_n,
    input  wire scan_mode,
    output wire reset_n
);

    wire release_pending;
    wire synced_reset_n;

    // The kit's asynchronous flop only has an inverted output, so the first
    // stage is cleared and the second is set by the reset. The second stage's
    // QN is then the synchronised active-low reset.
    DFFASRHQNx1_ASAP7_75t_R u_first (
        .CLK    (clk),
        .D      (1'b1),
        .RESETN (async_reset_n),
        .SETN   (1'b1),
        .QN     (release_pending)
    );

    DFFASRHQNx1_ASAP7_75t_R u_second (
        .CLK    (clk),
        .D      (release_pending),
        .RESETN (1'b1),
        .SETN   (async_reset_n),
        .QN     (synced_reset_n)
    );

    // Scan mode hands the pin straight to the logic
    assign reset_n = scan_mode ? async_reset_n : synced_reset_n;

endmodule
