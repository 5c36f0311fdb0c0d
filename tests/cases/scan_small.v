// -----------------------------------------------------------------------------
// tests/cases/scan_small.v  small stitched netlist, two chains
// -----------------------------------------------------------------------------

// Port list of vfv, so that the scan testbench elaborates unchanged. Chain 0
// runs on clk through a clock gate and a link buffer, chain 1 on axil_clk.

module vfv (clk, rst_n, axil_clk, axil_rst_n, s_axis_tdata, s_axis_tkeep, s_axis_tlast,
  s_axis_tvalid, s_axis_tready, s_axis_tuser, m_axis_tdata, m_axis_tkeep, m_axis_tlast,
  m_axis_tvalid, m_axis_tready, m_axis_tuser, s_axil_awaddr, s_axil_awvalid, s_axil_awready,
  s_axil_wdata, s_axil_wstrb, s_axil_wvalid, s_axil_wready, s_axil_bresp, s_axil_bvalid,
  s_axil_bready, s_axil_araddr, s_axil_arvalid, s_axil_arready, s_axil_rdata, s_axil_rresp,
  s_axil_rvalid, s_axil_rready, irq, scan_en, scan_in, scan_out);
  input          clk;
  input          rst_n;
  input          axil_clk;
  input          axil_rst_n;
  input  [255:0] s_axis_tdata;
  input  [31:0]  s_axis_tkeep;
  input          s_axis_tlast;
  input          s_axis_tvalid;
  output         s_axis_tready;
  input  [112:0] s_axis_tuser;
  output [255:0] m_axis_tdata;
  output [31:0]  m_axis_tkeep;
  output         m_axis_tlast;
  output         m_axis_tvalid;
  input          m_axis_tready;
  output [119:0] m_axis_tuser;
  input  [11:0]  s_axil_awaddr;
  input          s_axil_awvalid;
  output         s_axil_awready;
  input  [31:0]  s_axil_wdata;
  input  [3:0]   s_axil_wstrb;
  input          s_axil_wvalid;
  output         s_axil_wready;
  output [1:0]   s_axil_bresp;
  output         s_axil_bvalid;
  input          s_axil_bready;
  input  [11:0]  s_axil_araddr;
  input          s_axil_arvalid;
  output         s_axil_arready;
  output [31:0]  s_axil_rdata;
  output [1:0]   s_axil_rresp;
  output         s_axil_rvalid;
  input          s_axil_rready;
  output         irq;
  input          scan_en;
  input  [15:0]  scan_in;
  output [15:0]  scan_out;

  wire scan_enable;
  wire gated_clk;
  wire stage0_n;
  wire stage1_n;
  wire stage1_link;
  wire stage2_n;
  wire stage3_n;
  wire stage1_d;
  wire control0_n;
  wire control1_n;
  wire control2_n;

  BUFx2_ASAP7_75t_SL scan_enable_buffer (
    .A(scan_en),
    .Y(scan_enable)
  );

  ICGx1_ASAP7_75t_SL \u_core.u_gate.u_icg  (
    .CLK(clk),
    .ENA(s_axis_tvalid),
    .SE(scan_enable),
    .GCLK(gated_clk)
  );

  // chain 0
  SDFHx1_ASAP7_75t_SL \u_core.stage[0]$_DFF_P_  (
    .CLK(clk),
    .D(s_axis_tdata[0]),
    .QN(stage0_n),
    .SE(scan_enable),
    .SI(scan_in[0])
  );
  NAND2xp5_ASAP7_75t_SL stage1_logic (
    .A(stage0_n),
    .B(s_axis_tdata[1]),
    .Y(stage1_d)
  );
  SDFHx2_ASAP7_75t_SL \u_core.stage[1]$_DFF_P_  (
    .CLK(gated_clk),
    .D(stage1_d),
    .QN(stage1_n),
    .SE(scan_enable),
    .SI(stage0_n)
  );
  BUFx2_ASAP7_75t_SL chain0_link (
    .A(stage1_n),
    .Y(stage1_link)
  );
  SDFHx1_ASAP7_75t_L \u_core.stage[2]$_DFF_P_  (
    .CLK(gated_clk),
    .D(stage1_n),
    .QN(stage2_n),
    .SE(scan_enable),
    .SI(stage1_link)
  );
  SDFHx4_ASAP7_75t_SL \u_core.stage[3]$_DFF_P_  (
    .CLK(clk),
    .D(stage2_n),
    .QN(stage3_n),
    .SE(scan_enable),
    .SI(stage2_n)
  );
  BUFx2_ASAP7_75t_SL scan_out0_buffer (
    .A(stage3_n),
    .Y(scan_out[0])
  );
  INVx1_ASAP7_75t_SL tready_driver (
    .A(stage3_n),
    .Y(s_axis_tready)
  );

  // chain 1
  SDFHx1_ASAP7_75t_SL \u_csr.control[0]$_DFF_P_  (
    .CLK(axil_clk),
    .D(s_axil_wdata[0]),
    .QN(control0_n),
    .SE(scan_enable),
    .SI(scan_in[1])
  );
  SDFHx1_ASAP7_75t_SL \u_csr.control[1]$_DFF_P_  (
    .CLK(axil_clk),
    .D(control0_n),
    .QN(control1_n),
    .SE(scan_enable),
    .SI(control0_n)
  );
  SDFHx1_ASAP7_75t_SL \u_csr.control[2]$_DFF_P_  (
    .CLK(axil_clk),
    .D(control1_n),
    .QN(control2_n),
    .SE(scan_enable),
    .SI(control1_n)
  );
  INVx1_ASAP7_75t_SL irq_driver (
    .A(control2_n),
    .Y(irq)
  );
  assign scan_out[1] = control2_n;

  TAPCELL_ASAP7_75t_SL tap_0 ();
  FILLER_ASAP7_75t_SL fill_0 ();
endmodule
