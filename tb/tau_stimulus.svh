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
int          unlocked_word [8];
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
        // A link out of lock sends a wrong word in place of the crossing's, which stays as sent
        if (u == unlocked_word[l])
          link_data[32*l +: 32] = 32'h3FFF_FFFF;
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
