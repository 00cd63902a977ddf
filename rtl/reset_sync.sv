// Reset synchronizer for both assertion and release

module reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    input  logic seen,
    output logic request,
    output logic rst_out_n
);

    logic request_1;
    logic request_2;

    // No asynchronous clear, so assertion is synchronous too. The flops hold the
    // reset request active high, so a two-state simulator that starts them at 0
    // still sees the output fall and loads the reset values of gated registers.
    // The first stage keeps a request until seen is high, and the reset follows
    // only with seen. Tie seen high where no other domain has to see the reset first.
    always_ff @(posedge clk) begin
        request_1 <= ~rst_in_n | (request_1 & ~seen);
        request_2 <= request_1 & seen;
    end

    assign request = request_1;

    // Test mode takes the reset straight from the port
    assign rst_out_n = test_mode ? rst_in_n : ~request_2;

endmodule
