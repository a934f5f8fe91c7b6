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

  logic                                  core_rst_n;
  logic                                  ahb_rst_n;

  logic [NUM_BANKS-1:0][BANK_SCAN_CHAINS-1:0] bank_scan_out;
  logic [NUM_BANKS-1:0]                  init_done;
  logic [NUM_BANKS-1:0][1:0]             bank_error;
  logic [7:0]                            esc_threshold;
  logic [7:0]                            backoff;

  logic [NUM_BANKS-1:0]                  bank_alloc_valid;
  logic [LOCAL_W-1:0]                    bank_alloc_tracker;
  logic [COUNT_W-1:0]                    bank_alloc_count;
  logic [TAG_W-1:0]                      bank_alloc_tag;

  logic [NUM_BANKS-1:0]                  bank_rsp_valid;
  logic [LOCAL_W-1:0]                    bank_rsp_tracker;
  logic [CORE_W-1:0]                     bank_rsp_core;
  logic [1:0]                            bank_rsp_kind;
  logic [NUM_BANKS-1:0]                  bank_dat_valid;
  logic [LOCAL_W-1:0]                    bank_dat_tracker;
  logic                                  bank_dat_beat;
  logic [LINE_BEAT_W-1:0]                bank_dat_data;

  logic [NUM_BANKS-1:0]                  retry_valid;
  logic [NUM_BANKS-1:0][LOCAL_W-1:0]     retry_tracker;
  logic [NUM_BANKS-1:0]                  retry_escalated;
  logic [NUM_BANKS-1:0]                  retry_ready;

  logic [NUM_BANKS-1:0]                  pick_valid;
  logic [LOCAL_W-1:0]                    pick_tracker;
  logic [BANK_W-1:0]                     pick_bank;
  logic [NUM_BANKS-1:0]                  pick_reading;
  logic                                  pick_escalated;

  logic [NUM_BANKS-1:0]                  reply_valid;
  logic [NUM_BANKS-1:0][1:0]             reply_kind;
  logic [NUM_BANKS-1:0][LOCAL_W-1:0]     reply_tracker;
  logic [NUM_BANKS-1:0][NUM_CORES-1:0]   reply_mask;
  logic [NUM_BANKS-1:0][NACKCNT_W-1:0]   reply_nack_count;

  logic [NUM_BANKS-1:0]                  sent_valid;
  logic [LOCAL_W-1:0]                    sent_tracker;

  logic [NUM_BANKS-1:0]                  bank_cpl_valid;
  logic [NUM_BANKS-1:0]                  bank_cpl_priority;
  logic [NUM_BANKS-1:0][TAG_W-1:0]       bank_cpl_tag;
  logic [NUM_BANKS-1:0][LOCAL_W-1:0]     bank_cpl_tracker;
  logic [NUM_BANKS-1:0][1:0]             bank_cpl_status;
  logic [NUM_BANKS-1:0]                  bank_cpl_beat;
  logic [NUM_BANKS-1:0]                  bank_cpl_last;
  logic [NUM_BANKS-1:0][NACKCNT_W-1:0]   bank_cpl_nack_count;
  logic [NUM_BANKS-1:0][LINE_BEAT_W-1:0] bank_cpl_data;
  logic [NUM_BANKS-1:0]                  bank_cpl_ack;

  logic                                  store_write;
  logic [TRACKER_W-1:0]                  store_address;
  logic [HEADER_W-1:0]                   store_header;
  logic                                  copy_request;
  logic [TRACKER_W-1:0]                  copy_address;
  logic                                  copy_grant;
  logic                                  read_request;
  logic [TRACKER_W-1:0]                  read_address;
  logic                                  read_grant;
  logic [HEADER_W-1:0]                   read_header;

  logic                                  reissue_idle;
  logic                                  credit_available;
  logic                                  cancel_valid;
  logic [TRACKER_W-1:0]                  cancel_tracker;
  logic                                  release_valid;
  logic [TRACKER_W-1:0]                  release_tracker;

  logic                                  cpl_event;
  logic                                  nack_event;
  logic                                  move_event;

  // resets
  sag_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  sag_reset_sync u_ahb_reset_sync (
    .clk        (hclk),
    .rst_n      (hresetn),
    .test_mode  (test_mode),
    .rst_sync_n (ahb_rst_n)
  );

  // mesh inputs
  sag_mesh_in u_mesh_in (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .rsp_valid        (rsp_valid),
    .rsp_flit         (rsp_flit[15:0]),
    .rsp_credit       (rsp_credit),
    .rsp_sender_ready (rsp_sender_ready),
    .dat_valid        (dat_valid),
    .dat_header       (dat_header[7:0]),
    .dat_data         (dat_data),
    .dat_credit       (dat_credit),
    .dat_sender_ready (dat_sender_ready),
    .bank_rsp_valid   (bank_rsp_valid),
    .bank_rsp_tracker (bank_rsp_tracker),
    .bank_rsp_core    (bank_rsp_core),
    .bank_rsp_kind    (bank_rsp_kind),
    .bank_dat_valid   (bank_dat_valid),
    .bank_dat_tracker (bank_dat_tracker),
    .bank_dat_beat    (bank_dat_beat),
    .bank_dat_data    (bank_dat_data),
    .nack_event       (nack_event)
  );

  // allocation
  sag_alloc u_alloc (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .alloc_valid        (alloc_valid),
    .alloc_ready        (alloc_ready),
    .alloc_req          (alloc_req),
    .init_done          (init_done),
    .bank_alloc_valid   (bank_alloc_valid),
    .bank_alloc_tracker (bank_alloc_tracker),
    .bank_alloc_count   (bank_alloc_count),
    .bank_alloc_tag     (bank_alloc_tag),
    .store_write        (store_write),
    .store_address      (store_address),
    .store_header       (store_header),
    .release_valid      (release_valid),
    .release_tracker    (release_tracker)
  );

  sag_header_store u_header_store (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .write_valid   (store_write),
    .write_address (store_address),
    .write_header  (store_header),
    .copy_request  (copy_request),
    .copy_address  (copy_address),
    .copy_grant    (copy_grant),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_grant    (read_grant),
    .read_header   (read_header)
  );

  // banks

  sag_bank u_bank0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3:0]),
    .scan_out         (bank_scan_out[0]),
    .esc_threshold    (esc_threshold),
    .init_done        (init_done[0]),
    .alloc_valid      (bank_alloc_valid[0]),
    .alloc_tracker    (bank_alloc_tracker),
    .alloc_count      (bank_alloc_count),
    .alloc_tag        (bank_alloc_tag),
    .rsp_valid        (bank_rsp_valid[0]),
    .rsp_tracker      (bank_rsp_tracker),
    .rsp_core         (bank_rsp_core),
    .rsp_kind         (bank_rsp_kind),
    .dat_valid        (bank_dat_valid[0]),
    .dat_tracker      (bank_dat_tracker),
    .dat_beat         (bank_dat_beat),
    .dat_data         (bank_dat_data),
    .retry_valid      (retry_valid[0]),
    .retry_tracker    (retry_tracker[0]),
    .retry_escalated  (retry_escalated[0]),
    .retry_ready      (retry_ready[0]),
    .pick_valid       (pick_valid[0]),
    .pick_tracker     (pick_tracker),
    .pick_reading     (pick_reading[0]),
    .reply_valid      (reply_valid[0]),
    .reply_kind       (reply_kind[0]),
    .reply_tracker    (reply_tracker[0]),
    .reply_mask       (reply_mask[0]),
    .reply_nack_count (reply_nack_count[0]),
    .sent_valid       (sent_valid[0]),
    .sent_tracker     (sent_tracker),
    .cpl_valid        (bank_cpl_valid[0]),
    .cpl_priority     (bank_cpl_priority[0]),
    .cpl_tag          (bank_cpl_tag[0]),
    .cpl_tracker      (bank_cpl_tracker[0]),
    .cpl_status       (bank_cpl_status[0]),
    .cpl_beat         (bank_cpl_beat[0]),
    .cpl_last         (bank_cpl_last[0]),
    .cpl_nack_count   (bank_cpl_nack_count[0]),
    .cpl_data         (bank_cpl_data[0]),
    .cpl_ack          (bank_cpl_ack[0]),
    .error            (bank_error[0])
  );

  sag_bank u_bank1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:4]),
    .scan_out         (bank_scan_out[1]),
    .esc_threshold    (esc_threshold),
    .init_done        (init_done[1]),
    .alloc_valid      (bank_alloc_valid[1]),
    .alloc_tracker    (bank_alloc_tracker),
    .alloc_count      (bank_alloc_count),
    .alloc_tag        (bank_alloc_tag),
    .rsp_valid        (bank_rsp_valid[1]),
    .rsp_tracker      (bank_rsp_tracker),
    .rsp_core         (bank_rsp_core),
    .rsp_kind         (bank_rsp_kind),
    .dat_valid        (bank_dat_valid[1]),
    .dat_tracker      (bank_dat_tracker),
    .dat_beat         (bank_dat_beat),
    .dat_data         (bank_dat_data),
    .retry_valid      (retry_valid[1]),
    .retry_tracker    (retry_tracker[1]),
    .retry_escalated  (retry_escalated[1]),
    .retry_ready      (retry_ready[1]),
    .pick_valid       (pick_valid[1]),
    .pick_tracker     (pick_tracker),
    .pick_reading     (pick_reading[1]),
    .reply_valid      (reply_valid[1]),
    .reply_kind       (reply_kind[1]),
    .reply_tracker    (reply_tracker[1]),
    .reply_mask       (reply_mask[1]),
    .reply_nack_count (reply_nack_count[1]),
    .sent_valid       (sent_valid[1]),
    .sent_tracker     (sent_tracker),
    .cpl_valid        (bank_cpl_valid[1]),
    .cpl_priority     (bank_cpl_priority[1]),
    .cpl_tag          (bank_cpl_tag[1]),
    .cpl_tracker      (bank_cpl_tracker[1]),
    .cpl_status       (bank_cpl_status[1]),
    .cpl_beat         (bank_cpl_beat[1]),
    .cpl_last         (bank_cpl_last[1]),
    .cpl_nack_count   (bank_cpl_nack_count[1]),
    .cpl_data         (bank_cpl_data[1]),
    .cpl_ack          (bank_cpl_ack[1]),
    .error            (bank_error[1])
  );

  sag_bank u_bank2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[11:8]),
    .scan_out         (bank_scan_out[2]),
    .esc_threshold    (esc_threshold),
    .init_done        (init_done[2]),
    .alloc_valid      (bank_alloc_valid[2]),
    .alloc_tracker    (bank_alloc_tracker),
    .alloc_count      (bank_alloc_count),
    .alloc_tag        (bank_alloc_tag),
    .rsp_valid        (bank_rsp_valid[2]),
    .rsp_tracker      (bank_rsp_tracker),
    .rsp_core         (bank_rsp_core),
    .rsp_kind         (bank_rsp_kind),
    .dat_valid        (bank_dat_valid[2]),
    .dat_tracker      (bank_dat_tracker),
    .dat_beat         (bank_dat_beat),
    .dat_data         (bank_dat_data),
    .retry_valid      (retry_valid[2]),
    .retry_tracker    (retry_tracker[2]),
    .retry_escalated  (retry_escalated[2]),
    .retry_ready      (retry_ready[2]),
    .pick_valid       (pick_valid[2]),
    .pick_tracker     (pick_tracker),
    .pick_reading     (pick_reading[2]),
    .reply_valid      (reply_valid[2]),
    .reply_kind       (reply_kind[2]),
    .reply_tracker    (reply_tracker[2]),
    .reply_mask       (reply_mask[2]),
    .reply_nack_count (reply_nack_count[2]),
    .sent_valid       (sent_valid[2]),
    .sent_tracker     (sent_tracker),
    .cpl_valid        (bank_cpl_valid[2]),
    .cpl_priority     (bank_cpl_priority[2]),
    .cpl_tag          (bank_cpl_tag[2]),
    .cpl_tracker      (bank_cpl_tracker[2]),
    .cpl_status       (bank_cpl_status[2]),
    .cpl_beat         (bank_cpl_beat[2]),
    .cpl_last         (bank_cpl_last[2]),
    .cpl_nack_count   (bank_cpl_nack_count[2]),
    .cpl_data         (bank_cpl_data[2]),
    .cpl_ack          (bank_cpl_ack[2]),
    .error            (bank_error[2])
  );

  sag_bank u_bank3 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:12]),
    .scan_out         (bank_scan_out[3]),
    .esc_threshold    (esc_threshold),
    .init_done        (init_done[3]),
    .alloc_valid      (bank_alloc_valid[3]),
    .alloc_tracker    (bank_alloc_tracker),
    .alloc_count      (bank_alloc_count),
    .alloc_tag        (bank_alloc_tag),
    .rsp_valid        (bank_rsp_valid[3]),
    .rsp_tracker      (bank_rsp_tracker),
    .rsp_core         (bank_rsp_core),
    .rsp_kind         (bank_rsp_kind),
    .dat_valid        (bank_dat_valid[3]),
    .dat_tracker      (bank_dat_tracker),
    .dat_beat         (bank_dat_beat),
    .dat_data         (bank_dat_data),
    .retry_valid      (retry_valid[3]),
    .retry_tracker    (retry_tracker[3]),
    .retry_escalated  (retry_escalated[3]),
    .retry_ready      (retry_ready[3]),
    .pick_valid       (pick_valid[3]),
    .pick_tracker     (pick_tracker),
    .pick_reading     (pick_reading[3]),
    .reply_valid      (reply_valid[3]),
    .reply_kind       (reply_kind[3]),
    .reply_tracker    (reply_tracker[3]),
    .reply_mask       (reply_mask[3]),
    .reply_nack_count (reply_nack_count[3]),
    .sent_valid       (sent_valid[3]),
    .sent_tracker     (sent_tracker),
    .cpl_valid        (bank_cpl_valid[3]),
    .cpl_priority     (bank_cpl_priority[3]),
    .cpl_tag          (bank_cpl_tag[3]),
    .cpl_tracker      (bank_cpl_tracker[3]),
    .cpl_status       (bank_cpl_status[3]),
    .cpl_beat         (bank_cpl_beat[3]),
    .cpl_last         (bank_cpl_last[3]),
    .cpl_nack_count   (bank_cpl_nack_count[3]),
    .cpl_data         (bank_cpl_data[3]),
    .cpl_ack          (bank_cpl_ack[3]),
    .error            (bank_error[3])
  );

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank_ports
    assign scan_out[b*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS] = bank_scan_out[b];
  end

  // retry and reissue
  sag_retry u_retry (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .backoff          (backoff),
    .credit_available (credit_available),
    .reissue_idle     (reissue_idle),
    .offer_valid      (retry_valid),
    .offer_tracker    (retry_tracker),
    .offer_escalated  (retry_escalated),
    .offer_ready      (retry_ready),
    .cancel_valid     (cancel_valid),
    .cancel_tracker   (cancel_tracker),
    .pick_valid       (pick_valid),
    .pick_tracker     (pick_tracker),
    .pick_bank        (pick_bank),
    .pick_escalated   (pick_escalated)
  );

  sag_reissue u_reissue (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .pick_valid       (pick_valid),
    .pick_bank        (pick_bank),
    .pick_tracker     (pick_tracker),
    .idle             (reissue_idle),
    .credit_available (credit_available),
    .reply_valid      (reply_valid),
    .reply_kind       (reply_kind),
    .reply_tracker    (reply_tracker),
    .reply_mask       (reply_mask),
    .reply_nack_count (reply_nack_count),
    .read_request     (read_request),
    .read_address     (read_address),
    .read_grant       (read_grant),
    .read_header      (read_header),
    .pick_reading     (pick_reading),
    .copy_request     (copy_request),
    .copy_address     (copy_address),
    .copy_grant       (copy_grant),
    .snp_valid        (snp_valid),
    .snp_flit         (snp_flit),
    .snp_credit       (snp_credit),
    .snp_sender_ready (snp_sender_ready),
    .sent_valid       (sent_valid),
    .sent_tracker     (sent_tracker),
    .move_event       (move_event)
  );

  // completions
  sag_cpl_merge u_cpl_merge (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .bank_valid       (bank_cpl_valid),
    .bank_priority    (bank_cpl_priority),
    .bank_tag         (bank_cpl_tag),
    .bank_tracker     (bank_cpl_tracker),
    .bank_status      (bank_cpl_status),
    .bank_beat        (bank_cpl_beat),
    .bank_last        (bank_cpl_last),
    .bank_nack_count  (bank_cpl_nack_count),
    .bank_data        (bank_cpl_data),
    .bank_ack         (bank_cpl_ack),
    .cpl_valid        (cpl_valid),
    .cpl_header       (cpl_header),
    .cpl_data         (cpl_data),
    .cpl_credit       (cpl_credit),
    .cpl_sender_ready (cpl_sender_ready),
    .cancel_valid     (cancel_valid),
    .cancel_tracker   (cancel_tracker),
    .release_valid    (release_valid),
    .release_tracker  (release_tracker),
    .cpl_event        (cpl_event)
  );

  // registers
  sag_csr u_csr (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .hclk          (hclk),
    .hresetn       (ahb_rst_n),
    .scan_en       (scan_en),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .cpl_event     (cpl_event),
    .nack_event    (nack_event),
    .snp_event     (snp_valid),
    .move_event    (move_event),
    .esc_event     (pick_valid != '0 && pick_escalated),
    .error_event   (bank_error),
    .esc_threshold (esc_threshold),
    .backoff       (backoff)
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[SCAN_CHAINS-1:NUM_BANKS*BANK_SCAN_CHAINS] = '0;

endmodule
