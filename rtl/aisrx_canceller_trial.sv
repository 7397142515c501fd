// Correlations of the two outer trial starts with the unit burst: x conj(u), each product scaled by its
// gain shift and summed over the pass. A trial sample comes at most every other cycle, so one datapath
// takes the early trial's sample in that cycle and the late trial's in the next.
module aisrx_canceller_trial (
    input  logic               clk,
    input  logic               clear,
    input  logic               valid,
    input  logic signed [7:0]  early_real,
    input  logic signed [7:0]  early_imag,
    input  logic signed [4:0]  early_shift,
    input  logic signed [7:0]  late_real,
    input  logic signed [7:0]  late_imag,
    input  logic signed [4:0]  late_shift,
    input  logic signed [9:0]  model_cos,
    input  logic signed [9:0]  model_sin,
    output logic               busy,
    output logic signed [35:0] early_sum_real,
    output logic signed [35:0] early_sum_imag,
    output logic signed [35:0] late_sum_real,
    output logic signed [35:0] late_sum_imag
);

    logic               held_valid;
    logic signed [7:0]  held_real;
    logic signed [7:0]  held_imag;
    logic signed [4:0]  held_shift;

    logic               input_valid;
    logic               input_late;
    logic signed [7:0]  input_real;
    logic signed [7:0]  input_imag;
    logic signed [9:0]  input_cos;
    logic signed [9:0]  input_sin;
    logic signed [4:0]  input_shift;
    logic signed [17:0] real_cos;
    logic signed [17:0] imag_sin;
    logic signed [17:0] imag_cos;
    logic signed [17:0] real_sin;

    logic               product_valid;
    logic               product_late;
    logic signed [18:0] product_real;
    logic signed [18:0] product_imag;
    logic signed [4:0]  product_shift;

    logic               scaled_valid;
    logic               scaled_late;
    logic signed [35:0] scaled_real;
    logic signed [35:0] scaled_imag;
    logic signed [35:0] total_real;
    logic signed [35:0] total_imag;

    assign busy = held_valid || input_valid || product_valid || scaled_valid;
    assign real_cos = input_real * input_cos;
    assign imag_sin = input_imag * input_sin;
    assign imag_cos = input_imag * input_cos;
    assign real_sin = input_real * input_sin;
    assign total_real = (scaled_late ? late_sum_real : early_sum_real) + scaled_real;
    assign total_imag = (scaled_late ? late_sum_imag : early_sum_imag) + scaled_imag;

    always_ff @(posedge clk) begin
        if (clear) begin
            held_valid <= 1'b0;
            input_valid <= 1'b0;
            product_valid <= 1'b0;
            scaled_valid <= 1'b0;
            early_sum_real <= '0;
            early_sum_imag <= '0;
            late_sum_real <= '0;
            late_sum_imag <= '0;
        end else begin
            // Early sample now, late sample held for the next cycle
            held_valid <= valid;
            if (valid) begin
                held_real <= late_real;
                held_imag <= late_imag;
                held_shift <= late_shift;
                input_real <= early_real;
                input_imag <= early_imag;
                input_shift <= early_shift;
                input_cos <= model_cos;
                input_sin <= model_sin;
            end else begin
                input_real <= held_real;
                input_imag <= held_imag;
                input_shift <= held_shift;
            end
            input_valid <= valid || held_valid;
            input_late <= !valid;

            product_valid <= input_valid;
            product_late <= input_late;
            product_real <= 19'(real_cos) + 19'(imag_sin);
            product_imag <= 19'(imag_cos) - 19'(real_sin);
            product_shift <= input_shift;

            scaled_valid <= product_valid;
            scaled_late <= product_late;
            if (product_shift >= 0) begin
                scaled_real <= 36'(product_real) >>> product_shift;
                scaled_imag <= 36'(product_imag) >>> product_shift;
            end else begin
                scaled_real <= 36'(product_real) <<< (-product_shift);
                scaled_imag <= 36'(product_imag) <<< (-product_shift);
            end

            if (scaled_valid && scaled_late) begin
                late_sum_real <= total_real;
                late_sum_imag <= total_imag;
            end else if (scaled_valid) begin
                early_sum_real <= total_real;
                early_sum_imag <= total_imag;
            end
        end
    end

endmodule
