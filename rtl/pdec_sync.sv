// Two-stage synchroniser for level signals from another clock domain.
module pdec_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             rst_n,   // destination domain's synchronised reset
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] stage1;
    logic [WIDTH-1:0] stage2;

    // The clear is synchronous because the kit's scan flops have no asynchronous reset.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage1 <= '0;
            stage2 <= '0;
        end else begin
            stage1 <= d;
            stage2 <= stage1;
        end
    end

    assign q = stage2;

endmodule
