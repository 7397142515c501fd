// Scan shift flush of a stitched aisrx netlist
`timescale 1ns/1ps

module scan_flush_tb;

    logic        clk;
    logic        rst_n;
    logic        aclk;
    logic        aresetn;
    logic        ch_strobe;
    logic [47:0] ch_i;
    logic [47:0] ch_q;
    wire  [15:0] ch_gain;
    logic [11:0] s_axi_awaddr;
    logic        s_axi_awvalid;
    wire         s_axi_awready;
    logic [31:0] s_axi_wdata;
    logic [3:0]  s_axi_wstrb;
    logic        s_axi_wvalid;
    wire         s_axi_wready;
    wire  [1:0]  s_axi_bresp;
    wire         s_axi_bvalid;
    logic        s_axi_bready;
    logic [11:0] s_axi_araddr;
    logic        s_axi_arvalid;
    wire         s_axi_arready;
    wire  [31:0] s_axi_rdata;
    wire  [1:0]  s_axi_rresp;
    wire         s_axi_rvalid;
    logic        s_axi_rready;
    wire         irq;
    wire  [31:0] msg_data;
    wire         msg_valid;
    wire         msg_last;
    logic        msg_ready;
    logic        test_mode;
    logic        scan_en;
    logic [7:0]  scan_in;
    wire  [7:0]  scan_out;

    aisrx dut (.*);

    localparam int CHAINS = 8;
    localparam int MAX_CYCLES = 1 << 16;
    localparam realtime PERIOD = 40.0;

    // Shift clocks
    // Both clock ports run in phase at the tester's 25 MHz, rising at the start of
    // every cycle.
    initial begin
        clk = 1'b0;
        aclk = 1'b0;
        #(PERIOD);
        forever begin
            clk = 1'b1;
            aclk = 1'b1;
            #(PERIOD / 2);
            clk = 1'b0;
            aclk = 1'b0;
            #(PERIOD / 2);
        end
    end

    // Static inputs in shift
    initial begin
        rst_n = 1'b1;
        aresetn = 1'b1;
        ch_strobe = 1'b0;
        ch_i = '0;
        ch_q = '0;
        s_axi_awaddr = '0;
        s_axi_awvalid = 1'b0;
        s_axi_wdata = '0;
        s_axi_wstrb = '0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        s_axi_araddr = '0;
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        msg_ready = 1'b0;
        test_mode = 1'b1;
        scan_en = 1'b1;
        scan_in = '0;
    end

    int    length [CHAINS];
    int    value;
    int    seed;
    int    cycles;
    int    tail;
    int    longest;
    int    errors [CHAINS];
    int    failed;
    logic  pattern  [0:CHAINS*MAX_CYCLES-1];
    logic  observed [0:CHAINS*MAX_CYCLES-1];
    bit [31:0] state [CHAINS];

    // Pattern source
    // One xorshift32 generator per chain, so neighbouring chains never carry the
    // same stream and a swapped scan_out shows up.
    function automatic bit [31:0] xorshift(bit [31:0] x);
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        return x;
    endfunction

    // Latency search for a failing chain
    // Returns the smallest delay at which every observed bit from that cycle on
    // matches the pattern, or -1 when none does.
    function automatic int find_delay(int k);
        int c;
        for (int delay = 1; delay < cycles - 32; delay++) begin
            c = delay;
            while (c < cycles && observed[k*MAX_CYCLES + c] === pattern[k*MAX_CYCLES + c - delay])
                c++;
            if (c == cycles)
                return delay;
        end
        return -1;
    endfunction

    initial begin
        // Chain lengths from the runner
        longest = 0;
        for (int k = 0; k < CHAINS; k++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", k), value))
                $fatal(1, "scan_flush: no +length%0d given", k);
            if (value < 1)
                $fatal(1, "scan_flush: chain %0d has length %0d", k, value);
            length[k] = value;
            if (value > longest)
                longest = value;
        end
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;

        // Every bit seen at scan_out has passed through every flop of its chain, so a
        // tail of a few hundred bits after the longest chain has filled is enough.
        if (!$value$plusargs("tail=%d", tail))
            tail = 256;
        cycles = longest + tail;
        if (cycles > MAX_CYCLES)
            $fatal(1, "scan_flush: chain of %0d flops is longer than the testbench allows", longest);
        for (int k = 0; k < CHAINS; k++) begin
            state[k] = 32'h9e3779b9 * (seed + k + 1);
            errors[k] = 0;
        end
        $display("scan_flush: %0d shift cycles at %0.1f ns, seed %0d", cycles, PERIOD, seed);

        // Drive early in the cycle, strobe late, like a tester
        for (int c = 0; c < cycles; c++) begin
            #(PERIOD / 8);
            for (int k = 0; k < CHAINS; k++) begin
                state[k] = xorshift(state[k]);
                pattern[k*MAX_CYCLES + c] = state[k][0];
                scan_in[k] = state[k][0];
            end
            #(PERIOD * 3 / 4);
            for (int k = 0; k < CHAINS; k++)
                observed[k*MAX_CYCLES + c] = scan_out[k];
            #(PERIOD / 8);
            if (c % 500 == 499) begin
                $display("scan_flush: %0d of %0d cycles shifted", c + 1, cycles);
                $fflush;
            end
        end

        // Compare each chain against its own length
        failed = 0;
        for (int k = 0; k < CHAINS; k++) begin
            for (int c = length[k]; c < cycles; c++) begin
                logic expected;
                logic got;
                expected = pattern[k*MAX_CYCLES + c - length[k]];
                got = observed[k*MAX_CYCLES + c];
                if (got !== expected) begin
                    if (errors[k] < 4)
                        $display("scan_flush: chain %0d, cycle %0d: scan_out = %b, expected %b (bit %0d of scan_in)",
                                 k, c, got, expected, c - length[k]);
                    errors[k]++;
                end
            end
            if (errors[k] == 0) begin
                $display("scan_flush: chain %0d ok, %0d flops, %0d bits compared", k, length[k], cycles - length[k]);
            end else begin
                int delay;
                failed++;
                delay = find_delay(k);
                if (delay > 0)
                    $display("scan_flush: chain %0d FAILED, %0d bad bits, it returns the pattern after %0d cycles, not %0d",
                             k, errors[k], delay, length[k]);
                else
                    $display("scan_flush: chain %0d FAILED, %0d bad bits, the pattern never comes back whole",
                             k, errors[k]);
            end
        end

        if (failed == 0)
            $display("scan_flush: PASS, %0d chains", CHAINS);
        else
            $display("scan_flush: FAIL, %0d of %0d chains", failed, CHAINS);
        $finish;
    end

endmodule
