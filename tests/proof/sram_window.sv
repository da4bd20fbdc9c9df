// Read data of the link SRAMs where a register takes it

module sram_window (
  input  logic         aligned,
  input  logic         mode_delayed,
  input  logic         read_valid,
  input  logic         capture_valid,
  input  logic         read_pending,
  input  logic [3:0]   pending_source,
  input  logic         read_captured,
  input  logic [3:0]   read_source,
  input  logic [255:0] gold_read_data,
  input  logic [255:0] gate_read_data,
  input  logic [255:0] gold_captured,
  input  logic [255:0] gate_captured,
  output logic         broken);

  // Require each word to match from its read until its capture is used
  // A functional read reads every link, a BIST read the selected one.
  always_comb begin
    broken = mode_delayed && aligned;
    if (read_valid && gate_read_data != gold_read_data)
      broken = 1'b1;
    if (capture_valid && gate_captured != gold_captured)
      broken = 1'b1;
    for (int link = 0; link < 8; link++) begin
      if (read_pending && pending_source == 4'(link) &&
          gate_read_data[32*link +: 32] != gold_read_data[32*link +: 32])
        broken = 1'b1;
      if (read_captured && read_source == 4'(link) &&
          gate_captured[32*link +: 32] != gold_captured[32*link +: 32])
        broken = 1'b1;
    end
  end

endmodule
