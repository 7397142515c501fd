// Sample ring: four 512x32 banks, one per stream, and the arbiter of port 0
// (port 1 is tied off). Capture writes all four banks in one cycle and is
// never stalled. Other clients are granted per bank in the order canceller,
// decoder, FFT, and read data is steered back two cycles after the grant.
// A canceller write never lands on a sample slot that the capture has
// rewritten since the hop's boundary.
module aisrx_ring (
    input  logic         clk,
    input  logic         core_rst_n,

    input  logic [31:0]  sample_count,
    input  logic [31:0]  block_start,

    input  logic         cap_req,
    input  logic [8:0]   cap_addr,
    input  logic [3:0]   cap_wmask,
    input  logic [127:0] cap_wdata,

    input  logic         can_req,
    input  logic [1:0]   can_stream,
    input  logic [8:0]   can_addr,
    input  logic         can_we,
    input  logic [3:0]   can_wmask,
    input  logic [31:0]  can_wdata,
    output logic         can_gnt,
    output logic [31:0]  can_rdata,
    output logic         can_rvalid,

    input  logic         dec_req,
    input  logic [1:0]   dec_stream,
    input  logic [8:0]   dec_addr,
    output logic         dec_gnt,
    output logic [31:0]  dec_rdata,
    output logic         dec_rvalid,

    input  logic         fft_req,
    input  logic [1:0]   fft_stream,
    input  logic [8:0]   fft_addr,
    output logic         fft_gnt,
    output logic [31:0]  fft_rdata,
    output logic         fft_rvalid
);

    logic [31:0] bank_rdata [4];

    // Capture fence
    // With strobes 64 cycles apart, samples N + 1 onward reach the slots just
    // below the block start B long before the hop ends, while a pass may still
    // cancel a burst there. A canceller write drops every half that already
    // holds such a sample. The count leads the ring write by one cycle, in
    // which the capture write holds every grant off.
    logic [2:0]  fence_segment;
    logic [10:0] fence_count;
    logic [1:0]  fence_taken;
    logic [3:0]  can_mask;

    always_ff @(posedge clk) begin
        fence_segment <= block_start[9:7] - 3'd1;
        fence_count <= sample_count[10:0] - block_start[10:0] - 11'd896;
    end

    for (genvar h = 0; h < 2; h++) begin : g_fence
        assign fence_taken[h] = can_addr[8:6] == fence_segment
                                && {4'd0, can_addr[5:0], 1'(h)} < fence_count;
    end

    assign can_mask = can_wmask & ~{{2{fence_taken[1]}}, {2{fence_taken[0]}}};

    // Grants
    assign can_gnt = can_req && !cap_req;
    assign dec_gnt = dec_req && !cap_req && !(can_req && can_stream == dec_stream);
    assign fft_gnt = fft_req && !cap_req && !(can_req && can_stream == fft_stream)
                     && !(dec_req && dec_stream == fft_stream);

    // Banks and port 0 steering
    for (genvar s = 0; s < 4; s++) begin : g_bank
        logic        can_here;
        logic        dec_here;
        logic        fft_here;
        logic        bank_cs;
        logic        bank_we;
        logic [3:0]  bank_wmask;
        logic [8:0]  bank_addr;
        logic [31:0] bank_wdata;
        logic [31:0] unused_rdata1;

        assign can_here = can_gnt && can_stream == 2'(s);
        assign dec_here = dec_gnt && dec_stream == 2'(s);
        assign fft_here = fft_gnt && fft_stream == 2'(s);

        assign bank_cs = cap_req || can_here || dec_here || fft_here;
        assign bank_we = cap_req || (can_here && can_we);
        assign bank_wmask = cap_req ? cap_wmask : can_mask;
        assign bank_wdata = cap_req ? cap_wdata[32*s +: 32] : can_wdata;

        always_comb begin
            if (cap_req)
                bank_addr = cap_addr;
            else if (can_here)
                bank_addr = can_addr;
            else if (dec_here)
                bank_addr = dec_addr;
            else
                bank_addr = fft_addr;
        end

        aisrx_sram_512x32 u_sram (
            .clk    (clk),
            .cs0    (bank_cs),
            .we0    (bank_we),
            .wmask0 (bank_wmask),
            .addr0  (bank_addr),
            .wdata0 (bank_wdata),
            .rdata0 (bank_rdata[s]),
            .cs1    (1'b0),
            .addr1  (9'd0),
            .rdata1 (unused_rdata1)
        );
    end

    // Read return
    logic [1:0] can_pending;
    logic [1:0] dec_pending;
    logic [1:0] fft_pending;
    logic [1:0] can_stream_d1;
    logic [1:0] can_stream_d2;
    logic [1:0] dec_stream_d1;
    logic [1:0] dec_stream_d2;
    logic [1:0] fft_stream_d1;
    logic [1:0] fft_stream_d2;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            can_pending <= 2'b00;
            dec_pending <= 2'b00;
            fft_pending <= 2'b00;
        end else begin
            can_pending <= {can_pending[0], can_gnt && !can_we};
            dec_pending <= {dec_pending[0], dec_gnt};
            fft_pending <= {fft_pending[0], fft_gnt};
        end
    end

    always_ff @(posedge clk) begin
        can_stream_d1 <= can_stream;
        can_stream_d2 <= can_stream_d1;
        dec_stream_d1 <= dec_stream;
        dec_stream_d2 <= dec_stream_d1;
        fft_stream_d1 <= fft_stream;
        fft_stream_d2 <= fft_stream_d1;
    end

    assign can_rvalid = can_pending[1];
    assign dec_rvalid = dec_pending[1];
    assign fft_rvalid = fft_pending[1];
    assign can_rdata = bank_rdata[can_stream_d2];
    assign dec_rdata = bank_rdata[dec_stream_d2];
    assign fft_rdata = bank_rdata[fft_stream_d2];

endmodule
