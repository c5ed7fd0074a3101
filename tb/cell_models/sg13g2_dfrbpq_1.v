// Flop with reset, Q only

module sg13g2_dfrbpq_1 (
  input      CLK,
  input      D,
  input      RESET_B,
  output reg Q
);

  // Capture on the rising edge, clear at once
  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else begin
      Q <= D;
    end
  end

endmodule
