// Shared LMS engine for the complex gain and the TAPS equalizer coefficients.
// A round robin picks one coefficient per pair, and the error d - y of that pair is multiplied
// with the conjugate of the regressor that produced it. The rounded, scaled product is added into
// the coefficient's Q2.30 accumulator, whose upper half becomes the applied Q2.14 coefficient five
// cycles after y. The centre tap is never adapted, so the gain carries the observation's gain and
// phase, and a bus write of a coefficient overrides an update of it in the same cycle.

module lms_engine #(
    parameter int TAPS = 3
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,
    input  logic                   run,
    input  logic                   gain_adapt,
    input  logic                   eq_adapt,
    input  logic [3:0]             gain_step,
    input  logic [3:0]             eq_step,
    input  logic                   pair_valid,
    input  logic                   holdoff_active,
    input  logic [31:0]            d_err,
    input  logic [31:0]            y,
    input  logic [(TAPS+4)*32-1:0] xg_hist,
    input  logic [31:0]            xf,
    input  logic [TAPS:0]          coef_wr,
    input  logic [31:0]            coef_wr_data,
    output logic [31:0]            gain,
    output logic [TAPS*32-1:0]     coef
);

    localparam int COEFS = TAPS + 1;
    localparam int CENTRE = (TAPS - 1) / 2;
    localparam int INDEX_WIDTH = $clog2(COEFS);
    localparam int XF_DEPTH = 5 + CENTRE;
    localparam int LOOP_LATENCY = 5;

    // Pipeline clock gates
    logic select_clk;
    logic error_clk;
    logic product_clk;
    logic sum_clk;
    logic update_clk;

    clock_gate u_select_gate (
        .clk         (clk),
        .enable      (run),
        .test_enable (scan_en),
        .gclk        (select_clk)
    );

    clock_gate u_error_gate (
        .clk         (clk),
        .enable      (run),
        .test_enable (scan_en),
        .gclk        (error_clk)
    );

    clock_gate u_product_gate (
        .clk         (clk),
        .enable      (run),
        .test_enable (scan_en),
        .gclk        (product_clk)
    );

    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (run),
        .test_enable (scan_en),
        .gclk        (sum_clk)
    );

    clock_gate u_update_gate (
        .clk         (clk),
        .enable      (run),
        .test_enable (scan_en),
        .gclk        (update_clk)
    );

    // Applied coefficients, the gain at index 0
    logic [31:0] coef_register [COEFS];

    // Round robin and gain regressor delay
    logic [INDEX_WIDTH-1:0] rr;
    logic [XF_DEPTH:1][31:0] xf_delay;

    always_ff @(posedge select_clk or negedge rst_n) begin
        if (!rst_n) begin
            rr <= '0;
            xf_delay <= '0;
        end else begin
            if (holdoff_active || rr == INDEX_WIDTH'(TAPS)) begin
                rr <= '0;
            end else begin
                rr <= rr + 1'b1;
            end
            xf_delay <= {xf_delay[XF_DEPTH-1:1], xf};
        end
    end

    // Regressor select. Tap k uses the sample that made the current y, three cycles back in the
    // delay line, and the gain uses the xf sample behind the centre tap, 5 + CENTRE cycles back.
    logic [31:0] regressor [COEFS];
    logic [31:0] regressor_next;

    assign regressor[0] = xf_delay[XF_DEPTH];

    for (genvar k = 0; k < TAPS; k++) begin : g_regressor
        assign regressor[k+1] = xg_hist[32*(k+3) +: 32];
    end

    always_comb begin
        regressor_next = regressor[0];
        for (int j = 1; j < COEFS; j++) begin
            if (rr == INDEX_WIDTH'(j)) begin
                regressor_next = regressor[j];
            end
        end
    end

    // Entries 0 to 2 and the last entry of xg_hist are not regressors
    logic unused_history;

    assign unused_history = ^{xg_hist[95:0], xg_hist[(TAPS+4)*32-1 -: 32]};

    // Stage 1: error and regressor
    logic signed [16:0] difference_i;
    logic signed [16:0] difference_q;
    logic adapt_on;
    logic signed [15:0] error_i;
    logic signed [15:0] error_q;
    logic signed [15:0] regressor_i;
    logic signed [15:0] regressor_q;
    logic [INDEX_WIDTH-1:0] index1;
    logic valid1;

    assign difference_i = 17'(signed'(d_err[15:0])) - 17'(signed'(y[15:0]));
    assign difference_q = 17'(signed'(d_err[31:16])) - 17'(signed'(y[31:16]));
    assign adapt_on = (rr == '0) ? gain_adapt : (rr != INDEX_WIDTH'(CENTRE + 1)) & eq_adapt;

    // The gain reaches y through the centre tap, so its error is turned back by the power of j
    // nearest to the centre tap's phase. Ties and a zero tap go to the real axis.
    logic signed [15:0] centre_i;
    logic signed [15:0] centre_q;
    logic centre_real;
    logic [1:0] centre_quadrant;

    assign centre_i = coef_register[CENTRE+1][15:0];
    assign centre_q = coef_register[CENTRE+1][31:16];
    assign centre_real = (centre_i < 0 ? -17'(centre_i) : 17'(centre_i))
                         >= (centre_q < 0 ? -17'(centre_q) : 17'(centre_q));

    always_comb begin
        if (rr != '0) begin
            centre_quadrant = 2'd0;
        end else if (centre_real) begin
            centre_quadrant = (centre_i < 0) ? 2'd2 : 2'd0;
        end else begin
            centre_quadrant = (centre_q < 0) ? 2'd3 : 2'd1;
        end
    end

    // The 17-bit difference negates without overflow, so the turn comes before the saturation
    logic signed [16:0] turned_i;
    logic signed [16:0] turned_q;

    always_comb begin
        case (centre_quadrant)
            2'd1: begin
                turned_i = difference_q;
                turned_q = -difference_i;
            end
            2'd2: begin
                turned_i = -difference_i;
                turned_q = -difference_q;
            end
            2'd3: begin
                turned_i = -difference_q;
                turned_q = difference_i;
            end
            default: begin
                turned_i = difference_i;
                turned_q = difference_q;
            end
        endcase
    end

    function automatic logic [15:0] saturate16(input logic signed [16:0] value);
        if (value > 17'sd32767) begin
            return 16'h7fff;
        end
        if (value < -17'sd32768) begin
            return 16'h8000;
        end
        return value[15:0];
    endfunction

    always_ff @(posedge error_clk or negedge rst_n) begin
        if (!rst_n) begin
            error_i <= '0;
            error_q <= '0;
            regressor_i <= '0;
            regressor_q <= '0;
            index1 <= '0;
            valid1 <= 1'b0;
        end else begin
            error_i <= saturate16(turned_i);
            error_q <= saturate16(turned_q);
            regressor_i <= regressor_next[15:0];
            regressor_q <= regressor_next[31:16];
            index1 <= rr;
            valid1 <= pair_valid & adapt_on;
        end
    end

    // Stage 2: real products
    logic signed [31:0] product_ii;
    logic signed [31:0] product_qq;
    logic signed [31:0] product_qi;
    logic signed [31:0] product_iq;
    logic [INDEX_WIDTH-1:0] index2;
    logic valid2;

    always_ff @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_ii <= '0;
            product_qq <= '0;
            product_qi <= '0;
            product_iq <= '0;
            index2 <= '0;
            valid2 <= 1'b0;
        end else begin
            product_ii <= error_i * regressor_i;
            product_qq <= error_q * regressor_q;
            product_qi <= error_q * regressor_i;
            product_iq <= error_i * regressor_q;
            index2 <= index1;
            valid2 <= valid1;
        end
    end

    // Stage 3: error times conjugate regressor
    logic signed [32:0] gradient_i;
    logic signed [32:0] gradient_q;
    logic [INDEX_WIDTH-1:0] index3;
    logic valid3;

    always_ff @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            gradient_i <= '0;
            gradient_q <= '0;
            index3 <= '0;
            valid3 <= 1'b0;
        end else begin
            gradient_i <= 33'(product_ii) + 33'(product_qq);
            gradient_q <= 33'(product_qi) - 33'(product_iq);
            index3 <= index2;
            valid3 <= valid2;
        end
    end

    // Stage 4: accumulate, one shared adder
    logic signed [31:0] acc_i [COEFS];
    logic signed [31:0] acc_q [COEFS];
    logic signed [31:0] acc_selected_i;
    logic signed [31:0] acc_selected_q;
    logic [3:0] step;
    logic round_up_i;
    logic round_up_q;
    logic signed [33:0] acc_sum_i;
    logic signed [33:0] acc_sum_q;
    logic signed [31:0] acc_next_i;
    logic signed [31:0] acc_next_q;

    always_comb begin
        acc_selected_i = acc_i[0];
        acc_selected_q = acc_q[0];
        for (int j = 1; j < COEFS; j++) begin
            if (index3 == INDEX_WIDTH'(j)) begin
                acc_selected_i = acc_i[j];
                acc_selected_q = acc_q[j];
            end
        end
    end

    assign step = (index3 == '0) ? gain_step : eq_step;
    // Round to nearest: the bit below the shift carries into the accumulator adder
    assign round_up_i = (step != '0) && gradient_i[6'(step) - 6'd1];
    assign round_up_q = (step != '0) && gradient_q[6'(step) - 6'd1];
    assign acc_sum_i = 34'(acc_selected_i) + 34'(gradient_i >>> step) + 34'($signed({1'b0, round_up_i}));
    assign acc_sum_q = 34'(acc_selected_q) + 34'(gradient_q >>> step) + 34'($signed({1'b0, round_up_q}));

    function automatic logic [31:0] saturate32(input logic signed [33:0] value);
        if (value > 34'sh0_7fff_ffff) begin
            return 32'h7fff_ffff;
        end
        if (value < -34'sh0_8000_0000) begin
            return 32'h8000_0000;
        end
        return value[31:0];
    endfunction

    assign acc_next_i = saturate32(acc_sum_i);
    assign acc_next_q = saturate32(acc_sum_q);

    // Stage 5 control
    logic [INDEX_WIDTH-1:0] index4;
    logic valid4;

    always_ff @(posedge update_clk or negedge rst_n) begin
        if (!rst_n) begin
            index4 <= '0;
            valid4 <= 1'b0;
        end else begin
            index4 <= index3;
            valid4 <= valid3;
        end
    end

    // Accumulator and coefficient per index
    logic [COEFS-1:0] coef_update;

    for (genvar j = 0; j < COEFS; j++) begin : g_coef
        localparam logic [31:0] RESET_COEF = (j == 0 || j == CENTRE + 1) ? 32'h0000_4000 : 32'h0000_0000;

        logic coef_enable;
        logic coef_clk;
        logic [31:0] applied;

        assign coef_update[j] = run & valid4 & (index4 == INDEX_WIDTH'(j));
        assign coef_enable = (j == CENTRE + 1) ? coef_wr[j] : coef_update[j] | coef_wr[j];

        clock_gate u_coef_gate (
            .clk         (clk),
            .enable      (coef_enable),
            .test_enable (scan_en),
            .gclk        (coef_clk)
        );

        if (j == CENTRE + 1) begin : g_fixed
            // Only the bus loads the centre tap, so it needs no accumulator
            always_ff @(posedge coef_clk or negedge rst_n) begin
                if (!rst_n) begin
                    applied <= RESET_COEF;
                end else begin
                    applied <= coef_wr_data;
                end
            end

            assign acc_i[j] = '0;
            assign acc_q[j] = '0;
        end else begin : g_adapted
            logic acc_update;
            logic acc_enable;
            logic acc_clk;
            logic signed [31:0] accumulator_i;
            logic signed [31:0] accumulator_q;

            assign acc_update = run & valid3 & (index3 == INDEX_WIDTH'(j));
            assign acc_enable = acc_update | coef_wr[j];

            clock_gate u_acc_gate (
                .clk         (clk),
                .enable      (acc_enable),
                .test_enable (scan_en),
                .gclk        (acc_clk)
            );

            // The bus write takes priority over an update of the same coefficient in this cycle
            always_ff @(posedge acc_clk or negedge rst_n) begin
                if (!rst_n) begin
                    accumulator_i <= {RESET_COEF[15:0], 16'h0000};
                    accumulator_q <= {RESET_COEF[31:16], 16'h0000};
                end else if (coef_wr[j]) begin
                    accumulator_i <= {coef_wr_data[15:0], 16'h0000};
                    accumulator_q <= {coef_wr_data[31:16], 16'h0000};
                end else begin
                    accumulator_i <= acc_next_i;
                    accumulator_q <= acc_next_q;
                end
            end

            always_ff @(posedge coef_clk or negedge rst_n) begin
                if (!rst_n) begin
                    applied <= RESET_COEF;
                end else if (coef_wr[j]) begin
                    applied <= coef_wr_data;
                end else begin
                    applied <= {accumulator_q[31:16], accumulator_i[31:16]};
                end
            end

            assign acc_i[j] = accumulator_i;
            assign acc_q[j] = accumulator_q;
        end

        assign coef_register[j] = applied;
    end

    assign gain = coef_register[0];

    for (genvar k = 0; k < TAPS; k++) begin : g_coef_out
        assign coef[32*k +: 32] = coef_register[k+1];
    end

    // Error-to-coefficient latency
    logic [COEFS-1:0] error_update;

    for (genvar j = 0; j < COEFS; j++) begin : g_error_update
        assign error_update[j] = run & pair_valid & adapt_on & (rr == INDEX_WIDTH'(j));
    end

    // y in its register is cycle 0, and the coefficient it updates must be loaded for cycle
    // LOOP_LATENCY. Only windows in which RUN stayed high are checked, because RUN low holds the pipeline.
    property error_to_coefficient;
        @(posedge clk)
        (run && $past(run, 1) && $past(run, 2) && $past(run, 3) && $past(run, 4))
            |-> (coef_update == $past(error_update, LOOP_LATENCY - 1));
    endproperty

    loop_latency_check : assert property (error_to_coefficient);

endmodule
