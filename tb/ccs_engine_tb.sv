// Self-checking top-level testbench of ccs_engine
`timescale 1ns/1ps

module ccs_engine_tb;

  localparam int CREDITS = 8;
  localparam int CREDIT_RETURN_EDGES = 4;
  localparam int MEASURED_FLITS = 8;
  localparam int CREDIT_ACCEPT_EDGES = 2;
  localparam int HEADER_FLITS = 4;
  localparam int FULL_RATE_WINDOWS = 8;
  localparam int RESET_CORE_CYCLES = 16;
  localparam int RESET_RES_CYCLES = 23;
  localparam real RES_PERIOD_NS = 0.833;
  localparam int FILE_WORDS = 4096;
  localparam int MAX_CYCLES = 2000000;

  localparam int KIND_OTHER = 0;
  localparam int KIND_CONFIG = 1;
  localparam int KIND_WINDOW = 2;

  localparam int MODE_EXACT = 0;
  localparam int MODE_ABORTED = 1;
  localparam int MODE_EITHER = 2;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  localparam int STATUS_ABORTED = 2;

  // Ports
  logic        core_clk = 1'b0;
  logic        res_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        res_rst_n = 1'b0;
  logic        lnk_valid = 1'b0;
  logic [63:0] lnk_data = '0;
  logic        lnk_credit;
  logic        cns_tvalid;
  logic        cns_tready = 1'b1;
  logic [63:0] cns_tdata;
  logic [7:0]  cns_tkeep;
  logic        cns_tlast;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  ccs_engine dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .res_clk    (res_clk),
    .res_rst_n  (res_rst_n),
    .lnk_valid  (lnk_valid),
    .lnk_data   (lnk_data),
    .lnk_credit (lnk_credit),
    .cns_tvalid (cns_tvalid),
    .cns_tready (cns_tready),
    .cns_tdata  (cns_tdata),
    .cns_tkeep  (cns_tkeep),
    .cns_tlast  (cns_tlast),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run settings
  string test_name = "workload";
  string case_dir = "tests/cases";
  int unsigned seed = 1;
  real core_period_ns = 1.176;
  real reset_length_ns;
  bit clocks_on = 1'b0;
  bit failed = 1'b0;

  function automatic void fail(string message);
    if (!failed)
      $display("BENCH FAIL %s (at %0.3f ns)", message, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  // Random numbers
  logic [31:0] link_random = 32'h1;
  logic [31:0] stream_random = 32'h1;
  logic [31:0] test_random = 32'h1;

  function automatic logic [31:0] step_random(logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int draw_test(int low, int high);
    test_random = step_random(test_random);
    return low + int'(test_random % (high - low + 1));
  endfunction

  // Clocks
  initial begin
    wait (clocks_on);
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // res_clk starts 0.291 ns late so its edges never meet core_clk edges at the
  // default period.
  initial begin
    wait (clocks_on);
    #0.291;
    forever begin
      res_clk = 1'b1;
      #0.416;
      res_clk = 1'b0;
      #0.417;
    end
  end

  real last_core_edge_ns = -10.0;
  real last_res_edge_ns = -10.0;

  // Case files
  logic [63:0] file_flits [FILE_WORDS];
  logic [75:0] file_beats [FILE_WORDS];

  logic [63:0] flit_store [$];
  logic [75:0] beat_store [$];

  string case_names [$];
  int case_packet_first [$];
  int case_packet_count [$];

  int packet_flit_first [$];
  int packet_flit_count [$];
  int packet_kind [$];
  int packet_output [$];
  int packet_done [$];
  int packet_serial [$];
  real packet_first_ns [$];

  int output_beat_first [$];
  int output_beat_count [$];
  real output_first_ns [$];
  real output_header_ns [$];

  int watchdog_limit = 4000;

  function automatic int find_case(string name);
    foreach (case_names[i])
      if (case_names[i] == name)
        return i;
    fail($sformatf("case %s is not loaded", name));
    return 0;
  endfunction

  function automatic int case_packet(string name, int index);
    int c;
    c = find_case(name);
    if (index >= case_packet_count[c])
      fail($sformatf("case %s has no packet %0d", name, index));
    return case_packet_first[c] + index;
  endfunction

  function automatic void load_case(string name);
    string link_path;
    string stream_path;
    int flit_count;
    int beat_count;
    int flit_base;
    int beat_base;
    int output_base;
    int output_count;
    int position;
    int first_packet;
    int produced;
    logic [63:0] header;

    link_path = {case_dir, "/", name, ".lnk.hex"};
    stream_path = {case_dir, "/", name, ".cns.hex"};

    // Read both files
    foreach (file_flits[i])
      file_flits[i] = '1;
    foreach (file_beats[i])
      file_beats[i] = '1;
    $readmemh(link_path, file_flits);
    $readmemh(stream_path, file_beats);
    if (file_flits[0] >= 64'(FILE_WORDS) || file_flits[0] == 0)
      fail($sformatf("%s is missing or holds a bad flit count", link_path));
    if (file_beats[0] >= 76'(FILE_WORDS) || file_beats[0] == 0)
      fail($sformatf("%s is missing or holds a bad beat count", stream_path));
    flit_count = int'(file_flits[0]);
    beat_count = int'(file_beats[0]);
    if (file_flits[flit_count] === '1 || file_beats[beat_count] === '1)
      fail($sformatf("case %s is shorter than its count", name));

    flit_base = flit_store.size();
    for (int i = 1; i <= flit_count; i++)
      flit_store.push_back(file_flits[i]);
    beat_base = beat_store.size();
    for (int i = 1; i <= beat_count; i++)
      beat_store.push_back(file_beats[i]);

    // Expected packets, split at tlast
    output_base = output_beat_first.size();
    position = 0;
    while (position < beat_count) begin
      int length;
      length = 0;
      while (position + length < beat_count && !beat_store[beat_base + position + length][72])
        length++;
      if (position + length >= beat_count)
        fail($sformatf("%s ends without tlast", stream_path));
      output_beat_first.push_back(beat_base + position);
      output_beat_count.push_back(length + 1);
      output_first_ns.push_back(0.0);
      output_header_ns.push_back(0.0);
      position += length + 1;
    end
    output_count = output_beat_first.size() - output_base;

    // Link packets, each with its expected output
    first_packet = packet_flit_first.size();
    position = 0;
    produced = 0;
    while (position < flit_count) begin
      int length;
      int kind;
      header = flit_store[flit_base + position];
      case (header[63:60])
        4'd1: begin
          kind = KIND_CONFIG;
          length = 1 + int'(header[7:0]);
        end
        4'd2: begin
          kind = KIND_WINDOW;
          length = 2 * int'(header[52:44]);
          if (length < 1)
            length = 1;
        end
        default: begin
          kind = KIND_OTHER;
          length = 1;
        end
      endcase
      if (position + length > flit_count)
        fail($sformatf("%s: packet at flit %0d runs past the end", link_path, position));
      packet_flit_first.push_back(flit_base + position);
      packet_flit_count.push_back(length);
      packet_kind.push_back(kind);
      packet_done.push_back(0);
      packet_serial.push_back(-1);
      packet_first_ns.push_back(0.0);
      if (kind == KIND_CONFIG) begin
        packet_output.push_back(-1);
      end else begin
        if (produced >= output_count)
          fail($sformatf("case %s has more reporting packets than expected outputs", name));
        if (kind == KIND_WINDOW && beat_store[output_beat_first[output_base + produced]][15:0] != header[15:0])
          fail($sformatf("case %s: output %0d does not belong to window %04h", name, produced, header[15:0]));
        packet_output.push_back(output_base + produced);
        if (kind == KIND_WINDOW)
          update_watchdog(header, beat_store[output_beat_first[output_base + produced]][63:0]);
        produced++;
      end
      position += length;
    end
    if (produced != output_count)
      fail($sformatf("case %s has %0d expected outputs for %0d reporting packets", name, output_count, produced));

    case_names.push_back(name);
    case_packet_first.push_back(first_packet);
    case_packet_count.push_back(packet_flit_first.size() - first_packet);
  endfunction

  // The watchdog allows a window's rounds plus one at about twice the slot
  // length of the cycle budget, so a slow engine fails as loudly as a hung one.
  function automatic void update_watchdog(logic [63:0] header, logic [63:0] result);
    int passes;
    int template_length;
    int rounds;
    int bound;
    passes = int'(header[40:36]);
    template_length = int'(header[31:24]) + 1;
    rounds = int'(result[28:25]);
    bound = 2000 + (rounds + 1) * ((passes + 3) / 4) * (8 * template_length + 400);
    if (bound > watchdog_limit)
      watchdog_limit = bound;
  endfunction

  // Reset tracking, per clock
  int core_cycle = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_quiet = 1'b0;
  bit core_judged = 1'b0;
  int res_cycle = 0;
  int res_low_edges = 0;
  int res_high_edges = 0;
  bit res_quiet = 1'b0;
  bit res_judged = 1'b0;

  // Link driver state
  int credits = 0;
  int send_queue [$];
  int current_packet = -1;
  int current_flit = 0;
  bit link_gaps = 1'b0;
  int gap_left = 0;
  int flits_sent = 0;
  int idle_cycles = 0;

  bit measure_request = 1'b0;
  bit pairing = 1'b0;
  int outstanding_cycle [$];
  bit outstanding_measured [$];
  int measured_left = 0;
  int measured_pending = 0;
  int measured_worst = 0;
  int measurements_done = 0;
  int credit_worst = 0;

  // Full-rate credit timing
  bit timing_request = 1'b0;
  bit timing_on = 1'b0;
  bit timing_after_header = 1'b0;
  int timing_last_due = 0;
  int outstanding_due [$];
  int timed_flits = 0;
  int timed_held = 0;
  int timed_count [32] = '{default: 0};

  // Stream checker state
  typedef struct {
    int  serial;
    int  output_index;
    int  mode;
    bit  cut;
    bit  visible;
    int  accepted;
    real first_ns;
    real header_ns;
  } expectation_t;

  expectation_t expected [$];
  int serial_next = 0;
  int ready_mode = READY_HIGH;
  int ready_stall = 0;
  bit stream_held = 1'b0;
  logic [75:0] held_beat;
  int beats_checked = 0;
  int windows_checked = 0;
  int aborts_checked = 0;

  function automatic int window_id(int output_index);
    return int'(beat_store[output_beat_first[output_index]][15:0]);
  endfunction

  function automatic string describe_head();
    string text;
    if (expected.size() == 0)
      return "no output expected";
    text = $sformatf("waiting for output of window %04h, %0d of %0d beats accepted",
                     window_id(expected[0].output_index), expected[0].accepted,
                     output_beat_count[expected[0].output_index]);
    if (expected[0].mode == MODE_ABORTED)
      text = {text, ", aborted report due"};
    if (expected[0].mode == MODE_EITHER)
      text = {text, ", or its aborted report"};
    return text;
  endfunction

  // Core clock: credit accounting, link driver, watchdog
  always @(posedge core_clk) begin
    core_cycle++;
    last_core_edge_ns = $realtime;

    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      if (core_high_edges > 2)
        core_low_edges = 0;
    end
    // The domain is in reset from the second edge after the pin falls to the
    // second edge after it rises; a registered output shows it two edges later.
    core_quiet = core_low_edges >= 4 && (!core_rst_n || core_high_edges <= 2);
    if (core_quiet)
      core_judged = 1'b1;

    if (core_judged && core_quiet && lnk_credit)
      fail("lnk_credit is high while the core is in reset");

    if (!core_rst_n) begin
      credits = 0;
      pairing = 1'b0;
      outstanding_cycle.delete();
      outstanding_measured.delete();
      outstanding_due.delete();
      timing_on = 1'b0;
      measured_left = 0;
      measured_pending = 0;
      send_queue.delete();
      current_packet = -1;
      current_flit = 0;
      lnk_valid <= 1'b0;
    end else begin
      if (lnk_credit && core_judged)
        take_credit();
      drive_link();
    end

    idle_cycles++;
    if (idle_cycles > watchdog_limit)
      fail($sformatf("watchdog: no flit sent and no beat accepted for %0d core_clk cycles (credits %0d, %0d packets queued, %s)",
                     idle_cycles, credits, send_queue.size() + (current_packet >= 0 ? 1 : 0), describe_head()));
    if (core_cycle > MAX_CYCLES)
      fail($sformatf("watchdog: run exceeds %0d core_clk cycles", MAX_CYCLES));
  end

  function automatic void take_credit();
    int accepted;
    int latency;
    int due;
    credits++;
    if (credits > CREDITS)
      fail($sformatf("the engine returned more than %0d credits outstanding", CREDITS));
    if (!pairing)
      return;
    accepted = outstanding_cycle.pop_front();
    latency = core_cycle - accepted;
    if (latency > credit_worst)
      credit_worst = latency;
    due = outstanding_due.pop_front();
    if (due >= 0) begin
      if (core_cycle != due)
        fail($sformatf("full-rate flit %0d: credit %0d core_clk edges after its acceptance, the interface gives %0d",
                       timed_flits, latency, due - accepted));
      timed_count[latency < 31 ? latency : 31]++;
      timed_flits++;
    end
    if (outstanding_measured.pop_front()) begin
      if (latency > CREDIT_RETURN_EDGES)
        fail($sformatf("credit returned %0d core_clk edges after its flit, limit %0d", latency, CREDIT_RETURN_EDGES));
      if (latency > measured_worst)
        measured_worst = latency;
      measured_pending--;
      if (measured_pending == 0) begin
        measurements_done++;
        $display("credit return: %0d flits, latest %0d core_clk edges after its flit", MEASURED_FLITS, measured_worst);
      end
    end
  endfunction

  // Edge of a flit's credit. Flits leave the input buffer in order, at most one an edge,
  // and none on the edge after the last header flit of a window has left. A credit is
  // seen on the edge after its flit leaves, so two edges after a flit that finds the
  // buffer empty.
  function automatic int credit_due(int accepted);
    int due;
    due = accepted + CREDIT_ACCEPT_EDGES;
    if (timing_after_header && timing_last_due + 2 > due)
      timed_held++;
    if (timing_last_due + 1 + int'(timing_after_header) > due)
      due = timing_last_due + 1 + int'(timing_after_header);
    timing_last_due = due;
    return due;
  endfunction

  function automatic bit link_gap();
    if (!link_gaps)
      return 1'b0;
    if (gap_left > 0) begin
      gap_left--;
      return 1'b1;
    end
    link_random = step_random(link_random);
    if (link_random[7:0] < 8'd4)
      gap_left = 20 + int'(link_random[15:8]) % 120;
    else if (link_random[9:8] == 2'd0)
      gap_left = 1 + int'(link_random[17:16]);
    return gap_left > 0;
  endfunction

  function automatic void drive_link();
    int packet;
    link_random = step_random(link_random);
    lnk_valid <= 1'b0;
    lnk_data <= {link_random, ~link_random};

    if (current_packet < 0 && send_queue.size() > 0) begin
      current_packet = send_queue.pop_front();
      current_flit = 0;
    end
    if (current_packet < 0 || credits == 0)
      return;
    if (link_gap())
      return;

    packet = current_packet;
    // A measured window starts only with every credit home, so the engine
    // holds nothing and each of its first flits can be paired with its credit.
    if (current_flit == 0 && (measure_request || timing_request) && packet_kind[packet] == KIND_WINDOW) begin
      if (credits != CREDITS)
        return;
      pairing = 1'b1;
      outstanding_cycle.delete();
      outstanding_measured.delete();
      outstanding_due.delete();
      if (measure_request) begin
        measured_left = MEASURED_FLITS;
        measured_pending = MEASURED_FLITS;
        measured_worst = 0;
      end
      if (timing_request) begin
        timing_on = 1'b1;
        timing_after_header = 1'b0;
        timing_last_due = 0;
      end
      measure_request = 1'b0;
      timing_request = 1'b0;
    end

    lnk_valid <= 1'b1;
    lnk_data <= flit_store[packet_flit_first[packet] + current_flit];
    credits--;
    flits_sent++;
    idle_cycles = 0;
    if (pairing) begin
      outstanding_cycle.push_back(core_cycle + 1);
      outstanding_measured.push_back(measured_left > 0);
      outstanding_due.push_back(timing_on ? credit_due(core_cycle + 1) : -1);
      if (measured_left > 0)
        measured_left--;
      timing_after_header = packet_kind[packet] == KIND_WINDOW && current_flit == HEADER_FLITS - 1;
    end

    if (current_flit == 0) begin
      packet_first_ns[packet] = $realtime + core_period_ns;
      if (packet_output[packet] >= 0) begin
        packet_serial[packet] = serial_next;
        expected.push_back('{serial: serial_next, output_index: packet_output[packet], mode: MODE_EXACT,
                             cut: 1'b0, visible: 1'b0, accepted: 0, first_ns: packet_first_ns[packet],
                             header_ns: 0.0});
        serial_next++;
      end
    end
    current_flit++;
    if (current_flit == packet_flit_count[packet]) begin
      packet_done[packet]++;
      current_packet = -1;
    end
  endfunction

  // Result clock: stream rules, scoreboard, back-pressure
  always @(posedge res_clk) begin
    res_cycle++;
    last_res_edge_ns = $realtime;

    if (!res_rst_n) begin
      res_low_edges++;
      res_high_edges = 0;
    end else begin
      res_high_edges++;
      if (res_high_edges > 2)
        res_low_edges = 0;
    end
    res_quiet = res_low_edges >= 4 && (!res_rst_n || res_high_edges <= 2);
    if (res_quiet)
      res_judged = 1'b1;

    if (res_judged) begin
      if (res_quiet && cns_tvalid)
        fail("cns_tvalid is high while the result domain is in reset");

      if (res_rst_n && stream_held) begin
        if (!cns_tvalid)
          fail($sformatf("cns_tvalid fell before beat %019h was accepted", held_beat));
        else if ({3'b000, cns_tlast, cns_tkeep, cns_tdata} != held_beat)
          fail($sformatf("beat changed from %019h to %019h while cns_tready was low",
                         held_beat, {3'b000, cns_tlast, cns_tkeep, cns_tdata}));
      end

      if (cns_tvalid && !res_quiet)
        observe_beat();

      stream_held = res_rst_n && cns_tvalid && !cns_tready;
      held_beat = {3'b000, cns_tlast, cns_tkeep, cns_tdata};
    end

    cns_tready <= next_ready();
  end

  function automatic bit next_ready();
    case (ready_mode)
      READY_LOW:
        return 1'b0;
      READY_RANDOM: begin
        if (ready_stall > 0) begin
          ready_stall--;
          return 1'b0;
        end
        stream_random = step_random(stream_random);
        if (stream_random[7:0] < 8'd2)
          ready_stall = 40 + int'(stream_random[17:8]) % 400;
        return stream_random[20];
      end
      default:
        return 1'b1;
    endcase
  endfunction

  function automatic void observe_beat();
    logic [75:0] beat;
    beat = {3'b000, cns_tlast, cns_tkeep, cns_tdata};

    if (!cns_tlast && cns_tkeep != 8'hff)
      fail($sformatf("cns_tkeep %02h on a beat without cns_tlast", cns_tkeep));
    if (cns_tlast && !(cns_tkeep inside {8'h01, 8'h03, 8'h07, 8'h0f, 8'h1f, 8'h3f, 8'h7f, 8'hff}))
      fail($sformatf("cns_tkeep %02h is not a run of low bytes", cns_tkeep));

    if (expected.size() == 0)
      fail($sformatf("unexpected output beat %019h", beat));
    if (!expected[0].visible) begin
      expected[0].visible = 1'b1;
      expected[0].header_ns = $realtime;
    end

    if (cns_tready)
      accept_beat(beat);
  endfunction

  function automatic void accept_beat(logic [75:0] beat);
    int index;
    int length;
    int id;
    logic [75:0] want;

    index = expected[0].output_index;
    length = output_beat_count[index];
    id = window_id(index);
    want = beat_store[output_beat_first[index] + expected[0].accepted];
    idle_cycles = 0;
    beats_checked++;

    // A window that the packer may have taken before a result reset gives its
    // output or its aborted report
    if (expected[0].mode == MODE_EITHER && expected[0].accepted == 0 && beat[72] && beat[35:32] == 4'(STATUS_ABORTED)) begin
      if (beat[71:64] != 8'hff || beat[15:0] != 16'(id) || beat[31:16] != 0 || beat[63:36] != 0)
        fail($sformatf("window %04h: got %019h, expected its output or its aborted report", id, beat));
      aborts_checked++;
      void'(expected.pop_front());
      return;
    end

    if (expected[0].mode != MODE_ABORTED) begin
      if (beat != want)
        fail($sformatf("window %04h beat %0d of %0d: got %019h, expected %019h",
                       id, expected[0].accepted, length, beat, want));
      expected[0].accepted++;
      if (expected[0].accepted == length) begin
        output_first_ns[index] = expected[0].first_ns;
        output_header_ns[index] = expected[0].header_ns;
        windows_checked++;
        void'(expected.pop_front());
      end
      return;
    end

    // An aborted window may show part of its output, then its report. Its last beat
    // may still be accepted before the result domain enters reset, and then the window
    // was delivered in full.
    if (!expected[0].cut && beat == want && expected[0].accepted + 1 == length) begin
      windows_checked++;
      void'(expected.pop_front());
      return;
    end
    if (beat[72]) begin
      if (beat[71:64] != 8'hff || beat[15:0] != 16'(id) || beat[24:16] != 0 || beat[31:29] != 0
          || beat[35:32] != 4'(STATUS_ABORTED) || beat[63:38] != 0)
        fail($sformatf("window %04h: got %019h after %0d beats, expected its aborted report",
                       id, beat, expected[0].accepted));
      aborts_checked++;
      void'(expected.pop_front());
      return;
    end
    if (expected[0].cut)
      fail($sformatf("window %04h: beat %019h accepted after the result reset, expected its aborted report",
                     id, beat));
    if (beat != want)
      fail($sformatf("window %04h beat %0d of %0d before its aborted report: got %019h, expected %019h",
                     id, expected[0].accepted, length, beat, want));
    expected[0].accepted++;
  endfunction

  // Resets
  function automatic bit near_clock_edge();
    real now;
    now = $realtime;
    return now - last_core_edge_ns < 0.015 || last_core_edge_ns + core_period_ns - now < 0.015
        || now - last_res_edge_ns < 0.015 || last_res_edge_ns + RES_PERIOD_NS - now < 0.015;
  endfunction

  // Reset pins never move in the time step of a clock edge, so the bench and
  // the synchronisers always count the same edges.
  task automatic step_off_edges();
    while (near_clock_edge())
      #0.023;
  endtask

  // At a core reset the window whose output has reached the pins owes an
  // aborted report and every other window in the engine is lost.
  function automatic void core_reset_expectations(bit with_result);
    expectation_t head;
    bit keep;
    // Both resets together restart the engine as at power-up, with no report
    keep = !with_result && expected.size() > 0 && (expected[0].visible || expected[0].accepted > 0);
    if (keep)
      head = expected[0];
    expected.delete();
    if (keep) begin
      head.mode = MODE_ABORTED;
      expected.push_back(head);
    end
  endfunction

  // The packer takes a window some cycles before its header reaches the pins, so a
  // result reset placed in that span may leave either outcome at the head.
  bit head_may_be_taken = 1'b0;

  function automatic void result_reset_expectations();
    if (expected.size() > 0 && (expected[0].visible || expected[0].accepted > 0))
      expected[0].mode = MODE_ABORTED;
    else if (expected.size() > 0 && head_may_be_taken)
      expected[0].mode = MODE_EITHER;
  endfunction

  task automatic pulse_reset(bit core, bit result);
    step_off_edges();
    if (core)
      core_reset_expectations(result);
    else if (result)
      result_reset_expectations();
    if (core)
      core_rst_n = 1'b0;
    if (result)
      res_rst_n = 1'b0;
    #(reset_length_ns);
    step_off_edges();
    if (core)
      core_rst_n = 1'b1;
    if (result) begin
      res_rst_n = 1'b1;
      // A header that reached the pins as the reset began makes the window cut
      if (expected.size() > 0 && expected[0].mode == MODE_EITHER && (expected[0].visible || expected[0].accepted > 0))
        expected[0].mode = MODE_ABORTED;
      if (expected.size() > 0 && expected[0].mode == MODE_ABORTED)
        expected[0].cut = 1'b1;
    end
  endtask

  // Both pins start low at time 0
  task automatic power_up();
    #(reset_length_ns);
    step_off_edges();
    core_rst_n = 1'b1;
    res_rst_n = 1'b1;
  endtask

  // Sequencing helpers
  task automatic queue_packet(int packet);
    packet_serial[packet] = -1;
    send_queue.push_back(packet);
  endtask

  task automatic queue_case(string name);
    int c;
    c = find_case(name);
    for (int i = 0; i < case_packet_count[c]; i++)
      queue_packet(case_packet_first[c] + i);
  endtask

  // Windows only, behind tables that are already loaded
  task automatic queue_windows(string name);
    int c;
    c = find_case(name);
    for (int i = 0; i < case_packet_count[c]; i++)
      if (packet_kind[case_packet_first[c] + i] != KIND_CONFIG)
        queue_packet(case_packet_first[c] + i);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_link_idle();
    while (send_queue.size() != 0 || current_packet >= 0)
      @(negedge core_clk);
  endtask

  task automatic wait_stream_idle();
    wait_link_idle();
    while (expected.size() != 0)
      @(negedge core_clk);
  endtask

  task automatic wait_flits(int packet, int count);
    while (!(current_packet == packet && current_flit >= count))
      @(negedge core_clk);
  endtask

  task automatic wait_packet_done(int packet, int completed);
    while (packet_done[packet] == completed)
      @(negedge core_clk);
  endtask

  // Waits for the output of the latest sending of a packet
  task automatic wait_output_visible(int packet);
    while (!(packet_serial[packet] >= 0 && expected.size() > 0 && expected[0].serial == packet_serial[packet]
             && expected[0].visible))
      @(negedge res_clk);
  endtask

  task automatic wait_accepted(int count);
    while (expected.size() > 0 && expected[0].accepted < count)
      @(negedge res_clk);
  endtask

  // With every window done, every credit must be back
  task automatic check_credits_home();
    wait_stream_idle();
    wait_core(20);
    if (credits != CREDITS)
      fail($sformatf("%0d credits held by the link with the engine idle, expected %0d", credits, CREDITS));
  endtask

  task automatic finish_test();
    check_credits_home();
    repeat (400) @(negedge res_clk);
    if (measurements_done == 0)
      fail("no credit return was measured");
    if (failed)
      $finish;
    $display("checked %0d windows (%0d aborted reports), %0d beats, %0d flits sent, latest credit %0d edges after its flit",
             windows_checked, aborts_checked, beats_checked, flits_sent, credit_worst);
    $display("BENCH PASS");
    $finish;
  endtask

  // Tests
  task automatic run_case(string name);
    measure_request = 1'b1;
    queue_case(name);
    wait_stream_idle();
  endtask

  task automatic run_workload();
    int window_a;
    int window_b;
    int first_a;
    int first_b;
    real span_a;
    real span_b;
    int round_cycles;

    window_a = case_packet("workload_a", 1);
    window_b = case_packet("workload_b", 0);
    first_a = output_beat_first[packet_output[window_a]];
    first_b = output_beat_first[packet_output[window_b]];
    if (beat_store[first_a][28:25] != 1 || beat_store[first_b][28:25] != 2)
      fail("workload_a and workload_b must run one and two rounds");

    run_case("workload_a");
    run_case("workload_b");
    run_case("workload_c");

    span_a = output_header_ns[packet_output[window_a]] - packet_first_ns[window_a];
    span_b = output_header_ns[packet_output[window_b]] - packet_first_ns[window_b];
    round_cycles = int'((span_b - span_a) / core_period_ns);
    $display("workload_a header %0.1f cycles after its first flit, workload_b %0.1f",
             span_a / core_period_ns, span_b / core_period_ns);
    $display("FIGURE round_cycles %0d", round_cycles);
  endtask

  // Windows back to back at full rate behind their tables, every credit timed
  task automatic run_full_rate();
    int sent;
    string spread;

    queue_packet(case_packet("resets", 0));
    wait_stream_idle();
    timing_request = 1'b1;
    sent = flits_sent;
    for (int i = 0; i < FULL_RATE_WINDOWS; i++)
      queue_packet(case_packet("resets", 1 + i % 2));
    wait_stream_idle();
    timing_on = 1'b0;
    sent = flits_sent - sent;

    if (timed_flits != sent)
      fail($sformatf("%0d of %0d full-rate flits had their credit timed", timed_flits, sent));
    if (timed_held == 0)
      fail("no full-rate flit waited behind a window header");
    spread = "";
    foreach (timed_count[edges])
      if (timed_count[edges] > 0)
        spread = {spread, $sformatf(" %0d at %0d,", timed_count[edges], edges)};
    $display("full-rate credits: %0d flits of %0d windows as the interface gives, %0d held behind a header; flits at edges from acceptance:%s",
             timed_flits, FULL_RATE_WINDOWS, timed_held, spread.substr(0, spread.len() - 2));
  endtask

  task automatic run_stalls();
    link_gaps = 1'b1;
    ready_mode = READY_RANDOM;
    measure_request = 1'b1;
    queue_case("small");
    queue_case("passes24");
    wait_stream_idle();
    ready_mode = READY_HIGH;
    link_gaps = 1'b0;
  endtask

  task automatic run_core_reset();
    int config_packet;
    int window;
    int completed;

    config_packet = case_packet("workload_a", 0);
    window = case_packet("workload_a", 1);

    // Mid configuration packet
    queue_case("workload_a");
    wait_flits(config_packet, draw_test(1, packet_flit_count[config_packet] - 1));
    $display("core reset in configuration flit %0d", current_flit);
    pulse_reset(1'b1, 1'b0);

    // Mid window packet
    queue_case("workload_a");
    wait_flits(window, draw_test(1, packet_flit_count[window] - 1));
    $display("core reset in window flit %0d", current_flit);
    pulse_reset(1'b1, 1'b0);

    // Window loaded, at the packet boundary
    completed = packet_done[window];
    queue_case("workload_a");
    wait_packet_done(window, completed);
    wait_core(draw_test(0, 3));
    $display("core reset at the end of a window packet");
    pulse_reset(1'b1, 1'b0);

    // Polishing, with more windows loading behind
    completed = packet_done[window];
    queue_case("workload_a");
    queue_windows("small");
    wait_packet_done(window, completed);
    wait_core(draw_test(200, 1500));
    $display("core reset while polishing");
    pulse_reset(1'b1, 1'b0);

    // Output leaving, with more windows behind
    queue_case("workload_a");
    queue_windows("small");
    wait_output_visible(window);
    wait_accepted(draw_test(0, 3));
    $display("core reset with the output of window %04h under way", window_id(packet_output[window]));
    pulse_reset(1'b1, 1'b0);

    // Everything after the resets is exact
    measure_request = 1'b1;
    queue_case("workload_a");
    queue_case("small");
    wait_stream_idle();
  endtask

  task automatic run_res_reset();
    int window;
    int completed;

    window = case_packet("workload_a", 1);

    // Mid-stream, cns_tready high throughout
    measure_request = 1'b1;
    queue_case("workload_a");
    queue_windows("small");
    wait_output_visible(window);
    wait_accepted(draw_test(1, 20));
    $display("result reset after %0d beats of window %04h", expected[0].accepted, window_id(packet_output[window]));
    pulse_reset(1'b0, 1'b1);
    wait_stream_idle();

    // A finished window waiting with cns_tready low; ready again for the first
    // edge after the reset
    ready_mode = READY_LOW;
    queue_packet(window);
    wait_output_visible(window);
    wait_core(200);
    $display("result reset with window %04h waiting", window_id(packet_output[window]));
    fork
      pulse_reset(1'b0, 1'b1);
      begin
        wait_core(2);
        ready_mode = READY_HIGH;
      end
    join
    queue_case("small");
    wait_stream_idle();

    // While polishing, with nothing on the stream
    completed = packet_done[window];
    queue_packet(window);
    wait_packet_done(window, completed);
    wait_core(draw_test(100, 1000));
    $display("result reset while polishing");
    pulse_reset(1'b0, 1'b1);
    wait_stream_idle();

    // Near a header, and in the selection rounds of a two-round window
    run_result_sweeps(7);
  endtask

  task automatic run_both_resets();
    int window;
    int sweep_config;
    int sweep_window;
    int delay;
    real offset_ns;

    window = case_packet("workload_a", 1);
    sweep_config = case_packet("edges", 0);
    sweep_window = case_packet("edges", 1);

    // From a random point of loading or polishing
    queue_case("workload_a");
    queue_windows("small");
    delay = draw_test(1, packet_flit_count[window] + 1500);
    wait_core(delay);
    $display("both resets %0d cycles into the traffic", delay);
    pulse_reset(1'b1, 1'b1);

    // Sweep the reset start across res_clk phases while beats cross. A window of one
    // round keeps the sweep short, and its output lasts far longer than the sweep.
    for (int k = 0; k < 8; k++) begin
      queue_packet(sweep_config);
      queue_packet(sweep_window);
      wait_output_visible(sweep_window);
      offset_ns = (2 + k) * core_period_ns + k * RES_PERIOD_NS / 8.0;
      #(offset_ns);
      if (expected.size() == 0)
        fail("the sweep's window finished its output before the reset");
      $display("both resets %0.3f ns after the header of window %04h", offset_ns,
               window_id(packet_output[sweep_window]));
      pulse_reset(1'b1, 1'b1);
    end

    run_overlap_sweep();

    measure_request = 1'b1;
    queue_case("workload_a");
    queue_case("small");
    wait_stream_idle();
  endtask

  // Reset sweeps
  // Core cycles from a window's first flit to its header at the pins, at its last
  // delivery in full
  function automatic int header_cycles(int packet);
    int index;
    index = packet_output[packet];
    return int'((output_header_ns[index] - packet_first_ns[packet]) / core_period_ns);
  endfunction

  task automatic wait_after_first_flit(int packet, int cycles);
    while (packet_serial[packet] < 0)
      @(negedge core_clk);
    while ($realtime < packet_first_ns[packet] + cycles * core_period_ns)
      @(negedge core_clk);
  endtask

  // Result resets stride core_clk cycles apart, from last_offset down to first_offset
  // cycles before the header of a window would reach the pins. Each sending starts with
  // the engine idle and every credit home, so its header would come out header cycles
  // after its first flit, as in the measured sending.
  task automatic sweep_result_reset(int packet, int header, int first_offset, int last_offset, int stride,
                                    output int aborted);
    int aborts_before;
    aborts_before = aborts_checked;
    for (int offset = last_offset; offset >= first_offset; offset -= stride) begin
      queue_packet(packet);
      wait_after_first_flit(packet, header - offset);
      head_may_be_taken = 1'b1;
      pulse_reset(1'b0, 1'b1);
      head_may_be_taken = 1'b0;
      wait_stream_idle();
      wait_core(20);
    end
    aborted = aborts_checked - aborts_before;
    $display("result resets %0d to %0d cycles before the header of window %04h, %0d cycles after its first flit, every %0d: %0d aborted reports",
             last_offset, first_offset, window_id(packet_output[packet]), header, stride, aborted);
  endtask

  // The two windows of resets have the same lengths, so a round lasts the difference of
  // their header times. A round's selection ends about 7 cycles before the scheduler
  // starts the next round or passes the window to the packer, and lasts about 105.
  localparam int SELECTION_CYCLES = 125;

  task automatic run_result_sweeps(int selection_stride);
    int one_round;
    int two_rounds;
    int one_round_header;
    int two_rounds_header;
    int round;
    int aborted;

    one_round = case_packet("resets", 1);
    two_rounds = case_packet("resets", 2);
    measure_request = 1'b1;
    queue_packet(case_packet("resets", 0));
    wait_stream_idle();
    wait_core(20);
    queue_packet(one_round);
    wait_stream_idle();
    wait_core(20);
    queue_packet(two_rounds);
    wait_stream_idle();
    wait_core(20);
    one_round_header = header_cycles(one_round);
    two_rounds_header = header_cycles(two_rounds);
    round = two_rounds_header - one_round_header;

    // The packer takes a window a few cycles before its header reaches the pins, so
    // some of these resets must find it taken
    sweep_result_reset(one_round, one_round_header, 0, 60, 1, aborted);
    if (aborted == 0)
      fail("no result reset of the sweep found a window taken by the packer");
    sweep_result_reset(two_rounds, two_rounds_header, round, round + SELECTION_CYCLES, selection_stride, aborted);
    sweep_result_reset(two_rounds, two_rounds_header, 0, SELECTION_CYCLES, selection_stride, aborted);
  endtask

  // Overlapping pulses: the first pin is held until overlap_ns after the second falls,
  // and the second for the least reset length
  task automatic pulse_overlapping(bit core_first, real overlap_ns);
    step_off_edges();
    core_reset_expectations(1'b1);
    if (core_first)
      core_rst_n = 1'b0;
    else
      res_rst_n = 1'b0;
    #(reset_length_ns + 2.0 - overlap_ns);
    step_off_edges();
    if (core_first)
      res_rst_n = 1'b0;
    else
      core_rst_n = 1'b0;
    #(overlap_ns);
    step_off_edges();
    if (core_first)
      core_rst_n = 1'b1;
    else
      res_rst_n = 1'b1;
    #(reset_length_ns - overlap_ns);
    step_off_edges();
    if (core_first)
      res_rst_n = 1'b1;
    else
      core_rst_n = 1'b1;
  endtask

  // Overlaps of 0.1 ns to 3.55 ns in both orders, each started at another phase of the
  // two clocks after every output was accepted. Whether the engine takes a pulse pair
  // as an overlap or as two resets, no report is due, and the next window comes out.
  task automatic run_overlap_sweep();
    int config_packet;
    int window;
    int sweep;
    real overlap_ns;
    bit core_first;

    config_packet = case_packet("resets", 0);
    window = case_packet("resets", 1);
    sweep = 0;
    wait_core(50);
    for (int order = 0; order < 2; order++) begin
      core_first = (order == 1);
      for (int step = 0; step < 24; step++) begin
        overlap_ns = 0.1 + 0.15 * step;
        #(1.0 + (sweep * 7.3 - 23.0 * $floor(sweep * 7.3 / 23.0)));
        pulse_overlapping(core_first, overlap_ns);
        queue_packet(config_packet);
        queue_packet(window);
        wait_stream_idle();
        sweep++;
      end
    end
    $display("%0d overlapping resets of 0.1 to %0.2f ns, each order, then exact output", sweep, overlap_ns);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    reset_length_ns = RESET_CORE_CYCLES * core_period_ns;
    if (RESET_RES_CYCLES * RES_PERIOD_NS > reset_length_ns)
      reset_length_ns = RESET_RES_CYCLES * RES_PERIOD_NS;

    link_random = step_random(32'h9e3779b9 ^ seed);
    stream_random = step_random(32'h7f4a7c15 ^ (seed * 3));
    test_random = step_random(32'h2545f491 ^ (seed * 7));

    load_case("workload_a");
    load_case("workload_b");
    load_case("workload_c");
    load_case("passes24");
    load_case("slope");
    load_case("growth");
    load_case("limit");
    load_case("config");
    load_case("errors");
    load_case("small");
    load_case("edges");
    load_case("resets");
    $display("test %s, seed %0d, core_clk %0.3f ns, res_clk %0.3f ns, resets %0.3f ns, watchdog %0d cycles",
             test_name, seed, core_period_ns, RES_PERIOD_NS, reset_length_ns, watchdog_limit);

    clocks_on = 1'b1;
    power_up();

    case (test_name)
      "workload":
        run_workload();
      "passes24", "growth", "limit", "errors", "small":
        run_case(test_name);
      "config": begin
        run_case("config");
        run_full_rate();
      end
      "slope": begin
        run_case("slope");
        run_case("edges");
      end
      "stalls":
        run_stalls();
      "core_reset":
        run_core_reset();
      "res_reset":
        run_res_reset();
      "both_resets":
        run_both_resets();
      "result_sweep":
        run_result_sweeps(1);
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
