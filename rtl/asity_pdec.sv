// NR downlink-control polar decoder, CRC-aided list-8 successive cancellation with flip retrials.
module asity_pdec #(
    parameter int P = 4
) (
    input  logic        clk_dec,
    input  logic        clk_reg,
    input  logic        rst_dec_n,
    input  logic        rst_reg_n,

    input  logic        llr_valid,
    input  logic        llr_last,
    input  logic [47:0] llr_data,
    input  logic [39:0] llr_desc,
    output logic        llr_ready,

    output logic        res_valid,
    output logic        res_first,
    output logic [31:0] res_data,

    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

    // RESETS
    logic dec_rst_n;
    logic reg_rst_n;

    pdec_reset_sync u_reset_sync_dec (
        .clk         (clk_dec),
        .rst_n_async (rst_dec_n),
        .scan_mode   (scan_mode),
        .rst_n       (dec_rst_n)
    );

    pdec_reset_sync u_reset_sync_reg (
        .clk         (clk_reg),
        .rst_n_async (rst_reg_n),
        .scan_mode   (scan_mode),
        .rst_n       (reg_rst_n)
    );

    // REGISTER PORT AND CROSSING
    logic        bundle_send;
    logic [2:0]  bundle_retry;
    logic [11:0] bundle_threshold;
    logic [1:0]  bundle_select;
    logic        bundle_load;
    logic        bundle_taken;
    logic [31:0] snapshot;
    logic        dec_running;

    logic        cfg_valid;
    logic [2:0]  cfg_retry;
    logic [11:0] cfg_threshold;
    logic [31:0] count_candidates;
    logic [31:0] count_passed;
    logic [31:0] count_retrials;
    logic [31:0] count_errors;

    pdec_regs #(
        .P (P)
    ) u_regs (
        .clk              (clk_reg),
        .rst_n            (reg_rst_n),
        .reg_req          (reg_req),
        .reg_we           (reg_we),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_ack          (reg_ack),
        .reg_rdata        (reg_rdata),
        .bundle_send      (bundle_send),
        .bundle_retry     (bundle_retry),
        .bundle_threshold (bundle_threshold),
        .bundle_select    (bundle_select),
        .bundle_load      (bundle_load),
        .bundle_taken     (bundle_taken),
        .snapshot         (snapshot),
        .dec_running      (dec_running)
    );

    pdec_cfg_cdc u_cfg_cdc (
        .clk_reg              (clk_reg),
        .rst_reg_n            (reg_rst_n),
        .clk_dec              (clk_dec),
        .rst_dec_n            (dec_rst_n),
        .bundle_send          (bundle_send),
        .bundle_retry         (bundle_retry),
        .bundle_threshold     (bundle_threshold),
        .bundle_select        (bundle_select),
        .bundle_load          (bundle_load),
        .bundle_taken         (bundle_taken),
        .snapshot             (snapshot),
        .dec_running          (dec_running),
        .dec_cfg_valid        (cfg_valid),
        .dec_cfg_retry        (cfg_retry),
        .dec_cfg_threshold    (cfg_threshold),
        .dec_count_candidates (count_candidates),
        .dec_count_passed     (count_passed),
        .dec_count_retrials   (count_retrials),
        .dec_count_errors     (count_errors)
    );

    // FRONT END
    logic        eng_free_ahead;
    logic        res_reserved_ahead;
    logic        bank_release;
    logic        bank_release_id;

    logic        front_start;
    logic        front_drop;
    logic        front_beat;
    logic        front_final;
    logic        front_bank;
    logic [2:0]  front_size;
    logic [10:0] front_e;
    logic [7:0]  front_k;
    logic        front_puncture;
    logic        front_shorten;
    logic        rr_ready_ahead;
    logic        fs_done;
    logic [9:0]  fs_rank;

    logic        cand_valid;
    logic        cand_bank;
    logic [3:0]  cand_n;
    logic [10:0] cand_e;
    logic [7:0]  cand_k;
    logic [15:0] cand_rnti;
    logic [1:0]  cand_tag;
    logic [2:0]  cand_retry;
    logic [11:0] cand_threshold;
    logic [9:0]  cand_rank;

    logic        err_valid;
    logic        err_fixed;
    logic        err_desc;
    logic        err_proto;
    logic [1:0]  err_tag;
    logic [7:0]  err_k;

    pdec_llr_in u_llr_in (
        .clk                (clk_dec),
        .rst_n              (dec_rst_n),
        .llr_valid          (llr_valid),
        .llr_last           (llr_last),
        .llr_desc           (llr_desc),
        .llr_ready          (llr_ready),
        .cfg_valid          (cfg_valid),
        .cfg_retry          (cfg_retry),
        .cfg_threshold      (cfg_threshold),
        .eng_free_ahead     (eng_free_ahead),
        .res_reserved_ahead (res_reserved_ahead),
        .bank_release       (bank_release),
        .bank_release_id    (bank_release_id),
        .front_start        (front_start),
        .front_drop         (front_drop),
        .front_beat         (front_beat),
        .front_final        (front_final),
        .front_bank         (front_bank),
        .front_size         (front_size),
        .front_e            (front_e),
        .front_k            (front_k),
        .front_puncture     (front_puncture),
        .front_shorten      (front_shorten),
        .rr_ready_ahead     (rr_ready_ahead),
        .fs_done            (fs_done),
        .fs_rank            (fs_rank),
        .cand_valid         (cand_valid),
        .cand_bank          (cand_bank),
        .cand_n             (cand_n),
        .cand_e             (cand_e),
        .cand_k             (cand_k),
        .cand_rnti          (cand_rnti),
        .cand_tag           (cand_tag),
        .cand_retry         (cand_retry),
        .cand_threshold     (cand_threshold),
        .cand_rank          (cand_rank),
        .err_valid          (err_valid),
        .err_fixed          (err_fixed),
        .err_desc           (err_desc),
        .err_proto          (err_proto),
        .err_tag            (err_tag),
        .err_k              (err_k)
    );

    logic        in_rd_en;
    logic        in_rd_bank;
    logic [5:0]  in_rd_addr;
    logic [63:0] in_rd_data;

    pdec_rate_recovery u_rate_recovery (
        .clk            (clk_dec),
        .rst_n          (dec_rst_n),
        .llr_data       (llr_data),
        .front_start    (front_start),
        .front_drop     (front_drop),
        .front_beat     (front_beat),
        .front_final    (front_final),
        .front_bank     (front_bank),
        .front_size     (front_size),
        .front_e        (front_e),
        .front_puncture (front_puncture),
        .front_shorten  (front_shorten),
        .rr_ready_ahead (rr_ready_ahead),
        .eng_rd_en      (in_rd_en),
        .eng_rd_bank    (in_rd_bank),
        .eng_rd_addr    (in_rd_addr),
        .eng_rd_data    (in_rd_data)
    );

    logic        launch;
    logic [3:0]  waiting_n;
    logic [10:0] waiting_e;
    logic [7:0]  waiting_k;
    logic [3:0]  dec_n;
    logic [7:0]  dec_k;
    logic [15:0] dec_rnti;
    logic [9:0]  dec_rank;
    logic        dec_bank;
    logic [8:0]  fs_query_leaf;
    logic        fs_query_info;

    pdec_frozen_set u_frozen_set (
        .clk            (clk_dec),
        .rst_n          (dec_rst_n),
        .front_start    (front_start),
        .front_size     (front_size),
        .front_e        (front_e),
        .front_k        (front_k),
        .front_puncture (front_puncture),
        .front_shorten  (front_shorten),
        .fs_done        (fs_done),
        .fs_rank        (fs_rank),
        .launch         (launch),
        .waiting_n      (waiting_n),
        .waiting_e      (waiting_e),
        .waiting_k      (waiting_k),
        .dec_rank       (dec_rank),
        .query_leaf     (fs_query_leaf),
        .query_info     (fs_query_info)
    );

    // CANDIDATE AND ATTEMPT CONTROL
    logic        eng_clk_en;
    logic        att_start;
    logic        att_first;
    logic        att_flip;
    logic [7:0]  att_flip_k;
    logic        att_pass;
    logic [2:0]  att_slot;
    logic [11:0] att_metric;
    logic        gap_valid;
    logic [7:0]  gap_k;
    logic [11:0] gap_margin;
    logic [8:0]  gap_leaf;
    logic        tb_start;
    logic [2:0]  tb_slot;
    logic        win_valid;
    logic [8:0]  win_delay;
    logic [2:0]  win_beats;
    logic [31:0] win_status;

    pdec_retry_ctrl #(
        .P (P)
    ) u_retry_ctrl (
        .clk             (clk_dec),
        .clk_mem         (clk_dec),
        .rst_n           (dec_rst_n),
        .cand_valid      (cand_valid),
        .cand_bank       (cand_bank),
        .cand_n          (cand_n),
        .cand_e          (cand_e),
        .cand_k          (cand_k),
        .cand_rnti       (cand_rnti),
        .cand_tag        (cand_tag),
        .cand_retry      (cand_retry),
        .cand_threshold  (cand_threshold),
        .cand_rank       (cand_rank),
        .eng_free_ahead  (eng_free_ahead),
        .bank_release    (bank_release),
        .bank_release_id (bank_release_id),
        .launch          (launch),
        .waiting_n       (waiting_n),
        .waiting_e       (waiting_e),
        .waiting_k       (waiting_k),
        .dec_n           (dec_n),
        .dec_k           (dec_k),
        .dec_rnti        (dec_rnti),
        .dec_rank        (dec_rank),
        .dec_bank        (dec_bank),
        .eng_clk_en      (eng_clk_en),
        .att_start       (att_start),
        .att_first       (att_first),
        .att_flip        (att_flip),
        .att_flip_k      (att_flip_k),
        .att_pass        (att_pass),
        .att_slot        (att_slot),
        .att_metric      (att_metric),
        .gap_valid       (gap_valid),
        .gap_k           (gap_k),
        .gap_margin      (gap_margin),
        .gap_leaf        (gap_leaf),
        .tb_start        (tb_start),
        .tb_slot         (tb_slot),
        .win_valid       (win_valid),
        .win_delay       (win_delay),
        .win_beats       (win_beats),
        .win_status      (win_status)
    );

    // ENGINE CLOCK
    logic clk_engine;

    pdec_clock_gate u_engine_clock_gate (
        .clk         (clk_dec),
        .enable      (eng_clk_en),
        .test_enable (scan_en),
        .clk_gated   (clk_engine)
    );

    // SC ENGINE AND LIST UNIT
    logic        leaf_valid;
    logic        leaf_info;
    logic        leaf_last;
    logic [8:0]  leaf_index;
    logic [63:0] leaf_llr;
    logic        dec_valid;
    logic [23:0] dec_parent;
    logic [7:0]  dec_bit;
    logic        trace_wr_en;
    logic [7:0]  trace_wr_addr;
    logic [31:0] trace_wr_data;

    pdec_sc_engine #(
        .P (P)
    ) u_sc_engine (
        .clk           (clk_engine),
        .clk_mem       (clk_dec),
        .rst_n         (dec_rst_n),
        .att_start     (att_start),
        .dec_n         (dec_n),
        .dec_bank      (dec_bank),
        .in_rd_en      (in_rd_en),
        .in_rd_bank    (in_rd_bank),
        .in_rd_addr    (in_rd_addr),
        .in_rd_data    (in_rd_data),
        .fs_query_leaf (fs_query_leaf),
        .fs_query_info (fs_query_info),
        .leaf_valid    (leaf_valid),
        .leaf_info     (leaf_info),
        .leaf_last     (leaf_last),
        .leaf_index    (leaf_index),
        .leaf_llr      (leaf_llr),
        .dec_valid     (dec_valid),
        .dec_parent    (dec_parent),
        .dec_bit       (dec_bit)
    );

    pdec_list_unit u_list_unit (
        .clk           (clk_engine),
        .rst_n         (dec_rst_n),
        .att_start     (att_start),
        .att_first     (att_first),
        .att_flip      (att_flip),
        .att_flip_k    (att_flip_k),
        .dec_k         (dec_k),
        .dec_rnti      (dec_rnti),
        .leaf_valid    (leaf_valid),
        .leaf_info     (leaf_info),
        .leaf_last     (leaf_last),
        .leaf_index    (leaf_index),
        .leaf_llr      (leaf_llr),
        .dec_valid     (dec_valid),
        .dec_parent    (dec_parent),
        .dec_bit       (dec_bit),
        .trace_wr_en   (trace_wr_en),
        .trace_wr_addr (trace_wr_addr),
        .trace_wr_data (trace_wr_data),
        .gap_valid     (gap_valid),
        .gap_k         (gap_k),
        .gap_margin    (gap_margin),
        .gap_leaf      (gap_leaf),
        .att_pass      (att_pass),
        .att_slot      (att_slot),
        .att_metric    (att_metric)
    );

    // TRACEBACK AND RESULTS
    logic         tb_done;
    logic [139:0] tb_payload;

    pdec_traceback u_traceback (
        .clk           (clk_dec),
        .clk_mem       (clk_dec),
        .rst_n         (dec_rst_n),
        .trace_wr_en   (trace_wr_en),
        .trace_wr_addr (trace_wr_addr),
        .trace_wr_data (trace_wr_data),
        .tb_start      (tb_start),
        .tb_slot       (tb_slot),
        .tb_k          (dec_k),
        .tb_done       (tb_done),
        .tb_payload    (tb_payload)
    );

    pdec_result_out u_result_out (
        .clk                (clk_dec),
        .rst_n              (dec_rst_n),
        .win_valid          (win_valid),
        .win_delay          (win_delay),
        .win_beats          (win_beats),
        .win_status         (win_status),
        .tb_done            (tb_done),
        .tb_payload         (tb_payload),
        .err_valid          (err_valid),
        .err_fixed          (err_fixed),
        .err_desc           (err_desc),
        .err_proto          (err_proto),
        .err_tag            (err_tag),
        .err_k              (err_k),
        .res_reserved_ahead (res_reserved_ahead),
        .res_valid          (res_valid),
        .res_first          (res_first),
        .res_data           (res_data),
        .count_candidates   (count_candidates),
        .count_passed       (count_passed),
        .count_retrials     (count_retrials),
        .count_errors       (count_errors)
    );

    // SCAN
    // The chains are stitched after placement; until then the outputs are held low.
    assign scan_out = '0;

endmodule
