// Four-state check that no control output of the block is unknown once its reset has acted.
`timescale 1ns/1ps
module four_state_tb;

    logic clk_dec = 1'b0;
    logic clk_reg = 1'b0;
    logic rst_dec_n = 1'b0;
    logic rst_reg_n = 1'b0;
    logic reg_req = 1'b0;
    logic reg_we = 1'b0;
    logic [7:0] reg_addr = '0;
    logic llr_ready;
    logic res_valid;
    logic res_first;
    logic reg_ack;
    logic [31:0] res_data;
    logic [31:0] reg_rdata;
    logic [15:0] scan_out;

    asity_pdec dut (
        .clk_dec(clk_dec),
        .clk_reg(clk_reg),
        .rst_dec_n(rst_dec_n),
        .rst_reg_n(rst_reg_n),
        .llr_valid(1'b0),
        .llr_last(1'b0),
        .llr_data(48'd0),
        .llr_desc(40'd0),
        .llr_ready(llr_ready),
        .res_valid(res_valid),
        .res_first(res_first),
        .res_data(res_data),
        .reg_req(reg_req),
        .reg_we(reg_we),
        .reg_addr(reg_addr),
        .reg_wdata(32'd0),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .scan_en(1'b0),
        .scan_mode(1'b0),
        .scan_in(16'd0),
        .scan_out(scan_out)
    );

    always #0.5555 clk_dec = ~clk_dec;
    always #5 clk_reg = ~clk_reg;

    // CHECKS
    // Each output is judged on its own clock from the second edge of its reset on.
    int dec_edges = 0;
    int reg_edges = 0;
    int unknown = 0;

    always @(posedge clk_dec) begin
        dec_edges++;
        if (dec_edges > 2 && $isunknown({llr_ready, res_valid, res_first})) begin
            if (unknown < 8) begin
                $display("FOUR_STATE %0t: llr_ready %b res_valid %b res_first %b", $time, llr_ready, res_valid, res_first);
            end
            unknown++;
        end
    end

    always @(posedge clk_reg) begin
        reg_edges++;
        if (reg_edges > 2 && $isunknown(reg_ack)) begin
            if (unknown < 8) begin
                $display("FOUR_STATE %0t: reg_ack %b", $time, reg_ack);
            end
            unknown++;
        end
    end

    // SEQUENCE
    // Both resets last eight register clock cycles, twice the stated minimum. One register read follows, so
    // the acknowledge is seen to rise and fall.
    initial begin
        repeat (8) @(posedge clk_reg);
        rst_reg_n <= 1'b1;
        rst_dec_n <= 1'b1;
        repeat (4) @(posedge clk_reg);
        reg_req <= 1'b1;
        reg_addr <= 8'd0;
        repeat (20) begin
            @(posedge clk_reg);
            if (reg_ack === 1'b1) begin
                break;
            end
        end
        reg_req <= 1'b0;
        repeat (8) @(posedge clk_reg);
        $display("FOUR_STATE %0d clk_dec and %0d clk_reg edges, %0d unknown samples", dec_edges, reg_edges, unknown);
        if (unknown != 0 || dec_edges < 100) begin
            $error("FOUR_STATE FAIL: a control output was unknown after reset");
        end else begin
            $display("FOUR_STATE PASS");
        end
        $finish;
    end

endmodule
