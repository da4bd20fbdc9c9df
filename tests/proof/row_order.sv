// Row order of the read side and collector

module row_order (
  input  logic        aligned,
  input  logic [1:0]  row_count,
  input  logic        read_valid,
  input  logic [1:0]  read_index,
  input  logic        capture_valid,
  input  logic [1:0]  capture_index,
  input  logic        row_valid,
  input  logic [1:0]  row_index,
  input  logic [8:0]  tag_valid,
  input  logic [17:0] tag_index,
  input  logic        input_valid,
  input  logic [1:0]  input_index,
  input  logic        compare_valid,
  input  logic [1:0]  compare_index,
  input  logic        select_valid,
  input  logic [1:0]  select_index,
  output logic        broken);

  localparam int STAGES = 15;

  logic [STAGES-1:0] valid;
  logic [1:0]        index [STAGES];
  logic [STAGES-2:0] out_of_order;
  logic              count_broken;

  // List the stages from the read address to the select stage
  // The flattened tag_index holds tag stage 0 in its top two bits.
  always_comb begin
    valid[0] = read_valid;
    index[0] = read_index;
    valid[1] = capture_valid;
    index[1] = capture_index;
    valid[2] = row_valid;
    index[2] = row_index;
    for (int k = 0; k < 9; k++) begin
      valid[3+k] = tag_valid[k];
      index[3+k] = tag_index[17-2*k -: 2];
    end
    valid[12] = input_valid;
    index[12] = input_index;
    valid[13] = compare_valid;
    index[13] = compare_index;
    valid[14] = select_valid;
    index[14] = select_index;
  end

  // Require row r - 1 one stage ahead of every row r > 0
  always_comb
    for (int s = 0; s < STAGES-1; s++)
      out_of_order[s] = valid[s] && index[s] != 2'd0 && index[s] != 2'd3 &&
                        !(valid[s+1] && index[s+1] == index[s] - 2'd1);

  // Require the row counter to lead the first stage by one row
  assign count_broken = row_count == 2'd3 ||
                        aligned && row_count != 2'd0 && !(read_valid && read_index == row_count - 2'd1);

  assign broken = |out_of_order || count_broken;

endmodule
