// Reset synchronizer, both edges, bypassed in test mode
module aisrx_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic [2:0] stage;

    // Plain D flops with no asynchronous clear, so the reset both enters and
    // leaves the domain on a clock edge.
    always_ff @(posedge clk) begin
        stage[0] <= rst_n_in;
        stage[1] <= stage[0];
        stage[2] <= stage[1];
    end

    assign rst_n_out = test_mode ? rst_n_in : stage[2];

endmodule
