// Radix-4 butterfly datapath of the FFT and the lanes. Operands arrive one a cycle and
// pass the one complex multiplier, whose coefficient is a twiddle from the ROM or, in a
// lane's first stage, the reference word. Each product is rotated into four accumulators,
// one per output, and when the last multiplied operand of a group arrives the four
// results are rounded, saturated and sent out one a cycle.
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
    input  logic [7:0]  in_exponent,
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

    logic [16:0] cos_part;
    logic [16:0] sin_part;
    logic [16:0] mag_re;
    logic [16:0] mag_im;
    logic        neg_re;
    logic        neg_im;
    logic signed [16:0] coef_re;
    logic signed [16:0] coef_im;

    assign cos_part = {2'b00, rom[29:15]};
    assign sin_part = {2'b00, rom[14:0]};

    always_comb begin
        mag_re = in_exponent[6] ? sin_part : cos_part;
        mag_im = in_exponent[6] ? cos_part : sin_part;
        neg_re = in_exponent[7] ^ in_exponent[6];
        neg_im = !in_exponent[7] ^ inverse;
        if (external) begin
            coef_re = 17'(signed'(in_coef[15:0]));
            coef_im = inverse ? -17'(signed'(in_coef[31:16])) : 17'(signed'(in_coef[31:16]));
        end else begin
            coef_re = neg_re ? -signed'(mag_re) : signed'(mag_re);
            coef_im = neg_im ? -signed'(mag_im) : signed'(mag_im);
        end
    end

    // Input register
    logic               valid_in;
    logic               close_in;
    logic               first_in;
    logic [1:0]         q_in;
    logic signed [15:0] a_re;
    logic signed [15:0] a_im;
    logic signed [16:0] c_re;
    logic signed [16:0] c_im;
    logic               bypass_in;

    always_ff @(posedge clk) begin
        if (!core_rst_n || clear) begin
            valid_in <= 1'b0;
            bypass_in <= 1'b0;
        end else begin
            valid_in <= in_valid && !in_bypass;
            bypass_in <= in_valid && in_bypass;
        end
        if (in_valid) begin
            close_in <= in_close;
            first_in <= count == 2'd0;
            q_in <= in_q;
            a_re <= signed'(in_data[15:0]);
            a_im <= signed'(in_data[31:16]);
            c_re <= coef_re;
            c_im <= coef_im;
        end
    end

    // Multiplier, partial products
    // Each real product is split on the coefficient into a 16x9 and a 16x8 part.
    logic signed [8:0]  c_re_low;
    logic signed [8:0]  c_im_low;
    logic               valid_m1;
    logic               close_m1;
    logic               first_m1;
    logic [1:0]         q_m1;
    logic signed [24:0] rr_high;
    logic signed [24:0] rr_low;
    logic signed [24:0] ii_high;
    logic signed [24:0] ii_low;
    logic signed [24:0] ir_high;
    logic signed [24:0] ir_low;
    logic signed [24:0] ri_high;
    logic signed [24:0] ri_low;

    logic signed [8:0]  c_re_high;
    logic signed [8:0]  c_im_high;

    assign c_re_high = signed'(c_re[16:8]);
    assign c_im_high = signed'(c_im[16:8]);
    assign c_re_low = signed'({1'b0, c_re[7:0]});
    assign c_im_low = signed'({1'b0, c_im[7:0]});

    always_ff @(posedge clk) begin
        if (!core_rst_n || clear)
            valid_m1 <= 1'b0;
        else
            valid_m1 <= valid_in;
        close_m1 <= close_in;
        first_m1 <= first_in;
        q_m1 <= q_in;
        rr_high <= a_re * c_re_high;
        rr_low <= a_re * c_re_low;
        ii_high <= a_im * c_im_high;
        ii_low <= a_im * c_im_low;
        ir_high <= a_im * c_re_high;
        ir_low <= a_im * c_re_low;
        ri_high <= a_re * c_im_high;
        ri_low <= a_re * c_im_low;
    end

    // Multiplier, sum and rounding
    logic signed [32:0] sum_re;
    logic signed [32:0] sum_im;
    logic               valid_p;
    logic               close_p;
    logic               first_p;
    logic [1:0]         q_p;
    logic signed [PW-1:0] p_re;
    logic signed [PW-1:0] p_im;

    assign sum_re = (33'(rr_high) <<< 8) + 33'(rr_low) - (33'(ii_high) <<< 8) - 33'(ii_low) + 33'sd8192;
    assign sum_im = (33'(ir_high) <<< 8) + 33'(ir_low) + (33'(ri_high) <<< 8) + 33'(ri_low) + 33'sd8192;

    always_ff @(posedge clk) begin
        if (!core_rst_n || clear)
            valid_p <= 1'b0;
        else
            valid_p <= valid_m1;
        close_p <= close_m1;
        first_p <= first_m1;
        q_p <= q_m1;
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
            logic [1:0] turn;
            logic signed [AW-1:0] wide_re;
            logic signed [AW-1:0] wide_im;
            logic signed [AW-1:0] shifted_re;
            logic signed [AW-1:0] shifted_im;

            turn = 2'(k) * q_p;
            if (inverse && turn[0])
                turn = turn ^ 2'b10;
            wide_re = AW'(p_re);
            wide_im = AW'(p_im);
            case (turn)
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
