// Self-checking top-level testbench of fbrx_align, one run per +test=NAME

`timescale 1ns/1ps

module fbrx_align_tb;

    import fbrx_tb_pkg::*;

    // Clocks

    real   period_ns;
    string test_name;
    logic  clk = 1'b0;
    logic  s_axil_aclk = 1'b0;
    bit    clock_enable = 1'b1;
    longint core_cycle = 0;

    // Both clocks change in this one process, so the bus clock edge and its core clock edge share a time step
    initial begin : clock_generator
        real high_ns;
        real low_ns;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "";
        if (test_name == "shift" || test_name.substr(0, 5) == "shift,")
            period_ns = 20.0;
        else if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 8.695;

        // Halves rounded to the 1 ps precision so that they add up to the period
        high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
        low_ns = period_ns - high_ns;
        forever begin
            #(low_ns);
            if (clock_enable) begin
                clk = 1'b1;
                s_axil_aclk = !s_axil_aclk;
                core_cycle++;
            end
            #(high_ns);
            clk = 1'b0;
        end
    end

    // Design under test

    logic        rst_n = 1'b0;
    logic        s_axil_aresetn = 1'b0;
    logic [31:0] s_axis_ref_tdata = '0;
    logic        s_axis_ref_tvalid = 1'b0;
    logic [31:0] s_axis_obs_tdata = '0;
    logic        s_axis_obs_tvalid = 1'b0;
    logic [63:0] m_axis_pair_tdata;
    logic        m_axis_pair_tvalid;
    logic        m_axis_pair_tlast;
    logic [15:0] s_axil_awaddr;
    logic        s_axil_awvalid;
    logic        s_axil_awready;
    logic [31:0] s_axil_wdata;
    logic [3:0]  s_axil_wstrb;
    logic        s_axil_wvalid;
    logic        s_axil_wready;
    logic [1:0]  s_axil_bresp;
    logic        s_axil_bvalid;
    logic        s_axil_bready;
    logic [15:0] s_axil_araddr;
    logic        s_axil_arvalid;
    logic        s_axil_arready;
    logic [31:0] s_axil_rdata;
    logic [1:0]  s_axil_rresp;
    logic        s_axil_rvalid;
    logic        s_axil_rready;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [11:0] scan_in = '0;
    logic [11:0] scan_out;

    fbrx_align dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .s_axis_ref_tdata   (s_axis_ref_tdata),
        .s_axis_ref_tvalid  (s_axis_ref_tvalid),
        .s_axis_obs_tdata   (s_axis_obs_tdata),
        .s_axis_obs_tvalid  (s_axis_obs_tvalid),
        .m_axis_pair_tdata  (m_axis_pair_tdata),
        .m_axis_pair_tvalid (m_axis_pair_tvalid),
        .m_axis_pair_tlast  (m_axis_pair_tlast),
        .s_axil_aclk        (s_axil_aclk),
        .s_axil_aresetn     (s_axil_aresetn),
        .s_axil_awaddr      (s_axil_awaddr),
        .s_axil_awvalid     (s_axil_awvalid),
        .s_axil_awready     (s_axil_awready),
        .s_axil_wdata       (s_axil_wdata),
        .s_axil_wstrb       (s_axil_wstrb),
        .s_axil_wvalid      (s_axil_wvalid),
        .s_axil_wready      (s_axil_wready),
        .s_axil_bresp       (s_axil_bresp),
        .s_axil_bvalid      (s_axil_bvalid),
        .s_axil_bready      (s_axil_bready),
        .s_axil_araddr      (s_axil_araddr),
        .s_axil_arvalid     (s_axil_arvalid),
        .s_axil_arready     (s_axil_arready),
        .s_axil_rdata       (s_axil_rdata),
        .s_axil_rresp       (s_axil_rresp),
        .s_axil_rvalid      (s_axil_rvalid),
        .s_axil_rready      (s_axil_rready),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_in),
        .scan_out           (scan_out)
    );

    axil_master bus (
        .clk     (clk),
        .aclk    (s_axil_aclk),
        .aresetn (s_axil_aresetn),
        .awaddr  (s_axil_awaddr),
        .awvalid (s_axil_awvalid),
        .awready (s_axil_awready),
        .wdata   (s_axil_wdata),
        .wstrb   (s_axil_wstrb),
        .wvalid  (s_axil_wvalid),
        .wready  (s_axil_wready),
        .bresp   (s_axil_bresp),
        .bvalid  (s_axil_bvalid),
        .bready  (s_axil_bready),
        .araddr  (s_axil_araddr),
        .arvalid (s_axil_arvalid),
        .arready (s_axil_arready),
        .rdata   (s_axil_rdata),
        .rresp   (s_axil_rresp),
        .rvalid  (s_axil_rvalid),
        .rready  (s_axil_rready)
    );

    // Results

    int error_count = 0;

    function automatic void report_error(string message);
        error_count++;
        if (error_count <= 30)
            $display("ERROR %0d ns: %s", $time, message);
    endfunction

    task automatic finish_run();
        int total;
        total = error_count + bus.error_count;
        $display("FIGURE cycles %0d", core_cycle);
        if (total == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors in test %s", total, test_name);
        $finish;
    endtask

    // Watchdog

    real watchdog_deadline_ns = 1.0e6;

    function automatic void set_watchdog(longint cycles);
        watchdog_deadline_ns = $realtime + real'(cycles) * period_ns;
    endfunction

    initial begin : watchdog
        forever begin
            #1000;
            if ($realtime > watchdog_deadline_ns) begin
                $display("ERROR %0d ns: watchdog expired", $time);
                $display("BENCH FAIL: watchdog expired in test %s", test_name);
                $finish;
            end
        end
    end

    // Stream sources

    typedef enum int {
        SOURCE_IDLE,
        SOURCE_VECTORS,
        SOURCE_RANDOM,
        SOURCE_CONSTANT,
        SOURCE_TONES
    } source_t;

    source_t     source = SOURCE_IDLE;
    bit          ref_enable = 1'b1;
    bit          obs_enable = 1'b1;
    logic [31:0] ref_constant = '0;
    logic [31:0] obs_constant = '0;
    logic [71:0] stim_lines [$];
    int          stim_index = 0;
    bit          stim_done = 1'b0;

    function automatic logic [15:0] random_obs_part();
        logic [13:0] part;
        part = 14'($urandom);
        return {{2{part[13]}}, part};
    endfunction

    // Six-tone streams. The observation is the receiver gain times the reference delayed by tone_delay
    // samples, at a quarter of the reference scale, both computed from the tones rather than interpolated.

    localparam real PI = 3.14159265358979323846;

    real    tone_frequency [6];
    real    tone_amplitude [6];
    real    tone_phase [6];
    real    receiver_i = 1.0;
    real    receiver_q = 0.0;
    real    tone_delay = 0.0;
    longint tone_sample = 0;
    int     tone_clipped = 0;

    function automatic void tone_value(real n, output real i, output real q);
        i = 0.0;
        q = 0.0;
        for (int k = 0; k < 6; k++) begin
            real angle;
            angle = 2.0 * PI * tone_frequency[k] * n + tone_phase[k];
            i += tone_amplitude[k] * $cos(angle);
            q += tone_amplitude[k] * $sin(angle);
        end
    endfunction

    function automatic logic [15:0] tone_part(real value, int bits);
        int limit;
        int rounded;
        limit = (1 << (bits - 1)) - 1;
        rounded = round_to_int(value);
        if (rounded > limit || rounded < -limit - 1) begin
            tone_clipped++;
            rounded = (rounded > 0) ? limit : -limit - 1;
        end
        return 16'(rounded);
    endfunction

    function automatic logic [31:0] tone_reference_word(longint n);
        real i;
        real q;
        tone_value(real'(n), i, q);
        return {tone_part(q, 16), tone_part(i, 16)};
    endfunction

    function automatic logic [31:0] tone_observation_word(longint n);
        real i;
        real q;
        logic [15:0] part_i;
        logic [15:0] part_q;
        tone_value(real'(n) - tone_delay, i, q);
        part_i = tone_part((receiver_i * i - receiver_q * q) / 4.0, 14);
        part_q = tone_part((receiver_i * q + receiver_q * i) / 4.0, 14);
        return {2'b00, part_q[13:0], 2'b00, part_i[13:0]};
    endfunction

    // Inputs change on the falling edge, half a period away from every sampling edge
    always @(negedge clk) begin
        case (source)
            SOURCE_VECTORS: begin
                if (stim_index < stim_lines.size()) begin
                    s_axis_ref_tvalid <= stim_lines[stim_index][65];
                    s_axis_obs_tvalid <= stim_lines[stim_index][64];
                    s_axis_ref_tdata <= stim_lines[stim_index][63:32];
                    s_axis_obs_tdata <= stim_lines[stim_index][31:0];
                    stim_index <= stim_index + 1;
                end else begin
                    s_axis_ref_tvalid <= 1'b0;
                    s_axis_obs_tvalid <= 1'b0;
                    stim_done <= 1'b1;
                end
            end
            SOURCE_RANDOM: begin
                s_axis_ref_tvalid <= ref_enable;
                s_axis_obs_tvalid <= obs_enable;
                s_axis_ref_tdata <= ref_enable ? $urandom : 'x;
                s_axis_obs_tdata <= obs_enable ? {random_obs_part(), random_obs_part()} : 'x;
            end
            SOURCE_CONSTANT: begin
                s_axis_ref_tvalid <= ref_enable;
                s_axis_obs_tvalid <= obs_enable;
                s_axis_ref_tdata <= ref_enable ? ref_constant : 'x;
                s_axis_obs_tdata <= obs_enable ? obs_constant : 'x;
            end
            SOURCE_TONES: begin
                s_axis_ref_tvalid <= 1'b1;
                s_axis_obs_tvalid <= 1'b1;
                s_axis_ref_tdata <= tone_reference_word(tone_sample);
                s_axis_obs_tdata <= tone_observation_word(tone_sample);
                tone_sample <= tone_sample + 1;
            end
            default: begin
                s_axis_ref_tvalid <= 1'b0;
                s_axis_obs_tvalid <= 1'b0;
            end
        endcase
    end

    task automatic start_source(source_t kind);
        @(posedge clk);
        source = kind;
    endtask

    // Pair stream monitor

    bit          stream_monitor_enable = 1'b0;
    bit          tdata_may_reset = 1'b0;
    logic [63:0] last_pair_tdata = '0;
    int          pairs_seen = 0;
    longint      first_pair_cycle = 0;
    longint      last_pair_cycle = 0;
    real         first_pair_ns = 0.0;
    real         last_pair_ns = 0.0;

    bit          compare_enable = 1'b0;
    logic [71:0] expect_lines [$];
    int          expect_index = 0;

    int          longest_gap = 0;
    bit          constant_check = 1'b0;
    logic [63:0] constant_pair;
    int          constant_pairs = 0;

    bit          capture_tracking = 1'b0;
    int          capture_number = 0;
    int          capture_index = 0;
    logic [63:0] captured [0:3][0:PAIRS_PER_CAPTURE-1];
    longint      captured_cycle [0:3][0:PAIRS_PER_CAPTURE-1];

    // Expected length from each listed capture on, 4,096 pairs before the first
    int          length_from [int];
    longint      first_cycle_of [int];
    longint      last_cycle_of [int];

    // Last pair streamed to each capture memory address
    logic [63:0] memory_image [0:PAIRS_PER_CAPTURE-1];
    bit          memory_known [0:PAIRS_PER_CAPTURE-1];

    function automatic int expected_pairs(int capture);
        int from;
        from = -1;
        foreach (length_from[key])
            if (key <= capture && key > from)
                from = key;
        return (from < 0) ? PAIRS_PER_CAPTURE : length_from[from];
    endfunction

    always @(negedge clk) begin
        if (stream_monitor_enable) begin
            if ($isunknown(m_axis_pair_tvalid)) begin
                report_error("m_axis_pair_tvalid unknown");
            end else if (m_axis_pair_tvalid) begin
                if ($isunknown(m_axis_pair_tlast))
                    report_error("m_axis_pair_tlast unknown");
                if (pairs_seen == 0) begin
                    first_pair_cycle = core_cycle;
                    first_pair_ns = $realtime;
                end else if (core_cycle - last_pair_cycle - 1 > longest_gap) begin
                    longest_gap = int'(core_cycle - last_pair_cycle - 1);
                end
                last_pair_cycle = core_cycle;
                last_pair_ns = $realtime;
                pairs_seen++;

                if (constant_check) begin
                    if (m_axis_pair_tdata !== constant_pair)
                        report_error($sformatf("pair %016h, expected %016h from the constant streams",
                                               m_axis_pair_tdata, constant_pair));
                    constant_pairs++;
                end

                if (compare_enable) begin
                    if (expect_index >= expect_lines.size()) begin
                        report_error($sformatf("pair %0d not expected: tdata %016h tlast %b",
                                               expect_index, m_axis_pair_tdata, m_axis_pair_tlast));
                    end else if (m_axis_pair_tdata !== expect_lines[expect_index][63:0] ||
                                 m_axis_pair_tlast !== expect_lines[expect_index][64]) begin
                        report_error($sformatf("pair %0d: tdata %016h tlast %b, expected %016h tlast %b",
                                               expect_index, m_axis_pair_tdata, m_axis_pair_tlast,
                                               expect_lines[expect_index][63:0], expect_lines[expect_index][64]));
                    end
                    expect_index++;
                end

                if (capture_tracking) begin
                    captured[capture_number % 4][capture_index] = m_axis_pair_tdata;
                    captured_cycle[capture_number % 4][capture_index] = core_cycle;
                    memory_image[capture_index] = m_axis_pair_tdata;
                    memory_known[capture_index] = 1'b1;
                    if (capture_index == 0)
                        first_cycle_of[capture_number] = core_cycle;
                    if (m_axis_pair_tlast !== (capture_index == expected_pairs(capture_number) - 1))
                        report_error($sformatf("capture %0d pair %0d: tlast %b", capture_number, capture_index,
                                               m_axis_pair_tlast));
                    if (capture_index == expected_pairs(capture_number) - 1) begin
                        last_cycle_of[capture_number] = core_cycle;
                        capture_number++;
                        capture_index = 0;
                    end else begin
                        capture_index++;
                    end
                end
            end else if (m_axis_pair_tdata !== last_pair_tdata &&
                         !(tdata_may_reset && m_axis_pair_tdata === '0)) begin
                report_error($sformatf("m_axis_pair_tdata changed from %016h to %016h while tvalid was low",
                                       last_pair_tdata, m_axis_pair_tdata));
            end
            last_pair_tdata = m_axis_pair_tdata;
        end
    end

    // Wait until the stream has shown pair index of the given capture
    task automatic wait_for_pair(int capture, int index, int limit_cycles = 20000);
        for (int cycle = 0; ; cycle++) begin
            @(posedge clk);
            if (capture_number > capture || (capture_number == capture && capture_index > index))
                break;
            if (cycle > limit_cycles) begin
                report_error($sformatf("capture %0d pair %0d never streamed", capture, index));
                break;
            end
        end
    endtask

    // Core reset window: no transfer accepted and no pair streamed

    bit expect_core_blocked = 1'b0;

    always @(negedge clk) begin
        if (expect_core_blocked) begin
            if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)
                report_error($sformatf("ready high while the core is in reset: awready %b wready %b arready %b",
                                       s_axil_awready, s_axil_wready, s_axil_arready));
            if (m_axis_pair_tvalid !== 1'b0)
                report_error("m_axis_pair_tvalid high while the core is in reset");
        end
    end

    // Handshakes against the core reset

    // Core reset window from rst_n and the clocks. The bus side must see the request at a bus edge first, so
    // the reset takes effect at core edge t + 3 when rst_n is first sampled low at a bus edge t, and at t + 4
    // otherwise. It ends at t' + 2 for the first high sample t', but lasts at least one core cycle. A fall
    // before the release keeps the window open until the next rise.
    logic   rst_n_sampled = 1'b1;
    longint window_start = -1;
    longint window_end = -1;
    bit     window_open = 1'b0;
    longint core_reset_edge = -1;
    longint core_release_edge = -1;

    always @(posedge clk) begin
        bit bus_edge;
        bus_edge = (s_axil_aclk === 1'b1);

        if (rst_n !== 1'b1 && rst_n_sampled === 1'b1) begin
            if (!window_open) begin
                window_start = core_cycle + (bus_edge ? 3 : 4);
                window_open = 1'b1;
            end
            window_end = -1;
        end
        if (rst_n === 1'b1 && rst_n_sampled !== 1'b1 && window_open)
            window_end = (core_cycle + 2 > window_start + 1) ? core_cycle + 2 : window_start + 1;
        rst_n_sampled = rst_n;

        if (window_open && core_cycle == window_start)
            core_reset_edge = window_start;
        if (window_open && core_cycle == window_end) begin
            core_release_edge = window_end;
            window_open = 1'b0;
        end
    end

    // True when a handshake at this bus edge falls between the start of the last core reset and the bus edge
    // that sees its release. The readies can rise only after that edge, which is the first bus edge after
    // the release, so at the latest two core edges after it.
    function automatic bit in_reset_window(longint bus_edge);
        if (window_start < 0 || bus_edge < window_start)
            return 1'b0;
        return window_end < 0 || bus_edge <= window_end + 2;
    endfunction

    // Core edges of the last handshake on each channel, and of the bus edge that raised each response
    longint aw_edge = -1;
    longint w_edge = -1;
    longint ar_edge = -1;
    longint b_edge = -1;
    longint r_edge = -1;
    longint r_taken_edge = -1;
    logic   b_seen = 1'b0;
    logic   r_seen = 1'b0;

    // Sampled just before a bus edge
    always @(negedge clk) begin
        if (s_axil_aclk === 1'b0) begin
            longint next_edge;
            next_edge = core_cycle + 1;
            if (bus.monitor_enable && s_axil_aresetn === 1'b1 && in_reset_window(next_edge) &&
                ((s_axil_awvalid && s_axil_awready === 1'b1) || (s_axil_wvalid && s_axil_wready === 1'b1) ||
                 (s_axil_arvalid && s_axil_arready === 1'b1)))
                report_error($sformatf("transfer taken at core edge %0d while the core is in reset (aw %b w %b ar %b, reset from edge %0d%s)",
                                       next_edge, s_axil_awvalid && s_axil_awready,
                                       s_axil_wvalid && s_axil_wready, s_axil_arvalid && s_axil_arready,
                                       window_start,
                                       (window_end < 0) ? "" : $sformatf(" to %0d", window_end)));
            if (s_axil_awvalid && s_axil_awready === 1'b1) aw_edge = next_edge;
            if (s_axil_wvalid && s_axil_wready === 1'b1) w_edge = next_edge;
            if (s_axil_arvalid && s_axil_arready === 1'b1) ar_edge = next_edge;
            if (s_axil_bvalid === 1'b1 && !b_seen) b_edge = next_edge - 2;
            if (s_axil_rvalid === 1'b1 && !r_seen) r_edge = next_edge - 2;
            if (s_axil_rvalid === 1'b1 && s_axil_rready) r_taken_edge = next_edge;
            b_seen = (s_axil_bvalid === 1'b1) && !s_axil_bready;
            r_seen = (s_axil_rvalid === 1'b1) && !s_axil_rready;
        end
    end

    // Scan outputs and unknown outputs

    bit output_x_check = 1'b0;

    // The data outputs are left out while test_mode is 1. Every SRAM is disabled then, and in shift the
    // forced-open clock gates let the pair and read data registers load the unknown outputs of macros
    // that were never read. No value is specified for the data outputs in scan shift.
    always @(negedge clk) begin
        if (test_mode === 1'b0 && rst_n === 1'b1 && scan_out !== '0)
            report_error($sformatf("scan_out %03h outside test mode", scan_out));
        if (output_x_check && $isunknown({m_axis_pair_tvalid, m_axis_pair_tlast, s_axil_awready, s_axil_wready,
                                           s_axil_bresp, s_axil_bvalid, s_axil_arready, s_axil_rresp,
                                           s_axil_rvalid, scan_out}))
            report_error($sformatf({"unknown control output: tvalid %b tlast %b awready %b wready %b bresp %b ",
                                    "bvalid %b arready %b rresp %b rvalid %b scan_out %b"},
                                   m_axis_pair_tvalid, m_axis_pair_tlast, s_axil_awready, s_axil_wready,
                                   s_axil_bresp, s_axil_bvalid, s_axil_arready, s_axil_rresp, s_axil_rvalid,
                                   scan_out));
        if (output_x_check && test_mode !== 1'b1 && $isunknown({m_axis_pair_tdata, s_axil_rdata}))
            report_error($sformatf("unknown data output: tdata %h rdata %h", m_axis_pair_tdata, s_axil_rdata));
    end

    // Resets

    task automatic reset_all();
        bus.monitor_enable = 1'b0;
        bus.idle();
        @(negedge clk);
        rst_n = 1'b0;
        s_axil_aresetn = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
        source = SOURCE_IDLE;
        ref_enable = 1'b1;
        obs_enable = 1'b1;
        tdata_may_reset = 1'b1;
        repeat (16) @(negedge clk);
        rst_n = 1'b1;
        s_axil_aresetn = 1'b1;
        port_conflict_check = 1'b1;
        repeat (16) @(negedge clk);
        tdata_may_reset = 1'b0;
        bus.monitor_enable = 1'b1;
    endtask

    // Register access

    task automatic reg_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                             logic [1:0] expected = RESP_OKAY);
        logic [1:0] resp;
        bus.write(address, data, strobe, resp);
        if (resp !== expected)
            report_error($sformatf("write 0x%04h = %08h strobe %b: response %b, expected %b", address, data, strobe,
                                   resp, expected));
    endtask

    task automatic reg_read(logic [15:0] address, output logic [31:0] data, input logic [1:0] expected = RESP_OKAY);
        logic [1:0] resp;
        int latency;
        bus.read(address, data, resp, latency);
        if (resp !== expected)
            report_error($sformatf("read 0x%04h: response %b, expected %b", address, resp, expected));
    endtask

    task automatic check_reg(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = '1,
                             string what = "");
        logic [31:0] data;
        reg_read(address, data);
        if ((data & mask) !== (expected & mask))
            report_error($sformatf("register 0x%04h %s: read %08h, expected %08h (mask %08h)", address, what, data,
                                   expected, mask));
    endtask

    // Registers that a core reset returns to their reset values
    task automatic check_reset_values(string when);
        check_reg(REG_ID, ID_VALUE, '1, when);
        check_reg(REG_CTRL, 32'h0, '1, when);
        check_reg(REG_STATUS, 32'h0, '1, when);
        check_reg(REG_DELAY, DELAY_RESET, '1, when);
        // s is left out, because no reset value is specified for it
        check_reg(REG_DELAY_APPLIED, 32'(D_RESET), 32'h3FF0_03FF, when);
        check_reg(REG_LOOP_GAINS, LOOP_GAINS_RESET, '1, when);
        check_reg(REG_GAIN, GAIN_RESET, '1, when);
        check_reg(REG_TED, 32'h0, '1, when);
        for (int k = 0; k < 4; k++)
            check_reg(eq_coef_address(k), (k < TAPS) ? eq_coef_reset(k) : 32'h0, '1, when);
        check_reg(REG_CAPTURE, 32'h0, '1, when);
        check_reg(REG_HOLDOFF, 32'h0, '1, when);
        check_reg(REG_CAPTURE_LENGTH, BANKS_RESET, '1, when);
    endtask

    // Capture memory reads

    localparam int FAST_READ_LIMIT = 16;

    task automatic check_pair_word(int pair, bit observation, logic [31:0] expected, string what,
                                   bit must_be_fast = 1'b1);
        logic [31:0] data;
        logic [1:0] resp;
        int latency;
        bus.read(pair_address(pair) + (observation ? 16'd4 : 16'd0), data, resp, latency);
        if (resp !== RESP_OKAY)
            report_error($sformatf("%s: pair %0d response %b", what, pair, resp));
        if (data !== expected)
            report_error($sformatf("%s: pair %0d %s word %08h, expected %08h", what, pair,
                                   observation ? "observation" : "reference", data, expected));
        if (must_be_fast && latency > FAST_READ_LIMIT)
            report_error($sformatf("%s: pair %0d read took %0d bus cycles", what, pair, latency));
    endtask

    function automatic logic [31:0] captured_word(int capture, int pair, bit observation);
        return observation ? captured[capture % 4][pair][63:32] : captured[capture % 4][pair][31:0];
    endfunction

    // Vector files: 12 or 17 hex digits a line, underscores allowed, comment lines skipped

    function automatic bit is_hex_digit(byte character);
        return (character >= "0" && character <= "9") || (character >= "a" && character <= "f") ||
               (character >= "A" && character <= "F");
    endfunction

    task automatic load_hex(string path, int digits, output logic [71:0] lines [$], output bit ok,
                            output string header);
        int file;
        int line_number;
        string text;
        string compact;
        logic [71:0] value;
        ok = 1'b0;
        lines = {};
        header = "";
        file = $fopen(path, "r");
        if (file == 0) begin
            report_error($sformatf("cannot open %s", path));
            return;
        end
        line_number = 0;
        while ($fgets(text, file) > 0) begin
            line_number++;
            compact = "";
            for (int i = 0; i < text.len(); i++) begin
                if (text[i] != "_" && text[i] != "\n" && text[i] != "\r")
                    compact = {compact, string'(text[i])};
            end
            while (compact.len() > 0 && (compact[compact.len() - 1] == " " || compact[compact.len() - 1] == "\t"))
                compact = compact.substr(0, compact.len() - 2);
            if (compact.len() == 0)
                continue;
            if (compact.len() >= 2 && compact.substr(0, 1) == "//") begin
                if (header == "")
                    header = compact;
                continue;
            end
            if (compact.len() != digits) begin
                report_error($sformatf("%s line %0d: %0d digits, expected %0d", path, line_number, compact.len(),
                                       digits));
                $fclose(file);
                return;
            end
            for (int i = 0; i < compact.len(); i++) begin
                if (!is_hex_digit(compact[i])) begin
                    report_error($sformatf("%s line %0d: not a hex number", path, line_number));
                    $fclose(file);
                    return;
                end
            end
            if ($sscanf(compact, "%h", value) != 1) begin
                report_error($sformatf("%s line %0d: not read", path, line_number));
                $fclose(file);
                return;
            end
            lines.push_back(value);
        end
        $fclose(file);
        if (lines.size() == 0) begin
            report_error($sformatf("%s holds no data", path));
            return;
        end
        ok = 1'b1;
    endtask

    // Vector runs

    task automatic run_vectors(string case_name);
        string folder;
        string header;
        string unused_header;
        logic [71:0] config_lines [$];
        logic [71:0] final_lines [$];
        bit ok_config;
        bit ok_stim;
        bit ok_expect;
        bit ok_final;
        logic [31:0] data;

        if (!$value$plusargs("cases=%s", folder))
            folder = "tests/cases/";
        folder = {folder, case_name, "/"};
        load_hex({folder, "config.hex"}, 12, config_lines, ok_config, header);
        load_hex({folder, "stim.hex"}, 17, stim_lines, ok_stim, unused_header);
        load_hex({folder, "expect.hex"}, 17, expect_lines, ok_expect, unused_header);
        load_hex({folder, "final.hex"}, 12, final_lines, ok_final, unused_header);
        if (!(ok_config && ok_stim && ok_expect && ok_final)) begin
            finish_run();
            return;
        end

        // The generator names its equalizer length in the first line
        for (int i = 0; i + 5 < header.len(); i++) begin
            if (header.substr(i, i + 4) == "TAPS ") begin
                int vector_taps;
                if ($sscanf(header.substr(i + 5, header.len() - 1), "%d", vector_taps) == 1 &&
                    vector_taps != TAPS) begin
                    report_error($sformatf("vectors made for TAPS %0d, bench set for TAPS %0d", vector_taps, TAPS));
                    finish_run();
                    return;
                end
            end
        end
        foreach (stim_lines[i]) begin
            if (stim_lines[i][71:66] != 0) begin
                report_error($sformatf("stim.hex line %0d sets bits above 65", i + 1));
                finish_run();
                return;
            end
        end
        foreach (expect_lines[i]) begin
            if (expect_lines[i][71:65] != 0) begin
                report_error($sformatf("expect.hex line %0d sets bits above 64", i + 1));
                finish_run();
                return;
            end
        end
        $display("case %s: %0d register writes, %0d cycles, %0d pairs", case_name, config_lines.size(),
                 stim_lines.size(), expect_lines.size());
        set_watchdog(longint'(stim_lines.size()) + 50 * (config_lines.size() + final_lines.size()) + 4000);

        reset_all();
        stream_monitor_enable = 1'b1;
        compare_enable = 1'b1;
        foreach (config_lines[i])
            reg_write(config_lines[i][47:32], config_lines[i][31:0]);

        // The model starts with the hold-off counter loaded by the idle beats for the configured D. When
        // the configuration lowers D, the counter still counts down from the load at the RUN edge, so we
        // wait that load out before the four idle cycles that precede t0.
        repeat (holdoff_load(D_RESET) + 4) @(posedge clk);
        source = SOURCE_VECTORS;
        wait (stim_done);
        repeat (64) @(posedge clk);

        if (expect_index != expect_lines.size())
            report_error($sformatf("%0d pairs streamed, expected %0d", expect_index, expect_lines.size()));
        foreach (final_lines[i]) begin
            reg_read(final_lines[i][47:32], data);
            if (data !== final_lines[i][31:0])
                report_error($sformatf("final register 0x%04h: %08h, expected %08h", final_lines[i][47:32], data,
                                       final_lines[i][31:0]));
        end

        if (test_name == "workload") begin
            if (pairs_seen > 0) begin
                $display("FIGURE samples_per_cycle %0.4f",
                         real'(pairs_seen) / real'(last_pair_cycle - first_pair_cycle + 1));
                $display("FIGURE window_start_ns %0.1f", first_pair_ns);
                $display("FIGURE window_end_ns %0.1f", last_pair_ns);
            end else begin
                report_error("no pair streamed, so samples_per_cycle cannot be measured");
            end
        end
    endtask

    // Registers

    task automatic test_registers();
        logic [31:0] data;
        logic [31:0] previous;
        logic [1:0] write_resp;
        logic [1:0] read_resp;
        logic [15:0] read_only [5];
        logic [23:0] delay_words [8];
        split_t split;
        int d;

        set_watchdog(40000);
        reset_all();
        stream_monitor_enable = 1'b1;

        // reset values and unmapped space
        check_reset_values("after reset");
        check_reg(16'h003C, 32'h0, '1, "unmapped");
        check_reg(16'h0040, 32'h0, '1, "unmapped");
        check_reg(16'h0080, 32'h0, '1, "unmapped");
        check_reg(16'h00FC, 32'h0, '1, "unmapped");

        // address bits 1:0 are ignored
        check_reg(16'h0001, ID_VALUE, '1, "byte address");
        check_reg(16'h0002, ID_VALUE, '1, "byte address");
        check_reg(16'h0003, ID_VALUE, '1, "byte address");
        reg_write(REG_GAIN + 16'd3, 32'h0000_2468);
        check_reg(REG_GAIN, 32'h0000_2468, '1, "written at byte address +3");

        // writable fields
        reg_write(REG_LOOP_GAINS, '1);
        check_reg(REG_LOOP_GAINS, 32'h0000_FFFF, '1, "all ones written");
        reg_write(REG_DELAY, '1);
        check_reg(REG_DELAY, 32'h00FF_FFFF, '1, "all ones written");
        reg_write(REG_GAIN, '1);
        check_reg(REG_GAIN, '1, '1, "all ones written");
        for (int k = 0; k < 4; k++) begin
            reg_write(eq_coef_address(k), '1);
            check_reg(eq_coef_address(k), (k < TAPS) ? '1 : 32'h0, '1, "all ones written");
        end
        reg_write(REG_CAPTURE_LENGTH, '1);
        check_reg(REG_CAPTURE_LENGTH, 32'h0000_0007, '1, "all ones written");
        reg_write(REG_CTRL, 32'hFFFF_FEFE);
        check_reg(REG_CTRL, 32'h0000_001E, '1, "all ones but RUN and CAPTURE_START written");
        check_reg(REG_STATUS, 32'h0, STATUS_ARMED, "no capture armed");
        reg_write(REG_CTRL, 32'h0);
        reg_write(REG_LOOP_GAINS, 32'h0);
        check_reg(REG_LOOP_GAINS, 32'h0, '1, "zero written");
        reg_write(REG_DELAY, 32'h0);
        check_reg(REG_DELAY, 32'h0, '1, "zero written");
        reg_write(REG_GAIN, 32'h0);
        check_reg(REG_GAIN, 32'h0, '1, "zero written");
        for (int k = 0; k < TAPS; k++) begin
            reg_write(eq_coef_address(k), 32'h0);
            check_reg(eq_coef_address(k), 32'h0, '1, "zero written");
        end
        reg_write(REG_CAPTURE_LENGTH, 32'h0);
        check_reg(REG_CAPTURE_LENGTH, 32'h0, '1, "zero written");
        reg_write(REG_CAPTURE_LENGTH, 32'hFFFF_FFF8);
        check_reg(REG_CAPTURE_LENGTH, 32'h0, '1, "ones above bit 2 written");

        // byte strobes
        reg_write(REG_GAIN, 32'h1122_3344);
        reg_write(REG_GAIN, 32'hAABB_CCDD, 4'b0001);
        check_reg(REG_GAIN, 32'h1122_33DD, '1, "strobe 0001");
        reg_write(REG_GAIN, 32'hAABB_CCDD, 4'b0100);
        check_reg(REG_GAIN, 32'h11BB_33DD, '1, "strobe 0100");
        reg_write(REG_GAIN, 32'hAABB_CCDD, 4'b1010);
        check_reg(REG_GAIN, 32'hAABB_CCDD, '1, "strobe 1010");
        reg_write(REG_GAIN, 32'h0, 4'b0000);
        check_reg(REG_GAIN, 32'hAABB_CCDD, '1, "strobe 0000");
        reg_write(REG_DELAY, 32'h0012_3456);
        reg_write(REG_DELAY, '1, 4'b1000);
        check_reg(REG_DELAY, 32'h0012_3456, '1, "strobe 1000");
        reg_write(REG_DELAY, '1, 4'b0010);
        check_reg(REG_DELAY, 32'h0012_FF56, '1, "strobe 0010");
        reg_write(REG_LOOP_GAINS, 32'h0000_1234);
        reg_write(REG_LOOP_GAINS, '1, 4'b0010);
        check_reg(REG_LOOP_GAINS, 32'h0000_FF34, '1, "strobe 0010");
        reg_write(eq_coef_address(0), 32'h0102_0304);
        reg_write(eq_coef_address(0), 32'hA0B0_C0D0, 4'b1100);
        check_reg(eq_coef_address(0), 32'hA0B0_0304, '1, "strobe 1100");
        reg_write(REG_CTRL, 32'h0000_0102, 4'b0001);
        check_reg(REG_CTRL, 32'h0000_0002, '1, "strobe 0001 leaves CAPTURE_START out");
        check_reg(REG_STATUS, 32'h0, STATUS_ARMED, "CAPTURE_START without its strobe");
        reg_write(REG_CTRL, 32'h0);
        reg_write(REG_CAPTURE_LENGTH, 32'h0000_0005);
        reg_write(REG_CAPTURE_LENGTH, '1, 4'b1110);
        check_reg(REG_CAPTURE_LENGTH, 32'h0000_0005, '1, "strobe 1110");
        reg_write(REG_CAPTURE_LENGTH, 32'hFFFF_FFFA, 4'b0001);
        check_reg(REG_CAPTURE_LENGTH, 32'h0000_0002, '1, "strobe 0001");
        reg_write(16'h003C, '1);
        check_reg(REG_CAPTURE_LENGTH, 32'h0000_0002, '1, "after a write to 0x03C");
        reg_write(REG_CAPTURE_LENGTH, BANKS_RESET);

        // read-only registers ignore writes
        read_only = '{REG_ID, REG_DELAY_APPLIED, REG_TED, REG_CAPTURE, REG_HOLDOFF};
        foreach (read_only[i]) begin
            reg_read(read_only[i], previous);
            reg_write(read_only[i], ~previous);
            check_reg(read_only[i], previous, '1, "after a write to a read-only register");
        end
        reg_write(16'h0040, '1);
        check_reg(16'h0040, 32'h0, '1, "unmapped after a write");

        // error ranges
        reg_read(16'h0100, data, RESP_SLVERR);
        reg_read(16'h0118, data, RESP_SLVERR);
        reg_read(16'h4000, data, RESP_SLVERR);
        reg_read(16'h7FFC, data, RESP_SLVERR);
        reg_write(16'h0118, 32'h0000_5555, 4'hF, RESP_SLVERR);
        reg_write(16'h7FFC, 32'h0000_5555, 4'hF, RESP_SLVERR);
        reg_write(16'h8018, 32'h0000_5555, 4'hF, RESP_SLVERR);
        reg_write(16'hFFFC, 32'h0000_5555, 4'hF, RESP_SLVERR);
        reg_read(CAPTURE_MEMORY, data, RESP_OKAY);
        check_reg(REG_GAIN, 32'hAABB_CCDD, '1, "after writes to error ranges");

        // AW and W in either order
        bus.write(REG_GAIN, 32'h0000_1111, 4'hF, write_resp, 0, 3);
        if (write_resp !== RESP_OKAY) report_error("AW before W: response not OKAY");
        check_reg(REG_GAIN, 32'h0000_1111, '1, "AW before W");
        bus.write(REG_GAIN, 32'h0000_2222, 4'hF, write_resp, 3, 0);
        if (write_resp !== RESP_OKAY) report_error("W before AW: response not OKAY");
        check_reg(REG_GAIN, 32'h0000_2222, '1, "W before AW");
        bus.write(REG_DELAY, 32'h0011_1111, 4'hF, write_resp, 0, 9);
        check_reg(REG_DELAY, 32'h0011_1111, '1, "AW nine cycles before W");
        bus.write(REG_DELAY, 32'h0022_2222, 4'hF, write_resp, 9, 0);
        check_reg(REG_DELAY, 32'h0022_2222, '1, "W nine cycles before AW");

        // a write and a read raised together: the write goes first
        bus.write_and_read(REG_GAIN, 32'h0000_3333, REG_GAIN, write_resp, data, read_resp);
        if (write_resp !== RESP_OKAY || read_resp !== RESP_OKAY)
            report_error($sformatf("write and read together: responses %b %b", write_resp, read_resp));
        if (data !== 32'h0000_3333)
            report_error($sformatf("write and read together: read %08h, expected the new value 00003333", data));
        bus.write_and_read(REG_LOOP_GAINS, 32'h0000_4321, REG_GAIN, write_resp, data, read_resp);
        if (data !== 32'h0000_3333)
            report_error($sformatf("write and read of different registers: read %08h", data));
        check_reg(REG_LOOP_GAINS, 32'h0000_4321, '1, "written together with a read");

        // an armed capture takes no pair while both streams are idle, from the first RUN cycle on
        reg_write(REG_LOOP_GAINS, LOOP_GAINS_RESET);
        reg_write(REG_DELAY, DELAY_RESET);
        reg_write(REG_CTRL, CTRL_CAPTURE_START);
        check_reg(REG_CTRL, 32'h0, '1, "CAPTURE_START reads 0");
        check_reg(REG_STATUS, STATUS_ARMED, '1, "capture armed with RUN = 0");
        reg_write(REG_CTRL, CTRL_RUN);
        repeat (20) @(posedge clk);
        if (pairs_seen != 0)
            report_error($sformatf("%0d pairs streamed after RUN was set with both streams idle", pairs_seen));
        check_reg(REG_STATUS, STATUS_REF_GAP | STATUS_OBS_GAP | STATUS_HOLDOFF | STATUS_ARMED, '1,
                  "both streams idle");
        check_reg(REG_HOLDOFF, 32'(holdoff_load(D_RESET)), '1, "reference gap every cycle");

        // sticky status bits, write 1 to clear, a set in the same cycle wins
        reg_write(REG_STATUS, STATUS_REF_GAP | STATUS_OBS_GAP);
        check_reg(REG_STATUS, STATUS_REF_GAP | STATUS_OBS_GAP, 32'h0000_000F, "cleared while gaps go on");
        reg_write(REG_CTRL, 32'h0);
        reg_write(REG_STATUS, STATUS_REF_GAP);
        check_reg(REG_STATUS, STATUS_OBS_GAP, 32'h0000_000F, "REF_GAP cleared");
        reg_write(REG_STATUS, 32'h0);
        check_reg(REG_STATUS, STATUS_OBS_GAP, 32'h0000_000F, "zero written");

        // HOLDOFF is left out, because the counter holds its value while RUN = 0
        reg_write(REG_STATUS, '1);
        check_reg(REG_STATUS, STATUS_ARMED, 32'h0000_060F, "all ones written to STATUS");

        // delay split with the hysteresis of the integer step, no capture armed
        reset_all();
        reg_write(REG_CTRL, CTRL_RUN);
        delay_words = '{24'h191000, 24'h193000, 24'h196000, 24'h192000, 24'h191FFF, 24'h000000, 24'hFFFFFF,
                        24'h100000};
        d = D_RESET;
        foreach (delay_words[i]) begin
            int previous_d;
            reg_write(REG_DELAY, 32'(delay_words[i]));
            repeat (8) @(posedge clk);
            previous_d = d;
            split = delay_split(delay_words[i], d, 1'b1);
            split = delay_split(delay_words[i], int'(split.d), 1'b1);
            d = int'(split.d);
            check_reg(REG_DELAY, 32'(delay_words[i]), '1, "delay word");
            check_reg(REG_DELAY_APPLIED, delay_applied_word(split), '1,
                      $sformatf("after DELAY = %06h", delay_words[i]));

            // A larger D loads the counter at once; after a smaller one it counts down to the new load
            reg_read(REG_HOLDOFF, data);
            if (d >= previous_d ? data != holdoff_load(d)
                                : (data < holdoff_load(d) || data >= holdoff_load(previous_d)))
                report_error($sformatf("HOLDOFF %0d with reference gaps, D from %0d to %0d", data, previous_d, d));
        end
        check_reg(REG_STATUS, 32'h0, STATUS_RANGE, "no clamping of the fraction");
        reg_write(REG_CTRL, 32'h0);

        test_bus_wins();
        test_constant_streams();
    endtask

    // Constant streams, whose pairs follow from the datapath arithmetic alone

    task automatic check_constant_pairs(logic [63:0] expected, int cycles, string what);
        @(posedge clk);
        constant_pair = expected;
        constant_pairs = 0;
        constant_check = 1'b1;
        repeat (cycles) @(posedge clk);
        constant_check = 1'b0;
        if (constant_pairs != cycles)
            report_error($sformatf("%s: %0d pairs in %0d cycles", what, constant_pairs, cycles));
    endtask

    task automatic test_constant_streams();
        logic [31:0] gain;
        logic [TAPS*32-1:0] coef;
        logic [31:0] coef_choices [4];
        split_t split;

        reset_all();
        stream_monitor_enable = 1'b1;

        // Q = -8192 and I = +8191, with the ignored bits 31:30 and 15:14 set
        ref_constant = 32'h1234_5678;
        obs_constant = {2'b10, 14'h2000, 2'b01, 14'h1FFF};
        reg_write(REG_CTRL, CTRL_RUN);
        start_source(SOURCE_CONSTANT);

        // W below 1.0 asks for a step in every cycle, but D stays at its clamp of 1 and loads no hold-off
        reg_write(REG_DELAY, 32'h0000_1000);
        repeat (300) @(posedge clk);
        split = delay_split(24'h001000, 1, 1'b1);
        check_reg(REG_DELAY_APPLIED, delay_applied_word(split), '1, "DELAY below 1.0");
        check_reg(REG_STATUS, 32'h0, STATUS_HOLDOFF | STATUS_RANGE, "DELAY below 1.0, both streams valid");
        check_reg(REG_HOLDOFF, 32'h0, '1, "DELAY below 1.0, both streams valid");
        reg_write(REG_DELAY, DELAY_RESET);

        // every tap 1.0 saturates the equalizer output both ways
        gain = GAIN_RESET;
        for (int k = 0; k < TAPS; k++) begin
            coef[32 * k +: 32] = 32'h0000_4000;
            reg_write(eq_coef_address(k), 32'h0000_4000);
        end
        reg_write(REG_CTRL, CTRL_RUN | CTRL_CONTINUOUS | CTRL_CAPTURE_START);
        repeat (200) @(posedge clk);
        check_constant_pairs({constant_observation(obs_constant, gain, coef), ref_constant}, 64, "saturating");

        // A one-cycle gap on either stream pauses the stream for exactly its hold-off load, and no pair
        // that holds the zero of the gap may be streamed
        @(posedge clk);
        constant_check = 1'b1;
        longest_gap = 0;
        obs_enable = 1'b0;
        @(posedge clk);
        obs_enable = 1'b1;
        repeat (200) @(posedge clk);
        if (longest_gap != 20 + TAPS)
            report_error($sformatf("stream paused %0d cycles after an observation gap, expected %0d", longest_gap,
                                   20 + TAPS));
        longest_gap = 0;
        ref_enable = 1'b0;
        @(posedge clk);
        ref_enable = 1'b1;
        repeat (300) @(posedge clk);
        constant_check = 1'b0;
        if (longest_gap != holdoff_load(D_RESET))
            report_error($sformatf("stream paused %0d cycles after a reference gap, expected %0d", longest_gap,
                                   holdoff_load(D_RESET)));

        // complex gain and taps with rounding, changed while the streams run
        ref_constant = 32'h8001_7FFE;
        obs_constant = {2'b11, 14'(-3000), 2'b00, 14'(1234)};
        gain = {16'(-4915), 16'h3000};
        reg_write(REG_GAIN, gain);
        coef_choices = '{32'h1000_2000, 32'h0800_F000, 32'hFC00_0C00, 32'h0200_FE00};
        for (int k = 0; k < TAPS; k++) begin
            coef[32 * k +: 32] = coef_choices[k];
            reg_write(eq_coef_address(k), coef_choices[k]);
        end
        repeat (200) @(posedge clk);
        check_constant_pairs({constant_observation(obs_constant, gain, coef), ref_constant}, 64, "complex gain");
    endtask

    // A bus write in the same core cycle as a loop update of the same register must win
    task automatic test_bus_wins();
        logic [31:0] data;
        logic [31:0] target;
        logic [15:0] address;
        logic [23:0] delay_targets [2];
        int difference;

        reset_all();
        stream_monitor_enable = 1'b1;
        reg_write(REG_LOOP_GAINS, 32'h0000_FFFF);
        reg_write(REG_CTRL, CTRL_RUN | CTRL_DELAY_ADAPT | CTRL_GAIN_ADAPT | CTRL_EQ_ADAPT);
        start_source(SOURCE_RANDOM);
        repeat (200) @(posedge clk);

        // The delay loop updates W in every cycle without hold-off, so every write meets an update
        delay_targets = '{24'h140000, 24'h0C2000};
        foreach (delay_targets[i]) begin
            check_reg(REG_STATUS, 32'h0, STATUS_HOLDOFF, "loop running before the DELAY write");
            reg_write(REG_DELAY, 32'(delay_targets[i]));
            reg_read(REG_DELAY, data);
            difference = int'(data[23:0]) - int'(delay_targets[i]);
            if (data[31:24] !== 0 || difference > 64 || difference < -64)
                report_error($sformatf("DELAY %08h after writing %06h during adaptation", data, delay_targets[i]));
            repeat (200) @(posedge clk);
        end

        // The LMS engine updates one coefficient in TAPS + 1 cycles. An observation gap restarts its
        // round robin, so the gap is moved cycle by cycle against a fixed write time.
        for (int attempt = 0; attempt < 16; attempt++) begin
            address = (attempt < 8) ? REG_GAIN : eq_coef_address(CENTRE_TAP);
            target = (attempt % 2 == 0) ? 32'h0000_2000 : 32'h0000_5000;
            bus.sample_point();
            repeat (attempt % 8) @(posedge clk);
            obs_enable = 1'b0;
            @(posedge clk);
            obs_enable = 1'b1;
            repeat (80 - attempt % 8 - 1) @(posedge clk);
            reg_write(address, target);
            reg_read(address, data);
            if (!near(data[15:0], target[15:0], 32) || !near(data[31:16], target[31:16], 32))
                report_error($sformatf("register 0x%04h %08h after writing %08h during adaptation (attempt %0d)",
                                       address, data, target, attempt));
        end
    endtask

    function automatic bit near(logic [15:0] value, logic [15:0] target, int tolerance);
        int difference;
        difference = int'($signed(value)) - int'($signed(target));
        return difference <= tolerance && difference >= -tolerance;
    endfunction

    // Capture memory readback

    task automatic test_readback();
        logic [31:0] data;
        logic [1:0] resp;
        bit done;
        int start_cycle;
        longint response_cycle;
        int stalled_index;
        int stalled_pairs;
        int pairs_at_end;
        split_t split;

        set_watchdog(30000);
        reset_all();
        stream_monitor_enable = 1'b1;
        capture_tracking = 1'b1;
        reg_write(REG_CTRL, CTRL_RUN | CTRL_CONTINUOUS | CTRL_CAPTURE_START);
        start_source(SOURCE_RANDOM);

        // bank 0 is read at once while bank 1 is written
        wait_for_pair(0, 600);
        check_pair_word(5, 0, captured_word(0, 5, 0), "idle bank during capture");
        check_pair_word(5, 1, captured_word(0, 5, 1), "idle bank during capture");
        check_pair_word(511, 1, captured_word(0, 511, 1), "idle bank during capture");

        // a read of bank 1 waits until the capture leaves it
        bus.start_read(pair_address(520) + 16'd4, start_cycle);
        bus.finish_read(data, resp, done);
        response_cycle = core_cycle;
        wait_for_pair(0, 1100);
        if (!done || resp !== RESP_OKAY || data !== captured_word(0, 520, 1))
            report_error($sformatf("busy bank read: done %b response %b data %08h, expected %08h", done, resp, data,
                                   captured_word(0, 520, 1)));
        if (response_cycle < captured_cycle[0][1016])
            report_error($sformatf("busy bank read answered in cycle %0d, before the capture left the bank (%0d)",
                                   response_cycle, captured_cycle[0][1023]));
        if (response_cycle > captured_cycle[0][1024] + 64)
            report_error($sformatf("busy bank read answered in cycle %0d, long after the capture left the bank (%0d)",
                                   response_cycle, captured_cycle[0][1023]));

        // a reference word read keeps the observation half of the same SRAM word
        check_pair_word(100, 0, captured_word(0, 100, 0), "reference word");
        check_reg(REG_ID, ID_VALUE, '1, "between the two halves of a pair");
        wait_for_pair(1, 140);
        if (captured[1][100] === captured[0][100])
            report_error("pair 100 is the same in both captures, so the kept half cannot be told apart");
        check_pair_word(100, 1, captured_word(0, 100, 1), "kept observation half");

        // any other capture memory read drops the kept half
        check_pair_word(1600, 0, captured_word(0, 1600, 0), "reference word");
        check_pair_word(1601, 1, captured_word(0, 1601, 1), "other pair");
        wait_for_pair(1, 1700);
        bus.start_read(pair_address(1600) + 16'd4, start_cycle);
        bus.finish_read(data, resp, done);
        if (!done || resp !== RESP_OKAY || data !== captured_word(1, 1600, 1))
            report_error($sformatf("observation word after another read: done %b response %b data %08h, expected %08h",
                                   done, resp, data, captured_word(1, 1600, 1)));

        // the capture stalls while the reference stream stops, and a read of its bank completes
        wait_for_pair(1, 2200);
        @(posedge clk);
        ref_enable = 1'b0;
        repeat (40) @(posedge clk);
        stalled_index = capture_index;
        stalled_pairs = pairs_seen;
        check_pair_word(stalled_index - 10, 1, captured_word(1, stalled_index - 10, 1), "stalled capture bank");
        check_pair_word(stalled_index - 1, 0, captured_word(1, stalled_index - 1, 0), "stalled capture bank");
        if (pairs_seen != stalled_pairs)
            report_error("pairs streamed while the reference stream was stopped");
        @(posedge clk);
        ref_enable = 1'b1;

        // no integer step while a capture runs, so the fraction is clamped
        wait_for_pair(1, 2600);
        reg_write(REG_STATUS, 32'h0000_000F);
        reg_write(REG_DELAY, DELAY_RESET + (32'd5 << 14));
        repeat (8) @(posedge clk);
        split = delay_split(24'(DELAY_RESET + (32'd5 << 14)), D_RESET, 1'b0);
        check_reg(REG_DELAY_APPLIED, delay_applied_word(split), '1, "DELAY written during a capture");
        check_reg(REG_STATUS, STATUS_RANGE | STATUS_CAPTURING, STATUS_RANGE | STATUS_CAPTURING,
                  "fraction clamped during a capture");

        // CAPTURE_START during a capture is ignored; without CONTINUOUS the capture ends
        reg_write(REG_CTRL, CTRL_RUN | CTRL_CAPTURE_START);
        wait_for_pair(1, PAIRS_PER_CAPTURE - 1);
        pairs_at_end = pairs_seen;
        repeat (300) @(posedge clk);
        if (pairs_seen != pairs_at_end)
            report_error($sformatf("%0d pairs streamed after the last capture ended", pairs_seen - pairs_at_end));
        check_reg(REG_STATUS, STATUS_CAPTURE_DONE, 32'h0000_0708, "after the last capture");
        check_reg(REG_CAPTURE, {16'd2, 16'(PAIRS_PER_CAPTURE)}, '1, "after two captures");
        split = delay_split(24'(DELAY_RESET + (32'd5 << 14)), D_RESET, 1'b1);
        check_reg(REG_DELAY_APPLIED, delay_applied_word(split), '1, "integer step after the capture");

        // readback with RUN = 0, one pair in every bank
        reg_write(REG_CTRL, 32'h0);
        for (int bank = 0; bank < 8; bank++) begin
            int pair;
            pair = bank * PAIRS_PER_BANK + 37 * bank + 11;
            check_pair_word(pair, 0, captured_word(1, pair, 0), "RUN = 0");
            check_pair_word(pair, 1, captured_word(1, pair, 1), "RUN = 0");
        end
        reg_write(REG_STATUS, STATUS_CAPTURE_DONE);
        check_reg(REG_STATUS, 32'h0, STATUS_CAPTURE_DONE, "CAPTURE_DONE cleared");

        test_second_capture_start();
    endtask

    // A second CAPTURE_START is ignored in whichever cycle it lands, also in the cycle of the first pair.
    // The first pair follows the restart of the reference stream after a fixed hold-off, so the restart
    // is moved cycle by cycle against a fixed write time.
    task automatic test_second_capture_start();
        for (int offset = 0; offset < 16; offset++) begin
            assert_core_reset();
            repeat (4) @(negedge clk);
            release_core_reset();
            tdata_may_reset = 1'b0;
            restart_capture_tracking();
            ref_enable = 1'b0;
            reg_write(REG_CTRL, CTRL_RUN | CTRL_CAPTURE_START);
            bus.sample_point();
            fork
                begin
                    repeat (offset) @(posedge clk);
                    ref_enable = 1'b1;
                end
                begin
                    repeat (92) @(posedge clk);
                    reg_write(REG_CTRL, CTRL_RUN | CTRL_CAPTURE_START);
                end
            join
            repeat (100) @(posedge clk);

            // the capture stalls while the reference stream stops, so its pair count holds still
            ref_enable = 1'b0;
            repeat (40) @(posedge clk);
            check_reg(REG_STATUS, STATUS_CAPTURING, STATUS_ARMED | STATUS_CAPTURING,
                      $sformatf("second CAPTURE_START, stream restarted %0d cycles into the bus cycle", offset));
            check_reg(REG_CAPTURE, 32'(capture_index), '1,
                      $sformatf("pairs streamed in the capture, stream restarted %0d cycles into the bus cycle",
                                offset));
        end
    endtask

    // Reads of the bank that a capture is writing

    // A read that waits on its bank takes the first core cycle after the bank's last write, which is the
    // cycle in which the last pair appears on the stream. RVALID then rises 6 or 7 core cycles later, as the
    // bus clock phase falls, and a read that took a later free cycle shows up as 8.
    localparam int BUSY_ANSWER_CYCLES = 6;

    longint read_answer_cycle = 0;
    logic   last_rvalid = 1'b0;
    int     busy_answers [2] = '{0, 0};

    always @(negedge clk) begin
        if (s_axil_rvalid === 1'b1 && last_rvalid !== 1'b1)
            read_answer_cycle = core_cycle;
        last_rvalid = s_axil_rvalid;
    end

    // Wait until the capture is well inside a bank, with the stream running
    task automatic wait_inside_bank();
        do
            @(posedge clk);
        while (capture_index % PAIRS_PER_BANK < 32 || capture_index % PAIRS_PER_BANK > 256 ||
               core_cycle - last_pair_cycle > 1);
    endtask

    task automatic check_busy_read(int pair, bit observation, logic [31:0] expected, longint write_cycle,
                                   logic [31:0] data, logic [1:0] resp, bit done, string what);
        longint answer;
        answer = read_answer_cycle - write_cycle;
        if (!done || resp !== RESP_OKAY || data !== expected)
            report_error($sformatf("%s: pair %0d %s word, answered %b, response %b, data %08h, expected %08h",
                                   what, pair, observation ? "observation" : "reference", done, resp, data,
                                   expected));
        else if (answer < BUSY_ANSWER_CYCLES || answer > BUSY_ANSWER_CYCLES + 1)
            report_error($sformatf("%s: pair %0d answered %0d core cycles after the last write of its bank",
                                   what, pair, answer));
        else
            busy_answers[answer - BUSY_ANSWER_CYCLES]++;
    endtask

    task automatic test_busy_bank();
        logic [31:0] data;
        logic [1:0] resp;
        bit done;
        int start_cycle;

        set_watchdog(40000);
        reset_all();
        stream_monitor_enable = 1'b1;
        capture_tracking = 1'b1;
        reg_write(REG_CTRL, CTRL_RUN | CTRL_CONTINUOUS | CTRL_CAPTURE_START);
        start_source(SOURCE_RANDOM);

        // Capture 0 fills every bank, so a word ahead of capture 1 holds a known older pair
        wait_for_pair(1, 16);

        // The read waits until the capture leaves the bank. An observation gap of two cycles pauses the
        // stream one cycle longer than a gap of one, which moves the bank's last write against the bus clock.
        for (int attempt = 0; attempt < 8; attempt++) begin
            int capture;
            int bank;
            int pair;
            bit observation;
            logic [31:0] expected;

            @(posedge clk);
            obs_enable = 1'b0;
            repeat (1 + attempt % 2) @(posedge clk);
            obs_enable = 1'b1;
            repeat (40) @(posedge clk);
            wait_inside_bank();

            capture = capture_number;
            bank = capture_index / PAIRS_PER_BANK;
            pair = (attempt % 4 < 2) ? capture_index - 20 : bank * PAIRS_PER_BANK + 500;
            observation = attempt % 2;
            bus.start_read(pair_address(pair) + (observation ? 16'd4 : 16'd0), start_cycle);
            bus.finish_read(data, resp, done, 600);
            wait_for_pair(capture, bank * PAIRS_PER_BANK + PAIRS_PER_BANK - 1);
            expected = captured_word(capture, pair, observation);
            check_busy_read(pair, observation, expected,
                            captured_cycle[capture % 4][bank * PAIRS_PER_BANK + PAIRS_PER_BANK - 1], data, resp,
                            done, "read while the capture writes the bank");
        end

        // A reference gap stalls the capture inside the bank while the read waits. The read takes the
        // first cycle of the stall, and a word that the capture has not reached still holds capture - 1.
        for (int attempt = 0; attempt < 8; attempt++) begin
            int capture;
            int bank;
            int pair;
            bit observation;
            bit ahead;
            logic [31:0] expected;

            wait_inside_bank();
            capture = capture_number;
            bank = capture_index / PAIRS_PER_BANK;
            ahead = attempt % 4 < 2;
            pair = ahead ? bank * PAIRS_PER_BANK + 400 + attempt : capture_index - 8;
            observation = attempt % 2;
            bus.start_read(pair_address(pair) + (observation ? 16'd4 : 16'd0), start_cycle);
            bus.expect_no_response(4);
            repeat (attempt % 2) @(posedge clk);
            ref_enable = 1'b0;
            @(posedge clk);
            ref_enable = 1'b1;
            bus.finish_read(data, resp, done, 100);
            if (capture_number != capture || capture_index / PAIRS_PER_BANK != bank ||
                capture_index % PAIRS_PER_BANK > 400)
                report_error($sformatf("capture %0d left bank %0d before its reference gap", capture, bank));
            expected = captured_word(ahead ? capture - 1 : capture, pair, observation);
            check_busy_read(pair, observation, expected, last_pair_cycle, data, resp, done,
                            ahead ? "read ahead of a stalled capture" : "read behind a stalled capture");
            wait_for_pair(capture_number, capture_index);
        end

        // A read that takes a later free cycle is late in one bus clock phase only, so both must have come up
        if (busy_answers[0] == 0 || busy_answers[1] == 0)
            report_error($sformatf("waiting reads answered %0d and %0d times after %0d and %0d core cycles",
                                   busy_answers[0], busy_answers[1], BUSY_ANSWER_CYCLES, BUSY_ANSWER_CYCLES + 1));
    endtask

    // Core reset alone

    task automatic assert_core_reset();
        @(negedge clk);
        tdata_may_reset = 1'b1;
        rst_n = 1'b0;
        repeat (8) @(negedge clk);
        expect_core_blocked = 1'b1;
    endtask

    // Release on a sampling point, so the next bus cycle is the first after the release
    task automatic release_core_reset();
        bus.sample_point();
        rst_n = 1'b1;
        fork
            begin
                repeat (2) @(negedge clk);
                expect_core_blocked = 1'b0;
            end
        join_none
    endtask

    task automatic test_core_reset();
        logic [31:0] data;
        logic [1:0] resp;
        bit done;
        int start_cycle;

        set_watchdog(20000);
        reset_all();
        stream_monitor_enable = 1'b1;
        capture_tracking = 1'b1;
        reg_write(REG_LOOP_GAINS, 32'h0000_5A3C);
        reg_write(REG_GAIN, 32'h0100_3000);
        reg_write(eq_coef_address(0), 32'h0000_0200);
        reg_write(REG_DELAY, 32'h000C_8000);
        reg_write(REG_CTRL, CTRL_RUN | CTRL_CAPTURE_START);
        start_source(SOURCE_RANDOM);
        wait_for_pair(0, 600);
        check_pair_word(5, 0, captured_word(0, 5, 0), "before the core reset");

        // a read that waits on the busy bank ends with SLVERR when the core enters reset
        bus.start_read(pair_address(700) + 16'd4, start_cycle);
        bus.expect_no_response(6);
        fork
            begin
                bus.finish_read(data, resp, done, 40);
                if (!done)
                    report_error("waiting read never answered after the core reset");
                else if (resp !== RESP_SLVERR || data !== 32'h0)
                    report_error($sformatf("waiting read answered %b with %08h, expected SLVERR and 0", resp, data));
            end
            begin
                assert_core_reset();
                repeat (24) @(negedge clk);
            end
        join
        release_core_reset();
        check_reg(REG_ID, ID_VALUE, '1, "first bus cycle after the core reset");
        tdata_may_reset = 1'b0;
        check_reset_values("after the core reset");
        if (m_axis_pair_tdata !== '0)
            report_error($sformatf("m_axis_pair_tdata %016h after the core reset", m_axis_pair_tdata));
        check_pair_word(5, 1, captured_word(0, 5, 1), "capture memory after the core reset");

        // one write, then a core reset: nothing replays
        reg_write(REG_GAIN, 32'h0000_1234);
        assert_core_reset();
        repeat (8) @(negedge clk);
        release_core_reset();
        check_reg(REG_GAIN, GAIN_RESET, '1, "first bus cycle after a reset that followed one write");
        tdata_may_reset = 1'b0;

        // two writes, then a write raised during the core reset completes after it
        reg_write(REG_GAIN, 32'h0000_2345);
        reg_write(REG_LOOP_GAINS, 32'h0000_1111);
        assert_core_reset();
        fork
            begin
                logic [1:0] write_resp;
                bus.write(REG_DELAY, 32'h000A_0000, 4'hF, write_resp);
                if (write_resp !== RESP_OKAY)
                    report_error($sformatf("write raised during the core reset: response %b", write_resp));
            end
            begin
                repeat (16) @(negedge clk);
                release_core_reset();
            end
        join
        tdata_may_reset = 1'b0;
        check_reg(REG_DELAY, 32'h000A_0000, '1, "written across the core reset");
        check_reg(REG_GAIN, GAIN_RESET, '1, "after a reset that followed two writes");
        check_reg(REG_LOOP_GAINS, LOOP_GAINS_RESET, '1, "after a reset that followed two writes");
        check_reg(REG_CTRL, 32'h0, '1, "after a reset that followed two writes");
        bus.expect_no_response(20);

        // core reset pulses of one to three core cycles, on either phase of the bus clock, while a read waits
        for (int width = 1; width <= 3; width++) begin
            for (int phase = 0; phase < 2; phase++) begin
                reg_write(REG_CTRL, CTRL_RUN | CTRL_CAPTURE_START);
                restart_capture_tracking();
                wait_for_pair(0, 600);
                bus.start_read(pair_address(700) + 16'd4, start_cycle);
                bus.expect_no_response(4);
                fork
                    begin
                        bus.finish_read(data, resp, done, 64);
                        if (!done || resp !== RESP_SLVERR || data !== 32'h0)
                            report_error($sformatf({"core reset of %0d cycles (phase %0d) during a waiting read: ",
                                                    "answered %b, response %b, data %08h"}, width, phase, done,
                                                   resp, data));
                    end
                    begin
                        bus.sample_point();
                        repeat (phase) @(negedge clk);
                        tdata_may_reset = 1'b1;
                        rst_n = 1'b0;
                        repeat (width) @(negedge clk);
                        rst_n = 1'b1;
                    end
                join
                check_reg(REG_CTRL, 32'h0, '1, $sformatf("after a core reset of %0d cycles", width));
                tdata_may_reset = 1'b0;
            end
        end

        // Short core reset pulses moved across a read of an idle bank: the read either completes before
        // the reset with its data, or ends with SLVERR and 0
        for (int width = 1; width <= 2; width++) begin
            for (int offset = 0; offset < 16; offset++) begin
                bus.start_read(pair_address(5) + 16'd4, start_cycle);
                fork
                    begin
                        bus.finish_read(data, resp, done, 64);
                        if (!done || !((resp === RESP_OKAY && data === captured_word(0, 5, 1)) ||
                                       (resp === RESP_SLVERR && data === 32'h0)))
                            report_error($sformatf({"core reset of %0d cycles, %0d cycles into a read: ",
                                                    "answered %b, response %b, data %08h, expected %08h or ",
                                                    "SLVERR and 0"}, width, offset, done, resp, data,
                                                   captured_word(0, 5, 1)));
                    end
                    begin
                        repeat (offset) @(negedge clk);
                        rst_n = 1'b0;
                        repeat (width) @(negedge clk);
                        rst_n = 1'b1;
                    end
                join
                bus.wait_cycles(8);
            end
        end
        check_reg(REG_ID, ID_VALUE, '1, "after the short core resets");

        // Short core reset pulses moved across a register write. A write that ends with SLVERR met the
        // reset, which leaves GAIN at its reset value, so GAIN must still read that value after the
        // release. A request that was raised before the reset and taken after it would show here.
        for (int width = 1; width <= 2; width++) begin
            for (int offset = 0; offset < 20; offset++) begin
                logic [1:0] write_resp;
                bus.drive_point();
                fork
                    bus.write(REG_GAIN, 32'h0000_1357, 4'hF, write_resp);
                    begin
                        repeat (offset) @(negedge clk);
                        rst_n = 1'b0;
                        repeat (width) @(negedge clk);
                        rst_n = 1'b1;
                    end
                join
                bus.wait_cycles(8);
                reg_read(REG_GAIN, data);
                if (!(write_resp === RESP_SLVERR && data === GAIN_RESET) &&
                    !(write_resp === RESP_OKAY && (data === GAIN_RESET || data === 32'h0000_1357)))
                    report_error($sformatf("core reset of %0d cycles, %0d cycles into a write: response %b, GAIN %08h",
                                           width, offset, write_resp, data));
            end
        end
    endtask

    task automatic restart_capture_tracking();
        @(posedge clk);
        capture_number = 0;
        capture_index = 0;
        length_from.delete();
        first_cycle_of.delete();
        last_cycle_of.delete();
    endtask

    // Bus reset alone

    task automatic assert_bus_reset();
        bus.drive_point();
        bus.idle();
        s_axil_aresetn = 1'b0;
    endtask

    // Release on a driving point; the master raises its next transfer one bus cycle later. The release
    // passes two synchronizer stages, so no ready may rise in the first two bus cycles.
    task automatic release_bus_reset();
        bus.drive_point();
        s_axil_aresetn = 1'b1;
        fork
            begin
                repeat (2) begin
                    bus.sample_point();
                    if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)
                        report_error("ready high within two bus cycles of the bus reset release");
                end
            end
        join_none
    endtask

    task automatic test_bus_reset();
        int start_cycle;
        int pairs_before;
        longint cycle_before;

        set_watchdog(20000);
        reset_all();
        stream_monitor_enable = 1'b1;
        capture_tracking = 1'b1;
        reg_write(REG_LOOP_GAINS, 32'h0000_7B3D);
        reg_write(REG_GAIN, 32'h0200_3800);
        reg_write(eq_coef_address(0), 32'h0000_0300);
        reg_write(REG_DELAY, 32'h000A_4000);
        reg_write(REG_CTRL, CTRL_RUN | CTRL_CONTINUOUS | CTRL_CAPTURE_START);
        start_source(SOURCE_RANDOM);
        wait_for_pair(0, 600);

        // bus reset while a read waits on the busy bank; the core streams a pair every cycle meanwhile
        bus.start_read(pair_address(700), start_cycle);
        bus.expect_no_response(4);
        assert_bus_reset();
        @(posedge clk);
        pairs_before = pairs_seen;
        cycle_before = core_cycle;
        bus.wait_cycles(12);
        @(posedge clk);
        if (longint'(pairs_seen - pairs_before) != core_cycle - cycle_before)
            report_error($sformatf("%0d pairs in %0d core cycles of bus reset", pairs_seen - pairs_before,
                                   core_cycle - cycle_before));
        release_bus_reset();
        check_reg(REG_ID, ID_VALUE, '1, "first bus cycle after the bus reset");
        check_reg(REG_CTRL, CTRL_RUN | CTRL_CONTINUOUS, '1, "after the bus reset");
        check_reg(REG_LOOP_GAINS, 32'h0000_7B3D, '1, "after the bus reset");
        check_reg(REG_GAIN, 32'h0200_3800, '1, "after the bus reset");
        check_reg(eq_coef_address(0), 32'h0000_0300, '1, "after the bus reset");
        check_reg(REG_DELAY, 32'h000A_4000, '1, "after the bus reset");
        check_reg(REG_STATUS, STATUS_CAPTURING, STATUS_CAPTURING | STATUS_HOLDOFF, "after the bus reset");
        check_pair_word(3, 0, captured_word(0, 3, 0), "after the bus reset");

        // the dropped read never answers, also once its bank is free
        wait_for_pair(0, 1100);
        bus.expect_no_response(40);
        check_pair_word(700, 0, captured_word(0, 700, 0), "after the bus reset");
        check_pair_word(700, 1, captured_word(0, 700, 1), "after the bus reset");

        // an address without its data is dropped by a bus reset
        bus.present_write_address(REG_GAIN, 32'h0000_1357);
        bus.wait_cycles(4);
        assert_bus_reset();
        bus.wait_cycles(8);
        release_bus_reset();
        reg_write(eq_coef_address(0), 32'h0000_0400);
        check_reg(REG_GAIN, 32'h0200_3800, '1, "after a dropped address");
        check_reg(eq_coef_address(0), 32'h0000_0400, '1, "first write after a dropped address");

        // the last write before a bus reset never replays: a replayed W1C would clear REF_GAP
        reg_write(REG_STATUS, STATUS_REF_GAP);
        check_reg(REG_STATUS, 32'h0, STATUS_REF_GAP, "REF_GAP cleared");
        reg_write(REG_STATUS, STATUS_REF_GAP);
        @(posedge clk);
        ref_enable = 1'b0;
        @(posedge clk);
        ref_enable = 1'b1;
        repeat (4) @(posedge clk);
        assert_bus_reset();
        bus.wait_cycles(8);
        release_bus_reset();
        check_reg(REG_STATUS, STATUS_REF_GAP, STATUS_REF_GAP, "gap after the last write before a bus reset");
        bus.expect_no_response(20);
    endtask

    // Test mode

    // clk is held low for a full period on each side of a change of test_mode or scan_en. test_mode may
    // change only while s_axil_aclk is low too, because it switches the bus clock multiplexer.
    task automatic stop_clock(bit bus_clock_low = 1'b0);
        do
            @(negedge clk);
        while (bus_clock_low && s_axil_aclk !== 1'b0);
        clock_enable = 1'b0;
        #(period_ns);
    endtask

    task automatic start_clock();
        #(period_ns);
        clock_enable = 1'b1;
    endtask

    // The bus is idle in test mode. Its protocol monitor is switched off as well, because on a stitched
    // netlist the response flops carry chain data in shift.
    task automatic enter_test_mode(bit shift);
        bus.monitor_enable = 1'b0;
        stop_clock(1'b1);
        test_mode = 1'b1;
        if (shift) begin
            port_conflict_check = 1'b0;
            #(period_ns);
            scan_en = 1'b1;
        end
        start_clock();
    endtask

    task automatic leave_test_mode();
        stop_clock(1'b1);
        if (scan_en) begin
            scan_en = 1'b0;
            #(period_ns);
        end
        test_mode = 1'b0;
        start_clock();
    endtask

    // Exactly six of the twelve scan inputs change on each edge. Once the chains are full, each edge
    // then toggles close to half of the scan flops, whatever the draw, because the chains differ in
    // length by at most four flops.
    function automatic logic [11:0] half_of_scan_bits();
        logic [11:0] mask;
        int position;
        mask = '0;
        for (int count = 0; count < 6; count++) begin
            do
                position = int'($urandom_range(11, 0));
            while (mask[position]);
            mask[position] = 1'b1;
        end
        return mask;
    endfunction

    // The longest chain holds 375 flops
    localparam int SHIFT_FILL_CYCLES = 400;
    localparam int SHIFT_WINDOW_CYCLES = 400;

    task automatic shift_cycles(int cycles);
        repeat (cycles) begin
            @(negedge clk);
            scan_in = scan_in ^ half_of_scan_bits();
        end
    endtask

    // scan_out is tied low until the flow stitches the chains. On a stitched netlist a shift replaces the
    // contents of every register with chain data, so the checks of the state after a shift apply only
    // while scan_out has stayed low.
    bit scan_out_active = 1'b0;

    always @(negedge clk)
        if (test_mode === 1'b1 && scan_out !== '0)
            scan_out_active = 1'b1;

    // In capture mode with RUN set the design runs on clk with every SRAM disabled. The ring keeps driving
    // the last word read from each bank, so once the reference pipeline has flushed, every streamed pair
    // carries one of those two words.
    task automatic check_disabled_ring();
        logic [31:0] held_words [$];
        int pairs;

        enter_test_mode(1'b0);
        repeat (40) @(negedge clk);
        pairs = 0;
        repeat (1100) begin
            @(negedge clk);
            if (m_axis_pair_tvalid === 1'b1) begin
                pairs++;
                if (held_words.size() < 3) begin
                    bit seen;
                    seen = 1'b0;
                    foreach (held_words[i])
                        if (held_words[i] === m_axis_pair_tdata[31:0])
                            seen = 1'b1;
                    if (!seen)
                        held_words.push_back(m_axis_pair_tdata[31:0]);
                end
            end
        end
        leave_test_mode();
        bus.monitor_enable = 1'b1;

        if (pairs != 1100)
            report_error($sformatf("%0d pairs streamed in 1100 cycles of capture mode", pairs));
        if (held_words.size() > 2)
            report_error($sformatf("reference words %08h, %08h and %08h streamed while the ring was disabled",
                                   held_words[0], held_words[1], held_words[2]));
    endtask

    // Without chains every register takes its functional input on each shift edge. After a core reset all
    // datapath registers are zero and the idle streams enter as zero samples, so the observation word
    // that the pair register loads in shift stays 0. A datapath register that kept its value through the
    // reset shows up here.
    task automatic shift_after_core_reset();
        reg_write(REG_CTRL, CTRL_RUN);
        start_source(SOURCE_RANDOM);
        repeat (200) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        start_source(SOURCE_IDLE);
        repeat (8) @(negedge clk);

        enter_test_mode(1'b1);
        repeat (40) begin
            @(negedge clk);
            if (m_axis_pair_tdata[63:32] !== 32'h0)
                report_error($sformatf("observation word %08h loaded in shift after a core reset",
                                       m_axis_pair_tdata[63:32]));
        end
        leave_test_mode();
    endtask

    task automatic test_shift();
        logic [31:0] ted_frozen;

        set_watchdog(20000);
        reset_all();
        output_x_check = 1'b1;

        // Traffic with a continuous capture, until both ring banks have been read
        reg_write(REG_CTRL, CTRL_RUN | CTRL_CONTINUOUS | CTRL_CAPTURE_START);
        start_source(SOURCE_RANDOM);
        repeat (1100) @(posedge clk);
        check_disabled_ring();
        repeat (200) @(posedge clk);

        // Freeze the datapath during a reference gap, so that the hold-off counter stops at its
        // reference load and TED at the last value of the traffic
        ref_enable = 1'b0;
        reg_write(REG_CTRL, 32'h0);
        start_source(SOURCE_IDLE);
        reg_read(REG_TED, ted_frozen);
        if (ted_frozen === 32'h0)
            report_error("TED is 0 before the shift, so the shift cannot be seen to move it");
        check_reg(REG_HOLDOFF, 32'(holdoff_load(D_RESET)), '1, "RUN cleared during a reference gap");

        // Shift power workload. The chains are filled with tester data before the window opens, because
        // until then the positions past the first few still hold the state of the last functional cycle
        // and hardly toggle. The window then holds only shift edges, so about half of the scan flops
        // toggle on every edge.
        scan_out_active = 1'b0;
        enter_test_mode(1'b1);
        shift_cycles(SHIFT_FILL_CYCLES);
        $display("FIGURE shift_start_ns %0.1f", $realtime);
        shift_cycles(SHIFT_WINDOW_CYCLES);
        $display("FIGURE shift_end_ns %0.1f", $realtime);

        // one capture pulse, then a short unload
        stop_clock();
        scan_en = 1'b0;
        start_clock();
        stop_clock();
        scan_en = 1'b1;
        start_clock();
        shift_cycles(200);
        leave_test_mode();
        repeat (16) @(negedge clk);
        if (scan_out !== '0)
            report_error($sformatf("scan_out %03h after test mode", scan_out));

        // Every clock gate is open in shift, so the datapath registers of all three groups kept running
        // with RUN at 0. The zero samples of the idle streams clear the gain output and with it TED, and
        // the hold-off counter runs down from its reference load to zero.
        if (!scan_out_active) begin
            bus.monitor_enable = 1'b1;
            check_reg(REG_TED, 32'h0, '1, $sformatf("after the shift, %08h before it", ted_frozen));
            check_reg(REG_HOLDOFF, 32'h0, '1, "after the shift");
            shift_after_core_reset();
        end

        reset_all();
        check_reset_values("after test mode and a reset");
    endtask

    // Capture length

    // Measured latencies, in core cycles
    longint write_latency = -1;     // driving point to the cycle that performs a write
    longint restart_latency = -1;   // observation restart to the first valid pair
    longint free_read_cycles = -1;  // driving point to RVALID of a read of a free bank

    task automatic issue_point(output longint cycle);
        bus.drive_point();
        cycle = core_cycle;
    endtask

    task automatic timed_read(int pair, bit observation, output logic [31:0] data, output logic [1:0] resp,
                              output longint cycles);
        longint issue;
        int start_cycle;
        bit done;
        issue_point(issue);
        bus.start_read(pair_address(pair) + (observation ? 16'd4 : 16'd0), start_cycle);
        bus.finish_read(data, resp, done);
        if (!done)
            report_error($sformatf("read of pair %0d never answered", pair));
        cycles = read_answer_cycle - issue;
    endtask

    // Readback against the stream
    task automatic check_memory_word(int pair, bit observation, string what, bit timed = 1'b0);
        logic [31:0] data;
        logic [31:0] expected;
        logic [1:0] resp;
        longint cycles;
        if (!memory_known[pair]) begin
            report_error($sformatf("%s: pair %0d was never streamed, so it cannot be checked", what, pair));
            return;
        end
        expected = observation ? memory_image[pair][63:32] : memory_image[pair][31:0];
        timed_read(pair, observation, data, resp, cycles);
        if (resp !== RESP_OKAY || data !== expected)
            report_error($sformatf("%s: pair %0d %s word, response %b, data %08h, expected %08h", what, pair,
                                   observation ? "observation" : "reference", resp, data, expected));
        if (timed && cycles != free_read_cycles)
            report_error($sformatf("%s: pair %0d answered %0d core cycles after its issue, a free bank after %0d",
                                   what, pair, cycles, free_read_cycles));
    endtask

    task automatic set_length(int banks);
        reg_write(REG_CAPTURE_LENGTH, 32'(banks));
    endtask

    // Length of the next capture, written mid-capture
    task automatic set_length_inside_capture(int banks);
        int capture;
        do
            @(posedge clk);
        while (capture_index < 64 || capture_index > expected_pairs(capture_number) - 160);
        capture = capture_number;
        set_length(banks);
        if (capture_number != capture)
            report_error($sformatf("CAPTURE_LENGTH write meant for the middle of capture %0d came after it", capture));
        length_from[capture + 1] = capture_pairs(banks);
    endtask

    task automatic check_pairs_consecutive(int capture, string what);
        if (last_cycle_of[capture] - first_cycle_of[capture] + 1 != longint'(expected_pairs(capture)))
            report_error($sformatf("%s: capture %0d streamed from cycle %0d to %0d, not in %0d consecutive cycles",
                                   what, capture, first_cycle_of[capture], last_cycle_of[capture],
                                   expected_pairs(capture)));
    endtask

    // The ports do not show the cycle of a write, so we take it from a CAPTURE_START write. One performed
    // in cycle w arms the capture for cycle w + 1, which forms pair 0 when pairs are valid in every cycle,
    // and the stream shows it two cycles later. Every timed write is issued on a driving point and every
    // restart follows the same observation gap, so both latencies hold for the whole run.
    task automatic measure_latencies();
        longint issue;
        int capture;

        capture = capture_number;
        set_length(0);
        length_from[capture] = capture_pairs(0);
        issue_point(issue);
        reg_write(REG_CTRL, CTRL_RUN | CTRL_CAPTURE_START);
        wait_for_pair(capture, 0);
        write_latency = first_cycle_of[capture] - 3 - issue;
        wait_for_pair(capture, capture_pairs(0) - 1);

        @(posedge clk);
        obs_enable = 1'b0;
        repeat (40) @(posedge clk);
        reg_write(REG_CTRL, CTRL_RUN | CTRL_CAPTURE_START);
        issue_point(issue);
        @(posedge clk);
        obs_enable = 1'b1;
        wait_for_pair(capture + 1, 0);
        restart_latency = first_cycle_of[capture + 1] - 2 - (issue + 1);
        wait_for_pair(capture + 1, capture_pairs(0) - 1);
        $display("write performed %0d core cycles after its issue, first pair %0d cycles after a restart",
                 write_latency, restart_latency);
        if (write_latency < 2 || restart_latency < 2)
            report_error("latencies too short to place a write against pair 0");
    endtask

    // Waits before the write (in driving points) and before the restart (in core cycles) that place the
    // write offset cycles after the first pair of the restart. With neither wait it lands base cycles after.
    task automatic plan_write(longint base, int offset, output int points, output int delay);
        points = 0;
        while (base + 2 * points - offset < 1)
            points++;
        delay = int'(base + 2 * points - offset);
    endtask

    task automatic restart_and_write(int points, int delay, int banks, output longint write_cycle);
        longint start;
        issue_point(start);
        fork
            begin
                repeat (delay) @(posedge clk);
                obs_enable = 1'b1;
            end
            begin
                bus.wait_cycles(points);
                set_length(banks);
            end
        join
        write_cycle = start + 2 * points + write_latency;
    endtask

    // Every length once, set before CAPTURE_START
    task automatic test_every_length();
        int order [9] = '{7, 0, 6, 1, 5, 2, 4, 3, 7};
        int pairs_at_end;

        foreach (order[step]) begin
            int banks;
            int capture;
            int pairs;
            banks = order[step];
            pairs = capture_pairs(banks);
            capture = capture_number;

            reg_write(REG_STATUS, STATUS_CAPTURE_DONE);
            set_length(banks);
            reg_write(REG_CAPTURE_LENGTH, ~32'(banks), 4'b1110);
            check_reg(REG_CAPTURE_LENGTH, 32'(banks), '1, "after a write without strobe 0");
            length_from[capture] = pairs;
            reg_write(REG_CTRL, CTRL_RUN | CTRL_CAPTURE_START);
            wait_for_pair(capture, 0);
            check_reg(REG_STATUS, STATUS_CAPTURING, STATUS_CAPTURING | STATUS_ARMED | STATUS_CAPTURE_DONE,
                      $sformatf("capture of %0d pairs under way", pairs));
            wait_for_pair(capture, pairs - 1, pairs + 1000);
            pairs_at_end = pairs_seen;
            repeat (64) @(posedge clk);
            if (pairs_seen != pairs_at_end)
                report_error($sformatf("%0d pairs streamed after a capture of %0d pairs", pairs_seen - pairs_at_end,
                                       pairs));
            check_pairs_consecutive(capture, "single capture");
            check_reg(REG_STATUS, STATUS_CAPTURE_DONE, STATUS_CAPTURING | STATUS_ARMED | STATUS_CAPTURE_DONE,
                      $sformatf("after a capture of %0d pairs", pairs));
            check_reg(REG_CAPTURE, {16'(capture + 1), 16'(pairs)}, '1, $sformatf("after a capture of %0d pairs", pairs));

            // pairs of this capture and above its length
            check_memory_word(0, 1'b0, "first pair");
            check_memory_word(pairs - 1, 1'b1, "last pair");
            if (banks < 7) begin
                check_memory_word(pairs, 1'b0, "first pair above the length");
                check_memory_word(PAIRS_PER_CAPTURE - 1 - banks, 1'b1, "pair above the length");
            end
            check_reg(REG_CAPTURE, {16'(capture + 1), 16'(pairs)}, '1, "held until the next pair 0");
        end
    endtask

    // Continuous captures of two banks
    task automatic test_short_continuous();
        logic [31:0] data;
        logic [1:0] resp;
        longint cycles;
        bit done;
        int start_cycle;
        int capture;
        int pair;
        logic [23:0] delay_word;
        split_t split;

        // read of a free bank
        for (int i = 0; i < 2; i++) begin
            timed_read(3000 + i, 1'b0, data, resp, cycles);
            if (free_read_cycles >= 0 && cycles != free_read_cycles)
                report_error($sformatf("reads of a free bank answered after %0d and %0d core cycles",
                                       free_read_cycles, cycles));
            free_read_cycles = cycles;
        end

        capture = capture_number;
        set_length(1);
        length_from[capture] = capture_pairs(1);
        reg_write(REG_CTRL, CTRL_RUN | CTRL_CONTINUOUS | CTRL_CAPTURE_START);

        // reads above the length never wait
        wait_for_pair(capture, 8);
        for (int bank = 2; bank < 8; bank++)
            check_memory_word(bank * PAIRS_PER_BANK + 61 * bank, bank % 2, "above the length", 1'b1);
        wait_for_pair(capture, 600);
        check_memory_word(37, 1'b1, "bank 0 while bank 1 is written", 1'b1);

        // back to back, from bank 0
        wait_for_pair(capture + 1, 40);
        if (first_cycle_of[capture + 1] != last_cycle_of[capture] + 1)
            report_error($sformatf("continuous capture: pair 0 in cycle %0d after the last pair in cycle %0d",
                                   first_cycle_of[capture + 1], last_cycle_of[capture]));
        check_pairs_consecutive(capture, "continuous capture");
        check_reg(REG_CAPTURE, {16'(capture + 1), 16'd1}, 32'hFFFF_0000, "after the first continuous capture");
        check_memory_word(5, 1'b0, "second capture, bank 0");
        check_memory_word(PAIRS_PER_BANK * 2 + 5, 1'b0, "above the length after two captures", 1'b1);

        // read of the last bank while it is written
        wait_for_pair(capture + 1, PAIRS_PER_BANK + 100);
        pair = PAIRS_PER_BANK + 400;
        bus.start_read(pair_address(pair) + 16'd4, start_cycle);
        bus.finish_read(data, resp, done, 600);
        wait_for_pair(capture + 2, 0);
        check_busy_read(pair, 1'b1, memory_image[pair][63:32], last_cycle_of[capture + 1], data, resp, done,
                        "read of the last bank of a short capture");
        check_pairs_consecutive(capture + 1, "continuous capture");

        // D steps in the cycle after the last pair and loads the hold-off at the end of that cycle, so the
        // next pair 0 follows the last pair by the hold-off and two cycles
        wait_for_pair(capture + 2, 200);
        delay_word = 24'(DELAY_RESET + (32'd5 << 14));
        reg_write(REG_DELAY, 32'(delay_word));
        repeat (8) @(posedge clk);
        split = delay_split(delay_word, D_RESET, 1'b0);
        check_reg(REG_DELAY_APPLIED, delay_applied_word(split), '1, "DELAY written during a short capture");
        if (capture_number != capture + 2)
            report_error("the DELAY write came too late in the capture");
        wait_for_pair(capture + 3, 0);
        split = delay_split(delay_word, D_RESET, 1'b1);
        if (first_cycle_of[capture + 3] - last_cycle_of[capture + 2] != longint'(holdoff_load(int'(split.d)) + 2))
            report_error($sformatf("pair 0 %0d cycles after the last pair of a short capture, expected %0d after a step to D = %0d",
                                   first_cycle_of[capture + 3] - last_cycle_of[capture + 2],
                                   holdoff_load(int'(split.d)) + 2, split.d));
        check_reg(REG_DELAY_APPLIED, delay_applied_word(split), '1, "step after a short capture");
        check_pairs_consecutive(capture + 2, "capture with a DELAY write");

        // one bank, set during the capture before
        set_length_inside_capture(0);
        wait_for_pair(capture + 4, capture_pairs(0) - 1);
        check_pairs_consecutive(capture + 4, "one bank after two");
        reg_write(REG_CTRL, CTRL_RUN);
        wait_for_pair(capture + 5, capture_pairs(0) - 1);
        check_reg(REG_CAPTURE, {16'(capture + 6), 16'(capture_pairs(0))}, '1, "after the continuous captures");
        check_reg(REG_STATUS, 32'h0, STATUS_ARMED | STATUS_CAPTURING, "CONTINUOUS cleared");
    endtask

    // Writes around pair 0 and the last pair. A write can start only on a driving point, every second core
    // cycle, so we move the restart of the observation stream instead, one cycle at a time, and with it the
    // pair that the write meets. A write in cycle w applies to the capture whose pair 0 is formed in cycle p
    // when w < p, and to the next one otherwise.
    task automatic test_length_write_timing();
        int capture;
        int points;
        int delay;
        longint base;
        longint w;
        longint p;
        longint q;
        int remaining;
        int old_banks;
        int new_banks;
        bit seen [int];

        // armed with RUN = 0, then in the hold-off
        capture = capture_number;
        reg_write(REG_CTRL, 32'h0);
        set_length(3);
        reg_write(REG_CTRL, CTRL_CAPTURE_START);
        check_reg(REG_STATUS, STATUS_ARMED, STATUS_ARMED | STATUS_CAPTURING, "armed with RUN = 0");
        set_length(5);
        reg_write(REG_CTRL, CTRL_RUN);
        issue_point(w);
        set_length(2);
        w += write_latency;
        length_from[capture] = capture_pairs(2);
        wait_for_pair(capture, 0);
        if (first_cycle_of[capture] - 2 <= w)
            report_error("pair 0 came before the write during the hold-off");
        wait_for_pair(capture, capture_pairs(2) - 1);
        check_reg(REG_CAPTURE, {16'(capture + 1), 16'(capture_pairs(2))}, '1, "written while armed");

        // around pair 0, continuous
        old_banks = 0;
        new_banks = 1;
        for (int offset = 2; offset >= -2; offset--) begin
            capture = capture_number;
            set_length(old_banks);
            @(posedge clk);
            obs_enable = 1'b0;
            repeat (40) @(posedge clk);
            reg_write(REG_CTRL, CTRL_RUN | CTRL_CONTINUOUS | CTRL_CAPTURE_START);
            plan_write(write_latency - restart_latency, offset, points, delay);
            restart_and_write(points, delay, new_banks, w);
            wait_for_pair(capture, 0);
            p = first_cycle_of[capture] - 2;
            length_from[capture] = capture_pairs(w < p ? new_banks : old_banks);
            length_from[capture + 1] = capture_pairs(new_banks);
            seen[int'(w - p)] = 1'b1;
            $display("CAPTURE_LENGTH write %0d cycles from pair 0: capture of %0d pairs", w - p,
                     expected_pairs(capture));
            wait_for_pair(capture + 1, 0);
            if (first_cycle_of[capture + 1] != last_cycle_of[capture] + 1)
                report_error("continuous capture: pair 0 not in the cycle after the last pair");
            reg_write(REG_CTRL, CTRL_RUN);
            wait_for_pair(capture + 1, capture_pairs(new_banks) - 1);
            check_pairs_consecutive(capture, "write around pair 0");
            check_pairs_consecutive(capture + 1, "capture after a write around pair 0");
            check_reg(REG_CAPTURE, {16'(capture + 2), 16'(capture_pairs(new_banks))}, '1,
                      "capture after a write around pair 0");
        end
        if (!(seen.exists(-1) && seen.exists(0) && seen.exists(1)))
            report_error("no write landed in the cycle before, of or after pair 0");
        seen.delete();

        // around the last pair, stalled shortly before it
        capture = capture_number;
        set_length(old_banks);
        length_from[capture] = capture_pairs(old_banks);
        reg_write(REG_CTRL, CTRL_RUN | CTRL_CONTINUOUS | CTRL_CAPTURE_START);
        for (int offset = 2; offset >= -2; offset--) begin
            do
                @(posedge clk);
            while (capture_index < expected_pairs(capture_number) - 48);
            capture = capture_number;
            obs_enable = 1'b0;
            repeat (40) @(posedge clk);
            remaining = expected_pairs(capture) - capture_index;
            if (capture_number != capture || remaining < 2)
                report_error("the stream did not stall before the last pair");
            base = write_latency - restart_latency - longint'(remaining - 1);
            plan_write(base, offset, points, delay);
            restart_and_write(points, delay, new_banks, w);
            wait_for_pair(capture + 1, 0);
            q = last_cycle_of[capture] - 2;
            p = first_cycle_of[capture + 1] - 2;
            if (p != q + 1)
                report_error("continuous capture: pair 0 not in the cycle after the last pair");
            length_from[capture + 1] = capture_pairs(w < p ? new_banks : old_banks);
            length_from[capture + 2] = capture_pairs(new_banks);
            seen[int'(w - q)] = 1'b1;
            $display("CAPTURE_LENGTH write %0d cycles from the last pair: next capture of %0d pairs", w - q,
                     expected_pairs(capture + 1));
            wait_for_pair(capture + 2, 64);
            check_pairs_consecutive(capture + 1, "capture after a write around the last pair");
            set_length_inside_capture(old_banks);
        end
        if (!(seen.exists(-1) && seen.exists(0) && seen.exists(1)))
            report_error("no write landed in the cycle before, of or after the last pair");
        reg_write(REG_CTRL, CTRL_RUN);
        wait_for_pair(capture_number, expected_pairs(capture_number) - 1, 2000);
    endtask

    // Each reset alone in mid-traffic
    task automatic test_length_resets();
        int capture;

        // bus reset keeps BANKS
        capture = capture_number;
        set_length(1);
        length_from[capture] = capture_pairs(1);
        reg_write(REG_CTRL, CTRL_RUN | CTRL_CONTINUOUS | CTRL_CAPTURE_START);
        wait_for_pair(capture, 100);
        assert_bus_reset();
        bus.wait_cycles(8);
        release_bus_reset();
        check_reg(REG_CAPTURE_LENGTH, 32'd1, '1, "first bus cycle after the bus reset");
        wait_for_pair(capture + 1, 100);
        assert_bus_reset();
        bus.wait_cycles(8);
        release_bus_reset();
        set_length(0);
        if (capture_number != capture + 1)
            report_error("CAPTURE_LENGTH write after the bus reset came after the capture");
        length_from[capture + 2] = capture_pairs(0);
        check_reg(REG_CAPTURE_LENGTH, 32'd0, '1, "written in the first bus cycle after the bus reset");
        wait_for_pair(capture + 3, capture_pairs(0) - 1);
        check_pairs_consecutive(capture + 1, "capture across a bus reset");
        check_pairs_consecutive(capture + 2, "capture after a bus reset");

        // core reset returns BANKS to 7
        wait_for_pair(capture + 4, 100);
        assert_core_reset();
        repeat (8) @(negedge clk);
        release_core_reset();
        check_reg(REG_CAPTURE_LENGTH, BANKS_RESET, '1, "first bus cycle after the core reset");
        tdata_may_reset = 1'b0;
        restart_capture_tracking();

        // core reset during a capture, then a write first
        set_length(0);
        length_from[0] = capture_pairs(0);
        reg_write(REG_CTRL, CTRL_RUN | CTRL_CAPTURE_START);
        wait_for_pair(0, 200);
        assert_core_reset();
        repeat (8) @(negedge clk);
        release_core_reset();
        set_length(2);
        tdata_may_reset = 1'b0;
        check_reg(REG_CAPTURE_LENGTH, 32'd2, '1, "written in the first bus cycle after the core reset");
        restart_capture_tracking();
        length_from[0] = capture_pairs(2);
        reg_write(REG_CTRL, CTRL_RUN | CTRL_CAPTURE_START);
        wait_for_pair(0, capture_pairs(2) - 1);
        repeat (8) @(posedge clk);
        check_reg(REG_CAPTURE, {16'd1, 16'(capture_pairs(2))}, '1, "capture after the core reset");
    endtask

    task automatic test_capture_length();
        run_vectors("short_captures");
        compare_enable = 1'b0;

        set_watchdog(160000);
        reset_all();
        foreach (memory_known[pair])
            memory_known[pair] = 1'b0;
        stream_monitor_enable = 1'b1;
        capture_tracking = 1'b1;
        restart_capture_tracking();
        start_source(SOURCE_RANDOM);
        reg_write(REG_CTRL, CTRL_RUN);
        repeat (200) @(posedge clk);

        measure_latencies();
        test_every_length();
        test_short_continuous();
        test_length_write_timing();
        test_length_resets();
    endtask

    // Capture-memory read during a series of one-bank captures

    task automatic test_one_bank_read();
        logic [31:0] data;
        logic [1:0] resp;
        logic [1:0] write_resp;
        bit done;
        bit matched;
        int start_cycle;
        longint issue;
        longint free_cycles;
        longint answer;
        int pair;
        int limit;

        set_watchdog(12000);
        reset_all();
        stream_monitor_enable = 1'b1;
        capture_tracking = 1'b1;
        restart_capture_tracking();
        start_source(SOURCE_RANDOM);
        set_length(0);
        length_from[0] = capture_pairs(0);
        reg_write(REG_CTRL, CTRL_RUN | CTRL_CONTINUOUS | CTRL_CAPTURE_START);
        repeat (300) @(posedge clk);

        // access time of a bank above the length, which is never written
        timed_read(2000, 1'b0, data, resp, free_cycles);

        // Bank 0 is written in every cycle of the series, but the read may wait for at most 512 of them.
        // The CTRL write follows once the read has had time to reach the core, so it cannot go first.
        // Both give up shortly after the bound, because a hung slave answers neither.
        pair = 418;
        limit = int'(free_cycles + 512) / 2 + 32;
        bus.timeout_cycles = limit;
        issue_point(issue);
        bus.start_read(pair_address(pair), start_cycle);
        fork
            bus.finish_read(data, resp, done, limit);
            begin
                bus.wait_cycles(16);
                bus.write(REG_CTRL, CTRL_RUN, 4'hF, write_resp);
            end
        join
        bus.timeout_cycles = 1200;
        answer = read_answer_cycle - issue;
        if (!done) begin
            report_error($sformatf("read of pair %0d during one-bank captures not answered in %0d core cycles",
                                   pair, 2 * limit));
            return;
        end else begin
            if (write_resp !== RESP_OKAY)
                report_error($sformatf("CTRL write behind the read answered %b", write_resp));
            // one core cycle for the bus clock phase
            if (answer > free_cycles + 512 + 1)
                report_error($sformatf("read of pair %0d answered after %0d core cycles, a free bank after %0d",
                                       pair, answer, free_cycles));
            matched = 1'b0;
            for (int capture = 0; capture < 4; capture++)
                if (resp === RESP_OKAY && data === captured[capture][pair][31:0])
                    matched = 1'b1;
            if (!matched)
                report_error($sformatf("read of pair %0d during one-bank captures: response %b, data %08h", pair,
                                       resp, data));
        end
        check_reg(REG_CTRL, CTRL_RUN, '1, "after the write behind the read");
    endtask

    // Transfers that a core reset meets

    // A transfer taken before the core reset takes effect and answered after that edge must end with SLVERR
    // and read data 0. One answered at or before that edge was served as usual.
    function automatic bit met_by_reset(longint accepted, longint answered);
        return accepted < core_reset_edge && answered > core_reset_edge;
    endfunction

    function automatic void check_reset_response(string what, longint accepted, longint answered,
                                                 logic [1:0] resp, bit is_read, logic [31:0] data,
                                                 logic [31:0] served_data);
        string timing;
        timing = $sformatf("taken at edge %0d, core reset from edge %0d to %0d, answered at edge %0d", accepted,
                           core_reset_edge, core_release_edge, answered);
        if (met_by_reset(accepted, answered)) begin
            if (resp !== RESP_SLVERR || (is_read && data !== 32'h0))
                report_error(is_read ? $sformatf("%s %s with %b and %08h, expected SLVERR and 0", what, timing, resp,
                                                 data)
                                     : $sformatf("%s %s with %b, expected SLVERR", what, timing, resp));
        end else if (accepted > core_release_edge || answered <= core_reset_edge) begin
            if (resp !== RESP_OKAY || (is_read && data !== served_data))
                report_error(is_read ? $sformatf("%s %s with %b and %08h, expected OKAY and %08h", what, timing,
                                                 resp, data, served_data)
                                     : $sformatf("%s %s with %b, expected OKAY", what, timing, resp));
        end
    endfunction

    // Drop rst_n so that the core reset takes effect at the given core edge, and raise it two core periods
    // later. A reset never takes effect at a bus edge, so a bus edge moves it to the core edge after. We
    // return once the release has taken effect, so that its edge is known to the checks.
    task automatic core_reset_at(longint reset_edge);
        longint drop_cycle;
        if (((reset_edge - core_cycle) % 2 == 1) == (s_axil_aclk === 1'b0))
            reset_edge++;
        drop_cycle = reset_edge - 4;
        while (core_cycle < drop_cycle)
            @(negedge clk);
        if (core_cycle != drop_cycle)
            report_error($sformatf("core reset meant for edge %0d placed too late", reset_edge));
        tdata_may_reset = 1'b1;
        rst_n = 1'b0;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
    endtask

    task automatic test_reset_pending();
        logic [31:0] data;
        logic [1:0] write_resp;
        logic [1:0] read_resp;
        logic [31:0] gain_word;
        bit done;
        int start_cycle;
        int met;
        longint accepted;
        int delays [2] = '{3, 8};

        set_watchdog(12000);
        reset_all();
        gain_word = 32'h1234_3B89;

        // A whole GAIN write and a CTRL read taken at one bus edge, the core reset 1 to 16 core edges later.
        // CTRL holds CONTINUOUS before the reset and 0 after it, so the read data shows which side it came from.
        met = 0;
        for (int delay = 1; delay <= 16; delay++) begin
            reg_write(REG_CTRL, CTRL_CONTINUOUS);
            // The slave is idle, so all three channels are taken at the second bus edge from here. The fall of
            // rst_n is placed ahead of that edge, because the reset takes effect three or more core edges after it.
            bus.sample_point();
            accepted = core_cycle + 3;
            fork
                bus.write_and_read(REG_GAIN, gain_word, REG_CTRL, write_resp, data, read_resp);
                core_reset_at(accepted + delay);
            join
            if (aw_edge != accepted || w_edge != accepted || ar_edge != accepted)
                report_error($sformatf("write and read not taken together: aw %0d w %0d ar %0d", aw_edge, w_edge,
                                       ar_edge));
            if (met_by_reset(accepted, b_edge) && met_by_reset(accepted, r_edge))
                met++;
            check_reset_response($sformatf("GAIN write, core reset %0d edges later", delay), accepted, b_edge,
                                 write_resp, 1'b0, 32'h0, 32'h0);
            check_reset_response($sformatf("CTRL read, core reset %0d edges later", delay), accepted, r_edge,
                                 read_resp, 1'b1, data, CTRL_CONTINUOUS);
            bus.wait_cycles(4);
            tdata_may_reset = 1'b0;
            check_reg(REG_GAIN, GAIN_RESET, '1, $sformatf("after a GAIN write and a core reset %0d edges later",
                                                         delay));
            check_reg(REG_CTRL, 32'h0, '1, $sformatf("after a core reset %0d edges after a CTRL read", delay));
        end
        if (met == 0)
            report_error("no core reset met the write and the read both unanswered");

        // A read that waits for its bank, with a whole GAIN write held behind it when the core reset comes
        stream_monitor_enable = 1'b1;
        capture_tracking = 1'b1;
        start_source(SOURCE_RANDOM);
        foreach (delays[i]) begin
            restart_capture_tracking();
            reg_write(REG_CTRL, CTRL_RUN | CTRL_CONTINUOUS | CTRL_CAPTURE_START);
            wait_for_pair(0, PAIRS_PER_BANK + 20);
            bus.start_read(pair_address(PAIRS_PER_BANK + 200) + 16'd4, start_cycle);
            fork
                bus.finish_read(data, read_resp, done, 600);
                bus.write(REG_GAIN, gain_word, 4'hF, write_resp);
                begin
                    // The ports are read as well as the edges, because the monitor may update those only after
                    // this sampling point, and a reset three edges on must fall right here.
                    do
                        bus.sample_point();
                    while (!((aw_edge >= ar_edge || (s_axil_awvalid && s_axil_awready)) &&
                             (w_edge >= ar_edge || (s_axil_wvalid && s_axil_wready))));
                    accepted = core_cycle + 1;
                    core_reset_at(accepted + delays[i]);
                end
            join
            if (!done)
                report_error("read waiting for its bank never answered after the core reset");
            check_reset_response($sformatf("read waiting for its bank, core reset %0d edges after the write",
                                           delays[i]), ar_edge, r_edge, read_resp, 1'b1, data, 32'h0);
            check_reset_response($sformatf("GAIN write behind a waiting read, core reset %0d edges later",
                                           delays[i]), accepted, b_edge, write_resp, 1'b0, 32'h0, 32'h0);
            if (!met_by_reset(accepted, b_edge))
                report_error("the GAIN write was answered before the core reset, so the case was not reached");
            tdata_may_reset = 1'b0;
            check_reg(REG_GAIN, GAIN_RESET, '1, "after a GAIN write held behind a read and a core reset");
            check_reg(REG_CTRL, 32'h0, '1, "after a core reset during a capture");
            check_reg(REG_STATUS, 32'h0, STATUS_ARMED | STATUS_CAPTURING, "after a core reset during a capture");
        end
    endtask

    // A transfer raised around the fall of rst_n. The handshake monitor above reports any transfer taken
    // while the core is in reset, and the response must follow the rule for transfers met by the reset.
    task automatic test_reset_ready();
        logic [31:0] data;
        logic [1:0] resp;
        logic [31:0] gain_word;
        int latency;
        longint accepted;

        set_watchdog(6000);
        reset_all();
        gain_word = 32'h0000_2A5B;

        // The request rises after the driving point five core cycles in, so the fall of rst_n moves from
        // seven core edges before its first possible handshake to one edge after it.
        for (int kind = 0; kind < 2; kind++) begin
            for (int lead = 0; lead < 9; lead++) begin
                bus.sample_point();
                fork
                    begin
                        repeat (lead) @(negedge clk);
                        tdata_may_reset = 1'b1;
                        rst_n = 1'b0;
                        repeat (8) @(negedge clk);
                        rst_n = 1'b1;
                    end
                    begin
                        repeat (4) @(negedge clk);
                        if (kind == 0)
                            bus.read(REG_ID, data, resp, latency);
                        else
                            bus.write(REG_GAIN, gain_word, 4'hF, resp);
                    end
                join
                bus.wait_cycles(4);
                tdata_may_reset = 1'b0;
                if (kind == 0) begin
                    check_reset_response($sformatf("ID read raised with rst_n falling %0d core cycles earlier",
                                                   5 - lead), ar_edge, r_edge, resp, 1'b1, data, ID_VALUE);
                end else begin
                    accepted = (aw_edge > w_edge) ? aw_edge : w_edge;
                    check_reset_response($sformatf("GAIN write raised with rst_n falling %0d core cycles earlier",
                                                   5 - lead), accepted, b_edge, resp, 1'b0, 32'h0, 32'h0);
                    reg_read(REG_GAIN, data);
                    if (data !== ((resp === RESP_OKAY && accepted > core_release_edge) ? gain_word : GAIN_RESET))
                        report_error($sformatf("GAIN %08h after a write answered %b, taken at edge %0d, core reset from edge %0d to %0d",
                                               data, resp, accepted, core_reset_edge, core_release_edge));
                end
            end
        end
    endtask

    // A GAIN write made whole while an ID read waits for RREADY, which is held back for one to six more bus
    // cycles, so the write waits for an odd or even number of bus cycles before its turn. Alone it must take
    // effect. With a core reset between its handshake and its turn it must end with SLVERR and leave GAIN at
    // its reset value, also when it waits on for several bus cycles after the release.
    task automatic test_held_write();
        logic [31:0] data;
        logic [31:0] gain_word;
        logic [1:0] read_resp;
        logic [1:0] write_resp;
        bit done;
        int start_cycle;
        longint whole;
        string what;

        set_watchdog(8000);
        reset_all();

        for (int with_reset = 0; with_reset < 2; with_reset++) begin
            for (int hold = 1; hold <= 6; hold++) begin
                what = $sformatf("GAIN write held behind a read for %0d more bus cycles%s", hold,
                                 with_reset ? " and a core reset" : "");
                gain_word = 32'h0100_2000 + 32'(16 * with_reset + hold);
                bus.start_read(REG_ID, start_cycle, 1'b0);
                fork
                    bus.write(REG_GAIN, gain_word, 4'hF, write_resp);
                    begin
                        bus.wait_cycles(4);
                        if (with_reset) begin
                            assert_core_reset();
                            release_core_reset();
                            bus.wait_cycles(4);
                        end
                        bus.take_read(hold, data, read_resp, done);
                    end
                join
                bus.wait_cycles(2);
                tdata_may_reset = 1'b0;

                // the case is reached only if the write was whole before the read's response was taken
                whole = (aw_edge > w_edge) ? aw_edge : w_edge;
                if (!done || whole <= ar_edge || whole >= r_taken_edge)
                    report_error($sformatf("%s: not held (read answered %b, edges ar %0d aw %0d w %0d r taken %0d)",
                                           what, done, ar_edge, aw_edge, w_edge, r_taken_edge));
                if (with_reset && !(met_by_reset(whole, b_edge) && b_edge > core_release_edge))
                    report_error($sformatf("%s: whole at edge %0d and answered at %0d, core reset from %0d to %0d",
                                           what, whole, b_edge, core_reset_edge, core_release_edge));

                check_reset_response({what, ", the read"}, ar_edge, r_edge, read_resp, 1'b1, data, ID_VALUE);
                check_reset_response(what, whole, b_edge, write_resp, 1'b0, 32'h0, 32'h0);
                check_reg(REG_GAIN, with_reset ? GAIN_RESET : gain_word, '1, {"after the ", what});
            end
        end
    endtask

    // Loops on six-tone streams

    typedef enum int {
        TONES_LOW,
        TONES_HIGH,
        TONES_UPPER
    } tone_set_t;

    // Equal amplitudes of 5,000 keep the reference peak under 30,000. The low pairs keep the Farrow's
    // error under 0.2% at the top tone, the high pairs give the detector a steep slope, and the upper
    // set has all its power above the carrier (mean 0.031 cycle per sample).
    task automatic start_tones(tone_set_t set, real delay, real gain_i, real gain_q);
        real low [6] = '{0.02, -0.02, 0.05, -0.05, 0.09, -0.09};
        real high [6] = '{0.06, -0.06, 0.10, -0.10, 0.14, -0.14};
        real upper [6] = '{0.011, 0.019, 0.027, 0.035, 0.043, 0.051};
        real phases [6] = '{0.3, 1.9, 4.1, 2.6, 5.3, 0.9};
        for (int k = 0; k < 6; k++) begin
            tone_frequency[k] = (set == TONES_LOW) ? low[k] : (set == TONES_HIGH) ? high[k] : upper[k];
            tone_amplitude[k] = 5000.0;
            tone_phase[k] = phases[k];
        end
        tone_delay = delay;
        receiver_i = gain_i;
        receiver_q = gain_q;
        tone_sample = 0;
        tone_clipped = 0;
        start_source(SOURCE_TONES);
    endtask

    function automatic void check_tones_unclipped(string what);
        if (tone_clipped != 0)
            report_error($sformatf("%s: %0d stream parts clipped", what, tone_clipped));
    endfunction

    // Loop delay of D + 1 + mu / 1024 samples, which the Farrow applies exactly. The delay word sits half a
    // mu step above L - 1, so W can move 8 LSBs either way before mu changes.
    function automatic real grid_delay(int d, int mu);
        return real'(d) + 1.0 + real'(mu) / 1024.0;
    endfunction

    function automatic logic [23:0] grid_word(int d, int mu);
        return 24'((d << 14) + (mu << 4) + 8);
    endfunction

    // Largest distance of W from a word over the given cycles, read every 256 core cycles
    task automatic track_delay(logic [23:0] target, int cycles, output real worst, output logic [23:0] last);
        logic [31:0] data;
        real distance;
        worst = 0.0;
        last = target;
        for (int elapsed = 0; elapsed < cycles; elapsed += 256) begin
            repeat (256) @(posedge clk);
            reg_read(REG_DELAY, data);
            last = data[23:0];
            distance = delay_samples(last) - delay_samples(target);
            if (distance < 0.0)
                distance = -distance;
            if (distance > worst)
                worst = distance;
        end
    endtask

    // Receiver gain 1.05 at 35 degrees, which keeps the observation peak under 8,191 (7,875 at most)
    localparam real RX_MAGNITUDE = 1.05;
    localparam real RX_DEGREES = 35.0;

    function automatic real rx_i();
        return RX_MAGNITUDE * $cos(RX_DEGREES * PI / 180.0);
    endfunction

    function automatic real rx_q();
        return RX_MAGNITUDE * $sin(RX_DEGREES * PI / 180.0);
    endfunction

    // Inverse of a complex number as a Q2.14 word
    function automatic logic [31:0] inverse_word(real re, real im);
        real power;
        power = re * re + im * im;
        return q14_word(re / power, -im / power);
    endfunction

    // Delay loop alone at its reset gains, on an exactly matching observation
    task automatic test_delay_hold();
        logic [23:0] start_word;
        logic [23:0] last;
        real worst;

        set_watchdog(12000);
        reset_all();
        start_tones(TONES_LOW, grid_delay(438, 341), rx_i(), rx_q());
        start_word = grid_word(438, 341);
        reg_write(REG_GAIN, inverse_word(rx_i(), rx_q()));
        reg_write(REG_DELAY, 32'(start_word));
        reg_write(REG_CTRL, CTRL_RUN | CTRL_DELAY_ADAPT | CTRL_CONTINUOUS | CTRL_CAPTURE_START);

        // Four LSBs leave room for the proportional path's jitter of one LSB and for rounding.
        // An increment floored at KI 12 loses half an acc LSB per update, one W LSB in 512 cycles.
        track_delay(start_word, 6144, worst, last);
        if (worst * 16384.0 > 4.0)
            report_error($sformatf("delay loop at its reset gains moved W from %0.5f to %0.5f, %0.1f LSBs at most",
                                   delay_samples(start_word), delay_samples(last), worst * 16384.0));
        check_tones_unclipped("delay hold");
    endtask

    // Delay loop alone with phase left on the gain output
    task automatic test_detector_phase();
        logic [23:0] start_word;
        logic [23:0] last;
        real worst;
        real angle;
        real turn_i;
        real turn_q;

        set_watchdog(20000);

        // A: observation 0.9 at 124 degrees, gain and taps at reset
        reset_all();
        angle = 124.0 * PI / 180.0;
        start_tones(TONES_HIGH, grid_delay(690, 91), 0.9 * $cos(angle), 0.9 * $sin(angle));
        start_word = grid_word(690, 91);

        // W starts 0.0125 sample (205 LSBs) above L - 1. A loop whose detector has turned over runs off
        // from there within a few thousand cycles, where from L - 1 itself it would take far longer.
        reg_write(REG_DELAY, 32'(start_word) + 205);
        reg_write(REG_LOOP_GAINS, 32'h0000_CA30);
        reg_write(REG_CTRL, CTRL_RUN | CTRL_DELAY_ADAPT);

        // A loop that pulls W back never strays further than its start. 0.03 sample leaves room for any
        // detector gain and for the jitter of KP 0.
        track_delay(start_word, 4096, worst, last);
        if (worst > 0.03)
            report_error($sformatf("delay loop with 124 degrees on the gain output moved W from %0.4f to %0.4f",
                                   delay_samples(start_word), delay_samples(last)));
        check_tones_unclipped("124 degrees on the gain output");

        // B: tones above the carrier, GAIN turned by -26 degrees and tap 0 by +26, so the pairs match
        reset_all();
        angle = -26.0 * PI / 180.0;
        turn_i = $cos(angle);
        turn_q = $sin(angle);
        start_tones(TONES_UPPER, grid_delay(883, 743), rx_i(), rx_q());
        start_word = grid_word(883, 743);
        reg_write(REG_GAIN, q14_word((turn_i * rx_i() + turn_q * rx_q()) / (RX_MAGNITUDE * RX_MAGNITUDE),
                                     (turn_q * rx_i() - turn_i * rx_q()) / (RX_MAGNITUDE * RX_MAGNITUDE)));
        reg_write(eq_coef_address(CENTRE_TAP), q14_word(turn_i, -turn_q));
        reg_write(REG_DELAY, 32'(start_word));
        reg_write(REG_LOOP_GAINS, 32'h0000_CA20);
        reg_write(REG_CTRL, CTRL_RUN | CTRL_DELAY_ADAPT);

        track_delay(start_word, 3072, worst, last);
        if (worst > 0.03)
            report_error($sformatf("delay loop with -26 degrees on the gain output and tones above the carrier moved W from %0.4f to %0.4f",
                                   delay_samples(start_word), delay_samples(last)));
        check_tones_unclipped("tones above the carrier");
    endtask

    // Complex distance of a Q2.14 word from a value, relative to the value
    function automatic real relative_error(logic [31:0] word, real re, real im);
        real di;
        real dq;
        di = q14_value(word[15:0]) - re;
        dq = q14_value(word[31:16]) - im;
        return $sqrt((di * di + dq * dq) / (re * re + im * im));
    endfunction

    // Gain loop alone with the centre tap turned by -113 degrees
    task automatic test_gain_turned_tap();
        logic [31:0] tap;
        logic [31:0] gain;
        real tap_i;
        real tap_q;
        real product_i;
        real product_q;
        real power;
        real optimum_i;
        real optimum_q;

        set_watchdog(12000);
        reset_all();
        start_tones(TONES_LOW, grid_delay(100, 205), rx_i(), rx_q());
        tap = 32'hC516_E6FE;
        reg_write(eq_coef_address(CENTRE_TAP), tap);
        reg_write(REG_DELAY, 32'(grid_word(100, 205)));
        reg_write(REG_LOOP_GAINS, 32'h0000_C6C8);
        reg_write(REG_CTRL, CTRL_RUN | CTRL_GAIN_ADAPT | CTRL_CONTINUOUS | CTRL_CAPTURE_START);

        // optimum 1 / (c_mc * receiver gain), 0.95 at 78 degrees
        tap_i = q14_value(tap[15:0]);
        tap_q = q14_value(tap[31:16]);
        product_i = tap_i * rx_i() - tap_q * rx_q();
        product_q = tap_i * rx_q() + tap_q * rx_i();
        power = product_i * product_i + product_q * product_q;
        optimum_i = product_i / power;
        optimum_q = -product_q / power;

        // 1% is well above the misadjustment of a noiseless match and the Farrow's error at the top tone.
        // At GAIN_STEP 6 the error falls by e in about 1,250 cycles, 5 time constants in the run.
        repeat (7000) @(posedge clk);
        reg_read(REG_GAIN, gain);
        if (relative_error(gain, optimum_i, optimum_q) > 0.01)
            report_error($sformatf("GAIN %08h with tap 0 at %08h, expected %08h within 1%%", gain, tap,
                                   q14_word(optimum_i, optimum_q)));
        check_tones_unclipped("turned centre tap");
    endtask

    // Gain and taps adapting together: the centre tap keeps its written value and GAIN takes the
    // observation's gain and phase
    task automatic test_centre_tap_hold();
        logic [31:0] gain;
        logic [31:0] data;
        real inverse_i;
        real inverse_q;

        set_watchdog(12000);
        reset_all();
        start_tones(TONES_LOW, grid_delay(100, 205), rx_i(), rx_q());
        reg_write(eq_coef_address(CENTRE_TAP), 32'h0000_4000);
        reg_write(REG_DELAY, 32'(grid_word(100, 205)));
        // EQ_STEP 15 keeps tap 1 small while GAIN settles. Low tones make tap 1 and GAIN nearly
        // interchangeable, so any share that tap 1 takes early on leaves GAIN off for a long time.
        reg_write(REG_LOOP_GAINS, 32'h0000_F6C8);
        reg_write(REG_CTRL, CTRL_RUN | CTRL_GAIN_ADAPT | CTRL_EQ_ADAPT);
        inverse_i = rx_i() / (RX_MAGNITUDE * RX_MAGNITUDE);
        inverse_q = -rx_q() / (RX_MAGNITUDE * RX_MAGNITUDE);

        repeat (3000) @(posedge clk);
        check_reg(eq_coef_address(CENTRE_TAP), 32'h0000_4000, '1, "centre tap while EQ_ADAPT is set");

        // GAIN within 1% as for the turned tap. Tap 1 has nothing to correct and stays within 1% (164 LSBs).
        repeat (3000) @(posedge clk);
        check_reg(eq_coef_address(CENTRE_TAP), 32'h0000_4000, '1, "centre tap while EQ_ADAPT is set");
        reg_read(REG_GAIN, gain);
        if (relative_error(gain, inverse_i, inverse_q) > 0.01)
            report_error($sformatf("GAIN %08h with the centre tap at 1.0, expected %08h within 1%%", gain,
                                   q14_word(inverse_i, inverse_q)));
        reg_read(eq_coef_address(1), data);
        if (!near(data[15:0], 16'h0, 164) || !near(data[31:16], 16'h0, 164))
            report_error($sformatf("tap 1 at %08h on a matched observation", data));
        check_tones_unclipped("centre tap hold");
    endtask

    // Run selection

    // Monitors and sources back to their state at time 0, for the next test of a list
    task automatic clear_bench_state();
        source = SOURCE_IDLE;
        ref_enable = 1'b1;
        obs_enable = 1'b1;
        stream_monitor_enable = 1'b0;
        last_pair_tdata = '0;
        compare_enable = 1'b0;
        constant_check = 1'b0;
        capture_tracking = 1'b0;
        expect_core_blocked = 1'b0;
        output_x_check = 1'b0;
        pairs_seen = 0;
        expect_index = 0;
        stim_index = 0;
        stim_done = 1'b0;
        longest_gap = 0;
        capture_number = 0;
        capture_index = 0;
        length_from.delete();
        first_cycle_of.delete();
        last_cycle_of.delete();
    endtask

    task automatic run_test(string name);
        case (name)
            "workload", "gaps", "delay_ramp", "delay_min", "delay_max": run_vectors(name);
            "core_reset": test_core_reset();
            "bus_reset": test_bus_reset();
            "readback": test_readback();
            "busy_bank": test_busy_bank();
            "registers": test_registers();
            "shift": test_shift();
            "capture_length": test_capture_length();
            "one_bank_read": test_one_bank_read();
            "reset_pending": test_reset_pending();
            "reset_ready": test_reset_ready();
            "held_write": test_held_write();
            "delay_hold": test_delay_hold();
            "detector_phase": test_detector_phase();
            "gain_turned_tap": test_gain_turned_tap();
            "centre_tap_hold": test_centre_tap_hold();
            default: report_error($sformatf("unknown test '%s'", name));
        endcase
    endtask

    // +test takes a comma-separated list, each test from its own reset
    initial begin : run
        int first;
        #1;
        first = 0;
        for (int i = 0; i <= test_name.len(); i++) begin
            if (i == test_name.len() || test_name[i] == ",") begin
                if (first > 0)
                    clear_bench_state();
                run_test(test_name.substr(first, i - 1));
                first = i + 1;
            end
        end
        finish_run();
    end

endmodule
