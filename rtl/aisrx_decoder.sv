// Burst decoder: takes the best candidate of one stream, demodulates it coherently from the ring and
// checks the frame. We read the ring one word at a time into a one-word cache, derotate each sample
// through a three-stage pipeline, and feed it to the step in progress: the lag-16 autocorrelation that
// gives the coarse carrier, the start-level search on the lattice of training and start flag whose two
// halves correct the carrier, the timing search on their whole waveform, and the decision-directed
// detector. A good frame that is not a duplicate is handed to aisrx_canceller, which locates it exactly,
// and its record is pushed with the canceller's start, carrier and amplitude.
module aisrx_decoder (
    input  logic         clk,
    input  logic         core_rst_n,
    input  logic         test_enable,
    input  logic         flush,

    input  logic         dec_start,
    input  logic [1:0]   dec_stream,
    input  logic [1:0]   dec_pass,
    input  logic [31:0]  dec_block_start,
    input  logic [3:0]   dec_span,
    output logic         dec_done,
    output logic         dec_next,

    output logic         ring_req,
    output logic [1:0]   ring_stream,
    output logic [8:0]   ring_addr,
    input  logic         ring_gnt,
    input  logic [31:0]  ring_rdata,
    input  logic         ring_rvalid,

    output logic         cand_req,
    output logic [7:0]   cand_addr,
    input  logic         cand_gnt,
    input  logic [31:0]  cand_rdata,
    input  logic         cand_rvalid,

    input  logic [255:0] gain_hist,
    input  logic [6:0]   gain_delay,

    output logic         rec_push,
    output logic [159:0] rec_data,
    output logic         crc_fail,

    output logic         cancel_start,
    output logic [1:0]   cancel_stream,
    output logic [31:0]  cancel_time,
    output logic [15:0]  cancel_step,
    output logic [7:0]   cancel_symbols,
    output logic [173:0] cancel_levels,
    input  logic         cancel_done,
    input  logic [11:0]  cancel_amplitude,
    input  logic [1:0]   cancel_shift,
    input  logic [15:0]  cancel_located_step
);

    localparam int MAX_SYMBOLS = 174;
    localparam int HISTORY_DEPTH = 6;
    localparam int TAKEN_DEPTH = 5;
    localparam logic [15:0] CRC_RESIDUE = 16'hF0B8;

    // Lattice of training and start flag for start level 1, boundary k in bits 2k+1:2k
    localparam logic [65:0] LATTICE = {2'd2, 2'd1, 2'd2, 2'd3, 2'd0, 2'd1, 2'd2, 2'd3, 2'd0,
                                       2'd3, 2'd2, 2'd3, 2'd0, 2'd3, 2'd2, 2'd3, 2'd0,
                                       2'd3, 2'd2, 2'd3, 2'd0, 2'd3, 2'd2, 2'd3, 2'd0,
                                       2'd3, 2'd2, 2'd3, 2'd0, 2'd3, 2'd2, 2'd3, 2'd0};

    typedef enum logic [5:0] {
        IDLE,
        CANDIDATES,
        CHOOSE,
        CARRIER,
        CARRIER_LOAD,
        CARRIER_ANGLE,
        SEARCH_SETUP,
        SEARCH,
        COARSE_SETUP,
        COARSE_START,
        REFINE_LOAD,
        REFINE_FIRST,
        REFINE_SECOND,
        SHAPE_SETUP,
        SHAPE_START,
        SHAPE,
        DEMODULATE_SETUP,
        DEMODULATE,
        RETIME,
        DUPLICATE,
        TURN_REAL_1,
        TURN_REAL_2,
        TURN_IMAG_1,
        TURN_IMAG_2,
        TURN_WAIT,
        TURN_SUM,
        TURN_LOAD,
        TURN_ANGLE,
        TURN_STEP,
        CANCEL,
        CANCEL_WAIT,
        FINISH
    } state_t;

    typedef enum logic [2:0] {
        JOBS_NONE,
        JOBS_CARRIER,
        JOBS_SEARCH,
        JOBS_SHAPE,
        JOBS_DEMODULATE
    } jobs_t;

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

    function automatic logic [6:0] phase_index(input logic [15:0] phase);
        logic [15:0] rounded;
        rounded = phase + 16'd256;
        phase_index = rounded[15:9];
    endfunction

    function automatic logic [31:0] rotate(input logic signed [15:0] re, input logic signed [15:0] im,
                                           input logic [1:0] turns);
        case (turns)
            2'd0: rotate = {im, re};
            2'd1: rotate = {re, -im};
            2'd2: rotate = {-im, -re};
            default: rotate = {-re, im};
        endcase
    endfunction

    function automatic logic [39:0] order(input logic signed [19:0] re, input logic signed [19:0] im);
        logic [19:0] abs_re;
        logic [19:0] abs_im;
        abs_re = re[19] ? 20'(-re) : 20'(re);
        abs_im = im[19] ? 20'(-im) : 20'(im);
        order = abs_re > abs_im ? {abs_re, abs_im} : {abs_im, abs_re};
    endfunction

    function automatic logic [20:0] magnitude(input logic [39:0] ordered);
        logic [20:0] major;
        logic [20:0] blend;
        major = 21'(ordered[39:20]);
        blend = major - (major >> 3) + 21'(ordered[19:0] >> 1);
        magnitude = blend > major ? blend : major;
    endfunction

    function automatic logic [3:0] gain_at(input logic [255:0] hist, input logic [1:0] stream,
                                           input logic [6:0] delay, input logic [31:0] n);
        logic [10:0] shifted;
        shifted = n[10:0] - {4'd0, delay};
        gain_at = hist[{stream, shifted[10:7], 2'b00} +: 4];
    endfunction

    function automatic logic flag_bit(input logic [2:0] position);
        flag_bit = position != 3'd0 && position != 3'd7;
    endfunction

    // GMSK phase of training and start flag at start level 1, sample m of 128, 65536 a cycle
    function automatic logic [15:0] preamble_phase(input logic [6:0] m);
        case (m)
            7'd0: preamble_phase = 16'd63371;
            7'd1: preamble_phase = 16'd60734;
            7'd2: preamble_phase = 16'd57188;
            7'd3: preamble_phase = 16'd53226;
            7'd4: preamble_phase = 16'd49154;
            7'd5: preamble_phase = 16'd45100;
            7'd6: preamble_phase = 16'd41272;
            7'd7: preamble_phase = 16'd38276;
            7'd8: preamble_phase = 16'd37096;
            7'd9: preamble_phase = 16'd38276;
            7'd10: preamble_phase = 16'd41272;
            7'd11: preamble_phase = 16'd45100;
            7'd12: preamble_phase = 16'd49150;
            7'd13: preamble_phase = 16'd53204;
            7'd14: preamble_phase = 16'd57032;
            7'd15: preamble_phase = 16'd60028;
            7'd16: preamble_phase = 16'd61208;
            7'd17: preamble_phase = 16'd60028;
            7'd18: preamble_phase = 16'd57032;
            7'd19: preamble_phase = 16'd53204;
            7'd20: preamble_phase = 16'd49154;
            7'd21: preamble_phase = 16'd45100;
            7'd22: preamble_phase = 16'd41272;
            7'd23: preamble_phase = 16'd38276;
            7'd24: preamble_phase = 16'd37096;
            7'd25: preamble_phase = 16'd38276;
            7'd26: preamble_phase = 16'd41272;
            7'd27: preamble_phase = 16'd45100;
            7'd28: preamble_phase = 16'd49150;
            7'd29: preamble_phase = 16'd53204;
            7'd30: preamble_phase = 16'd57032;
            7'd31: preamble_phase = 16'd60028;
            7'd32: preamble_phase = 16'd61208;
            7'd33: preamble_phase = 16'd60028;
            7'd34: preamble_phase = 16'd57032;
            7'd35: preamble_phase = 16'd53204;
            7'd36: preamble_phase = 16'd49154;
            7'd37: preamble_phase = 16'd45100;
            7'd38: preamble_phase = 16'd41272;
            7'd39: preamble_phase = 16'd38276;
            7'd40: preamble_phase = 16'd37096;
            7'd41: preamble_phase = 16'd38276;
            7'd42: preamble_phase = 16'd41272;
            7'd43: preamble_phase = 16'd45100;
            7'd44: preamble_phase = 16'd49150;
            7'd45: preamble_phase = 16'd53204;
            7'd46: preamble_phase = 16'd57032;
            7'd47: preamble_phase = 16'd60028;
            7'd48: preamble_phase = 16'd61208;
            7'd49: preamble_phase = 16'd60028;
            7'd50: preamble_phase = 16'd57032;
            7'd51: preamble_phase = 16'd53204;
            7'd52: preamble_phase = 16'd49154;
            7'd53: preamble_phase = 16'd45100;
            7'd54: preamble_phase = 16'd41272;
            7'd55: preamble_phase = 16'd38276;
            7'd56: preamble_phase = 16'd37096;
            7'd57: preamble_phase = 16'd38276;
            7'd58: preamble_phase = 16'd41272;
            7'd59: preamble_phase = 16'd45100;
            7'd60: preamble_phase = 16'd49150;
            7'd61: preamble_phase = 16'd53204;
            7'd62: preamble_phase = 16'd57032;
            7'd63: preamble_phase = 16'd60028;
            7'd64: preamble_phase = 16'd61208;
            7'd65: preamble_phase = 16'd60028;
            7'd66: preamble_phase = 16'd57032;
            7'd67: preamble_phase = 16'd53204;
            7'd68: preamble_phase = 16'd49154;
            7'd69: preamble_phase = 16'd45100;
            7'd70: preamble_phase = 16'd41272;
            7'd71: preamble_phase = 16'd38276;
            7'd72: preamble_phase = 16'd37096;
            7'd73: preamble_phase = 16'd38276;
            7'd74: preamble_phase = 16'd41272;
            7'd75: preamble_phase = 16'd45100;
            7'd76: preamble_phase = 16'd49150;
            7'd77: preamble_phase = 16'd53204;
            7'd78: preamble_phase = 16'd57032;
            7'd79: preamble_phase = 16'd60028;
            7'd80: preamble_phase = 16'd61208;
            7'd81: preamble_phase = 16'd60028;
            7'd82: preamble_phase = 16'd57032;
            7'd83: preamble_phase = 16'd53204;
            7'd84: preamble_phase = 16'd49154;
            7'd85: preamble_phase = 16'd45100;
            7'd86: preamble_phase = 16'd41272;
            7'd87: preamble_phase = 16'd38276;
            7'd88: preamble_phase = 16'd37096;
            7'd89: preamble_phase = 16'd38276;
            7'd90: preamble_phase = 16'd41272;
            7'd91: preamble_phase = 16'd45100;
            7'd92: preamble_phase = 16'd49150;
            7'd93: preamble_phase = 16'd53204;
            7'd94: preamble_phase = 16'd57032;
            7'd95: preamble_phase = 16'd60028;
            7'd96: preamble_phase = 16'd61208;
            7'd97: preamble_phase = 16'd60028;
            7'd98: preamble_phase = 16'd57032;
            7'd99: preamble_phase = 16'd53204;
            7'd100: preamble_phase = 16'd49150;
            7'd101: preamble_phase = 16'd45056;
            7'd102: preamble_phase = 16'd40960;
            7'd103: preamble_phase = 16'd36864;
            7'd104: preamble_phase = 16'd32766;
            7'd105: preamble_phase = 16'd28672;
            7'd106: preamble_phase = 16'd24576;
            7'd107: preamble_phase = 16'd20480;
            7'd108: preamble_phase = 16'd16382;
            7'd109: preamble_phase = 16'd12288;
            7'd110: preamble_phase = 16'd8192;
            7'd111: preamble_phase = 16'd4096;
            7'd112: preamble_phase = 16'd65534;
            7'd113: preamble_phase = 16'd61440;
            7'd114: preamble_phase = 16'd57344;
            7'd115: preamble_phase = 16'd53248;
            7'd116: preamble_phase = 16'd49150;
            7'd117: preamble_phase = 16'd45056;
            7'd118: preamble_phase = 16'd40960;
            7'd119: preamble_phase = 16'd36864;
            7'd120: preamble_phase = 16'd32770;
            7'd121: preamble_phase = 16'd28716;
            7'd122: preamble_phase = 16'd24888;
            7'd123: preamble_phase = 16'd21892;
            7'd124: preamble_phase = 16'd20710;
            7'd125: preamble_phase = 16'd21870;
            7'd126: preamble_phase = 16'd24732;
            default: preamble_phase = 16'd28010;
        endcase
    endfunction

    // Wake-up and clock gate
    logic        wake;
    logic        gate_enable;
    logic        busy;
    logic        read_pending;
    logic        cand_pending;
    logic        gclk;
    logic [1:0]  start_stream;
    logic [1:0]  start_pass;
    logic [31:0] start_block;
    logic [3:0]  start_span;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            wake <= 1'b0;
            gate_enable <= 1'b1;
        end else begin
            wake <= dec_start && !flush;
            gate_enable <= dec_start || wake || busy || ring_req || read_pending || cand_req || cand_pending;
        end
    end

    always_ff @(posedge clk) begin
        if (dec_start) begin
            start_stream <= dec_stream;
            start_pass <= dec_pass;
            start_block <= dec_block_start;
            start_span <= dec_span > 4'd13 ? 4'd13 : dec_span;
        end
    end

    aisrx_clock_gate u_clock_gate (
        .clk(clk),
        .enable(gate_enable),
        .test_enable(test_enable),
        .gclk(gclk)
    );

    state_t state;
    jobs_t  jobs;

    // Burst under decode
    logic [1:0]         stream;
    logic [1:0]         pass;
    logic [31:0]        origin;
    logic signed [4:0]  hypothesis;
    logic [15:0]        step;
    logic [15:0]        hypothesis_step;

    assign hypothesis_step = 16'($signed({hypothesis, 9'd0}));

    // Taken candidates and record history, per stream
    logic        taken_valid [4][TAKEN_DEPTH];
    logic [5:0]  taken_lag [4][TAKEN_DEPTH];
    logic [4:0]  taken_index [4][TAKEN_DEPTH];
    logic        history_valid [4][HISTORY_DEPTH];
    logic [15:0] history_fcs [4][HISTORY_DEPTH];
    logic [15:0] history_time [4][HISTORY_DEPTH];

    // Candidate scan
    logic [4:0]  cand_index;
    logic [4:0]  cand_last;
    logic        best_found;
    logic [4:0]  best_index;
    logic [5:0]  best_lag;
    logic [23:0] best_metric;
    logic        excluded;
    logic [31:0] cand_word;
    logic [4:0]  cand_word_index;
    logic        cand_check;
    logic        cand_final;

    always_comb begin
        excluded = 1'b0;
        for (int e = 0; e < TAKEN_DEPTH; e++) begin
            logic signed [6:0] lag_difference;
            logic signed [5:0] index_difference;
            lag_difference = $signed({1'b0, cand_word[29:24]}) - $signed({1'b0, taken_lag[stream][e]});
            index_difference = $signed({1'b0, cand_word_index}) - $signed({1'b0, taken_index[stream][e]});
            if (taken_valid[stream][e] && lag_difference >= -7'sd2 && lag_difference <= 7'sd2
                && index_difference >= -6'sd1 && index_difference <= 6'sd1) begin
                excluded = 1'b1;
            end
        end
    end

    // Sample jobs and the word cache
    logic               cache_valid;
    logic [8:0]         cache_address;
    logic [31:0]        cache_data;
    logic signed [10:0] job_m;
    logic [15:0]        job_phase;
    logic [15:0]        offset_phase;
    logic [7:0]         job_count;
    logic [2:0]         job_offset;
    logic [5:0]         job_boundary;
    logic [9:0]         job_sample;
    logic               job_hit;
    logic               sequential;
    logic               ahead_valid;
    logic [8:0]         ahead_address;
    logic [31:0]        ahead_data;
    logic               job_emit;
    logic               job_last;
    logic [15:0]        job_half;
    logic signed [7:0]  job_i;
    logic signed [7:0]  job_q;
    logic [6:0]         job_index;
    logic signed [7:0]  late_i [2];
    logic signed [7:0]  late_q [2];
    logic               p1_valid;
    logic               p1_imag;
    logic [15:0]        shape_offset;
    logic [15:0]        shape_phase;

    assign job_sample = origin[9:0] + job_m[9:0];
    assign job_hit = cache_valid && cache_address == job_sample[9:1];
    assign sequential = jobs == JOBS_SEARCH || jobs == JOBS_SHAPE || jobs == JOBS_DEMODULATE;
    assign job_half = job_sample[0] ? cache_data[31:16] : cache_data[15:0];
    assign job_i = job_half[7:0];
    assign job_q = job_half[15:8];
    assign job_emit = jobs != JOBS_NONE && job_hit && !(p1_valid && !p1_imag);
    assign job_index = phase_index(jobs == JOBS_SHAPE ? shape_phase : job_phase);
    assign shape_offset = best_level ? preamble_phase(job_count[6:0]) : -preamble_phase(job_count[6:0]);

    always_comb begin
        case (jobs)
            JOBS_CARRIER: job_last = job_count == 8'd127;
            JOBS_SEARCH: job_last = job_offset == (coarse ? 3'd3 : 3'd4) && job_boundary == 6'd32;
            JOBS_SHAPE: job_last = job_offset == 3'd4 && job_count == 8'd127;
            JOBS_DEMODULATE: job_last = job_count == 8'(MAX_SYMBOLS - 1) && job_boundary[1:0] == 2'd3;
            default: job_last = 1'b0;
        endcase
    end

    // Derotation pipeline
    logic signed [7:0]  p1_i;
    logic signed [7:0]  p1_q;
    logic signed [9:0]  p1_cos;
    logic signed [9:0]  p1_sin;
    logic signed [7:0]  cos_operand;
    logic signed [7:0]  sin_operand;
    logic               p2_real_valid;
    logic               p2_imag_valid;
    logic signed [17:0] p2_cos_product;
    logic signed [17:0] p2_sin_product;
    logic               p3_valid;
    logic signed [18:0] p3_real;
    logic signed [18:0] p3_imag;
    logic signed [14:0] y_real;
    logic signed [14:0] y_imag;

    assign cos_operand = p1_imag ? p1_q : p1_i;
    assign sin_operand = p1_imag ? p1_i : p1_q;
    assign y_real = 15'(p3_real >>> 4);
    assign y_imag = 15'(p3_imag >>> 4);

    // Carrier autocorrelation
    logic signed [21:0] auto_real;
    logic signed [21:0] auto_imag;
    logic [6:0]         auto_count;

    // Timing and start-level search
    logic signed [19:0] level0_real;
    logic signed [19:0] level0_imag;
    logic signed [19:0] level1_real;
    logic signed [19:0] level1_imag;
    logic signed [19:0] final0_real;
    logic signed [19:0] final0_imag;
    logic signed [19:0] final1_real;
    logic signed [19:0] final1_imag;
    logic               final_valid;
    logic               order_valid;
    logic [39:0]        ordered0;
    logic [39:0]        ordered1;
    logic [20:0]        magnitude0;
    logic [20:0]        magnitude1;
    logic               compare_valid;
    logic [2:0]         compare_offset;
    logic               coarse;
    logic [2:0]         lattice_offset;
    logic signed [5:0]  start_shift;
    logic signed [10:0] fine_m;
    logic [15:0]        fine_phase;
    logic signed [5:0]  next_shift;
    logic [15:0]        next_shift_phase;
    logic               retried;
    logic [20:0]        best_magnitude;
    logic               best_any;
    logic [2:0]         best_offset;
    logic               best_level;
    logic [5:0]         search_boundary;
    logic signed [19:0] head0_real;
    logic signed [19:0] head0_imag;
    logic signed [19:0] head1_real;
    logic signed [19:0] head1_imag;
    logic signed [19:0] first0_real;
    logic signed [19:0] first0_imag;
    logic signed [19:0] first1_real;
    logic signed [19:0] first1_imag;
    logic signed [19:0] best_first_real;
    logic signed [19:0] best_first_imag;
    logic signed [19:0] best_second_real;
    logic signed [19:0] best_second_imag;
    logic [1:0]         lattice_turns;
    logic [31:0]        turned0;
    logic [31:0]        turned1;

    // Timing search on the whole waveform of training and start flag
    logic signed [19:0] shape_real;
    logic signed [19:0] shape_imag;
    logic [6:0]         shape_count;
    logic signed [19:0] shape_final_real;
    logic signed [19:0] shape_final_imag;
    logic               shape_final_valid;
    logic               shape_square_valid;
    logic signed [13:0] shape_scaled_real;
    logic signed [13:0] shape_scaled_imag;
    logic signed [26:0] shape_product_real;
    logic signed [26:0] shape_product_imag;
    logic [26:0]        shape_square_real;
    logic [26:0]        shape_square_imag;
    logic [27:0]        shape_power;
    logic               shape_compare_valid;
    logic [2:0]         shape_offset_index;
    logic signed [13:0] shape_reference_real;
    logic signed [13:0] shape_reference_imag;
    logic [27:0]        shape_best_power;
    logic signed [13:0] shape_best_real;
    logic signed [13:0] shape_best_imag;
    logic [27:0]        second_power;
    logic [2:0]         second_offset;
    logic signed [13:0] second_real;
    logic signed [13:0] second_imag;
    logic               timing_retried;

    assign shape_scaled_real = 14'(shape_final_real >>> 6);
    assign shape_scaled_imag = 14'(shape_final_imag >>> 6);
    assign shape_product_real = shape_scaled_real * shape_scaled_real;
    assign shape_product_imag = shape_scaled_imag * shape_scaled_imag;
    assign shape_reference_real = 14'(shape_final_real >>> 7);
    assign shape_reference_imag = 14'(shape_final_imag >>> 7);

    assign lattice_turns = LATTICE[2 * search_boundary +: 2];

    // Coarse shifts -16, -8, 8 and 16 samples, for the job after job_offset and for a compare
    function automatic logic signed [5:0] shift_of(input logic [1:0] index);
        case (index)
            2'd0: shift_of = -6'sd16;
            2'd1: shift_of = -6'sd8;
            2'd2: shift_of = 6'sd8;
            default: shift_of = 6'sd16;
        endcase
    endfunction

    always_comb begin
        logic [1:0] index;
        index = coarse ? 2'(job_offset + 3'd1) : 2'd0;
        next_shift = shift_of(index);
        case (index)
            2'd0: next_shift_phase = fine_phase - {step[11:0], 4'd0};
            2'd1: next_shift_phase = fine_phase - {step[12:0], 3'd0};
            2'd2: next_shift_phase = fine_phase + {step[12:0], 3'd0};
            default: next_shift_phase = fine_phase + {step[11:0], 4'd0};
        endcase
    end
    assign turned0 = rotate(16'(y_real), 16'(y_imag), lattice_turns);
    assign turned1 = rotate(16'(y_real), 16'(y_imag), 2'd0 - lattice_turns);

    logic [31:0]        located_time;

    assign located_time = cancel_time + {{30{cancel_shift[1]}}, cancel_shift};

    // Detector
    logic signed [15:0] sum_real;
    logic signed [15:0] sum_imag;
    logic signed [15:0] symbol_real;
    logic signed [15:0] symbol_imag;
    logic signed [14:0] last_real;
    logic signed [14:0] last_imag;
    logic [1:0]         symbol_sample;
    logic               symbol_valid;
    logic               d1_valid;
    logic               d1b_valid;
    logic               product_valid;
    logic               d2_valid;
    logic               d3_valid;
    logic               level;
    logic [1:0]         lattice;
    logic [1:0]         lattice_next;
    logic signed [13:0] reference_real;
    logic signed [13:0] reference_imag;
    logic signed [13:0] early_real;
    logic signed [13:0] early_imag;
    logic signed [13:0] late_real;
    logic signed [13:0] late_imag;
    logic signed [13:0] middle_real [2];
    logic signed [13:0] middle_imag [2];
    logic [7:0]         symbol_count;
    logic [31:0]        symbol_turned;
    logic [31:0]        last_turned;
    logic signed [15:0] reference_step_real;
    logic signed [15:0] reference_step_imag;
    logic               previous_level;
    logic [173:0]       levels;
    logic [7:0]         level_fill;

    assign symbol_turned = rotate(symbol_real, symbol_imag, 2'd0 - lattice);
    assign lattice_next = level ? lattice + 2'd1 : lattice - 2'd1;
    assign last_turned = rotate(16'(last_real), 16'(last_imag), 2'd0 - lattice_next);
    assign reference_step_real = ($signed(last_turned[15:0]) - 16'(reference_real)) >>> 3;
    assign reference_step_imag = ($signed(last_turned[31:16]) - 16'(reference_imag)) >>> 3;

    // One multiplier, two operand pairs a symbol (a then b), then the four products of the carrier turn
    logic signed [15:0] multiply_wide;
    logic signed [13:0] multiply_narrow;
    logic signed [22:0] partial_high;
    logic signed [23:0] partial_low;
    logic signed [29:0] product;
    logic signed [29:0] product_first;
    logic signed [30:0] decision;
    logic signed [30:0] turn_sum;
    logic signed [19:0] turn_real;
    logic signed [19:0] turn_imag;
    logic [1:0]         turn_span;
    logic signed [13:0] later_real;
    logic signed [13:0] later_imag;

    assign turn_sum = state == TURN_SUM ? 31'(product_first) - 31'(product) : 31'(product_first) + 31'(product);

    // Turns from the early reference over 64, 256 and 512 samples
    always_comb begin
        case (turn_span)
            2'd0: begin
                later_real = middle_real[0];
                later_imag = middle_imag[0];
            end
            2'd1: begin
                later_real = middle_real[1];
                later_imag = middle_imag[1];
            end
            default: begin
                later_real = late_real;
                later_imag = late_imag;
            end
        endcase
    end

    always_comb begin
        case (state)
            TURN_REAL_1: begin
                multiply_wide = 16'(later_real);
                multiply_narrow = early_real;
            end
            TURN_REAL_2: begin
                multiply_wide = 16'(later_imag);
                multiply_narrow = early_imag;
            end
            TURN_IMAG_1: begin
                multiply_wide = 16'(later_imag);
                multiply_narrow = early_real;
            end
            TURN_IMAG_2: begin
                multiply_wide = 16'(later_real);
                multiply_narrow = early_imag;
            end
            default: begin
                multiply_wide = d1_valid ? $signed(symbol_turned[15:0]) : $signed(symbol_turned[31:16]);
                multiply_narrow = d1_valid ? reference_imag : reference_real;
            end
        endcase
    end

    // Frame checks
    typedef enum logic [2:0] {
        FRAME_TRAINING,
        FRAME_FLAG,
        FRAME_DATA,
        FRAME_STUFF,
        FRAME_END
    } frame_t;

    frame_t       frame;
    logic         bit_value;
    logic [2:0]   ones;
    logic [2:0]   ones_next;
    logic [6:0]   data_count;
    logic [2:0]   flag_count;
    logic [15:0]  crc;
    logic [15:0]  crc_next;
    logic [111:0] data;
    logic         frame_good;
    logic         frame_bad;

    assign bit_value = level == previous_level;
    assign crc_next = (crc[0] ^ bit_value) ? ((crc >> 1) ^ 16'h8408) : (crc >> 1);
    assign ones_next = bit_value ? ones + 3'd1 : 3'd0;

    always_comb begin
        frame_good = 1'b0;
        frame_bad = 1'b0;
        case (frame)
            FRAME_FLAG: frame_bad = bit_value != flag_bit(symbol_count[2:0]);
            FRAME_DATA: frame_bad = ones == 3'd5 && bit_value;
            FRAME_STUFF: frame_bad = bit_value;
            FRAME_END: begin
                frame_bad = bit_value != flag_bit(flag_count) || (flag_count == 3'd7 && crc != CRC_RESIDUE);
                frame_good = !frame_bad && flag_count == 3'd7;
            end
            default: ;
        endcase
        if (!frame_good && symbol_count == 8'(MAX_SYMBOLS - 1)) begin
            frame_bad = 1'b1;
        end
    end

    // CORDIC angle, 2^16 units a cycle
    logic               cordic_load;
    logic               cordic_busy;
    logic [15:0]        cordic_angle;
    logic signed [19:0] cordic_in_x;
    logic signed [19:0] cordic_in_y;
    logic [15:0]        first_angle;

    assign cordic_load = state == CARRIER_LOAD || state == TURN_LOAD
                         || state == REFINE_LOAD || (state == REFINE_FIRST && !cordic_busy);

    always_comb begin
        case (state)
            CARRIER_LOAD: begin
                cordic_in_x = 20'(auto_real >>> 6);
                cordic_in_y = 20'(auto_imag >>> 6);
            end
            REFINE_LOAD: begin
                cordic_in_x = best_first_real;
                cordic_in_y = best_first_imag;
            end
            REFINE_FIRST: begin
                cordic_in_x = best_second_real;
                cordic_in_y = best_second_imag;
            end
            default: begin
                cordic_in_x = turn_real > 20'sd32767 ? 20'sd32767 : turn_real < -20'sd32768 ? -20'sd32768 : turn_real;
                cordic_in_y = turn_imag > 20'sd32767 ? 20'sd32767 : turn_imag < -20'sd32768 ? -20'sd32768 : turn_imag;
            end
        endcase
    end

    aisrx_cordic u_cordic (
        .clk(gclk),
        .clear(!core_rst_n || flush),
        .load(cordic_load),
        .x(cordic_in_x),
        .y(cordic_in_y),
        .busy(cordic_busy),
        .angle(cordic_angle)
    );

    // Duplicate check
    logic        duplicate;
    logic [15:0] frame_fcs;

    always_comb begin
        for (int b = 0; b < 16; b++) begin
            frame_fcs[b] = data[15 - b];
        end
    end

    always_comb begin
        duplicate = 1'b0;
        for (int e = 0; e < HISTORY_DEPTH; e++) begin
            logic signed [15:0] time_difference;
            time_difference = $signed(cancel_time[15:0] - history_time[stream][e]);
            if (history_valid[stream][e] && history_fcs[stream][e] == frame_fcs
                && time_difference >= -16'sd8 && time_difference <= 16'sd8) begin
                duplicate = 1'b1;
            end
        end
    end

    // Carrier steps and record fields
    logic signed [16:0] carrier_residual;
    logic signed [19:0] turn_total;
    logic signed [19:0] turn_resolved;
    logic signed [15:0] refine_turn;
    logic signed [16:0] refine_rounded;
    logic signed [10:0] doppler_eighths;
    logic signed [7:0]  doppler_rounded;
    logic signed [4:0]  doppler;
    logic signed [10:0] fine_rest;
    logic [2:0]         fine;
    logic [3:0]         start_gain;
    logic [15:0]        demodulate_phase;
    logic               record_ready;
    logic [4:0]         record_doppler;
    logic [2:0]         record_fine;
    logic [3:0]         record_exponent;

    assign carrier_residual = (17'($signed(cordic_angle - {hypothesis[2:0], 13'd0})) + 17'sd8) >>> 4;
    assign turn_resolved = turn_total + 20'($signed(cordic_angle - turn_total[15:0]));
    assign refine_turn = $signed(cordic_angle - first_angle);
    assign refine_rounded = (17'(refine_turn) + 17'sd32) >>> 6;

    // Doppler fields from the final carrier, in steps of 37.5 Hz
    assign doppler_eighths = 11'((17'($signed(step)) + 17'sd32) >>> 6);
    assign doppler_rounded = 8'((doppler_eighths + 11'sd4) >>> 3);
    assign doppler = doppler_rounded > 8'sd13 ? 5'sd13 : doppler_rounded < -8'sd13 ? -5'sd13 : 5'(doppler_rounded);
    assign fine_rest = doppler_eighths - 11'($signed({doppler, 3'b000}));
    assign fine = fine_rest > 11'sd3 ? 3'd3 : fine_rest < -11'sd4 ? 3'b100 : fine_rest[2:0];
    assign start_gain = gain_at(gain_hist, stream, gain_delay, cancel_time);

    // step x (offset - 2) for offset indices 0..4
    function automatic logic [15:0] offset_phase_of(input logic [2:0] index, input logic [15:0] carrier);
        case (index)
            3'd0: offset_phase_of = -{carrier[14:0], 1'b0};
            3'd1: offset_phase_of = -carrier;
            3'd2: offset_phase_of = 16'd0;
            3'd3: offset_phase_of = carrier;
            default: offset_phase_of = {carrier[14:0], 1'b0};
        endcase
    endfunction

    // The detector starts one sample after the offset.
    assign demodulate_phase = offset_phase_of(best_offset, step) + step;

    // The burst's registers and the canceller's amplitude hold until the next decode starts.
    assign cancel_stream = stream;
    assign cancel_step = step;
    assign cancel_levels = levels;
    assign rec_data[31:0] = {stream, pass, best_level, 3'b000, record_doppler, record_fine, record_exponent, cancel_amplitude};
    assign rec_data[63:32] = cancel_time;
    assign rec_data[95:64] = data[111:80];
    assign rec_data[127:96] = data[79:48];
    assign rec_data[159:128] = data[47:16];

    // Sequence
    always_ff @(posedge gclk) begin
        if (!core_rst_n || flush) begin
            state <= IDLE;
            jobs <= JOBS_NONE;
            busy <= 1'b0;
            dec_done <= 1'b0;
            dec_next <= 1'b0;
            ring_req <= 1'b0;
            cand_req <= 1'b0;
            rec_push <= 1'b0;
            record_ready <= 1'b0;
            crc_fail <= 1'b0;
            cancel_start <= 1'b0;
            cache_valid <= 1'b0;
            ahead_valid <= 1'b0;
            read_pending <= 1'b0;
            cand_pending <= 1'b0;
            cand_check <= 1'b0;
            p1_valid <= 1'b0;
            p1_imag <= 1'b0;
            p2_real_valid <= 1'b0;
            p2_imag_valid <= 1'b0;
            p3_valid <= 1'b0;
            final_valid <= 1'b0;
            order_valid <= 1'b0;
            compare_valid <= 1'b0;
            symbol_valid <= 1'b0;
            d1_valid <= 1'b0;
            d1b_valid <= 1'b0;
            product_valid <= 1'b0;
            d2_valid <= 1'b0;
            d3_valid <= 1'b0;
            if (!core_rst_n) begin
                for (int s = 0; s < 4; s++) begin
                    for (int e = 0; e < TAKEN_DEPTH; e++) begin
                        taken_valid[s][e] <= 1'b0;
                    end
                    for (int e = 0; e < HISTORY_DEPTH; e++) begin
                        history_valid[s][e] <= 1'b0;
                    end
                end
            end
        end else begin
            dec_done <= 1'b0;
            rec_push <= 1'b0;
            crc_fail <= 1'b0;
            cancel_start <= 1'b0;

            // Ring reads into the cache. Jobs that step through the ring one sample at a time also read
            // the next word ahead while the cache serves the current one.
            if (ring_req && ring_gnt) begin
                ring_req <= 1'b0;
            end
            if (ring_rvalid && read_pending) begin
                read_pending <= 1'b0;
                if (!job_hit && ring_addr == job_sample[9:1]) begin
                    cache_valid <= 1'b1;
                    cache_address <= ring_addr;
                    cache_data <= ring_rdata;
                end else begin
                    ahead_valid <= 1'b1;
                    ahead_address <= ring_addr;
                    ahead_data <= ring_rdata;
                end
            end
            if (jobs != JOBS_NONE && !job_hit && ahead_valid) begin
                if (ahead_address == job_sample[9:1]) begin
                    cache_valid <= 1'b1;
                    cache_address <= ahead_address;
                    cache_data <= ahead_data;
                end
                ahead_valid <= 1'b0;
            end
            if (jobs != JOBS_NONE && !read_pending && !ring_req && !ahead_valid && (!job_hit || sequential)) begin
                ring_req <= 1'b1;
                ring_addr <= !job_hit ? job_sample[9:1] : jobs == JOBS_SEARCH ? cache_address + 9'd2 : cache_address + 9'd1;
                read_pending <= 1'b1;
            end

            // Sample jobs. A sample spends two cycles in the first stage, real part then imaginary part,
            // so the derotator needs only two multipliers.
            if (p1_valid && !p1_imag) begin
                p1_imag <= 1'b1;
            end else begin
                p1_valid <= 1'b0;
                p1_imag <= 1'b0;
            end
            if (job_emit) begin
                case (jobs)
                    JOBS_CARRIER: begin
                        if (!job_count[1]) begin
                            late_i[job_count[0]] <= job_i;
                            late_q[job_count[0]] <= job_q;
                        end else begin
                            p1_valid <= 1'b1;
                            p1_i <= late_i[job_count[0]];
                            p1_q <= late_q[job_count[0]];
                            p1_cos <= 10'(job_i);
                            p1_sin <= 10'(job_q);
                        end
                        job_count <= job_count + 8'd1;
                        case (job_count[1:0])
                            2'd0: job_m <= job_m + 11'sd1;
                            2'd1: job_m <= job_m - 11'sd17;
                            2'd2: job_m <= job_m + 11'sd1;
                            default: job_m <= job_m + 11'sd17;
                        endcase
                    end
                    JOBS_SEARCH: begin
                        p1_valid <= 1'b1;
                        p1_i <= job_i;
                        p1_q <= job_q;
                        p1_cos <= sine(job_index + 7'd32);
                        p1_sin <= sine(job_index);
                        if (job_boundary == 6'd32 && coarse) begin
                            job_boundary <= 6'd0;
                            job_offset <= job_offset + 3'd1;
                            job_m <= fine_m + 11'(next_shift);
                            job_phase <= next_shift_phase;
                        end else if (job_boundary == 6'd32) begin
                            job_boundary <= 6'd0;
                            job_offset <= job_offset + 3'd1;
                            job_m <= job_m - 11'sd127;
                            offset_phase <= offset_phase + step;
                            job_phase <= offset_phase + step;
                        end else begin
                            job_boundary <= job_boundary + 6'd1;
                            job_m <= job_m + 11'sd4;
                            job_phase <= job_phase + {step[13:0], 2'b00};
                        end
                    end
                    JOBS_SHAPE: begin
                        p1_valid <= 1'b1;
                        p1_i <= job_i;
                        p1_q <= job_q;
                        p1_cos <= sine(job_index + 7'd32);
                        p1_sin <= sine(job_index);
                        if (job_count == 8'd127) begin
                            job_count <= 8'd0;
                            job_offset <= job_offset + 3'd1;
                            job_m <= job_m - 11'sd126;
                            offset_phase <= offset_phase + step;
                            job_phase <= offset_phase + step;
                        end else begin
                            job_count <= job_count + 8'd1;
                            job_m <= job_m + 11'sd1;
                            job_phase <= job_phase + step;
                        end
                    end
                    default: begin
                        p1_valid <= 1'b1;
                        p1_i <= job_i;
                        p1_q <= job_q;
                        p1_cos <= sine(job_index + 7'd32);
                        p1_sin <= sine(job_index);
                        job_m <= job_m + 11'sd1;
                        job_phase <= job_phase + step;
                        job_boundary <= job_boundary + 6'd1;
                        if (job_boundary[1:0] == 2'd3) begin
                            job_count <= job_count + 8'd1;
                        end
                    end
                endcase
                if (job_last) begin
                    jobs <= JOBS_NONE;
                end
            end

            // The shaped phase is taken from a register. This is exact because a sample is sent at most
            // every second cycle, and the job starts a cycle after its phase is set.
            shape_phase <= job_phase + shape_offset;

            p2_real_valid <= p1_valid && !p1_imag;
            p2_imag_valid <= p1_valid && p1_imag;
            p2_cos_product <= cos_operand * p1_cos;
            p2_sin_product <= sin_operand * p1_sin;

            p3_valid <= p2_imag_valid;
            if (p2_real_valid) begin
                p3_real <= 19'(p2_cos_product) + 19'(p2_sin_product);
            end
            if (p2_imag_valid) begin
                p3_imag <= 19'(p2_cos_product) - 19'(p2_sin_product);
            end

            // Carrier autocorrelation
            if (p3_valid && state == CARRIER) begin
                auto_real <= auto_real + 22'(p3_real);
                auto_imag <= auto_imag + 22'(p3_imag);
                auto_count <= auto_count + 7'd1;
            end

            // Search sums over the 33 boundaries of each offset
            final_valid <= 1'b0;
            if (p3_valid && state == SEARCH) begin
                if (search_boundary == 6'd15) begin
                    head0_real <= level0_real + 20'($signed(turned0[15:0]));
                    head0_imag <= level0_imag + 20'($signed(turned0[31:16]));
                    head1_real <= level1_real + 20'($signed(turned1[15:0]));
                    head1_imag <= level1_imag + 20'($signed(turned1[31:16]));
                end
                if (search_boundary == 6'd16) begin
                    first0_real <= level0_real + 20'($signed(turned0[15:0]));
                    first0_imag <= level0_imag + 20'($signed(turned0[31:16]));
                    first1_real <= level1_real + 20'($signed(turned1[15:0]));
                    first1_imag <= level1_imag + 20'($signed(turned1[31:16]));
                end
                if (search_boundary == 6'd32) begin
                    final0_real <= level0_real + 20'($signed(turned0[15:0]));
                    final0_imag <= level0_imag + 20'($signed(turned0[31:16]));
                    final1_real <= level1_real + 20'($signed(turned1[15:0]));
                    final1_imag <= level1_imag + 20'($signed(turned1[31:16]));
                    final_valid <= 1'b1;
                    level0_real <= '0;
                    level0_imag <= '0;
                    level1_real <= '0;
                    level1_imag <= '0;
                    search_boundary <= 6'd0;
                end else begin
                    level0_real <= level0_real + 20'($signed(turned0[15:0]));
                    level0_imag <= level0_imag + 20'($signed(turned0[31:16]));
                    level1_real <= level1_real + 20'($signed(turned1[15:0]));
                    level1_imag <= level1_imag + 20'($signed(turned1[31:16]));
                    search_boundary <= search_boundary + 6'd1;
                end
            end

            order_valid <= final_valid;
            ordered0 <= order(final0_real, final0_imag);
            ordered1 <= order(final1_real, final1_imag);
            compare_valid <= order_valid;
            magnitude0 <= magnitude(ordered0);
            magnitude1 <= magnitude(ordered1);

            // Ties keep the earlier offset, and start level 0 before 1 within an offset.
            if (compare_valid) begin
                compare_offset <= compare_offset + 3'd1;
                if (magnitude1 > magnitude0 && (!best_any || magnitude1 > best_magnitude)) begin
                    best_any <= 1'b1;
                    if (coarse) begin
                        start_shift <= shift_of(compare_offset[1:0]);
                    end else begin
                        lattice_offset <= compare_offset;
                    end
                    best_magnitude <= magnitude1;
                    best_level <= 1'b1;
                    best_first_real <= first1_real;
                    best_first_imag <= first1_imag;
                    best_second_real <= final1_real - head1_real;
                    best_second_imag <= final1_imag - head1_imag;
                end else if (!best_any || magnitude0 > best_magnitude) begin
                    best_any <= 1'b1;
                    if (coarse) begin
                        start_shift <= shift_of(compare_offset[1:0]);
                    end else begin
                        lattice_offset <= compare_offset;
                    end
                    best_magnitude <= magnitude0;
                    best_level <= 1'b0;
                    best_first_real <= first0_real;
                    best_first_imag <= first0_imag;
                    best_second_real <= final0_real - head0_real;
                    best_second_imag <= final0_imag - head0_imag;
                end
            end

            // Shape sums over the 128 samples of each offset, then their power. Ties keep the earlier offset.
            shape_final_valid <= 1'b0;
            if (p3_valid && state == SHAPE) begin
                shape_count <= shape_count + 7'd1;
                if (shape_count == 7'd127) begin
                    shape_final_real <= shape_real + 20'(y_real);
                    shape_final_imag <= shape_imag + 20'(y_imag);
                    shape_final_valid <= 1'b1;
                    shape_real <= '0;
                    shape_imag <= '0;
                end else begin
                    shape_real <= shape_real + 20'(y_real);
                    shape_imag <= shape_imag + 20'(y_imag);
                end
            end

            // The runner-up takes the old best when an offset beats it. It is set at offset index 1
            // whatever the power, so its value after index 0 is never used.
            shape_square_valid <= shape_final_valid;
            shape_square_real <= 27'(shape_product_real);
            shape_square_imag <= 27'(shape_product_imag);
            shape_compare_valid <= shape_square_valid;
            shape_power <= 28'(shape_square_real) + 28'(shape_square_imag);
            if (shape_compare_valid) begin
                shape_offset_index <= shape_offset_index + 3'd1;
                if (shape_offset_index == 3'd0 || shape_power > shape_best_power) begin
                    shape_best_power <= shape_power;
                    best_offset <= shape_offset_index;
                    shape_best_real <= shape_reference_real;
                    shape_best_imag <= shape_reference_imag;
                    second_power <= shape_best_power;
                    second_offset <= best_offset;
                    second_real <= shape_best_real;
                    second_imag <= shape_best_imag;
                end else if (shape_offset_index == 3'd1 || shape_power > second_power) begin
                    second_power <= shape_power;
                    second_offset <= shape_offset_index;
                    second_real <= shape_reference_real;
                    second_imag <= shape_reference_imag;
                end
            end

            // Levels enter at the top. We shift zeros in after the frame until symbol k sits in bit k,
            // which takes at most 22 cycles and ends during the carrier turn.
            if (state != DEMODULATE && level_fill != 8'(MAX_SYMBOLS)) begin
                levels <= {1'b0, levels[173:1]};
                level_fill <= level_fill + 8'd1;
            end

            // Detector: symbol sums, decision, then reference and frame update
            symbol_valid <= 1'b0;
            if (p3_valid && state == DEMODULATE) begin
                symbol_sample <= symbol_sample + 2'd1;
                if (symbol_sample == 2'd3) begin
                    symbol_real <= sum_real + 16'(y_real);
                    symbol_imag <= sum_imag + 16'(y_imag);
                    last_real <= y_real;
                    last_imag <= y_imag;
                    sum_real <= '0;
                    sum_imag <= '0;
                    symbol_valid <= 1'b1;
                end else begin
                    sum_real <= sum_real + 16'(y_real);
                    sum_imag <= sum_imag + 16'(y_imag);
                end
            end

            // Products in two steps: upper seven bits (signed) and lower seven bits of the second operand
            d1_valid <= symbol_valid;
            d1b_valid <= d1_valid;
            partial_high <= multiply_wide * $signed(multiply_narrow[13:7]);
            partial_low <= multiply_wide * $signed({1'b0, multiply_narrow[6:0]});
            product <= (30'(partial_high) <<< 7) + 30'(partial_low);
            product_first <= product;
            product_valid <= d1b_valid;
            d2_valid <= product_valid;
            decision <= 31'(product_first) - 31'(product);
            d3_valid <= d2_valid;
            if (d2_valid) begin
                level <= decision >= 0;
            end

            case (state)
                IDLE: begin
                    if (wake) begin
                        busy <= 1'b1;
                        stream <= start_stream;
                        pass <= start_pass;
                        ring_stream <= start_stream;
                        cache_valid <= 1'b0;
                        ahead_valid <= 1'b0;
                        cand_index <= 5'd13 - {1'b0, start_span};
                        cand_last <= 5'd13 + {1'b0, start_span};
                        best_found <= 1'b0;
                        cand_final <= 1'b0;
                        retried <= 1'b0;
                        timing_retried <= 1'b0;
                        if (start_pass == 2'd1) begin
                            for (int e = 0; e < TAKEN_DEPTH; e++) begin
                                taken_valid[start_stream][e] <= 1'b0;
                            end
                        end
                        state <= CANDIDATES;
                    end
                end

                // The word is registered before the compare to keep the memory's read data off the
                // metric comparator.
                CANDIDATES: begin
                    if (!cand_pending && !cand_req && !cand_final) begin
                        cand_req <= 1'b1;
                        cand_addr <= {stream, 1'b0, cand_index};
                        cand_pending <= 1'b1;
                    end
                    if (cand_req && cand_gnt) begin
                        cand_req <= 1'b0;
                    end
                    cand_check <= 1'b0;
                    if (cand_pending && cand_rvalid) begin
                        cand_pending <= 1'b0;
                        cand_word <= cand_rdata;
                        cand_word_index <= cand_index;
                        cand_check <= 1'b1;
                        cand_index <= cand_index + 5'd1;
                        if (cand_index == cand_last) begin
                            cand_final <= 1'b1;
                        end
                    end
                    if (cand_check) begin
                        if (cand_word[31] && !excluded && (!best_found || cand_word[23:0] > best_metric)) begin
                            best_found <= 1'b1;
                            best_index <= cand_word_index;
                            best_lag <= cand_word[29:24];
                            best_metric <= cand_word[23:0];
                        end
                        if (cand_final) begin
                            state <= CHOOSE;
                        end
                    end
                end

                CHOOSE: begin
                    dec_next <= best_found || retried;
                    if (!best_found) begin
                        crc_fail <= retried;
                        state <= FINISH;
                    end else begin
                        // The slots fill in order from pass 1, so the first free one follows the last taken.
                        for (int e = 0; e < TAKEN_DEPTH; e++) begin
                            if (!taken_valid[stream][e] && (e == 0 || taken_valid[stream][e == 0 ? 0 : e - 1])) begin
                                taken_valid[stream][e] <= 1'b1;
                                taken_lag[stream][e] <= best_lag;
                                taken_index[stream][e] <= best_index;
                            end
                        end
                        hypothesis <= 5'(best_index - 5'd13);
                        origin <= start_block + {25'd0, best_lag, 1'b0};
                        jobs <= JOBS_CARRIER;
                        job_m <= 11'sd24;
                        job_count <= 8'd0;
                        auto_real <= '0;
                        auto_imag <= '0;
                        auto_count <= 7'd0;
                        state <= CARRIER;
                    end
                end

                CARRIER: begin
                    if (p3_valid && auto_count == 7'd63) begin
                        state <= CARRIER_LOAD;
                    end
                end

                CARRIER_LOAD: begin
                    state <= CARRIER_ANGLE;
                end

                CARRIER_ANGLE: begin
                    if (!cordic_busy) begin
                        step <= hypothesis_step + 16'(carrier_residual);
                        state <= SEARCH_SETUP;
                    end
                end

                SEARCH_SETUP: begin
                    jobs <= JOBS_SEARCH;
                    job_m <= -11'sd2;
                    job_offset <= 3'd0;
                    job_boundary <= 6'd0;
                    job_phase <= -{step[14:0], 1'b0};
                    offset_phase <= -{step[14:0], 1'b0};
                    search_boundary <= 6'd0;
                    level0_real <= '0;
                    level0_imag <= '0;
                    level1_real <= '0;
                    level1_imag <= '0;
                    compare_offset <= 3'd0;
                    best_any <= 1'b0;
                    coarse <= 1'b0;
                    start_shift <= 6'sd0;
                    state <= SEARCH;
                end

                SEARCH: begin
                    if (compare_valid && compare_offset == (coarse ? 3'd3 : 3'd4)) begin
                        state <= coarse ? REFINE_LOAD : COARSE_SETUP;
                    end
                end

                // The best offset once more, a polarity step and a training period either way
                COARSE_SETUP: begin
                    coarse <= 1'b1;
                    fine_m <= 11'($signed({1'b0, lattice_offset})) - 11'sd2;
                    fine_phase <= offset_phase_of(lattice_offset, step);
                    job_offset <= 3'b111;
                    compare_offset <= 3'd0;
                    state <= COARSE_START;
                end

                COARSE_START: begin
                    jobs <= JOBS_SEARCH;
                    job_m <= fine_m + 11'(next_shift);
                    job_phase <= next_shift_phase;
                    job_offset <= 3'd0;
                    job_boundary <= 6'd0;
                    search_boundary <= 6'd0;
                    state <= SEARCH;
                end

                // The turn between the lattice sums over boundaries 0..16 and 16..32, 64 samples apart
                REFINE_LOAD: begin
                    origin <= origin + 32'(start_shift);
                    state <= REFINE_FIRST;
                end

                REFINE_FIRST: begin
                    if (!cordic_busy) begin
                        first_angle <= cordic_angle;
                        state <= REFINE_SECOND;
                    end
                end

                REFINE_SECOND: begin
                    if (!cordic_busy) begin
                        step <= step + 16'(refine_rounded);
                        state <= SHAPE_SETUP;
                    end
                end

                SHAPE_SETUP: begin
                    job_m <= -11'sd2;
                    job_offset <= 3'd0;
                    job_count <= 8'd0;
                    job_phase <= -{step[14:0], 1'b0};
                    offset_phase <= -{step[14:0], 1'b0};
                    shape_count <= 7'd0;
                    shape_real <= '0;
                    shape_imag <= '0;
                    shape_offset_index <= 3'd0;
                    state <= SHAPE_START;
                end

                SHAPE_START: begin
                    jobs <= JOBS_SHAPE;
                    state <= SHAPE;
                end

                SHAPE: begin
                    if (shape_compare_valid && shape_offset_index == 3'd4) begin
                        state <= DEMODULATE_SETUP;
                    end
                end

                DEMODULATE_SETUP: begin
                    jobs <= JOBS_DEMODULATE;
                    job_m <= 11'($signed({1'b0, best_offset})) - 11'sd1;
                    job_phase <= demodulate_phase;
                    job_boundary <= 6'd0;
                    job_count <= 8'd0;
                    cancel_time <= origin + 32'(best_offset) - 32'd2;
                    reference_real <= shape_best_real;
                    reference_imag <= shape_best_imag;
                    lattice <= 2'd0;
                    previous_level <= best_level;
                    symbol_sample <= 2'd0;
                    sum_real <= '0;
                    sum_imag <= '0;
                    symbol_count <= 8'd0;
                    frame <= FRAME_TRAINING;
                    level_fill <= 8'd0;
                    state <= DEMODULATE;
                end

                DEMODULATE: begin
                    if (d3_valid) begin
                        levels <= {level, levels[173:1]};
                        level_fill <= level_fill + 8'd1;
                        lattice <= lattice_next;
                        reference_real <= reference_real + 14'(reference_step_real);
                        reference_imag <= reference_imag + 14'(reference_step_imag);
                        if (symbol_count == 8'd23) begin
                            early_real <= reference_real + 14'(reference_step_real);
                            early_imag <= reference_imag + 14'(reference_step_imag);
                        end
                        if (symbol_count == 8'd39) begin
                            middle_real[0] <= reference_real + 14'(reference_step_real);
                            middle_imag[0] <= reference_imag + 14'(reference_step_imag);
                        end
                        if (symbol_count == 8'd87) begin
                            middle_real[1] <= reference_real + 14'(reference_step_real);
                            middle_imag[1] <= reference_imag + 14'(reference_step_imag);
                        end
                        if (symbol_count == 8'd151) begin
                            late_real <= reference_real + 14'(reference_step_real);
                            late_imag <= reference_imag + 14'(reference_step_imag);
                        end
                        previous_level <= level;
                        symbol_count <= symbol_count + 8'd1;
                        case (frame)
                            FRAME_TRAINING: begin
                                if (symbol_count == 8'd23) begin
                                    frame <= FRAME_FLAG;
                                end
                            end
                            FRAME_FLAG: begin
                                if (symbol_count == 8'd31) begin
                                    frame <= FRAME_DATA;
                                    ones <= 3'd0;
                                    data_count <= 7'd0;
                                    crc <= 16'hFFFF;
                                end
                            end
                            FRAME_DATA: begin
                                if (ones == 3'd5) begin
                                    ones <= 3'd0;
                                end else begin
                                    data <= {data[110:0], bit_value};
                                    crc <= crc_next;
                                    ones <= ones_next;
                                    data_count <= data_count + 7'd1;
                                    if (data_count == 7'd111) begin
                                        frame <= ones_next == 3'd5 ? FRAME_STUFF : FRAME_END;
                                        flag_count <= 3'd0;
                                    end
                                end
                            end
                            FRAME_STUFF: begin
                                frame <= FRAME_END;
                            end
                            default: begin
                                flag_count <= flag_count + 3'd1;
                            end
                        endcase
                        // A start flag that fails means a wrong start, so the next candidate is decoded
                        // once in the same pass. A frame that fails later is decoded once more from the
                        // runner-up timing offset, which then takes the place of the best.
                        if (frame_bad && frame == FRAME_FLAG && !retried && !timing_retried) begin
                            jobs <= JOBS_NONE;
                            retried <= 1'b1;
                            cand_index <= 5'd13 - {1'b0, start_span};
                            best_found <= 1'b0;
                            cand_final <= 1'b0;
                            state <= CANDIDATES;
                        end else if (frame_bad && frame != FRAME_FLAG && !timing_retried) begin
                            jobs <= JOBS_NONE;
                            timing_retried <= 1'b1;
                            best_offset <= second_offset;
                            shape_best_real <= second_real;
                            shape_best_imag <= second_imag;
                            state <= RETIME;
                        end else if (frame_bad) begin
                            jobs <= JOBS_NONE;
                            crc_fail <= 1'b1;
                            state <= FINISH;
                        end else if (frame_good) begin
                            jobs <= JOBS_NONE;
                            cancel_symbols <= symbol_count + 8'd1;
                            state <= DUPLICATE;
                        end
                    end
                end

                // Samples of the failed frame still in the derotator must not reach the new symbol sums.
                RETIME: begin
                    if (!p1_valid && !p2_real_valid && !p2_imag_valid && !p3_valid) begin
                        state <= DEMODULATE_SETUP;
                    end
                end

                DUPLICATE: begin
                    turn_span <= 2'd0;
                    state <= duplicate ? FINISH : TURN_REAL_1;
                end

                TURN_REAL_1: begin
                    state <= TURN_REAL_2;
                end

                TURN_REAL_2: begin
                    state <= TURN_IMAG_1;
                end

                TURN_IMAG_1: begin
                    state <= TURN_IMAG_2;
                end

                TURN_IMAG_2: begin
                    turn_real <= 20'(turn_sum >>> 11);
                    state <= TURN_WAIT;
                end

                TURN_WAIT: begin
                    state <= TURN_SUM;
                end

                TURN_SUM: begin
                    turn_imag <= 20'(turn_sum >>> 11);
                    state <= TURN_LOAD;
                end

                TURN_LOAD: begin
                    state <= TURN_ANGLE;
                end

                // Each shorter turn gives the whole cycles of the next longer one, which alone is
                // ambiguous beyond half a cycle (37.5 Hz over 512 samples).
                TURN_ANGLE: begin
                    if (!cordic_busy) begin
                        turn_span <= turn_span + 2'd1;
                        case (turn_span)
                            2'd0: begin
                                turn_total <= 20'($signed(cordic_angle)) <<< 2;
                                state <= TURN_REAL_1;
                            end
                            2'd1: begin
                                turn_total <= turn_resolved <<< 1;
                                state <= TURN_REAL_1;
                            end
                            default: begin
                                turn_total <= turn_resolved + 20'sd256;
                                state <= TURN_STEP;
                            end
                        endcase
                    end
                end

                TURN_STEP: begin
                    step <= step + 16'(turn_total >>> 9);
                    state <= CANCEL;
                end

                CANCEL: begin
                    if (level_fill == 8'(MAX_SYMBOLS)) begin
                        cancel_start <= 1'b1;
                        state <= CANCEL_WAIT;
                    end
                end

                // The record takes the start and carrier that the canceller located.
                CANCEL_WAIT: begin
                    if (cancel_done) begin
                        record_ready <= 1'b1;
                        cancel_time <= located_time;
                        step <= cancel_located_step;
                        for (int e = HISTORY_DEPTH - 1; e > 0; e--) begin
                            history_valid[stream][e] <= history_valid[stream][e - 1];
                            history_fcs[stream][e] <= history_fcs[stream][e - 1];
                            history_time[stream][e] <= history_time[stream][e - 1];
                        end
                        history_valid[stream][0] <= 1'b1;
                        history_fcs[stream][0] <= frame_fcs;
                        history_time[stream][0] <= located_time[15:0];
                        state <= FINISH;
                    end
                end

                // The record's computed fields are registered here, next to the decoder, and the
                // record is pushed a cycle later, because the message output sits across the die.
                FINISH: begin
                    rec_push <= record_ready;
                    record_ready <= 1'b0;
                    record_doppler <= doppler;
                    record_fine <= fine;
                    record_exponent <= 4'd15 - start_gain;
                    dec_done <= 1'b1;
                    busy <= 1'b0;
                    state <= IDLE;
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge gclk) begin
        if (core_rst_n && !flush && state == DEMODULATE && p3_valid && symbol_sample == 2'd3) begin
            assert (!symbol_valid && !d1_valid && !d1b_valid && !product_valid && !d2_valid && !d3_valid)
                else $error("decoder: symbol arrived before the previous decision finished");
        end
    end

endmodule
