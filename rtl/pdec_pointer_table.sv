// Path pointer rows and the registered crossbar selects.
module pdec_pointer_table #(
    parameter int P = 8
) (
    input  logic        clk,
    input  logic        copy,           // every slot takes its parent's rows
    input  logic [23:0] parent,         // slot j's parent in bits 3j+2:3j
    input  logic        set_llr,        // own LLRs now hold set_llr_stage
    input  logic [3:0]  set_llr_stage,
    input  logic        set_psum,       // own partial sums now hold set_psum_stage
    input  logic [3:0]  set_psum_stage,
    input  logic        read_psum,      // next crossbar cycle reads partial sums
    input  logic [3:0]  read_stage,
    output logic [63:0] select          // one-hot source of path l in bits 8l+7:8l
);

    localparam int BANK_STAGE = $clog2(2 * P) + 1;

    logic [7:0][8:1][2:0]          llr_row;
    logic [7:0][8:BANK_STAGE][2:0] psum_row;
    logic [7:0][2:0]               column;
    logic [7:0][2:0]               source;
    logic [7:0][8:1][2:0]          parent_llr_row;
    logic [7:0][8:BANK_STAGE][2:0] parent_psum_row;

    // COLUMN OF THE NEXT READ
    always_comb begin
        for (int m = 0; m < 8; m++) begin
            column[m] = '0;
            for (int s = 1; s <= 8; s++) begin
                if (!read_psum && read_stage == 4'(s)) begin
                    column[m] = llr_row[m][s];
                end
            end
            for (int s = BANK_STAGE; s <= 8; s++) begin
                if (read_psum && read_stage == 4'(s)) begin
                    column[m] = psum_row[m][s];
                end
            end
        end
    end

    // A decision in this cycle already steers the next read to the parent's source.
    always_comb begin
        for (int l = 0; l < 8; l++) begin
            source[l] = column[l];
            parent_llr_row[l] = llr_row[l];
            parent_psum_row[l] = psum_row[l];
            for (int m = 0; m < 8; m++) begin
                if (parent[3*l +: 3] == 3'(m)) begin
                    parent_llr_row[l] = llr_row[m];
                    parent_psum_row[l] = psum_row[m];
                    if (copy) begin
                        source[l] = column[m];
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int l = 0; l < 8; l++) begin
            select[8*l +: 8] <= 8'(1) << source[l];
        end
    end

    // ROWS
    always_ff @(posedge clk) begin
        for (int l = 0; l < 8; l++) begin
            for (int s = 1; s <= 8; s++) begin
                if (set_llr && set_llr_stage == 4'(s)) begin
                    llr_row[l][s] <= 3'(l);
                end else if (copy) begin
                    llr_row[l][s] <= parent_llr_row[l][s];
                end
            end
            for (int s = BANK_STAGE; s <= 8; s++) begin
                if (set_psum && set_psum_stage == 4'(s)) begin
                    psum_row[l][s] <= 3'(l);
                end else if (copy) begin
                    psum_row[l][s] <= parent_psum_row[l][s];
                end
            end
        end
    end

endmodule
