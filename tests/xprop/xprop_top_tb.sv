`timescale 1ns/1ps

module xprop_top_tb;
  import sag_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int AHB_RESET_CYCLES = 4;
  localparam int CYCLES = 3000;
  localparam int CONTROLS = 9;

  logic                   clk = 1'b0;
  logic                   hclk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   hresetn = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   rsp_valid = 1'b0;
  logic [RSP_FLIT_W-1:0]  rsp_flit = '0;
  logic                   rsp_credit;
  logic                   rsp_sender_ready = 1'b0;
  logic                   dat_valid = 1'b0;
  logic [DAT_HDR_W-1:0]   dat_header = '0;
  logic [LINE_BEAT_W-1:0] dat_data = '0;
  logic                   dat_credit;
  logic                   dat_sender_ready = 1'b0;
  logic                   snp_valid;
  logic [SNP_FLIT_W-1:0]  snp_flit;
  logic                   snp_credit = 1'b0;
  logic                   snp_sender_ready;
  logic                   alloc_valid = 1'b0;
  logic                   alloc_ready;
  logic [ALLOC_W-1:0]     alloc_req = '0;
  logic                   cpl_valid;
  logic [CPL_HDR_W-1:0]   cpl_header;
  logic [LINE_BEAT_W-1:0] cpl_data;
  logic                   cpl_credit = 1'b0;
  logic                   cpl_sender_ready;
  logic                   hsel = 1'b0;
  logic [7:0]             haddr = '0;
  logic [1:0]             htrans = '0;
  logic                   hwrite = 1'b0;
  logic [2:0]             hsize = 3'd2;
  logic [31:0]            hwdata = '0;
  logic                   hready = 1'b1;
  logic [31:0]            hrdata;
  logic                   hreadyout;
  logic                   hresp;

  sag_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out),
    .rsp_valid        (rsp_valid),
    .rsp_flit         (rsp_flit),
    .rsp_credit       (rsp_credit),
    .rsp_sender_ready (rsp_sender_ready),
    .dat_valid        (dat_valid),
    .dat_header       (dat_header),
    .dat_data         (dat_data),
    .dat_credit       (dat_credit),
    .dat_sender_ready (dat_sender_ready),
    .snp_valid        (snp_valid),
    .snp_flit         (snp_flit),
    .snp_credit       (snp_credit),
    .snp_sender_ready (snp_sender_ready),
    .alloc_valid      (alloc_valid),
    .alloc_ready      (alloc_ready),
    .alloc_req        (alloc_req),
    .cpl_valid        (cpl_valid),
    .cpl_header       (cpl_header),
    .cpl_data         (cpl_data),
    .cpl_credit       (cpl_credit),
    .cpl_sender_ready (cpl_sender_ready),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp)
  );

  always #0.588 clk = ~clk;
  always #2.0 hclk = ~hclk;

  // control outputs
  wire [CONTROLS-1:0] controls = {rsp_credit, dat_credit, snp_valid, snp_sender_ready, alloc_ready, cpl_valid,
                                  cpl_sender_ready, hreadyout, hresp};
  string names [CONTROLS] = '{"rsp_credit", "dat_credit", "snp_valid", "snp_sender_ready", "alloc_ready",
                              "cpl_valid", "cpl_sender_ready", "hreadyout", "hresp"};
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

  // mesh senders within their credits
  int rsp_credits = 0;
  int dat_credits = 0;
  always @(negedge clk) begin
    if (watching) begin
      rsp_credits += int'(rsp_credit === 1'b1) - int'(rsp_valid);
      dat_credits += int'(dat_credit === 1'b1) - int'(dat_valid);
      #0.1;
      rsp_valid = rsp_credits > 0 && ($urandom % 2) == 0;
      rsp_flit = {16'($urandom), 32'($urandom), 2'($urandom % 3), 7'($urandom), 7'($urandom)};
      dat_valid = dat_credits > 0 && ($urandom % 3) == 0;
      dat_header = {24'($urandom), 1'($urandom), 7'($urandom)};
      dat_data = {8{$urandom}};
    end
  end

  // directory and mesh receivers: four initial credits each, then one back for each flit or completion
  int snp_owed = 4;
  int cpl_owed = 4;
  always @(negedge clk) begin
    if (watching) begin
      snp_owed += int'(snp_valid === 1'b1);
      cpl_owed += int'(cpl_valid === 1'b1 && cpl_header[22] === 1'b1);
      #0.1;
      snp_credit = snp_owed > 0 && snp_sender_ready === 1'b1 && ($urandom % 2) == 0;
      cpl_credit = cpl_owed > 0 && cpl_sender_ready === 1'b1 && ($urandom % 2) == 0;
      snp_owed -= int'(snp_credit);
      cpl_owed -= int'(cpl_credit);
    end
  end

  // allocations of normal trackers, held until taken
  always @(negedge clk) begin
    if (watching) begin
      if (!alloc_valid || alloc_ready === 1'b1) begin
        #0.1;
        alloc_valid = ($urandom % 3) == 0;
        alloc_req = {61'({$urandom, $urandom}), 12'($urandom), 8'($urandom % 4), 2'($urandom),
                     5'($urandom % NORMAL_PER_BANK)};
      end
    end
  end

  // register reads and writes
  always @(negedge hclk) begin
    if (watching) begin
      hwdata <= $urandom % 64;
      hsel <= 1'($urandom);
      htrans <= ($urandom % 2) == 0 ? 2'b10 : 2'b00;
      hwrite <= ($urandom % 4) == 0;
      haddr <= 8'(($urandom % 8) * 4);
    end
  end

  task automatic quiet();
    rsp_valid   = 1'b0;
    dat_valid   = 1'b0;
    alloc_valid = 1'b0;
    snp_credit  = 1'b0;
    cpl_credit  = 1'b0;
    rsp_credits = 0;
    dat_credits = 0;
    snp_owed    = 4;
    cpl_owed    = 4;
  endtask

  initial begin
    string view;
    int failed;

    if (!$value$plusargs("view=%s", view)) view = "rtl";
    fork
      repeat (RESET_CYCLES) @(negedge clk);
      repeat (AHB_RESET_CYCLES) @(negedge hclk);
    join
    @(negedge clk);
    sample();
    rst_n = 1'b1;
    hresetn = 1'b1;
    rsp_sender_ready = 1'b1;
    dat_sender_ready = 1'b1;
    #0.1 watching = 1'b1;
    repeat (CYCLES / 3) @(negedge clk);

    // register reset alone, under which the core goes on and stays watched
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (AHB_RESET_CYCLES) @(negedge hclk);
    hresetn = 1'b1;
    repeat (CYCLES / 3) @(negedge clk);

    // core reset alone in mid-traffic, with the mesh and the directory reset along
    @(negedge clk);
    watching = 1'b0;
    rst_n = 1'b0;
    rsp_sender_ready = 1'b0;
    dat_sender_ready = 1'b0;
    #0.2 quiet();
    repeat (RESET_CYCLES) @(negedge clk);
    sample();
    rst_n = 1'b1;
    rsp_sender_ready = 1'b1;
    dat_sender_ready = 1'b1;
    #0.1 watching = 1'b1;
    repeat (CYCLES / 3) @(negedge clk);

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
      $display("xprop sag_top %s: FAIL (%0d of %0d control outputs unknown after reset)", view, failed, CONTROLS);
      $error("xprop");
    end else begin
      $display("xprop sag_top %s: PASS (%0d control outputs known for %0d cycles after reset)", view, CONTROLS,
               checked);
    end
    $finish;
  end

endmodule
