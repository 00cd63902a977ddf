// Register map, reset values and expected-value functions for the fbrx_align testbench

package fbrx_tb_pkg;

    // Must match the default TAPS of fbrx_align, because the bench may not override it
    localparam int TAPS = 2;
    localparam int CENTRE_TAP = (TAPS - 1) / 2;

    // register offsets
    localparam logic [15:0] REG_ID            = 16'h0000;
    localparam logic [15:0] REG_CTRL          = 16'h0004;
    localparam logic [15:0] REG_STATUS        = 16'h0008;
    localparam logic [15:0] REG_DELAY         = 16'h000C;
    localparam logic [15:0] REG_DELAY_APPLIED = 16'h0010;
    localparam logic [15:0] REG_LOOP_GAINS    = 16'h0014;
    localparam logic [15:0] REG_GAIN          = 16'h0018;
    localparam logic [15:0] REG_TED           = 16'h001C;
    localparam logic [15:0] REG_EQ_COEF       = 16'h0020;
    localparam logic [15:0] REG_CAPTURE       = 16'h0030;
    localparam logic [15:0] REG_HOLDOFF       = 16'h0034;
    localparam logic [15:0] REG_CAPTURE_LENGTH = 16'h0038;
    localparam logic [15:0] CAPTURE_MEMORY    = 16'h8000;

    // CTRL fields
    localparam logic [31:0] CTRL_RUN           = 32'h0000_0001;
    localparam logic [31:0] CTRL_DELAY_ADAPT   = 32'h0000_0002;
    localparam logic [31:0] CTRL_GAIN_ADAPT    = 32'h0000_0004;
    localparam logic [31:0] CTRL_EQ_ADAPT      = 32'h0000_0008;
    localparam logic [31:0] CTRL_CONTINUOUS    = 32'h0000_0010;
    localparam logic [31:0] CTRL_CAPTURE_START = 32'h0000_0100;
    localparam logic [31:0] CTRL_RW_MASK       = 32'h0000_001F;

    // STATUS fields
    localparam logic [31:0] STATUS_REF_GAP      = 32'h0000_0001;
    localparam logic [31:0] STATUS_OBS_GAP      = 32'h0000_0002;
    localparam logic [31:0] STATUS_RANGE        = 32'h0000_0004;
    localparam logic [31:0] STATUS_CAPTURE_DONE = 32'h0000_0008;
    localparam logic [31:0] STATUS_HOLDOFF      = 32'h0000_0100;
    localparam logic [31:0] STATUS_ARMED        = 32'h0000_0200;
    localparam logic [31:0] STATUS_CAPTURING    = 32'h0000_0400;

    // reset values
    localparam logic [31:0] ID_VALUE         = 32'h4642_5831;
    localparam logic [31:0] DELAY_RESET      = 32'h0010_0000;
    localparam logic [31:0] LOOP_GAINS_RESET = 32'h0000_CAC8;
    localparam logic [31:0] GAIN_RESET       = 32'h0000_4000;
    localparam int          D_RESET          = 64;
    localparam logic [31:0] BANKS_RESET      = 32'd7;

    localparam int PAIRS_PER_CAPTURE = 4096;
    localparam int PAIRS_PER_BANK    = 512;

    localparam logic [1:0] RESP_OKAY   = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;

    // Armed by the bench once the core reset has acted, and disarmed for scan shift
    bit port_conflict_check = 1'b0;

    // Pairs in a capture of BANKS + 1 banks
    function automatic int capture_pairs(int banks);
        return PAIRS_PER_BANK * (banks + 1);
    endfunction

    function automatic logic [15:0] eq_coef_address(int k);
        return REG_EQ_COEF + 16'(4 * k);
    endfunction

    function automatic logic [31:0] eq_coef_reset(int k);
        return (k == CENTRE_TAP) ? 32'h0000_4000 : 32'h0;
    endfunction

    // Reference word of pair n, the observation word follows at +4
    function automatic logic [15:0] pair_address(int n);
        return CAPTURE_MEMORY + 16'(8 * n);
    endfunction

    // Hold-off load for a reference gap or a change of D
    function automatic int holdoff_load(int d);
        return d + 20 + TAPS;
    endfunction

    // One evaluation of the delay split: W in units of 2^-14, D the applied integer delay
    typedef struct packed {
        logic [9:0] d;
        logic [1:0] s;
        logic [9:0] mu;
        logic       range_flag;
    } split_t;

    function automatic split_t delay_split(logic [23:0] w, int d, bit step_allowed);
        split_t result;
        longint r;
        longint rc;
        int d_new;
        r = longint'(w) - (longint'(d) << 14);
        d_new = d;
        if (step_allowed && (r < -8192 || r >= 24576)) begin
            d_new = int'(w >> 14);
            if (d_new < 1) d_new = 1;
            if (d_new > 1023) d_new = 1023;
        end
        rc = longint'(w) - (longint'(d_new) << 14);
        result.range_flag = (rc < -16384) || (rc > 32767);
        if (rc < -16384) rc = -16384;
        if (rc > 32767) rc = 32767;
        if (rc < 0)
            result.s = 2'd2;
        else if (rc < 16384)
            result.s = 2'd1;
        else
            result.s = 2'd0;
        result.d = 10'(d_new);
        result.mu = 10'(rc >>> 4);
        return result;
    endfunction

    // Complex Q2.14 word, rounded to nearest
    function automatic logic [15:0] q14_part(real value);
        return 16'(round_to_int(value * 16384.0));
    endfunction

    function automatic logic [31:0] q14_word(real re, real im);
        return {q14_part(im), q14_part(re)};
    endfunction

    function automatic real q14_value(logic [15:0] part);
        return real'($signed(part)) / 16384.0;
    endfunction

    function automatic int round_to_int(real value);
        return (value >= 0.0) ? $rtoi(value + 0.5) : -$rtoi(0.5 - value);
    endfunction

    // Delay word in samples
    function automatic real delay_samples(logic [23:0] w);
        return real'(w) / 16384.0;
    endfunction

    function automatic logic [31:0] delay_applied_word(split_t split);
        return {2'b0, split.mu, 2'b0, split.s, 6'b0, split.d};
    endfunction

    // Datapath arithmetic

    function automatic longint sat16(longint value);
        if (value > 32767) return 32767;
        if (value < -32768) return -32768;
        return value;
    endfunction

    function automatic longint rnd14(longint value);
        return (value + 8192) >>> 14;
    endfunction

    // With every window sample equal, only B0 = 6 x remains of the Farrow polynomial, whatever s and mu
    function automatic longint farrow_constant(longint x);
        return sat16((6 * x * 43691 + 32768) >>> 16);
    endfunction

    // Observation word of a pair once a constant observation fills the Farrow window and every tap
    function automatic logic [31:0] constant_observation(logic [31:0] obs_word, logic [31:0] gain,
                                                         logic [TAPS*32-1:0] coef);
        longint xf_i;
        longint xf_q;
        longint g_i;
        longint g_q;
        longint xg_i;
        longint xg_q;
        longint sum_i;
        longint sum_q;
        longint y_i;
        longint y_q;
        xf_i = farrow_constant(longint'($signed(obs_word[13:0])));
        xf_q = farrow_constant(longint'($signed(obs_word[29:16])));
        g_i = longint'($signed(gain[15:0]));
        g_q = longint'($signed(gain[31:16]));
        xg_i = sat16(rnd14(g_i * xf_i - g_q * xf_q));
        xg_q = sat16(rnd14(g_i * xf_q + g_q * xf_i));
        sum_i = 0;
        sum_q = 0;
        for (int k = 0; k < TAPS; k++) begin
            longint c_i;
            longint c_q;
            c_i = longint'($signed(coef[32 * k +: 16]));
            c_q = longint'($signed(coef[32 * k + 16 +: 16]));
            sum_i += c_i * xg_i - c_q * xg_q;
            sum_q += c_i * xg_q + c_q * xg_i;
        end
        y_i = sat16(rnd14(sum_i));
        y_q = sat16(rnd14(sum_q));
        return {y_q[15:0], y_i[15:0]};
    endfunction

endpackage
