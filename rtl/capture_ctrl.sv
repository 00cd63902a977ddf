// Capture controller. Valid pairs are numbered from the first one after a
// capture is armed, written into the first 1 to 8 single-port banks (pair p in
// bank p[11:9]), as many as the capture length gives, and sent out on the pair
// stream in the same order. Bus reads of the capture memory use any cycle in
// which their bank is not written, and a reference-word read keeps the
// observation half of the same SRAM word for the read that normally follows it.
// Pair 0 waits while a read of bank 0 waits, which gives that read a free cycle
// between the captures of a one-bank continuous series.

module capture_ctrl (
    input  logic         clk,
    input  logic         stream_clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         continuous,
    input  logic         capture_start,
    input  logic [2:0]   capture_length,
    input  logic         pair_valid,
    input  logic         step_request,
    input  logic [31:0]  d_err,
    input  logic [31:0]  y,
    input  logic         bus_rst_active,
    input  logic         rd_req,
    input  logic [11:0]  rd_pair,
    input  logic         rd_half,
    output logic         capture_in_progress,
    output logic         armed,
    output logic         capture_done,
    output logic [12:0]  capture_count,
    output logic [15:0]  captures_done,
    output logic         rd_ack,
    output logic [31:0]  rd_data,
    output logic [63:0]  m_axis_pair_tdata,
    output logic         m_axis_pair_tvalid,
    output logic         m_axis_pair_tlast,
    output logic [7:0]   bank_en,
    output logic [7:0]   bank_we,
    output logic [71:0]  bank_addr,
    output logic [511:0] bank_wdata,
    input  logic [511:0] bank_rdata
);

    // Capture sequencing
    logic        capturing;
    logic [11:0] pair_index;
    logic [2:0]  length_copy;
    logic        take;
    logic        take_last;
    logic        start;
    logic        first_bank_read_waits;

    // A capture never starts in a cycle in which D steps, so its pairs stay consecutive
    assign take = pair_valid & (capturing | (armed & ~step_request & ~first_bank_read_waits));
    assign take_last = take & capturing & (pair_index == {length_copy, 9'd511});
    assign start = capture_start & ~armed & ~capturing;
    assign capture_in_progress = capturing;

    logic control_clk;

    clock_gate u_control_gate (
        .clk         (clk),
        .enable      (take | capture_start | capture_done),
        .test_enable (scan_en),
        .gclk        (control_clk)
    );

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
            capturing <= 1'b0;
            pair_index <= '0;
            length_copy <= 3'd7;
            capture_count <= '0;
            captures_done <= '0;
            capture_done <= 1'b0;
        end else begin
            if (start)
                armed <= 1'b1;
            else if (take & armed)
                armed <= 1'b0;
            else if (take_last)
                armed <= continuous;

            if (take & armed)
                capturing <= 1'b1;
            else if (take_last)
                capturing <= 1'b0;

            if (take_last)
                pair_index <= '0;
            else if (take)
                pair_index <= pair_index + 12'd1;

            // The length is sampled with pair 0 and holds for the whole capture
            if (take & armed)
                length_copy <= capture_length;

            if (take & armed)
                capture_count <= 13'd1;
            else if (take)
                capture_count <= capture_count + 13'd1;

            if (take_last)
                captures_done <= captures_done + 16'd1;

            capture_done <= take_last;
        end
    end

    // Capture register
    logic        capture_data_clk;
    logic        capture_flag_clk;
    logic        cap_valid;
    logic        cap_last;
    logic [11:0] cap_index;
    logic [63:0] cap_data;

    clock_gate u_capture_data_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gclk        (capture_data_clk)
    );

    clock_gate u_capture_flag_gate (
        .clk         (clk),
        .enable      (take | cap_valid),
        .test_enable (scan_en),
        .gclk        (capture_flag_clk)
    );

    always_ff @(posedge capture_data_clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_index <= '0;
            cap_data <= '0;
        end else begin
            cap_index <= pair_index;
            cap_data <= {y, d_err};
        end
    end

    always_ff @(posedge capture_flag_clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_valid <= 1'b0;
            cap_last <= 1'b0;
        end else begin
            cap_valid <= take;
            cap_last <= take_last;
        end
    end

    // Pair stream. Its registers take a clock of their own, so that the top level can put them into another
    // shift group than the rest of the unit.
    logic stream_data_clk;
    logic stream_flag_clk;

    clock_gate u_stream_data_gate (
        .clk         (stream_clk),
        .enable      (cap_valid),
        .test_enable (scan_en),
        .gclk        (stream_data_clk)
    );

    clock_gate u_stream_flag_gate (
        .clk         (stream_clk),
        .enable      (cap_valid | m_axis_pair_tvalid),
        .test_enable (scan_en),
        .gclk        (stream_flag_clk)
    );

    always_ff @(posedge stream_data_clk or negedge rst_n) begin
        if (!rst_n)
            m_axis_pair_tdata <= '0;
        else
            m_axis_pair_tdata <= cap_data;
    end

    always_ff @(posedge stream_flag_clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_pair_tvalid <= 1'b0;
            m_axis_pair_tlast <= 1'b0;
        end else begin
            m_axis_pair_tvalid <= cap_valid;
            m_axis_pair_tlast <= cap_last;
        end
    end

    // Read request register
    logic        request_valid;
    logic [11:0] request_pair;
    logic        request_half;
    logic        read_stage_1;
    logic        read_stage_2;
    logic        read_stage_3;
    logic        keep_valid;
    logic [11:0] keep_tag;
    logic [31:0] keep_data;
    logic        read_busy;
    logic        request_load;
    logic        keep_hit;
    logic        bank_collision;
    logic        grant;

    assign read_busy = request_valid | read_stage_1 | read_stage_2 | read_stage_3;
    assign request_load = rd_req & ~read_busy & ~rd_ack & ~bus_rst_active;
    assign keep_hit = request_valid & request_half & keep_valid & (keep_tag == request_pair);
    assign bank_collision = cap_valid & (cap_index[11:9] == request_pair[11:9]);
    assign grant = request_valid & ~keep_hit & ~bank_collision & ~bus_rst_active;
    assign first_bank_read_waits = request_valid & ~keep_hit & bank_collision & (request_pair[11:9] == 3'd0);

    logic request_clk;

    clock_gate u_request_gate (
        .clk         (clk),
        .enable      (request_load),
        .test_enable (scan_en),
        .gclk        (request_clk)
    );

    always_ff @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            request_pair <= '0;
            request_half <= 1'b0;
        end else begin
            request_pair <= rd_pair;
            request_half <= rd_half;
        end
    end

    // Read sequencing, a bus reset drops the waiting read and the kept half
    logic read_control_clk;

    clock_gate u_read_control_gate (
        .clk         (clk),
        .enable      (rd_req | read_busy | rd_ack | bus_rst_active),
        .test_enable (scan_en),
        .gclk        (read_control_clk)
    );

    always_ff @(posedge read_control_clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            read_stage_1 <= 1'b0;
            read_stage_2 <= 1'b0;
            read_stage_3 <= 1'b0;
            rd_ack <= 1'b0;
            keep_valid <= 1'b0;
        end else if (bus_rst_active) begin
            request_valid <= 1'b0;
            read_stage_1 <= 1'b0;
            read_stage_2 <= 1'b0;
            read_stage_3 <= 1'b0;
            rd_ack <= 1'b0;
            keep_valid <= 1'b0;
        end else begin
            request_valid <= request_load | (request_valid & ~keep_hit & ~grant);
            read_stage_1 <= grant;
            read_stage_2 <= read_stage_1;
            read_stage_3 <= read_stage_2;
            rd_ack <= keep_hit | read_stage_3;
            if (keep_hit | grant)
                keep_valid <= 1'b0;
            else if (read_stage_3)
                keep_valid <= ~request_half;
        end
    end

    // Bank channel registers, the write bus is registered again here
    logic [7:0] write_bank;
    logic [7:0] read_bank;
    logic [7:0] dout_load;

    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
        logic        flag_clk;
        logic        addr_clk;
        logic        data_clk;
        logic        dout_clk;
        logic [63:0] dout;

        assign write_bank[bank] = cap_valid & (cap_index[11:9] == bank);
        assign read_bank[bank] = grant & (request_pair[11:9] == bank);

        clock_gate u_flag_gate (
            .clk         (clk),
            .enable      (write_bank[bank] | read_bank[bank] | bank_en[bank]),
            .test_enable (scan_en),
            .gclk        (flag_clk)
        );

        clock_gate u_addr_gate (
            .clk         (clk),
            .enable      (write_bank[bank] | read_bank[bank]),
            .test_enable (scan_en),
            .gclk        (addr_clk)
        );

        clock_gate u_data_gate (
            .clk         (clk),
            .enable      (write_bank[bank]),
            .test_enable (scan_en),
            .gclk        (data_clk)
        );

        clock_gate u_dout_gate (
            .clk         (clk),
            .enable      (dout_load[bank]),
            .test_enable (scan_en),
            .gclk        (dout_clk)
        );

        logic        en_q;
        logic        we_q;
        logic [8:0]  addr_q;
        logic [63:0] wdata_q;

        always_ff @(posedge flag_clk or negedge rst_n) begin
            if (!rst_n) begin
                en_q <= 1'b0;
                we_q <= 1'b0;
            end else begin
                en_q <= write_bank[bank] | read_bank[bank];
                we_q <= write_bank[bank];
            end
        end

        always_ff @(posedge addr_clk or negedge rst_n) begin
            if (!rst_n)
                addr_q <= '0;
            else
                addr_q <= write_bank[bank] ? cap_index[8:0] : request_pair[8:0];
        end

        always_ff @(posedge data_clk or negedge rst_n) begin
            if (!rst_n)
                wdata_q <= '0;
            else
                wdata_q <= cap_data;
        end

        assign bank_en[bank] = en_q;
        assign bank_we[bank] = we_q;
        assign bank_addr[9 * bank +: 9] = addr_q;
        assign bank_wdata[64 * bank +: 64] = wdata_q;

        always_ff @(posedge dout_clk or negedge rst_n) begin
            if (!rst_n)
                dout <= '0;
            else
                dout <= bank_rdata[64 * bank +: 64];
        end
    end

    // DOUT load enables, one cycle after the bank was read
    logic dout_load_clk;

    clock_gate u_dout_load_gate (
        .clk         (clk),
        .enable      ((|(bank_en & ~bank_we)) | (|dout_load)),
        .test_enable (scan_en),
        .gclk        (dout_load_clk)
    );

    always_ff @(posedge dout_load_clk or negedge rst_n) begin
        if (!rst_n)
            dout_load <= '0;
        else
            dout_load <= bank_en & ~bank_we;
    end

    // Readback select
    logic [63:0] read_word;

    always_comb begin
        case (request_pair[11:9])
            3'd0: read_word = g_bank[0].dout;
            3'd1: read_word = g_bank[1].dout;
            3'd2: read_word = g_bank[2].dout;
            3'd3: read_word = g_bank[3].dout;
            3'd4: read_word = g_bank[4].dout;
            3'd5: read_word = g_bank[5].dout;
            3'd6: read_word = g_bank[6].dout;
            default: read_word = g_bank[7].dout;
        endcase
    end

    logic result_clk;

    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (keep_hit | read_stage_3),
        .test_enable (scan_en),
        .gclk        (result_clk)
    );

    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n)
            rd_data <= '0;
        else if (keep_hit)
            rd_data <= keep_data;
        else
            rd_data <= request_half ? read_word[63:32] : read_word[31:0];
    end

    // Kept observation half
    logic keep_clk;

    clock_gate u_keep_gate (
        .clk         (clk),
        .enable      (read_stage_3 & ~request_half),
        .test_enable (scan_en),
        .gclk        (keep_clk)
    );

    always_ff @(posedge keep_clk or negedge rst_n) begin
        if (!rst_n) begin
            keep_tag <= '0;
            keep_data <= '0;
        end else begin
            keep_tag <= request_pair;
            keep_data <= read_word[63:32];
        end
    end

    // Only one bank is written in a cycle, checked out of reset
    always_ff @(posedge clk) begin
        if (rst_n) begin
            single_bank_write: assert ((bank_we & (bank_we - 8'd1)) == 8'd0);
        end
    end

endmodule
