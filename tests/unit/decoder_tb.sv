// Decoder and canceller against the model's vectors (tests/unit/decoder_vectors.py)
`timescale 1ns / 1ps
module decoder_tb;

    localparam int MAX_WORDS = 1 << 17;

    logic clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic flush = 1'b0;

    always #6.51 clk = !clk;

    logic         dec_start = 1'b0;
    logic [1:0]   dec_stream;
    logic [1:0]   dec_pass;
    logic [31:0]  dec_block_start;
    logic [3:0]   dec_span;
    logic         dec_done;
    logic         dec_next;
    logic         ring_req;
    logic [1:0]   ring_stream;
    logic [8:0]   ring_addr;
    logic         ring_gnt;
    logic [31:0]  ring_rdata;
    logic         ring_rvalid;
    logic         cand_req;
    logic [7:0]   cand_addr;
    logic         cand_gnt;
    logic [31:0]  cand_rdata;
    logic         cand_rvalid;
    logic [255:0] gain_hist;
    logic [6:0]   gain_delay;
    logic         rec_push;
    logic [159:0] rec_data;
    logic         crc_fail;
    logic         cancel_start;
    logic [1:0]   cancel_stream;
    logic [31:0]  cancel_time;
    logic [15:0]  cancel_step;
    logic [7:0]   cancel_symbols;
    logic [173:0] cancel_levels;
    logic         cancel_done;
    logic [11:0]  cancel_amplitude;
    logic [1:0]   cancel_shift;
    logic [15:0]  cancel_located_step;
    logic         can_req;
    logic         can_we;
    logic [1:0]   can_stream;
    logic [8:0]   can_addr;
    logic [31:0]  can_wdata;
    logic [3:0]   can_wmask;
    logic         can_gnt;
    logic [31:0]  can_rdata;
    logic         can_rvalid;

    aisrx_decoder u_decoder (
        .clk(clk), .core_rst_n(core_rst_n), .test_enable(1'b0), .flush(flush),
        .dec_start(dec_start), .dec_stream(dec_stream), .dec_pass(dec_pass),
        .dec_block_start(dec_block_start), .dec_span(dec_span), .dec_done(dec_done), .dec_next(dec_next),
        .ring_req(ring_req), .ring_stream(ring_stream), .ring_addr(ring_addr), .ring_gnt(ring_gnt),
        .ring_rdata(ring_rdata), .ring_rvalid(ring_rvalid),
        .cand_req(cand_req), .cand_addr(cand_addr), .cand_gnt(cand_gnt), .cand_rdata(cand_rdata),
        .cand_rvalid(cand_rvalid), .gain_hist(gain_hist), .gain_delay(gain_delay),
        .rec_push(rec_push), .rec_data(rec_data), .crc_fail(crc_fail),
        .cancel_start(cancel_start), .cancel_stream(cancel_stream), .cancel_time(cancel_time),
        .cancel_step(cancel_step), .cancel_symbols(cancel_symbols), .cancel_levels(cancel_levels),
        .cancel_done(cancel_done), .cancel_amplitude(cancel_amplitude), .cancel_shift(cancel_shift),
        .cancel_located_step(cancel_located_step)
    );

    aisrx_canceller u_canceller (
        .clk(clk), .core_rst_n(core_rst_n), .test_enable(1'b0), .flush(flush),
        .cancel_start(cancel_start), .cancel_stream(cancel_stream), .cancel_time(cancel_time),
        .cancel_step(cancel_step), .cancel_symbols(cancel_symbols), .cancel_levels(cancel_levels),
        .gain_hist(gain_hist), .gain_delay(gain_delay), .cancel_done(cancel_done),
        .cancel_amplitude(cancel_amplitude), .cancel_shift(cancel_shift),
        .cancel_located_step(cancel_located_step),
        .can_req(can_req), .can_we(can_we), .can_stream(can_stream), .can_addr(can_addr),
        .can_wdata(can_wdata), .can_wmask(can_wmask), .can_gnt(can_gnt), .can_rdata(can_rdata),
        .can_rvalid(can_rvalid)
    );

    // Ring and candidate memories: grants stall at random, data two cycles after the grant
    logic [31:0] ring [4][512];
    logic [31:0] cand [256];
    logic [31:0] ring_pipe [2];
    logic [31:0] can_pipe [2];
    logic [31:0] cand_pipe [2];
    logic [1:0]  ring_valid_pipe;
    logic [1:0]  can_valid_pipe;
    logic [1:0]  cand_valid_pipe;
    logic [2:0]  stall;
    logic [5:0]  blackout_phase = '0;
    logic        slow_port;
    int          port_cycles;

    // With +slow_port the canceller's port is also refused for 8 cycles in every 64, long enough to
    // fill its write-back and result registers.
    initial slow_port = $test$plusargs("slow_port");

    assign ring_gnt = ring_req && stall != 3'd0 && !(can_req && can_stream == ring_stream);
    assign can_gnt = can_req && stall != 3'd1 && !(slow_port && blackout_phase[5:3] == 3'd0);
    assign cand_gnt = cand_req && stall[0];
    assign ring_rvalid = ring_valid_pipe[1];
    assign ring_rdata = ring_pipe[1];
    assign can_rvalid = can_valid_pipe[1];
    assign can_rdata = can_pipe[1];
    assign cand_rvalid = cand_valid_pipe[1];
    assign cand_rdata = cand_pipe[1];

    always_ff @(posedge clk) begin
        stall <= 3'($urandom);
        blackout_phase <= blackout_phase + 6'd1;
        ring_valid_pipe <= {ring_valid_pipe[0], ring_gnt};
        can_valid_pipe <= {can_valid_pipe[0], can_gnt && !can_we};
        cand_valid_pipe <= {cand_valid_pipe[0], cand_gnt};
        ring_pipe[0] <= ring[ring_stream][ring_addr];
        ring_pipe[1] <= ring_pipe[0];
        can_pipe[0] <= ring[can_stream][can_addr];
        can_pipe[1] <= can_pipe[0];
        cand_pipe[0] <= cand[cand_addr];
        cand_pipe[1] <= cand_pipe[0];
        if (ring_gnt || can_gnt) begin
            port_cycles <= port_cycles + 1 + int'(ring_gnt && can_gnt);
        end
        if (can_gnt && can_we) begin
            for (int b = 0; b < 4; b++) begin
                if (can_wmask[b]) begin
                    ring[can_stream][can_addr][8 * b +: 8] <= can_wdata[8 * b +: 8];
                end
            end
        end
    end

    logic [31:0] vectors [MAX_WORDS];
    int          position;
    int          failures;
    int          pushes;
    int          fails_seen;
    logic [159:0] pushed;

    always_ff @(posedge clk) begin
        if (rec_push) begin
            pushes <= pushes + 1;
            pushed <= rec_data;
        end
        if (crc_fail) begin
            fails_seen <= fails_seen + 1;
        end
    end

    function automatic logic [31:0] next_word();
        next_word = vectors[position];
        position++;
    endfunction

    initial begin
        int calls;
        string path;
        if (!$value$plusargs("vectors=%s", path)) begin
            $fatal(1, "decoder_tb: +vectors=FILE is required");
        end
        $readmemh(path, vectors);
        position = 0;
        failures = 0;
        pushes = 0;
        fails_seen = 0;
        port_cycles = 0;
        calls = int'(next_word());
        if (calls == 0 || ^vectors[0] === 1'bx) begin
            $fatal(1, "decoder_tb: no vectors in %s", path);
        end
        repeat (10) @(posedge clk);
        core_rst_n <= 1'b1;
        repeat (5) @(posedge clk);

        for (int call = 0; call < calls; call++) begin
            logic [31:0] control;
            logic [31:0] expected;
            logic [159:0] expected_record;
            int pushes_before;
            int fails_before;
            int cycles;
            int ports_before;
            int ring_errors;
            control = next_word();
            dec_stream <= control[2:1];
            dec_pass <= control[4:3];
            dec_span <= control[8:5];
            gain_delay <= control[15:9];
            dec_block_start <= next_word();
            for (int k = 0; k < 8; k++) begin
                gain_hist[32 * k +: 32] <= next_word();
            end
            if (control[0]) begin
                for (int s = 0; s < 4; s++) begin
                    for (int a = 0; a < 512; a++) begin
                        ring[s][a] = next_word();
                    end
                end
                for (int a = 0; a < 256; a++) begin
                    cand[a] = next_word();
                end
            end
            pushes_before = pushes;
            fails_before = fails_seen;
            ports_before = port_cycles;
            @(posedge clk);
            dec_start <= 1'b1;
            @(posedge clk);
            dec_start <= 1'b0;
            cycles = 0;
            while (!dec_done && cycles < 40000) begin
                @(posedge clk);
                cycles++;
            end
            expected = next_word();
            for (int k = 0; k < 5; k++) begin
                expected_record[32 * k +: 32] = next_word();
            end
            @(posedge clk);
            if (cycles >= 40000) begin
                $display("call %0d: no dec_done", call);
                failures++;
            end
            if (dec_next !== expected[0]) begin
                $display("call %0d: dec_next %0d, expected %0d", call, dec_next, expected[0]);
                failures++;
            end
            if ((fails_seen - fails_before) != int'(expected[1])) begin
                $display("call %0d: crc_fail pulses %0d, expected %0d", call, fails_seen - fails_before, expected[1]);
                failures++;
            end
            if ((pushes - pushes_before) != int'(expected[2])) begin
                $display("call %0d: records %0d, expected %0d", call, pushes - pushes_before, expected[2]);
                failures++;
            end else if (expected[2] && pushed !== expected_record) begin
                $display("call %0d: record %h, expected %h", call, pushed, expected_record);
                failures++;
            end
            ring_errors = 0;
            for (int a = 0; a < 512; a++) begin
                logic [31:0] want;
                want = next_word();
                if (ring[control[2:1]][a] !== want) begin
                    if (ring_errors < 4) begin
                        $display("call %0d: ring word %0d = %h, expected %h", call, a, ring[control[2:1]][a], want);
                    end
                    ring_errors++;
                end
            end
            if (ring_errors != 0) begin
                failures++;
            end
            $display("call %0d: %0d cycles, %0d ring port cycles, next %0d, record %0d, crc_fail %0d",
                     call, cycles, port_cycles - ports_before, dec_next, pushes - pushes_before,
                     fails_seen - fails_before);
        end

        // Flush while busy, then a core reset in mid-decode. Both units must go quiet within 16
        // cycles, and a decode started afterwards must still finish.
        for (int trial = 0; trial < 2; trial++) begin
            int cycles;
            @(posedge clk);
            dec_start <= 1'b1;
            @(posedge clk);
            dec_start <= 1'b0;
            repeat (trial == 0 ? 3000 : 1500) @(posedge clk);
            if (trial == 0) begin
                flush <= 1'b1;
                @(posedge clk);
                flush <= 1'b0;
            end else begin
                core_rst_n <= 1'b0;
                repeat (8) @(posedge clk);
                core_rst_n <= 1'b1;
            end
            repeat (16) @(posedge clk);
            cycles = 0;
            while (cycles < 200) begin
                @(posedge clk);
                if (ring_req || can_req || cand_req || dec_done || cancel_start || cancel_done || rec_push) begin
                    $display("%s: activity %0d cycles after the return to idle",
                             trial == 0 ? "flush" : "reset", cycles + 16);
                    failures++;
                    break;
                end
                cycles++;
            end
            @(posedge clk);
            dec_start <= 1'b1;
            @(posedge clk);
            dec_start <= 1'b0;
            cycles = 0;
            while (!dec_done && cycles < 40000) begin
                @(posedge clk);
                cycles++;
            end
            if (cycles >= 40000) begin
                $display("%s: no dec_done from the decode that followed", trial == 0 ? "flush" : "reset");
                failures++;
            end else begin
                $display("%s: units idle, next decode done in %0d cycles", trial == 0 ? "flush" : "reset", cycles);
            end
        end

        if (failures != 0) begin
            $display("FAILED: %0d mismatches", failures);
            $fatal(1);
        end
        $display("PASSED: %0d calls", calls);
        $finish;
    end

endmodule
