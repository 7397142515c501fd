// AXI4-Lite slave and register file with the reference memory, including both resets
`timescale 1ns/1ps
module regs_tb;
    logic clk = 0, aclk = 0;
    logic rst_n = 0, aresetn = 0;
    logic core_rst_n, axi_rst_n;

    // both clocks from one loop so that their rising edges fall in one time step
    initial forever begin
        #6.51 clk = 1; aclk = 1;
        #6.51 clk = 0;
        #6.51 clk = 1; aclk = 0;
        #6.51 clk = 0;
    end

    logic [11:0] s_axi_awaddr = 0, s_axi_araddr = 0;
    logic s_axi_awvalid = 0, s_axi_wvalid = 0, s_axi_bready = 0, s_axi_arvalid = 0, s_axi_rready = 0;
    logic [31:0] s_axi_wdata = 0;
    logic [3:0] s_axi_wstrb = 0;
    logic s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq;
    logic [1:0] s_axi_bresp, s_axi_rresp;
    logic [31:0] s_axi_rdata;

    logic cfg_run, cfg_gain_auto, hop_max_clear;
    logic [3:0] cfg_span;
    logic [1:0] cfg_pass_limit;
    logic [23:0] cfg_threshold;
    logic [15:0] cfg_gain_manual;
    logic [6:0] cfg_gain_delay;
    logic busy = 0, primed = 0;
    logic [31:0] sample_count = 32'h1234_5678, hop_last = 32'h0001_0000, hop_max = 32'h0002_0000, dropped_count = 32'd7;
    logic [15:0] ch_gain = 16'h8888;
    logic record_event = 0, overrun_event = 0, dropped_event = 0, crc_fail_event = 0;
    logic win_req, win_we, win_gnt, win_rvalid;
    logic [8:0] win_addr;
    logic [31:0] win_wdata, win_rdata, rdata;
    logic [3:0] win_wstrb;

    logic [1:0] lane_ref_req = 0, lane_ref_rvalid, lane_cand_req = 0, lane_cand_gnt;
    logic [15:0] lane_ref_addr = 0, lane_cand_addr = 0;
    logic [63:0] lane_cand_wdata = 0;
    logic dec_cand_req = 0, dec_cand_gnt, dec_cand_rvalid;
    logic [7:0] dec_cand_addr = 0;

    aisrx_reset_sync u_core_sync (.clk(clk), .rst_n_in(rst_n), .test_mode(1'b0), .rst_n_out(core_rst_n));
    aisrx_reset_sync u_axi_sync (.clk(aclk), .rst_n_in(aresetn), .test_mode(1'b0), .rst_n_out(axi_rst_n));

    aisrx_regs #(.THRESHOLD_RESET(24'h00C350)) dut (.*);

    assign win_rdata = rdata;
    aisrx_refcand #(.LANES(2)) u_refcand (.*);

    int errors = 0;
    int checks = 0;

    task automatic fail(string msg);
        errors++;
        $display("ERROR %0t: %s", $time, msg);
    endtask

    task automatic expect_eq(string what, logic [31:0] got, logic [31:0] want);
        checks++;
        if (got !== want) fail($sformatf("%s: got %08x want %08x", what, got, want));
    endtask

    // AXI master
    task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb, output logic [1:0] resp);
        @(posedge aclk) #1;
        s_axi_awaddr = addr; s_axi_wdata = data; s_axi_wstrb = strb;
        s_axi_awvalid = 1; s_axi_wvalid = 1;
        do @(posedge aclk); while (!(s_axi_awready && s_axi_wready));
        #1 s_axi_awvalid = 0; s_axi_wvalid = 0; s_axi_bready = 1;
        while (!s_axi_bvalid) @(posedge aclk);
        resp = s_axi_bresp;
        #1 s_axi_bready = 0;
    endtask

    task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
        @(posedge aclk) #1;
        s_axi_araddr = addr; s_axi_arvalid = 1;
        do @(posedge aclk); while (!s_axi_arready);
        #1 s_axi_arvalid = 0; s_axi_rready = 1;
        while (!s_axi_rvalid) @(posedge aclk);
        data = s_axi_rdata; resp = s_axi_rresp;
        #1 s_axi_rready = 0;
    endtask

    task automatic wr(logic [11:0] addr, logic [31:0] data, logic [1:0] want_resp = 2'b00, logic [3:0] strb = 4'hF);
        logic [1:0] resp;
        axi_write(addr, data, strb, resp);
        expect_eq($sformatf("bresp write %03x", addr), 32'(resp), 32'(want_resp));
    endtask

    task automatic rd(logic [11:0] addr, logic [31:0] want, logic [1:0] want_resp = 2'b00);
        logic [31:0] data;
        logic [1:0] resp;
        axi_read(addr, data, resp);
        expect_eq($sformatf("rresp read %03x", addr), 32'(resp), 32'(want_resp));
        expect_eq($sformatf("rdata read %03x", addr), data, want);
    endtask

    // No handshake while a reset is asserted, except in the aclk cycle in which
    // the core reset begins (that access is answered with SLVERR).
    int core_low = 0;
    always @(posedge clk) core_low <= core_rst_n ? 0 : core_low + 1;
    always @(posedge aclk) begin
        if ((s_axi_awvalid && s_axi_awready) || (s_axi_arvalid && s_axi_arready))
            if (!axi_rst_n || core_low >= 2)
                fail("handshake while a reset is asserted");
        if ((s_axi_bvalid || s_axi_rvalid) && !axi_rst_n)
            fail("response while the AXI reset is asserted");
    end

    // hop_max_clear pulses
    int hop_max_clears = 0;
    always @(posedge clk) if (hop_max_clear) hop_max_clears++;

    task automatic clk_cycles(int n);
        repeat (n) @(posedge clk);
    endtask

    task automatic pulse(ref logic event_signal);
        @(posedge clk) #1 event_signal = 1;
        @(posedge clk) #1 event_signal = 0;
    endtask

    task automatic reset_both();
        rst_n = 0; aresetn = 0;
        repeat (8) @(posedge aclk);
        #1 rst_n = 1; aresetn = 1;
        repeat (6) @(posedge aclk);
    endtask

    // reset values and plain accesses
    task automatic test_registers();
        rd(12'h000, 0);
        rd(12'h004, 0);
        rd(12'h008, 13);
        rd(12'h00C, 3);
        rd(12'h010, 32'h00C350);
        rd(12'h014, 1);
        rd(12'h018, 32'h8888);
        rd(12'h01C, 16);
        rd(12'h020, 32'h8888);
        rd(12'h024, 32'h1234_5678);
        rd(12'h028, 32'h0001_0000);
        rd(12'h02C, 32'h0002_0000);
        rd(12'h030, 0);
        rd(12'h034, 7);
        rd(12'h038, 0);
        rd(12'h03C, 0);
        rd(12'h040, 0);
        wr(12'h008, 5);   rd(12'h008, 5);
        wr(12'h008, 20);  rd(12'h008, 13);
        wr(12'h008, 14);  rd(12'h008, 13);
        wr(12'h00C, 0);   rd(12'h00C, 1);
        wr(12'h00C, 2);   rd(12'h00C, 2);
        wr(12'h010, 32'hFFAB_CDEF); rd(12'h010, 32'h00AB_CDEF);
        wr(12'h014, 0);   rd(12'h014, 0);
        wr(12'h018, 32'hFFFF_5A3C); rd(12'h018, 32'h5A3C);
        wr(12'h01C, 32'h1FF); rd(12'h01C, 32'h7F);
        expect_eq("cfg outputs", {cfg_span, cfg_pass_limit, cfg_gain_auto, cfg_gain_delay}, {4'd13, 2'd2, 1'b0, 7'h7F});
        wr(12'h02C, 0);
        clk_cycles(2);
        expect_eq("hop_max_clear pulses", hop_max_clears, 1);
    endtask

    task automatic test_errors();
        wr(12'h008, 7, 2'b10, 4'h3);  rd(12'h008, 13);
        wr(12'h004, 1, 2'b10);        rd(12'h004, 0);
        wr(12'h024, 1, 2'b10);
        wr(12'h044, 1, 2'b10);
        rd(12'h044, 0, 2'b10);
        rd(12'h3FC, 0, 2'b10);
        rd(12'hC00, 0, 2'b10);
        wr(12'hFFC, 1, 2'b10);
        wr(12'h802, 1, 2'b10);
    endtask

    task automatic test_windows();
        for (int i = 0; i < 8; i++) wr(12'h400 + 12'(4 * i), 32'hA000_0000 + 32'(i));
        wr(12'h7FC, 32'h1122_3344);
        for (int i = 0; i < 8; i++) rd(12'h400 + 12'(4 * i), 32'hA000_0000 + 32'(i));
        rd(12'h7FC, 32'h1122_3344);
        wr(12'h404, 32'hBBCC_DDEE, 2'b00, 4'b0101);
        rd(12'h404, 32'hA0CC_00EE);
        // reference writes while running or busy
        wr(12'h000, 1);
        wr(12'h408, 32'hDEAD_BEEF, 2'b10);
        wr(12'h000, 0);
        busy = 1;
        wr(12'h408, 32'hDEAD_BEEF, 2'b10);
        busy = 0;
        rd(12'h408, 32'hA000_0002);
        // candidate table: written by a lane, read over AXI, never written over AXI
        @(posedge clk) #1;
        lane_cand_req = 2'b10; lane_cand_addr = 16'h0500; lane_cand_wdata = 64'hCAFE_0005_0000_0000;
        @(posedge clk) #1 lane_cand_req = 0;
        rd(12'h814, 32'hCAFE_0005);
        wr(12'h814, 0, 2'b10);
        rd(12'h814, 32'hCAFE_0005);
    endtask

    task automatic test_together();
        logic [1:0] bresp, rresp;
        logic [31:0] data;
        int order = 0, write_done = 0, read_done = 0;
        @(posedge aclk) #1;
        s_axi_awaddr = 12'h010; s_axi_wdata = 32'h0000_4321; s_axi_wstrb = 4'hF;
        s_axi_araddr = 12'h010;
        s_axi_awvalid = 1; s_axi_wvalid = 1; s_axi_arvalid = 1;
        s_axi_bready = 1; s_axi_rready = 1;
        fork
            begin
                do @(posedge aclk); while (!(s_axi_awready && s_axi_wready));
                #1 s_axi_awvalid = 0; s_axi_wvalid = 0;
                while (!s_axi_bvalid) @(posedge aclk);
                bresp = s_axi_bresp; write_done = ++order;
            end
            begin
                do @(posedge aclk); while (!s_axi_arready);
                #1 s_axi_arvalid = 0;
                while (!s_axi_rvalid) @(posedge aclk);
                data = s_axi_rdata; rresp = s_axi_rresp; read_done = ++order;
            end
        join
        #1 s_axi_bready = 0; s_axi_rready = 0;
        expect_eq("together: write first", write_done, 1);
        expect_eq("together: read sees the write", data, 32'h4321);
        expect_eq("together: responses", {bresp, rresp}, 0);
    endtask

    task automatic test_priority();
        logic [31:0] data;
        logic [1:0] resp;
        time start;
        // lane reference reads hold port 0, the window waits for them
        @(posedge clk) #1 lane_ref_req = 2'b01; lane_ref_addr = 16'h0003;
        start = $time;
        fork
            begin
                clk_cycles(200);
                #1 lane_ref_req = 0;
            end
            axi_read(12'h40C, data, resp);
        join
        expect_eq("window read after lane reads", data, 32'hA000_0003);
        checks++;
        if ($time - start < 200 * 13.02) fail("window read overtook lane reads");
    endtask

    task automatic test_irq();
        pulse(record_event);
        clk_cycles(3);
        rd(12'h040, 1);
        expect_eq("irq masked", irq, 0);
        wr(12'h03C, 32'hF);
        clk_cycles(3);
        expect_eq("irq", irq, 1);
        pulse(overrun_event);
        pulse(overrun_event);
        pulse(crc_fail_event);
        pulse(dropped_event);
        clk_cycles(2);
        rd(12'h040, 32'hF);
        rd(12'h030, 2);
        rd(12'h038, 1);
        wr(12'h040, 32'h5);
        rd(12'h040, 32'hA);
        wr(12'h040, 32'hA);
        rd(12'h040, 0);
        clk_cycles(3);
        expect_eq("irq cleared", irq, 0);
    endtask

    // Core reset while a window read waits behind lane reads: SLVERR with rdata 0,
    // then an access in the first cycle after the reset.
    task automatic test_core_reset_outstanding();
        logic [31:0] data;
        logic [1:0] resp;
        @(posedge clk) #1 lane_ref_req = 2'b01;
        fork
            axi_read(12'h400, data, resp);
            begin
                clk_cycles(40);
                #1 rst_n = 0;
                clk_cycles(8);
                #1 rst_n = 1;
                lane_ref_req = 0;
            end
        join
        expect_eq("outstanding read at core reset: resp", resp, 2'b10);
        expect_eq("outstanding read at core reset: rdata", data, 0);
        // keep arvalid up through the reset: it must be taken only once the reset is over
        fork
            begin
                #1 rst_n = 0;
                clk_cycles(8);
                #1 rst_n = 1;
            end
            begin
                clk_cycles(2);
                rd(12'h008, 13);
            end
        join
    endtask

    // AXI reset alone with a window read stalled: the core keeps its registers and the
    // next accesses behave.
    task automatic test_axi_reset_alone();
        logic [31:0] data;
        logic [1:0] resp;
        wr(12'h008, 4);
        @(posedge clk) #1 lane_ref_req = 2'b01;
        @(posedge aclk) #1;
        s_axi_araddr = 12'h400; s_axi_arvalid = 1;
        do @(posedge aclk); while (!s_axi_arready);
        #1 s_axi_arvalid = 0;
        repeat (5) @(posedge aclk);
        #1 aresetn = 0;
        repeat (8) @(posedge aclk);
        #1 aresetn = 1; lane_ref_req = 0;
        s_axi_arvalid = 1;
        s_axi_araddr = 12'h008;
        do @(posedge aclk); while (!s_axi_arready);
        #1 s_axi_arvalid = 0; s_axi_rready = 1;
        while (!s_axi_rvalid) @(posedge aclk);
        data = s_axi_rdata; resp = s_axi_rresp;
        #1 s_axi_rready = 0;
        expect_eq("after AXI reset: first read", data, 4);
        expect_eq("after AXI reset: resp", resp, 0);
        rd(12'h400, 32'hA000_0000);
    endtask

    // Resets of minimum length at every clk offset into a register write.
    int outcomes [4] = '{0, 0, 0, 0};
    task automatic test_reset_sweep(bit core);
        for (int offset = 0; offset < 16; offset++) begin
            logic [1:0] resp, rresp;
            logic [31:0] data;
            wr(12'h010, 32'h1111);
            fork
                begin
                    @(posedge aclk) #1;
                    s_axi_awaddr = 12'h010; s_axi_wdata = 32'h2222; s_axi_wstrb = 4'hF;
                    s_axi_awvalid = 1; s_axi_wvalid = 1; s_axi_bready = 1;
                    fork : wait_response
                        begin
                            while (!(s_axi_bvalid || (!core && !axi_rst_n))) @(posedge aclk);
                        end
                        begin
                            repeat (2000) @(posedge aclk);
                            fail($sformatf("no response, %s reset at offset %0d", core ? "core" : "AXI", offset));
                        end
                    join_any
                    disable wait_response;
                    resp = s_axi_bvalid ? s_axi_bresp : 2'b11;
                    #1 s_axi_awvalid = 0; s_axi_wvalid = 0; s_axi_bready = 0;
                end
                begin
                    clk_cycles(offset);
                    #1;
                    if (core) rst_n = 0; else aresetn = 0;
                    if (core) clk_cycles(8); else repeat (8) @(posedge aclk);
                    #1 rst_n = 1; aresetn = 1;
                end
            join
            repeat (6) @(posedge aclk);
            axi_read(12'h010, data, rresp);
            checks++;
            if (core && resp == 2'b10 && data != 32'h00C350) fail($sformatf("THRESHOLD %08x after core reset at offset %0d", data, offset));
            if (!core && data != 32'h1111 && data != 32'h2222) fail($sformatf("THRESHOLD %08x after AXI reset at offset %0d", data, offset));
            if (core && resp == 2'b00 && data != 32'h2222 && data != 32'h00C350)
                fail($sformatf("THRESHOLD %08x after an OKAY write at offset %0d", data, offset));
            if (core) outcomes[resp]++;
            rd(12'h008, core ? 13 : 4);
            if (core) wr(12'h008, 4);
        end
    endtask

    initial begin
        fork
            begin
                #50ms;
                fail("timeout");
                $finish;
            end
        join_none
        reset_both();
        test_registers();
        test_errors();
        test_windows();
        test_together();
        test_priority();
        test_irq();
        test_core_reset_outstanding();
        test_axi_reset_alone();
        test_reset_sweep(1);
        $display("core reset sweep: %0d OKAY, %0d SLVERR", outcomes[0], outcomes[2]);
        test_reset_sweep(0);
        $display("%0d checks, %0d errors", checks, errors);
        if (errors == 0) $display("PASS"); else $display("FAIL");
        $finish;
    end
endmodule
