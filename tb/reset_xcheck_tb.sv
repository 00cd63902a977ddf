// Four-state check that no control output of fbrx_align, and no copy of the capture length, is unknown once
// both resets have acted

`timescale 1ns/1ps

module reset_xcheck_tb;

    localparam real PERIOD_NS = 8.695;

    // Core cycles after the start of reset from which the outputs are judged (two synchronizer stages
    // on each clock, then the registers behind them)
    localparam int JUDGE_FROM = 8;
    localparam int RESET_CYCLES = 16;
    localparam int RUN_CYCLES = 64;

    logic clk = 1'b0;
    logic s_axil_aclk = 1'b0;
    int   core_cycle = 0;

    initial begin : clock_generator
        forever begin
            #(PERIOD_NS / 2.0);
            clk = 1'b1;
            s_axil_aclk = !s_axil_aclk;
            core_cycle++;
            #(PERIOD_NS / 2.0);
            clk = 1'b0;
        end
    end

    logic        rst_n = 1'b0;
    logic        s_axil_aresetn = 1'b0;
    logic [63:0] m_axis_pair_tdata;
    logic        m_axis_pair_tvalid;
    logic        m_axis_pair_tlast;
    logic        s_axil_awready;
    logic        s_axil_wready;
    logic [1:0]  s_axil_bresp;
    logic        s_axil_bvalid;
    logic        s_axil_arready;
    logic [31:0] s_axil_rdata;
    logic [1:0]  s_axil_rresp;
    logic        s_axil_rvalid;
    logic [11:0] scan_out;

    fbrx_align dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .s_axis_ref_tdata   (32'h0),
        .s_axis_ref_tvalid  (1'b0),
        .s_axis_obs_tdata   (32'h0),
        .s_axis_obs_tvalid  (1'b0),
        .m_axis_pair_tdata  (m_axis_pair_tdata),
        .m_axis_pair_tvalid (m_axis_pair_tvalid),
        .m_axis_pair_tlast  (m_axis_pair_tlast),
        .s_axil_aclk        (s_axil_aclk),
        .s_axil_aresetn     (s_axil_aresetn),
        .s_axil_awaddr      (16'h0),
        .s_axil_awvalid     (1'b0),
        .s_axil_awready     (s_axil_awready),
        .s_axil_wdata       (32'h0),
        .s_axil_wstrb       (4'h0),
        .s_axil_wvalid      (1'b0),
        .s_axil_wready      (s_axil_wready),
        .s_axil_bresp       (s_axil_bresp),
        .s_axil_bvalid      (s_axil_bvalid),
        .s_axil_bready      (1'b0),
        .s_axil_araddr      (16'h0),
        .s_axil_arvalid     (1'b0),
        .s_axil_arready     (s_axil_arready),
        .s_axil_rdata       (s_axil_rdata),
        .s_axil_rresp       (s_axil_rresp),
        .s_axil_rvalid      (s_axil_rvalid),
        .s_axil_rready      (1'b0),
        .test_mode          (1'b0),
        .scan_en            (1'b0),
        .scan_in            (12'h0),
        .scan_out           (scan_out)
    );

    int failures = 0;

    always @(negedge clk) begin
        if (core_cycle >= JUDGE_FROM) begin
            if ($isunknown({m_axis_pair_tvalid, m_axis_pair_tlast, s_axil_awready, s_axil_wready, s_axil_bvalid,
                            s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rresp, scan_out})) begin
                failures++;
                if (failures <= 10)
                    $display("ERROR %0d ns cycle %0d (resets %b %b): tvalid %b tlast %b awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b scan_out %b",
                             $time, core_cycle, rst_n, s_axil_aresetn, m_axis_pair_tvalid, m_axis_pair_tlast,
                             s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready,
                             s_axil_rvalid, s_axil_rresp, scan_out);
            end
        end
    end

    // BANKS in the register file and its copy in the capture controller reach no output until a capture
    // ends, so they are looked at inside
    always @(negedge clk) begin
        if (core_cycle >= JUDGE_FROM && $isunknown({dut.u_lite.capture_length, dut.u_capture.length_copy})) begin
            failures++;
            if (failures <= 10)
                $display("ERROR %0d ns cycle %0d (resets %b %b): BANKS %b, capture length copy %b", $time, core_cycle,
                         rst_n, s_axil_aresetn, dut.u_lite.capture_length, dut.u_capture.length_copy);
        end
    end

    initial begin
        wait (core_cycle == RESET_CYCLES);
        @(negedge clk);
        rst_n = 1'b1;
        s_axil_aresetn = 1'b1;
        wait (core_cycle == RESET_CYCLES + RUN_CYCLES);
        @(negedge clk);
        if (failures == 0) begin
            $display("XCHECK PASS");
        end else begin
            $error("%0d cycles with an unknown control output or capture length", failures);
            $display("XCHECK FAIL");
        end
        $finish;
    end

endmodule
