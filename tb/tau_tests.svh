// Bench runs

localparam int LINES = 6000;

logic [339:0] stim [LINES];
logic [167:0] expect_line [LINES];
int          crossings_due;
int          checks_open;
int          crossings_seen;
logic [31:0] bist_results [$];

// Reset the block with the links idle
task automatic apply_reset(int cycles);
  rst_n = 1'b0;
  repeat (cycles)
    next_cycle();
  rst_n = 1'b1;
endtask

function automatic void set_gap(int link, int first, int last);
  gap_first[link] = first;
  gap_last[link] = last;
endfunction

function automatic void set_skews(int s0, int s1, int s2, int s3, int s4, int s5, int s6, int s7);
  skew = '{s0, s1, s2, s3, s4, s5, s6, s7};
endfunction

// Reset, configure with enable low, then enable
task automatic begin_run(settings_t settings, int delay0);
  apply_reset(3);
  repeat (3)
    next_cycle();
  match_delays(settings, delay0);
  start_links(0);
  send_settings(settings);
  enable = 1'b1;
endtask

task automatic wait_aligned();
  int limit = 0;
  while (!aligned && limit < 1000) begin
    next_cycle();
    limit++;
  end
  if (!aligned)
    fail("the reference never aligned");
endtask

function automatic int delay0_now();
  return clamp_delay(test_settings.delay[0]);
endfunction

// Check a crossing at the port, from the stimulus, at P + 3*D0 + 20
task automatic expect_crossing(int crossing);
  int due;
  logic [127:0] want_data;
  logic [3:0] want_valid;
  crossings_due++;
  wait_crossing(crossing);
  due = cycle_number + 1 + 3*delay0_now() + 20;
  while (cycle_number < due)
    next_cycle();
  classify(stimulus[crossing % CROSSINGS], test_settings, want_data, want_valid);
  if (cand_valid !== want_valid) begin
    fail($sformatf("crossing %0d: cand_valid %b, stimulus gives %b", crossing, cand_valid, want_valid));
    return;
  end
  for (int k = 0; k < 4; k++)
    if (want_valid[k] && cand_data[32*k +: 32] !== want_data[32*k +: 32]) begin
      fail($sformatf("crossing %0d slot %0d: %h, stimulus gives %h", crossing, k, cand_data[32*k +: 32], want_data[32*k +: 32]));
      return;
    end
  repeat (2) begin
    next_cycle();
    if (cand_valid != '0)
      fail($sformatf("crossing %0d: cand_valid %b again %0d cycles later", crossing, cand_valid, cycle_number - due));
  end
  crossings_seen++;
  $display("cycle %0d: crossing %0d out as expected (valid %b)", due, crossing, want_valid);
endtask

task automatic expect_later(int crossing);
  checks_open++;
  fork
    begin
      expect_crossing(crossing);
      checks_open--;
    end
  join_none
endtask

task automatic wait_checks();
  while (checks_open > 0)
    next_cycle();
endtask

// Check the seed indices of a crossing, worked out by hand
task automatic expect_indices(int crossing, int count, int index0, int index1);
  int due;
  crossings_due++;
  wait_crossing(crossing);
  due = cycle_number + 1 + 3*delay0_now() + 20;
  while (cycle_number < due)
    next_cycle();
  if (cand_valid != 4'((1 << count) - 1))
    fail($sformatf("crossing %0d: cand_valid %b, %0d candidates wanted", crossing, cand_valid, count));
  else if (count > 0 && int'(cand_data[4:0]) != index0)
    fail($sformatf("crossing %0d: slot 0 index %0d, wanted %0d", crossing, cand_data[4:0], index0));
  else if (count > 1 && int'(cand_data[36:32]) != index1)
    fail($sformatf("crossing %0d: slot 1 index %0d, wanted %0d", crossing, cand_data[36:32], index1));
  else begin
    crossings_seen++;
    $display("cycle %0d: crossing %0d gives %0d candidates as worked out", cycle_number, crossing, count);
  end
  repeat (2) begin
    next_cycle();
    if (cand_valid != '0)
      fail($sformatf("crossing %0d: cand_valid %b again %0d cycles later", crossing, cand_valid, cycle_number - due));
  end
endtask

// Check the seed index in every slot of a crossing, worked out by hand
task automatic expect_ranking(int crossing, int count, int order [4]);
  int due;
  bit wrong;
  crossings_due++;
  wait_crossing(crossing);
  due = cycle_number + 1 + 3*delay0_now() + 20;
  while (cycle_number < due)
    next_cycle();
  wrong = cand_valid != 4'((1 << count) - 1);
  for (int k = 0; k < count; k++)
    if (int'(cand_data[32*k +: 5]) != order[k])
      wrong = 1;
  if (wrong)
    fail($sformatf("crossing %0d: cand_valid %b, slot indices %0d %0d %0d %0d, wanted %0d candidates %0d %0d %0d %0d",
                   crossing, cand_valid, cand_data[4:0], cand_data[36:32], cand_data[68:64], cand_data[100:96],
                   count, order[0], order[1], order[2], order[3]));
  else begin
    crossings_seen++;
    $display("cycle %0d: crossing %0d ranks its %0d candidates as worked out", cycle_number, crossing, count);
  end
endtask

// Find a crossing at the port and return its latency from the read address
task automatic measure_latency(int crossing, output int latency);
  int start;
  logic [127:0] want_data;
  logic [3:0] want_valid;
  latency = -1;
  wait_crossing(crossing);
  start = cycle_number + 1;
  classify(stimulus[crossing % CROSSINGS], test_settings, want_data, want_valid);
  if (want_valid == '0)
    fail($sformatf("crossing %0d has no candidate to time", crossing));
  repeat (3*41 + 60) begin
    next_cycle();
    if (cand_valid == want_valid && (cand_data & {{32{want_valid[3]}}, {32{want_valid[2]}}, {32{want_valid[1]}}, {32{want_valid[0]}}}) == want_data) begin
      latency = cycle_number - (start + 3*delay0_now() + 1);
      return;
    end
  end
  fail($sformatf("crossing %0d never reached the candidate port", crossing));
endtask

// Find the first crossing out after a resume and check it against the stimulus
// The crossing is told by its due cycle, P + 3*D0 + 20 after link 0 sent its word 0. No crossing up
// to last_frozen may leave, because some of its words were taken in frozen cycles.
task automatic expect_first_out(int last_frozen);
  int due_crossing [int];
  int limit = cycle_number + 3*(FULL_COUNT + 2) + 3*delay0_now() + 40;
  int crossing;
  bit wrong;
  logic [127:0] want_data;
  logic [3:0] want_valid;

  crossings_due++;
  while (cand_valid == '0 && cycle_number < limit) begin
    if (driven_word[0] >= 0 && driven_word[0] % 3 == 0)
      due_crossing[cycle_number + 1 + 3*delay0_now() + 20] = driven_word[0] / 3;
    next_cycle();
  end
  if (cand_valid == '0) begin
    fail($sformatf("no candidates within %0d cycles of the resume", limit - cycle_number));
    return;
  end
  if (!due_crossing.exists(cycle_number)) begin
    fail($sformatf("candidates valid %b in a cycle in which no crossing is due", cand_valid));
    return;
  end
  crossing = due_crossing[cycle_number];
  $display("cycle %0d: first candidates after the resume, crossing %0d", cycle_number, crossing);
  classify(stimulus[crossing % CROSSINGS], test_settings, want_data, want_valid);
  wrong = cand_valid !== want_valid;
  for (int k = 0; k < 4; k++)
    if (want_valid[k] && cand_data[32*k +: 32] !== want_data[32*k +: 32])
      wrong = 1;
  if (wrong)
    fail($sformatf("crossing %0d: candidates valid %b data %h, stimulus gives valid %b data %h", crossing, cand_valid,
                   cand_data, want_valid, want_data));
  if (crossing <= last_frozen)
    fail($sformatf("crossing %0d left, but words of crossing %0d were taken while frozen", crossing, last_frozen));
  if (wrong || crossing <= last_frozen)
    return;
  crossings_seen++;
  $display("cycle %0d: crossing %0d out as expected (valid %b)", cycle_number, crossing, want_valid);
endtask

// Pipelined BIST reads, request {select, address}, results four cycles later
task automatic bist_reads(logic [12:0] requests [$]);
  int count = requests.size();
  bist_results.delete();
  for (int i = 0; i < count + 4; i++) begin
    if (i < count) begin
      bist_read_enable = 1'b1;
      bist_read_select = requests[i][12:9];
      bist_read_address = requests[i][8:0];
    end
    else
      bist_read_enable = 1'b0;
    if (i >= 4)
      bist_results.push_back(bist_read_data);
    next_cycle();
  end
endtask

task automatic bist_write(logic [7:0] select, int address, logic [31:0] data);
  bist_write_enable = 1'b1;
  bist_write_select = select;
  bist_write_address = 9'(address);
  bist_write_data = data;
  next_cycle();
  bist_write_enable = 1'b0;
endtask

// Wait for the read side, then for a few crossings
task automatic settle(int crossings);
  wait_aligned();
  repeat (3*crossings + 3*delay0_now() + 22)
    next_cycle();
endtask

function automatic int current_crossing();
  return driven_word[0] < 0 ? 0 : driven_word[0] / 3;
endfunction

task automatic require_checks(int minimum);
  if (checked_crossings < minimum)
    fail($sformatf("only %0d crossings were compared, at least %0d wanted", checked_crossings, minimum));
  if (crossings_seen != crossings_due)
    fail($sformatf("%0d of %0d stimulus checks passed", crossings_seen, crossings_due));
endtask

// Sustained workload
task automatic run_workload();
  settings_t settings;
  int count;
  int window;
  int latency;
  int marker;
  logic [127:0] data;
  logic [3:0] valid;

  set_skews(0, 1, 2, 0, 1, 2, 2, 1);
  settings = random_settings(-2048);
  match_delays(settings, 6);
  // Keep one tau that qualifies in every crossing
  for (int c = 0; c < CROSSINGS; c++)
    do begin
      stimulus[c] = random_crossing();
      classify(stimulus[c], settings, data, valid);
    end while (valid == '0);
  apply_reset(3);
  repeat (3)
    next_cycle();
  start_links(0);
  send_settings(settings);
  enable = 1'b1;
  settle(2);

  $display("cycle %0d: steady state, counting crossings", cycle_number);
  marker = current_crossing() + 4;
  checks_open++;
  fork
    begin
      measure_latency(marker, latency);
      checks_open--;
    end
  join_none
  count = 0;
  window = 3*800;
  repeat (window) begin
    next_cycle();
    if (cand_valid != '0)
      count++;
  end
  wait_checks();
  $display("FIGURE seeds_per_cycle %0.2f", 18.0 * count / window);
  $display("FIGURE latency_cycles %0d", latency);
  if (latency != 19)
    fail($sformatf("latency %0d cycles, 19 expected", latency));
  require_checks(800);
endtask

// Vector files written by the model's generator
task automatic run_vectors(string name);
  string stim_path = {"tests/cases/", name, ".stim.hex"};
  string expect_path = {"tests/cases/", name, ".expect.hex"};
  int handle;
  int lines;
  int compared;

  replay_mode = 1;
  foreach (stim[i])
    stim[i] = '1;
  foreach (expect_line[i])
    expect_line[i] = '1;
  handle = $fopen(stim_path, "r");
  if (handle == 0) begin
    fail($sformatf("%s is missing", stim_path));
    return;
  end
  $fclose(handle);
  handle = $fopen(expect_path, "r");
  if (handle == 0) begin
    fail($sformatf("%s is missing", expect_path));
    return;
  end
  $fclose(handle);
  $readmemh(stim_path, stim);
  $readmemh(expect_path, expect_line);
  lines = 0;
  while (lines < LINES && !stim[lines][339])
    lines++;
  if (lines == 0 || lines == LINES || expect_line[lines - 1][167:166] != 2'b00 || expect_line[lines][167:166] != 2'b11) begin
    fail($sformatf("%s: %0d stimulus lines, or the expect file has another length", name, lines));
    return;
  end
  $display("%s: %0d cycles", name, lines);

  compared = 0;
  for (int k = 0; k < lines; k++) begin
    logic [339:0] line;
    logic [167:0] want;
    @(posedge clk);
    #(period_ns * 0.3);
    line = stim[k];
    rst_n = line[338];
    enable = line[337];
    bist_enable = line[336];
    bist_write_enable = line[335];
    bist_write_select = line[334:327];
    bist_write_address = line[326:318];
    bist_write_data = line[317:286];
    bist_read_enable = line[285];
    bist_read_select = line[284:281];
    bist_read_address = line[280:272];
    link_valid = line[271:264];
    link_frame_start = line[263:256];
    link_data = line[255:0];
    @(negedge clk);
    want = expect_line[k];
    if (want[164]) begin
      bit wrong = cand_valid !== want[163:160];
      for (int s = 0; s < 4; s++)
        if (want[160 + s] && cand_data[32*s +: 32] !== want[32 + 32*s +: 32])
          wrong = 1;
      if (wrong)
        fail($sformatf("%s line %0d: candidates valid %b data %h, expected valid %b data %h",
                       name, k, cand_valid, cand_data, want[163:160], want[159:32]));
      compared++;
    end
    if (want[165] && bist_read_data !== want[31:0])
      fail($sformatf("%s line %0d: bist_read_data %h, expected %h", name, k, bist_read_data, want[31:0]));
    if (k % 1000 == 999)
      $display("%s: %0d lines replayed", name, k + 1);
  end
  if (compared < lines / 2)
    fail($sformatf("%s: only %0d of %0d lines judge the candidates", name, compared, lines));
endtask

// Freeze and resume
task automatic run_freeze();
  settings_t settings;
  grid_t et;
  crossing_t unlocked;
  logic [127:0] data_sent;
  logic [127:0] data_unlocked;
  logic [3:0] valid_sent;
  logic [3:0] valid_unlocked;
  int crossing;
  int hold;

  set_skews(1, 0, 2, 1, 0, 2, 1, 0);
  // Pass every seed score, because some tree draws put nearly all scores
  // under a fixed cut and leave too few candidates to compare.
  settings = random_settings(-2048);
  fill_random(0, CROSSINGS);
  begin_run(settings, 5);
  settle(2);
  expect_crossing(current_crossing() + 1);

  // Freeze at each cycle of a crossing
  for (int phase = 0; phase < 3; phase++) begin
    crossing = current_crossing() + 1;
    wait_crossing(crossing);
    repeat (phase)
      next_cycle();
    $display("cycle %0d: freeze at word %0d of link 0 for %0d cycles", cycle_number, phase, 4 + 2*phase);
    enable = 1'b0;
    repeat (4 + 2*phase)
      next_cycle();
    enable = 1'b1;
    expect_crossing(crossing + 50);
  end

  // Reload with changed delays
  enable = 1'b0;
  match_delays(settings, 9);
  send_delays(settings);
  enable = 1'b1;
  $display("cycle %0d: resumed with link 0 delay 9", cycle_number);
  expect_crossing(current_crossing() + 52);
  expect_crossing(current_crossing() + 1);

  // Freeze longer than the buffer
  enable = 1'b0;
  hold = 3*175;
  $display("cycle %0d: freeze for %0d cycles", cycle_number, hold);
  repeat (hold)
    next_cycle();
  enable = 1'b1;
  expect_crossing(current_crossing() + 52);

  // Reload delays of 41, and resume on a frame start of link 0
  // Link 1 leads link 0 by one cycle, so its frame start of that crossing is taken in the last
  // frozen cycle. It carries the word of a link out of lock, which must never reach a tile.
  enable = 1'b0;
  match_delays(settings, 41);
  send_delays(settings);
  crossing = current_crossing() + 2;
  clear_grid(et);
  add_tau(et, 0, 1, 300);
  stimulus[crossing % CROSSINGS] = pack_crossing(et);
  unlocked = stimulus[crossing % CROSSINGS];
  unlocked[0][32 +: 32] = 32'h3FFF_FFFF;
  classify(stimulus[crossing % CROSSINGS], test_settings, data_sent, valid_sent);
  classify(unlocked, test_settings, data_unlocked, valid_unlocked);
  if (valid_sent == valid_unlocked && data_sent == data_unlocked)
    fail("the word of a link out of lock does not change the crossing");
  unlocked_word[1] = 3*crossing;
  wait_crossing(crossing);
  enable = 1'b1;
  $display("cycle %0d: resume with delay 41, link 1 out of lock in the last frozen cycle of crossing %0d",
           cycle_number, crossing);
  expect_first_out(crossing);
  expect_crossing(current_crossing() + 1);
  require_checks(40);
endtask

// Reset in mid-traffic, with accesses in the first cycle after it ends
task automatic run_reset();
  settings_t settings;
  logic [12:0] requests [$];
  grid_t et;
  int crossing;
  int bin_edge [7] = '{400, 200, 600, 100, 300, 500, 800};
  int bin_et [8] = '{50, 150, 250, 350, 450, 550, 700, 900};

  set_skews(0, 0, 1, 2, 0, 1, 2, 0);
  settings = random_settings(-300);
  // Select Et sums, so that a select that reset missed shows after reset
  for (int t = 0; t < 6; t++)
    for (int n = 0; n < 7; n++)
      settings.select[t][n] = 3'(3 + (t + n) % 5);
  fill_random(0, CROSSINGS);
  begin_run(settings, 4);
  settle(2);
  expect_crossing(current_crossing() + 1);

  // Write a threshold last, which reset must clear although the tile bus still holds it
  write_last(config_word(0, 32*3 + 2, -16'sd700));

  // Frame start and delay write in the first cycle, enable high throughout
  next_cycle();
  $display("cycle %0d: reset in mid-traffic", cycle_number);
  apply_reset(2);
  next_cycle();
  settings = reset_settings();
  match_delays(settings, 4);
  for (int t = 0; t < 6; t++) begin
    for (int j = 0; j < 8; j++)
      settings.leaf[t][j] = 8'(17*t + 9*j + 5);
    settings.threshold[t][0] = t % 2 == 1 ? -16'sd1 : 16'sd0;
  end
  first_cycle_access(settings);
  settle(12);
  expect_crossing(current_crossing() + 1);
  expect_crossing(current_crossing() + 1);

  // Frame start, delay write and BIST entry with requests in the first cycle
  write_last(config_word(0, 'hC4, 16'd300));
  repeat (2)
    next_cycle();
  $display("cycle %0d: reset in mid-traffic", cycle_number);
  apply_reset(1);
  next_cycle();
  bist_enable = 1'b1;
  bist_write_enable = 1'b1;
  bist_write_select = 8'hFF;
  bist_write_address = 9'd300;
  bist_write_data = 32'h1234_5678;
  bist_read_enable = 1'b1;
  bist_read_select = 4'd8;
  first_cycle_access(settings);
  bist_write_enable = 1'b0;
  bist_read_enable = 1'b0;
  repeat (3)
    next_cycle();
  requests = '{13'h1000, 13'h1200, 13'h1E00, {4'd0, 9'd300}, {4'd7, 9'd300}};
  bist_reads(requests);
  // The first edge out of reset writes a zero word on every unframed link, so each pointer is 1
  for (int i = 0; i < 3; i++)
    if (bist_results[i] !== 32'd1)
      fail($sformatf("captured pointer %0d reads %h after a BIST entry in the first cycle", i, bist_results[i]));
  if (bist_results[3] === 32'h1234_5678 || bist_results[4] === 32'h1234_5678)
    fail("a BIST write in the first cycle after reset was performed");
  bist_write(8'h20, 300, 32'hCAFE_0005);
  requests = '{{4'd5, 9'd300}};
  bist_reads(requests);
  if (bist_results[0] !== 32'hCAFE_0005)
    fail($sformatf("macro 5 word 300 reads %h after a BIST write", bist_results[0]));
  bist_enable = 1'b0;
  settle(1);
  expect_crossing(current_crossing() + 1);

  // Reset during a freeze, enable in the first cycle
  write_last(config_word(0, 32*1 + 16 + 4, 16'sd99));
  enable = 1'b0;
  repeat (4)
    next_cycle();
  $display("cycle %0d: reset during a freeze", cycle_number);
  apply_reset(2);
  next_cycle();
  first_cycle_access(settings);
  settle(1);
  expect_crossing(current_crossing() + 1);

  // Frame starts and a configuration word in the last cycle of reset are not taken
  engine_on = 0;
  apply_reset(3);
  next_cycle();
  link_valid = '1;
  link_frame_start = '1;
  link_data[31:0] = config_word(1, 'h10, 12'h7FF);
  $display("cycle %0d: frame starts and a configuration word in the last cycle of reset", cycle_number);
  repeat (2)
    next_cycle();
  link_valid = '1;
  link_frame_start = '1;
  next_cycle();
  bist_enable = 1'b1;
  repeat (4)
    next_cycle();
  requests.delete();
  for (int l = 0; l < 8; l++)
    requests.push_back({4'(8 + l), 9'd0});
  bist_reads(requests);
  // Two zero words, then the frame start at word 0 of frame 1
  for (int l = 0; l < 8; l++)
    if (bist_results[l] !== 32'd4)
      fail($sformatf("captured pointer %0d reads %h, 4 expected", l, bist_results[l]));
  bist_enable = 1'b0;
  first_cycle_access(settings);
  settle(4);
  expect_crossing(current_crossing() + 1);

  // Reset with enable high, then freeze in the first cycle after it
  // Only node selects and thresholds are written after this reset. The leaves still hold 17 t + 9 j + 5
  // and must read 0, so every seed scores 0 and a leaf that reset missed lifts its seed to slot 0.
  // Every tree bins the seed Et, and the eight crossings below put a seed of every bin in every column.
  // Link 0 carries a delay write of 9 through the last edge of reset, which must not take it.
  $display("cycle %0d: reset with enable high, delays and leaves left at reset", cycle_number);
  settings = reset_settings();
  for (int t = 0; t < 6; t++)
    for (int n = 0; n < 7; n++) begin
      settings.select[t][n] = 3'd7;
      settings.threshold[t][n] = 16'(bin_edge[n]);
    end
  set_skews(0, 0, 0, 0, 0, 0, 0, 0);

  // Hold the delay write through reset, and restart the links so that word 0 comes first after it
  rst_n = 1'b0;
  for (int i = 0; i < 4; i++) begin
    if (i == 2)
      rst_n = 1'b1;
    if (i == 3) begin
      crossing = current_crossing() + 2;
      engine_cycle = 3*crossing;
      for (int t = 0; t < 6; t++)
        for (int n = 0; n < 7; n++) begin
          config_queue.push_back(config_word(0, 32*t + 8 + n, settings.select[t][n]));
          config_queue.push_back(config_word(0, 32*t + n, settings.threshold[t][n]));
        end
    end
    link_valid[0] = 1'b1;
    link_data[31:0] = config_word(1, 6, 9);
    next_cycle();
  end
  test_settings = settings;
  enable = 1'b0;
  while (config_queue.size() != 0)
    next_cycle();
  enable = 1'b1;
  settle(1);

  // Place seeds at every column in every Et bin
  crossing = current_crossing() + 2;
  for (int i = 0; i < 8; i++) begin
    clear_grid(et);
    for (int c = 0; c < 6; c++)
      et[c][c % 2 == 0 ? 0 : 2][1] = bin_et[(i + c) % 8];
    stimulus[(crossing + i) % CROSSINGS] = pack_crossing(et);
  end
  for (int i = 0; i < 8; i++)
    expect_later(crossing + i);
  wait_checks();
  require_checks(24);
endtask

// Send one register write and wait until it is taken
task automatic write_last(logic [31:0] word);
  config_queue.push_back(word);
  while (config_queue.size() != 0)
    next_cycle();
  repeat (2)
    next_cycle();
endtask

// Put a frame start on link 0 and the first delay write in the next cycle, the first after reset
// Selects, K and the thresholds below node 0 keep their reset values, so a register that reset missed
// changes the scores. Node 0 of the odd trees goes right, so that their node 2 is reached as well.
task automatic first_cycle_access(settings_t settings);
  int crossing = current_crossing() + 2;
  engine_cycle = 3*crossing + skew[0];
  engine_on = 1;
  for (int l = 0; l < 8; l++)
    config_queue.push_back(config_word(1, l, settings.delay[l]));
  for (int t = 0; t < 6; t++) begin
    for (int j = 0; j < 8; j++)
      config_queue.push_back(config_word(0, 32*t + 16 + j, settings.leaf[t][j]));
    config_queue.push_back(config_word(0, 32*t, settings.threshold[t][0]));
  end
  test_settings = settings;
  enable = 1'b1;
  next_cycle();
  $display("cycle %0d: first cycle after reset", cycle_number);
  if (link_frame_start[0] !== 1'b1 || link_data[31:30] !== 2'b01)
    fail("the first cycle after reset carries no frame start and configuration word");
endtask

// Link gaps, misplaced frame starts, skews and an early start
task automatic run_links();
  settings_t settings;
  int crossing;

  set_skews(3, 3, 4, 5, 0, 9, 2, 13);
  settings = random_settings(-200);
  match_delays(settings, 8);
  fill_random(0, CROSSINGS);
  apply_reset(3);

  // Enable before any link is framed
  enable = 1'b1;
  repeat (20)
    next_cycle();
  send_settings(settings);
  $display("cycle %0d: links start with enable high", cycle_number);
  start_links(0);
  settle(1);
  expect_crossing(current_crossing() + 1);

  // Valid gaps inside and at the start of frames
  crossing = current_crossing() + 2;
  set_gap(2, 3*crossing + 1, 3*crossing + 1);
  set_gap(6, 3*crossing + 3, 3*crossing + 3);
  set_gap(0, 3*crossing + 8, 3*crossing + 8);
  set_gap(5, 3*crossing + 7, 3*crossing + 8);
  $display("cycle %0d: valid gaps in crossings %0d to %0d", cycle_number, crossing, crossing + 2);
  for (int i = 0; i < 4; i++)
    expect_later(crossing + i);
  wait_checks();

  // Misplaced frame start on every link in turn, each followed by a whole realignment
  for (int i = 0; i < 8; i++) begin
    int link = (i + 3) % 8;
    crossing = current_crossing() + 1;
    stray_word[link] = 3*crossing + 1 + i % 2;
    $display("cycle %0d: misplaced frame start on link %0d in crossing %0d", cycle_number, link, crossing);
    expect_crossing(crossing + 50);
  end
  require_checks(30);
endtask

// Word of macro m kept through a reset
function automatic logic [31:0] kept_word(int macro, int address);
  return {8'hA0 + 8'(macro), 15'd0, 9'(address)};
endfunction

// BIST entry and exit under traffic
task automatic run_bist();
  settings_t settings;
  logic [12:0] requests [$];
  int crossing;
  int pointer [8];
  int last_word [8];
  int guard_address;
  int window [10] = '{0, 1, 2, 3, 4, 5, 300, 507, 508, 509};
  int changed;
  int moved;
  logic [31:0] want;

  set_skews(0, 1, 0, 2, 1, 0, 2, 1);
  // Pass every seed score, because some tree draws put nearly all scores
  // under a fixed cut and leave too few candidates to compare.
  settings = random_settings(-2048);
  fill_random(0, CROSSINGS);
  begin_run(settings, 4);
  settle(100);
  expect_crossing(current_crossing() + 1);

  // Leave a misplaced frame start of every link in the spy window
  crossing = current_crossing() + 2;
  for (int l = 0; l < 8; l++)
    stray_word[l] = 3*(crossing + l) + 1 + l % 2;
  repeat (3*12)
    next_cycle();

  // Enter in mid-frame with writes in the guard cycles
  crossing = current_crossing() + 1;
  wait_crossing(crossing);
  next_cycle();
  guard_address = 3*write_frame[0];
  for (int l = 0; l < 8; l++)
    last_word[l] = previous_word[l];
  $display("cycle %0d: BIST entry, guard writes to word %0d", cycle_number, guard_address);
  bist_enable = 1'b1;
  bist_write_enable = 1'b1;
  bist_write_select = 8'hFF;
  bist_write_address = 9'(guard_address);
  bist_write_data = 32'hDEAD_BEEF;
  bist_read_enable = 1'b1;
  bist_read_select = 4'd3;
  bist_read_address = 9'(guard_address);
  next_cycle();
  bist_write_address = 9'(guard_address + 1);
  bist_read_select = 4'd9;
  next_cycle();
  bist_write_enable = 1'b0;
  bist_read_enable = 1'b0;

  // Read the captured pointers
  requests.delete();
  for (int l = 0; l < 8; l++)
    requests.push_back({4'(8 + l), 9'd0});
  bist_reads(requests);
  for (int l = 0; l < 8; l++) begin
    pointer[l] = int'(bist_results[l][8:0]);
    if (bist_results[l][31:9] != '0 || pointer[l] > 509)
      fail($sformatf("captured pointer of link %0d reads %h", l, bist_results[l]));
  end

  // Read the spy window, newest word first, and compare with the stimulus
  $display("cycle %0d: reading 128 crossings of every link", cycle_number);
  for (int l = 0; l < 8; l++) begin
    requests.delete();
    for (int j = 0; j < 384; j++)
      requests.push_back({4'(l), 9'((pointer[l] - 1 - j + 1020) % 510)});
    bist_reads(requests);
    for (int j = 0; j < 384; j++) begin
      int u = last_word[l] - j;
      want = stimulus[(u / 3) % CROSSINGS][u % 3][32*l +: 32];
      if (bist_results[j] !== want) begin
        fail($sformatf("spy window link %0d word %0d back: %h, stimulus %h", l, j, bist_results[j], want));
        break;
      end
    end
  end

  // Write every macro, alone and together, and read back
  for (int m = 0; m < 8; m++)
    bist_write(8'(1 << m), 7*m + 3, {8'(m), 24'hA5A5A5});
  bist_write(8'hFF, 511, 32'h0F0F_F0F0);
  bist_write_enable = 1'b1;
  bist_write_select = 8'h04;
  bist_write_address = 9'd100;
  bist_write_data = 32'h5555_AAAA;
  bist_read_enable = 1'b1;
  bist_read_select = 4'd2;
  bist_read_address = 9'd101;
  next_cycle();
  bist_write_enable = 1'b0;
  bist_read_enable = 1'b0;
  requests.delete();
  for (int m = 0; m < 8; m++) begin
    requests.push_back({4'(m), 9'(7*m + 3)});
    requests.push_back({4'(m), 9'd511});
  end
  requests.push_back({4'd2, 9'd100});
  bist_reads(requests);
  for (int m = 0; m < 8; m++) begin
    if (bist_results[2*m] !== {8'(m), 24'hA5A5A5})
      fail($sformatf("macro %0d: own word reads %h", m, bist_results[2*m]));
    if (bist_results[2*m + 1] !== 32'h0F0F_F0F0)
      fail($sformatf("macro %0d: shared word reads %h", m, bist_results[2*m + 1]));
  end
  if (bist_results[16] !== 32'h5555_AAAA)
    fail($sformatf("macro 2 word 100 reads %h", bist_results[16]));

  // Leave with writes in the exit guard cycles
  $display("cycle %0d: BIST exit, guard writes to word 511", cycle_number);
  bist_enable = 1'b0;
  bist_write_enable = 1'b1;
  bist_write_select = 8'hFF;
  bist_write_address = 9'd511;
  bist_write_data = 32'hBAD0_0511;
  repeat (2)
    next_cycle();
  bist_write_enable = 1'b0;
  settle(1);
  expect_crossing(current_crossing() + 1);
  expect_crossing(current_crossing() + 1);

  // Enter again and find word 511 untouched
  bist_enable = 1'b1;
  repeat (3)
    next_cycle();
  requests.delete();
  for (int m = 0; m < 8; m++)
    requests.push_back({4'(m), 9'd511});
  for (int l = 0; l < 8; l++)
    requests.push_back({4'(8 + l), 9'd0});
  bist_reads(requests);
  for (int m = 0; m < 8; m++)
    if (bist_results[m] !== 32'h0F0F_F0F0)
      fail($sformatf("macro %0d: word 511 reads %h after exit guard writes", m, bist_results[m]));

  // Reset during BIST, first a pulse inside one cycle, then three cycles long
  // bist_enable stays high, so BIST resumes by itself after each reset. No macro word may change in
  // reset. After the pulse the exit guard still holds at the first edge, so the writers write nothing
  // and every pointer reads 0. After the longer reset the first edge writes a zero word at word 0.
  for (int m = 0; m < 8; m++)
    foreach (window[i])
      bist_write(8'(1 << m), window[i], kept_word(m, window[i]));
  for (int longer = 0; longer < 2; longer++) begin
    bist_write_enable = 1'b1;
    bist_write_select = 8'hFF;
    bist_write_address = 9'd300;
    bist_write_data = 32'hBAD0_0300;
    bist_read_enable = 1'b1;
    bist_read_select = 4'd0;
    bist_read_address = 9'd0;
    next_cycle();
    if (!longer) begin
      $display("cycle %0d: reset pulse inside one cycle during BIST, with a write and a read in flight", cycle_number);
      rst_n = 1'b0;
      #(period_ns * 0.3);
      rst_n = 1'b1;
      next_cycle();
    end
    else begin
      $display("cycle %0d: reset for three cycles during BIST, with a write and a read in flight", cycle_number);
      apply_reset(3);
    end
    bist_write_enable = 1'b0;
    bist_read_enable = 1'b0;
    repeat (5)
      next_cycle();

    // Read the window and the pointers back
    requests.delete();
    for (int m = 0; m < 8; m++)
      foreach (window[i])
        requests.push_back({4'(m), 9'(window[i])});
    for (int l = 0; l < 8; l++)
      requests.push_back({4'(8 + l), 9'd0});
    bist_reads(requests);
    changed = 0;
    moved = 0;
    for (int m = 0; m < 8; m++)
      foreach (window[i]) begin
        int index = m*$size(window) + i;
        want = longer && window[i] == 0 ? ZERO_WORD : kept_word(m, window[i]);
        if (bist_results[index] !== want) begin
          if (changed == 0)
            fail($sformatf("macro %0d word %0d reads %h after the reset, %h expected", m, window[i],
                           bist_results[index], want));
          changed++;
        end
      end
    if (changed > 1)
      fail($sformatf("%0d words of the window read wrong after the reset", changed));
    for (int l = 0; l < 8; l++)
      if (bist_results[8*$size(window) + l] !== 32'(longer)) begin
        if (moved == 0)
          fail($sformatf("pointer of link %0d reads %h after the reset, %0d expected", l,
                         bist_results[8*$size(window) + l], longer));
        moved++;
      end
    if (changed == 0 && moved == 0)
      $display("cycle %0d: every macro kept its window through the reset, pointers at %0d", cycle_number, longer);
  end
  bist_enable = 1'b0;
  repeat (6)
    next_cycle();
  require_checks(100);

  // Pulse reset in scan mode while a BIST read is on its way out
  // scan_mode bypasses the reset synchronizer, so the pulse can end before the next edge. It must
  // still cancel the read, and bist_read_data must stay at its reset value 0. The reference does not
  // follow a bypassed reset, so it stops judging here.
  bist_enable = 1'b1;
  repeat (4)
    next_cycle();
  scan_mode = 1'b1;
  bist_read_enable = 1'b1;
  bist_read_select = 4'd0;
  bist_read_address = 9'd511;
  repeat (3) begin
    next_cycle();
    bist_read_enable = 1'b0;
  end
  $display("cycle %0d: reset pulse in scan mode with a BIST read in flight", cycle_number);
  checking = 1'b0;
  rst_n = 1'b0;
  #(period_ns * 0.3);
  rst_n = 1'b1;
  repeat (4) begin
    @(negedge clk);
    if (bist_read_data !== 32'd0)
      fail($sformatf("bist_read_data %h after a reset pulse in scan mode", bist_read_data));
  end
  scan_mode = 1'b0;
  bist_enable = 1'b0;
endtask

// Values at the ends of every range
task automatic run_extremes();
  settings_t settings;
  grid_t et;
  int crossing;
  int bin_edge [7] = '{400, 200, 600, 100, 300, 500, 800};

  set_skews(0, 0, 0, 0, 0, 0, 0, 0);
  settings = '0;
  for (int t = 0; t < 6; t++)
    for (int n = 0; n < 7; n++) begin
      settings.select[t][n] = 3'((t + n) % 8);
      settings.threshold[t][n] = n % 2 ? 16'sd32766 : -16'sd32767;
    end
  settings.select[0][0] = 3'd0;
  settings.threshold[0][0] = 16'sd32766;
  settings.select[1][0] = 3'd1;
  settings.threshold[1][0] = -16'sd32768;
  settings.select[2][0] = 3'd7;
  settings.threshold[2][0] = 16'sd1022;
  for (int t = 0; t < 6; t++)
    for (int j = 0; j < 8; j++)
      settings.leaf[t][j] = 8'(j % 2 ? 127 - 9*j : -128 + 11*j);
  settings.k[0] = 10'd1023;
  settings.k[1] = 10'd0;
  settings.k[2] = 10'd0;
  settings.k[3] = 10'd1023;
  settings.k[4] = 10'd200;
  settings.k[5] = 10'd200;
  settings.min_score = -12'sd2048;
  fill_random(0, CROSSINGS);
  begin_run(settings, 3);
  settle(1);
  crossing = current_crossing() + 2;

  // All zeros
  clear_grid(et);
  stimulus[crossing % CROSSINGS] = pack_crossing(et);
  // All 1023, every sum saturates
  for (int c = 0; c < 6; c++)
    for (int r = 0; r < 3; r++)
      for (int layer = 0; layer < 4; layer++)
        et[c][r][layer] = 1023;
  stimulus[(crossing + 1) % CROSSINGS] = pack_crossing(et);
  // Hadronic only
  clear_grid(et);
  for (int c = 1; c < 4; c++)
    for (int r = 0; r < 3; r++)
      et[c][r][3] = 1023;
  et[2][1][1] = 1;
  stimulus[(crossing + 2) % CROSSINGS] = pack_crossing(et);
  // Equal scores, mirrored taus
  clear_grid(et);
  add_tau(et, 0, 1, 600);
  add_tau(et, 5, 1, 600);
  stimulus[(crossing + 3) % CROSSINGS] = pack_crossing(et);
  // Equal neighbours
  clear_grid(et);
  et[2][1][1] = 500;
  et[3][1][1] = 500;
  stimulus[(crossing + 4) % CROSSINGS] = pack_crossing(et);
  // Tau over two rows and two columns
  clear_grid(et);
  for (int c = 2; c < 4; c++)
    for (int r = 0; r < 2; r++) begin
      et[c][r][1] = 400;
      et[c][r][0] = 100;
    end
  stimulus[(crossing + 5) % CROSSINGS] = pack_crossing(et);
  // Isolation difference exactly zero, then one count over
  clear_grid(et);
  et[2][1][1] = 300;
  et[0][1][1] = 300;
  stimulus[(crossing + 6) % CROSSINGS] = pack_crossing(et);
  et[0][1][1] = 301;
  stimulus[(crossing + 7) % CROSSINGS] = pack_crossing(et);
  et[0][1][1] = 302;
  et[2][1][1] = 303;
  stimulus[(crossing + 9) % CROSSINGS] = pack_crossing(et);
  // Non-data words carry no Et
  for (int c = 0; c < 6; c++)
    for (int r = 0; r < 3; r++)
      for (int layer = 0; layer < 4; layer++)
        et[c][r][layer] = 1023;
  stimulus[(crossing + 8) % CROSSINGS] = pack_crossing(et);
  for (int r = 0; r < 3; r++)
    for (int l = 0; l < 8; l++)
      stimulus[(crossing + 8) % CROSSINGS][r][32*l + 30 +: 2] = l == 0 ? 2'd3 : 2'(1 + (l + r) % 3);

  $display("cycle %0d: extreme crossings from %0d", cycle_number, crossing);
  for (int i = 0; i < 10; i++)
    expect_later(crossing + i);
  fork
    expect_indices(crossing, 0, 0, 0);
    expect_indices(crossing + 1, 1, 0, 0);
    expect_indices(crossing + 2, 1, 8, 0);
    expect_indices(crossing + 3, 2, 6, 11);
    expect_indices(crossing + 4, 1, 8, 0);
    expect_indices(crossing + 5, 1, 2, 0);
    expect_indices(crossing + 6, 2, 6, 8);
    expect_indices(crossing + 7, 1, 6, 0);
    expect_indices(crossing + 8, 0, 0, 0);
    expect_indices(crossing + 9, 1, 8, 0);
  join
  wait_checks();

  // Reload so that only tree 0 scores, on the seed Et
  // Its leaf j is 10 j and its nodes bin the seed Et at 100, 200, 300, 400, 500, 600 and 800, so seeds
  // in one bin have equal scores. K4 and K5 are 0, which passes isolation for every seed.
  enable = 1'b0;
  settings = '0;
  for (int n = 0; n < 7; n++) begin
    settings.select[0][n] = 3'd7;
    settings.threshold[0][n] = 16'(bin_edge[n]);
  end
  for (int j = 0; j < 8; j++)
    settings.leaf[0][j] = 8'(10*j);
  match_delays(settings, 3);
  send_settings(settings);
  enable = 1'b1;
  $display("cycle %0d: equal scores across rows, seed Et scoring", cycle_number);
  settle(1);
  crossing = current_crossing() + 2;

  // Second seed of row 0 ties the third of row 2 and takes slot 3
  clear_grid(et);
  et[0][0][1] = 900;
  et[2][0][1] = 350;
  et[0][2][1] = 700;
  et[2][2][1] = 650;
  et[4][2][1] = 320;
  stimulus[crossing % CROSSINGS] = pack_crossing(et);
  // Row 0 ties row 2 at the top and at the bottom
  clear_grid(et);
  et[1][0][1] = 450;
  et[4][0][1] = 120;
  et[0][2][1] = 460;
  et[3][2][1] = 130;
  et[5][2][1] = 470;
  stimulus[(crossing + 1) % CROSSINGS] = pack_crossing(et);
  // Five equal scores over all three rows
  clear_grid(et);
  et[0][0][1] = 250;
  et[3][0][1] = 250;
  et[5][1][1] = 260;
  et[0][2][1] = 240;
  et[2][2][1] = 230;
  stimulus[(crossing + 2) % CROSSINGS] = pack_crossing(et);

  for (int i = 0; i < 3; i++)
    expect_later(crossing + i);
  fork
    expect_ranking(crossing, 4, '{0, 12, 14, 2});
    expect_ranking(crossing + 1, 4, '{1, 12, 17, 4});
    expect_ranking(crossing + 2, 4, '{0, 3, 11, 12});
  join
  wait_checks();

  // Reload to score on features 0 and 2 alone
  // With K0 = 0 and K1 = 400, a saturated wide sum puts feature 0 at -25600, and -25550 splits node
  // 0 of tree 1 just above it. Tree 0 splits on feature 2 at -50, where K4 = 4 and K5 = 5 give -8 for
  // a core sum of 30000 and leave 40000 just isolated. The other nodes never go right.
  enable = 1'b0;
  settings = '0;
  for (int t = 0; t < 6; t++)
    for (int n = 1; n < 7; n++) begin
      settings.select[t][n] = 3'd7;
      settings.threshold[t][n] = 16'sd32766;
    end
  settings.select[0][0] = 3'd2;
  settings.threshold[0][0] = -16'sd50;
  settings.leaf[0][4] = 8'sd30;
  settings.threshold[1][0] = -16'sd25550;
  settings.leaf[1][4] = 8'sd50;
  settings.k[1] = 10'd400;
  settings.k[4] = 10'd4;
  settings.k[5] = 10'd5;
  settings.min_score = -12'sd2048;
  match_delays(settings, 3);
  send_settings(settings);
  enable = 1'b1;
  $display("cycle %0d: wide sums saturated, core sums 30000 and 40000", cycle_number);
  settle(1);
  crossing = current_crossing() + 2;

  // Saturate wide with the columns two away and set core at every column
  for (int i = 0; i < 12; i++) begin
    int column = i % 6;
    clear_grid(et);
    et[column][1][0] = 800;
    et[column][1][1] = 1000;
    et[column][1][2] = 1000;
    if (i >= 6)
      et[column][0][0] = 1000;
    for (int c = column - 2; c <= column + 2; c += 4)
      if (c >= 0 && c < 6)
        for (int r = 0; r < 3; r++) begin
          et[c][r][0] = 1023;
          et[c][r][2] = 1023;
        end
    stimulus[(crossing + i) % CROSSINGS] = pack_crossing(et);
  end
  for (int i = 0; i < 12; i++)
    expect_later(crossing + i);
  wait_checks();
  require_checks(25);
endtask

// Cases of the design review
task automatic run_review();
  settings_t settings;
  grid_t et;
  int crossing;
  int resume;
  int first;
  logic [12:0] requests [$];
  logic [127:0] data_clean;
  logic [127:0] data_stale;
  logic [3:0] valid_clean;
  logic [3:0] valid_stale;
  crossing_t stale;

  set_skews(2, 2, 0, 1, 3, 4, 2, 0);
  settings = '0;
  for (int t = 0; t < 6; t++) begin
    for (int n = 0; n < 7; n++) begin
      settings.threshold[t][n] = -16'sd1;
      settings.select[t][n] = 3'(n);
    end
    for (int j = 0; j < 8; j++)
      settings.leaf[t][j] = 8'sd60;
  end
  settings.k[0] = 10'd512;
  settings.k[1] = 10'd256;
  settings.k[2] = 10'd512;
  settings.k[3] = 10'd256;
  settings.k[4] = 10'd100;
  settings.k[5] = 10'd600;
  settings.min_score = 12'sd100;
  fill_random(0, CROSSINGS);

  // Stale words: Et 1023 on link 2 in crossing 2, a gap 170 crossings later
  for (int r = 0; r < 3; r++)
    stimulus[2][r][64 +: 32] = 32'h3FFF_FFFF;
  clear_grid(et);
  add_tau(et, 1, 1, 400);
  stimulus[172] = pack_crossing(et);
  stale = stimulus[172];
  for (int r = 0; r < 3; r++) begin
    stale[r][64 +: 32] = 32'h3FFF_FFFF;
    stimulus[172][r][64 +: 32] = ZERO_WORD;
  end
  classify(stale, settings, data_stale, valid_stale);
  classify(stimulus[172], settings, data_clean, valid_clean);
  if (valid_clean == valid_stale && data_clean == data_stale)
    fail("the stale-word crossing does not tell old words from zero words");
  set_gap(2, 3*172, 3*172 + 2);
  begin_run(settings, 5);
  expect_crossing(172);

  // Seed next to a tau in the row above
  crossing = current_crossing() + 2;
  clear_grid(et);
  et[2][1][1] = 200;
  et[2][0][1] = 150;
  et[2][1][0] = 40;
  stimulus[crossing % CROSSINGS] = pack_crossing(et);
  // Two taus, two candidates in one cycle
  clear_grid(et);
  add_tau(et, 0, 0, 500);
  add_tau(et, 4, 2, 300);
  stimulus[(crossing + 1) % CROSSINGS] = pack_crossing(et);
  // Empty crossing whose zero features reach leaves above the minimum score
  clear_grid(et);
  stimulus[(crossing + 2) % CROSSINGS] = pack_crossing(et);
  fork
    expect_indices(crossing, 1, 8, 0);
    expect_indices(crossing + 1, 2, 0, 16);
    expect_indices(crossing + 2, 0, 0, 0);
  join
  expect_crossing(current_crossing() + 1);

  // Freeze in mid-crossing, nothing out until 42 crossings after the rise
  crossing = current_crossing() + 1;
  wait_crossing(crossing);
  next_cycle();
  enable = 1'b0;
  repeat (10)
    next_cycle();
  enable = 1'b1;
  resume = cycle_number + 1;
  while (cand_valid == '0 && cycle_number < resume + 400)
    next_cycle();
  first = cycle_number;
  $display("cycle %0d: first candidates after the freeze, %0d cycles after the rise", first, first - resume);
  if (first - resume < 3*41 + 19 || first - 3*delay0_now() - 20 < resume)
    fail($sformatf("candidates %0d cycles after the rise of enable", first - resume));
  expect_crossing(current_crossing() + 1);

  // Reloads of different lengths with skewed links
  for (int reload = 0; reload < 2; reload++) begin
    enable = 1'b0;
    repeat (5 + 8*reload)
      next_cycle();
    enable = 1'b1;
    expect_crossing(current_crossing() + 50);
  end

  // Frame starts of link 4 slip by one cycle
  crossing = current_crossing() + 1;
  slip_word[4] = 3*crossing + 3;
  $display("cycle %0d: link 4 slips in crossing %0d", cycle_number, crossing + 1);
  expect_crossing(crossing + 55);

  // BIST entry under traffic, spy order, guard requests ignored
  crossing = current_crossing() + 1;
  wait_crossing(crossing);
  next_cycle();
  bist_enable = 1'b1;
  bist_write_enable = 1'b1;
  bist_write_select = 8'h01;
  bist_write_address = 9'(3*write_frame[0]);
  bist_write_data = 32'hDEAD_0001;
  begin
    int entry_word = previous_word[0];
    next_cycle();
    bist_write_enable = 1'b0;
    repeat (2)
      next_cycle();
    requests = '{13'h1000};
    bist_reads(requests);
    requests.delete();
    for (int j = 0; j < 6; j++)
      requests.push_back({4'd0, 9'((int'(bist_results[0][8:0]) - 1 - j + 510) % 510)});
    bist_reads(requests);
    for (int j = 0; j < 6; j++) begin
      int u = entry_word - j;
      if (bist_results[j] !== stimulus[(u / 3) % CROSSINGS][u % 3][31:0])
        fail($sformatf("spy window link 0 word %0d back reads %h", j, bist_results[j]));
    end
  end
  bist_enable = 1'b0;
  resume = cycle_number + 1;
  while (cand_valid == '0 && cycle_number < resume + 400)
    next_cycle();
  if (cycle_number - resume < 3*41 + 19 || cycle_number - 3*delay0_now() - 20 < resume)
    fail($sformatf("candidates %0d cycles after BIST exit", cycle_number - resume));
  expect_crossing(current_crossing() + 1);
  require_checks(60);
endtask

// Give every crossing a tau that qualifies
// A blanked output then differs from an empty crossing.
task automatic fill_qualifying(settings_t settings);
  logic [127:0] data;
  logic [3:0] valid;
  for (int c = 0; c < CROSSINGS; c++)
    do begin
      stimulus[c] = random_crossing();
      classify(stimulus[c], settings, data, valid);
    end while (valid == '0);
endtask

// Freezes that begin or end in the cycle in which candidates leave
// Each window gives the cycles, counted from the one in which a crossing's candidates are due, in
// which the enable port is low. enable_q is low one cycle later, and the candidates leave only when
// the window starts at the due cycle or after it.
task automatic run_candidate_freeze();
  settings_t settings;
  int first [7] = '{-1, 0, -1, -4, 0, -3, -2};
  int last [7] = '{-1, 0, 2, -1, 3, 0, -2};
  int crossing;
  int due;
  bit leaves;
  logic [127:0] want_data;
  logic [3:0] want_valid;

  set_skews(0, 2, 1, 1, 0, 2, 0, 1);
  settings = random_settings(-2048);
  fill_qualifying(settings);
  begin_run(settings, 5);
  settle(2);
  expect_crossing(current_crossing() + 1);

  for (int i = 0; i < 7; i++) begin
    crossings_due++;
    crossing = current_crossing() + 1;
    wait_crossing(crossing);
    due = cycle_number + 1 + 3*delay0_now() + 20;
    leaves = first[i] >= 0;
    $display("cycle %0d: enable low from cycle %0d to %0d, crossing %0d due in cycle %0d", cycle_number,
             due + first[i], due + last[i], crossing, due);

    // Drive the window and judge the due cycle and the four after it
    while (cycle_number < due + 4) begin
      next_cycle();
      if (cycle_number == due + first[i])
        enable = 1'b0;
      if (cycle_number == due + last[i] + 1)
        enable = 1'b1;
      if (cycle_number == due) begin
        classify(stimulus[crossing % CROSSINGS], test_settings, want_data, want_valid);
        if (!leaves)
          want_valid = '0;
        if (cand_valid !== want_valid)
          fail($sformatf("crossing %0d: cand_valid %b in its due cycle, %b wanted", crossing, cand_valid, want_valid));
        else begin
          for (int k = 0; k < 4; k++)
            if (want_valid[k] && cand_data[32*k +: 32] !== want_data[32*k +: 32])
              fail($sformatf("crossing %0d slot %0d: %h, stimulus gives %h", crossing, k, cand_data[32*k +: 32],
                             want_data[32*k +: 32]));
          crossings_seen++;
          if (leaves)
            $display("cycle %0d: crossing %0d out as expected (valid %b)", cycle_number, crossing, cand_valid);
          else
            $display("cycle %0d: crossing %0d blanked as expected", cycle_number, crossing);
        end
      end
      else if (cycle_number > due && cand_valid != '0)
        fail($sformatf("cand_valid %b %0d cycles after crossing %0d was due", cand_valid, cycle_number - due, crossing));
    end
    enable = 1'b1;
    settle(1);
  end
  expect_crossing(current_crossing() + 1);
  require_checks(20);
endtask

// Resets that begin just before candidates leave, or end in the cycle in which they would have left
// rst_n falls lead cycles before the due cycle and rises one cycle later, with enable high
// throughout. For a lead of 3 the synchronizer releases the block at the due edge, and for a lead
// of 4 the due edge is the first one after reset. The links are not skewed, because after a reset in
// mid-traffic skewed links would frame in different crossings and the delays would no longer match.
task automatic run_candidate_reset();
  settings_t settings;
  int lead [4] = '{0, 1, 3, 4};
  int crossing;
  int due;
  int latency;

  set_skews(0, 0, 0, 0, 0, 0, 0, 0);
  settings = random_settings(-2048);
  fill_qualifying(settings);
  begin_run(settings, 4);
  settle(2);
  expect_crossing(current_crossing() + 1);

  for (int i = 0; i < 4; i++) begin
    crossing = current_crossing() + 1;
    wait_crossing(crossing);
    due = cycle_number + 1 + 3*delay0_now() + 20;
    $display("cycle %0d: reset from cycle %0d, crossing %0d due in cycle %0d", cycle_number, due - lead[i],
             crossing, due);
    while (cycle_number < due + 4) begin
      next_cycle();
      if (cycle_number == due - lead[i]) begin
        rst_n = 1'b0;
        #(period_ns * 0.1);
        if (cand_valid != '0)
          fail($sformatf("cand_valid %b just after rst_n fell", cand_valid));
      end
      if (cycle_number == due - lead[i] + 1)
        rst_n = 1'b1;
      if (cycle_number > due - lead[i] && cand_valid != '0)
        fail($sformatf("cand_valid %b %0d cycles after rst_n fell", cand_valid, cycle_number - due + lead[i]));
    end

    // Configure again with enable low, since reset cleared the settings
    $display("cycle %0d: nothing left after reset, configuring again", cycle_number);
    enable = 1'b0;
    send_settings(settings);
    enable = 1'b1;
    settle(1);
    expect_crossing(current_crossing() + 1);
  end

  // Time a crossing after the last reset
  measure_latency(current_crossing() + 1, latency);
  $display("cycle %0d: latency %0d cycles after reset", cycle_number, latency);
  if (latency != 19)
    fail($sformatf("latency %0d cycles after reset, 19 expected", latency));
  require_checks(10);
endtask

// Words that show an SRAM access in scan
function automatic logic [31:0] fill_word(int address);
  return 32'hC5A0_0000 | 32'(address);
endfunction

function automatic logic [31:0] held_word(int macro);
  return {24'hB0D0DA, 8'(macro)};
endfunction

// SRAMs idle in scan mode
// Every word is filled through BIST and each macro's last read leaves its own word on B_DOUT, so a
// write in scan changes a filled word and a read in scan changes what a BIST read returns there.
// The reference does not follow the block in scan, so it stops judging until the reset that ends
// scan. The case then goes on with the candidate reset case in functional mode, and stands for it
// in the run list, because sign-off takes twelve runs at most.
task automatic run_scan_quiet();
  settings_t settings;
  logic [12:0] requests [$];
  int pointer [8];
  int first_scan_cycle;
  int changed;

  set_skews(0, 2, 1, 0, 2, 1, 0, 1);
  settings = random_settings(-2048);
  fill_random(0, CROSSINGS);
  begin_run(settings, 5);
  settle(2);
  expect_crossing(current_crossing() + 1);

  // Fill every word, then read word 511 of each macro last
  bist_enable = 1'b1;
  repeat (3)
    next_cycle();
  $display("cycle %0d: filling all 512 words of every macro through BIST", cycle_number);
  for (int a = 0; a < 512; a++)
    bist_write(8'hFF, a, fill_word(a));
  for (int m = 0; m < 8; m++)
    bist_write(8'(1 << m), 511, held_word(m));
  requests.delete();
  for (int m = 0; m < 8; m++)
    requests.push_back({4'(m), 9'd511});
  bist_reads(requests);
  for (int m = 0; m < 8; m++)
    if (bist_results[m] !== held_word(m))
      fail($sformatf("macro %0d: word 511 reads %h before scan, %h written", m, bist_results[m], held_word(m)));

  // Leave BIST and enter scan before the writers resume
  // BIST_EN falls at the second edge after bist_enable does, and the first functional write comes
  // one edge after that, at the end of the exit guard.
  bist_enable = 1'b0;
  repeat (2)
    next_cycle();
  scan_mode = 1'b1;
  checking = 1'b0;
  first_scan_cycle = cycle_number;
  $display("cycle %0d: scan_mode high, links running, enable and scan_enable toggling", cycle_number);

  // Toggle enable and scan_enable under link traffic
  for (int i = 0; i < 80; i++) begin
    scan_enable = (i / 10) % 2 == 1;
    if (i % 7 == 3)
      enable = !enable;
    next_cycle();
  end

  // Hold enable high long enough for the read side to align and read
  scan_enable = 1'b0;
  enable = 1'b1;
  $display("cycle %0d: enable high for 200 cycles in scan, so the read side aligns", cycle_number);
  repeat (200)
    next_cycle();

  // Request BIST writes and reads, first with scan_enable high
  $display("cycle %0d: BIST requests in scan", cycle_number);
  bist_enable = 1'b1;
  scan_enable = 1'b1;
  for (int i = 0; i < 12; i++) begin
    bist_write_enable = i % 2 == 0;
    bist_write_select = 8'hFF;
    bist_write_address = 9'(100 + i);
    bist_write_data = 32'h5CA0_0000 | 32'(i);
    bist_read_enable = 1'b1;
    bist_read_select = 4'(i % 8);
    bist_read_address = 9'(100 + i);
    next_cycle();
  end
  bist_write_enable = 1'b0;
  bist_read_enable = 1'b0;
  scan_enable = 1'b0;
  repeat (4)
    next_cycle();
  bist_write(8'hFF, 300, 32'h5CA0_0300);
  requests.delete();
  for (int m = 0; m < 8; m++)
    requests.push_back({4'(m), 9'(7*m + 3)});
  bist_reads(requests);
  for (int m = 0; m < 8; m++)
    if (bist_results[m] !== held_word(m))
      fail($sformatf("macro %0d: a BIST read in scan returns %h, but B_DOUT must hold %h, the word read before scan",
                     m, bist_results[m], held_word(m)));
  $display("cycle %0d: BIST reads in scan return the words held on B_DOUT", cycle_number);

  // Leave BIST, shift a while longer, then end scan under reset
  bist_enable = 1'b0;
  scan_enable = 1'b1;
  repeat (20) begin
    enable = !enable;
    next_cycle();
  end
  scan_enable = 1'b0;
  enable = 1'b1;
  rst_n = 1'b0;
  next_cycle();
  scan_mode = 1'b0;
  $display("cycle %0d: scan_mode low after %0d cycles, with rst_n low", cycle_number, cycle_number - first_scan_cycle);
  apply_reset(2);

  // Enter BIST in the first cycle after reset and read every word back
  next_cycle();
  bist_enable = 1'b1;
  repeat (3)
    next_cycle();
  requests.delete();
  for (int l = 0; l < 8; l++)
    requests.push_back({4'(8 + l), 9'd0});
  bist_reads(requests);
  for (int l = 0; l < 8; l++)
    pointer[l] = int'(bist_results[l][8:0]);
  $display("cycle %0d: reading back every word above the write pointers, link 0 at %0d", cycle_number, pointer[0]);
  for (int m = 0; m < 8; m++) begin
    requests.delete();
    for (int a = 0; a < 512; a++)
      requests.push_back({4'(m), 9'(a)});
    bist_reads(requests);
    changed = 0;
    for (int a = pointer[m]; a < 512; a++) begin
      logic [31:0] want = a == 511 ? held_word(m) : fill_word(a);
      if (bist_results[a] !== want) begin
        if (changed < 3)
          fail($sformatf("macro %0d word %0d reads %h after scan, %h before it", m, a, bist_results[a], want));
        changed++;
      end
    end
    if (changed > 0)
      fail($sformatf("macro %0d: %0d words changed in scan", m, changed));
  end
  if (errors == 0)
    $display("cycle %0d: every macro kept its words through scan", cycle_number);

  // Go on with the ports idle, as at the start of a run
  bist_enable = 1'b0;
  enable = 1'b0;
  $display("cycle %0d: functional run after scan", cycle_number);
  run_candidate_reset();
endtask
