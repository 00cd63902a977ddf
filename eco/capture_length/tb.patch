diff -ruN a/tb/fbrx_align_tb.sv b/tb/fbrx_align_tb.sv
--- a/tb/fbrx_align_tb.sv	2026-12-20 21:27:03.704406782 +0000
+++ b/tb/fbrx_align_tb.sv	2026-12-20 22:19:11.881671087 +0000
@@ -262,6 +262,24 @@
     logic [63:0] captured [0:3][0:PAIRS_PER_CAPTURE-1];
     longint      captured_cycle [0:3][0:PAIRS_PER_CAPTURE-1];
 
+    // Expected length from each listed capture on, 4,096 pairs before the first
+    int          length_from [int];
+    longint      first_cycle_of [int];
+    longint      last_cycle_of [int];
+
+    // Last pair streamed to each capture memory address
+    logic [63:0] memory_image [0:PAIRS_PER_CAPTURE-1];
+    bit          memory_known [0:PAIRS_PER_CAPTURE-1];
+
+    function automatic int expected_pairs(int capture);
+        int from;
+        from = -1;
+        foreach (length_from[key])
+            if (key <= capture && key > from)
+                from = key;
+        return (from < 0) ? PAIRS_PER_CAPTURE : length_from[from];
+    endfunction
+
     always @(negedge clk) begin
         if (stream_monitor_enable) begin
             if ($isunknown(m_axis_pair_tvalid)) begin
@@ -302,10 +320,15 @@
                 if (capture_tracking) begin
                     captured[capture_number % 4][capture_index] = m_axis_pair_tdata;
                     captured_cycle[capture_number % 4][capture_index] = core_cycle;
-                    if (m_axis_pair_tlast !== (capture_index == PAIRS_PER_CAPTURE - 1))
+                    memory_image[capture_index] = m_axis_pair_tdata;
+                    memory_known[capture_index] = 1'b1;
+                    if (capture_index == 0)
+                        first_cycle_of[capture_number] = core_cycle;
+                    if (m_axis_pair_tlast !== (capture_index == expected_pairs(capture_number) - 1))
                         report_error($sformatf("capture %0d pair %0d: tlast %b", capture_number, capture_index,
                                                m_axis_pair_tlast));
-                    if (capture_index == PAIRS_PER_CAPTURE - 1) begin
+                    if (capture_index == expected_pairs(capture_number) - 1) begin
+                        last_cycle_of[capture_number] = core_cycle;
                         capture_number++;
                         capture_index = 0;
                     end else begin
@@ -437,6 +460,7 @@
             check_reg(eq_coef_address(k), (k < TAPS) ? eq_coef_reset(k) : 32'h0, '1, when);
         check_reg(REG_CAPTURE, 32'h0, '1, when);
         check_reg(REG_HOLDOFF, 32'h0, '1, when);
+        check_reg(REG_CAPTURE_LENGTH, BANKS_RESET, '1, when);
     endtask
 
     // Capture memory reads
@@ -543,7 +567,9 @@
         bit ok_final;
         logic [31:0] data;
 
-        folder = {"tests/cases/", case_name, "/"};
+        if (!$value$plusargs("cases=%s", folder))
+            folder = "tests/cases/";
+        folder = {folder, case_name, "/"};
         load_hex({folder, "config.hex"}, 12, config_lines, ok_config, header);
         load_hex({folder, "stim.hex"}, 17, stim_lines, ok_stim, unused_header);
         load_hex({folder, "expect.hex"}, 17, expect_lines, ok_expect, unused_header);
@@ -636,7 +662,7 @@
 
         // reset values and unmapped space
         check_reset_values("after reset");
-        check_reg(16'h0038, 32'h0, '1, "unmapped");
+        check_reg(16'h003C, 32'h0, '1, "unmapped");
         check_reg(16'h0040, 32'h0, '1, "unmapped");
         check_reg(16'h0080, 32'h0, '1, "unmapped");
         check_reg(16'h00FC, 32'h0, '1, "unmapped");
@@ -659,6 +685,8 @@
             reg_write(eq_coef_address(k), '1);
             check_reg(eq_coef_address(k), (k < TAPS) ? '1 : 32'h0, '1, "all ones written");
         end
+        reg_write(REG_CAPTURE_LENGTH, '1);
+        check_reg(REG_CAPTURE_LENGTH, 32'h0000_0007, '1, "all ones written");
         reg_write(REG_CTRL, 32'hFFFF_FEFE);
         check_reg(REG_CTRL, 32'h0000_001E, '1, "all ones but RUN and CAPTURE_START written");
         check_reg(REG_STATUS, 32'h0, STATUS_ARMED, "no capture armed");
@@ -673,6 +701,10 @@
             reg_write(eq_coef_address(k), 32'h0);
             check_reg(eq_coef_address(k), 32'h0, '1, "zero written");
         end
+        reg_write(REG_CAPTURE_LENGTH, 32'h0);
+        check_reg(REG_CAPTURE_LENGTH, 32'h0, '1, "zero written");
+        reg_write(REG_CAPTURE_LENGTH, 32'hFFFF_FFF8);
+        check_reg(REG_CAPTURE_LENGTH, 32'h0, '1, "ones above bit 2 written");
 
         // byte strobes
         reg_write(REG_GAIN, 32'h1122_3344);
@@ -699,6 +731,14 @@
         check_reg(REG_CTRL, 32'h0000_0002, '1, "strobe 0001 leaves CAPTURE_START out");
         check_reg(REG_STATUS, 32'h0, STATUS_ARMED, "CAPTURE_START without its strobe");
         reg_write(REG_CTRL, 32'h0);
+        reg_write(REG_CAPTURE_LENGTH, 32'h0000_0005);
+        reg_write(REG_CAPTURE_LENGTH, '1, 4'b1110);
+        check_reg(REG_CAPTURE_LENGTH, 32'h0000_0005, '1, "strobe 1110");
+        reg_write(REG_CAPTURE_LENGTH, 32'hFFFF_FFFA, 4'b0001);
+        check_reg(REG_CAPTURE_LENGTH, 32'h0000_0002, '1, "strobe 0001");
+        reg_write(16'h003C, '1);
+        check_reg(REG_CAPTURE_LENGTH, 32'h0000_0002, '1, "after a write to 0x03C");
+        reg_write(REG_CAPTURE_LENGTH, BANKS_RESET);
 
         // read-only registers ignore writes
         read_only = '{REG_ID, REG_DELAY_APPLIED, REG_TED, REG_CAPTURE, REG_HOLDOFF};
@@ -1389,6 +1429,9 @@
         @(posedge clk);
         capture_number = 0;
         capture_index = 0;
+        length_from.delete();
+        first_cycle_of.delete();
+        last_cycle_of.delete();
     endtask
 
     // Bus reset alone
@@ -1674,6 +1717,442 @@
         check_reset_values("after test mode and a reset");
     endtask
 
+    // Capture length
+
+    // Measured latencies, in core cycles
+    longint write_latency = -1;     // driving point to the cycle that performs a write
+    longint restart_latency = -1;   // observation restart to the first valid pair
+    longint free_read_cycles = -1;  // driving point to RVALID of a read of a free bank
+
+    task automatic issue_point(output longint cycle);
+        bus.drive_point();
+        cycle = core_cycle;
+    endtask
+
+    task automatic timed_read(int pair, bit observation, output logic [31:0] data, output logic [1:0] resp,
+                              output longint cycles);
+        longint issue;
+        int start_cycle;
+        bit done;
+        issue_point(issue);
+        bus.start_read(pair_address(pair) + (observation ? 16'd4 : 16'd0), start_cycle);
+        bus.finish_read(data, resp, done);
+        if (!done)
+            report_error($sformatf("read of pair %0d never answered", pair));
+        cycles = read_answer_cycle - issue;
+    endtask
+
+    // Readback against the stream
+    task automatic check_memory_word(int pair, bit observation, string what, bit timed = 1'b0);
+        logic [31:0] data;
+        logic [31:0] expected;
+        logic [1:0] resp;
+        longint cycles;
+        if (!memory_known[pair]) begin
+            report_error($sformatf("%s: pair %0d was never streamed, so it cannot be checked", what, pair));
+            return;
+        end
+        expected = observation ? memory_image[pair][63:32] : memory_image[pair][31:0];
+        timed_read(pair, observation, data, resp, cycles);
+        if (resp !== RESP_OKAY || data !== expected)
+            report_error($sformatf("%s: pair %0d %s word, response %b, data %08h, expected %08h", what, pair,
+                                   observation ? "observation" : "reference", resp, data, expected));
+        if (timed && cycles != free_read_cycles)
+            report_error($sformatf("%s: pair %0d answered %0d core cycles after its issue, a free bank after %0d",
+                                   what, pair, cycles, free_read_cycles));
+    endtask
+
+    task automatic set_length(int banks);
+        reg_write(REG_CAPTURE_LENGTH, 32'(banks));
+    endtask
+
+    // Length of the next capture, written mid-capture
+    task automatic set_length_inside_capture(int banks);
+        int capture;
+        do
+            @(posedge clk);
+        while (capture_index < 64 || capture_index > expected_pairs(capture_number) - 160);
+        capture = capture_number;
+        set_length(banks);
+        if (capture_number != capture)
+            report_error($sformatf("CAPTURE_LENGTH write meant for the middle of capture %0d came after it", capture));
+        length_from[capture + 1] = capture_pairs(banks);
+    endtask
+
+    task automatic check_pairs_consecutive(int capture, string what);
+        if (last_cycle_of[capture] - first_cycle_of[capture] + 1 != longint'(expected_pairs(capture)))
+            report_error($sformatf("%s: capture %0d streamed from cycle %0d to %0d, not in %0d consecutive cycles",
+                                   what, capture, first_cycle_of[capture], last_cycle_of[capture],
+                                   expected_pairs(capture)));
+    endtask
+
+    // The ports do not show the cycle of a write, so we take it from a CAPTURE_START write. One performed
+    // in cycle w arms the capture for cycle w + 1, which forms pair 0 when pairs are valid in every cycle,
+    // and the stream shows it two cycles later. Every timed write is issued on a driving point and every
+    // restart follows the same observation gap, so both latencies hold for the whole run.
+    task automatic measure_latencies();
+        longint issue;
+        int capture;
+
+        capture = capture_number;
+        set_length(0);
+        length_from[capture] = capture_pairs(0);
+        issue_point(issue);
+        reg_write(REG_CTRL, CTRL_RUN | CTRL_CAPTURE_START);
+        wait_for_pair(capture, 0);
+        write_latency = first_cycle_of[capture] - 3 - issue;
+        wait_for_pair(capture, capture_pairs(0) - 1);
+
+        @(posedge clk);
+        obs_enable = 1'b0;
+        repeat (40) @(posedge clk);
+        reg_write(REG_CTRL, CTRL_RUN | CTRL_CAPTURE_START);
+        issue_point(issue);
+        @(posedge clk);
+        obs_enable = 1'b1;
+        wait_for_pair(capture + 1, 0);
+        restart_latency = first_cycle_of[capture + 1] - 2 - (issue + 1);
+        wait_for_pair(capture + 1, capture_pairs(0) - 1);
+        $display("write performed %0d core cycles after its issue, first pair %0d cycles after a restart",
+                 write_latency, restart_latency);
+        if (write_latency < 2 || restart_latency < 2)
+            report_error("latencies too short to place a write against pair 0");
+    endtask
+
+    // Waits before the write (in driving points) and before the restart (in core cycles) that place the
+    // write offset cycles after the first pair of the restart. With neither wait it lands base cycles after.
+    task automatic plan_write(longint base, int offset, output int points, output int delay);
+        points = 0;
+        while (base + 2 * points - offset < 1)
+            points++;
+        delay = int'(base + 2 * points - offset);
+    endtask
+
+    task automatic restart_and_write(int points, int delay, int banks, output longint write_cycle);
+        longint start;
+        issue_point(start);
+        fork
+            begin
+                repeat (delay) @(posedge clk);
+                obs_enable = 1'b1;
+            end
+            begin
+                bus.wait_cycles(points);
+                set_length(banks);
+            end
+        join
+        write_cycle = start + 2 * points + write_latency;
+    endtask
+
+    // Every length once, set before CAPTURE_START
+    task automatic test_every_length();
+        int order [9] = '{7, 0, 6, 1, 5, 2, 4, 3, 7};
+        int pairs_at_end;
+
+        foreach (order[step]) begin
+            int banks;
+            int capture;
+            int pairs;
+            banks = order[step];
+            pairs = capture_pairs(banks);
+            capture = capture_number;
+
+            reg_write(REG_STATUS, STATUS_CAPTURE_DONE);
+            set_length(banks);
+            reg_write(REG_CAPTURE_LENGTH, ~32'(banks), 4'b1110);
+            check_reg(REG_CAPTURE_LENGTH, 32'(banks), '1, "after a write without strobe 0");
+            length_from[capture] = pairs;
+            reg_write(REG_CTRL, CTRL_RUN | CTRL_CAPTURE_START);
+            wait_for_pair(capture, 0);
+            check_reg(REG_STATUS, STATUS_CAPTURING, STATUS_CAPTURING | STATUS_ARMED | STATUS_CAPTURE_DONE,
+                      $sformatf("capture of %0d pairs under way", pairs));
+            wait_for_pair(capture, pairs - 1, pairs + 1000);
+            pairs_at_end = pairs_seen;
+            repeat (64) @(posedge clk);
+            if (pairs_seen != pairs_at_end)
+                report_error($sformatf("%0d pairs streamed after a capture of %0d pairs", pairs_seen - pairs_at_end,
+                                       pairs));
+            check_pairs_consecutive(capture, "single capture");
+            check_reg(REG_STATUS, STATUS_CAPTURE_DONE, STATUS_CAPTURING | STATUS_ARMED | STATUS_CAPTURE_DONE,
+                      $sformatf("after a capture of %0d pairs", pairs));
+            check_reg(REG_CAPTURE, {16'(capture + 1), 16'(pairs)}, '1, $sformatf("after a capture of %0d pairs", pairs));
+
+            // pairs of this capture and above its length
+            check_memory_word(0, 1'b0, "first pair");
+            check_memory_word(pairs - 1, 1'b1, "last pair");
+            if (banks < 7) begin
+                check_memory_word(pairs, 1'b0, "first pair above the length");
+                check_memory_word(PAIRS_PER_CAPTURE - 1 - banks, 1'b1, "pair above the length");
+            end
+            check_reg(REG_CAPTURE, {16'(capture + 1), 16'(pairs)}, '1, "held until the next pair 0");
+        end
+    endtask
+
+    // Continuous captures of two banks
+    task automatic test_short_continuous();
+        logic [31:0] data;
+        logic [1:0] resp;
+        longint cycles;
+        bit done;
+        int start_cycle;
+        int capture;
+        int pair;
+        logic [23:0] delay_word;
+        split_t split;
+
+        // read of a free bank
+        for (int i = 0; i < 2; i++) begin
+            timed_read(3000 + i, 1'b0, data, resp, cycles);
+            if (free_read_cycles >= 0 && cycles != free_read_cycles)
+                report_error($sformatf("reads of a free bank answered after %0d and %0d core cycles",
+                                       free_read_cycles, cycles));
+            free_read_cycles = cycles;
+        end
+
+        capture = capture_number;
+        set_length(1);
+        length_from[capture] = capture_pairs(1);
+        reg_write(REG_CTRL, CTRL_RUN | CTRL_CONTINUOUS | CTRL_CAPTURE_START);
+
+        // reads above the length never wait
+        wait_for_pair(capture, 8);
+        for (int bank = 2; bank < 8; bank++)
+            check_memory_word(bank * PAIRS_PER_BANK + 61 * bank, bank % 2, "above the length", 1'b1);
+        wait_for_pair(capture, 600);
+        check_memory_word(37, 1'b1, "bank 0 while bank 1 is written", 1'b1);
+
+        // back to back, from bank 0
+        wait_for_pair(capture + 1, 40);
+        if (first_cycle_of[capture + 1] != last_cycle_of[capture] + 1)
+            report_error($sformatf("continuous capture: pair 0 in cycle %0d after the last pair in cycle %0d",
+                                   first_cycle_of[capture + 1], last_cycle_of[capture]));
+        check_pairs_consecutive(capture, "continuous capture");
+        check_reg(REG_CAPTURE, {16'(capture + 1), 16'd1}, 32'hFFFF_0000, "after the first continuous capture");
+        check_memory_word(5, 1'b0, "second capture, bank 0");
+        check_memory_word(PAIRS_PER_BANK * 2 + 5, 1'b0, "above the length after two captures", 1'b1);
+
+        // read of the last bank while it is written
+        wait_for_pair(capture + 1, PAIRS_PER_BANK + 100);
+        pair = PAIRS_PER_BANK + 400;
+        bus.start_read(pair_address(pair) + 16'd4, start_cycle);
+        bus.finish_read(data, resp, done, 600);
+        wait_for_pair(capture + 2, 0);
+        check_busy_read(pair, 1'b1, memory_image[pair][63:32], last_cycle_of[capture + 1], data, resp, done,
+                        "read of the last bank of a short capture");
+        check_pairs_consecutive(capture + 1, "continuous capture");
+
+        // D steps in the cycle after the last pair and loads the hold-off at the end of that cycle, so the
+        // next pair 0 follows the last pair by the hold-off and two cycles
+        wait_for_pair(capture + 2, 200);
+        delay_word = 24'(DELAY_RESET + (32'd5 << 14));
+        reg_write(REG_DELAY, 32'(delay_word));
+        repeat (8) @(posedge clk);
+        split = delay_split(delay_word, D_RESET, 1'b0);
+        check_reg(REG_DELAY_APPLIED, delay_applied_word(split), '1, "DELAY written during a short capture");
+        if (capture_number != capture + 2)
+            report_error("the DELAY write came too late in the capture");
+        wait_for_pair(capture + 3, 0);
+        split = delay_split(delay_word, D_RESET, 1'b1);
+        if (first_cycle_of[capture + 3] - last_cycle_of[capture + 2] != longint'(holdoff_load(int'(split.d)) + 2))
+            report_error($sformatf("pair 0 %0d cycles after the last pair of a short capture, expected %0d after a step to D = %0d",
+                                   first_cycle_of[capture + 3] - last_cycle_of[capture + 2],
+                                   holdoff_load(int'(split.d)) + 2, split.d));
+        check_reg(REG_DELAY_APPLIED, delay_applied_word(split), '1, "step after a short capture");
+        check_pairs_consecutive(capture + 2, "capture with a DELAY write");
+
+        // one bank, set during the capture before
+        set_length_inside_capture(0);
+        wait_for_pair(capture + 4, capture_pairs(0) - 1);
+        check_pairs_consecutive(capture + 4, "one bank after two");
+        reg_write(REG_CTRL, CTRL_RUN);
+        wait_for_pair(capture + 5, capture_pairs(0) - 1);
+        check_reg(REG_CAPTURE, {16'(capture + 6), 16'(capture_pairs(0))}, '1, "after the continuous captures");
+        check_reg(REG_STATUS, 32'h0, STATUS_ARMED | STATUS_CAPTURING, "CONTINUOUS cleared");
+    endtask
+
+    // Writes around pair 0 and the last pair. A write can start only on a driving point, every second core
+    // cycle, so we move the restart of the observation stream instead, one cycle at a time, and with it the
+    // pair that the write meets. A write in cycle w applies to the capture whose pair 0 is formed in cycle p
+    // when w < p, and to the next one otherwise.
+    task automatic test_length_write_timing();
+        int capture;
+        int points;
+        int delay;
+        longint base;
+        longint w;
+        longint p;
+        longint q;
+        int remaining;
+        int old_banks;
+        int new_banks;
+        bit seen [int];
+
+        // armed with RUN = 0, then in the hold-off
+        capture = capture_number;
+        reg_write(REG_CTRL, 32'h0);
+        set_length(3);
+        reg_write(REG_CTRL, CTRL_CAPTURE_START);
+        check_reg(REG_STATUS, STATUS_ARMED, STATUS_ARMED | STATUS_CAPTURING, "armed with RUN = 0");
+        set_length(5);
+        reg_write(REG_CTRL, CTRL_RUN);
+        issue_point(w);
+        set_length(2);
+        w += write_latency;
+        length_from[capture] = capture_pairs(2);
+        wait_for_pair(capture, 0);
+        if (first_cycle_of[capture] - 2 <= w)
+            report_error("pair 0 came before the write during the hold-off");
+        wait_for_pair(capture, capture_pairs(2) - 1);
+        check_reg(REG_CAPTURE, {16'(capture + 1), 16'(capture_pairs(2))}, '1, "written while armed");
+
+        // around pair 0, continuous
+        old_banks = 0;
+        new_banks = 1;
+        for (int offset = 2; offset >= -2; offset--) begin
+            capture = capture_number;
+            set_length(old_banks);
+            @(posedge clk);
+            obs_enable = 1'b0;
+            repeat (40) @(posedge clk);
+            reg_write(REG_CTRL, CTRL_RUN | CTRL_CONTINUOUS | CTRL_CAPTURE_START);
+            plan_write(write_latency - restart_latency, offset, points, delay);
+            restart_and_write(points, delay, new_banks, w);
+            wait_for_pair(capture, 0);
+            p = first_cycle_of[capture] - 2;
+            length_from[capture] = capture_pairs(w < p ? new_banks : old_banks);
+            length_from[capture + 1] = capture_pairs(new_banks);
+            seen[int'(w - p)] = 1'b1;
+            $display("CAPTURE_LENGTH write %0d cycles from pair 0: capture of %0d pairs", w - p,
+                     expected_pairs(capture));
+            wait_for_pair(capture + 1, 0);
+            if (first_cycle_of[capture + 1] != last_cycle_of[capture] + 1)
+                report_error("continuous capture: pair 0 not in the cycle after the last pair");
+            reg_write(REG_CTRL, CTRL_RUN);
+            wait_for_pair(capture + 1, capture_pairs(new_banks) - 1);
+            check_pairs_consecutive(capture, "write around pair 0");
+            check_pairs_consecutive(capture + 1, "capture after a write around pair 0");
+            check_reg(REG_CAPTURE, {16'(capture + 2), 16'(capture_pairs(new_banks))}, '1,
+                      "capture after a write around pair 0");
+        end
+        if (!(seen.exists(-1) && seen.exists(0) && seen.exists(1)))
+            report_error("no write landed in the cycle before, of or after pair 0");
+        seen.delete();
+
+        // around the last pair, stalled shortly before it
+        capture = capture_number;
+        set_length(old_banks);
+        length_from[capture] = capture_pairs(old_banks);
+        reg_write(REG_CTRL, CTRL_RUN | CTRL_CONTINUOUS | CTRL_CAPTURE_START);
+        for (int offset = 2; offset >= -2; offset--) begin
+            do
+                @(posedge clk);
+            while (capture_index < expected_pairs(capture_number) - 48);
+            capture = capture_number;
+            obs_enable = 1'b0;
+            repeat (40) @(posedge clk);
+            remaining = expected_pairs(capture) - capture_index;
+            if (capture_number != capture || remaining < 2)
+                report_error("the stream did not stall before the last pair");
+            base = write_latency - restart_latency - longint'(remaining - 1);
+            plan_write(base, offset, points, delay);
+            restart_and_write(points, delay, new_banks, w);
+            wait_for_pair(capture + 1, 0);
+            q = last_cycle_of[capture] - 2;
+            p = first_cycle_of[capture + 1] - 2;
+            if (p != q + 1)
+                report_error("continuous capture: pair 0 not in the cycle after the last pair");
+            length_from[capture + 1] = capture_pairs(w < p ? new_banks : old_banks);
+            length_from[capture + 2] = capture_pairs(new_banks);
+            seen[int'(w - q)] = 1'b1;
+            $display("CAPTURE_LENGTH write %0d cycles from the last pair: next capture of %0d pairs", w - q,
+                     expected_pairs(capture + 1));
+            wait_for_pair(capture + 2, 64);
+            check_pairs_consecutive(capture + 1, "capture after a write around the last pair");
+            set_length_inside_capture(old_banks);
+        end
+        if (!(seen.exists(-1) && seen.exists(0) && seen.exists(1)))
+            report_error("no write landed in the cycle before, of or after the last pair");
+        reg_write(REG_CTRL, CTRL_RUN);
+        wait_for_pair(capture_number, expected_pairs(capture_number) - 1, 2000);
+    endtask
+
+    // Each reset alone in mid-traffic
+    task automatic test_length_resets();
+        int capture;
+
+        // bus reset keeps BANKS
+        capture = capture_number;
+        set_length(1);
+        length_from[capture] = capture_pairs(1);
+        reg_write(REG_CTRL, CTRL_RUN | CTRL_CONTINUOUS | CTRL_CAPTURE_START);
+        wait_for_pair(capture, 100);
+        assert_bus_reset();
+        bus.wait_cycles(8);
+        release_bus_reset();
+        check_reg(REG_CAPTURE_LENGTH, 32'd1, '1, "first bus cycle after the bus reset");
+        wait_for_pair(capture + 1, 100);
+        assert_bus_reset();
+        bus.wait_cycles(8);
+        release_bus_reset();
+        set_length(0);
+        if (capture_number != capture + 1)
+            report_error("CAPTURE_LENGTH write after the bus reset came after the capture");
+        length_from[capture + 2] = capture_pairs(0);
+        check_reg(REG_CAPTURE_LENGTH, 32'd0, '1, "written in the first bus cycle after the bus reset");
+        wait_for_pair(capture + 3, capture_pairs(0) - 1);
+        check_pairs_consecutive(capture + 1, "capture across a bus reset");
+        check_pairs_consecutive(capture + 2, "capture after a bus reset");
+
+        // core reset returns BANKS to 7
+        wait_for_pair(capture + 4, 100);
+        assert_core_reset();
+        repeat (8) @(negedge clk);
+        release_core_reset();
+        check_reg(REG_CAPTURE_LENGTH, BANKS_RESET, '1, "first bus cycle after the core reset");
+        tdata_may_reset = 1'b0;
+        restart_capture_tracking();
+
+        // core reset during a capture, then a write first
+        set_length(0);
+        length_from[0] = capture_pairs(0);
+        reg_write(REG_CTRL, CTRL_RUN | CTRL_CAPTURE_START);
+        wait_for_pair(0, 200);
+        assert_core_reset();
+        repeat (8) @(negedge clk);
+        release_core_reset();
+        set_length(2);
+        tdata_may_reset = 1'b0;
+        check_reg(REG_CAPTURE_LENGTH, 32'd2, '1, "written in the first bus cycle after the core reset");
+        restart_capture_tracking();
+        length_from[0] = capture_pairs(2);
+        reg_write(REG_CTRL, CTRL_RUN | CTRL_CAPTURE_START);
+        wait_for_pair(0, capture_pairs(2) - 1);
+        repeat (8) @(posedge clk);
+        check_reg(REG_CAPTURE, {16'd1, 16'(capture_pairs(2))}, '1, "capture after the core reset");
+    endtask
+
+    task automatic test_capture_length();
+        run_vectors("short_captures");
+        compare_enable = 1'b0;
+
+        set_watchdog(160000);
+        reset_all();
+        foreach (memory_known[pair])
+            memory_known[pair] = 1'b0;
+        stream_monitor_enable = 1'b1;
+        capture_tracking = 1'b1;
+        restart_capture_tracking();
+        start_source(SOURCE_RANDOM);
+        reg_write(REG_CTRL, CTRL_RUN);
+        repeat (200) @(posedge clk);
+
+        measure_latencies();
+        test_every_length();
+        test_short_continuous();
+        test_length_write_timing();
+        test_length_resets();
+    endtask
+
     // Run selection
 
     initial begin : run
@@ -1686,6 +2165,7 @@
             "busy_bank": test_busy_bank();
             "registers": test_registers();
             "shift": test_shift();
+            "capture_length": test_capture_length();
             default: report_error($sformatf("unknown test '%s'", test_name));
         endcase
         finish_run();
diff -ruN a/tb/fbrx_tb_pkg.sv b/tb/fbrx_tb_pkg.sv
--- a/tb/fbrx_tb_pkg.sv	2026-12-20 21:27:03.704590983 +0000
+++ b/tb/fbrx_tb_pkg.sv	2026-12-20 21:38:32.650559221 +0000
@@ -18,6 +18,7 @@
     localparam logic [15:0] REG_EQ_COEF       = 16'h0020;
     localparam logic [15:0] REG_CAPTURE       = 16'h0030;
     localparam logic [15:0] REG_HOLDOFF       = 16'h0034;
+    localparam logic [15:0] REG_CAPTURE_LENGTH = 16'h0038;
     localparam logic [15:0] CAPTURE_MEMORY    = 16'h8000;
 
     // CTRL fields
@@ -44,6 +45,7 @@
     localparam logic [31:0] LOOP_GAINS_RESET = 32'h0000_CAC8;
     localparam logic [31:0] GAIN_RESET       = 32'h0000_4000;
     localparam int          D_RESET          = 64;
+    localparam logic [31:0] BANKS_RESET      = 32'd7;
 
     localparam int PAIRS_PER_CAPTURE = 4096;
     localparam int PAIRS_PER_BANK    = 512;
@@ -54,6 +56,11 @@
     // Armed by the bench once the core reset has acted, and disarmed for scan shift
     bit port_conflict_check = 1'b0;
 
+    // Pairs in a capture of BANKS + 1 banks
+    function automatic int capture_pairs(int banks);
+        return PAIRS_PER_BANK * (banks + 1);
+    endfunction
+
     function automatic logic [15:0] eq_coef_address(int k);
         return REG_EQ_COEF + 16'(4 * k);
     endfunction
diff -ruN a/tb/reset_xcheck_tb.sv b/tb/reset_xcheck_tb.sv
--- a/tb/reset_xcheck_tb.sv	2026-12-20 21:27:03.704798574 +0000
+++ b/tb/reset_xcheck_tb.sv	2026-12-20 21:53:02.173636429 +0000
@@ -1,4 +1,5 @@
-// Four-state check that no control output of fbrx_align is unknown once both resets have acted
+// Four-state check that no control output of fbrx_align, and no copy of the capture length, is unknown once
+// both resets have acted
 
 `timescale 1ns/1ps
 
@@ -93,6 +94,17 @@
         end
     end
 
+    // BANKS in the register file and its copy in the capture controller reach no output until a capture
+    // ends, so they are looked at inside
+    always @(negedge clk) begin
+        if (core_cycle >= JUDGE_FROM && $isunknown({dut.u_lite.capture_length, dut.u_capture.length_copy})) begin
+            failures++;
+            if (failures <= 10)
+                $display("ERROR %0d ns cycle %0d (resets %b %b): BANKS %b, capture length copy %b", $time, core_cycle,
+                         rst_n, s_axil_aresetn, dut.u_lite.capture_length, dut.u_capture.length_copy);
+        end
+    end
+
     initial begin
         wait (core_cycle == RESET_CYCLES);
         @(negedge clk);
@@ -103,7 +115,7 @@
         if (failures == 0) begin
             $display("XCHECK PASS");
         end else begin
-            $error("%0d cycles with an unknown control output", failures);
+            $error("%0d cycles with an unknown control output or capture length", failures);
             $display("XCHECK FAIL");
         end
         $finish;
