// Sample ring of four banks with a buffered writer and a prefetching window reader.
module prp_ring (
    input  wire         clk_free,
    input  wire         clk_gated,
    input  wire         rst,
    input  wire         rst_all,
    input  wire         test_mode,

    // WORDS FROM THE SAMPLE PORT
    input  wire         word_req,
    input  wire [127:0] word_data,
    input  wire [45:0]  word_index,
    output reg          word_ack,
    output reg  [47:0]  written,

    // READER
    input  wire         sw_load,
    input  wire [39:28] sw_position,
    input  wire         rd_valid,
    input  wire [11:0]  rd_index,
    output reg  [127:0] win_data
);

    // WRITE BUFFER
    reg  [127:0] buffer_data0;
    reg  [127:0] buffer_data1;
    reg  [45:0]  buffer_index0;
    reg  [45:0]  buffer_index1;
    reg  [1:0]   buffer_count;
    reg          write_busy;

    wire         push;
    wire         pop;

    // READER CONTROL
    reg          load_seen;
    reg  [9:0]   fetch_next;
    reg  [1:0]   last_lane;
    reg  [2:0]   fetch_count;
    reg          tag1_valid;
    reg          tag2_valid;
    reg          tag3_valid;
    reg  [1:0]   tag1_bank;
    reg  [1:0]   tag2_bank;
    reg  [1:0]   tag3_bank;
    reg  [1:0]   tag1_entry;
    reg  [1:0]   tag2_entry;
    reg  [1:0]   tag3_entry;

    wire         load_start;
    wire [11:0]  load_first;
    wire [1:0]   token_lane;
    wire         limit_step;
    wire         fetch;
    wire [1:0]   fetch_bank;

    // WINDOW
    reg  [127:0] window0;
    reg  [127:0] window1;
    reg  [127:0] window2;
    reg  [127:0] window3;
    reg  [1:0]   select_word;
    reg  [1:0]   select_lane;
    reg  [127:0] word_low;
    reg  [95:0]  word_high;
    reg  [127:0] fetched;

    wire [3:0]   first_sample;

    // BANK PORTS
    reg  [3:0]   bank_enable;
    reg  [3:0]   bank_write;
    reg  [7:0]   bank_address0;
    reg  [7:0]   bank_address1;
    reg  [7:0]   bank_address2;
    reg  [7:0]   bank_address3;

    wire [127:0] bank_read0;
    wire [127:0] bank_read1;
    wire [127:0] bank_read2;
    wire [127:0] bank_read3;
    wire [3:0]   read_hit;
    wire [3:0]   write_hit;
    wire         write_go;

    // WRITER
    // The writer keeps its words through a core reset alone, because the
    // words it holds were accepted at the port and count in the time base.
    // The head word drives the banks' write data directly, so it leaves the
    // buffer only after the macro has taken it, one cycle after the request.
    assign push = (word_req ^ word_ack) & ~buffer_count[1];
    assign pop = write_busy;
    assign write_go = (buffer_count != 2'd0) & ~write_busy & ~(fetch & (fetch_bank == buffer_index0[9:8]));

    always @(posedge clk_free) begin
        if (push & ((buffer_count == 2'd0) | ((buffer_count == 2'd1) & pop))) begin
            buffer_data0 <= word_data;
            buffer_index0 <= word_index;
        end else if (pop) begin
            buffer_data0 <= buffer_data1;
            buffer_index0 <= buffer_index1;
        end
        if (push & (buffer_count == 2'd1) & ~pop) begin
            buffer_data1 <= word_data;
            buffer_index1 <= word_index;
        end
    end

    always @(posedge clk_free) begin
        if (rst_all) begin
            word_ack <= 1'b0;
            buffer_count <= 2'd0;
            write_busy <= 1'b0;
            written <= 48'd0;
        end else begin
            write_busy <= write_go;
            if (push) begin
                word_ack <= word_req;
            end
            if (pop) begin
                written <= {buffer_index0 + 46'd1, 2'b00};
            end
            if (push & ~pop) begin
                buffer_count <= buffer_count + 2'd1;
            end else if (pop & ~push) begin
                buffer_count <= buffer_count - 2'd1;
            end
        end
    end

    // PREFETCH
    // The window holds four words from the word of x[n-1]. A load fetches
    // the four words from the new position, which primes the window. Each
    // token that moves x[n-1] into a new word adds one fetch, so a word
    // arrives one token before the resampler can need it. Because n grows
    // by at most two a token, x[n-1] has entered a new word exactly when
    // its lane is below the lane of the previous token. The count of words
    // still to fetch saturates, so a wrong index cannot start a run around
    // the ring.
    assign load_start = sw_load & ~load_seen;
    assign load_first = sw_position - 12'd1;
    assign token_lane = rd_index[1:0] - 2'd1;
    assign limit_step = rd_valid & (token_lane < last_lane);
    assign fetch = fetch_count != 3'd0;
    assign fetch_bank = fetch_next[9:8];

    always @(posedge clk_free) begin
        if (rst) begin
            load_seen <= 1'b0;
            fetch_next <= 10'd0;
            last_lane <= 2'd0;
            fetch_count <= 3'd0;
        end else begin
            load_seen <= sw_load;
            if (load_start) begin
                fetch_next <= load_first[11:2];
                last_lane <= load_first[1:0];
                fetch_count <= 3'd4;
            end else begin
                if (fetch) begin
                    fetch_next <= fetch_next + 10'd1;
                end
                if (rd_valid) begin
                    last_lane <= token_lane;
                end
                if (limit_step & ~fetch & (fetch_count != 3'd7)) begin
                    fetch_count <= fetch_count + 3'd1;
                end else if (fetch & ~limit_step) begin
                    fetch_count <= fetch_count - 3'd1;
                end
            end
        end
    end

    always @(posedge clk_free) begin
        if (rst) begin
            tag1_valid <= 1'b0;
            tag2_valid <= 1'b0;
            tag3_valid <= 1'b0;
        end else begin
            tag1_valid <= fetch;
            tag2_valid <= tag1_valid;
            tag3_valid <= tag2_valid;
        end
    end

    always @(posedge clk_free) begin
        tag1_bank <= fetch_bank;
        tag2_bank <= tag1_bank;
        tag3_bank <= tag2_bank;
        tag1_entry <= fetch_next[1:0];
        tag2_entry <= tag1_entry;
        tag3_entry <= tag2_entry;
    end

    // BANK REQUESTS
    // The reader has priority. The writer only waits in a cycle where the
    // reader fetches from the bank that holds the writer's next word.
    assign read_hit[0] = fetch & (fetch_bank == 2'd0);
    assign read_hit[1] = fetch & (fetch_bank == 2'd1);
    assign read_hit[2] = fetch & (fetch_bank == 2'd2);
    assign read_hit[3] = fetch & (fetch_bank == 2'd3);
    assign write_hit[0] = write_go & (buffer_index0[9:8] == 2'd0);
    assign write_hit[1] = write_go & (buffer_index0[9:8] == 2'd1);
    assign write_hit[2] = write_go & (buffer_index0[9:8] == 2'd2);
    assign write_hit[3] = write_go & (buffer_index0[9:8] == 2'd3);

    always @(posedge clk_free) begin
        if (rst_all) begin
            bank_enable <= 4'd0;
            bank_write <= 4'd0;
        end else begin
            bank_enable <= read_hit | write_hit;
            bank_write <= write_hit;
        end
    end

    always @(posedge clk_free) begin
        bank_address0 <= read_hit[0] ? fetch_next[7:0] : buffer_index0[7:0];
        bank_address1 <= read_hit[1] ? fetch_next[7:0] : buffer_index0[7:0];
        bank_address2 <= read_hit[2] ? fetch_next[7:0] : buffer_index0[7:0];
        bank_address3 <= read_hit[3] ? fetch_next[7:0] : buffer_index0[7:0];
    end

    prp_sram_256x128 u_bank0 (
        .clk        (clk_free),
        .test_mode  (test_mode),
        .enable     (bank_enable[0]),
        .write      (bank_write[0]),
        .address    (bank_address0),
        .write_data (buffer_data0),
        .read_data  (bank_read0)
    );

    prp_sram_256x128 u_bank1 (
        .clk        (clk_free),
        .test_mode  (test_mode),
        .enable     (bank_enable[1]),
        .write      (bank_write[1]),
        .address    (bank_address1),
        .write_data (buffer_data0),
        .read_data  (bank_read1)
    );

    prp_sram_256x128 u_bank2 (
        .clk        (clk_free),
        .test_mode  (test_mode),
        .enable     (bank_enable[2]),
        .write      (bank_write[2]),
        .address    (bank_address2),
        .write_data (buffer_data0),
        .read_data  (bank_read2)
    );

    prp_sram_256x128 u_bank3 (
        .clk        (clk_free),
        .test_mode  (test_mode),
        .enable     (bank_enable[3]),
        .write      (bank_write[3]),
        .address    (bank_address3),
        .write_data (buffer_data0),
        .read_data  (bank_read3)
    );

    // WINDOW FILL
    // A fetched word lands in the entry given by its word address bits
    // 1:0, where it replaces the word four behind it.
    always @(*) begin
        case (tag3_bank)
            2'd0: fetched = bank_read0;
            2'd1: fetched = bank_read1;
            2'd2: fetched = bank_read2;
            default: fetched = bank_read3;
        endcase
    end

    always @(posedge clk_gated) begin
        if (tag3_valid) begin
            case (tag3_entry)
                2'd0: window0 <= fetched;
                2'd1: window1 <= fetched;
                2'd2: window2 <= fetched;
                default: window3 <= fetched;
            endcase
        end
    end

    // WINDOW SELECT
    assign first_sample = rd_index[3:0] - 4'd1;

    always @(posedge clk_gated) begin
        select_word <= first_sample[3:2];
        select_lane <= first_sample[1:0];
    end

    always @(*) begin
        case (select_word)
            2'd0: word_low = window0;
            2'd1: word_low = window1;
            2'd2: word_low = window2;
            default: word_low = window3;
        endcase
        case (select_word)
            2'd0: word_high = window1[95:0];
            2'd1: word_high = window2[95:0];
            2'd2: word_high = window3[95:0];
            default: word_high = window0[95:0];
        endcase
    end

    always @(posedge clk_gated) begin
        case (select_lane)
            2'd0: win_data <= word_low;
            2'd1: win_data <= {word_high[31:0], word_low[127:32]};
            2'd2: win_data <= {word_high[63:0], word_low[127:64]};
            default: win_data <= {word_high[95:0], word_low[127:96]};
        endcase
    end

endmodule
