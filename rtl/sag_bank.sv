module sag_bank
  import sag_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [BANK_SCAN_CHAINS-1:0] scan_out,

  input  logic [NACKCNT_W-1:0]        esc_threshold,
  output logic                        init_done,

  input  logic                        alloc_valid,
  input  logic [LOCAL_W-1:0]          alloc_tracker,
  input  logic [COUNT_W-1:0]          alloc_count,
  input  logic [TAG_W-1:0]            alloc_tag,

  input  logic                        rsp_valid,
  input  logic [LOCAL_W-1:0]          rsp_tracker,
  input  logic [CORE_W-1:0]           rsp_core,
  input  logic [1:0]                  rsp_kind,

  input  logic                        dat_valid,
  input  logic [LOCAL_W-1:0]          dat_tracker,
  input  logic                        dat_beat,
  input  logic [LINE_BEAT_W-1:0]      dat_data,

  output logic                        retry_valid,
  output logic [LOCAL_W-1:0]          retry_tracker,
  output logic                        retry_escalated,
  input  logic                        retry_ready,

  input  logic                        pick_valid,
  input  logic [LOCAL_W-1:0]          pick_tracker,
  output logic                        reply_valid,
  output logic [1:0]                  reply_kind,
  output logic [LOCAL_W-1:0]          reply_tracker,
  output logic [NUM_CORES-1:0]        reply_mask,
  output logic [NACKCNT_W-1:0]        reply_nack_count,

  input  logic                        sent_valid,
  input  logic [LOCAL_W-1:0]          sent_tracker,

  output logic                        cpl_valid,
  output logic                        cpl_priority,
  output logic [TAG_W-1:0]            cpl_tag,
  output logic [LOCAL_W-1:0]          cpl_tracker,
  output logic [1:0]                  cpl_status,
  output logic                        cpl_beat,
  output logic                        cpl_last,
  output logic [NACKCNT_W-1:0]        cpl_nack_count,
  output logic [LINE_BEAT_W-1:0]      cpl_data,
  input  logic                        cpl_ack,

  output logic                        error
);

endmodule
