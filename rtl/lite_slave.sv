// AXI4-Lite slave and register file. The bus side accepts one transfer at a
// time on the bus clock and passes it to the core side over a four-phase
// req/ack handshake. The core side holds the control registers, forwards
// writes of the loop registers to their units and waits on the capture
// controller for reads of the capture memory. Either reset alone clears both
// ends of the handshake, so no request replays after release. The core reset
// takes effect only after the bus side has seen its request, which closes the
// channels first and ends every transfer held at that moment with SLVERR.

module lite_slave #(
    parameter int TAPS = 3
) (
    input  logic                 lite_clk,
    input  logic                 bus_rst_n,
    input  logic [15:0]          s_axil_awaddr,
    input  logic                 s_axil_awvalid,
    output logic                 s_axil_awready,
    input  logic [31:0]          s_axil_wdata,
    input  logic [3:0]           s_axil_wstrb,
    input  logic                 s_axil_wvalid,
    output logic                 s_axil_wready,
    output logic [1:0]           s_axil_bresp,
    output logic                 s_axil_bvalid,
    input  logic                 s_axil_bready,
    input  logic [15:0]          s_axil_araddr,
    input  logic                 s_axil_arvalid,
    output logic                 s_axil_arready,
    output logic [31:0]          s_axil_rdata,
    output logic [1:0]           s_axil_rresp,
    output logic                 s_axil_rvalid,
    input  logic                 s_axil_rready,

    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 core_rst_request,
    output logic                 core_rst_seen,
    input  logic                 scan_en,
    output logic                 run,
    output logic                 delay_adapt,
    output logic                 gain_adapt,
    output logic                 eq_adapt,
    output logic                 continuous,
    output logic                 capture_start,
    output logic [2:0]           capture_length,
    output logic [3:0]           kp,
    output logic [3:0]           ki,
    output logic [3:0]           gain_step,
    output logic [3:0]           eq_step,
    output logic                 delay_wr,
    output logic [23:0]          delay_wr_data,
    output logic [TAPS:0]        coef_wr,
    output logic [31:0]          coef_wr_data,
    output logic                 bus_rst_active,
    output logic                 cap_rd_req,
    output logic [11:0]          cap_rd_pair,
    output logic                 cap_rd_half,
    input  logic                 ref_gap,
    input  logic                 obs_gap,
    input  logic                 range_flag,
    input  logic                 capture_done,
    input  logic                 holdoff_active,
    input  logic                 armed,
    input  logic                 capture_in_progress,
    input  logic [10:0]          holdoff,
    input  logic [23:0]          delay_word,
    input  logic [9:0]           d_apply,
    input  logic [1:0]           s_now,
    input  logic [9:0]           mu_now,
    input  logic [19:0]          ted,
    input  logic [31:0]          gain,
    input  logic [TAPS*32-1:0]   coef,
    input  logic [12:0]          capture_count,
    input  logic [15:0]          captures_done,
    input  logic                 cap_rd_ack,
    input  logic [31:0]          cap_rd_data
);

    localparam logic [1:0] RESP_OKAY = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;
    localparam logic [31:0] ID_VALUE = 32'h4642_5831;

    // Handshake signals between the two sides
    logic        req;
    logic        req_write;
    logic [15:0] req_addr;
    logic        ack;
    logic [1:0]  core_resp;
    logic [31:0] core_rdata;
    logic        core_rst_active;

    // Bus side, on the bus clock

    typedef enum logic [1:0] {
        BUS_IDLE,
        BUS_REQUEST,
        BUS_RESPOND
    } bus_phase_t;

    bus_phase_t  phase;
    bus_phase_t  phase_next;
    logic        aw_held;
    logic        w_held;
    logic        ar_held;
    logic [15:0] aw_addr;
    logic [15:0] ar_addr;
    logic [31:0] w_data;
    logic [3:0]  w_strb;
    logic        aw_take;
    logic        w_take;
    logic        ar_take;
    logic        aw_ready;
    logic        w_ready;
    logic        ar_ready;
    logic        write_cancel;
    logic        read_cancel;
    logic        write_whole;
    logic        core_resetting;

    // Core reset request at a bus edge. It has no reset, because a bus reset must never hold the core reset back.
    always_ff @(posedge lite_clk)
        core_rst_seen <= core_rst_request;

    // The readies close right after the bus edge that sees the request. The core reset follows one core cycle
    // later, so no channel is taken at or after the edge on which it takes effect.
    assign core_resetting = core_rst_seen | core_rst_active;
    assign s_axil_awready = aw_ready & ~core_rst_seen;
    assign s_axil_wready = w_ready & ~core_rst_seen;
    assign s_axil_arready = ar_ready & ~core_rst_seen;

    assign write_whole = aw_held & w_held;
    assign aw_take = s_axil_awvalid & s_axil_awready;
    assign w_take = s_axil_wvalid & s_axil_wready;
    assign ar_take = s_axil_arvalid & s_axil_arready;
    assign req_addr = req_write ? aw_addr : ar_addr;

    // Channel holding registers
    logic aw_clk;
    logic w_clk;
    logic ar_clk;

    clock_gate u_aw_gate (
        .clk         (lite_clk),
        .enable      (aw_take),
        .test_enable (scan_en),
        .gclk        (aw_clk)
    );

    clock_gate u_w_gate (
        .clk         (lite_clk),
        .enable      (w_take),
        .test_enable (scan_en),
        .gclk        (w_clk)
    );

    clock_gate u_ar_gate (
        .clk         (lite_clk),
        .enable      (ar_take),
        .test_enable (scan_en),
        .gclk        (ar_clk)
    );

    always_ff @(posedge aw_clk or negedge bus_rst_n) begin
        if (!bus_rst_n)
            aw_addr <= '0;
        else
            aw_addr <= s_axil_awaddr;
    end

    always_ff @(posedge w_clk or negedge bus_rst_n) begin
        if (!bus_rst_n) begin
            w_data <= '0;
            w_strb <= '0;
        end else begin
            w_data <= s_axil_wdata;
            w_strb <= s_axil_wstrb;
        end
    end

    always_ff @(posedge ar_clk or negedge bus_rst_n) begin
        if (!bus_rst_n)
            ar_addr <= '0;
        else
            ar_addr <= s_axil_araddr;
    end

    // Transfer sequencing
    logic aw_held_next;
    logic w_held_next;
    logic ar_held_next;
    logic req_next;
    logic req_write_next;
    logic bvalid_next;
    logic rvalid_next;
    logic write_cancel_next;
    logic read_cancel_next;
    logic load_response;
    logic response_error;

    // A write with both address and data held goes ahead of a held read. Every whole transfer held while the
    // core reset is coming or in effect is cancelled, and a cancelled one is answered SLVERR without reaching
    // the core, also after the reset has ended.
    always_comb begin
        phase_next = phase;
        aw_held_next = aw_held | aw_take;
        w_held_next = w_held | w_take;
        ar_held_next = ar_held | ar_take;
        req_next = req;
        req_write_next = req_write;
        bvalid_next = s_axil_bvalid;
        rvalid_next = s_axil_rvalid;
        load_response = 1'b0;
        response_error = 1'b0;

        case (phase)
            BUS_IDLE: begin
                if (!ack && (write_whole || ar_held)) begin
                    req_write_next = write_whole;
                    if (core_resetting || (write_whole ? write_cancel : read_cancel)) begin
                        load_response = 1'b1;
                        response_error = 1'b1;
                        bvalid_next = write_whole;
                        rvalid_next = ~write_whole;
                        phase_next = BUS_RESPOND;
                    end else begin
                        req_next = 1'b1;
                        phase_next = BUS_REQUEST;
                    end
                end
            end
            BUS_REQUEST: begin
                if (core_resetting || ack) begin
                    req_next = 1'b0;
                    load_response = 1'b1;
                    response_error = core_resetting;
                    bvalid_next = req_write;
                    rvalid_next = ~req_write;
                    phase_next = BUS_RESPOND;
                end
            end
            default: begin
                if (s_axil_bvalid && s_axil_bready) begin
                    bvalid_next = 1'b0;
                    aw_held_next = 1'b0;
                    w_held_next = 1'b0;
                    phase_next = BUS_IDLE;
                end
                if (s_axil_rvalid && s_axil_rready) begin
                    rvalid_next = 1'b0;
                    ar_held_next = 1'b0;
                    phase_next = BUS_IDLE;
                end
            end
        endcase

        write_cancel_next = (write_cancel | core_resetting) & aw_held_next & w_held_next;
        read_cancel_next = (read_cancel | core_resetting) & ar_held_next;
    end

    // Ready flags are registered, so they fall in the cycle after a handshake
    logic [14:0] bus_control;
    logic [14:0] bus_control_next;
    logic        bus_control_clk;

    assign bus_control = {
        bus_rst_active,
        phase,
        aw_held,
        w_held,
        ar_held,
        write_cancel,
        read_cancel,
        req,
        req_write,
        s_axil_bvalid,
        s_axil_rvalid,
        aw_ready,
        w_ready,
        ar_ready
    };

    assign bus_control_next = {
        1'b0,
        phase_next,
        aw_held_next,
        w_held_next,
        ar_held_next,
        write_cancel_next,
        read_cancel_next,
        req_next,
        req_write_next,
        bvalid_next,
        rvalid_next,
        ~aw_held_next & ~core_resetting,
        ~w_held_next & ~core_resetting,
        ~ar_held_next & ~core_resetting
    };

    clock_gate u_bus_control_gate (
        .clk         (lite_clk),
        .enable      (bus_control_next != bus_control),
        .test_enable (scan_en),
        .gclk        (bus_control_clk)
    );

    // Reset values hold every ready low and mark the bus side as in reset
    always_ff @(posedge bus_control_clk or negedge bus_rst_n) begin
        if (!bus_rst_n) begin
            bus_rst_active <= 1'b1;
            phase <= BUS_IDLE;
            aw_held <= 1'b0;
            w_held <= 1'b0;
            ar_held <= 1'b0;
            write_cancel <= 1'b0;
            read_cancel <= 1'b0;
            req <= 1'b0;
            req_write <= 1'b0;
            s_axil_bvalid <= 1'b0;
            s_axil_rvalid <= 1'b0;
            aw_ready <= 1'b0;
            w_ready <= 1'b0;
            ar_ready <= 1'b0;
        end else begin
            bus_rst_active <= 1'b0;
            phase <= phase_next;
            aw_held <= aw_held_next;
            w_held <= w_held_next;
            ar_held <= ar_held_next;
            write_cancel <= write_cancel_next;
            read_cancel <= read_cancel_next;
            req <= req_next;
            req_write <= req_write_next;
            s_axil_bvalid <= bvalid_next;
            s_axil_rvalid <= rvalid_next;
            aw_ready <= ~aw_held_next & ~core_resetting;
            w_ready <= ~w_held_next & ~core_resetting;
            ar_ready <= ~ar_held_next & ~core_resetting;
        end
    end

    // Response registers, a transfer cut short by a core reset ends with SLVERR and read data 0
    logic response_clk;

    clock_gate u_response_gate (
        .clk         (lite_clk),
        .enable      (load_response),
        .test_enable (scan_en),
        .gclk        (response_clk)
    );

    always_ff @(posedge response_clk or negedge bus_rst_n) begin
        if (!bus_rst_n) begin
            s_axil_bresp <= RESP_OKAY;
            s_axil_rresp <= RESP_OKAY;
            s_axil_rdata <= '0;
        end else begin
            s_axil_bresp <= response_error ? RESP_SLVERR : core_resp;
            s_axil_rresp <= response_error ? RESP_SLVERR : core_resp;
            s_axil_rdata <= response_error ? 32'd0 : core_rdata;
        end
    end

    // Core side, on the core clock

    logic        accept;
    logic        cmd_valid;
    logic        cmd_write;
    logic [15:0] cmd_addr;
    logic [31:0] cmd_wdata;
    logic [3:0]  cmd_wstrb;
    logic        handshake_armed;
    logic        cap_wait;
    logic        done;

    assign accept = req & handshake_armed & ~ack & ~cmd_valid & ~cap_wait & ~bus_rst_active;

    // Command registers
    logic command_clk;

    clock_gate u_command_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gclk        (command_clk)
    );

    always_ff @(posedge command_clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_write <= 1'b0;
            cmd_addr <= '0;
            cmd_wdata <= '0;
            cmd_wstrb <= '0;
        end else begin
            cmd_write <= req_write;
            cmd_addr <= req_addr;
            cmd_wdata <= w_data;
            cmd_wstrb <= w_strb;
        end
    end

    // Address decode, addr[1:0] is ignored
    logic       register_space;
    logic       memory_space;
    logic [5:0] word;
    logic       memory_read;
    logic       register_write;
    logic       slave_error;

    assign register_space = cmd_addr[15:8] == 8'd0;
    assign memory_space = cmd_addr[15];
    assign word = cmd_addr[7:2];
    assign memory_read = cmd_valid & memory_space & ~cmd_write;
    assign register_write = cmd_valid & register_space & cmd_write;
    assign slave_error = ~register_space & ~(memory_space & ~cmd_write);
    assign done = (cmd_valid & ~memory_read) | (cap_wait & cap_rd_ack);

    assign cap_rd_req = cap_wait;
    assign cap_rd_pair = cmd_addr[14:3];
    assign cap_rd_half = cmd_addr[2];

    // Handshake state, a bus reset clears ack, the armed flag and a waiting capture read
    logic [4:0] core_control;
    logic [4:0] core_control_next;
    logic       core_control_clk;
    logic       ack_next;
    logic       armed_next;
    logic       cap_wait_next;

    always_comb begin
        if (bus_rst_active) begin
            ack_next = 1'b0;
            armed_next = 1'b0;
            cap_wait_next = 1'b0;
        end else begin
            ack_next = done | (ack & req);
            armed_next = handshake_armed | ~req;
            cap_wait_next = memory_read | (cap_wait & ~cap_rd_ack);
        end
    end

    assign core_control = {core_rst_active, ack, handshake_armed, cmd_valid, cap_wait};
    assign core_control_next = {1'b0, ack_next, armed_next, accept, cap_wait_next};

    clock_gate u_core_control_gate (
        .clk         (clk),
        .enable      (core_control_next != core_control),
        .test_enable (scan_en),
        .gclk        (core_control_clk)
    );

    always_ff @(posedge core_control_clk or negedge rst_n) begin
        if (!rst_n) begin
            core_rst_active <= 1'b1;
            ack <= 1'b0;
            handshake_armed <= 1'b0;
            cmd_valid <= 1'b0;
            cap_wait <= 1'b0;
        end else begin
            core_rst_active <= 1'b0;
            ack <= ack_next;
            handshake_armed <= armed_next;
            cmd_valid <= accept;
            cap_wait <= cap_wait_next;
        end
    end

    // Control register
    logic       ctrl_write;
    logic [4:0] ctrl;
    logic       ctrl_clk;

    assign ctrl_write = register_write & (word == 6'd1);
    assign capture_start = ctrl_write & cmd_wstrb[1] & cmd_wdata[8];

    clock_gate u_ctrl_gate (
        .clk         (clk),
        .enable      (ctrl_write & cmd_wstrb[0]),
        .test_enable (scan_en),
        .gclk        (ctrl_clk)
    );

    always_ff @(posedge ctrl_clk or negedge rst_n) begin
        if (!rst_n)
            ctrl <= '0;
        else
            ctrl <= cmd_wdata[4:0];
    end

    assign run = ctrl[0];
    assign delay_adapt = ctrl[1];
    assign gain_adapt = ctrl[2];
    assign eq_adapt = ctrl[3];
    assign continuous = ctrl[4];

    // Sticky status flags, write 1 clears and a set in the same cycle wins
    logic       status_write;
    logic [3:0] status_set;
    logic [3:0] status_clear;
    logic [3:0] sticky;
    logic       status_clk;

    assign status_write = register_write & (word == 6'd2) & cmd_wstrb[0];
    assign status_set = {capture_done, range_flag, obs_gap, ref_gap};
    assign status_clear = status_write ? cmd_wdata[3:0] : 4'd0;

    clock_gate u_status_gate (
        .clk         (clk),
        .enable      ((|status_set) | status_write),
        .test_enable (scan_en),
        .gclk        (status_clk)
    );

    always_ff @(posedge status_clk or negedge rst_n) begin
        if (!rst_n)
            sticky <= '0;
        else
            sticky <= (sticky & ~status_clear) | status_set;
    end

    // Loop gains, one gate per byte
    logic gains_write;
    logic gains_low_clk;
    logic gains_high_clk;

    assign gains_write = register_write & (word == 6'd5);

    clock_gate u_gains_low_gate (
        .clk         (clk),
        .enable      (gains_write & cmd_wstrb[0]),
        .test_enable (scan_en),
        .gclk        (gains_low_clk)
    );

    clock_gate u_gains_high_gate (
        .clk         (clk),
        .enable      (gains_write & cmd_wstrb[1]),
        .test_enable (scan_en),
        .gclk        (gains_high_clk)
    );

    always_ff @(posedge gains_low_clk or negedge rst_n) begin
        if (!rst_n) begin
            kp <= 4'd8;
            ki <= 4'd12;
        end else begin
            kp <= cmd_wdata[3:0];
            ki <= cmd_wdata[7:4];
        end
    end

    always_ff @(posedge gains_high_clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_step <= 4'd10;
            eq_step <= 4'd12;
        end else begin
            gain_step <= cmd_wdata[11:8];
            eq_step <= cmd_wdata[15:12];
        end
    end

    // Writes to registers held in the loop units, unwritten bytes keep the current value
    logic [31:0] coef_current;

    assign delay_wr = register_write & (word == 6'd3);
    assign coef_wr[0] = register_write & (word == 6'd6);

    for (genvar tap = 0; tap < TAPS; tap++) begin : g_coef_write
        assign coef_wr[tap + 1] = register_write & (word == 6'(8 + tap));
    end

    always_comb begin
        coef_current = gain;
        for (int tap = 0; tap < TAPS; tap++) begin
            if (word == 6'(8 + tap))
                coef_current = coef[32 * tap +: 32];
        end
    end

    for (genvar lane = 0; lane < 4; lane++) begin : g_merge
        assign coef_wr_data[8 * lane +: 8] = cmd_wstrb[lane] ? cmd_wdata[8 * lane +: 8] : coef_current[8 * lane +: 8];
        if (lane < 3) begin : g_delay
            assign delay_wr_data[8 * lane +: 8] = cmd_wstrb[lane] ? cmd_wdata[8 * lane +: 8] : delay_word[8 * lane +: 8];
        end
    end

    // Register read
    logic [31:0] register_value;

    always_comb begin
        register_value = 32'd0;
        case (word)
            6'd0: register_value = ID_VALUE;
            6'd1: register_value = {27'd0, ctrl};
            6'd2: register_value = {21'd0, capture_in_progress, armed, holdoff_active, 4'd0, sticky};
            6'd3: register_value = {8'd0, delay_word};
            6'd4: register_value = {2'd0, mu_now, 2'd0, s_now, 6'd0, d_apply};
            6'd5: register_value = {16'd0, eq_step, gain_step, ki, kp};
            6'd6: register_value = gain;
            6'd7: register_value = {{12{ted[19]}}, ted};
            6'd12: register_value = {captures_done, 3'd0, capture_count};
            6'd13: register_value = {21'd0, holdoff};
            6'd14: register_value = {29'd0, capture_length};
            default: begin
                for (int tap = 0; tap < TAPS; tap++) begin
                    if (word == 6'(8 + tap))
                        register_value = coef[32 * tap +: 32];
                end
            end
        endcase
    end

    // Core response
    logic response_core_clk;

    clock_gate u_core_response_gate (
        .clk         (clk),
        .enable      (done),
        .test_enable (scan_en),
        .gclk        (response_core_clk)
    );

    always_ff @(posedge response_core_clk or negedge rst_n) begin
        if (!rst_n) begin
            core_resp <= RESP_OKAY;
            core_rdata <= '0;
        end else if (cap_wait) begin
            core_resp <= RESP_OKAY;
            core_rdata <= cap_rd_data;
        end else begin
            core_resp <= slave_error ? RESP_SLVERR : RESP_OKAY;
            core_rdata <= (cmd_write | slave_error) ? 32'd0 : register_value;
        end
    end

    // Capture length in banks, on the response clock, which runs in every cycle that performs a write
    logic length_write;

    assign length_write = register_write & (word == 6'd14) & cmd_wstrb[0];

    always_ff @(posedge response_core_clk or negedge rst_n) begin
        if (!rst_n)
            capture_length <= 3'd7;
        else if (length_write)
            capture_length <= cmd_wdata[2:0];
    end

endmodule
