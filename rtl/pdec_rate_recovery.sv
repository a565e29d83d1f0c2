// Rate recovery of one candidate into its input bank, and the engine's read port of the banks.
module pdec_rate_recovery
    import pdec_tables_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic [47:0] llr_data,
    input  logic        front_start,
    input  logic        front_drop,
    input  logic        front_beat,
    input  logic        front_final,
    input  logic        front_bank,
    input  logic [2:0]  front_size,
    input  logic [8:0]  front_e,
    input  logic        front_puncture,
    input  logic        front_shorten,
    output logic        rr_ready_ahead,
    input  logic        eng_rd_en,
    input  logic        eng_rd_bank,
    input  logic [5:0]  eng_rd_addr,
    output logic [63:0] eng_rd_data
);

    localparam logic [7:0] LLR_MAX = 8'd127;

    // Lane l of the result is lane l - amount of the input.
    function automatic logic [63:0] rotate_lanes(input logic [63:0] value, input logic [2:0] amount);
        logic [2:0] source;
        for (int l = 0; l < 8; l++) begin
            source = 3'(l) - amount;
            rotate_lanes[8*l +: 8] = value[8*source +: 8];
        end
    endfunction

    function automatic logic [7:0] rotate_mask(input logic [7:0] value, input logic [2:0] amount);
        logic [2:0] source;
        for (int l = 0; l < 8; l++) begin
            source = 3'(l) - amount;
            rotate_mask[l] = value[source];
        end
    endfunction

    // CANDIDATE SETUP

    logic       active;
    logic [2:0] set_size;
    logic       set_bank;
    logic [2:0] set_rotate;
    logic [2:0] set_last_lane;
    logic       set_repetition;
    logic       set_shorten;
    logic [5:0] set_last_word;
    logic [5:0] data_index;
    logic       wrapped;
    logic [5:0] fill_left;
    logic [5:0] fill_index;
    logic [47:0] spill;   // previous beat, rotated

    // Only the low bits matter below, so the word count of N = 512 wraps to 0.
    logic [5:0] code_words;
    logic [8:0] punctured;
    logic [5:0] received_words;
    logic [5:0] shortened_words;

    assign code_words = 6'd4 << front_size;
    assign punctured = {code_words, 3'd0} - front_e;
    assign received_words = front_e[8:3] + {5'd0, front_e[2:0] != 3'd0};
    assign shortened_words = code_words - received_words;

    logic move;
    logic beat_valid;
    logic beat_final;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else if (front_start) begin
            active <= 1'b1;
        end else if (front_drop || (move && beat_final)) begin
            active <= 1'b0;
        end
    end

    // The setup follows the front-end descriptor between candidates, so the first beat can move
    // in the cycle that starts its candidate.
    always_ff @(posedge clk) begin
        if (!active) begin
            set_size <= front_size;
            set_bank <= front_bank;
            set_rotate <= front_puncture ? punctured[2:0] : 3'd0;
            set_last_lane <= front_e[2:0] - 3'd1;
            set_repetition <= !front_puncture && !front_shorten;
            set_shorten <= front_shorten;
            set_last_word <= code_words - 6'd1;
        end
    end

    // BEAT REGISTER

    logic [47:0] beat_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else if (front_beat) begin
            beat_valid <= 1'b1;
        end else if (move || front_drop) begin
            beat_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (front_beat) begin
            beat_data <= llr_data;
            beat_final <= front_final;
        end
    end

    // A beat other than the first is taken only when the word register can take it in the next
    // cycle. The expected last beat then issues its first operation two cycles after it was
    // accepted, and its last write lands at most 12 cycles after.
    logic [3:0] gen_left;

    assign rr_ready_ahead = !beat_valid && (gen_left <= 4'd3);

    // WORD REGISTER

    // Beats are aligned to words of eight consecutive interleaved positions. Puncturing shifts
    // them by the punctured count, and the lanes below the shift come from the previous beat.
    logic [47:0] rotated;
    logic [63:0] beat_word;
    logic [7:0]  beat_mask;
    logic [2:0]  beat_lane;

    always_comb begin
        for (int l = 0; l < 8; l++) begin
            beat_lane = 3'(l) - set_rotate;
            rotated[6*l +: 6] = beat_data[6*beat_lane +: 6];
        end
        for (int l = 0; l < 8; l++) begin
            if (beat_final && set_shorten && (3'(l) > set_last_lane)) begin
                beat_word[8*l +: 8] = LLR_MAX;
            end else if (3'(l) < set_rotate) begin
                beat_word[8*l +: 8] = {{2{spill[6*l+5]}}, spill[6*l +: 6]};
            end else begin
                beat_word[8*l +: 8] = {{2{rotated[6*l+5]}}, rotated[6*l +: 6]};
            end
            beat_mask[l] = !(beat_final && set_repetition && (3'(l) > set_last_lane));
        end
    end

    logic [63:0] word_data;
    logic [7:0]  word_mask;
    logic [5:0]  word_index;
    logic        word_add;
    logic [2:0]  word_size;
    logic        word_bank;
    logic [2:0]  lane_first;
    logic [3:0]  lane_width;
    logic [3:0]  lane_end;
    logic        fill_next;
    logic        issue;

    // Each beat costs one word and, while filler words remain, one filler word after it.
    assign move = beat_valid && (active || front_start) && (gen_left <= 4'd1) && !front_drop;
    assign issue = (gen_left != 4'd0);
    assign lane_width = (word_size >= 3'd3) ? 4'd8 : 4'd1 << word_size;
    assign lane_end = {1'b0, lane_first} + lane_width;
    assign fill_next = issue && lane_end[3] && (gen_left != 4'd1);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            gen_left <= 4'd0;
        end else if (move) begin
            gen_left <= ((set_size >= 3'd3) ? 4'd1 : 4'd8 >> set_size) << (fill_left != 6'd0);
        end else if (front_drop && active) begin
            gen_left <= 4'd0;
        end else if (issue) begin
            gen_left <= gen_left - 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (move) begin
            data_index <= (data_index == set_last_word) ? 6'd0 : data_index + 6'd1;
            wrapped <= wrapped || (data_index == set_last_word);
            spill <= rotated;
        end else if (fill_next) begin
            fill_left <= fill_left - 6'd1;
            fill_index <= fill_index + 6'd1;
        end else if (!active) begin
            data_index <= front_puncture ? punctured[8:3] : 6'd0;
            wrapped <= 1'b0;
            fill_left <= front_puncture ? punctured[8:3] : front_shorten ? shortened_words : 6'd0;
            fill_index <= front_puncture ? 6'd0 : received_words;
            spill <= '0;
        end
    end

    always_ff @(posedge clk) begin
        if (move) begin
            word_data <= beat_word;
            word_mask <= beat_mask;
            word_index <= data_index;
            word_add <= wrapped;
            word_size <= set_size;
            word_bank <= set_bank;
            lane_first <= 3'd0;
        end else if (fill_next) begin
            word_data <= {8{set_shorten ? LLR_MAX : 8'd0}};
            word_mask <= 8'hff;
            word_index <= fill_index;
            word_add <= 1'b0;
            lane_first <= 3'd0;
        end else if (issue) begin
            lane_first <= lane_end[2:0];
        end
    end

    // ISSUE STAGE

    // An operation covers the lanes of one sub-block within the word. Their natural positions
    // are consecutive, so one rotation places them.
    logic [8:0] position;
    logic [4:0] pattern;
    logic [8:0] natural;

    assign position = {word_index, lane_first};
    assign pattern = sbi_pattern(5'(position >> word_size));
    assign natural = ({4'd0, pattern} << word_size) | (position & ~(9'h1ff << word_size));

    logic        a_valid;
    logic        a_add;
    logic        a_bank;
    logic [5:0]  a_word;
    logic [2:0]  a_rotate;
    logic [7:0]  a_mask;
    logic [63:0] a_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            a_valid <= 1'b0;
        end else begin
            a_valid <= issue;
        end
    end

    always_ff @(posedge clk) begin
        a_add <= word_add;
        a_bank <= word_bank;
        a_word <= natural[8:3];
        a_rotate <= natural[2:0] - lane_first;
        a_mask <= word_mask & ~(8'hff << lane_width) << lane_first;
        a_data <= word_data;
    end

    // READ STAGE

    logic [1:0]       engine_hit;
    logic [1:0]       bank_rd_en;
    logic [1:0][5:0]  bank_rd_addr;
    logic [1:0][63:0] bank_rd_data;
    logic [1:0]       bank_wr_en;
    logic [63:0]      write_data;
    logic [63:0]      write_mask;

    always_comb begin
        for (int h = 0; h < 2; h++) begin
            engine_hit[h] = eng_rd_en && (eng_rd_bank == 1'(h));
            bank_rd_en[h] = engine_hit[h] || (a_valid && a_add && (a_bank == 1'(h)));
            bank_rd_addr[h] = engine_hit[h] ? eng_rd_addr : a_word;
        end
    end

    logic        b_valid;
    logic        b_add;
    logic        b_bank;
    logic [5:0]  b_word;
    logic [7:0]  b_mask;
    logic [63:0] b_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            b_valid <= 1'b0;
        end else begin
            b_valid <= a_valid;
        end
    end

    always_ff @(posedge clk) begin
        b_add <= a_add;
        b_bank <= a_bank;
        b_word <= a_word;
        b_mask <= rotate_mask(a_mask, a_rotate);
        b_data <= rotate_lanes(a_data, a_rotate);
    end

    // DATA STAGE

    // No forwarding is needed around the read. A position comes back only after a whole pass of
    // N positions, at least 32 operations later, and operations on other lanes of the same word
    // are kept apart by the write mask.
    logic        c_valid;
    logic        c_add;
    logic        c_bank;
    logic [5:0]  c_word;
    logic [7:0]  c_mask;
    logic [63:0] c_data;
    logic [63:0] c_read;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            c_valid <= 1'b0;
        end else begin
            c_valid <= b_valid;
        end
    end

    always_ff @(posedge clk) begin
        c_add <= b_add;
        c_bank <= b_bank;
        c_word <= b_word;
        c_mask <= b_mask;
        c_data <= b_data;
        c_read <= bank_rd_data[b_bank];
    end

    // WRITE STAGE

    logic [71:0] sum;

    always_comb begin
        for (int l = 0; l < 8; l++) begin
            sum[9*l +: 9] = {c_read[8*l+7], c_read[8*l +: 8]} + {c_data[8*l+7], c_data[8*l +: 8]};
            if (!c_add) begin
                write_data[8*l +: 8] = c_data[8*l +: 8];
            end else if (sum[9*l+7 +: 2] == 2'b01) begin
                write_data[8*l +: 8] = LLR_MAX;
            end else if (sum[9*l+8] && (!sum[9*l+7] || (sum[9*l +: 7] == 7'd0))) begin
                write_data[8*l +: 8] = 8'd0 - LLR_MAX;
            end else begin
                write_data[8*l +: 8] = sum[9*l +: 8];
            end
            write_mask[8*l +: 8] = {8{c_mask[l]}};
        end
        for (int h = 0; h < 2; h++) begin
            bank_wr_en[h] = c_valid && (c_bank == 1'(h));
        end
    end

    // INPUT BANKS

    for (genvar h = 0; h < 2; h++) begin : u_in_bank
        pdec_sram_2p_64x64 u_sram (
            .clk     (clk),
            .rd_en   (bank_rd_en[h]),
            .rd_addr (bank_rd_addr[h]),
            .rd_data (bank_rd_data[h]),
            .wr_en   (bank_wr_en[h]),
            .wr_addr (c_word),
            .wr_data (write_data),
            .wr_mask (write_mask)
        );
    end

    logic engine_bank;

    always_ff @(posedge clk) begin
        engine_bank <= eng_rd_bank;
    end

    assign eng_rd_data = bank_rd_data[engine_bank];

    // CONTRACTS

    always_ff @(posedge clk) begin
        if (rst_n) begin
            bank_read_conflict: assert (!(engine_hit[a_bank] && a_valid && a_add));
            last_beat_moves: assert (!(beat_valid && beat_final) || move || front_drop);
            fills_before_last: assert (!(move && beat_final) || (fill_left == 6'd0));
            fill_fits_count: assert (!move || (set_size != 3'd0) || (fill_left == 6'd0));
        end
    end

endmodule
