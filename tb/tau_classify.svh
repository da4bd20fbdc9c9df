// Crossing classification reference

// Must equal the default TREES of tau_tile, because the bench overrides no parameter.
localparam int TILE_TREES = 4;

localparam logic [31:0] ZERO_WORD = 32'h8000_0000;

typedef struct packed {
  logic [5:0][6:0][15:0] threshold;
  logic [5:0][6:0][2:0]  select;
  logic [5:0][7:0][7:0]  leaf;
  logic [5:0][9:0]       k;
  logic [7:0][5:0]       delay;
  logic [11:0]           min_score;
} settings_t;

typedef logic [2:0][255:0] crossing_t;

function automatic longint saturate16(longint value);
  return value > 65535 ? 65535 : value;
endfunction

function automatic longint saturate_signed16(longint value);
  if (value > 32767)
    return 32767;
  if (value < -32768)
    return -32768;
  return value;
endfunction

function automatic longint clip15(longint value);
  return value > 32767 ? 32767 : value;
endfunction

function automatic int clamp_delay(logic [5:0] value);
  if (value == 0)
    return 1;
  if (value > 41)
    return 41;
  return int'(value);
endfunction

// Score the 18 seeds of one crossing
function automatic void score_seeds(input crossing_t rows, input settings_t settings,
                                    output logic [17:0][31:0] seed_word, output logic [17:0] seed_valid);
  // Keep one copy of this loop nest, since Verilator would otherwise expand it at every call.
`ifndef TAU_INLINE_FUNCTIONS
  /* verilator no_inline_task */
`endif
  int et [6][3][4];
  longint sum_core [4];
  longint sum_wide [3];
  longint core, wide, hadronic, total;
  longint difference;
  longint feature [8];
  longint k [6];
  int seed_et;
  int score;
  int node;
  bit right;
  bit maximum;
  logic [31:0] word;

  for (int i = 0; i < 6; i++)
    k[i] = longint'(settings.k[i]);

  // Unpack supercell Et
  for (int r = 0; r < 3; r++)
    for (int l = 0; l < 8; l++) begin
      word = rows[r][32*l +: 32];
      for (int s = 0; s < 3; s++) begin
        int i = 3*l + s;
        et[i/4][r][i%4] = word[31:30] == 2'd0 ? int'(word[10*s +: 10]) : 0;
      end
    end

  for (int r = 0; r < 3; r++)
    for (int c = 0; c < 6; c++) begin
      int index = 6*r + c;

      // Sum the windows
      for (int layer = 0; layer < 4; layer++)
        sum_core[layer] = 0;
      for (int layer = 0; layer < 3; layer++)
        sum_wide[layer] = 0;
      for (int dr = -1; dr <= 1; dr++)
        for (int dc = -2; dc <= 2; dc++) begin
          int rr = r + dr;
          int cc = c + dc;
          if (rr < 0 || rr > 2 || cc < 0 || cc > 5)
            continue;
          for (int layer = 0; layer < 3; layer++)
            sum_wide[layer] += et[cc][rr][layer];
          if (dc >= -1 && dc <= 1)
            for (int layer = 0; layer < 4; layer++)
              sum_core[layer] += et[cc][rr][layer];
        end

      // Weight and saturate
      core = saturate16(10*sum_core[0] + 8*sum_core[1] + 14*sum_core[2]);
      wide = saturate16(10*sum_wide[0] + 8*sum_wide[1] + 14*sum_wide[2]);
      hadronic = saturate16(11*sum_core[3]);
      total = saturate16(core + hadronic);
      seed_et = et[c][r][1];

      // Form the features
      difference = (wide - core)*k[4] - core*k[5];
      feature[0] = saturate_signed16((core*k[0] - wide*k[1]) >>> 10);
      feature[1] = saturate_signed16((hadronic*k[2] - total*k[3]) >>> 10);
      feature[2] = saturate_signed16(difference >>> 10);
      feature[3] = clip15(core);
      feature[4] = clip15(wide);
      feature[5] = clip15(hadronic);
      feature[6] = clip15(total);
      feature[7] = seed_et;

      // Walk the trees
      score = 0;
      for (int t = 0; t < TILE_TREES; t++) begin
        node = 0;
        for (int depth = 0; depth < 3; depth++) begin
          right = feature[settings.select[t][node]] > longint'($signed(settings.threshold[t][node]));
          if (depth < 2)
            node = right ? 2*node + 2 : 2*node + 1;
        end
        score += int'($signed(settings.leaf[t][2*(node - 3) + (right ? 1 : 0)]));
      end

      // Test the local maximum
      maximum = 1;
      for (int dr = -1; dr <= 1; dr++)
        for (int dc = -1; dc <= 1; dc++) begin
          int rr = r + dr;
          int cc = c + dc;
          if ((dr == 0 && dc == 0) || rr < 0 || rr > 2 || cc < 0 || cc > 5)
            continue;
          if (6*rr + cc < index ? !(seed_et > et[cc][rr][1]) : !(seed_et >= et[cc][rr][1]))
            maximum = 0;
        end

      seed_valid[index] = maximum && difference <= 0 && seed_et > 0;
      seed_word[index] = {12'(score), 15'(clip15(total)), 5'(index)};
    end
endfunction

// Rank the qualifying seeds into the four candidate slots
function automatic void classify(input crossing_t rows, input settings_t settings,
                                 output logic [127:0] data, output logic [3:0] valid);
`ifndef TAU_INLINE_FUNCTIONS
  /* verilator no_inline_task */
`endif
  logic [17:0][31:0] seed_word;
  logic [17:0] seed_valid;
  bit taken [18];
  int best;

  score_seeds(rows, settings, seed_word, seed_valid);
  data = '0;
  valid = '0;
  for (int i = 0; i < 18; i++)
    taken[i] = 0;
  for (int slot = 0; slot < 4; slot++) begin
    best = -1;
    for (int i = 0; i < 18; i++) begin
      if (!seed_valid[i] || taken[i])
        continue;
      if ($signed(seed_word[i][31:20]) < $signed(settings.min_score))
        continue;
      if (best < 0 || $signed(seed_word[i][31:20]) > $signed(seed_word[best][31:20]))
        best = i;
    end
    if (best >= 0) begin
      taken[best] = 1;
      data[32*slot +: 32] = seed_word[best];
      valid[slot] = 1'b1;
    end
  end
endfunction
