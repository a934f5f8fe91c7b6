`timescale 1ns/1ps

module scan_top_tb;
  import sag_pkg::*;

  logic                   clk;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Both clocks take the shift clock, because each chain holds registers of one clock only.
  sag_top dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .hclk             (clk),
    .hresetn          (1'b1),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .rsp_valid        (1'b0),
    .rsp_flit         ('0),
    .rsp_credit       (),
    .rsp_sender_ready (1'b0),
    .dat_valid        (1'b0),
    .dat_header       ('0),
    .dat_data         ('0),
    .dat_credit       (),
    .dat_sender_ready (1'b0),
    .snp_valid        (),
    .snp_flit         (),
    .snp_credit       (1'b0),
    .snp_sender_ready (),
    .alloc_valid      (1'b0),
    .alloc_ready      (),
    .alloc_req        ('0),
    .cpl_valid        (),
    .cpl_header       (),
    .cpl_data         (),
    .cpl_credit       (1'b0),
    .cpl_sender_ready (),
    .hsel             (1'b0),
    .haddr            ('0),
    .htrans           ('0),
    .hwrite           (1'b0),
    .hsize            ('0),
    .hwdata           ('0),
    .hready           (1'b1),
    .hrdata           (),
    .hreadyout        (),
    .hresp            ()
  );

  scan_shift #(.CHAINS(SCAN_CHAINS)) u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
