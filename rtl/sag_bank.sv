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
  input  logic                        pick_reading,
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

  output logic [1:0]                  error
);

  // The reset is registered once inside the bank, so that its fanout starts at a
  // flop here rather than at a port that spends half the period outside.
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  localparam int T = TRACKERS_PER_BANK;

  // tracker state
  logic [T-1:0]                busy;
  logic [T-1:0]                active;
  logic [T-1:0]                marked;
  logic [T-1:0]                queued;
  logic [T-1:0]                cpl_pending;
  logic [T-1:0]                moved;
  logic [T-1:0]                moving;
  logic [T-1:0]                waiting;
  logic [T-1:0]                quiet;
  logic [T-1:0]                data_ack;
  logic [T-1:0][COUNT_W-1:0]   remaining;
  logic [T-1:0][NACKCNT_W-1:0] nack_count;
  logic [T-1:0][TAG_W-1:0]     tag;

  // events at the counter stage
  logic                        nack_valid;
  logic [LOCAL_W-1:0]          nack_tracker;
  logic [CORE_W-1:0]           nack_core;
  logic                        dat_slot;
  logic                        dat_write;
  logic [LOCAL_W:0]            dat_row;

  // pick, reply and move
  logic                        pick_read;
  logic [LOCAL_W-1:0]          pick_read_tracker;
  logic                        offer_taken;
  logic                        reply_done;
  logic                        reply_rearm;
  logic [LOCAL_W-1:0]          reply_done_tracker;
  logic                        move_valid;
  logic [LOCAL_W-1:0]          move_source;
  logic                        move_reserve;
  logic [COUNT_W-1:0]          move_remaining;
  logic                        move_data_ack;
  logic [NACKCNT_W-1:0]        move_nack_count;
  logic [TAG_W-1:0]            move_tag;
  logic                        copy_request;
  logic                        copy_done;
  logic [LOCAL_W-1:0]          copy_done_source;
  logic                        mask_clear_start;
  logic [NUM_CORES-1:0]        mask_copy;
  logic                        mask_clear_written;

  // completions
  logic                        cpl_load;
  logic [LOCAL_W-1:0]          cpl_load_tracker;
  logic                        cpl_free;
  logic [LOCAL_W-1:0]          cpl_free_tracker;
  logic                        read_free;
  logic                        cpl_read;
  logic [LOCAL_W:0]            cpl_row;
  logic [LINE_BEAT_W-1:0]      line_rdata;

  sag_tracker u_tracker (
    .clk                (clk),
    .rst_n              (rst_q),
    .scan_en            (scan_en),
    .alloc_valid        (alloc_valid),
    .alloc_tracker      (alloc_tracker),
    .alloc_count        (alloc_count),
    .alloc_tag          (alloc_tag),
    .rsp_valid          (rsp_valid),
    .rsp_tracker        (rsp_tracker),
    .rsp_core           (rsp_core),
    .rsp_kind           (rsp_kind),
    .dat_valid          (dat_valid),
    .dat_tracker        (dat_tracker),
    .dat_beat           (dat_beat),
    .sent_valid         (sent_valid),
    .sent_tracker       (sent_tracker),
    .nack_valid         (nack_valid),
    .nack_tracker       (nack_tracker),
    .nack_core          (nack_core),
    .dat_slot           (dat_slot),
    .dat_write          (dat_write),
    .dat_row            (dat_row),
    .error              (error),
    .pick_valid         (pick_read),
    .pick_tracker       (pick_read_tracker),
    .offer_taken        (offer_taken),
    .offer_tracker      (retry_tracker),
    .reply_done         (reply_done),
    .reply_rearm        (reply_rearm),
    .reply_tracker      (reply_done_tracker),
    .move_valid         (move_valid),
    .move_source        (move_source),
    .move_reserve       (move_reserve),
    .move_remaining     (move_remaining),
    .move_data_ack      (move_data_ack),
    .move_nack_count    (move_nack_count),
    .move_tag           (move_tag),
    .copy_done          (copy_done),
    .copy_source        (copy_done_source),
    .cpl_load           (cpl_load),
    .cpl_load_tracker   (cpl_load_tracker),
    .cpl_free           (cpl_free),
    .cpl_free_tracker   (cpl_free_tracker),
    .busy               (busy),
    .active             (active),
    .marked             (marked),
    .queued             (queued),
    .cpl_pending        (cpl_pending),
    .moved              (moved),
    .moving             (moving),
    .waiting            (waiting),
    .quiet              (quiet),
    .data_ack           (data_ack),
    .remaining          (remaining),
    .nack_count         (nack_count),
    .tag                (tag)
  );

  sag_nack_mask u_nack_mask (
    .clk                (clk),
    .rst_n              (rst_q),
    .scan_en            (scan_en),
    .nack_valid         (nack_valid),
    .nack_tracker       (nack_tracker),
    .nack_core          (nack_core),
    .read_valid         (pick_read),
    .read_tracker       (pick_read_tracker),
    .clear_start        (mask_clear_start),
    .copy               (mask_copy),
    .clear_written      (mask_clear_written),
    .init_done          (init_done)
  );

  sag_line_buffer u_line_buffer (
    .clk                (clk),
    .rst_n              (rst_q),
    .scan_en            (scan_en),
    .dat_valid          (dat_valid),
    .dat_data           (dat_data),
    .dat_slot           (dat_slot),
    .dat_write          (dat_write),
    .dat_row            (dat_row),
    .copy_request       (copy_request),
    .copy_reserve       (move_reserve),
    .copy_source        (move_source),
    .copy_done          (copy_done),
    .copy_done_source   (copy_done_source),
    .read_free          (read_free),
    .cpl_read           (cpl_read),
    .cpl_row            (cpl_row),
    .rdata              (line_rdata)
  );

  sag_bank_cpl u_cpl (
    .clk                (clk),
    .rst_n              (rst_q),
    .scan_en            (scan_en),
    .esc_threshold      (esc_threshold),
    .retry_valid        (retry_valid),
    .retry_tracker      (retry_tracker),
    .retry_escalated    (retry_escalated),
    .retry_ready        (retry_ready),
    .pick_valid         (pick_valid),
    .pick_tracker       (pick_tracker),
    .pick_reading       (pick_reading),
    .reply_valid        (reply_valid),
    .reply_kind         (reply_kind),
    .reply_tracker      (reply_tracker),
    .reply_mask         (reply_mask),
    .reply_nack_count   (reply_nack_count),
    .cpl_valid          (cpl_valid),
    .cpl_priority       (cpl_priority),
    .cpl_tag            (cpl_tag),
    .cpl_tracker        (cpl_tracker),
    .cpl_status         (cpl_status),
    .cpl_beat           (cpl_beat),
    .cpl_last           (cpl_last),
    .cpl_nack_count     (cpl_nack_count),
    .cpl_data           (cpl_data),
    .cpl_ack            (cpl_ack),
    .busy               (busy),
    .active             (active),
    .marked             (marked),
    .queued             (queued),
    .cpl_pending        (cpl_pending),
    .moved              (moved),
    .moving             (moving),
    .waiting            (waiting),
    .quiet              (quiet),
    .data_ack           (data_ack),
    .remaining          (remaining),
    .nack_count         (nack_count),
    .tag                (tag),
    .pick_read          (pick_read),
    .pick_read_tracker  (pick_read_tracker),
    .offer_taken        (offer_taken),
    .reply_done         (reply_done),
    .reply_rearm        (reply_rearm),
    .reply_done_tracker (reply_done_tracker),
    .move_valid         (move_valid),
    .move_source        (move_source),
    .move_reserve       (move_reserve),
    .move_remaining     (move_remaining),
    .move_data_ack      (move_data_ack),
    .move_nack_count    (move_nack_count),
    .move_tag           (move_tag),
    .copy_request       (copy_request),
    .cpl_load           (cpl_load),
    .cpl_load_tracker   (cpl_load_tracker),
    .cpl_free           (cpl_free),
    .cpl_free_tracker   (cpl_free_tracker),
    .mask_clear_start   (mask_clear_start),
    .mask_copy          (mask_copy),
    .mask_clear_written (mask_clear_written),
    .read_free          (read_free),
    .cpl_read           (cpl_read),
    .cpl_row            (cpl_row),
    .line_rdata         (line_rdata)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
