// Burst canceller: re-modulates a decoded burst and subtracts it from its ring bank. One pass correlates
// samples 96 to 607, from the end of the training sequence, with the unit burst at the decoder's start and
// one sample either side, keeps the start with the most power, and sums every trial's moments over each
// half; each half of the kept trial is then moved by the least-squares fit of its residual power, which
// corrects the pull of a second burst of constant envelope. The turn between the refined halves corrects
// the carrier, the halves turned back by that correction give the complex amplitude, and a last pass
// rewrites every word of the burst (read, subtract, write back). The GMSK phase comes from a 12-entry
// phase-pulse table over a three-symbol window plus a quarter turn for each older symbol, and every
// 128-sample gain segment is scaled by its gain relative to the gain at the burst's start.
module aisrx_canceller (
    input  logic         clk,
    input  logic         core_rst_n,
    input  logic         test_enable,
    input  logic         flush,

    input  logic         cancel_start,
    input  logic [1:0]   cancel_stream,
    input  logic [31:0]  cancel_time,
    input  logic [15:0]  cancel_step,
    input  logic [7:0]   cancel_symbols,
    input  logic [173:0] cancel_levels,
    input  logic [255:0] gain_hist,
    input  logic [6:0]   gain_delay,
    output logic         cancel_done,
    output logic [11:0]  cancel_amplitude,
    output logic [1:0]   cancel_shift,
    output logic [15:0]  cancel_located_step,

    output logic         can_req,
    output logic         can_we,
    output logic [1:0]   can_stream,
    output logic [8:0]   can_addr,
    output logic [31:0]  can_wdata,
    output logic [3:0]   can_wmask,
    input  logic         can_gnt,
    input  logic [31:0]  can_rdata,
    input  logic         can_rvalid
);

    // The estimate leaves out the training sequence (24 symbols), whose spectral lines every 2,400 Hz fall
    // on those of another burst's training at a multiple of 2,400 Hz away.
    localparam int ESTIMATE_START = 96;
    localparam int ESTIMATE_SAMPLES = 512;
    localparam logic [9:0] WINDOW_M = 10'(ESTIMATE_START);
    localparam logic [9:0] HALF_M = 10'(ESTIMATE_START + ESTIMATE_SAMPLES / 2);

    typedef enum logic [3:0] {
        IDLE,
        SETTLE,
        ESTIMATE,
        TRIAL_WAIT,
        TRIAL_POWER,
        LOCATE_LOAD,
        LOCATE_SUM,
        LOCATE_SCALE,
        LOCATE_FIRST,
        LOCATE_SECOND,
        AMPLITUDE,
        AMPLITUDE_SUM,
        AMPLITUDE_LOAD,
        SUBTRACT,
        DRAIN,
        FINISH
    } state_t;

    typedef enum logic {
        PASS_TRIAL,
        PASS_SUBTRACT
    } pass_t;

    state_t state;
    pass_t  pass_kind;
    logic   settled;

    function automatic logic signed [9:0] quarter_sine(input logic [5:0] r);
        case (r)
            6'd0: quarter_sine = 10'sd0;
            6'd1: quarter_sine = 10'sd13;
            6'd2: quarter_sine = 10'sd25;
            6'd3: quarter_sine = 10'sd38;
            6'd4: quarter_sine = 10'sd50;
            6'd5: quarter_sine = 10'sd62;
            6'd6: quarter_sine = 10'sd74;
            6'd7: quarter_sine = 10'sd86;
            6'd8: quarter_sine = 10'sd98;
            6'd9: quarter_sine = 10'sd109;
            6'd10: quarter_sine = 10'sd121;
            6'd11: quarter_sine = 10'sd132;
            6'd12: quarter_sine = 10'sd142;
            6'd13: quarter_sine = 10'sd152;
            6'd14: quarter_sine = 10'sd162;
            6'd15: quarter_sine = 10'sd172;
            6'd16: quarter_sine = 10'sd181;
            6'd17: quarter_sine = 10'sd190;
            6'd18: quarter_sine = 10'sd198;
            6'd19: quarter_sine = 10'sd206;
            6'd20: quarter_sine = 10'sd213;
            6'd21: quarter_sine = 10'sd220;
            6'd22: quarter_sine = 10'sd226;
            6'd23: quarter_sine = 10'sd231;
            6'd24: quarter_sine = 10'sd237;
            6'd25: quarter_sine = 10'sd241;
            6'd26: quarter_sine = 10'sd245;
            6'd27: quarter_sine = 10'sd248;
            6'd28: quarter_sine = 10'sd251;
            6'd29: quarter_sine = 10'sd253;
            6'd30: quarter_sine = 10'sd255;
            default: quarter_sine = 10'sd256;
        endcase
    endfunction

    function automatic logic signed [9:0] sine(input logic [6:0] index);
        logic [5:0] r;
        logic signed [9:0] value;
        r = index[5] ? 6'd32 - {1'b0, index[4:0]} : {1'b0, index[4:0]};
        value = quarter_sine(r);
        sine = index[6] ? -value : value;
    endfunction

    // GMSK BT 0.4 phase pulse at sample offsets -4..7, 16384 = pi/2
    function automatic logic [13:0] phase_pulse(input logic [3:0] offset);
        case (offset)
            4'd0: phase_pulse = 14'd2;
            4'd1: phase_pulse = 14'd22;
            4'd2: phase_pulse = 14'd156;
            4'd3: phase_pulse = 14'd706;
            4'd4: phase_pulse = 14'd2163;
            4'd5: phase_pulse = 14'd4780;
            4'd6: phase_pulse = 14'd8192;
            4'd7: phase_pulse = 14'd11604;
            4'd8: phase_pulse = 14'd14221;
            4'd9: phase_pulse = 14'd15678;
            4'd10: phase_pulse = 14'd16228;
            default: phase_pulse = 14'd16362;
        endcase
    endfunction

    function automatic logic [15:0] pulse_term(input logic [1:0] symbol, input logic [3:0] offset);
        logic [15:0] value;
        value = {2'b00, phase_pulse(offset)};
        case (symbol)
            2'b01: pulse_term = value;
            2'b11: pulse_term = -value;
            default: pulse_term = 16'd0;
        endcase
    endfunction

    // Wake-up and clock gate
    logic wake;
    logic gate_enable;
    logic busy;
    logic read_pending;
    logic gclk;
    logic [10:0] start_sample;
    logic [3:0]  start_gain;
    logic [3:0]  start_gain_early;
    logic [3:0]  start_gain_late;
    logic [10:0] early_sample;
    logic [10:0] late_sample;
    logic [10:0] pass_time;
    logic [10:0] burst_start;
    logic [63:0] stream_gains;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            wake <= 1'b0;
            gate_enable <= 1'b1;
        end else begin
            wake <= cancel_start && !flush;
            gate_enable <= cancel_start || wake || busy || can_req || read_pending;
        end
    end

    // Start gain on the free-running clock. The decoder holds cancel_time from well before
    // cancel_start, and every later pass waits in SETTLE after its start moves, so both registers have
    // settled by the first sample.
    assign burst_start = state == IDLE ? cancel_time[10:0] : pass_time;

    assign early_sample = start_sample - 11'd1;
    assign late_sample = start_sample + 11'd1;

    // The stream's gain slots are selected once for the three lookups.
    assign stream_gains = gain_hist[{cancel_stream, 6'd0} +: 64];

    always_ff @(posedge clk) begin
        start_sample <= burst_start - {4'd0, gain_delay};
        start_gain <= stream_gains[{start_sample[10:7], 2'b00} +: 4];
        start_gain_early <= stream_gains[{early_sample[10:7], 2'b00} +: 4];
        start_gain_late <= stream_gains[{late_sample[10:7], 2'b00} +: 4];
    end

    aisrx_clock_gate u_clock_gate (
        .clk(clk),
        .enable(gate_enable),
        .test_enable(test_enable),
        .gclk(gclk)
    );


    // Location: trial starts at shifts 0, -1 and +1, their power and the halves of the best
    logic [15:0]        pass_step;
    logic [1:0]         trial;
    logic               half_taken;
    logic               half_split;
    logic signed [35:0] sum_real;
    logic signed [35:0] sum_imag;
    logic signed [35:0] early_sum_real;
    logic signed [35:0] early_sum_imag;
    logic signed [35:0] late_sum_real;
    logic signed [35:0] late_sum_imag;
    logic signed [35:0] half_real;
    logic signed [35:0] half_imag;
    logic signed [35:0] early_half_real;
    logic signed [35:0] early_half_imag;
    logic signed [35:0] late_half_real;
    logic signed [35:0] late_half_imag;
    logic signed [35:0] trial_sum_real;
    logic signed [35:0] trial_sum_imag;
    logic signed [35:0] trial_half_real;
    logic signed [35:0] trial_half_imag;
    logic signed [35:0] best_sum_real;
    logic signed [35:0] best_sum_imag;
    logic signed [35:0] best_half_real;
    logic signed [35:0] best_half_imag;
    logic signed [24:0] best_correction_real;
    logic signed [24:0] best_correction_imag;
    logic [3:0]         power_step;
    logic [1:0]         compare_trial;
    logic [1:0]         compare_shift;
    logic               compare_wins;
    logic signed [22:0] square_held_real;
    logic signed [22:0] square_held_imag;
    logic               square_issue;
    logic [1:0]         square_slice;
    logic               square_held_valid;
    logic [1:0]         square_held_slice;
    logic               square_product_valid;
    logic [1:0]         square_product_slice;
    logic signed [46:0] square_term_real;
    logic signed [46:0] square_term_imag;
    logic [46:0]        trial_power;
    logic signed [22:0] estimate_real;
    logic signed [22:0] estimate_imag;
    logic [46:0]        best_power;
    logic [1:0]         best_trial;
    logic [1:0]         best_shift;
    logic signed [13:0] best_first_real;
    logic signed [13:0] best_first_imag;
    logic signed [13:0] best_second_real;
    logic signed [13:0] best_second_imag;
    logic signed [35:0] first_refined_real;
    logic signed [35:0] first_refined_imag;
    logic signed [35:0] second_base_real;
    logic signed [35:0] second_base_imag;
    logic signed [35:0] second_refined_real;
    logic signed [35:0] second_refined_imag;
    logic               cordic_load;
    logic               cordic_loaded;
    logic               cordic_busy;
    logic [15:0]        cordic_angle;
    logic signed [19:0] cordic_in_x;
    logic signed [19:0] cordic_in_y;
    logic [15:0]        first_angle;
    logic signed [15:0] locate_turn;
    logic signed [16:0] locate_rounded;
    logic [1:0]         trial_select;
    logic [15:0]        correction;
    logic [15:0]        first_turn;
    logic [15:0]        second_turn;
    logic [15:0]        first_rounded;
    logic [15:0]        second_rounded;
    logic signed [9:0]  first_cos;
    logic signed [9:0]  first_sin;
    logic signed [9:0]  second_cos;
    logic signed [9:0]  second_sin;
    logic signed [30:0] first_half_real;
    logic signed [30:0] first_half_imag;
    logic signed [30:0] second_half_real;
    logic signed [30:0] second_half_imag;
    logic [1:0]         rotate_index;
    logic signed [30:0] rotate_operand;
    logic               rotate_held_valid;
    logic               rotate_held_subtract;
    logic               rotate_product_valid;
    logic               rotate_subtract;
    logic signed [41:0] rotate_term;
    logic signed [41:0] rotate_real;
    logic signed [41:0] rotate_imag;

    // Real and imaginary multipliers, shared by the trial powers, the refinement and the amplitude
    logic signed [30:0] real_operand;
    logic signed [9:0]  real_factor;
    logic signed [30:0] imag_operand;
    logic signed [9:0]  imag_factor;
    logic signed [30:0] real_operand_held;
    logic signed [9:0]  real_factor_held;
    logic signed [30:0] imag_operand_held;
    logic signed [9:0]  imag_factor_held;
    logic signed [40:0] real_product;
    logic signed [40:0] imag_product;

    // Refinement of one trial half: its moments, Y and Q, and the division
    localparam logic [4:0] REFINE_LOAD = 5'd14;
    localparam logic [4:0] REFINE_DONE = 5'd27;

    logic               refine_active;
    logic [4:0]         refine_step;
    logic [1:0]         refine_trial;
    logic               refine_second;
    logic               refine_issue;
    logic [2:0]         refine_term;
    logic               refine_held_valid;
    logic [2:0]         refine_held_term;
    logic               refine_held_slice;
    logic               refine_product_valid;
    logic [2:0]         refine_product_term;
    logic               refine_product_slice;
    logic signed [43:0] wide_real;
    logic signed [43:0] wide_imag;
    logic [8:0]         pair_low;
    logic [8:0]         difference_low;
    logic [43:0]        y_real_first;
    logic [43:0]        y_real_second;
    logic [1:0]         y_real_constant;
    logic [43:0]        y_imag_first;
    logic [43:0]        y_imag_second;
    logic [1:0]         y_imag_constant;
    logic [3:0]         y_carry_real;
    logic [3:0]         y_carry_imag;
    logic [28:0]        magnitude_n;
    logic signed [29:0] refine_q;
    logic [30:0]        refine_q3;
    logic               refine_skip;
    logic signed [43:0] refine_y_real;
    logic signed [43:0] refine_y_imag;
    logic [43:0]        refine_abs_real;
    logic [43:0]        refine_abs_imag;
    logic [28:0]        remainder_real;
    logic [28:0]        remainder_imag;
    logic [9:0]         dividend_real;
    logic [9:0]         dividend_imag;
    logic [23:0]        quotient_real;
    logic [23:0]        quotient_imag;
    logic [30:0]        step_real;
    logic [30:0]        step_imag;
    logic               over_real;
    logic               over_imag;
    logic               saturated_real;
    logic               saturated_imag;
    logic               negative_real;
    logic               negative_imag;
    logic [23:0]        refine_magnitude_real;
    logic [23:0]        refine_magnitude_imag;
    logic signed [24:0] refine_correction_real;
    logic signed [24:0] refine_correction_imag;
    logic signed [24:0] first_correction_real [3];
    logic signed [24:0] first_correction_imag [3];

    // Moments of the middle trial, summed by the main pipeline
    logic signed [18:0] middle_m1_real;
    logic signed [18:0] middle_m1_imag;
    logic [23:0]        middle_m2;
    logic signed [34:0] middle_m3_real;
    logic signed [34:0] middle_m3_imag;
    logic [27:0]        middle_energy_real;
    logic [27:0]        middle_energy_imag;
    logic signed [28:0] middle_energy_cross;
    logic signed [18:0] middle_first_m1_real;
    logic signed [18:0] middle_first_m1_imag;
    logic [23:0]        middle_first_m2;
    logic signed [34:0] middle_first_m3_real;
    logic signed [34:0] middle_first_m3_imag;
    logic [27:0]        middle_first_energy_real;
    logic [27:0]        middle_first_energy_imag;
    logic signed [28:0] middle_first_energy_cross;

    // Moment set of the refined half: the middle trial's own, or the trial correlator's
    logic signed [18:0] set_m1_real;
    logic signed [18:0] set_m1_imag;
    logic [23:0]        set_m2;
    logic signed [34:0] set_m3_real;
    logic signed [34:0] set_m3_imag;
    logic [27:0]        set_energy_real;
    logic [27:0]        set_energy_imag;
    logic signed [28:0] set_energy_cross;
    logic signed [18:0] refine_m1_real;
    logic signed [18:0] refine_m1_imag;
    logic [23:0]        refine_m2;
    logic [27:0]        refine_energy_real;
    logic [27:0]        refine_energy_imag;
    logic signed [28:0] refine_energy_cross;
    logic signed [18:0] operand_m1_real;
    logic signed [18:0] operand_m1_imag;
    logic [28:0]        refine_m5;
    logic signed [28:0] refine_m4_real;
    logic signed [29:0] refine_m4_imag;
    logic [29:0]        refine_a;
    logic signed [18:0] outer_m1_real;
    logic signed [18:0] outer_m1_imag;
    logic [23:0]        outer_m2;
    logic signed [34:0] outer_m3_real;
    logic signed [34:0] outer_m3_imag;
    logic [27:0]        outer_energy_real;
    logic [27:0]        outer_energy_imag;
    logic signed [28:0] outer_energy_cross;

    function automatic logic signed [9:0] square_factor(input logic signed [22:0] value, input logic [1:0] slice);
        case (slice)
            2'd0: square_factor = {1'b0, value[8:0]};
            2'd1: square_factor = {1'b0, value[17:9]};
            default: square_factor = 10'($signed(value[22:18]));
        endcase
    endfunction

    function automatic logic signed [9:0] moment_factor(input logic signed [18:0] value, input logic slice);
        moment_factor = slice ? value[18:9] : {1'b0, value[8:0]};
    endfunction

    // One radix-4 step of the restoring division: the digit and the new remainder
    function automatic logic [30:0] divide_step(input logic [28:0] remainder, input logic [1:0] bits,
                                                input logic [28:0] divisor, input logic [30:0] divisor3);
        logic [30:0] shifted;
        logic [31:0] less1;
        logic [31:0] less2;
        logic [31:0] less3;
        shifted = {remainder, bits};
        less1 = {1'b0, shifted} - {3'b000, divisor};
        less2 = {1'b0, shifted} - {2'b00, divisor, 1'b0};
        less3 = {1'b0, shifted} - {1'b0, divisor3};
        if (!less3[31]) begin
            divide_step = {2'd3, less3[28:0]};
        end else if (!less2[31]) begin
            divide_step = {2'd2, less2[28:0]};
        end else if (!less1[31]) begin
            divide_step = {2'd1, less1[28:0]};
        end else begin
            divide_step = {2'd0, shifted[28:0]};
        end
    endfunction

    // Y + first + second + constant in three slices, each slice's carry added a cycle later. The sum
    // is whole two cycles after the last term.
    function automatic logic [47:0] y_add(input logic [43:0] y, input logic [43:0] first,
                                          input logic [43:0] second, input logic [1:0] constant,
                                          input logic [3:0] carry);
        logic [16:0] low;
        logic [16:0] middle;
        logic [13:0] high;
        low = 17'(y[14:0]) + 17'(first[14:0]) + 17'(second[14:0]) + 17'(constant);
        middle = 17'(y[29:15]) + 17'(first[29:15]) + 17'(second[29:15]) + 17'(carry[1:0]);
        high = y[43:30] + first[43:30] + second[43:30] + 14'(carry[3:2]);
        y_add = {middle[16:15], low[16:15], high, middle[14:0], low[14:0]};
    endfunction

    // Clamp to +-8191 from the top bits alone, without a comparator
    function automatic logic signed [13:0] saturate(input logic signed [35:0] value);
        logic high;
        logic low;
        high = !value[35] && |value[34:13];
        low = value[35] && (!(&value[34:13]) || value[12:0] == 13'd0);
        saturate = high ? 14'sd8191 : low ? -14'sd8191 : 14'(value);
    endfunction

    assign trial_select = state == TRIAL_POWER ? trial : best_trial;

    always_comb begin
        case (trial_select)
            2'd0: begin
                trial_sum_real = sum_real;
                trial_sum_imag = sum_imag;
                trial_half_real = half_real;
                trial_half_imag = half_imag;
            end
            2'd1: begin
                trial_sum_real = early_sum_real;
                trial_sum_imag = early_sum_imag;
                trial_half_real = early_half_real;
                trial_half_imag = early_half_imag;
            end
            default: begin
                trial_sum_real = late_sum_real;
                trial_sum_imag = late_sum_imag;
                trial_half_real = late_half_real;
                trial_half_imag = late_half_imag;
            end
        endcase
    end

    // Amplitude terms: the first half turned by -224 x correction, the second by -480 x correction
    assign first_turn = {correction[10:0], 5'd0} - {correction[7:0], 8'd0};
    assign second_turn = first_turn - {correction[7:0], 8'd0};
    assign first_rounded = first_turn + 16'd256;
    assign second_rounded = second_turn + 16'd256;
    assign first_cos = sine(first_rounded[15:9] + 7'd32);
    assign first_sin = sine(first_rounded[15:9]);
    assign second_cos = sine(second_rounded[15:9] + 7'd32);
    assign second_sin = sine(second_rounded[15:9]);
    assign rotate_term = rotate_subtract ? -real_product : real_product;

    // The trial powers: trial k's estimate is loaded at step 3 k, its three slices issue at steps 3 k + 1
    // to 3 k + 3, real part and imaginary part side by side, and its power is compared at step 3 k + 6.
    // Each square comes from three slices: two unsigned 9-bit and the signed top 5 bits.
    assign square_issue = state == TRIAL_POWER && power_step >= 4'd1 && power_step <= 4'd9;
    assign square_slice = power_step == 4'd1 || power_step == 4'd4 || power_step == 4'd7 ? 2'd0
                        : power_step == 4'd2 || power_step == 4'd5 || power_step == 4'd8 ? 2'd1 : 2'd2;
    assign square_term_real = 47'(real_product) <<< (square_product_slice == 2'd0 ? 0 : square_product_slice == 2'd1 ? 9 : 18);
    assign square_term_imag = 47'(imag_product) <<< (square_product_slice == 2'd0 ? 0 : square_product_slice == 2'd1 ? 9 : 18);
    assign compare_trial = power_step == 4'd6 ? 2'd0 : power_step == 4'd9 ? 2'd1 : 2'd2;
    assign compare_shift = compare_trial == 2'd0 ? 2'b00 : compare_trial == 2'd1 ? 2'b11 : 2'b01;
    assign compare_wins = compare_trial == 2'd0 || trial_power > best_power;

    // Moment set: trial 0 from the main pipeline, the outer trials from the trial correlator
    always_comb begin
        if (refine_trial == 2'd0 && refine_second) begin
            set_m1_real = middle_m1_real;
            set_m1_imag = middle_m1_imag;
            set_m2 = middle_m2;
            set_m3_real = middle_m3_real;
            set_m3_imag = middle_m3_imag;
            set_energy_real = middle_energy_real;
            set_energy_imag = middle_energy_imag;
            set_energy_cross = middle_energy_cross;
        end else if (refine_trial == 2'd0) begin
            set_m1_real = middle_first_m1_real;
            set_m1_imag = middle_first_m1_imag;
            set_m2 = middle_first_m2;
            set_m3_real = middle_first_m3_real;
            set_m3_imag = middle_first_m3_imag;
            set_energy_real = middle_first_energy_real;
            set_energy_imag = middle_first_energy_imag;
            set_energy_cross = middle_first_energy_cross;
        end else begin
            set_m1_real = outer_m1_real;
            set_m1_imag = outer_m1_imag;
            set_m2 = outer_m2;
            set_m3_real = outer_m3_real;
            set_m3_imag = outer_m3_imag;
            set_energy_real = outer_energy_real;
            set_energy_imag = outer_energy_imag;
            set_energy_cross = outer_energy_cross;
        end
    end

    // The set is held at step 0, and M4, M5 and A = 16 M2 + M5 are formed from it at step 1. Only M1
    // is needed before step 2, so step 0 issues it straight from the set.
    assign operand_m1_real = refine_step == 5'd0 ? set_m1_real : refine_m1_real;
    assign operand_m1_imag = refine_step == 5'd0 ? set_m1_imag : refine_m1_imag;

    // Refinement products, two slices of M1 each, by step:
    //   0-1  M1r M1r + M1i M1i, giving |M1|^2 / N
    //   2-3  M1r A and M1i A
    //   4-5  M1r M4r + M1i M4i
    //   6-7  M1r M4i - M1i M4r
    //   8-9  M1r |M1|^2 / N and M1i |M1|^2 / N
    // Each product goes into Y two cycles after its step. With X = P0 + 512 P1 from the two slices,
    // floor(X / 256) = floor(P0 / 256) + 2 P1, so only the low slice's pair needs its low bits summed
    // for the floor. Each term enters Y as Y + first + second + constant.
    assign refine_issue = refine_active && refine_step <= 5'd9;
    assign refine_term = refine_step[3:1];
    assign wide_real = 44'(real_product);
    assign wide_imag = 44'(imag_product);
    assign pair_low = {1'b0, wide_real[7:0]} + {1'b0, wide_imag[7:0]};
    assign difference_low = {1'b0, wide_real[7:0]} + {1'b0, ~wide_imag[7:0]} + 9'd1;

    always_comb begin
        y_real_first = '0;
        y_real_second = '0;
        y_real_constant = 2'd0;
        y_imag_first = '0;
        y_imag_second = '0;
        y_imag_constant = 2'd0;
        if (refine_product_valid) begin
            case (refine_product_term)
                3'd1: begin
                    y_real_first = refine_product_slice ? ~(wide_real <<< 1) : ~(wide_real >>> 8);
                    y_imag_first = refine_product_slice ? ~(wide_imag <<< 1) : ~(wide_imag >>> 8);
                    y_real_constant = 2'd1;
                    y_imag_constant = 2'd1;
                end
                3'd2: begin
                    y_real_first = refine_product_slice ? ~(wide_real <<< 1) : ~(wide_real >>> 8);
                    y_real_second = refine_product_slice ? ~(wide_imag <<< 1) : ~(wide_imag >>> 8);
                    y_real_constant = refine_product_slice ? 2'd2 : 2'd2 - 2'(pair_low[8]);
                end
                3'd3: begin
                    y_imag_first = refine_product_slice ? ~(wide_real <<< 1) : ~(wide_real >>> 8);
                    y_imag_second = refine_product_slice ? wide_imag <<< 1 : wide_imag >>> 8;
                    y_imag_constant = refine_product_slice ? 2'd1 : 2'd2 - 2'(difference_low[8]);
                end
                3'd4: begin
                    y_real_first = refine_product_slice ? wide_real <<< 2 : wide_real >>> 7;
                    y_imag_first = refine_product_slice ? wide_imag <<< 2 : wide_imag >>> 7;
                end
                default: ;
            endcase
        end
    end

    assign refine_abs_real = refine_y_real[43] ? 44'(-refine_y_real) : 44'(refine_y_real);
    assign refine_abs_imag = refine_y_imag[43] ? 44'(-refine_y_imag) : 44'(refine_y_imag);
    assign step_real = divide_step(remainder_real, dividend_real[9:8], refine_q[28:0], refine_q3);
    assign step_imag = divide_step(remainder_imag, dividend_imag[9:8], refine_q[28:0], refine_q3);

    // No correction when Q <= 0 or 64 Q < |M1|^2 / N
    assign refine_magnitude_real = refine_skip ? 24'd0 : saturated_real ? 24'hFFFFFF : quotient_real;
    assign refine_magnitude_imag = refine_skip ? 24'd0 : saturated_imag ? 24'hFFFFFF : quotient_imag;
    assign refine_correction_real = negative_real ? -$signed({1'b0, refine_magnitude_real})
                                                  : $signed({1'b0, refine_magnitude_real});
    assign refine_correction_imag = negative_imag ? -$signed({1'b0, refine_magnitude_imag})
                                                  : $signed({1'b0, refine_magnitude_imag});

    // Multiplier operands: the amplitude's unless a trial power or a refinement product issues
    always_comb begin
        case (rotate_index)
            2'd0: rotate_operand = first_half_real;
            2'd1: rotate_operand = first_half_imag;
            2'd2: rotate_operand = second_half_real;
            default: rotate_operand = second_half_imag;
        endcase
        real_operand = rotate_operand;
        imag_operand = rotate_operand;
        case (rotate_index)
            2'd0: begin
                real_factor = first_cos;
                imag_factor = first_sin;
            end
            2'd1: begin
                real_factor = first_sin;
                imag_factor = first_cos;
            end
            2'd2: begin
                real_factor = second_cos;
                imag_factor = second_sin;
            end
            default: begin
                real_factor = second_sin;
                imag_factor = second_cos;
            end
        endcase
        if (state == TRIAL_POWER) begin
            real_operand = 31'(square_held_real);
            imag_operand = 31'(square_held_imag);
            real_factor = square_factor(square_held_real, square_slice);
            imag_factor = square_factor(square_held_imag, square_slice);
        end
        if (refine_issue) begin
            case (refine_term)
                3'd0: begin
                    real_operand = 31'(operand_m1_real);
                    imag_operand = 31'(operand_m1_imag);
                end
                3'd1: begin
                    real_operand = 31'(refine_a);
                    imag_operand = 31'(refine_a);
                end
                3'd2: begin
                    real_operand = 31'(refine_m4_real);
                    imag_operand = 31'(refine_m4_imag);
                end
                3'd3: begin
                    real_operand = 31'(refine_m4_imag);
                    imag_operand = 31'(refine_m4_real);
                end
                default: begin
                    real_operand = 31'(magnitude_n);
                    imag_operand = 31'(magnitude_n);
                end
            endcase
            real_factor = moment_factor(operand_m1_real, refine_step[0]);
            imag_factor = moment_factor(operand_m1_imag, refine_step[0]);
        end
    end

    assign estimate_real = 23'(trial_sum_real >>> 13);
    assign estimate_imag = 23'(trial_sum_imag >>> 13);
    assign locate_turn = $signed(cordic_angle - first_angle);
    assign locate_rounded = (17'(locate_turn) + 17'sd128) >>> 8;

    assign cordic_load = !cordic_loaded && (state == LOCATE_FIRST || (state == LOCATE_SECOND && !refine_active));
    assign cordic_in_x = state == LOCATE_FIRST ? 20'(best_first_real) : 20'(best_second_real);
    assign cordic_in_y = state == LOCATE_FIRST ? 20'(best_first_imag) : 20'(best_second_imag);

    aisrx_cordic u_cordic (
        .clk(gclk),
        .clear(!core_rst_n || flush),
        .load(cordic_load),
        .x(cordic_in_x),
        .y(cordic_in_y),
        .busy(cordic_busy),
        .angle(cordic_angle)
    );

    // Modulator: sample m, its symbol window and the carrier
    logic [9:0]  mod_m;
    logic [9:0]  mod_last;
    logic [1:0]  mod_r;
    logic [1:0]  window [3];
    logic [1:0]  base;
    logic [7:0]  incoming;
    logic [15:0] carrier_phase;
    logic [15:0] mod_phase;
    logic [15:0] mod_phase_held;
    logic [15:0] mod_rounded;
    logic [6:0]  mod_index;
    logic [1:0]  incoming_symbol;

    assign incoming_symbol = incoming >= cancel_symbols ? 2'b00 : (cancel_levels[incoming] ? 2'b01 : 2'b11);
    assign mod_phase = {base, 14'd0}
                       + pulse_term(window[0], {2'b10, mod_r})
                       + pulse_term(window[1], {2'b01, mod_r})
                       + pulse_term(window[2], {2'b00, mod_r})
                       + carrier_phase;
    assign mod_rounded = mod_phase_held + 16'd256;
    assign mod_index = mod_rounded[15:9];

    // Word cache and the next word read ahead
    logic        cache_valid;
    logic [8:0]  cache_address;
    logic [31:0] cache_data;
    logic        ahead_valid;
    logic [8:0]  ahead_address;
    logic [31:0] ahead_data;
    logic [8:0]  read_address;
    logic [8:0]  wanted_address;
    logic        active;
    logic        drained;
    logic        p1_valid;
    logic        p1_imag;

    // Held until the estimate pipeline has drained, so the last products still correlate.
    logic        estimating;
    logic [10:0] job_sample;
    logic [10:0] gain_sample;
    logic        job_hit;
    logic        job_emit;
    logic [15:0] job_half;
    logic [3:0]  job_gain;
    logic signed [4:0] job_shift;
    logic        word_begin;
    logic        word_end;
    logic [1:0]  pending_words;

    // A trial pass reads two samples ahead of the modulator, so that each of its samples meets the
    // ring sample before it, its own and the one after it.
    logic [1:0]         prime;
    logic               mod_emit;
    logic               trial_emit;
    logic [15:0]        previous_half [2];
    logic [3:0]         previous_gain [2];
    logic signed [4:0]  early_shift;
    logic signed [4:0]  middle_shift;
    logic signed [4:0]  late_shift;
    logic signed [9:0]  emit_cos;
    logic signed [9:0]  emit_sin;
    logic               trials_busy;
    logic               trial_clear;

    function automatic logic signed [4:0] gain_shift(input logic [3:0] gain, input logic [3:0] reference);
        logic signed [5:0] difference;
        difference = $signed({2'b00, gain}) - $signed({2'b00, reference});
        gain_shift = difference > 6'sd7 ? 5'sd7 : difference < -6'sd7 ? -5'sd7 : 5'(difference);
    endfunction

    assign job_hit = cache_valid && cache_address == job_sample[9:1];
    assign job_half = job_sample[0] ? cache_data[31:16] : cache_data[15:0];
    assign job_emit = (state == ESTIMATE || state == SUBTRACT) && job_hit && !(p1_valid && !p1_imag)
                      && !(state == SUBTRACT && word_begin && pending_words == 2'd3)
                      && !(state == ESTIMATE && pass_kind == PASS_TRIAL && mod_m == HALF_M && !half_taken);
    assign active = state == ESTIMATE || state == SUBTRACT;
    assign half_split = state == ESTIMATE && mod_m == HALF_M && !half_taken && drained;
    assign wanted_address = job_hit ? cache_address + 9'd1 : job_sample[9:1];
    assign job_gain = stream_gains[{gain_sample[10:7], 2'b00} +: 4];

    assign job_shift = gain_shift(job_gain, start_gain);
    assign trial_clear = !core_rst_n || flush || (state == SETTLE && settled && pass_kind == PASS_TRIAL);
    assign mod_emit = job_emit && prime == 2'd0;
    assign trial_emit = mod_emit && pass_kind == PASS_TRIAL;
    assign early_shift = gain_shift(previous_gain[1], start_gain_early);
    assign middle_shift = gain_shift(previous_gain[0], start_gain);
    assign late_shift = gain_shift(job_gain, start_gain_late);
    assign emit_cos = sine(mod_index + 7'd32);
    assign emit_sin = sine(mod_index);

    // The decoder's start is the middle trial, which the main pipeline correlates.
    aisrx_canceller_trial u_trials (
        .clk(gclk),
        .clear(trial_clear),
        .valid(trial_emit),
        .split(half_split),
        .early_real(previous_half[1][7:0]),
        .early_imag(previous_half[1][15:8]),
        .early_shift(early_shift),
        .late_real(job_half[7:0]),
        .late_imag(job_half[15:8]),
        .late_shift(late_shift),
        .model_cos(emit_cos),
        .model_sin(emit_sin),
        .select_late(refine_trial == 2'd2),
        .select_second(refine_second),
        .busy(trials_busy),
        .early_sum_real(early_sum_real),
        .early_sum_imag(early_sum_imag),
        .late_sum_real(late_sum_real),
        .late_sum_imag(late_sum_imag),
        .m1_real(outer_m1_real),
        .m1_imag(outer_m1_imag),
        .m2(outer_m2),
        .m3_real(outer_m3_real),
        .m3_imag(outer_m3_imag),
        .energy_real(outer_energy_real),
        .energy_imag(outer_energy_imag),
        .energy_cross(outer_energy_cross)
    );

    // Pipeline
    logic               p1_half;
    logic               p1_last;
    logic               p2_last;
    logic               p3_last;
    logic               p4_last;
    logic               p5_last;
    logic signed [7:0]  p1_i;
    logic signed [7:0]  p1_q;
    logic signed [9:0]  p1_cos;
    logic signed [9:0]  p1_sin;
    logic signed [4:0]  p1_shift;
    logic               p2_real_valid;
    logic               p2_imag_valid;
    logic               p2_half;
    logic signed [7:0]  p2_i;
    logic signed [7:0]  p2_q;
    logic signed [4:0]  p2_shift;
    logic signed [23:0] p2_cos_product;
    logic signed [23:0] p2_sin_product;
    logic signed [13:0] cos_operand;
    logic signed [13:0] sin_operand;
    logic               split_real_valid;
    logic               split_imag_valid;
    logic               split_half;
    logic               split_last;
    logic signed [7:0]  split_i;
    logic signed [7:0]  split_q;
    logic signed [4:0]  split_shift;
    logic [12:0]        split_low;
    logic [11:0]        split_cos_high;
    logic [11:0]        split_sin_high;
    logic               subtract_sin;
    logic [23:0]        sin_term;
    logic [12:0]        high_sum;
    logic               p3_valid;
    logic               p3_half;
    logic signed [7:0]  p3_i;
    logic signed [7:0]  p3_q;
    logic signed [4:0]  p3_shift;
    logic signed [24:0] p3_real;
    logic signed [24:0] p3_imag;
    logic signed [13:0] operand_real;
    logic signed [13:0] p1_operand_real;
    logic signed [13:0] p1_operand_imag;
    logic signed [13:0] operand_imag;
    logic signed [13:0] amplitude_real;
    logic signed [13:0] amplitude_imag;

    logic               p4_valid;
    logic               p4_half;
    logic signed [7:0]  p4_i;
    logic signed [7:0]  p4_q;
    logic signed [35:0] p4_real;
    logic signed [35:0] p4_imag;
    logic               p5_valid;
    logic               p5_half;
    logic signed [7:0]  p5_i;
    logic signed [7:0]  p5_q;
    logic [26:0]        p5_rest_real;
    logic [26:0]        p5_rest_imag;
    logic signed [9:0]  p5_model_real;
    logic signed [9:0]  p5_model_imag;
    logic               p6_valid;
    logic [17:0]        p6_rest_real;
    logic [17:0]        p6_rest_imag;
    logic               p7_valid;
    logic [8:0]         p7_rest_real;
    logic [8:0]         p7_rest_imag;

    // Moment terms of the middle trial: |x|^2 from the p1 operands, p and the scaled power at p4. The
    // products are shared over p4 and p5, which never hold samples at once.
    logic [15:0]        p1_real_square;
    logic [15:0]        p1_imag_square;
    logic [15:0]        p2_square;
    logic [15:0]        split_square;
    logic [15:0]        p3_square;
    logic signed [10:0] p4_term_real;
    logic signed [10:0] p4_term_imag;
    logic [15:0]        p4_power;
    logic signed [10:0] p5_term_real;
    logic signed [10:0] p5_term_imag;
    logic [15:0]        p5_power;
    logic [15:0]        middle_power;
    logic signed [10:0] middle_left;
    logic signed [10:0] middle_right;
    logic signed [26:0] middle_power_product;
    logic signed [20:0] middle_term_product;
    logic [19:0]        middle_imag_square;
    logic               moment_real_valid;
    logic               moment_imag_valid;
    logic signed [26:0] moment_power_product;
    logic signed [20:0] moment_term_product;
    logic [19:0]        moment_imag_square;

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

    assign p1_real_square = $signed(p1_operand_real[7:0]) * $signed(p1_operand_real[7:0]);
    assign p1_imag_square = $signed(p1_operand_imag[7:0]) * $signed(p1_operand_imag[7:0]);
    assign middle_power = p5_valid ? p5_power : p4_power;
    assign middle_left = p5_valid ? p5_term_real : p4_term_real;
    assign middle_right = p5_valid ? p5_term_imag : p4_term_real;
    assign middle_power_product = $signed({1'b0, middle_power}) * middle_right;
    assign middle_term_product = middle_left * middle_right;
    assign middle_imag_square = p4_term_imag * p4_term_imag;

    assign drained = !p1_valid && !p2_real_valid && !p2_imag_valid && !split_real_valid && !split_imag_valid
                     && !p3_valid && !p4_valid && !p5_valid && !p6_valid && !p7_valid && !trials_busy
                     && !moment_real_valid && !moment_imag_valid;

    // Product sum in two 12-bit halves, the high half one stage later. The estimate takes x conj(u) and
    // the subtraction x u, so the sine product is subtracted in the real part of one and the imaginary
    // part of the other.
    assign subtract_sin = p2_real_valid ? !estimating : estimating;
    assign sin_term = subtract_sin ? ~p2_sin_product : p2_sin_product;
    assign high_sum = {split_cos_high[11], split_cos_high} + {split_sin_high[11], split_sin_high}
                      + 13'(split_low[12]);


    assign operand_real = estimating ? 14'($signed(previous_half[0][7:0])) : amplitude_real;
    assign operand_imag = estimating ? 14'($signed(previous_half[0][15:8])) : amplitude_imag;
    assign cos_operand = p1_imag ? p1_operand_imag : p1_operand_real;
    assign sin_operand = p1_imag ? p1_operand_real : p1_operand_imag;

    // Estimate accumulation in four 9-bit slices, each carry one stage behind
    logic [8:0]         sum_slice_real [4];
    logic [8:0]         sum_slice_imag [4];
    logic [2:0]         carry_real;
    logic [2:0]         carry_imag;
    logic signed [35:0] scaled_real;
    logic signed [35:0] scaled_imag;

    always_comb begin
        if (p3_shift >= 0) begin
            scaled_real = 36'(p3_real) >>> p3_shift;
            scaled_imag = 36'(p3_imag) >>> p3_shift;
        end else begin
            scaled_real = 36'(p3_real) <<< (-p3_shift);
            scaled_imag = 36'(p3_imag) <<< (-p3_shift);
        end
    end

    assign sum_real = {sum_slice_real[3], sum_slice_real[2], sum_slice_real[1], sum_slice_real[0]};
    assign sum_imag = {sum_slice_imag[3], sum_slice_imag[2], sum_slice_imag[1], sum_slice_imag[0]};

    // Subtraction. We round as ((v >>> (s - 1)) + 1) >>> 1, which equals (v + 2^(s-1)) >>> s and keeps
    // the adder out of the shift stage. The model is clamped to +-255 first, which leaves the
    // saturated result unchanged.
    logic [4:0]         subtract_shift;
    logic signed [35:0] halved_real;
    logic signed [35:0] halved_imag;
    logic signed [35:0] model_real;
    logic signed [35:0] model_imag;
    logic signed [10:0] new_real;
    logic signed [10:0] new_imag;
    logic [7:0]         out_real;
    logic [7:0]         out_imag;

    assign subtract_shift = 5'(5'sd11 - p3_shift);
    assign halved_real = 36'(p3_real) >>> subtract_shift;
    assign halved_imag = 36'(p3_imag) >>> subtract_shift;
    assign model_real = (p4_real + 36'sd1) >>> 1;
    assign model_imag = (p4_imag + 36'sd1) >>> 1;
    assign new_real = 11'(p5_i) - 11'(p5_model_real);
    assign new_imag = 11'(p5_q) - 11'(p5_model_imag);
    assign out_real = new_real > 11'sd127 ? 8'sd127 : new_real < -11'sd127 ? -8'sd127 : 8'(new_real);
    assign out_imag = new_imag > 11'sd127 ? 8'sd127 : new_imag < -11'sd127 ? -8'sd127 : 8'(new_imag);

    // Amplitude magnitude in two steps from the held estimate
    logic [13:0] amplitude_major;
    logic [13:0] amplitude_minor;
    logic [13:0] amplitude_top;
    logic [14:0] amplitude_blend;
    logic [11:0] amplitude_mantissa;
    logic [13:0] abs_real;
    logic [13:0] abs_imag;

    assign abs_real = amplitude_real[13] ? 14'(-amplitude_real) : 14'(amplitude_real);
    assign abs_imag = amplitude_imag[13] ? 14'(-amplitude_imag) : 14'(amplitude_imag);

    assign word_begin = !job_sample[0] || mod_m == 10'd0;
    assign word_end = job_sample[0] || mod_m == mod_last;

    // Write-back. A finished word goes to the write-back register, or waits in the result register while
    // that is still full. The pipeline cannot stall, so at most three words (result, write-back and the
    // request on the port) may be under way between their first sample and their write grant.
    logic        result_full;
    logic [8:0]  result_address;
    logic [31:0] result_data;
    logic [3:0]  result_mask;
    logic [31:0] finished_data;
    logic [3:0]  finished_mask;
    logic        writeback_valid;
    logic [8:0]  writeback_address;
    logic [31:0] writeback_data;
    logic [3:0]  writeback_mask;

    assign finished_data = p5_half ? {out_imag, out_real, result_data[15:0]}
                                   : {result_data[31:16], out_imag, out_real};
    assign finished_mask = p5_half ? {2'b11, result_mask[1:0]} : {result_mask[3:2], 2'b11};

    // Sequence
    always_ff @(posedge gclk) begin
        if (!core_rst_n || flush) begin
            state <= IDLE;
            busy <= 1'b0;
            estimating <= 1'b0;
            cancel_done <= 1'b0;
            can_req <= 1'b0;
            can_we <= 1'b0;
            cache_valid <= 1'b0;
            ahead_valid <= 1'b0;
            read_pending <= 1'b0;
            p1_valid <= 1'b0;
            p1_imag <= 1'b0;
            p2_real_valid <= 1'b0;
            p2_imag_valid <= 1'b0;
            split_real_valid <= 1'b0;
            split_imag_valid <= 1'b0;
            p3_valid <= 1'b0;
            p4_valid <= 1'b0;
            p5_valid <= 1'b0;
            p6_valid <= 1'b0;
            p7_valid <= 1'b0;
            moment_real_valid <= 1'b0;
            moment_imag_valid <= 1'b0;
            rotate_held_valid <= 1'b0;
            rotate_product_valid <= 1'b0;
            square_held_valid <= 1'b0;
            square_product_valid <= 1'b0;
            refine_active <= 1'b0;
            refine_held_valid <= 1'b0;
            refine_product_valid <= 1'b0;
            cordic_loaded <= 1'b0;
            pending_words <= 2'd0;
            result_full <= 1'b0;
            writeback_valid <= 1'b0;
        end else begin
            cancel_done <= 1'b0;

            // The phase sum is taken from a register. This is exact because a sample is sent at most every
            // second cycle, so the modulator has always settled for a cycle before it is used.
            mod_phase_held <= mod_phase;

            amplitude_major <= abs_real > abs_imag ? abs_real : abs_imag;
            amplitude_minor <= abs_real > abs_imag ? abs_imag : abs_real;
            amplitude_blend <= 15'(amplitude_major) - 15'(amplitude_major >> 3) + 15'(amplitude_minor >> 1);
            amplitude_top <= amplitude_major;
            if (amplitude_blend > 15'd4095) begin
                amplitude_mantissa <= 12'd4095;
            end else if (amplitude_blend > 15'(amplitude_top)) begin
                amplitude_mantissa <= 12'(amplitude_blend);
            end else begin
                amplitude_mantissa <= amplitude_top > 14'd4095 ? 12'd4095 : 12'(amplitude_top);
            end

            // Ring port
            if (can_req && can_gnt) begin
                can_req <= 1'b0;
                can_we <= 1'b0;
            end
            if (can_rvalid && read_pending) begin
                read_pending <= 1'b0;
                ahead_valid <= 1'b1;
                ahead_address <= read_address;
                ahead_data <= can_rdata;
            end

            // Cache reload
            if ((state == ESTIMATE || state == SUBTRACT) && !job_hit && ahead_valid) begin
                if (ahead_address == job_sample[9:1]) begin
                    cache_valid <= 1'b1;
                    cache_address <= ahead_address;
                    cache_data <= ahead_data;
                    end
                ahead_valid <= 1'b0;
            end
            if (writeback_valid && !can_req) begin
                can_req <= 1'b1;
                can_we <= 1'b1;
                can_addr <= writeback_address;
                can_wdata <= writeback_data;
                can_wmask <= writeback_mask;
                writeback_valid <= 1'b0;
            end else if (active && !ahead_valid && !read_pending && !can_req) begin
                can_req <= 1'b1;
                can_we <= 1'b0;
                can_addr <= wanted_address;
                read_address <= wanted_address;
                read_pending <= 1'b1;
            end

            // Modulator steps with every sample sent down the pipeline. A sample spends two cycles in the
            // first stage, real part then imaginary part, so two multipliers serve.
            if (p1_valid && !p1_imag) begin
                p1_imag <= 1'b1;
            end else begin
                p1_valid <= mod_emit;
                p1_imag <= 1'b0;
            end
            if (job_emit) begin
                job_sample <= job_sample + 11'd1;
                gain_sample <= gain_sample + 11'd1;
                previous_half[0] <= job_half;
                previous_half[1] <= previous_half[0];
                previous_gain[0] <= job_gain;
                previous_gain[1] <= previous_gain[0];
                if (prime != 2'd0) begin
                    prime <= prime - 2'd1;
                end
            end
            if (mod_emit) begin
                p1_half <= job_sample[0];
                p1_last <= word_end;
                p1_i <= job_half[7:0];
                p1_q <= job_half[15:8];
                p1_operand_real <= operand_real;
                p1_operand_imag <= operand_imag;
                p1_cos <= emit_cos;
                p1_sin <= emit_sin;
                p1_shift <= estimating ? middle_shift : job_shift;
                mod_m <= mod_m + 10'd1;
                mod_r <= mod_r + 2'd1;
                carrier_phase <= carrier_phase + pass_step;
                if (mod_r == 2'd3) begin
                    base <= base + window[0];
                    window[0] <= window[1];
                    window[1] <= window[2];
                    window[2] <= incoming_symbol;
                    incoming <= incoming + 8'd1;
                end
            end

            p2_real_valid <= p1_valid && !p1_imag;
            p2_imag_valid <= p1_valid && p1_imag;
            p2_half <= p1_half;
            p2_last <= p1_last;
            p2_i <= p1_i;
            p2_q <= p1_q;
            p2_shift <= p1_shift;
            p2_square <= p1_real_square + p1_imag_square;
            p2_cos_product <= cos_operand * p1_cos;
            p2_sin_product <= sin_operand * p1_sin;

            split_real_valid <= p2_real_valid;
            split_imag_valid <= p2_imag_valid;
            split_half <= p2_half;
            split_last <= p2_last;
            split_i <= p2_i;
            split_q <= p2_q;
            split_shift <= p2_shift;
            split_square <= p2_square;
            split_low <= {1'b0, p2_cos_product[11:0]} + {1'b0, sin_term[11:0]} + 13'(subtract_sin);
            split_cos_high <= p2_cos_product[23:12];
            split_sin_high <= sin_term[23:12];

            p3_valid <= split_imag_valid;
            p3_half <= split_half;
            p3_last <= split_last;
            p3_i <= split_i;
            p3_q <= split_q;
            p3_shift <= split_shift;
            p3_square <= split_square;
            if (split_real_valid) begin
                p3_real <= {high_sum, split_low[11:0]};
            end
            if (split_imag_valid) begin
                p3_imag <= {high_sum, split_low[11:0]};
            end

            p4_valid <= p3_valid;
            p4_half <= p3_half;
            p4_last <= p3_last;
            p4_i <= p3_i;
            p4_q <= p3_q;
            p4_real <= estimating ? scaled_real : halved_real;
            p4_imag <= estimating ? scaled_imag : halved_imag;
            p4_term_real <= limit_term(scaled_real);
            p4_term_imag <= limit_term(scaled_imag);
            p4_power <= scale_power(p3_square, p3_shift);

            p5_term_real <= p4_term_real;
            p5_term_imag <= p4_term_imag;
            p5_power <= p4_power;

            p5_valid <= p4_valid;
            p5_half <= p4_half;
            p5_last <= p4_last;
            p5_i <= p4_i;
            p5_q <= p4_q;
            p5_rest_real <= p4_real[35:9];
            p5_rest_imag <= p4_imag[35:9];
            p5_model_real <= model_real > 36'sd255 ? 10'sd255 : model_real < -36'sd255 ? -10'sd255 : 10'(model_real);
            p5_model_imag <= model_imag > 36'sd255 ? 10'sd255 : model_imag < -36'sd255 ? -10'sd255 : 10'(model_imag);
            if (p4_valid && estimating) begin
                {carry_real[0], sum_slice_real[0]} <= {1'b0, sum_slice_real[0]} + {1'b0, p4_real[8:0]};
                {carry_imag[0], sum_slice_imag[0]} <= {1'b0, sum_slice_imag[0]} + {1'b0, p4_imag[8:0]};
            end

            p6_valid <= p5_valid;
            p6_rest_real <= p5_rest_real[26:9];
            p6_rest_imag <= p5_rest_imag[26:9];
            if (p5_valid && estimating) begin
                {carry_real[1], sum_slice_real[1]} <= {1'b0, sum_slice_real[1]} + {1'b0, p5_rest_real[8:0]}
                                                      + 10'(carry_real[0]);
                {carry_imag[1], sum_slice_imag[1]} <= {1'b0, sum_slice_imag[1]} + {1'b0, p5_rest_imag[8:0]}
                                                      + 10'(carry_imag[0]);
            end

            p7_valid <= p6_valid;
            p7_rest_real <= p6_rest_real[17:9];
            p7_rest_imag <= p6_rest_imag[17:9];
            if (p6_valid && estimating) begin
                {carry_real[2], sum_slice_real[2]} <= {1'b0, sum_slice_real[2]} + {1'b0, p6_rest_real[8:0]}
                                                      + 10'(carry_real[1]);
                {carry_imag[2], sum_slice_imag[2]} <= {1'b0, sum_slice_imag[2]} + {1'b0, p6_rest_imag[8:0]}
                                                      + 10'(carry_imag[1]);
            end
            if (p7_valid && estimating) begin
                sum_slice_real[3] <= sum_slice_real[3] + p7_rest_real + 9'(carry_real[2]);
                sum_slice_imag[3] <= sum_slice_imag[3] + p7_rest_imag + 9'(carry_imag[2]);
            end

            // Word accounting
            pending_words <= pending_words + 2'(job_emit && state == SUBTRACT && word_begin)
                             - 2'(can_req && can_gnt && can_we);

            // Finished words
            if (result_full && !writeback_valid) begin
                writeback_valid <= 1'b1;
                writeback_address <= result_address;
                writeback_data <= result_data;
                writeback_mask <= result_mask;
                result_full <= 1'b0;
                result_mask <= 4'b0000;
                result_address <= result_address + 9'd1;
            end
            if (p5_valid && !estimating) begin
                assert (!result_full) else $error("canceller result register overrun");
                if (!p5_last) begin
                    result_data <= finished_data;
                    result_mask <= finished_mask;
                end else if (writeback_valid && can_req) begin
                    result_data <= finished_data;
                    result_mask <= finished_mask;
                    result_full <= 1'b1;
                end else begin
                    writeback_valid <= 1'b1;
                    writeback_address <= result_address;
                    writeback_data <= finished_data;
                    writeback_mask <= finished_mask;
                    result_mask <= 4'b0000;
                    result_address <= result_address + 9'd1;
                end
            end

            // Middle trial's moments, the products summed a cycle after they are formed
            moment_real_valid <= p4_valid && estimating;
            moment_imag_valid <= p5_valid && estimating;
            moment_power_product <= middle_power_product;
            moment_term_product <= middle_term_product;
            moment_imag_square <= middle_imag_square;
            if (p4_valid && estimating) begin
                middle_m1_real <= middle_m1_real + 19'(p4_term_real);
                middle_m1_imag <= middle_m1_imag + 19'(p4_term_imag);
                middle_m2 <= middle_m2 + 24'(p4_power);
            end
            if (moment_real_valid) begin
                middle_m3_real <= middle_m3_real + 35'(moment_power_product);
                middle_energy_real <= middle_energy_real + 28'(moment_term_product);
                middle_energy_imag <= middle_energy_imag + 28'(moment_imag_square);
            end
            if (moment_imag_valid) begin
                middle_m3_imag <= middle_m3_imag + 35'(moment_power_product);
                middle_energy_cross <= middle_energy_cross + 29'(moment_term_product);
            end

            // Shared multipliers
            real_operand_held <= real_operand;
            real_factor_held <= real_factor;
            imag_operand_held <= imag_operand;
            imag_factor_held <= imag_factor;
            real_product <= real_operand_held * real_factor_held;
            imag_product <= imag_operand_held * imag_factor_held;

            // Trial powers, a slice of each part per cycle
            square_held_valid <= square_issue;
            square_held_slice <= square_slice;
            square_product_valid <= square_held_valid;
            square_product_slice <= square_held_slice;
            if (square_product_valid) begin
                trial_power <= (square_product_slice == 2'd0 ? 47'd0 : trial_power)
                               + 47'(square_term_real) + 47'(square_term_imag);
            end

            // Amplitude, real part on the real multiplier and imaginary part on the other
            rotate_held_valid <= state == AMPLITUDE;
            rotate_held_subtract <= rotate_index[0];
            rotate_product_valid <= rotate_held_valid;
            rotate_subtract <= rotate_held_subtract;
            if (rotate_product_valid) begin
                rotate_real <= rotate_real + rotate_term;
                rotate_imag <= rotate_imag + imag_product;
            end

            // Refinement products and their sums
            refine_held_valid <= refine_issue;
            refine_held_term <= refine_term;
            refine_held_slice <= refine_step[0];
            refine_product_valid <= refine_held_valid;
            refine_product_term <= refine_held_term;
            refine_product_slice <= refine_held_slice;

            // Moment set of the job
            if (refine_active && refine_step == 5'd0) begin
                refine_m1_real <= set_m1_real;
                refine_m1_imag <= set_m1_imag;
                refine_m2 <= set_m2;
                refine_energy_real <= set_energy_real;
                refine_energy_imag <= set_energy_imag;
                refine_energy_cross <= set_energy_cross;
            end
            if (refine_active && refine_step == 5'd1) begin
                refine_m5 <= 29'(refine_energy_real) + 29'(refine_energy_imag);
                refine_m4_real <= $signed(29'(refine_energy_real) - 29'(refine_energy_imag));
                refine_m4_imag <= {refine_energy_cross, 1'b0};
                refine_a <= 30'({refine_m2, 4'd0}) + 30'(refine_energy_real) + 30'(refine_energy_imag);
            end

            // |M1|^2 / N from the first pair of products
            if (refine_product_valid && refine_product_term == 3'd0) begin
                if (refine_product_slice) begin
                    magnitude_n <= magnitude_n + 29'(wide_real <<< 1) + 29'(wide_imag <<< 1);
                end else begin
                    magnitude_n <= 29'(wide_real >>> 8) + 29'(wide_imag >>> 8) + 29'(pair_low[8]);
                end
            end

            // Y = 16 M3 - M1 A / N - conj(M1) M4 / N + 2 |M1|^2 M1 / N^2, each quotient floored
            if (refine_active && refine_step == 5'd0) begin
                refine_y_real <= 44'(set_m3_real) <<< 4;
                refine_y_imag <= 44'(set_m3_imag) <<< 4;
                y_carry_real <= 4'd0;
                y_carry_imag <= 4'd0;
            end else if (refine_active) begin
                {y_carry_real, refine_y_real} <= y_add(refine_y_real, y_real_first, y_real_second,
                                                       y_real_constant, y_carry_real);
                {y_carry_imag, refine_y_imag} <= y_add(refine_y_imag, y_imag_first, y_imag_second,
                                                       y_imag_constant, y_carry_imag);
            end

            // Q = M5 - |M1|^2 / N, its multiples for the divider and the skip test
            if (refine_active && refine_step == 5'd5) begin
                refine_q <= $signed(30'(refine_m5) - 30'(magnitude_n));
            end
            if (refine_active && refine_step == 5'd6) begin
                refine_q3 <= 31'(refine_q) + {refine_q, 1'b0};
                refine_skip <= refine_q <= 30'sd0 || $signed({refine_q, 6'd0}) < $signed({7'd0, magnitude_n});
            end

            // |Y| << 14 / Q, two quotient bits a cycle. |Y| >> 10 at or above Q saturates the quotient.
            if (refine_active && refine_step == REFINE_LOAD) begin
                remainder_real <= refine_abs_real[38:10];
                remainder_imag <= refine_abs_imag[38:10];
                dividend_real <= refine_abs_real[9:0];
                dividend_imag <= refine_abs_imag[9:0];
                over_real <= |refine_abs_real[43:39];
                over_imag <= |refine_abs_imag[43:39];
                negative_real <= refine_y_real[43];
                negative_imag <= refine_y_imag[43];
            end
            if (refine_active && refine_step > REFINE_LOAD && refine_step < REFINE_DONE) begin
                remainder_real <= step_real[28:0];
                remainder_imag <= step_imag[28:0];
                dividend_real <= {dividend_real[7:0], 2'b00};
                dividend_imag <= {dividend_imag[7:0], 2'b00};
                quotient_real <= {quotient_real[21:0], step_real[30:29]};
                quotient_imag <= {quotient_imag[21:0], step_imag[30:29]};
            end
            if (refine_active && refine_step == REFINE_LOAD + 5'd1) begin
                saturated_real <= over_real || {1'b0, remainder_real} >= refine_q;
                saturated_imag <= over_imag || {1'b0, remainder_imag} >= refine_q;
            end

            // Refinement jobs: the first halves of the three trials during the pass, then the best
            // trial's second half
            if (refine_active) begin
                refine_step <= refine_step + 5'd1;
            end

            // The second half's sum is refined at the last step and scaled a step later.
            if (refine_active && refine_second && refine_step == REFINE_DONE) begin
                second_refined_real <= second_base_real + 36'(refine_correction_real);
                second_refined_imag <= second_base_imag + 36'(refine_correction_imag);
            end
            if (refine_active && refine_second && refine_step == REFINE_DONE + 5'd1) begin
                best_second_real <= saturate(second_refined_real >>> 12);
                best_second_imag <= saturate(second_refined_imag >>> 12);
                second_half_real <= 31'(second_refined_real >>> 5);
                second_half_imag <= 31'(second_refined_imag >>> 5);
                refine_active <= 1'b0;
            end
            if (refine_active && !refine_second && refine_step == REFINE_DONE) begin
                first_correction_real[refine_trial] <= refine_correction_real;
                first_correction_imag[refine_trial] <= refine_correction_imag;
                refine_trial <= refine_trial + 2'd1;
                refine_step <= 5'd0;
                if (refine_trial == 2'd2) begin
                    refine_active <= 1'b0;
                end
            end
            if (half_split) begin
                refine_active <= 1'b1;
                refine_trial <= 2'd0;
                refine_second <= 1'b0;
                refine_step <= 5'd0;
            end
            if (state == TRIAL_POWER && power_step == 4'd12) begin
                refine_active <= 1'b1;
                refine_trial <= compare_wins ? 2'd2 : best_trial;
                refine_second <= 1'b1;
                refine_step <= 5'd0;
            end

            case (state)
                IDLE: begin
                    if (wake) begin
                        busy <= 1'b1;
                        can_stream <= cancel_stream;
                        ahead_valid <= 1'b0;
                        pass_time <= cancel_time[10:0];
                        pass_step <= cancel_step;
                        pass_kind <= PASS_TRIAL;
                        trial <= 2'd0;
                        settled <= 1'b0;
                        state <= SETTLE;
                    end
                end

                // Wait for the start gain of a moved start, then restart the modulator.
                SETTLE: begin
                    settled <= 1'b1;
                    if (settled) begin
                        settled <= 1'b0;
                        estimating <= pass_kind == PASS_TRIAL;
                        cache_valid <= 1'b0;
                        half_taken <= 1'b0;
                        for (int k = 0; k < 4; k++) begin
                            sum_slice_real[k] <= '0;
                            sum_slice_imag[k] <= '0;
                        end
                        middle_m1_real <= '0;
                        middle_m1_imag <= '0;
                        middle_m2 <= '0;
                        middle_m3_real <= '0;
                        middle_m3_imag <= '0;
                        middle_energy_real <= '0;
                        middle_energy_imag <= '0;
                        middle_energy_cross <= '0;
                        result_address <= pass_time[9:1];
                        result_mask <= 4'b0000;
                        mod_r <= 2'd0;
                        if (pass_kind == PASS_TRIAL) begin
                            // The modulator starts at sample 96 (symbol 24): the quarter turns of symbols
                            // 0 to 22 sum to 2 p - 23, which is 1 or 3 modulo 4 as the number p of high
                            // levels among them is even or odd, and the carrier has turned 96 steps.
                            mod_m <= WINDOW_M;
                            prime <= 2'd2;
                            job_sample <= pass_time - 11'd1 + 11'(ESTIMATE_START);
                            gain_sample <= start_sample - 11'd1 + 11'(ESTIMATE_START);
                            base <= {^cancel_levels[22:0], 1'b1};
                            window[0] <= cancel_levels[23] ? 2'b01 : 2'b11;
                            window[1] <= cancel_levels[24] ? 2'b01 : 2'b11;
                            window[2] <= cancel_levels[25] ? 2'b01 : 2'b11;
                            incoming <= 8'd26;
                            carrier_phase <= {pass_step[9:0], 6'd0} + {pass_step[10:0], 5'd0};
                        end else begin
                            mod_m <= 10'd0;
                            prime <= 2'd0;
                            job_sample <= pass_time;
                            gain_sample <= start_sample;
                            base <= 2'd0;
                            window[0] <= 2'b00;
                            window[1] <= cancel_levels[0] ? 2'b01 : 2'b11;
                            window[2] <= cancel_levels[1] ? 2'b01 : 2'b11;
                            incoming <= 8'd2;
                            carrier_phase <= 16'd0;
                        end
                        mod_last <= pass_kind == PASS_SUBTRACT ? {cancel_symbols, 2'b00}
                                                               : 10'(ESTIMATE_START + ESTIMATE_SAMPLES - 1);
                        if (pass_kind == PASS_SUBTRACT) begin
                            state <= SUBTRACT;
                        end else begin
                            state <= ESTIMATE;
                        end
                    end
                end

                // The trial pass stops after 256 samples of the window until the pipelines have drained,
                // to take the sums and moments of the first half.
                ESTIMATE: begin
                    if (half_split) begin
                        half_taken <= 1'b1;
                        half_real <= sum_real;
                        half_imag <= sum_imag;
                        early_half_real <= early_sum_real;
                        early_half_imag <= early_sum_imag;
                        late_half_real <= late_sum_real;
                        late_half_imag <= late_sum_imag;
                        middle_first_m1_real <= middle_m1_real;
                        middle_first_m1_imag <= middle_m1_imag;
                        middle_first_m2 <= middle_m2;
                        middle_first_m3_real <= middle_m3_real;
                        middle_first_m3_imag <= middle_m3_imag;
                        middle_first_energy_real <= middle_energy_real;
                        middle_first_energy_imag <= middle_energy_imag;
                        middle_first_energy_cross <= middle_energy_cross;
                        middle_m1_real <= '0;
                        middle_m1_imag <= '0;
                        middle_m2 <= '0;
                        middle_m3_real <= '0;
                        middle_m3_imag <= '0;
                        middle_energy_real <= '0;
                        middle_energy_imag <= '0;
                        middle_energy_cross <= '0;
                    end
                    if (mod_emit && mod_m == mod_last) begin
                        state <= TRIAL_WAIT;
                    end
                end

                // The first halves' refinements finish long before the pass does.
                TRIAL_WAIT: begin
                    if (drained && !refine_active) begin
                        trial <= 2'd0;
                        power_step <= 4'd0;
                        state <= TRIAL_POWER;
                    end
                end

                // Powers of the unsaturated estimates. Ties keep the earlier trial, the decoder's start
                // first. The best trial's second half starts its refinement with the last comparison.
                TRIAL_POWER: begin
                    power_step <= power_step + 4'd1;
                    if (power_step == 4'd0 || power_step == 4'd3 || power_step == 4'd6) begin
                        square_held_real <= estimate_real;
                        square_held_imag <= estimate_imag;
                        trial <= trial + 2'd1;
                    end
                    if ((power_step == 4'd6 || power_step == 4'd9 || power_step == 4'd12) && compare_wins) begin
                        best_power <= trial_power;
                        best_trial <= compare_trial;
                        best_shift <= compare_shift;
                    end
                    if (power_step == 4'd12) begin
                        state <= LOCATE_LOAD;
                    end
                end

                // The best trial's sums in three steps: taken, refined and split, then scaled. The second
                // half's refinement takes longer than these and the first turn together.
                LOCATE_LOAD: begin
                    best_sum_real <= trial_sum_real;
                    best_sum_imag <= trial_sum_imag;
                    best_half_real <= trial_half_real;
                    best_half_imag <= trial_half_imag;
                    best_correction_real <= first_correction_real[best_trial];
                    best_correction_imag <= first_correction_imag[best_trial];
                    state <= LOCATE_SUM;
                end

                LOCATE_SUM: begin
                    first_refined_real <= best_half_real + 36'(best_correction_real);
                    first_refined_imag <= best_half_imag + 36'(best_correction_imag);
                    second_base_real <= best_sum_real - best_half_real;
                    second_base_imag <= best_sum_imag - best_half_imag;
                    state <= LOCATE_SCALE;
                end

                LOCATE_SCALE: begin
                    first_half_real <= 31'(first_refined_real >>> 5);
                    first_half_imag <= 31'(first_refined_imag >>> 5);
                    best_first_real <= saturate(first_refined_real >>> 12);
                    best_first_imag <= saturate(first_refined_imag >>> 12);
                    state <= LOCATE_FIRST;
                end

                // Carrier correction from the turn between the refined halves, 256 samples apart
                LOCATE_FIRST: begin
                    if (!cordic_loaded) begin
                        cordic_loaded <= 1'b1;
                    end else if (!cordic_busy) begin
                        first_angle <= cordic_angle;
                        cordic_loaded <= 1'b0;
                        state <= LOCATE_SECOND;
                    end
                end

                LOCATE_SECOND: begin
                    if (!cordic_loaded) begin
                        cordic_loaded <= !refine_active;
                    end else if (!cordic_busy) begin
                        cordic_loaded <= 1'b0;
                        correction <= 16'(locate_rounded);
                        pass_time <= cancel_time[10:0] + {{9{best_shift[1]}}, best_shift};
                        rotate_index <= 2'd0;
                        rotate_real <= '0;
                        rotate_imag <= '0;
                        state <= AMPLITUDE;
                    end
                end

                // The amplitude: each half turned back by the correction at its middle sample, four
                // products on each multiplier
                AMPLITUDE: begin
                    rotate_index <= rotate_index + 2'd1;
                    if (rotate_index == 2'd0) begin
                        pass_step <= cancel_step + correction;
                    end
                    if (rotate_index == 2'd3) begin
                        state <= AMPLITUDE_SUM;
                    end
                end

                AMPLITUDE_SUM: begin
                    if (!rotate_held_valid && !rotate_product_valid) begin
                        state <= AMPLITUDE_LOAD;
                    end
                end

                AMPLITUDE_LOAD: begin
                    amplitude_real <= saturate(36'(rotate_real >>> 16));
                    amplitude_imag <= saturate(36'(rotate_imag >>> 16));
                    pass_kind <= PASS_SUBTRACT;
                    state <= SETTLE;
                end

                SUBTRACT: begin
                    if (job_emit && mod_m == mod_last) begin
                        state <= DRAIN;
                    end
                end

                // Wait for the last write grant and any read still in flight.
                DRAIN: begin
                    if (pending_words == 2'd0 && !read_pending && !can_req) begin
                        state <= FINISH;
                    end
                end

                FINISH: begin
                    cancel_done <= 1'b1;
                    cancel_amplitude <= amplitude_mantissa;
                    cancel_shift <= best_shift;
                    cancel_located_step <= pass_step;
                    busy <= 1'b0;
                    state <= IDLE;
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
