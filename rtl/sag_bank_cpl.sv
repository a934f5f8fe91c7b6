module sag_bank_cpl
  import sag_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,

  input  logic [NACKCNT_W-1:0]                        esc_threshold,

  output logic                                        retry_valid,
  output logic [LOCAL_W-1:0]                          retry_tracker,
  output logic                                        retry_escalated,
  input  logic                                        retry_ready,

  input  logic                                        pick_valid,
  input  logic [LOCAL_W-1:0]                          pick_tracker,
  input  logic                                        pick_reading,
  output logic                                        reply_valid,
  output logic [1:0]                                  reply_kind,
  output logic [LOCAL_W-1:0]                          reply_tracker,
  output logic [NUM_CORES-1:0]                        reply_mask,
  output logic [NACKCNT_W-1:0]                        reply_nack_count,

  output logic                                        cpl_valid,
  output logic                                        cpl_priority,
  output logic [TAG_W-1:0]                            cpl_tag,
  output logic [LOCAL_W-1:0]                          cpl_tracker,
  output logic [1:0]                                  cpl_status,
  output logic                                        cpl_beat,
  output logic                                        cpl_last,
  output logic [NACKCNT_W-1:0]                        cpl_nack_count,
  output logic [LINE_BEAT_W-1:0]                      cpl_data,
  input  logic                                        cpl_ack,

  input  logic [TRACKERS_PER_BANK-1:0]                busy,
  input  logic [TRACKERS_PER_BANK-1:0]                active,
  input  logic [TRACKERS_PER_BANK-1:0]                marked,
  input  logic [TRACKERS_PER_BANK-1:0]                queued,
  input  logic [TRACKERS_PER_BANK-1:0]                cpl_pending,
  input  logic [TRACKERS_PER_BANK-1:0]                moved,
  input  logic [TRACKERS_PER_BANK-1:0]                moving,
  input  logic [TRACKERS_PER_BANK-1:0]                waiting,
  input  logic [TRACKERS_PER_BANK-1:0]                quiet,
  input  logic [TRACKERS_PER_BANK-1:0]                data_ack,
  input  logic [TRACKERS_PER_BANK-1:0][COUNT_W-1:0]   remaining,
  input  logic [TRACKERS_PER_BANK-1:0][NACKCNT_W-1:0] nack_count,
  input  logic [TRACKERS_PER_BANK-1:0][TAG_W-1:0]     tag,

  output logic                                        pick_read,
  output logic [LOCAL_W-1:0]                          pick_read_tracker,
  output logic                                        offer_taken,
  output logic                                        reply_done,
  output logic                                        reply_rearm,
  output logic [LOCAL_W-1:0]                          reply_done_tracker,

  output logic                                        move_valid,
  output logic [LOCAL_W-1:0]                          move_source,
  output logic                                        move_reserve,
  output logic [COUNT_W-1:0]                          move_remaining,
  output logic                                        move_data_ack,
  output logic [NACKCNT_W-1:0]                        move_nack_count,
  output logic [TAG_W-1:0]                            move_tag,
  output logic                                        copy_request,

  output logic                                        cpl_load,
  output logic [LOCAL_W-1:0]                          cpl_load_tracker,
  output logic                                        cpl_free,
  output logic [LOCAL_W-1:0]                          cpl_free_tracker,

  output logic                                        mask_clear_start,
  input  logic [NUM_CORES-1:0]                        mask_copy,
  input  logic                                        mask_clear_written,

  input  logic                                        read_free,
  output logic                                        cpl_read,
  output logic [LOCAL_W:0]                            cpl_row,
  input  logic [LINE_BEAT_W-1:0]                      line_rdata
);

  localparam int SELECT_COPIES = 8;
  localparam int SELECT_SLICE  = LINE_BEAT_W / SELECT_COPIES;
  localparam int T = TRACKERS_PER_BANK;
  localparam logic [T-1:0] RESERVED_MASK = {{RESERVED_PER_BANK{1'b1}}, {NORMAL_PER_BANK{1'b0}}};
  localparam logic [LOCAL_W-1:0] FIRST_RESERVED = LOCAL_W'(NORMAL_PER_BANK);

  // retry offers
  logic [T-1:0]       offer_request;
  logic [T-1:0]       offered;
  logic               offer_any;
  logic [LOCAL_W-1:0] offer_index;
  logic               offer_load;
  logic               offer_free;
  logic               offer_clk;

  assign offered       = retry_valid ? T'(1) << retry_tracker : '0;
  assign offer_request = active & marked & ~queued & ~offered;
  assign offer_taken   = retry_valid && retry_ready;
  assign offer_load    = offer_free && offer_any;

  // an offer whose tracker completed is withdrawn, so that no entry outlives its completion
  assign offer_free = !retry_valid || retry_ready || !active[retry_tracker];

  sag_round_robin #(.WIDTH(T)) u_offer_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .request (offer_request),
    .advance (offer_load),
    .any     (offer_any),
    .index   (offer_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_valid <= 1'b0;
    end else if (offer_free) begin
      retry_valid <= offer_any;
    end
  end

  sag_icg u_offer_icg (
    .clk         (clk),
    .enable      (offer_load),
    .test_enable (scan_en),
    .gated_clk   (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    retry_tracker   <= offer_index;
    retry_escalated <= offer_index >= FIRST_RESERVED;
  end

  // pick input register, mask read and marked clear in the next cycle
  logic                 pick_valid_q;
  logic [LOCAL_W-1:0]   pick_tracker_q;
  logic [NACKCNT_W-1:0] threshold;

  logic                 reading;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
      reading      <= 1'b0;
    end else begin
      pick_valid_q <= pick_valid;
      reading      <= pick_reading;
    end
  end

  always_ff @(posedge clk) begin
    pick_tracker_q <= pick_tracker;
    threshold      <= esc_threshold;
  end

  assign pick_read         = pick_valid_q;
  assign pick_read_tracker = pick_tracker_q;

  // picked tracker state
  logic                 decide_valid;
  logic                 decide_wait;
  logic [LOCAL_W-1:0]   decide_tracker;
  logic                 decide_active;
  logic                 decide_quiet;
  logic [COUNT_W-1:0]   decide_remaining;
  logic                 decide_data_ack;
  logic [NACKCNT_W-1:0] decide_nack_count;
  logic [TAG_W-1:0]     decide_tag;
  logic                 decide_clk;

  sag_icg u_decide_icg (
    .clk         (clk),
    .enable      (pick_valid_q),
    .test_enable (scan_en),
    .gated_clk   (decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    decide_tracker    <= pick_tracker_q;
    decide_active     <= active[pick_tracker_q];
    decide_quiet      <= quiet[pick_tracker_q];
    decide_remaining  <= remaining[pick_tracker_q];
    decide_data_ack   <= data_ack[pick_tracker_q];
    decide_nack_count <= nack_count[pick_tracker_q];
    decide_tag        <= tag[pick_tracker_q];
  end

  // reply kind
  logic       deciding;
  logic       decide_reserved;
  logic       over_threshold;
  logic       reserve_free;
  logic       reserve_pick;
  logic       escalate;
  logic       rearm;
  logic       issue;
  logic       row_empty;
  logic       reply_now;
  logic [1:0] kind;
  logic       wait_move;
  logic       wait_reserve;

  assign deciding        = decide_valid && !decide_wait;
  assign decide_reserved = decide_tracker >= FIRST_RESERVED;
  assign over_threshold  = decide_nack_count > threshold;
  assign reserve_free    = !(&busy[T-1:NORMAL_PER_BANK]);
  assign reserve_pick    = busy[NORMAL_PER_BANK];
  assign escalate        = decide_active && !decide_reserved && over_threshold && reserve_free;
  assign rearm           = escalate && !decide_quiet;
  assign issue           = decide_active && !rearm;
  assign row_empty       = mask_copy == '0;

  assign mask_clear_start = deciding && issue;
  assign move_valid       = deciding && escalate && decide_quiet && !row_empty;
  assign move_source      = decide_tracker;
  assign move_reserve     = reserve_pick;
  assign move_remaining   = decide_remaining;
  assign move_data_ack    = decide_data_ack;
  assign move_nack_count  = decide_nack_count;
  assign move_tag         = decide_tag;
  assign copy_request     = move_valid && decide_data_ack;

  always_comb begin
    if (decide_wait) begin
      kind = wait_move ? REPLY_MOVE : REPLY_REISSUE;
    end else if (!decide_active || (issue && row_empty)) begin
      kind = REPLY_DROP;
    end else if (rearm) begin
      kind = REPLY_REARM;
    end else if (escalate) begin
      kind = REPLY_MOVE;
    end else begin
      kind = REPLY_REISSUE;
    end
  end

  // a reissue or move replies once its clear is written
  assign reply_now = (deciding && (!issue || row_empty || mask_clear_written))
                  || (decide_wait && mask_clear_written);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
      decide_wait  <= 1'b0;
    end else begin
      decide_valid <= pick_valid_q || (decide_valid && !reply_now);
      decide_wait  <= decide_valid && !reply_now;
    end
  end

  logic wait_clk;

  sag_icg u_wait_icg (
    .clk         (clk),
    .enable      (deciding),
    .test_enable (scan_en),
    .gated_clk   (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    wait_move    <= escalate;
    wait_reserve <= reserve_pick;
  end

  assign reply_done         = reply_now;
  assign reply_rearm        = kind == REPLY_REARM;
  assign reply_done_tracker = decide_tracker;

  logic reply_clk;

  sag_icg u_reply_icg (
    .clk         (clk),
    .enable      (reply_now || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_valid <= 1'b0;
    end else begin
      reply_valid <= reply_now;
    end
  end

  always_ff @(posedge reply_clk) begin
    if (!rst_n) begin
      reply_kind <= REPLY_DROP;
    end else begin
      reply_kind <= kind;
    end
  end

  always_ff @(posedge reply_clk) begin
    if (kind == REPLY_MOVE) begin
      reply_tracker <= FIRST_RESERVED + LOCAL_W'(decide_wait ? wait_reserve : reserve_pick);
    end else begin
      reply_tracker <= decide_tracker;
    end
    reply_mask       <= mask_copy;
    reply_nack_count <= decide_nack_count;
  end

  // completion start: beat 0 read in the cycle after done
  logic [T-1:0]       normal_request;
  logic [T-1:0]       priority_request;
  logic               normal_any;
  logic               priority_any;
  logic [LOCAL_W-1:0] normal_index;
  logic [LOCAL_W-1:0] priority_index;
  logic               normal_go;
  logic               priority_go;
  logic               start_ok;
  logic               start;
  logic               start_q;
  logic               start_priority_q;
  logic [LOCAL_W-1:0] start_index_q;
  logic [1:0]         room;
  logic               normal_beat0;
  logic               priority_busy;
  logic               beat1_pending;
  logic               beat1_want;
  logic               beat1_read;

  // a moved completion waits while the top reads a header of this bank
  assign normal_request   = cpl_pending & ~moved & ~RESERVED_MASK;
  assign priority_request = cpl_pending & ((RESERVED_MASK & ~waiting) | (moved & ~moving & {T{!reading}}));

  sag_round_robin #(.WIDTH(T)) u_normal_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .request (normal_request),
    .advance (normal_go),
    .any     (normal_any),
    .index   (normal_index)
  );

  sag_round_robin #(.WIDTH(T)) u_priority_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .request (priority_request),
    .advance (priority_go),
    .any     (priority_any),
    .index   (priority_index)
  );

  // The normal set queues the beats of two completions, the priority set holds one completion at a time. A normal
  // completion starts only behind beats 1, which leave without a credit, so its own beat 1 never waits for room
  // behind a beat 0 that waits for a credit while it holds up every other start.
  assign start_ok    = read_free && !beat1_pending && !start_q;
  assign priority_go = start_ok && priority_any && !priority_busy;
  assign normal_go   = start_ok && normal_any && room[0] && !normal_beat0 && !priority_go;
  assign start       = priority_go || normal_go;

  assign cpl_load         = start;
  assign cpl_load_tracker = priority_go ? priority_index : normal_index;

  logic start_clk;

  sag_icg u_start_icg (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    start_priority_q <= priority_go;
    start_index_q    <= cpl_load_tracker;
  end

  // header of the started completion
  logic                 header_moved;
  logic                 header_data;
  logic [1:0]           header_status;
  logic [TAG_W-1:0]     header_tag;
  logic [NACKCNT_W-1:0] header_nack_count;

  assign header_moved      = moved[start_index_q];
  assign header_data       = data_ack[start_index_q] && !header_moved;
  assign header_tag        = tag[start_index_q];
  assign header_nack_count = nack_count[start_index_q];
  assign header_status     = header_moved ? CPL_MOVED : (header_data ? CPL_DONE_DATA : CPL_DONE);

  // beat 1 read, as soon as the port and its set allow
  assign beat1_want = (start_q && header_data) || beat1_pending;
  assign beat1_read = beat1_want && read_free && room[start_priority_q];

  assign cpl_read = start || beat1_read;
  assign cpl_row  = beat1_read ? {start_index_q, 1'b1} : {cpl_load_tracker, 1'b0};

  logic read_valid_q;
  logic read_priority_q;
  logic read_beat_q;
  logic read_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q       <= 1'b0;
      beat1_pending <= 1'b0;
      read_valid_q  <= 1'b0;
    end else begin
      start_q       <= start;
      beat1_pending <= beat1_want && !beat1_read;
      read_valid_q  <= cpl_read;
    end
  end

  always_ff @(posedge clk) begin
    read_priority_q <= beat1_read ? start_priority_q : priority_go;
    read_beat_q     <= beat1_read;
  end

  assign read_last = read_beat_q || !header_data;

  // holding sets: 0 normal, 1 priority, each a front and a back entry
  logic                                   shown_valid;
  logic                                   shown_priority;
  logic                                   select;
  logic                                   select_next;
  logic [SELECT_COPIES-1:0]               data_select;
  logic [1:0]                             front_valid;
  logic [1:0]                             front_valid_next;
  logic [1:0]                             front_beat;
  logic [1:0]                             front_beat_next;
  logic [1:0]                             front_last;
  logic [1:0]                             back_valid;
  logic [1:0]                             back_beat;
  logic [1:0]                             release_set;
  logic [1:0][LINE_BEAT_W-1:0]            front_data;
  logic [1:0][LOCAL_W-1:0]                header_tracker_q;
  logic [1:0][TAG_W-1:0]                  header_tag_q;
  logic [1:0][1:0]                        header_status_q;
  logic [1:0][NACKCNT_W-1:0]              header_nack_count_q;

  for (genvar s = 0; s < 2; s++) begin : g_set
    logic                   consume;
    logic                   capture;
    logic                   front_open;
    logic                   to_front;
    logic                   to_back;
    logic                   promote;
    logic                   back_last;
    logic                   header_clk;
    logic                   front_clk;
    logic                   back_clk;
    logic [LINE_BEAT_W-1:0] front_data_q;
    logic [LINE_BEAT_W-1:0] back_data_q;
    logic [LOCAL_W-1:0]     header_tracker_r;
    logic [TAG_W-1:0]       header_tag_r;
    logic [1:0]             header_status_r;
    logic [NACKCNT_W-1:0]   header_nack_count_r;
    logic [LOCAL_W-1:0]     next_tracker;
    logic [TAG_W-1:0]       next_tag;
    logic [1:0]             next_status;
    logic [NACKCNT_W-1:0]   next_nack_count;
    logic                   header_load;

    assign front_data[s]          = front_data_q;
    assign header_tracker_q[s]    = header_tracker_r;
    assign header_tag_q[s]        = header_tag_r;
    assign header_status_q[s]     = header_status_r;
    assign header_nack_count_q[s] = header_nack_count_r;

    assign consume        = cpl_ack && shown_valid && shown_priority == 1'(s);
    assign release_set[s] = consume && front_last[s];
    assign capture        = read_valid_q && read_priority_q == 1'(s);
    assign front_open     = !front_valid[s] || consume;
    assign promote        = back_valid[s] && front_open;
    assign to_front       = capture && front_open && !back_valid[s];
    assign to_back        = capture && !to_front;

    // a read issued now is captured in the next cycle, into an entry that the count keeps free
    assign room[s] = !(front_valid[s] && back_valid[s]) && !((front_valid[s] || back_valid[s]) && capture);

    assign front_valid_next[s] = to_front || promote || (front_valid[s] && !consume);
    assign front_beat_next[s]  = to_front ? read_beat_q : (promote ? back_beat[s] : front_beat[s]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        front_valid[s] <= 1'b0;
        front_beat[s]  <= 1'b0;
        front_last[s]  <= 1'b0;
        back_valid[s]  <= 1'b0;
        back_beat[s]   <= 1'b0;
        back_last      <= 1'b0;
      end else begin
        front_valid[s] <= front_valid_next[s];
        front_beat[s]  <= front_beat_next[s];
        back_valid[s]  <= to_back || (back_valid[s] && !promote);
        if (to_front) begin
          front_last[s] <= read_last;
        end else if (promote) begin
          front_last[s] <= back_last;
        end
        if (to_back) begin
          back_beat[s] <= read_beat_q;
          back_last    <= read_last;
        end
      end
    end

    // header of each entry
    if (s == 0) begin : g_queue
      logic                 back_header_clk;
      logic [LOCAL_W-1:0]   back_tracker;
      logic [TAG_W-1:0]     back_tag;
      logic [1:0]           back_status;
      logic [NACKCNT_W-1:0] back_nack_count;

      sag_icg u_back_header_icg (
        .clk         (clk),
        .enable      (to_back),
        .test_enable (scan_en),
        .gated_clk   (back_header_clk)
      );

      always_ff @(posedge back_header_clk) begin
        back_tracker    <= start_index_q;
        back_tag        <= header_tag;
        back_status     <= header_status;
        back_nack_count <= header_nack_count;
      end

      assign header_load     = to_front || promote;
      assign next_tracker    = to_front ? start_index_q : back_tracker;
      assign next_tag        = to_front ? header_tag : back_tag;
      assign next_status     = to_front ? header_status : back_status;
      assign next_nack_count = to_front ? header_nack_count : back_nack_count;
    end else begin : g_single
      assign header_load     = capture && !read_beat_q;
      assign next_tracker    = start_index_q;
      assign next_tag        = header_tag;
      assign next_status     = header_status;
      assign next_nack_count = header_nack_count;
    end

    sag_icg u_header_icg (
      .clk         (clk),
      .enable      (header_load || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
      if (!rst_n) begin
        header_tracker_r    <= '0;
        header_tag_r        <= '0;
        header_status_r     <= CPL_DONE;
        header_nack_count_r <= '0;
      end else begin
        header_tracker_r    <= next_tracker;
        header_tag_r        <= next_tag;
        header_status_r     <= next_status;
        header_nack_count_r <= next_nack_count;
      end
    end

    // beats
    sag_icg u_front_icg (
      .clk         (clk),
      .enable      (to_front || promote),
      .test_enable (scan_en),
      .gated_clk   (front_clk)
    );

    always_ff @(posedge front_clk) begin
      front_data_q <= to_front ? line_rdata : back_data_q;
    end

    sag_icg u_back_icg (
      .clk         (clk),
      .enable      (to_back),
      .test_enable (scan_en),
      .gated_clk   (back_clk)
    );

    always_ff @(posedge back_clk) begin
      back_data_q <= line_rdata;
    end
  end

  assign normal_beat0 = (front_valid[0] && !front_beat[0]) || (back_valid[0] && !back_beat[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_busy <= 1'b0;
    end else begin
      priority_busy <= priority_go || (priority_busy && !release_set[1]);
    end
  end

  // display, priority set first
  // Beat 1 of a normal completion stays on display, because its beat 0 has taken a credit that the directory
  // may hold until the whole completion has arrived.
  assign select_next = front_valid_next[1] && !(front_valid_next[0] && front_beat_next[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select         <= 1'b0;
      data_select    <= '0;
      shown_valid    <= 1'b0;
      shown_priority <= 1'b0;
    end else begin
      select         <= select_next;
      data_select    <= {SELECT_COPIES{select_next}};
      shown_valid    <= cpl_valid;
      shown_priority <= select;
    end
  end

  assign cpl_valid      = front_valid[select];
  assign cpl_priority   = select;
  assign cpl_tag        = header_tag_q[select];
  assign cpl_tracker    = header_tracker_q[select];
  assign cpl_status     = header_status_q[select];
  assign cpl_beat       = front_beat[select];
  assign cpl_last       = front_last[select];
  assign cpl_nack_count = header_nack_count_q[select];

  // the select is kept in eight copies, each driving one slice of the data, to keep its fanout short
  for (genvar slice = 0; slice < SELECT_COPIES; slice++) begin : g_data_slice
    assign cpl_data[slice*SELECT_SLICE +: SELECT_SLICE] = front_data[data_select[slice]][slice*SELECT_SLICE +: SELECT_SLICE];
  end

  // tracker release on the last beat
  assign cpl_free         = |release_set;
  assign cpl_free_tracker = release_set[1] ? header_tracker_q[1] : header_tracker_q[0];

endmodule
