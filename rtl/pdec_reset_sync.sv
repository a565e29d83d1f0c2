// Reset synchroniser with asynchronous assertion and synchronised release.
module pdec_reset_sync (
    input  logic clk,
    input  logic rst_n_async,
    input  logic scan_mode,
    output logic rst_n
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk or negedge rst_n_async) begin
        if (!rst_n_async) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // The tester drives the reset straight through in scan mode.
    assign rst_n = scan_mode ? rst_n_async : stage2;

endmodule
