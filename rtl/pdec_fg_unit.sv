// One f/g lane on 8-bit saturated LLRs.
module pdec_fg_unit (
    input  logic       [7:0] llr_a,
    input  logic       [7:0] llr_b,
    input  logic             beta,
    input  logic             g_mode,
    output logic       [7:0] llr_out
);

    logic signed [7:0] a;
    logic signed [7:0] b;
    logic signed [8:0] a_wide;
    logic signed [8:0] b_wide;
    logic        [6:0] magnitude_a;
    logic        [6:0] magnitude_b;
    logic signed [7:0] f_value;
    logic signed [8:0] sum;
    logic signed [7:0] g_value;

    assign a = llr_a;
    assign b = llr_b;
    assign a_wide = {a[7], a};
    assign b_wide = {b[7], b};

    // F: sign product times the smaller magnitude
    assign magnitude_a = a[7] ? 7'(-a) : a[6:0];
    assign magnitude_b = b[7] ? 7'(-b) : b[6:0];

    always_comb begin
        if (magnitude_a <= magnitude_b) begin
            f_value = b[7] ? -a : a;
        end else begin
            f_value = a[7] ? -b : b;
        end
    end

    // G: b plus or minus a, saturated
    assign sum = beta ? b_wide - a_wide : b_wide + a_wide;

    always_comb begin
        if (sum > 9'sd127) begin
            g_value = 8'sd127;
        end else if (sum < -9'sd127) begin
            g_value = -8'sd127;
        end else begin
            g_value = sum[7:0];
        end
    end

    assign llr_out = g_mode ? g_value : f_value;

endmodule
