// Reference and candidate memory: one 512x32, port 0 only. Reference words
// sit at 0..255 and the candidate table at 256..511. Port 0 goes to lane
// reference reads first (never stalled), then lane candidate writes, decoder
// candidate reads and the register window. All reads share one rdata, qualified
// by a per-client rvalid two cycles after the grant.
module aisrx_refcand #(
    parameter int LANES = 2
) (
    input  logic                 clk,
    input  logic                 core_rst_n,

    input  logic [LANES-1:0]     lane_ref_req,
    input  logic [8*LANES-1:0]   lane_ref_addr,
    output logic [LANES-1:0]     lane_ref_rvalid,

    input  logic [LANES-1:0]     lane_cand_req,
    input  logic [8*LANES-1:0]   lane_cand_addr,
    input  logic [32*LANES-1:0]  lane_cand_wdata,
    output logic [LANES-1:0]     lane_cand_gnt,

    input  logic                 dec_cand_req,
    input  logic [7:0]           dec_cand_addr,
    output logic                 dec_cand_gnt,
    output logic                 dec_cand_rvalid,

    input  logic                 win_req,
    input  logic                 win_we,
    input  logic [8:0]           win_addr,
    input  logic [31:0]          win_wdata,
    input  logic [3:0]           win_wstrb,
    output logic                 win_gnt,
    output logic                 win_rvalid,

    output logic [31:0]          rdata
);

    logic             ref_any;
    logic [LANES-1:0] ref_gnt;
    logic             cand_any;
    logic             mem_cs;
    logic             mem_we;
    logic [3:0]       mem_wmask;
    logic [8:0]       mem_addr;
    logic [31:0]      mem_wdata;
    logic [31:0]      unused_rdata1;

    // Arbiter
    always_comb begin
        ref_gnt = '0;
        cand_any = 1'b0;
        lane_cand_gnt = '0;
        mem_we = 1'b0;
        mem_wmask = 4'hF;
        mem_addr = '0;
        mem_wdata = win_wdata;

        for (int l = LANES - 1; l >= 0; l--) begin
            if (lane_ref_req[l]) begin
                ref_gnt = '0;
                ref_gnt[l] = 1'b1;
                mem_addr = {1'b0, lane_ref_addr[8*l +: 8]};
            end
        end
        ref_any = |lane_ref_req;

        if (!ref_any) begin
            for (int l = LANES - 1; l >= 0; l--) begin
                if (lane_cand_req[l]) begin
                    lane_cand_gnt = '0;
                    lane_cand_gnt[l] = 1'b1;
                    mem_addr = {1'b1, lane_cand_addr[8*l +: 8]};
                    mem_wdata = lane_cand_wdata[32*l +: 32];
                end
            end
            cand_any = |lane_cand_req;
            mem_we = cand_any;
        end

        dec_cand_gnt = dec_cand_req && !ref_any && !cand_any;
        win_gnt = win_req && !ref_any && !cand_any && !dec_cand_req;

        if (dec_cand_gnt) begin
            mem_addr = {1'b1, dec_cand_addr};
        end else if (win_gnt) begin
            mem_addr = win_addr;
            mem_we = win_we;
            mem_wmask = win_wstrb;
        end

        mem_cs = ref_any || cand_any || dec_cand_gnt || win_gnt;
    end

    aisrx_sram_512x32 u_sram (
        .clk    (clk),
        .cs0    (mem_cs),
        .we0    (mem_we),
        .wmask0 (mem_wmask),
        .addr0  (mem_addr),
        .wdata0 (mem_wdata),
        .rdata0 (rdata),
        .cs1    (1'b0),
        .addr1  (9'd0),
        .rdata1 (unused_rdata1)
    );

    // Read valid pipeline
    logic [LANES-1:0] ref_pending;
    logic             dec_pending;
    logic             win_pending;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            ref_pending <= '0;
            lane_ref_rvalid <= '0;
            dec_pending <= 1'b0;
            dec_cand_rvalid <= 1'b0;
            win_pending <= 1'b0;
            win_rvalid <= 1'b0;
        end else begin
            ref_pending <= ref_gnt;
            lane_ref_rvalid <= ref_pending;
            dec_pending <= dec_cand_gnt;
            dec_cand_rvalid <= dec_pending;
            win_pending <= win_gnt && !win_we;
            win_rvalid <= win_pending;
        end
    end

    // Lanes are started 300 cycles apart, so their reference reads never meet.
    always_ff @(posedge clk) begin
        if (core_rst_n)
            assert ($countones(lane_ref_req) <= 1) else $error("refcand: two lanes read the reference in one cycle");
    end

endmodule
