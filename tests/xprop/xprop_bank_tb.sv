`timescale 1ns/1ps

module xprop_bank_tb;
  import sag_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int CYCLES = 2000;
  localparam int CONTROLS = 5;

  logic                        clk = 1'b0;
  logic                        rst_n = 1'b0;
  logic [BANK_SCAN_CHAINS-1:0] scan_out;
  logic                        init_done;
  logic                        alloc_valid = 1'b0;
  logic [LOCAL_W-1:0]          alloc_tracker = '0;
  logic [COUNT_W-1:0]          alloc_count = '0;
  logic [TAG_W-1:0]            alloc_tag = '0;
  logic                        rsp_valid = 1'b0;
  logic [LOCAL_W-1:0]          rsp_tracker = '0;
  logic [CORE_W-1:0]           rsp_core = '0;
  logic [1:0]                  rsp_kind = '0;
  logic                        dat_valid = 1'b0;
  logic [LOCAL_W-1:0]          dat_tracker = '0;
  logic                        dat_beat = 1'b0;
  logic [LINE_BEAT_W-1:0]      dat_data = '0;
  logic                        retry_valid;
  logic [LOCAL_W-1:0]          retry_tracker;
  logic                        retry_escalated;
  logic                        retry_ready = 1'b0;
  logic                        pick_valid = 1'b0;
  logic [LOCAL_W-1:0]          pick_tracker = '0;
  logic                        pick_reading = 1'b0;
  logic                        reply_valid;
  logic [1:0]                  reply_kind;
  logic [LOCAL_W-1:0]          reply_tracker;
  logic [NUM_CORES-1:0]        reply_mask;
  logic [NACKCNT_W-1:0]        reply_nack_count;
  logic                        sent_valid = 1'b0;
  logic [LOCAL_W-1:0]          sent_tracker = '0;
  logic                        cpl_valid;
  logic                        cpl_priority;
  logic [TAG_W-1:0]            cpl_tag;
  logic [LOCAL_W-1:0]          cpl_tracker;
  logic [1:0]                  cpl_status;
  logic                        cpl_beat;
  logic                        cpl_last;
  logic [NACKCNT_W-1:0]        cpl_nack_count;
  logic [LINE_BEAT_W-1:0]      cpl_data;
  logic                        cpl_ack = 1'b0;
  logic                        error;

  sag_bank dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out),
    .esc_threshold    (8'd3),
    .init_done        (init_done),
    .alloc_valid      (alloc_valid),
    .alloc_tracker    (alloc_tracker),
    .alloc_count      (alloc_count),
    .alloc_tag        (alloc_tag),
    .rsp_valid        (rsp_valid),
    .rsp_tracker      (rsp_tracker),
    .rsp_core         (rsp_core),
    .rsp_kind         (rsp_kind),
    .dat_valid        (dat_valid),
    .dat_tracker      (dat_tracker),
    .dat_beat         (dat_beat),
    .dat_data         (dat_data),
    .retry_valid      (retry_valid),
    .retry_tracker    (retry_tracker),
    .retry_escalated  (retry_escalated),
    .retry_ready      (retry_ready),
    .pick_valid       (pick_valid),
    .pick_tracker     (pick_tracker),
    .pick_reading     (pick_reading),
    .reply_valid      (reply_valid),
    .reply_kind       (reply_kind),
    .reply_tracker    (reply_tracker),
    .reply_mask       (reply_mask),
    .reply_nack_count (reply_nack_count),
    .sent_valid       (sent_valid),
    .sent_tracker     (sent_tracker),
    .cpl_valid        (cpl_valid),
    .cpl_priority     (cpl_priority),
    .cpl_tag          (cpl_tag),
    .cpl_tracker      (cpl_tracker),
    .cpl_status       (cpl_status),
    .cpl_beat         (cpl_beat),
    .cpl_last         (cpl_last),
    .cpl_nack_count   (cpl_nack_count),
    .cpl_data         (cpl_data),
    .cpl_ack          (cpl_ack),
    .error            (error)
  );

  always #0.588 clk = ~clk;

  // control outputs
  wire [CONTROLS-1:0] controls = {init_done, error, retry_valid, reply_valid, cpl_valid};
  string names [CONTROLS] = '{"init_done", "error", "retry_valid", "reply_valid", "cpl_valid"};
  int unknown [CONTROLS];
  int first [CONTROLS];
  int high [CONTROLS];
  int checked = 0;
  bit watching = 1'b0;

  function automatic void sample();
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(controls[CONTROLS-1-i])) begin
        if (unknown[i] == 0) first[i] = checked;
        unknown[i]++;
      end
      if (controls[CONTROLS-1-i] === 1'b1) high[i]++;
    end
    checked++;
  endfunction

  always @(negedge clk) begin
    if (watching) sample();
  end

  // random traffic from known values, with completions taken when offered
  task automatic drive();
    alloc_valid   = ($urandom % 4) == 0;
    alloc_tracker = LOCAL_W'($urandom % NORMAL_PER_BANK);
    alloc_count   = COUNT_W'($urandom % 4);
    alloc_tag     = TAG_W'($urandom);
    rsp_valid     = ($urandom % 2) == 0;
    rsp_tracker   = LOCAL_W'($urandom);
    rsp_core      = CORE_W'($urandom);
    rsp_kind      = 2'($urandom);
    dat_valid     = ($urandom % 4) == 0;
    dat_tracker   = LOCAL_W'($urandom);
    dat_beat      = 1'($urandom);
    dat_data      = {8{$urandom}};
    retry_ready   = 1'($urandom);
    pick_valid    = ($urandom % 8) == 0;
    pick_tracker  = LOCAL_W'($urandom);
    pick_reading  = 1'($urandom);
    sent_valid    = ($urandom % 8) == 0;
    sent_tracker  = LOCAL_W'($urandom);
    cpl_ack       = (cpl_valid === 1'b1) && 1'($urandom);
  endtask

  task automatic traffic(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      #0.1 drive();
    end
  endtask

  task automatic idle();
    alloc_valid = 1'b0;
    rsp_valid   = 1'b0;
    dat_valid   = 1'b0;
    retry_ready = 1'b0;
    pick_valid  = 1'b0;
    pick_reading = 1'b0;
    sent_valid  = 1'b0;
    cpl_ack     = 1'b0;
  endtask

  initial begin
    string view;
    int failed;

    if (!$value$plusargs("view=%s", view)) view = "rtl";

    repeat (RESET_CYCLES) @(negedge clk);
    sample();
    rst_n = 1'b1;
    #0.1 watching = 1'b1;
    repeat (4) @(negedge clk);
    traffic(CYCLES / 2);

    // reset again in mid-traffic
    @(negedge clk);
    watching = 1'b0;
    idle();
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    sample();
    rst_n = 1'b1;
    #0.1 watching = 1'b1;
    traffic(CYCLES / 2);

    failed = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      $display("%s high in %0d cycles", names[i], high[i]);
      if (unknown[i] != 0) begin
        failed++;
        $display("%s unknown in %0d of %0d cycles, first in checked cycle %0d", names[i], unknown[i], checked,
                 first[i]);
      end
    end
    if (failed != 0) begin
      $display("xprop sag_bank %s: FAIL (%0d of %0d control outputs unknown after reset)", view, failed, CONTROLS);
      $error("xprop");
    end else begin
      $display("xprop sag_bank %s: PASS (%0d control outputs known for %0d cycles after reset)", view, CONTROLS,
               checked);
    end
    $finish;
  end

endmodule
