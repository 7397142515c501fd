// Hop scheduler. At each hop boundary (once primed) every stream runs its passes: FFT, one lane job per
// hypothesis, then a decode that may ask for another pass. Streams are independent, so the single FFT unit,
// the lanes and the single decoder each take the waiting stream with the lowest (pass, stream), and lanes
// are started at least 300 cycles apart. A hop boundary that finds the previous hop still busy flushes
// every unit and restarts on the new block.
module aisrx_sched #(
    parameter int LANES = 2
) (
    input  logic             clk,
    input  logic             core_rst_n,

    input  logic             run,
    input  logic [3:0]       span,
    input  logic [1:0]       pass_limit,
    input  logic             hop_max_clear,
    input  logic [31:0]      sample_count,
    input  logic             hop_tick,
    input  logic [31:0]      hop_newest,

    output logic             busy,
    output logic             primed,
    output logic [31:0]      hop_last,
    output logic [31:0]      hop_max,
    output logic             overrun_event,

    output logic             flush,
    output logic [31:0]      block_start,
    output logic [3:0]       hop_span,

    output logic             fft_start,
    output logic [1:0]       fft_stream,
    input  logic             fft_done,

    output logic [LANES-1:0] lane_start,
    output logic [1:0]       job_stream,
    output logic [4:0]       job_index,
    input  logic [LANES-1:0] lane_done,

    output logic             dec_start,
    output logic [1:0]       dec_stream,
    output logic [1:0]       dec_pass,
    input  logic             dec_done,
    input  logic             dec_next
);

    localparam int STREAMS = 4;
    localparam int CENTER = 13;
    localparam int LANE_GAP = 300;
    localparam int FLUSH_CYCLES = 16;
    localparam int PRIME_SAMPLES = 1024;
    localparam int BLOCK_BEHIND = 895;
    localparam int OUT_BITS = $clog2(LANES + 1);
    localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

    typedef enum logic [2:0] {
        ST_IDLE,
        ST_FFT_WAIT,
        ST_FFT,
        ST_JOBS,
        ST_DRAIN,
        ST_DEC_WAIT,
        ST_DEC
    } stream_state_t;

    // Priming
    logic        run_q;
    logic [31:0] run_start;
    logic [31:0] since_run;
    logic [31:0] newest_since_run;
    logic        start_ok_q;
    logic        tick_q;
    logic [31:0] newest_q;

    assign since_run = sample_count - run_start;
    assign newest_since_run = hop_newest + 32'd1 - run_start;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            run_q <= 1'b0;
            primed <= 1'b0;
            tick_q <= 1'b0;
            start_ok_q <= 1'b0;
        end else begin
            run_q <= run;
            tick_q <= hop_tick;
            start_ok_q <= run && run_q && (primed || newest_since_run >= PRIME_SAMPLES);
            if (!run || !run_q)
                primed <= 1'b0;
            else if (since_run >= PRIME_SAMPLES)
                primed <= 1'b1;
        end
    end

    // Sample index when run rose, and the newest sample at the hop boundary
    always_ff @(posedge clk) begin
        if (run && !run_q)
            run_start <= sample_count;
        if (hop_tick)
            newest_q <= hop_newest;
    end

    // Per-stream and per-unit state
    stream_state_t        state [STREAMS];
    logic [1:0]           pass [STREAMS];
    logic [4:0]           next_index [STREAMS];
    logic [OUT_BITS-1:0]  outstanding [STREAMS];
    logic [1:0]           passes_q;
    logic                 fft_busy;
    logic                 dec_busy;
    logic [LANES-1:0]     lane_busy;
    logic [1:0]           lane_stream [LANES];
    logic [8:0]           gap_left;
    logic [4:0]           flush_left;
    logic                 restart_pending;
    logic [31:0]          hop_cycles;

    // Picks
    logic                 fft_pick_valid;
    logic [1:0]           fft_pick;
    logic                 job_pick_valid;
    logic [1:0]           job_pick;
    logic                 dec_pick_valid;
    logic [1:0]           dec_pick;
    logic                 lane_free_valid;
    logic [LANE_BITS-1:0] lane_free;
    logic [OUT_BITS-1:0]  finished_jobs [STREAMS];
    logic                 all_idle;
    logic [4:0]           last_index;

    // Lowest (pass, stream) first, so the tail of a hop holds pass 3 of several streams at once
    always_comb begin
        fft_pick_valid = 1'b0;
        fft_pick = 2'd0;
        job_pick_valid = 1'b0;
        job_pick = 2'd0;
        dec_pick_valid = 1'b0;
        dec_pick = 2'd0;
        for (int p = 1; p <= 3; p++) begin
            for (int s = 0; s < STREAMS; s++) begin
                if (!fft_pick_valid && state[s] == ST_FFT_WAIT && pass[s] == p[1:0]) begin
                    fft_pick_valid = 1'b1;
                    fft_pick = s[1:0];
                end
                if (!job_pick_valid && state[s] == ST_JOBS && pass[s] == p[1:0]) begin
                    job_pick_valid = 1'b1;
                    job_pick = s[1:0];
                end
                if (!dec_pick_valid && state[s] == ST_DEC_WAIT && pass[s] == p[1:0]) begin
                    dec_pick_valid = 1'b1;
                    dec_pick = s[1:0];
                end
            end
        end
    end

    always_comb begin
        lane_free_valid = 1'b0;
        lane_free = '0;
        for (int l = LANES - 1; l >= 0; l--) begin
            if (!lane_busy[l]) begin
                lane_free_valid = 1'b1;
                lane_free = l[LANE_BITS-1:0];
            end
        end
    end

    always_comb begin
        for (int s = 0; s < STREAMS; s++) begin
            finished_jobs[s] = '0;
            for (int l = 0; l < LANES; l++) begin
                if (lane_done[l] && lane_busy[l] && lane_stream[l] == s[1:0])
                    finished_jobs[s] = finished_jobs[s] + 1'b1;
            end
        end
    end

    always_comb begin
        all_idle = 1'b1;
        for (int s = 0; s < STREAMS; s++) begin
            if (state[s] != ST_IDLE)
                all_idle = 1'b0;
        end
    end

    assign last_index = 5'(CENTER) + {1'b0, hop_span};

    // Hop control and job queue
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            busy <= 1'b0;
            flush <= 1'b0;
            fft_start <= 1'b0;
            lane_start <= '0;
            dec_start <= 1'b0;
            overrun_event <= 1'b0;
            fft_busy <= 1'b0;
            dec_busy <= 1'b0;
            lane_busy <= '0;
            gap_left <= '0;
            flush_left <= '0;
            restart_pending <= 1'b0;
            hop_cycles <= '0;
            hop_last <= '0;
            hop_max <= '0;
            for (int s = 0; s < STREAMS; s++) begin
                state[s] <= ST_IDLE;
                pass[s] <= 2'd1;
                outstanding[s] <= '0;
            end
        end else begin
            flush <= 1'b0;
            fft_start <= 1'b0;
            lane_start <= '0;
            dec_start <= 1'b0;
            overrun_event <= 1'b0;

            if (gap_left != 0)
                gap_left <= gap_left - 9'd1;

            if (busy && hop_cycles != '1)
                hop_cycles <= hop_cycles + 32'd1;

            if (tick_q && busy) begin
                // Overrun: drop the hop and restart on the new block once every unit is idle
                flush <= 1'b1;
                overrun_event <= 1'b1;
                fft_busy <= 1'b0;
                dec_busy <= 1'b0;
                lane_busy <= '0;
                for (int s = 0; s < STREAMS; s++) begin
                    state[s] <= ST_IDLE;
                    outstanding[s] <= '0;
                end
                flush_left <= 5'(FLUSH_CYCLES);
                restart_pending <= start_ok_q;
                block_start <= newest_q - 32'(BLOCK_BEHIND);
                hop_cycles <= 32'd1;
            end else if (tick_q && start_ok_q) begin
                busy <= 1'b1;
                hop_cycles <= 32'd1;
                block_start <= newest_q - 32'(BLOCK_BEHIND);
                hop_span <= span;
                passes_q <= pass_limit;
                for (int s = 0; s < STREAMS; s++) begin
                    state[s] <= ST_FFT_WAIT;
                    pass[s] <= 2'd1;
                    outstanding[s] <= '0;
                end
            end else if (flush_left != 0) begin
                flush_left <= flush_left - 5'd1;
                if (flush_left == 5'd1) begin
                    if (restart_pending) begin
                        hop_span <= span;
                        passes_q <= pass_limit;
                        for (int s = 0; s < STREAMS; s++) begin
                            state[s] <= ST_FFT_WAIT;
                            pass[s] <= 2'd1;
                        end
                    end else begin
                        busy <= 1'b0;
                    end
                end
            end else if (busy) begin
                // FFT
                if (fft_done && fft_busy) begin
                    fft_busy <= 1'b0;
                    state[fft_stream] <= ST_JOBS;
                    next_index[fft_stream] <= 5'(CENTER) - {1'b0, hop_span};
                end
                if (fft_pick_valid && !fft_busy) begin
                    fft_busy <= 1'b1;
                    fft_start <= 1'b1;
                    fft_stream <= fft_pick;
                    state[fft_pick] <= ST_FFT;
                end

                // Lane jobs
                for (int s = 0; s < STREAMS; s++) begin
                    outstanding[s] <= outstanding[s] - finished_jobs[s];
                    if (state[s] == ST_DRAIN && outstanding[s] == 0)
                        state[s] <= ST_DEC_WAIT;
                end
                for (int l = 0; l < LANES; l++) begin
                    if (lane_done[l])
                        lane_busy[l] <= 1'b0;
                end
                if (job_pick_valid && lane_free_valid && gap_left == 0) begin
                    lane_start[lane_free] <= 1'b1;
                    lane_busy[lane_free] <= 1'b1;
                    lane_stream[lane_free] <= job_pick;
                    job_stream <= job_pick;
                    job_index <= next_index[job_pick];
                    gap_left <= 9'(LANE_GAP - 1);
                    outstanding[job_pick] <= outstanding[job_pick] - finished_jobs[job_pick] + 1'b1;
                    next_index[job_pick] <= next_index[job_pick] + 5'd1;
                    if (next_index[job_pick] == last_index)
                        state[job_pick] <= ST_DRAIN;
                end

                // Decode
                if (dec_done && dec_busy) begin
                    dec_busy <= 1'b0;
                    if (dec_next && pass[dec_stream] < passes_q) begin
                        pass[dec_stream] <= pass[dec_stream] + 2'd1;
                        state[dec_stream] <= ST_FFT_WAIT;
                    end else begin
                        state[dec_stream] <= ST_IDLE;
                    end
                end
                if (dec_pick_valid && !dec_busy) begin
                    dec_busy <= 1'b1;
                    dec_start <= 1'b1;
                    dec_stream <= dec_pick;
                    dec_pass <= pass[dec_pick];
                    state[dec_pick] <= ST_DEC;
                end

                // End of hop
                if (all_idle) begin
                    busy <= 1'b0;
                    hop_last <= hop_cycles;
                    if (hop_cycles > hop_max)
                        hop_max <= hop_cycles;
                end
            end

            if (hop_max_clear)
                hop_max <= '0;
        end
    end

    // Invariants of the queue
    always_ff @(posedge clk) begin
        if (core_rst_n) begin
            assert (!(fft_busy && dec_busy && fft_stream == dec_stream))
                else $error("aisrx_sched: FFT and decoder on one stream");
            for (int s = 0; s < STREAMS; s++) begin
                assert (finished_jobs[s] <= outstanding[s] || !busy)
                    else $error("aisrx_sched: lane done without a job");
            end
        end
    end

endmodule
