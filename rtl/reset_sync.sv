// Reset synchronizer for both assertion and release

module reset_sync #(
    parameter bit HANDSHAKE = 1'b0
) (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    input  logic seen,
    output logic request,
    output logic rst_out_n
);

    logic request_1;
    logic request_2;
    logic reset;

    // No asynchronous clear, so assertion is synchronous too. The flops hold the
    // reset request active high, so a two-state simulator that starts them at 0
    // still sees the output fall and loads the reset values of gated registers.
    always_ff @(posedge clk) begin
        request_1 <= ~rst_in_n;
        request_2 <= request_1;
    end

    // With the handshake, a request is kept until seen is high and the reset
    // follows one cycle later. The logic sits behind the second stage, so the
    // synchronizer itself stays a plain chain of two flops.
    if (HANDSHAKE) begin : g_handshake
        logic pending;
        logic asserted;

        assign request = request_2 | pending;

        always_ff @(posedge clk) begin
            pending <= request & ~seen;
            asserted <= request & seen;
        end

        assign reset = asserted;
    end else begin : g_plain
        assign request = request_2;
        assign reset = request_2;
    end

    // Test mode takes the reset straight from the port
    assign rst_out_n = test_mode ? rst_in_n : ~reset;

endmodule
