module sag_round_robin #(
  parameter int WIDTH = 32,
  localparam int INDEX_W = $clog2(WIDTH)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [WIDTH-1:0]   request,
  input  logic               advance,
  output logic               any,
  output logic [INDEX_W-1:0] index
);

  // requests above the last grant go first
  logic [WIDTH-1:0] above;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] candidates;
  logic [WIDTH-1:0] lower_or;
  logic [WIDTH-1:0] grant;
  logic [WIDTH-1:0] grant_or;
  logic             masked_any;

  assign masked     = request & above;
  assign masked_any = |masked;
  assign candidates = masked_any ? masked : request;
  assign any        = |request;

  // first candidate from bit 0
  assign lower_or[0] = 1'b0;

  for (genvar i = 1; i < WIDTH; i++) begin : g_lower
    assign lower_or[i] = |candidates[i-1:0];
  end

  assign grant = candidates & ~lower_or;

  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (grant[i]) begin
        index = index | INDEX_W'(i);
      end
    end
  end

  // pointer update
  assign grant_or[0] = 1'b0;

  for (genvar i = 1; i < WIDTH; i++) begin : g_above
    assign grant_or[i] = |grant[i-1:0];
  end

  logic gated_clk;

  sag_icg u_icg (
    .clk         (clk),
    .enable      (advance | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      above <= '1;
    end else begin
      above <= grant_or;
    end
  end

endmodule
