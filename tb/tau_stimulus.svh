// Link traffic and configuration

localparam int CROSSINGS = 1024;

crossing_t   stimulus [CROSSINGS];
settings_t   test_settings;

bit          engine_on;
int          engine_cycle;
int          skew [8];
int          gap_first [8];
int          gap_last [8];
int          slip_word [8];
int          stray_word [8];
int          unframed_until [8];
int          driven_word [8];
int          previous_word [8];
bit          replay_mode;
logic [31:0] config_queue [$];

function automatic logic [31:0] config_word(int target, int address, int data);
  return {2'b01, 2'(target), 12'(address), 16'(data)};
endfunction

// Drive every link for the coming cycle
always @(posedge clk) begin
  #(period_ns * 0.2);
  if (!replay_mode) begin
    for (int l = 0; l < 8; l++) begin
      int u;
      int c;
      int w;
      logic [31:0] junk;
      u = engine_cycle - skew[l];
      junk = {2'b00, 30'($urandom)} | 32'h3FF0_0000;
      previous_word[l] = driven_word[l];
      driven_word[l] = -1;
      if (engine_on && u >= 0 && u == slip_word[l]) begin
        skew[l]++;
        slip_word[l] = -1;
        u = -1;
      end
      if (!engine_on || u < 0) begin
        link_valid[l] = 1'b0;
        link_frame_start[l] = 1'b0;
        link_data[32*l +: 32] = junk;
      end
      else begin
        c = (u / 3) % CROSSINGS;
        w = u % 3;
        link_valid[l] = 1'b1;
        link_frame_start[l] = w == 0;
        // Send a configuration word again as a reserved word, so a crossing sent twice writes nothing twice
        if (l == 0 && stimulus[c][w][31:30] == 2'd1)
          stimulus[c][w][31:30] = 2'd2;
        link_data[32*l +: 32] = stimulus[c][w][32*l +: 32];
        driven_word[l] = u;
        if (u >= gap_first[l] && u <= gap_last[l]) begin
          link_valid[l] = 1'b0;
          link_frame_start[l] = 1'b0;
          link_data[32*l +: 32] = junk;
          stimulus[c][w][32*l +: 32] = ZERO_WORD;
        end
        // A misplaced frame start unframes the link, which writes zero words to the end of the frame
        if (u == stray_word[l]) begin
          link_frame_start[l] = 1'b1;
          unframed_until[l] = 3*(u / 3) + 2;
        end
        if (u >= stray_word[l] && u <= unframed_until[l])
          stimulus[c][w][32*l +: 32] = ZERO_WORD;
      end
    end
    if (config_queue.size() > 0) begin
      link_data[31:0] = config_queue.pop_front();
      link_valid[0] = 1'b1;
      if (driven_word[0] >= 0)
        stimulus[(driven_word[0] / 3) % CROSSINGS][driven_word[0] % 3][31:0] = link_data[31:0];
    end
    if (engine_on)
      engine_cycle++;
  end
end

// Queue a whole configuration, with writes that must be ignored
task automatic send_settings(settings_t s);
  for (int t = 0; t < 6; t++) begin
    for (int n = 0; n < 7; n++) begin
      config_queue.push_back(config_word(0, 32*t + n, s.threshold[t][n]));
      config_queue.push_back(config_word(0, 32*t + 8 + n, {13'($urandom), s.select[t][n]}));
    end
    for (int j = 0; j < 8; j++)
      config_queue.push_back(config_word(0, 32*t + 16 + j, {8'($urandom), s.leaf[t][j]}));
  end
  for (int i = 0; i < 6; i++)
    config_queue.push_back(config_word(0, 'hC0 + i, {6'($urandom), s.k[i]}));
  for (int l = 0; l < 8; l++)
    config_queue.push_back(config_word(1, l, {10'($urandom), s.delay[l]}));
  config_queue.push_back(config_word(1, 'h10, {4'($urandom), s.min_score}));

  // Push writes outside both maps
  config_queue.push_back(config_word(0, 'h100, 16'h7FFF));
  config_queue.push_back(config_word(0, 'h107, 16'h8000));
  config_queue.push_back(config_word(0, 'h0C6, 16'h03FF));
  config_queue.push_back(config_word(0, 'h007, 16'h7FFF));
  config_queue.push_back(config_word(0, 'h00F, 16'h0007));
  config_queue.push_back(config_word(0, 'h01F, 16'h007F));
  config_queue.push_back(config_word(2, 'h000, 16'h7FFF));
  config_queue.push_back(config_word(3, 'h010, 16'h07FF));
  config_queue.push_back(config_word(1, 'h008, 16'h0005));
  config_queue.push_back(config_word(1, 'h011, 16'h0800));
  config_queue.push_back(config_word(1, 'h110, 16'h0800));
  config_queue.push_back(config_word(1, 'h100, 16'h0029));
  test_settings = s;
  while (config_queue.size() != 0)
    @(posedge clk);
  repeat (2) @(posedge clk);
endtask

task automatic send_delays(settings_t s);
  for (int l = 0; l < 8; l++)
    config_queue.push_back(config_word(1, l, s.delay[l]));
  test_settings.delay = s.delay;
  while (config_queue.size() != 0)
    @(posedge clk);
  repeat (2) @(posedge clk);
endtask

// Delays that bring every link back to the crossing of link 0
function automatic void match_delays(inout settings_t s, input int delay0);
  for (int l = 0; l < 8; l++) begin
    int lag = skew[l] - skew[0];
    int crossings = lag >= 0 ? (lag + 2) / 3 : -((-lag) / 3);
    s.delay[l] = 6'(delay0 - crossings);
  end
endfunction

function automatic settings_t random_settings(int min_score);
  /* verilator no_inline_task */
  settings_t s;
  s = '0;
  for (int t = 0; t < 6; t++) begin
    for (int n = 0; n < 7; n++) begin
      int feature = $urandom_range(7, 0);
      int threshold;
      if (feature < 3)
        threshold = int'($urandom_range(6000, 0)) - 3000;
      else if (feature < 7)
        threshold = $urandom_range(12000, 0);
      else
        threshold = $urandom_range(400, 0);
      s.select[t][n] = 3'(feature);
      s.threshold[t][n] = 16'(threshold);
    end
    for (int j = 0; j < 8; j++)
      s.leaf[t][j] = 8'($urandom);
  end
  s.k[0] = 10'($urandom_range(1023, 300));
  s.k[1] = 10'($urandom_range(900, 100));
  s.k[2] = 10'($urandom_range(1023, 0));
  s.k[3] = 10'($urandom_range(600, 0));
  s.k[4] = 10'($urandom_range(300, 50));
  s.k[5] = 10'($urandom_range(1023, 300));
  s.min_score = 12'(min_score);
  return s;
endfunction

// Crossing contents
typedef int grid_t [6][3][4];

function automatic crossing_t pack_crossing(grid_t et);
  /* verilator no_inline_task */
  crossing_t rows;
  for (int r = 0; r < 3; r++)
    for (int l = 0; l < 8; l++) begin
      logic [31:0] word = '0;
      for (int s = 0; s < 3; s++) begin
        int i = 3*l + s;
        word[10*s +: 10] = 10'(et[i/4][r][i%4]);
      end
      rows[r][32*l +: 32] = word;
    end
  return rows;
endfunction

function automatic void clear_grid(output grid_t et);
  /* verilator no_inline_task */
  for (int c = 0; c < 6; c++)
    for (int r = 0; r < 3; r++)
      for (int layer = 0; layer < 4; layer++)
        et[c][r][layer] = 0;
endfunction

function automatic void add_tau(inout grid_t et, input int c, input int r, input int peak);
  /* verilator no_inline_task */
  for (int dc = -1; dc <= 1; dc++)
    for (int dr = -1; dr <= 1; dr++) begin
      int cc = c + dc;
      int rr = r + dr;
      int share = (dc == 0 && dr == 0) ? 1 : (dr == 0 ? 3 : 5);
      if (cc < 0 || cc > 5 || rr < 0 || rr > 2)
        continue;
      et[cc][rr][0] = et[cc][rr][0] + peak / (2*share);
      et[cc][rr][1] = et[cc][rr][1] + peak / share;
      et[cc][rr][2] = et[cc][rr][2] + peak / (4*share);
      et[cc][rr][3] = et[cc][rr][3] + peak / (8*share);
    end
  for (int cc = 0; cc < 6; cc++)
    for (int rr = 0; rr < 3; rr++)
      for (int layer = 0; layer < 4; layer++)
        if (et[cc][rr][layer] > 1023)
          et[cc][rr][layer] = 1023;
endfunction

// Noise and one to three taus, with a few words of other types
function automatic crossing_t random_crossing();
  /* verilator no_inline_task */
  grid_t et;
  crossing_t rows;
  clear_grid(et);
  for (int c = 0; c < 6; c++)
    for (int r = 0; r < 3; r++)
      for (int layer = 0; layer < 4; layer++)
        if ($urandom_range(99, 0) < 30)
          et[c][r][layer] = $urandom_range(12, 0);
  repeat ($urandom_range(3, 1))
    add_tau(et, $urandom_range(5, 0), $urandom_range(2, 0), $urandom_range(900, 60));
  rows = pack_crossing(et);
  for (int r = 0; r < 3; r++)
    for (int l = 0; l < 8; l++)
      if ($urandom_range(99, 0) < 2)
        rows[r][32*l + 30 +: 2] = l == 0 ? 2'($urandom_range(3, 2)) : 2'($urandom_range(3, 1));
  return rows;
endfunction

function automatic void fill_random(int first, int count);
  for (int c = first; c < first + count; c++)
    stimulus[c % CROSSINGS] = random_crossing();
endfunction

// Start the links so that link 0 sends crossing first in the next cycle
task automatic start_links(int first);
  engine_cycle = 3*first + skew[0];
  engine_on = 1;
endtask

task automatic next_cycle();
  @(posedge clk);
  #(period_ns * 0.3);
endtask

// Wait for link 0 to send word 0 of a crossing
task automatic wait_crossing(int crossing);
  if (driven_word[0] > 3*crossing) begin
    fail($sformatf("crossing %0d was sent before its check began", crossing));
    return;
  end
  while (driven_word[0] != 3*crossing)
    next_cycle();
endtask
