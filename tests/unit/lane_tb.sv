// FFT, spectrum banks and one lane against the model's vectors
module lane_tb;

    logic clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic flush = 1'b0;

    always #5 clk = !clk;

    // Vectors
    logic [31:0] ring [512];
    logic [31:0] reference [256];
    logic [31:0] setup [4];
    logic [31:0] jobs [64];
    logic [31:0] expected [1024];

    // FFT and spectrum
    logic        fft_start = 1'b0;
    logic        fft_done;
    logic [1:0]  stream;
    logic [9:0]  block_addr;
    logic        ring_req;
    logic [1:0]  ring_stream;
    logic [8:0]  ring_addr;
    logic        ring_gnt;
    logic [31:0] ring_rdata;
    logic        ring_rvalid;
    logic        spec_read;
    logic        spec_read_bank;
    logic [8:0]  spec_read_addr;
    logic        spec_write;
    logic        spec_write_bank;
    logic [8:0]  spec_write_addr;
    logic [31:0] spec_wdata;
    logic [31:0] spec_rdata;
    logic        lane_spec_req;
    logic        lane_spec_bank;
    logic [8:0]  lane_spec_addr;
    logic [31:0] lane_spec_rdata;

    aisrx_fft u_fft (
        .clk, .core_rst_n, .test_enable(1'b0), .flush,
        .start(fft_start), .stream, .block_addr, .done(fft_done),
        .ring_req, .ring_stream, .ring_addr, .ring_gnt, .ring_rdata, .ring_rvalid,
        .spec_read, .spec_read_bank, .spec_read_addr, .spec_write, .spec_write_bank, .spec_write_addr,
        .spec_wdata, .spec_rdata
    );

    aisrx_spectrum #(.LANES(1)) u_spectrum (
        .clk, .core_rst_n,
        .fft_read(spec_read), .fft_read_bank(spec_read_bank), .fft_read_addr(spec_read_addr),
        .fft_write(spec_write), .fft_write_bank(spec_write_bank), .fft_write_addr(spec_write_addr),
        .fft_wdata(spec_wdata), .fft_rdata(spec_rdata),
        .lane_req(lane_spec_req), .lane_bank(lane_spec_bank), .lane_addr(lane_spec_addr),
        .lane_rdata(lane_spec_rdata)
    );

    // Ring with an occasional capture stall, data two cycles after the grant
    logic [1:0]  ring_pending = 2'b00;
    logic [31:0] ring_word [2];
    logic        stall = 1'b0;
    int          since_stall = 0;

    assign ring_gnt = ring_req && !stall;
    assign ring_rvalid = ring_pending[1];
    assign ring_rdata = ring_word[1];

    always_ff @(posedge clk) begin
        stall <= ($urandom % 16) == 0 && since_stall > 8 && !stall;
        since_stall <= stall ? 0 : since_stall + 1;
        ring_pending <= {ring_pending[0], ring_gnt};
        ring_word[0] <= ring[ring_addr];
        ring_word[1] <= ring_word[0];
    end

    // Lane, reference reads and candidate writes
    logic        job_start = 1'b0;
    logic [4:0]  job_index;
    logic        job_done;
    logic        ref_req;
    logic [7:0]  ref_addr;
    logic        ref_rvalid;
    logic [31:0] ref_rdata;
    logic        cand_req;
    logic [7:0]  cand_addr;
    logic [31:0] cand_wdata;
    logic        cand_gnt;
    logic [1:0]  ref_pending = 2'b00;
    logic [31:0] ref_word [2];
    logic [31:0] cand [256];

    aisrx_lane u_lane (
        .clk, .core_rst_n, .test_enable(1'b0), .flush,
        .start(job_start), .job_stream(stream), .job_index, .threshold(setup[2][23:0]), .done(job_done),
        .spec_req(lane_spec_req), .spec_bank(lane_spec_bank), .spec_addr(lane_spec_addr),
        .spec_rdata(lane_spec_rdata),
        .ref_req, .ref_addr, .ref_rvalid, .ref_rdata,
        .cand_req, .cand_addr, .cand_wdata, .cand_gnt
    );

    assign ref_rvalid = ref_pending[1];
    assign ref_rdata = ref_word[1];
    assign cand_gnt = cand_req && ($urandom % 3) == 0;

    always_ff @(posedge clk) begin
        ref_pending <= {ref_pending[0], ref_req};
        ref_word[0] <= reference[ref_addr];
        ref_word[1] <= ref_word[0];
        if (cand_gnt)
            cand[cand_addr] <= cand_wdata;
    end

    // Sequence
    int errors = 0;
    int cycles;
    int longest = 0;
    int job_count;

    initial begin
        $readmemh("ring.hex", ring);
        $readmemh("ref.hex", reference);
        $readmemh("setup.hex", setup);
        $readmemh("jobs.hex", jobs);
        $readmemh("expected.hex", expected);
        stream = setup[0][1:0];
        block_addr = setup[1][9:0];
        job_count = int'(setup[3]);

        repeat (10) @(posedge clk);
        core_rst_n <= 1'b1;
        repeat (4) @(posedge clk);

        // A flushed FFT and a flushed job must leave nothing behind
        fft_start <= 1'b1;
        @(posedge clk);
        fft_start <= 1'b0;
        repeat (400) @(posedge clk);
        flush <= 1'b1;
        @(posedge clk);
        flush <= 1'b0;
        repeat (16) @(posedge clk);
        if (u_fft.busy || fft_done) begin
            $display("fft still busy 16 cycles after flush");
            errors++;
        end

        fft_start <= 1'b1;
        @(posedge clk);
        fft_start <= 1'b0;
        cycles = 0;
        while (!fft_done) begin
            @(posedge clk);
            cycles++;
        end
        $display("fft: %0d cycles", cycles);
        for (int k = 0; k < 128; k++) begin
            if (u_spectrum.g_bank[0].u_sram.u_macro.mem[128 * stream + k] !== expected[2 * k]) begin
                if (errors < 10)
                    $display("bin %0d: %08x, model %08x", 2 * k, u_spectrum.g_bank[0].u_sram.u_macro.mem[128 * stream + k], expected[2 * k]);
                errors++;
            end
            if (u_spectrum.g_bank[1].u_sram.u_macro.mem[128 * stream + k] !== expected[2 * k + 1]) begin
                if (errors < 10)
                    $display("bin %0d: %08x, model %08x", 2 * k + 1, u_spectrum.g_bank[1].u_sram.u_macro.mem[128 * stream + k], expected[2 * k + 1]);
                errors++;
            end
        end

        job_index <= jobs[0][4:0];
        job_start <= 1'b1;
        @(posedge clk);
        job_start <= 1'b0;
        repeat (600) @(posedge clk);
        flush <= 1'b1;
        @(posedge clk);
        flush <= 1'b0;
        repeat (16) @(posedge clk);
        if (u_lane.busy || job_done) begin
            $display("lane still busy 16 cycles after flush");
            errors++;
        end

        for (int n = 0; n < job_count; n++) begin
            repeat (3) @(posedge clk);
            job_index <= jobs[n][4:0];
            job_start <= 1'b1;
            @(posedge clk);
            job_start <= 1'b0;
            cycles = 0;
            while (!job_done) begin
                @(posedge clk);
                cycles++;
            end
            if (cycles > longest)
                longest = cycles;
            for (int w = 0; w < 2; w++) begin
                logic [7:0] address;
                address = {stream, w[0], jobs[n][4:0]};
                if (cand[address] !== expected[256 + 2 * n + w]) begin
                    $display("job %0d word %0d: %08x, model %08x", jobs[n], w, cand[address], expected[256 + 2 * n + w]);
                    errors++;
                end
            end
            $display("job %0d: %0d cycles, candidate %08x %08x", jobs[n], cycles, cand[{stream, 1'b0, jobs[n][4:0]}],
                     cand[{stream, 1'b1, jobs[n][4:0]}]);
        end

        $display("longest job %0d cycles", longest);
        if (errors == 0)
            $display("PASS: spectrum and %0d jobs equal the model", job_count);
        else
            $display("FAIL: %0d mismatches", errors);
        $finish;
    end

endmodule
