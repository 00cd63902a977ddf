// Early-late timing detector on the envelopes of the gain output and the delayed reference.
// We take the power of each sample from its top bits, and correlate the power slope of xg over
// two samples with the reference power between them. The power of g * d(t - tau) is
// |g|^2 |d(t - tau)|^2, so the zero sits on the true delay for any phase of xg and any spectrum.

module timing_detector (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        run,
    input  logic [31:0] xg,
    input  logic [31:0] d_ted,
    output logic [19:0] ted
);

    localparam int ENVELOPE_SHIFT = 8;
    localparam int TED_SHIFT = 8;

    // Clock gates
    logic input_clk;
    logic product_clk;
    logic output_clk;

    clock_gate u_input_gate (
        .clk         (clk),
        .enable      (run),
        .test_enable (scan_en),
        .gclk        (input_clk)
    );

    clock_gate u_product_gate (
        .clk         (clk),
        .enable      (run),
        .test_enable (scan_en),
        .gclk        (product_clk)
    );

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (run),
        .test_enable (scan_en),
        .gclk        (output_clk)
    );

    // Rounded top bits of one part, -128 to 128
    function automatic logic signed [8:0] top_bits(input logic [15:0] part);
        logic signed [16:0] rounded;
        rounded = 17'(signed'(part)) + 17'sd128;
        return 9'(rounded >>> ENVELOPE_SHIFT);
    endfunction

    // I^2 + Q^2 of the top bits, at most 32768
    function automatic logic [15:0] envelope(input logic [31:0] sample);
        logic signed [8:0] part_i;
        logic signed [8:0] part_q;
        logic signed [17:0] square_i;
        logic signed [17:0] square_q;
        part_i = top_bits(sample[15:0]);
        part_q = top_bits(sample[31:16]);
        square_i = part_i * part_i;
        square_q = part_q * part_q;
        return 16'(square_i + square_q);
    endfunction

    // Stage 1: powers and reference alignment
    logic [31:0] reference_delay;
    logic [15:0] xg_power;
    logic [15:0] xg_power_delay1;
    logic [15:0] xg_power_delay2;
    logic [15:0] reference_power;

    always_ff @(posedge input_clk or negedge rst_n) begin
        if (!rst_n) begin
            reference_delay <= '0;
            xg_power <= '0;
            xg_power_delay1 <= '0;
            xg_power_delay2 <= '0;
            reference_power <= '0;
        end else begin
            reference_delay <= d_ted;
            xg_power <= envelope(xg);
            xg_power_delay1 <= xg_power;
            xg_power_delay2 <= xg_power_delay1;
            reference_power <= envelope(reference_delay);
        end
    end

    // Stage 2: power slope times reference power
    logic signed [16:0] slope;
    logic signed [16:0] weight;
    logic signed [33:0] weighted;
    logic signed [31:0] product;
    logic [1:0] unused_weighted_msbs;

    assign slope = signed'({1'b0, xg_power}) - signed'({1'b0, xg_power_delay2});
    assign weight = signed'({1'b0, reference_power});
    assign weighted = slope * weight;
    assign unused_weighted_msbs = weighted[33:32];

    always_ff @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            product <= '0;
        end else begin
            product <= weighted[31:0];
        end
    end

    // Stage 3: round, scale and clamp to 20 bits
    logic signed [32:0] rounded;
    logic signed [24:0] scaled;

    assign rounded = 33'(product) + 33'sd128;
    assign scaled = 25'(rounded >>> TED_SHIFT);

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            ted <= '0;
        end else if (scaled > 25'sd524287) begin
            ted <= 20'h7ffff;
        end else if (scaled < -25'sd524288) begin
            ted <= 20'h80000;
        end else begin
            ted <= scaled[19:0];
        end
    end

endmodule
