// Vectoring CORDIC: the angle of (x, y) in 2^16 units a cycle, 14 rounds after a load
module aisrx_cordic (
    input  logic               clk,
    input  logic               clear,
    input  logic               load,
    input  logic signed [19:0] x,
    input  logic signed [19:0] y,
    output logic               busy,
    output logic [15:0]        angle
);

    logic [3:0]         round;
    logic signed [21:0] vector_x;
    logic signed [21:0] vector_y;
    logic [15:0]        rotation;

    always_comb begin
        case (round)
            4'd0: rotation = 16'd8192;
            4'd1: rotation = 16'd4836;
            4'd2: rotation = 16'd2555;
            4'd3: rotation = 16'd1297;
            4'd4: rotation = 16'd651;
            4'd5: rotation = 16'd326;
            4'd6: rotation = 16'd163;
            4'd7: rotation = 16'd81;
            4'd8: rotation = 16'd41;
            4'd9: rotation = 16'd20;
            4'd10: rotation = 16'd10;
            4'd11: rotation = 16'd5;
            4'd12: rotation = 16'd3;
            default: rotation = 16'd1;
        endcase
    end

    // A vector in the left half-plane is turned by half a cycle first.
    always_ff @(posedge clk) begin
        if (clear) begin
            busy <= 1'b0;
            round <= 4'd0;
        end else if (load) begin
            busy <= 1'b1;
            round <= 4'd0;
            vector_x <= x[19] ? -22'(x) : 22'(x);
            vector_y <= x[19] ? -22'(y) : 22'(y);
            angle <= x[19] ? 16'h8000 : 16'h0000;
        end else if (busy) begin
            if (vector_y >= 0) begin
                vector_x <= vector_x + (vector_y >>> round);
                vector_y <= vector_y - (vector_x >>> round);
                angle <= angle + rotation;
            end else begin
                vector_x <= vector_x - (vector_y >>> round);
                vector_y <= vector_y + (vector_x >>> round);
                angle <= angle - rotation;
            end
            round <= round + 4'd1;
            if (round == 4'd13) begin
                busy <= 1'b0;
            end
        end
    end

endmodule
