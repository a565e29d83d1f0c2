// Path metrics, list decisions, CRC syndromes and the attempt outcome of the list decoder.
module pdec_list_unit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        att_start,
    input  logic        att_first,
    input  logic        att_flip,
    input  logic [7:0]  att_flip_k,
    input  logic [7:0]  dec_k,
    input  logic [15:0] dec_rnti,
    input  logic        leaf_valid,
    input  logic        leaf_info,
    input  logic        leaf_last,
    input  logic [8:0]  leaf_index,
    input  logic [63:0] leaf_llr,
    output logic        dec_valid,
    output logic [23:0] dec_parent,
    output logic [7:0]  dec_bit,
    output logic        trace_wr_en,
    output logic [7:0]  trace_wr_addr,
    output logic [31:0] trace_wr_data,
    output logic        gap_valid,
    output logic [7:0]  gap_k,
    output logic [11:0] gap_margin,
    output logic [8:0]  gap_leaf,
    output logic        att_pass,
    output logic [2:0]  att_slot,
    output logic [11:0] att_metric
);

    // g_CRC24C without its x^24 term
    localparam logic [23:0] CRC24C_TAPS = 24'hb2b117;

    // Index of the pair (i, j), i < j, in the upper triangle of a 4 x 4 matrix.
    function automatic int pair(input int i, input int j);
        pair = i * 3 - (i * (i - 1)) / 2 + j - i - 1;
    endfunction

    logic info_leaf;
    logic frozen_leaf;

    assign info_leaf = leaf_valid && leaf_info;
    assign frozen_leaf = leaf_valid && !leaf_info;

    // PIPELINE CONTROL

    // info_stage[s] is high s cycles after an information leaf.
    logic [4:1] info_stage;
    logic       info_last;
    logic       final_update;
    logic [1:0] finish;
    logic [7:0] bit_count;

    // The slots are final after a last frozen leaf or the last syndrome update, and the
    // outcome is registered two cycles later.
    assign final_update = (frozen_leaf && leaf_last) || (info_stage[4] && info_last);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            info_stage <= '0;
            dec_valid <= 1'b0;
            gap_valid <= 1'b0;
            finish <= '0;
        end else begin
            info_stage <= {info_stage[3:1], info_leaf};
            dec_valid <= info_stage[4];
            gap_valid <= info_stage[4] && att_first;
            finish <= {finish[0], final_update};
        end
    end

    always_ff @(posedge clk) begin
        if (info_leaf) begin
            info_last <= leaf_last;
            gap_leaf <= leaf_index;
        end
    end

    always_ff @(posedge clk) begin
        if (att_start) begin
            bit_count <= '0;
        end else if (dec_valid) begin
            bit_count <= bit_count + 8'd1;
        end
    end

    // EXTENSION METRICS

    logic [7:0][11:0] slot_metric;
    logic [7:0]       slot_valid;
    logic [7:0][23:0] slot_syndrome;
    logic [7:0][11:0] zero_metric;   // slot metric after deciding 0
    logic [7:0][11:0] one_metric;    // slot metric after deciding 1

    logic [7:0][6:0]  magnitude;   // |L| less the carry of a negative LLR
    logic [7:0][12:0] total;
    logic [7:0][11:0] charged;

    always_comb begin
        for (int l = 0; l < 8; l++) begin
            magnitude[l] = leaf_llr[8*l +: 7] ^ {7{leaf_llr[8*l+7]}};
            total[l] = {1'b0, slot_metric[l]} + 13'(magnitude[l]) + 13'(leaf_llr[8*l+7]);
            charged[l] = total[l][12] ? 12'hfff : total[l][11:0];
            zero_metric[l] = leaf_llr[8*l+7] ? charged[l] : slot_metric[l];
            one_metric[l] = leaf_llr[8*l+7] ? slot_metric[l] : charged[l];
        end
    end

    logic [191:0] extension_metric;
    logic [7:0]   parent_valid;
    logic [15:0]  extension_valid;
    logic         flip_now;

    always_ff @(posedge clk) begin
        if (info_leaf) begin
            for (int l = 0; l < 8; l++) begin
                extension_metric[24*l +: 12] <= zero_metric[l];
                extension_metric[24*l+12 +: 12] <= one_metric[l];
            end
            parent_valid <= slot_valid;
            flip_now <= att_flip && bit_count == att_flip_k;
        end
    end

    always_comb begin
        for (int l = 0; l < 8; l++) begin
            extension_valid[2*l +: 2] = {2{parent_valid[l]}};
        end
    end

    // SORTER

    logic [31:0] survivor;
    logic [95:0] survivor_metric;
    logic [7:0]  survivor_valid;
    logic [11:0] cut_low_metric;
    logic [11:0] cut_high_metric;
    logic        cut_high_valid;

    pdec_sorter u_sorter (
        .clk              (clk),
        .extension_valid  (extension_valid),
        .extension_metric (extension_metric),
        .flip             (flip_now),
        .survivor         (survivor),
        .survivor_metric  (survivor_metric),
        .survivor_valid   (survivor_valid),
        .cut_low_metric   (cut_low_metric),
        .cut_high_metric  (cut_high_metric),
        .cut_high_valid   (cut_high_valid)
    );

    // The sorter's outputs hold from the third cycle after an information leaf to the next
    // one, so these registers need no enable and dec_parent is settled a cycle early.
    logic [11:0] cut_low;
    logic [11:0] cut_high;
    logic        cut_valid;

    always_ff @(posedge clk) begin
        for (int j = 0; j < 8; j++) begin
            dec_parent[3*j +: 3] <= survivor[4*j+1 +: 3];
            dec_bit[j] <= survivor[4*j];
        end
        cut_low <= cut_low_metric;
        cut_high <= cut_high_metric;
        cut_valid <= cut_high_valid;
    end

    always_ff @(posedge clk) begin
        if (cut_valid && cut_high != 12'hfff) begin
            gap_margin <= cut_high - cut_low;
        end else begin
            gap_margin <= 12'hfff;
        end
    end

    assign trace_wr_en = dec_valid;
    assign trace_wr_addr = bit_count;
    assign trace_wr_data = {dec_parent, dec_bit};
    assign gap_k = bit_count;

    // SLOT METRICS

    // Invalid slots hold metric 4095, so their extensions rank by index alone and adding a
    // cost to them at a frozen leaf changes nothing.
    always_ff @(posedge clk) begin
        if (att_start) begin
            for (int l = 1; l < 8; l++) begin
                slot_metric[l] <= 12'hfff;
            end
            slot_metric[0] <= '0;
            slot_valid <= 8'h01;
        end else if (frozen_leaf) begin
            slot_metric <= zero_metric;
        end else if (info_stage[3]) begin
            slot_metric <= survivor_metric;
            slot_valid <= survivor_valid;
        end
    end

    // CRC COLUMN SEARCH

    // Finds m_k, the k-th table index with PI_max(m) >= 164 - K, one row of eight entries a
    // cycle. m_0 is at most 64, so the first information leaf may come 6 cycles after
    // att_start. Consecutive indices are at most 41 entries apart, which the six rows searched
    // between information leaves 7 cycles apart just cover. The search position is kept apart
    // from crc_index to keep the column table's load off the search loop.
    logic [7:0] crc_index;
    logic       crc_found;
    logic [4:0] scan_row;
    logic [2:0] scan_from;
    logic [7:0] crc_floor;
    logic [7:0] crc_match;
    logic [2:0] crc_first;

    always_ff @(posedge clk) begin
        crc_floor <= 8'd164 - dec_k;
    end

    always_comb begin
        for (int j = 0; j < 8; j++) begin
            crc_match[j] = pdec_tables_pkg::crc_pi_max({scan_row, 3'(j)}) >= crc_floor && 3'(j) >= scan_from;
        end
    end

    always_comb begin
        crc_first = '0;
        for (int j = 7; j >= 0; j--) begin
            if (crc_match[j]) begin
                crc_first = 3'(j);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (att_start) begin
            scan_row <= '0;
            scan_from <= '0;
            crc_found <= 1'b0;
        end else if (info_stage[4]) begin
            {scan_row, scan_from} <= crc_index + 8'd1;
            crc_found <= 1'b0;
        end else if (!crc_found) begin
            if (|crc_match) begin
                crc_found <= 1'b1;
            end else begin
                scan_row <= scan_row + 5'd1;
                scan_from <= '0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!crc_found) begin
            crc_index <= {scan_row, crc_first};
        end
    end

    // SYNDROMES

    // Syndromes start from 0 rather than S0(K), and the pass test compares them with
    // S0(K) ^ RNTI instead. S0(K) = x^K S0(0) mod g is built by one step of crc_start for
    // each of the K information bits, so no table of S0 is needed.
    logic [23:0] crc_add;
    logic [23:0] crc_start;
    logic [23:0] crc_target;

    assign crc_add = pdec_tables_pkg::crc_column(crc_index);
    assign crc_target = crc_start ^ {8'd0, dec_rnti};

    always_ff @(posedge clk) begin
        if (att_start) begin
            crc_start <= 24'hffffff;
        end else if (info_stage[4]) begin
            crc_start <= {crc_start[22:0], 1'b0} ^ (crc_start[23] ? CRC24C_TAPS : 24'd0);
        end
    end

    always_ff @(posedge clk) begin
        if (att_start) begin
            slot_syndrome[0] <= '0;
        end else if (info_stage[4]) begin
            for (int j = 0; j < 8; j++) begin
                slot_syndrome[j] <= slot_syndrome[dec_parent[3*j +: 3]] ^ (dec_bit[j] ? crc_add : 24'd0);
            end
        end
    end

    // ATTEMPT OUTCOME

    // Passing slots come first, then valid ones, each by metric and then by slot. Slot pairs
    // are decided in the first cycle and the four pair winners against each other in the
    // second.
    logic [7:0]       pass;
    logic [7:0][13:0] best_key;
    logic [3:0][13:0] pair_key;
    logic [3:0]       pair_odd;   // the pair's odd slot won
    logic             any_pass;
    logic [5:0]       pair_ahead;
    logic [3:0]       winner;     // one-hot
    logic [2:0]       best_slot;
    logic [11:0]      best_metric;

    always_comb begin
        for (int l = 0; l < 8; l++) begin
            pass[l] = slot_valid[l] && slot_syndrome[l] == crc_target;
            best_key[l] = {!pass[l], !slot_valid[l], slot_metric[l]};
        end
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < 4; p++) begin
            if (best_key[2*p+1] < best_key[2*p]) begin
                pair_key[p] <= best_key[2*p+1];
                pair_odd[p] <= 1'b1;
            end else begin
                pair_key[p] <= best_key[2*p];
                pair_odd[p] <= 1'b0;
            end
        end
        any_pass <= |pass;
    end

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            for (int q = p + 1; q < 4; q++) begin
                pair_ahead[pair(p, q)] = pair_key[p] <= pair_key[q];
            end
        end
    end

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            winner[p] = 1'b1;
            for (int q = 0; q < 4; q++) begin
                if (q < p) begin
                    winner[p] = winner[p] && !pair_ahead[pair(q, p)];
                end else if (q > p) begin
                    winner[p] = winner[p] && pair_ahead[pair(p, q)];
                end
            end
        end
    end

    always_comb begin
        best_slot = '0;
        best_metric = '0;
        for (int p = 0; p < 4; p++) begin
            if (winner[p]) begin
                best_slot = best_slot | {2'(p), pair_odd[p]};
                best_metric = best_metric | pair_key[p][11:0];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (finish[1]) begin
            att_pass <= any_pass;
            att_slot <= best_slot;
            att_metric <= best_metric;
        end
    end

    // CONTRACT CHECKS

    always_ff @(posedge clk) begin
        if (rst_n) begin
            if (leaf_valid) begin
                assert (info_stage == '0 && !dec_valid);
            end
            if (info_stage[4]) begin
                assert (crc_found);
            end
            if (att_start) begin
                assert (!leaf_valid && info_stage == '0);
            end
        end
    end

endmodule
