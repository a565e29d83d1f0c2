// Candidate and attempt sequencing, retrial decision and flip positions.
module pdec_retry_ctrl #(
    parameter int P = 8
) (
    input  logic        clk,
    input  logic        clk_mem,
    input  logic        rst_n,
    input  logic        cand_valid,
    input  logic        cand_bank,
    input  logic [3:0]  cand_n,
    input  logic [10:0] cand_e,
    input  logic [7:0]  cand_k,
    input  logic [15:0] cand_rnti,
    input  logic [1:0]  cand_tag,
    input  logic [2:0]  cand_retry,
    input  logic [11:0] cand_threshold,
    input  logic [9:0]  cand_rank,
    output logic        eng_free_ahead,
    output logic        bank_release,
    output logic        bank_release_id,
    output logic        launch,
    output logic [3:0]  waiting_n,
    output logic [10:0] waiting_e,
    output logic [7:0]  waiting_k,
    output logic [3:0]  dec_n,
    output logic [7:0]  dec_k,
    output logic [15:0] dec_rnti,
    output logic [9:0]  dec_rank,
    output logic        dec_bank,
    output logic        eng_clk_en,
    output logic        att_start,
    output logic        att_first,
    output logic        att_flip,
    output logic [7:0]  att_flip_k,
    input  logic        att_pass,
    input  logic [2:0]  att_slot,
    input  logic [11:0] att_metric,
    input  logic        gap_valid,
    input  logic [7:0]  gap_k,
    input  logic [11:0] gap_margin,
    input  logic [8:0]  gap_leaf,
    output logic        tb_start,
    output logic [2:0]  tb_slot,
    output logic        win_valid,
    output logic [8:0]  win_delay,
    output logic [2:0]  win_beats,
    output logic [31:0] win_status
);

    // CONSTANTS

    // Attempt length less the 6 K cycles of the list decisions, as the specification counts it.
    function automatic logic [11:0] base_cycles(input int n);
        int bank_stage;
        int total;
        int data;
        int f_cost;
        int g_cost;
        bank_stage = 0;
        for (int s = 0; s < 8; s++) begin
            if (((2 * P) >> s) != 0) begin
                bank_stage = s + 1;
            end
        end
        total = 4;
        for (int s = 0; s < n; s++) begin
            data = (1 << s) / P;
            if (data < 1) begin
                data = 1;
            end
            if (s == n - 1) begin
                f_cost = (1 << n) / 8 + ((P == 4) ? 4 : 3);
                g_cost = f_cost;
            end else if (s >= bank_stage - 1) begin
                f_cost = data + 3;
                g_cost = (s < bank_stage) ? data + 3 : data + 4;
            end else begin
                f_cost = data;
                g_cost = data;
            end
            total = total + (1 << (n - s - 1)) * (f_cost + g_cost);
        end
        for (int t = bank_stage; t < n; t++) begin
            total = total + (1 << (n - t - 1)) * (t - bank_stage + 4);
        end
        base_cycles = 12'(total);
    endfunction

    localparam logic [11:0] BASE_5 = base_cycles(5);
    localparam logic [11:0] BASE_6 = base_cycles(6);
    localparam logic [11:0] BASE_7 = base_cycles(7);
    localparam logic [11:0] BASE_8 = base_cycles(8);
    localparam logic [11:0] BASE_9 = base_cycles(9);

    localparam logic [11:0] START_WAIT = 12'd13;    // cand_valid in c0 + 1, attempt 0 in c0 + 16
    localparam logic [7:0]  FREE_LEAD = 8'd14;      // free ahead from tb_start + K - 13
    localparam logic [19:0] PAIR_NONE = 20'hFFFFF;

    typedef enum logic [1:0] {
        IDLE,
        WAIT,
        SLOT,
        TAIL
    } state_t;

    state_t      state;
    logic [11:0] count;
    logic        count_zero;

    // candidate waiting for the engine
    logic [9:0]  waiting_rank;
    logic [11:0] base_len;
    logic [11:0] attempt_len;

    // decoding candidate
    logic [2:0]  retry;
    logic [11:0] threshold;
    logic [1:0]  tag;
    logic [2:0]  slot_index;
    logic        running;
    logic [2:0]  retrials;
    logic        final_pass;
    logic [11:0] final_metric;
    logic [2:0]  final_slot;
    logic        eng_clk_en_q;

    logic        slot_end;
    logic        retrial_next;
    logic        last_slot;
    logic        flip_next;

    // flip positions as {margin, k}
    logic [19:0] flip_pair;
    logic [19:0] best_pair;
    logic        pair_valid;
    logic        pair_scanned;
    logic        pair_write;
    logic [19:0] pair;
    logic [8:0]  pair_leaf;
    logic        pair_above;
    logic        pair_better;
    logic        scan_active;
    logic [7:0]  scan_addr;
    logic        scan_last;
    logic        read_valid;
    logic [7:0]  read_k;

    logic        gap_en;
    logic        gap_we;
    logic [7:0]  gap_addr;
    logic [31:0] gap_wr_data;
    logic [31:0] gap_rd_data;

    // ATTEMPT LENGTH

    always_comb begin
        case (waiting_n)
            4'd5: base_len = BASE_5;
            4'd6: base_len = BASE_6;
            4'd7: base_len = BASE_7;
            4'd8: base_len = BASE_8;
            default: base_len = BASE_9;
        endcase
    end

    // length less one, for the reloads
    always_ff @(posedge clk) begin
        attempt_len <= base_len + {2'b00, waiting_k, 2'b00} + {3'b000, waiting_k, 1'b0} - 12'd1;
    end

    // SEQUENCING

    assign launch = (state == WAIT) && count_zero;
    assign slot_end = (state == SLOT) && count_zero;
    assign last_slot = (slot_index == retry);
    assign retrial_next = running && !att_pass && (att_metric < threshold) && !last_slot;

    // The end of a count is flagged a cycle ahead to keep the zero test off the wide enables. Every load is
    // 11 or more, so the flag never follows a load.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count_zero <= 1'b0;
        end else begin
            count_zero <= (state != IDLE) && (count == 12'd1);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            count <= '0;
            eng_free_ahead <= 1'b1;
            eng_clk_en_q <= 1'b0;
            att_start <= 1'b0;
            tb_start <= 1'b0;
            bank_release <= 1'b0;
            running <= 1'b0;
        end else begin
            att_start <= 1'b0;
            tb_start <= 1'b0;
            bank_release <= 1'b0;
            case (state)
                IDLE: begin
                    if (cand_valid) begin
                        state <= WAIT;
                        count <= START_WAIT;
                        eng_free_ahead <= 1'b0;
                    end
                end
                WAIT: begin
                    count <= count - 12'd1;
                    if (count_zero) begin
                        state <= SLOT;
                        count <= attempt_len;
                        eng_clk_en_q <= 1'b1;
                        att_start <= 1'b1;
                        running <= 1'b1;
                    end
                end
                SLOT: begin
                    count <= count - 12'd1;
                    if (count_zero) begin
                        count <= attempt_len;
                        if (retrial_next) begin
                            att_start <= 1'b1;
                        end else begin
                            running <= 1'b0;
                            eng_clk_en_q <= 1'b0;
                            bank_release <= running;
                        end
                        if (last_slot) begin
                            state <= TAIL;
                            count <= {4'd0, dec_k - FREE_LEAD};
                            tb_start <= 1'b1;
                        end
                    end
                end
                default: begin
                    count <= count - 12'd1;
                    if (count_zero) begin
                        state <= IDLE;
                        eng_free_ahead <= 1'b1;
                    end
                end
            endcase
        end
    end

    // The gated units must see their reset, so the engine clock runs while the reset is asserted.
    assign eng_clk_en = eng_clk_en_q || !rst_n;

    // CANDIDATE RECORD

    // The bank, RNTI and budgets are taken at once because the previous candidate no longer needs them once
    // its record can arrive. The decoding candidate's parameters must hold through the traceback, so they wait for
    // the launch, and the frozen set works out its query rules from the waiting ones ahead of it.
    always_ff @(posedge clk) begin
        if (cand_valid) begin
            waiting_n <= cand_n;
            waiting_e <= cand_e;
            waiting_k <= cand_k;
            waiting_rank <= cand_rank;
            dec_bank <= cand_bank;
            dec_rnti <= cand_rnti;
            retry <= cand_retry;
            threshold <= cand_threshold;
            tag <= cand_tag;
        end
        if (launch) begin
            dec_n <= waiting_n;
            dec_k <= waiting_k;
            dec_rank <= waiting_rank;
            win_delay <= {1'b0, waiting_k} + 9'd6;
            win_beats <= 3'(({1'b0, waiting_k} + 9'd7) >> 5);
        end
    end

    assign bank_release_id = dec_bank;

    // ATTEMPT RECORD

    // Only the enables of the next attempt wait for the retrial decision. The flip and scan registers are set
    // after every attempt that can be followed by a retrial, because they are unused when none follows.
    assign flip_next = slot_end && running && !last_slot;

    always_ff @(posedge clk) begin
        if (launch) begin
            slot_index <= '0;
            retrials <= '0;
            att_first <= 1'b1;
            att_flip <= 1'b0;
        end
        if (slot_end) begin
            slot_index <= slot_index + 3'd1;
            if (running) begin
                final_pass <= att_pass;
                final_metric <= att_metric;
                final_slot <= att_slot;
            end
            if (retrial_next) begin
                retrials <= slot_index + 3'd1;
            end
        end
        if (flip_next) begin
            att_first <= 1'b0;
            att_flip <= 1'b1;
            flip_pair <= best_pair;
        end
    end

    assign att_flip_k = flip_pair[7:0];

    // FLIP POSITIONS

    // Attempt 0 passes each gap word through one register on its way into u_gap. A retrial reads u_gap back
    // in the background. Both streams look for the smallest pair above the current one, which in attempt 0
    // means any pair.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
            pair_write <= 1'b0;
            scan_active <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            pair_valid <= gap_valid || read_valid;
            pair_write <= gap_valid;
            read_valid <= scan_active;
            if (flip_next) begin
                scan_active <= 1'b1;
            end else if (scan_last) begin
                scan_active <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        pair_scanned <= read_valid;
        if (read_valid) begin
            pair <= {gap_rd_data[11:0], read_k};
        end else begin
            pair <= {gap_margin, gap_k};
        end
        pair_leaf <= gap_leaf;
        read_k <= scan_addr;
        if (flip_next) begin
            scan_addr <= '0;
        end else if (scan_active) begin
            scan_addr <= scan_addr + 8'd1;
        end
    end

    assign scan_last = scan_active && (scan_addr == dec_k - 8'd1);
    assign pair_above = !pair_scanned || (pair > flip_pair);
    assign pair_better = pair < best_pair;

    always_ff @(posedge clk) begin
        if (launch || flip_next) begin
            best_pair <= PAIR_NONE;
        end else if (pair_valid && pair_above && pair_better) begin
            best_pair <= pair;
        end
    end

    assign gap_en = pair_write || scan_active;
    assign gap_we = pair_write;
    assign gap_addr = pair_write ? pair[7:0] : scan_addr;
    assign gap_wr_data = {11'd0, pair_leaf, pair[19:8]};

    pdec_sram_1p_256x32 u_gap (
        .clk     (clk_mem),
        .en      (gap_en),
        .we      (gap_we),
        .addr    (gap_addr),
        .wr_data (gap_wr_data),
        .rd_data (gap_rd_data)
    );

    // RESULT WINDOW

    assign tb_slot = final_slot;
    assign win_valid = tb_start;
    assign win_status = {4'd0, dec_k, tag, final_metric, retrials, 2'b00, final_pass};

    // CHECKS

    always_ff @(posedge clk) begin
        if (rst_n) begin
            record_while_busy: assert (!(cand_valid && state != IDLE));
            gap_outside_attempt_0: assert (!(gap_valid && !(state == SLOT && running && att_first)));
            gap_at_slot_end: assert (!(pair_valid && (launch || slot_end)));
            gap_port_shared: assert (!(pair_write && scan_active));
        end
    end

endmodule
