`timescale 1ns/1ps

module scan_bank_tb;
  import sag_pkg::*;

  logic                        clk;
  logic [BANK_SCAN_CHAINS-1:0] scan_in;
  logic [BANK_SCAN_CHAINS-1:0] scan_out;

  sag_bank dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .esc_threshold    ('0),
    .init_done        (),
    .alloc_valid      (1'b0),
    .alloc_tracker    ('0),
    .alloc_count      ('0),
    .alloc_tag        ('0),
    .rsp_valid        (1'b0),
    .rsp_tracker      ('0),
    .rsp_core         ('0),
    .rsp_kind         ('0),
    .dat_valid        (1'b0),
    .dat_tracker      ('0),
    .dat_beat         (1'b0),
    .dat_data         ('0),
    .retry_valid      (),
    .retry_tracker    (),
    .retry_escalated  (),
    .retry_ready      (1'b0),
    .pick_valid       (1'b0),
    .pick_tracker     ('0),
    .pick_reading     (1'b0),
    .reply_valid      (),
    .reply_kind       (),
    .reply_tracker    (),
    .reply_mask       (),
    .reply_nack_count (),
    .sent_valid       (1'b0),
    .sent_tracker     ('0),
    .cpl_valid        (),
    .cpl_priority     (),
    .cpl_tag          (),
    .cpl_tracker      (),
    .cpl_status       (),
    .cpl_beat         (),
    .cpl_last         (),
    .cpl_nack_count   (),
    .cpl_data         (),
    .cpl_ack          (1'b0),
    .error            ()
  );

  scan_shift #(.CHAINS(BANK_SCAN_CHAINS)) u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
