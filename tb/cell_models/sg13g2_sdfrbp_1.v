// Scan flop with reset

module sg13g2_sdfrbp_1 (
  input      CLK,
  input      D,
  input      RESET_B,
  input      SCD,
  input      SCE,
  output reg Q,
  output     Q_N
);

  assign Q_N = ~Q;

  // Capture on the rising edge, clear at once
  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else begin
      Q <= SCE ? SCD : D;
    end
  end

endmodule
