module sag_nack_mask
  import sag_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 nack_valid,
  input  logic [LOCAL_W-1:0]   nack_tracker,
  input  logic [CORE_W-1:0]    nack_core,

  input  logic                 read_valid,
  input  logic [LOCAL_W-1:0]   read_tracker,
  input  logic                 clear_start,
  output logic [NUM_CORES-1:0] copy,
  output logic                 clear_written,

  output logic                 init_done
);

  localparam int ROWS = 2 ** LOCAL_W;

  // row clearing after reset
  logic [LOCAL_W-1:0] init_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_row  <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_row  <= init_row + 1'b1;
      init_done <= init_row == LOCAL_W'(ROWS - 1);
    end
  end

  // row under clear
  logic [LOCAL_W-1:0] read_row;
  logic               read_clk;

  sag_icg u_read_icg (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_row <= read_tracker;
  end

  logic                 other_row;
  logic [NUM_CORES-1:0] nack_onehot;

  assign other_row   = nack_tracker != read_row;
  assign nack_onehot = NUM_CORES'(1) << nack_core;

  logic [MASK_MACROS-1:0] clear_want;
  logic [MASK_MACROS-1:0] clear_go;
  logic [MASK_MACROS-1:0] clear_pending;

  for (genvar m = 0; m < MASK_MACROS; m++) begin : g_macro
    localparam int BASE = m * MASK_MACRO_W;
    localparam int USED = (NUM_CORES - BASE < MASK_MACRO_W) ? NUM_CORES - BASE : MASK_MACRO_W;

    logic [MASK_MACRO_W-1:0] nack_bit;
    logic [MASK_MACRO_W-1:0] row_copy;
    logic [MASK_MACRO_W-1:0] rdata;
    logic                    nack_here;
    logic                    wen;
    logic [LOCAL_W-1:0]      waddr;
    logic [MASK_MACRO_W-1:0] wdata;
    logic [MASK_MACRO_W-1:0] wmask;

    assign nack_bit  = MASK_MACRO_W'(nack_onehot[BASE +: USED]);
    assign row_copy  = MASK_MACRO_W'(rdata[USED-1:0]);
    assign nack_here = nack_valid && |nack_bit;

    assign copy[BASE +: USED] = rdata[USED-1:0];

    // nack sets win the port, a clear waits for a free cycle or merges
    assign clear_want[m] = (clear_start && |row_copy) || clear_pending[m];
    assign clear_go[m]   = clear_want[m] && !(nack_here && other_row);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        clear_pending[m] <= 1'b0;
      end else begin
        clear_pending[m] <= clear_want[m] && !clear_go[m];
      end
    end

    assign wen   = !init_done || nack_here || clear_go[m];
    assign waddr = !init_done ? init_row : (nack_here ? nack_tracker : read_row);
    assign wdata = nack_here ? nack_bit : '0;
    assign wmask = !init_done ? '1 : ((nack_here ? nack_bit : '0) | (clear_go[m] ? row_copy : '0));

    sag_mask_rf u_rf (
      .clk   (clk),
      .ren   (read_valid),
      .raddr (read_tracker),
      .rdata (rdata),
      .wen   (wen),
      .waddr (waddr),
      .wdata (wdata),
      .wmask (wmask)
    );
  end

  assign clear_written = &(~clear_want | clear_go);

endmodule
