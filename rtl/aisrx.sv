// Mushroom-AISRX: AIS message 27 burst receiver, four streams, LANES correlation lanes
module aisrx #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        aclk,
    input  logic        aresetn,

    input  logic        ch_strobe,
    input  logic [47:0] ch_i,
    input  logic [47:0] ch_q,
    output logic [15:0] ch_gain,

    input  logic [11:0] s_axi_awaddr,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [11:0] s_axi_araddr,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic        irq,

    output logic [31:0] msg_data,
    output logic        msg_valid,
    output logic        msg_last,
    input  logic        msg_ready,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // Lane metric threshold out of reset, from the model's noise study
    localparam logic [23:0] THRESHOLD_RESET = 24'h001000;

    // Chains are stitched after synthesis
    assign scan_out = '0;

    // Resets
    logic core_rst_n;
    logic axi_rst_n;

    aisrx_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    aisrx_reset_sync u_axi_reset (
        .clk       (aclk),
        .rst_n_in  (aresetn),
        .test_mode (test_mode),
        .rst_n_out (axi_rst_n)
    );

    // Configuration
    logic        cfg_run;
    logic [3:0]  cfg_span;
    logic [1:0]  cfg_pass_limit;
    logic [23:0] cfg_threshold;
    logic        cfg_gain_auto;
    logic [15:0] cfg_gain_manual;
    logic [6:0]  cfg_gain_delay;
    logic        hop_max_clear;

    // Capture to ring and scheduler
    logic         cap_req;
    logic [8:0]   cap_addr;
    logic [3:0]   cap_wmask;
    logic [127:0] cap_wdata;
    logic [31:0]  sample_count;
    logic         hop_tick;
    logic [31:0]  hop_newest;
    logic [255:0] gain_hist;
    logic [6:0]   gain_delay;

    // Scheduler
    logic             busy;
    logic             primed;
    logic [31:0]      hop_last;
    logic [31:0]      hop_max;
    logic             overrun_event;
    logic             flush;
    logic [31:0]      block_start;
    logic [3:0]       hop_span;
    logic             fft_start;
    logic [1:0]       fft_stream;
    logic             fft_done;
    logic [LANES-1:0] lane_start;
    logic [1:0]       job_stream;
    logic [4:0]       job_index;
    logic [LANES-1:0] lane_done;
    logic             dec_start;
    logic [1:0]       dec_stream;
    logic [1:0]       dec_pass;
    logic             dec_done;
    logic             dec_next;

    // Ring clients
    logic        can_req;
    logic [1:0]  can_stream;
    logic [8:0]  can_addr;
    logic        can_we;
    logic [3:0]  can_wmask;
    logic [31:0] can_wdata;
    logic        can_gnt;
    logic [31:0] can_rdata;
    logic        can_rvalid;
    logic        dec_ring_req;
    logic [1:0]  dec_ring_stream;
    logic [8:0]  dec_ring_addr;
    logic        dec_ring_gnt;
    logic [31:0] dec_ring_rdata;
    logic        dec_ring_rvalid;
    logic        fft_ring_req;
    logic [1:0]  fft_ring_stream;
    logic [8:0]  fft_ring_addr;
    logic        fft_ring_gnt;
    logic [31:0] fft_ring_rdata;
    logic        fft_ring_rvalid;

    // Spectrum banks
    logic                 fft_spec_read;
    logic                 fft_spec_read_bank;
    logic [8:0]           fft_spec_read_addr;
    logic                 fft_spec_write;
    logic                 fft_spec_write_bank;
    logic [8:0]           fft_spec_write_addr;
    logic [31:0]          fft_spec_wdata;
    logic [31:0]          fft_spec_rdata;
    logic [LANES-1:0]     lane_spec_req;
    logic [LANES-1:0]     lane_spec_bank;
    logic [9*LANES-1:0]   lane_spec_addr;
    logic [31:0]          lane_spec_rdata;

    // Reference and candidates
    logic [LANES-1:0]     lane_ref_req;
    logic [8*LANES-1:0]   lane_ref_addr;
    logic [LANES-1:0]     lane_ref_rvalid;
    logic [LANES-1:0]     lane_cand_req;
    logic [8*LANES-1:0]   lane_cand_addr;
    logic [32*LANES-1:0]  lane_cand_wdata;
    logic [LANES-1:0]     lane_cand_gnt;
    logic                 dec_cand_req;
    logic [7:0]           dec_cand_addr;
    logic                 dec_cand_gnt;
    logic                 dec_cand_rvalid;
    logic                 win_req;
    logic                 win_we;
    logic [8:0]           win_addr;
    logic [31:0]          win_wdata;
    logic [3:0]           win_wstrb;
    logic                 win_gnt;
    logic                 win_rvalid;
    logic [31:0]          refcand_rdata;

    // Decode, cancel, records
    logic         rec_push;
    logic [159:0] rec_data;
    logic         crc_fail;
    logic         cancel_start;
    logic [1:0]   cancel_stream;
    logic [31:0]  cancel_time;
    logic [15:0]  cancel_step;
    logic [7:0]   cancel_symbols;
    logic [173:0] cancel_levels;
    logic         cancel_done;
    logic [11:0]  cancel_amplitude;
    logic [1:0]   cancel_shift;
    logic [15:0]  cancel_located_step;
    logic [31:0]  dropped_count;
    logic         record_event;
    logic         dropped_event;

    // Sample capture and gain
    aisrx_capture u_capture (
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .ch_strobe       (ch_strobe),
        .ch_i            (ch_i),
        .ch_q            (ch_q),
        .ch_gain         (ch_gain),
        .cfg_gain_auto   (cfg_gain_auto),
        .cfg_gain_manual (cfg_gain_manual),
        .cfg_gain_delay  (cfg_gain_delay),
        .cap_req         (cap_req),
        .cap_addr        (cap_addr),
        .cap_wmask       (cap_wmask),
        .cap_wdata       (cap_wdata),
        .sample_count    (sample_count),
        .hop_tick        (hop_tick),
        .hop_newest      (hop_newest),
        .gain_hist       (gain_hist),
        .gain_delay      (gain_delay)
    );

    // Sample ring
    aisrx_ring u_ring (
        .clk        (clk),
        .core_rst_n (core_rst_n),
        .sample_count (sample_count),
        .block_start  (block_start),
        .cap_req    (cap_req),
        .cap_addr   (cap_addr),
        .cap_wmask  (cap_wmask),
        .cap_wdata  (cap_wdata),
        .can_req    (can_req),
        .can_stream (can_stream),
        .can_addr   (can_addr),
        .can_we     (can_we),
        .can_wmask  (can_wmask),
        .can_wdata  (can_wdata),
        .can_gnt    (can_gnt),
        .can_rdata  (can_rdata),
        .can_rvalid (can_rvalid),
        .dec_req    (dec_ring_req),
        .dec_stream (dec_ring_stream),
        .dec_addr   (dec_ring_addr),
        .dec_gnt    (dec_ring_gnt),
        .dec_rdata  (dec_ring_rdata),
        .dec_rvalid (dec_ring_rvalid),
        .fft_req    (fft_ring_req),
        .fft_stream (fft_ring_stream),
        .fft_addr   (fft_ring_addr),
        .fft_gnt    (fft_ring_gnt),
        .fft_rdata  (fft_ring_rdata),
        .fft_rvalid (fft_ring_rvalid)
    );

    // Hop scheduler
    aisrx_sched #(
        .LANES (LANES)
    ) u_sched (
        .clk           (clk),
        .core_rst_n    (core_rst_n),
        .run           (cfg_run),
        .span          (cfg_span),
        .pass_limit    (cfg_pass_limit),
        .hop_max_clear (hop_max_clear),
        .sample_count  (sample_count),
        .hop_tick      (hop_tick),
        .hop_newest    (hop_newest),
        .busy          (busy),
        .primed        (primed),
        .hop_last      (hop_last),
        .hop_max       (hop_max),
        .overrun_event (overrun_event),
        .flush         (flush),
        .block_start   (block_start),
        .hop_span      (hop_span),
        .fft_start     (fft_start),
        .fft_stream    (fft_stream),
        .fft_done      (fft_done),
        .lane_start    (lane_start),
        .job_stream    (job_stream),
        .job_index     (job_index),
        .lane_done     (lane_done),
        .dec_start     (dec_start),
        .dec_stream    (dec_stream),
        .dec_pass      (dec_pass),
        .dec_done      (dec_done),
        .dec_next      (dec_next)
    );

    // Forward FFT
    aisrx_fft u_fft (
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .test_enable     (scan_en),
        .flush           (flush),
        .start           (fft_start),
        .stream          (fft_stream),
        .block_addr      (block_start[9:0]),
        .done            (fft_done),
        .ring_req        (fft_ring_req),
        .ring_stream     (fft_ring_stream),
        .ring_addr       (fft_ring_addr),
        .ring_gnt        (fft_ring_gnt),
        .ring_rdata      (fft_ring_rdata),
        .ring_rvalid     (fft_ring_rvalid),
        .spec_read       (fft_spec_read),
        .spec_read_bank  (fft_spec_read_bank),
        .spec_read_addr  (fft_spec_read_addr),
        .spec_write      (fft_spec_write),
        .spec_write_bank (fft_spec_write_bank),
        .spec_write_addr (fft_spec_write_addr),
        .spec_wdata      (fft_spec_wdata),
        .spec_rdata      (fft_spec_rdata)
    );

    // Spectrum banks
    aisrx_spectrum #(
        .LANES (LANES)
    ) u_spectrum (
        .clk            (clk),
        .core_rst_n     (core_rst_n),
        .fft_read       (fft_spec_read),
        .fft_read_bank  (fft_spec_read_bank),
        .fft_read_addr  (fft_spec_read_addr),
        .fft_write      (fft_spec_write),
        .fft_write_bank (fft_spec_write_bank),
        .fft_write_addr (fft_spec_write_addr),
        .fft_wdata      (fft_spec_wdata),
        .fft_rdata      (fft_spec_rdata),
        .lane_req       (lane_spec_req),
        .lane_bank      (lane_spec_bank),
        .lane_addr      (lane_spec_addr),
        .lane_rdata     (lane_spec_rdata)
    );

    // Correlation lanes
    for (genvar l = 0; l < LANES; l++) begin : g_lane
        aisrx_lane u_lane (
            .clk         (clk),
            .core_rst_n  (core_rst_n),
            .test_enable (scan_en),
            .flush       (flush),
            .start       (lane_start[l]),
            .job_stream  (job_stream),
            .job_index   (job_index),
            .threshold   (cfg_threshold),
            .done        (lane_done[l]),
            .spec_req    (lane_spec_req[l]),
            .spec_bank   (lane_spec_bank[l]),
            .spec_addr   (lane_spec_addr[9*l +: 9]),
            .spec_rdata  (lane_spec_rdata),
            .ref_req     (lane_ref_req[l]),
            .ref_addr    (lane_ref_addr[8*l +: 8]),
            .ref_rvalid  (lane_ref_rvalid[l]),
            .ref_rdata   (refcand_rdata),
            .cand_req    (lane_cand_req[l]),
            .cand_addr   (lane_cand_addr[8*l +: 8]),
            .cand_wdata  (lane_cand_wdata[32*l +: 32]),
            .cand_gnt    (lane_cand_gnt[l])
        );
    end

    // Reference and candidate bank
    aisrx_refcand #(
        .LANES (LANES)
    ) u_refcand (
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .lane_ref_req    (lane_ref_req),
        .lane_ref_addr   (lane_ref_addr),
        .lane_ref_rvalid (lane_ref_rvalid),
        .lane_cand_req   (lane_cand_req),
        .lane_cand_addr  (lane_cand_addr),
        .lane_cand_wdata (lane_cand_wdata),
        .lane_cand_gnt   (lane_cand_gnt),
        .dec_cand_req    (dec_cand_req),
        .dec_cand_addr   (dec_cand_addr),
        .dec_cand_gnt    (dec_cand_gnt),
        .dec_cand_rvalid (dec_cand_rvalid),
        .win_req         (win_req),
        .win_we          (win_we),
        .win_addr        (win_addr),
        .win_wdata       (win_wdata),
        .win_wstrb       (win_wstrb),
        .win_gnt         (win_gnt),
        .win_rvalid      (win_rvalid),
        .rdata           (refcand_rdata)
    );

    // Decoder
    aisrx_decoder u_decoder (
        .clk              (clk),
        .core_rst_n       (core_rst_n),
        .test_enable      (scan_en),
        .flush            (flush),
        .dec_start        (dec_start),
        .dec_stream       (dec_stream),
        .dec_pass         (dec_pass),
        .dec_block_start  (block_start),
        .dec_span         (hop_span),
        .dec_done         (dec_done),
        .dec_next         (dec_next),
        .ring_req         (dec_ring_req),
        .ring_stream      (dec_ring_stream),
        .ring_addr        (dec_ring_addr),
        .ring_gnt         (dec_ring_gnt),
        .ring_rdata       (dec_ring_rdata),
        .ring_rvalid      (dec_ring_rvalid),
        .cand_req         (dec_cand_req),
        .cand_addr        (dec_cand_addr),
        .cand_gnt         (dec_cand_gnt),
        .cand_rdata       (refcand_rdata),
        .cand_rvalid      (dec_cand_rvalid),
        .gain_hist        (gain_hist),
        .gain_delay       (gain_delay),
        .rec_push         (rec_push),
        .rec_data         (rec_data),
        .crc_fail         (crc_fail),
        .cancel_start     (cancel_start),
        .cancel_stream    (cancel_stream),
        .cancel_time      (cancel_time),
        .cancel_step      (cancel_step),
        .cancel_symbols   (cancel_symbols),
        .cancel_levels    (cancel_levels),
        .cancel_done      (cancel_done),
        .cancel_amplitude (cancel_amplitude),
        .cancel_shift     (cancel_shift),
        .cancel_located_step (cancel_located_step)
    );

    // Canceller
    aisrx_canceller u_canceller (
        .clk              (clk),
        .core_rst_n       (core_rst_n),
        .test_enable      (scan_en),
        .flush            (flush),
        .cancel_start     (cancel_start),
        .cancel_stream    (cancel_stream),
        .cancel_time      (cancel_time),
        .cancel_step      (cancel_step),
        .cancel_symbols   (cancel_symbols),
        .cancel_levels    (cancel_levels),
        .gain_hist        (gain_hist),
        .gain_delay       (gain_delay),
        .cancel_done      (cancel_done),
        .cancel_amplitude (cancel_amplitude),
        .cancel_shift     (cancel_shift),
        .cancel_located_step (cancel_located_step),
        .can_req          (can_req),
        .can_we           (can_we),
        .can_stream       (can_stream),
        .can_addr         (can_addr),
        .can_wdata        (can_wdata),
        .can_wmask        (can_wmask),
        .can_gnt          (can_gnt),
        .can_rdata        (can_rdata),
        .can_rvalid       (can_rvalid)
    );

    // Record FIFO and message stream
    aisrx_msgout u_msgout (
        .clk           (clk),
        .core_rst_n    (core_rst_n),
        .rec_push      (rec_push),
        .rec_data      (rec_data),
        .msg_data      (msg_data),
        .msg_valid     (msg_valid),
        .msg_last      (msg_last),
        .msg_ready     (msg_ready),
        .dropped_count (dropped_count),
        .record_event  (record_event),
        .dropped_event (dropped_event)
    );

    // Registers and AXI4-Lite slave
    aisrx_regs #(
        .THRESHOLD_RESET (THRESHOLD_RESET)
    ) u_regs (
        .aclk            (aclk),
        .axi_rst_n       (axi_rst_n),
        .s_axi_awaddr    (s_axi_awaddr),
        .s_axi_awvalid   (s_axi_awvalid),
        .s_axi_awready   (s_axi_awready),
        .s_axi_wdata     (s_axi_wdata),
        .s_axi_wstrb     (s_axi_wstrb),
        .s_axi_wvalid    (s_axi_wvalid),
        .s_axi_wready    (s_axi_wready),
        .s_axi_bresp     (s_axi_bresp),
        .s_axi_bvalid    (s_axi_bvalid),
        .s_axi_bready    (s_axi_bready),
        .s_axi_araddr    (s_axi_araddr),
        .s_axi_arvalid   (s_axi_arvalid),
        .s_axi_arready   (s_axi_arready),
        .s_axi_rdata     (s_axi_rdata),
        .s_axi_rresp     (s_axi_rresp),
        .s_axi_rvalid    (s_axi_rvalid),
        .s_axi_rready    (s_axi_rready),
        .irq             (irq),
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .cfg_run         (cfg_run),
        .cfg_span        (cfg_span),
        .cfg_pass_limit  (cfg_pass_limit),
        .cfg_threshold   (cfg_threshold),
        .cfg_gain_auto   (cfg_gain_auto),
        .cfg_gain_manual (cfg_gain_manual),
        .cfg_gain_delay  (cfg_gain_delay),
        .busy            (busy),
        .primed          (primed),
        .sample_count    (sample_count),
        .ch_gain         (ch_gain),
        .hop_last        (hop_last),
        .hop_max         (hop_max),
        .hop_max_clear   (hop_max_clear),
        .dropped_count   (dropped_count),
        .record_event    (record_event),
        .overrun_event   (overrun_event),
        .dropped_event   (dropped_event),
        .crc_fail_event  (crc_fail),
        .win_req         (win_req),
        .win_we          (win_we),
        .win_addr        (win_addr),
        .win_wdata       (win_wdata),
        .win_wstrb       (win_wstrb),
        .win_gnt         (win_gnt),
        .win_rvalid      (win_rvalid),
        .win_rdata       (refcand_rdata)
    );

endmodule
