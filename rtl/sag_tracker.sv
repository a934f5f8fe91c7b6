module sag_tracker
  import sag_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,

  input  logic                                        alloc_valid,
  input  logic [LOCAL_W-1:0]                          alloc_tracker,
  input  logic [COUNT_W-1:0]                          alloc_count,
  input  logic [TAG_W-1:0]                            alloc_tag,

  input  logic                                        rsp_valid,
  input  logic [LOCAL_W-1:0]                          rsp_tracker,
  input  logic [CORE_W-1:0]                           rsp_core,
  input  logic [1:0]                                  rsp_kind,

  input  logic                                        dat_valid,
  input  logic [LOCAL_W-1:0]                          dat_tracker,
  input  logic                                        dat_beat,

  input  logic                                        sent_valid,
  input  logic [LOCAL_W-1:0]                          sent_tracker,

  output logic                                        nack_valid,
  output logic [LOCAL_W-1:0]                          nack_tracker,
  output logic [CORE_W-1:0]                           nack_core,

  output logic                                        dat_slot,
  output logic                                        dat_write,
  output logic [LOCAL_W:0]                            dat_row,

  output logic [1:0]                                  error,

  input  logic                                        pick_valid,
  input  logic [LOCAL_W-1:0]                          pick_tracker,
  input  logic                                        offer_taken,
  input  logic [LOCAL_W-1:0]                          offer_tracker,
  input  logic                                        reply_done,
  input  logic                                        reply_rearm,
  input  logic [LOCAL_W-1:0]                          reply_tracker,

  input  logic                                        move_valid,
  input  logic [LOCAL_W-1:0]                          move_source,
  input  logic                                        move_reserve,
  input  logic [COUNT_W-1:0]                          move_remaining,
  input  logic                                        move_data_ack,
  input  logic [NACKCNT_W-1:0]                        move_nack_count,
  input  logic [TAG_W-1:0]                            move_tag,

  input  logic                                        copy_done,
  input  logic [LOCAL_W-1:0]                          copy_source,

  input  logic                                        cpl_load,
  input  logic [LOCAL_W-1:0]                          cpl_load_tracker,
  input  logic                                        cpl_free,
  input  logic [LOCAL_W-1:0]                          cpl_free_tracker,

  output logic [TRACKERS_PER_BANK-1:0]                busy,
  output logic [TRACKERS_PER_BANK-1:0]                active,
  output logic [TRACKERS_PER_BANK-1:0]                marked,
  output logic [TRACKERS_PER_BANK-1:0]                queued,
  output logic [TRACKERS_PER_BANK-1:0]                cpl_pending,
  output logic [TRACKERS_PER_BANK-1:0]                moved,
  output logic [TRACKERS_PER_BANK-1:0]                moving,
  output logic [TRACKERS_PER_BANK-1:0]                waiting,
  output logic [TRACKERS_PER_BANK-1:0]                quiet,
  output logic [TRACKERS_PER_BANK-1:0]                data_ack,
  output logic [TRACKERS_PER_BANK-1:0][COUNT_W-1:0]   remaining,
  output logic [TRACKERS_PER_BANK-1:0][NACKCNT_W-1:0] nack_count,
  output logic [TRACKERS_PER_BANK-1:0][TAG_W-1:0]     tag
);

  // bank input register
  logic                 alloc_valid_q;
  logic [LOCAL_W-1:0]   alloc_tracker_q;
  logic [COUNT_W-1:0]   alloc_count_q;
  logic [TAG_W-1:0]     alloc_tag_q;
  logic                 rsp_valid_q;
  logic [LOCAL_W-1:0]   rsp_tracker_q;
  logic [CORE_W-1:0]    rsp_core_q;
  logic [1:0]           rsp_kind_q;
  logic                 dat_valid_q;
  logic [LOCAL_W-1:0]   dat_tracker_q;
  logic                 dat_beat_q;
  logic                 sent_valid_q;
  logic [LOCAL_W-1:0]   sent_tracker_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid_q <= 1'b0;
      rsp_valid_q   <= 1'b0;
      dat_valid_q   <= 1'b0;
      sent_valid_q  <= 1'b0;
    end else begin
      alloc_valid_q <= alloc_valid;
      rsp_valid_q   <= rsp_valid;
      dat_valid_q   <= dat_valid;
      sent_valid_q  <= sent_valid;
    end
  end

  always_ff @(posedge clk) begin
    alloc_tracker_q <= alloc_tracker;
    alloc_count_q   <= alloc_count;
    alloc_tag_q     <= alloc_tag;
    rsp_tracker_q   <= rsp_tracker;
    rsp_core_q      <= rsp_core;
    rsp_kind_q      <= rsp_kind;
    dat_tracker_q   <= dat_tracker;
    dat_beat_q      <= dat_beat;
    sent_tracker_q  <= sent_tracker;
  end

  // per-tracker events and state
  logic [TRACKERS_PER_BANK-1:0] alloc_hit;
  logic [TRACKERS_PER_BANK-1:0] rsp_hit;
  logic [TRACKERS_PER_BANK-1:0] dat_hit;
  logic                         alloc_count_zero;
  logic                         rsp_is_ack;
  logic                         rsp_is_ack_data;
  logic                         rsp_is_nack;

  assign alloc_count_zero = alloc_count_q == '0;
  assign rsp_is_ack       = rsp_kind_q == RSP_ACK;
  assign rsp_is_ack_data  = rsp_kind_q == RSP_ACK_DATA;
  assign rsp_is_nack      = rsp_kind_q == RSP_NACK;

  for (genvar t = 0; t < TRACKERS_PER_BANK; t++) begin : g_tracker
    localparam bit RESERVED = t >= NORMAL_PER_BANK;
    localparam logic [LOCAL_W-1:0] ID = LOCAL_W'(t);

    logic                 rsp_select;
    logic                 ack_hit;
    logic                 ack_data_hit;
    logic                 nack_hit;
    logic                 sent_hit;
    logic                 move_in;
    logic                 move_out;
    logic                 free_hit;
    logic                 decrement;
    logic                 zero_next;
    logic                 data_ack_next;
    logic [1:0]           beats;
    logic [1:0]           beats_next;
    logic                 beats_complete;
    logic                 done_set;
    logic [COUNT_W-1:0]   unanswered;
    logic                 counter_enable;
    logic                 counter_clk;
    logic                 tag_clk;
    logic [COUNT_W-1:0]   remaining_q;
    logic                 data_ack_q;
    logic [NACKCNT_W-1:0] nack_count_q;
    logic [TAG_W-1:0]     tag_q;

    assign remaining[t]  = remaining_q;
    assign data_ack[t]   = data_ack_q;
    assign nack_count[t] = nack_count_q;
    assign tag[t]        = tag_q;

    // events
    assign rsp_select   = rsp_valid_q && rsp_tracker_q == ID;
    assign rsp_hit[t]   = rsp_select && active[t] && rsp_kind_q != 2'd3 && !(rsp_is_ack_data && data_ack[t]);
    assign ack_hit      = rsp_hit[t] && rsp_is_ack;
    assign ack_data_hit = rsp_hit[t] && rsp_is_ack_data;
    assign nack_hit     = rsp_hit[t] && rsp_is_nack;
    assign dat_hit[t]   = dat_valid_q && dat_tracker_q == ID && active[t] && beats != 2'd2;
    assign sent_hit     = sent_valid_q && sent_tracker_q == ID;
    assign free_hit     = cpl_free && cpl_free_tracker == ID;

    if (RESERVED) begin : g_reserved
      assign alloc_hit[t] = 1'b0;
      assign move_in      = move_valid && move_reserve == 1'(t - NORMAL_PER_BANK);
      assign move_out     = 1'b0;
    end else begin : g_normal
      assign alloc_hit[t] = alloc_valid_q && alloc_tracker_q == ID && !busy[t];
      assign move_in      = 1'b0;
      assign move_out     = move_valid && move_source == ID;
    end

    // done detection
    assign decrement      = (ack_hit || ack_data_hit) && remaining[t] != '0;
    assign zero_next      = remaining[t] == '0 || (remaining[t] == COUNT_W'(1) && decrement);
    assign data_ack_next  = data_ack[t] || ack_data_hit;
    assign beats_next     = beats + 2'(dat_hit[t]);
    assign beats_complete = beats_next == {data_ack_next, 1'b0};
    assign done_set       = active[t] && zero_next && beats_complete;

    assign quiet[t] = unanswered == '0 && beats == {data_ack[t], 1'b0};

    // control state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[t]        <= 1'b0;
        active[t]      <= 1'b0;
        cpl_pending[t] <= 1'b0;
        moved[t]       <= 1'b0;
        moving[t]      <= 1'b0;
        marked[t]      <= 1'b0;
        queued[t]      <= 1'b0;
      end else if (alloc_hit[t] || move_in) begin
        busy[t]        <= 1'b1;
        active[t]      <= move_in || !alloc_count_zero;
        cpl_pending[t] <= alloc_hit[t] && alloc_count_zero;
        moved[t]       <= 1'b0;
        moving[t]      <= 1'b0;
        marked[t]      <= 1'b0;
        queued[t]      <= 1'b0;
      end else if (free_hit) begin
        busy[t]        <= 1'b0;
        active[t]      <= 1'b0;
        cpl_pending[t] <= 1'b0;
        moved[t]       <= 1'b0;
        moving[t]      <= 1'b0;
        marked[t]      <= 1'b0;
        queued[t]      <= 1'b0;
      end else begin
        if (move_out) begin
          active[t]      <= 1'b0;
          cpl_pending[t] <= 1'b1;
          moved[t]       <= 1'b1;
          moving[t]      <= move_data_ack;
        end else begin
          if (done_set) begin
            active[t]      <= 1'b0;
            cpl_pending[t] <= 1'b1;
          end else if (cpl_load && cpl_load_tracker == ID) begin
            cpl_pending[t] <= 1'b0;
          end
          if (copy_done && copy_source == ID) begin
            moving[t] <= 1'b0;
          end
        end
        marked[t] <= nack_hit
                  || (marked[t] && !(pick_valid && pick_tracker == ID))
                  || (reply_done && reply_rearm && reply_tracker == ID);
        queued[t] <= (offer_taken && offer_tracker == ID)
                  || (queued[t] && !(reply_done && reply_tracker == ID));
      end
    end

    // counters
    assign counter_enable = alloc_hit[t] || move_in || rsp_hit[t] || dat_hit[t] || sent_hit;

    sag_icg u_counter_icg (
      .clk         (clk),
      .enable      (counter_enable),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (alloc_hit[t]) begin
        remaining_q  <= alloc_count_q;
        data_ack_q   <= 1'b0;
        beats         <= 2'd0;
        nack_count_q <= '0;
        unanswered    <= alloc_count_q;
      end else if (move_in) begin
        remaining_q  <= move_remaining;
        data_ack_q   <= move_data_ack;
        beats         <= {move_data_ack, 1'b0};
        nack_count_q <= move_nack_count;
        unanswered    <= '0;
      end else begin
        remaining_q  <= remaining[t] - COUNT_W'(decrement);
        data_ack_q   <= data_ack_next;
        beats         <= beats_next;
        if (nack_hit && nack_count[t] != '1) begin
          nack_count_q <= nack_count[t] + 1'b1;
        end
        if (sent_hit && !rsp_hit[t]) begin
          unanswered <= unanswered + 1'b1;
        end else if (rsp_hit[t] && !sent_hit) begin
          unanswered <= unanswered - 1'b1;
        end
      end
    end

    // tag
    sag_icg u_tag_icg (
      .clk         (clk),
      .enable      (alloc_hit[t] || move_in),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    if (RESERVED) begin : g_reserved_tag
      always_ff @(posedge tag_clk) begin
        tag_q <= move_tag;
      end
    end else begin : g_normal_tag
      always_ff @(posedge tag_clk) begin
        tag_q <= alloc_tag_q;
      end
    end
  end

  // reserved trackers wait for the moved completion of their source
  logic [RESERVED_PER_BANK-1:0][LOCAL_W-1:0] source;
  logic                                      source_clk;

  sag_icg u_source_icg (
    .clk         (clk),
    .enable      (move_valid),
    .test_enable (scan_en),
    .gated_clk   (source_clk)
  );

  always_ff @(posedge source_clk) begin
    source[move_reserve] <= move_source;
  end

  for (genvar r = 0; r < RESERVED_PER_BANK; r++) begin : g_waiting
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waiting[NORMAL_PER_BANK+r] <= 1'b0;
      end else if (move_valid && move_reserve == 1'(r)) begin
        waiting[NORMAL_PER_BANK+r] <= 1'b1;
      end else if (cpl_free && cpl_free_tracker == source[r]) begin
        waiting[NORMAL_PER_BANK+r] <= 1'b0;
      end
    end
  end

  assign waiting[NORMAL_PER_BANK-1:0] = '0;

  // outputs toward the mask and the line buffer
  logic rsp_taken;

  assign rsp_taken    = |rsp_hit;
  assign nack_valid   = rsp_taken && rsp_is_nack;
  assign nack_tracker = rsp_tracker_q;
  assign nack_core    = rsp_core_q;
  assign dat_slot     = dat_valid_q;
  assign dat_write    = |dat_hit;
  assign dat_row      = {dat_tracker_q, dat_beat_q};

  // dropped events, counted per cycle
  logic       alloc_error;
  logic       rsp_error;
  logic       dat_error;

  assign alloc_error = alloc_valid_q && !(|alloc_hit);
  assign rsp_error   = rsp_valid_q && !rsp_taken;
  assign dat_error   = dat_valid_q && !dat_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= '0;
    end else begin
      error <= 2'(alloc_error) + 2'(rsp_error) + 2'(dat_error);
    end
  end

endmodule
