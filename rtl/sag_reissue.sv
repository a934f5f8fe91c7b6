module sag_reissue
  import sag_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic [NUM_BANKS-1:0]                pick_valid,
  input  logic [BANK_W-1:0]                   pick_bank,
  input  logic [LOCAL_W-1:0]                  pick_tracker,
  output logic                                idle,
  output logic                                credit_available,

  input  logic [NUM_BANKS-1:0]                reply_valid,
  input  logic [NUM_BANKS-1:0][1:0]           reply_kind,
  input  logic [NUM_BANKS-1:0][LOCAL_W-1:0]   reply_tracker,
  input  logic [NUM_BANKS-1:0][NUM_CORES-1:0] reply_mask,
  input  logic [NUM_BANKS-1:0][NACKCNT_W-1:0] reply_nack_count,

  output logic                                read_request,
  output logic [TRACKER_W-1:0]                read_address,
  input  logic                                read_grant,
  input  logic [HEADER_W-1:0]                 read_header,
  output logic [NUM_BANKS-1:0]                pick_reading,
  output logic                                copy_request,
  output logic [TRACKER_W-1:0]                copy_address,
  input  logic                                copy_grant,

  output logic                                snp_valid,
  output logic [SNP_FLIT_W-1:0]               snp_flit,
  input  logic                                snp_credit,
  output logic                                snp_sender_ready,

  output logic [NUM_BANKS-1:0]                sent_valid,
  output logic [LOCAL_W-1:0]                  sent_tracker,

  output logic                                move_event
);

  logic                       busy;
  logic                       header_read;
  logic                       replied;
  logic                       copy_pending;
  logic [BANK_W-1:0]          job_bank;
  logic [LOCAL_W-1:0]         job_tracker;
  logic [LOCAL_W-1:0]         send_tracker;
  logic [ATTEMPT_W-1:0]       attempt;
  logic [NUM_CORES-1:0]       mask;
  logic [CREDIT_CNT_W-1:0]    credits;

  logic                       reply_taken;
  logic [1:0]                 any_kind;
  logic [LOCAL_W-1:0]         any_tracker;
  logic [NUM_CORES-1:0]       any_mask;
  logic [NACKCNT_W-1:0]       any_nack_count;
  logic                       reply_sends;
  logic                       reply_moves;
  logic                       send;
  logic [CORE_W-1:0]          core;
  logic [15:0]                group_any;
  logic [15:0]                group_below;
  logic [NUM_CORES-1:0]       below;
  logic [NUM_CORES-1:0]       lowest;
  logic                       done;
  logic                       job_clk;
  logic                       reply_clk;
  logic                       mask_clk;
  logic                       flit_clk;

  // reply of the picked bank
  always_comb begin
    any_kind       = '0;
    any_tracker    = '0;
    any_mask       = '0;
    any_nack_count = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      any_kind       = any_kind | (reply_kind[b] & {2{reply_valid[b]}});
      any_tracker    = any_tracker | (reply_tracker[b] & {LOCAL_W{reply_valid[b]}});
      any_mask       = any_mask | (reply_mask[b] & {NUM_CORES{reply_valid[b]}});
      any_nack_count = any_nack_count | (reply_nack_count[b] & {NACKCNT_W{reply_valid[b]}});
    end
  end

  assign reply_taken = busy && !replied && reply_valid != '0;
  assign reply_sends = any_kind == REPLY_REISSUE || any_kind == REPLY_MOVE;
  assign reply_moves = any_kind == REPLY_MOVE;
  assign move_event  = reply_taken && reply_moves;

  // job state
  assign done = busy && replied && mask == '0 && !copy_pending;
  assign idle = !busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      header_read  <= 1'b0;
      replied      <= 1'b0;
      copy_pending <= 1'b0;
    end else begin
      if (pick_valid != '0) begin
        busy        <= 1'b1;
        header_read <= 1'b0;
        replied     <= 1'b0;
      end else begin
        if (done) begin
          busy <= 1'b0;
        end
        if (read_grant) begin
          header_read <= 1'b1;
        end
        if (reply_taken) begin
          replied <= 1'b1;
        end
      end

      if (move_event) begin
        copy_pending <= 1'b1;
      end else if (copy_grant) begin
        copy_pending <= 1'b0;
      end
    end
  end

  sag_icg u_job_icg (
    .clk         (clk),
    .enable      (pick_valid != '0),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_bank    <= pick_bank;
    job_tracker <= pick_tracker;
  end

  // header store access
  assign read_request = busy && !header_read;
  assign read_address = {job_bank, job_tracker};
  assign copy_request = copy_pending && header_read;
  assign copy_address = {job_bank, send_tracker};

  // A moved completion frees its normal tracker to the directory, so the picked bank sends none until the picked
  // tracker's header has been read. A new allocation of that tracker would otherwise overwrite the word first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_reading <= '0;
    end else begin
      pick_reading <= pick_valid | (pick_reading & {NUM_BANKS{!read_grant}});
    end
  end

  // reply registers
  sag_icg u_reply_icg (
    .clk         (clk),
    .enable      (reply_taken),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    send_tracker <= reply_moves ? any_tracker : job_tracker;
    attempt      <= any_nack_count > NACKCNT_W'(31) ? ATTEMPT_W'(31) : any_nack_count[ATTEMPT_W-1:0];
  end

  sag_icg u_mask_icg (
    .clk         (clk),
    .enable      (reply_taken || send),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (reply_taken) begin
      mask <= reply_sends ? any_mask : '0;
    end else begin
      mask <= mask & ~lowest;
    end
  end

  // one flit per cycle, lowest core first
  assign send = replied && header_read && mask != '0 && credits != '0;

  // lowest set core, by a prefix OR over groups of eight
  assign group_below[0] = 1'b0;

  for (genvar g = 0; g < 16; g++) begin : g_group
    assign group_any[g] = |mask[8*g +: 8];
    if (g > 0) begin : g_carry
      assign group_below[g] = group_below[g-1] | group_any[g-1];
    end
    assign below[8*g] = group_below[g];
    for (genvar i = 1; i < 8; i++) begin : g_bit
      assign below[8*g+i] = below[8*g+i-1] | mask[8*g+i-1];
    end
  end

  assign lowest = mask & ~below;

  always_comb begin
    core = '0;
    for (int c = 0; c < NUM_CORES; c++) begin
      core = core | (CORE_W'(c) & {CORE_W{lowest[c]}});
    end
  end

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
    end else begin
      credits <= credits + CREDIT_CNT_W'(snp_credit) - CREDIT_CNT_W'(send);
    end
  end

  assign credit_available = credits != '0;

  // flit and sent registers
  sag_icg u_flit_icg (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (flit_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_valid        <= 1'b0;
      sent_valid       <= '0;
      snp_sender_ready <= 1'b0;
    end else begin
      snp_valid        <= send;
      snp_sender_ready <= 1'b1;
      for (int b = 0; b < NUM_BANKS; b++) begin
        sent_valid[b] <= send && job_bank == BANK_W'(b);
      end
    end
  end

  always_ff @(posedge flit_clk) begin
    snp_flit     <= {attempt, read_header, job_bank, send_tracker, core};
    sent_tracker <= send_tracker;
  end

endmodule
