// Record FIFO and message stream. A record of five words is pushed whole into
// one of four slots, or dropped and counted when no slot is free. Words leave
// one at a time through the msg_ output register, and a slot is freed when
// its fifth word has moved into that register.
module aisrx_msgout (
    input  logic         clk,
    input  logic         core_rst_n,

    input  logic         rec_push,
    input  logic [159:0] rec_data,

    output logic [31:0]  msg_data,
    output logic         msg_valid,
    output logic         msg_last,
    input  logic         msg_ready,

    output logic [31:0]  dropped_count,
    output logic         record_event,
    output logic         dropped_event
);

    logic [159:0] slot_data [4];
    logic [1:0]   write_slot;
    logic [1:0]   read_slot;
    logic [2:0]   read_word;
    logic [2:0]   used_slots;
    logic         push_ok;
    logic         load;
    logic         take;
    logic         release_slot;

    // Push
    // Free space is judged on the slot count at the start of the cycle, so a
    // slot released in the same cycle does not take a new record until the next.
    assign push_ok = rec_push && used_slots != 3'd4;

    always_ff @(posedge clk) begin
        if (push_ok)
            slot_data[write_slot] <= rec_data;
    end

    // Pop into the output register
    assign load = !msg_valid || msg_ready;
    assign take = load && used_slots != 3'd0;
    assign release_slot = take && read_word == 3'd4;

    always_ff @(posedge clk) begin
        if (take)
            msg_data <= slot_data[read_slot][32*read_word +: 32];
    end

    // msg_last is a control output, so it is reset with msg_valid.
    always_ff @(posedge clk) begin
        if (!core_rst_n)
            msg_last <= 1'b0;
        else if (take)
            msg_last <= read_word == 3'd4;
    end

    // Pointers and count
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            msg_valid <= 1'b0;
            write_slot <= '0;
            read_slot <= '0;
            read_word <= '0;
            used_slots <= '0;
        end else begin
            if (load)
                msg_valid <= take;

            if (push_ok)
                write_slot <= write_slot + 2'd1;

            if (release_slot) begin
                read_slot <= read_slot + 2'd1;
                read_word <= '0;
            end else if (take) begin
                read_word <= read_word + 3'd1;
            end

            if (push_ok && !release_slot)
                used_slots <= used_slots + 3'd1;
            else if (release_slot && !push_ok)
                used_slots <= used_slots - 3'd1;
        end
    end

    // Events and DROPPED
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            record_event <= 1'b0;
            dropped_event <= 1'b0;
            dropped_count <= '0;
        end else begin
            record_event <= push_ok;
            dropped_event <= rec_push && !push_ok;
            if (rec_push && !push_ok && dropped_count != '1)
                dropped_count <= dropped_count + 32'd1;
        end
    end

endmodule
