// Latch, open while GATE_N is low, with reset

module sg13g2_dllrq_1 (
  input      D,
  input      GATE_N,
  input      RESET_B,
  output reg Q
);

  // Follow D while open, clear at once
  always_latch begin
    if (!RESET_B) begin
      Q = 1'b0;
    end else if (!GATE_N) begin
      Q = D;
    end
  end

endmodule
