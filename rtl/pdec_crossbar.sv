// Routes one 128-bit source of any path to each path's f/g lanes.
module pdec_crossbar (
    input  logic [1023:0] source,     // path m in bits 128m+127:128m
    input  logic [63:0]   select,     // one-hot source of path l in bits 8l+7:8l
    output logic [1023:0] route       // path l in bits 128l+127:128l
);

    always_comb begin
        route = '0;
        for (int l = 0; l < 8; l++) begin
            for (int m = 0; m < 8; m++) begin
                route[128*l +: 128] = route[128*l +: 128] | (source[128*m +: 128] & {128{select[8*l+m]}});
            end
        end
    end

endmodule
