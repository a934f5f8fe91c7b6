module sag_header_store
  import sag_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  write_valid,
  input  logic [TRACKER_W-1:0]  write_address,
  input  logic [HEADER_W-1:0]   write_header,

  input  logic                  copy_request,
  input  logic [TRACKER_W-1:0]  copy_address,
  output logic                  copy_grant,

  input  logic                  read_request,
  input  logic [TRACKER_W-1:0]  read_address,
  output logic                  read_grant,
  output logic [HEADER_W-1:0]   read_header
);

  localparam int TRACKERS = 1 << TRACKER_W;

  logic [TRACKERS-1:0] location;
  logic                read_location;
  logic                read_select;
  logic                write_high;
  logic                low_read;
  logic                high_read;
  logic                low_write;
  logic                high_write;
  logic [6:0]          low_address;
  logic [6:0]          high_address;
  logic [63:0]         high_wdata;
  logic [63:0]         low_rdata;
  logic [63:0]         high_rdata;

  // Each macro has a row for every tracker, and location says which one holds the newest header. An allocation
  // write goes to the macro that the reissue's read leaves free, and a copy always to the high macro, so no access
  // waits for another. A copy never meets a read, because the reissue copies only after its read.
  assign read_grant    = read_request;
  assign copy_grant    = copy_request && !read_request;
  assign read_location = location[read_address];
  assign write_high    = read_request && !read_location;

  assign low_read   = read_request && !read_location;
  assign high_read  = read_request && read_location;
  assign low_write  = write_valid && !write_high;
  assign high_write = (write_valid && write_high) || copy_grant;

  assign low_address = low_write ? write_address : read_address;

  always_comb begin
    if (write_valid && write_high) begin
      high_address = write_address;
    end else if (copy_grant) begin
      high_address = copy_address;
    end else begin
      high_address = read_address;
    end
  end

  // the macros keep their read output across writes, so a copy writes back what the job's read left there
  assign high_wdata  = {3'b0, copy_grant ? read_header : write_header};
  assign read_header = read_select ? high_rdata[HEADER_W-1:0] : low_rdata[HEADER_W-1:0];

  // newest copy of each tracker
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      location    <= '0;
      read_select <= 1'b0;
    end else begin
      for (int t = 0; t < TRACKERS; t++) begin
        if (write_valid && write_address == TRACKER_W'(t)) begin
          location[t] <= write_high;
        end else if (copy_grant && copy_address == TRACKER_W'(t)) begin
          location[t] <= 1'b1;
        end
      end
      if (read_grant) begin
        read_select <= read_location;
      end
    end
  end

  sag_header_ram u_ram_low (
    .clk   (clk),
    .ce    (low_read || low_write),
    .we    (low_write),
    .addr  (low_address),
    .wdata ({3'b0, write_header}),
    .rdata (low_rdata)
  );

  sag_header_ram u_ram_high (
    .clk   (clk),
    .ce    (high_read || high_write),
    .we    (high_write),
    .addr  (high_address),
    .wdata (high_wdata),
    .rdata (high_rdata)
  );

endmodule
