// Sample capture and gain. Each strobe's 12-bit samples are rounded and
// saturated to 8 bits, numbered by the sample counter and written into all
// four ring banks in one cycle. After every 128th sample we pulse hop_tick,
// step each stream's gain word from its peak over the hop (or load the manual
// word) and record the new word in the gain history.
module aisrx_capture (
    input  logic         clk,
    input  logic         core_rst_n,

    input  logic         ch_strobe,
    input  logic [47:0]  ch_i,
    input  logic [47:0]  ch_q,
    output logic [15:0]  ch_gain,

    input  logic         cfg_gain_auto,
    input  logic [15:0]  cfg_gain_manual,
    input  logic [6:0]   cfg_gain_delay,

    output logic         cap_req,
    output logic [8:0]   cap_addr,
    output logic [3:0]   cap_wmask,
    output logic [127:0] cap_wdata,

    output logic [31:0]  sample_count,
    output logic         hop_tick,
    output logic [31:0]  hop_newest,
    output logic [255:0] gain_hist,
    output logic [6:0]   gain_delay
);

    function automatic logic signed [7:0] round_to_8(input logic signed [11:0] x);
        logic signed [12:0] sum;
        logic signed [8:0]  rounded;
        sum = 13'(x) + 13'sd8;
        rounded = 9'(sum >>> 4);
        if (rounded > 9'sd127)
            return 8'sd127;
        else if (rounded < -9'sd127)
            return -8'sd127;
        else
            return rounded[7:0];
    endfunction

    function automatic logic [6:0] magnitude(input logic signed [7:0] v);
        return 7'(v[7] ? -v : v);
    endfunction

    // Capture registers
    // Nothing may sit in front of these flops because the channelizer pins
    // leave about 4 ns, so the strobe flop has no reset either. Reset gates
    // it one stage later.
    logic        strobe_q;
    logic [47:0] i_q;
    logic [47:0] q_q;

    always_ff @(posedge clk) begin
        strobe_q <= ch_strobe;
        i_q <= ch_i;
        q_q <= ch_q;
    end

    // Round, saturate and number
    logic             valid1;
    logic [31:0]      index1;
    logic signed [7:0] sample_i [4];
    logic signed [7:0] sample_q [4];

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            valid1 <= 1'b0;
            sample_count <= '0;
        end else begin
            valid1 <= strobe_q;
            if (strobe_q)
                sample_count <= sample_count + 32'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (strobe_q) begin
            index1 <= sample_count;
            for (int s = 0; s < 4; s++) begin
                sample_i[s] <= round_to_8(i_q[12*s +: 12]);
                sample_q[s] <= round_to_8(q_q[12*s +: 12]);
            end
        end
    end

    // Ring write and magnitudes
    logic        last2;
    logic [31:0] index2;
    logic [6:0]  magnitude_i [4];
    logic [6:0]  magnitude_q [4];

    always_ff @(posedge clk) begin
        if (!core_rst_n)
            cap_req <= 1'b0;
        else
            cap_req <= valid1;
    end

    always_ff @(posedge clk) begin
        if (valid1) begin
            cap_addr <= index1[9:1];
            cap_wmask <= index1[0] ? 4'b1100 : 4'b0011;
            for (int s = 0; s < 4; s++) begin
                cap_wdata[32*s +: 32] <= {sample_q[s], sample_i[s], sample_q[s], sample_i[s]};
                magnitude_i[s] <= magnitude(sample_i[s]);
                magnitude_q[s] <= magnitude(sample_q[s]);
            end
            last2 <= index1[6:0] == 7'd127;
            index2 <= index1;
        end
    end

    // Peak over the hop
    logic [6:0] peak [4];
    logic [6:0] peak_iq [4];

    always_comb begin
        for (int s = 0; s < 4; s++)
            peak_iq[s] = magnitude_i[s] > magnitude_q[s] ? magnitude_i[s] : magnitude_q[s];
    end

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            hop_tick <= 1'b0;
            for (int s = 0; s < 4; s++)
                peak[s] <= '0;
        end else begin
            hop_tick <= cap_req && last2;
            for (int s = 0; s < 4; s++) begin
                if (hop_tick)
                    peak[s] <= '0;
                else if (cap_req && peak_iq[s] > peak[s])
                    peak[s] <= peak_iq[s];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (cap_req && last2)
            hop_newest <= index2;
    end

    // Gain step at the hop boundary
    logic [3:0] gain_next [4];
    logic [3:0] slot;

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            gain_next[s] = ch_gain[4*s +: 4];
            if (!cfg_gain_auto)
                gain_next[s] = cfg_gain_manual[4*s +: 4];
            else if (peak[s] >= 7'd120 && ch_gain[4*s +: 4] != 4'd0)
                gain_next[s] = ch_gain[4*s +: 4] - 4'd1;
            else if (peak[s] < 7'd30 && ch_gain[4*s +: 4] != 4'd15)
                gain_next[s] = ch_gain[4*s +: 4] + 4'd1;
        end
    end

    // The word chosen after sample 128k-1 governs samples 128k+D onward,
    // which is history slot k mod 16. Each slot is written under a constant
    // index, because Yosys read a variable part-select write here wrongly.
    assign slot = hop_newest[10:7] + 4'd1;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            ch_gain <= 16'h8888;
            gain_hist <= {64{4'd8}};
            gain_delay <= 7'd16;
        end else if (hop_tick) begin
            gain_delay <= cfg_gain_delay;
            for (int s = 0; s < 4; s++) begin
                ch_gain[4*s +: 4] <= gain_next[s];
                for (int t = 0; t < 16; t++) begin
                    if (slot == 4'(t))
                        gain_hist[(16*s + t)*4 +: 4] <= gain_next[s];
                end
            end
        end
    end

endmodule
