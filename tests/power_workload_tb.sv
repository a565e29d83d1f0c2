// The team's bench around a final netlist, with the scan inputs held low as in the functional mode.
module power_workload_tb;

    asity_pdec_tb bench ();

    // The bench leaves the netlist's scan ports open, and they would float at X.
    initial begin
        force bench.dut.scan_en = 1'b0;
        force bench.dut.scan_mode = 1'b0;
        force bench.dut.scan_in = '0;
    end

endmodule
