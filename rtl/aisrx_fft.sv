// 256-point radix-4 decimation-in-time FFT of one ring block, in place on port 0 of the
// two spectrum banks. Stage 1 reads the block from the ring in digit-reversed order, and
// stages 2 to 4 read and write the banks, so bin k lands in bank k mod 2 in natural order.
// In stages 2 to 4 a butterfly's four bins share a bank, so groups go in the bank order
// 0, 0, 1, 1 and each is written eight cycles after its first read, over the reads of the
// group two places later in the other bank.
module aisrx_fft (
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        test_enable,
    input  logic        flush,

    input  logic        start,
    input  logic [1:0]  stream,
    input  logic [9:0]  block_addr,
    output logic        done,

    output logic        ring_req,
    output logic [1:0]  ring_stream,
    output logic [8:0]  ring_addr,
    input  logic        ring_gnt,
    input  logic [31:0] ring_rdata,
    input  logic        ring_rvalid,

    output logic        spec_read,
    output logic        spec_read_bank,
    output logic [8:0]  spec_read_addr,
    output logic        spec_write,
    output logic        spec_write_bank,
    output logic [8:0]  spec_write_addr,
    output logic [31:0] spec_wdata,
    input  logic [31:0] spec_rdata
);

    // Clock gate
    // The enable comes from a flop on the free clock that is set by the start
    // pulse, so the gated logic sees the start one cycle later from start_seen.
    logic clock_on;
    logic start_seen;
    logic busy;
    logic gclk;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            clock_on <= 1'b1;
            start_seen <= 1'b0;
        end else begin
            clock_on <= start || start_seen || busy;
            start_seen <= start;
        end
    end

    aisrx_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_on),
        .test_enable (test_enable),
        .gclk        (gclk)
    );

    // Address maps
    function automatic logic [7:0] position(input logic [1:0] stage, input logic [5:0] group,
                                            input logic [1:0] q);
        case (stage)
            2'd0: return {group, q};
            2'd1: return {group[5:2], q, group[1:0]};
            2'd2: return {group[5:4], q, group[3:0]};
            default: return {q, group};
        endcase
    endfunction

    function automatic logic [7:0] exponent(input logic [1:0] stage, input logic [5:0] group,
                                            input logic [1:0] q);
        logic [7:0] times_q;
        case (stage)
            2'd1: times_q = 8'(q) * 8'(group[1:0]);
            2'd2: times_q = 8'(q) * 8'(group[3:0]);
            default: times_q = 8'(q) * 8'(group);
        endcase
        case (stage)
            2'd0: return 8'd0;
            2'd1: return {times_q[3:0], 4'd0};
            2'd2: return {times_q[5:0], 2'd0};
            default: return times_q;
        endcase
    endfunction

    // Stages 2 to 4 take groups in the bank order 0, 0, 1, 1.
    function automatic logic [5:0] group_of(input logic [1:0] stage, input logic [5:0] order);
        return stage == 2'd0 ? order : {order[5:2], order[0], order[1]};
    endfunction

    function automatic logic [9:0] sample_of(input logic [9:0] base, input logic [7:0] index);
        return base + {2'b00, index[1:0], index[3:2], index[5:4], index[7:6]};
    endfunction

    // Read side
    logic [1:0] stage;
    logic [7:0] read_count;
    logic       reading;
    logic       read_step;
    logic [7:0] read_next;
    logic [1:0] read_q;
    logic [7:0] read_position;
    logic       read_half;
    logic [7:0] read_exponent;
    logic [1:0] read_delay;
    logic [1:0] half_delay;
    logic [7:0] write_count;
    logic       last_write;
    logic       unit_last;

    assign unit_last = stage != 2'd0;
    assign read_step = reading && (stage == 2'd0 ? ring_gnt : 1'b1);
    assign read_next = read_count + 8'd1;
    assign read_q = unit_last ? read_next[1:0] + 2'd1 : read_next[1:0];
    assign read_position = position(stage, group_of(stage, read_next[7:2]), read_q);
    assign last_write = spec_write && write_count == 8'd255;

    always_ff @(posedge gclk) begin
        if (!core_rst_n || flush) begin
            busy <= 1'b0;
            reading <= 1'b0;
            ring_req <= 1'b0;
            spec_read <= 1'b0;
            stage <= 2'd0;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            if (start_seen && !busy) begin
                busy <= 1'b1;
                reading <= 1'b1;
                ring_req <= 1'b1;
                stage <= 2'd0;
            end else if (read_step && read_count == 8'd255) begin
                reading <= 1'b0;
                ring_req <= 1'b0;
                spec_read <= 1'b0;
            end else if (last_write) begin
                if (stage == 2'd3) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                end else begin
                    stage <= stage + 2'd1;
                    reading <= 1'b1;
                    spec_read <= 1'b1;
                end
            end
        end
    end

    // The first address of a stage is loaded with the stage itself; later ones
    // follow each accepted read.
    logic [1:0] next_stage;
    logic [7:0] first_position;

    assign next_stage = start_seen && !busy ? 2'd0 : stage + 2'd1;
    assign first_position = position(next_stage, 6'd0, next_stage == 2'd0 ? 2'd0 : 2'd1);

    always_ff @(posedge gclk) begin
        if ((start_seen && !busy) || last_write) begin
            read_count <= 8'd0;
            {ring_addr, read_half} <= sample_of(block_addr, 8'd0);
            spec_read_bank <= first_position[0];
            spec_read_addr <= {stream, first_position[7:1]};
            read_exponent <= 8'd0;
        end else if (read_step) begin
            read_count <= read_next;
            {ring_addr, read_half} <= sample_of(block_addr, read_next);
            spec_read_bank <= read_position[0];
            spec_read_addr <= {stream, read_position[7:1]};
            read_exponent <= exponent(stage, group_of(stage, read_next[7:2]), read_q);
        end
    end

    assign ring_stream = stream;

    // Operands
    // Ring and spectrum data both arrive two cycles after the accepted read.
    logic        operand_valid;
    logic [31:0] operand;
    logic [15:0] sample;

    always_ff @(posedge gclk) begin
        if (!core_rst_n || flush)
            read_delay <= 2'b00;
        else
            read_delay <= {read_delay[0], read_step && stage != 2'd0};
        half_delay <= {half_delay[0], read_half};
    end

    assign sample = half_delay[1] ? ring_rdata[31:16] : ring_rdata[15:0];
    assign operand_valid = busy && (stage == 2'd0 ? ring_rvalid : read_delay[1]);
    assign operand = stage == 2'd0 ? {sample[15], sample[15:8], 7'd0, sample[7], sample[7:0], 7'd0} : spec_rdata;

    // Datapath
    logic        result_valid;
    logic [31:0] result;

    aisrx_radix4 u_radix4 (
        .clk         (gclk),
        .core_rst_n  (core_rst_n),
        .clear       (flush),
        .unit_last   (unit_last),
        .inverse     (1'b0),
        .half_scale  (1'b0),
        .external    (1'b0),
        .in_valid    (operand_valid),
        .in_data     (operand),
        .in_exponent (read_exponent),
        .in_coef     (32'd0),
        .out_valid   (result_valid),
        .out_data    (result)
    );

    assign spec_write = result_valid;
    assign spec_wdata = result;

    // Write side
    logic [7:0] write_next;
    logic [7:0] write_position;
    logic [7:0] write_first;

    assign write_next = write_count + 8'd1;
    assign write_position = position(stage, group_of(stage, write_next[7:2]), write_next[1:0]);
    assign write_first = position(next_stage, 6'd0, 2'd0);

    always_ff @(posedge gclk) begin
        if ((start_seen && !busy) || last_write) begin
            write_count <= 8'd0;
            spec_write_bank <= write_first[0];
            spec_write_addr <= {stream, write_first[7:1]};
        end else if (spec_write) begin
            write_count <= write_next;
            spec_write_bank <= write_position[0];
            spec_write_addr <= {stream, write_position[7:1]};
        end
    end

    // Butterfly latency check
    // A group's first accepted read and its last write are at most 13 cycles apart.
    logic [7:0] cycle;
    logic [7:0] group_start [4];

    always_ff @(posedge gclk) begin
        cycle <= cycle + 8'd1;
        if (read_step && read_count[1:0] == 2'd0)
            group_start[read_count[3:2]] <= cycle;
        if (core_rst_n && busy && spec_write && write_count[1:0] == 2'd3)
            assert (8'(cycle - group_start[write_count[3:2]]) <= 8'd13)
                else $error("fft: butterfly took %0d cycles", 8'(cycle - group_start[write_count[3:2]]));
    end

endmodule
