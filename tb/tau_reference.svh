// Cycle reference of the block ports

localparam int FLIGHT = 32;
localparam int FULL_COUNT = 42;
localparam int ALIVE = 0;
localparam int DEAD = 1;
localparam int OPTIONAL = 2;
localparam int UNJUDGED = 3;

// Reset and port registers
bit          sync_first;
bit          sync_second;
logic [31:0] ingress_data [8];
bit          ingress_valid [8];
bit          ingress_start [8];
bit          enable_q;
bit          bist_enable_q;
bit          bist_mode;
bit          bist_mode_delayed;

// BIST port
bit          request_write;
logic [7:0]  request_write_select;
logic [8:0]  request_write_address;
logic [31:0] request_write_data;
bit          request_read;
logic [3:0]  request_read_select;
logic [8:0]  request_read_address;
bit          macro_read_pending;
logic [31:0] macro_read_value;
bit          macro_read_known;
bit          capture_pending;
logic [31:0] capture_value;
bit          capture_known;
logic [31:0] expected_bist_data;
bit          expected_bist_known;

// Write side
int          write_frame [8];
int          write_word [8];
bit          framed [8];
int          boundaries [8];
logic [8:0]  captured_pointer [8];
bit          captured_known;
logic [31:0] memory [8][512];
bit          memory_known [8][512];

// Read side
settings_t   reference_settings;
bit          aligned;
int          read_pointer [8];
bit          launch_pending;
int          launch_address [8];
int          launch_row;
int          launch_crossing;
int          last_config_edge;
int          last_delay_edge;

// Crossings in flight, by launch edge
bit          flight_used [FLIGHT];
int          flight_edge [FLIGHT];
crossing_t   flight_rows [FLIGHT];
int          flight_rows_read [FLIGHT];
int          flight_state [FLIGHT];

// Expected outputs of the current cycle
int          expected_cand_mode;
logic [3:0]  expected_cand_valid;
logic [127:0] expected_cand_data;

function automatic settings_t reset_settings();
  settings_t s;
  s = '0;
  for (int l = 0; l < 8; l++)
    s.delay[l] = 6'd1;
  return s;
endfunction

function automatic void reference_reset();
  for (int l = 0; l < 8; l++) begin
    ingress_valid[l] = 0;
    ingress_start[l] = 0;
    write_frame[l] = 169;
    write_word[l] = 2;
    framed[l] = 0;
    boundaries[l] = 0;
  end
  enable_q = 0;
  request_write = 0;
  request_read = 0;
  macro_read_pending = 0;
  capture_pending = 0;
  expected_bist_data = '0;
  expected_bist_known = 1;
  captured_known = 0;
  reference_settings = reset_settings();
  aligned = 0;
  launch_pending = 0;
  for (int i = 0; i < FLIGHT; i++)
    flight_used[i] = 0;
endfunction

// Follow the asynchronous assertion of the reset
// A pulse that ends before the next edge still resets the block, so the synchronizer and the outputs
// that clear at the assertion are cleared here and not at the edge.
always @(negedge rst_n) begin
  sync_first = 0;
  sync_second = 0;
  expected_cand_mode = ALIVE;
  expected_cand_valid = '0;
  expected_bist_data = '0;
  expected_bist_known = 1;
end

// Decode one configuration word of link 0
function automatic void reference_configure(logic [31:0] word, int edge_index);
  int target = int'(word[29:28]);
  int address = int'(word[27:16]);
  logic [15:0] data = word[15:0];
  int tree = address / 32;
  int offset = address % 32;

  if (target == 0 && address < 256) begin
    if (address >= 'hC0 && address < 'hC6) begin
      reference_settings.k[address - 'hC0] = data[9:0];
      last_config_edge = edge_index;
    end
    else if (tree < 6 && offset < 7) begin
      reference_settings.threshold[tree][offset] = data;
      last_config_edge = edge_index;
    end
    else if (tree < 6 && offset >= 8 && offset < 15) begin
      reference_settings.select[tree][offset - 8] = data[2:0];
      last_config_edge = edge_index;
    end
    else if (tree < 6 && offset >= 16 && offset < 24) begin
      reference_settings.leaf[tree][offset - 16] = data[7:0];
      last_config_edge = edge_index;
    end
  end
  if (target == 1 && address < 8) begin
    reference_settings.delay[address] = data[5:0];
    last_delay_edge = edge_index;
  end
  if (target == 1 && address == 'h10) begin
    reference_settings.min_score = data[11:0];
    last_config_edge = edge_index;
  end
endfunction

// Mark the crossings that a clear of the alignment reaches
function automatic void reference_clear(int edge_index, bit freeze);
  for (int i = 0; i < FLIGHT; i++) begin
    int age;
    if (!flight_used[i] || flight_state[i] == DEAD)
      continue;
    age = edge_index - flight_edge[i];
    if (freeze && age <= 19)
      flight_state[i] = DEAD;
    // A clear other than a freeze reaches the collector a cycle or two late, so a crossing about to leave may still leave.
    else if (!freeze && age <= 16)
      flight_state[i] = DEAD;
    else if (!freeze && age <= 20 && flight_state[i] == ALIVE)
      flight_state[i] = OPTIONAL;
  end
endfunction

// Advance the reference by one clock edge
task automatic reference_edge(int edge_index);
  bit in_reset;
  bit guard;
  bit write_stop;
  bit bist_active;
  bit link0_boundary;
  bit counts_full;
  bit unframe_event;
  int next_frame [8];
  int next_word [8];
  int old_boundaries [8];
  bit old_framed0;

  in_reset = !rst_n || !sync_second;
  sync_second = rst_n && sync_first;
  sync_first = rst_n;
  expected_cand_mode = ALIVE;
  expected_cand_valid = '0;
  expected_cand_data = '0;
  if (in_reset) begin
    reference_reset();
    // Shift the BIST mode registers in reset
    // A reset ends BIST at a clock edge, as bist_enable does, so the exit guard still holds the
    // writers off in the first cycle after a short reset.
    bist_mode_delayed = bist_mode;
    bist_mode = bist_enable_q;
    bist_enable_q = 0;
    return;
  end

  // Functional writes stay stopped through the exit guard, where every MEN pin is low.
  guard = (bist_enable_q != bist_mode) || (bist_mode != bist_mode_delayed);
  write_stop = bist_enable_q || bist_mode || bist_mode_delayed;
  bist_active = bist_enable_q || bist_mode;

  // Read the row launched at the previous edge
  if (launch_pending && enable_q) begin
    int slot = launch_crossing % FLIGHT;
    if (flight_used[slot] && flight_edge[slot] == launch_crossing) begin
      for (int l = 0; l < 8; l++) begin
        if (!memory_known[l][launch_address[l]])
          fail($sformatf("the reference read word %0d of link %0d, which was never written", launch_address[l], l));
        flight_rows[slot][launch_row][32*l +: 32] = memory[l][launch_address[l]];
      end
      flight_rows_read[slot]++;
    end
  end
  launch_pending = 0;

  // Load the BIST read data from the capture register
  if (capture_pending) begin
    expected_bist_data = capture_value;
    expected_bist_known = capture_known;
  end
  capture_pending = macro_read_pending;
  capture_value = macro_read_value;
  capture_known = macro_read_known;
  macro_read_pending = 0;

  // Perform the registered BIST requests
  // scan_mode keeps every macro idle, so nothing is read or written while it is high.
  if (bist_mode && !guard && !scan_mode) begin
    if (request_read) begin
      macro_read_pending = 1;
      if (request_read_select < 8) begin
        macro_read_value = memory[request_read_select][request_read_address];
        macro_read_known = memory_known[request_read_select][request_read_address]
                           && !(request_write && request_write_select[request_read_select]
                                && request_write_address == request_read_address);
      end
      else begin
        macro_read_value = {23'd0, captured_pointer[request_read_select - 8]};
        macro_read_known = captured_known;
      end
    end
    if (request_write)
      for (int m = 0; m < 8; m++)
        if (request_write_select[m]) begin
          memory[m][request_write_address] = request_write_data;
          memory_known[m][request_write_address] = 1;
        end
  end

  // Find the next write locations
  for (int l = 0; l < 8; l++) begin
    next_word[l] = write_word[l] == 2 ? 0 : write_word[l] + 1;
    next_frame[l] = write_word[l] == 2 ? (write_frame[l] + 1) % 170 : write_frame[l];
    old_boundaries[l] = boundaries[l];
  end
  old_framed0 = framed[0];
  link0_boundary = old_framed0 && ingress_valid[0] && ingress_start[0] && next_word[0] == 0;
  counts_full = 1;
  for (int l = 0; l < 8; l++)
    if (old_boundaries[l] < FULL_COUNT)
      counts_full = 0;

  // Write the links
  unframe_event = 0;
  for (int l = 0; l < 8; l++) begin
    logic [31:0] value;
    bit starts = ingress_valid[l] && ingress_start[l];
    if (write_stop) begin
      if (bist_enable_q && !bist_mode) begin
        captured_pointer[l] = 9'(3*next_frame[l] + next_word[l]);
        captured_known = 1;
      end
      framed[l] = 0;
      boundaries[l] = 0;
      continue;
    end
    if (!framed[l]) begin
      if (starts) begin
        write_frame[l] = (write_frame[l] + 1) % 170;
        write_word[l] = 0;
        value = ingress_data[l];
        framed[l] = 1;
        boundaries[l] = 0;
      end
      else begin
        write_frame[l] = next_frame[l];
        write_word[l] = next_word[l];
        value = ZERO_WORD;
      end
    end
    else begin
      write_frame[l] = next_frame[l];
      write_word[l] = next_word[l];
      if (starts && next_word[l] != 0) begin
        value = ZERO_WORD;
        framed[l] = 0;
        boundaries[l] = 0;
        unframe_event = 1;
      end
      else begin
        value = ingress_valid[l] ? ingress_data[l] : ZERO_WORD;
        if (starts && boundaries[l] < FULL_COUNT)
          boundaries[l]++;
      end
    end
    if (!enable_q)
      boundaries[l] = 0;
    if (!scan_mode) begin
      memory[l][3*write_frame[l] + write_word[l]] = value;
      memory_known[l][3*write_frame[l] + write_word[l]] = 1;
    end
  end

  // Align the read side and launch reads
  if (!enable_q || bist_active || unframe_event) begin
    if (aligned && enable_q)
      reference_clear(edge_index, 0);
    aligned = 0;
  end
  else if (!aligned && link0_boundary && counts_full) begin
    if (edge_index - last_delay_edge <= 3)
      fail("a delay write this close to the alignment leaves the read phase open");
    aligned = 1;
    for (int l = 0; l < 8; l++)
      read_pointer[l] = 3*((write_frame[l] - clamp_delay(reference_settings.delay[l]) + 170) % 170);
    launch_pending = 1;
  end
  else if (aligned) begin
    for (int l = 0; l < 8; l++)
      read_pointer[l] = read_pointer[l] == 509 ? 0 : read_pointer[l] + 1;
    launch_pending = 1;
  end
  if (launch_pending) begin
    for (int l = 0; l < 8; l++)
      launch_address[l] = read_pointer[l];
    launch_row = read_pointer[0] % 3;
    launch_crossing = edge_index - launch_row;
    if (launch_row == 0) begin
      int slot = edge_index % FLIGHT;
      flight_used[slot] = 1;
      flight_edge[slot] = edge_index;
      flight_rows_read[slot] = 0;
      flight_state[slot] = edge_index - last_config_edge <= 3 ? UNJUDGED : ALIVE;
    end
  end

  // Decode configuration
  // A write while crossings are in flight leaves their outcome to the timing of the write, so they go unjudged.
  if (ingress_valid[0] && ingress_data[0][31:30] == 2'd1)
    reference_configure(ingress_data[0], edge_index);
  if (last_config_edge == edge_index)
    for (int i = 0; i < FLIGHT; i++)
      if (flight_used[i] && flight_state[i] != DEAD)
        flight_state[i] = UNJUDGED;

  // Register the ports
  for (int l = 0; l < 8; l++) begin
    ingress_data[l] = link_data[32*l +: 32];
    ingress_valid[l] = link_valid[l];
    ingress_start[l] = link_frame_start[l];
  end
  enable_q = enable;
  bist_mode_delayed = bist_mode;
  bist_mode = bist_enable_q;
  bist_enable_q = bist_enable;
  request_write = bist_write_enable;
  request_write_select = bist_write_select;
  request_write_address = bist_write_address;
  request_write_data = bist_write_data;
  request_read = bist_read_enable;
  request_read_select = bist_read_select;
  request_read_address = bist_read_address;

  // Drop the crossings that a frozen cycle reaches
  if (!enable_q)
    reference_clear(edge_index, 1);

  // Release the crossing due in this cycle
  for (int i = 0; i < FLIGHT; i++) begin
    if (!flight_used[i] || flight_edge[i] + 19 != edge_index)
      continue;
    flight_used[i] = 0;
    if (flight_state[i] == DEAD || flight_rows_read[i] != 3)
      continue;
    classify(flight_rows[i], reference_settings, expected_cand_data, expected_cand_valid);
    expected_cand_mode = flight_state[i];
  end
endtask
