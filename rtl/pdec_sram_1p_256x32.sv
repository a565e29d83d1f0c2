// Single-port 256x32 memory.
module pdec_sram_1p_256x32 (
    input  logic        clk,
    input  logic        en,
    input  logic        we,
    input  logic [7:0]  addr,
    input  logic [31:0] wr_data,
    output logic [31:0] rd_data    // valid in the cycle after a read
);

    fakeram7_256x32 u_macro (
        .clk     (clk),
        .ce_in   (en),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wr_data),
        .rd_out  (rd_data)
    );

endmodule
