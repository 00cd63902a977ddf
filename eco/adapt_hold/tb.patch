diff -ruN a/tb/fbrx_align_tb.sv b/tb/fbrx_align_tb.sv
--- a/tb/fbrx_align_tb.sv	2026-12-21 23:04:25.756267574 +0000
+++ b/tb/fbrx_align_tb.sv	2026-12-21 23:04:25.760362620 +0000
@@ -1,4 +1,4 @@
-// Self-checking top-level testbench of fbrx_align, one run per +test=NAME
+// Self-checking top-level testbench of fbrx_align, one run per +test=NAME or +test=NAME,NAME,...
 
 `timescale 1ns/1ps
 
@@ -9,6 +9,7 @@
     // Clocks
 
     real   period_ns;
+    string test_list;
     string test_name;
     logic  clk = 1'b0;
     logic  s_axil_aclk = 1'b0;
@@ -19,9 +20,10 @@
     initial begin : clock_generator
         real high_ns;
         real low_ns;
-        if (!$value$plusargs("test=%s", test_name))
-            test_name = "";
-        if (test_name == "shift")
+        if (!$value$plusargs("test=%s", test_list))
+            test_list = "";
+        test_name = test_list;
+        if (test_list == "shift")
             period_ns = 20.0;
         else if (!$value$plusargs("period_ns=%f", period_ns))
             period_ns = 8.695;
@@ -41,6 +43,11 @@
         end
     end
 
+    // The bus clock is high in odd core cycles, so every driving point falls in one of them
+    function automatic bit driving_cycle(longint cycle);
+        return cycle % 2 == 1;
+    endfunction
+
     // Design under test
 
     logic        rst_n = 1'b0;
@@ -135,13 +142,31 @@
     // Results
 
     int error_count = 0;
+    int error_count_shown_from = 0;
+    int errors_before_test = 0;
+    string failed_tests [$];
 
     function automatic void report_error(string message);
         error_count++;
-        if (error_count <= 30)
+        if (error_count - error_count_shown_from <= 30)
             $display("ERROR %0d ns: %s", $time, message);
     endfunction
 
+    function automatic int errors_in_test();
+        return error_count + bus.error_count - errors_before_test;
+    endfunction
+
+    // Tests of a list that failed, the one still running included
+    function automatic string failing_tests();
+        string names;
+        names = "";
+        foreach (failed_tests[i])
+            names = {names, (i > 0) ? ", " : "", failed_tests[i]};
+        if (errors_in_test() > 0 || names == "")
+            names = {names, (names != "") ? ", " : "", test_name};
+        return names;
+    endfunction
+
     task automatic finish_run();
         int total;
         total = error_count + bus.error_count;
@@ -149,7 +174,7 @@
         if (total == 0)
             $display("BENCH PASS");
         else
-            $display("BENCH FAIL: %0d errors in test %s", total, test_name);
+            $display("BENCH FAIL: %0d errors in test %s", total, failing_tests());
         $finish;
     endtask
 
@@ -189,6 +214,7 @@
     logic [71:0] stim_lines [$];
     int          stim_index = 0;
     bit          stim_done = 1'b0;
+    longint      vector_start_cycle = -1;
 
     function automatic logic [15:0] random_obs_part();
         logic [13:0] part;
@@ -201,6 +227,8 @@
         case (source)
             SOURCE_VECTORS: begin
                 if (stim_index < stim_lines.size()) begin
+                    if (stim_index == 0)
+                        vector_start_cycle = core_cycle;
                     s_axis_ref_tvalid <= stim_lines[stim_index][65];
                     s_axis_obs_tvalid <= stim_lines[stim_index][64];
                     s_axis_ref_tdata <= stim_lines[stim_index][63:32];
@@ -271,6 +299,11 @@
     logic [63:0] memory_image [0:PAIRS_PER_CAPTURE-1];
     bit          memory_known [0:PAIRS_PER_CAPTURE-1];
 
+    // Cycle from t0 in which the pair now on the stream was formed
+    function automatic longint vector_cycle();
+        return core_cycle - 2 - vector_start_cycle;
+    endfunction
+
     function automatic int expected_pairs(int capture);
         int from;
         from = -1;
@@ -306,12 +339,12 @@
 
                 if (compare_enable) begin
                     if (expect_index >= expect_lines.size()) begin
-                        report_error($sformatf("pair %0d not expected: tdata %016h tlast %b",
-                                               expect_index, m_axis_pair_tdata, m_axis_pair_tlast));
+                        report_error($sformatf("pair %0d of cycle %0d not expected: tdata %016h tlast %b",
+                                               expect_index, vector_cycle(), m_axis_pair_tdata, m_axis_pair_tlast));
                     end else if (m_axis_pair_tdata !== expect_lines[expect_index][63:0] ||
                                  m_axis_pair_tlast !== expect_lines[expect_index][64]) begin
-                        report_error($sformatf("pair %0d: tdata %016h tlast %b, expected %016h tlast %b",
-                                               expect_index, m_axis_pair_tdata, m_axis_pair_tlast,
+                        report_error($sformatf("pair %0d of cycle %0d: tdata %016h tlast %b, expected %016h tlast %b",
+                                               expect_index, vector_cycle(), m_axis_pair_tdata, m_axis_pair_tlast,
                                                expect_lines[expect_index][63:0], expect_lines[expect_index][64]));
                     end
                     expect_index++;
@@ -553,19 +586,252 @@
         ok = 1'b1;
     endtask
 
+    // Timed register accesses of a case, in core cycles from t0
+
+    typedef struct {
+        longint      cycle;
+        bit          write;
+        logic [15:0] address;
+        logic [31:0] data;
+        logic [3:0]  strobe;
+    } access_t;
+
+    localparam int ACCESS_SPACING = 48;
+
+    // Measured latencies, in core cycles
+    longint write_latency = -1;     // driving point to the cycle that performs a write
+    longint read_latency = -1;      // driving point to the cycle that performs a read
+
+    // Carriage return as a number, because "\r" is not an escape of the language
+    function automatic string trimmed(string text);
+        string result;
+        result = "";
+        for (int i = 0; i < text.len(); i++)
+            if (text[i] != "\n" && text[i] != 8'h0D)
+                result = {result, string'(text[i])};
+        while (result.len() > 0 && (result[result.len() - 1] == " " || result[result.len() - 1] == "\t"))
+            result = result.substr(0, result.len() - 2);
+        return result;
+    endfunction
+
+    // Word that follows key in a generator header, such as the case name or TAPS
+    function automatic string header_word(string header, string key);
+        string word;
+        word = "";
+        for (int i = 0; i + key.len() <= header.len(); i++) begin
+            if (header.substr(i, i + key.len() - 1) == key) begin
+                for (int j = i + key.len(); j < header.len(); j++) begin
+                    if (header[j] == " " || header[j] == "," || header[j] == ")")
+                        break;
+                    word = {word, string'(header[j])};
+                end
+                break;
+            end
+        end
+        return word;
+    endfunction
+
+    function automatic void split_words(string text, output string words [$]);
+        string word;
+        words = {};
+        word = "";
+        for (int i = 0; i <= text.len(); i++) begin
+            if (i == text.len() || text[i] == " " || text[i] == "\t") begin
+                if (word.len() > 0)
+                    words.push_back(word);
+                word = "";
+            end else begin
+                word = {word, string'(text[i])};
+            end
+        end
+    endfunction
+
+    // Where the file is not required, a case without events.txt has no timed accesses
+    task automatic load_events(string path, string case_name, bit required, output access_t accesses [$],
+                               output bit ok);
+        int file;
+        int line_number;
+        int fields;
+        string text;
+        string header;
+        string words [$];
+        access_t access;
+
+        accesses = {};
+        ok = !required;
+        file = $fopen(path, "r");
+        if (file == 0) begin
+            if (required)
+                report_error($sformatf("cannot open %s", path));
+            return;
+        end
+        ok = 1'b0;
+        header = "";
+        line_number = 0;
+        while ($fgets(text, file) > 0) begin
+            line_number++;
+            text = trimmed(text);
+            if (text.len() == 0)
+                continue;
+            if (text.len() >= 2 && text.substr(0, 1) == "//") begin
+                if (line_number == 1)
+                    header = text;
+                continue;
+            end
+            split_words(text, words);
+            access.write = (words.size() == 5 && words[1] == "W");
+            access.strobe = '0;
+            fields = 0;
+            if (access.write || (words.size() == 4 && words[1] == "R")) begin
+                fields += $sscanf(words[0], "%d", access.cycle);
+                fields += $sscanf(words[2], "%h", access.address);
+                fields += $sscanf(words[3], "%h", access.data);
+                if (access.write)
+                    fields += $sscanf(words[4], "%h", access.strobe);
+            end
+            if (fields != words.size() - 1 || fields < 3 || access.cycle < 0) begin
+                report_error($sformatf("%s line %0d: not an access: %s", path, line_number, text));
+                $fclose(file);
+                return;
+            end
+            if (accesses.size() > 0 && access.cycle < accesses[$].cycle + ACCESS_SPACING) begin
+                report_error($sformatf("%s line %0d: cycle %0d less than %0d cycles after cycle %0d", path,
+                                       line_number, access.cycle, ACCESS_SPACING, accesses[$].cycle));
+                $fclose(file);
+                return;
+            end
+            accesses.push_back(access);
+        end
+        $fclose(file);
+        if (header_word(header, "(case ") != case_name || header_word(header, "TAPS ").atoi() != TAPS) begin
+            report_error($sformatf("%s: header '%s' is not for case %s at TAPS %0d", path, header, case_name,
+                                   TAPS));
+            return;
+        end
+        if (accesses.size() == 0) begin
+            report_error($sformatf("%s holds no access", path));
+            return;
+        end
+        ok = 1'b1;
+    endtask
+
+    task automatic issue_point(output longint cycle);
+        bus.drive_point();
+        cycle = core_cycle;
+    endtask
+
+    // Each access is issued on the driving point that lies its latency ahead of its cycle. The bus clock
+    // keeps its phase, so only the cycles of the first access's parity can be reached.
+    task automatic play_accesses(string case_name, access_t accesses [$], longint start);
+        int placed;
+        placed = 0;
+        foreach (accesses[i]) begin
+            longint issue;
+            logic [31:0] data;
+            if ((accesses[i].cycle - accesses[0].cycle) % 2 != 0) begin
+                report_error($sformatf("%s: access in cycle %0d has the other parity than the first, in cycle %0d",
+                                       case_name, accesses[i].cycle, accesses[0].cycle));
+                continue;
+            end
+            issue = start + accesses[i].cycle - (accesses[i].write ? write_latency : read_latency);
+            if (core_cycle >= issue) begin
+                report_error($sformatf("%s: access in cycle %0d came too late to be placed", case_name,
+                                       accesses[i].cycle));
+                continue;
+            end
+            do
+                @(negedge clk);
+            while (core_cycle < issue);
+            if (s_axil_aclk !== 1'b1)
+                report_error($sformatf("%s: access in cycle %0d not issued on a driving point", case_name,
+                                       accesses[i].cycle));
+
+            if (accesses[i].write) begin
+                reg_write(accesses[i].address, accesses[i].data, accesses[i].strobe);
+            end else begin
+                reg_read(accesses[i].address, data);
+                if (data !== accesses[i].data)
+                    report_error($sformatf("%s cycle %0d: register 0x%04h read %08h, expected %08h", case_name,
+                                           accesses[i].cycle, accesses[i].address, data, accesses[i].data));
+            end
+            placed++;
+        end
+        if (accesses.size() > 0)
+            $display("case %s: %0d of %0d accesses placed", case_name, placed, accesses.size());
+    endtask
+
+    // The write is timed by the CAPTURE_START that it carries, whose pair 0 follows in the next cycle
+    // while pairs are valid in every cycle. The read is timed by HOLDOFF, which counts down by one a
+    // cycle from the load of a reference gap. A second round must give the same latencies.
+    task automatic measure_access_latencies();
+        longint issue;
+        longint gap;
+        longint write_cycles [2];
+        longint read_cycles [2];
+        logic [31:0] data;
+
+        reset_all();
+        stream_monitor_enable = 1'b1;
+        capture_tracking = 1'b1;
+        restart_capture_tracking();
+        reg_write(REG_CAPTURE_LENGTH, 32'd0);
+        length_from[0] = capture_pairs(0);
+        reg_write(REG_CTRL, CTRL_RUN);
+        start_source(SOURCE_RANDOM);
+        repeat (200) @(posedge clk);
+
+        for (int round = 0; round < 2; round++) begin
+            int capture;
+            capture = capture_number;
+            issue_point(issue);
+            reg_write(REG_CTRL, CTRL_RUN | CTRL_CAPTURE_START);
+            wait_for_pair(capture, 0);
+            write_cycles[round] = first_cycle_of[capture] - 3 - issue;
+            wait_for_pair(capture, capture_pairs(0) - 1);
+
+            // one reference gap, then HOLDOFF counts down from its load
+            @(posedge clk);
+            ref_enable = 1'b0;
+            @(negedge clk);
+            gap = core_cycle;
+            @(posedge clk);
+            ref_enable = 1'b1;
+            issue_point(issue);
+            reg_read(REG_HOLDOFF, data);
+            if (data == 0 || data > holdoff_load(D_RESET))
+                report_error($sformatf("HOLDOFF %0d after a reference gap, so the read cannot be timed", data));
+            read_cycles[round] = gap + 2 + longint'(holdoff_load(D_RESET)) - longint'(data) - issue;
+            repeat (holdoff_load(D_RESET) + 20) @(posedge clk);
+        end
+
+        write_latency = write_cycles[0];
+        read_latency = read_cycles[0];
+        $display("register write performed %0d core cycles after its issue, read %0d", write_latency,
+                 read_latency);
+        if (write_cycles[1] != write_latency || read_cycles[1] != read_latency)
+            report_error($sformatf("second round: write %0d, read %0d core cycles after the issue",
+                                   write_cycles[1], read_cycles[1]));
+        capture_tracking = 1'b0;
+        restart_capture_tracking();
+    endtask
+
     // Vector runs
 
-    task automatic run_vectors(string case_name);
+    task automatic run_vectors(string case_name, bit events_required = 1'b0);
         string folder;
         string header;
         string unused_header;
         logic [71:0] config_lines [$];
         logic [71:0] final_lines [$];
+        access_t accesses [$];
         bit ok_config;
         bit ok_stim;
         bit ok_expect;
         bit ok_final;
+        bit ok_events;
         logic [31:0] data;
+        longint start;
+        longint idle;
 
         if (!$value$plusargs("cases=%s", folder))
             folder = "tests/cases/";
@@ -574,7 +840,8 @@
         load_hex({folder, "stim.hex"}, 17, stim_lines, ok_stim, unused_header);
         load_hex({folder, "expect.hex"}, 17, expect_lines, ok_expect, unused_header);
         load_hex({folder, "final.hex"}, 12, final_lines, ok_final, unused_header);
-        if (!(ok_config && ok_stim && ok_expect && ok_final)) begin
+        load_events({folder, "events.txt"}, case_name, events_required, accesses, ok_events);
+        if (!(ok_config && ok_stim && ok_expect && ok_final && ok_events)) begin
             finish_run();
             return;
         end
@@ -605,11 +872,18 @@
                 return;
             end
         end
-        $display("case %s: %0d register writes, %0d cycles, %0d pairs", case_name, config_lines.size(),
-                 stim_lines.size(), expect_lines.size());
-        set_watchdog(longint'(stim_lines.size()) + 50 * (config_lines.size() + final_lines.size()) + 4000);
+        $display("case %s: %0d register writes, %0d cycles, %0d pairs, %0d timed accesses", case_name,
+                 config_lines.size(), stim_lines.size(), expect_lines.size(), accesses.size());
+        if (accesses.size() > 0 && (write_latency < 0 || read_latency < 0))
+            measure_access_latencies();
+        set_watchdog(longint'(stim_lines.size()) +
+                     50 * (config_lines.size() + final_lines.size() + accesses.size()) + 4000);
 
         reset_all();
+        stim_index = 0;
+        stim_done = 1'b0;
+        expect_index = 0;
+        vector_start_cycle = -1;
         stream_monitor_enable = 1'b1;
         compare_enable = 1'b1;
         foreach (config_lines[i])
@@ -618,10 +892,32 @@
         // The model starts with the hold-off counter loaded by the idle beats for the configured D. When
         // the configuration lowers D, the counter still counts down from the load at the RUN edge, so we
         // wait that load out before the four idle cycles that precede t0.
-        repeat (holdoff_load(D_RESET) + 4) @(posedge clk);
-        source = SOURCE_VECTORS;
-        wait (stim_done);
-        repeat (64) @(posedge clk);
+        idle = holdoff_load(D_RESET) + 4;
+
+        // An access lands only in cycles of one parity, because the bus clock keeps its phase. Where the
+        // events need the other one, t0 moves a cycle later. The model allows the longer idle, since at t0
+        // it only needs the load of the first RUN cycle to have run out.
+        if (accesses.size() > 0 && !driving_cycle(core_cycle + idle + accesses[0].cycle -
+                                                  (accesses[0].write ? write_latency : read_latency)))
+            idle++;
+        start = core_cycle + idle;
+        if (accesses.size() > 0)
+            $display("case %s: t0 in core cycle %0d, %0d idle cycles after the configuration", case_name, start,
+                     idle);
+
+        fork
+            play_accesses(case_name, accesses, start);
+            begin
+                repeat (idle) @(posedge clk);
+                source = SOURCE_VECTORS;
+                wait (stim_done);
+                repeat (64) @(posedge clk);
+            end
+        join
+        source = SOURCE_IDLE;
+        if (vector_start_cycle != start)
+            report_error($sformatf("stimulus started in core cycle %0d, accesses were placed from %0d",
+                                   vector_start_cycle, start));
 
         if (expect_index != expect_lines.size())
             report_error($sformatf("%0d pairs streamed, expected %0d", expect_index, expect_lines.size()));
@@ -688,7 +984,7 @@
         reg_write(REG_CAPTURE_LENGTH, '1);
         check_reg(REG_CAPTURE_LENGTH, 32'h0000_0007, '1, "all ones written");
         reg_write(REG_CTRL, 32'hFFFF_FEFE);
-        check_reg(REG_CTRL, 32'h0000_001E, '1, "all ones but RUN and CAPTURE_START written");
+        check_reg(REG_CTRL, 32'h0000_003E, '1, "all ones but RUN and CAPTURE_START written");
         check_reg(REG_STATUS, 32'h0, STATUS_ARMED, "no capture armed");
         reg_write(REG_CTRL, 32'h0);
         reg_write(REG_LOOP_GAINS, 32'h0);
@@ -740,6 +1036,21 @@
         check_reg(REG_CAPTURE_LENGTH, 32'h0000_0002, '1, "after a write to 0x03C");
         reg_write(REG_CAPTURE_LENGTH, BANKS_RESET);
 
+        // ADAPT_HOLD loads with strobe 0 only
+        reg_write(REG_CTRL, CTRL_ADAPT_HOLD, 4'b0001);
+        check_reg(REG_CTRL, CTRL_ADAPT_HOLD, '1, "ADAPT_HOLD written with strobe 0001");
+        reg_write(REG_CTRL, 32'hFFFF_FEDF, 4'b1110);
+        check_reg(REG_CTRL, CTRL_ADAPT_HOLD, '1, "zero in bit 5 with strobe 1110");
+        reg_write(REG_CTRL, CTRL_DELAY_ADAPT | CTRL_CONTINUOUS, 4'b0001);
+        check_reg(REG_CTRL, CTRL_DELAY_ADAPT | CTRL_CONTINUOUS, '1, "zero in bit 5 with strobe 0001");
+        reg_write(REG_CTRL, CTRL_ADAPT_HOLD, 4'b1110);
+        check_reg(REG_CTRL, CTRL_DELAY_ADAPT | CTRL_CONTINUOUS, '1, "one in bit 5 with strobe 1110");
+        reg_write(REG_CTRL, 32'hFFFF_FE20, 4'b0001);
+        check_reg(REG_CTRL, CTRL_ADAPT_HOLD, '1, "one in bit 5 alone with strobe 0001");
+        check_reg(REG_STATUS, 32'h0, STATUS_ARMED, "ADAPT_HOLD set");
+        reg_write(REG_CTRL, 32'h0);
+        check_reg(REG_CTRL, 32'h0, '1, "zero written");
+
         // read-only registers ignore writes
         read_only = '{REG_ID, REG_DELAY_APPLIED, REG_TED, REG_CAPTURE, REG_HOLDOFF};
         foreach (read_only[i]) begin
@@ -1720,15 +2031,9 @@
     // Capture length
 
     // Measured latencies, in core cycles
-    longint write_latency = -1;     // driving point to the cycle that performs a write
     longint restart_latency = -1;   // observation restart to the first valid pair
     longint free_read_cycles = -1;  // driving point to RVALID of a read of a free bank
 
-    task automatic issue_point(output longint cycle);
-        bus.drive_point();
-        cycle = core_cycle;
-    endtask
-
     task automatic timed_read(int pair, bit observation, output logic [31:0] data, output logic [1:0] resp,
                               output longint cycles);
         longint issue;
@@ -2153,12 +2458,270 @@
         test_length_resets();
     endtask
 
+    // Adaptation hold
+
+    localparam logic [31:0] CTRL_ADAPTING = CTRL_RUN | CTRL_DELAY_ADAPT | CTRL_GAIN_ADAPT | CTRL_EQ_ADAPT;
+    localparam logic [31:0] CTRL_HELD = CTRL_ADAPTING | CTRL_ADAPT_HOLD;
+    localparam int LOOP_REGISTERS = 3 + TAPS;
+
+    // KP 2 and KI 4, so that the delay word moves on random streams as well
+    localparam logic [31:0] HOLD_LOOP_GAINS = 32'h0000_CA42;
+
+    task automatic test_adapt_hold();
+        string names [2] = '{"hold_capture", "hold_series"};
+
+        set_watchdog(20000);
+        measure_access_latencies();
+        foreach (names[i]) begin
+            int errors_before;
+            errors_before = error_count + bus.error_count;
+            error_count_shown_from = error_count;
+            run_vectors(names[i], 1'b1);
+            $display("case %s: %0d errors", names[i], error_count + bus.error_count - errors_before);
+        end
+        error_count_shown_from = 0;
+    endtask
+
+    function automatic logic [15:0] loop_register(int index);
+        case (index)
+            0: return REG_DELAY;
+            1: return REG_DELAY_APPLIED;
+            2: return REG_GAIN;
+            default: return eq_coef_address(index - 3);
+        endcase
+    endfunction
+
+    task automatic read_loop_state(output logic [31:0] state [LOOP_REGISTERS]);
+        for (int i = 0; i < LOOP_REGISTERS; i++)
+            reg_read(loop_register(i), state[i]);
+    endtask
+
+    task automatic check_loops_held(logic [31:0] held [LOOP_REGISTERS], string when);
+        for (int i = 0; i < LOOP_REGISTERS; i++)
+            check_reg(loop_register(i), held[i], '1, $sformatf("%s, held since the arm", when));
+    endtask
+
+    // With random streams the delay word, the gain and the centre tap change within a few hundred cycles
+    task automatic check_loops_move(string when);
+        logic [31:0] earlier [LOOP_REGISTERS];
+        logic [31:0] later [LOOP_REGISTERS];
+        read_loop_state(earlier);
+        repeat (300) @(posedge clk);
+        read_loop_state(later);
+        if (later[0] === earlier[0] || later[2] === earlier[2] || later[3 + CENTRE_TAP] === earlier[3 + CENTRE_TAP])
+            report_error($sformatf("%s: loops not adapting, DELAY %08h, GAIN %08h, EQ_COEF_%0d %08h in 300 cycles",
+                                   when, later[0], later[2], CENTRE_TAP, later[3 + CENTRE_TAP]));
+    endtask
+
+    // HOLDOFF read just after an arm performed in cycle armed_in. An arm that holds loads 20 + TAPS for
+    // the next cycle, and the counter then runs down by one a cycle.
+    task automatic check_arm_holdoff(longint armed_in, bit held, string what);
+        longint issue;
+        longint cycles;
+        logic [31:0] data;
+        int expected;
+
+        issue_point(issue);
+        reg_read(REG_HOLDOFF, data);
+        cycles = issue + read_latency - armed_in;
+        expected = held ? 20 + TAPS - int'(cycles - 1) : 0;
+        if (held && expected <= 0)
+            report_error($sformatf("%s: HOLDOFF read %0d cycles after the arm, too late to see its load", what,
+                                   cycles));
+        else if (data !== 32'(expected))
+            report_error($sformatf("%s: HOLDOFF %0d read %0d cycles after the arm, expected %0d", what, data,
+                                   cycles, expected));
+    endtask
+
+    // CAPTURE_START written with strobe 1 alone. ADAPT_HOLD keeps its value, so the arm is held or not by
+    // the bit as it stands and never by bit 5 of the same write.
+    task automatic test_arm_strobe_1();
+        logic [31:0] held [LOOP_REGISTERS];
+        longint issue;
+        longint armed_in;
+        longint pair_0;
+        int capture;
+
+        // held arm, ADAPT_HOLD set and a zero in bit 5
+        capture = capture_number;
+        set_length(1);
+        length_from[capture] = capture_pairs(1);
+        check_reg(REG_CTRL, CTRL_HELD, '1, "before an arm with strobe 1 alone");
+        issue_point(issue);
+        reg_write(REG_CTRL, CTRL_ADAPTING | CTRL_CAPTURE_START, 4'b0010);
+        armed_in = issue + write_latency;
+        check_arm_holdoff(armed_in, 1'b1, "ADAPT_HOLD set, arm with strobe 1 alone and bit 5 at 0");
+        read_loop_state(held);
+        check_reg(REG_CTRL, CTRL_HELD, '1, "arm with strobe 1 alone and bit 5 at 0");
+        wait_for_pair(capture, 0);
+        pair_0 = first_cycle_of[capture] - 2;
+        if (pair_0 - armed_in < 21 + TAPS)
+            report_error($sformatf("held arm with strobe 1 alone in T: pair 0 in T + %0d, T + %0d at the earliest",
+                                   pair_0 - armed_in, 21 + TAPS));
+        check_reg(REG_STATUS, STATUS_CAPTURING, STATUS_ARMED | STATUS_CAPTURING | STATUS_HOLDOFF,
+                  "held capture armed with strobe 1 alone, in progress");
+        wait_for_pair(capture, 600);
+        check_loops_held(held, "capture armed with strobe 1 alone, in progress");
+        wait_for_pair(capture, capture_pairs(1) - 1);
+        repeat (100) @(posedge clk);
+        check_reg(REG_STATUS, STATUS_CAPTURE_DONE, STATUS_ARMED | STATUS_CAPTURING | STATUS_CAPTURE_DONE,
+                  "after the capture armed with strobe 1 alone");
+        check_loops_held(held, "capture armed with strobe 1 alone, CAPTURE_DONE set");
+
+        // loops released
+        reg_write(REG_CTRL, CTRL_ADAPTING);
+        reg_write(REG_STATUS, STATUS_CAPTURE_DONE);
+        check_loops_move("ADAPT_HOLD cleared after a held capture");
+
+        // unheld arm, ADAPT_HOLD clear and a one in bit 5
+        capture = capture_number;
+        length_from[capture] = capture_pairs(1);
+        issue_point(issue);
+        reg_write(REG_CTRL, CTRL_HELD | CTRL_CAPTURE_START, 4'b0010);
+        armed_in = issue + write_latency;
+        check_arm_holdoff(armed_in, 1'b0, "ADAPT_HOLD clear, arm with strobe 1 alone and bit 5 at 1");
+        check_reg(REG_CTRL, CTRL_ADAPTING, '1, "arm with strobe 1 alone and bit 5 at 1");
+        wait_for_pair(capture, 0);
+        pair_0 = first_cycle_of[capture] - 2;
+        if (pair_0 != armed_in + 1)
+            report_error($sformatf("unheld arm with strobe 1 alone in T: pair 0 formed in T + %0d, expected T + 1",
+                                   pair_0 - armed_in));
+        check_loops_move("capture armed with strobe 1 alone and bit 5 at 1, in progress");
+        if (capture_number != capture)
+            report_error("the capture armed with strobe 1 alone ended before its loops were checked");
+        wait_for_pair(capture, capture_pairs(1) - 1);
+        repeat (100) @(posedge clk);
+        check_reg(REG_STATUS, STATUS_CAPTURE_DONE, STATUS_ARMED | STATUS_CAPTURING | STATUS_CAPTURE_DONE,
+                  "after the capture armed with strobe 1 alone and bit 5 at 1");
+        check_reg(REG_CTRL, CTRL_ADAPTING, '1, "after the capture armed with strobe 1 alone and bit 5 at 1");
+    endtask
+
+    task automatic test_hold_resets();
+        logic [31:0] held [LOOP_REGISTERS];
+        logic [31:0] data;
+        logic [1:0] resp;
+        bit done;
+        int start_cycle;
+        int pairs_before;
+        longint cycle_before;
+
+        set_watchdog(30000);
+        if (write_latency < 0 || read_latency < 0)
+            measure_access_latencies();
+        reset_all();
+        stream_monitor_enable = 1'b1;
+        capture_tracking = 1'b1;
+        restart_capture_tracking();
+        set_length(1);
+        length_from[0] = capture_pairs(1);
+        reg_write(REG_LOOP_GAINS, HOLD_LOOP_GAINS);
+        reg_write(REG_CTRL, CTRL_ADAPTING);
+        start_source(SOURCE_RANDOM);
+        repeat (200) @(posedge clk);
+        check_loops_move("every loop adapting");
+
+        // ADAPT_HOLD holds nothing without a capture
+        reg_write(REG_CTRL, CTRL_HELD);
+        check_reg(REG_CTRL, CTRL_HELD, '1, "ADAPT_HOLD set");
+        check_loops_move("ADAPT_HOLD set, no capture");
+
+        // held capture, armed while the reference stream stops, and a bus reset with an address pending
+        @(posedge clk);
+        ref_enable = 1'b0;
+        reg_write(REG_CTRL, CTRL_HELD | CTRL_CAPTURE_START);
+        read_loop_state(held);
+        check_reg(REG_CTRL, CTRL_HELD, '1, "held capture armed");
+        check_reg(REG_STATUS, STATUS_ARMED, STATUS_ARMED | STATUS_CAPTURING | STATUS_CAPTURE_DONE,
+                  "held capture armed");
+        bus.present_write_address(REG_GAIN, 32'h0000_1357);
+        bus.wait_cycles(4);
+        assert_bus_reset();
+        bus.wait_cycles(8);
+        release_bus_reset();
+        check_reg(REG_CTRL, CTRL_HELD, '1, "first bus cycle after a bus reset, capture armed");
+        check_reg(REG_STATUS, STATUS_ARMED, STATUS_ARMED | STATUS_CAPTURING | STATUS_CAPTURE_DONE,
+                  "after a bus reset, capture armed");
+        check_loops_held(held, "after a bus reset, capture armed");
+        @(posedge clk);
+        ref_enable = 1'b1;
+
+        // bus reset while a read waits on the busy bank, and the capture streams a pair every cycle
+        wait_for_pair(0, 600);
+        check_reg(REG_CTRL, CTRL_HELD, '1, "held capture in progress");
+        check_loops_held(held, "held capture in progress");
+        bus.start_read(pair_address(700), start_cycle);
+        bus.expect_no_response(4);
+        assert_bus_reset();
+        @(posedge clk);
+        pairs_before = pairs_seen;
+        cycle_before = core_cycle;
+        bus.wait_cycles(12);
+        @(posedge clk);
+        if (longint'(pairs_seen - pairs_before) != core_cycle - cycle_before)
+            report_error($sformatf("%0d pairs in %0d core cycles of bus reset during a held capture",
+                                   pairs_seen - pairs_before, core_cycle - cycle_before));
+        release_bus_reset();
+        check_reg(REG_CTRL, CTRL_HELD, '1, "first bus cycle after a bus reset, capture in progress");
+        check_reg(REG_STATUS, STATUS_CAPTURING, STATUS_ARMED | STATUS_CAPTURING | STATUS_CAPTURE_DONE,
+                  "after a bus reset, capture in progress");
+        check_loops_held(held, "after a bus reset, capture in progress");
+        bus.expect_no_response(20);
+
+        // CAPTURE_DONE keeps the hold, also across a bus reset
+        wait_for_pair(0, capture_pairs(1) - 1);
+        repeat (200) @(posedge clk);
+        check_reg(REG_STATUS, STATUS_CAPTURE_DONE, STATUS_ARMED | STATUS_CAPTURING | STATUS_CAPTURE_DONE,
+                  "after the held capture");
+        check_reg(REG_CTRL, CTRL_HELD, '1, "CAPTURE_DONE set");
+        check_loops_held(held, "CAPTURE_DONE set");
+        assert_bus_reset();
+        bus.wait_cycles(8);
+        release_bus_reset();
+        check_reg(REG_CTRL, CTRL_HELD, '1, "first bus cycle after a bus reset, CAPTURE_DONE set");
+        check_loops_held(held, "after a bus reset, CAPTURE_DONE set");
+        reg_write(REG_STATUS, STATUS_CAPTURE_DONE);
+        check_loops_move("CAPTURE_DONE cleared");
+
+        // core reset during a held capture, while a read waits on the busy bank
+        reg_write(REG_CTRL, CTRL_HELD | CTRL_CAPTURE_START);
+        wait_for_pair(1, 600);
+        check_reg(REG_CTRL, CTRL_HELD, '1, "second held capture in progress");
+        bus.start_read(pair_address(700) + 16'd4, start_cycle);
+        bus.expect_no_response(6);
+        fork
+            begin
+                bus.finish_read(data, resp, done, 40);
+                if (!done || resp !== RESP_SLVERR || data !== 32'h0)
+                    report_error($sformatf("waiting read across the core reset: answered %b, response %b, data %08h",
+                                           done, resp, data));
+            end
+            begin
+                assert_core_reset();
+                repeat (24) @(negedge clk);
+            end
+        join
+        release_core_reset();
+        check_reg(REG_CTRL, 32'h0, '1, "first bus cycle after the core reset");
+        tdata_may_reset = 1'b0;
+        restart_capture_tracking();
+        check_reg(REG_STATUS, 32'h0, '1, "after the core reset");
+
+        // with ADAPT_HOLD set again the loops adapt, so no capture state or CAPTURE_DONE survived
+        reg_write(REG_LOOP_GAINS, HOLD_LOOP_GAINS);
+        reg_write(REG_CTRL, CTRL_HELD);
+        repeat (200) @(posedge clk);
+        check_loops_move("ADAPT_HOLD set after the core reset");
+        check_reg(REG_STATUS, 32'h0, STATUS_ARMED | STATUS_CAPTURING | STATUS_CAPTURE_DONE,
+                  "ADAPT_HOLD set after the core reset");
+
+        test_arm_strobe_1();
+    endtask
+
     // Run selection
 
-    initial begin : run
-        #1;
-        case (test_name)
-            "workload", "gaps", "delay_ramp", "delay_min", "delay_max": run_vectors(test_name);
+    task automatic run_test(string name);
+        case (name)
+            "workload", "gaps", "delay_ramp", "delay_min", "delay_max": run_vectors(name);
             "core_reset": test_core_reset();
             "bus_reset": test_bus_reset();
             "readback": test_readback();
@@ -2166,8 +2729,95 @@
             "registers": test_registers();
             "shift": test_shift();
             "capture_length": test_capture_length();
-            default: report_error($sformatf("unknown test '%s'", test_name));
+            "adapt_hold": test_adapt_hold();
+            "hold_resets": test_hold_resets();
+            default: report_error($sformatf("unknown test '%s'", name));
         endcase
+    endtask
+
+    function automatic void split_list(string text, output string names [$]);
+        int from;
+        names = {};
+        from = 0;
+        for (int i = 0; i <= text.len(); i++) begin
+            if (i == text.len() || text[i] == ",") begin
+                names.push_back((i > from) ? text.substr(from, i - 1) : "");
+                from = i + 1;
+            end
+        end
+    endfunction
+
+    // Bench state as at time zero, so that a test later in a list starts as it would alone. Every test
+    // resets the block itself, but the SRAMs keep their contents.
+    task automatic restart_bench();
+        watchdog_deadline_ns = $realtime + 1.0e6;
+        clock_enable = 1'b1;
+        source = SOURCE_IDLE;
+        ref_enable = 1'b1;
+        obs_enable = 1'b1;
+        ref_constant = '0;
+        obs_constant = '0;
+        stim_lines = {};
+        stim_index = 0;
+        stim_done = 1'b0;
+        vector_start_cycle = -1;
+
+        stream_monitor_enable = 1'b0;
+        tdata_may_reset = 1'b0;
+        last_pair_tdata = '0;
+        pairs_seen = 0;
+        first_pair_cycle = 0;
+        last_pair_cycle = 0;
+        first_pair_ns = 0.0;
+        last_pair_ns = 0.0;
+        compare_enable = 1'b0;
+        expect_lines = {};
+        expect_index = 0;
+        longest_gap = 0;
+        constant_check = 1'b0;
+        constant_pairs = 0;
+        capture_tracking = 1'b0;
+        capture_number = 0;
+        capture_index = 0;
+        length_from.delete();
+        first_cycle_of.delete();
+        last_cycle_of.delete();
+        foreach (memory_known[pair])
+            memory_known[pair] = 1'b0;
+
+        expect_core_blocked = 1'b0;
+        output_x_check = 1'b0;
+        scan_out_active = 1'b0;
+        busy_answers = '{0, 0};
+        write_latency = -1;
+        read_latency = -1;
+        restart_latency = -1;
+        free_read_cycles = -1;
+        error_count_shown_from = error_count;
+    endtask
+
+    initial begin : run
+        string names [$];
+        #1;
+        split_list(test_list, names);
+        if (names.size() > 1 && "shift" inside {names}) begin
+            report_error("shift runs at its own clock period, so it cannot share a run");
+            finish_run();
+        end
+        foreach (names[i]) begin
+            test_name = names[i];
+            if (names.size() > 1) begin
+                if (i > 0)
+                    restart_bench();
+                $display("TEST %s (%0d of %0d)", test_name, i + 1, names.size());
+            end
+            run_test(test_name);
+            if (names.size() > 1)
+                $display("TEST %s: %0d errors", test_name, errors_in_test());
+            if (errors_in_test() > 0)
+                failed_tests.push_back(test_name);
+            errors_before_test = error_count + bus.error_count;
+        end
         finish_run();
     end
 
diff -ruN a/tb/fbrx_tb_pkg.sv b/tb/fbrx_tb_pkg.sv
--- a/tb/fbrx_tb_pkg.sv	2026-12-21 23:04:25.756582663 +0000
+++ b/tb/fbrx_tb_pkg.sv	2026-12-21 23:04:25.760025916 +0000
@@ -27,8 +27,9 @@
     localparam logic [31:0] CTRL_GAIN_ADAPT    = 32'h0000_0004;
     localparam logic [31:0] CTRL_EQ_ADAPT      = 32'h0000_0008;
     localparam logic [31:0] CTRL_CONTINUOUS    = 32'h0000_0010;
+    localparam logic [31:0] CTRL_ADAPT_HOLD    = 32'h0000_0020;
     localparam logic [31:0] CTRL_CAPTURE_START = 32'h0000_0100;
-    localparam logic [31:0] CTRL_RW_MASK       = 32'h0000_001F;
+    localparam logic [31:0] CTRL_RW_MASK       = 32'h0000_003F;
 
     // STATUS fields
     localparam logic [31:0] STATUS_REF_GAP      = 32'h0000_0001;
