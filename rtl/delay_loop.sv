// Delay-locked loop that steers the integer ring delay D and the Farrow position s, mu.
// A PI filter on the timing detector output moves the delay word W, and the split stage turns W
// into D and a residual that the Farrow covers, stepping D only when the residual leaves
// [-0.5, 1.5) and no capture is running. The hold-off counter freezes the loops and the pair
// output until every sample in the comparison was received.

module delay_loop #(
    parameter int TAPS = 3
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        run,
    input  logic        delay_adapt,
    input  logic [3:0]  kp,
    input  logic [3:0]  ki,
    input  logic [19:0] ted,
    input  logic        ref_gap,
    input  logic        obs_gap,
    input  logic        capture_in_progress,
    input  logic        delay_wr,
    input  logic [23:0] delay_wr_data,
    output logic [9:0]  d_apply,
    output logic [1:0]  s_apply,
    output logic [9:0]  mu_apply,
    output logic [1:0]  s_now,
    output logic [9:0]  mu_now,
    output logic [23:0] delay_word,
    output logic        range_flag,
    output logic [10:0] holdoff,
    output logic        holdoff_active,
    output logic        pair_valid,
    output logic        step_request
);

    localparam int HOLDOFF_MARGIN = 20 + TAPS;
    localparam int APPLY_DEPTH = 4;

    // Hold-off state. The counter loads at the end of the first RUN cycle, so that cycle holds no
    // valid pair either.
    logic run_rise;

    assign holdoff_active = holdoff != '0;
    assign pair_valid = !holdoff_active && run && !run_rise;

    // Loop filter, accumulator in units of 2^-22 samples
    logic loop_update;
    logic loop_enable;
    logic loop_clk;
    logic [31:0] acc;
    logic signed [19:0] ted_value;
    logic signed [33:0] integral_sum;
    logic [31:0] acc_next;
    logic signed [33:0] word_sum;
    logic [23:0] word_next;
    logic [7:0] unused_word_fraction;

    assign loop_update = delay_adapt && pair_valid;
    assign loop_enable = loop_update || delay_wr;

    clock_gate u_loop_gate (
        .clk         (clk),
        .enable      (loop_enable),
        .test_enable (scan_en),
        .gclk        (loop_clk)
    );

    function automatic logic [31:0] clamp_delay(input logic signed [33:0] value);
        if (value < 34'sh0_0040_0000) begin
            return 32'h0040_0000;
        end
        if (value > 34'sh0_ffff_ffff) begin
            return 32'hffff_ffff;
        end
        return value[31:0];
    endfunction

    // Both shifts round, by adding back the last bit shifted out. A floor would pull acc down by
    // 2^-23 sample per update on average, and the loop would cancel that only by standing off the
    // true delay.
    logic integral_round;
    logic proportional_round;

    assign ted_value = ted;
    assign integral_round = (ki != 4'd0) && ted_value[{1'b0, ki} - 5'd1];
    assign proportional_round = (kp != 4'd0) && ted_value[{1'b0, kp} - 5'd1];
    assign integral_sum = signed'({2'b00, acc}) + 34'(ted_value >>> ki) + 34'(integral_round);
    assign acc_next = clamp_delay(integral_sum);
    assign word_sum = signed'({2'b00, acc_next}) + 34'(ted_value >>> kp) + 34'(proportional_round);
    assign {word_next, unused_word_fraction} = clamp_delay(word_sum);

    // A bus write of DELAY wins over the loop update in the same cycle
    always_ff @(posedge loop_clk or negedge rst_n) begin
        if (!rst_n) begin
            acc <= 32'h1000_0000;
            delay_word <= 24'h10_0000;
        end else if (delay_wr) begin
            acc <= {delay_wr_data, 8'h00};
            delay_word <= delay_wr_data;
        end else begin
            acc <= acc_next;
            delay_word <= word_next;
        end
    end

    // Delay split
    logic signed [24:0] offset;
    logic outside_window;
    logic step;
    logic [9:0] step_target;
    logic [9:0] d_next;
    logic signed [24:0] fraction;
    logic fraction_low;
    logic fraction_high;
    logic signed [15:0] fraction_clamped;
    logic [1:0] s_next;
    logic [3:0] unused_residual_lsbs;

    assign offset = signed'({1'b0, delay_word}) - signed'({1'b0, d_apply, 14'h0000});
    assign outside_window = offset < -25'sd8192 || offset >= 25'sd24576;
    // A word below 0.5 leaves the window with D already at its clamp of 1, so only a step that
    // changes D counts as a request; otherwise an armed capture would wait for ever.
    assign step_request = outside_window && step_target != d_apply;
    assign step = outside_window && !capture_in_progress;
    assign step_target = (delay_word[23:14] == '0) ? 10'd1 : delay_word[23:14];
    assign d_next = step ? step_target : d_apply;
    assign fraction = signed'({1'b0, delay_word}) - signed'({1'b0, d_next, 14'h0000});
    assign fraction_low = fraction < -25'sd16384;
    assign fraction_high = fraction > 25'sd32767;

    always_comb begin
        if (fraction_low) begin
            fraction_clamped = -16'sd16384;
        end else if (fraction_high) begin
            fraction_clamped = 16'sd32767;
        end else begin
            fraction_clamped = fraction[15:0];
        end
    end

    assign unused_residual_lsbs = fraction_clamped[3:0];

    // Residual [-1, 0) gives s = 2, [0, 1) gives s = 1 and [1, 2) gives s = 0
    always_comb begin
        if (fraction_clamped[15]) begin
            s_next = 2'd2;
        end else if (fraction_clamped[14]) begin
            s_next = 2'd0;
        end else begin
            s_next = 2'd1;
        end
    end

    logic split_clk;

    clock_gate u_split_gate (
        .clk         (clk),
        .enable      (run),
        .test_enable (scan_en),
        .gclk        (split_clk)
    );

    always_ff @(posedge split_clk or negedge rst_n) begin
        if (!rst_n) begin
            d_apply <= 10'd64;
            s_now <= 2'd1;
            mu_now <= '0;
        end else begin
            d_apply <= d_next;
            s_now <= s_next;
            mu_now <= fraction_clamped[13:4];
        end
    end

    // Range flag. Its gate stays open for one more edge after RUN drops, so that the flag clears
    // and stays a pulse.
    logic flag_enable;
    logic flag_clk;

    assign flag_enable = run || range_flag;

    clock_gate u_flag_gate (
        .clk         (clk),
        .enable      (flag_enable),
        .test_enable (scan_en),
        .gclk        (flag_clk)
    );

    always_ff @(posedge flag_clk or negedge rst_n) begin
        if (!rst_n) begin
            range_flag <= 1'b0;
        end else begin
            range_flag <= run && (fraction_low || fraction_high);
        end
    end

    // Farrow copies of s and mu. The Farrow must see them four cycles after the ring sees the
    // matching D, so that a change of W moves both paths on the same pair.
    logic apply_clk;
    logic [APPLY_DEPTH:1][1:0] s_delay;
    logic [APPLY_DEPTH:1][9:0] mu_delay;

    clock_gate u_apply_gate (
        .clk         (clk),
        .enable      (run),
        .test_enable (scan_en),
        .gclk        (apply_clk)
    );

    always_ff @(posedge apply_clk or negedge rst_n) begin
        if (!rst_n) begin
            s_delay <= {APPLY_DEPTH{2'd1}};
            mu_delay <= '0;
        end else begin
            s_delay <= {s_delay[APPLY_DEPTH-1:1], s_now};
            mu_delay <= {mu_delay[APPLY_DEPTH-1:1], mu_now};
        end
    end

    assign s_apply = s_delay[APPLY_DEPTH];
    assign mu_apply = mu_delay[APPLY_DEPTH];

    // RUN edge
    logic run_previous;
    logic run_changed;
    logic run_clk;

    assign run_changed = run != run_previous;
    assign run_rise = run && !run_previous;

    clock_gate u_run_gate (
        .clk         (clk),
        .enable      (run_changed),
        .test_enable (scan_en),
        .gclk        (run_clk)
    );

    always_ff @(posedge run_clk or negedge rst_n) begin
        if (!rst_n) begin
            run_previous <= 1'b0;
        end else begin
            run_previous <= run;
        end
    end

    // Hold-off loads
    logic step_event;
    logic [9:0] delay_ref;
    logic [9:0] delay_step;
    logic [9:0] delay_longest;
    logic load_any;
    logic [10:0] load_value;
    logic [10:0] holdoff_count;
    logic [10:0] holdoff_next;

    assign step_event = step && step_target != d_apply;

    assign delay_ref = (ref_gap || run_rise) ? d_apply : '0;
    assign delay_step = step_event ? step_target : '0;

    always_comb begin
        delay_longest = delay_ref;
        if (delay_step > delay_longest) begin
            delay_longest = delay_step;
        end
    end

    assign load_any = ref_gap || obs_gap || run_rise || step_event;
    assign load_value = load_any ? 11'(delay_longest) + 11'(HOLDOFF_MARGIN) : '0;
    assign holdoff_count = holdoff_active ? holdoff - 1'b1 : '0;
    assign holdoff_next = (load_value > holdoff_count) ? load_value : holdoff_count;

    // Hold-off counter
    logic holdoff_clk;

    clock_gate u_holdoff_gate (
        .clk         (clk),
        .enable      (run),
        .test_enable (scan_en),
        .gclk        (holdoff_clk)
    );

    always_ff @(posedge holdoff_clk or negedge rst_n) begin
        if (!rst_n) begin
            holdoff <= '0;
        end else begin
            holdoff <= holdoff_next;
        end
    end

endmodule
