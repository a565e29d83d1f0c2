// Traceback of the chosen path through the trace memory, and CRC de-interleaving.
module pdec_traceback (
    input  logic         clk,
    input  logic         clk_mem,
    input  logic         rst_n,
    input  logic         trace_wr_en,
    input  logic [7:0]   trace_wr_addr,
    input  logic [31:0]  trace_wr_data,
    input  logic         tb_start,
    input  logic [2:0]   tb_slot,
    input  logic [7:0]   tb_k,
    output logic         tb_done,
    output logic [139:0] tb_payload
);

    // CONSTANTS

    // Table 5.3.1.1-1 is a few increasing runs. For any K the table indices in use are a tail of each run,
    // and for K of 25 or more every run keeps at least its last entry.
    localparam int TABLE_SIZE = 164;
    localparam int RUNS = 8;
    localparam logic [7:0] PAYLOAD_TOP = 8'd139;

    function automatic logic [8*RUNS-1:0] run_ends();
        logic [2:0] run;
        run_ends = '0;
        run = 3'd0;
        for (int m = 1; m < TABLE_SIZE; m++) begin
            if (pdec_tables_pkg::crc_pi_max(8'(m)) < pdec_tables_pkg::crc_pi_max(8'(m - 1))) begin
                run_ends[8 * run +: 8] = 8'(m - 1);
                run = run + 3'd1;
            end
        end
        run_ends[8 * run +: 8] = 8'(TABLE_SIZE - 1);
    endfunction

    function automatic logic [3*TABLE_SIZE-1:0] run_table();
        logic [2:0] run;
        run_table = '0;
        run = 3'd0;
        for (int m = 1; m < TABLE_SIZE; m++) begin
            if (pdec_tables_pkg::crc_pi_max(8'(m)) < pdec_tables_pkg::crc_pi_max(8'(m - 1))) begin
                run = run + 3'd1;
            end
            run_table[3 * m +: 3] = run;
        end
    endfunction

    function automatic logic [TABLE_SIZE-1:0] run_starts();
        run_starts = '0;
        run_starts[0] = 1'b1;
        for (int m = 1; m < TABLE_SIZE; m++) begin
            run_starts[m] = (pdec_tables_pkg::crc_pi_max(8'(m)) < pdec_tables_pkg::crc_pi_max(8'(m - 1)));
        end
    endfunction

    localparam logic [8*RUNS-1:0] RUN_END = run_ends();
    localparam logic [3*TABLE_SIZE-1:0] RUN_OF = run_table();
    localparam logic [TABLE_SIZE-1:0] RUN_START = run_starts();

    logic [7:0]            threshold;
    logic [TABLE_SIZE-1:0] used;
    logic [TABLE_SIZE-1:0] run_first;
    logic [8*RUNS-1:0]     first_index;
    logic [8*RUNS-1:0]     first_index_q;

    logic        reading;
    logic [7:0]  read_addr;
    logic        bit_valid;
    logic        bit_last;
    logic [2:0]  slot;
    logic [7:0]  word_bits;
    logic [23:0] word_parents;
    logic        path_bit;
    logic [2:0]  path_parent;

    logic [7:0]  walk_m;
    logic [2:0]  walk_run;
    logic [2:0]  walk_next_run;
    logic        walk_jump;
    logic [7:0]  table_value;
    logic [7:0]  position;
    logic        in_payload;

    logic        trace_en;
    logic [7:0]  trace_addr;
    logic [31:0] trace_rd_data;

    // FIRST TABLE INDEX OF EACH RUN

    // Index m is in use when its entry is at least 164 - K. The tb_k input holds for the whole candidate, so
    // these registers settle long before the traceback.
    always_ff @(posedge clk) begin
        threshold <= 8'd164 - tb_k;
    end

    for (genvar m = 0; m < TABLE_SIZE; m++) begin : g_index
        localparam logic [7:0] ENTRY = pdec_tables_pkg::crc_pi_max(8'(m));
        assign used[m] = (ENTRY >= threshold);
        if (RUN_START[m]) begin : g_start
            assign run_first[m] = used[m];
        end else begin : g_inner
            assign run_first[m] = used[m] && !used[m - 1];
        end
    end

    always_comb begin
        first_index = '0;
        for (int m = 0; m < TABLE_SIZE; m++) begin
            if (run_first[m]) begin
                first_index[8 * RUN_OF[3 * m +: 3] +: 8] = first_index[8 * RUN_OF[3 * m +: 3] +: 8] | 8'(m);
            end
        end
    end

    always_ff @(posedge clk) begin
        first_index_q <= first_index;
    end

    // READ SEQUENCE

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reading <= 1'b0;
            bit_valid <= 1'b0;
            bit_last <= 1'b0;
            tb_done <= 1'b0;
        end else begin
            bit_valid <= reading;
            bit_last <= reading && (read_addr == 8'd0);
            if (tb_start) begin
                reading <= 1'b1;
                tb_done <= 1'b0;
            end else if (reading && read_addr == 8'd0) begin
                reading <= 1'b0;
            end
            if (bit_last) begin
                tb_done <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (tb_start) begin
            read_addr <= tb_k - 8'd1;
        end else if (reading) begin
            read_addr <= read_addr - 8'd1;
        end
    end

    assign trace_en = reading || trace_wr_en;
    assign trace_addr = reading ? read_addr : trace_wr_addr;

    pdec_sram_1p_256x32 u_trace (
        .clk     (clk_mem),
        .en      (trace_en),
        .we      (trace_wr_en),
        .addr    (trace_addr),
        .wr_data (trace_wr_data),
        .rd_data (trace_rd_data)
    );

    // PATH

    // Word k holds the bit of slot j at bit j and its parent at bits 8 + 3j + 2 : 8 + 3j.
    assign word_bits = trace_rd_data[7:0];
    assign word_parents = trace_rd_data[31:8];
    assign path_bit = word_bits[slot];
    assign path_parent = word_parents[3 * slot +: 3];

    always_ff @(posedge clk) begin
        if (tb_start) begin
            slot <= tb_slot;
        end else if (bit_valid) begin
            slot <= path_parent;
        end
    end

    // DE-INTERLEAVING

    // The walk gives the table index m of each k from K - 1 down, one cycle ahead of the bit it places.
    assign walk_jump = (walk_m == first_index_q[8 * walk_run +: 8]);
    assign walk_next_run = walk_run - 3'd1;

    always_ff @(posedge clk) begin
        if (tb_start) begin
            walk_m <= RUN_END[8 * (RUNS - 1) +: 8];
            walk_run <= 3'(RUNS - 1);
        end else if (reading) begin
            if (walk_jump) begin
                walk_m <= RUN_END[8 * walk_next_run +: 8];
                walk_run <= walk_next_run;
            end else begin
                walk_m <= walk_m - 8'd1;
            end
        end
    end

    assign table_value = pdec_tables_pkg::crc_pi_max(walk_m);

    always_ff @(posedge clk) begin
        position <= table_value - threshold;
        in_payload <= (table_value <= PAYLOAD_TOP);
    end

    always_ff @(posedge clk) begin
        for (int j = 0; j < 140; j++) begin
            if (tb_start) begin
                tb_payload[j] <= 1'b0;
            end else if (bit_valid && in_payload && position == 8'(j)) begin
                tb_payload[j] <= path_bit;
            end
        end
    end

    // CHECKS

    always_ff @(posedge clk) begin
        if (rst_n) begin
            trace_write_in_traceback: assert (!(trace_wr_en && reading));
            start_in_traceback: assert (!(tb_start && (reading || bit_valid)));
        end
    end

endmodule
