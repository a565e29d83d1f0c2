// Successive-cancellation engine for eight list paths in lockstep.
module pdec_sc_engine #(
    parameter int P = 8
) (
    input  logic        clk,
    input  logic        clk_mem,
    input  logic        rst_n,
    input  logic        att_start,
    input  logic [3:0]  dec_n,
    input  logic        dec_bank,
    output logic        in_rd_en,
    output logic        in_rd_bank,
    output logic [5:0]  in_rd_addr,
    input  logic [63:0] in_rd_data,
    output logic [8:0]  fs_query_leaf,
    input  logic        fs_query_info,
    output logic        leaf_valid,
    output logic        leaf_info,
    output logic        leaf_last,
    output logic [8:0]  leaf_index,
    output logic [63:0] leaf_llr,
    input  logic        dec_valid,
    input  logic [23:0] dec_parent,
    input  logic [7:0]  dec_bit
);

    localparam int BANK_STAGE = $clog2(2 * P) + 1;
    localparam int PSUM_BITS  = (1 << BANK_STAGE) - 1;    // left-child partial sums of stages below b
    localparam int CHAIN_BITS = (1 << (BANK_STAGE + 1)) - 1;
    localparam int LLR_FLOPS  = (1 << BANK_STAGE) - 2;    // LLRs of stages 1 to b - 1

    // SCHEDULE
    logic                  schedule_in_rd_en;
    logic                  path_rd_en;
    logic [5:0]            path_rd_addr;
    logic [1:0]            path_wr_en;
    logic [5:0]            path_wr_addr;
    logic                  load_source_bank;
    logic                  load_acc_bank;
    logic                  load_in_first;
    logic                  load_in_second;
    logic                  x_g;
    logic                  x_beta_acc;
    logic [BANK_STAGE-2:0] x_beta_stage;
    logic                  x_dst_wreg;
    logic [BANK_STAGE-1:1] x_dst_stage;
    logic                  x_dst_half;
    logic                  x_dst_leaf;
    logic                  x_forward;
    logic [BANK_STAGE-1:1] x_load_stage;
    logic                  x_acc_shift;
    logic                  x_acc_flops;
    logic                  x_acc_chain;
    logic                  x_combine;
    logic [7:BANK_STAGE]   x_combine_stage;
    logic                  x_combine_last;
    logic                  x_wreg_acc;
    logic                  x_leaf;
    logic                  x_decide;
    logic [BANK_STAGE-1:0] leaf_tail;
    logic                  set_llr;
    logic [3:0]            set_llr_stage;
    logic                  set_psum;
    logic [3:0]            set_psum_stage;
    logic                  read_psum;
    logic [3:0]            read_stage;
    logic                  decide;

    pdec_sc_schedule #(.P(P)) u_schedule (
        .clk              (clk),
        .rst_n            (rst_n),
        .att_start        (att_start),
        .dec_n            (dec_n),
        .fs_query_leaf    (fs_query_leaf),
        .fs_query_info    (fs_query_info),
        .path_rd_en       (path_rd_en),
        .path_rd_addr     (path_rd_addr),
        .in_rd_en         (schedule_in_rd_en),
        .in_rd_addr       (in_rd_addr),
        .path_wr_en       (path_wr_en),
        .path_wr_addr     (path_wr_addr),
        .load_source_bank (load_source_bank),
        .load_acc_bank    (load_acc_bank),
        .load_in_first    (load_in_first),
        .load_in_second   (load_in_second),
        .x_g              (x_g),
        .x_beta_acc       (x_beta_acc),
        .x_beta_stage     (x_beta_stage),
        .x_dst_wreg       (x_dst_wreg),
        .x_dst_stage      (x_dst_stage),
        .x_dst_half       (x_dst_half),
        .x_dst_leaf       (x_dst_leaf),
        .x_forward        (x_forward),
        .x_load_stage     (x_load_stage),
        .x_acc_shift      (x_acc_shift),
        .x_acc_flops      (x_acc_flops),
        .x_acc_chain      (x_acc_chain),
        .x_combine        (x_combine),
        .x_combine_stage  (x_combine_stage),
        .x_combine_last   (x_combine_last),
        .x_wreg_acc       (x_wreg_acc),
        .x_leaf           (x_leaf),
        .x_decide         (x_decide),
        .leaf_tail        (leaf_tail),
        .set_llr          (set_llr),
        .set_llr_stage    (set_llr_stage),
        .set_psum         (set_psum),
        .set_psum_stage   (set_psum_stage),
        .read_psum        (read_psum),
        .read_stage       (read_stage),
        .leaf_valid       (leaf_valid),
        .leaf_info        (leaf_info),
        .leaf_last        (leaf_last),
        .leaf_index       (leaf_index)
    );

    // The first input word is read in the start cycle itself, ahead of the registered schedule.
    assign in_rd_en = schedule_in_rd_en | att_start;
    assign in_rd_bank = dec_bank;

    assign decide = x_decide & dec_valid;

    // The list unit answers an information leaf in cycle x + 5 and nothing else.
    always @(posedge clk) begin
        if (rst_n) begin
            assert (dec_valid == x_decide);
        end
    end

    // POINTERS AND CROSSBAR
    logic [63:0]   select;
    logic [1023:0] source;
    logic [1023:0] route;

    pdec_pointer_table #(.P(P)) u_pointer_table (
        .clk            (clk),
        .copy           (decide),
        .parent         (dec_parent),
        .set_llr        (set_llr),
        .set_llr_stage  (set_llr_stage),
        .set_psum       (set_psum),
        .set_psum_stage (set_psum_stage),
        .read_psum      (read_psum),
        .read_stage     (read_stage),
        .select         (select)
    );

    pdec_crossbar u_crossbar (
        .source (source),
        .select (select),
        .route  (route)
    );

    // INPUT WORD PAIR
    logic [63:0] in_first;

    always_ff @(posedge clk) begin
        if (load_in_first) begin
            in_first <= in_rd_data;
        end
    end

    // PATHS
    logic [7:0][PSUM_BITS-1:0] psum_flops;

    // partial sums of the right chain ending in a 0 leaf, stage r at bit 2^r - 1
    function automatic logic [CHAIN_BITS-1:0] chain(input logic [PSUM_BITS-1:0] flops);
        logic [CHAIN_BITS-1:0] sums;
        sums = '0;
        for (int r = 0; r < BANK_STAGE; r++) begin
            for (int i = 0; i < (1 << r); i++) begin
                sums[(1 << (r + 1)) - 1 + i] = flops[(1 << r) - 1 + i] ^ sums[(1 << r) - 1 + i];
                sums[(1 << (r + 1)) - 1 + (1 << r) + i] = sums[(1 << r) - 1 + i];
            end
        end
        chain = sums;
    endfunction

    for (genvar l = 0; l < 8; l++) begin : u_path
        logic [127:0]           bank_data;        // bank 1 in the upper half
        logic [127:0]           source_q;
        logic [127:0]           acc;
        logic [127:0]           wreg;
        logic                   last_bit;
        logic [8*P-1:0]         llr_out;
        logic [P-1:0]           beta;
        logic [127:0]           xo;
        logic [CHAIN_BITS-1:0]  chain_sums;
        logic [127:0]           combined;
        logic [127:0]           forwarded;
        logic [127:0]           stored;
        logic [PSUM_BITS-1:0]   parent_psum;

        logic [8*LLR_FLOPS-1:0] llr_flops;     // stage r at LLR 2^r - 2

        for (genvar h = 0; h < 2; h++) begin : u_bank
            pdec_sram_2p_64x64 u_sram (
                .clk     (clk_mem),
                .rd_en   (path_rd_en),
                .rd_addr (path_rd_addr),
                .rd_data (bank_data[64*h +: 64]),
                .wr_en   (path_wr_en[h]),
                .wr_addr (path_wr_addr),
                .wr_data (wreg[64*h +: 64]),
                .wr_mask ({64{1'b1}})
            );
        end

        assign source[128*l +: 128] = source_q;
        assign xo = route[128*l +: 128];

        // F/G LANES
        always_comb begin
            for (int k = 0; k < P; k++) begin
                beta[k] = x_beta_acc & acc[k];
                for (int r = 0; r <= BANK_STAGE - 2; r++) begin
                    if (k < (1 << r)) begin
                        beta[k] = beta[k] | (x_beta_stage[r] & psum_flops[l][(1 << r) - 1 + k]);
                    end
                end
            end
        end

        for (genvar k = 0; k < P; k++) begin : u_fg
            pdec_fg_unit u_lane (
                .llr_a   (xo[8*k +: 8]),
                .llr_b   (xo[64 + 8*k +: 8]),
                .beta    (beta[k]),
                .g_mode  (x_g),
                .llr_out (llr_out[8*k +: 8])
            );
        end

        // LOWER-STAGE LLR FLOPS
        always_ff @(posedge clk) begin
            for (int r = 1; r < BANK_STAGE - 1; r++) begin
                for (int i = 0; i < (1 << r); i++) begin
                    if (x_dst_stage[r]) begin
                        llr_flops[8*((1 << r) - 2 + i) +: 8] <= llr_out[8*i +: 8];
                    end
                end
            end
            for (int i = 0; i < P; i++) begin
                if (x_dst_stage[BANK_STAGE-1] && !x_dst_half) begin
                    llr_flops[8*(2*P - 2 + i) +: 8] <= llr_out[8*i +: 8];
                end
                if (x_dst_stage[BANK_STAGE-1] && x_dst_half) begin
                    llr_flops[8*(3*P - 2 + i) +: 8] <= llr_out[8*i +: 8];
                end
            end
        end

        // first half of a vector from lane 0, second half from lane 8
        always_comb begin
            forwarded = '0;
            stored = '0;
            for (int r = 1; r < BANK_STAGE; r++) begin
                for (int i = 0; i < (1 << r); i++) begin
                    if (i < (1 << (r - 1))) begin
                        if (r < BANK_STAGE - 1) begin
                            forwarded[8*i +: 8] = forwarded[8*i +: 8] | ({8{x_dst_stage[r]}} & llr_out[8*i +: 8]);
                        end
                        stored[8*i +: 8] = stored[8*i +: 8]
                                           | ({8{x_load_stage[r]}} & llr_flops[8*((1 << r) - 2 + i) +: 8]);
                    end else begin
                        if (r < BANK_STAGE - 1) begin
                            forwarded[8*(8 + i - (1 << (r - 1))) +: 8] = forwarded[8*(8 + i - (1 << (r - 1))) +: 8]
                                                                       | ({8{x_dst_stage[r]}} & llr_out[8*i +: 8]);
                        end
                        stored[8*(8 + i - (1 << (r - 1))) +: 8] = stored[8*(8 + i - (1 << (r - 1))) +: 8]
                                                                | ({8{x_load_stage[r]}}
                                                                   & llr_flops[8*((1 << r) - 2 + i) +: 8]);
                    end
                end
            end
        end

        // CROSSBAR SOURCE
        if (P == 8) begin : g_source
            always_ff @(posedge clk) begin
                if (load_source_bank) begin
                    source_q <= bank_data;
                end else if (load_in_second) begin
                    source_q <= {in_rd_data, in_first};
                end else if (x_forward) begin
                    source_q <= forwarded;
                end else if (|x_load_stage) begin
                    source_q <= stored;
                end
            end
        end else begin : g_source
            // the second f/g cycle of a word pair takes lanes 4 to 7 at P = 4
            always_ff @(posedge clk) begin
                if (load_source_bank) begin
                    source_q <= bank_data;
                end else if (load_in_second) begin
                    source_q <= {in_rd_data, in_first};
                end else if (x_forward) begin
                    source_q <= forwarded;
                end else if (|x_load_stage) begin
                    source_q <= stored;
                end else if ((x_dst_wreg || x_dst_stage[BANK_STAGE-1]) && !x_dst_half) begin
                    source_q <= {32'b0, source_q[127:96], 32'b0, source_q[63:32]};
                end
            end
        end

        // PARTIAL SUMS
        assign chain_sums = chain(psum_flops[l]);

        always_comb begin
            combined = '0;
            for (int r = BANK_STAGE; r <= 7; r++) begin
                if (x_combine_stage[r]) begin
                    for (int i = 0; i < (1 << r); i++) begin
                        combined[i] = xo[i] ^ acc[i];
                        if (r < 7) begin
                            combined[(1 << r) + i] = acc[i];
                        end
                    end
                end
            end
        end

        always_ff @(posedge clk) begin
            if (load_acc_bank) begin
                acc <= bank_data;
            end else if (x_acc_flops) begin
                acc <= 128'(psum_flops[l][PSUM_BITS-1 -: (1 << (BANK_STAGE - 1))]);
            end else if (x_acc_chain) begin
                acc <= 128'(chain_sums[CHAIN_BITS-1 -: (1 << BANK_STAGE)] ^ {(1 << BANK_STAGE){last_bit}});
            end else if (x_combine && !x_combine_last) begin
                acc <= combined;
            end else if (x_acc_shift) begin
                acc <= acc >> P;
            end
        end

        always_comb begin
            parent_psum = psum_flops[l];
            for (int m = 0; m < 8; m++) begin
                if (dec_parent[3*l +: 3] == 3'(m)) begin
                    parent_psum = psum_flops[m];
                end
            end
            for (int r = 0; r < BANK_STAGE; r++) begin
                for (int i = 0; i < (1 << r); i++) begin
                    parent_psum[(1 << r) - 1 + i] = parent_psum[(1 << r) - 1 + i] ^ (leaf_tail[r] & dec_bit[l]);
                end
            end
        end

        // An information leaf copies the parent's flops and adds its own bit, a frozen one adds 0.
        always_ff @(posedge clk) begin
            if (decide) begin
                psum_flops[l] <= parent_psum;
                last_bit <= dec_bit[l];
            end else if (x_leaf) begin
                for (int r = 0; r < BANK_STAGE; r++) begin
                    for (int i = 0; i < (1 << r); i++) begin
                        if (leaf_tail[r]) begin
                            psum_flops[l][(1 << r) - 1 + i] <= chain_sums[(1 << r) - 1 + i];
                        end
                    end
                end
                last_bit <= 1'b0;
            end
        end

        // WRITE DATA
        if (P == 8) begin : g_wreg
            always_ff @(posedge clk) begin
                if (x_dst_wreg) begin
                    wreg <= {llr_out, llr_out};
                end else if (x_combine && x_combine_last) begin
                    wreg <= combined;
                end else if (x_wreg_acc) begin
                    wreg <= acc;
                end
            end
        end else begin : g_wreg
            // two f/g cycles fill one word at P = 4
            always_ff @(posedge clk) begin
                if (x_dst_wreg && !x_dst_half) begin
                    wreg[31:0] <= llr_out;
                    wreg[95:64] <= llr_out;
                end else if (x_dst_wreg) begin
                    wreg[63:32] <= llr_out;
                    wreg[127:96] <= llr_out;
                end else if (x_combine && x_combine_last) begin
                    wreg <= combined;
                end else if (x_wreg_acc) begin
                    wreg <= acc;
                end
            end
        end

        // LEAF LLR
        always_ff @(posedge clk) begin
            if (x_dst_leaf) begin
                leaf_llr[8*l +: 8] <= llr_out[7:0];
            end
        end
    end

endmodule
