// Scan run testbench

`timescale 1ns/1ps

module scan_run_tb;

  localparam int  CHAINS = 16;
  localparam int  MACROS = 8;
  localparam int  WORDS = 512;
  localparam int  USED_WORDS = 510;
  localparam int  SHIFT_EDGES = 1134;
  localparam int  TRAFFIC_FRAMES = 173;
  localparam real SCAN_PERIOD = 40.0;
  localparam int  REPORT_LIMIT = 8;
  localparam logic [31:0] ZERO_WORD = 32'h8000_0000;

  // Leave scan with rst_n low for three edges
  // The synchronizer holds the reset for two edges more, and the writers then write EXIT_WORDS zero
  // words from word 0 before BIST takes over, the first at exit edge FIRST_EXIT_WRITE.
  localparam int  EXIT_RESET_EDGES = 3;
  localparam int  SYNC_EDGES = 2;
  localparam int  EXIT_WORDS = 4;
  localparam int  FIRST_EXIT_WRITE = EXIT_RESET_EDGES + SYNC_EDGES + 1;

  // Run the functional phases at 10 ns rather than 8.3167 ns
  // The cells carry no delays apart from the flop outputs, so only the order of events matters.
  localparam real FUNCTIONAL_PERIOD = 10.0;

  logic         clk = 1'b0;
  logic         running = 1'b0;
  real          period = FUNCTIONAL_PERIOD;
  logic         rst_n = 1'b0;
  logic [255:0] link_data = '0;
  logic [7:0]   link_valid = '0;
  logic [7:0]   link_frame_start = '0;
  logic         bist_enable = 1'b0;
  logic         bist_write_enable = 1'b0;
  logic         bist_read_enable = 1'b0;
  logic [7:0]   bist_write_select = '0;
  logic [8:0]   bist_write_address = '0;
  logic [8:0]   bist_read_address = '0;
  logic [31:0]  bist_write_data = '0;
  logic [3:0]   bist_read_select = '0;
  wire  [31:0]  bist_read_data;
  logic         scan_enable = 1'b0;
  logic         scan_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  tau_block dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .link_data          (link_data),
    .link_valid         (link_valid),
    .link_frame_start   (link_frame_start),
    .cand_data          (),
    .cand_valid         (),
    .enable             (1'b0),
    .bist_enable        (bist_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_write_select  (bist_write_select),
    .bist_write_address (bist_write_address),
    .bist_read_address  (bist_read_address),
    .bist_write_data    (bist_write_data),
    .bist_read_select   (bist_read_select),
    .bist_read_data     (bist_read_data),
    .scan_enable        (scan_enable),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out));

  // Probe the macro pins
  wire [MACROS-1:0]    a_clk;
  wire [MACROS-1:0]    a_men;
  wire [MACROS-1:0]    a_wen;
  wire [9*MACROS-1:0]  a_addr;
  wire [32*MACROS-1:0] a_din;
  wire [MACROS-1:0]    a_bist_en;
  wire [MACROS-1:0]    a_bist_men;
  wire [MACROS-1:0]    a_bist_wen;
  wire [9*MACROS-1:0]  a_bist_addr;
  wire [32*MACROS-1:0] a_bist_din;
  wire [MACROS-1:0]    b_men;
  wire [MACROS-1:0]    b_bist_en;
  wire [MACROS-1:0]    b_bist_men;

`define PROBE(index, sram) \
  assign a_clk[index] = sram .A_CLK; \
  assign a_men[index] = sram .A_MEN; \
  assign a_wen[index] = sram .A_WEN; \
  assign a_addr[9*index +: 9] = sram .A_ADDR; \
  assign a_din[32*index +: 32] = sram .A_DIN; \
  assign a_bist_en[index] = sram .A_BIST_EN; \
  assign a_bist_men[index] = sram .A_BIST_MEN; \
  assign a_bist_wen[index] = sram .A_BIST_WEN; \
  assign a_bist_addr[9*index +: 9] = sram .A_BIST_ADDR; \
  assign a_bist_din[32*index +: 32] = sram .A_BIST_DIN; \
  assign b_men[index] = sram .B_MEN; \
  assign b_bist_en[index] = sram .B_BIST_EN; \
  assign b_bist_men[index] = sram .B_BIST_MEN;

  `PROBE(0, dut.\u_sram0.u_macro )
  `PROBE(1, dut.\u_sram1.u_macro )
  `PROBE(2, dut.\u_sram2.u_macro )
  `PROBE(3, dut.\u_sram3.u_macro )
  `PROBE(4, dut.\u_sram4.u_macro )
  `PROBE(5, dut.\u_sram5.u_macro )
  `PROBE(6, dut.\u_sram6.u_macro )
  `PROBE(7, dut.\u_sram7.u_macro )

  // Read a word of a macro's array
  function automatic logic [31:0] array_word(int macro, int address);
    case (macro)
      0: return dut.\u_sram0.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      1: return dut.\u_sram1.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      2: return dut.\u_sram2.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      3: return dut.\u_sram3.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      4: return dut.\u_sram4.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      5: return dut.\u_sram5.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      6: return dut.\u_sram6.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      default: return dut.\u_sram7.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
    endcase
  endfunction

  // Words of the pattern
  // Link words carry type 2 in bits 31:30, so that no word on link 0 is a configuration write.
  function automatic logic [31:0] link_word(int link, int count);
    return {8'hA0 + 8'(link), 24'(count)};
  endfunction

  function automatic logic [31:0] bist_word(int macro, int address);
    return {8'hB0 + 8'(macro), 15'd0, 9'(address)};
  endfunction

  logic [31:0] expected [MACROS][WORDS];
  logic [31:0] kept [MACROS][WORDS];
  logic [MACROS-1:0] a_bist_en_reference;
  logic [MACROS-1:0] b_bist_en_reference;
  int          length [CHAINS];
  bit          inverted [CHAINS];
  logic        applied [2][CHAINS][SHIFT_EDGES + 1];
  integer      seed;
  bit          tracking = 1'b1;
  bit          after_scan = 1'b0;
  bit          in_scan = 1'b0;
  int          clocks = 0;
  int          scan_clocks = 0;
  int          pin_checks = 0;
  int          men_high = 0;
  int          bist_en_changed = 0;
  int          pattern_wrong = 0;
  int          kept_words = 0;
  int          lost = 0;
  int          untracked = 0;
  int          exit_writes [MACROS];
  int          exit_right [MACROS];
  int          exit_first [MACROS];
  int          exit_last [MACROS];
  int          exit_wrong = 0;
  int          exit_clocks = 0;
  int          reset_faults = 0;
  int          guard_faults = 0;
  int          men_pin_high [MACROS][4];
  int          bist_en_pin_changed [MACROS][2];
  logic [MACROS-1:0] last_a_bist_en;
  logic [MACROS-1:0] last_b_bist_en;
  logic [3:0]  last_men [MACROS];
  int          rewritten = 0;
  int          read_words = 0;
  int          read_wrong = 0;
  int          scan_out_bits = 0;
  int          scan_out_wrong = 0;
  string       phase = "reset";
  bit          passed;
  string       verdict;

  // Run the clock while running is high
  always begin
    wait (running);
    clk = 1'b1;
    #(period / 2);
    clk = 1'b0;
    #(period / 2);
  end

  task automatic next_edge();
    @(posedge clk);
    #(period / 4);
  endtask

  // Stop after the current period, leaving clk low
  task automatic stop_clock();
    running = 1'b0;
    #(period);
  endtask

  // Show the first few faults of a kind
  task automatic report(int count, string message);
    if (count <= REPORT_LIMIT)
      $display("scan_run_tb: %s", message);
  endtask

  always @(posedge clk) begin
    clocks++;
    if (clocks % 500 == 0) begin
      $display("scan_run_tb: %0d clocks, %s", clocks, phase);
      $fflush;
    end
  end

  // Track the writes of port A at the macro pins
  // Writes are tracked outside scan until BIST takes over for the readback, so that a write in scan
  // shows up as a lost word and a write during the readback as a wrong one. After scan each write
  // must be the zero word of its exit edge, with none while the reset or its synchronizer holds.
  for (genvar m = 0; m < MACROS; m++) begin : g_track
    logic        enabled;
    logic [8:0]  address;
    logic [31:0] data;
    int          exit_edge = 0;
    int          word;
    string       wanted;

    always @(posedge a_clk[m])
      if (tracking) begin
        enabled = a_bist_en[m] ? a_bist_men[m] && a_bist_wen[m] : a_men[m] && a_wen[m];
        address = a_bist_en[m] ? a_bist_addr[9*m +: 9] : a_addr[9*m +: 9];
        data = a_bist_en[m] ? a_bist_din[32*m +: 32] : a_din[32*m +: 32];
        if (after_scan)
          exit_edge++;
        word = exit_edge - FIRST_EXIT_WRITE;
        if (enabled === 1'b1 && !$isunknown(address)) begin
          expected[m][address] = data;
          if (after_scan) begin
            exit_writes[m]++;
            exit_first[m] = exit_writes[m] == 1 || address < exit_first[m] ? address : exit_first[m];
            exit_last[m] = exit_writes[m] == 1 || address > exit_last[m] ? address : exit_last[m];
            if (m == 0 && exit_writes[m] <= REPORT_LIMIT)
              $display("scan_run_tb: u_sram0 write %0d after scan_mode fell, exit edge %0d: word %0d <= %h",
                       exit_writes[m], exit_edge, address, data);
            if (word >= 0 && word < EXIT_WORDS && address == word && data === ZERO_WORD)
              exit_right[m]++;
            else begin
              exit_wrong++;
              wanted = "no write";
              if (word >= 0 && word < EXIT_WORDS)
                wanted = $sformatf("word %0d <= %h", word, ZERO_WORD);
              report(exit_wrong, $sformatf("u_sram%0d: word %0d <= %h at exit edge %0d, expected %s",
                                           m, address, data, exit_edge, wanted));
            end
          end
        end
        else if (enabled !== 1'b0) begin
          untracked++;
          report(untracked, $sformatf("u_sram%0d: unknown write at clock %0d (enable %b, address %h)",
                                      m, clocks, enabled, address));
        end
      end
  end

  function automatic string men_name(int pin);
    case (pin)
      0: return "A_MEN";
      1: return "B_MEN";
      2: return "A_BIST_MEN";
      default: return "B_BIST_MEN";
    endcase
  endfunction

  // Check the enable pins at every clock edge in scan
  always @(posedge clk)
    if (in_scan) begin
      scan_clocks++;
      for (int m = 0; m < MACROS; m++) begin
        logic [3:0] men;
        men = {b_bist_men[m], a_bist_men[m], b_men[m], a_men[m]};
        for (int pin = 0; pin < 4; pin++)
          if (men[pin] !== 1'b0) begin
            men_high++;
            men_pin_high[m][pin]++;
            report(men_high, $sformatf("u_sram%0d: %s is %b at scan clock %0d",
                                       m, men_name(pin), men[pin], scan_clocks));
          end
        if (a_bist_en[m] !== a_bist_en_reference[m]) begin
          bist_en_changed++;
          bist_en_pin_changed[m][0]++;
          report(bist_en_changed, $sformatf("u_sram%0d: A_BIST_EN is %b at scan clock %0d, was %b at scan entry",
                                            m, a_bist_en[m], scan_clocks, a_bist_en_reference[m]));
        end
        if (b_bist_en[m] !== b_bist_en_reference[m]) begin
          bist_en_changed++;
          bist_en_pin_changed[m][1]++;
          report(bist_en_changed, $sformatf("u_sram%0d: B_BIST_EN is %b at scan clock %0d, was %b at scan entry",
                                            m, b_bist_en[m], scan_clocks, b_bist_en_reference[m]));
        end
        pin_checks += 6;
      end
    end

  // Check the pins while the reset holds after scan
  // Every MEN pin must be low until the synchronizer releases the reset, and BIST_EN must be low
  // once the second edge in reset has cleared bist_mode.
  always @(posedge clk)
    if (after_scan && tracking) begin
      exit_clocks++;
      for (int m = 0; m < MACROS; m++) begin
        logic [3:0] men;
        men = {b_bist_men[m], a_bist_men[m], b_men[m], a_men[m]};
        if (exit_clocks < FIRST_EXIT_WRITE && men !== 4'b0000) begin
          reset_faults++;
          report(reset_faults, $sformatf("u_sram%0d: MEN pins %b at exit edge %0d, in reset",
                                         m, men, exit_clocks));
        end
        if (exit_clocks > 2 && exit_clocks < FIRST_EXIT_WRITE && {a_bist_en[m], b_bist_en[m]} !== 2'b00) begin
          reset_faults++;
          report(reset_faults, $sformatf("u_sram%0d: A_BIST_EN %b, B_BIST_EN %b at exit edge %0d, in reset",
                                         m, a_bist_en[m], b_bist_en[m], exit_clocks));
        end
      end
    end

  // Check the guard cycles around every BIST_EN change outside scan
  // Every MEN pin must be low at the edge that last sees the old BIST_EN and at the first edge that
  // sees the new one. The edge before the first one after scan is taken as the moment scan_mode fell.
  always @(posedge clk)
    if (!scan_mode) begin
      for (int m = 0; m < MACROS; m++) begin
        logic [3:0] men;
        men = {b_bist_men[m], a_bist_men[m], b_men[m], a_men[m]};
        if (!$isunknown({a_bist_en[m], b_bist_en[m], last_a_bist_en[m], last_b_bist_en[m]})
            && {a_bist_en[m], b_bist_en[m]} != {last_a_bist_en[m], last_b_bist_en[m]}
            && (men !== 4'b0000 || last_men[m] !== 4'b0000)) begin
          guard_faults++;
          report(guard_faults, $sformatf("u_sram%0d: BIST_EN %b%b after %b%b at clock %0d, MEN pins %b before, %b after",
                                         m, a_bist_en[m], b_bist_en[m], last_a_bist_en[m], last_b_bist_en[m],
                                         clocks, last_men[m], men));
        end
        last_a_bist_en[m] = a_bist_en[m];
        last_b_bist_en[m] = b_bist_en[m];
        last_men[m] = men;
      end
    end

  // Keep the arrays when scan_mode rises, after checking them against the pattern
  always @(posedge scan_mode) begin
    tracking = 1'b0;
    for (int m = 0; m < MACROS; m++) begin
      int wrong;
      wrong = 0;
      for (int address = 0; address < WORDS; address++) begin
        logic [31:0] word;
        bit          known;
        word = array_word(m, address);
        kept[m][address] = word;
        if (address < USED_WORDS)
          known = expected[m][address][31:24] === 8'hA0 + 8'(m) && expected[m][address][23:0] !== '0;
        else
          known = expected[m][address] === bist_word(m, address);
        if (!known || word !== expected[m][address]) begin
          if (wrong < 2)
            $display("scan_run_tb: u_sram%0d word %0d holds %h, written %h, not the pattern",
                     m, address, word, expected[m][address]);
          wrong++;
        end
      end
      pattern_wrong += wrong;
    end
    $display("scan_run_tb: arrays kept as scan_mode rose, %0d of %0d words off the pattern",
             pattern_wrong, MACROS * WORDS);

    // Take the BIST_EN references once the pins have settled
    #1;
    a_bist_en_reference = a_bist_en;
    b_bist_en_reference = b_bist_en;
    $display("scan_run_tb: A_BIST_EN %b and B_BIST_EN %b when scan_mode rose", a_bist_en, b_bist_en);
    in_scan = 1'b1;
  end

  // Compare the arrays when scan_mode falls
  always @(negedge scan_mode) begin
    in_scan = 1'b0;
    for (int m = 0; m < MACROS; m++)
      if (men_pin_high[m][0] + men_pin_high[m][1] + men_pin_high[m][2] + men_pin_high[m][3]
          + bist_en_pin_changed[m][0] + bist_en_pin_changed[m][1] > 0)
        $display({"scan_run_tb: u_sram%0d in scan: A_MEN %0d, B_MEN %0d, A_BIST_MEN %0d, B_BIST_MEN %0d pin-edges high, ",
                  "A_BIST_EN %0d, B_BIST_EN %0d pin-edges changed"},
                 m, men_pin_high[m][0], men_pin_high[m][1], men_pin_high[m][2], men_pin_high[m][3],
                 bist_en_pin_changed[m][0], bist_en_pin_changed[m][1]);
    for (int m = 0; m < MACROS; m++) begin
      int wrong;
      wrong = 0;
      for (int address = 0; address < WORDS; address++) begin
        logic [31:0] word;
        word = array_word(m, address);
        kept_words++;
        if (word !== kept[m][address]) begin
          if (wrong < 2)
            $display("scan_run_tb: u_sram%0d word %0d lost in scan: %h, was %h", m, address, word, kept[m][address]);
          wrong++;
        end
      end
      if (wrong > 0)
        $display("scan_run_tb: u_sram%0d: %0d of %0d words lost in scan", m, wrong, WORDS);
      lost += wrong;
    end
    $display("scan_run_tb: arrays compared as scan_mode fell, %0d of %0d words lost", lost, kept_words);
    $display("scan_run_tb: %0d scan clocks, %0d pin-edge checks", scan_clocks, pin_checks);
    after_scan = 1'b1;
    tracking = 1'b1;

    // Take the pins as scan_mode left them as the edge before the first one after scan
    #1;
    last_a_bist_en = a_bist_en;
    last_b_bist_en = b_bist_en;
    for (int m = 0; m < MACROS; m++)
      last_men[m] = {b_bist_men[m], a_bist_men[m], b_men[m], a_men[m]};
    $display("scan_run_tb: A_BIST_EN %b and B_BIST_EN %b when scan_mode fell", a_bist_en, b_bist_en);
  end

  // Shift one pass through every chain, checking the bits that come out whole
  task automatic shift(int pass);
    for (int edge_number = 1; edge_number <= SHIFT_EDGES; edge_number++) begin
      for (int k = 0; k < CHAINS; k++) begin
        applied[pass][k][edge_number] = $random(seed) & 1;
        scan_in[k] = applied[pass][k][edge_number];
      end

      // Let the first bit reach the chains before a stopped clock starts, since its edge comes at once
      if (!running)
        #(period / 4);
      running = 1'b1;
      next_edge();
      for (int k = 0; k < CHAINS; k++) begin
        int index;
        logic bit_expected;
        index = edge_number - length[k] + 1;
        if (index < 1)
          continue;
        bit_expected = applied[pass][k][index] ^ inverted[k];
        scan_out_bits++;
        if (scan_out[k] !== bit_expected) begin
          scan_out_wrong++;
          report(scan_out_wrong, $sformatf("chain %0d, pass %0d, edge %0d: scan_out %b, expected %b",
                                           k, pass, edge_number, scan_out[k], bit_expected));
        end
      end
    end
  endtask

  initial begin
    // Read the chains and the seed
    for (int k = 0; k < CHAINS; k++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", k), value)) begin
        $display("SCAN RUN FAIL: no +length%0d", k);
        $finish;
      end
      length[k] = value;
      value = 0;
      void'($value$plusargs($sformatf("inverted%0d=%%d", k), value));
      inverted[k] = value != 0;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int m = 0; m < MACROS; m++) begin
      exit_writes[m] = 0;
      exit_right[m] = 0;
      for (int pin = 0; pin < 4; pin++)
        men_pin_high[m][pin] = 0;
      for (int pin = 0; pin < 2; pin++)
        bist_en_pin_changed[m][pin] = 0;
    end
    $display("scan_run_tb: seed %0d", seed);

    // Reset in the functional mode
    #(period);
    running = 1'b1;
    repeat (3) next_edge();
    rst_n = 1'b1;
    repeat (4) next_edge();

    // Write words 510 and 511 of every macro through the BIST port
    phase = "BIST writes";
    bist_enable = 1'b1;
    repeat (2) next_edge();
    for (int m = 0; m < MACROS; m++)
      for (int address = USED_WORDS; address < WORDS; address++) begin
        bist_write_enable = 1'b1;
        bist_write_select = 8'(1 << m);
        bist_write_address = 9'(address);
        bist_write_data = bist_word(m, address);
        next_edge();
      end
    bist_write_enable = 1'b0;
    bist_write_select = '0;
    bist_enable = 1'b0;
    repeat (4) next_edge();

    // Frame every link and fill its buffer with numbered words
    phase = "link traffic";
    $display("scan_run_tb: %0d frames on every link from clock %0d", TRAFFIC_FRAMES, clocks);
    for (int word = 0; word < 3 * TRAFFIC_FRAMES; word++) begin
      for (int l = 0; l < 8; l++) begin
        link_valid[l] = 1'b1;
        link_frame_start[l] = word % 3 == 0;
        link_data[32*l +: 32] = link_word(l, word + 1);
      end
      next_edge();
    end

    // Write the last word, then stop before an idle word can follow it
    link_valid = '0;
    link_frame_start = '0;
    link_data = '0;
    next_edge();
    stop_clock();

    // Enter scan with the clock stopped
    phase = "scan";
    rst_n = 1'b0;
    #20;
    period = SCAN_PERIOD;
    $display("scan_run_tb: scan_mode rises after clock %0d", clocks);
    scan_mode = 1'b1;
    #20;
    rst_n = 1'b1;
    #20;
    scan_enable = 1'b1;
    #20;

    // Load, capture and unload
    shift(0);
    scan_enable = 1'b0;
    next_edge();
    $display("scan_run_tb: capture edge at clock %0d", clocks);
    scan_enable = 1'b1;
    shift(1);
    stop_clock();
    $display("scan_run_tb: %0d scan_out bits of the top's chains compared, %0d wrong", scan_out_bits, scan_out_wrong);

    // Leave scan
    scan_enable = 1'b0;
    #20;
    rst_n = 1'b0;
    #20;
    phase = "scan exit";
    scan_mode = 1'b0;
    #20;
    period = FUNCTIONAL_PERIOD;
    running = 1'b1;
    repeat (EXIT_RESET_EDGES) next_edge();
    rst_n = 1'b1;

    // Let the writers write their zero words, then enter BIST
    // bist_enable is sampled at the edge after it is set, and the writers stop at that edge.
    repeat (SYNC_EDGES + EXIT_WORDS - 1) next_edge();
    $display("scan_run_tb: bist_enable rises after exit edge %0d", exit_clocks);
    bist_enable = 1'b1;

    // Track the writes until BIST_EN rises
    for (int wait_clocks = 0; wait_clocks < 8 && (a_bist_en !== '1 || b_bist_en !== '1); wait_clocks++)
      next_edge();
    tracking = 1'b0;
    if (a_bist_en !== '1 || b_bist_en !== '1) begin
      $display("SCAN RUN FAIL: BIST_EN did not rise (A %b, B %b)", a_bist_en, b_bist_en);
      $finish;
    end
    for (int m = 0; m < MACROS; m++) begin
      for (int address = 0; address < WORDS; address++)
        rewritten += expected[m][address] !== kept[m][address];
      if (exit_writes[m] > 0)
        $display("scan_run_tb: u_sram%0d: %0d writes after scan_mode fell, to words %0d to %0d",
                 m, exit_writes[m], exit_first[m], exit_last[m]);
      if (exit_right[m] != EXIT_WORDS) begin
        exit_wrong += EXIT_WORDS - exit_right[m];
        $display("scan_run_tb: u_sram%0d: %0d of the %0d zero words after scan written at their edges",
                 m, exit_right[m], EXIT_WORDS);
      end
    end
    $display("scan_run_tb: BIST_EN rose at exit edge %0d, %0d words rewritten after scan, %0d exit writes wrong",
             exit_clocks, rewritten, exit_wrong);
    $display("scan_run_tb: %0d unknown writes, %0d reset pin faults, %0d guard faults", untracked, reset_faults,
             guard_faults);

    // Read every word back through the BIST port
    // A read taken at one edge shows on bist_read_data after the third edge from it.
    phase = "BIST readback";
    for (int request = 0; request < MACROS * WORDS + 3; request++) begin
      bist_read_enable = request < MACROS * WORDS;
      bist_read_select = 4'(request / WORDS);
      bist_read_address = 9'(request % WORDS);
      next_edge();
      if (request >= 3) begin
        int macro;
        int address;
        macro = (request - 3) / WORDS;
        address = (request - 3) % WORDS;
        read_words++;
        if (bist_read_data !== expected[macro][address]) begin
          read_wrong++;
          report(read_wrong, $sformatf("u_sram%0d word %0d read %h, expected %h",
                                       macro, address, bist_read_data, expected[macro][address]));
        end
      end
    end
    bist_read_enable = 1'b0;
    bist_enable = 1'b0;
    repeat (4) next_edge();
    stop_clock();
    $display("scan_run_tb: %0d words read back, %0d wrong", read_words, read_wrong);

    // Give the verdict
    passed = men_high == 0 && bist_en_changed == 0 && lost == 0 && read_wrong == 0 && pattern_wrong == 0
             && scan_out_wrong == 0 && untracked == 0 && exit_wrong == 0 && reset_faults == 0 && guard_faults == 0
             && read_words == MACROS * WORDS && scan_clocks == 2 * SHIFT_EDGES + 1;
    verdict = $sformatf("%0d MEN pin-edges high, %0d BIST_EN pin-edges changed, %0d words lost in scan, ",
                        men_high, bist_en_changed, lost);
    verdict = {verdict, $sformatf("%0d of %0d words read back wrong, %0d pattern words wrong, ",
                                  read_wrong, read_words, pattern_wrong)};
    verdict = {verdict, $sformatf("%0d scan_out bits wrong, %0d unknown writes, %0d exit writes wrong, ",
                                  scan_out_wrong, untracked, exit_wrong)};
    verdict = {verdict, $sformatf("%0d reset pin faults, %0d guard faults (%0d scan clocks, %0d pin-edge checks)",
                                  reset_faults, guard_faults, scan_clocks, pin_checks)};
    $display("SCAN RUN %s: %s", passed ? "PASS" : "FAIL", verdict);
    $finish;
  end

endmodule
