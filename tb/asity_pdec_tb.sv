module asity_pdec_tb;

  import asity_pdec_tb_pkg::*;

  // PORTS
  logic        clk_dec;
  logic        clk_reg;
  logic        rst_dec_n;
  logic        rst_reg_n;
  logic        llr_valid;
  logic        llr_last;
  logic [47:0] llr_data;
  logic [39:0] llr_desc;
  wire         llr_ready;
  wire         res_valid;
  wire         res_first;
  wire  [31:0] res_data;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  asity_pdec dut (
    .clk_dec   (clk_dec),
    .clk_reg   (clk_reg),
    .rst_dec_n (rst_dec_n),
    .rst_reg_n (rst_reg_n),
    .llr_valid (llr_valid),
    .llr_last  (llr_last),
    .llr_data  (llr_data),
    .llr_desc  (llr_desc),
    .llr_ready (llr_ready),
    .res_valid (res_valid),
    .res_first (res_first),
    .res_data  (res_data),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CONSTANTS
  localparam longint RESET_PS = 40000;             // 4 clk_reg cycles, the specification's minimum
  localparam longint EDGE_MARGIN_PS = 60;
  localparam longint DEC_SKEW_PS = 150;
  localparam longint REG_SKEW_PS = 1000;
  localparam int MAX_FAILURES = 25;
  localparam longint SCAN_CYCLES = 128;            // frozen-set scan from the first beat
  localparam longint RECOVERY_STALL = 8;           // rate recovery, per beat
  localparam int MAX_RECORDS = 4096;
  localparam int VECTOR_WORDS = 65536;

  // record kinds
  localparam int KIND_DECODED = 0;
  localparam int KIND_DESCRIPTOR = 1;
  localparam int KIND_EARLY = 2;
  localparam int KIND_LATE = 3;

  // decoder reset as the register side sees it at the start of an access
  localparam int VIEW_RUNNING = 0;
  localparam int VIEW_RESET = 1;
  localparam int VIEW_EITHER = 2;                  // pin changed within three clk_reg cycles

  // reset-value bundle
  localparam int BUNDLE_CROSSED = 0;
  localparam int BUNDLE_OWED = 1;
  localparam int BUNDLE_UNKNOWN = 2;               // an access in the window may have been served either way

  // check groups
  localparam int GROUP_BENCH = 0;
  localparam int GROUP_RESULTS = 1;
  localparam int GROUP_LATENCY = 2;
  localparam int GROUP_LLR_PORT = 3;
  localparam int GROUP_REG_PORT = 4;
  localparam int GROUP_REGISTERS = 5;
  localparam int GROUP_RESETS = 6;
  localparam int GROUP_COUNTERS = 7;
  localparam int GROUP_THROUGHPUT = 8;
  localparam int GROUP_COVERAGE = 9;
  localparam int GROUP_ORDER = 10;
  localparam int GROUPS = 11;

  // reset phases
  localparam int PHASE_BEAT_OFFERED = 0;           // llr_valid and llr_ready high
  localparam int PHASE_BEAT_STALLED = 1;           // llr_valid high, llr_ready low
  localparam int PHASE_BEAT_TAKEN = 2;             // a beat was accepted at the last edge
  localparam int PHASE_BEAT_GAP = 3;               // llr_valid low
  localparam int PHASE_ACCESS_FIRST = 4;           // first cycle of a request
  localparam int PHASE_ACCESS_WAIT = 5;            // later cycle, no reg_ack yet
  localparam int PHASE_ACCESS_ACK = 6;             // reg_ack high
  localparam int PHASE_ACCESS_IDLE = 7;
  localparam int PHASES = 8;

  string group_name [GROUPS] = '{"bench", "results", "latency", "llr_port", "reg_port",
                                 "registers", "resets", "counters", "throughput", "coverage", "order"};
  string view_name [3] = '{"running", "in reset", "in either state"};
  string phase_name [PHASES] = '{"beat offered", "beat stalled", "beat just taken", "beat gap",
                                 "access first cycle", "access waiting", "access acknowledged",
                                 "access idle"};

  // RUN STATE
  string       test_name;
  string       set_name;
  int          seed;
  real         period_ns;
  longint      dec_period_ps;
  longint      dec_high_ps;
  longint      reg_period_ps;
  longint      reg_phase_ps;
  int          parallelism;
  bit          judging;
  bit          junk_inputs;
  bit          sustained;
  longint unsigned random_state;

  int          check_count [GROUPS];
  int          check_failures [GROUPS];
  bit          group_needed [GROUPS];
  int          failures;
  bit          stop_requested = 0;
  int          phase_hits [PHASES];
  bit          phase_needed [PHASES];

  // CLOCK DOMAIN SAMPLES
  event        dec_tick;
  event        reg_tick;
  longint      dec_cycle;
  longint      reg_cycle;
  longint      last_dec_tick_ps;
  longint      last_reg_tick_ps;
  longint      last_progress;
  longint      last_accept_cycle;
  bit          s_llr_ready;
  bit          s_accept;
  bit          s_res_valid;
  bit          s_res_first;
  logic [31:0] s_res_data;
  bit          s_reg_ack;
  logic [31:0] s_reg_rdata;
  int          s_ack_age;
  int          request_age;

  // RESETS
  int          dec_reset_count;
  int          reg_reset_count;
  int          dec_release_edges;
  int          reg_release_edges;
  int          dec_pin_edges;                    // clk_reg edges since rst_dec_n last changed
  int          dec_pin_changes;
  int          dec_fall_edges;                   // clk_reg edges since rst_dec_n last fell
  int          reg_rise_view;                    // decoder view in the first edge after rst_reg_n rose
  longint      dec_fall_ps;
  longint      reg_fall_ps;
  longint      reg_edge_ps;

  // VECTORS
  logic [63:0] vec [0:VECTOR_WORDS-1];
  int          record_count;
  int          rec_base [MAX_RECORDS];
  logic [39:0] rec_desc [MAX_RECORDS];
  int          rec_beats [MAX_RECORDS];
  int          rec_last_at [MAX_RECORDS];
  int          rec_retry [MAX_RECORDS];
  int          rec_threshold [MAX_RECORDS];
  int          rec_results [MAX_RECORDS];
  int          rec_k [MAX_RECORDS];
  int          rec_n [MAX_RECORDS];
  int          rec_expected_beats [MAX_RECORDS];
  int          rec_kind [MAX_RECORDS];
  bit          rec_any_retry [MAX_RECORDS];    // passes in attempt 0, so decodes alike under any R

  // EXPECTED RESULT BEATS, BY CYCLE
  logic [31:0] slot_data [longint];
  int          slot_record [longint];
  int          slot_beat [longint];
  longint      slot_origin [longint];
  int          slot_retry [longint];
  longint      proto_origin [$];
  longint      proto_slot [$];
  int          owed_record [$];                  // statuses not yet seen, in the order of their last beats
  logic [31:0] owed_word [$];
  longint      owed_first [$];
  longint      owed_last [$];
  bit          owed_proto [$];
  longint      engine_bound;
  longint      first_result_cycle;
  longint      last_result_cycle;
  longint      first_accept;
  int          latency_record [$];
  int          latency_retry [$];
  longint      latency_seen [$];
  int          candidates_sent;
  int          beats_sent;
  longint      first_beat_cycle;
  int          last_candidate_retry;
  int          collision_tries [4];

  // REGISTER AND COUNTER MODEL
  logic [2:0]  reg_retry;
  logic [11:0] reg_threshold;
  int          bundle_state;                     // reset-value bundle after a register reset
  int          decoder_retry;                    // R that a first beat accepted now is decoded with
  bit          write_pending;
  bit          reg_reset_unsynced;               // registers reset, decoder copy not yet replaced
  longint      model_candidates;
  longint      model_passed;
  longint      model_retrials;
  longint      model_errors;
  int          accesses;
  int          window_accesses;
  int          window_at_once;
  int          last_ack_age;
  int          last_access_view;
  bit          last_access_owed;
  int          last_ack_fall_edges;
  longint      last_ack_edge_ps;

  // REPORTING
  function automatic void pass(input int group);
    check_count[group]++;
  endfunction

  function automatic void fail(input int group, input string message);
    check_count[group]++;
    check_failures[group]++;
    failures++;
    $display("FAIL %s cycle %0d: %s", group_name[group], dec_cycle, message);
    if (failures >= MAX_FAILURES) stop_requested = 1;
  endfunction

  // The report is written by one process, which every other asks for it.
  initial begin
    wait (stop_requested);
    finish_run();
  end

  task automatic stop_run();
    stop_requested = 1;
    wait (1'b0);
  endtask

  function automatic void finish_run();
    int missing;
    missing = 0;
    $display("SUMMARY test=%s seed=%0d: %0d candidates sent, %0d beats, %0d register accesses, %0d clk_dec cycles",
             test_name, seed, candidates_sent, beats_sent, accesses, dec_cycle);
    for (int group = 0; group < GROUPS; group++) begin
      if (check_failures[group] > 0)
        $display("FAIL %s: %0d of %0d checks", group_name[group], check_failures[group], check_count[group]);
      else if (check_count[group] == 0 && group_needed[group]) begin
        $display("FAIL %s: never checked in this run", group_name[group]);
        missing++;
      end else if (check_count[group] > 0)
        $display("PASS %s: %0d checks", group_name[group], check_count[group]);
    end
    for (int phase = 0; phase < PHASES; phase++) begin
      if (phase_needed[phase] && phase_hits[phase] == 0) begin
        $display("FAIL coverage: no reset fell in phase '%s'", phase_name[phase]);
        missing++;
      end
    end
    if (failures == 0 && missing == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failed checks, %0d checks not run", failures, missing);
    $finish;
  endfunction

  // RANDOM NUMBERS
  // Our own generator keeps a run repeatable when the simulator reseeds $urandom.
  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_below(input int limit);
    logic [31:0] word;
    word = random_word();
    return int'(word % limit);
  endfunction

  // SCHEDULE OF THE SPECIFICATION
  function automatic longint result_latency(input int n, input int k, input int retry);
    return 16 + longint'(1 + retry) * attempt_cycles(n, k, parallelism) + k + 6;
  endfunction

  function automatic longint engine_hold(input int n, input int k, input int retry);
    return longint'(1 + retry) * attempt_cycles(n, k, parallelism) + k + 4;
  endfunction

  // TIME
  function automatic bit near_edge(input longint at, input longint first, input longint period);
    longint offset;
    if (at < first) return (first - at) < EDGE_MARGIN_PS;
    offset = (at - first) % period;
    return offset < EDGE_MARGIN_PS || period - offset < EDGE_MARGIN_PS;
  endfunction

  // Reset edges that meet a clock edge race in a zero-delay netlist, so both edges of a
  // pulse are moved off every clock edge. The step is prime to both periods.
  function automatic longint clear_of_edges(input longint at, input longint width);
    longint start;
    start = at;
    while (near_edge(start, dec_high_ps, dec_period_ps) || near_edge(start + width, dec_high_ps, dec_period_ps)
           || near_edge(start, reg_phase_ps, reg_period_ps) || near_edge(start + width, reg_phase_ps, reg_period_ps))
      start += 37;
    return start;
  endfunction

  function automatic void check_reset_edge(input string what);
    if (near_edge(now_ps(), dec_high_ps, dec_period_ps) || near_edge(now_ps(), reg_phase_ps, reg_period_ps))
      fail(GROUP_BENCH, $sformatf("%s at %0d ps, within %0d ps of a clock edge", what, now_ps(), EDGE_MARGIN_PS));
    else
      pass(GROUP_BENCH);
  endfunction

  task automatic wait_until_ps(input longint at);
    longint now;
    now = now_ps();
    if (at > now) #((at - now) / 1000.0);
  endtask

  task automatic dec_cycles(input int count);
    repeat (count) @(dec_tick);
  endtask

  task automatic reg_cycles(input int count);
    repeat (count) @(reg_tick);
  endtask

  // CLOCKS
  task automatic run_dec_clock();
    clk_dec = 1'b0;
    forever begin
      #(dec_high_ps / 1000.0);
      clk_dec = 1'b1;
      #((dec_period_ps - dec_high_ps) / 1000.0);
      clk_dec = 1'b0;
    end
  endtask

  task automatic run_reg_clock();
    clk_reg = 1'b0;
    #(reg_phase_ps / 1000.0);
    forever begin
      clk_reg = 1'b1;
      #((reg_period_ps / 2) / 1000.0);
      clk_reg = 1'b0;
      #((reg_period_ps - reg_period_ps / 2) / 1000.0);
    end
  endtask

  // DECODER DOMAIN MONITOR
  // Inputs change a skew after the edge that sampled the outputs, so nothing races the
  // edge, also in a zero-delay netlist.
  always @(posedge clk_dec) begin
    #(DEC_SKEW_PS / 1000.0);
    last_dec_tick_ps = now_ps();
    -> dec_tick;
  end

  always @(posedge clk_reg) begin
    #(REG_SKEW_PS / 1000.0);
    last_reg_tick_ps = now_ps();
    -> reg_tick;
  end

  always @(posedge clk_dec) begin
    dec_cycle = dec_cycle + 1;
    s_llr_ready = llr_ready;
    s_accept = llr_valid && llr_ready;
    s_res_valid = res_valid;
    s_res_first = res_first;
    s_res_data = res_data;
    if (judging) begin
      if (!rst_dec_n) begin
        if (llr_ready || res_valid)
          fail(GROUP_RESETS, $sformatf("llr_ready %0b, res_valid %0b while rst_dec_n is low", llr_ready, res_valid));
        else
          pass(GROUP_RESETS);
      end else begin
        if (dec_release_edges < 1000) dec_release_edges++;
        if (dec_release_edges <= 4) begin
          if (llr_ready)
            fail(GROUP_RESETS, $sformatf("llr_ready high at edge %0d after rst_dec_n rose, before the configuration can have crossed",
                                         dec_release_edges));
          else
            pass(GROUP_RESETS);
        end
        if (s_accept) begin
          last_progress = dec_cycle;
          last_accept_cycle = dec_cycle;
        end
        check_result_port();
      end
      if (dec_cycle - last_progress > 40000) begin
        fail(GROUP_LLR_PORT, "watchdog: no beat, result or register access for 40000 cycles");
        stop_requested = 1;
      end
    end
  end

  function automatic void count_status(input logic [31:0] status);
    model_candidates++;
    if (status[0]) model_passed++;
    model_retrials += status[5:3];
    if (status[1] || status[2]) model_errors++;
  endfunction

  function automatic void drop_result(input int record, input longint from);
    longint at;
    at = from;
    while (slot_data.exists(at) && slot_record[at] == record && slot_beat[at] != 0) begin
      slot_data.delete(at);
      at++;
    end
  endfunction

  function automatic void check_result_port();
    int record;
    int beat;
    longint at;
    bit found;
    if (slot_data.exists(dec_cycle)) begin
      record = slot_record[dec_cycle];
      beat = slot_beat[dec_cycle];
      if (!s_res_valid) begin
        if (beat == 0)
          fail(GROUP_LATENCY, $sformatf("record %0d: no status in cycle %0d (last beat %0d, R %0d, latency %0d), expected %s",
                                        record, dec_cycle, slot_origin[dec_cycle], slot_retry[dec_cycle],
                                        dec_cycle - slot_origin[dec_cycle], describe_status(slot_data[dec_cycle])));
        else
          fail(GROUP_RESULTS, $sformatf("record %0d: payload beat %0d missing in cycle %0d, expected %08h",
                                        record, beat, dec_cycle, slot_data[dec_cycle]));
        drop_result(record, dec_cycle + 1);
      end else if (s_res_first != (beat == 0) || s_res_data != slot_data[dec_cycle]) begin
        if (beat == 0)
          fail(GROUP_RESULTS, $sformatf("record %0d status in cycle %0d: expected %s, seen first %0b %s", record, dec_cycle,
                                        describe_status(slot_data[dec_cycle]), s_res_first, describe_status(s_res_data)));
        else
          fail(GROUP_RESULTS, $sformatf("record %0d payload beat %0d in cycle %0d: expected %08h, seen first %0b %08h",
                                        record, beat, dec_cycle, slot_data[dec_cycle], s_res_first, s_res_data));
      end else begin
        pass(GROUP_RESULTS);
        if (beat == 0) begin
          pass(GROUP_LATENCY);
          latency_record.push_back(record);
          latency_retry.push_back(slot_retry[dec_cycle]);
          latency_seen.push_back(dec_cycle - slot_origin[dec_cycle]);
        end
      end
      slot_data.delete(dec_cycle);
    end else if (s_res_valid) begin
      found = 0;
      if (s_res_first) begin
        foreach (slot_data[key]) begin
          if (!found && slot_beat[key] == 0 && slot_data[key] == s_res_data) begin
            found = 1;
            at = key;
          end
        end
      end
      if (found)
        fail(GROUP_LATENCY, $sformatf("record %0d: status in cycle %0d, expected in cycle %0d (latency %0d, expected %0d)",
                                      slot_record[at], dec_cycle, at, dec_cycle - slot_origin[at], at - slot_origin[at]));
      else
        fail(GROUP_RESULTS, $sformatf("unexpected result beat in cycle %0d: first %0b data %08h", dec_cycle, s_res_first,
                                      s_res_data));
    end
    if (s_res_valid) begin
      last_progress = dec_cycle;
      if (first_result_cycle < 0) first_result_cycle = dec_cycle;
      last_result_cycle = dec_cycle;
      if (s_res_first) begin
        count_status(s_res_data);
        check_order(s_res_data);
      end
    end
  endfunction

  // No status leaves ahead of a protocol error status that was owed before its candidate's
  // first beat. Equal words are taken as the earliest candidate's, so a match never fails
  // where another reading would pass.
  function automatic void check_order(input logic [31:0] status);
    int match;
    match = -1;
    for (int i = 0; i < owed_word.size() && match < 0; i++)
      if (owed_word[i] == status) match = i;
    if (match < 0) return;
    for (int i = 0; i < owed_word.size(); i++) begin
      if (i != match && owed_proto[i]) begin
        if (owed_last[i] < owed_first[match])
          fail(GROUP_ORDER, $sformatf("record %0d: status %08h (first beat in cycle %0d) sent in cycle %0d, ahead of the protocol error status of record %0d (last beat in cycle %0d)",
                                      owed_record[match], status, owed_first[match], dec_cycle, owed_record[i], owed_last[i]));
        else
          pass(GROUP_ORDER);
      end
    end
    owed_record.delete(match);
    owed_word.delete(match);
    owed_first.delete(match);
    owed_last.delete(match);
    owed_proto.delete(match);
  endfunction

  // REGISTER DOMAIN MONITOR
  always @(posedge clk_reg) begin
    reg_cycle = reg_cycle + 1;
    reg_edge_ps = now_ps();
    if (dec_pin_edges < 1000) dec_pin_edges++;
    if (dec_fall_edges < 1000) dec_fall_edges++;
    s_reg_ack = reg_ack;
    s_reg_rdata = reg_rdata;
    s_ack_age = 0;
    if (judging) begin
      if (!rst_reg_n) begin
        request_age = 0;
        if (reg_ack)
          fail(GROUP_RESETS, "reg_ack high while rst_reg_n is low");
        else
          pass(GROUP_RESETS);
      end else begin
        if (reg_req)
          request_age++;
        else
          request_age = 0;
        if (reg_release_edges < 1000) reg_release_edges++;
        if (reg_release_edges <= 3) begin
          if (reg_ack)
            fail(GROUP_RESETS, $sformatf("reg_ack high at edge %0d after rst_reg_n rose, before the bundle can have crossed",
                                         reg_release_edges));
          else
            pass(GROUP_RESETS);
        end
        if (reg_ack) begin
          last_progress = dec_cycle;
          if (!reg_req)
            fail(GROUP_REG_PORT, $sformatf("reg_ack without a request in clk_reg cycle %0d", reg_cycle));
          else if (request_age < 2)
            fail(GROUP_REG_PORT, $sformatf("reg_ack in the first cycle of a request (address %02h, clk_reg cycle %0d)",
                                           reg_addr, reg_cycle));
          else
            pass(GROUP_REG_PORT);
          s_ack_age = request_age;
          request_age = 0;
        end
      end
    end
  end

  // RESETS
  function automatic void note_phases(input bit decoder, input bit registers);
    if (decoder) begin
      if (llr_valid && llr_ready)
        phase_hits[PHASE_BEAT_OFFERED]++;
      else if (llr_valid)
        phase_hits[PHASE_BEAT_STALLED]++;
      else
        phase_hits[PHASE_BEAT_GAP]++;
      if (last_accept_cycle == dec_cycle) phase_hits[PHASE_BEAT_TAKEN]++;
    end
    if (registers) begin
      if (reg_req && reg_ack)
        phase_hits[PHASE_ACCESS_ACK]++;
      else if (reg_req && request_age == 0)
        phase_hits[PHASE_ACCESS_FIRST]++;
      else if (reg_req)
        phase_hits[PHASE_ACCESS_WAIT]++;
      else
        phase_hits[PHASE_ACCESS_IDLE]++;
    end
  endfunction

  // A decoder reset drops every candidate and every unsent result, and clears the counters.
  function automatic void decoder_reset_falls();
    dec_reset_count++;
    dec_fall_ps = now_ps();
    dec_pin_edges = 0;
    dec_pin_changes++;
    dec_fall_edges = 0;
    slot_data.delete();
    proto_origin.delete();
    proto_slot.delete();
    owed_record.delete();
    owed_word.delete();
    owed_first.delete();
    owed_last.delete();
    owed_proto.delete();
    engine_bound = 0;
    model_candidates = 0;
    model_passed = 0;
    model_retrials = 0;
    model_errors = 0;
  endfunction

  // With rst_reg_n alone the decoder keeps deciding with its copy until the reset-value
  // bundle arrives, so first beats are not offered until the next acknowledge.
  function automatic void register_reset_falls(input bit with_decoder);
    reg_reset_count++;
    reg_fall_ps = now_ps();
    reg_retry = 3'd0;
    reg_threshold = 12'hFFF;
    bundle_state = BUNDLE_OWED;
    if (with_decoder) begin
      decoder_retry = 0;
      reg_reset_unsynced = 0;
    end else begin
      reg_reset_unsynced = 1;
    end
  endfunction

  // Pulses the chosen resets for width_ps, starting at or just after start_ps.
  task automatic pulse_resets(input bit decoder, input bit registers, input longint start_ps, input longint width_ps);
    longint fall;
    fall = clear_of_edges(start_ps > now_ps() ? start_ps : now_ps() + 1, width_ps);
    wait_until_ps(fall);
    check_reset_edge("resets fell");
    judging = 1;
    note_phases(decoder, registers);
    if (decoder) begin
      rst_dec_n = 1'b0;
      decoder_reset_falls();
    end
    if (registers) begin
      rst_reg_n = 1'b0;
      register_reset_falls(decoder);
    end
    #(width_ps / 1000.0);
    check_reset_edge("resets rose");
    if (decoder) begin
      rst_dec_n = 1'b1;
      dec_release_edges = 0;
      dec_pin_edges = 0;
      dec_pin_changes++;
    end
    if (registers) begin
      rst_reg_n = 1'b1;
      reg_release_edges = 0;
      reg_rise_view = decoder_view(dec_pin_edges + 1);
    end
  endtask

  // VECTOR FILES
  task automatic load_vectors(input string set);
    string path;
    int file;
    int word;
    logic [63:0] w0;
    logic [63:0] w1;
    logic [31:0] status;
    int e_length;
    int decoded;
    int descriptor_errors;
    int protocol_errors;
    path = {"tests/cases/", set, ".hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail(GROUP_BENCH, {"cannot open ", path});
      stop_run();
    end
    $fclose(file);
    for (int i = 0; i < VECTOR_WORDS; i++) vec[i] = '0;
    $readmemh(path, vec);
    word = 0;
    record_count = 0;
    decoded = 0;
    descriptor_errors = 0;
    protocol_errors = 0;
    while (vec[word] != '1) begin
      if (record_count == MAX_RECORDS || word + 2 >= VECTOR_WORDS) begin
        fail(GROUP_BENCH, $sformatf("%s: no end marker before word %0d", path, word));
        stop_run();
      end
      w0 = vec[word];
      w1 = vec[word + 1];
      rec_base[record_count] = word;
      rec_desc[record_count] = w0[39:0];
      rec_beats[record_count] = int'(w0[48:40]);
      rec_last_at[record_count] = int'(w0[57:49]);
      rec_retry[record_count] = int'(w1[2:0]);
      rec_threshold[record_count] = int'(w1[14:3]);
      rec_results[record_count] = int'(w1[18:16]);
      rec_k[record_count] = int'(w1[26:19]);
      rec_n[record_count] = int'(w1[30:27]);
      e_length = int'(w0[13:3]);
      rec_expected_beats[record_count] = (e_length + 7) / 8;
      if (rec_beats[record_count] == 0 || rec_results[record_count] == 0 || rec_results[record_count] > 6
          || w0[63:58] != 0 || w1[63:31] != 0 || rec_last_at[record_count] != rec_beats[record_count] - 1) begin
        fail(GROUP_BENCH, $sformatf("%s record %0d at word %0d: malformed header %016h %016h", path, record_count, word, w0, w1));
        stop_run();
      end
      word += 2 + rec_beats[record_count];
      if (word + rec_results[record_count] >= VECTOR_WORDS) begin
        fail(GROUP_BENCH, $sformatf("%s record %0d runs past the end of the file", path, record_count));
        stop_run();
      end
      status = vec[word][31:0];
      word += rec_results[record_count];
      if (status[1])
        rec_kind[record_count] = KIND_DESCRIPTOR;
      else if (status[2])
        rec_kind[record_count] = rec_last_at[record_count] < rec_expected_beats[record_count] - 1 ? KIND_EARLY : KIND_LATE;
      else
        rec_kind[record_count] = KIND_DECODED;
      rec_any_retry[record_count] = rec_kind[record_count] == KIND_DECODED && status[0] && status[5:3] == 0;
      if (status[19:18] != w0[39:38] || status[27:20] != w0[21:14] || status[31:28] != 0
          || rec_k[record_count] != int'(w0[21:14]) || rec_n[record_count] != int'(w0[2:0]) + 5
          || w1[15] != (rec_kind[record_count] <= KIND_DESCRIPTOR)
          || (rec_kind[record_count] != KIND_DECODED && (rec_results[record_count] != 1 || !error_fields_clear(status)))
          || (rec_kind[record_count] == KIND_DECODED && (rec_results[record_count] != 1 + payload_beats(rec_k[record_count])
              || rec_last_at[record_count] != rec_expected_beats[record_count] - 1 || rec_n[record_count] > 9))
          || (rec_kind[record_count] == KIND_LATE && rec_last_at[record_count] == rec_expected_beats[record_count] - 1)) begin
        fail(GROUP_BENCH, $sformatf("%s record %0d: fields disagree (desc %010h, w1 %016h, status %08h)", path, record_count,
                                      w0[39:0], w1, status));
        stop_run();
      end
      pass(GROUP_BENCH);
      case (rec_kind[record_count])
        KIND_DECODED: decoded++;
        KIND_DESCRIPTOR: descriptor_errors++;
        default: protocol_errors++;
      endcase
      record_count++;
    end
    if (record_count == 0) begin
      fail(GROUP_BENCH, {path, " holds no record"});
      stop_run();
    end
    $display("vectors %s: %0d records, %0d decoded, %0d descriptor errors, %0d protocol errors", set, record_count, decoded,
             descriptor_errors, protocol_errors);
  endtask

  function automatic logic [31:0] expected_word(input int record, input int beat);
    return vec[rec_base[record] + 2 + rec_beats[record] + beat][31:0];
  endfunction

  // LLR PORT
  task automatic llr_idle(input bit mid_candidate);
    logic [31:0] low;
    logic [31:0] high;
    llr_valid = 1'b0;
    if (junk_inputs) begin
      low = random_word();
      high = random_word();
      llr_data = {high[15:0], low};
      llr_last = high[31];
      if (!mid_candidate) llr_desc = {high[23:16], random_word()};
    end
  endtask

  function automatic longint first_free_slot(input longint from);
    longint at;
    at = from;
    while (slot_data.exists(at)) at++;
    return at;
  endfunction

  function automatic void schedule_result(input int record, input longint at, input longint origin, input int retry);
    for (int beat = 0; beat < rec_results[record]; beat++) begin
      if (slot_data.exists(at + beat)) begin
        fail(GROUP_RESULTS, $sformatf("record %0d: the specification places beat %0d in cycle %0d, which record %0d holds",
                                      record, beat, at + beat, slot_record[at + beat]));
      end else begin
        slot_data[at + beat] = expected_word(record, beat);
        slot_record[at + beat] = record;
        slot_beat[at + beat] = beat;
        slot_origin[at + beat] = origin;
        slot_retry[at + beat] = retry;
      end
    end
  endfunction

  function automatic bit proto_waiting(input longint cycle);
    for (int i = 0; i < proto_slot.size(); i++)
      if (proto_origin[i] + 4 <= cycle && cycle < proto_slot[i]) return 1;
    return 0;
  endfunction

  // Protocol error owed in this cycle, from the cycle after its last beat until its status.
  function automatic int proto_owed(input longint cycle);
    for (int i = 0; i < proto_slot.size(); i++)
      if (proto_origin[i] < cycle && cycle < proto_slot[i]) return i;
    return -1;
  endfunction

  // Bookkeeping of one accepted beat, in the cycle it was accepted.
  function automatic void beat_accepted(input int record, input int beat, input longint cycle, input longint offered,
                                        input int retry);
    longint at;
    longint held;
    longint free;
    int owed;
    string what;
    beats_sent++;
    if (beat == 0) begin
      first_beat_cycle = cycle;
      if (first_accept < 0) first_accept = cycle;
    end

    // first beats and every beat of a rejected descriptor
    if (beat == 0) begin
      if (cycle == offered)
        fail(GROUP_LLR_PORT, $sformatf("record %0d: first beat accepted in cycle %0d, the first cycle in which it was offered",
                                       record, cycle));
      else
        pass(GROUP_LLR_PORT);
    end
    if (beat == 0 || rec_kind[record] == KIND_DESCRIPTOR) begin
      what = "first beat";
      if (beat > 0) what = $sformatf("beat %0d of a rejected descriptor", beat);
      if (slot_data.exists(cycle + 4))
        fail(GROUP_LLR_PORT, $sformatf("record %0d: %s accepted in cycle %0d, result port reserved in cycle %0d by record %0d",
                                       record, what, cycle, cycle + 4, slot_record[cycle + 4]));
      else if (proto_waiting(cycle))
        fail(GROUP_LLR_PORT, $sformatf("record %0d: %s accepted in cycle %0d while a protocol error status waits",
                                       record, what, cycle));
      else
        pass(GROUP_LLR_PORT);
    end
    if (beat == 0) begin
      owed = proto_owed(cycle);
      if (owed >= 0)
        fail(GROUP_LLR_PORT, $sformatf("record %0d: first beat accepted in cycle %0d, after the last beat of a protocol error in cycle %0d and before its status in cycle %0d",
                                       record, cycle, proto_origin[owed], proto_slot[owed]));
      else
        pass(GROUP_LLR_PORT);
    end

    if (beat == rec_expected_beats[record] - 1 && (rec_kind[record] == KIND_DECODED || rec_kind[record] == KIND_LATE)) begin
      if (cycle < engine_bound)
        fail(GROUP_LLR_PORT, $sformatf("record %0d: expected last beat accepted in cycle %0d, engine busy until cycle %0d",
                                       record, cycle, engine_bound + 16));
      else
        pass(GROUP_LLR_PORT);

      // Once the engine is free and the frozen-set scan is done, only rate recovery may stall the beat.
      free = first_beat_cycle + SCAN_CYCLES;
      if (engine_bound > free) free = engine_bound;
      if (offered > free) free = offered;
      if (cycle - free > RECOVERY_STALL)
        fail(GROUP_LLR_PORT, $sformatf("record %0d: expected last beat held %0d cycles after the engine and the frozen-set scan were free (first beat in cycle %0d)",
                                       record, cycle - free, first_beat_cycle));
      else
        pass(GROUP_LLR_PORT);
      if (sustained && engine_bound > 0) begin
        held = cycle - (offered > engine_bound ? offered : engine_bound);
        if (held > 8)
          fail(GROUP_THROUGHPUT, $sformatf("record %0d: expected last beat held %0d cycles after the engine became free",
                                           record, held));
        else
          pass(GROUP_THROUGHPUT);
      end
    end
    if (beat == rec_last_at[record]) begin
      candidates_sent++;
      owed_record.push_back(record);
      owed_word.push_back(expected_word(record, 0));
      owed_first.push_back(first_beat_cycle);
      owed_last.push_back(cycle);
      owed_proto.push_back(rec_kind[record] == KIND_EARLY || rec_kind[record] == KIND_LATE);
      if (rec_kind[record] != KIND_DECODED && slot_data.exists(offered + 4)) collision_tries[rec_kind[record]]++;
      case (rec_kind[record])
        KIND_DECODED: begin
          schedule_result(record, cycle + result_latency(rec_n[record], rec_k[record], retry), cycle, retry);
          engine_bound = cycle + engine_hold(rec_n[record], rec_k[record], retry);
        end
        KIND_DESCRIPTOR: schedule_result(record, cycle + 4, cycle, 0);
        default: begin
          at = first_free_slot(cycle + 4);
          schedule_result(record, at, cycle, 0);
          proto_origin.push_back(cycle);
          proto_slot.push_back(at);
        end
      endcase
    end
  endfunction

  // Offers one candidate and returns once its last beat is accepted, or at once when the
  // decoder is reset. The candidate takes the R in force when its first beat is accepted.
  task automatic drive_candidate(input int record, input longint hold_last, input int gap_percent, output bit complete);
    int epoch;
    int retry;
    longint offered;
    longint waited;
    if (last_dec_tick_ps != now_ps() && near_edge(now_ps(), dec_high_ps, dec_period_ps)) @(dec_tick);
    epoch = dec_reset_count;
    complete = 0;
    retry = decoder_retry;
    for (int beat = 0; beat < rec_beats[record]; beat++) begin
      while (gap_percent > 0 && random_below(100) < gap_percent) begin
        llr_idle(beat > 0);
        @(dec_tick);
        if (epoch != dec_reset_count) begin
          llr_idle(0);
          return;
        end
      end
      while (beat == rec_last_at[record] && dec_cycle < hold_last - 1) begin
        llr_idle(beat > 0);
        @(dec_tick);
        if (epoch != dec_reset_count) begin
          llr_idle(0);
          return;
        end
      end
      llr_valid = 1'b1;
      llr_last = beat == rec_last_at[record];
      llr_data = vec[rec_base[record] + 2 + beat][47:0];
      llr_desc = rec_desc[record];
      offered = dec_cycle + 1;
      waited = 0;
      do begin
        @(dec_tick);
        if (epoch != dec_reset_count) begin
          llr_idle(0);
          return;
        end
        waited++;
        if (waited > 30000) begin
          fail(GROUP_LLR_PORT, $sformatf("record %0d: beat %0d not accepted after 30000 cycles", record, beat));
          stop_run();
        end
      end while (!s_accept);
      if (beat == 0) begin
        if (write_pending || reg_reset_unsynced)
          fail(GROUP_BENCH, $sformatf("record %0d: first beat accepted while the configuration is changing", record));
        retry = decoder_retry;
        last_candidate_retry = retry;
        if (rec_kind[record] == KIND_DECODED && !rec_any_retry[record] && retry != rec_retry[record])
          fail(GROUP_BENCH, $sformatf("record %0d needs R %0d, R %0d is in force", record, rec_retry[record], retry));
      end
      beat_accepted(record, beat, dec_cycle, offered, retry);
    end
    llr_idle(0);
    complete = 1;
  endtask

  // One process drives each port, and the sequences hand it their requests. The simulator
  // inlines every task into its caller, so a driver called from many places would be
  // copied into each of them and take a very long time to compile.
  bit          llr_busy = 0;
  int          llr_record;
  longint      llr_hold;
  int          llr_gap;
  bit          llr_complete;

  initial begin
    bit complete;
    forever begin
      wait (llr_busy);
      drive_candidate(llr_record, llr_hold, llr_gap, complete);
      llr_complete = complete;
      llr_busy = 0;
    end
  end

  task automatic send_candidate(input int record, input longint hold_last, input int gap_percent, output bit complete);
    llr_record = record;
    llr_hold = hold_last;
    llr_gap = gap_percent;
    llr_busy = 1;
    wait (!llr_busy);
    complete = llr_complete;
  endtask

  task automatic wait_results();
    longint limit;
    limit = dec_cycle + 200000;
    while (slot_data.num() > 0 && dec_cycle < limit) @(dec_tick);
    dec_cycles(24);
  endtask

  // REGISTER PORT
  task automatic reg_idle();
    logic [31:0] word;
    reg_req = 1'b0;
    if (junk_inputs) begin
      word = random_word();
      reg_we = word[0];
      reg_addr = word[15:8];
      reg_wdata = random_word();
    end
  endtask

  function automatic string access_name(input bit write);
    if (write) return "write";
    return "read";
  endfunction

  // Decoder reset as the register side sees it in the given clk_reg edge after the pin last
  // changed. STATUS bit 1 lags the pin by two or three edges, so the first three may go
  // either way.
  function automatic int decoder_view(input int edge_index);
    if (edge_index <= 3) return VIEW_EITHER;
    return rst_dec_n ? VIEW_RUNNING : VIEW_RESET;
  endfunction

  function automatic bit exchanges_with_decoder(input bit write, input logic [7:0] addr);
    if (write) return addr == ADDR_RETRY || addr == ADDR_THRESHOLD;
    return addr >= ADDR_CANDIDATES && addr <= ADDR_ERRORS;
  endfunction

  // Whether the interface acknowledges this access in the second cycle of its request. The
  // others are held to the watchdog only.
  function automatic bit acknowledged_at_once(input bit write, input logic [7:0] addr, input int view);
    if (!rst_reg_n || reg_release_edges < 2) return 0;
    if (exchanges_with_decoder(write, addr)) return view == VIEW_RESET;
    return bundle_state == BUNDLE_CROSSED;
  endfunction

  // One access. The request is held until reg_ack, and across a register reset when hold is
  // set (the requester repeating it), else dropped by that reset.
  task automatic drive_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata, input bit hold,
                              input bit at_call, output logic [31:0] rdata, output bit acked);
    int epoch;
    int dec_epoch;
    int waited;
    int view;
    bit restarted;
    bit at_once;
    bit configures;
    string reason;
    if (last_reg_tick_ps != now_ps() && (!at_call || near_edge(now_ps(), reg_phase_ps, reg_period_ps))) @(reg_tick);
    epoch = reg_reset_count;
    dec_epoch = dec_pin_changes;
    view = decoder_view(dec_pin_edges + 1);
    at_once = acknowledged_at_once(write, addr, view);
    if (exchanges_with_decoder(write, addr))
      reason = $sformatf("rst_dec_n low for %0d clk_reg edges before the request", dec_pin_edges);
    else
      reason = "the reset-value bundle had crossed before the request";
    configures = write && (addr == ADDR_RETRY || addr == ADDR_THRESHOLD);
    if (configures) write_pending = 1;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = wdata;
    acked = 0;
    rdata = '0;
    waited = 0;
    restarted = 0;
    forever begin
      @(reg_tick);
      if (epoch != reg_reset_count) begin
        epoch = reg_reset_count;
        at_once = 0;
        restarted = 1;
        if (!hold) begin
          if (configures) write_pending = 0;
          reg_idle();
          return;
        end
      end
      if (s_reg_ack) begin
        accesses++;
        if (at_once && s_ack_age != 2)
          fail(GROUP_REG_PORT, $sformatf("%s of address %02h acknowledged in cycle %0d of the request, expected the second (%s)",
                                         access_name(write), addr, s_ack_age, reason));
        else if (at_once)
          pass(GROUP_REG_PORT);
        rdata = s_reg_rdata;
        acked = 1;
        last_ack_age = s_ack_age;
        last_ack_fall_edges = dec_fall_edges;
        last_ack_edge_ps = reg_edge_ps;

        // A repeated request starts again after the register reset, and one that a decoder
        // reset met may have been served under either rule.
        if (restarted) view = reg_rise_view;
        if (dec_epoch != dec_pin_changes) view = VIEW_EITHER;
        if (view == VIEW_EITHER) begin
          window_accesses++;
          if (s_ack_age == 2) window_at_once++;
        end
        last_access_view = view;
        last_access_owed = bundle_state != BUNDLE_CROSSED;

        // A register reset that fell between the sampling edge and this tick came after the access.
        if (reg_fall_ps < reg_edge_ps) begin
          if (bundle_state != BUNDLE_CROSSED && view == VIEW_RUNNING)
            bundle_state = BUNDLE_CROSSED;
          else if (bundle_state == BUNDLE_OWED && view == VIEW_EITHER)
            bundle_state = BUNDLE_UNKNOWN;
          if (write && addr == ADDR_RETRY) reg_retry = wdata[2:0];
          if (write && addr == ADDR_THRESHOLD) reg_threshold = wdata[11:0];
          decoder_retry = reg_retry;
          reg_reset_unsynced = 0;
        end
        write_pending = 0;
        reg_idle();
        return;
      end
      if (rst_reg_n) waited++;
      if (waited > 400) begin
        fail(GROUP_REG_PORT, $sformatf("%s of address %02h: no reg_ack after 400 clk_reg cycles", access_name(write), addr));
        if (configures) write_pending = 0;
        reg_idle();
        return;
      end
    end
  endtask

  bit          access_busy = 0;
  bit          access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  bit          access_hold;
  bit          access_at_call;
  logic [31:0] access_rdata;
  bit          access_acked;

  initial begin
    logic [31:0] rdata;
    bit acked;
    forever begin
      wait (access_busy);
      drive_access(access_write, access_addr, access_wdata, access_hold, access_at_call, rdata, acked);
      access_rdata = rdata;
      access_acked = acked;
      access_busy = 0;
    end
  end

  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata, input bit hold,
                            input bit at_call, output logic [31:0] rdata, output bit acked);
    access_write = write;
    access_addr = addr;
    access_wdata = wdata;
    access_hold = hold;
    access_at_call = at_call;
    access_busy = 1;
    wait (!access_busy);
    rdata = access_rdata;
    acked = access_acked;
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    bit acked;
    reg_access(1'b1, addr, data, 1'b1, 1'b0, ignored, acked);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    bit acked;
    reg_access(1'b0, addr, '0, 1'b1, 1'b0, data, acked);
  endtask

  task automatic compare_register(input logic [7:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                                  input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (expected & mask))
      fail(GROUP_REGISTERS, $sformatf("%s: address %02h read %08h, expected %08h (mask %08h)", what, addr, data, expected, mask));
    else
      pass(GROUP_REGISTERS);
  endtask

  bit          expect_busy = 0;
  logic [7:0]  expect_addr;
  logic [31:0] expect_value;
  logic [31:0] expect_mask;
  string       expect_what;

  initial begin
    forever begin
      wait (expect_busy);
      compare_register(expect_addr, expect_value, expect_mask, expect_what);
      expect_busy = 0;
    end
  end

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] expected, input logic [31:0] mask, input string what);
    expect_addr = addr;
    expect_value = expected;
    expect_mask = mask;
    expect_what = what;
    expect_busy = 1;
    wait (!expect_busy);
  endtask

  task automatic expect_config_registers(input string what);
    reg_expect(ADDR_RETRY, {29'd0, reg_retry}, 32'h7, what);
    reg_expect(ADDR_THRESHOLD, {20'd0, reg_threshold}, 32'hFFF, what);
  endtask

  task automatic set_config(input int retry, input int threshold);
    if (reg_retry != retry) reg_write(ADDR_RETRY, {random_word() & 32'hFFFF_FFF8} | retry);
    if (retry > 0 && reg_threshold != threshold) reg_write(ADDR_THRESHOLD, {random_word() & 32'hFFFF_F000} | threshold);
  endtask

  function automatic longint counter_model(input logic [7:0] addr);
    case (addr)
      ADDR_CANDIDATES: return model_candidates;
      ADDR_PASSED: return model_passed;
      ADDR_RETRIALS: return model_retrials;
      default: return model_errors;
    endcase
  endfunction

  // Retrials of results not yet sent may already be counted.
  function automatic longint retrials_in_flight();
    longint total;
    total = 0;
    foreach (slot_data[key])
      if (slot_beat[key] == 0) total += slot_data[key][5:3];
    return total;
  endfunction

  // Reads the four counters. A snapshot may count the events up to the acknowledge.
  task automatic compare_counters(input string what);
    logic [31:0] data;
    longint low;
    longint high;
    int epoch;
    for (int addr = ADDR_CANDIDATES; addr <= ADDR_ERRORS; addr++) begin
      epoch = dec_reset_count;
      low = counter_model(addr[7:0]);
      reg_read(addr[7:0], data);
      high = counter_model(addr[7:0]) + (addr == ADDR_RETRIALS ? retrials_in_flight() : 0);
      if (epoch != dec_reset_count) low = 0;
      if (longint'(data) < low || longint'(data) > high)
        fail(GROUP_COUNTERS, $sformatf("%s: counter %02h read %0d, expected %0d to %0d", what, addr, data, low, high));
      else
        pass(GROUP_COUNTERS);
    end
  endtask

  bit          counters_busy = 0;
  string       counters_what;

  initial begin
    forever begin
      wait (counters_busy);
      compare_counters(counters_what);
      counters_busy = 0;
    end
  end

  task automatic check_counters(input string what);
    counters_what = what;
    counters_busy = 1;
    wait (!counters_busy);
  endtask

  // CANDIDATE SEQUENCES
  // Sets the record's configuration unless it decodes alike under any R.
  task automatic run_record(input int record, input int gap_percent);
    bit complete;
    if (rec_kind[record] == KIND_DECODED && !rec_any_retry[record])
      set_config(rec_retry[record], rec_threshold[record]);
    send_candidate(record, 0, gap_percent, complete);
  endtask

  task automatic play_records(input int gap_percent, input int change_percent);
    for (int r = 0; r < record_count; r++) begin
      if (rec_any_retry[r] && random_below(100) < change_percent)
        set_config(random_below(3), random_word() & 12'hFFF);
      run_record(r, gap_percent);
      if (r % 8 == 7) check_counters("counters in traffic");
    end
  endtask

  // Record that decodes alike under any R, with the shortest attempt.
  function automatic int shortest_record(input int min_results);
    int best;
    best = -1;
    for (int r = 0; r < record_count; r++) begin
      if (rec_any_retry[r] && rec_results[r] >= min_results
          && (best < 0 || attempt_cycles(rec_n[r], rec_k[r], parallelism) < attempt_cycles(rec_n[best], rec_k[best], parallelism)))
        best = r;
    end
    return best;
  endfunction

  // Decoded record whose result comes late enough for all beats of the error record to arrive first.
  function automatic int window_for(input int error);
    int best;
    longint need;
    longint latency;
    best = -1;
    need = 8 * rec_beats[error] + 64;
    for (int r = 0; r < record_count; r++) begin
      if (rec_any_retry[r] && rec_results[r] >= 2) begin
        latency = result_latency(rec_n[r], rec_k[r], 0);
        if (best < 0)
          best = r;
        else if (latency >= need && (result_latency(rec_n[best], rec_k[best], 0) < need
                                     || latency < result_latency(rec_n[best], rec_k[best], 0)))
          best = r;
        else if (latency < need && latency > result_latency(rec_n[best], rec_k[best], 0))
          best = r;
      end
    end
    return best;
  endfunction

  function automatic int find_record(input int kind);
    for (int r = 0; r < record_count; r++)
      if (rec_kind[r] == kind) return r;
    return -1;
  endfunction

  task automatic power_up();
    logic [31:0] id;
    #(3.0);
    pulse_resets(1'b1, 1'b1, now_ps(), RESET_PS);
    reg_read(ADDR_ID, id);
    parallelism = int'(id - ID_BASE);
    if (parallelism != 4 && parallelism != 8) begin
      fail(GROUP_REGISTERS, $sformatf("ID reads %08h, expected 50DC0004 or 50DC0008", id));
      stop_run();
    end
    pass(GROUP_REGISTERS);
    $display("FIGURE parallelism %0d", parallelism);
    reg_expect(ADDR_STATUS, 32'h3, 32'h3, "STATUS after power-up");
    expect_config_registers("reset values");
  endtask

  // WORKLOAD
  task automatic test_workload();
    bit complete;
    longint attempt;
    int zero;
    int one;
    group_needed[GROUP_THROUGHPUT] = 1;
    sustained = 1;
    for (int r = 0; r < record_count; r++) begin
      set_config(rec_retry[r], rec_threshold[r]);
      send_candidate(r, 0, 0, complete);
    end
    wait_results();
    zero = -1;
    one = -1;
    for (int i = 0; i < latency_seen.size(); i++) begin
      if (rec_kind[latency_record[i]] == KIND_DECODED && rec_n[latency_record[i]] == 9 && rec_k[latency_record[i]] == 164) begin
        if (latency_retry[i] == 0 && zero < 0) zero = i;
        if (latency_retry[i] == 1 && one < 0) one = i;
      end
    end
    if (zero < 0 || one < 0) begin
      fail(GROUP_THROUGHPUT, "no N = 512, K = 164 result seen at both R = 0 and R = 1");
    end else begin
      attempt = latency_seen[one] - latency_seen[zero];
      $display("FIGURE attempt_cycles %0d", attempt);
      if (attempt != attempt_cycles(9, 164, parallelism))
        fail(GROUP_THROUGHPUT, $sformatf("attempt length %0d, the specification gives %0d", attempt,
                                         attempt_cycles(9, 164, parallelism)));
      else
        pass(GROUP_THROUGHPUT);
    end
    $display("FIGURE cycles %0d", last_result_cycle - first_accept + 1);
  endtask

  // MIXED, RETRY, BACK TO BACK
  task automatic test_mixed();
    play_records(20, 30);
  endtask

  // A decoder reset in each of the first retrials of a candidate whose retrials all fail, then
  // a candidate whose later flips come from the scan of the gap memory.
  task automatic reset_in_retrial();
    int failing;
    int later;
    logic [31:0] status;
    longint target;
    longint attempt;
    failing = -1;
    later = -1;
    for (int r = 0; r < record_count; r++) begin
      status = expected_word(r, 0);
      if (failing < 0 && rec_retry[r] == 7 && !status[0] && status[5:3] == 3'd7) failing = r;
      if (later < 0 && status[0] && status[5:3] >= 3'd2) later = r;
    end
    if (failing < 0 || later < 0) begin
      fail(GROUP_BENCH, "no candidate that fails every retrial, or none that a later flip recovers");
      return;
    end
    for (int t = 1; t <= 3; t++) begin
      run_record(failing, 0);
      attempt = attempt_cycles(rec_n[failing], rec_k[failing], parallelism);
      target = last_accept_cycle + 16 + t * attempt + random_below(int'(attempt));
      while (dec_cycle < target) @(dec_tick);
      pulse_resets(1'b1, 1'b0, now_ps(), RESET_PS);
      after_reset(1'b1, 1'b0, later, 1'b0, 1'b1);
      run_record(later, 0);
      wait_results();
      reg_expect(ADDR_STATUS, 32'h3, 32'h3, "STATUS after a reset in a retrial");
      check_counters("counters after a reset in a retrial");
    end
  endtask

  task automatic test_retry();
    play_records(10, 0);
    wait_results();
    reset_in_retrial();
  endtask

  // Rate-1 candidates (E = K) decoded right after punctured ones, at R = 0. The punctured
  // candidate has leaf 0 pre-frozen and the rate-1 one has it as an information bit. The
  // third pair has a decoder reset between the two.
  task automatic rate_one_pairs();
    int pairs;
    int e_length;
    int code_length;
    bit punctured;
    longint start;
    wait_results();
    load_vectors("rate_one");
    set_config(0, 12'hFFF);
    start = dec_cycle;
    pairs = 0;
    punctured = 0;
    for (int r = 0; r < record_count; r++) begin
      e_length = int'(rec_desc[r][13:3]);
      code_length = 1 << rec_n[r];
      if (rec_kind[r] == KIND_DECODED && e_length == rec_k[r] && punctured) begin
        if (pairs == 2) begin
          wait_results();
          pulse_resets(1'b1, 1'b0, now_ps(), RESET_PS);
          after_reset(1'b1, 1'b0, r, 1'b0, 1'b1);
        end
        pairs++;
      end
      run_record(r, 0);
      if (rec_kind[r] == KIND_DECODED) punctured = e_length < code_length && 16 * rec_k[r] <= 7 * e_length;
    end
    wait_results();
    if (pairs == 0)
      fail(GROUP_COVERAGE, "no rate-1 candidate was decoded right after a punctured one");
    else
      pass(GROUP_COVERAGE);
    $display("rate-1 candidates decoded right after a punctured one: %0d in %0d cycles", pairs, dec_cycle - start);
  endtask

  task automatic test_backtoback();
    group_needed[GROUP_THROUGHPUT] = 1;
    sustained = 1;
    for (int r = 0; r < record_count; r++) run_record(r, 0);
    rate_one_pairs();
  endtask

  // ERRORS
  // Aims the llr_last beat of an error candidate so that its status would fall on or next to
  // the result beats of a decoded candidate, one offset per window. The window is the shortest
  // that leaves time for the error's beats, or the longest candidate of the set.
  task automatic error_window_sweep(input int kind, input bit longest);
    int window;
    int error;
    bit complete;
    longint res_first_cycle;
    error = find_record(kind);
    if (error < 0) return;
    window = window_for(error);
    if (window < 0) begin
      fail(GROUP_BENCH, "no decoded record to aim error statuses at");
      return;
    end
    if (longest) begin
      for (int r = 0; r < record_count; r++)
        if (rec_any_retry[r] && rec_results[r] >= 2
            && result_latency(rec_n[r], rec_k[r], 0) > result_latency(rec_n[window], rec_k[window], 0))
          window = r;
    end
    for (int offset = -2; offset <= rec_results[window] + 1; offset++) begin
      run_record(window, 0);
      res_first_cycle = last_accept_cycle + result_latency(rec_n[window], rec_k[window], last_candidate_retry);
      send_candidate(error, res_first_cycle + offset - 4, 0, complete);
      wait_results();
    end
  endtask

  // Aims a one-beat rejected descriptor at the result of a long candidate while the next
  // candidate, whose result has another length, waits for the engine.
  task automatic queued_window_sweep();
    int error;
    int window;
    int queued;
    bit complete;
    longint res_first_cycle;
    error = -1;
    window = -1;
    queued = -1;
    for (int r = 0; r < record_count; r++) begin
      if (error < 0 && rec_kind[r] == KIND_DESCRIPTOR && rec_beats[r] == 1) error = r;
      if (rec_any_retry[r] && (window < 0 || rec_results[r] > rec_results[window])) window = r;
    end
    for (int r = 0; r < record_count; r++)
      if (rec_any_retry[r] && window >= 0 && rec_results[r] < rec_results[window] && queued < 0) queued = r;
    if (error < 0 || queued < 0) begin
      fail(GROUP_BENCH, "no one-beat rejected descriptor or no pair of results of different lengths");
      return;
    end
    for (int offset = -2; offset <= rec_results[window] + 1; offset++) begin
      run_record(window, 0);
      res_first_cycle = last_accept_cycle + result_latency(rec_n[window], rec_k[window], last_candidate_retry);
      run_record(queued, 0);
      send_candidate(error, res_first_cycle + offset - 4, 0, complete);
      wait_results();
    end
  endtask

  // Plays the short records in a random order, back to back in even rounds and with gaps in
  // odd ones, so that llr_last meets the port in each of its states.
  task automatic port_sequences(input int rounds);
    int order [$];
    int pick;
    for (int round = 0; round < rounds; round++) begin
      order.delete();
      for (int r = 0; r < record_count; r++)
        if (rec_beats[r] <= 40) order.push_back(r);
      while (order.size() > 0) begin
        pick = random_below(order.size());
        run_record(order[pick], round % 2 == 1 ? 40 : 0);
        order.delete(pick);
      end
      wait_results();
    end
  endtask

  // A protocol error whose llr_last comes after its expected last beat, aimed at the result
  // of a decoded candidate so that its status waits, then a first beat offered in the next
  // cycle: a one-beat rejected descriptor or a candidate that decodes.
  task automatic drain_followers();
    int rejected;
    int decoded;
    int window;
    int follower;
    int waited [2];
    longint res_first_cycle;
    longint start;
    bit complete;
    rejected = -1;
    for (int r = 0; r < record_count; r++)
      if (rejected < 0 && rec_kind[r] == KIND_DESCRIPTOR && rec_beats[r] == 1) rejected = r;
    decoded = shortest_record(1);
    if (rejected < 0 || decoded < 0) begin
      fail(GROUP_BENCH, "no one-beat rejected descriptor or no short decoded candidate");
      return;
    end
    group_needed[GROUP_ORDER] = 1;
    start = dec_cycle;
    waited = '{0, 0};
    for (int late = 0; late < record_count; late++) begin
      if (rec_kind[late] != KIND_LATE || rec_beats[late] > 40) continue;
      window = window_for(late);
      for (int pick = 0; pick < 2; pick++) begin
        follower = pick == 0 ? rejected : decoded;
        for (int offset = -1; offset <= rec_results[window]; offset++) begin
          run_record(window, 0);
          res_first_cycle = last_accept_cycle + result_latency(rec_n[window], rec_k[window], last_candidate_retry);
          send_candidate(late, res_first_cycle + offset - 4, 0, complete);
          if (proto_slot[$] > proto_origin[$] + 4) waited[pick]++;
          send_candidate(follower, 0, 0, complete);
          wait_results();
        end
      end
    end
    for (int pick = 0; pick < 2; pick++) begin
      if (waited[pick] == 0)
        fail(GROUP_COVERAGE, $sformatf("no %s offered behind a late llr_last whose status waited",
                                       pick == 0 ? "rejected descriptor" : "decoded candidate"));
      else
        pass(GROUP_COVERAGE);
    end
    $display("first beats behind a late llr_last whose status waited: %0d rejected, %0d decoded, in %0d cycles",
             waited[0], waited[1], dec_cycle - start);
  endtask

  task automatic test_errors();
    bit complete;
    int early;
    int rejected;
    int window;
    longint res_first_cycle;
    group_needed[GROUP_LLR_PORT] = 1;
    for (int r = 0; r < record_count; r++) run_record(r, 0);
    wait_results();
    check_counters("counters after the set");
    for (int kind = KIND_DESCRIPTOR; kind <= KIND_LATE; kind++) begin
      error_window_sweep(kind, 1'b0);
      error_window_sweep(kind, 1'b1);
    end

    // a rejected descriptor straight behind a protocol error status that waits
    early = find_record(KIND_EARLY);
    rejected = find_record(KIND_DESCRIPTOR);
    if (early >= 0 && rejected >= 0) begin
      window = window_for(early);
      run_record(window, 0);
      res_first_cycle = last_accept_cycle + result_latency(rec_n[window], rec_k[window], last_candidate_retry);
      send_candidate(early, res_first_cycle - 4, 0, complete);
      send_candidate(rejected, 0, 0, complete);
      wait_results();
    end
    for (int kind = KIND_DESCRIPTOR; kind <= KIND_LATE; kind++) begin
      if (find_record(kind) >= 0 && collision_tries[kind] == 0)
        fail(GROUP_COVERAGE, $sformatf("no error status of kind %0d was aimed at a reserved result cycle", kind));
      else if (find_record(kind) >= 0)
        pass(GROUP_COVERAGE);
      $display("error kind %0d: %0d statuses aimed at reserved result cycles", kind, collision_tries[kind]);
    end
    queued_window_sweep();
    port_sequences(4);
    drain_followers();
  endtask

  // REGISTERS
  task automatic hold_decoder_reset(input bit low);
    wait_until_ps(clear_of_edges(now_ps() + 1, 0));
    check_reset_edge("rst_dec_n changed");
    if (low) begin
      rst_dec_n = 1'b0;
      decoder_reset_falls();
    end else begin
      rst_dec_n = 1'b1;
      dec_release_edges = 0;
      dec_pin_edges = 0;
      dec_pin_changes++;
    end
  endtask

  task automatic test_regs();
    logic [31:0] data;
    logic [7:0] addr;
    int first;
    int second;
    int retry_a;
    int retry_b;
    bit complete;
    bit acked;

    // map and read-only addresses
    reg_expect(ADDR_ID, ID_BASE + parallelism, 32'hFFFF_FFFF, "ID");
    reg_write(ADDR_ID, random_word());
    reg_expect(ADDR_ID, ID_BASE + parallelism, 32'hFFFF_FFFF, "ID after a write");
    reg_write(ADDR_STATUS, random_word());
    reg_expect(ADDR_STATUS, 32'h3, 32'h3, "STATUS after a write");
    for (int a = ADDR_CANDIDATES; a <= ADDR_ERRORS; a++) reg_write(a[7:0], random_word());
    check_counters("counters after writes to them");
    for (int i = 0; i < 12; i++) begin
      addr = i < 4 ? 8'h08 << i : 8'h08 + 8'(random_below(248));
      if (i == 0) addr = 8'hFF;
      reg_write(addr, random_word());
      reg_expect(addr, 32'h0, 32'hFFFF_FFFF, "unlisted address");
      expect_config_registers("configuration after a write to an unlisted address");
    end

    // configuration, back to back
    for (int i = 0; i < 10; i++) begin
      reg_write(i % 2 ? ADDR_THRESHOLD : ADDR_RETRY, random_word());
      expect_config_registers("configuration read back");
    end

    // configuration written while a candidate decodes, then a first beat right after reg_ack
    first = shortest_record(2);
    if (first < 0) begin
      fail(GROUP_BENCH, "no record that decodes alike under any R");
      stop_run();
    end
    second = first;
    for (int r = 0; r < record_count; r++)
      if (rec_any_retry[r] && r != first && (second == first || rec_n[r] < rec_n[second])) second = r;
    for (int i = 0; i < 4; i++) begin
      retry_a = 1 + random_below(2);
      retry_b = (retry_a + 1 + random_below(2)) % 4;
      set_config(retry_a, random_word() & 12'hFFF);
      send_candidate(first, 0, 0, complete);
      dec_cycles(random_below(200));
      reg_write(ADDR_THRESHOLD, random_word());
      reg_write(ADDR_RETRY, retry_b);
      send_candidate(second, 0, 0, complete);
      check_counters("counters while decoding");
      wait_results();
    end
    check_counters("counters after the configuration changes");

    // accesses during a long decoder reset
    hold_decoder_reset(1'b1);
    reg_cycles(8);
    reg_expect(ADDR_STATUS, 32'h0, 32'h3, "STATUS while the decoder is in reset");
    for (int a = ADDR_CANDIDATES; a <= ADDR_ERRORS; a++)
      reg_expect(a[7:0], 32'h0, 32'hFFFF_FFFF, "counter while the decoder is in reset");
    reg_write(ADDR_RETRY, 2 + random_below(2));
    reg_cycles(4);
    hold_decoder_reset(1'b0);
    send_candidate(first, 0, 0, complete);
    reg_expect(ADDR_STATUS, 32'h3, 32'h3, "STATUS after the decoder reset");
    expect_config_registers("configuration after the decoder reset");
    wait_results();
    check_counters("counters after the decoder reset");

    // a read that waits for a snapshot, then an access in the following cycle
    reg_access(1'b0, ADDR_CANDIDATES, '0, 1'b1, 1'b0, data, acked);
    reg_expect(ADDR_ID, ID_BASE + parallelism, 32'hFFFF_FFFF, "ID right after a counter read");
  endtask

  // RESETS
  // A settled RETRY write in clk_dec cycles, the span that the sweeps cover.
  task automatic measure_transfer(output int span);
    longint start;
    @(reg_tick);
    start = dec_cycle;
    reg_write(ADDR_RETRY, 32'(reg_retry % 2 + 1));
    span = int'(dec_cycle - start) + 2;
    $display("a configuration write takes %0d clk_dec cycles", span - 2);
  endtask

  // STATUS as one access may read it. Bit 0 needs bit 1, and an access that waited for the
  // reset-value bundle sees it taken.
  function automatic bit status_allowed(input logic [1:0] value, input int view, input bit owed);
    case (value)
      2'b00: return view != VIEW_RUNNING;
      2'b10: return view != VIEW_RESET && !owed;
      2'b11: return view != VIEW_RESET;
      default: return 0;
    endcase
  endfunction

  // A RETRY or STATUS read in the first cycle after a reset ends.
  task automatic first_access();
    logic [31:0] data;
    bit acked;
    string bundle;
    if (random_below(2) == 1) begin
      reg_access(1'b0, ADDR_STATUS, '0, 1'b1, 1'b1, data, acked);
      bundle = "crossed";
      if (last_access_owed) bundle = "owed";
      if (!status_allowed(data[1:0], last_access_view, last_access_owed))
        fail(GROUP_REGISTERS, $sformatf("STATUS reads %0d in the first access after the reset (decoder %s, reset-value bundle %s)",
                                        data[1:0], view_name[last_access_view], bundle));
      else
        pass(GROUP_REGISTERS);

      // A STATUS of 3 shows the reset-value bundle taken, so the accesses that follow are timed again.
      if (data[1:0] == 2'b11 && bundle_state == BUNDLE_UNKNOWN) bundle_state = BUNDLE_CROSSED;
    end else begin
      reg_access(1'b0, ADDR_RETRY, '0, 1'b1, 1'b1, data, acked);
      if (data[2:0] != reg_retry)
        fail(GROUP_REGISTERS, $sformatf("RETRY reads %0d after the reset, expected %0d", data[2:0], reg_retry));
      else
        pass(GROUP_REGISTERS);
    end
  endtask

  // After a reset: an access in the first cycle after it ends, a first beat in the first
  // cycle (decoder reset alone) or right after that access, then the registers, the
  // candidate's result and the counters when full is set.
  task automatic follow_reset(input bit decoder, input bit registers, input int record, input bit full, input bit offered);
    logic [31:0] data;
    bit complete;
    bit acked;
    if (registers || !decoder) begin
      first_access();
      if (!offered) send_candidate(record, 0, 0, complete);
    end else begin
      fork
        if (!offered) send_candidate(record, 0, 0, complete);
        first_access();
      join
    end
    if (full) begin
      expect_config_registers("configuration after the reset");
      reg_expect(ADDR_STATUS, 32'h3, 32'h3, "STATUS after the reset");
      wait_results();
      check_counters("counters after the reset");
    end
  endtask

  bit          follow_busy = 0;
  bit          follow_decoder;
  bit          follow_registers;
  int          follow_record;
  bit          follow_full;
  bit          follow_offered;

  initial begin
    forever begin
      wait (follow_busy);
      follow_reset(follow_decoder, follow_registers, follow_record, follow_full, follow_offered);
      follow_busy = 0;
    end
  end

  task automatic after_reset(input bit decoder, input bit registers, input int record, input bit full, input bit offered);
    follow_decoder = decoder;
    follow_registers = registers;
    follow_record = record;
    follow_full = full;
    follow_offered = offered;
    follow_busy = 1;
    wait (!follow_busy);
  endtask

  // Sweeps a reset over every clk_dec cycle of a RETRY write.
  task automatic transfer_sweep(input bit decoder, input bit registers, input int record, input int span, input int every);
    longint start;
    logic [31:0] ignored;
    bit acked;
    bit hold;
    for (int step = 0; step <= span; step++) begin
      hold = random_below(2) == 1;
      @(reg_tick);
      start = now_ps();
      fork
        reg_access(1'b1, ADDR_RETRY, 32'(1 + random_below(2)), hold, 1'b0, ignored, acked);
        pulse_resets(decoder, registers, start + step * dec_period_ps + random_below(int'(dec_period_ps)), RESET_PS);
      join
      after_reset(decoder, registers, record, step % every == 0 || step == span, 1'b0);
    end
  endtask

  // Sweeps a second reset over every clk_dec cycle of the bundle that follows a reset.
  task automatic bundle_sweep(input bit decoder, input bit registers, input int record, input int span, input int every);
    longint start;
    for (int step = 0; step <= span; step++) begin
      pulse_resets(decoder, registers, now_ps(), RESET_PS);
      start = now_ps();
      pulse_resets(decoder, registers, start + step * dec_period_ps + random_below(int'(dec_period_ps)), RESET_PS);
      after_reset(decoder, registers, record, step % every == 0 || step == span, 1'b0);
    end
  endtask

  // Sweeps a decoder reset over the beats of a candidate. Where the reset cuts it off, the
  // next first beat is sometimes offered while the reset is still low.
  task automatic beat_sweep(input bit registers, input int stream, input int record, input int steps, input int every);
    longint start;
    bit complete;
    bit offered;
    for (int step = 0; step < steps; step++) begin
      @(dec_tick);
      start = now_ps();
      offered = 0;
      fork
        begin
          send_candidate(stream, 0, 30, complete);
          if (!complete && random_below(2) == 1) begin
            offered = 1;
            send_candidate(record, 0, 0, complete);
          end
        end
        pulse_resets(1'b1, registers, start + step * dec_period_ps + random_below(int'(dec_period_ps)), RESET_PS);
      join
      after_reset(1'b1, registers, record, step % every == 0 || step == steps - 1, offered);
    end
  endtask

  // Traffic, and a reset at a random time in its midst. A register reset alone falls just
  // after a first beat, so that no first beat meets the reset-value bundle.
  task automatic reset_in_traffic(input bit decoder, input bit registers, input int record);
    int dec_epoch;
    int reg_epoch;
    longint fall_after;
    bit complete;
    bit done;
    dec_epoch = dec_reset_count;
    reg_epoch = reg_reset_count;
    fall_after = dec_cycle + 200 + random_below(3000);
    done = 0;
    fork
      begin
        for (int i = 0; i < 6; i++) begin
          int r;
          if (dec_epoch != dec_reset_count || reg_epoch != reg_reset_count) break;
          r = random_below(record_count);
          if (rec_any_retry[r] || rec_kind[r] != KIND_DECODED) send_candidate(r, 0, 20, complete);
        end
        done = 1;
      end
      begin
        while (!done && (dec_cycle < fall_after || (!decoder && first_beat_cycle < fall_after))) @(dec_tick);
        pulse_resets(decoder, registers, now_ps(), RESET_PS);
      end
    join
    after_reset(decoder, registers, record, 1'b1, 1'b0);
  endtask

  // A reset of the decoder in the middle of a result.
  task automatic reset_in_result(input int record, input int stream);
    int burst;
    longint res_first_cycle;
    bit complete;
    burst = shortest_record(3);
    if (burst < 0) burst = stream;
    send_candidate(burst, 0, 0, complete);
    res_first_cycle = last_accept_cycle + result_latency(rec_n[burst], rec_k[burst], last_candidate_retry);
    while (dec_cycle < res_first_cycle + 1) @(dec_tick);
    pulse_resets(1'b1, 1'b0, now_ps(), RESET_PS);
    after_reset(1'b1, 1'b0, record, 1'b1, 1'b0);
  endtask

  // A register reset while a candidate streams: it keeps its R, the next one takes R = 0.
  task automatic reset_in_candidate(input int record, input int stream);
    longint start;
    bit complete;
    for (int i = 0; i < 3; i++) begin
      set_config(1 + random_below(3), random_word() & 12'hFFF);
      start = dec_cycle;
      fork
        send_candidate(stream, 0, 40, complete);
        begin
          while (first_beat_cycle <= start) @(dec_tick);
          pulse_resets(1'b0, 1'b1, now_ps() + 1000 * random_below(60), RESET_PS);
        end
      join
      after_reset(1'b0, 1'b1, record, 1'b1, 1'b0);
    end
  endtask

  // Sweeps a decoder reset over every clk_reg cycle of a counter read. The read must complete,
  // with the count when the reset fell after reg_ack and 0 once the register side can have
  // seen the reset. A snapshot that crossed before STATUS bit 1 fell may still be returned in
  // the first four edges after the pin fell.
  task automatic snapshot_sweep(input int record, input int every);
    longint start;
    longint count;
    logic [31:0] data;
    bit acked;
    bit complete;
    int span;
    bit either;
    string allowed;

    send_candidate(record, 0, 0, complete);
    wait_results();
    reg_access(1'b0, ADDR_CANDIDATES, '0, 1'b1, 1'b0, data, acked);
    span = last_ack_age;
    $display("a counter read takes %0d clk_reg cycles", span);

    for (int step = 0; step <= span + 1; step++) begin
      wait_results();
      if (model_candidates == 0) begin
        send_candidate(record, 0, 0, complete);
        wait_results();
      end
      count = model_candidates;
      @(reg_tick);
      start = now_ps();
      fork
        reg_access(1'b0, ADDR_CANDIDATES, '0, 1'b1, 1'b1, data, acked);
        pulse_resets(1'b1, 1'b0, start + step * reg_period_ps + random_below(int'(reg_period_ps)), RESET_PS);
      join
      either = dec_fall_ps < last_ack_edge_ps && last_ack_fall_edges <= 4;
      allowed = "0";
      if (either) allowed = $sformatf("0 or %0d", count);
      if (dec_fall_ps > last_ack_edge_ps && longint'(data) != count)
        fail(GROUP_COUNTERS, $sformatf("counter read acknowledged before rst_dec_n fell returned %0d, expected %0d", data, count));
      else if (dec_fall_ps < last_ack_edge_ps && data != 0 && !(either && longint'(data) == count))
        fail(GROUP_COUNTERS, $sformatf("counter read acknowledged %0d clk_reg edges after rst_dec_n fell returned %0d, expected %s",
                                       last_ack_fall_edges, data, allowed));
      else
        pass(GROUP_COUNTERS);
      after_reset(1'b1, 1'b0, record, step % every == 0 || step == span + 1, 1'b0);
    end
  endtask

  task automatic test_resets();
    int record;
    int stream;
    int span;
    bit decoder;
    bit registers;
    record = shortest_record(1);
    stream = shortest_record(2);
    if (record < 0 || stream < 0) begin
      fail(GROUP_BENCH, "no record that decodes alike under any R");
      stop_run();
    end
    group_needed[GROUP_COVERAGE] = 1;
    decoder = test_name != "rst_reg";
    registers = test_name != "rst_dec";
    for (int p = 0; p < PHASES; p++)
      phase_needed[p] = p <= PHASE_BEAT_GAP ? decoder : registers;

    for (int i = 0; i < 2; i++) begin
      set_config(decoder && registers ? random_below(3) : 1 + random_below(3), random_word() & 12'hFFF);
      reset_in_traffic(decoder, registers, record);
    end
    if (!registers) reset_in_result(record, stream);
    if (!decoder) reset_in_candidate(record, stream);
    set_config(2, random_word() & 12'hFFF);
    measure_transfer(span);
    transfer_sweep(decoder, registers, record, span, 2);
    bundle_sweep(decoder, registers, record, span, 4);
    if (decoder) beat_sweep(registers, stream, record, 24, 2);
    if (!registers) snapshot_sweep(record, 3);
    $display("register accesses in the window of a decoder reset edge: %0d, %0d of them acknowledged in the second cycle",
             window_accesses, window_at_once);
    for (int p = 0; p < PHASES; p++) begin
      if (phase_needed[p] && phase_hits[p] > 0) pass(GROUP_COVERAGE);
      if (phase_needed[p]) $display("resets in phase '%s': %0d", phase_name[p], phase_hits[p]);
    end
  endtask

  // MAIN
  initial begin
    logic [63:0] mixed_seed;
    llr_valid = 1'b0;
    llr_last = 1'b0;
    llr_data = '0;
    llr_desc = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    rst_dec_n = 1'b1;
    rst_reg_n = 1'b1;
    judging = 0;
    junk_inputs = 0;
    sustained = 0;
    failures = 0;
    for (int g = 0; g < GROUPS; g++) begin
      check_count[g] = 0;
      check_failures[g] = 0;
      group_needed[g] = 0;
    end
    for (int p = 0; p < PHASES; p++) begin
      phase_hits[p] = 0;
      phase_needed[p] = 0;
    end
    for (int k = 0; k < 4; k++) collision_tries[k] = 0;
    dec_cycle = 0;
    reg_cycle = 0;
    last_dec_tick_ps = -1;
    last_reg_tick_ps = -1;
    last_progress = 0;
    last_accept_cycle = -1;
    first_beat_cycle = -1;
    last_candidate_retry = 0;
    request_age = 0;
    dec_reset_count = 0;
    reg_reset_count = 0;
    dec_release_edges = 1000;
    reg_release_edges = 1000;
    dec_fall_ps = 0;
    dec_pin_edges = 1000;
    dec_pin_changes = 0;
    dec_fall_edges = 1000;
    window_accesses = 0;
    window_at_once = 0;
    reg_rise_view = VIEW_RUNNING;
    reg_fall_ps = -1;
    reg_edge_ps = 0;
    engine_bound = 0;
    first_result_cycle = -1;
    last_result_cycle = -1;
    first_accept = -1;
    candidates_sent = 0;
    beats_sent = 0;
    accesses = 0;
    reg_retry = 3'd0;
    reg_threshold = 12'hFFF;
    bundle_state = BUNDLE_OWED;
    decoder_retry = 0;
    write_pending = 0;
    reg_reset_unsynced = 0;
    model_candidates = 0;
    model_passed = 0;
    model_retrials = 0;
    model_errors = 0;
    parallelism = 8;

    // plusargs
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    mixed_seed = 64'h9E37_79B9_7F4A_7C15 * (64'(seed) + 1);
    random_state = mixed_seed == 0 ? 64'h1 : mixed_seed;
    void'(random_word());

    // clocks, clk_reg up to 0.3% fast so that 40 ns still spans four of its cycles
    dec_period_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
    dec_high_ps = dec_period_ps / 2;
    reg_period_ps = 10000 - 5 - random_below(26);
    reg_phase_ps = 100 + random_below(9800);
    $display("run test=%s seed=%0d: clk_dec %0d ps, clk_reg %0d ps from %0d ps", test_name, seed, dec_period_ps,
             reg_period_ps, reg_phase_ps);
    fork
      run_dec_clock();
      run_reg_clock();
    join_none

    case (test_name)
      "workload", "mixed", "retry", "errors", "backtoback": set_name = test_name;
      "regs", "rst_dec", "rst_reg", "rst_both": set_name = "mixed";
      default: begin
        $display("FAIL unknown test '%s'", test_name);
        failures++;
        stop_run();
      end
    endcase
    junk_inputs = test_name != "workload";
    load_vectors(set_name);
    if (attempt_cycles(5, 25, 8) != 228 || attempt_cycles(7, 25, 8) != 515 || attempt_cycles(9, 164, 8) != 2603
        || attempt_cycles(9, 164, 4) != 3212)
      fail(GROUP_BENCH, "attempt length disagrees with the table of the specification");
    group_needed[GROUP_RESULTS] = 1;
    group_needed[GROUP_LATENCY] = 1;
    group_needed[GROUP_REG_PORT] = 1;
    group_needed[GROUP_REGISTERS] = 1;
    group_needed[GROUP_RESETS] = 1;
    group_needed[GROUP_COUNTERS] = 1;

    power_up();
    case (test_name)
      "workload": test_workload();
      "mixed": test_mixed();
      "retry": test_retry();
      "errors": test_errors();
      "backtoback": test_backtoback();
      "regs": test_regs();
      default: test_resets();
    endcase
    wait_results();
    check_counters("counters at the end");
    stop_run();
  end

  // WATCHDOG
  initial begin
    #(4_000_000.0);
    fail(GROUP_RESETS, "watchdog: the run exceeded 4 ms of simulated time");
    stop_run();
  end

endmodule
