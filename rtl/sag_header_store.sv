module sag_header_store
  import sag_pkg::*;
(
  input  logic                               clk,

  input  logic                               write_valid,
  input  logic [TRACKER_W-1:0]               write_address,
  input  logic [HEADER_W+TAG_W+COUNT_W-1:0]  write_word,

  input  logic                               copy_request,
  input  logic [TRACKER_W-1:0]               copy_address,
  output logic                               copy_grant,

  input  logic                               read_request,
  input  logic [TRACKER_W-1:0]               read_address,
  output logic                               read_grant,
  output logic [HEADER_W-1:0]                read_header
);

  localparam int WORD_W = HEADER_W + TAG_W + COUNT_W;

  logic                 enable;
  logic                 write;
  logic [TRACKER_W-1:0] address;
  logic [127:0]         wdata;
  logic [127:0]         rdata;
  logic [WORD_W-1:0]    word;
  logic [WORD_W-1:0]    read_word;

  // port priority
  assign copy_grant = copy_request && !write_valid;
  assign read_grant = read_request && !write_valid && !copy_request;
  assign enable     = write_valid || copy_request || read_request;
  assign write      = write_valid || copy_request;

  always_comb begin
    if (write_valid) begin
      address = write_address;
    end else if (copy_request) begin
      address = copy_address;
    end else begin
      address = read_address;
    end
  end

  // The macros keep their read output across writes, so a copy writes back
  // the word that the last read left there.
  always_comb begin
    if (write_valid) begin
      word = write_word;
    end else begin
      word = read_word;
    end
  end

  // header bits 31:0, tag and count in the low macro, header bits 60:32 in the high one
  assign wdata       = {35'b0, word[HEADER_W-1:32], 12'b0, word[WORD_W-1:HEADER_W], word[31:0]};
  assign read_word   = {rdata[51:32], rdata[92:64], rdata[31:0]};
  assign read_header = read_word[HEADER_W-1:0];

  sag_header_ram u_ram_low (
    .clk   (clk),
    .ce    (enable),
    .we    (write),
    .addr  (address),
    .wdata (wdata[63:0]),
    .rdata (rdata[63:0])
  );

  sag_header_ram u_ram_high (
    .clk   (clk),
    .ce    (enable),
    .we    (write),
    .addr  (address),
    .wdata (wdata[127:64]),
    .rdata (rdata[127:64])
  );

endmodule
