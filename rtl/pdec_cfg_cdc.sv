// Configuration bundle into clk_dec and counter snapshot back, by a four-phase handshake.
module pdec_cfg_cdc (
    input  logic        clk_reg,
    input  logic        rst_reg_n,
    input  logic        clk_dec,
    input  logic        rst_dec_n,

    input  logic        bundle_send,        // an exchange is wanted
    input  logic [2:0]  bundle_retry,
    input  logic [11:0] bundle_threshold,
    input  logic [1:0]  bundle_select,      // counter for the snapshot
    output logic        bundle_load,        // bundle_* are loaded at this edge
    output logic        bundle_taken,       // the decoder has taken the last loaded bundle
    output logic [31:0] snapshot,           // valid with bundle_taken
    output logic        dec_running,        // decoder out of reset, seen in clk_reg

    output logic        dec_cfg_valid,
    output logic [2:0]  dec_cfg_retry,
    output logic [11:0] dec_cfg_threshold,
    input  logic [31:0] dec_count_candidates,
    input  logic [31:0] dec_count_passed,
    input  logic [31:0] dec_count_retrials,
    input  logic [31:0] dec_count_errors
);

    logic        loading;
    logic        request;
    logic        ack_seen;
    logic [2:0]  hold_retry;
    logic [11:0] hold_threshold;
    logic [1:0]  hold_select;
    logic        request_seen;
    logic        ack;
    logic        take;

    // REGISTER SIDE

    // These two synchronisers have no reset, so their outputs are valid from the first cycle after rst_reg_n
    // is released. The minimum reset length flushes them.
    pdec_sync u_ack_sync (
        .clk   (clk_reg),
        .rst_n (1'b1),
        .d     (ack),
        .q     (ack_seen)
    );

    pdec_sync u_running_sync (
        .clk   (clk_reg),
        .rst_n (1'b1),
        .d     (rst_dec_n),
        .q     (dec_running)
    );

    assign bundle_load = bundle_send && dec_running && !loading && !request && !ack_seen;
    assign bundle_taken = request && ack_seen;

    // The bundle is loaded a cycle before the request rises and is held until the next load, which
    // waits for the acknowledge to fall.
    always_ff @(posedge clk_reg) begin
        if (bundle_load) begin
            hold_retry <= bundle_retry;
            hold_threshold <= bundle_threshold;
            hold_select <= bundle_select;
        end
    end

    // The request is dropped when the decoder is seen in reset. It falls before the decoder can leave
    // reset because both resets last at least four clk_reg cycles.
    always_ff @(posedge clk_reg) begin
        if (!rst_reg_n) begin
            loading <= 1'b0;
            request <= 1'b0;
        end else begin
            loading <= bundle_load;
            request <= dec_running && (loading || (request && !ack_seen));
        end
    end

    // DECODER SIDE

    pdec_sync u_request_sync (
        .clk   (clk_dec),
        .rst_n (rst_dec_n),
        .d     (request),
        .q     (request_seen)
    );

    assign take = request_seen && !ack;

    always_ff @(posedge clk_dec) begin
        if (!rst_dec_n) begin
            ack <= 1'b0;
            dec_cfg_valid <= 1'b0;
        end else begin
            ack <= request_seen;
            dec_cfg_valid <= dec_cfg_valid || take;
        end
    end

    // Bundle and snapshot
    always_ff @(posedge clk_dec) begin
        if (take) begin
            dec_cfg_retry <= hold_retry;
            dec_cfg_threshold <= hold_threshold;
            case (hold_select)
                2'd0: snapshot <= dec_count_candidates;
                2'd1: snapshot <= dec_count_passed;
                2'd2: snapshot <= dec_count_retrials;
                default: snapshot <= dec_count_errors;
            endcase
        end
    end

    // HANDSHAKE CHECKS

    // Register side: a request starts from a free channel with its bundle loaded a cycle ahead
    assert property (@(posedge clk_reg) disable iff (!rst_reg_n) $rose(request) |-> $past(loading));
    assert property (@(posedge clk_reg) disable iff (!rst_reg_n) loading |-> !request && !ack_seen);
    assert property (@(posedge clk_reg) disable iff (!rst_reg_n)
                     request |-> $stable({hold_retry, hold_threshold, hold_select}));
    assert property (@(posedge clk_reg) disable iff (!rst_reg_n) $fell(request) |-> $past(ack_seen || !dec_running));

    // Decoder side: the acknowledge follows the synchronised request
    assert property (@(posedge clk_dec) disable iff (!rst_dec_n) $rose(ack) |-> $past(take));
    assert property (@(posedge clk_dec) disable iff (!rst_dec_n) $fell(ack) |-> $past(!request_seen));

    // Across the clocks: the decoder never takes a bundle from a request that has already fallen, and a
    // bundle is never reloaded while the decoder side still holds a request or an acknowledge.
    assert property (@(posedge clk_dec) disable iff (!rst_dec_n || !rst_reg_n) take |-> request);
    assert property (@(posedge clk_reg) disable iff (!rst_reg_n) bundle_load |-> !request_seen && !ack);

endmodule
