// Tau classifier block

module tau_block (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] link_data,
  input  logic [7:0]   link_valid,
  input  logic [7:0]   link_frame_start,
  output logic [127:0] cand_data,
  output logic [3:0]   cand_valid,
  input  logic         enable,
  input  logic         bist_enable,
  input  logic         bist_write_enable,
  input  logic         bist_read_enable,
  input  logic [7:0]   bist_write_select,
  input  logic [8:0]   bist_write_address,
  input  logic [8:0]   bist_read_address,
  input  logic [31:0]  bist_write_data,
  input  logic [3:0]   bist_read_select,
  output logic [31:0]  bist_read_data,
  input  logic         scan_enable,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out);

  logic         reset_n_sync;
  logic         enable_q;
  logic [255:0] ingress_data;
  logic [7:0]   ingress_valid;
  logic [7:0]   ingress_frame_start;
  logic [71:0]  write_address;
  logic [255:0] write_data;
  logic [71:0]  write_pointer;
  logic [63:0]  next_frame;
  logic [7:0]   boundary_start;
  logic [7:0]   unframe;
  logic [7:0]   count_full;
  logic         cfg_write;
  logic [7:0]   cfg_address;
  logic [15:0]  cfg_data;
  logic [47:0]  delay;
  logic [11:0]  min_score;
  logic         bist_mode;
  logic         bist_guard;
  logic         bist_active;
  logic         write_allowed;
  logic [7:0]   macro_write_enable;
  logic [8:0]   macro_write_address;
  logic [31:0]  macro_write_data;
  logic [7:0]   macro_read_enable;
  logic [8:0]   macro_read_address;
  logic [71:0]  read_address;
  logic         read_enable;
  logic [255:0] read_data;
  logic [255:0] captured;
  logic         bist_capture;
  logic [255:0] row_data;
  logic         row_valid;
  logic [1:0]   row_index;
  logic         discard;
  logic [191:0] seed_data;
  logic [5:0]   seed_valid;

  // Synchronize the reset
  tau_reset_sync u_reset_sync (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .reset_n_sync (reset_n_sync));

  // Register the enable
  // enable_q feeds every clock gate of the pipeline with no further register.
  always_ff @(posedge clk or negedge reset_n_sync)
    if (!reset_n_sync)
      enable_q <= 1'b0;
    else
      enable_q <= enable;

  // Ingress
  tau_ingress u_ingress (
    .clk              (clk),
    .rst_n            (reset_n_sync),
    .link_data        (link_data),
    .link_valid       (link_valid),
    .link_frame_start (link_frame_start),
    .data             (ingress_data),
    .valid            (ingress_valid),
    .frame_start      (ingress_frame_start));

  // Write side
  for (genvar link = 0; link < 8; link++) begin : g_link
    tau_link_writer u_writer (
      .clk              (clk),
      .rst_n            (reset_n_sync),
      .enable           (enable_q),
      .bist_active      (bist_active),
      .write_allowed    (write_allowed),
      .link_data        (ingress_data[32*link +: 32]),
      .link_valid       (ingress_valid[link]),
      .link_frame_start (ingress_frame_start[link]),
      .write_address    (write_address[9*link +: 9]),
      .write_data       (write_data[32*link +: 32]),
      .write_pointer    (write_pointer[9*link +: 9]),
      .next_frame       (next_frame[8*link +: 8]),
      .boundary_start   (boundary_start[link]),
      .unframe          (unframe[link]),
      .count_full       (count_full[link]));
  end

  // Configuration from link 0
  tau_config_decoder u_config (
    .clk         (clk),
    .rst_n       (reset_n_sync),
    .scan_enable (scan_enable),
    .link_data   (ingress_data[31:0]),
    .link_valid  (ingress_valid[0]),
    .cfg_write   (cfg_write),
    .cfg_address (cfg_address),
    .cfg_data    (cfg_data),
    .delay       (delay),
    .min_score   (min_score));

  // BIST port
  tau_bist_port u_bist (
    .clk                 (clk),
    .rst_n               (reset_n_sync),
    .scan_enable         (scan_enable),
    .bist_enable         (bist_enable),
    .bist_write_enable   (bist_write_enable),
    .bist_write_select   (bist_write_select),
    .bist_write_address  (bist_write_address),
    .bist_write_data     (bist_write_data),
    .bist_read_enable    (bist_read_enable),
    .bist_read_select    (bist_read_select),
    .bist_read_address   (bist_read_address),
    .bist_read_data      (bist_read_data),
    .bist_mode           (bist_mode),
    .bist_guard          (bist_guard),
    .bist_active         (bist_active),
    .write_allowed       (write_allowed),
    .macro_write_enable  (macro_write_enable),
    .macro_write_address (macro_write_address),
    .macro_write_data    (macro_write_data),
    .macro_read_enable   (macro_read_enable),
    .macro_read_address  (macro_read_address),
    .macro_read_capture  (bist_capture),
    .captured_data       (captured),
    .write_pointer       (write_pointer));

  // Read side
  tau_read_align u_read (
    .clk                  (clk),
    .rst_n                (reset_n_sync),
    .enable               (enable_q),
    .scan_enable          (scan_enable),
    .bist_active          (bist_active),
    .bist_guard           (bist_guard),
    .bist_capture         (bist_capture),
    .frame                (next_frame),
    .delay                (delay),
    .first_boundary_start (boundary_start[0]),
    .unframe              (unframe),
    .count_full           (count_full),
    .read_address         (read_address),
    .read_enable          (read_enable),
    .read_data            (read_data),
    .captured             (captured),
    .row_data             (row_data),
    .row_valid            (row_valid),
    .row_index            (row_index),
    .discard              (discard));

  // Link SRAMs
  tau_sram u_sram0 (
    .clk                (clk),
    .rst_n              (reset_n_sync),
    .read_clock_enable  (enable_q),
    .scan_enable        (scan_enable),
    .scan_mode          (scan_mode),
    .write_enable       (write_allowed),
    .write_address      (write_address[8:0]),
    .write_data         (write_data[31:0]),
    .read_enable        (read_enable),
    .read_address       (read_address[8:0]),
    .read_data          (read_data[31:0]),
    .bist_mode          (bist_mode),
    .bist_guard         (bist_guard),
    .bist_write_enable  (macro_write_enable[0]),
    .bist_write_address (macro_write_address),
    .bist_write_data    (macro_write_data),
    .bist_read_enable   (macro_read_enable[0]),
    .bist_read_address  (macro_read_address));

  tau_sram u_sram1 (
    .clk                (clk),
    .rst_n              (reset_n_sync),
    .read_clock_enable  (enable_q),
    .scan_enable        (scan_enable),
    .scan_mode          (scan_mode),
    .write_enable       (write_allowed),
    .write_address      (write_address[17:9]),
    .write_data         (write_data[63:32]),
    .read_enable        (read_enable),
    .read_address       (read_address[17:9]),
    .read_data          (read_data[63:32]),
    .bist_mode          (bist_mode),
    .bist_guard         (bist_guard),
    .bist_write_enable  (macro_write_enable[1]),
    .bist_write_address (macro_write_address),
    .bist_write_data    (macro_write_data),
    .bist_read_enable   (macro_read_enable[1]),
    .bist_read_address  (macro_read_address));

  tau_sram u_sram2 (
    .clk                (clk),
    .rst_n              (reset_n_sync),
    .read_clock_enable  (enable_q),
    .scan_enable        (scan_enable),
    .scan_mode          (scan_mode),
    .write_enable       (write_allowed),
    .write_address      (write_address[26:18]),
    .write_data         (write_data[95:64]),
    .read_enable        (read_enable),
    .read_address       (read_address[26:18]),
    .read_data          (read_data[95:64]),
    .bist_mode          (bist_mode),
    .bist_guard         (bist_guard),
    .bist_write_enable  (macro_write_enable[2]),
    .bist_write_address (macro_write_address),
    .bist_write_data    (macro_write_data),
    .bist_read_enable   (macro_read_enable[2]),
    .bist_read_address  (macro_read_address));

  tau_sram u_sram3 (
    .clk                (clk),
    .rst_n              (reset_n_sync),
    .read_clock_enable  (enable_q),
    .scan_enable        (scan_enable),
    .scan_mode          (scan_mode),
    .write_enable       (write_allowed),
    .write_address      (write_address[35:27]),
    .write_data         (write_data[127:96]),
    .read_enable        (read_enable),
    .read_address       (read_address[35:27]),
    .read_data          (read_data[127:96]),
    .bist_mode          (bist_mode),
    .bist_guard         (bist_guard),
    .bist_write_enable  (macro_write_enable[3]),
    .bist_write_address (macro_write_address),
    .bist_write_data    (macro_write_data),
    .bist_read_enable   (macro_read_enable[3]),
    .bist_read_address  (macro_read_address));

  tau_sram u_sram4 (
    .clk                (clk),
    .rst_n              (reset_n_sync),
    .read_clock_enable  (enable_q),
    .scan_enable        (scan_enable),
    .scan_mode          (scan_mode),
    .write_enable       (write_allowed),
    .write_address      (write_address[44:36]),
    .write_data         (write_data[159:128]),
    .read_enable        (read_enable),
    .read_address       (read_address[44:36]),
    .read_data          (read_data[159:128]),
    .bist_mode          (bist_mode),
    .bist_guard         (bist_guard),
    .bist_write_enable  (macro_write_enable[4]),
    .bist_write_address (macro_write_address),
    .bist_write_data    (macro_write_data),
    .bist_read_enable   (macro_read_enable[4]),
    .bist_read_address  (macro_read_address));

  tau_sram u_sram5 (
    .clk                (clk),
    .rst_n              (reset_n_sync),
    .read_clock_enable  (enable_q),
    .scan_enable        (scan_enable),
    .scan_mode          (scan_mode),
    .write_enable       (write_allowed),
    .write_address      (write_address[53:45]),
    .write_data         (write_data[191:160]),
    .read_enable        (read_enable),
    .read_address       (read_address[53:45]),
    .read_data          (read_data[191:160]),
    .bist_mode          (bist_mode),
    .bist_guard         (bist_guard),
    .bist_write_enable  (macro_write_enable[5]),
    .bist_write_address (macro_write_address),
    .bist_write_data    (macro_write_data),
    .bist_read_enable   (macro_read_enable[5]),
    .bist_read_address  (macro_read_address));

  tau_sram u_sram6 (
    .clk                (clk),
    .rst_n              (reset_n_sync),
    .read_clock_enable  (enable_q),
    .scan_enable        (scan_enable),
    .scan_mode          (scan_mode),
    .write_enable       (write_allowed),
    .write_address      (write_address[62:54]),
    .write_data         (write_data[223:192]),
    .read_enable        (read_enable),
    .read_address       (read_address[62:54]),
    .read_data          (read_data[223:192]),
    .bist_mode          (bist_mode),
    .bist_guard         (bist_guard),
    .bist_write_enable  (macro_write_enable[6]),
    .bist_write_address (macro_write_address),
    .bist_write_data    (macro_write_data),
    .bist_read_enable   (macro_read_enable[6]),
    .bist_read_address  (macro_read_address));

  tau_sram u_sram7 (
    .clk                (clk),
    .rst_n              (reset_n_sync),
    .read_clock_enable  (enable_q),
    .scan_enable        (scan_enable),
    .scan_mode          (scan_mode),
    .write_enable       (write_allowed),
    .write_address      (write_address[71:63]),
    .write_data         (write_data[255:224]),
    .read_enable        (read_enable),
    .read_address       (read_address[71:63]),
    .read_data          (read_data[255:224]),
    .bist_mode          (bist_mode),
    .bist_guard         (bist_guard),
    .bist_write_enable  (macro_write_enable[7]),
    .bist_write_address (macro_write_address),
    .bist_write_data    (macro_write_data),
    .bist_read_enable   (macro_read_enable[7]),
    .bist_read_address  (macro_read_address));

  // Classifier tiles
  tau_tile u_tile0 (
    .clk         (clk),
    .rst_n       (reset_n_sync),
    .enable      (enable_q),
    .row_data    (row_data),
    .row_valid   (row_valid),
    .row_index   (row_index),
    .cfg_write   (cfg_write),
    .cfg_address (cfg_address),
    .cfg_data    (cfg_data),
    .tile_column (3'd0),
    .seed_data   (seed_data[31:0]),
    .seed_valid  (seed_valid[0]),
    .scan_enable (scan_enable),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4]));

  tau_tile u_tile1 (
    .clk         (clk),
    .rst_n       (reset_n_sync),
    .enable      (enable_q),
    .row_data    (row_data),
    .row_valid   (row_valid),
    .row_index   (row_index),
    .cfg_write   (cfg_write),
    .cfg_address (cfg_address),
    .cfg_data    (cfg_data),
    .tile_column (3'd1),
    .seed_data   (seed_data[63:32]),
    .seed_valid  (seed_valid[1]),
    .scan_enable (scan_enable),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6]));

  tau_tile u_tile2 (
    .clk         (clk),
    .rst_n       (reset_n_sync),
    .enable      (enable_q),
    .row_data    (row_data),
    .row_valid   (row_valid),
    .row_index   (row_index),
    .cfg_write   (cfg_write),
    .cfg_address (cfg_address),
    .cfg_data    (cfg_data),
    .tile_column (3'd2),
    .seed_data   (seed_data[95:64]),
    .seed_valid  (seed_valid[2]),
    .scan_enable (scan_enable),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[9:8]),
    .scan_out    (scan_out[9:8]));

  tau_tile u_tile3 (
    .clk         (clk),
    .rst_n       (reset_n_sync),
    .enable      (enable_q),
    .row_data    (row_data),
    .row_valid   (row_valid),
    .row_index   (row_index),
    .cfg_write   (cfg_write),
    .cfg_address (cfg_address),
    .cfg_data    (cfg_data),
    .tile_column (3'd3),
    .seed_data   (seed_data[127:96]),
    .seed_valid  (seed_valid[3]),
    .scan_enable (scan_enable),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[11:10]),
    .scan_out    (scan_out[11:10]));

  tau_tile u_tile4 (
    .clk         (clk),
    .rst_n       (reset_n_sync),
    .enable      (enable_q),
    .row_data    (row_data),
    .row_valid   (row_valid),
    .row_index   (row_index),
    .cfg_write   (cfg_write),
    .cfg_address (cfg_address),
    .cfg_data    (cfg_data),
    .tile_column (3'd4),
    .seed_data   (seed_data[159:128]),
    .seed_valid  (seed_valid[4]),
    .scan_enable (scan_enable),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[13:12]),
    .scan_out    (scan_out[13:12]));

  tau_tile u_tile5 (
    .clk         (clk),
    .rst_n       (reset_n_sync),
    .enable      (enable_q),
    .row_data    (row_data),
    .row_valid   (row_valid),
    .row_index   (row_index),
    .cfg_write   (cfg_write),
    .cfg_address (cfg_address),
    .cfg_data    (cfg_data),
    .tile_column (3'd5),
    .seed_data   (seed_data[191:160]),
    .seed_valid  (seed_valid[5]),
    .scan_enable (scan_enable),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[15:14]),
    .scan_out    (scan_out[15:14]));

  // Collector
  tau_collector u_collector (
    .clk         (clk),
    .rst_n       (reset_n_sync),
    .enable      (enable_q),
    .next_enable (enable),
    .scan_enable (scan_enable),
    .discard     (discard),
    .row_valid   (row_valid),
    .row_index   (row_index),
    .seed_valid  (seed_valid),
    .seed_data   (seed_data),
    .min_score   (min_score),
    .cand_data   (cand_data),
    .cand_valid  (cand_valid));

  // Tie the top's own scan chains
  // They are stitched after synthesis.
  assign scan_out[3:0] = 4'd0;

endmodule
