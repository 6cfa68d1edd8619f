// Top-level testbench of ief, checked against the reference model's vectors
`timescale 1ns/1ps

module ief_tb;

  localparam int LANE_SLOTS = 4;
  localparam int CHANNELS = 8;
  localparam int STATUS_STREAM = CHANNELS * LANE_SLOTS;
  localparam int STREAMS = CHANNELS * LANE_SLOTS + CHANNELS;
  localparam int STIMULUS_DEPTH = 1 << 18;
  localparam int EXPECTED_DEPTH = 1 << 16;

  localparam real PKT_PERIOD = 20.0;
  localparam real PKT_PHASE = 3.137;
  localparam real RESET_LENGTH = 200.0;
  localparam real GRID_STEP = 0.5;
  localparam real GRID_PHASE = 0.25;
  localparam real SNAPSHOT_DELAY = 0.001;

  localparam int SWEEP_CYCLES = 256;
  localparam int IDLE_LIMIT = 200000;
  localparam int SEEK_LIMIT = 2000;
  localparam int QUIET_CYCLES = 500;
  localparam int SHOWN_ERRORS = 10;
  localparam int ERROR_LIMIT = 200;

  localparam logic [3:0] OP_WORD = 4'd0;
  localparam logic [3:0] OP_CORE_RESET = 4'd1;
  localparam logic [3:0] OP_PKT_RESET = 4'd2;
  localparam logic [3:0] OP_BOTH_RESETS = 4'd3;
  localparam logic [3:0] OP_STALL = 4'd4;
  localparam logic [3:0] OP_WAIT = 4'd5;
  localparam logic [3:0] OP_END = 4'd15;

  // Unfilled lines hold markers that no valid file line can match
  localparam logic [47:0] STIMULUS_FILL = 48'he000_0000_0000;
  localparam logic [79:0] EXPECTED_FILL = 80'h0000_8000_0000_dead_beef;
  localparam logic [79:0] EXPECTED_END = {80{1'b1}};

  // Ports
  logic clk_core = 1'b0;
  logic clk_pkt = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_pkt_n = 1'b1;
  logic chan_valid = 1'b0;
  logic chan_ready;
  logic [31:0] chan_data = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [63:0] res_data;
  logic test_mode = 1'b0;
  logic test_mode_before = 1'b0;
  logic [15:0] scan_out;

  ief dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .chan_valid (chan_valid),
    .chan_ready (chan_ready),
    .chan_data  (chan_data),
    .clk_pkt    (clk_pkt),
    .rst_pkt_n  (rst_pkt_n),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .scan_en    (1'b0),
    .test_mode  (test_mode),
    .scan_in    (16'h0000),
    .scan_out   (scan_out)
  );

  // Run settings
  string test_name;
  int lanes = 4;
  real core_period = 7.692;
  bit ready_always = 1'b0;
  real power_on_core_hold = RESET_LENGTH;
  real power_on_pkt_hold = RESET_LENGTH;
  bit bypass_run = 1'b0;

  // Vectors
  logic [47:0] stimulus [STIMULUS_DEPTH];
  logic [79:0] expected [EXPECTED_DEPTH];
  // Optional bounds on result records, one line per expected line
  logic [39:0] limits [EXPECTED_DEPTH];
  bit has_limits = 1'b0;
  int stimulus_count = 0;
  int total_samples = 0;
  longint budget_cycles = 0;

  typedef struct {
    logic [63:0] record;
    int segment;
    int epoch;
    int channel;
    int lane;
    int window;
    bit status;
    bit done;
    bit droppable;
  } entry_t;

  entry_t entries [];
  int stream_members [];
  int stream_start [STREAMS] = '{default: 0};
  int stream_size [STREAMS] = '{default: 0};
  int stream_head [STREAMS] = '{default: 0};

  // Channel state at the driver
  int segment = 0;
  int core_releases = 0;
  int epoch [CHANNELS] = '{default: 0};
  int sample_count [CHANNELS] = '{default: 0};
  int spreading [CHANNELS] = '{default: 0};

  // Progress and results
  longint core_cycle = 0;
  longint idle_cycles = 0;
  int words_accepted = 0;
  int samples_accepted = 0;
  int records_received = 0;
  int records_dropped = 0;
  int error_count = 0;
  string first_error;
  string activity = "starting";
  bit checks_on = 1'b0;
  bit powered = 1'b0;
  bit finished = 1'b0;

  // Reset bookkeeping
  int reset_count = 0;
  int core_resets = 0;
  int pkt_resets = 0;
  int unaligned_resets = 0;
  int sweep_left = 0;
  bit pkt_reset_seen = 1'b0;

  // Return of each port after a reset, in edges of its clock, by mode
  int return_edges [2][2] = '{default: '{default: -1}};
  int bypass_checks = 0;

  // Result port driver
  bit ready_manual = 1'b0;
  longint stall_left = 0;

  // Port values just before the last rising edge of their clock
  logic chan_ready_edge;
  logic rst_core_edge;
  logic res_valid_edge;
  logic res_ready_edge;
  logic [63:0] res_data_edge;
  logic rst_pkt_edge;

  // Result port monitor
  bit holding = 1'b0;
  logic [63:0] held_data;
  int offered_releases = 0;
  int releases_at_last_edge = 0;
  realtime last_pkt_edge = -1.0;
  bit snapshot_valid = 1'b0;
  logic snapshot_res_valid;
  logic [63:0] snapshot_res_data;

  // Figures
  int first_mark = 0;
  int last_mark = 0;
  longint first_mark_cycle = -1;
  longint last_mark_cycle = -1;
  longint window_end_cycle [longint];
  int listed_windows [longint];
  longint latency_start [$];
  int latency_case [$];
  int latency_max [4][LANE_SLOTS] = '{default: '{default: 0}};
  int latency_windows [4][LANE_SLOTS] = '{default: '{default: 0}};
  int latency_measured = 0;

  // Error reporting

  function automatic void report_error(string text);
    if (finished)
      return;
    error_count++;
    if (error_count == 1)
      first_error = text;
    if (error_count <= SHOWN_ERRORS)
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    if (error_count == ERROR_LIMIT)
      finish_run($sformatf("%0d errors, stopped there; first: %s", ERROR_LIMIT, first_error));
  endfunction

  function automatic string describe(logic [63:0] record);
    if (record[63])
      return $sformatf("%016h (status, channel %0d, settings %07h)", record, record[62:60], record[59:32]);
    return $sformatf("%016h (channel %0d, lane %0d, seq %0d, peak %0d, second %0d, metric %0d, second metric %0d, excised %0d)",
                     record, record[62:60], record[59:58], record[57:56], record[55:48], record[47:40],
                     record[39:24], record[23:8], record[7:0]);
  endfunction

  function automatic string describe_entry(int index);
    return $sformatf("%s, segment %0d, epoch %0d, window %0d, expect.hex record %0d", describe(entries[index].record),
                     entries[index].segment, entries[index].epoch, entries[index].window, index + 1);
  endfunction

  function automatic void finish_run(string reason);
    if (finished)
      return;
    finished = 1'b1;
    $display("SUMMARY test %s: %0d words accepted (%0d samples), %0d of %0d records received, %0d dropped at resets, %0d errors",
             test_name, words_accepted, samples_accepted, records_received, entries.size(), records_dropped, error_count);
    $display("SUMMARY resets: %0d core, %0d result side, %0d with no record in flight; %0d clk_core cycles",
             core_resets, pkt_resets, unaligned_resets, core_cycle);
    report_figures();
    if (reason == "" && error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      if (reason == "")
        reason = $sformatf("%0d errors, first: %s", error_count, first_error);
      $display("BENCH FAIL: %s", reason);
    end
    $finish;
  endfunction

  // Figures

  function automatic void report_figures();
    if (test_name == "workload" && last_mark_cycle >= 0 && last_mark > first_mark)
      $display("FIGURE cycles_per_1k_samples %0d",
               ((last_mark_cycle - first_mark_cycle) * 1000 + (last_mark - first_mark) / 2) / (last_mark - first_mark));
    if (test_name == "latency") begin
      int largest = -1;
      for (int sf = 0; sf < 4; sf++)
        for (int lane = 0; lane < LANE_SLOTS; lane++)
          if (latency_windows[sf][lane] > 0) begin
            $display("LATENCY SF%0d lane %0d: %0d cycles (largest of %0d windows)", sf + 5, lane,
                     latency_max[sf][lane], latency_windows[sf][lane]);
            if (latency_max[sf][lane] > largest)
              largest = latency_max[sf][lane];
          end
      if (largest >= 0)
        $display("FIGURE result_latency_cycles %0d", largest);
    end
  endfunction

  // Test mode
  // The bypass removes the two-flop synchronizer from the release, so
  // chan_ready returns exactly two clk_core edges sooner than in functional
  // mode. The first record after a result-side reset also crosses to
  // clk_core and back, so it comes at least two clk_pkt edges sooner.
  function automatic void check_bypass(bit result_side);
    string port = result_side ? "res_valid" : "chan_ready";
    int functional = return_edges[result_side][0];
    int bypassed = return_edges[result_side][1];
    $display("TEST MODE %s returned %0d edges after the reset, %0d in functional mode", port, bypassed, functional);
    bypass_checks++;
    if (functional < 0)
      report_error($sformatf("no reset in functional mode to compare the return of %s with", port));
    else if (result_side ? functional - bypassed < 2 : functional - bypassed != 2)
      report_error($sformatf("%s returned %0d edges after a reset in test mode and %0d in functional mode",
                             port, bypassed, functional));
  endfunction

  // Vector files

  function automatic string load_vectors();
    string folder = {"tests/cases/", test_name, "/"};
    int file;
    logic [79:0] line;

    foreach (stimulus[i])
      stimulus[i] = STIMULUS_FILL;
    foreach (expected[i])
      expected[i] = EXPECTED_FILL;

    file = $fopen({folder, "stim.hex"}, "r");
    if (file == 0)
      return {"cannot open ", folder, "stim.hex"};
    $fclose(file);
    file = $fopen({folder, "expect.hex"}, "r");
    if (file == 0)
      return {"cannot open ", folder, "expect.hex"};
    $fclose(file);
    $readmemh({folder, "stim.hex"}, stimulus);
    $readmemh({folder, "expect.hex"}, expected);
    foreach (limits[i])
      limits[i] = '0;
    file = $fopen({folder, "limits.hex"}, "r");
    if (file != 0) begin
      $fclose(file);
      $readmemh({folder, "limits.hex"}, limits);
      has_limits = 1'b1;
    end

    // Stimulus
    stimulus_count = -1;
    budget_cycles = 400000;
    for (int i = 0; i < STIMULUS_DEPTH; i++) begin
      logic [3:0] op = stimulus[i][47:44];
      if (op == OP_END) begin
        stimulus_count = i;
        break;
      end
      if (op > OP_WAIT)
        return $sformatf("stim.hex word %0d: unknown op %0d, or no end word", i + 1, op);
      if (op == OP_WORD && !stimulus[i][31])
        total_samples++;
      budget_cycles += stimulus[i][43:32] + 200;
      if (op == OP_STALL)
        budget_cycles += 3 * longint'(stimulus[i][31:0]);
      if (op == OP_WAIT)
        budget_cycles += 10000;
    end
    if (stimulus_count < 0)
      return "stim.hex has no end word";
    first_mark = total_samples / 4;
    last_mark = total_samples * 9 / 10;

    // Expected records
    for (int i = 0; i < EXPECTED_DEPTH; i++) begin
      if (expected[i] === EXPECTED_END) begin
        entries = new[i];
        break;
      end
      if (expected[i] === EXPECTED_FILL || i == EXPECTED_DEPTH - 1)
        return "expect.hex has no end line";
    end
    foreach (entries[i]) begin
      longint key;
      line = expected[i];
      entries[i].record = line[63:0];
      entries[i].segment = line[79:76];
      entries[i].epoch = line[75:64];
      entries[i].channel = line[62:60];
      entries[i].status = line[63];
      entries[i].lane = line[63] ? 0 : line[59:58];
      entries[i].window = 0;
      entries[i].done = 1'b0;
      entries[i].droppable = 1'b0;
      if (!line[63]) begin
        key = window_key(entries[i].segment, entries[i].channel, entries[i].lane, entries[i].epoch, 0);
        entries[i].window = listed_windows.exists(key) ? listed_windows[key] : 0;
        listed_windows[key] = entries[i].window + 1;
        if (entries[i].window % 4 != line[57:56])
          $display("NOTE: expect.hex record %0d: seq %0d where the bench counts window %0d", i + 1, line[57:56],
                   entries[i].window);
      end
      stream_size[stream_of(entries[i].record)]++;
    end

    // The lane count is 2 or 4, so the highest lane in the records gives it
    lanes = 2;
    foreach (entries[i])
      if (!entries[i].status && entries[i].lane >= 2)
        lanes = 4;

    // Streams in file order
    for (int s = 1; s < STREAMS; s++)
      stream_start[s] = stream_start[s - 1] + stream_size[s - 1];
    stream_members = new[entries.size()];
    stream_size = '{default: 0};
    foreach (entries[i]) begin
      int s = stream_of(entries[i].record);
      stream_members[stream_start[s] + stream_size[s]] = i;
      stream_size[s]++;
    end
    $display("ief_tb: test %s, clk_core %0.3f ns, %0d lanes, %0d stimulus words (%0d samples), %0d expected records",
             test_name, core_period, lanes, stimulus_count, total_samples, entries.size());
    return "";
  endfunction

  function automatic int stream_of(logic [63:0] record);
    if (record[63])
      return STATUS_STREAM + int'(record[62:60]);
    return int'(record[62:60]) * LANE_SLOTS + int'(record[59:58]);
  endfunction

  function automatic int member(int s, int position);
    return stream_members[stream_start[s] + position];
  endfunction

  // Windows

  function automatic longint window_key(int segment_number, int channel, int lane, int epoch_number, int window);
    return (longint'(segment_number) << 48) | (longint'(channel) << 44) | (longint'(lane) << 40)
         | (longint'(epoch_number) << 24) | longint'(window);
  endfunction

  // A window has ended once its last sample is in. It can finish only when
  // the frame holding that sample is complete, 16 to 47 samples later.
  function automatic bit window_ended(int index, bit frame_complete);
    int channel = entries[index].channel;
    int size;
    int last;
    if (entries[index].segment != segment)
      return entries[index].segment < segment;
    if (entries[index].status)
      return entries[index].epoch <= epoch[channel];
    if (entries[index].epoch != epoch[channel])
      return entries[index].epoch < epoch[channel];
    size = 32 << spreading[channel];
    last = entries[index].window * size + entries[index].lane * size / lanes + size - 1;
    if (frame_complete)
      last = last / 32 * 32 + 47;
    return last < sample_count[channel];
  endfunction

  // The vectors must list exactly the windows of an epoch that could finish
  // before it closed. This cross-checks the bench's window arithmetic.
  function automatic void check_window_count(int channel);
    int size = 32 << spreading[channel];
    for (int lane = 0; lane < lanes; lane++) begin
      longint key = window_key(segment, channel, lane, epoch[channel], 0);
      int listed = listed_windows.exists(key) ? listed_windows[key] : 0;
      int finished = 0;
      while ((finished * size + lane * size / lanes + size - 1) / 32 * 32 + 47 < sample_count[channel])
        finished++;
      if (listed != finished)
        report_error($sformatf("expect.hex lists %0d windows of channel %0d lane %0d in segment %0d epoch %0d, the bench counts %0d",
                               listed, channel, lane, segment, epoch[channel], finished));
    end
  endfunction

  function automatic void note_accept(logic [31:0] word);
    int channel = word[30:28];
    int size;
    words_accepted++;
    idle_cycles = 0;

    // Configuration word restarts its channel
    if (word[31]) begin
      check_window_count(channel);
      epoch[channel]++;
      spreading[channel] = word[27:26];
      sample_count[channel] = 0;
      return;
    end

    samples_accepted++;
    if (samples_accepted == first_mark)
      first_mark_cycle = core_cycle;
    if (samples_accepted == last_mark)
      last_mark_cycle = core_cycle;

    // Windows whose last sample this is
    size = 32 << spreading[channel];
    for (int lane = 0; lane < lanes; lane++) begin
      int filled = sample_count[channel] + 1 - lane * size / lanes;
      if (filled >= size && filled % size == 0)
        window_end_cycle[window_key(segment, channel, lane, epoch[channel], filled / size - 1)] = core_cycle;
    end
    sample_count[channel]++;
  endfunction

  // Record checker

  function automatic void drop_entry(int stream_index);
    entries[member(stream_index, stream_head[stream_index])].done = 1'b1;
    stream_head[stream_index]++;
    records_dropped++;
  endfunction

  function automatic void mark_dropped(bit core_reset);
    for (int s = 0; s < STREAMS; s++)
      for (int i = stream_head[s]; i < stream_size[s]; i++) begin
        int index = member(s, i);
        if (core_reset ? entries[index].segment > segment : !window_ended(index, 1'b0))
          break;
        entries[index].droppable = 1'b1;
      end
  endfunction

  // A status record closes the epochs before it, so every record that the
  // file lists ahead of it on the other side must be in or dropped.
  function automatic void check_order(int index);
    int channel = entries[index].channel;
    if (entries[index].status) begin
      for (int lane = 0; lane < LANE_SLOTS; lane++) begin
        int s = channel * LANE_SLOTS + lane;
        while (stream_head[s] < stream_size[s] && member(s, stream_head[s]) < index) begin
          if (!entries[member(s, stream_head[s])].droppable) begin
            report_error($sformatf("status record arrived before result %s", describe_entry(member(s, stream_head[s]))));
            break;
          end
          drop_entry(s);
        end
      end
    end else begin
      int s = STATUS_STREAM + channel;
      while (stream_head[s] < stream_size[s] && member(s, stream_head[s]) < index) begin
        if (!entries[member(s, stream_head[s])].droppable) begin
          report_error($sformatf("result %s arrived before status %s", describe(entries[index].record),
                                 describe_entry(member(s, stream_head[s]))));
          break;
        end
        drop_entry(s);
      end
    end
  endfunction

  // Bounds that hold whatever the model gives: the symbol's bin, the least
  // metric, the most and the least excised of a record, and how many records
  // of a configuration find their symbol
  int symbols_found [longint];

  function automatic void check_limits(int index, logic [63:0] record);
    logic [39:0] bound;
    longint key;
    if (!has_limits || record[63])
      return;
    bound = limits[index];
    if (bound[39] && record[55:48] != bound[31:24])
      report_error($sformatf("%s: peak bin is not the symbol's bin %0d", describe(record), bound[31:24]));
    if (bound[38] && record[39:24] < bound[23:8])
      report_error($sformatf("%s: metric below %0d", describe(record), bound[23:8]));
    if (bound[37] && record[7:0] > bound[7:0])
      report_error($sformatf("%s: excised above %0d", describe(record), bound[7:0]));
    if (bound[34] && record[7:0] < bound[7:0])
      report_error($sformatf("%s: excised below %0d", describe(record), bound[7:0]));
    if (bound[36] && record[55:48] == bound[31:24]) begin
      key = window_key(entries[index].segment, entries[index].channel, 0, entries[index].epoch, 0);
      symbols_found[key] = symbols_found.exists(key) ? symbols_found[key] + 1 : 1;
    end
  endfunction

  function automatic void check_found_counts();
    if (!has_limits)
      return;
    foreach (entries[i]) begin
      longint key;
      int found;
      if (!entries[i].status || !limits[i][35])
        continue;
      key = window_key(entries[i].segment, entries[i].channel, 0, entries[i].epoch, 0);
      found = symbols_found.exists(key) ? symbols_found[key] : 0;
      $display("FOUND channel %0d: %0d records at their symbol's bin, at least %0d", entries[i].channel, found,
               limits[i][15:0]);
      if (found < limits[i][15:0])
        report_error($sformatf("channel %0d: %0d records at their symbol's bin, fewer than %0d", entries[i].channel,
                               found, limits[i][15:0]));
    end
  endfunction

  function automatic void receive(logic [63:0] record, int releases);
    int s;
    int position;
    int index;
    records_received++;
    idle_cycles = 0;
    if ($isunknown(record)) begin
      report_error($sformatf("record with unknown bits: %016h", record));
      return;
    end

    // Next record of its stream, past those a reset may have dropped
    s = stream_of(record);
    position = stream_head[s];
    while (position < stream_size[s] && entries[member(s, position)].record !== record
           && entries[member(s, position)].droppable)
      position++;
    if (position >= stream_size[s] || entries[member(s, position)].record !== record) begin
      if (stream_head[s] >= stream_size[s]) begin
        report_error($sformatf("unexpected record %s", describe(record)));
      end else begin
        report_error($sformatf("mismatch: expected %s, received %s", describe_entry(member(s, stream_head[s])),
                               describe(record)));
        check_limits(member(s, stream_head[s]), record);
        entries[member(s, stream_head[s])].done = 1'b1;
        stream_head[s]++;
      end
      return;
    end
    while (stream_head[s] < position)
      drop_entry(s);
    index = member(s, position);
    entries[index].done = 1'b1;
    stream_head[s]++;
    check_limits(index, record);

    if (entries[index].segment < releases)
      report_error($sformatf("record %s was offered after the core reset that drops it had ended",
                             describe_entry(index)));
    check_order(index);

    // Latency from the window's last sample
    if (!entries[index].status) begin
      longint key = window_key(entries[index].segment, entries[index].channel, entries[index].lane,
                               entries[index].epoch, entries[index].window);
      if (window_end_cycle.exists(key)) begin
        latency_start.push_back(window_end_cycle[key]);
        latency_case.push_back(spreading_of(index) * LANE_SLOTS + entries[index].lane);
        window_end_cycle.delete(key);
      end else begin
        report_error($sformatf("no window of the stimulus ends where %s does", describe_entry(index)));
      end
    end
  endfunction

  function automatic void note_latency(int cycles, int which);
    latency_windows[which / LANE_SLOTS][which % LANE_SLOTS]++;
    latency_measured++;
    if (cycles > latency_max[which / LANE_SLOTS][which % LANE_SLOTS])
      latency_max[which / LANE_SLOTS][which % LANE_SLOTS] = cycles;
  endfunction

  function automatic int spreading_of(int index);
    int s = STATUS_STREAM + entries[index].channel;
    for (int i = 0; i < stream_size[s]; i++) begin
      int status = member(s, i);
      if (entries[status].segment == entries[index].segment && entries[status].epoch == entries[index].epoch)
        return entries[status].record[59:58];
    end
    return 0;
  endfunction

  function automatic bit records_outstanding(bit all_records);
    for (int s = 0; s < STREAMS; s++)
      for (int i = stream_head[s]; i < stream_size[s]; i++) begin
        int index = member(s, i);
        if (!all_records && !window_ended(index, 1'b1))
          break;
        if (!entries[index].droppable)
          return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic string first_outstanding();
    for (int s = 0; s < STREAMS; s++)
      if (stream_head[s] < stream_size[s] && !entries[member(s, stream_head[s])].droppable)
        return describe_entry(member(s, stream_head[s]));
    return "none";
  endfunction

  // Clocks
  // Each generator samples the ports just before its rising edge, and the
  // bench drives inputs on falling edges, so no check depends on the order
  // in which processes wake at an edge.
  task automatic run_clocks();
    fork
      forever begin
        #(core_period / 2.0);
        chan_ready_edge = chan_ready;
        rst_core_edge = rst_core_n;
        core_cycle++;
        clk_core = 1'b1;
        #(core_period / 2.0);
        clk_core = 1'b0;
      end
      begin
        #(PKT_PHASE);
        forever begin
          res_valid_edge = res_valid;
          res_ready_edge = res_ready;
          res_data_edge = res_data;
          rst_pkt_edge = rst_pkt_n;
          last_pkt_edge = $realtime;
          snapshot_valid = 1'b0;
          clk_pkt = 1'b1;
          #(SNAPSHOT_DELAY);
          snapshot_res_valid = res_valid;
          snapshot_res_data = res_data;
          snapshot_valid = rst_pkt_n === 1'b1;
          #(PKT_PERIOD / 2.0 - SNAPSHOT_DELAY);
          clk_pkt = 1'b0;
          #(PKT_PERIOD / 2.0);
        end
      end
    join_none
  endtask

  // Result port driver
  always @(negedge clk_pkt) begin
    if (stall_left > 0)
      stall_left--;
    if (!ready_manual) begin
      if (stall_left > 0)
        res_ready = 1'b0;
      else if (ready_always)
        res_ready = 1'b1;
      else
        res_ready = $urandom_range(3) != 0;
    end
  end

  // Result port monitor
  always @(posedge clk_pkt) begin
    if (checks_on) begin
      if (rst_pkt_edge === 1'b0 && res_valid_edge !== 1'b0)
        report_error("res_valid is not 0 while rst_pkt_n is low");
      if (powered && rst_pkt_edge === 1'b1 && $isunknown(res_valid_edge))
        report_error("res_valid is unknown");

      if (holding && !pkt_reset_seen && (res_valid_edge !== 1'b1 || res_data_edge !== held_data))
        report_error($sformatf("record %s left res_data before it was taken (now valid %b, data %016h)",
                               describe(held_data), res_valid_edge, res_data_edge));

      if (rst_pkt_edge === 1'b1 && res_valid_edge === 1'b1) begin
        if (!holding || pkt_reset_seen)
          offered_releases = releases_at_last_edge;
        holding = res_ready_edge !== 1'b1;
        held_data = res_data_edge;
        if (!holding)
          receive(res_data_edge, offered_releases);
      end else begin
        holding = 1'b0;
      end
    end
    pkt_reset_seen = 1'b0;
    releases_at_last_edge = core_releases;
  end

  always @(negedge rst_pkt_n) begin
    pkt_reset_seen = 1'b1;
    snapshot_valid = 1'b0;
  end

  function automatic void check_between_edges(string where);
    if (!checks_on)
      return;
    if (rst_core_n === 1'b0 && chan_ready !== 1'b0)
      report_error($sformatf("chan_ready is not 0 while rst_core_n is low (%s)", where));
    if (rst_pkt_n === 1'b0 && res_valid !== 1'b0)
      report_error($sformatf("res_valid is not 0 while rst_pkt_n is low (%s)", where));
    if (snapshot_valid && rst_pkt_n === 1'b1
        && (res_valid !== snapshot_res_valid || res_data !== snapshot_res_data))
      report_error($sformatf("res_valid/res_data changed between clk_pkt edges (%s): %b %016h, was %b %016h", where,
                             res_valid, res_data, snapshot_res_valid, snapshot_res_data));
  endfunction

  // Only a clk_pkt edge or the result-side reset may move the result port
  always @(res_valid or res_data) begin
    if (checks_on && rst_pkt_n === 1'b1 && $realtime != last_pkt_edge)
      report_error($sformatf("res_valid/res_data changed %0.3f ns after a clk_pkt edge: %b %016h", $realtime - last_pkt_edge,
                             res_valid, res_data));
  end

  initial begin
    #(GRID_PHASE);
    forever begin
      #(GRID_STEP);
      check_between_edges("time grid");
    end
  end

  // Channelizer port monitor, latency and watchdog
  always @(posedge rst_core_n)
    sweep_left = SWEEP_CYCLES;

  always @(posedge clk_core) begin
    check_between_edges("clk_core edge");
    if (checks_on) begin
      if (rst_core_edge === 1'b0 && chan_ready_edge !== 1'b0)
        report_error("chan_ready is not 0 at a clk_core edge while rst_core_n is low");
      if (powered && $isunknown(chan_ready_edge))
        report_error("chan_ready is unknown");
      // With test_mode at 1 the netlist's scan_out shows each chain's last
      // flip-flop. The stimulus drops test_mode on a clk_core edge, so the
      // check waits for an edge at which it was already 0.
      if (powered && test_mode === 1'b0 && test_mode_before === 1'b0 && scan_out !== 16'h0000)
        report_error($sformatf("scan_out is %04h in functional mode", scan_out));
      if (sweep_left > 0) begin
        if (chan_ready_edge === 1'b1)
          report_error($sformatf("chan_ready rose %0d cycles after the core reset, before the floor sweep could end",
                                 SWEEP_CYCLES - sweep_left));
        sweep_left--;
      end
    end

    test_mode_before = test_mode;

    while (latency_start.size() > 0)
      note_latency(int'(core_cycle - latency_start.pop_front()), latency_case.pop_front());

    if (stall_left > 0 || rst_core_n !== 1'b1 || rst_pkt_n !== 1'b1)
      idle_cycles = 0;
    else
      idle_cycles++;
    if (idle_cycles > IDLE_LIMIT)
      finish_run($sformatf("stalled: no word accepted and no record received for %0d clk_core cycles while %s; next outstanding record %s",
                           IDLE_LIMIT, activity, first_outstanding()));
    if (core_cycle > budget_cycles)
      finish_run($sformatf("over the budget of %0d clk_core cycles while %s", budget_cycles, activity));
  end

  // Stimulus

  // Successive resets fall in successive clk_pkt cycles of a record transfer,
  // first 0.2 ns before an edge, then 0.2 ns after one, then mid-cycle.
  task automatic align_to_transfer(output string placement);
    int phase = reset_count % 4;
    int waited = 0;
    real offset;
    case ((reset_count / 4) % 3)
      0: offset = -0.2;
      1: offset = 0.2;
      default: offset = -PKT_PERIOD / 2.0;
    endcase
    reset_count++;

    // Hold a record, then take it
    @(negedge clk_pkt);
    ready_manual = 1'b1;
    res_ready = 1'b0;
    do begin
      @(posedge clk_pkt);
      waited++;
    end while (res_valid_edge !== 1'b1 && waited < SEEK_LIMIT);
    if (res_valid_edge !== 1'b1)
      unaligned_resets++;
    placement = res_valid_edge === 1'b1
              ? $sformatf("%0.1f ns from the clk_pkt edge that takes a record", PKT_PERIOD * phase + offset)
              : "with no record in flight";
    @(negedge clk_pkt);
    res_ready = 1'b1;
    #(PKT_PERIOD / 2.0 + PKT_PERIOD * phase + offset);
  endtask

  function automatic string reset_name(logic [3:0] op);
    case (op)
      OP_CORE_RESET: return "rst_core_n";
      OP_PKT_RESET: return "rst_pkt_n";
      default: return "rst_core_n and rst_pkt_n";
    endcase
  endfunction

  // Edges of the port's clock from the release until the port is ready or
  // valid again. The minimum reset length covers the result side's
  // synchronizers, so a waiting record must be offered within that time.
  task automatic time_return(bit result_side, bit bypass);
    int limit = result_side ? int'(RESET_LENGTH / PKT_PERIOD) : SEEK_LIMIT;
    int edges = 0;
    do begin
      if (result_side)
        @(posedge clk_pkt);
      else
        @(posedge clk_core);
      edges++;
    end while ((result_side ? res_valid_edge : chan_ready_edge) !== 1'b1 && edges < limit);
    if (edges == limit)
      report_error($sformatf("%s did not return within %0d edges of a reset%s", result_side ? "res_valid" : "chan_ready",
                             limit, result_side ? " with records waiting" : ""));
    return_edges[result_side][bypass] = edges;
    if (bypass) begin
      test_mode = 1'b0;
      check_bypass(result_side);
    end
  endtask

  task automatic apply_reset(logic [3:0] op, int position, output bit presented);
    string placement;
    bit result_side = op == OP_PKT_RESET;
    bit bypass = bypass_run && (result_side ? pkt_resets : core_resets) % 2 == 1;
    presented = 1'b0;
    activity = $sformatf("resetting at stimulus word %0d", position + 1);
    wait (rst_core_n === 1'b1 && rst_pkt_n === 1'b1 && test_mode === 1'b0);
    align_to_transfer(placement);
    test_mode = bypass;
    $display("RESET %s at %0.3f ns, %s%s", reset_name(op), $realtime, placement, bypass ? ", in test mode" : "");

    if (op != OP_CORE_RESET) begin
      rst_pkt_n = 1'b0;
      mark_dropped(1'b0);
      pkt_resets++;
    end
    if (op != OP_PKT_RESET) begin
      rst_core_n = 1'b0;
      mark_dropped(1'b1);
      for (int channel = 0; channel < CHANNELS; channel++)
        check_window_count(channel);
      segment++;
      epoch = '{default: 0};
      sample_count = '{default: 0};
      spreading = '{default: 0};
      core_resets++;
    end
    ready_manual = 1'b0;

    fork
      begin
        #(RESET_LENGTH);

        // No clk_core edge meets a falling clk_pkt edge, so the counts are exact
        if (bypass_run)
          @(negedge clk_pkt);
        if (op != OP_PKT_RESET) begin
          rst_core_n = 1'b1;
          core_releases++;
        end
        if (op != OP_CORE_RESET)
          rst_pkt_n = 1'b1;
        if (bypass_run)
          time_return(result_side, bypass);
      end
    join_none

    // The next word waits on the port through the reset and its sweep
    if (op != OP_PKT_RESET) begin
      @(negedge clk_core);
      if (position + 1 < stimulus_count && stimulus[position + 1][47:44] == OP_WORD) begin
        chan_valid = 1'b1;
        chan_data = stimulus[position + 1][31:0];
        presented = 1'b1;
      end
      wait (rst_core_n === 1'b1);
    end
  endtask

  task automatic drive_stimulus();
    bit presented = 1'b0;
    for (int i = 0; i < stimulus_count; i++) begin
      logic [3:0] op = stimulus[i][47:44];
      int gap = stimulus[i][43:32];
      logic [31:0] data = stimulus[i][31:0];

      // Idle gap
      @(negedge clk_core);
      if (!presented) begin
        repeat (gap) begin
          chan_valid = 1'b0;
          chan_data = $urandom;
          @(negedge clk_core);
        end
      end
      if (op != OP_WORD)
        chan_valid = 1'b0;

      case (op)
        OP_WORD: begin
          activity = $sformatf("offering stimulus word %0d", i + 1);
          chan_valid = 1'b1;
          chan_data = data;
          presented = 1'b0;
          do
            @(posedge clk_core);
          while (chan_ready_edge !== 1'b1);
          note_accept(data);
        end
        OP_CORE_RESET, OP_PKT_RESET, OP_BOTH_RESETS:
          apply_reset(op, i, presented);
        OP_STALL: begin
          stall_left = data;
          idle_cycles = 0;
        end
        OP_WAIT: begin
          activity = $sformatf("waiting for records at stimulus word %0d", i + 1);
          while (records_outstanding(1'b0))
            @(posedge clk_core);
        end
        default: ;
      endcase
    end
    @(negedge clk_core);
    chan_valid = 1'b0;
  endtask

  // Run

  task automatic run_test();
    run_clocks();

    // Power-on reset
    // From a random start a reset net may already be low, so its flops clear
    // only at the first clock edges. Checks start three clk_pkt cycles in.
    #1.0;
    rst_core_n = 1'b0;
    rst_pkt_n = 1'b0;
    fork
      begin
        #(3.0 * PKT_PERIOD);
        checks_on = 1'b1;
      end
      begin
        #(power_on_core_hold);
        rst_core_n = 1'b1;
      end
      begin
        #(power_on_pkt_hold);
        rst_pkt_n = 1'b1;
      end
    join
    powered = 1'b1;

    drive_stimulus();
    for (int channel = 0; channel < CHANNELS; channel++)
      check_window_count(channel);

    // Every record in, then a quiet spell for strays
    activity = "waiting for the last records";
    while (records_outstanding(1'b1))
      @(posedge clk_core);
    activity = "watching for stray records";
    repeat (QUIET_CYCLES)
      @(posedge clk_pkt);

    foreach (entries[i])
      if (!entries[i].done)
        records_dropped++;
    if (test_name == "workload" && last_mark_cycle < 0)
      finish_run("too few samples to measure the throughput");
    if (test_name == "latency" && latency_measured == 0)
      finish_run("no window to measure the latency on");
    if (bypass_run && bypass_checks < 2)
      finish_run("no reset of each kind in test mode to check");
    check_found_counts();
    finish_run("");
  endtask

  initial begin
    string problem;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "none";
    void'($value$plusargs("period_ns=%f", core_period));
    ready_always = test_name == "workload" || test_name == "latency";

    // Longer core reset at start-up
    if (test_name == "startup")
      power_on_core_hold = 5.0 * RESET_LENGTH;
    bypass_run = test_name == "test_mode";

    problem = load_vectors();
    if (problem != "")
      finish_run(problem);
    else
      run_test();
  end

endmodule
