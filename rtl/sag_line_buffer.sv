module sag_line_buffer
  import sag_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   dat_valid,
  input  logic [LINE_BEAT_W-1:0] dat_data,
  input  logic                   dat_slot,
  input  logic                   dat_write,
  input  logic [LOCAL_W:0]       dat_row,

  input  logic                   copy_request,
  input  logic                   copy_reserve,
  input  logic [LOCAL_W-1:0]     copy_source,
  output logic                   copy_done,
  output logic [LOCAL_W-1:0]     copy_done_source,

  output logic                   read_free,
  input  logic                   cpl_read,
  input  logic [LOCAL_W:0]       cpl_row,
  output logic [LINE_BEAT_W-1:0] rdata
);

  // beat input register
  logic [LINE_BEAT_W-1:0] dat_data_q;
  logic                   dat_clk;

  sag_icg u_dat_icg (
    .clk         (clk),
    .enable      (dat_valid),
    .test_enable (scan_en),
    .gated_clk   (dat_clk)
  );

  always_ff @(posedge dat_clk) begin
    dat_data_q <= dat_data;
  end

  // escalation copies, one reserved tracker at a time
  logic [RESERVED_PER_BANK-1:0]              copy_pending;
  logic [RESERVED_PER_BANK-1:0][LOCAL_W-1:0] source;
  logic                                      source_clk;
  logic                                      current;
  logic [1:0]                                step;
  logic                                      copy_busy;
  logic                                      copy_step;
  logic [LOCAL_W-1:0]                        reserve_id;

  sag_icg u_source_icg (
    .clk         (clk),
    .enable      (copy_request),
    .test_enable (scan_en),
    .gated_clk   (source_clk)
  );

  always_ff @(posedge source_clk) begin
    source[copy_reserve] <= copy_source;
  end

  assign copy_busy  = copy_pending[current];
  assign copy_step  = copy_busy && !dat_slot;
  assign copy_done  = copy_step && step == 2'd3;
  assign reserve_id = LOCAL_W'(NORMAL_PER_BANK) + LOCAL_W'(current);

  assign copy_done_source = source[current];

  for (genvar r = 0; r < RESERVED_PER_BANK; r++) begin : g_pending
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        copy_pending[r] <= 1'b0;
      end else if (copy_request && copy_reserve == 1'(r)) begin
        copy_pending[r] <= 1'b1;
      end else if (copy_done && current == 1'(r)) begin
        copy_pending[r] <= 1'b0;
      end
    end
  end

  // each beat is read and then written with no other read between
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current <= 1'b0;
      step    <= 2'd0;
    end else if (copy_step) begin
      step <= step + 1'b1;
    end else if (!copy_busy && copy_pending[!current]) begin
      current <= !current;
    end
  end

  // port priority: beat writes, copies, completion reads
  logic                   ce;
  logic                   we;
  logic [LOCAL_W:0]       addr;
  logic [LINE_BEAT_W-1:0] wdata;

  assign read_free = !dat_slot && !copy_busy;

  always_comb begin
    if (dat_slot) begin
      ce   = dat_write;
      we   = 1'b1;
      addr = dat_row;
    end else if (copy_busy) begin
      ce   = 1'b1;
      we   = step[0];
      addr = step[0] ? {reserve_id, step[1]} : {source[current], step[1]};
    end else begin
      ce   = cpl_read;
      we   = 1'b0;
      addr = cpl_row;
    end
  end

  assign wdata = dat_slot ? dat_data_q : rdata;

  sag_line_ram u_ram (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata)
  );

endmodule
