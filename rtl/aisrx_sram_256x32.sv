// 256x32 two-port SRAM wrapper (sky130_sram_1kbyte_1rw1r_32x256_8)
module aisrx_sram_256x32 (
    input  logic        clk,
    input  logic        cs0,
    input  logic        we0,
    input  logic [3:0]  wmask0,
    input  logic [7:0]  addr0,
    input  logic [31:0] wdata0,
    output logic [31:0] rdata0,
    input  logic        cs1,
    input  logic [7:0]  addr1,
    output logic [31:0] rdata1
);

    logic [31:0] macro_dout0;
    logic [31:0] macro_dout1;
    logic        read_pending0;
    logic        read_pending1;

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (!cs0),
        .web0   (!we0),
        .wmask0 (wmask0),
        .addr0  (addr0),
        .din0   (wdata0),
        .dout0  (macro_dout0),
        .clk1   (clk),
        .csb1   (!cs1),
        .addr1  (addr1),
        .dout1  (macro_dout1)
    );

    // Output registers
    // The macro drives dout about half a cycle after the edge that took the
    // read, so it is registered here with no logic in front of the flop.
    always_ff @(posedge clk) begin
        read_pending0 <= cs0 && !we0;
        read_pending1 <= cs1;
        if (read_pending0)
            rdata0 <= macro_dout0;
        if (read_pending1)
            rdata1 <= macro_dout1;
    end

endmodule
