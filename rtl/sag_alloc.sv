module sag_alloc
  import sag_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       alloc_valid,
  output logic                       alloc_ready,
  input  logic [ALLOC_W-1:0]         alloc_req,

  input  logic [NUM_BANKS-1:0]       init_done,
  output logic [NUM_BANKS-1:0]       bank_alloc_valid,
  output logic [LOCAL_W-1:0]         bank_alloc_tracker,
  output logic [COUNT_W-1:0]         bank_alloc_count,
  output logic [TAG_W-1:0]           bank_alloc_tag,

  output logic                       store_write,
  output logic [TRACKER_W-1:0]       store_address,
  output logic [HEADER_W-1:0]        store_header,

  input  logic                       release_valid,
  input  logic [TRACKER_W-1:0]       release_tracker
);

  logic                 port_valid;
  logic [ALLOC_W-1:0]   port_req;
  logic [TRACKER_W-1:0] port_tracker;
  logic                 port_normal;
  logic                 port_clk;
  logic                 steer_clk;
  logic [NUM_BANKS-1:0][NORMAL_PER_BANK-1:0] busy;
  logic                 port_busy;

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ready <= 1'b0;
    end else begin
      alloc_ready <= &init_done;
    end
  end

  // port register
  sag_icg u_port_icg (
    .clk         (clk),
    .enable      (alloc_valid && alloc_ready),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= alloc_valid && alloc_ready;
    end
  end

  always_ff @(posedge port_clk) begin
    port_req <= alloc_req;
  end

  assign port_tracker = port_req[6:0];
  assign port_normal  = port_tracker[LOCAL_W-1:0] < LOCAL_W'(NORMAL_PER_BANK);

  // header store write
  // The bank drops an allocation of a busy or reserved tracker, so the header
  // store must not take it either, or the running request's reissues would
  // carry the new header. The busy copy here follows the same rule.
  always_comb begin
    port_busy = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int t = 0; t < NORMAL_PER_BANK; t++) begin
        if (port_tracker == {BANK_W'(b), LOCAL_W'(t)} && busy[b][t]) begin
          port_busy = 1'b1;
        end
      end
    end
  end

  assign store_write   = port_valid && port_normal && !port_busy;
  assign store_address = port_tracker;
  assign store_header  = port_req[87:27];

  // busy trackers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int t = 0; t < NORMAL_PER_BANK; t++) begin
          if (store_write && store_address == {BANK_W'(b), LOCAL_W'(t)}) begin
            busy[b][t] <= 1'b1;
          end else if (release_valid && release_tracker == {BANK_W'(b), LOCAL_W'(t)}) begin
            busy[b][t] <= 1'b0;
          end
        end
      end
    end
  end

  // steering register
  sag_icg u_steer_icg (
    .clk         (clk),
    .enable      (port_valid),
    .test_enable (scan_en),
    .gated_clk   (steer_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_alloc_valid <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        bank_alloc_valid[b] <= port_valid && port_tracker[TRACKER_W-1:LOCAL_W] == BANK_W'(b);
      end
    end
  end

  always_ff @(posedge steer_clk) begin
    bank_alloc_tracker <= port_tracker[LOCAL_W-1:0];
    bank_alloc_count   <= port_req[14:7];
    bank_alloc_tag     <= port_req[26:15];
  end

endmodule
