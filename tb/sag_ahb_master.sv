module sag_ahb_master (
  input  logic        hclk,
  output logic        hsel,
  output logic [7:0]  haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout
);

  timeunit 1ns;
  timeprecision 1ps;

  // outputs change a little after the clock edge, so that no input races a gated clock
  logic        hsel_d = 0;
  logic [7:0]  haddr_d = '0;
  logic [1:0]  htrans_d = '0;
  logic        hwrite_d = 0;
  logic [2:0]  hsize_d = 3'd2;
  logic [31:0] hwdata_d = '0;
  logic        hready_d = 1;

  assign #0.1 hsel = hsel_d;
  assign #0.1 haddr = haddr_d;
  assign #0.1 htrans = htrans_d;
  assign #0.1 hwrite = hwrite_d;
  assign #0.1 hsize = hsize_d;
  assign #0.1 hwdata = hwdata_d;
  assign #0.1 hready = hready_d;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  int transfers = 0;

  task automatic address_phase(input logic [7:0] addr, input bit write, input logic [2:0] size,
                               input logic [1:0] trans = NONSEQ, input bit select = 1, input bit ready = 1);
    hsel_d <= select;
    haddr_d <= addr;
    htrans_d <= trans;
    hwrite_d <= write;
    hsize_d <= size;
    hready_d <= ready;
  endtask

  task automatic bus_idle();
    hsel_d <= 0;
    htrans_d <= IDLE;
    hwrite_d <= 0;
    hready_d <= 1;
  endtask

  // single transfer; returns when its data phase has ended
  task automatic transfer(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                          input logic [2:0] size, output logic [31:0] rdata,
                          input logic [1:0] trans = NONSEQ, input bit select = 1, input bit ready = 1);
    @(posedge hclk);
    address_phase(addr, write, size, trans, select, ready);
    @(posedge hclk);
    bus_idle();
    hwdata_d <= write ? wdata : 32'h0;
    @(posedge hclk);
    rdata = hrdata;
    transfers++;
  endtask

  task automatic write(input logic [7:0] addr, input logic [31:0] data, input logic [2:0] size = 3'd2);
    logic [31:0] unused;
    transfer(1, addr, data, size, unused);
  endtask

  task automatic read(input logic [7:0] addr, output logic [31:0] data);
    transfer(0, addr, 32'h0, 3'd2, data);
  endtask

  // a write followed at once by a read, whose address phase overlaps the write's data phase
  task automatic write_read(input logic [7:0] waddr, input logic [31:0] wdata, input logic [7:0] raddr,
                            output logic [31:0] rdata);
    @(posedge hclk);
    address_phase(waddr, 1, 3'd2);
    @(posedge hclk);
    address_phase(raddr, 0, 3'd2);
    hwdata_d <= wdata;
    @(posedge hclk);
    bus_idle();
    hwdata_d <= 32'h0;
    @(posedge hclk);
    rdata = hrdata;
    transfers += 2;
  endtask

  // back-to-back word transfers, address phases at the next edges in turn; data holds every read's result
  task automatic pipeline(input bit writes [$], input logic [7:0] addrs [$], input logic [31:0] wdata [$],
                          output logic [31:0] rdata [$]);
    rdata.delete();
    @(posedge hclk);
    address_phase(addrs[0], writes[0], 3'd2);
    for (int i = 0; i < addrs.size(); i++) begin
      @(posedge hclk);
      if (i + 1 < addrs.size())
        address_phase(addrs[i + 1], writes[i + 1], 3'd2);
      else
        bus_idle();
      hwdata_d <= writes[i] ? wdata[i] : 32'h0;
      if (i > 0)
        rdata.push_back(hrdata);
    end
    @(posedge hclk);
    rdata.push_back(hrdata);
    hwdata_d <= 32'h0;
    transfers += addrs.size();
  endtask

  // back-to-back reads of one address, one result per hclk cycle
  task automatic read_stream(input logic [7:0] addr, input int count, output logic [31:0] data [$]);
    data.delete();
    @(posedge hclk);
    address_phase(addr, 0, 3'd2);
    for (int i = 0; i < count; i++) begin
      @(posedge hclk);
      if (i == count - 1)
        bus_idle();
      if (i > 0)
        data.push_back(hrdata);
    end
    @(posedge hclk);
    data.push_back(hrdata);
    transfers += count;
  endtask

endmodule
