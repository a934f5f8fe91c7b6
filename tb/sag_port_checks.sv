module sag_port_checks
  import sag_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic                   hclk,
  input logic                   test_mode,

  input logic                   rsp_valid,
  input logic                   rsp_credit,
  input logic                   rsp_sender_ready,
  input logic                   dat_valid,
  input logic                   dat_credit,
  input logic                   dat_sender_ready,

  input logic                   snp_valid,
  input logic [SNP_FLIT_W-1:0]  snp_flit,
  input logic                   snp_credit,
  input logic                   snp_sender_ready,

  input logic                   alloc_valid,
  input logic                   alloc_ready,

  input logic                   cpl_valid,
  input logic [CPL_HDR_W-1:0]   cpl_header,
  input logic                   cpl_credit,
  input logic                   cpl_sender_ready,

  input logic                   hreadyout,
  input logic                   hresp
);

  // failures, which the testbench adds to its own count
  int failures = 0;

  function automatic void fail(string text);
    failures++;
    $display("BENCH FAIL: %s", text);
  endfunction

  int reset_edges = 0;
  int run_edges = 0;

  // a reset that falls in the time step of an edge reaches the block's registers only at the next edge, so that
  // edge is not counted as one in reset
  logic reset_before_edge = 0;
  always @(posedge clk or negedge rst_n)
    reset_before_edge <= !rst_n;

  // credits held by each sender
  int rsp_credits = 0;
  int dat_credits = 0;
  int snp_credits = 0;
  int cpl_credits = 0;
  bit rsp_ready_seen = 0;
  bit dat_ready_seen = 0;
  bit snp_ready_seen = 0;
  bit cpl_ready_seen = 0;
  bit rsp_first_seen = 0;
  bit dat_first_seen = 0;
  bit alloc_ready_seen = 0;

  // completion beat order per tracker
  bit                 beat1_due [NUM_BANKS * TRACKERS_PER_BANK] = '{default: 0};
  logic [TAG_W-1:0]   beat1_tag [NUM_BANKS * TRACKERS_PER_BANK] = '{default: 0};

  logic [TRACKER_W-1:0] cpl_tracker;
  logic [1:0]           cpl_status;
  logic                 cpl_beat;
  logic                 cpl_last;
  assign cpl_tracker = cpl_header[18:12];
  assign cpl_status = cpl_header[20:19];
  assign cpl_beat = cpl_header[21];
  assign cpl_last = cpl_header[22];

  wire cpl_beat0 = cpl_valid && !cpl_beat;
  wire cpl_moved = cpl_valid && cpl_status == 2'd2;
  wire cpl_reserved = int'(cpl_tracker[LOCAL_W-1:0]) >= NORMAL_PER_BANK;
  wire checking = rst_n && run_edges > 4;

  // edges after the release of rst_n that the reset synchronizer takes, none when test_mode bypasses it
  wire [1:0] sync_edges = test_mode ? 2'd0 : 2'd2;

  // credit rules
  snp_needs_credit: assert property (@(posedge clk) disable iff (!rst_n) snp_valid |-> snp_credits > 0)
    else fail("SNP flit sent without a credit");
  cpl_needs_credit: assert property (@(posedge clk) disable iff (!rst_n) cpl_beat0 |-> cpl_credits > 0)
    else fail("completion beat 0 sent without a credit");
  rsp_credit_bound: assert property (@(posedge clk) disable iff (!rst_n) rsp_credits + int'(rsp_credit) <= RSP_CREDITS)
    else fail("the block returned more RSP credits than its buffer holds");
  dat_credit_bound: assert property (@(posedge clk) disable iff (!rst_n) dat_credits + int'(dat_credit) <= DAT_CREDITS)
    else fail("the block returned more DAT credits than its buffer holds");
  rsp_credit_prompt: assert property (@(posedge clk) disable iff (!rst_n) rsp_first_seen && rsp_credits < RSP_CREDITS |-> rsp_credit)
    else fail("the block owes an RSP credit and did not return it in this cycle");
  dat_credit_prompt: assert property (@(posedge clk) disable iff (!rst_n) dat_first_seen && dat_credits < DAT_CREDITS |-> dat_credit)
    else fail("the block owes a DAT credit and did not return it in this cycle");
  rsp_credit_ready: assert property (@(posedge clk) disable iff (!rst_n) rsp_credit |-> rsp_ready_seen)
    else fail("RSP credit returned before rsp_sender_ready");
  dat_credit_ready: assert property (@(posedge clk) disable iff (!rst_n) dat_credit |-> dat_ready_seen)
    else fail("DAT credit returned before dat_sender_ready");

  // completion header rules
  moved_never_reserved: assert property (@(posedge clk) disable iff (!rst_n) cpl_moved |-> !cpl_reserved && !cpl_header[31])
    else fail($sformatf("moved completion with reserved tracker %0d", cpl_tracker));
  escalated_bit: assert property (@(posedge clk) disable iff (!rst_n) cpl_valid |-> cpl_header[31] == cpl_reserved)
    else fail($sformatf("completion escalated bit disagrees with tracker %0d", cpl_tracker));
  status_legal: assert property (@(posedge clk) disable iff (!rst_n) cpl_valid |-> cpl_status != 2'd3)
    else fail("completion status 3");

  // AHB slave never waits and never errs
  ahb_constant: assert property (@(posedge hclk) hreadyout === 1'b1 && hresp === 1'b0)
    else fail("hreadyout or hresp changed");

  // no unknown control output once out of reset
  controls_known: assert property (@(posedge clk) checking |->
      !$isunknown({rsp_credit, dat_credit, snp_valid, snp_sender_ready, alloc_ready, cpl_valid, cpl_sender_ready}))
    else fail("a control output is unknown after reset");
  snp_known: assert property (@(posedge clk) checking && snp_valid |-> !$isunknown(snp_flit))
    else fail("SNP flit has unknown bits");
  cpl_known: assert property (@(posedge clk) checking && cpl_valid |-> !$isunknown(cpl_header))
    else fail("completion header has unknown bits");

  always @(posedge clk) begin
    if (!rst_n && reset_before_edge) begin

      // the pins may still show what left before the reset arrived
      if (reset_edges > 0) begin
        if (snp_valid || cpl_valid || alloc_ready || rsp_credit || dat_credit || snp_sender_ready || cpl_sender_ready) begin
          fail($sformatf("output active while rst_n is low (snp %0d cpl %0d alloc_ready %0d credits %0d %0d ready %0d %0d)",
                         snp_valid, cpl_valid, alloc_ready, rsp_credit, dat_credit, snp_sender_ready, cpl_sender_ready));
          $error("output active during core reset");
        end
      end
      reset_edges <= reset_edges + 1;
      run_edges <= 0;
      rsp_credits <= 0;
      dat_credits <= 0;
      snp_credits <= 0;
      cpl_credits <= 0;
      rsp_ready_seen <= 0;
      dat_ready_seen <= 0;
      rsp_first_seen <= 0;
      dat_first_seen <= 0;
      alloc_ready_seen <= 0;
      snp_ready_seen <= 0;
      cpl_ready_seen <= 0;
      foreach (beat1_due[i])
        beat1_due[i] <= 0;
    end
    else begin
      reset_edges <= 0;
      run_edges <= run_edges + 1;

      // still inside the reset synchronizer, or at the edge where the core leaves reset
      if (run_edges <= int'(sync_edges)) begin
        if (snp_valid || cpl_valid || alloc_ready || rsp_credit || dat_credit || snp_sender_ready || cpl_sender_ready) begin
          fail($sformatf("output active at clock edge %0d after rst_n rose, test_mode %0d", run_edges + 1, test_mode));
          $error("output active before the synchronized release");
        end
      end

      // ready outputs rise at the first edge out of reset and stay high
      if (run_edges > int'(sync_edges) && (!snp_sender_ready || !cpl_sender_ready)) begin
        fail($sformatf("snp_sender_ready %0d, cpl_sender_ready %0d at clock edge %0d after rst_n rose, test_mode %0d",
                       snp_sender_ready, cpl_sender_ready, run_edges + 1, test_mode));
        $error("sender ready low out of reset");
      end
      if (alloc_ready)
        alloc_ready_seen <= 1;
      else if (alloc_ready_seen) begin
        fail("alloc_ready fell outside a reset");
        $error("alloc_ready fell");
      end
      if (rsp_credit)
        rsp_first_seen <= 1;
      if (dat_credit)
        dat_first_seen <= 1;

      // the testbench's own senders and receivers
      if (rsp_valid && rsp_credits == 0) begin
        failures++;
        $error("testbench sent an RSP flit without a credit");
      end
      if (dat_valid && dat_credits == 0) begin
        failures++;
        $error("testbench sent a DAT beat without a credit");
      end
      if (snp_credit && !snp_ready_seen) begin
        failures++;
        $error("testbench returned an SNP credit before snp_sender_ready");
      end
      if (cpl_credit && !cpl_ready_seen) begin
        failures++;
        $error("testbench returned a completion credit before cpl_sender_ready");
      end
      if (snp_credits + int'(snp_credit) > 15 || cpl_credits + int'(cpl_credit) > 15) begin
        failures++;
        $error("testbench gave more than 15 credits");
      end

      rsp_credits <= rsp_credits + int'(rsp_credit) - int'(rsp_valid);
      dat_credits <= dat_credits + int'(dat_credit) - int'(dat_valid);
      snp_credits <= snp_credits + int'(snp_credit) - int'(snp_valid);
      cpl_credits <= cpl_credits + int'(cpl_credit) - int'(cpl_beat0);
      if (rsp_sender_ready)
        rsp_ready_seen <= 1;
      if (dat_sender_ready)
        dat_ready_seen <= 1;
      if (snp_sender_ready)
        snp_ready_seen <= 1;
      if (cpl_sender_ready)
        cpl_ready_seen <= 1;

      // beat 1 follows beat 0 of its own completion
      if (cpl_valid && !$isunknown(cpl_header)) begin
        if (!cpl_beat) begin
          if (beat1_due[cpl_tracker]) begin
            fail($sformatf("tracker %0d sent beat 0 while beat 1 of its previous completion is due", cpl_tracker));
            $error("completion beat order");
          end
          if (cpl_last != (cpl_status != 2'd1)) begin
            fail($sformatf("beat 0 of tracker %0d status %0d has last %0d", cpl_tracker, cpl_status, cpl_last));
            $error("completion last bit");
          end
          if (cpl_status == 2'd1) begin
            beat1_due[cpl_tracker] <= 1;
            beat1_tag[cpl_tracker] <= cpl_header[11:0];
          end
        end
        else begin
          if (!beat1_due[cpl_tracker] || beat1_tag[cpl_tracker] != cpl_header[11:0] || cpl_status != 2'd1 || !cpl_last) begin
            fail($sformatf("beat 1 of tracker %0d without its beat 0 (status %0d, last %0d)", cpl_tracker, cpl_status, cpl_last));
            $error("completion beat order");
          end
          beat1_due[cpl_tracker] <= 0;
        end
      end
    end
  end

endmodule
