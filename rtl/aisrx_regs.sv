// AXI4-Lite slave and register file. The slave runs on aclk and takes one
// access at a time (a write before a read that arrives with it), then hands it
// to the clk side by a request toggle. The clk side performs it on the
// registers or the reference/candidate window and answers by a response
// toggle. The two clocks are synchronous, so the toggles and the request and
// response registers cross as plain timed paths.
module aisrx_regs #(
    parameter logic [23:0] THRESHOLD_RESET = 24'h001000
) (
    input  logic        aclk,
    input  logic        axi_rst_n,

    // Byte address bits [1:0] are ignored, since every access is a word.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] s_axi_awaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] s_axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic        irq,

    input  logic        clk,
    input  logic        core_rst_n,

    output logic        cfg_run,
    output logic [3:0]  cfg_span,
    output logic [1:0]  cfg_pass_limit,
    output logic [23:0] cfg_threshold,
    output logic        cfg_gain_auto,
    output logic [15:0] cfg_gain_manual,
    output logic [6:0]  cfg_gain_delay,

    input  logic        busy,
    input  logic        primed,
    input  logic [31:0] sample_count,
    input  logic [15:0] ch_gain,
    input  logic [31:0] hop_last,
    input  logic [31:0] hop_max,
    output logic        hop_max_clear,
    input  logic [31:0] dropped_count,

    input  logic        record_event,
    input  logic        overrun_event,
    input  logic        dropped_event,
    input  logic        crc_fail_event,

    output logic        win_req,
    output logic        win_we,
    output logic [8:0]  win_addr,
    output logic [31:0] win_wdata,
    output logic [3:0]  win_wstrb,
    input  logic        win_gnt,
    input  logic        win_rvalid,
    input  logic [31:0] win_rdata
);

    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    localparam logic [7:0] CTRL        = 8'h00;
    localparam logic [7:0] STATUS      = 8'h01;
    localparam logic [7:0] SPAN        = 8'h02;
    localparam logic [7:0] PASSES      = 8'h03;
    localparam logic [7:0] THRESHOLD   = 8'h04;
    localparam logic [7:0] GAIN_CTRL   = 8'h05;
    localparam logic [7:0] GAIN_MANUAL = 8'h06;
    localparam logic [7:0] GAIN_DELAY  = 8'h07;
    localparam logic [7:0] GAIN        = 8'h08;
    localparam logic [7:0] TIME        = 8'h09;
    localparam logic [7:0] HOP_LAST    = 8'h0A;
    localparam logic [7:0] HOP_MAX     = 8'h0B;
    localparam logic [7:0] OVERRUNS    = 8'h0C;
    localparam logic [7:0] DROPPED     = 8'h0D;
    localparam logic [7:0] CRC_FAILS   = 8'h0E;
    localparam logic [7:0] IRQ_ENABLE  = 8'h0F;
    localparam logic [7:0] IRQ_STATUS  = 8'h10;

    // Request and response crossing
    logic        req_toggle;
    logic        req_we;
    logic [9:0]  req_word;
    logic [31:0] req_wdata;
    logic [3:0]  req_wstrb;
    logic        resp_toggle;
    logic        resp_error;
    logic [31:0] resp_rdata;

    // AXI side on aclk

    typedef enum logic [1:0] {
        AXI_IDLE,
        AXI_ACCEPT,
        AXI_WAIT,
        AXI_RESPOND
    } axi_state_t;

    axi_state_t  axi_state;
    logic        awready_q;
    logic        wready_q;
    logic        arready_q;
    logic        bvalid_q;
    logic        rvalid_q;
    logic        axi_write;
    logic        resp_seen;
    logic        handshake;
    logic [1:0]  axi_resp;
    logic [3:0]  irq_status;
    logic [3:0]  irq_enable;

    assign handshake = axi_write ? s_axi_awvalid && s_axi_wvalid : s_axi_arvalid;

    // core_rst_n is a clk register read directly on aclk. It is a timed
    // single-cycle path, like the toggles, and no synchronizer is wanted.
    always_ff @(posedge aclk) begin
        if (!axi_rst_n) begin
            axi_state <= AXI_IDLE;
            axi_write <= 1'b0;
            awready_q <= 1'b0;
            wready_q <= 1'b0;
            arready_q <= 1'b0;
            bvalid_q <= 1'b0;
            rvalid_q <= 1'b0;
            req_toggle <= 1'b0;
            resp_seen <= 1'b0;
        end else begin
            case (axi_state)
                AXI_IDLE: begin
                    if (core_rst_n && s_axi_awvalid && s_axi_wvalid) begin
                        axi_write <= 1'b1;
                        awready_q <= 1'b1;
                        wready_q <= 1'b1;
                        axi_state <= AXI_ACCEPT;
                    end else if (core_rst_n && s_axi_arvalid) begin
                        axi_write <= 1'b0;
                        arready_q <= 1'b1;
                        axi_state <= AXI_ACCEPT;
                    end
                end

                AXI_ACCEPT: begin
                    awready_q <= 1'b0;
                    wready_q <= 1'b0;
                    arready_q <= 1'b0;
                    if (!handshake) begin
                        axi_state <= AXI_IDLE;
                    end else if (!core_rst_n) begin
                        bvalid_q <= axi_write;
                        rvalid_q <= !axi_write;
                        axi_state <= AXI_RESPOND;
                    end else begin
                        req_toggle <= !req_toggle;
                        axi_state <= AXI_WAIT;
                    end
                end

                AXI_WAIT: begin
                    if (!core_rst_n || resp_toggle != resp_seen) begin
                        resp_seen <= resp_toggle;
                        bvalid_q <= axi_write;
                        rvalid_q <= !axi_write;
                        axi_state <= AXI_RESPOND;
                    end
                end

                AXI_RESPOND: begin
                    if ((bvalid_q && s_axi_bready) || (rvalid_q && s_axi_rready)) begin
                        bvalid_q <= 1'b0;
                        rvalid_q <= 1'b0;
                        axi_state <= AXI_IDLE;
                    end
                end

                default: axi_state <= AXI_IDLE;
            endcase

            // Both toggle pairs restart from zero while the core is in reset,
            // so a response the core sent just before its reset is dropped.
            if (!core_rst_n) begin
                req_toggle <= 1'b0;
                resp_seen <= 1'b0;
            end
        end
    end

    // Request fields
    always_ff @(posedge aclk) begin
        if (axi_state == AXI_ACCEPT) begin
            req_we <= axi_write;
            req_word <= axi_write ? s_axi_awaddr[11:2] : s_axi_araddr[11:2];
            req_wdata <= s_axi_wdata;
            req_wstrb <= s_axi_wstrb;
        end
    end

    // Response fields
    always_ff @(posedge aclk) begin
        if (axi_state == AXI_ACCEPT && !core_rst_n) begin
            s_axi_rdata <= '0;
        end else if (axi_state == AXI_WAIT && !core_rst_n) begin
            s_axi_rdata <= '0;
        end else if (axi_state == AXI_WAIT && resp_toggle != resp_seen) begin
            s_axi_rdata <= resp_rdata;
        end
    end

    // The response code drives bresp and rresp, which must be known from reset.
    always_ff @(posedge aclk) begin
        if (!axi_rst_n)
            axi_resp <= OKAY;
        else if (axi_state == AXI_ACCEPT && !core_rst_n)
            axi_resp <= SLVERR;
        else if (axi_state == AXI_WAIT && !core_rst_n)
            axi_resp <= SLVERR;
        else if (axi_state == AXI_WAIT && resp_toggle != resp_seen)
            axi_resp <= resp_error ? SLVERR : OKAY;
    end

    // Handshake outputs drop in the very cycle axi_rst_n falls, rather than
    // one cycle later through the synchronous reset.
    assign s_axi_awready = awready_q && axi_rst_n;
    assign s_axi_wready = wready_q && axi_rst_n;
    assign s_axi_arready = arready_q && axi_rst_n;
    assign s_axi_bvalid = bvalid_q && axi_rst_n;
    assign s_axi_rvalid = rvalid_q && axi_rst_n;
    assign s_axi_bresp = axi_resp;
    assign s_axi_rresp = axi_resp;

    // Interrupt
    always_ff @(posedge aclk) begin
        if (!axi_rst_n)
            irq <= 1'b0;
        else
            irq <= |(irq_status & irq_enable);
    end

    // Core side on clk

    typedef enum logic [1:0] {
        CORE_IDLE,
        CORE_DECODE,
        CORE_WINDOW,
        CORE_WINDOW_READ
    } core_state_t;

    core_state_t core_state;
    logic        link_up;
    logic        req_seen;
    logic        core_we;
    logic [9:0]  core_word;
    logic [31:0] core_wdata;
    logic [3:0]  core_wstrb;

    // axi_rst_n is an aclk register read directly on clk (timed path)
    assign link_up = core_rst_n && axi_rst_n;

    // Decode
    logic        region_regs;
    logic        region_ref;
    logic        region_cand;
    logic [7:0]  index;
    logic        reg_known;
    logic        reg_read_only;
    logic        reg_error;
    logic        window_error;
    logic        reg_write;
    logic [31:0] reg_rdata;

    assign index = core_word[7:0];
    assign region_regs = core_word[9:8] == 2'b00;
    assign region_ref = core_word[9:8] == 2'b01;
    assign region_cand = core_word[9:8] == 2'b10;
    assign reg_known = region_regs && index <= IRQ_STATUS;
    assign reg_read_only = index == STATUS || index == GAIN || index == TIME || index == HOP_LAST
                           || index == OVERRUNS || index == DROPPED || index == CRC_FAILS;
    assign reg_error = !reg_known || (core_we && (reg_read_only || core_wstrb != 4'hF));
    assign window_error = core_we && (region_cand || cfg_run || busy);
    assign reg_write = link_up && core_state == CORE_DECODE && region_regs && core_we && !reg_error;

    // Access sequencing
    always_ff @(posedge clk) begin
        if (!link_up) begin
            core_state <= CORE_IDLE;
            req_seen <= 1'b0;
            resp_toggle <= 1'b0;
            win_req <= 1'b0;
        end else begin
            case (core_state)
                CORE_IDLE: begin
                    if (req_toggle != req_seen) begin
                        req_seen <= req_toggle;
                        core_state <= CORE_DECODE;
                    end
                end

                CORE_DECODE: begin
                    if (region_regs || !(region_ref || region_cand) || window_error) begin
                        resp_toggle <= !resp_toggle;
                        core_state <= CORE_IDLE;
                    end else begin
                        win_req <= 1'b1;
                        core_state <= CORE_WINDOW;
                    end
                end

                CORE_WINDOW: begin
                    if (win_gnt) begin
                        win_req <= 1'b0;
                        if (core_we) begin
                            resp_toggle <= !resp_toggle;
                            core_state <= CORE_IDLE;
                        end else begin
                            core_state <= CORE_WINDOW_READ;
                        end
                    end
                end

                CORE_WINDOW_READ: begin
                    if (win_rvalid) begin
                        resp_toggle <= !resp_toggle;
                        core_state <= CORE_IDLE;
                    end
                end

                default: core_state <= CORE_IDLE;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (core_state == CORE_IDLE) begin
            core_we <= req_we;
            core_word <= req_word;
            core_wdata <= req_wdata;
            core_wstrb <= req_wstrb;
        end
    end

    always_ff @(posedge clk) begin
        if (core_state == CORE_DECODE) begin
            if (region_regs) begin
                resp_error <= reg_error;
                resp_rdata <= reg_error || core_we ? 32'd0 : reg_rdata;
            end else begin
                resp_error <= !(region_ref || region_cand) || window_error;
                resp_rdata <= '0;
            end
        end else if (core_state == CORE_WINDOW_READ && win_rvalid) begin
            resp_error <= 1'b0;
            resp_rdata <= win_rdata;
        end
    end

    assign win_we = core_we;
    assign win_addr = {region_cand, index};
    assign win_wdata = core_wdata;
    assign win_wstrb = core_wstrb;

    // Configuration registers
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            cfg_run <= 1'b0;
            cfg_span <= 4'd13;
            cfg_pass_limit <= 2'd3;
            cfg_threshold <= THRESHOLD_RESET;
            cfg_gain_auto <= 1'b1;
            cfg_gain_manual <= 16'h8888;
            cfg_gain_delay <= 7'd16;
            irq_enable <= '0;
        end else if (reg_write) begin
            case (index)
                CTRL:        cfg_run <= core_wdata[0];
                SPAN:        cfg_span <= core_wdata > 32'd13 ? 4'd13 : core_wdata[3:0];
                PASSES:      cfg_pass_limit <= core_wdata[1:0] == 2'd0 ? 2'd1 : core_wdata[1:0];
                THRESHOLD:   cfg_threshold <= core_wdata[23:0];
                GAIN_CTRL:   cfg_gain_auto <= core_wdata[0];
                GAIN_MANUAL: cfg_gain_manual <= core_wdata[15:0];
                GAIN_DELAY:  cfg_gain_delay <= core_wdata[6:0];
                IRQ_ENABLE:  irq_enable <= core_wdata[3:0];
                default:     ;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (!core_rst_n)
            hop_max_clear <= 1'b0;
        else
            hop_max_clear <= reg_write && index == HOP_MAX;
    end

    // Counters and interrupt status
    logic [31:0] overruns;
    logic [31:0] crc_fails;
    logic [3:0]  irq_events;
    logic [3:0]  irq_cleared;

    assign irq_events = {crc_fail_event, dropped_event, overrun_event, record_event};
    assign irq_cleared = reg_write && index == IRQ_STATUS ? core_wdata[3:0] : 4'd0;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            overruns <= '0;
            crc_fails <= '0;
            irq_status <= '0;
        end else begin
            if (overrun_event && overruns != '1)
                overruns <= overruns + 32'd1;
            if (crc_fail_event && crc_fails != '1)
                crc_fails <= crc_fails + 32'd1;
            irq_status <= (irq_status & ~irq_cleared) | irq_events;
        end
    end

    // Read mux
    always_comb begin
        case (index)
            CTRL:        reg_rdata = {31'd0, cfg_run};
            STATUS:      reg_rdata = {30'd0, primed, busy};
            SPAN:        reg_rdata = {28'd0, cfg_span};
            PASSES:      reg_rdata = {30'd0, cfg_pass_limit};
            THRESHOLD:   reg_rdata = {8'd0, cfg_threshold};
            GAIN_CTRL:   reg_rdata = {31'd0, cfg_gain_auto};
            GAIN_MANUAL: reg_rdata = {16'd0, cfg_gain_manual};
            GAIN_DELAY:  reg_rdata = {25'd0, cfg_gain_delay};
            GAIN:        reg_rdata = {16'd0, ch_gain};
            TIME:        reg_rdata = sample_count;
            HOP_LAST:    reg_rdata = hop_last;
            HOP_MAX:     reg_rdata = hop_max;
            OVERRUNS:    reg_rdata = overruns;
            DROPPED:     reg_rdata = dropped_count;
            CRC_FAILS:   reg_rdata = crc_fails;
            IRQ_ENABLE:  reg_rdata = {28'd0, irq_enable};
            IRQ_STATUS:  reg_rdata = {28'd0, irq_status};
            default:     reg_rdata = '0;
        endcase
    end

endmodule
