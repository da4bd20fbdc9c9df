// Tau crossing contents and settings

function automatic settings_t random_settings(int min_score);
`ifndef TAU_INLINE_FUNCTIONS
  /* verilator no_inline_task */
`endif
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
`ifndef TAU_INLINE_FUNCTIONS
  /* verilator no_inline_task */
`endif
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
`ifndef TAU_INLINE_FUNCTIONS
  /* verilator no_inline_task */
`endif
  for (int c = 0; c < 6; c++)
    for (int r = 0; r < 3; r++)
      for (int layer = 0; layer < 4; layer++)
        et[c][r][layer] = 0;
endfunction

function automatic void add_tau(inout grid_t et, input int c, input int r, input int peak);
`ifndef TAU_INLINE_FUNCTIONS
  /* verilator no_inline_task */
`endif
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
`ifndef TAU_INLINE_FUNCTIONS
  /* verilator no_inline_task */
`endif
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
