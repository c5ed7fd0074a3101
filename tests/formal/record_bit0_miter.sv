// Miter of the record output against release 1.2's (record_output_r12, taken
// from commit 984d6b4 by scripts/record_bit0_proof.sh): from reset on, with
// the same inputs, the record port, rec_tvalid and fifo_full agree in every
// cycle, whether rec_tvalid is high or not.
module record_bit0_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        record_write,
  input logic [63:0] record_word,
  input logic        rec_tready
);
  logic [63:0] out_now, out_r12;
  logic        valid_now, valid_r12, full_now, full_r12;
  logic        started = 1'b0;

  record_output u_now (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .record_write (record_write), .record_word (record_word),
    .fifo_full (full_now), .record_out (out_now), .rec_tvalid (valid_now), .rec_tready (rec_tready)
  );
  record_output_r12 u_r12 (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .record_write (record_write), .record_word (record_word),
    .fifo_full (full_r12), .record_out (out_r12), .rec_tvalid (valid_r12), .rec_tready (rec_tready)
  );

  // Both start in reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end
  always_comb begin
    if (!started) assume (!rst_n);
  end

  always_comb begin
    if (started) begin
      assert (out_now == out_r12);
      assert (valid_now == valid_r12);
      assert (full_now == full_r12);
    end
  end
endmodule
