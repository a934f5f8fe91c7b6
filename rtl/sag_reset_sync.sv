module sag_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // scan bypass so the reset pin acts directly
  // The bypass is a kit cell, because synthesis otherwise folds the reset pin
  // into the functional branch and the raw reset then reaches the logic. The
  // second stage clears with the pin, so it needs no term of its own for test_mode.
  AO21x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n),
    .B  (stage2),
    .Y  (rst_sync_n)
  );

endmodule
