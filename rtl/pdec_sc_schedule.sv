// Depth-first node schedule of one attempt and its registered per-cycle controls.
module pdec_sc_schedule #(
    parameter int  P          = 8,
    localparam int BANK_STAGE = $clog2(2 * P) + 1
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     att_start,
    input  logic [3:0]               dec_n,
    output logic [8:0]               fs_query_leaf,
    input  logic                     fs_query_info,

    // read and write ports
    output logic                     path_rd_en,
    output logic [5:0]               path_rd_addr,
    output logic                     in_rd_en,
    output logic [5:0]               in_rd_addr,
    output logic [1:0]               path_wr_en,
    output logic [5:0]               path_wr_addr,

    // read data arriving in this cycle
    output logic                     load_source_bank,
    output logic                     load_acc_bank,
    output logic                     load_in_first,
    output logic                     load_in_second,

    // f/g cycle
    output logic                     x_g,
    output logic                     x_beta_acc,
    output logic [BANK_STAGE-2:0]    x_beta_stage,
    output logic                     x_dst_wreg,
    output logic [BANK_STAGE-1:1]    x_dst_stage,
    output logic                     x_dst_half,
    output logic                     x_dst_leaf,
    output logic                     x_forward,
    output logic [BANK_STAGE-1:1]    x_load_stage,
    output logic                     x_acc_shift,
    output logic                     x_acc_flops,
    output logic                     x_acc_chain,
    output logic                     x_combine,
    output logic [7:BANK_STAGE]      x_combine_stage,
    output logic                     x_combine_last,
    output logic                     x_wreg_acc,
    output logic                     x_leaf,
    output logic                     x_decide,
    output logic [BANK_STAGE-1:0]    leaf_tail,

    // pointer table, for the next cycle
    output logic                     set_llr,
    output logic [3:0]               set_llr_stage,
    output logic                     set_psum,
    output logic [3:0]               set_psum_stage,
    output logic                     read_psum,
    output logic [3:0]               read_stage,

    // leaf port
    output logic                     leaf_valid,
    output logic                     leaf_info,
    output logic                     leaf_last,
    output logic [8:0]               leaf_index
);

    localparam int LOG_LANES = $clog2(P);
    // At P = 4 each input-bank word pair takes two f/g cycles, so the top pass needs one more cycle.
    localparam int TOP_EXTRA = (P == 4) ? 1 : 0;

    typedef enum logic [1:0] {
        TOP  = 2'd0,
        PASS = 2'd1,
        MAT  = 2'd2,
        WAIT = 2'd3
    } phase_t;

    // STATE
    logic       running;
    phase_t     phase;
    logic       kind_g;
    logic [3:0] stage;
    logic [6:0] count;
    logic [8:0] leaf;
    logic       leaf_first;
    logic       info_held;

    logic       active;
    logic       info_now;
    logic [3:0] top_stage;
    logic [3:0] s;
    logic [6:0] cost;
    logic       last;
    logic [3:0] tail;
    logic       leaf_end;
    logic [9:0] leaf_count;
    logic [6:0] top_reads;
    logic [5:0] top_half;
    logic [5:0] top_words;

    assign active = running | att_start;
    assign info_now = leaf_first ? fs_query_info : info_held;
    assign top_stage = dec_n - 4'd1;
    assign s = (phase == TOP) ? top_stage : stage;
    assign top_reads = 7'(1) << (dec_n - 4'd3);
    assign top_half = 6'(1) << (dec_n - 4'd4);
    assign top_words = 6'(1) << (dec_n - 4'd5);
    assign leaf_count = 10'(1) << dec_n;
    assign leaf_end = ({1'b0, leaf} == leaf_count - 10'd1);

    // trailing ones of the leaf: the stage of the left child it completes
    always_comb begin
        tail = 4'd9;
        for (int b = 8; b >= 0; b--) begin
            if (!leaf[b]) begin
                tail = 4'(b);
            end
        end
    end

    // PHASE LENGTH
    always_comb begin
        case (phase)
            TOP: cost = top_reads + 7'd3 + 7'(TOP_EXTRA);
            PASS: begin
                if (s >= 4'(BANK_STAGE - 1)) begin
                    cost = (7'(1) << (s - 4'(LOG_LANES))) + 7'd3 + 7'(kind_g && s >= 4'(BANK_STAGE));
                end else begin
                    cost = 7'd1;
                end
            end
            MAT: cost = 7'(s) - 7'(BANK_STAGE) + 7'd4;
            default: cost = 7'd6;
        endcase
    end

    assign last = (count == cost - 7'd1);

    // CONTROL DECODE FOR THE NEXT CYCLE
    logic                  next_path_rd_en;
    logic [5:0]            next_path_rd_addr;
    logic                  next_path_rd_acc;
    logic                  next_in_rd_en;
    logic [5:0]            next_in_rd_addr;
    logic                  next_in_second;
    logic [1:0]            next_path_wr_en;
    logic [5:0]            next_path_wr_addr;
    logic                  next_x_pass;
    logic                  next_x_beta_acc;
    logic [BANK_STAGE-2:0] next_x_beta_stage;
    logic                  next_x_dst_wreg;
    logic [BANK_STAGE-1:1] next_x_dst_stage;
    logic                  next_x_dst_half;
    logic                  next_x_dst_leaf;
    logic                  next_x_forward;
    logic [BANK_STAGE-1:1] next_x_load_stage;
    logic                  next_x_acc_flops;
    logic                  next_x_acc_chain;
    logic                  next_x_combine;
    logic [7:BANK_STAGE]   next_x_combine_stage;
    logic                  next_x_combine_last;
    logic                  next_x_wreg_acc;
    logic                  next_x_leaf;
    logic                  next_x_decide;

    logic [6:0] data_cycles;
    logic       offset;
    logic [6:0] step;
    logic       top_x_cycle;
    logic       top_group_odd;
    logic       top_write_cycle;
    logic       pair_slot;

    // cycle of a bank-input pass after its partial-sum read
    assign offset = kind_g && s >= 4'(BANK_STAGE);
    assign step = count - 7'(offset);

    // F/G AND WRITE CYCLES OF THE LANE COUNT
    if (P == 8) begin : g_lanes
        assign top_x_cycle = count[0] && count >= 7'd3 && count <= top_reads + 7'd1;
        assign top_group_odd = !count[1];
        assign top_write_cycle = !count[0] && count >= 7'd4 && count <= top_reads + 7'd2;
        assign pair_slot = 1'b1;
    end else begin : g_lanes
        // one word pair serves two f/g cycles
        assign top_x_cycle = count >= 7'd3 && count <= top_reads + 7'd2;
        assign top_group_odd = !count[0];
        assign top_write_cycle = count[0] && count >= 7'd5 && count <= top_reads + 7'd3;
        assign pair_slot = !step[0];
    end

    logic       group_odd;
    logic [6:0] top_difference;
    logic [6:0] bank_difference;
    logic [5:0] word;
    logic [5:0] words_half;
    logic       word_done;

    // first word of stage s in each half
    function automatic logic [5:0] llr_base(input logic [3:0] stage_index);
        llr_base = (6'd1 << (stage_index - 4'd4)) - (6'd1 << (BANK_STAGE - 4));
    endfunction

    function automatic logic [5:0] psum_word(input logic [3:0] stage_index);
        psum_word = 6'd32 + {2'b00, stage_index} - 6'(BANK_STAGE);
    endfunction

    always_comb begin
        next_path_rd_en = 1'b0;
        next_path_rd_addr = '0;
        next_path_rd_acc = 1'b0;
        next_in_rd_en = 1'b0;
        next_in_rd_addr = '0;
        next_in_second = 1'b0;
        next_path_wr_en = '0;
        next_path_wr_addr = '0;
        next_x_pass = 1'b0;
        next_x_beta_acc = 1'b0;
        next_x_beta_stage = '0;
        next_x_dst_wreg = 1'b0;
        next_x_dst_stage = '0;
        next_x_dst_half = 1'b0;
        next_x_dst_leaf = 1'b0;
        next_x_forward = 1'b0;
        next_x_load_stage = '0;
        next_x_acc_flops = 1'b0;
        next_x_acc_chain = 1'b0;
        next_x_combine = 1'b0;
        next_x_combine_stage = '0;
        next_x_combine_last = 1'b0;
        next_x_wreg_acc = 1'b0;
        next_x_leaf = 1'b0;
        next_x_decide = 1'b0;
        set_llr = 1'b0;
        set_llr_stage = s;
        set_psum = 1'b0;
        set_psum_stage = s;
        read_psum = 1'b0;
        read_stage = s + 4'd1;

        data_cycles = '0;
        group_odd = 1'b0;
        top_difference = count - 7'd4;
        bank_difference = '0;
        word = '0;
        words_half = '0;
        word_done = 1'b0;

        if (active) begin
            case (phase)
                // Top pass: a and b input words alternate, so one f/g cycle follows every word pair.
                TOP: begin
                    if (count < top_reads) begin
                        next_in_rd_en = 1'b1;
                        next_in_rd_addr = 6'(count >> 1) + (count[0] ? top_half : 6'd0);
                    end
                    next_in_second = count[0];
                    group_odd = top_group_odd;
                    next_x_pass = top_x_cycle;
                    word = 6'(top_difference >> 1);
                    word_done = top_write_cycle;
                    next_x_beta_acc = 1'b1;
                    next_x_dst_half = group_odd;
                    // Every path holds the same input words, and stage 0 has no pointer, so the select is fixed.
                    read_stage = 4'd0;
                    if (s >= 4'(BANK_STAGE)) begin
                        next_x_dst_wreg = next_x_pass;
                        if (word_done) begin
                            next_path_wr_en = (word >= top_words) ? 2'b10 : 2'b01;
                            next_path_wr_addr = llr_base(s) + (word & (top_words - 6'd1));
                        end
                        if (kind_g && (count == 7'd0 || (s == 4'd8 && count == 7'd33))) begin
                            next_path_rd_en = 1'b1;
                            next_path_rd_acc = 1'b1;
                            next_path_rd_addr = psum_word(s) + 6'(count != 7'd0);
                        end
                    end else begin
                        next_x_dst_stage[BANK_STAGE-1] = next_x_pass;
                        next_x_acc_flops = kind_g && count == 7'd0;
                        next_x_load_stage[BANK_STAGE-1] = last;
                    end
                    set_llr = last;
                end

                PASS: begin
                    if (s >= 4'(BANK_STAGE - 1)) begin
                        // bank-input pass
                        data_cycles = 7'(1) << (s - 4'(LOG_LANES));
                        words_half = 6'(1) << (s - 4'd4);
                        if (offset && count == 7'd0) begin
                            next_path_rd_en = 1'b1;
                            next_path_rd_acc = 1'b1;
                            next_path_rd_addr = psum_word(s);
                        end
                        if (count >= 7'(offset) && step < data_cycles && pair_slot) begin
                            next_path_rd_en = 1'b1;
                            next_path_rd_addr = llr_base(s + 4'd1) + 6'(step >> (3 - LOG_LANES));
                        end
                        next_x_acc_flops = kind_g && s == 4'(BANK_STAGE - 1) && count == 7'd0;
                        group_odd = step[0];
                        next_x_pass = count >= 7'(offset) + 7'd2 && step <= data_cycles + 7'd1;
                        next_x_beta_acc = 1'b1;
                        next_x_dst_half = group_odd;
                        if (s >= 4'(BANK_STAGE)) begin
                            next_x_dst_wreg = next_x_pass;
                            bank_difference = step - 7'd3;
                            word = 6'(bank_difference >> (3 - LOG_LANES));
                            word_done = count >= 7'(offset) + 7'd3 && step <= data_cycles + 7'd2 && pair_slot;
                            if (word_done) begin
                                next_path_wr_en = (word >= words_half) ? 2'b10 : 2'b01;
                                next_path_wr_addr = llr_base(s) + (word & (words_half - 6'd1));
                            end
                        end else begin
                            next_x_dst_stage[BANK_STAGE-1] = next_x_pass;
                            next_x_load_stage[BANK_STAGE-1] = last;
                        end
                    end else begin
                        // flop-input pass, one cycle
                        next_x_pass = 1'b1;
                        for (int r = 0; r <= BANK_STAGE - 2; r++) begin
                            next_x_beta_stage[r] = (s == 4'(r));
                        end
                        if (s == 4'd0) begin
                            next_x_dst_leaf = 1'b1;
                            next_x_leaf = 1'b1;
                            for (int r = 1; r <= BANK_STAGE - 1; r++) begin
                                next_x_load_stage[r] = (tail == 4'(r - 1));
                            end
                        end else begin
                            for (int r = 1; r <= BANK_STAGE - 2; r++) begin
                                next_x_dst_stage[r] = (s == 4'(r));
                            end
                            next_x_forward = 1'b1;
                        end
                    end
                    set_llr = last && s != 4'd0;
                end

                // Partial sums of a completed left child: reads from stage b up, one combine per read.
                MAT: begin
                    next_x_acc_chain = (count == 7'd0);
                    if (count < 7'(s) - 7'(BANK_STAGE)) begin
                        next_path_rd_en = 1'b1;
                        next_path_rd_addr = psum_word(4'(BANK_STAGE) + 4'(count));
                    end
                    read_psum = 1'b1;
                    read_stage = 4'(BANK_STAGE) + 4'(count - 7'd2);
                    if (count >= 7'd2 && count <= 7'(s) - 7'(BANK_STAGE) + 7'd1) begin
                        next_x_combine = 1'b1;
                        for (int r = BANK_STAGE; r <= 7; r++) begin
                            next_x_combine_stage[r] = (read_stage == 4'(r));
                        end
                        next_x_combine_last = (count == 7'(s) - 7'(BANK_STAGE) + 7'd1);
                    end
                    next_x_wreg_acc = (s == 4'(BANK_STAGE) && count == 7'd1)
                                      || (s == 4'd8 && count == 7'(8 - BANK_STAGE + 2));
                    if (count == 7'(s) - 7'(BANK_STAGE) + 7'd2) begin
                        next_path_wr_en = 2'b11;
                        next_path_wr_addr = psum_word(s);
                    end
                    if (s == 4'd8 && count == 7'(8 - BANK_STAGE + 3)) begin
                        next_path_wr_en = 2'b11;
                        next_path_wr_addr = psum_word(s) + 6'd1;
                    end
                    set_psum = last;
                end

                default: begin
                    next_x_decide = (count == 7'd5);
                end
            endcase
        end
    end

    // CONTROL REGISTERS
    logic path_rd_acc;
    logic in_second;
    logic next_leaf_info;
    logic x_leaf_info;
    logic x_leaf_last;
    logic [8:0] x_leaf_index;

    assign next_leaf_info = info_now;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            path_rd_en <= 1'b0;
            path_rd_addr <= '0;
            path_rd_acc <= 1'b0;
            in_rd_en <= 1'b0;
            in_rd_addr <= '0;
            in_second <= 1'b0;
            path_wr_en <= '0;
            path_wr_addr <= '0;
            load_source_bank <= 1'b0;
            load_acc_bank <= 1'b0;
            load_in_first <= 1'b0;
            load_in_second <= 1'b0;
            x_dst_wreg <= 1'b0;
            x_dst_stage <= '0;
            x_dst_leaf <= 1'b0;
            x_forward <= 1'b0;
            x_load_stage <= '0;
            x_acc_flops <= 1'b0;
            x_acc_chain <= 1'b0;
            x_combine <= 1'b0;
            x_wreg_acc <= 1'b0;
            x_leaf <= 1'b0;
            x_decide <= 1'b0;
            leaf_valid <= 1'b0;
            leaf_info <= 1'b0;
            leaf_last <= 1'b0;
        end else begin
            path_rd_en <= next_path_rd_en;
            path_rd_addr <= next_path_rd_addr;
            path_rd_acc <= next_path_rd_acc;
            in_rd_en <= next_in_rd_en;
            in_rd_addr <= next_in_rd_addr;
            in_second <= next_in_second;
            path_wr_en <= next_path_wr_en;
            path_wr_addr <= next_path_wr_addr;
            load_source_bank <= path_rd_en && !path_rd_acc;
            load_acc_bank <= path_rd_en && path_rd_acc;
            load_in_first <= (in_rd_en || att_start) && !in_second;
            load_in_second <= in_rd_en && in_second;
            x_dst_wreg <= next_x_dst_wreg;
            x_dst_stage <= next_x_dst_stage;
            x_dst_leaf <= next_x_dst_leaf;
            x_forward <= next_x_forward;
            x_load_stage <= next_x_load_stage;
            x_acc_flops <= next_x_acc_flops;
            x_acc_chain <= next_x_acc_chain;
            x_combine <= next_x_combine;
            x_wreg_acc <= next_x_wreg_acc;
            x_leaf <= next_x_leaf;
            x_decide <= next_x_decide;
            leaf_valid <= x_leaf;
            if (x_leaf) begin
                leaf_info <= x_leaf_info;
                leaf_last <= x_leaf_last;
            end
        end
    end

    // qualifiers of the enables above
    always_ff @(posedge clk) begin
        x_g <= kind_g;
        x_beta_acc <= next_x_beta_acc;
        x_beta_stage <= next_x_beta_stage;
        x_dst_half <= next_x_dst_half;
        x_acc_shift <= kind_g && next_x_pass && next_x_beta_acc;
        x_combine_stage <= next_x_combine_stage;
        x_combine_last <= next_x_combine_last;
        x_leaf_info <= next_leaf_info;
        x_leaf_last <= leaf_end;
        x_leaf_index <= leaf;
        if (x_leaf) begin
            leaf_index <= x_leaf_index;
        end
        if (next_x_leaf) begin
            for (int r = 0; r < BANK_STAGE; r++) begin
                leaf_tail[r] <= (tail == 4'(r));
            end
        end
    end

    // TREE WALK
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            phase <= TOP;
            kind_g <= 1'b0;
            stage <= '0;
            count <= 7'd1;
            leaf <= '0;
            leaf_first <= 1'b0;
            fs_query_leaf <= '0;
        end else if (active) begin
            running <= 1'b1;
            leaf_first <= att_start;
            if (att_start) begin
                fs_query_leaf <= 9'd1;
            end
            if (!last) begin
                count <= count + 7'd1;
            end else begin
                count <= '0;
                if ((phase == TOP || phase == PASS) && s != 4'd0) begin
                    phase <= PASS;
                    stage <= s - 4'd1;
                    kind_g <= 1'b0;
                end else if (phase == MAT) begin
                    phase <= (s == top_stage) ? TOP : PASS;
                    kind_g <= 1'b1;
                end else if (phase == PASS && info_now) begin
                    phase <= WAIT;
                end else if (leaf_end) begin
                    // back to the parked start state
                    running <= 1'b0;
                    phase <= TOP;
                    kind_g <= 1'b0;
                    count <= 7'd1;
                    leaf <= '0;
                    fs_query_leaf <= '0;
                end else begin
                    leaf <= leaf + 9'd1;
                    leaf_first <= 1'b1;
                    fs_query_leaf <= leaf + 9'd2;
                    stage <= tail;
                    kind_g <= 1'b1;
                    if (tail >= 4'(BANK_STAGE)) begin
                        phase <= MAT;
                    end else begin
                        phase <= (tail == top_stage) ? TOP : PASS;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        info_held <= info_now;
    end

    // An attempt starts only after the previous one has parked the walk.
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(att_start && running));
        end
    end

endmodule
