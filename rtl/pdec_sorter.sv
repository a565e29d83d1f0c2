// Ranks the sixteen path extensions of an information bit and selects the eight survivors.
module pdec_sorter (
    input  logic         clk,
    input  logic [15:0]  extension_valid,
    input  logic [191:0] extension_metric,   // extension e in bits 12e+11:12e
    input  logic         flip,               // slot j takes rank j + 1
    output logic [31:0]  survivor,           // extension of slot j in bits 4j+3:4j
    output logic [95:0]  survivor_metric,
    output logic [7:0]   survivor_valid,
    output logic [11:0]  cut_low_metric,     // rank 7
    output logic [11:0]  cut_high_metric,    // rank 8
    output logic         cut_high_valid
);

    // Index of the pair (i, j), i < j, in the upper triangle of a 16 x 16 matrix.
    function automatic int pair(input int i, input int j);
        pair = i * 15 - (i * (i - 1)) / 2 + j - i - 1;
    endfunction

    // Population count as a balanced adder tree
    function automatic logic [3:0] population(input logic [15:0] bits);
        logic [7:0][1:0] level1;
        logic [3:0][2:0] level2;
        logic [1:0][3:0] level3;
        for (int g = 0; g < 8; g++) begin
            level1[g] = 2'(bits[2*g]) + 2'(bits[2*g+1]);
        end
        for (int g = 0; g < 4; g++) begin
            level2[g] = 3'(level1[2*g]) + 3'(level1[2*g+1]);
        end
        for (int g = 0; g < 2; g++) begin
            level3[g] = 4'(level2[2*g]) + 4'(level2[2*g+1]);
        end
        population = level3[0] + level3[1];
    endfunction

    // PAIRWISE ORDER

    // Invalid extensions sort last, and equal keys keep the extension order.
    logic [15:0][12:0] key;
    logic [119:0]      ahead;   // extension i before extension j

    always_comb begin
        for (int e = 0; e < 16; e++) begin
            key[e] = {!extension_valid[e], extension_metric[12*e +: 12]};
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 16; i++) begin
            for (int j = i + 1; j < 16; j++) begin
                ahead[pair(i, j)] <= key[i] <= key[j];
            end
        end
    end

    // RANKS

    // An extension's rank is the number of extensions ahead of it.
    logic [15:0][15:0] behind;
    logic [15:0][3:0]  rank_sum;
    logic [15:0][3:0]  rank;

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            for (int j = 0; j < 16; j++) begin
                if (j < i) begin
                    behind[i][j] = ahead[pair(j, i)];
                end else if (j > i) begin
                    behind[i][j] = !ahead[pair(i, j)];
                end else begin
                    behind[i][j] = 1'b0;
                end
            end
        end
    end

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            rank_sum[i] = population(behind[i]);
        end
    end

    always_ff @(posedge clk) begin
        rank <= rank_sum;
    end

    // SELECTION

    logic [15:0][8:0] at_rank;   // one-hot rank codes 0 to 8

    always_comb begin
        for (int e = 0; e < 16; e++) begin
            for (int r = 0; r < 9; r++) begin
                at_rank[e][r] = rank[e] == 4'(r);
            end
        end
    end

    always_comb begin
        survivor = '0;
        survivor_metric = '0;
        survivor_valid = '0;
        cut_low_metric = '0;
        cut_high_metric = '0;
        cut_high_valid = 1'b0;
        for (int e = 0; e < 16; e++) begin
            for (int j = 0; j < 8; j++) begin
                if (flip ? at_rank[e][j + 1] : at_rank[e][j]) begin
                    survivor[4*j +: 4] = survivor[4*j +: 4] | 4'(e);
                    survivor_metric[12*j +: 12] = survivor_metric[12*j +: 12] | extension_metric[12*e +: 12];
                    survivor_valid[j] = survivor_valid[j] | extension_valid[e];
                end
            end
            if (at_rank[e][7]) begin
                cut_low_metric = cut_low_metric | extension_metric[12*e +: 12];
            end
            if (at_rank[e][8]) begin
                cut_high_metric = cut_high_metric | extension_metric[12*e +: 12];
                cut_high_valid = cut_high_valid | extension_valid[e];
            end
        end
    end

endmodule
