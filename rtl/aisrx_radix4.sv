// Radix-4 butterfly datapath of the FFT and the lanes. Operands arrive one a cycle and
// pass one complex multiplier built from three real ones, whose coefficient is a twiddle
// from the ROM or, in a lane's first stage, the reference word. Each product is rotated
// into four accumulators, one per output, and when the last multiplied operand of a
// group arrives the four results are rounded, saturated and sent out one a cycle.
module aisrx_radix4 (
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        clear,
    input  logic        unit_last,
    input  logic        inverse,
    input  logic        half_scale,
    input  logic        external,
    input  logic        in_valid,
    input  logic [31:0] in_data,
    input  logic [7:0]  in_exponent,   // two cycles ahead of its operand
    input  logic [31:0] in_coef,
    output logic        out_valid,
    output logic [31:0] out_data
);

    localparam int PW = 19;
    localparam int AW = 22;

    // Operand count and group position
    // With unit_last set a group is read as q = 1, 2, 3, 0. Operand 0 has the
    // coefficient one, so it skips the multiplier and the third read closes the
    // group. That saves the cycle the FFT bank schedule needs.
    logic [1:0] count;
    logic [1:0] in_q;
    logic       in_bypass;
    logic       in_close;

    assign in_q = unit_last ? count + 2'd1 : count;
    assign in_bypass = unit_last && count == 2'd3;
    assign in_close = unit_last ? count == 2'd2 : count == 2'd3;

    always_ff @(posedge clk) begin
        if (!core_rst_n || clear)
            count <= 2'd0;
        else if (in_valid)
            count <= count + 2'd1;
    end

    // Twiddle ROM
    // Holds cos and sin of 2 pi e / 256 for e = 0..63 in Q14 (16384 = 1.0); the
    // other quadrants are rotations of the first.
    logic [29:0] rom;

    always_comb begin
        case (in_exponent[5:0])
            6'd0: rom = {15'd16384, 15'd0};
            6'd1: rom = {15'd16379, 15'd402};
            6'd2: rom = {15'd16364, 15'd804};
            6'd3: rom = {15'd16340, 15'd1205};
            6'd4: rom = {15'd16305, 15'd1606};
            6'd5: rom = {15'd16261, 15'd2006};
            6'd6: rom = {15'd16207, 15'd2404};
            6'd7: rom = {15'd16143, 15'd2801};
            6'd8: rom = {15'd16069, 15'd3196};
            6'd9: rom = {15'd15986, 15'd3590};
            6'd10: rom = {15'd15893, 15'd3981};
            6'd11: rom = {15'd15791, 15'd4370};
            6'd12: rom = {15'd15679, 15'd4756};
            6'd13: rom = {15'd15557, 15'd5139};
            6'd14: rom = {15'd15426, 15'd5520};
            6'd15: rom = {15'd15286, 15'd5897};
            6'd16: rom = {15'd15137, 15'd6270};
            6'd17: rom = {15'd14978, 15'd6639};
            6'd18: rom = {15'd14811, 15'd7005};
            6'd19: rom = {15'd14635, 15'd7366};
            6'd20: rom = {15'd14449, 15'd7723};
            6'd21: rom = {15'd14256, 15'd8076};
            6'd22: rom = {15'd14053, 15'd8423};
            6'd23: rom = {15'd13842, 15'd8765};
            6'd24: rom = {15'd13623, 15'd9102};
            6'd25: rom = {15'd13395, 15'd9434};
            6'd26: rom = {15'd13160, 15'd9760};
            6'd27: rom = {15'd12916, 15'd10080};
            6'd28: rom = {15'd12665, 15'd10394};
            6'd29: rom = {15'd12406, 15'd10702};
            6'd30: rom = {15'd12140, 15'd11003};
            6'd31: rom = {15'd11866, 15'd11297};
            6'd32: rom = {15'd11585, 15'd11585};
            6'd33: rom = {15'd11297, 15'd11866};
            6'd34: rom = {15'd11003, 15'd12140};
            6'd35: rom = {15'd10702, 15'd12406};
            6'd36: rom = {15'd10394, 15'd12665};
            6'd37: rom = {15'd10080, 15'd12916};
            6'd38: rom = {15'd9760, 15'd13160};
            6'd39: rom = {15'd9434, 15'd13395};
            6'd40: rom = {15'd9102, 15'd13623};
            6'd41: rom = {15'd8765, 15'd13842};
            6'd42: rom = {15'd8423, 15'd14053};
            6'd43: rom = {15'd8076, 15'd14256};
            6'd44: rom = {15'd7723, 15'd14449};
            6'd45: rom = {15'd7366, 15'd14635};
            6'd46: rom = {15'd7005, 15'd14811};
            6'd47: rom = {15'd6639, 15'd14978};
            6'd48: rom = {15'd6270, 15'd15137};
            6'd49: rom = {15'd5897, 15'd15286};
            6'd50: rom = {15'd5520, 15'd15426};
            6'd51: rom = {15'd5139, 15'd15557};
            6'd52: rom = {15'd4756, 15'd15679};
            6'd53: rom = {15'd4370, 15'd15791};
            6'd54: rom = {15'd3981, 15'd15893};
            6'd55: rom = {15'd3590, 15'd15986};
            6'd56: rom = {15'd3196, 15'd16069};
            6'd57: rom = {15'd2801, 15'd16143};
            6'd58: rom = {15'd2404, 15'd16207};
            6'd59: rom = {15'd2006, 15'd16261};
            6'd60: rom = {15'd1606, 15'd16305};
            6'd61: rom = {15'd1205, 15'd16340};
            6'd62: rom = {15'd804, 15'd16364};
            6'd63: rom = {15'd402, 15'd16379};
            default: rom = '0;
        endcase
    end

    // Coefficient, rotation and sign
    // The exponent comes two cycles ahead of its operand, so the ROM and the
    // negation each get a cycle of their own.
    logic [14:0]        mag_re;
    logic [14:0]        mag_im;
    logic               neg_re;
    logic               neg_im;
    logic signed [16:0] turned_re;
    logic signed [16:0] turned_im;

    always_ff @(posedge clk) begin
        mag_re <= in_exponent[6] ? rom[14:0] : rom[29:15];
        mag_im <= in_exponent[6] ? rom[29:15] : rom[14:0];
        neg_re <= in_exponent[7] ^ in_exponent[6];
        neg_im <= !in_exponent[7] ^ inverse;
        turned_re <= neg_re ? -17'(mag_re) : 17'(mag_re);
        turned_im <= neg_im ? -17'(mag_im) : 17'(mag_im);
    end

    // Coefficient sums and operand sum
    // The product takes three multipliers: with the coefficient (cr, ci),
    //   re = ar (cr + ci) - ci (ar + ai)
    //   im = ai (cr - ci) + ci (ar + ai)
    // which is exactly ar cr - ai ci and ai cr + ar ci before rounding.
    logic signed [15:0] ext_re;
    logic signed [15:0] ext_im;
    logic               valid_in;
    logic               close_in;
    logic               first_in;
    logic [1:0]         q_in;
    logic               bypass_in;
    logic signed [15:0] a_re;
    logic signed [15:0] a_im;
    logic signed [16:0] a_sum;
    logic signed [16:0] c_im;
    logic signed [17:0] c_sum;
    logic signed [17:0] c_diff;

    assign ext_re = signed'(in_coef[15:0]);
    assign ext_im = signed'(in_coef[31:16]);

    always_ff @(posedge clk) begin
        if (!core_rst_n || clear) begin
            valid_in <= 1'b0;
            bypass_in <= 1'b0;
        end else begin
            valid_in <= in_valid && !in_bypass;
            bypass_in <= in_valid && in_bypass;
        end
        close_in <= in_close;
        first_in <= count == 2'd0;
        q_in <= in_q;
        a_re <= signed'(in_data[15:0]);
        a_im <= signed'(in_data[31:16]);
        a_sum <= 17'(signed'(in_data[15:0])) + 17'(signed'(in_data[31:16]));
        if (external) begin
            c_im <= inverse ? -17'(ext_im) : 17'(ext_im);
            c_sum <= inverse ? 18'(ext_re) - 18'(ext_im) : 18'(ext_re) + 18'(ext_im);
            c_diff <= inverse ? 18'(ext_re) + 18'(ext_im) : 18'(ext_re) - 18'(ext_im);
        end else begin
            c_im <= turned_im;
            c_sum <= 18'(turned_re) + 18'(turned_im);
            c_diff <= 18'(turned_re) - 18'(turned_im);
        end
    end

    // Multiplier, partial products
    // Each product is split on its coefficient into a signed high and an
    // unsigned low part of nine or eight bits.
    logic               valid_m1;
    logic               close_m1;
    logic               first_m1;
    logic [1:0]         q_m1;
    logic signed [25:0] sum_high;
    logic signed [25:0] sum_low;
    logic signed [25:0] diff_high;
    logic signed [25:0] diff_low;
    logic signed [25:0] im_high;
    logic signed [25:0] im_low;

    always_ff @(posedge clk) begin
        if (!core_rst_n || clear)
            valid_m1 <= 1'b0;
        else
            valid_m1 <= valid_in;
        close_m1 <= close_in;
        first_m1 <= first_in;
        q_m1 <= q_in;
        sum_high <= a_re * signed'(c_sum[17:9]);
        sum_low <= a_re * signed'({1'b0, c_sum[8:0]});
        diff_high <= a_im * signed'(c_diff[17:9]);
        diff_low <= a_im * signed'({1'b0, c_diff[8:0]});
        im_high <= a_sum * signed'(c_im[16:8]);
        im_low <= a_sum * signed'({1'b0, c_im[7:0]});
    end

    // Multiplier, sum and rounding
    logic signed [32:0] sum_re;
    logic signed [32:0] sum_im;
    logic               valid_p;
    logic               close_p;
    logic               first_p;
    logic [1:0]         turn_p [4];
    logic signed [PW-1:0] p_re;
    logic signed [PW-1:0] p_im;

    assign sum_re = (33'(sum_high) <<< 9) + 33'(sum_low) - (33'(im_high) <<< 8) - 33'(im_low) + 33'sd8192;
    assign sum_im = (33'(diff_high) <<< 9) + 33'(diff_low) + (33'(im_high) <<< 8) + 33'(im_low) + 33'sd8192;

    function automatic logic [1:0] turn_of(input logic [1:0] k, input logic [1:0] q);
        logic [1:0] turn;
        turn = k * q;
        if (inverse && turn[0])
            turn = turn ^ 2'b10;
        return turn;
    endfunction

    always_ff @(posedge clk) begin
        if (!core_rst_n || clear)
            valid_p <= 1'b0;
        else
            valid_p <= valid_m1;
        close_p <= close_m1;
        first_p <= first_m1;
        for (int k = 0; k < 4; k++)
            turn_p[k] <= turn_of(2'(k), q_m1);
        p_re <= sum_re[14 +: PW];
        p_im <= sum_im[14 +: PW];
    end

    // Accumulate and close
    // Output k takes the product turned by (-j)^(k q), or (+j)^(k q) in the
    // inverse transform. A turn only swaps and negates, and a negation is
    // folded into the adder as an inverted operand and a carry. A unit operand
    // sits in the input register while the group's second product is summed,
    // so it joins that sum and the closing sum needs no third input.
    logic signed [AW-1:0] acc_re [4];
    logic signed [AW-1:0] acc_im [4];
    logic signed [AW-1:0] y_re [4];
    logic signed [AW-1:0] y_im [4];
    logic signed [AW-1:0] base_re [4];
    logic signed [AW-1:0] base_im [4];
    logic signed [AW-1:0] unit_re;
    logic signed [AW-1:0] unit_im;
    logic signed [AW-1:0] term_re [4];
    logic signed [AW-1:0] term_im [4];
    logic                 carry_re [4];
    logic                 carry_im [4];
    logic signed [AW-1:0] round;
    logic [31:0]          result [4];

    assign round = half_scale ? AW'(1) : AW'(2);
    assign unit_re = bypass_in ? AW'(a_re) : '0;
    assign unit_im = bypass_in ? AW'(a_im) : '0;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            logic signed [AW-1:0] wide_re;
            logic signed [AW-1:0] wide_im;
            logic signed [AW-1:0] shifted_re;
            logic signed [AW-1:0] shifted_im;

            wide_re = AW'(p_re);
            wide_im = AW'(p_im);
            case (turn_p[k])
                2'd0: begin
                    term_re[k] = wide_re;
                    carry_re[k] = 1'b0;
                    term_im[k] = wide_im;
                    carry_im[k] = 1'b0;
                end
                2'd1: begin
                    term_re[k] = wide_im;
                    carry_re[k] = 1'b0;
                    term_im[k] = ~wide_re;
                    carry_im[k] = 1'b1;
                end
                2'd2: begin
                    term_re[k] = ~wide_re;
                    carry_re[k] = 1'b1;
                    term_im[k] = ~wide_im;
                    carry_im[k] = 1'b1;
                end
                default: begin
                    term_re[k] = ~wide_im;
                    carry_re[k] = 1'b1;
                    term_im[k] = wide_re;
                    carry_im[k] = 1'b0;
                end
            endcase

            base_re[k] = first_p ? round : acc_re[k];
            base_im[k] = first_p ? round : acc_im[k];
            y_re[k] = base_re[k] + term_re[k] + AW'(carry_re[k]) + unit_re;
            y_im[k] = base_im[k] + term_im[k] + AW'(carry_im[k]) + unit_im;
            shifted_re = half_scale ? y_re[k] >>> 1 : y_re[k] >>> 2;
            shifted_im = half_scale ? y_im[k] >>> 1 : y_im[k] >>> 2;
            result[k] = {saturate(shifted_im), saturate(shifted_re)};
        end
    end

    function automatic logic [15:0] saturate(input logic signed [AW-1:0] value);
        if (value > AW'(32767))
            return 16'h7FFF;
        if (value < -AW'(32768))
            return 16'h8000;
        return value[15:0];
    endfunction

    always_ff @(posedge clk) begin
        if (valid_p) begin
            for (int k = 0; k < 4; k++) begin
                acc_re[k] <= y_re[k];
                acc_im[k] <= y_im[k];
            end
        end
    end

    // Output shift register
    logic [31:0] held [4];
    logic [3:0]  pending;

    always_ff @(posedge clk) begin
        if (!core_rst_n || clear)
            pending <= 4'd0;
        else if (valid_p && close_p)
            pending <= 4'b1111;
        else
            pending <= pending >> 1;
        if (valid_p && close_p) begin
            for (int k = 0; k < 4; k++)
                held[k] <= result[k];
        end else begin
            for (int k = 0; k < 3; k++)
                held[k] <= held[k + 1];
        end
    end

    assign out_valid = pending[0];
    assign out_data = held[0];

    // Group timing checks
    always_ff @(posedge clk) begin
        if (core_rst_n && !clear) begin
            if (valid_p && close_p)
                assert (pending[3:1] == 3'b000) else $error("radix4: group closed before the last one was written");
            if (bypass_in)
                assert (valid_p && !first_p && !close_p) else $error("radix4: unit operand out of step");
        end
    end

endmodule
