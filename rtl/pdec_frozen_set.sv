// Information-set scan for the incoming candidate and information-bit lookup for the decoding one.
module pdec_frozen_set
    import pdec_tables_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        front_start,
    input  logic [2:0]  front_size,
    input  logic [9:0]  front_e,
    input  logic [7:0]  front_k,
    input  logic        front_puncture,
    input  logic        front_shorten,
    output logic        fs_done,
    output logic [9:0]  fs_rank,
    input  logic        launch,
    input  logic [3:0]  waiting_n,
    input  logic [10:0] waiting_e,
    input  logic [7:0]  waiting_k,
    input  logic [9:0]  dec_rank,
    input  logic [8:0]  query_leaf,
    output logic        query_info
);

    // The interleaved position that splits the frozen from the other positions, and the
    // low-index limit of puncturing.
    function automatic logic [18:0] rule_limits(input logic [2:0] size, input logic [9:0] e,
                                                input logic puncture);
        logic [9:0] code_length;
        logic [9:0] split;
        logic [8:0] three_quarters;
        logic [8:0] nine_sixteenths;
        logic [8:0] limit;
        code_length = 10'd32 << size;
        split = puncture ? code_length - e : e;
        case (size)
            3'd0: begin three_quarters = 9'd24; nine_sixteenths = 9'd18; end
            3'd1: begin three_quarters = 9'd48; nine_sixteenths = 9'd36; end
            3'd2: begin three_quarters = 9'd96; nine_sixteenths = 9'd72; end
            3'd3: begin three_quarters = 9'd192; nine_sixteenths = 9'd144; end
            default: begin three_quarters = 9'd384; nine_sixteenths = 9'd288; end
        endcase
        if (e >= {1'b0, three_quarters}) begin
            limit = three_quarters - e[9:1];
        end else begin
            limit = nine_sixteenths - {1'b0, e[9:2]};
        end
        rule_limits = {split, limit};
    endfunction

    // The split position as sub-block and offset, with the limit.
    function automatic logic [17:0] rule_bounds(input logic [2:0] size, input logic [18:0] limits);
        rule_bounds = {5'(limits[18:9] >> size), limits[12:9] & ~(4'hf << size), limits[8:0]};
    endfunction

    // Positions that no information bit may take, by the rules of section 5.4.1.1.
    function automatic logic pre_frozen(input logic [8:0] leaf, input logic [2:0] size,
                                        input logic puncture, input logic shorten,
                                        input logic [17:0] bounds);
        logic [4:0] block;
        logic [3:0] offset;
        logic       earlier;
        block = sbi_inverse(5'(leaf >> size));
        offset = leaf[3:0] & ~(4'hf << size);
        earlier = (block < bounds[17:13]) || ((block == bounds[17:13]) && (offset < bounds[12:9]));
        pre_frozen = (puncture && (earlier || (leaf < bounds[8:0]))) || (shorten && !earlier);
    endfunction

    // Last row of the reliability sequence that holds a position below N, for n = 5 to 9.
    function automatic logic [6:0] top_row(input logic [2:0] size);
        case (size)
            3'd0: top_row = 7'd20;
            3'd1: top_row = 7'd40;
            3'd2: top_row = 7'd72;
            3'd3: top_row = 7'd103;
            default: top_row = 7'd123;
        endcase
    endfunction

    // SCAN SETUP

    logic        running;
    logic [2:0]  scan_size;
    logic [18:0] scan_limits;
    logic        scan_puncture;
    logic        scan_shorten;
    logic [17:0] scan_bounds;
    logic [6:0]  row;
    logic [7:0]  remaining;

    always_ff @(posedge clk) begin
        if (front_start) begin
            scan_size <= front_size;
            scan_limits <= rule_limits(front_size, front_e, front_puncture);
            scan_puncture <= front_puncture;
            scan_shorten <= front_shorten;
        end
    end

    // The bounds take a cycle of their own. They are first needed two cycles after the start.
    always_ff @(posedge clk) begin
        scan_bounds <= rule_bounds(scan_size, scan_limits);
    end

    // ROW FETCH

    logic        fetch_valid;
    logic [6:0]  fetch_row;
    logic [79:0] fetch_entries;

    always_ff @(posedge clk) begin
        if (front_start) begin
            row <= top_row(front_size);
        end else if (running) begin
            row <= row - 7'd1;
        end
        fetch_row <= row;
        fetch_entries <= rel_seq_row(row);
    end

    // ENTRY TEST

    logic        test_valid;
    logic [6:0]  test_row;
    logic [7:0]  test_free;

    always_ff @(posedge clk) begin
        for (int i = 0; i < 8; i++) begin
            test_free[i] <= ((fetch_entries[10*i +: 10] >> ({1'b0, scan_size} + 4'd5)) == 10'd0)
                            && !pre_frozen(fetch_entries[10*i +: 9], scan_size, scan_puncture,
                                           scan_shorten, scan_bounds);
        end
        test_row <= fetch_row;
    end

    // COUNT

    // Within a row the entries are taken from the most reliable, entry 7, down.
    logic [7:0][3:0] count_from;
    logic [3:0]      count;
    logic [7:0]      hit;
    logic [2:0]      hit_entry;

    always_comb begin
        count = 4'd0;
        for (int i = 7; i >= 0; i--) begin
            count = count + {3'd0, test_free[i]};
            count_from[i] = count;
        end
        hit_entry = 3'd0;
        for (int i = 0; i < 8; i++) begin
            hit[i] = test_free[i] && ({4'd0, count_from[i]} == remaining);
            if (hit[i]) begin
                hit_entry = 3'(i);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            fetch_valid <= 1'b0;
            test_valid <= 1'b0;
            fs_done <= 1'b0;
        end else begin
            fetch_valid <= running && !front_start;
            test_valid <= fetch_valid && !front_start;
            if (front_start) begin
                running <= 1'b1;
                fs_done <= 1'b0;
            end else if (test_valid && running && (|hit)) begin
                running <= 1'b0;
                fs_done <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (front_start) begin
            remaining <= front_k;
        end else if (test_valid) begin
            remaining <= remaining - {4'd0, count_from[0]};
        end
        if (test_valid && running && (|hit)) begin
            fs_rank <= {test_row, hit_entry};
        end
    end

    // DECODING CANDIDATE

    // The query's rules are worked out from the waiting candidate, a stage a cycle, and taken at
    // the launch with dec_rank, so the first query of an attempt (leaf 0, asked while parked)
    // already has them. The waiting parameters are loaded at least 14 cycles before the launch.
    logic        waiting_below;
    logic        waiting_low_rate;
    logic [2:0]  next_size;
    logic [18:0] next_limits;
    logic        next_puncture;
    logic        next_shorten;
    logic [17:0] next_bounds;
    logic [2:0]  query_size;
    logic        query_puncture;
    logic        query_shorten;
    logic [17:0] query_bounds;

    assign waiting_below = waiting_e < (11'd1 << waiting_n);
    assign waiting_low_rate = {3'd0, waiting_k, 4'd0} <= {1'b0, waiting_e, 3'd0} - {4'd0, waiting_e};

    always_ff @(posedge clk) begin
        next_size <= 3'(waiting_n - 4'd5);
        next_limits <= rule_limits(3'(waiting_n - 4'd5), waiting_e[9:0], waiting_below && waiting_low_rate);
        next_puncture <= waiting_below && waiting_low_rate;
        next_shorten <= waiting_below && !waiting_low_rate;
        next_bounds <= rule_bounds(next_size, next_limits);
    end

    always_ff @(posedge clk) begin
        if (launch) begin
            query_size <= next_size;
            query_puncture <= next_puncture;
            query_shorten <= next_shorten;
            query_bounds <= next_bounds;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            query_settled: assert (!launch
                || ((next_size == 3'(waiting_n - 4'd5))
                    && (next_limits == rule_limits(3'(waiting_n - 4'd5), waiting_e[9:0], waiting_below && waiting_low_rate))
                    && (next_puncture == (waiting_below && waiting_low_rate))
                    && (next_shorten == (waiting_below && !waiting_low_rate))
                    && (next_bounds == rule_bounds(next_size, next_limits))));
        end
    end

    // LOOKUP

    always_ff @(posedge clk) begin
        query_info <= !pre_frozen(query_leaf, query_size, query_puncture, query_shorten, query_bounds)
                      && (rel_rank(query_leaf) >= dec_rank);
    end

endmodule
