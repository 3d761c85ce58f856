module pi0_veto_tb;

  localparam int FILE_SIZE = 16384;
  localparam int STIMULUS_SIZE = 131072;
  localparam int RECORDS_SIZE = 131072;
  localparam int REPLIES_SIZE = 4096;
  localparam int SEGMENTS_SIZE = 256;
  localparam int WINDOWS_SIZE = 1024;

  localparam int WINDOW_WORDS = 64;
  localparam int GAP_CYCLES = 8;
  localparam int TILE_PERIOD = 72;
  localparam int PERIOD_LIMIT = 72;
  localparam int LATENCY_LIMIT = 160;
  localparam int POWER_UP_RESET = 8;
  localparam int RELEASE_EDGES = 5;
  localparam int QUIET_LIMIT = 3000;
  localparam int CYCLE_LIMIT = 400000;
  localparam int DRAIN_CYCLES = 400;

  // Design review CR-3 is open, so this case's periods and latencies are printed and held to no limit. Its records
  // are checked as in every other case.
  localparam string REPORTED_CASE = "long_window";

  localparam logic [3:0] OP_WORD = 4'd0;
  localparam logic [3:0] OP_IDLE = 4'd1;
  localparam logic [3:0] OP_OUT_READY = 4'd2;
  localparam logic [3:0] OP_IN_VALID = 4'd3;
  localparam logic [3:0] OP_RESET = 4'd4;
  localparam logic [3:0] OP_FIGURES = 4'd5;
  localparam logic [3:0] OP_REPEAT = 4'd6;
  localparam logic [3:0] OP_END = 4'd15;

  localparam logic [3:0] READY_HIGH = 4'd0;
  localparam logic [3:0] READY_RANDOM = 4'd1;
  localparam logic [3:0] READY_STALL = 4'd2;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [39:0] in_data = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [47:0] out_data;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  pi0_veto dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [63:0] stimulus_file [FILE_SIZE];
  logic [47:0] records_file [FILE_SIZE];
  logic [63:0] stimulus [STIMULUS_SIZE];
  logic [47:0] expected_records [RECORDS_SIZE];
  logic [47:0] expected_replies [REPLIES_SIZE];
  int segment_records [SEGMENTS_SIZE];
  int segment_replies [SEGMENTS_SIZE];
  logic segment_complete [SEGMENTS_SIZE];
  int segments = 0;

  string test_name = "";
  string then_name = "";
  string case_name = "";
  int seed = 1;
  real period_ns = 7.5;
  logic [31:0] random_state = 32'h1;

  // stream position
  int cycle = 0;
  int stimulus_index = 0;
  int record_index = 0;
  int reply_index = 0;
  int record_end = 0;
  int reply_end = 0;
  int segment = 0;
  int segment_start = 0;
  logic ended = 1'b0;

  // bench drive state
  int idle_left = 0;
  int valid_percent = 100;
  logic [3:0] ready_mode = READY_HIGH;
  int ready_percent = 100;
  int stall_left = 0;
  logic figures = 1'b0;

  // reset state
  logic in_reset = 1'b0;
  int reset_edges = 0;
  int reset_length = 0;
  int release_edges = -1;
  logic first_access = 1'b0;

  // samples taken before each rising edge
  logic sampled_in_valid = 1'b0;
  logic sampled_in_ready = 1'b0;
  logic sampled_out_valid = 1'b0;
  logic sampled_out_ready = 1'b0;
  logic [47:0] sampled_out_data = '0;

  // windows of the current segment
  int close_edge [WINDOWS_SIZE];
  int close_size [WINDOWS_SIZE];
  logic close_config [WINDOWS_SIZE];
  logic close_one_sector [WINDOWS_SIZE];
  int closes = 0;
  int windows_out = 0;
  int window_clusters = 0;
  logic window_config = 1'b0;
  logic [1:0] window_sector = '0;
  logic window_one_sector = 1'b1;
  int record_in_window = 0;
  int first_out_edge = 0;
  int unoffered_edge = 0;
  int ready_low_edge = 0;
  int last_progress = 0;

  // clusters and reads inside the block
  int held = 0;
  int empty_edge = 0;
  int empty_window = 0;

  // results
  int windows_total = 0;
  int worst_latency = 0;
  string worst_latency_window = "none";
  int checked_latency = 0;
  int worst_period = 0;
  string worst_period_window = "none";
  int checked_period = 0;
  int figure_period = 0;
  int figure_latency = 0;
  string violation = "";
  int misses = 0;

  // timing of the reported case, by segment
  logic reported = 1'b0;
  int largest_window = -1;
  int slowest_period = 0;
  int slowest_period_window = -1;
  int slowest_latency = 0;
  int slowest_latency_window = -1;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic string describe(logic [47:0] word);
    if (word[47:46] == 2'd2)
      return $sformatf("reply addr 0x%03h data 0x%04h", word[35:24], word[15:0]);
    return $sformatf("type %0d veto %0d overflow %0d sector %0d energy %0d dir (%0d,%0d,%0d) photon %0d",
                     word[47:46], word[45], word[44], word[43:42], word[37:28],
                     $signed(word[27:19]), $signed(word[18:10]), $signed(word[9:1]), word[0]);
  endfunction

  task automatic fail(string reason);
    $display("BENCH FAIL %s: cycle %0d, time %0t, test %s", reason, cycle, $time, case_name);
    $finish;
  endtask

  // a missed timing limit lets the run finish, so that its figures are still printed
  task automatic miss(string reason);
    misses++;
    if (misses <= 10)
      $display("limit missed: %s", reason);
    if (violation == "")
      violation = $sformatf("%s: cycle %0d, test %s", reason, cycle, case_name);
  endtask

  function automatic logic [3:0] op_code(int index);
    return stimulus[index][63:60];
  endfunction

  // case files

  task automatic load_case();
    string base;
    int index;
    int line;
    int record;
    int expanded;
    base = {"tests/cases/", case_name};
    foreach (stimulus_file[position])
      stimulus_file[position] = '0;
    foreach (stimulus[position])
      stimulus[position] = '0;
    foreach (records_file[position])
      records_file[position] = '0;
    foreach (expected_replies[position])
      expected_replies[position] = '0;

    // stream and drive state, also for a second case
    segments = 0;
    segment = 0;
    stimulus_index = 0;
    record_index = 0;
    reply_index = 0;
    ended = 1'b0;
    idle_left = 0;
    stall_left = 0;
    valid_percent = 100;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    reported = case_name == REPORTED_CASE;
    if (reported)
      $display("case %s: periods and latencies printed, not held to %0d and %0d cycles (design review CR-3, open)",
               case_name, PERIOD_LIMIT, LATENCY_LIMIT);

    $readmemh({base, ".stim.hex"}, stimulus_file);
    $readmemh({base, ".records.hex"}, records_file);
    $readmemh({base, ".replies.hex"}, expected_replies);

    // expand repeated blocks, whose records the file holds once
    line = 0;
    record = 0;
    index = 0;
    expanded = 0;
    while (line < FILE_SIZE) begin
      logic [63:0] entry;
      entry = stimulus_file[line];
      if (entry[63:60] == OP_REPEAT) begin
        int passes;
        int lines;
        int records;
        int first;
        passes = int'(entry[59:48]);
        lines = int'(entry[47:36]);
        records = int'(entry[35:24]);
        first = int'(entry[23:0]);
        if (index + passes * lines > STIMULUS_SIZE || expanded + first - record + passes * records > RECORDS_SIZE
            || line + lines >= FILE_SIZE || first + records > FILE_SIZE) begin
          fail("repeated block larger than the bench arrays");
          return;
        end
        for (; record < first; record++) begin
          expected_records[expanded] = records_file[record];
          expanded++;
        end
        for (int pass = 0; pass < passes; pass++) begin
          for (int offset = 1; offset <= lines; offset++) begin
            stimulus[index] = stimulus_file[line + offset];
            index++;
          end
          for (int offset = 0; offset < records; offset++) begin
            expected_records[expanded] = records_file[record + offset];
            expanded++;
          end
        end
        record += records;
        line += lines + 1;
      end else begin
        if (index >= STIMULUS_SIZE) begin
          fail("stimulus larger than the bench array");
          return;
        end
        stimulus[index] = entry;
        index++;
        line++;
        if (entry[63:60] == OP_END)
          break;
      end
    end
    for (; record < FILE_SIZE && expanded < RECORDS_SIZE; record++) begin
      expected_records[expanded] = records_file[record];
      expanded++;
    end

    index = 0;
    record_end = 0;
    reply_end = 0;
    forever begin
      if (index >= STIMULUS_SIZE) begin
        fail("stimulus has no end mark");
        return;
      end
      if (op_code(index) == OP_RESET || op_code(index) == OP_END) begin
        if (segments >= SEGMENTS_SIZE) begin
          fail("too many resets in the stimulus");
          return;
        end
        record_end += int'(stimulus[index][47:24]);
        reply_end += int'(stimulus[index][23:0]);
        segment_records[segments] = record_end;
        segment_replies[segments] = reply_end;
        segment_complete[segments] = stimulus[index][59];
        segments++;
        if (op_code(index) == OP_END)
          break;
      end
      index++;
    end
    if (record_end > RECORDS_SIZE || reply_end > REPLIES_SIZE)
      fail("expected streams larger than the bench arrays");
    record_end = segment_records[0];
    reply_end = segment_replies[0];
  endtask

  // transfers

  task automatic check_window_rate(int window);
    for (int earlier = 0; earlier < window; earlier++) begin
      int least;
      least = TILE_PERIOD * (window - earlier - 1) + GAP_CYCLES + 1;
      if (close_edge[window] - close_edge[earlier] < least)
        fail($sformatf("window rate: window %0d of segment %0d closed %0d cycles after window %0d, at least %0d expected",
                       window, segment, close_edge[window] - close_edge[earlier], earlier, least));
    end
  endtask

  // the window and the three before it hold at most 64 clusters and close at least 72 cycles apart
  function automatic logic steady(int window);
    for (int back = 0; back <= 3; back++) begin
      int index;
      index = window - back;
      if (index < 0)
        return 1'b1;
      if (close_size[index] > WINDOW_WORDS)
        return 1'b0;
      if (back < 3 && index > 0 && close_edge[index] - close_edge[index - 1] < TILE_PERIOD)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int quiet_since(int window);
    return window >= 0 ? close_edge[window] : segment_start;
  endfunction

  // the interface's condition: since the block last held nothing, windows of at most 64 clusters closed at least
  // 72 cycles apart, with out_ready high
  function automatic logic settled(int window);
    if (ready_low_edge > empty_edge)
      return 1'b0;
    for (int index = empty_window; index <= window; index++) begin
      if (close_size[index] > WINDOW_WORDS)
        return 1'b0;
      if (index > empty_window && close_edge[index] - close_edge[index - 1] < TILE_PERIOD)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // The interface sets no latency limit on a backlog left by a longer window or a stall while every window fills
  // one sector's list, so such a window is exempt once it and the three before it hold 64 clusters of one sector.
  function automatic logic kept_backlog(int window);
    if (settled(window))
      return 1'b0;
    for (int back = 0; back <= 3; back++) begin
      if (window - back < 0)
        return 1'b0;
      if (close_size[window - back] != WINDOW_WORDS || !close_one_sector[window - back])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic accept_word(int edge_number);
    logic [63:0] entry;
    entry = stimulus[stimulus_index];
    if (entry[63:60] != OP_WORD)
      fail("bench error: accepted a word that was not offered");
    first_access = 1'b0;
    if (entry[39] == 1'b0)
      window_clusters++;
    else
      window_config = 1'b1;
    if (entry[39] == 1'b0 || entry[38] == 1'b1)
      held++;
    if (entry[39] == 1'b0) begin
      if (window_clusters == 1)
        window_sector = entry[7:6];
      else if (entry[7:6] != window_sector)
        window_one_sector = 1'b0;
    end

    if (entry[56]) begin
      if (closes >= WINDOWS_SIZE)
        fail("too many windows in one segment for the bench arrays");
      close_edge[closes] = edge_number;
      close_size[closes] = window_clusters;
      close_config[closes] = window_config;
      close_one_sector[closes] = window_one_sector;
      check_window_rate(closes);

      if (!reported && closes >= 1 && close_size[closes] == WINDOW_WORDS && !close_config[closes]
          && steady(closes) && close_size[closes - 1] == WINDOW_WORDS
          && (closes < 2 || close_size[closes - 2] == WINDOW_WORDS)
          && unoffered_edge <= close_edge[closes - 1] && ready_low_edge < quiet_since(closes - 2)) begin
        int period;
        period = close_edge[closes] - close_edge[closes - 1];
        checked_period++;
        if (period > worst_period) begin
          worst_period = period;
          worst_period_window = $sformatf("window %0d of segment %0d", closes, segment);
        end
        if (figures && closes >= 3 && period > figure_period)
          figure_period = period;
        if (period > PERIOD_LIMIT)
          miss($sformatf("window period: window %0d of segment %0d closed at cycle %0d, %0d cycles after the one before, limit %0d",
                         closes, segment, close_edge[closes], period, PERIOD_LIMIT));
      end

      closes++;
      windows_total++;
      window_clusters = 0;
      window_config = 1'b0;
      window_one_sector = 1'b1;
    end
    stimulus_index++;
  endtask

  task automatic take_output(int edge_number, logic [47:0] word);
    held--;
    if (word[47:46] == 2'd2) begin
      if (reply_index >= reply_end)
        fail($sformatf("unexpected read reply in segment %0d: %s", segment, describe(word)));
      if (word !== expected_replies[reply_index])
        fail($sformatf("reply %0d of the case (segment %0d): expected %s, got %s",
                       reply_index, segment, describe(expected_replies[reply_index]), describe(word)));
      reply_index++;
      return;
    end

    if (record_index >= record_end)
      fail($sformatf("unexpected veto record in segment %0d: %s", segment, describe(word)));
    if (word !== expected_records[record_index])
      fail($sformatf("record %0d of the case (segment %0d, window %0d, record %0d of the window): expected %s, got %s",
                     record_index, segment, windows_out, record_in_window,
                     describe(expected_records[record_index]), describe(word)));
    if (record_in_window == 0)
      first_out_edge = edge_number;
    record_index++;
    record_in_window++;

    if (word[47:46] == 2'd1) begin
      int latency;
      if (windows_out >= closes)
        fail($sformatf("last record of window %0d left before its last cluster was accepted", windows_out));
      latency = edge_number - close_edge[windows_out];
      if (reported) begin
        report_window(latency);
        windows_out++;
        record_in_window = 0;
        return;
      end
      if (latency > worst_latency) begin
        worst_latency = latency;
        worst_latency_window = $sformatf("window %0d of segment %0d", windows_out, segment);
      end
      if (figures && latency > figure_latency)
        figure_latency = latency;
      if (steady(windows_out) && ready_low_edge < quiet_since(windows_out - 3) && !kept_backlog(windows_out)) begin
        checked_latency++;
        if (latency > LATENCY_LIMIT)
          miss($sformatf("latency: window %0d of segment %0d (%0d clusters, %0d records) left %0d cycles after its last cluster, limit %0d; last cluster accepted at cycle %0d, first record out at %0d, last at %0d",
                         windows_out, segment, close_size[windows_out], record_in_window, latency, LATENCY_LIMIT,
                         close_edge[windows_out], first_out_edge, edge_number));
      end
      windows_out++;
      record_in_window = 0;
    end
  endtask

  task automatic report_window(int latency);
    int window;
    window = windows_out;
    if (window == 0) begin
      $display("%s segment %0d window %0d: %0d clusters, latency %0d cycles", case_name, segment, window,
               close_size[window], latency);
    end else begin
      int period;
      period = close_edge[window] - close_edge[window - 1];
      $display("%s segment %0d window %0d: %0d clusters, period %0d cycles, latency %0d cycles", case_name, segment,
               window, close_size[window], period, latency);
      if (close_size[window] == WINDOW_WORDS && period > slowest_period) begin
        slowest_period = period;
        slowest_period_window = window;
      end
    end
    if (largest_window < 0 || close_size[window] > close_size[largest_window])
      largest_window = window;
    if (latency > slowest_latency) begin
      slowest_latency = latency;
      slowest_latency_window = window;
    end
  endtask

  task automatic report_segment();
    if (reported && largest_window >= 0)
      $display("%s segment %0d: %0d windows, largest window %0d of %0d clusters, worst period %0d cycles in window %0d, worst latency %0d cycles in window %0d",
               case_name, segment, windows_out, largest_window, close_size[largest_window], slowest_period,
               slowest_period_window, slowest_latency, slowest_latency_window);
    largest_window = -1;
    slowest_period = 0;
    slowest_period_window = -1;
    slowest_latency = 0;
    slowest_latency_window = -1;
  endtask

  // reset

  task automatic start_reset(int length, logic from_stimulus);
    rst_n = 1'b0;
    #(period_ns / 8.0);
    if (in_ready !== 1'b0 || out_valid !== 1'b0)
      fail($sformatf("in_ready %b and out_valid %b did not fall with rst_n", in_ready, out_valid));
    in_reset = 1'b1;
    reset_edges = 0;
    reset_length = length;
    release_edges = -1;

    if (from_stimulus) begin
      report_segment();
      if (segment_complete[segment] && (record_index != record_end || reply_index != reply_end))
        fail($sformatf("reset after a long idle time: %0d of %0d records and %0d of %0d replies of segment %0d had left",
                       record_index, record_end, reply_index, reply_end, segment));
      segment++;
      record_index = segment_records[segment - 1];
      reply_index = segment_replies[segment - 1];
      record_end = segment_records[segment];
      reply_end = segment_replies[segment];
    end
    closes = 0;
    windows_out = 0;
    window_clusters = 0;
    window_config = 1'b0;
    window_one_sector = 1'b1;
    record_in_window = 0;
    held = 0;
  endtask

  task automatic step_reset();
    if (in_reset) begin
      if (in_ready !== 1'b0 || out_valid !== 1'b0)
        fail($sformatf("in_ready %b or out_valid %b high while rst_n is low", in_ready, out_valid));
      reset_edges++;
      if (reset_edges >= reset_length) begin
        rst_n = 1'b1;
        in_reset = 1'b0;
        release_edges = 0;
        first_access = 1'b1;
        segment_start = cycle;
      end
    end else if (release_edges >= 0) begin
      release_edges++;
      if (release_edges < RELEASE_EDGES && in_ready !== 1'b0)
        fail($sformatf("in_ready high at the edge %0d after rst_n rose, expected from edge %0d",
                       release_edges, RELEASE_EDGES));
      if (out_valid !== 1'b0)
        fail($sformatf("out_valid high at the edge %0d after rst_n rose, with nothing accepted", release_edges));
      if (release_edges == RELEASE_EDGES) begin
        if (in_ready !== 1'b1)
          fail($sformatf("in_ready still low at the edge %0d after rst_n rose", RELEASE_EDGES));
        release_edges = -1;
      end
    end
  endtask

  // stimulus operations that take no input cycle

  task automatic run_operations();
    while (!in_reset && idle_left == 0 && !ended) begin
      logic [63:0] entry;
      entry = stimulus[stimulus_index];
      case (entry[63:60])
        OP_WORD:
          break;
        OP_IDLE: begin
          idle_left = int'(entry[31:0]);
          stimulus_index++;
        end
        OP_OUT_READY: begin
          if (entry[59:56] == READY_STALL) begin
            stall_left = int'(entry[31:0]);
          end else begin
            ready_mode = entry[59:56];
            ready_percent = int'(entry[55:48]);
          end
          stimulus_index++;
        end
        OP_IN_VALID: begin
          valid_percent = int'(entry[7:0]);
          stimulus_index++;
        end
        OP_RESET: begin
          stimulus_index++;
          start_reset(int'(entry[55:48]), 1'b1);
        end
        OP_FIGURES: begin
          figures = 1'b1;
          stimulus_index++;
        end
        OP_END: begin
          ended = 1'b1;
        end
        default: begin
          fail($sformatf("unknown stimulus operation at line %0d", stimulus_index));
          break;
        end
      endcase
    end
  endtask

  task automatic drive();
    logic offer;
    logic [31:0] noise;
    offer = 1'b0;
    if (!ended && idle_left == 0 && op_code(stimulus_index) == OP_WORD)
      offer = in_reset || first_access || chance(valid_percent);
    if (idle_left > 0)
      idle_left--;
    in_valid = offer;
    noise = next_random();
    in_data = offer ? stimulus[stimulus_index][39:0] : {noise[7:0], next_random()};

    if (ended && record_index == record_end && reply_index == reply_end)
      out_ready = 1'b1;
    else if (stall_left > 0) begin
      out_ready = 1'b0;
      stall_left--;
    end else if (ready_mode == READY_RANDOM)
      out_ready = chance(ready_percent);
    else
      out_ready = 1'b1;
  endtask

  // main loop, once a cycle at the falling edge

  task automatic step();
    cycle++;
    if (!sampled_in_valid)
      unoffered_edge = cycle;
    if (!sampled_out_ready)
      ready_low_edge = cycle;

    if (sampled_in_valid && sampled_in_ready) begin
      accept_word(cycle);
      last_progress = cycle;
    end
    if (sampled_out_valid && sampled_out_ready) begin
      take_output(cycle, sampled_out_data);
      last_progress = cycle;
    end
    if (held == 0) begin
      empty_edge = cycle;
      empty_window = closes;
    end
    if (sampled_out_valid && !sampled_out_ready && rst_n) begin
      if (out_valid !== 1'b1)
        fail("out_valid fell while a word waited for out_ready");
      if (out_data !== sampled_out_data)
        fail($sformatf("out_data changed while waiting for out_ready: %s, then %s",
                       describe(sampled_out_data), describe(out_data)));
    end

    step_reset();
    run_operations();
    if (in_reset || idle_left > 0 || stall_left > 0)
      last_progress = cycle;
    drive();

    sampled_in_valid = in_valid;
    sampled_in_ready = in_ready;
    sampled_out_valid = out_valid;
    sampled_out_ready = out_ready;
    sampled_out_data = out_data;

    if (cycle - last_progress > QUIET_LIMIT)
      fail($sformatf("no word accepted or sent for %0d cycles, at stimulus line %0d, %0d of %0d records and %0d of %0d replies of segment %0d out",
                     QUIET_LIMIT, stimulus_index, record_index, record_end, reply_index, reply_end, segment));
    if (cycle > CYCLE_LIMIT)
      fail("cycle limit reached");
  endtask

  task automatic run_case();
    while (!(ended && record_index == record_end && reply_index == reply_end && !in_reset && release_edges < 0)) begin
      @(negedge clk);
      step();
    end
    report_segment();

    // anything sent after the expected streams is a fault
    for (int drain = 0; drain < DRAIN_CYCLES; drain++) begin
      @(negedge clk);
      step();
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.5;
    void'($value$plusargs("then=%s", then_name));
    random_state = 32'h9E3779B9 ^ 32'(seed * 747796405);
    if (random_state == 0)
      random_state = 32'h1;
    case_name = test_name;
    load_case();

    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    @(negedge clk);
    cycle++;
    start_reset(POWER_UP_RESET, 1'b0);
    run_case();

    // a second case starts from a power-up reset, with the tables as the first case left them
    if (then_name != "") begin
      case_name = then_name;
      load_case();
      start_reset(POWER_UP_RESET, 1'b0);
      run_case();
      test_name = {test_name, " then ", then_name};
    end

    $display("test %s: %0d windows, worst latency %0d cycles in %s (%0d windows checked against %0d), longest steady period %0d cycles in %s (%0d checked against %0d), %0d limits missed, %0d cycles",
             test_name, windows_total, worst_latency, worst_latency_window, checked_latency, LATENCY_LIMIT,
             worst_period, worst_period_window, checked_period, PERIOD_LIMIT, misses, cycle);
    if (figures) begin
      $display("FIGURE window_period_cycles %0d", figure_period);
      $display("FIGURE window_latency_cycles %0d", figure_latency);
    end
    if (violation != "")
      $display("BENCH FAIL %s", violation);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
