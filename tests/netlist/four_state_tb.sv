// Four-state reset check of an aisrx netlist
`timescale 1ns/1ps

module four_state_tb;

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

    // Clocks
    // aclk toggles on every rising edge of clk, so the two rising edges line up as
    // they do behind the external divider.
    initial begin
        clk = 1'b0;
        aclk = 1'b0;
        forever begin
            #6.51;
            clk = 1'b1;
            aclk = ~aclk;
            #6.51;
            clk = 1'b0;
        end
    end

    // Idle inputs
    initial begin
        ch_strobe = 1'b0;
        ch_i = '0;
        ch_q = '0;
        s_axi_awaddr = '0;
        s_axi_awvalid = 1'b0;
        s_axi_wdata = '0;
        s_axi_wstrb = '0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b1;
        s_axi_araddr = '0;
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b1;
        msg_ready = 1'b1;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
    end

    // Control outputs under check
    localparam int SIGNALS = 11;
    wire [15:0] observed [SIGNALS];
    string      label    [SIGNALS];
    int         width    [SIGNALS];

    assign observed[0]  = {15'd0, msg_valid};
    assign observed[1]  = {15'd0, msg_last};
    assign observed[2]  = {15'd0, irq};
    assign observed[3]  = {15'd0, s_axi_awready};
    assign observed[4]  = {15'd0, s_axi_wready};
    assign observed[5]  = {15'd0, s_axi_bvalid};
    assign observed[6]  = {14'd0, s_axi_bresp};
    assign observed[7]  = {15'd0, s_axi_arready};
    assign observed[8]  = {15'd0, s_axi_rvalid};
    assign observed[9]  = {14'd0, s_axi_rresp};
    assign observed[10] = ch_gain;

    initial begin
        label[0]  = "msg_valid";
        label[1]  = "msg_last";
        label[2]  = "irq";
        label[3]  = "s_axi_awready";
        label[4]  = "s_axi_wready";
        label[5]  = "s_axi_bvalid";
        label[6]  = "s_axi_bresp";
        label[7]  = "s_axi_arready";
        label[8]  = "s_axi_rvalid";
        label[9]  = "s_axi_rresp";
        label[10] = "ch_gain";
        for (int s = 0; s < SIGNALS; s++)
            width[s] = 1;
        width[6] = 2;
        width[9] = 2;
        width[10] = 16;
    end

    // Reset, then watch
    int reset_cycles;
    int check_cycles;
    int errors;
    int first_bad [SIGNALS];
    realtime core_release;
    string   value;

    initial begin
        if (!$value$plusargs("reset_cycles=%d", reset_cycles))
            reset_cycles = 8;
        if (!$value$plusargs("check_cycles=%d", check_cycles))
            check_cycles = 600;
        errors = 0;
        for (int s = 0; s < SIGNALS; s++)
            first_bad[s] = -1;

        $timeformat(-9, 2, " ns", 0);
        rst_n = 1'b0;
        aresetn = 1'b0;

        // Both ports are released on a falling edge of clk, after reset_cycles of their
        // own clock, so aresetn stays low twice as long as rst_n.
        repeat (reset_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_release = $realtime;
        repeat (reset_cycles) @(posedge clk);
        @(negedge clk);
        aresetn = 1'b1;
        $display("four_state: rst_n released at %t, aresetn at %t (%0d cycles of each clock)",
                 core_release, $realtime, reset_cycles);

        for (int cycle = 0; cycle < check_cycles; cycle++) begin
            @(negedge clk);
            for (int s = 0; s < SIGNALS; s++) begin
                if (^observed[s] === 1'bx) begin
                    errors++;
                    if (first_bad[s] < 0) begin
                        first_bad[s] = cycle;
                        value = $sformatf("%b", observed[s]);
                        $display("four_state: %s = %s at %t (clk cycle %0d after release)",
                                 label[s], value.substr(16 - width[s], 15), $realtime, cycle);
                    end
                end
            end
        end

        if (errors == 0) begin
            $display("four_state: PASS, %0d control outputs free of X and Z over %0d clk cycles",
                     SIGNALS, check_cycles);
        end else begin
            for (int s = 0; s < SIGNALS; s++)
                if (first_bad[s] >= 0)
                    $display("four_state: %s unknown from clk cycle %0d", label[s], first_bad[s]);
            $display("four_state: FAIL, %0d unknown samples", errors);
        end
        $finish;
    end

endmodule
