// Self-checking top-level testbench of aisrx
`timescale 1ns/1ps

module aisrx_tb;

    // Register map
    localparam logic [11:0] CTRL        = 12'h000;
    localparam logic [11:0] STATUS      = 12'h004;
    localparam logic [11:0] SPAN        = 12'h008;
    localparam logic [11:0] PASSES      = 12'h00C;
    localparam logic [11:0] THRESHOLD   = 12'h010;
    localparam logic [11:0] GAIN_CTRL   = 12'h014;
    localparam logic [11:0] GAIN_MANUAL = 12'h018;
    localparam logic [11:0] GAIN_DELAY  = 12'h01C;
    localparam logic [11:0] GAIN        = 12'h020;
    localparam logic [11:0] TIME        = 12'h024;
    localparam logic [11:0] HOP_LAST    = 12'h028;
    localparam logic [11:0] HOP_MAX     = 12'h02C;
    localparam logic [11:0] OVERRUNS    = 12'h030;
    localparam logic [11:0] DROPPED     = 12'h034;
    localparam logic [11:0] CRC_FAILS   = 12'h038;
    localparam logic [11:0] IRQ_ENABLE  = 12'h03C;
    localparam logic [11:0] IRQ_STATUS  = 12'h040;
    localparam logic [11:0] REF_BASE    = 12'h400;
    localparam logic [11:0] CAND_BASE   = 12'h800;

    localparam logic [31:0] THRESHOLD_RESET = 32'h0000_1000;

    // Responses as the master tasks return them
    localparam int OKAY = 0;
    localparam int SLVERR = 2;
    localparam int ABANDONED = -1;

    localparam int RAW_LIMIT = 16384;
    localparam int RECORD_LIMIT = 256;
    localparam int AXI_WAIT = 4000;
    localparam int PRIMING = 1024;
    localparam int HOP = 128;

    // Clocks
    real period_ns = 13.02;
    logic clk = 1'b0;
    logic aclk = 1'b0;

    // aclk is toggled in the same step as the rising edge of clk, so both edges trigger together and a value
    // launched on one clock is never seen early by the other.
    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            clk = 1'b1;
            aclk = ~aclk;
            #(period_ns / 2.0);
            clk = 1'b0;
        end
    end

    // Design under test
    logic        rst_n = 1'b0;
    logic        aresetn = 1'b0;
    logic        ch_strobe = 1'b0;
    logic [47:0] ch_i = '0;
    logic [47:0] ch_q = '0;
    logic [15:0] ch_gain;
    logic [11:0] s_axi_awaddr = '0;
    logic        s_axi_awvalid = 1'b0;
    logic        s_axi_awready;
    logic [31:0] s_axi_wdata = '0;
    logic [3:0]  s_axi_wstrb = '0;
    logic        s_axi_wvalid = 1'b0;
    logic        s_axi_wready;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_bvalid;
    logic        s_axi_bready = 1'b0;
    logic [11:0] s_axi_araddr = '0;
    logic        s_axi_arvalid = 1'b0;
    logic        s_axi_arready;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic        s_axi_rvalid;
    logic        s_axi_rready = 1'b0;
    logic        irq;
    logic [31:0] msg_data;
    logic        msg_valid;
    logic        msg_last;
    logic        msg_ready = 1'b0;
    logic [7:0]  scan_out;

    aisrx dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .aclk          (aclk),
        .aresetn       (aresetn),
        .ch_strobe     (ch_strobe),
        .ch_i          (ch_i),
        .ch_q          (ch_q),
        .ch_gain       (ch_gain),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .irq           (irq),
        .msg_data      (msg_data),
        .msg_valid     (msg_valid),
        .msg_last      (msg_last),
        .msg_ready     (msg_ready),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'h00),
        .scan_out      (scan_out)
    );

    // Run control
    string test_name = "workload";
    string case_root = "tests/cases";
    int seed = 1;
    int errors = 0;
    longint cycle = 0;
    longint cycle_limit = 2_000_000;

    task automatic finish_bench();
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;

        // The simulator ends the time step after $finish, so the caller stops here.
        forever begin
            @(posedge clk);
        end
    endtask

    task automatic fail(input string message);
        errors++;
        $display("BENCH FAIL at cycle %0d: %s", cycle, message);
        if (errors >= 20) begin
            finish_bench();
        end
    endtask

    // Case files
    logic [191:0] raw_mem [0:RAW_LIMIT-1];
    logic [31:0]  ref_words [0:255];
    logic [31:0]  config_file [0:511];
    logic [31:0]  record_file [0:5*RECORD_LIMIT];
    logic [31:0]  expect_file [0:63];
    int raw_count = 0;

    function automatic int count_lines(input string path);
        int fd;
        int lines;
        string text;
        fd = $fopen(path, "r");
        if (fd == 0) begin
            return -1;
        end
        lines = 0;
        while ($fgets(text, fd) > 0) begin
            if (text.len() > 1 && text.substr(0, 1) != "//") begin
                lines++;
            end
        end
        $fclose(fd);
        return lines;
    endfunction

    // Channelizer model
    int raw_next = 0;
    int chan_index = 0;
    int gain_delay = 16;
    logic [15:0] gain_seen [0:HOP-1];
    int samples_sent = 0;

    function automatic logic [11:0] channel(input logic [23:0] raw, input logic [3:0] gain_word);
        longint value;
        value = longint'(signed'(raw));
        value = (value <<< gain_word) >>> 12;
        if (value > 2047) begin
            value = 2047;
        end
        if (value < -2048) begin
            value = -2048;
        end
        return value[11:0];
    endfunction

    task automatic restart_channelizer(input int first_sample);
        raw_next = first_sample % raw_count;
        chan_index = 0;
        samples_sent = 0;
    endtask

    // Drive one sample; the caller stands just after a clk edge.
    task automatic send_sample();
        logic [191:0] word;
        logic [15:0] applied;
        word = raw_mem[raw_next];
        raw_next = (raw_next + 1) % raw_count;
        gain_seen[chan_index % HOP] = ch_gain;
        applied = (chan_index >= gain_delay) ? gain_seen[(chan_index - gain_delay) % HOP] : 16'h8888;
        chan_index++;
        for (int s = 0; s < 4; s++) begin
            ch_i[12*s +: 12] <= channel(word[191-48*s -: 24], applied[4*s +: 4]);
            ch_q[12*s +: 12] <= channel(word[167-48*s -: 24], applied[4*s +: 4]);
        end
        ch_strobe <= 1'b1;
        next_clk();
        ch_strobe <= 1'b0;
        ch_i <= 48'({$urandom, $urandom});
        ch_q <= 48'({$urandom, $urandom});
        samples_sent++;
    endtask

    // Reset synchronizer models
    // core_live and axi_live are the reset inputs that the design's own logic uses at this edge, as the
    // three-stage synchronizers of both domains deliver them.
    logic [2:0] core_sync = 3'b000;
    logic [2:0] axi_sync = 3'b000;
    logic [7:0] core_history = '0;
    logic       core_live = 1'b0;
    logic       axi_live = 1'b0;
    int         core_dead_edges = 0;
    int         dut_count = 0;

    // Stream monitor state
    logic        last_valid = 1'b0;
    logic        last_ready = 1'b0;
    logic [31:0] last_data = '0;
    logic        last_last = 1'b0;
    logic [31:0] assembly [0:4];
    int          word_count = 0;
    int          records_received = 0;
    logic [31:0] arrived [0:RECORD_LIMIT-1][0:4];
    int          words_received = 0;

    // AXI monitor state
    int  aw_accepted = 0;
    int  w_accepted = 0;
    int  b_given = 0;
    int  ar_accepted = 0;
    int  r_given = 0;
    logic last_bvalid = 1'b0;
    logic last_bready = 1'b0;
    logic [1:0] last_bresp = '0;
    logic last_rvalid = 1'b0;
    logic last_rready = 1'b0;
    logic [1:0] last_rresp = '0;
    logic [31:0] last_rdata = '0;
    logic last_axi_live = 1'b0;

    // Expected records
    logic [31:0] expected [0:RECORD_LIMIT-1][0:4];
    int  expected_count = 0;
    int  expected_group [0:RECORD_LIMIT-1];
    bit  expected_done [0:RECORD_LIMIT-1];
    int  stream_order [0:3][0:RECORD_LIMIT-1];
    int  stream_length [0:3];
    int  stream_cursor [0:3];
    int  matched = 0;
    int  skipped = 0;
    int  record_mode = 0;
    localparam int RECORDS_OFF = 0;
    localparam int RECORDS_STRICT = 1;
    localparam int RECORDS_SUBSET = 2;

    function automatic string record_text(input logic [31:0] words [0:4]);
        return $sformatf("%08h %08h %08h %08h %08h", words[0], words[1], words[2], words[3], words[4]);
    endfunction

    task automatic record_arrived(input logic [31:0] words [0:4]);
        int stream;
        int position;
        int index;
        bit same;
        logic [31:0] wanted [0:4];
        if (records_received < RECORD_LIMIT) begin
            for (int w = 0; w < 5; w++) begin
                arrived[records_received][w] = words[w];
            end
        end
        records_received++;
        if (record_mode == RECORDS_OFF) begin
            return;
        end
        stream = int'(words[0][31:30]);
        position = stream_cursor[stream];
        if (position >= stream_length[stream]) begin
            fail($sformatf("record %s not expected (stream %0d has no more records)", record_text(words), stream));
            return;
        end

        // Find the record
        index = stream_order[stream][position];
        same = 1'b1;
        for (int w = 0; w < 5; w++) begin
            same &= (words[w] == expected[index][w]);
        end
        if (!same && record_mode == RECORDS_SUBSET) begin
            for (int p = position + 1; p < stream_length[stream] && !same; p++) begin
                index = stream_order[stream][p];
                same = 1'b1;
                for (int w = 0; w < 5; w++) begin
                    same &= (words[w] == expected[index][w]);
                end
                if (same) begin
                    skipped += p - position;
                    position = p;
                end
            end
        end
        if (!same) begin
            index = stream_order[stream][stream_cursor[stream]];
            for (int w = 0; w < 5; w++) begin
                wanted[w] = expected[index][w];
            end
            fail($sformatf("record %s, expected %s (stream %0d)", record_text(words), record_text(wanted), stream));
            stream_cursor[stream]++;
            return;
        end

        // Hops in order
        if (record_mode == RECORDS_STRICT) begin
            for (int e = 0; e < expected_count; e++) begin
                if (!expected_done[e] && expected_group[e] < expected_group[index]) begin
                    fail($sformatf("record %s came before %s of an earlier hop", record_text(words),
                                   $sformatf("%08h %08h", expected[e][0], expected[e][1])));
                    break;
                end
            end
        end
        expected_done[index] = 1'b1;
        stream_cursor[stream] = position + 1;
        matched++;
    endtask

    task automatic load_records(input string path);
        int lines;
        int stream;
        int pass;
        int last_stream;
        int last_pass;
        int group_time;
        int group;
        lines = count_lines(path);
        expected_count = 0;
        for (int s = 0; s < 4; s++) begin
            stream_length[s] = 0;
            stream_cursor[s] = 0;
        end
        matched = 0;
        skipped = 0;
        if (lines < 1) begin
            fail($sformatf("cannot read %s", path));
            return;
        end
        $readmemh(path, record_file);
        expected_count = int'(record_file[0]);
        if (expected_count > RECORD_LIMIT || lines != 1 + 5 * expected_count) begin
            fail($sformatf("%s holds %0d lines for %0d records", path, lines, expected_count));
            expected_count = 0;
            return;
        end

        // Records are listed by hop, then stream, then pass. A new hop begins where that order steps back, or
        // where the time stamp leaves the block of the group's first record (a block spans 256 samples).
        group = 0;
        last_stream = -1;
        last_pass = -1;
        group_time = 0;
        for (int r = 0; r < expected_count; r++) begin
            for (int w = 0; w < 5; w++) begin
                expected[r][w] = record_file[1 + 5*r + w];
            end
            expected_done[r] = 1'b0;
            stream = int'(expected[r][0][31:30]);
            pass = int'(expected[r][0][29:28]);
            if (r > 0 && (stream < last_stream || (stream == last_stream && pass <= last_pass)
                          || int'(expected[r][1]) - group_time > 192 || group_time - int'(expected[r][1]) > 192)) begin
                group++;
                group_time = int'(expected[r][1]);
            end
            if (r == 0) begin
                group_time = int'(expected[r][1]);
            end
            expected_group[r] = group;
            last_stream = stream;
            last_pass = pass;
            stream_order[stream][stream_length[stream]] = r;
            stream_length[stream]++;
        end
    endtask

    // Monitors, all sampled at the rising edge of clk; aclk rises on every second one. Outputs are judged
    // from edge 8 on, once the resets applied at time 0 have reached every flop.
    task automatic monitor_fail(input string message);
        if (cycle > 8) begin
            fail(message);
        end
    endtask

    always @(posedge clk) begin
        cycle++;
        if (cycle > cycle_limit) begin
            fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
            finish_bench();
        end

        // Core reset as the design sees it
        core_live = core_sync[2];
        core_history = {core_history[6:0], core_live};
        core_sync = {core_sync[1:0], rst_n};

        // Samples counted by the design: after a release, the first strobe sampled at edge 3 or later is
        // sample 0, which is the edge at which the synchronizer output rises.
        if (!core_live) begin
            dut_count = 0;
        end
        if (ch_strobe && core_sync[2]) begin
            dut_count++;
        end

        // Message stream
        if (!core_history[1] && msg_valid) begin
            monitor_fail("msg_valid high while the core is in reset");
        end
        if (last_valid && !last_ready && core_history[1]) begin
            if (!msg_valid) begin
                monitor_fail("msg_valid withdrawn before msg_ready");
            end else if (msg_data != last_data || msg_last != last_last) begin
                monitor_fail($sformatf("msg_data changed from %08h to %08h while not ready", last_data, msg_data));
            end
        end
        if (!core_history[1]) begin
            word_count = 0;
        end else if (msg_valid && msg_ready) begin
            words_received++;
            assembly[word_count] = msg_data;
            if (msg_last != (word_count == 4)) begin
                monitor_fail($sformatf("msg_last is %0d on word %0d of a record", msg_last, word_count));
            end
            if (word_count == 4) begin
                word_count = 0;
                record_arrived(assembly);
            end else begin
                word_count++;
            end
        end
        last_valid = msg_valid;
        last_ready = msg_ready;
        last_data = msg_data;
        last_last = msg_last;

        if (aclk) begin
            axi_live = axi_sync[2];
            axi_sync = {axi_sync[1:0], aresetn};
            core_dead_edges = core_live ? 0 : core_dead_edges + 1;

            // Nothing accepted and nothing answered while the slave is in reset
            if (!axi_live && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
                monitor_fail($sformatf("AXI ready or response while aresetn is asserted (aw %0d w %0d ar %0d b %0d r %0d)",
                               s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
            end

            // The slave may take one aclk cycle to see the core reset.
            if (!core_history[0] && !core_history[2]
                && ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready) || (s_axi_arvalid && s_axi_arready))) begin
                monitor_fail("AXI access accepted while the core is in reset");
            end

            // Responses held until taken
            if (axi_live && last_axi_live) begin
                if (last_bvalid && !last_bready && (!s_axi_bvalid || s_axi_bresp != last_bresp)) begin
                    monitor_fail("write response withdrawn or changed before bready");
                end
                if (last_rvalid && !last_rready && (!s_axi_rvalid || s_axi_rresp != last_rresp || s_axi_rdata != last_rdata)) begin
                    monitor_fail("read response withdrawn or changed before rready");
                end
            end

            // Responses only to accepted accesses, and SLVERR once the core reset has been seen
            if (!axi_live) begin
                aw_accepted = 0;
                w_accepted = 0;
                b_given = 0;
                ar_accepted = 0;
                r_given = 0;
            end else begin
                if (s_axi_bvalid && !(last_bvalid && !last_bready)) begin
                    if (b_given >= aw_accepted || b_given >= w_accepted) begin
                        monitor_fail("write response with no write outstanding");
                    end
                    if (core_dead_edges >= 3 && s_axi_bresp != 2'b10) begin
                        monitor_fail("write answered OKAY while the core is in reset");
                    end
                end
                if (s_axi_rvalid && !(last_rvalid && !last_rready)) begin
                    if (r_given >= ar_accepted) begin
                        monitor_fail("read response with no read outstanding");
                    end
                    if (core_dead_edges >= 3 && (s_axi_rresp != 2'b10 || s_axi_rdata != 0)) begin
                        monitor_fail("read answered without SLVERR and zero data while the core is in reset");
                    end
                end
                aw_accepted += int'(s_axi_awvalid && s_axi_awready);
                w_accepted += int'(s_axi_wvalid && s_axi_wready);
                ar_accepted += int'(s_axi_arvalid && s_axi_arready);
                b_given += int'(s_axi_bvalid && s_axi_bready);
                r_given += int'(s_axi_rvalid && s_axi_rready);
            end
            last_bvalid = s_axi_bvalid;
            last_bready = s_axi_bready;
            last_bresp = s_axi_bresp;
            last_rvalid = s_axi_rvalid;
            last_rready = s_axi_rready;
            last_rresp = s_axi_rresp;
            last_rdata = s_axi_rdata;
            last_axi_live = axi_live;
        end
    end

    // Bench processes drive inputs 1 ns after an edge, because Verilator lets a process resumed at an edge
    // update signals before the design's flops have sampled them.
    task automatic next_clk();
        @(posedge clk);
        #1;
    endtask

    task automatic next_aclk();
        @(posedge aclk);
        #1;
    endtask

    // AXI4-Lite master
    bit axi_lock = 1'b0;
    bit random_ready = 1'b0;
    longint last_accept_cycle = 0;

    function automatic logic choose_ready();
        return random_ready ? ($urandom_range(0, 3) != 0) : 1'b1;
    endfunction

    task automatic axi_drop();
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        s_axi_arvalid <= 1'b0;
        s_axi_bready <= 1'b0;
        s_axi_rready <= 1'b0;
    endtask

    // A master in reset drops its request, so an access that meets aresetn comes back ABANDONED. Handshakes
    // are sampled at the edge and the next drive follows 1 ns later.
    task automatic axi_write_raw(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                                 output int response);
        bit address_done;
        bit data_done;
        bit address_taken;
        bit data_taken;
        bit answered;
        bit in_reset;
        logic [1:0] answer;
        int waited;
        response = ABANDONED;
        s_axi_awaddr <= address;
        s_axi_awvalid <= 1'b1;
        s_axi_wdata <= data;
        s_axi_wstrb <= strobes;
        s_axi_wvalid <= 1'b1;
        address_done = 1'b0;
        data_done = 1'b0;
        waited = 0;
        while (!(address_done && data_done)) begin
            @(posedge aclk);
            in_reset = !aresetn;
            address_taken = s_axi_awvalid && s_axi_awready;
            data_taken = s_axi_wvalid && s_axi_wready;
            #1;
            if (in_reset) begin
                s_axi_awvalid <= 1'b0;
                s_axi_wvalid <= 1'b0;
                return;
            end
            if (address_taken) begin
                address_done = 1'b1;
                s_axi_awvalid <= 1'b0;
            end
            if (data_taken) begin
                data_done = 1'b1;
                s_axi_wvalid <= 1'b0;
            end
            waited++;
            if (waited > AXI_WAIT) begin
                fail($sformatf("write to %03h not accepted", address));
                axi_drop();
                return;
            end
        end
        last_accept_cycle = cycle;
        s_axi_bready <= choose_ready();
        waited = 0;
        forever begin
            @(posedge aclk);
            in_reset = !aresetn;
            answered = s_axi_bvalid && s_axi_bready;
            answer = s_axi_bresp;
            #1;
            if (in_reset) begin
                s_axi_bready <= 1'b0;
                return;
            end
            if (answered) begin
                response = int'(answer);
                s_axi_bready <= 1'b0;
                return;
            end
            s_axi_bready <= choose_ready();
            waited++;
            if (waited > AXI_WAIT) begin
                fail($sformatf("write to %03h not answered", address));
                axi_drop();
                return;
            end
        end
    endtask

    task automatic axi_read_raw(input logic [11:0] address, output logic [31:0] data, output int response);
        bit taken;
        bit answered;
        bit in_reset;
        logic [1:0] answer;
        logic [31:0] word;
        int waited;
        response = ABANDONED;
        data = '0;
        s_axi_araddr <= address;
        s_axi_arvalid <= 1'b1;
        waited = 0;
        forever begin
            @(posedge aclk);
            in_reset = !aresetn;
            taken = s_axi_arvalid && s_axi_arready;
            #1;
            if (in_reset) begin
                s_axi_arvalid <= 1'b0;
                return;
            end
            if (taken) begin
                break;
            end
            waited++;
            if (waited > AXI_WAIT) begin
                fail($sformatf("read of %03h not accepted", address));
                axi_drop();
                return;
            end
        end
        last_accept_cycle = cycle;
        s_axi_arvalid <= 1'b0;
        s_axi_rready <= choose_ready();
        waited = 0;
        forever begin
            @(posedge aclk);
            in_reset = !aresetn;
            answered = s_axi_rvalid && s_axi_rready;
            answer = s_axi_rresp;
            word = s_axi_rdata;
            #1;
            if (in_reset) begin
                s_axi_rready <= 1'b0;
                return;
            end
            if (answered) begin
                response = int'(answer);
                data = word;
                s_axi_rready <= 1'b0;
                return;
            end
            s_axi_rready <= choose_ready();
            waited++;
            if (waited > AXI_WAIT) begin
                fail($sformatf("read of %03h not answered", address));
                axi_drop();
                return;
            end
        end
    endtask

    task automatic lock_axi();
        while (axi_lock || !aresetn) begin
            next_aclk();
        end
        axi_lock = 1'b1;
    endtask

    task automatic unlock_axi();
        axi_lock = 1'b0;
    endtask

    task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                             output int response);
        lock_axi();
        axi_write_raw(address, data, strobes, response);
        unlock_axi();
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output int response);
        lock_axi();
        axi_read_raw(address, data, response);
        unlock_axi();
    endtask

    task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
        int response;
        axi_write(address, data, 4'hF, response);
        if (response != OKAY) begin
            fail($sformatf("write of %08h to %03h answered %0d", data, address, response));
        end
        if (address == GAIN_DELAY && response == OKAY) begin
            gain_delay = int'(data[6:0]);
        end
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
        int response;
        axi_read(address, data, response);
        if (response != OKAY) begin
            fail($sformatf("read of %03h answered %0d", address, response));
        end
    endtask

    task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string what);
        logic [31:0] data;
        reg_read(address, data);
        if (data !== value) begin
            fail($sformatf("%s: %03h reads %08h, expected %08h", what, address, data, value));
        end
    endtask

    task automatic expect_response(input int response, input int wanted, input string what);
        if (response != wanted) begin
            fail($sformatf("%s: response %0d, expected %0d", what, response, wanted));
        end
    endtask

    task automatic wait_clk(input int count);
        repeat (count) next_clk();
    endtask

    task automatic expect_irq(input logic value, input string what);
        repeat (8) next_aclk();
        if (irq !== value) begin
            fail($sformatf("%s: irq is %0d", what, irq));
        end
    endtask

    // Resets
    task automatic reset_both(input int cycles);
        next_aclk();
        rst_n <= 1'b0;
        aresetn <= 1'b0;
        axi_drop();
        wait_clk(cycles);
        next_aclk();
        rst_n <= 1'b1;
        aresetn <= 1'b1;
        wait_clk(8);
        gain_delay = 16;
    endtask

    // Sample feed
    bit feed_stop = 1'b0;
    int feeds_running = 0;
    bit check_priming = 1'b1;

    task automatic read_status(output logic busy, output logic primed);
        logic [31:0] data;
        reg_read(STATUS, data);
        busy = data[0];
        primed = data[1];
    endtask

    task automatic wait_idle();
        logic busy;
        logic primed;
        wait_clk(24);
        forever begin
            read_status(busy, primed);
            if (!busy) begin
                return;
            end
            wait_clk(200);
        end
    endtask

    // Before the strobe that ends a hop: priming has its own check, and with elastic set the feed waits
    // for the hop in progress so that no run but flow and axi meets an overrun.
    task automatic before_boundary(input bit elastic);
        logic busy;
        logic primed;
        if (dut_count % HOP != HOP - 1) begin
            return;
        end
        if (check_priming && dut_count < PRIMING) begin
            read_status(busy, primed);
            if (busy || primed) begin
                fail($sformatf("STATUS busy %0d primed %0d after %0d samples", busy, primed, dut_count));
            end
        end else if (elastic) begin
            wait_idle();
        end
    endtask

    task automatic feed(input int count, input int spacing, input bit elastic);
        feeds_running++;
        for (int n = 0; n < count && !feed_stop; n++) begin
            wait_clk(spacing - 1);
            before_boundary(elastic);
            if (feed_stop) begin
                break;
            end
            next_clk();
            send_sample();
        end
        feeds_running--;
    endtask

    task automatic wait_quiet();
        int quiet;
        quiet = 0;
        while (quiet < 64) begin
            next_clk();
            quiet = (msg_valid || word_count != 0) ? 0 : quiet + 1;
        end
    endtask

    // Case set-up
    task automatic load_case(input string name);
        string folder;
        int lines;
        folder = {case_root, "/", name, "/"};
        raw_count = count_lines({folder, "raw.hex"});
        if (raw_count < 1 || raw_count > RAW_LIMIT) begin
            fail($sformatf("case %s: raw.hex missing or %0d lines", name, raw_count));
            finish_bench();
        end
        $readmemh({folder, "raw.hex"}, raw_mem);
        if (count_lines({folder, "ref.hex"}) != 256) begin
            fail($sformatf("case %s: ref.hex missing or not 256 lines", name));
            finish_bench();
        end
        $readmemh({folder, "ref.hex"}, ref_words);
        lines = count_lines({folder, "config.hex"});
        if (lines < 1 || lines > 511) begin
            fail($sformatf("case %s: config.hex missing", name));
            finish_bench();
        end
        $readmemh({folder, "config.hex"}, config_file);
        load_records({folder, "records.hex"});
        lines = count_lines({folder, "expect.hex"});
        if (lines < 1 || lines > 63) begin
            fail($sformatf("case %s: expect.hex missing", name));
            finish_bench();
        end
        $readmemh({folder, "expect.hex"}, expect_file);
        $display("case %s: %0d samples, %0d records", name, raw_count, expected_count);
    endtask

    task automatic apply_config();
        for (int p = 0; p < 255 && config_file[2*p] != 32'hFFFF_FFFF; p++) begin
            reg_write(config_file[2*p][11:0], config_file[2*p + 1]);
        end
    endtask

    task automatic write_reference();
        for (int a = 0; a < 256; a++) begin
            reg_write(REF_BASE + 12'(4*a), ref_words[a]);
        end
    endtask

    task automatic start_case(input string name, input int first_sample);
        load_case(name);
        reset_both(16);
        apply_config();
        write_reference();
        restart_channelizer(first_sample);
        record_mode = RECORDS_STRICT;
        reg_write(CTRL, 32'h1);
    endtask

    // After the last sample: the hop finishes, the FIFO drains, every expected record has come and the
    // registers of expect.hex hold the model's values.
    task automatic finish_case(input string name);
        logic [31:0] data;
        wait_idle();
        wait_quiet();
        if (matched != expected_count) begin
            fail($sformatf("case %s: %0d of %0d records received", name, matched, expected_count));
        end
        for (int p = 0; p < 31 && expect_file[2*p] != 32'hFFFF_FFFF; p++) begin
            reg_read(expect_file[2*p][11:0], data);
            if (data != expect_file[2*p + 1]) begin
                fail($sformatf("case %s: register %03h reads %08h, the model gives %08h", name,
                               expect_file[2*p][11:0], data, expect_file[2*p + 1]));
            end
        end
        expect_read(DROPPED, 32'h0, "no record dropped");
        expect_read(TIME, 32'(dut_count), "TIME");
        reg_read(CRC_FAILS, data);
        $display("case %s: %0d records matched, CRC_FAILS %0d", name, matched, data);
    endtask

    // Runs
    task automatic run_case(input string name);
        random_ready = 1'b1;
        start_case(name, 0);
        fork
            begin
                while (!feed_stop) begin
                    next_clk();
                    msg_ready <= ($urandom_range(0, 3) != 0);
                end
            end
        join_none
        feed(raw_count, 64, 1'b1);
        finish_case(name);
        feed_stop = 1'b1;
    endtask

    task automatic run_workload();
        logic busy;
        logic primed;
        logic [31:0] last;
        logic [31:0] worst;
        start_case("workload", 0);
        msg_ready <= 1'b1;
        feed(PRIMING, 64, 1'b1);

        // Nominal spacing while a hop is busy, so the busy count is the one that the budget means
        while (samples_sent < raw_count) begin
            read_status(busy, primed);
            feed(1, busy ? 2000 : 64, 1'b1);
        end
        finish_case("workload");
        reg_read(HOP_LAST, last);
        reg_read(HOP_MAX, worst);
        if (last == 0 || worst < last) begin
            fail($sformatf("HOP_LAST %0d, HOP_MAX %0d", last, worst));
        end
        $display("FIGURE hop_cycles %0d", worst);
    endtask

    // The same case twice, each after a core reset. The reset clears the decoder's record history, so
    // the second pass must give every record again even though the time stamps repeat exactly.
    task automatic run_repeat(input string name);
        run_case(name);
        wait_clk(8);
        feed_stop = 1'b0;
        run_case(name);
    endtask

    // Cancellation of a lone strong burst, then of a strong burst with a weaker one 10 samples later, then
    // of pairs 6.5 and 8 dB apart whose weaker burst pulls the stronger one's carrier or start, then of
    // pairs whose stronger burst the lanes place on a sidelobe of its training, then of a pair whose
    // stronger burst decodes only from the runner-up timing offset, then of pairs 15, 9 and 6.5 dB apart
    // whose training sequences overlap 2,400 Hz apart
    task automatic run_cancel();
        run_case("cancel");
        wait_clk(8);
        feed_stop = 1'b0;
        run_case("overlap");
        wait_clk(8);
        feed_stop = 1'b0;
        run_case("pairs");
        wait_clk(8);
        feed_stop = 1'b0;
        run_case("sidelobe");
        wait_clk(8);
        feed_stop = 1'b0;
        run_case("timing");
        wait_clk(8);
        feed_stop = 1'b0;
        run_case("residue");
        wait_clk(8);
        feed_stop = 1'b0;
        run_case("residue9");
        wait_clk(8);
        feed_stop = 1'b0;
        run_case("residue6");
    endtask

    // Case fast at 64 cycles a strobe throughout. The first hop cancels bursts that start 16 and 8 samples
    // before its block after the capture has taken the ring slots of their first samples, and its decoder
    // reads the new samples there, so its records are listed but not compared. Every weak burst of the hop
    // of block 1,024 must arrive exactly as the model records it, in pass 1.
    localparam int FAST_FIRST_END = 128 + 127 + 19;

    task automatic run_fast();
        int          first;
        int          found;
        int          later;
        int          arrived_later;
        logic [31:0] data;
        bit          same;
        random_ready = 1'b1;
        start_case("fast", 0);
        record_mode = RECORDS_OFF;
        first = records_received;
        fork
            begin
                while (!feed_stop) begin
                    next_clk();
                    msg_ready <= ($urandom_range(0, 3) != 0);
                end
            end
        join_none
        feed(raw_count, 64, 1'b1);
        wait_idle();
        wait_quiet();
        feed_stop = 1'b1;

        // Model records of the last hop, each once
        later = 0;
        for (int e = 0; e < expected_count; e++) begin
            if (int'(expected[e][1]) <= FAST_FIRST_END) begin
                continue;
            end
            later++;
            if (expected[e][0][29:28] != 2'd1) begin
                fail($sformatf("fast: the model records %s in pass %0d", record_text(expected[e]),
                               expected[e][0][29:28]));
            end
            found = 0;
            for (int r = first; r < records_received; r++) begin
                same = 1'b1;
                for (int w = 0; w < 5; w++) begin
                    same &= (arrived[r][w] == expected[e][w]);
                end
                found += int'(same);
            end
            if (found != 1) begin
                fail($sformatf("fast: model record %s arrived %0d times", record_text(expected[e]), found));
            end
        end
        if (later != 4) begin
            fail($sformatf("fast: the model gives %0d records after the first hop, expected 4", later));
        end

        // Nothing else after the first hop
        arrived_later = 0;
        for (int r = first; r < records_received; r++) begin
            if (int'(arrived[r][1]) <= FAST_FIRST_END) begin
                $display("fast: first hop record %s", record_text(arrived[r]));
                continue;
            end
            arrived_later++;
            found = 0;
            for (int e = 0; e < expected_count; e++) begin
                same = 1'b1;
                for (int w = 0; w < 5; w++) begin
                    same &= (arrived[r][w] == expected[e][w]);
                end
                found += int'(same);
            end
            if (found == 0) begin
                fail($sformatf("fast: record %s is not the model's", record_text(arrived[r])));
            end
        end
        for (int e = 0; e < expected_count; e++) begin
            if (int'(expected[e][1]) <= FAST_FIRST_END) begin
                $display("fast: first hop model record %s", record_text(expected[e]));
            end
        end

        // Registers, CRC_FAILS aside since it counts the first hop's decodes
        for (int p = 0; p < 31 && expect_file[2*p] != 32'hFFFF_FFFF; p++) begin
            reg_read(expect_file[2*p][11:0], data);
            if (expect_file[2*p][11:0] == CRC_FAILS) begin
                $display("fast: CRC_FAILS %0d, the model gives %0d", data, expect_file[2*p + 1]);
            end else if (data != expect_file[2*p + 1]) begin
                fail($sformatf("fast: register %03h reads %08h, the model gives %08h", expect_file[2*p][11:0],
                               data, expect_file[2*p + 1]));
            end
        end
        expect_read(DROPPED, 32'h0, "no record dropped");
        expect_read(TIME, 32'(dut_count), "TIME");
        $display("fast: %0d records, %0d after the first hop, where the model gives %0d", records_received - first,
                 arrived_later, later);
    endtask

    // Bursts at lag 0, lag 127 and a half lag, then bursts 16 and 8 samples before the first block that
    // the first hop must still record at their own starts, then the same with fast strobes and weak bursts
    // later in the slots that those starts share
    task automatic run_lags();
        run_case("lags");
        wait_clk(8);
        feed_stop = 1'b0;
        run_case("edge");
        wait_clk(8);
        feed_stop = 1'b0;
        run_fast();
    endtask

    // Automatic gain stepping down in the middle of a burst, then bursts that arrive at word 15 eight times
    // over full scale and must still be located at their first training sample, and lone bursts that
    // start between two samples, where the location moves the decoder's start back by one
    task automatic run_gain();
        run_case("gain");
        wait_clk(8);
        feed_stop = 1'b0;
        run_case("saturate");
        wait_clk(8);
        feed_stop = 1'b0;
        run_case("moved");
    endtask

    // Noise for runs that need traffic but no bursts
    task automatic make_noise(input int count);
        raw_count = count;
        for (int n = 0; n < count; n++) begin
            for (int f = 0; f < 8; f++) begin
                raw_mem[n][24*f +: 24] = 24'($urandom_range(0, 8191)) - 24'd4096;
            end
        end
    endtask

    task automatic check_rw(input logic [11:0] address, input logic [31:0] data, input logic [31:0] stored,
                            input string what);
        reg_write(address, data);
        expect_read(address, stored, what);
    endtask

    task automatic check_ro(input logic [11:0] address, input logic [31:0] value, input string what);
        int response;
        axi_write(address, 32'hFFFF_FFFF, 4'hF, response);
        expect_response(response, SLVERR, what);
        expect_read(address, value, what);
    endtask

    task automatic run_axi();
        int response;
        int read_response;
        logic [31:0] data;
        logic [31:0] word;
        logic busy;
        logic primed;
        logic [11:0] unmapped [0:5];

        random_ready = 1'b1;
        reset_both(16);
        msg_ready <= 1'b1;

        // Reset values
        expect_read(CTRL, 32'h0, "CTRL reset");
        expect_read(STATUS, 32'h0, "STATUS reset");
        expect_read(SPAN, 32'd13, "SPAN reset");
        expect_read(PASSES, 32'd3, "PASSES reset");
        expect_read(THRESHOLD, THRESHOLD_RESET, "THRESHOLD reset");
        expect_read(GAIN_CTRL, 32'h1, "GAIN_CTRL reset");
        expect_read(GAIN_MANUAL, 32'h8888, "GAIN_MANUAL reset");
        expect_read(GAIN_DELAY, 32'd16, "GAIN_DELAY reset");
        expect_read(GAIN, 32'h8888, "GAIN reset");
        expect_read(TIME, 32'h0, "TIME reset");
        expect_read(HOP_LAST, 32'h0, "HOP_LAST reset");
        expect_read(HOP_MAX, 32'h0, "HOP_MAX reset");
        expect_read(OVERRUNS, 32'h0, "OVERRUNS reset");
        expect_read(DROPPED, 32'h0, "DROPPED reset");
        expect_read(CRC_FAILS, 32'h0, "CRC_FAILS reset");
        expect_read(IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset");
        expect_read(IRQ_STATUS, 32'h0, "IRQ_STATUS reset");
        if (ch_gain !== 16'h8888 || irq !== 1'b0) begin
            fail($sformatf("ch_gain %04h irq %0d after reset", ch_gain, irq));
        end

        // Read-write registers, with their clamps
        check_rw(SPAN, 32'hFFFF_FFFF, 32'd13, "SPAN all ones");
        check_rw(SPAN, 32'd14, 32'd13, "SPAN 14");
        check_rw(SPAN, 32'd0, 32'd0, "SPAN 0");
        check_rw(SPAN, 32'd7, 32'd7, "SPAN 7");
        check_rw(PASSES, 32'd0, 32'd1, "PASSES 0");
        check_rw(PASSES, 32'd2, 32'd2, "PASSES 2");
        check_rw(PASSES, 32'hFFFF_FFFF, 32'd3, "PASSES all ones");
        check_rw(THRESHOLD, 32'hFFFF_FFFF, 32'h00FF_FFFF, "THRESHOLD all ones");
        check_rw(THRESHOLD, 32'h0012_3456, 32'h0012_3456, "THRESHOLD pattern");
        check_rw(GAIN_CTRL, 32'hFFFF_FFFE, 32'h0, "GAIN_CTRL off");
        check_rw(GAIN_CTRL, 32'hFFFF_FFFF, 32'h1, "GAIN_CTRL on");
        check_rw(GAIN_MANUAL, 32'hFFFF_5A3C, 32'h5A3C, "GAIN_MANUAL pattern");
        check_rw(GAIN_DELAY, 32'hFFFF_FFFF, 32'h7F, "GAIN_DELAY all ones");
        check_rw(GAIN_DELAY, 32'd5, 32'd5, "GAIN_DELAY 5");
        check_rw(IRQ_ENABLE, 32'hFFFF_FFFF, 32'hF, "IRQ_ENABLE all ones");
        check_rw(IRQ_ENABLE, 32'h0000_000A, 32'hA, "IRQ_ENABLE pattern");
        check_rw(CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL run");
        axi_write(REF_BASE, 32'h1111_2222, 4'hF, response);
        expect_response(response, SLVERR, "reference write while running");
        check_rw(CTRL, 32'h0, 32'h0, "CTRL stop");
        reg_write(GAIN_DELAY, 32'd16);
        reg_write(THRESHOLD, THRESHOLD_RESET);
        reg_write(IRQ_ENABLE, 32'h0);

        // Read-only registers keep their value
        check_ro(STATUS, 32'h0, "STATUS after write");
        check_ro(GAIN, 32'h8888, "GAIN after write");
        check_ro(TIME, 32'h0, "TIME after write");
        check_ro(HOP_LAST, 32'h0, "HOP_LAST after write");
        check_ro(OVERRUNS, 32'h0, "OVERRUNS after write");
        check_ro(DROPPED, 32'h0, "DROPPED after write");
        check_ro(CRC_FAILS, 32'h0, "CRC_FAILS after write");
        check_rw(IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after w1c with nothing set");

        // Partial words to registers are refused
        axi_write(SPAN, 32'd2, 4'h1, response);
        expect_response(response, SLVERR, "SPAN with wstrb 1");
        expect_read(SPAN, 32'd7, "SPAN after a partial write");

        // Unmapped addresses
        unmapped = '{12'h044, 12'h0FC, 12'h3FC, 12'hC00, 12'hE40, 12'hFFC};
        foreach (unmapped[u]) begin
            axi_write(unmapped[u], 32'hDEAD_BEEF, 4'hF, response);
            expect_response(response, SLVERR, $sformatf("write to unmapped %03h", unmapped[u]));
            axi_read(unmapped[u], data, response);
            expect_response(response, SLVERR, $sformatf("read of unmapped %03h", unmapped[u]));
            if (data != 0) begin
                fail($sformatf("read of unmapped %03h gave %08h", unmapped[u], data));
            end
        end

        // Reference window, byte strobes, candidate window
        for (int a = 0; a < 256; a += 51) begin
            check_rw(REF_BASE + 12'(4*a), 32'hA500_0000 | 32'(a), 32'hA500_0000 | 32'(a), "reference word");
        end
        reg_write(REF_BASE + 12'h3FC, 32'h0102_0304);
        axi_write(REF_BASE + 12'h3FC, 32'hF0E0_D0C0, 4'b0101, response);
        expect_response(response, OKAY, "reference write with wstrb 0101");
        expect_read(REF_BASE + 12'h3FC, 32'h01E0_03C0, "reference bytes");
        axi_write(CAND_BASE + 12'h010, 32'h1234_5678, 4'hF, response);
        expect_response(response, SLVERR, "candidate window write");
        axi_read(CAND_BASE + 12'h010, data, response);
        expect_response(response, OKAY, "candidate window read");

        // Write and read of one address in the same cycle: the read sees the new value
        lock_axi();
        fork
            axi_write_raw(GAIN_MANUAL, 32'h0000_1357, 4'hF, response);
            axi_read_raw(GAIN_MANUAL, data, read_response);
        join
        unlock_axi();
        expect_response(response, OKAY, "same-cycle write");
        expect_response(read_response, OKAY, "same-cycle read");
        if (data != 32'h1357) begin
            fail($sformatf("same-cycle read of GAIN_MANUAL gave %08h, expected 00001357", data));
        end
        lock_axi();
        fork
            axi_write_raw(REF_BASE + 12'h200, 32'h7654_3210, 4'hF, response);
            axi_read_raw(REF_BASE + 12'h200, word, read_response);
        join
        unlock_axi();
        if (response != OKAY || read_response != OKAY || word != 32'h7654_3210) begin
            fail($sformatf("same-cycle reference access: %0d %0d %08h", response, read_response, word));
        end
        reg_write(GAIN_MANUAL, 32'h8888);

        // A hop with enough jobs to overrun when the next 128 samples come every 64 cycles.
        // The reference words have no reset value, so a real reference is loaded first.
        $readmemh({case_root, "/lags/ref.hex"}, ref_words);
        write_reference();
        make_noise(2048);
        restart_channelizer(0);
        reg_write(SPAN, 32'd4);
        reg_write(PASSES, 32'd1);
        reg_write(CTRL, 32'h1);
        feed(PRIMING, 64, 1'b0);
        wait_clk(64);
        read_status(busy, primed);
        if (!busy || !primed) begin
            fail($sformatf("STATUS busy %0d primed %0d after priming", busy, primed));
        end
        // The hop in progress keeps span 4, and the hop that restarts after the overrun must take span 0.
        reg_write(SPAN, 32'd0);
        feed(HOP, 64, 1'b0);
        wait_clk(64);
        expect_read(OVERRUNS, 32'd1, "overrun counted");
        expect_read(HOP_MAX, 32'd0, "flushed hop leaves HOP_MAX");
        reg_read(IRQ_STATUS, data);
        if (data[1] !== 1'b1) begin
            fail($sformatf("IRQ_STATUS %08h after an overrun", data));
        end
        read_status(busy, primed);
        if (!busy) begin
            fail("no hop after the overrun");
        end

        // Interrupt enable, status and pin
        expect_irq(1'b0, "overrun with IRQ_ENABLE 0");
        reg_write(IRQ_ENABLE, 32'hD);
        expect_irq(1'b0, "overrun with IRQ_ENABLE 1101");
        reg_write(IRQ_ENABLE, 32'h2);
        expect_irq(1'b1, "overrun with IRQ_ENABLE 0010");
        reg_write(IRQ_STATUS, 32'hD);
        expect_irq(1'b1, "after w1c of the other bits");
        reg_read(IRQ_STATUS, data);
        if (data[1] !== 1'b1) begin
            fail($sformatf("IRQ_STATUS %08h after w1c of the other bits", data));
        end
        reg_write(IRQ_STATUS, 32'h2);
        expect_irq(1'b0, "after w1c of the overrun bit");
        reg_read(IRQ_STATUS, data);
        if (data[1] !== 1'b0) begin
            fail($sformatf("IRQ_STATUS %08h after w1c", data));
        end

        // Reference writes refused while the hop finishes after run is cleared
        reg_write(CTRL, 32'h0);
        forever begin
            read_status(busy, primed);
            axi_write(REF_BASE + 12'h100, 32'h5555_0000 | 32'(cycle[15:0]), 4'hF, response);
            reg_read(STATUS, data);
            if (response == OKAY && busy && data[0]) begin
                fail("reference write OKAY while busy");
            end
            if (response != OKAY && !busy && !data[0]) begin
                fail($sformatf("reference write answered %0d while idle and stopped", response));
            end
            if (response == OKAY) begin
                break;
            end
            wait_clk(500);
        end
        reg_read(HOP_LAST, data);
        reg_read(HOP_MAX, word);
        if (data == 0 || word != data) begin
            fail($sformatf("HOP_LAST %0d HOP_MAX %0d after the hop that followed the overrun", data, word));
        end

        // Span 0 at one pass is four FFTs, four jobs and four empty decodes, under 12,000 cycles even with
        // every unit in series. A hop that kept span 4 runs 36 jobs on two lanes, at least 17,352 cycles.
        if (data < 32'd4236 || data > 32'd12000) begin
            fail($sformatf("HOP_LAST %0d after the overrun, span 0 should give 4,236 to 12,000", data));
        end
        check_ro(HOP_LAST, data, "HOP_LAST after write");
        reg_write(HOP_MAX, 32'h0000_0001);
        expect_read(HOP_MAX, 32'h0, "HOP_MAX cleared by a write");
        expect_read(OVERRUNS, 32'd1, "OVERRUNS after the hop");
        reg_read(GAIN, data);
        if (data[15:0] !== ch_gain) begin
            fail($sformatf("GAIN %08h, ch_gain %04h", data, ch_gain));
        end
        expect_read(TIME, 32'(dut_count), "TIME after the hops");
    endtask

    task automatic run_flow();
        logic [31:0] data;
        logic busy;
        logic primed;
        int kept;

        // msg_ready low from the start: four records of the workload hop stay, the other eight are dropped
        start_case("workload", 0);
        record_mode = RECORDS_SUBSET;
        msg_ready <= 1'b0;
        reg_write(IRQ_ENABLE, 32'h4);
        feed(raw_count, 64, 1'b1);
        wait_idle();
        wait_clk(64);
        if (expected_count <= 4) begin
            fail($sformatf("the case holds %0d records, too few to fill the FIFO", expected_count));
        end
        expect_read(DROPPED, 32'(expected_count - 4), "DROPPED with msg_ready low");
        reg_read(IRQ_STATUS, data);
        if (data[2:0] != 3'b101) begin
            fail($sformatf("IRQ_STATUS %08h with records dropped", data));
        end
        expect_irq(1'b1, "records dropped");
        if (records_received != 0) begin
            fail("records came out with msg_ready low");
        end
        random_ready = 1'b1;
        for (int n = 0; n < 200; n++) begin
            next_clk();
            msg_ready <= ($urandom_range(0, 2) != 0);
        end
        msg_ready <= 1'b1;
        wait_quiet();
        kept = records_received;
        if (kept != 4 || matched != 4) begin
            fail($sformatf("%0d records left the FIFO (%0d expected ones), should be 4", kept, matched));
        end
        reg_write(IRQ_STATUS, 32'h4);
        expect_irq(1'b0, "dropped bit cleared");

        // Overrun: a hop starts, and the next 128 samples come faster than its work
        record_mode = RECORDS_OFF;
        msg_ready <= 1'b0;
        reg_write(SPAN, 32'd13);
        reg_write(PASSES, 32'd3);
        reg_write(HOP_MAX, 32'h0);
        reg_write(IRQ_ENABLE, 32'h2);
        while (dut_count % HOP != 0) begin
            feed(1, 64, 1'b0);
        end
        feed(HOP, 64, 1'b0);
        wait_clk(64);
        expect_read(OVERRUNS, 32'd1, "OVERRUNS after samples too fast");
        expect_read(HOP_MAX, 32'h0, "HOP_MAX after the flushed hop");
        reg_read(IRQ_STATUS, data);
        if (data[1] !== 1'b1) begin
            fail($sformatf("IRQ_STATUS %08h after an overrun", data));
        end
        expect_irq(1'b1, "overrun");
        read_status(busy, primed);
        if (!busy) begin
            fail("the hop after the overrun did not start");
        end
        wait_idle();
        reg_read(HOP_MAX, data);
        if (data == 0) begin
            fail("the hop after the overrun did not finish");
        end
        expect_read(OVERRUNS, 32'd1, "OVERRUNS after the next hop");
        wait_quiet();
    endtask

    // Reset runs: register model for the checks after each reset
    logic [31:0] shadow [0:31];

    function automatic logic [31:0] stored_value(input logic [11:0] address, input logic [31:0] data);
        case (address)
            CTRL:        return {31'b0, data[0]};
            SPAN:        return (data > 32'd13) ? 32'd13 : data;
            PASSES:      return (data[1:0] == 2'd0) ? 32'd1 : {30'b0, data[1:0]};
            THRESHOLD:   return {8'b0, data[23:0]};
            GAIN_CTRL:   return {31'b0, data[0]};
            GAIN_MANUAL: return {16'b0, data[15:0]};
            GAIN_DELAY:  return {25'b0, data[6:0]};
            IRQ_ENABLE:  return {28'b0, data[3:0]};
            default:     return data;
        endcase
    endfunction

    task automatic shadow_defaults();
        shadow[CTRL[6:2]] = 32'h0;
        shadow[SPAN[6:2]] = 32'd13;
        shadow[PASSES[6:2]] = 32'd3;
        shadow[THRESHOLD[6:2]] = THRESHOLD_RESET;
        shadow[GAIN_CTRL[6:2]] = 32'h1;
        shadow[GAIN_MANUAL[6:2]] = 32'h8888;
        shadow[GAIN_DELAY[6:2]] = 32'd16;
        shadow[IRQ_ENABLE[6:2]] = 32'h0;
    endtask

    function automatic logic [11:0] random_rw_register();
        logic [11:0] choices [0:5];
        choices = '{SPAN, PASSES, THRESHOLD, GAIN_MANUAL, GAIN_DELAY, IRQ_ENABLE};
        return choices[$urandom_range(0, 5)];
    endfunction

    task automatic check_registers(input string what);
        logic [11:0] registers [0:7];
        registers = '{CTRL, SPAN, PASSES, THRESHOLD, GAIN_CTRL, GAIN_MANUAL, GAIN_DELAY, IRQ_ENABLE};
        foreach (registers[r]) begin
            expect_read(registers[r], shadow[registers[r][6:2]], what);
        end
    endtask

    task automatic check_core_reset_state(input string what);
        shadow_defaults();
        check_registers(what);
        expect_read(STATUS, 32'h0, what);
        expect_read(GAIN, 32'h8888, what);
        expect_read(HOP_LAST, 32'h0, what);
        expect_read(HOP_MAX, 32'h0, what);
        expect_read(OVERRUNS, 32'h0, what);
        expect_read(DROPPED, 32'h0, what);
        expect_read(CRC_FAILS, 32'h0, what);
        expect_read(IRQ_STATUS, 32'h0, what);
        if (ch_gain !== 16'h8888 || irq !== 1'b0 || msg_valid !== 1'b0) begin
            fail($sformatf("%s: ch_gain %04h irq %0d msg_valid %0d", what, ch_gain, irq, msg_valid));
        end
    endtask

    task automatic check_time(input string what);
        expect_read(TIME, 32'(dut_count), what);
    endtask

    // Minimum lengths: rst_n 8 clk cycles, aresetn 8 aclk cycles. For both, aresetn falls first and rst_n
    // follows overlap cycles later. The task returns at the edge of the last release.
    task automatic pulse_resets(input int kind, input int offset, input int overlap);
        wait_clk(offset);
        if (kind == 0) begin
            rst_n <= 1'b0;
            wait_clk(8);
            rst_n <= 1'b1;
        end else if (kind == 1) begin
            aresetn <= 1'b0;
            wait_clk(16);
            aresetn <= 1'b1;
        end else begin
            aresetn <= 1'b0;
            wait_clk(overlap);
            rst_n <= 1'b0;
            if (overlap + 8 <= 16) begin
                wait_clk(8);
                rst_n <= 1'b1;
                wait_clk(16 - overlap - 8);
                aresetn <= 1'b1;
            end else begin
                wait_clk(16 - overlap);
                aresetn <= 1'b1;
                wait_clk(overlap + 8 - 16);
                rst_n <= 1'b1;
            end
        end
    endtask

    // Random start state, then one reset at its minimum length or both together
    task automatic reset_from_random_state(input int kind);
        int response;
        int first_response;
        logic [11:0] address;
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] data;
        logic [31:0] first_data;
        bit writing;
        string what;

        what = $sformatf("%s from a random state", (kind == 0) ? "rst_n alone" : (kind == 1) ? "aresetn alone" : "both resets");
        for (int w = 0; w < 4; w++) begin
            address = random_rw_register();
            data = $urandom;
            reg_write(address, data);
            shadow[address[6:2]] = stored_value(address, data);
        end
        data = $urandom_range(0, 1);
        reg_write(CTRL, data);
        shadow[CTRL[6:2]] = data;
        msg_ready <= 1'($urandom_range(0, 1));
        feed($urandom_range(0, 20), 64, 1'b0);

        // Access, strobe and reset together, then an access in the first cycle after the reset
        address = random_rw_register();
        old_value = shadow[address[6:2]];
        new_value = $urandom;
        writing = 1'($urandom_range(0, 1));
        lock_axi();
        fork
            begin
                if (writing) begin
                    axi_write_raw(address, new_value, 4'hF, response);
                end else begin
                    axi_read_raw(address, data, response);
                end
            end
            begin
                pulse_resets(kind, $urandom_range(0, 40), $urandom_range(0, 12));
                axi_read_raw(CTRL, first_data, first_response);
            end
            feed(1, $urandom_range(1, 40), 1'b0);
        join
        unlock_axi();
        if (kind != 1) begin
            shadow_defaults();
        end
        if (first_response != OKAY || first_data != shadow[CTRL[6:2]]) begin
            fail($sformatf("%s: first access after the reset gave %08h response %0d", what, first_data, first_response));
        end

        // Outcome of the interrupted access
        if (kind == 1) begin
            if (writing) begin
                reg_read(address, data);
                if (response == SLVERR) begin
                    fail($sformatf("%s: write answered SLVERR", what));
                end
                if (data != old_value && data != stored_value(address, new_value)) begin
                    fail($sformatf("%s: %03h reads %08h after an interrupted write of %08h over %08h",
                                   what, address, data, new_value, old_value));
                end
                if (response == OKAY && data != stored_value(address, new_value)) begin
                    fail($sformatf("%s: write of %03h answered OKAY but not stored", what, address));
                end
                shadow[address[6:2]] = data;
            end else if (response == OKAY && data != old_value) begin
                fail($sformatf("%s: read of %03h gave %08h, expected %08h", what, address, data, old_value));
            end
            check_registers(what);
        end else begin
            wait_clk(16);
            check_core_reset_state(what);
        end
        check_time(what);
    endtask

    int sweep_answers [0:2][0:3] = '{default: '{default: 0}};

    task automatic run_resets();
        logic [31:0] data;
        logic [31:0] prefill;
        logic [31:0] value;
        int first;
        int found;
        logic [31:0] written [0:127];
        int written_count;

        random_ready = 1'b1;

        // rst_n in mid-traffic, with a record waiting in the FIFO. The samples start 64 into the case, so
        // the ring holds its bursts at other places than after the reset.
        load_case("lags");
        first = 64;
        reset_both(16);
        apply_config();
        write_reference();
        restart_channelizer(first);
        record_mode = RECORDS_OFF;
        msg_ready <= 1'b0;
        reg_write(CTRL, 32'h1);
        fork
            feed(4 * PRIMING, 64, 1'b0);
        join_none
        for (int n = 0; n < 400_000 && !msg_valid; n++) begin
            next_clk();
        end
        if (!msg_valid) begin
            fail("no record waiting before the core reset");
        end

        // Strobes go on for most of the reset and stop before its end, so TIME must read 0 afterwards.
        lock_axi();
        next_clk();
        rst_n <= 1'b0;
        wait_clk(70);
        feed_stop = 1'b1;
        wait_clk(30);
        next_aclk();
        rst_n <= 1'b1;
        axi_read_raw(TIME, data, found);
        if (found != OKAY || data != 0) begin
            fail($sformatf("first access after rst_n in mid-traffic: TIME %0d response %0d", data, found));
        end
        unlock_axi();
        gain_delay = 16;
        check_core_reset_state("after rst_n in mid-traffic");
        while (feeds_running != 0) begin
            next_clk();
        end
        feed_stop = 1'b0;

        // The whole case after that reset, with aresetn alone twice in mid-traffic
        start_case_no_reset();
        fork
            begin
                while (!feed_stop) begin
                    next_clk();
                    msg_ready <= ($urandom_range(0, 3) != 0);
                end
            end
            begin
                // One pulse while priming, one while the hop decodes
                for (int pulse = 0; pulse < 2 && !feed_stop; pulse++) begin
                    found = (pulse == 0) ? $urandom_range(400, 800) : raw_count;
                    while (dut_count < found && !feed_stop) begin
                        next_clk();
                    end
                    if (pulse == 1) begin
                        wait_clk($urandom_range(2000, 20000));
                    end
                    lock_axi();
                    next_aclk();
                    aresetn <= 1'b0;
                    axi_drop();
                    repeat (12) next_aclk();
                    aresetn <= 1'b1;
                    axi_read_raw(SPAN, data, first);
                    if (first != OKAY || data != shadow[SPAN[6:2]]) begin
                        fail($sformatf("first access after aresetn in mid-traffic: SPAN %0d response %0d", data, first));
                    end
                    unlock_axi();
                end
            end
        join_none
        feed(raw_count, 64, 1'b1);
        finish_case("lags");
        feed_stop = 1'b1;
        wait_clk(8);
        feed_stop = 1'b0;
        record_mode = RECORDS_OFF;

        // Minimum-length resets from a random start state
        make_noise(1024);
        restart_channelizer(0);
        reset_both(16);
        shadow_defaults();
        for (int round = 0; round < 6; round++) begin
            reset_from_random_state(round % 3);
        end
        reset_both(16);
        shadow_defaults();

        // Each cycle of a register write and read crossing into the core
        for (int kind = 0; kind < 3; kind++) begin
            for (int access = 0; access < 2; access++) begin
                for (int offset = 0; offset < 32; offset++) begin
                    sweep_point(kind, access, offset);
                end
            end
        end

        for (int kind = 0; kind < 3; kind++) begin
            $display("sweep of reset kind %0d: %0d OKAY, %0d SLVERR, %0d abandoned", kind,
                     sweep_answers[kind][1], sweep_answers[kind][3], sweep_answers[kind][0]);
        end

        // The same for a reference write: no other word may change
        prefill = 32'h3C00_0000;
        for (int a = 0; a < 256; a++) begin
            reg_write(REF_BASE + 12'(4*a), prefill | 32'(a));
        end
        written_count = 0;
        for (int kind = 0; kind < 3; kind++) begin
            for (int offset = 0; offset < 32; offset += 2) begin
                value = 32'h9600_0000 | 32'(kind << 8) | 32'(offset);
                written[written_count] = value;
                written_count++;
                sweep_reference(kind, offset, value);
            end
        end
        for (int a = 0; a < 256; a++) begin
            reg_read(REF_BASE + 12'(4*a), data);
            if (a < 255 && data != (prefill | 32'(a))) begin
                fail($sformatf("reference word %0d reads %08h after the reset sweep", a, data));
            end
            if (a == 255) begin
                found = int'(data == (prefill | 32'd255));
                for (int w = 0; w < written_count; w++) begin
                    found |= int'(data == written[w]);
                end
                if (found == 0) begin
                    fail($sformatf("reference word 255 reads %08h, never written", data));
                end
            end
        end
    endtask

    task automatic start_case_no_reset();
        apply_config();
        write_reference();
        shadow_defaults();
        for (int p = 0; p < 255 && config_file[2*p] != 32'hFFFF_FFFF; p++) begin
            if (config_file[2*p][11:0] <= IRQ_STATUS) begin
                shadow[config_file[2*p][6:2]] = stored_value(config_file[2*p][11:0], config_file[2*p + 1]);
            end
        end
        restart_channelizer(0);
        record_mode = RECORDS_STRICT;
        for (int s = 0; s < 4; s++) begin
            stream_cursor[s] = 0;
        end
        for (int r = 0; r < expected_count; r++) begin
            expected_done[r] = 1'b0;
        end
        matched = 0;
        reg_write(CTRL, 32'h1);
    endtask

    // One point of the sweep: kind 0 rst_n, 1 aresetn, 2 both; access 0 write, 1 read of GAIN_MANUAL
    task automatic sweep_point(input int kind, input int access, input int offset);
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] data;
        logic [31:0] value_after;
        int response;
        string what;
        what = $sformatf("reset kind %0d at cycle %0d of a %s", kind, offset, access == 0 ? "write" : "read");
        old_value = 32'h0000_4000 | 32'(offset);
        new_value = 32'h0000_7000 | 32'(offset);
        reg_write(GAIN_MANUAL, old_value);
        lock_axi();
        next_aclk();
        fork
            begin
                if (access == 0) begin
                    axi_write_raw(GAIN_MANUAL, new_value, 4'hF, response);
                end else begin
                    axi_read_raw(GAIN_MANUAL, data, response);
                end
            end
            pulse_resets(kind, offset, 4);
        join
        wait_clk(24);
        unlock_axi();
        sweep_answers[kind][response + 1]++;
        reg_read(GAIN_MANUAL, value_after);
        if (kind == 1) begin
            if (response == SLVERR) begin
                fail({what, ": SLVERR without a core reset"});
            end
            if (access == 0 && response == OKAY && value_after != new_value) begin
                fail($sformatf("%s: write answered OKAY, register reads %08h", what, value_after));
            end
            if (value_after != old_value && !(access == 0 && value_after == new_value)) begin
                fail($sformatf("%s: register reads %08h", what, value_after));
            end
            if (access == 1 && response == OKAY && data != old_value) begin
                fail($sformatf("%s: read gave %08h, expected %08h", what, data, old_value));
            end
        end else begin
            if (value_after != 32'h8888 && !(access == 0 && response == OKAY && value_after == new_value)) begin
                fail($sformatf("%s: register reads %08h after the core reset", what, value_after));
            end
            if (access == 1 && response == OKAY && data != old_value && data != 32'h8888) begin
                fail($sformatf("%s: read gave %08h", what, data));
            end
            if (access == 1 && response == SLVERR && data != 0) begin
                fail($sformatf("%s: SLVERR read gave %08h", what, data));
            end
        end
    endtask

    task automatic sweep_reference(input int kind, input int offset, input logic [31:0] value);
        int response;
        lock_axi();
        next_aclk();
        fork
            axi_write_raw(REF_BASE + 12'h3FC, value, 4'hF, response);
            pulse_resets(kind, offset, 4);
        join
        wait_clk(24);
        unlock_axi();
        if (kind == 1 && response == SLVERR) begin
            fail($sformatf("reference write answered SLVERR at cycle %0d of aresetn alone", offset));
        end
    endtask

    // Lane comparison: peak words in 0..26 and peak values in 27..53 of each stream
    logic [31:0] table_first [0:3][0:53];
    logic [31:0] table_second [0:3][0:53];

    task automatic read_table(input bit second);
        logic [31:0] peak;
        logic [31:0] value;
        for (int s = 0; s < 4; s++) begin
            for (int i = 0; i < 27; i++) begin
                reg_read(CAND_BASE + 12'(4 * (64*s + i)), peak);
                reg_read(CAND_BASE + 12'(4 * (64*s + 32 + i)), value);
                if (second) begin
                    table_second[s][i] = peak;
                    table_second[s][27 + i] = value;
                end else begin
                    table_first[s][i] = peak;
                    table_first[s][27 + i] = value;
                end
            end
        end
    endtask

    // clk cycles from the acceptance of a read to its response; the caller keeps random_ready low
    task automatic timed_read(input logic [11:0] address, output int latency);
        logic [31:0] data;
        int response;
        axi_read(address, data, response);
        latency = int'(cycle - last_accept_cycle);
        expect_response(response, OKAY, $sformatf("timed read of %03h", address));
    endtask

    // A noise input with a period of 128 samples gives every hop the same block, so two hops must write the
    // same candidate words. Going from span 13 to span 12 moves every job to the other lane.
    task automatic run_lanes();
        logic [31:0] last;
        logic [31:0] worst;
        int idle_latency;
        int latency;
        int longest;

        // Reference from case margins
        load_case("margins");
        random_ready = 1'b0;
        reset_both(16);
        write_reference();
        msg_ready <= 1'b1;
        make_noise(HOP);
        restart_channelizer(0);
        record_mode = RECORDS_OFF;
        reg_write(GAIN_CTRL, 32'h0);
        reg_write(THRESHOLD, 32'h00FF_FFFF);
        reg_write(PASSES, 32'd1);
        reg_write(CTRL, 32'h1);
        timed_read(REF_BASE, idle_latency);

        // Span 13
        feed(PRIMING + HOP - 1, 64, 1'b1);
        wait_idle();
        read_table(1'b0);
        reg_write(SPAN, 32'd12);

        // Span 12, with window reads while the lanes run
        feed(1, 64, 1'b1);
        longest = 0;
        for (int n = 0; n < 24; n++) begin
            wait_clk(1500);
            timed_read(CAND_BASE + 12'(4 * ((37 * n) % 256)), latency);
            longest = (latency > longest) ? latency : longest;
        end
        if (longest > idle_latency + 287) begin
            fail($sformatf("candidate read answered after %0d cycles during a hop, %0d when idle", longest, idle_latency));
        end
        $display("window reads: %0d cycles idle, at most %0d during the hop", idle_latency, longest);
        wait_idle();
        read_table(1'b1);
        for (int s = 0; s < 4; s++) begin
            for (int w = 0; w < 54; w++) begin
                if (table_second[s][w] !== table_first[s][w]) begin
                    fail($sformatf("stream %0d h %0d: %s %08h at span 12, %08h at span 13 on the same block", s,
                                   w % 27 - 13, (w < 27) ? "peak word" : "peak value", table_second[s][w],
                                   table_first[s][w]));
                end
            end
        end

        // Overrun with run cleared: the hop is dropped and no other starts
        reg_read(HOP_LAST, last);
        reg_read(HOP_MAX, worst);
        reg_write(SPAN, 32'd13);
        reg_write(IRQ_STATUS, 32'hF);
        feed(HOP, 64, 1'b1);
        reg_write(CTRL, 32'h0);
        feed(HOP, 64, 1'b0);
        wait_clk(64);
        expect_read(OVERRUNS, 32'd1, "overrun with run cleared");
        expect_read(STATUS, 32'h0, "STATUS after an overrun with run cleared");
        expect_read(HOP_LAST, last, "HOP_LAST after the dropped hop");
        expect_read(HOP_MAX, worst, "HOP_MAX after the dropped hop");
        expect_read(IRQ_STATUS, 32'h2, "IRQ_STATUS after the dropped hop");
        feed(HOP, 64, 1'b0);
        wait_clk(64);
        expect_read(STATUS, 32'h0, "STATUS at the next boundary with run cleared");
        expect_read(TIME, 32'(dut_count), "TIME");
    endtask

    // A lane started while another lane's job ends. Every stream carries one burst whose training begins 44 to
    // 100 samples into the block after the searched one, so the first hop decodes partial correlations and
    // the decoder sets when the jobs of passes 2 and 3 start. The second hop decodes every burst.
    logic [47:0] lanejob_source [0:1023];
    localparam int LANEJOB_SOURCE_START = 200;
    localparam real LANEJOB_SOURCE_AMPLITUDE = 40.0;

    task automatic run_lanejob();
        // At LANES = 2 these put a job start of the first hop about 40 cycles before the other lane's candidate
        // writes, which then wait 216 cycles.
        int          start [0:3] = '{340, 347, 327, 318};
        real         amplitude [0:3] = '{70.0, 80.0, 60.0, 100.0};
        real         freq_hz [0:3] = '{-300.0, 300.0, 0.0, 300.0};
        int          first;
        int          found [0:3];
        int          stream;
        int          source;
        real         angle;
        real         scale;
        real         i_part;
        real         q_part;
        logic        busy;
        logic        primed;
        logic [31:0] data;

        // Stream 0 of case lags is one burst in noise (training at sample 200, 0 Hz), moved, scaled and
        // turned for each stream
        load_case("lags");
        for (int n = 0; n < 1024; n++) begin
            lanejob_source[n] = raw_mem[n][191 -: 48];
        end
        raw_count = PRIMING + 2 * HOP;
        for (int n = 0; n < raw_count; n++) begin
            for (int s = 0; s < 4; s++) begin
                source = n - (start[s] - LANEJOB_SOURCE_START);
                if (source < 0 || source > 1023) begin
                    raw_mem[n][191 - 48*s -: 48] = '0;
                    continue;
                end
                i_part = real'(signed'(lanejob_source[source][47:24]));
                q_part = real'(signed'(lanejob_source[source][23:0]));
                angle = 2.0 * 3.14159265358979 * freq_hz[s] * real'(n) / 38400.0;
                scale = amplitude[s] / LANEJOB_SOURCE_AMPLITUDE;
                raw_mem[n][191 - 48*s -: 24] = 24'(int'(scale * (i_part * $cos(angle) - q_part * $sin(angle))));
                raw_mem[n][167 - 48*s -: 24] = 24'(int'(scale * (i_part * $sin(angle) + q_part * $cos(angle))));
            end
        end

        random_ready = 1'b1;
        reset_both(16);
        write_reference();
        reg_write(GAIN_CTRL, 32'h0);
        reg_write(GAIN_MANUAL, 32'h8888);
        reg_write(SPAN, 32'd1);
        reg_write(PASSES, 32'd3);
        restart_channelizer(0);
        record_mode = RECORDS_OFF;
        msg_ready <= 1'b1;
        first = records_received;
        reg_write(CTRL, 32'h1);

        // Two hops, strobes at the nominal rate while one is busy
        feed(PRIMING, 64, 1'b1);
        while (samples_sent < raw_count - 1) begin
            read_status(busy, primed);
            feed(1, busy ? 2000 : 64, 1'b1);
        end
        wait_idle();
        wait_quiet();

        // One record a stream, at its own training start
        expect_read(OVERRUNS, 32'h0, "no overrun");
        for (int s = 0; s < 4; s++) begin
            found[s] = 0;
        end
        for (int r = first; r < records_received; r++) begin
            stream = int'(arrived[r][0][31:30]);
            found[stream]++;
            if (int'(arrived[r][1]) != start[stream]) begin
                fail($sformatf("stream %0d: record with training at %0d, the burst's is at %0d", stream,
                               int'(arrived[r][1]), start[stream]));
            end
        end
        for (int s = 0; s < 4; s++) begin
            if (found[s] != 1) begin
                fail($sformatf("stream %0d: %0d records, expected 1", s, found[s]));
            end
        end
        reg_read(HOP_MAX, data);
        $display("lanejob: %0d records, longest hop %0d cycles", records_received - first, data);
    endtask

    // Exchange the fields of two streams in the case's samples
    task automatic swap_streams(input int first, input int second);
        logic [47:0] held;
        for (int n = 0; n < raw_count; n++) begin
            held = raw_mem[n][191 - 48*first -: 48];
            raw_mem[n][191 - 48*first -: 48] = raw_mem[n][191 - 48*second -: 48];
            raw_mem[n][191 - 48*second -: 48] = held;
        end
    endtask

    logic [31:0] history_first [0:3][0:4];
    logic [191:0] other_raw [0:RAW_LIMIT-1];
    localparam int LATE = 801;

    task automatic run_history();
        logic [31:0] with_burst;
        logic [31:0] without;
        logic [31:0] hop_cycles;
        logic [31:0] wanted [0:4];
        longint hop_edge;
        int first;
        int split [0:1];
        int count [0:1][0:1];
        logic [23:0] part;

        // Decode and cancellation of one burst against an empty decode. The burst goes to stream 3, whose
        // decode ends a one-pass hop, so the difference of the two hops is a decode with cancellation,
        // which the hop budget holds to 8,000 cycles so that three lanes, not the decoder, bound the hop.
        load_case("gain");
        swap_streams(1, 3);
        random_ready = 1'b1;
        reset_both(16);
        apply_config();
        write_reference();
        reg_write(SPAN, 32'd6);
        reg_write(PASSES, 32'd1);
        restart_channelizer(0);
        record_mode = RECORDS_OFF;
        msg_ready <= 1'b1;
        first = records_received;
        reg_write(CTRL, 32'h1);
        feed(PRIMING + HOP - 1, 64, 1'b1);
        wait_idle();
        reg_read(HOP_LAST, with_burst);
        wait_quiet();
        if (records_received - first != 1 || expected_count != 1) begin
            fail($sformatf("%0d records from the moved burst, expected 1", records_received - first));
        end else begin
            wanted = expected[0];
            wanted[0][31:30] = 2'd3;
            for (int w = 0; w < 5; w++) begin
                arrived_word_check(first, w, wanted[w]);
            end
        end
        feed(HOP, 64, 1'b1);
        wait_idle();
        reg_read(HOP_LAST, without);
        $display("hop with a decoded burst %0d cycles, without %0d", with_burst, without);
        if (with_burst <= without || with_burst - without > 32'd8000) begin
            fail($sformatf("decode and cancellation took %0d cycles more than an empty decode, at most 8,000 allowed",
                           int'(with_burst) - int'(without)));
        end
        if (records_received - first != 1) begin
            fail("a record came from the hop after the burst");
        end

        // Record history across an overrun. Stream 3 carries the burst of stream 0 of case lags (at 200, h = 0)
        // and, 801 samples late, stream 0 of case workload (bursts at 941, 977 and 1,023). Hop 1 records the
        // first, hop 7 the other three in passes 1 to 3, and the burst at 1,023 lies where the blocks of hops 7
        // and 8 meet. The first attempt runs all hops. The second, after a core reset, overruns hop 7 while it
        // decodes the burst at 1,023, before its cancellation, so hop 8 must record that burst: the history
        // holds only the three records made since the reset.
        load_case("lags");
        $readmemh({case_root, "/workload/raw.hex"}, other_raw);
        raw_count = PRIMING + 7 * HOP;
        for (int n = 0; n < raw_count; n++) begin
            for (int f = 0; f < 2; f++) begin
                part = (n < PRIMING) ? raw_mem[n][191 - 24*f -: 24] : '0;
                part += (n >= LATE) ? other_raw[n - LATE][191 - 24*f -: 24] : '0;
                raw_mem[n][47 - 24*f -: 24] = part;
            end
            raw_mem[n][191:48] = '0;
        end
        for (int attempt = 0; attempt < 2; attempt++) begin
            reset_both(16);
            apply_config();
            write_reference();
            reg_write(SPAN, 32'd0);
            restart_channelizer(0);
            first = records_received;
            reg_write(CTRL, 32'h1);
            feed(PRIMING + 6 * HOP - 1, 64, 1'b1);
            wait_idle();
            reg_write(SPAN, 32'd10);
            feed(1, 64, 1'b0);
            hop_edge = cycle;
            feed(HOP - 1, 64, 1'b0);
            reg_write(SPAN, 32'd2);
            if (attempt == 0) begin
                wait_idle();
                reg_read(HOP_LAST, hop_cycles);
            end else begin
                if (cycle + 2 >= hop_edge + longint'(hop_cycles) - 5000) begin
                    fail("hop 7 too short to overrun during its last decode");
                end
                while (cycle < hop_edge + longint'(hop_cycles) - 5001) begin
                    next_clk();
                end
            end
            split[attempt] = records_received;
            send_sample();
            wait_idle();
            wait_quiet();
            expect_read(OVERRUNS, 32'(attempt), "overruns of the history check");
            count[attempt][0] = split[attempt] - first;
            count[attempt][1] = records_received - split[attempt];
            $display("history attempt %0d: %0d records up to hop 7 (%0d cycles), %0d in hop 8", attempt,
                     count[attempt][0], hop_cycles, count[attempt][1]);
            if (attempt == 0) begin
                if (count[0][0] != 4 || count[0][1] != 0) begin
                    fail("the bursts on stream 3 should give four records up to hop 7 and none in hop 8");
                end
                for (int r = 0; r < 4; r++) begin
                    history_first[r] = arrived[first + r];
                end
            end else if (count[1][0] != 3 || count[1][1] != 1) begin
                fail("after the overrun, three records should come up to hop 7 and one in hop 8");
            end else begin
                for (int w = 0; w < 5; w++) begin
                    for (int r = 0; r < 3; r++) begin
                        arrived_word_check(first + r, w, history_first[r][w]);
                    end
                    if (w > 0) begin
                        arrived_word_check(first + 3, w, history_first[3][w]);
                    end
                end
                if (arrived[first + 3][0][31:30] != 2'd3) begin
                    fail("the burst at 1,023 recorded on another stream");
                end
            end
        end
    endtask

    task automatic arrived_word_check(input int index, input int word, input logic [31:0] value);
        if (arrived[index][word] !== value) begin
            fail($sformatf("record %0d word %0d is %08h, expected %08h", index, word, arrived[index][word], value));
        end
    endtask

    // Test selection
    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cases=%s", case_root));
        void'($urandom(seed));
        shadow_defaults();
        case (test_name)
            "workload": cycle_limit = 1_500_000;
            "resets":   cycle_limit = 1_500_000;
            "flow":     cycle_limit = 1_500_000;
            "history":  cycle_limit = 1_500_000;
            "lags":     cycle_limit = 2_000_000;
            "cancel":   cycle_limit = 2_200_000;
            "axi":      cycle_limit = 600_000;
            default:    cycle_limit = 1_200_000;
        endcase
        $display("test %s, seed %0d, clk %0.2f ns", test_name, seed, period_ns);
        case (test_name)
            "workload": run_workload();
            "resets":   run_resets();
            "flow":     run_flow();
            "axi":      run_axi();
            "repeat":   run_repeat("doppler");
            "lanes":    run_lanes();
            "lanejob":  run_lanejob();
            "history":  run_history();
            "cancel":   run_cancel();
            "gain":     run_gain();
            "lags":     run_lags();
            "fast":     run_fast();
            "edge", "doppler", "traffic", "margins", "overlap", "pairs", "sidelobe", "saturate", "moved",
            "timing", "residue", "residue9", "residue6":
                        run_case(test_name);
            default:    fail($sformatf("unknown test %s", test_name));
        endcase

        // The bench is held to twelve runs, so lanejob can follow another test in the same run
        if ($test$plusargs("then=lanejob")) begin
            run_lanejob();
        end
        finish_bench();
    end

endmodule
