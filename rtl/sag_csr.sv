module sag_csr
  import sag_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 hclk,
  input  logic                 hresetn,
  input  logic                 scan_en,

  input  logic                 hsel,
  input  logic [7:0]           haddr,
  input  logic [1:0]           htrans,
  input  logic                 hwrite,
  input  logic [2:0]           hsize,
  input  logic [31:0]          hwdata,
  input  logic                 hready,
  output logic [31:0]          hrdata,
  output logic                 hreadyout,
  output logic                 hresp,

  input  logic                 cpl_event,
  input  logic                 nack_event,
  input  logic                 snp_event,
  input  logic                 move_event,
  input  logic                 esc_event,
  input  logic [NUM_BANKS-1:0][1:0] error_event,

  output logic [7:0]           esc_threshold,
  output logic [7:0]           backoff
);

  localparam int COUNTERS = 6;
  localparam int CPL  = 0;
  localparam int NACK = 1;
  localparam int SNP  = 2;
  localparam int MOVE = 3;
  localparam int ESC  = 4;
  localparam int ERR  = 5;

  // ahb side
  logic                     access;
  logic                     access_write;
  logic                     access_word;
  logic [5:0]               access_index;
  logic                     write_threshold;
  logic                     write_backoff;
  logic [7:0]               threshold_setting;
  logic [7:0]               backoff_setting;
  logic [15:0]              settings_hold;
  logic                     request;
  logic                     acknowledge_seen;
  logic                     ahb_turn;
  logic                     exchanged;
  logic                     written;
  logic                     in_flight;
  logic                     core_running_seen;
  logic [COUNTERS-1:0][31:0] counter_copy;
  logic                     address_clk;
  logic                     threshold_clk;
  logic                     backoff_clk;
  logic                     hold_clk;
  logic                     copy_clk;

  // core side
  logic                     request_seen;
  logic                     acknowledge;
  logic                     core_turn;
  logic                     core_running;
  logic [COUNTERS-1:0]      event_hit;
  logic [NUM_BANKS-1:0][1:0] error_hit;
  logic [3:0]               error_sum;
  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0][31:0] snapshot;
  logic                     settings_clk;
  logic                     snapshot_clk;

  assign hreadyout = 1'b1;
  assign hresp     = 1'b0;

  // address phase
  sag_icg u_address_icg (
    .clk         (hclk),
    .enable      ((hsel && hready && htrans[1]) || !hresetn),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      access <= 1'b0;
    end else begin
      access <= hsel && hready && htrans[1];
    end
  end

  always_ff @(posedge address_clk) begin
    if (!hresetn) begin
      access_write <= 1'b0;
      access_word  <= 1'b0;
      access_index <= '0;
    end else begin
      access_write <= hwrite;
      access_word  <= hsize == 3'd2;
      access_index <= haddr[7:2];
    end
  end

  // settings
  assign write_threshold = access && access_write && access_word && access_index == CSR_THRESHOLD[7:2];
  assign write_backoff   = access && access_write && access_word && access_index == CSR_BACKOFF[7:2];

  sag_icg u_threshold_icg (
    .clk         (hclk),
    .enable      (write_threshold || !hresetn),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  sag_icg u_backoff_icg (
    .clk         (hclk),
    .enable      (write_backoff || !hresetn),
    .test_enable (scan_en),
    .gated_clk   (backoff_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (!hresetn) begin
      threshold_setting <= THRESHOLD_DEFAULT;
    end else begin
      threshold_setting <= hwdata[7:0];
    end
  end

  always_ff @(posedge backoff_clk) begin
    if (!hresetn) begin
      backoff_setting <= BACKOFF_DEFAULT;
    end else begin
      backoff_setting <= hwdata[7:0];
    end
  end

  // exchange, ahb side
  // The held settings and the snapshot have no reset: either side may reset
  // while the other samples them, and a reset must not change them then.
  sag_sync u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  sag_sync u_running_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_running),
    .q     (core_running_seen)
  );

  assign ahb_turn = acknowledge_seen == request;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request   <= 1'b0;
      exchanged <= 1'b0;
      written   <= 1'b0;
      in_flight <= 1'b0;
    end else begin
      if (ahb_turn) begin
        request   <= !request;
        exchanged <= 1'b1;
        in_flight <= written;
        written   <= write_threshold || write_backoff;
      end else if (write_threshold || write_backoff) begin
        written <= 1'b1;
      end
    end
  end

  sag_icg u_hold_icg (
    .clk         (hclk),
    .enable      (ahb_turn),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    settings_hold <= {threshold_setting, backoff_setting};
  end

  // the first turn after reset has no snapshot to take
  sag_icg u_copy_icg (
    .clk         (hclk),
    .enable      ((ahb_turn && exchanged) || !hresetn),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!hresetn) begin
      counter_copy <= '0;
    end else begin
      counter_copy <= snapshot;
    end
  end

  // read data
  always_comb begin
    case (access_index)
      CSR_ID[7:2]:        hrdata = CSR_ID_VALUE;
      CSR_THRESHOLD[7:2]: hrdata = {24'd0, threshold_setting};
      CSR_BACKOFF[7:2]:   hrdata = {24'd0, backoff_setting};
      CSR_STATUS[7:2]:    hrdata = {30'd0, written || in_flight, core_running_seen};
      CSR_CPL_CNT[7:2]:   hrdata = counter_copy[CPL];
      CSR_NACK_CNT[7:2]:  hrdata = counter_copy[NACK];
      CSR_SNP_CNT[7:2]:   hrdata = counter_copy[SNP];
      CSR_MOVE_CNT[7:2]:  hrdata = counter_copy[MOVE];
      CSR_ESC_CNT[7:2]:   hrdata = counter_copy[ESC];
      CSR_ERR_CNT[7:2]:   hrdata = counter_copy[ERR];
      default:            hrdata = '0;
    endcase
  end

  // exchange, core side
  sag_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign core_turn = request_seen != acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge  <= 1'b0;
      core_running <= 1'b0;
    end else begin
      acknowledge  <= request_seen;
      core_running <= 1'b1;
    end
  end

  sag_icg u_settings_icg (
    .clk         (clk),
    .enable      (core_turn || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!rst_n) begin
      esc_threshold <= THRESHOLD_DEFAULT;
      backoff       <= BACKOFF_DEFAULT;
    end else begin
      esc_threshold <= settings_hold[15:8];
      backoff       <= settings_hold[7:0];
    end
  end

  sag_icg u_snapshot_icg (
    .clk         (clk),
    .enable      (core_turn),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= counter;
  end

  // event counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_hit <= '0;
      error_hit <= '0;
    end else begin
      event_hit[CPL]  <= cpl_event;
      event_hit[NACK] <= nack_event;
      event_hit[SNP]  <= snp_event;
      event_hit[MOVE] <= move_event;
      event_hit[ESC]  <= esc_event;
      event_hit[ERR]  <= error_event != '0;
      error_hit       <= error_event;
    end
  end

  always_comb begin
    error_sum = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      error_sum = error_sum + 4'(error_hit[b]);
    end
  end

  for (genvar n = 0; n < COUNTERS; n++) begin : g_counter
    logic        counter_clk;
    logic [3:0]  step;
    logic [31:0] count_q;

    sag_icg u_icg (
      .clk         (clk),
      .enable      (event_hit[n] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    assign step = n == ERR ? error_sum : 4'd1;

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 32'(step);
      end
    end

    assign counter[n] = count_q;
  end

endmodule
