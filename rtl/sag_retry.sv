module sag_retry
  import sag_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic [7:0]                        backoff,
  input  logic                              credit_available,
  input  logic                              reissue_idle,

  input  logic [NUM_BANKS-1:0]              offer_valid,
  input  logic [NUM_BANKS-1:0][LOCAL_W-1:0] offer_tracker,
  input  logic [NUM_BANKS-1:0]              offer_escalated,
  output logic [NUM_BANKS-1:0]              offer_ready,

  input  logic                              cancel_valid,
  input  logic [TRACKER_W-1:0]              cancel_tracker,

  output logic [NUM_BANKS-1:0]              pick_valid,
  output logic [LOCAL_W-1:0]                pick_tracker,
  output logic [BANK_W-1:0]                 pick_bank,
  output logic                              pick_escalated
);

  localparam int ENTRY_W = $clog2(RETRY_ENTRIES);
  localparam int AGE_BITS = RETRY_ENTRIES * (RETRY_ENTRIES - 1) / 2;

  function automatic int age_index(int older_entry, int younger_entry);
    return older_entry * RETRY_ENTRIES - older_entry * (older_entry + 1) / 2 + younger_entry - older_entry - 1;
  endfunction

  logic [RETRY_ENTRIES-1:0]                entry_valid;
  logic [RETRY_ENTRIES-1:0]                entry_ready;
  logic [RETRY_ENTRIES-1:0]                entry_cancel;
  logic [RETRY_ENTRIES-1:0]                entry_escalated;
  logic [RETRY_ENTRIES-1:0][TRACKER_W-1:0] entry_tracker;
  logic [RETRY_ENTRIES-1:0][7:0]           entry_backoff;
  logic [AGE_BITS-1:0]                     age;

  logic [NUM_BANKS-1:0][ENTRY_W-1:0]       slot;
  logic [NUM_BANKS-1:0]                    take;
  logic [NUM_BANKS-1:0]                    need;
  logic [NUM_BANKS-1:0]                    grant;
  logic [BANK_W-1:0]                       last_grant;
  logic [RETRY_ENTRIES-1:0]                held;
  logic [RETRY_ENTRIES-1:0]                free;
  logic [ENTRY_W-1:0]                      first_free;

  logic [RETRY_ENTRIES-1:0]                insert;
  logic [RETRY_ENTRIES-1:0][TRACKER_W-1:0] insert_tracker;
  logic [RETRY_ENTRIES-1:0]                insert_escalated;

  logic [RETRY_ENTRIES-1:0][RETRY_ENTRIES-1:0] older;
  logic [RETRY_ENTRIES-1:0]                cancel_hit;
  logic [RETRY_ENTRIES-1:0]                eligible;
  logic [RETRY_ENTRIES-1:0]                blocked;
  logic [RETRY_ENTRIES-1:0]                pick;
  logic                                    can_pick;
  logic                                    picked;
  logic [TRACKER_W-1:0]                    picked_tracker;
  logic                                    picked_escalated;
  logic                                    pick_clk;

  // set-aside entries
  assign take = offer_valid & offer_ready;
  assign need = ~offer_ready | take;

  always_comb begin
    held = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (offer_ready[b]) begin
        held[slot[b]] = 1'b1;
      end
    end
  end

  assign free = ~entry_valid & ~held;

  always_comb begin
    first_free = '0;
    for (int i = RETRY_ENTRIES - 1; i >= 0; i--) begin
      if (free[i]) begin
        first_free = ENTRY_W'(i);
      end
    end
  end

  // round-robin grant of one free entry per cycle
  always_comb begin
    grant = '0;
    for (int k = 1; k <= NUM_BANKS; k++) begin
      if (grant == '0 && |free && need[BANK_W'(last_grant + BANK_W'(k))]) begin
        grant[BANK_W'(last_grant + BANK_W'(k))] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_ready <= '0;
      last_grant  <= '0;
    end else begin
      offer_ready <= grant | (offer_ready & ~take);
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (grant[b]) begin
          last_grant <= BANK_W'(b);
        end
      end
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_slot
    logic               slot_clk;
    logic [ENTRY_W-1:0] slot_q;

    sag_icg u_icg (
      .clk         (clk),
      .enable      (grant[b]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= first_free;
    end

    assign slot[b] = slot_q;
  end

  // offers taken into their entries
  always_comb begin
    insert           = '0;
    insert_tracker   = '0;
    insert_escalated = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (take[b]) begin
        insert[slot[b]]           = 1'b1;
        insert_tracker[slot[b]]   = {BANK_W'(b), offer_tracker[b]};
        insert_escalated[slot[b]] = offer_escalated[b];
      end
    end
  end

  // age matrix, bit set when the lower entry is older
  // No reset is needed: every insert rewrites the bits that pair the new
  // entry with the others, and bits of free entries are never used.
  always_ff @(posedge clk) begin
    for (int i = 0; i < RETRY_ENTRIES; i++) begin
      for (int j = i + 1; j < RETRY_ENTRIES; j++) begin
        age[age_index(i, j)] <= insert[j] || (age[age_index(i, j)] && !insert[i]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < RETRY_ENTRIES; i++) begin
      for (int j = 0; j < RETRY_ENTRIES; j++) begin
        if (i < j) begin
          older[i][j] = age[age_index(i, j)];
        end else if (i > j) begin
          older[i][j] = !age[age_index(j, i)];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // pick of the oldest eligible entry
  always_comb begin
    for (int i = 0; i < RETRY_ENTRIES; i++) begin
      cancel_hit[i] = cancel_valid && entry_tracker[i] == cancel_tracker;
    end
  end

  assign eligible = entry_valid & entry_ready & ~entry_cancel & ~cancel_hit;
  assign can_pick = reissue_idle && pick_valid == '0;

  always_comb begin
    for (int i = 0; i < RETRY_ENTRIES; i++) begin
      blocked[i] = 1'b0;
      for (int j = 0; j < RETRY_ENTRIES; j++) begin
        blocked[i] = blocked[i] || (eligible[j] && older[j][i]);
      end
    end
  end

  assign pick = can_pick ? eligible & ~blocked : '0;

  always_comb begin
    picked           = 1'b0;
    picked_tracker   = '0;
    picked_escalated = 1'b0;
    for (int i = 0; i < RETRY_ENTRIES; i++) begin
      picked           = picked || pick[i];
      picked_tracker   = picked_tracker | (entry_tracker[i] & {TRACKER_W{pick[i]}});
      picked_escalated = picked_escalated || (pick[i] && entry_escalated[i]);
    end
  end

  // entry control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid  <= '0;
      entry_ready  <= '0;
      entry_cancel <= '0;
    end else begin
      entry_valid  <= insert | (entry_valid & ~pick & ~entry_cancel);
      entry_cancel <= entry_valid & ~entry_cancel & cancel_hit;
      for (int i = 0; i < RETRY_ENTRIES; i++) begin
        entry_ready[i] <= entry_valid[i] && entry_backoff[i][7:1] == '0 && credit_available;
      end
    end
  end

  // entry payload and backoff
  for (genvar i = 0; i < RETRY_ENTRIES; i++) begin : g_entry
    logic                 payload_clk;
    logic                 backoff_clk;
    logic [TRACKER_W-1:0] tracker_q;
    logic                 escalated_q;
    logic [7:0]           backoff_q;

    sag_icg u_payload_icg (
      .clk         (clk),
      .enable      (insert[i]),
      .test_enable (scan_en),
      .gated_clk   (payload_clk)
    );

    sag_icg u_backoff_icg (
      .clk         (clk),
      .enable      (insert[i] || backoff_q != '0),
      .test_enable (scan_en),
      .gated_clk   (backoff_clk)
    );

    always_ff @(posedge payload_clk) begin
      tracker_q   <= insert_tracker[i];
      escalated_q <= insert_escalated[i];
    end

    // The ready bit is registered from a count of one, so the earliest pick
    // comes BACKOFF cycles after the entry is written.
    always_ff @(posedge backoff_clk) begin
      if (insert[i]) begin
        backoff_q <= backoff;
      end else begin
        backoff_q <= backoff_q - 8'd1;
      end
    end

    assign entry_tracker[i]   = tracker_q;
    assign entry_escalated[i] = escalated_q;
    assign entry_backoff[i]   = backoff_q;
  end

  // pick register toward the bank
  sag_icg u_pick_icg (
    .clk         (clk),
    .enable      (picked),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        pick_valid[b] <= picked && picked_tracker[TRACKER_W-1:LOCAL_W] == BANK_W'(b);
      end
    end
  end

  always_ff @(posedge pick_clk) begin
    pick_tracker   <= picked_tracker[LOCAL_W-1:0];
    pick_bank      <= picked_tracker[TRACKER_W-1:LOCAL_W];
    pick_escalated <= picked_escalated;
  end

endmodule
