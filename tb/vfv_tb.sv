// -----------------------------------------------------------------------------
// tb/vfv_tb.sv         top-level self-checking testbench
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module vfv_tb;

  import vfv_bench_pkg::*;

  vfv_tb_if bus ();

  // Design inputs, at the interface's reset values until the first copy
  logic rst_n_in = '0;
  logic axil_rst_n_in = '0;
  logic [255:0] s_axis_tdata_in = '0;
  logic [31:0]  s_axis_tkeep_in = '0;
  logic s_axis_tlast_in = '0;
  logic s_axis_tvalid_in = '0;
  logic [112:0] s_axis_tuser_in = '0;
  logic m_axis_tready_in = '0;
  logic [11:0]  s_axil_awaddr_in = '0;
  logic s_axil_awvalid_in = '0;
  logic [31:0]  s_axil_wdata_in = '0;
  logic [3:0]   s_axil_wstrb_in = '0;
  logic s_axil_wvalid_in = '0;
  logic s_axil_bready_in = '0;
  logic [11:0]  s_axil_araddr_in = '0;
  logic s_axil_arvalid_in = '0;
  logic s_axil_rready_in = '0;
  logic scan_en_in = '0;
  logic [15:0]  scan_in_in = '0;

  // The bench class writes the port signals through a virtual interface at the
  // falling edge of clk. The simulator does not wake continuous assignments of
  // the design on such writes, so the inputs are copied here by a process of
  // this module, 20 ps after the falling edge and long before the rising one.
  always @(negedge bus.clk) begin
    #0.02;
    rst_n_in = bus.rst_n;
    axil_rst_n_in = bus.axil_rst_n;
    s_axis_tdata_in = bus.s_axis_tdata;
    s_axis_tkeep_in = bus.s_axis_tkeep;
    s_axis_tlast_in = bus.s_axis_tlast;
    s_axis_tvalid_in = bus.s_axis_tvalid;
    s_axis_tuser_in = bus.s_axis_tuser;
    m_axis_tready_in = bus.m_axis_tready;
    s_axil_awaddr_in = bus.s_axil_awaddr;
    s_axil_awvalid_in = bus.s_axil_awvalid;
    s_axil_wdata_in = bus.s_axil_wdata;
    s_axil_wstrb_in = bus.s_axil_wstrb;
    s_axil_wvalid_in = bus.s_axil_wvalid;
    s_axil_bready_in = bus.s_axil_bready;
    s_axil_araddr_in = bus.s_axil_araddr;
    s_axil_arvalid_in = bus.s_axil_arvalid;
    s_axil_rready_in = bus.s_axil_rready;
    scan_en_in = bus.scan_en;
    scan_in_in = bus.scan_in;
  end

  vfv dut (
    .clk            (bus.clk),
    .rst_n          (rst_n_in),
    .axil_clk       (bus.axil_clk),
    .axil_rst_n     (axil_rst_n_in),
    .s_axis_tdata   (s_axis_tdata_in),
    .s_axis_tkeep   (s_axis_tkeep_in),
    .s_axis_tlast   (s_axis_tlast_in),
    .s_axis_tvalid  (s_axis_tvalid_in),
    .s_axis_tready  (bus.s_axis_tready),
    .s_axis_tuser   (s_axis_tuser_in),
    .m_axis_tdata   (bus.m_axis_tdata),
    .m_axis_tkeep   (bus.m_axis_tkeep),
    .m_axis_tlast   (bus.m_axis_tlast),
    .m_axis_tvalid  (bus.m_axis_tvalid),
    .m_axis_tready  (m_axis_tready_in),
    .m_axis_tuser   (bus.m_axis_tuser),
    .s_axil_awaddr  (s_axil_awaddr_in),
    .s_axil_awvalid (s_axil_awvalid_in),
    .s_axil_awready (bus.s_axil_awready),
    .s_axil_wdata   (s_axil_wdata_in),
    .s_axil_wstrb   (s_axil_wstrb_in),
    .s_axil_wvalid  (s_axil_wvalid_in),
    .s_axil_wready  (bus.s_axil_wready),
    .s_axil_bresp   (bus.s_axil_bresp),
    .s_axil_bvalid  (bus.s_axil_bvalid),
    .s_axil_bready  (s_axil_bready_in),
    .s_axil_araddr  (s_axil_araddr_in),
    .s_axil_arvalid (s_axil_arvalid_in),
    .s_axil_arready (bus.s_axil_arready),
    .s_axil_rdata   (bus.s_axil_rdata),
    .s_axil_rresp   (bus.s_axil_rresp),
    .s_axil_rvalid  (bus.s_axil_rvalid),
    .s_axil_rready  (s_axil_rready_in),
    .irq            (bus.irq),
    .scan_en        (scan_en_in),
    .scan_in        (scan_in_in),
    .scan_out       (bus.scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  real period_ns = 0.8888;

  // axil_clk toggles on every rising edge of clk, so both rise together.
  initial begin
    realtime half;
    void'($value$plusargs("period_ns=%f", period_ns));
    half = period_ns / 2.0;
    forever begin
      #(half);
      bus.clk      = 1'b1;
      bus.axil_clk = ~bus.axil_clk;
      #(half);
      bus.clk      = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    vfv_bench bench;
    bench = new(bus);
    void'($value$plusargs("period_ns=%f", bench.period_ns));
    bench.main();
  end

endmodule
