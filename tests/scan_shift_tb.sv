// Shift test of the stitched netlist: a pseudo-random stream is flushed through every scan chain.
module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int MAX_LENGTH = 4096;

    logic clk = 1'b0;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;

    asity_pdec dut (
        .clk_dec(clk),
        .clk_reg(clk),
        .rst_dec_n(1'b1),
        .rst_reg_n(1'b1),
        .llr_valid(1'b0),
        .llr_last(1'b0),
        .llr_data('0),
        .llr_desc('0),
        .llr_ready(),
        .res_valid(),
        .res_first(),
        .res_data(),
        .reg_req(1'b0),
        .reg_we(1'b0),
        .reg_addr('0),
        .reg_wdata('0),
        .reg_ack(),
        .reg_rdata(),
        .scan_en(1'b1),
        .scan_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    always #5 clk = ~clk;

    // CHAIN LENGTHS
    // The stitching step writes one line a chain: "chain N length L" and the cells in order.
    int length [CHAINS];
    int longest;

    initial begin
        string path;
        int fd;
        int chain;
        int count;
        int found;
        string rest;
        if (!$value$plusargs("chains=%s", path)) begin
            $fatal(1, "SCAN no +chains= file given");
        end
        fd = $fopen(path, "r");
        if (fd == 0) begin
            $fatal(1, "SCAN cannot open %s", path);
        end
        for (int i = 0; i < CHAINS; i++) begin
            length[i] = -1;
        end
        found = 0;
        while ($fscanf(fd, "chain %d length %d", chain, count) == 2) begin
            void'($fgets(rest, fd));
            if (chain < 0 || chain >= CHAINS || count < 1 || count > MAX_LENGTH) begin
                $fatal(1, "SCAN bad line for chain %0d, length %0d", chain, count);
            end
            length[chain] = count;
            found++;
        end
        $fclose(fd);
        if (found != CHAINS) begin
            $fatal(1, "SCAN %0d chains listed, %0d expected", found, CHAINS);
        end
        longest = 0;
        for (int i = 0; i < CHAINS; i++) begin
            if (length[i] > longest) begin
                longest = length[i];
            end
        end
    end

    // STIMULUS AND CHECK
    // Each chain gets its own LFSR stream. The scan flops have only an inverted output, so a chain of odd
    // length returns the stream inverted. Checking starts once the first bit can have reached the port.
    logic [CHAINS-1:0] sent [MAX_LENGTH * 3];
    logic [31:0] lfsr [CHAINS];
    int cycle = 0;
    int checked [CHAINS];
    int errors [CHAINS];

    initial begin
        for (int i = 0; i < CHAINS; i++) begin
            lfsr[i] = 32'h1234_5678 ^ (32'h9e37_79b9 * (i + 1));
            checked[i] = 0;
            errors[i] = 0;
        end
    end

    always @(negedge clk) begin
        if (longest > 0) begin
            for (int i = 0; i < CHAINS; i++) begin
                if (cycle >= length[i]) begin
                    logic expected;
                    expected = sent[cycle - length[i]][i] ^ logic'(length[i] % 2);
                    checked[i]++;
                    if (scan_out[i] !== expected) begin
                        if (errors[i] < 4) begin
                            $display("SCAN chain %0d cycle %0d: out %b, expected %b", i, cycle, scan_out[i], expected);
                        end
                        errors[i]++;
                    end
                end
                lfsr[i] = {lfsr[i][30:0], lfsr[i][31] ^ lfsr[i][21] ^ lfsr[i][1] ^ lfsr[i][0]};
                scan_in[i] <= lfsr[i][0];
                sent[cycle][i] = lfsr[i][0];
            end
            cycle++;
            if (cycle == 2 * longest + 64) begin
                int failed;
                failed = 0;
                for (int i = 0; i < CHAINS; i++) begin
                    $display("SCAN chain %2d: %4d cells, %4d bits checked, %0d wrong", i, length[i], checked[i], errors[i]);
                    if (errors[i] != 0 || checked[i] < length[i]) begin
                        failed++;
                    end
                end
                if (failed != 0) begin
                    $fatal(1, "SCAN FAIL: %0d of %0d chains wrong", failed, CHAINS);
                end
                $display("SCAN PASS: %0d chains flushed", CHAINS);
                $finish;
            end
        end
    end

endmodule
