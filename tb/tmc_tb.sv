// Self-checking testbench of the TMC core
`timescale 1ns/1ps

module tmc_tb;

  import tmc_bank_probe::*;

  // The bench replays a case of model/gen_cases.py cycle by cycle on the west
  // streams and checks every east beat against the model's expected words.
  // Beats launched from an edge are sampled at the next falling edge.

  localparam int DEPTH = 16384;
  localparam int LINE_W = 432;
  localparam int EXPECT_W = 192;
  localparam real DRIVE_DELAY = 0.1;
  localparam int JUDGE_FROM_STEP = 4;
  localparam int DRAIN_EDGES = 1200;
  localparam int QUIET_EDGES = 64;
  localparam int NEVER = 32'h7fffffff;
  localparam int TRACK_CYCLES = 16;
  localparam int READ_GAP = 64;
  localparam int RESET_EDGES = 4;

  // design ports
  logic ref_clk = 1'b0;
  logic test_clk = 1'b0;
  logic pll_rst_n = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;
  wire pll_locked;
  wire clk_out_west;
  wire clk_out_east;
  logic [5:0][63:0] west_data = '0;
  logic [5:0] west_valid = '0;
  logic [5:0] west_first = '0;
  logic [5:0] west_last = '0;
  wire [127:0] cand_data;
  wire cand_valid;
  wire cand_first;
  wire cand_last;

  tmc dut (
    .stub0_data (west_data[0]),
    .stub0_valid (west_valid[0]),
    .stub0_first (west_first[0]),
    .stub0_last (west_last[0]),
    .stub1_data (west_data[1]),
    .stub1_valid (west_valid[1]),
    .stub1_first (west_first[1]),
    .stub1_last (west_last[1]),
    .stub2_data (west_data[2]),
    .stub2_valid (west_valid[2]),
    .stub2_first (west_first[2]),
    .stub2_last (west_last[2]),
    .stub3_data (west_data[3]),
    .stub3_valid (west_valid[3]),
    .stub3_first (west_first[3]),
    .stub3_last (west_last[3]),
    .track0_data (west_data[4]),
    .track0_valid (west_valid[4]),
    .track0_first (west_first[4]),
    .track0_last (west_last[4]),
    .track1_data (west_data[5]),
    .track1_valid (west_valid[5]),
    .track1_first (west_first[5]),
    .track1_last (west_last[5]),
    .clk_out_west (clk_out_west),
    .cand_data (cand_data),
    .cand_valid (cand_valid),
    .cand_first (cand_first),
    .cand_last (cand_last),
    .clk_out_east (clk_out_east),
    .ref_clk (ref_clk),
    .pll_rst_n (pll_rst_n),
    .rst_n (rst_n),
    .pll_locked (pll_locked),
    .test_clk (test_clk),
    .test_mode (test_mode),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // case files
  logic [LINE_W-1:0] stim [DEPTH];
  logic [EXPECT_W-1:0] expect_mem [DEPTH];
  logic [7:0] beat_mem [DEPTH];
  logic [31:0] run_mem [10];
  int line_count = 0;
  int step_count = 0;
  int expect_count = 0;
  int beat_count = 0;
  bit measure_interval = 1'b0;
  int output_bound = 0;
  int input_bound = 0;
  int test_steps = 0;
  int read_check_step = 0;
  string folder = "";
  real ref_period = 24.95;

  // beats sent, by stub value
  int beat_of [logic [31:0]];
  int beat_step [DEPTH];
  logic [63:0] beat_data [DEPTH];
  int beat_seen [DEPTH];

  // time base
  realtime edge_time[$];
  int step_edge [DEPTH];
  int step = 0;
  bit judging = 1'b0;
  bit lock_expected = 1'b0;

  // output checking state
  int expect_ptr = 0;
  int epoch_now = 0;
  bit kill_pending = 1'b0;
  int kill_edge = 0;
  int quiet_from = 0;
  int quiet_until = NEVER;
  int pulse_edge = -1;
  int words_received = 0;
  int words_dropped = 0;
  int trailers = 0;
  int last_trailer_edge = -1;
  int last_trailer_epoch = -1;
  int intervals = 0;
  int interval_max = 0;
  int steady_start = 0;
  int output_latency_max = -1;
  int input_latency_max = -1;
  int writes_matched = 0;
  bit verbose = 1'b0;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  // clocks
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      ref_period = period;
    end
    forever begin
      #(ref_period / 2.0);
      ref_clk = ~ref_clk;
    end
  end

  initial begin
    forever begin
      #5.0;
      test_clk = ~test_clk;
    end
  end

  always @(posedge clk_out_west) begin
    edge_time.push_back($realtime);
  end

  function automatic int last_edge();
    return edge_time.size() - 1;
  endfunction

  // index of the last core edge at or before time t
  function automatic int edge_at(realtime t);
    int low = 0;
    int high = edge_time.size() - 1;
    if (high < 0 || edge_time[0] > t + 0.001) begin
      return -1;
    end
    while (low < high) begin
      int middle = (low + high + 1) / 2;
      if (edge_time[middle] <= t + 0.001) begin
        low = middle;
      end else begin
        high = middle - 1;
      end
    end
    return low;
  endfunction

  // case loading
  task automatic load_case();
    string name;
    int seed;
    int line_step = 0;
    if (!$value$plusargs("test=%s", name)) begin
      fail("no +test=NAME given");
    end
    if ($value$plusargs("seed=%d", seed)) begin
      folder = $sformatf("tests/cases/%s_%0d", name, seed);
    end else begin
      folder = {"tests/cases/", name};
    end
    foreach (run_mem[i]) begin
      run_mem[i] = '0;
    end
    $readmemh({folder, "/run.hex"}, run_mem);
    line_count = int'(run_mem[0]);
    step_count = int'(run_mem[1]);
    expect_count = int'(run_mem[2]);
    beat_count = int'(run_mem[3]);
    measure_interval = run_mem[4][0];
    output_bound = int'(run_mem[5]);
    input_bound = int'(run_mem[6]);
    test_steps = int'(run_mem[8]);
    read_check_step = int'(run_mem[9]);
    if (line_count == 0 || step_count == 0 || line_count > DEPTH || step_count > DEPTH
        || expect_count > DEPTH || beat_count > DEPTH) begin
      fail($sformatf("case %s missing or too large", folder));
    end
    $readmemh({folder, "/stim.hex"}, stim);
    if (expect_count > 0) begin
      $readmemh({folder, "/expect.hex"}, expect_mem);
    end
    if (beat_count > 0) begin
      $readmemh({folder, "/beats.hex"}, beat_mem);
    end

    // stub beats in the order the model lists them
    beat_count = 0;
    for (int line = 0; line < line_count; line++) begin
      logic [LINE_W-1:0] word = stim[line];
      for (int station = 0; station < 4; station++) begin
        if (word[384 + 4 * station]) begin
          logic [63:0] data = word[64 * station +: 64];
          beat_step[beat_count] = line_step;
          beat_data[beat_count] = data;
          beat_seen[beat_count] = 0;
          if (data[31]) begin
            beat_of[data[31:0]] = beat_count;
          end
          if (data[63]) begin
            beat_of[data[63:32]] = beat_count;
          end
          beat_count++;
        end
      end
      line_step += int'(word[431:416]);
    end
    if (line_step != step_count || beat_count != int'(run_mem[3])) begin
      fail($sformatf("case %s inconsistent: %0d steps, %0d beats", folder, line_step, beat_count));
    end
    $display("INFO case %s: %0d steps, %0d expected words, %0d stub beats", folder, step_count,
             expect_count, beat_count);
  endtask

  // west side
  task automatic drive(input logic [LINE_W-1:0] word);
    for (int stream = 0; stream < 6; stream++) begin
      west_valid[stream] = word[384 + 4 * stream];
      west_first[stream] = word[385 + 4 * stream];
      west_last[stream] = word[386 + 4 * stream];
      west_data[stream] = word[64 * stream +: 64];
    end
    rst_n = word[408];
  endtask

  task automatic drive_idle();
    west_valid = '0;
    west_first = '0;
    west_last = '0;
    west_data = '0;
  endtask

  // Waits on the lock output and its clock together, so that we resume in
  // the very time step of the edge that raised it. The edge count is judged
  // only after a pulse, because at start the synchronizer may hold a random
  // state that no clear has removed yet.
  task automatic wait_lock(input bit judge);
    int start_edges = edge_time.size();
    while (pll_locked !== 1'b1) begin
      @(posedge clk_out_west or posedge pll_locked);
    end
    if (judge && (edge_time.size() - start_edges < 3 || edge_time.size() - start_edges > 4)) begin
      fail($sformatf("pll_locked rose %0d core edges after the clock started",
                     edge_time.size() - start_edges));
    end
    lock_expected = 1'b1;
  endtask

  // Drops what is left of the events before a reset; only events that closed
  // too late to have finished may be cut short.
  task automatic truncate();
    logic [EXPECT_W-1:0] word;
    epoch_now++;
    while (expect_ptr < expect_count && !verbose) begin
      word = expect_mem[expect_ptr];
      if (int'(word[183:176]) >= epoch_now) begin
        break;
      end
      if (!word[186]) begin
        fail($sformatf("reset %0d cut event output that should have left (word %0d, step %0d)",
                       epoch_now, expect_ptr, int'(word[159:128])));
      end
      expect_ptr++;
      words_dropped++;
    end
  endtask

  // The mux switches while both clocks are low. Back in function mode we let
  // one PLL edge pass before driving, because the first may come at once.
  task automatic switch_mode(input bit mode);
    if (mode) begin
      @(negedge test_clk);
      @(negedge clk_out_west);
      test_mode = 1'b1;
    end else begin
      @(negedge test_clk);
      #0.2;
      test_mode = 1'b0;
      @(posedge clk_out_west);
      #(DRIVE_DELAY);
    end
  endtask

  // In test mode the lock loss neither stops the core clock nor resets the core.
  // The hold spans eight test clock periods even with a short reference period.
  task automatic test_pulse();
    realtime hold = 3.0 * ref_period + 80.0;
    int start_edges = edge_time.size();
    pll_rst_n = 1'b0;
    lock_expected = 1'b0;
    #0.05;
    if (pll_locked !== 1'b0) begin
      fail("pll_locked did not fall at once with pll_rst_n in test mode");
    end
    #(hold);
    if (edge_time.size() - start_edges < 5) begin
      fail("core clock stopped with the PLL in reset in test mode");
    end
    pll_rst_n = 1'b1;
    wait_lock(1'b0);
  endtask

  task automatic pll_pulse();
    realtime hold = 3.0 * ref_period;
    pll_rst_n = 1'b0;
    lock_expected = 1'b0;
    #0.05;
    if (pll_locked !== 1'b0) begin
      fail("pll_locked did not fall at once with pll_rst_n");
    end
    if (cand_valid !== 1'b0 || cand_first !== 1'b0 || cand_last !== 1'b0) begin
      fail("cand_valid, cand_first or cand_last did not clear at once with pll_rst_n");
    end
    truncate();
    quiet_from = last_edge();
    quiet_until = NEVER;
    pulse_edge = last_edge();
    #(hold);
    if (clk_out_west !== 1'b0 || clk_out_east !== 1'b0) begin
      fail("forwarded clocks not stopped low with the PLL in reset");
    end
    pll_rst_n = 1'b1;
    wait_lock(1'b1);
    quiet_until = last_edge() + RESET_EDGES;
  endtask

  // east side
  always @(negedge clk_out_east) begin
    if (judging) begin
      check_output();
    end
  end

  task automatic check_output();
    int launch = last_edge();
    logic [EXPECT_W-1:0] word;
    logic [127:0] want;
    if (kill_pending && launch >= kill_edge) begin
      kill_pending = 1'b0;
      truncate();
    end
    if (lock_expected && pll_locked !== 1'b1) begin
      fail($sformatf("pll_locked low at edge %0d", launch));
    end
    // Only the controls clear without a clock edge, so the data of a beat cut
    // by the cold reset stays until the clock returns.
    if (cand_valid !== 1'b1) begin
      if (cand_valid !== 1'b0 || (cand_data !== '0 && launch != pulse_edge) || cand_first !== 1'b0
          || cand_last !== 1'b0) begin
        fail($sformatf("east outputs not 0 without cand_valid at edge %0d: %b%b %h", launch, cand_first,
                       cand_last, cand_data));
      end
      return;
    end
    if (verbose) begin
      $display("BEAT %0d %b%b %h", launch, cand_first, cand_last, cand_data);
      return;
    end
    if (launch >= quiet_from && launch <= quiet_until) begin
      fail($sformatf("cand_valid during reset at edge %0d", launch));
    end
    if (expect_ptr >= expect_count) begin
      fail($sformatf("unexpected beat %h at edge %0d", cand_data, launch));
    end
    word = expect_mem[expect_ptr];
    want = word[127:0];
    if (cand_first !== word[184] || cand_last !== word[185] || cand_data !== want) begin
      fail($sformatf("word %0d of event %0d: %b%b %h, expected %b%b %h", expect_ptr,
                     int'(word[175:160]), cand_first, cand_last, cand_data, word[184], word[185], want));
    end
    words_received++;
    expect_ptr++;
    if (word[185]) begin
      trailer_seen(launch, int'(word[159:128]), int'(word[183:176]));
    end
  endtask

  task automatic trailer_seen(input int launch, input int close_step, input int epoch);
    int latency = launch - step_edge[close_step];
    trailers++;
    $display("INFO trailer of event %0d, %0d cycles after its last input beat, %0d candidates",
             int'(cand_data[125:110]), latency, int'(cand_data[109:101]));
    if (latency > output_latency_max) begin
      output_latency_max = latency;
    end
    if (latency > output_bound) begin
      fail($sformatf("trailer %0d left %0d cycles after its last input beat", trailers - 1, latency));
    end
    if (epoch == last_trailer_epoch) begin
      intervals++;
      if (intervals == 1) begin
        steady_start = launch;
      end else if (launch - last_trailer_edge > interval_max) begin
        interval_max = launch - last_trailer_edge;
      end
    end else begin
      intervals = 0;
    end
    last_trailer_edge = launch;
    last_trailer_epoch = epoch;
  endtask

  // bank writes against the beats sent
  task automatic check_writes();
    for (int index = 0; index < write_data.size(); index++) begin
      logic [63:0] data = write_data[index];
      logic [31:0] key;
      logic [63:0] sent;
      int beat;
      int latency;
      bit ordering;
      if (data[31] === 1'b1) begin
        key = data[31:0];
      end else if (data[63] === 1'b1) begin
        key = data[63:32];
      end else begin
        continue;
      end
      if (!beat_of.exists(key)) begin
        continue;
      end
      beat = beat_of[key];
      if (!beat_mem[beat][7]) begin
        continue;
      end
      sent = beat_data[beat];
      ordering = beat_mem[beat][6];
      if ((sent[31] ? data[31:0] !== sent[31:0] : data[31] !== 1'b0)
          || (sent[63] && !ordering ? data[63:32] !== sent[63:32] : data[63] !== 1'b0)) begin
        fail($sformatf("bank word %h does not hold beat %h of step %0d", data, sent, beat_step[beat]));
      end
      latency = edge_at(write_time[index]) - step_edge[beat_step[beat]];
      if (latency < 1 || latency > input_bound) begin
        fail($sformatf("beat %h of step %0d written %0d cycles after it was sampled", sent,
                       beat_step[beat], latency));
      end
      if (latency > input_latency_max) begin
        input_latency_max = latency;
      end
      beat_seen[beat]++;
      writes_matched++;
    end
    for (int beat = 0; beat < beat_count; beat++) begin
      if (beat_mem[beat][7] && beat_seen[beat] != int'(beat_mem[beat][3:0])) begin
        fail($sformatf("beat %h of step %0d written %0d times, expected %0d", beat_data[beat],
                       beat_step[beat], beat_seen[beat], beat_mem[beat][3:0]));
      end
    end
  endtask

  // Each track of a read check has a pair of bins to itself, so the reads of
  // one slice that hit one pair belong to one track and must lie within the
  // cycles that a track may take. The track buffer gives each track to a lane
  // once per search.
  task automatic judge_spread(input int key, input int first, input int last, inout int spread_max);
    int spread = last - first + 1;
    if (spread > spread_max) begin
      spread_max = spread;
    end
    if (spread > TRACK_CYCLES) begin
      fail($sformatf("slice %0d read bins %0d and %0d over %0d cycles from edge %0d", key / 64,
                     2 * (key % 64), 2 * (key % 64) + 1, spread, first));
    end
  endtask

  task automatic check_reads();
    int first_read [int];
    int last_read [int];
    int spread_max = 0;
    int searches = 0;
    int fetches = 0;
    int fetch_edge [int];
    bit fetched [int][logic [63:0]];
    for (int index = 0; index < read_data.size(); index++) begin
      logic [63:0] data = read_data[index];
      int slice = read_slice[index];
      int read_edge = edge_at(read_time[index]);
      int key;
      if (slice < 0 || slice > 7) begin
        fail($sformatf("bank read outside a slice at edge %0d", read_edge));
      end
      if (read_track_buffer[index]) begin
        key = slice;
        if (!fetch_edge.exists(key) || read_edge - fetch_edge[key] > READ_GAP) begin
          fetched.delete(key);
        end
        if (fetched.exists(key) && fetched[key].exists(data)) begin
          fail($sformatf("slice %0d read track word %h twice in one search, at edge %0d", key, data,
                         read_edge));
        end
        fetched[key][data] = 1'b1;
        fetch_edge[key] = read_edge;
        fetches++;
        continue;
      end
      if (data[31] !== 1'b1 && data[63] !== 1'b1) begin
        fail($sformatf("slice %0d read stub bank word %h, which holds no stub, at edge %0d", slice, data,
                       read_edge));
      end
      key = 64 * slice + int'(data[31] ? data[30:25] : data[62:57]);
      if (last_read.exists(key) && read_edge - last_read[key] <= READ_GAP) begin
        last_read[key] = read_edge;
        continue;
      end
      if (last_read.exists(key)) begin
        judge_spread(key, first_read[key], last_read[key], spread_max);
        searches++;
      end
      first_read[key] = read_edge;
      last_read[key] = read_edge;
    end
    foreach (last_read[key]) begin
      judge_spread(key, first_read[key], last_read[key], spread_max);
      searches++;
    end
    $display("INFO %0d track searches read their bins within %0d cycles at most, %0d track fetches", searches,
             spread_max, fetches);
  endtask

  // watchdog on simulated time
  initial begin
    wait (step_count > 0);
    #(real'(step_count + 9 * test_steps + 2 * DRAIN_EDGES) + 80.0 * ref_period);
    fail($sformatf("watchdog: time limit at step %0d with %0d of %0d words", step, expect_ptr,
                   expect_count));
  end

  // main sequence
  initial begin
    logic [LINE_W-1:0] word;
    bit skip_wait;
    bit previous_rst;
    int drain_start;
    skip_wait = 1'b1;
    previous_rst = 1'b0;
    verbose = $test$plusargs("verbose");
    load_case();

    #(3.0 * ref_period);
    if (clk_out_west !== 1'b0 || clk_out_east !== 1'b0) begin
      fail("forwarded clocks not stopped low before lock");
    end
    pll_rst_n = 1'b1;
    wait_lock(1'b0);

    for (int line = 0; line < line_count; line++) begin
      word = stim[line];
      for (int repeat_index = 0; repeat_index < int'(word[431:416]); repeat_index++) begin
        if (!skip_wait) begin
          @(posedge clk_out_west);
        end
        skip_wait = 1'b0;
        #(DRIVE_DELAY);
        if (word[410] !== test_mode) begin
          switch_mode(word[410]);
        end
        drive(word);
        step_edge[step] = edge_time.size();
        if (step == JUDGE_FROM_STEP) begin
          judging = 1'b1;
        end
        if (read_check_step > 0 && step == read_check_step) begin
          read_log_on = 1'b1;
        end
        if (word[409] && test_mode) begin
          test_pulse();
          skip_wait = 1'b1;
        end else if (word[409]) begin
          pll_pulse();
          skip_wait = 1'b1;
        end else if (!word[408] && previous_rst) begin
          kill_pending = 1'b1;
          kill_edge = step_edge[step] + RESET_EDGES;
          quiet_from = kill_edge;
          quiet_until = NEVER;
        end else if (word[408] && !previous_rst) begin
          quiet_until = step_edge[step] + RESET_EDGES;
        end
        previous_rst = word[408];
        step++;
      end
    end

    @(posedge clk_out_west);
    #(DRIVE_DELAY);
    drive_idle();
    drain_start = edge_time.size();
    if (verbose) begin
      repeat (DRAIN_EDGES) @(posedge clk_out_west);
      fail("a +verbose run only lists the east beats");
    end
    while (expect_ptr < expect_count && edge_time.size() - drain_start < DRAIN_EDGES) begin
      @(posedge clk_out_west);
    end
    if (expect_ptr < expect_count) begin
      fail($sformatf("watchdog: %0d of %0d expected words arrived within %0d cycles after the stimulus",
                     expect_ptr, expect_count, DRAIN_EDGES));
    end
    repeat (QUIET_EDGES) @(posedge clk_out_west);
    @(negedge clk_out_east);

    check_writes();
    if (read_check_step > 0) begin
      check_reads();
    end
    $display("INFO %0d words checked, %0d dropped at resets, %0d trailers, %0d bank writes matched",
             words_received, words_dropped, trailers, writes_matched);
    if (measure_interval) begin
      if (intervals < 2) begin
        fail("too few trailers to measure the event interval");
      end
      // The trailers keep the phase of the four-cycle slot windows, so single
      // intervals alternate around the event spacing. We report the mean.
      $display("INFO largest single trailer interval %0d cycles", interval_max);
      $display("FIGURE event_interval_cycles %0d",
               (last_trailer_edge - steady_start + intervals - 2) / (intervals - 1));
    end
    if (output_latency_max >= 0) begin
      $display("FIGURE output_latency_cycles %0d", output_latency_max);
    end
    if (input_latency_max >= 0) begin
      $display("FIGURE input_latency_cycles %0d", input_latency_max);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
