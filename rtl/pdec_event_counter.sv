// Wrapping 32-bit event counter that adds a small number each cycle.
module pdec_event_counter #(
    parameter int WIDTH = 1         // addend bits
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] add,
    output logic [31:0]      count
);

    // The upper half only sees a carry when the lower half's bits above the addend are all ones. A flag holds
    // that fact, so no carry chain runs through all 32 bits.
    localparam logic [15-WIDTH:0] MIDDLE_ONES = '1;

    logic [WIDTH:0]    bottom_sum;
    logic [15-WIDTH:0] middle;
    logic              middle_full;
    logic              high_carry;

    assign bottom_sum = {1'b0, count[WIDTH-1:0]} + {1'b0, add};
    assign middle = count[15:WIDTH];
    assign high_carry = middle_full && bottom_sum[WIDTH];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= '0;
            middle_full <= 1'b0;
        end else begin
            count[WIDTH-1:0] <= bottom_sum[WIDTH-1:0];
            if (bottom_sum[WIDTH]) begin
                count[15:WIDTH] <= middle + 1'b1;
                middle_full <= (middle == MIDDLE_ONES - 1'b1);
            end
            if (high_carry) begin
                count[31:16] <= count[31:16] + 16'd1;
            end
        end
    end

endmodule
