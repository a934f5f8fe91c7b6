module sag_cpl_merge
  import sag_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic [NUM_BANKS-1:0]                  bank_valid,
  input  logic [NUM_BANKS-1:0]                  bank_priority,
  input  logic [NUM_BANKS-1:0][TAG_W-1:0]       bank_tag,
  input  logic [NUM_BANKS-1:0][LOCAL_W-1:0]     bank_tracker,
  input  logic [NUM_BANKS-1:0][1:0]             bank_status,
  input  logic [NUM_BANKS-1:0]                  bank_beat,
  input  logic [NUM_BANKS-1:0]                  bank_last,
  input  logic [NUM_BANKS-1:0][NACKCNT_W-1:0]   bank_nack_count,
  input  logic [NUM_BANKS-1:0][LINE_BEAT_W-1:0] bank_data,
  output logic [NUM_BANKS-1:0]                  bank_ack,

  output logic                                  cpl_valid,
  output logic [CPL_HDR_W-1:0]                  cpl_header,
  output logic [LINE_BEAT_W-1:0]                cpl_data,
  input  logic                                  cpl_credit,
  output logic                                  cpl_sender_ready,

  output logic                                  cancel_valid,
  output logic [TRACKER_W-1:0]                  cancel_tracker,
  output logic                                  release_valid,
  output logic [TRACKER_W-1:0]                  release_tracker,
  output logic                                  cpl_event
);

  logic [CREDIT_CNT_W-1:0]  credits;
  logic                     credit_available;
  logic [NUM_BANKS-1:0]     allowed;
  logic [NUM_BANKS-1:0]     eligible;
  logic [NUM_BANKS-1:0]     priority_eligible;
  logic [NUM_BANKS-1:0]     candidates;
  logic [NUM_BANKS-1:0]     take;
  logic [BANK_W-1:0]        last_take;
  logic                     taken;
  logic                     spend;

  logic                     merge_valid;
  logic [BANK_W-1:0]        merge_bank;
  logic [TAG_W-1:0]         merge_tag;
  logic [LOCAL_W-1:0]       merge_tracker;
  logic [1:0]               merge_status;
  logic                     merge_beat;
  logic                     merge_last;
  logic [NACKCNT_W-1:0]     merge_nack_count;
  logic [LINE_BEAT_W-1:0]   merge_data;
  logic                     merge_reserved;

  logic [BANK_W-1:0]        take_bank;
  logic [TAG_W-1:0]         take_tag;
  logic [LOCAL_W-1:0]       take_tracker;
  logic [1:0]               take_status;
  logic                     take_beat;
  logic                     take_last;
  logic [NACKCNT_W-1:0]     take_nack_count;
  logic [LINE_BEAT_W-1:0]   take_data;
  logic                     merge_clk;
  logic                     output_clk;

  // beat choice: credit check, then class, then round-robin
  // A bank taken from in the last cycle is skipped, because its display
  // still shows the acknowledged beat.
  assign credit_available  = credits != '0;
  assign allowed           = bank_beat | {NUM_BANKS{credit_available}};
  assign eligible          = bank_valid & allowed & ~bank_ack;
  assign priority_eligible = eligible & bank_priority;
  assign candidates        = priority_eligible != '0 ? priority_eligible : eligible;

  always_comb begin
    take = '0;
    for (int k = 1; k <= NUM_BANKS; k++) begin
      if (take == '0 && candidates[BANK_W'(last_take + BANK_W'(k))]) begin
        take[BANK_W'(last_take + BANK_W'(k))] = 1'b1;
      end
    end
  end

  assign taken = take != '0;

  always_comb begin
    take_bank       = '0;
    take_tag        = '0;
    take_tracker    = '0;
    take_status     = '0;
    take_beat       = 1'b0;
    take_last       = 1'b0;
    take_nack_count = '0;
    take_data       = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      take_bank       = take_bank | (BANK_W'(b) & {BANK_W{take[b]}});
      take_tag        = take_tag | (bank_tag[b] & {TAG_W{take[b]}});
      take_tracker    = take_tracker | (bank_tracker[b] & {LOCAL_W{take[b]}});
      take_status     = take_status | (bank_status[b] & {2{take[b]}});
      take_beat       = take_beat | (bank_beat[b] & take[b]);
      take_last       = take_last | (bank_last[b] & take[b]);
      take_nack_count = take_nack_count | (bank_nack_count[b] & {NACKCNT_W{take[b]}});
      take_data       = take_data | (bank_data[b] & {LINE_BEAT_W{take[b]}});
    end
  end

  assign spend = taken && !take_beat;

  // credits and acknowledgements
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits          <= '0;
      bank_ack         <= '0;
      last_take        <= '0;
      merge_valid      <= 1'b0;
      cpl_valid        <= 1'b0;
      cpl_sender_ready <= 1'b0;
    end else begin
      credits          <= credits + CREDIT_CNT_W'(cpl_credit) - CREDIT_CNT_W'(spend);
      bank_ack         <= take;
      merge_valid      <= taken;
      cpl_valid        <= merge_valid;
      cpl_sender_ready <= 1'b1;
      if (taken) begin
        last_take <= take_bank;
      end
    end
  end

  // merge register
  sag_icg u_merge_icg (
    .clk         (clk),
    .enable      (taken),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_bank       <= take_bank;
    merge_tag        <= take_tag;
    merge_tracker    <= take_tracker;
    merge_status     <= take_status;
    merge_beat       <= take_beat;
    merge_last       <= take_last;
    merge_nack_count <= take_nack_count;
    merge_data       <= take_data;
  end

  assign merge_reserved  = merge_tracker >= LOCAL_W'(NORMAL_PER_BANK);
  assign cancel_valid    = merge_valid && !merge_beat;
  assign cancel_tracker  = {merge_bank, merge_tracker};
  assign release_valid   = merge_valid && merge_last && !merge_reserved;
  assign release_tracker = {merge_bank, merge_tracker};

  // completion output register
  sag_icg u_output_icg (
    .clk         (clk),
    .enable      (merge_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    cpl_header <= {merge_reserved, merge_nack_count, merge_last, merge_beat, merge_status,
                   merge_bank, merge_tracker, merge_tag};
    cpl_data   <= merge_data;
  end

  assign cpl_event = cpl_valid && cpl_header[22];

endmodule
