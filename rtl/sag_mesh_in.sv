module sag_mesh_in
  import sag_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   rsp_valid,
  input  logic [15:0]            rsp_flit,
  output logic                   rsp_credit,
  input  logic                   rsp_sender_ready,

  input  logic                   dat_valid,
  input  logic [7:0]             dat_header,
  input  logic [LINE_BEAT_W-1:0] dat_data,
  output logic                   dat_credit,
  input  logic                   dat_sender_ready,

  output logic [NUM_BANKS-1:0]   bank_rsp_valid,
  output logic [LOCAL_W-1:0]     bank_rsp_tracker,
  output logic [CORE_W-1:0]      bank_rsp_core,
  output logic [1:0]             bank_rsp_kind,

  output logic [NUM_BANKS-1:0]   bank_dat_valid,
  output logic [LOCAL_W-1:0]     bank_dat_tracker,
  output logic                   bank_dat_beat,
  output logic [LINE_BEAT_W-1:0] bank_dat_data,

  output logic                   nack_event
);

  logic                   rsp_port_valid;
  logic [TRACKER_W-1:0]   rsp_port_tracker;
  logic [CORE_W-1:0]      rsp_port_core;
  logic [1:0]             rsp_port_kind;
  logic                   dat_port_valid;
  logic [TRACKER_W-1:0]   dat_port_tracker;
  logic                   dat_port_beat;
  logic [LINE_BEAT_W-1:0] dat_port_data;
  logic                   rsp_port_clk;
  logic                   dat_port_clk;
  logic                   rsp_steer_clk;
  logic                   dat_steer_clk;

  // credit return
  sag_credit_return #(.DEPTH(RSP_CREDITS)) u_rsp_credit (
    .clk          (clk),
    .rst_n        (rst_n),
    .arrived      (rsp_valid),
    .sender_ready (rsp_sender_ready),
    .credit       (rsp_credit)
  );

  sag_credit_return #(.DEPTH(DAT_CREDITS)) u_dat_credit (
    .clk          (clk),
    .rst_n        (rst_n),
    .arrived      (dat_valid),
    .sender_ready (dat_sender_ready),
    .credit       (dat_credit)
  );

  // port input registers
  sag_icg u_rsp_port_icg (
    .clk         (clk),
    .enable      (rsp_valid),
    .test_enable (scan_en),
    .gated_clk   (rsp_port_clk)
  );

  sag_icg u_dat_port_icg (
    .clk         (clk),
    .enable      (dat_valid),
    .test_enable (scan_en),
    .gated_clk   (dat_port_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_port_valid <= 1'b0;
      dat_port_valid <= 1'b0;
    end else begin
      rsp_port_valid <= rsp_valid;
      dat_port_valid <= dat_valid;
    end
  end

  always_ff @(posedge rsp_port_clk) begin
    rsp_port_tracker <= rsp_flit[6:0];
    rsp_port_core    <= rsp_flit[13:7];
    rsp_port_kind    <= rsp_flit[15:14];
  end

  always_ff @(posedge dat_port_clk) begin
    dat_port_tracker <= dat_header[6:0];
    dat_port_beat    <= dat_header[7];
    dat_port_data    <= dat_data;
  end

  assign nack_event = rsp_port_valid && rsp_port_kind == RSP_NACK;

  // steering registers
  sag_icg u_rsp_steer_icg (
    .clk         (clk),
    .enable      (rsp_port_valid),
    .test_enable (scan_en),
    .gated_clk   (rsp_steer_clk)
  );

  sag_icg u_dat_steer_icg (
    .clk         (clk),
    .enable      (dat_port_valid),
    .test_enable (scan_en),
    .gated_clk   (dat_steer_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_rsp_valid <= '0;
      bank_dat_valid <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        bank_rsp_valid[b] <= rsp_port_valid && rsp_port_tracker[TRACKER_W-1:LOCAL_W] == BANK_W'(b);
        bank_dat_valid[b] <= dat_port_valid && dat_port_tracker[TRACKER_W-1:LOCAL_W] == BANK_W'(b);
      end
    end
  end

  always_ff @(posedge rsp_steer_clk) begin
    bank_rsp_tracker <= rsp_port_tracker[LOCAL_W-1:0];
    bank_rsp_core    <= rsp_port_core;
    bank_rsp_kind    <= rsp_port_kind;
  end

  always_ff @(posedge dat_steer_clk) begin
    bank_dat_tracker <= dat_port_tracker[LOCAL_W-1:0];
    bank_dat_beat    <= dat_port_beat;
    bank_dat_data    <= dat_port_data;
  end

endmodule
