// Register file and request/acknowledge port on clk_reg.
module pdec_regs #(
    parameter int P = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    output logic        bundle_send,
    output logic [2:0]  bundle_retry,
    output logic [11:0] bundle_threshold,
    output logic [1:0]  bundle_select,
    input  logic        bundle_load,
    input  logic        bundle_taken,
    input  logic [31:0] snapshot,
    input  logic        dec_running
);

    localparam logic [1:0] IDLE = 2'd0;     // no access in hand
    localparam logic [1:0] WAIT = 2'd1;     // access waits for the next bundle load
    localparam logic [1:0] SERVE = 2'd2;    // access waits for the loaded bundle to be taken

    logic [2:0]  retry;
    logic [11:0] threshold;
    logic        in_force;      // the decoder holds the values of every completed write
    logic        blocked;       // no bundle taken since rst_n
    logic [1:0]  phase;
    logic        ack_q;
    logic        new_access;
    logic        config_write;
    logic        counter_read;
    logic        finish;
    logic [31:0] local_data;

    // ACCESS DECODE

    assign config_write = reg_we && (reg_addr == 8'h01 || reg_addr == 8'h02);
    assign counter_read = !reg_we && reg_addr[7:2] == 6'd1;

    // After rst_n no access completes until the decoder has taken a bundle, unless it is in reset.
    assign new_access = reg_req && !ack_q && phase == IDLE && (!blocked || !dec_running);

    // An access that needs the decoder completes when its bundle is taken, or at once in decoder reset.
    always_comb begin
        case (phase)
            IDLE: finish = new_access && !((config_write || counter_read) && dec_running);
            WAIT: finish = !dec_running;
            default: finish = !dec_running || bundle_taken;
        endcase
    end

    always_comb begin
        case (reg_addr)
            8'h00: local_data = 32'h50DC_0000 + 32'(P);
            8'h01: local_data = {29'd0, retry};
            8'h02: local_data = {20'd0, threshold};
            8'h03: local_data = {30'd0, dec_running, in_force};
            default: local_data = 32'd0;
        endcase
    end

    // REGISTERS

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            retry <= 3'd0;
            threshold <= 12'hFFF;
        end else if (new_access && reg_we) begin
            if (reg_addr == 8'h01) begin
                retry <= reg_wdata[2:0];
            end
            if (reg_addr == 8'h02) begin
                threshold <= reg_wdata[11:0];
            end
        end
    end

    // BUNDLE STATE

    // A decoder seen in reset has lost its copy, so the bundle is sent again once it runs.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_force <= 1'b0;
            blocked <= 1'b1;
        end else begin
            if (!dec_running) begin
                in_force <= 1'b0;
            end else if (bundle_taken) begin
                in_force <= 1'b1;
            end
            if (bundle_taken) begin
                blocked <= 1'b0;
            end
        end
    end

    assign bundle_send = !in_force || phase == WAIT;
    assign bundle_retry = retry;
    assign bundle_threshold = threshold;
    assign bundle_select = reg_addr[1:0];

    // ACCESS SEQUENCE

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase <= IDLE;
        end else begin
            case (phase)
                IDLE: begin
                    if (new_access && !finish) begin
                        phase <= WAIT;
                    end
                end
                WAIT: begin
                    if (finish) begin
                        phase <= IDLE;
                    end else if (bundle_load) begin
                        phase <= SERVE;
                    end
                end
                default: begin
                    if (finish) begin
                        phase <= IDLE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ack_q <= 1'b0;
        end else begin
            ack_q <= finish;
        end
    end

    // A counter read of a decoder in reset returns 0.
    always_ff @(posedge clk) begin
        if (finish) begin
            if (phase == IDLE) begin
                reg_rdata <= local_data;
            end else if (dec_running) begin
                reg_rdata <= snapshot;
            end else begin
                reg_rdata <= 32'd0;
            end
        end
    end

    // The reset falls asynchronously, so the acknowledge drops with the pin.
    assign reg_ack = ack_q && rst_n;

    // PORT CHECKS

    assert property (@(posedge clk) disable iff (!rst_n) ack_q |=> !ack_q);
    assert property (@(posedge clk) disable iff (!rst_n) ack_q |-> $past(reg_req));
    assert property (@(posedge clk) disable iff (!rst_n) phase != IDLE |-> !ack_q);

endmodule
