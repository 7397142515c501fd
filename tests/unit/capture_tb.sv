// Capture and ring against the capture model: ring writes, gain words, history, read-back
`timescale 1ns/1ps
module capture_tb;
    localparam int MAX_SAMPLES = 4096;

    logic clk = 0;
    logic rst_n = 0;
    logic core_rst_n;
    always #6.51 clk = !clk;

    logic         ch_strobe = 0;
    logic [47:0]  ch_i = 0, ch_q = 0;
    logic [15:0]  ch_gain;
    logic         cfg_gain_auto = 1;
    logic [15:0]  cfg_gain_manual;
    logic [6:0]   cfg_gain_delay;
    logic         cap_req;
    logic [8:0]   cap_addr;
    logic [3:0]   cap_wmask;
    logic [127:0] cap_wdata;
    logic [31:0]  sample_count, hop_newest;
    logic         hop_tick;
    logic [255:0] gain_hist;
    logic [6:0]   gain_delay;

    logic can_req = 0, can_we = 0, dec_req = 0, fft_req = 0;
    logic [1:0] can_stream = 0, dec_stream = 0, fft_stream = 0;
    logic [8:0] can_addr = 0, dec_addr = 0, fft_addr = 0;
    logic [3:0] can_wmask = 0;
    logic [31:0] can_wdata = 0;
    logic can_gnt, dec_gnt, fft_gnt, can_rvalid, dec_rvalid, fft_rvalid;
    logic [31:0] can_rdata, dec_rdata, fft_rdata;

    aisrx_reset_sync u_sync (.clk(clk), .rst_n_in(rst_n), .test_mode(1'b0), .rst_n_out(core_rst_n));

    aisrx_capture dut (.*);

    // Block start as the scheduler sets it after each boundary
    logic [31:0] block_start = 0;
    logic [31:0] block_seen = 0;
    always @(posedge clk) begin
        block_seen <= block_start;
        if (hop_tick) block_start <= hop_newest - 32'd895;
    end

    aisrx_ring u_ring (.*);

    int samples, delay, manual_from, manual_to, errors = 0;
    logic [191:0] raw_mem [MAX_SAMPLES];
    logic [15:0]  gain_seen [MAX_SAMPLES];
    longint cycle = 0;
    longint strobe_cycle = 0;
    logic hop_tick_prev = 0;
    logic [15:0] gain_prev = 16'h8888;
    logic done_traffic = 0;
    logic readback = 0;

    always @(posedge clk) cycle <= cycle + 1;

    function automatic logic [11:0] channel(logic [23:0] raw, logic [3:0] g);
        longint v;
        v = longint'(signed'(raw));
        v = (v <<< g) >>> 12;
        if (v > 2047) v = 2047;
        if (v < -2048) v = -2048;
        return 12'(v);
    endfunction

    // stimulus
    initial begin
        if (!$value$plusargs("samples=%d", samples)) samples = 3000;
        if (!$value$plusargs("delay=%d", delay)) delay = 16;
        if (!$value$plusargs("manual_from=%d", manual_from)) manual_from = 8;
        if (!$value$plusargs("manual_to=%d", manual_to)) manual_to = 11;
        if (!$value$plusargs("manual=%h", cfg_gain_manual)) cfg_gain_manual = 16'h5A3C;
        cfg_gain_delay = 7'(delay);
        $readmemh("raw.hex", raw_mem);
        repeat (10) @(negedge clk);
        rst_n = 1;
        repeat (10) @(negedge clk);
        for (int n = 0; n < samples; n++) begin
            logic [15:0] word;
            repeat (64 + $urandom_range(0, 30)) @(negedge clk);
            if (n == 128 * manual_from - 64) cfg_gain_auto = 0;
            if (n == 128 * manual_to - 64) cfg_gain_auto = 1;
            gain_seen[n] = ch_gain;
            word = n >= delay ? gain_seen[n - delay] : 16'h8888;
            for (int s = 0; s < 4; s++) begin
                ch_i[12*s +: 12] = channel(raw_mem[n][191 - 48*s -: 24], word[4*s +: 4]);
                ch_q[12*s +: 12] = channel(raw_mem[n][167 - 48*s -: 24], word[4*s +: 4]);
            end
            ch_strobe = 1;
            strobe_cycle = cycle;
            @(negedge clk);
            ch_strobe = 0;
            ch_i = 'x;
            ch_q = 'x;
        end
        repeat (100) @(negedge clk);
        done_traffic = 1;
        repeat (10) @(negedge clk);
        // read back every bank through the FFT port
        readback = 1;
        for (int s = 0; s < 4; s++) begin
            for (int a = 0; a < 512; a++) begin
                fft_req = 1;
                fft_stream = 2'(s);
                fft_addr = 9'(a);
                @(negedge clk);
                while (!fft_gnt) @(negedge clk);
            end
        end
        fft_req = 0;
        repeat (5) @(negedge clk);
        if (fenced_halves == 0) $display("E no canceller write met the capture fence");
        $display("N %0d, %0d canceller halves fenced", samples, fenced_halves);
        $finish;
    end

    // capture monitors
    always @(posedge clk) begin
        if (cap_req) begin
            $display("W %03x %x %08x %08x %08x %08x", cap_addr, cap_wmask,
                     cap_wdata[31:0], cap_wdata[63:32], cap_wdata[95:64], cap_wdata[127:96]);
            if (cycle - strobe_cycle != 3)
                $display("E ring write %0d cycles after the strobe", cycle - strobe_cycle);
        end
        if (hop_tick && (hop_newest[6:0] != 7'h7F || hop_newest != sample_count - 1))
            $display("E hop_newest %0d sample_count %0d", hop_newest, sample_count);
        if (hop_tick_prev)
            $display("G %04x %064x %02x", ch_gain, gain_hist, gain_delay);
        if (core_rst_n && ch_gain != gain_prev && !hop_tick_prev)
            $display("E ch_gain changed outside a boundary");
        hop_tick_prev <= hop_tick;
        gain_prev <= ch_gain;
    end

    // random ring clients against a shadow of the banks
    logic [31:0] shadow [4][512];
    logic [3:0]  written [4][512];
    typedef struct { logic [31:0] data; logic [3:0] bytes; longint at; logic [1:0] s; logic [8:0] a; } expect_t;
    expect_t can_q[$], dec_q[$], fft_q[$];

    // Capture fence: a slot holding a sample newer than the hop's newest keeps it
    int slot_sample [1024];
    int captured = 0;
    int fenced_halves = 0;
    initial foreach (slot_sample[i]) slot_sample[i] = -1;

    function automatic logic [1:0] fence(logic [8:0] a);
        for (int h = 0; h < 2; h++)
            fence[h] = slot_sample[{a, 1'(h)}] >= 0 && 32'(slot_sample[{a, 1'(h)}]) >= block_seen + 32'd896;
    endfunction

    // Shadow data, with noise in the halves the fence must hold off
    function automatic logic [31:0] cancel_data(logic [1:0] s, logic [8:0] a);
        logic [1:0] held = fence(a);
        cancel_data = shadow[s][a];
        for (int h = 0; h < 2; h++)
            if (held[h]) cancel_data[16*h +: 16] = ~cancel_data[16*h +: 16];
    endfunction

    function automatic logic [31:0] byte_mask(logic [3:0] m);
        return {{8{m[3]}}, {8{m[2]}}, {8{m[1]}}, {8{m[0]}}};
    endfunction

    task automatic check(ref expect_t q[$], input logic [31:0] data, input string who);
        expect_t e;
        if (q.size() == 0) begin
            $display("E %s rvalid with nothing outstanding", who);
            return;
        end
        e = q.pop_front();
        if (cycle - e.at != 2)
            $display("E %s rvalid %0d cycles after the grant", who, cycle - e.at);
        if ((data & byte_mask(e.bytes)) != (e.data & byte_mask(e.bytes)))
            $display("E %s bank %0d word %03x read %08x expected %08x", who, e.s, e.a, data, e.data);
        if (readback && who == "fft")
            $display("R %0d %03x %08x", e.s, e.a, data);
    endtask

    always @(posedge clk) begin
        if (can_gnt != (can_req && !cap_req)) $display("E can_gnt");
        if (dec_gnt != (dec_req && !cap_req && !(can_req && can_stream == dec_stream))) $display("E dec_gnt");
        if (fft_gnt != (fft_req && !cap_req && !(can_req && can_stream == fft_stream)
                        && !(dec_req && dec_stream == fft_stream))) $display("E fft_gnt");
        if (can_rvalid) check(can_q, can_rdata, "can");
        if (dec_rvalid) check(dec_q, dec_rdata, "dec");
        if (fft_rvalid) check(fft_q, fft_rdata, "fft");
        if (can_gnt && !can_we) can_q.push_back('{shadow[can_stream][can_addr], written[can_stream][can_addr], cycle, can_stream, can_addr});
        if (dec_gnt) dec_q.push_back('{shadow[dec_stream][dec_addr], written[dec_stream][dec_addr], cycle, dec_stream, dec_addr});
        if (fft_gnt) fft_q.push_back('{shadow[fft_stream][fft_addr], written[fft_stream][fft_addr], cycle, fft_stream, fft_addr});
        if (cap_req) begin
            slot_sample[{cap_addr, cap_wmask[2]}] = captured++;
            for (int s = 0; s < 4; s++) begin
                shadow[s][cap_addr] = (shadow[s][cap_addr] & ~byte_mask(cap_wmask)) | (cap_wdata[32*s +: 32] & byte_mask(cap_wmask));
                written[s][cap_addr] = written[s][cap_addr] | cap_wmask;
            end
        end
        if (can_gnt && can_we) begin
            logic [1:0] held;
            logic [3:0] lands;
            held = fence(can_addr);
            lands = can_wmask & ~{{2{held[1]}}, {2{held[0]}}};
            fenced_halves += int'(held[0] && can_wmask[1:0] != 0) + int'(held[1] && can_wmask[3:2] != 0);
            shadow[can_stream][can_addr] = (shadow[can_stream][can_addr] & ~byte_mask(lands)) | (can_wdata & byte_mask(lands));
        end
    end

    // clients hold a request until granted, then pick a new one
    always @(negedge clk) begin
        if (!done_traffic && core_rst_n) begin
            if (!can_req || can_gnt) begin
                can_req = $urandom_range(0, 3) == 0;
                can_stream = 2'($urandom);
                can_addr = 9'($urandom);
                can_we = written[can_stream][can_addr] == 4'hF && $urandom_range(0, 1) == 1;
                can_wmask = 4'($urandom);
                can_wdata = cancel_data(can_stream, can_addr);
            end else if (can_we) begin
                can_wdata = cancel_data(can_stream, can_addr);
            end
            if (!dec_req || dec_gnt) begin
                dec_req = $urandom_range(0, 2) == 0;
                dec_stream = 2'($urandom);
                dec_addr = 9'($urandom);
            end
            if (!fft_req || fft_gnt) begin
                fft_req = $urandom_range(0, 1) == 0;
                fft_stream = 2'($urandom);
                fft_addr = 9'($urandom);
            end
        end else if (done_traffic && !readback) begin
            can_req = 0;
            dec_req = 0;
            fft_req = 0;
        end
    end
endmodule
