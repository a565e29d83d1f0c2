// LLR port handshake, descriptor check and candidate bookkeeping of the decoder front end.
module pdec_llr_in (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        llr_valid,
    input  logic        llr_last,
    input  logic [39:0] llr_desc,
    output logic        llr_ready,
    input  logic        cfg_valid,
    input  logic [2:0]  cfg_retry,
    input  logic [11:0] cfg_threshold,
    input  logic        eng_free_ahead,
    input  logic        res_reserved_ahead,
    input  logic        bank_release,
    input  logic        bank_release_id,
    output logic        front_start,
    output logic        front_drop,
    output logic        front_beat,
    output logic        front_final,
    output logic        front_bank,
    output logic [2:0]  front_size,
    output logic [10:0] front_e,
    output logic [7:0]  front_k,
    output logic        front_puncture,
    output logic        front_shorten,
    input  logic        rr_ready_ahead,
    input  logic        fs_done,
    input  logic [9:0]  fs_rank,
    output logic        cand_valid,
    output logic        cand_bank,
    output logic [3:0]  cand_n,
    output logic [10:0] cand_e,
    output logic [7:0]  cand_k,
    output logic [15:0] cand_rnti,
    output logic [1:0]  cand_tag,
    output logic [2:0]  cand_retry,
    output logic [11:0] cand_threshold,
    output logic [9:0]  cand_rank,
    output logic        err_valid,
    output logic        err_fixed,
    output logic        err_desc,
    output logic        err_proto,
    output logic [1:0]  err_tag,
    output logic [7:0]  err_k
);

    localparam logic [2:0] IDLE   = 3'd0;   // waiting for a first beat
    localparam logic [2:0] HEAD   = 3'd1;   // first beat taken, descriptor verdict registered
    localparam logic [2:0] DATA   = 3'd2;   // accepted candidate
    localparam logic [2:0] REJECT = 3'd3;   // descriptor error, beats consumed up to llr_last
    localparam logic [2:0] DRAIN  = 3'd4;   // expected last beat came without llr_last

    logic [2:0]  state;
    logic        err_valid_q;
    logic        err_desc_q;
    logic        ready_q;
    logic        accept;
    logic        ready_next;
    logic [1:0]  bank_full;
    logic        bank;

    assign llr_ready = ready_q && rst_n;
    assign accept = llr_valid && llr_ready;

    // DESCRIPTOR

    // The descriptor is sampled in every idle cycle. A first beat is only taken after it was
    // offered in the previous cycle, so the check below has a whole cycle from a register.
    logic [39:0] desc_q;
    logic [2:0]  size;
    logic [10:0] e;
    logic [7:0]  k;

    always_ff @(posedge clk) begin
        if (state == IDLE) begin
            desc_q <= llr_desc;
        end
    end

    assign size = desc_q[2:0];
    assign e = desc_q[13:3];
    assign k = desc_q[21:14];

    // Code length rule of section 5.3.1
    logic [14:0] k16;
    logic [14:0] e9;
    logic [14:0] e7;
    logic        rate_high;
    logic        low_rate;
    logic        fit5;
    logic        fit6;
    logic        fit7;
    logic        fit8;
    logic        size_ok;
    logic        desc_ok;
    logic        below_n;

    assign k16 = {3'd0, k, 4'd0};
    assign e9 = {1'b0, e, 3'd0} + {4'd0, e};
    assign e7 = {1'b0, e, 3'd0} - {4'd0, e};
    assign rate_high = k16 < e9;
    assign low_rate = k16 <= e7;

    // fitM is high when the rule gives n <= M
    assign fit5 = (e <= 11'd32) || ((e <= 11'd36) && rate_high);
    assign fit6 = (e <= 11'd64) || ((e <= 11'd72) && rate_high);
    assign fit7 = (e <= 11'd128) || ((e <= 11'd144) && rate_high);
    assign fit8 = (e <= 11'd256) || ((e <= 11'd288) && rate_high) || (k <= 8'd32);

    always_comb begin
        case (size)
            3'd0: size_ok = fit5;
            3'd1: size_ok = fit6 && !fit5;
            3'd2: size_ok = fit7 && !fit6;
            3'd3: size_ok = fit8 && !fit7;
            3'd4: size_ok = !fit8;
            default: size_ok = 1'b0;
        endcase
    end

    assign desc_ok = (k >= 8'd25) && (k <= 8'd164) && ({3'd0, k} <= e) && size_ok;

    always_comb begin
        case (size)
            3'd0: below_n = e < 11'd32;
            3'd1: below_n = e < 11'd64;
            3'd2: below_n = e < 11'd128;
            3'd3: below_n = e < 11'd256;
            default: below_n = e < 11'd512;
        endcase
    end

    logic        ok_q;
    logic [7:0]  last_beat_q;

    always_ff @(posedge clk) begin
        if (state == IDLE) begin
            ok_q <= desc_ok;
            last_beat_q <= e[10:3] - {7'd0, e[2:0] == 3'd0};
        end
    end

    // BEAT COUNT

    logic [7:0] beat;
    logic       final_beat;

    assign final_beat = (beat == last_beat_q);

    always_ff @(posedge clk) begin
        if (accept) begin
            beat <= (state == IDLE) ? 8'd1 : beat + 8'd1;
        end
    end

    // READY

    // Computed a cycle ahead from registered state only. Every accepted beat is followed by a
    // cycle without ready, so no port input reaches the flop through more than a few gates.
    // Rate recovery still holds the first beat in the head cycle, so a second beat waits. A
    // protocol error reaches the result port's reservation a cycle after its record, so in that
    // cycle the record itself holds a first beat.
    always_comb begin
        ready_next = 1'b0;
        if (cfg_valid && !accept) begin
            case (state)
                IDLE: ready_next = llr_valid && !(&bank_full) && !res_reserved_ahead && rr_ready_ahead
                                   && !(err_valid_q && !err_desc_q);
                HEAD: ready_next = !ok_q && !res_reserved_ahead;
                DATA: ready_next = rr_ready_ahead && (!final_beat || (eng_free_ahead && fs_done));
                REJECT: ready_next = !res_reserved_ahead;
                DRAIN: ready_next = 1'b1;
                default: ready_next = 1'b0;
            endcase
        end
    end

    // STATE

    logic drop_q;
    logic cand_valid_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            ready_q <= 1'b0;
            drop_q <= 1'b0;
            cand_valid_q <= 1'b0;
            err_valid_q <= 1'b0;
        end else begin
            ready_q <= ready_next;
            drop_q <= 1'b0;
            cand_valid_q <= 1'b0;
            err_valid_q <= 1'b0;
            case (state)
                IDLE: begin
                    if (accept) begin
                        state <= llr_last ? IDLE : HEAD;
                        drop_q <= llr_last;
                        err_valid_q <= llr_last;
                    end
                end
                HEAD: begin
                    state <= ok_q ? DATA : REJECT;
                end
                DATA: begin
                    if (accept) begin
                        if (final_beat) begin
                            state <= llr_last ? IDLE : DRAIN;
                            cand_valid_q <= llr_last;
                            drop_q <= !llr_last;
                        end else if (llr_last) begin
                            state <= IDLE;
                            drop_q <= 1'b1;
                            err_valid_q <= 1'b1;
                        end
                    end
                end
                default: begin
                    if (accept && llr_last) begin
                        state <= IDLE;
                        err_valid_q <= 1'b1;
                    end
                end
            endcase
        end
    end

    // Only a first beat or a rejected candidate can end as a descriptor error.
    always_ff @(posedge clk) begin
        err_desc_q <= (state == REJECT) || ((state == IDLE) && !desc_ok);
    end

    // INPUT BANKS

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bank_full <= 2'b00;
        end else begin
            if (accept && (state == IDLE)) begin
                bank_full[bank_full[0]] <= 1'b1;
            end
            if (front_drop) begin
                bank_full[bank] <= 1'b0;
            end
            if (bank_release) begin
                bank_full[bank_release_id] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (accept && (state == IDLE)) begin
            bank <= bank_full[0];
        end
    end

    // CONFIGURATION CAPTURE

    logic [2:0]  retry_q;
    logic [11:0] threshold_q;

    always_ff @(posedge clk) begin
        if (accept && (state == IDLE)) begin
            retry_q <= cfg_retry;
            threshold_q <= cfg_threshold;
        end
    end

    // FRONT-END CONTROL

    // Rate recovery takes its setup from these outputs in the cycle of the first beat, so the
    // mode and bank are given there before they are registered.
    assign front_start = (state == HEAD) && ok_q;
    assign front_drop = drop_q || ((state == HEAD) && !ok_q);
    assign front_beat = accept && ((state == IDLE) || (state == DATA));
    assign front_final = (state == DATA) && final_beat;
    assign front_bank = (state == IDLE) ? bank_full[0] : bank;
    assign front_size = size;
    assign front_e = e;
    assign front_k = k;
    assign front_puncture = below_n && low_rate;
    assign front_shorten = below_n && !low_rate;

    // RECORDS

    // The descriptor register holds until the end of the cycle after the last beat, which is
    // the cycle of both records.
    assign cand_valid = cand_valid_q;
    assign cand_bank = bank;
    assign cand_n = {1'b0, size} + 4'd5;
    assign cand_e = e;
    assign cand_k = k;
    assign cand_rnti = desc_q[37:22];
    assign cand_tag = desc_q[39:38];
    assign cand_retry = retry_q;
    assign cand_threshold = threshold_q;
    assign cand_rank = fs_rank;

    assign err_valid = err_valid_q;
    assign err_fixed = err_desc_q;
    assign err_desc = err_desc_q;
    assign err_proto = !err_desc_q;
    assign err_tag = desc_q[39:38];
    assign err_k = k;

    // CONTRACTS

    always_ff @(posedge clk) begin
        if (rst_n) begin
            first_beat_has_bank: assert (!(accept && (state == IDLE) && (&bank_full)));
            release_of_full_bank: assert (!bank_release || bank_full[bank_release_id]);
            last_beat_scan_done: assert (!(accept && front_final) || fs_done);
        end
    end

endmodule
