// Record FIFO and message stream under random pushes and back-pressure
`timescale 1ns/1ps
module msgout_tb;
    logic clk = 0, rst_n = 0, core_rst_n;
    always #6.51 clk = !clk;
    logic rec_push = 0, msg_ready = 0, msg_valid, msg_last, record_event, dropped_event;
    logic [159:0] rec_data = 0;
    logic [31:0] msg_data, dropped_count;
    aisrx_reset_sync u_sync (.clk(clk), .rst_n_in(rst_n), .test_mode(1'b0), .rst_n_out(core_rst_n));
    aisrx_msgout dut (.*);

    int errors = 0, accepted = 0, dropped = 0, released = 0, words_out = 0, serial = 0;
    logic [31:0] expected [$];
    logic previous_valid = 0, previous_ready = 0, previous_last = 0;
    logic [31:0] previous_data = 0;
    logic push_was_ok = 0, push_was_dropped = 0;

    always @(posedge clk) begin
        bit new_word;
        int occupancy;
        if (core_rst_n) begin
            new_word = msg_valid && (!previous_valid || previous_ready);
            if (new_word && msg_last) released++;
            occupancy = accepted - released;
            if (previous_valid && !previous_ready && (!msg_valid || msg_data != previous_data || msg_last != previous_last)) begin
                errors++; $display("ERROR word changed or withdrawn while stalled");
            end
            if (record_event != push_was_ok || dropped_event != push_was_dropped) begin
                errors++; $display("ERROR event pulses");
            end
            push_was_ok = rec_push && occupancy < 4;
            push_was_dropped = rec_push && occupancy >= 4;
            if (push_was_ok) begin
                accepted++;
                for (int w = 0; w < 5; w++) expected.push_back(rec_data[32*w +: 32]);
            end
            if (push_was_dropped) dropped++;
            if (msg_valid && msg_ready) begin
                logic [31:0] want;
                want = expected.pop_front();
                if (msg_data != want || msg_last != (words_out % 5 == 4)) begin
                    errors++; $display("ERROR word %0d: %08x last %b, want %08x", words_out, msg_data, msg_last, want);
                end
                words_out++;
            end
        end
        previous_valid <= msg_valid; previous_ready <= msg_ready;
        previous_data <= msg_data; previous_last <= msg_last;
    end

    initial begin
        int density;
        repeat (6) @(negedge clk);
        rst_n = 1;
        repeat (5) @(negedge clk);
        for (int phase = 0; phase < 6; phase++) begin
            density = phase % 3;
            repeat (3000) begin
                @(negedge clk);
                rec_push = $urandom_range(0, 9) < 1 + 3 * density;
                for (int w = 0; w < 5; w++) rec_data[32*w +: 32] = {16'(serial), 8'(w), 8'($urandom)};
                if (rec_push) serial++;
                msg_ready = phase == 3 ? 0 : $urandom_range(0, 3) < 1 + phase % 3;
            end
        end
        @(negedge clk) rec_push = 0; msg_ready = 1;
        repeat (40) @(negedge clk);
        if (expected.size() != 0) begin errors++; $display("ERROR %0d words left", expected.size()); end
        if (dropped_count != dropped) begin errors++; $display("ERROR DROPPED %0d want %0d", dropped_count, dropped); end
        $display("%0d records accepted, %0d dropped, %0d words out, %0d errors", accepted, dropped, words_out, errors);
        if (errors == 0) $display("PASS"); else $display("FAIL");
        $finish;
    end
endmodule
