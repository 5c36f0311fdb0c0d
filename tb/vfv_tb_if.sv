// -----------------------------------------------------------------------------
// tb/vfv_tb_if.sv      signals between the testbench and the design
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

interface vfv_tb_if;

  logic         clk            = 1'b0;
  logic         axil_clk       = 1'b0;
  logic         rst_n          = 1'b0;
  logic         axil_rst_n     = 1'b0;

  // ingress
  logic [255:0] s_axis_tdata   = '0;
  logic [31:0]  s_axis_tkeep   = '0;
  logic         s_axis_tlast   = 1'b0;
  logic         s_axis_tvalid  = 1'b0;
  logic         s_axis_tready;
  logic [112:0] s_axis_tuser   = '0;

  // egress
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready  = 1'b0;
  logic [119:0] m_axis_tuser;

  // AXI4-Lite
  logic [11:0]  s_axil_awaddr  = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata   = '0;
  logic [3:0]   s_axil_wstrb   = '0;
  logic         s_axil_wvalid  = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready  = 1'b0;
  logic [11:0]  s_axil_araddr  = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready  = 1'b0;
  logic         irq;

  // scan, held off
  logic         scan_en        = 1'b0;
  logic [15:0]  scan_in        = '0;
  logic [15:0]  scan_out;

  // SRAM words, written by the table probes where that bench binds them
  int           table_probes   = 0;
  logic [63:0]  table_word [12][256];

  // media valid flops, copied by the valid probe where that bench binds it
  int           valid_probes   = 0;
  logic [3:0]   media_valid [256];

endinterface
