// Result beats at their scheduled cycles, error statuses and the result counters.
module pdec_result_out (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         win_valid,
    input  logic [8:0]   win_delay,
    input  logic [2:0]   win_beats,
    input  logic [31:0]  win_status,
    input  logic         tb_done,
    input  logic [139:0] tb_payload,
    input  logic         err_valid,
    input  logic         err_fixed,
    input  logic         err_desc,
    input  logic         err_proto,
    input  logic [1:0]   err_tag,
    input  logic [7:0]   err_k,
    output logic         res_reserved_ahead,
    output logic         res_valid,
    output logic         res_first,
    output logic [31:0]  res_data,
    output logic [31:0]  count_candidates,
    output logic [31:0]  count_passed,
    output logic [31:0]  count_retrials,
    output logic [31:0]  count_errors
);

    // The front takes no first beat while a protocol error waits, so one waits at most.
    localparam int QUEUE_DEPTH = 4;

    // decoded window
    logic        win_active;
    logic [8:0]  win_count;         // cycles from this one to the last beat
    logic [2:0]  win_length;
    logic [31:0] win_word;
    logic [8:0]  win_status_count;
    logic [8:0]  win_ahead_top;
    logic        win_next;
    logic        win_status_next;
    logic [2:0]  payload_index;
    logic [159:0] payload;
    logic [31:0] payload_slice;
    logic [31:0] payload_word;

    // error statuses as {K, tag, protocol, descriptor}
    logic        error_valid;
    logic        error_fixed;
    logic [11:0] error_fields;
    logic        fixed_valid;
    logic [11:0] fixed_fields;
    logic [11:0] queue [QUEUE_DEPTH];
    logic [1:0]  queue_write;
    logic [1:0]  queue_read;
    logic [2:0]  queue_count;
    logic        queue_push;
    logic        queue_pop;
    logic [11:0] send_fields;

    logic        res_valid_q;
    logic        status_sent;

    // DECODED WINDOW

    // A window opens at win_valid and its status goes out win_delay cycles later, followed by the payload.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            win_active <= 1'b0;
        end else if (win_valid) begin
            win_active <= 1'b1;
        end else if (win_active && win_count == 9'd1) begin
            win_active <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (win_valid) begin
            win_count <= win_delay + {6'd0, win_beats} - 9'd1;
            win_length <= win_beats;
            win_word <= win_status;
        end else if (win_active) begin
            win_count <= win_count - 9'd1;
        end
    end

    assign win_status_count = {6'd0, win_length} + 9'd1;
    assign win_ahead_top = {6'd0, win_length} + 9'd6;
    assign win_next = win_active && (win_count <= win_status_count);
    assign win_status_next = win_active && (win_count == win_status_count);

    // Payload bit a_j goes to bit 31 - (j mod 32) of beat 1 + j / 32.
    assign payload = {20'd0, tb_payload};
    assign payload_index = win_length - win_count[2:0];

    always_comb begin
        payload_slice = '0;
        for (int w = 0; w < 5; w++) begin
            if (payload_index == 3'(w)) begin
                payload_slice = payload[32 * w +: 32];
            end
        end
        for (int t = 0; t < 32; t++) begin
            payload_word[31 - t] = payload_slice[t] && win_word[0];
        end
    end

    // ERROR STATUSES

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            error_valid <= 1'b0;
            fixed_valid <= 1'b0;
        end else begin
            error_valid <= err_valid;
            fixed_valid <= error_valid && error_fixed;
        end
    end

    always_ff @(posedge clk) begin
        error_fixed <= err_fixed;
        error_fields <= {err_k, err_tag, err_proto, err_desc};
        fixed_fields <= error_fields;
    end

    // Protocol errors wait here for a cycle that neither a window nor a descriptor error takes.
    assign queue_push = error_valid && !error_fixed;
    assign queue_pop = (queue_count != 3'd0) && !win_next && !fixed_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_write <= '0;
            queue_read <= '0;
            queue_count <= '0;
        end else begin
            if (queue_push) begin
                queue_write <= queue_write + 2'd1;
            end
            if (queue_pop) begin
                queue_read <= queue_read + 2'd1;
            end
            queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
        end
    end

    always_ff @(posedge clk) begin
        if (queue_push) begin
            queue[queue_write] <= error_fields;
        end
    end

    assign send_fields = fixed_valid ? fixed_fields : queue[queue_read];

    // RESULT PORT

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            res_valid_q <= 1'b0;
            res_first <= 1'b0;
            res_reserved_ahead <= 1'b0;
        end else begin
            res_valid_q <= win_next || fixed_valid || queue_pop;
            res_first <= win_status_next || fixed_valid || queue_pop;
            res_reserved_ahead <= (win_active && win_count >= 9'd6 && win_count <= win_ahead_top)
                                  || (err_valid && !err_fixed) || queue_push || (queue_count != 3'd0);
        end
    end

    // The data need no reset because the state behind them clears in the first cycle of a reset.
    always_ff @(posedge clk) begin
        if (win_status_next) begin
            res_data <= win_word;
        end else if (win_next) begin
            res_data <= payload_word;
        end else if (fixed_valid || queue_pop) begin
            res_data <= {4'd0, send_fields[11:4], send_fields[3:2], 15'd0, send_fields[1:0], 1'b0};
        end else begin
            res_data <= '0;
        end
    end

    // The port must fall with the reset pin, before the synchronous clear reaches the flop.
    assign res_valid = res_valid_q && rst_n;

    // COUNTERS

    assign status_sent = res_valid_q && res_first;

    pdec_event_counter #(.WIDTH(1)) u_count_candidates (
        .clk   (clk),
        .rst_n (rst_n),
        .add   (status_sent),
        .count (count_candidates)
    );

    pdec_event_counter #(.WIDTH(1)) u_count_passed (
        .clk   (clk),
        .rst_n (rst_n),
        .add   (status_sent && res_data[0]),
        .count (count_passed)
    );

    pdec_event_counter #(.WIDTH(3)) u_count_retrials (
        .clk   (clk),
        .rst_n (rst_n),
        .add   (status_sent ? res_data[5:3] : 3'd0),
        .count (count_retrials)
    );

    pdec_event_counter #(.WIDTH(1)) u_count_errors (
        .clk   (clk),
        .rst_n (rst_n),
        .add   (status_sent && (res_data[1] || res_data[2])),
        .count (count_errors)
    );

    // CHECKS

    always_ff @(posedge clk) begin
        if (rst_n) begin
            results_overlap: assert (!(win_next && fixed_valid));
            window_while_open: assert (!(win_valid && win_active));
            payload_not_ready: assert (!(win_next && !win_status_next && !tb_done));
            queue_overflow: assert (!(queue_push && !queue_pop && queue_count == 3'(QUEUE_DEPTH)));
        end
    end

endmodule
