// Top level of the feedback-receiver alignment engine: clocks, resets, memories and units

module fbrx_align #(
    parameter int TAPS = 2
) (
    input  logic        s_axil_aclk,
    input  logic        s_axil_aresetn,
    input  logic [15:0] s_axil_awaddr,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [15:0] s_axil_araddr,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,

    input  logic        clk,
    input  logic        rst_n,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [11:0] scan_in,
    output logic [11:0] scan_out,

    input  logic [31:0] s_axis_ref_tdata,
    input  logic        s_axis_ref_tvalid,
    input  logic [31:0] s_axis_obs_tdata,
    input  logic        s_axis_obs_tvalid,
    output logic [63:0] m_axis_pair_tdata,
    output logic        m_axis_pair_tvalid,
    output logic        m_axis_pair_tlast
);

    // Shift group of each unit
    localparam int GROUP_LITE = 2;
    localparam int GROUP_CAPTURE = 0;
    localparam int GROUP_STREAM = 1;
    localparam int GROUP_REF_DELAY_LINE = 1;
    localparam int GROUP_FARROW = 1;
    localparam int GROUP_GAIN = 1;
    localparam int GROUP_TIMING_DETECTOR = 1;
    localparam int GROUP_DELAY_LOOP = 2;
    localparam int GROUP_EQUALIZER = 2;
    localparam int GROUP_LMS = 2;

    // Stagger steps of four delay cells, about 1.0 ns at the fast corner
    localparam int STAGGER_STAGES = 4;

    // Group clocks, staggered only while scan_en is high
    logic       clk_delay_1;
    logic       clk_delay_2;
    logic [2:0] group_clk;
    logic       lite_clk;

    clock_delay #(
        .STAGES (STAGGER_STAGES)
    ) u_clk_delay_g1 (
        .clk_in  (clk),
        .clk_out (clk_delay_1)
    );

    clock_delay #(
        .STAGES (STAGGER_STAGES)
    ) u_clk_delay_g2 (
        .clk_in  (clk_delay_1),
        .clk_out (clk_delay_2)
    );

    clock_mux u_clk_mux_g0 (
        .clk0    (clk),
        .clk1    (clk),
        .select  (scan_en),
        .clk_out (group_clk[0])
    );

    clock_mux u_clk_mux_g1 (
        .clk0    (clk),
        .clk1    (clk_delay_1),
        .select  (scan_en),
        .clk_out (group_clk[1])
    );

    clock_mux u_clk_mux_g2 (
        .clk0    (clk),
        .clk1    (clk_delay_2),
        .select  (scan_en),
        .clk_out (group_clk[2])
    );

    // The bus clock tree is fed from the core clock in test mode
    clock_mux u_clk_mux_lite (
        .clk0    (s_axil_aclk),
        .clk1    (group_clk[0]),
        .select  (test_mode),
        .clk_out (lite_clk)
    );

    // Resets
    logic core_rst_n;
    logic core_rst_request;
    logic core_rst_seen;
    logic bus_rst_n;

    // The core reset waits for the bus side to see its request, which closes the AXI channels before the core
    // goes into reset
    reset_sync #(
        .HANDSHAKE (1'b1)
    ) u_core_rst_sync (
        .clk       (group_clk[0]),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .seen      (core_rst_seen),
        .request   (core_rst_request),
        .rst_out_n (core_rst_n)
    );

    reset_sync u_bus_rst_sync (
        .clk       (lite_clk),
        .rst_in_n  (s_axil_aresetn),
        .test_mode (test_mode),
        .seen      (1'b1),
        .request   (),
        .rst_out_n (bus_rst_n)
    );

    // Scan chains are stitched after synthesis
    assign scan_out = 12'd0;

    // Control and status
    logic                   run;
    logic                   delay_adapt;
    logic                   gain_adapt;
    logic                   eq_adapt;
    logic                   continuous;
    logic                   capture_start;
    logic [3:0]             kp;
    logic [3:0]             ki;
    logic [3:0]             gain_step;
    logic [3:0]             eq_step;
    logic                   delay_wr;
    logic [23:0]            delay_wr_data;
    logic [TAPS:0]          coef_wr;
    logic [31:0]            coef_wr_data;
    logic                   bus_rst_active;
    logic                   cap_rd_req;
    logic [11:0]            cap_rd_pair;
    logic                   cap_rd_half;
    logic                   cap_rd_ack;
    logic [31:0]            cap_rd_data;

    // Datapath
    logic                   ref_gap;
    logic                   obs_gap;
    logic [31:0]            d_ted;
    logic [31:0]            d_err;
    logic [31:0]            xf;
    logic [31:0]            xg;
    logic [31:0]            y;
    logic [(TAPS+4)*32-1:0] xg_hist;
    logic [19:0]            ted;
    logic [31:0]            gain;
    logic [TAPS*32-1:0]     coef;

    // Delay loop outputs
    logic [9:0]             d_apply;
    logic [1:0]             s_apply;
    logic [9:0]             mu_apply;
    logic [1:0]             s_now;
    logic [9:0]             mu_now;
    logic [23:0]            delay_word;
    logic                   range_flag;
    logic [10:0]            holdoff;
    logic                   holdoff_active;
    logic                   pair_valid;

    // Capture
    logic                   capture_in_progress;
    logic                   step_request;
    logic                   armed;
    logic                   capture_done;
    logic [12:0]            capture_count;
    logic [15:0]            captures_done;
    logic [2:0]             capture_length;

    // Memory buses
    logic [1:0]             ring_wr_en;
    logic [8:0]             ring_wr_addr;
    logic [31:0]            ring_wr_data;
    logic [1:0]             ring_rd_en;
    logic [8:0]             ring_rd_addr;
    logic [31:0]            ring_rd_data_lo;
    logic [31:0]            ring_rd_data_hi;
    logic [7:0]             bank_en;
    logic [7:0]             bank_we;
    logic [71:0]            bank_addr;
    logic [511:0]           bank_wdata;
    logic [511:0]           bank_rdata;

    // Reference ring
    sram_2p_512x32 u_ref_ring_lo (
        .clk       (group_clk[GROUP_REF_DELAY_LINE]),
        .test_mode (test_mode),
        .wr_en     (ring_wr_en[0]),
        .wr_addr   (ring_wr_addr),
        .wr_data   (ring_wr_data),
        .rd_en     (ring_rd_en[0]),
        .rd_addr   (ring_rd_addr),
        .rd_data   (ring_rd_data_lo)
    );

    sram_2p_512x32 u_ref_ring_hi (
        .clk       (group_clk[GROUP_REF_DELAY_LINE]),
        .test_mode (test_mode),
        .wr_en     (ring_wr_en[1]),
        .wr_addr   (ring_wr_addr),
        .wr_data   (ring_wr_data),
        .rd_en     (ring_rd_en[1]),
        .rd_addr   (ring_rd_addr),
        .rd_data   (ring_rd_data_hi)
    );

    // Capture banks
    sram_sp_512x64 u_cap_bank0 (
        .clk       (group_clk[GROUP_CAPTURE]),
        .test_mode (test_mode),
        .en        (bank_en[0]),
        .we        (bank_we[0]),
        .addr      (bank_addr[8:0]),
        .wr_data   (bank_wdata[63:0]),
        .rd_data   (bank_rdata[63:0])
    );

    sram_sp_512x64 u_cap_bank1 (
        .clk       (group_clk[GROUP_CAPTURE]),
        .test_mode (test_mode),
        .en        (bank_en[1]),
        .we        (bank_we[1]),
        .addr      (bank_addr[17:9]),
        .wr_data   (bank_wdata[127:64]),
        .rd_data   (bank_rdata[127:64])
    );

    sram_sp_512x64 u_cap_bank2 (
        .clk       (group_clk[GROUP_CAPTURE]),
        .test_mode (test_mode),
        .en        (bank_en[2]),
        .we        (bank_we[2]),
        .addr      (bank_addr[26:18]),
        .wr_data   (bank_wdata[191:128]),
        .rd_data   (bank_rdata[191:128])
    );

    sram_sp_512x64 u_cap_bank3 (
        .clk       (group_clk[GROUP_CAPTURE]),
        .test_mode (test_mode),
        .en        (bank_en[3]),
        .we        (bank_we[3]),
        .addr      (bank_addr[35:27]),
        .wr_data   (bank_wdata[255:192]),
        .rd_data   (bank_rdata[255:192])
    );

    sram_sp_512x64 u_cap_bank4 (
        .clk       (group_clk[GROUP_CAPTURE]),
        .test_mode (test_mode),
        .en        (bank_en[4]),
        .we        (bank_we[4]),
        .addr      (bank_addr[44:36]),
        .wr_data   (bank_wdata[319:256]),
        .rd_data   (bank_rdata[319:256])
    );

    sram_sp_512x64 u_cap_bank5 (
        .clk       (group_clk[GROUP_CAPTURE]),
        .test_mode (test_mode),
        .en        (bank_en[5]),
        .we        (bank_we[5]),
        .addr      (bank_addr[53:45]),
        .wr_data   (bank_wdata[383:320]),
        .rd_data   (bank_rdata[383:320])
    );

    sram_sp_512x64 u_cap_bank6 (
        .clk       (group_clk[GROUP_CAPTURE]),
        .test_mode (test_mode),
        .en        (bank_en[6]),
        .we        (bank_we[6]),
        .addr      (bank_addr[62:54]),
        .wr_data   (bank_wdata[447:384]),
        .rd_data   (bank_rdata[447:384])
    );

    sram_sp_512x64 u_cap_bank7 (
        .clk       (group_clk[GROUP_CAPTURE]),
        .test_mode (test_mode),
        .en        (bank_en[7]),
        .we        (bank_we[7]),
        .addr      (bank_addr[71:63]),
        .wr_data   (bank_wdata[511:448]),
        .rd_data   (bank_rdata[511:448])
    );

    // Units
    lite_slave #(
        .TAPS (TAPS)
    ) u_lite (
        .lite_clk            (lite_clk),
        .bus_rst_n           (bus_rst_n),
        .s_axil_awaddr       (s_axil_awaddr),
        .s_axil_awvalid      (s_axil_awvalid),
        .s_axil_awready      (s_axil_awready),
        .s_axil_wdata        (s_axil_wdata),
        .s_axil_wstrb        (s_axil_wstrb),
        .s_axil_wvalid       (s_axil_wvalid),
        .s_axil_wready       (s_axil_wready),
        .s_axil_bresp        (s_axil_bresp),
        .s_axil_bvalid       (s_axil_bvalid),
        .s_axil_bready       (s_axil_bready),
        .s_axil_araddr       (s_axil_araddr),
        .s_axil_arvalid      (s_axil_arvalid),
        .s_axil_arready      (s_axil_arready),
        .s_axil_rdata        (s_axil_rdata),
        .s_axil_rresp        (s_axil_rresp),
        .s_axil_rvalid       (s_axil_rvalid),
        .s_axil_rready       (s_axil_rready),
        .clk                 (group_clk[GROUP_LITE]),
        .rst_n               (core_rst_n),
        .core_rst_request    (core_rst_request),
        .core_rst_seen       (core_rst_seen),
        .scan_en             (scan_en),
        .run                 (run),
        .delay_adapt         (delay_adapt),
        .gain_adapt          (gain_adapt),
        .eq_adapt            (eq_adapt),
        .continuous          (continuous),
        .capture_start       (capture_start),
        .capture_length      (capture_length),
        .kp                  (kp),
        .ki                  (ki),
        .gain_step           (gain_step),
        .eq_step             (eq_step),
        .delay_wr            (delay_wr),
        .delay_wr_data       (delay_wr_data),
        .coef_wr             (coef_wr),
        .coef_wr_data        (coef_wr_data),
        .bus_rst_active      (bus_rst_active),
        .cap_rd_req          (cap_rd_req),
        .cap_rd_pair         (cap_rd_pair),
        .cap_rd_half         (cap_rd_half),
        .ref_gap             (ref_gap),
        .obs_gap             (obs_gap),
        .range_flag          (range_flag),
        .capture_done        (capture_done),
        .holdoff_active      (holdoff_active),
        .armed               (armed),
        .capture_in_progress (capture_in_progress),
        .holdoff             (holdoff),
        .delay_word          (delay_word),
        .d_apply             (d_apply),
        .s_now               (s_now),
        .mu_now              (mu_now),
        .ted                 (ted),
        .gain                (gain),
        .coef                (coef),
        .capture_count       (capture_count),
        .captures_done       (captures_done),
        .cap_rd_ack          (cap_rd_ack),
        .cap_rd_data         (cap_rd_data)
    );

    ref_delay_line #(
        .TAPS (TAPS)
    ) u_ref_delay_line (
        .clk               (group_clk[GROUP_REF_DELAY_LINE]),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .run               (run),
        .s_axis_ref_tdata  (s_axis_ref_tdata),
        .s_axis_ref_tvalid (s_axis_ref_tvalid),
        .d_apply           (d_apply),
        .ref_gap           (ref_gap),
        .d_ted             (d_ted),
        .d_err             (d_err),
        .ring_wr_en        (ring_wr_en),
        .ring_wr_addr      (ring_wr_addr),
        .ring_wr_data      (ring_wr_data),
        .ring_rd_en        (ring_rd_en),
        .ring_rd_addr      (ring_rd_addr),
        .ring_rd_data_lo   (ring_rd_data_lo),
        .ring_rd_data_hi   (ring_rd_data_hi)
    );

    farrow_resampler u_farrow (
        .clk               (group_clk[GROUP_FARROW]),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .run               (run),
        .s_axis_obs_tdata  (s_axis_obs_tdata),
        .s_axis_obs_tvalid (s_axis_obs_tvalid),
        .s_apply           (s_apply),
        .mu_apply          (mu_apply),
        .obs_gap           (obs_gap),
        .xf                (xf)
    );

    gain_stage u_gain (
        .clk     (group_clk[GROUP_GAIN]),
        .rst_n   (core_rst_n),
        .scan_en (scan_en),
        .run     (run),
        .xf      (xf),
        .gain    (gain),
        .xg      (xg)
    );

    equalizer #(
        .TAPS (TAPS)
    ) u_equalizer (
        .clk     (group_clk[GROUP_EQUALIZER]),
        .rst_n   (core_rst_n),
        .scan_en (scan_en),
        .run     (run),
        .xg      (xg),
        .coef    (coef),
        .y       (y),
        .xg_hist (xg_hist)
    );

    timing_detector u_timing_detector (
        .clk     (group_clk[GROUP_TIMING_DETECTOR]),
        .rst_n   (core_rst_n),
        .scan_en (scan_en),
        .run     (run),
        .xg      (xg),
        .d_ted   (d_ted),
        .ted     (ted)
    );

    delay_loop #(
        .TAPS (TAPS)
    ) u_delay_loop (
        .clk                 (group_clk[GROUP_DELAY_LOOP]),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .run                 (run),
        .delay_adapt         (delay_adapt),
        .kp                  (kp),
        .ki                  (ki),
        .ted                 (ted),
        .ref_gap             (ref_gap),
        .obs_gap             (obs_gap),
        .capture_in_progress (capture_in_progress),
        .delay_wr            (delay_wr),
        .delay_wr_data       (delay_wr_data),
        .d_apply             (d_apply),
        .s_apply             (s_apply),
        .mu_apply            (mu_apply),
        .s_now               (s_now),
        .mu_now              (mu_now),
        .delay_word          (delay_word),
        .range_flag          (range_flag),
        .holdoff             (holdoff),
        .holdoff_active      (holdoff_active),
        .pair_valid          (pair_valid),
        .step_request        (step_request)
    );

    lms_engine #(
        .TAPS (TAPS)
    ) u_lms (
        .clk            (group_clk[GROUP_LMS]),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .run            (run),
        .gain_adapt     (gain_adapt),
        .eq_adapt       (eq_adapt),
        .gain_step      (gain_step),
        .eq_step        (eq_step),
        .pair_valid     (pair_valid),
        .holdoff_active (holdoff_active),
        .d_err          (d_err),
        .y              (y),
        .xg_hist        (xg_hist),
        .xf             (xf),
        .coef_wr        (coef_wr),
        .coef_wr_data   (coef_wr_data),
        .gain           (gain),
        .coef           (coef)
    );

    capture_ctrl u_capture (
        .clk                 (group_clk[GROUP_CAPTURE]),
        .stream_clk          (group_clk[GROUP_STREAM]),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .continuous          (continuous),
        .capture_start       (capture_start),
        .capture_length      (capture_length),
        .pair_valid          (pair_valid),
        .step_request        (step_request),
        .d_err               (d_err),
        .y                   (y),
        .bus_rst_active      (bus_rst_active),
        .rd_req              (cap_rd_req),
        .rd_pair             (cap_rd_pair),
        .rd_half             (cap_rd_half),
        .capture_in_progress (capture_in_progress),
        .armed               (armed),
        .capture_done        (capture_done),
        .capture_count       (capture_count),
        .captures_done       (captures_done),
        .rd_ack              (cap_rd_ack),
        .rd_data             (cap_rd_data),
        .m_axis_pair_tdata   (m_axis_pair_tdata),
        .m_axis_pair_tvalid  (m_axis_pair_tvalid),
        .m_axis_pair_tlast   (m_axis_pair_tlast),
        .bank_en             (bank_en),
        .bank_we             (bank_we),
        .bank_addr           (bank_addr),
        .bank_wdata          (bank_wdata),
        .bank_rdata          (bank_rdata)
    );

endmodule
