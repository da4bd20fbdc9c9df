// Tau tile testbench

`timescale 1ns/1ps

module tau_tile_tb;

  localparam int WATCHDOG_CYCLES = 30000;
  localparam int CROSSINGS = 256;
  localparam int HISTORY = 32;
  localparam int IDLE = -1;
  localparam int POOL = 64;

  real          period_ns = 8.3167;
  string        test_name;
  int           errors = 0;
  int           cycle_number = -1;
  int           judged_rows = 0;
  int           judged_seeds = 0;
  bit           checking = 1'b0;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         enable = 1'b0;
  logic [255:0] row_data = '0;
  logic         row_valid = 1'b0;
  logic [1:0]   row_index = '0;
  logic         cfg_write = 1'b0;
  logic [7:0]   cfg_address = '0;
  logic [15:0]  cfg_data = '0;
  logic [2:0]   tile_column = '0;
  logic [31:0]  seed_data;
  logic         seed_valid;
  logic         scan_enable = 1'b0;
  logic         scan_mode = 1'b0;
  logic [1:0]   scan_in = '0;
  logic [1:0]   scan_out;

  task automatic fail(string message);
    errors++;
    if (errors <= 25)
      $display("ERROR cycle %0d: %s", cycle_number, message);
  endtask

  // Inline the shared functions, because Verilator can misplace the declarations of uninlined
  // functions in a long process that it splits, and the build then fails.
  `define TAU_INLINE_FUNCTIONS
  `include "tau_classify.svh"
  `include "tau_crossings.svh"

  tau_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (enable),
    .row_data    (row_data),
    .row_valid   (row_valid),
    .row_index   (row_index),
    .cfg_write   (cfg_write),
    .cfg_address (cfg_address),
    .cfg_data    (cfg_data),
    .tile_column (tile_column),
    .seed_data   (seed_data),
    .seed_valid  (seed_valid),
    .scan_enable (scan_enable),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Crossings and the rows waiting to be taken
  crossing_t    content [CROSSINGS];
  bit           content_valid [CROSSINGS];
  int           sent_crossings;
  int           row_queue [$];
  int           driven_row;
  logic [15:0]  write_queue [$];
  logic [7:0]   write_address_queue [$];

  // Draw crossings and settings before the runs
  crossing_t    random_pool [POOL];
  crossing_t    quiet_pool [POOL];
  crossing_t    ring_pool [6][POOL];
  crossing_t    rising_pool [6];
  settings_t    settings_pool [6];

  initial begin
    for (int i = 0; i < POOL; i++) begin
      random_pool[i] = random_crossing();
      quiet_pool[i] = quiet_crossing();
      for (int column = 0; column < 6; column++)
        ring_pool[column][i] = ring_crossing(column);
    end
    for (int column = 0; column < 6; column++) begin
      rising_pool[column] = rising_crossing(column);
      settings_pool[column] = random_settings(0);
    end
  end

  function automatic crossing_t any_crossing();
    return random_pool[$urandom_range(POOL - 1, 0)];
  endfunction

  // Reference of the tile registers
  settings_t    tile_settings;
  int           taken_count;
  int           taken_row [HISTORY];
  bit           taken_judged [HISTORY];
  bit           expect_known;
  bit           expect_valid;
  bit           expect_data_known;
  logic [31:0]  expect_data;

  // Mark the rows whose stages meet a register write
  function automatic void unjudge_in_flight();
    for (int n = taken_count - 9; n <= taken_count; n++)
      if (n >= 0)
        taken_judged[n % HISTORY] = 0;
  endfunction

  // Work out the seed of a taken row
  function automatic void expect_row(int n);
    logic [17:0][31:0] words;
    logic [17:0] valids;
    int item;
    int index;

    expect_known = 1;
    expect_valid = 0;
    expect_data_known = 0;
    if (n < 0)
      return;
    item = taken_row[n % HISTORY];
    if (!taken_judged[n % HISTORY]) begin
      expect_known = 0;
      return;
    end
    if (item == IDLE || !content_valid[(item / 3) % CROSSINGS])
      return;
    score_seeds(content[(item / 3) % CROSSINGS], tile_settings, words, valids);
    index = 6*(item % 3) + int'(tile_column);
    expect_valid = valids[index];
    expect_data_known = 1;
    expect_data = words[index];
  endfunction

  // Advance the reference by one clock edge
  // A row taken at the n-th enabled edge after reset leaves after the (n + 8)-th.
  always @(posedge clk) begin
    cycle_number++;
    if (cycle_number == WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: run %s did not end", test_name));
      finish_run();
    end
    if (!rst_n) begin
      taken_count = 0;
      tile_settings = '0;
      expect_known = 1;
      expect_valid = 0;
      expect_data_known = 0;
    end
    else begin
      if (cfg_write) begin
        apply_write(cfg_address, cfg_data);
        unjudge_in_flight();
      end
      if (enable) begin
        taken_row[taken_count % HISTORY] = driven_row;
        taken_judged[taken_count % HISTORY] = cfg_write ? 1'b0 : 1'b1;
        if (driven_row != IDLE)
          void'(row_queue.pop_front());
        taken_count++;
        expect_row(taken_count - 9);
      end
    end
  end

  function automatic void apply_write(logic [7:0] address, logic [15:0] data);
    int tree = int'(address) / 32;
    int offset = int'(address) % 32;
    if (address >= 8'hC0 && address < 8'hC6)
      tile_settings.k[address - 8'hC0] = data[9:0];
    else if (tree < TILE_TREES && offset < 7)
      tile_settings.threshold[tree][offset] = data;
    else if (tree < TILE_TREES && offset >= 8 && offset < 15)
      tile_settings.select[tree][offset - 8] = data[2:0];
    else if (tree < TILE_TREES && offset >= 16 && offset < 24)
      tile_settings.leaf[tree][offset - 16] = data[7:0];
  endfunction

  // Drive the row and register ports for the coming cycle
  // Frozen cycles and cycles in reset carry junk, which the tile must not take.
  always @(posedge clk) begin
    #(period_ns * 0.4);
    if (enable && rst_n && row_queue.size() > 0) begin
      int item = row_queue[0];
      driven_row = item;
      row_data = content[(item / 3) % CROSSINGS][item % 3];
      row_valid = content_valid[(item / 3) % CROSSINGS];
      row_index = 2'(item % 3);
    end
    else begin
      driven_row = IDLE;
      row_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      row_valid = !enable || !rst_n ? 1'($urandom) : 1'b0;
      row_index = 2'($urandom_range(2, 0));
    end
    cfg_write = 1'b0;
    if (rst_n && write_queue.size() > 0) begin
      cfg_write = 1'b1;
      cfg_address = write_address_queue.pop_front();
      cfg_data = write_queue.pop_front();
    end
  end

  // Compare the outputs of the cycle
  always @(negedge clk) begin
    if (!checking) begin
    end
    else if (!rst_n) begin
      if (seed_valid !== 1'b0)
        fail($sformatf("seed_valid %b in reset", seed_valid));
    end
    else if (expect_known) begin
      if (seed_valid !== expect_valid)
        fail($sformatf("seed_valid %b, reference %b (seed word %h, reference %h)", seed_valid, expect_valid,
                       seed_data, expect_data));
      else if (expect_data_known && seed_data !== expect_data)
        fail($sformatf("seed word %h, reference %h", seed_data, expect_data));
      if (expect_data_known)
        judged_rows++;
      if (expect_valid)
        judged_seeds++;
    end
  end

  task automatic next_cycle();
    @(posedge clk);
    #(period_ns * 0.3);
  endtask

  // Queue one crossing of three rows
  task automatic send(crossing_t rows, bit valid);
    content[sent_crossings % CROSSINGS] = rows;
    content_valid[sent_crossings % CROSSINGS] = valid;
    for (int r = 0; r < 3; r++)
      row_queue.push_back(3*sent_crossings + r);
    sent_crossings++;
  endtask

  task automatic drain();
    while (row_queue.size() > 0)
      next_cycle();
  endtask

  // Queue a whole configuration, with writes that must be ignored
  task automatic send_settings(settings_t s);
    for (int t = 0; t < TILE_TREES; t++) begin
      for (int n = 0; n < 7; n++) begin
        queue_write(8'(32*t + n), s.threshold[t][n]);
        queue_write(8'(32*t + 8 + n), {13'($urandom), s.select[t][n]});
      end
      for (int j = 0; j < 8; j++)
        queue_write(8'(32*t + 16 + j), {8'($urandom), s.leaf[t][j]});
    end
    for (int i = 0; i < 6; i++)
      queue_write(8'('hC0 + i), {6'($urandom), s.k[i]});
    queue_write(8'(32*TILE_TREES), 16'h7FFF);
    queue_write(8'(32*TILE_TREES + 16), 16'h0080);
    queue_write(8'h07, 16'h7FFF);
    queue_write(8'h1F, 16'h007F);
    queue_write(8'hC6, 16'h03FF);
    queue_write(8'hFF, 16'hFFFF);
  endtask

  function automatic void queue_write(logic [7:0] address, logic [15:0] data);
    write_address_queue.push_back(address);
    write_queue.push_back(data);
  endfunction

  // Seed at the tile column with a back-layer ring two columns away
  function automatic crossing_t ring_crossing(int column);
    grid_t et;
    int row = $urandom_range(2, 0);
    int outer = column + 2 <= 5 ? column + 2 : column - 2;
    clear_grid(et);
    et[column][row][0] = $urandom_range(300, 0);
    et[column][row][1] = $urandom_range(900, 300);
    et[column][row][2] = $urandom_range(300, 0);
    for (int r = 0; r < 3; r++)
      et[outer][r][2] = $urandom_range(350, 100);
    if ($urandom_range(1, 0) == 1 && column - 2 >= 0 && column + 2 <= 5)
      for (int r = 0; r < 3; r++)
        et[column - 2][r][2] = $urandom_range(250, 0);
    return pack_crossing(et);
  endfunction

  // Middle-layer Et rising down the tile column, so that each row beats the row above
  function automatic crossing_t rising_crossing(int column);
    grid_t et;
    clear_grid(et);
    for (int r = 0; r < 3; r++) begin
      et[column][r][1] = 200 + 250*r;
      et[column][r][0] = 40;
    end
    return pack_crossing(et);
  endfunction

  // Noise, with a tau in the bottom row only
  function automatic crossing_t quiet_crossing();
    grid_t et;
    clear_grid(et);
    for (int c = 0; c < 6; c++)
      for (int layer = 0; layer < 4; layer++)
        et[c][0][layer] = $urandom_range(12, 0);
    add_tau(et, $urandom_range(5, 0), 2, $urandom_range(900, 60));
    return pack_crossing(et);
  endfunction

  // Reset for some cycles, with the column changed inside
  // The top holds enable low through reset, since its enable register is reset.
  task automatic reset_tile(int cycles, int column, bit first_cycle);
    rst_n = 1'b0;
    enable = 1'b0;
    write_queue.delete();
    write_address_queue.delete();
    row_queue.delete();
    checking = 1'b1;
    repeat (cycles)
      next_cycle();
    tile_column = 3'(column);
    next_cycle();
    rst_n = 1'b1;
    if (!first_cycle)
      next_cycle();
    enable = 1'b1;
  endtask

  // Freeze for some cycles
  task automatic freeze(int cycles);
    enable = 1'b0;
    repeat (cycles)
      next_cycle();
    enable = 1'b1;
  endtask

  // Wait until the tile has taken one row of a crossing
  task automatic wait_taken(int crossing, int row);
    while (row_queue.size() > 0 && row_queue[0] <= 3*crossing + row)
      next_cycle();
  endtask

  // Random traffic in every column
  task automatic run_traffic();
    settings_t settings;
    int crossing;

    for (int column = 0; column < 6; column++) begin
      $display("cycle %0d: column %0d", cycle_number, column);
      reset_tile(2 + column % 2, column, column % 2 == 0);

      // Reset values of the registers
      for (int i = 0; i < 4; i++)
        send(any_crossing(), 1'b1);

      // Registers written under traffic
      settings = settings_pool[column];
      send_settings(settings);
      for (int i = 0; i < 50; i++) begin
        int kind = $urandom_range(99, 0);
        if (kind < 55)
          send(any_crossing(), 1'b1);
        else if (kind < 70)
          send(any_crossing(), 1'b0);
        else
          send(ring_pool[column][$urandom_range(POOL - 1, 0)], 1'b1);
        while (row_queue.size() > 3)
          if ($urandom_range(99, 0) < 3)
            freeze($urandom_range(5, 1));
          else
            next_cycle();
      end

      // Idle rows between crossings
      repeat (3) begin
        send(any_crossing(), 1'b1);
        drain();
        repeat ($urandom_range(3, 1))
          next_cycle();
      end

      // Reset while rows are valid
      crossing = sent_crossings;
      send(rising_pool[column], 1'b1);
      send(any_crossing(), 1'b1);
      wait_taken(crossing, column % 3);
      $display("cycle %0d: reset after row %0d", cycle_number, column % 3);
    end
    reset_tile(2, 0, 1'b1);
    repeat (12)
      next_cycle();
  endtask

  // Resets at every row of a crossing, in every column
  // The rising column makes each row a seed if the tile kept it over the reset.
  task automatic run_reset();
    int crossing;

    for (int column = 0; column < 6; column++)
      for (int row = 0; row < 3; row++)
        for (int mode = 0; mode < 3; mode++) begin
          reset_tile(1 + mode, column, mode != 1);
          send(quiet_pool[$urandom_range(POOL - 1, 0)], 1'b1);
          // Write a register last, which the next reset must clear although the bus still holds it
          if (mode == 2 && column % 2 == 0) begin
            queue_write(8'h10, 16'h0055);
            queue_write(8'hC4, 16'd300);
          end
          else if (mode == 2) begin
            queue_write(8'hC4, 16'd300);
            queue_write(8'h10, 16'h0055);
          end
          send(any_crossing(), 1'b1);
          send(any_crossing(), 1'b1);
          send(any_crossing(), 1'b0);
          crossing = sent_crossings;
          send(rising_pool[column], (row + mode) % 3 != 2);
          send(any_crossing(), 1'b1);
          wait_taken(crossing, row);
          // Freeze before one reset in three
          if (mode == 1)
            freeze(1);
          $display("cycle %0d: column %0d, reset after row %0d, mode %0d", cycle_number, column, row, mode);
        end
    reset_tile(3, 5, 1'b0);
    send(quiet_pool[$urandom_range(POOL - 1, 0)], 1'b1);
    drain();
    repeat (12)
      next_cycle();
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle_number);
    $display("%s: %0d cycles, %0d rows and %0d seeds judged, %0d errors", test_name, cycle_number, judged_rows,
             judged_seeds, errors);
    if (judged_seeds < (test_name == "reset" ? 10 : 40))
      fail($sformatf("only %0d seeds were judged", judged_seeds));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Run selection
  initial begin
    sent_crossings = 0;
    driven_row = IDLE;
    taken_count = 0;
    tile_settings = '0;
    expect_known = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "traffic";
    $display("run %s, clock period %0.4f ns", test_name, period_ns);
    next_cycle();
    case (test_name)
      "traffic": run_traffic();
      "reset":   run_reset();
      default:   fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
