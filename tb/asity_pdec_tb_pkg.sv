package asity_pdec_tb_pkg;

  // The simulator returns $realtime in whole units of the bench's 1 ns timescale, which is
  // too coarse to keep reset edges off the clock edges, so time is read here in picoseconds.
  timeunit 1ps;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [31:0] ID_BASE = 32'h50DC_0000;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_RETRY = 8'h01;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_CANDIDATES = 8'h04;
  localparam logic [7:0] ADDR_PASSED = 8'h05;
  localparam logic [7:0] ADDR_RETRIALS = 8'h06;
  localparam logic [7:0] ADDR_ERRORS = 8'h07;

  // Keep these functions inlinable. A bench function that the simulator keeps out of line
  // becomes a member of the bench's class, and the sign-off build, which moves a long process
  // into a file of its own, then declares that member in a way that C++ rejects.

  // ATTEMPT LENGTH
  function automatic int attempt_cycles(input int n, input int k, input int p);
    int stage_b;
    int total;
    int nodes;
    int data;
    int f_cost;
    int g_cost;
    stage_b = $clog2(2 * p) + 1;
    total = 0;
    for (int s = 0; s < n; s++) begin
      nodes = 1 << (n - 1 - s);
      data = ((1 << s) / p > 1) ? (1 << s) / p : 1;
      if (s == n - 1) begin
        f_cost = (1 << n) / 8 + ((p == 4) ? 4 : 3);
        g_cost = f_cost;
      end else if (s >= stage_b - 1) begin
        f_cost = data + 3;
        g_cost = (s >= stage_b) ? data + 4 : data + 3;
      end else begin
        f_cost = data;
        g_cost = data;
      end
      total += nodes * (f_cost + g_cost);
    end
    for (int t = stage_b; t < n; t++)
      total += (1 << (n - 1 - t)) * (t - stage_b + 4);
    return total + 6 * k + 4;
  endfunction

  function automatic int payload_beats(input int k);
    return (k - 24 + 31) / 32;
  endfunction

  // TIME
  function automatic longint now_ps();
    return longint'($time);
  endfunction

  // STATUS WORD
  function automatic bit error_fields_clear(input logic [31:0] status);
    return status[0] == 1'b0 && status[5:3] == 3'd0 && status[17:6] == 12'd0;
  endfunction

  function automatic string describe_status(input logic [31:0] status);
    return $sformatf("%08h (pass %0b desc %0b proto %0b retrials %0d metric %0d tag %0d K %0d)", status, status[0],
                     status[1], status[2], status[5:3], status[17:6], status[19:18], status[27:20]);
  endfunction

endpackage
