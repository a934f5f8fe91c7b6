module sag_credit_return #(
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic arrived,
  input  logic sender_ready,
  output logic credit
);

  localparam int OWED_W = $clog2(DEPTH + 1);

  logic [OWED_W-1:0] owed_q;
  logic              send;

  // the buffer depth is owed from reset, so the initial credits go out first
  assign send = sender_ready && (arrived || owed_q != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_q <= OWED_W'(DEPTH);
      credit <= 1'b0;
    end else begin
      owed_q <= owed_q + OWED_W'(arrived) - OWED_W'(send);
      credit <= send;
    end
  end

endmodule
