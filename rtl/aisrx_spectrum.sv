// Spectrum banks: bin k of stream s in bank k mod 2 at address 128 s + k / 2.
// Port 0 belongs to the FFT, port 1 to the lanes' first stage.
module aisrx_spectrum #(
    parameter int LANES = 2
) (
    input  logic               clk,
    input  logic               core_rst_n,

    input  logic               fft_read,
    input  logic               fft_read_bank,
    input  logic [8:0]         fft_read_addr,
    input  logic               fft_write,
    input  logic               fft_write_bank,
    input  logic [8:0]         fft_write_addr,
    input  logic [31:0]        fft_wdata,
    output logic [31:0]        fft_rdata,

    input  logic [LANES-1:0]   lane_req,
    input  logic [LANES-1:0]   lane_bank,
    input  logic [9*LANES-1:0] lane_addr,
    output logic [31:0]        lane_rdata
);

    logic [31:0] port0_rdata [2];
    logic [31:0] port1_rdata [2];
    logic        lane_any;
    logic        lane_bank_any;
    logic [8:0]  lane_addr_any;

    // Lane request merge
    // At most one lane reads in a cycle, so the requests are simply ORed.
    always_comb begin
        lane_bank_any = 1'b0;
        lane_addr_any = '0;
        for (int l = 0; l < LANES; l++) begin
            lane_bank_any = lane_bank_any | (lane_req[l] & lane_bank[l]);
            lane_addr_any = lane_addr_any | ({9{lane_req[l]}} & lane_addr[9*l +: 9]);
        end
    end

    assign lane_any = |lane_req;

    for (genvar b = 0; b < 2; b++) begin : g_bank
        logic       read_here;
        logic       write_here;
        logic [8:0] port0_addr;

        assign read_here = fft_read && fft_read_bank == 1'(b);
        assign write_here = fft_write && fft_write_bank == 1'(b);
        assign port0_addr = write_here ? fft_write_addr : fft_read_addr;

        aisrx_sram_512x32 u_sram (
            .clk    (clk),
            .cs0    (read_here || write_here),
            .we0    (write_here),
            .wmask0 (4'hF),
            .addr0  (port0_addr),
            .wdata0 (fft_wdata),
            .rdata0 (port0_rdata[b]),
            .cs1    (lane_any && lane_bank_any == 1'(b)),
            .addr1  (lane_addr_any),
            .rdata1 (port1_rdata[b])
        );
    end

    // Read data steering
    logic [1:0] fft_bank_delay;
    logic [1:0] lane_bank_delay;

    always_ff @(posedge clk) begin
        fft_bank_delay <= {fft_bank_delay[0], fft_read_bank};
        lane_bank_delay <= {lane_bank_delay[0], lane_bank_any};
    end

    assign fft_rdata = port0_rdata[fft_bank_delay[1]];
    assign lane_rdata = port1_rdata[lane_bank_delay[1]];

    // Port checks
    always_ff @(posedge clk) begin
        if (core_rst_n) begin
            assert (!(fft_read && fft_write && fft_read_bank == fft_write_bank))
                else $error("spectrum: FFT read and write collide on port 0 of bank %0d", fft_read_bank);
            assert ($countones(lane_req) <= 1) else $error("spectrum: two lanes read port 1 in one cycle");
        end
    end

endmodule
