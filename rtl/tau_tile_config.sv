// Tile configuration registers

module tau_tile_config #(
  parameter int TREES = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_enable,
  input  logic                         cfg_write,
  input  logic [7:0]                   cfg_address,
  input  logic [15:0]                  cfg_data,
  output logic [TREES-1:0][6:0][15:0]  threshold,
  output logic [TREES-1:0][6:0][2:0]   feature_select,
  output logic [TREES-1:0][7:0][7:0]   leaf,
  output logic [5:0][9:0]              constant_k
);

  // Tree registers, 32 addresses a tree
  for (genvar t = 0; t < TREES; t++) begin : g_tree
    for (genvar n = 0; n < 7; n++) begin : g_node
      tau_tile_config_register #(
        .WIDTH(16),
        .ADDRESS(8'(32 * t + n))
      ) u_threshold (
        .clk(clk),
        .rst_n(rst_n),
        .scan_enable(scan_enable),
        .cfg_write(cfg_write),
        .cfg_address(cfg_address),
        .cfg_data(cfg_data),
        .value(threshold[t][n])
      );

      tau_tile_config_register #(
        .WIDTH(3),
        .ADDRESS(8'(32 * t + 8 + n))
      ) u_feature_select (
        .clk(clk),
        .rst_n(rst_n),
        .scan_enable(scan_enable),
        .cfg_write(cfg_write),
        .cfg_address(cfg_address),
        .cfg_data(cfg_data),
        .value(feature_select[t][n])
      );
    end

    for (genvar j = 0; j < 8; j++) begin : g_leaf
      tau_tile_config_register #(
        .WIDTH(8),
        .ADDRESS(8'(32 * t + 16 + j))
      ) u_leaf (
        .clk(clk),
        .rst_n(rst_n),
        .scan_enable(scan_enable),
        .cfg_write(cfg_write),
        .cfg_address(cfg_address),
        .cfg_data(cfg_data),
        .value(leaf[t][j])
      );
    end
  end

  // Ratio constants K0 to K5
  for (genvar i = 0; i < 6; i++) begin : g_constant
    tau_tile_config_register #(
      .WIDTH(10),
      .ADDRESS(8'(8'hC0 + i))
    ) u_constant (
      .clk(clk),
      .rst_n(rst_n),
      .scan_enable(scan_enable),
      .cfg_write(cfg_write),
      .cfg_address(cfg_address),
      .cfg_data(cfg_data),
      .value(constant_k[i])
    );
  end

endmodule
