// Replica reader that primes the correlator's delay line and feeds it one sample a cycle.
module prp_replica_reader #(
    parameter LAGS = 32
) (
    input  wire              clk,
    input  wire              rst,

    // SATELLITE SWITCH
    input  wire              sw_load,
    input  wire [2:0]        sw_slot,
    input  wire              sw_buffer,

    // CORRELATOR DELAY LINE
    input  wire              line_shift,
    input  wire              line_last,
    output wire              line_load,
    output wire [2*LAGS-1:0] line_prime,
    output wire [1:0]        line_in,

    // BUFFER READS
    output reg               read_enable,
    output reg               read_buffer,
    output reg  [7:0]        read_address,
    input  wire [63:0]       read_data0,
    input  wire [63:0]       read_data1,
    output wire [1:0]        reader_busy
);

    // The line needs samples HALF-LAGS+1 .. HALF of the cyclic replica before
    // the first sample, fetched as PRIMED whole chunks of 32. Every chunk and
    // the first run sample sit at the same fixed offset in their word.
    localparam HALF = LAGS / 2;
    localparam PRIMED = (LAGS + 31) / 32;
    localparam START = (1024 + HALF + 1 - 32 * PRIMED) % 1024;
    localparam START_WORD = START / 32;
    localparam OFFSET = START % 32;
    localparam PRIME_FETCHES = PRIMED + 2;
    localparam RUN_FIRST_FETCH = (START_WORD + PRIMED + 2) % 32;

    // PRIME STATE
    reg              prime_busy;
    reg              prime_buffer;
    reg  [2:0]       prime_slot;
    reg  [2:0]       prime_fetched;
    reg  [2:0]       prime_returned;
    reg              prime_ready;
    reg  [2*LAGS-1:0] staging;
    reg  [63:0]      prime_word;
    reg  [63:0]      prime_next;

    // RUN STATE
    reg              run_live;
    reg              run_buffer;
    reg  [2:0]       run_slot;
    reg  [4:0]       run_index;
    reg  [63:0]      run_word;
    reg  [63:0]      run_next;
    reg  [4:0]       pointer;
    reg              run_fetch_pending;
    reg              run_epoch;
    reg              line_idle;

    // READ RETURN TAGS
    reg              tag1_valid;
    reg              tag1_run;
    reg              tag1_epoch;
    reg              tag1_buffer;
    reg              tag2_valid;
    reg              tag2_run;
    reg              tag2_epoch;
    reg              tag2_buffer;
    reg              read_run;
    reg              read_epoch;

    wire             prime_active;
    wire [2:0]       prime_count;
    wire [2:0]       prime_slot_now;
    wire             prime_buffer_now;
    wire             prime_fetch;
    wire             handoff;
    wire [63:0]      return_data;
    wire             prime_return;
    wire             run_return;
    wire [127:0]     chunk_pair;
    wire [63:0]      chunk;
    wire [63:0]      chunk_lanes;
    wire [2*LAGS+63:0] staging_shifted;

    // FETCH
    // Run fetches go first: one comes every 32 samples, and a prime has
    // slack for a cycle's wait.
    assign prime_active = sw_load | prime_busy;
    assign prime_count = sw_load ? 3'd0 : prime_fetched;
    assign prime_slot_now = sw_load ? sw_slot : prime_slot;
    assign prime_buffer_now = sw_load ? sw_buffer : prime_buffer;
    assign prime_fetch = prime_active & (prime_count != PRIME_FETCHES[2:0]) & ~run_fetch_pending;

    always @(posedge clk) begin
        if (rst) begin
            read_enable <= 1'b0;
        end else begin
            read_enable <= run_fetch_pending | prime_fetch;
        end
    end

    always @(posedge clk) begin
        if (run_fetch_pending) begin
            read_buffer <= run_buffer;
            read_address <= {run_slot, run_index};
            read_run <= 1'b1;
            read_epoch <= run_epoch;
        end else begin
            read_buffer <= prime_buffer_now;
            read_address <= {prime_slot_now, START_WORD[4:0] + {2'd0, prime_count}};
            read_run <= 1'b0;
            read_epoch <= run_epoch;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            tag1_valid <= 1'b0;
            tag2_valid <= 1'b0;
        end else begin
            tag1_valid <= read_enable;
            tag2_valid <= tag1_valid;
        end
    end

    always @(posedge clk) begin
        tag1_run <= read_run;
        tag1_epoch <= read_epoch;
        tag1_buffer <= read_buffer;
        tag2_run <= tag1_run;
        tag2_epoch <= tag1_epoch;
        tag2_buffer <= tag1_buffer;
    end

    assign return_data = tag2_buffer ? read_data1 : read_data0;
    assign prime_return = tag2_valid & ~tag2_run;
    assign run_return = tag2_valid & tag2_run & (tag2_epoch == run_epoch);

    // PRIME
    always @(posedge clk) begin
        if (rst) begin
            prime_busy <= 1'b0;
            prime_fetched <= 3'd0;
            prime_returned <= 3'd0;
            prime_ready <= 1'b0;
        end else if (sw_load) begin
            prime_busy <= 1'b1;
            prime_fetched <= {2'd0, prime_fetch};
            prime_returned <= 3'd0;
            prime_ready <= 1'b0;
        end else begin
            if (prime_fetch) begin
                prime_fetched <= prime_fetched + 3'd1;
            end

            if (prime_return) begin
                prime_returned <= prime_returned + 3'd1;
            end

            if (prime_return && prime_returned == PRIMED[2:0] + 3'd1) begin
                prime_ready <= 1'b1;
            end

            if (handoff) begin
                prime_busy <= 1'b0;
                prime_ready <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (sw_load) begin
            prime_slot <= sw_slot;
            prime_buffer <= sw_buffer;
        end
    end

    // Chunk lane m takes the chunk's sample 31-m, so the newest sample of the
    // last chunk lands in lane 0.
    assign chunk_pair = {return_data, prime_word};
    assign chunk = chunk_pair[2*OFFSET +: 64];

    genvar sample;
    generate
        for (sample = 0; sample < 32; sample = sample + 1) begin : g_chunk
            assign chunk_lanes[2*sample +: 2] = chunk[2*(31-sample) +: 2];
        end
    endgenerate

    assign staging_shifted = {staging, chunk_lanes};

    always @(posedge clk) begin
        if (prime_return) begin
            if (prime_returned == PRIMED[2:0] + 3'd1) begin
                prime_next <= return_data;
            end else begin
                prime_word <= return_data;
            end

            if (prime_returned != 3'd0 && prime_returned <= PRIMED[2:0]) begin
                staging <= staging_shifted[2*LAGS-1:0];
            end
        end
    end

    assign line_prime = staging;

    // HANDOFF
    // The line is loaded once the previous satellite has used its last
    // sample, in the same cycle when that is the last one.
    assign handoff = prime_ready & (line_idle | (line_shift & line_last));
    assign line_load = handoff;

    always @(posedge clk) begin
        if (rst) begin
            line_idle <= 1'b1;
        end else if (line_shift) begin
            line_idle <= line_last;
        end
    end

    // RUN
    always @(posedge clk) begin
        if (rst) begin
            run_live <= 1'b0;
            run_fetch_pending <= 1'b0;
            run_epoch <= 1'b0;
        end else if (handoff) begin
            run_live <= 1'b1;
            run_fetch_pending <= 1'b0;
            run_epoch <= ~run_epoch;
        end else begin
            if (run_fetch_pending) begin
                run_fetch_pending <= 1'b0;
            end

            if (run_live && line_shift) begin
                if (line_last) begin
                    run_live <= 1'b0;
                    run_fetch_pending <= 1'b0;
                end else if (pointer == 5'd31) begin
                    run_fetch_pending <= 1'b1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (handoff) begin
            run_buffer <= prime_buffer;
            run_slot <= prime_slot;
            run_index <= RUN_FIRST_FETCH[4:0];
            run_word <= prime_word;
            run_next <= prime_next;
            pointer <= OFFSET[4:0];
        end else begin
            if (run_fetch_pending) begin
                run_index <= run_index + 5'd1;
            end

            if (run_live && line_shift) begin
                pointer <= pointer + 5'd1;
            end

            if (run_live && line_shift && pointer == 5'd31) begin
                run_word <= run_next;
            end

            if (run_return) begin
                run_next <= return_data;
            end
        end
    end

    assign line_in = run_word[2*pointer +: 2];

    // BUFFERS IN USE
    assign reader_busy[0] = (prime_busy & ~prime_buffer) | (run_live & ~run_buffer);
    assign reader_busy[1] = (prime_busy & prime_buffer) | (run_live & run_buffer);

endmodule
