// AXI4-Lite master and protocol monitor for the fbrx_align testbench

`timescale 1ns/1ps

module axil_master (
    input  logic        clk,
    input  logic        aclk,
    input  logic        aresetn,
    output logic [15:0] awaddr,
    output logic        awvalid,
    input  logic        awready,
    output logic [31:0] wdata,
    output logic [3:0]  wstrb,
    output logic        wvalid,
    input  logic        wready,
    input  logic [1:0]  bresp,
    input  logic        bvalid,
    output logic        bready,
    output logic [15:0] araddr,
    output logic        arvalid,
    input  logic        arready,
    input  logic [31:0] rdata,
    input  logic [1:0]  rresp,
    input  logic        rvalid,
    output logic        rready
);

    int error_count = 0;
    int timeout_cycles = 1200;
    bit monitor_enable = 0;
    int lite_cycle = 0;

    initial begin
        awaddr = '0;
        awvalid = 1'b0;
        wdata = '0;
        wstrb = '0;
        wvalid = 1'b0;
        bready = 1'b0;
        araddr = '0;
        arvalid = 1'b0;
        rready = 1'b0;
    end

    always @(posedge aclk) lite_cycle <= lite_cycle + 1;

    function automatic void report_error(string message);
        error_count++;
        if (error_count <= 20)
            $display("ERROR %0d ns bus: %s", $time, message);
    endfunction

    // Both points fall on core clock falling edges, so no bus input changes near a bus clock edge
    task automatic drive_point();
        do @(negedge clk); while (aclk !== 1'b1);
    endtask

    task automatic sample_point();
        do @(negedge clk); while (aclk !== 1'b0);
    endtask

    task automatic wait_cycles(int cycles);
        repeat (cycles) drive_point();
    endtask

    task automatic idle();
        awvalid = 1'b0;
        wvalid = 1'b0;
        arvalid = 1'b0;
        bready = 1'b0;
        rready = 1'b0;
    endtask

    // Write with AW and W raised after their own delays in bus cycles
    task automatic write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                         output logic [1:0] resp, input int aw_delay = 0, input int w_delay = 0);
        bit aw_done = 0;
        bit w_done = 0;
        bit b_done = 0;
        resp = 2'bxx;
        drive_point();
        for (int cycle = 0; !b_done; cycle++) begin
            awaddr = address;
            wdata = data;
            wstrb = strobe;
            awvalid = !aw_done && cycle >= aw_delay;
            wvalid = !w_done && cycle >= w_delay;
            bready = 1'b1;
            sample_point();
            if (awvalid && awready) aw_done = 1;
            if (wvalid && wready) w_done = 1;
            if (bvalid) begin
                b_done = 1;
                resp = bresp;
            end
            if (cycle > timeout_cycles) begin
                report_error($sformatf("write to 0x%04h timed out (aw %0d, w %0d)", address, aw_done, w_done));
                break;
            end
            drive_point();
        end
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b0;
    endtask

    // Raise AR and return once it is accepted, leaving RREADY as given
    task automatic start_read(input logic [15:0] address, output int start_cycle, input bit ready = 1'b1);
        drive_point();
        araddr = address;
        arvalid = 1'b1;
        rready = ready;
        for (int cycle = 0; ; cycle++) begin
            sample_point();
            if (arready) break;
            if (cycle > timeout_cycles) begin
                report_error($sformatf("read of 0x%04h not accepted", address));
                break;
            end
        end
        start_cycle = lite_cycle + 1;
        drive_point();
        arvalid = 1'b0;
    endtask

    // Wait for R for at most limit bus cycles; done stays 0 when none came
    task automatic finish_read(output logic [31:0] data, output logic [1:0] resp, output bit done,
                               input int limit = -1);
        done = 0;
        data = 'x;
        resp = 2'bxx;
        if (limit < 0) limit = timeout_cycles;
        for (int cycle = 0; cycle <= limit; cycle++) begin
            sample_point();
            if (rvalid) begin
                done = 1;
                data = rdata;
                resp = rresp;
                break;
            end
        end
        drive_point();
        rready = 1'b0;
    endtask

    // For a read started with RREADY low: wait for RVALID, keep RREADY low for hold more bus cycles, then
    // take R
    task automatic take_read(input int hold, output logic [31:0] data, output logic [1:0] resp, output bit done);
        done = 0;
        data = 'x;
        resp = 2'bxx;
        for (int cycle = 0; !done; cycle++) begin
            sample_point();
            done = rvalid;
            if (cycle > timeout_cycles) begin
                report_error("read response never came");
                return;
            end
        end
        repeat (hold) sample_point();
        drive_point();
        rready = 1'b1;
        sample_point();
        data = rdata;
        resp = rresp;
        drive_point();
        rready = 1'b0;
    endtask

    task automatic read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] resp,
                        output int latency);
        int start_cycle;
        bit done;
        start_read(address, start_cycle);
        finish_read(data, resp, done);
        latency = lite_cycle - start_cycle;
        if (!done) report_error($sformatf("read of 0x%04h timed out", address));
    endtask

    // AW, W and AR in the same bus cycle; the write must take effect before the read
    task automatic write_and_read(input logic [15:0] write_address, input logic [31:0] data,
                                  input logic [15:0] read_address, output logic [1:0] write_resp,
                                  output logic [31:0] read_data, output logic [1:0] read_resp);
        bit aw_done = 0;
        bit w_done = 0;
        bit ar_done = 0;
        bit b_done = 0;
        bit r_done = 0;
        write_resp = 2'bxx;
        read_resp = 2'bxx;
        read_data = 'x;
        drive_point();
        for (int cycle = 0; !(b_done && r_done); cycle++) begin
            awaddr = write_address;
            wdata = data;
            wstrb = 4'hF;
            araddr = read_address;
            awvalid = !aw_done;
            wvalid = !w_done;
            arvalid = !ar_done;
            bready = !b_done;
            rready = !r_done;
            sample_point();
            if (awvalid && awready) aw_done = 1;
            if (wvalid && wready) w_done = 1;
            if (arvalid && arready) ar_done = 1;
            if (bvalid && bready) begin
                b_done = 1;
                write_resp = bresp;
            end
            if (rvalid && rready) begin
                r_done = 1;
                read_resp = rresp;
                read_data = rdata;
            end
            if (cycle > timeout_cycles) begin
                report_error("write and read together timed out");
                break;
            end
            drive_point();
        end
        idle();
    endtask

    // No B or R may arrive in the next cycles
    task automatic expect_no_response(int cycles);
        repeat (cycles) begin
            sample_point();
            if (bvalid === 1'b1 || rvalid === 1'b1)
                report_error($sformatf("unexpected response: bvalid %b rvalid %b", bvalid, rvalid));
        end
    endtask

    // Raise AW alone and leave it raised, for a transfer that a reset will drop
    task automatic present_write_address(input logic [15:0] address, input logic [31:0] data);
        drive_point();
        awaddr = address;
        wdata = data;
        wstrb = 4'hF;
        awvalid = 1'b1;
    endtask

    // Protocol monitor
    int aw_count;
    int w_count;
    int b_count;
    int ar_count;
    int r_count;
    logic       last_bvalid;
    logic       last_bready;
    logic [1:0] last_bresp;
    logic       last_rvalid;
    logic       last_rready;
    logic [1:0] last_rresp;
    logic [31:0] last_rdata;

    always @(negedge clk) begin
        if (aclk === 1'b0) begin
            if (aresetn !== 1'b1 || !monitor_enable) begin
                aw_count = 0;
                w_count = 0;
                b_count = 0;
                ar_count = 0;
                r_count = 0;
                last_bvalid = 1'b0;
                last_rvalid = 1'b0;
            end else begin
                if ($isunknown({awready, wready, arready, bvalid, rvalid}))
                    report_error($sformatf("unknown control output: awready %b wready %b arready %b bvalid %b rvalid %b",
                                           awready, wready, arready, bvalid, rvalid));
                if (bvalid === 1'b1 && $isunknown(bresp)) report_error("BRESP unknown");
                if (rvalid === 1'b1 && $isunknown(rresp)) report_error("RRESP unknown");

                if (last_bvalid && !last_bready && (bvalid !== 1'b1 || bresp !== last_bresp))
                    report_error("B response changed before it was taken");
                if (last_rvalid && !last_rready && (rvalid !== 1'b1 || rresp !== last_rresp || rdata !== last_rdata))
                    report_error("R response changed before it was taken");

                if (bvalid === 1'b1 && !(last_bvalid && !last_bready) && (aw_count <= b_count || w_count <= b_count))
                    report_error("B response without an outstanding write");
                if (rvalid === 1'b1 && !(last_rvalid && !last_rready) && ar_count <= r_count)
                    report_error("R response without an outstanding read");

                if (awvalid && awready) aw_count++;
                if (wvalid && wready) w_count++;
                if (bvalid && bready) b_count++;
                if (arvalid && arready) ar_count++;
                if (rvalid && rready) r_count++;

                last_bvalid = bvalid;
                last_bready = bready;
                last_bresp = bresp;
                last_rvalid = rvalid;
                last_rready = rready;
                last_rresp = rresp;
                last_rdata = rdata;
            end
        end
    end

endmodule
