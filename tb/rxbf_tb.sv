// Cianjur-RXBF top-level testbench
`timescale 1ns/1ps

module rxbf_tb;

  localparam int STIM_LINES = 1 << 16;
  localparam int BEAM_LINES = 1 << 17;
  localparam int WINDOW_LINES = 4096;
  localparam int READBACK_LINES = 1 << 16;
  localparam int COUNT_LINES = 16;
  localparam int COUNT_FIELDS = 9;

  localparam int READY_CYCLES = 300;
  localparam int RESET_OUTPUT_CYCLES = 4;
  localparam int LATENCY_CYCLES = 20;
  localparam int LATENCY_LIMIT = 22;
  localparam int SNAPSHOT_BEATS = 4;
  localparam int ELEMENTS = 32;

  localparam int QUEUE_DEPTH = 64;
  localparam int PROGRESS_CYCLES = 5000;
  localparam int REPORT_LIMIT = 8;
  localparam int NEVER = 32'h7fff_ffff;

  // design under test
  logic         clk;
  logic         rst_n;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic [1:0]   s_axis_tuser;
  wire  [63:0]  m_axis_tdata;
  wire          m_axis_tvalid;
  wire  [1:0]   m_axis_tuser;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  rxbf dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tuser (s_axis_tuser),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tuser (m_axis_tuser),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // vectors
  logic [191:0] stimulus [STIM_LINES];
  logic [103:0] beams    [BEAM_LINES];
  logic [63:0]  windows  [WINDOW_LINES];
  logic [71:0]  readback [READBACK_LINES];
  logic [31:0]  counts   [COUNT_LINES];

  string test_name;
  string case_folder;
  real   period_ns;
  real   low_ns;
  real   high_ns;

  int stimulus_count;
  int beam_count;
  int window_count;
  int readback_count;
  int beam_total_expected;
  int cycle_total;
  int flags;
  int pass_cycles_expected;
  int mark_total_expected;

  // mismatch record
  int    mismatches;
  int    first_edge;
  string first_what;
  string first_expected;
  string first_got;

  int edge_index;

  task automatic mismatch(input string what, input string expected, input string got);
    if (mismatches == 0) begin
      first_edge     = edge_index;
      first_what     = what;
      first_expected = expected;
      first_got      = got;
    end
    mismatches++;
    if (mismatches <= REPORT_LIMIT)
      $display("MISMATCH edge %0d, %s: expected %s, got %s", edge_index, what, expected, got);
    if (mismatches == REPORT_LIMIT)
      $display("further mismatches are counted but not printed");
  endtask

  // stop the run here, since $finish alone lets this process go on
  bit halted;

  task automatic bench_fail(input string reason);
    $display("BENCH FAIL: %s", reason);
    $finish;
    wait (halted);
  endtask

  // reset and ready state, from the stimulus
  bit reset_seen;
  bit reset_active;
  int judge_from;
  int ready_edge;
  int quiet_from;
  int quiet_to;
  int beams_allowed_from;
  int request_done_edge;

  // packet tracker
  bit         packet_open;
  bit         packet_accepted;
  bit         packet_broken;
  int         packet_first;
  int         packet_beats;
  logic [1:0] packet_kind;

  // complete snapshots waiting for their beam transfer
  int snapshot_first     [QUEUE_DEPTH];
  int snapshot_run_start [QUEUE_DEPTH];
  bit snapshot_optional  [QUEUE_DEPTH];
  int queue_head;
  int queue_tail;
  int run_start;
  int previous_first;

  // output checks
  int beam_index;
  int window_index;
  int readback_index;
  int beams_seen;
  int readback_seen;
  int marks_seen;

  // figures
  int latency_measured;
  int latency_min;
  int latency_max;
  int mark_edge;
  int mark_first;
  bit mark_valid;
  int pass_max;
  int pass_pairs;
  int steady_start;
  int steady_last;
  int steady_beams;
  int best_cycles;
  int best_beams;

  function automatic string hex_beam(input logic [1:0] user, input logic [63:0] data);
    return $sformatf("tuser %0d data %016h", user, data);
  endfunction

  // load vectors
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_vectors();
    string path;

    foreach (counts[i]) counts[i] = '1;
    path = {case_folder, "/counts.hex"};
    if (!file_exists(path)) bench_fail($sformatf("cannot open %s", path));
    $readmemh(path, counts);
    for (int i = 0; i < COUNT_FIELDS; i++)
      if (counts[i] === '1 || $isunknown(counts[i]))
        bench_fail($sformatf("%s has no line %0d", path, i));

    stimulus_count       = counts[0];
    beam_count           = counts[1];
    window_count         = counts[2];
    readback_count       = counts[3];
    beam_total_expected  = counts[4];
    cycle_total          = counts[5];
    flags                = counts[6];
    pass_cycles_expected = counts[7];
    mark_total_expected  = counts[8];

    if (stimulus_count < 1 || stimulus_count > STIM_LINES)
      bench_fail($sformatf("%0d stimulus lines, the bench holds 1 to %0d", stimulus_count, STIM_LINES));
    if (beam_count > BEAM_LINES)
      bench_fail($sformatf("%0d beam lines, the bench holds %0d", beam_count, BEAM_LINES));
    if (window_count > WINDOW_LINES)
      bench_fail($sformatf("%0d window lines, the bench holds %0d", window_count, WINDOW_LINES));
    if (readback_count > READBACK_LINES)
      bench_fail($sformatf("%0d readback lines, the bench holds %0d", readback_count, READBACK_LINES));

    // mark each last line so that a short file shows
    path = {case_folder, "/stim.hex"};
    if (!file_exists(path)) bench_fail($sformatf("cannot open %s", path));
    stimulus[stimulus_count - 1] = '1;
    $readmemh(path, stimulus, 0, stimulus_count - 1);
    if (stimulus[stimulus_count - 1] === '1) bench_fail($sformatf("%s is shorter than %0d lines", path, stimulus_count));

    path = {case_folder, "/beams.hex"};
    if (!file_exists(path)) bench_fail($sformatf("cannot open %s", path));
    if (beam_count > 0) begin
      beams[beam_count - 1] = '1;
      $readmemh(path, beams, 0, beam_count - 1);
      if (beams[beam_count - 1] === '1) bench_fail($sformatf("%s is shorter than %0d lines", path, beam_count));
    end

    path = {case_folder, "/windows.hex"};
    if (!file_exists(path)) bench_fail($sformatf("cannot open %s", path));
    if (window_count > 0) begin
      windows[window_count - 1] = '1;
      $readmemh(path, windows, 0, window_count - 1);
      if (windows[window_count - 1] === '1) bench_fail($sformatf("%s is shorter than %0d lines", path, window_count));
    end

    path = {case_folder, "/readback.hex"};
    if (!file_exists(path)) bench_fail($sformatf("cannot open %s", path));
    if (readback_count > 0) begin
      readback[readback_count - 1] = '1;
      $readmemh(path, readback, 0, readback_count - 1);
      if (readback[readback_count - 1] === '1) bench_fail($sformatf("%s is shorter than %0d lines", path, readback_count));
    end
  endtask

  // check the vectors against their own format
  task automatic check_vectors();
    longint cycles;
    int     op;
    int     repeats;
    int     body;

    cycles = 0;
    for (int line = 0; line < stimulus_count; line++) begin
      if ($isunknown(stimulus[line])) bench_fail($sformatf("stim.hex line %0d is missing or unreadable", line));
      op      = int'(stimulus[line][191:188]);
      repeats = int'(stimulus[line][187:160]);
      body    = int'(stimulus[line][159:136]);
      if (op == 0) begin
        if (repeats < 1) bench_fail($sformatf("stim.hex line %0d has a count of 0", line));
        cycles += longint'(repeats);
      end else if (op == 1) begin
        if (body < 1 || body > line)
          bench_fail($sformatf("stim.hex line %0d repeats %0d lines", line, body));
        for (int inner = line - body; inner < line; inner++) begin
          if (stimulus[inner][191:188] != 0)
            bench_fail($sformatf("stim.hex line %0d repeats line %0d, which is a loop", line, inner));
          cycles += longint'(repeats) * stimulus[inner][187:160];
        end
      end else begin
        bench_fail($sformatf("stim.hex line %0d has op %0d", line, op));
      end
    end
    if (cycles != longint'(cycle_total))
      bench_fail($sformatf("stim.hex gives %0d cycles, counts.hex line 5 says %0d", cycles, cycle_total));

    for (int i = 0; i < window_count; i++) begin
      if ($isunknown(windows[i])) bench_fail($sformatf("windows.hex line %0d is missing", i));
      if (windows[i][63:32] > windows[i][31:0])
        bench_fail($sformatf("windows.hex line %0d ends before it starts", i));
      if (i > 0 && windows[i][63:32] <= windows[i - 1][31:0])
        bench_fail($sformatf("windows.hex line %0d overlaps or precedes line %0d", i, i - 1));
    end

    window_index = 0;
    for (int i = 0; i < beam_count; i++) begin
      if ($isunknown(beams[i])) bench_fail($sformatf("beams.hex line %0d is missing", i));
      if (i > 0 && beams[i][103:72] <= beams[i - 1][103:72])
        bench_fail($sformatf("beams.hex line %0d is not after line %0d", i, i - 1));
      while (window_index < window_count && windows[window_index][31:0] < beams[i][103:72])
        window_index++;
      if (window_index >= window_count || windows[window_index][63:32] > beams[i][103:72])
        bench_fail($sformatf("beams.hex line %0d (edge %0d) lies outside every window", i, beams[i][103:72]));
    end
    window_index = 0;

    for (int i = 0; i < readback_count; i++)
      if ($isunknown(readback[i])) bench_fail($sformatf("readback.hex line %0d is missing", i));
  endtask

  // track resets and packets as the block sees them at this edge
  task automatic ingress_edge(input logic [191:0] beat);
    logic       beat_reset_n;
    logic       beat_valid;
    logic       beat_last;
    logic [1:0] beat_kind;
    bit         complete;

    beat_reset_n = beat[132];
    beat_valid   = beat[131];
    beat_last    = beat[130];
    beat_kind    = beat[129:128];

    if (!beat_reset_n) begin
      if (!reset_active) begin
        reset_active   = 1;
        quiet_from     = edge_index + RESET_OUTPUT_CYCLES;
        quiet_to       = NEVER;
        ready_edge     = NEVER;
        if (!reset_seen) judge_from = quiet_from;
        reset_seen = 1;

        // keep only beams that may still leave before the reset reaches the output
        for (int i = queue_head; i != queue_tail; i = (i + 1) % QUEUE_DEPTH)
          snapshot_optional[i] = 1;
        mark_valid     = 0;
        previous_first = -NEVER;
      end
      packet_open       = 0;
      beams_allowed_from = NEVER;
      request_done_edge  = NEVER;
      return;
    end

    if (reset_active) begin
      reset_active       = 0;
      ready_edge         = edge_index + READY_CYCLES;
      quiet_to           = ready_edge + SNAPSHOT_BEATS - 1;
      beams_allowed_from = ready_edge + LATENCY_CYCLES;
    end

    if (!beat_valid) return;

    // open a packet on its first beat
    if (!packet_open) begin
      packet_open     = 1;
      packet_first    = edge_index;
      packet_beats    = 0;
      packet_kind     = beat_kind;
      packet_broken   = 0;
      packet_accepted = reset_seen && edge_index >= ready_edge;
    end
    if (beat_kind != packet_kind || edge_index != packet_first + packet_beats)
      packet_broken = 1;
    packet_beats++;
    if (!beat_last) return;

    // close it on tlast
    packet_open = 0;
    if (!packet_accepted) return;
    complete = packet_kind == 0 && !packet_broken && packet_beats == SNAPSHOT_BEATS;
    if (complete) begin
      if ((queue_tail + 1) % QUEUE_DEPTH == queue_head)
        bench_fail("more snapshots in flight than the bench can hold");
      if (packet_first != previous_first + SNAPSHOT_BEATS) run_start = packet_first;
      previous_first = packet_first;
      snapshot_first[queue_tail]     = packet_first;
      snapshot_run_start[queue_tail] = run_start;
      snapshot_optional[queue_tail]  = 0;
      queue_tail = (queue_tail + 1) % QUEUE_DEPTH;
    end
    if (packet_kind == 3 && !packet_broken && packet_beats == SNAPSHOT_BEATS && request_done_edge == NEVER)
      request_done_edge = edge_index;
  endtask

  // close a steady run of back-to-back snapshots
  task automatic close_steady();
    int cycles;
    if (steady_beams == 0) return;
    cycles = steady_last + SNAPSHOT_BEATS - steady_start;
    if (steady_beams > best_beams) begin
      best_beams  = steady_beams;
      best_cycles = cycles;
    end
    steady_beams = 0;
  endtask

  // match a beam transfer to its snapshot
  task automatic pair_beam(input logic [1:0] user);
    int first;
    int start;
    int latency;

    while (queue_head != queue_tail && snapshot_optional[queue_head]
           && edge_index - snapshot_first[queue_head] > LATENCY_LIMIT)
      queue_head = (queue_head + 1) % QUEUE_DEPTH;
    if (queue_head == queue_tail) begin
      mismatch("beam transfer source", "a complete snapshot accepted after the ready time", "none in flight");
      return;
    end
    first = snapshot_first[queue_head];
    start = snapshot_run_start[queue_head];
    queue_head = (queue_head + 1) % QUEUE_DEPTH;

    latency = edge_index - first;
    if (latency < LATENCY_CYCLES || latency > LATENCY_LIMIT)
      mismatch("latency", $sformatf("%0d to %0d cycles after edge %0d", LATENCY_CYCLES, LATENCY_LIMIT, first),
               $sformatf("%0d", latency));
    else if (latency_measured > 0 && latency != latency_min)
      mismatch("latency", $sformatf("a constant %0d cycles", latency_min), $sformatf("%0d", latency));
    if (latency_measured == 0 || latency < latency_min) latency_min = latency;
    if (latency_measured == 0 || latency > latency_max) latency_max = latency;
    latency_measured++;

    if (steady_beams > 0 && start != steady_start) close_steady();
    if (steady_beams == 0) steady_start = start;
    steady_last = first;
    steady_beams++;

    if (user == 2) begin
      if (mark_valid && start <= mark_first) begin
        pass_pairs++;
        if (edge_index - mark_edge > pass_max) pass_max = edge_index - mark_edge;
        if (edge_index - mark_edge != pass_cycles_expected)
          mismatch("distance between tuser 2 marks", $sformatf("%0d", pass_cycles_expected),
                   $sformatf("%0d", edge_index - mark_edge));
      end
      mark_valid = 1;
      mark_edge  = edge_index;
      mark_first = first;
    end
  endtask

  // check the beam stream at this edge
  task automatic output_edge();
    bit         valid;
    bit         in_window;
    logic [1:0] user;
    logic [103:0] expected;

    if (!reset_seen || edge_index < judge_from) return;

    if ($isunknown(m_axis_tvalid) || $isunknown(m_axis_tuser)) begin
      mismatch("m_axis_tvalid and m_axis_tuser known", "0 or 1",
               $sformatf("tvalid %b tuser %b", m_axis_tvalid, m_axis_tuser));
      return;
    end
    valid = m_axis_tvalid === 1'b1;
    user  = m_axis_tuser;

    if (valid && edge_index >= quiet_from && edge_index <= quiet_to)
      mismatch("m_axis_tvalid during reset and initialisation", "0", hex_beam(user, m_axis_tdata));

    // expected beams that are already late
    while (beam_index < beam_count && beams[beam_index][103:72] < edge_index) begin
      mismatch("beam transfer", $sformatf("edge %0d %s", beams[beam_index][103:72],
               hex_beam(beams[beam_index][65:64], beams[beam_index][63:0])), "no transfer");
      beam_index++;
    end

    while (window_index < window_count && windows[window_index][31:0] < edge_index)
      window_index++;
    in_window = window_index < window_count && windows[window_index][63:32] <= edge_index;

    // beam transfer
    if (valid && !user[0]) begin
      beams_seen++;
      if (user == 2) marks_seen++;
      if (edge_index >= quiet_from && edge_index < beams_allowed_from)
        mismatch("beam transfer before the ready time allows one",
                 $sformatf("none before edge %0d", beams_allowed_from), hex_beam(user, m_axis_tdata));
      if (in_window) begin
        if (beam_index < beam_count && beams[beam_index][103:72] == edge_index) begin
          expected = beams[beam_index];
          if (user !== expected[65:64] || m_axis_tdata !== expected[63:0])
            mismatch("beam transfer", hex_beam(expected[65:64], expected[63:0]), hex_beam(user, m_axis_tdata));
          beam_index++;
        end else if (beam_index < beam_count) begin
          mismatch("beam transfer", $sformatf("none until edge %0d", beams[beam_index][103:72]),
                   hex_beam(user, m_axis_tdata));
        end else begin
          mismatch("beam transfer", "none", hex_beam(user, m_axis_tdata));
        end
      end
      pair_beam(user);
    end else if (in_window && beam_index < beam_count && beams[beam_index][103:72] == edge_index) begin
      mismatch("beam transfer", hex_beam(beams[beam_index][65:64], beams[beam_index][63:0]),
               valid ? hex_beam(user, m_axis_tdata) : "no transfer");
      beam_index++;
    end

    // snapshots whose beam never came
    while (queue_head != queue_tail && edge_index - snapshot_first[queue_head] >= LATENCY_LIMIT) begin
      if (!snapshot_optional[queue_head])
        mismatch("beam transfer for a complete snapshot", $sformatf("one within %0d cycles of edge %0d",
                 LATENCY_LIMIT, snapshot_first[queue_head]), "no transfer");
      queue_head = (queue_head + 1) % QUEUE_DEPTH;
    end

    // readback word
    if (valid && user[0]) begin
      readback_seen++;
      if (edge_index >= quiet_from && (request_done_edge == NEVER || edge_index <= request_done_edge))
        mismatch("readback word", "none before an accepted request", hex_beam(user, m_axis_tdata));
      if (readback_index < readback_count) begin
        if (user !== readback[readback_index][65:64] || m_axis_tdata !== readback[readback_index][63:0])
          mismatch($sformatf("readback word %0d", readback_index),
                   hex_beam(readback[readback_index][65:64], readback[readback_index][63:0]),
                   hex_beam(user, m_axis_tdata));
      end else begin
        mismatch($sformatf("readback word %0d", readback_index), "none", hex_beam(user, m_axis_tdata));
      end
      readback_index++;
    end
  endtask

  // compare the totals at the end of the run
  task automatic final_checks();
    edge_index = cycle_total;

    while (beam_index < beam_count) begin
      mismatch("beam transfer", $sformatf("edge %0d %s", beams[beam_index][103:72],
               hex_beam(beams[beam_index][65:64], beams[beam_index][63:0])), "end of run");
      beam_index++;
    end
    if (beams_seen != beam_total_expected)
      mismatch("beam transfers in the run", $sformatf("%0d", beam_total_expected), $sformatf("%0d", beams_seen));
    if (readback_seen != readback_count)
      mismatch("readback words in the run", $sformatf("%0d", readback_count), $sformatf("%0d", readback_seen));
    if (marks_seen != mark_total_expected)
      mismatch("tuser 2 marks in the run", $sformatf("%0d", mark_total_expected), $sformatf("%0d", marks_seen));
    if (latency_measured == 0)
      mismatch("latency", "at least one beam transfer to measure", "none");
    if (pass_cycles_expected != 0 && pass_pairs == 0)
      mismatch("rls_pass_cycles", $sformatf("%0d", pass_cycles_expected), "no back-to-back passes");
    if (pass_cycles_expected == 0 && pass_pairs != 0)
      mismatch("rls_pass_cycles", "no complete pass", $sformatf("%0d", pass_max));
  endtask

  // run one cycle of the stimulus
  task automatic run_cycle(input logic [191:0] beat);
    rst_n         = beat[132];
    s_axis_tvalid = beat[131];
    s_axis_tlast  = beat[130];
    s_axis_tuser  = beat[129:128];
    s_axis_tdata  = beat[127:0];
    #(low_ns);

    // sample the pins just before the rising edge
    ingress_edge(beat);
    output_edge();
    clk = 1'b1;
    #(high_ns);
    clk = 1'b0;

    edge_index++;
    if (edge_index % PROGRESS_CYCLES == 0)
      $display("cycle %0d of %0d: %0d beam transfers, %0d readback words, %0d mismatches",
               edge_index, cycle_total, beams_seen, readback_seen, mismatches);
  endtask

  initial begin
    int period_ps;

    // clear every bench variable, since a random start also fills them
    clk = 1'b0; scan_en = 1'b0; scan_in = '0;
    halted = 0; mismatches = 0; first_edge = 0; edge_index = 0;
    reset_seen = 0; reset_active = 0; judge_from = NEVER;
    ready_edge = NEVER; quiet_from = NEVER; quiet_to = NEVER;
    beams_allowed_from = NEVER; request_done_edge = NEVER;
    packet_open = 0; packet_accepted = 0; packet_broken = 0; packet_first = 0; packet_beats = 0;
    packet_kind = '0;
    queue_head = 0; queue_tail = 0; run_start = 0; previous_first = -NEVER;
    beam_index = 0; window_index = 0; readback_index = 0;
    beams_seen = 0; readback_seen = 0; marks_seen = 0;
    latency_measured = 0; latency_min = 0; latency_max = 0;
    mark_edge = 0; mark_first = 0; mark_valid = 0; pass_max = 0; pass_pairs = 0;
    steady_start = 0; steady_last = 0; steady_beams = 0; best_cycles = 0; best_beams = 0;

    // read the run options
    if (!$value$plusargs("test=%s", test_name)) bench_fail("no +test=NAME given");
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0) bench_fail("+period_ns must be positive");
    period_ps = int'(period_ns * 1000.0);
    low_ns  = (period_ps / 2) / 1000.0;
    high_ns = (period_ps - period_ps / 2) / 1000.0;
    case_folder = {"tests/cases/", test_name};

    load_vectors();
    check_vectors();
    $display("test %s: %0d cycles at %0.3f ns, %0d expected beams in %0d windows, %0d readback words%s",
             test_name, cycle_total, period_ns, beam_count, window_count, readback_count,
             flags[0] ? ", random start" : "");

    // stop a run that outlives its stimulus
    fork
      begin
        #((cycle_total + 1000) * period_ns);
        bench_fail($sformatf("watchdog at edge %0d of %0d", edge_index, cycle_total));
      end
    join_none

    // expand the stimulus
    for (int line = 0; line < stimulus_count; line++) begin
      if (stimulus[line][191:188] == 0) begin
        for (int repeat_index = 0; repeat_index < stimulus[line][187:160]; repeat_index++)
          run_cycle(stimulus[line]);
      end else begin
        for (int loop_index = 0; loop_index < stimulus[line][187:160]; loop_index++)
          for (int inner = line - int'(stimulus[line][159:136]); inner < line; inner++)
            for (int repeat_index = 0; repeat_index < stimulus[inner][187:160]; repeat_index++)
              run_cycle(stimulus[inner]);
      end
    end

    final_checks();
    close_steady();

    $display("beam transfers %0d of %0d, readback words %0d of %0d, tuser 2 marks %0d of %0d",
             beams_seen, beam_total_expected, readback_seen, readback_count, marks_seen, mark_total_expected);
    $display("FIGURE cycles %0d", cycle_total);
    if (latency_measured > 0)
      $display("FIGURE latency_cycles %0d", latency_max);
    if (pass_pairs > 0)
      $display("FIGURE rls_pass_cycles %0d", pass_max);
    if (test_name == "workload" && best_cycles > 0)
      $display("FIGURE element_samples_per_cycle %0.3f", real'(ELEMENTS * best_beams) / best_cycles);

    if (mismatches == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d mismatches, first at edge %0d, %s: expected %s, got %s",
               mismatches, first_edge, first_what, first_expected, first_got);
    $finish;
  end

endmodule
