// Framing of the link writers

module link_framing (
  input  logic        aligned,
  input  logic [7:0]  framed,
  input  logic [47:0] count,
  output logic        broken);

  // Require an unframed link to hold a clear count and no alignment
  always_comb begin
    broken = 1'b0;
    for (int link = 0; link < 8; link++)
      if (!framed[link] && (aligned || count[6*link +: 6] != 6'd0))
        broken = 1'b1;
  end

endmodule
