module sag_top
  import sag_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    hclk,
  input  logic                    hresetn,

  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out,

  input  logic                    rsp_valid,
  input  logic [RSP_FLIT_W-1:0]   rsp_flit,
  output logic                    rsp_credit,
  input  logic                    rsp_sender_ready,

  input  logic                    dat_valid,
  input  logic [DAT_HDR_W-1:0]    dat_header,
  input  logic [LINE_BEAT_W-1:0]  dat_data,
  output logic                    dat_credit,
  input  logic                    dat_sender_ready,

  output logic                    snp_valid,
  output logic [SNP_FLIT_W-1:0]   snp_flit,
  input  logic                    snp_credit,
  output logic                    snp_sender_ready,

  input  logic                    alloc_valid,
  output logic                    alloc_ready,
  input  logic [ALLOC_W-1:0]      alloc_req,

  output logic                    cpl_valid,
  output logic [CPL_HDR_W-1:0]    cpl_header,
  output logic [LINE_BEAT_W-1:0]  cpl_data,
  input  logic                    cpl_credit,
  output logic                    cpl_sender_ready,

  input  logic                    hsel,
  input  logic [7:0]              haddr,
  input  logic [1:0]              htrans,
  input  logic                    hwrite,
  input  logic [2:0]              hsize,
  input  logic [31:0]             hwdata,
  input  logic                    hready,
  output logic [31:0]             hrdata,
  output logic                    hreadyout,
  output logic                    hresp
);

endmodule
