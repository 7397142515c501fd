// Correlations of the two outer trial starts with the unit burst: x conj(u), each product scaled by its
// gain shift and summed over the pass. A trial sample comes at most every other cycle, so one datapath
// takes the early trial's sample in that cycle and the late trial's in the next. Beside the sums it keeps
// each trial's refinement moments, the first half's copied out when split arrives.
module aisrx_canceller_trial (
    input  logic               clk,
    input  logic               clear,
    input  logic               valid,
    input  logic               split,
    input  logic signed [7:0]  early_real,
    input  logic signed [7:0]  early_imag,
    input  logic signed [4:0]  early_shift,
    input  logic signed [7:0]  late_real,
    input  logic signed [7:0]  late_imag,
    input  logic signed [4:0]  late_shift,
    input  logic signed [9:0]  model_cos,
    input  logic signed [9:0]  model_sin,
    input  logic               select_late,
    input  logic               select_second,
    output logic               busy,
    output logic signed [35:0] early_sum_real,
    output logic signed [35:0] early_sum_imag,
    output logic signed [35:0] late_sum_real,
    output logic signed [35:0] late_sum_imag,
    output logic signed [18:0] m1_real,
    output logic signed [18:0] m1_imag,
    output logic [23:0]        m2,
    output logic signed [34:0] m3_real,
    output logic signed [34:0] m3_imag,
    output logic [27:0]        energy_real,
    output logic [27:0]        energy_imag,
    output logic signed [28:0] energy_cross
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

    logic               part_valid;
    logic               part_late;
    logic signed [4:0]  part_shift;
    logic signed [17:0] part_real_cos;
    logic signed [17:0] part_imag_sin;
    logic signed [17:0] part_imag_cos;
    logic signed [17:0] part_real_sin;
    logic [15:0]        part_real_square;
    logic [15:0]        part_imag_square;

    logic               product_valid;
    logic               product_late;
    logic signed [18:0] product_real;
    logic signed [18:0] product_imag;
    logic signed [4:0]  product_shift;
    logic [15:0]        product_square;
    logic [15:0]        input_real_square;
    logic [15:0]        input_imag_square;
    logic signed [35:0] shifted_real;
    logic signed [35:0] shifted_imag;

    logic               scaled_valid;
    logic               scaled_late;
    logic signed [35:0] scaled_real;
    logic signed [35:0] scaled_imag;
    logic signed [35:0] total_real;
    logic signed [35:0] total_imag;

    // Moment terms of the scaled sample and the sums of both trials (0 early, 1 late)
    logic signed [10:0] term_real;
    logic signed [10:0] term_imag;
    logic [15:0]        term_power;
    logic signed [26:0] power_real;
    logic signed [26:0] power_imag;
    logic [19:0]        square_real;
    logic [19:0]        square_imag;
    logic signed [20:0] square_cross;
    logic               moment_valid;
    logic               moment_late;
    logic signed [26:0] moment_power_real;
    logic signed [26:0] moment_power_imag;
    logic [19:0]        moment_square_real;
    logic [19:0]        moment_square_imag;
    logic signed [20:0] moment_square_cross;

    logic signed [18:0] m1_real_sum [2];
    logic signed [18:0] m1_imag_sum [2];
    logic [23:0]        m2_sum [2];
    logic signed [34:0] m3_real_sum [2];
    logic signed [34:0] m3_imag_sum [2];
    logic [27:0]        energy_real_sum [2];
    logic [27:0]        energy_imag_sum [2];
    logic signed [28:0] energy_cross_sum [2];

    logic signed [18:0] m1_real_first [2];
    logic signed [18:0] m1_imag_first [2];
    logic [23:0]        m2_first [2];
    logic signed [34:0] m3_real_first [2];
    logic signed [34:0] m3_imag_first [2];
    logic [27:0]        energy_real_first [2];
    logic [27:0]        energy_imag_first [2];
    logic signed [28:0] energy_cross_first [2];

    function automatic logic signed [10:0] limit_term(input logic signed [35:0] value);
        logic signed [35:0] quarter;
        quarter = value >>> 6;
        limit_term = quarter > 36'sd1023 ? 11'sd1023 : quarter < -36'sd1023 ? -11'sd1023 : 11'(quarter);
    endfunction

    function automatic logic [15:0] scale_power(input logic [15:0] power, input logic signed [4:0] shift);
        logic [3:0]  up;
        logic [29:0] raised;
        up = 4'(-shift);
        raised = {14'd0, power} << {up, 1'b0};
        if (shift >= 0) begin
            scale_power = power >> {shift[2:0], 1'b0};
        end else begin
            scale_power = raised > 30'd65535 ? 16'd65535 : raised[15:0];
        end
    endfunction

    assign busy = held_valid || input_valid || part_valid || product_valid || scaled_valid || moment_valid;
    assign real_cos = input_real * input_cos;
    assign imag_sin = input_imag * input_sin;
    assign imag_cos = input_imag * input_cos;
    assign real_sin = input_real * input_sin;
    assign input_real_square = input_real * input_real;
    assign input_imag_square = input_imag * input_imag;
    assign total_real = (scaled_late ? late_sum_real : early_sum_real) + scaled_real;
    assign total_imag = (scaled_late ? late_sum_imag : early_sum_imag) + scaled_imag;

    always_comb begin
        if (product_shift >= 0) begin
            shifted_real = 36'(product_real) >>> product_shift;
            shifted_imag = 36'(product_imag) >>> product_shift;
        end else begin
            shifted_real = 36'(product_real) <<< (-product_shift);
            shifted_imag = 36'(product_imag) <<< (-product_shift);
        end
    end

    assign power_real = $signed({1'b0, term_power}) * term_real;
    assign power_imag = $signed({1'b0, term_power}) * term_imag;
    assign square_real = term_real * term_real;
    assign square_imag = term_imag * term_imag;
    assign square_cross = term_real * term_imag;

    // Selected moment set
    assign m1_real = select_second ? m1_real_sum[select_late] : m1_real_first[select_late];
    assign m1_imag = select_second ? m1_imag_sum[select_late] : m1_imag_first[select_late];
    assign m2 = select_second ? m2_sum[select_late] : m2_first[select_late];
    assign m3_real = select_second ? m3_real_sum[select_late] : m3_real_first[select_late];
    assign m3_imag = select_second ? m3_imag_sum[select_late] : m3_imag_first[select_late];
    assign energy_real = select_second ? energy_real_sum[select_late] : energy_real_first[select_late];
    assign energy_imag = select_second ? energy_imag_sum[select_late] : energy_imag_first[select_late];
    assign energy_cross = select_second ? energy_cross_sum[select_late] : energy_cross_first[select_late];

    always_ff @(posedge clk) begin
        if (clear) begin
            held_valid <= 1'b0;
            input_valid <= 1'b0;
            part_valid <= 1'b0;
            product_valid <= 1'b0;
            scaled_valid <= 1'b0;
            moment_valid <= 1'b0;
            early_sum_real <= '0;
            early_sum_imag <= '0;
            late_sum_real <= '0;
            late_sum_imag <= '0;
            for (int k = 0; k < 2; k++) begin
                m1_real_sum[k] <= '0;
                m1_imag_sum[k] <= '0;
                m2_sum[k] <= '0;
                m3_real_sum[k] <= '0;
                m3_imag_sum[k] <= '0;
                energy_real_sum[k] <= '0;
                energy_imag_sum[k] <= '0;
                energy_cross_sum[k] <= '0;
            end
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

            part_valid <= input_valid;
            part_late <= input_late;
            part_shift <= input_shift;
            part_real_cos <= real_cos;
            part_imag_sin <= imag_sin;
            part_imag_cos <= imag_cos;
            part_real_sin <= real_sin;
            part_real_square <= input_real_square;
            part_imag_square <= input_imag_square;

            product_valid <= part_valid;
            product_late <= part_late;
            product_real <= 19'(part_real_cos) + 19'(part_imag_sin);
            product_imag <= 19'(part_imag_cos) - 19'(part_real_sin);
            product_shift <= part_shift;
            product_square <= part_real_square + part_imag_square;

            scaled_valid <= product_valid;
            scaled_late <= product_late;
            scaled_real <= shifted_real;
            scaled_imag <= shifted_imag;
            term_real <= limit_term(shifted_real);
            term_imag <= limit_term(shifted_imag);
            term_power <= scale_power(product_square, product_shift);

            if (scaled_valid && scaled_late) begin
                late_sum_real <= total_real;
                late_sum_imag <= total_imag;
            end else if (scaled_valid) begin
                early_sum_real <= total_real;
                early_sum_imag <= total_imag;
            end

            moment_valid <= scaled_valid;
            moment_late <= scaled_late;
            moment_power_real <= power_real;
            moment_power_imag <= power_imag;
            moment_square_real <= square_real;
            moment_square_imag <= square_imag;
            moment_square_cross <= square_cross;
            if (scaled_valid) begin
                m1_real_sum[scaled_late] <= m1_real_sum[scaled_late] + 19'(term_real);
                m1_imag_sum[scaled_late] <= m1_imag_sum[scaled_late] + 19'(term_imag);
                m2_sum[scaled_late] <= m2_sum[scaled_late] + 24'(term_power);
            end
            if (moment_valid) begin
                m3_real_sum[moment_late] <= m3_real_sum[moment_late] + 35'(moment_power_real);
                m3_imag_sum[moment_late] <= m3_imag_sum[moment_late] + 35'(moment_power_imag);
                energy_real_sum[moment_late] <= energy_real_sum[moment_late] + 28'(moment_square_real);
                energy_imag_sum[moment_late] <= energy_imag_sum[moment_late] + 28'(moment_square_imag);
                energy_cross_sum[moment_late] <= energy_cross_sum[moment_late] + 29'(moment_square_cross);
            end

            // The first half's moments move out and the sums restart for the second.
            if (split) begin
                for (int k = 0; k < 2; k++) begin
                    m1_real_first[k] <= m1_real_sum[k];
                    m1_imag_first[k] <= m1_imag_sum[k];
                    m2_first[k] <= m2_sum[k];
                    m3_real_first[k] <= m3_real_sum[k];
                    m3_imag_first[k] <= m3_imag_sum[k];
                    energy_real_first[k] <= energy_real_sum[k];
                    energy_imag_first[k] <= energy_imag_sum[k];
                    energy_cross_first[k] <= energy_cross_sum[k];
                    m1_real_sum[k] <= '0;
                    m1_imag_sum[k] <= '0;
                    m2_sum[k] <= '0;
                    m3_real_sum[k] <= '0;
                    m3_imag_sum[k] <= '0;
                    energy_real_sum[k] <= '0;
                    energy_imag_sum[k] <= '0;
                    energy_cross_sum[k] <= '0;
                end
            end
        end
    end

endmodule
