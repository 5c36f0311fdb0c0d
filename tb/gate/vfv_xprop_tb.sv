// -----------------------------------------------------------------------------
// tb/gate/vfv_xprop_tb.sv  four-state reset check of a vfv netlist
// -----------------------------------------------------------------------------

`timescale 1ps/100fs

module vfv_xprop_tb;

  localparam real CLK_HALF_PS   = 444.4;
  localparam int  RESET_CYCLES  = 16;
  localparam int  IDLE_CYCLES   = 400;
  localparam int  TIMEOUT_BEATS = 64;

  // ---------------------------------------------------------------------------
  // Clocks, rising edges aligned
  // ---------------------------------------------------------------------------

  reg clk      = 1'b0;
  reg axil_clk = 1'b0;

  always #(CLK_HALF_PS)     clk      = ~clk;
  always #(2 * CLK_HALF_PS) axil_clk = ~axil_clk;

  // ---------------------------------------------------------------------------
  // Design, every input at a known idle value
  // ---------------------------------------------------------------------------

  reg          rst_n          = 1'b0;
  reg          axil_rst_n     = 1'b0;
  reg  [255:0] s_axis_tdata   = '0;
  reg  [31:0]  s_axis_tkeep   = '0;
  reg          s_axis_tlast   = 1'b0;
  reg          s_axis_tvalid  = 1'b0;
  reg  [112:0] s_axis_tuser   = '0;
  reg          m_axis_tready  = 1'b1;
  reg  [11:0]  s_axil_awaddr  = '0;
  reg          s_axil_awvalid = 1'b0;
  reg  [31:0]  s_axil_wdata   = '0;
  reg  [3:0]   s_axil_wstrb   = '0;
  reg          s_axil_wvalid  = 1'b0;
  reg          s_axil_bready  = 1'b1;
  reg  [11:0]  s_axil_araddr  = '0;
  reg          s_axil_arvalid = 1'b0;
  reg          s_axil_rready  = 1'b1;
  reg          scan_en        = 1'b0;
  reg  [15:0]  scan_in        = '0;

  wire         s_axis_tready;
  wire [255:0] m_axis_tdata;
  wire [31:0]  m_axis_tkeep;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  wire [119:0] m_axis_tuser;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire [1:0]   s_axil_bresp;
  wire         s_axil_bvalid;
  wire         s_axil_arready;
  wire [31:0]  s_axil_rdata;
  wire [1:0]   s_axil_rresp;
  wire         s_axil_rvalid;
  wire         irq;
  wire [15:0]  scan_out;

  vfv dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tuser   (m_axis_tuser),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Control outputs under check
  // ---------------------------------------------------------------------------

  localparam int CONTROLS = 13;

  wire [CONTROLS-1:0] control = {
    s_axis_tready,
    m_axis_tvalid,
    m_axis_tlast,
    s_axil_awready,
    s_axil_wready,
    s_axil_bvalid,
    s_axil_bresp,
    s_axil_arready,
    s_axil_rvalid,
    s_axil_rresp,
    irq
  };

  string control_name [CONTROLS] = '{
    "s_axis_tready",
    "m_axis_tvalid",
    "m_axis_tlast",
    "s_axil_awready",
    "s_axil_wready",
    "s_axil_bvalid",
    "s_axil_bresp[1]",
    "s_axil_bresp[0]",
    "s_axil_arready",
    "s_axil_rvalid",
    "s_axil_rresp[1]",
    "s_axil_rresp[0]",
    "irq"
  };

  reg          checking = 1'b0;
  reg [CONTROLS-1:0] unknown_seen = '0;
  integer      errors = 0;
  integer      cycle  = 0;

  // Sampled at the falling edge of clk, when every register output is settled
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (cycle == 1)
      $display("     %0d of %0d control outputs unknown before the first clock edge",
               $countbits(control, 1'bx, 1'bz), CONTROLS);
    if (checking) begin
      for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
        if (control[CONTROLS-1-bit_index] !== 1'b0 && control[CONTROLS-1-bit_index] !== 1'b1
            && !unknown_seen[bit_index]) begin
          unknown_seen[bit_index] = 1'b1;
          errors = errors + 1;
          $display("FAIL %-16s is %b at core cycle %0d", control_name[bit_index],
                   control[CONTROLS-1-bit_index], cycle);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite read
  // ---------------------------------------------------------------------------

  // Inputs change at the falling edge, so a handshake is seen at that edge and
  // takes place at the next rising edge.
  task automatic read_register(input [11:0] address, output [31:0] data, output reg [1:0] response);
    int waited;
    @(negedge axil_clk);
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    while (s_axil_arready !== 1'b1 && waited < TIMEOUT_BEATS) begin
      @(negedge axil_clk);
      waited++;
    end
    @(negedge axil_clk);
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = '0;
    while (s_axil_rvalid !== 1'b1 && waited < TIMEOUT_BEATS) begin
      @(negedge axil_clk);
      waited++;
    end
    data     = s_axil_rdata;
    response = s_axil_rresp;
    if (waited >= TIMEOUT_BEATS) begin
      errors = errors + 1;
      $display("FAIL read of 0x%03h got no response within %0d axil_clk cycles", address, TIMEOUT_BEATS);
    end
  endtask

  task automatic check_register(input string name, input [11:0] address, input [31:0] expected,
                                input [31:0] mask);
    reg [31:0] data;
    reg [1:0]  response;
    read_register(address, data, response);
    if (^data === 1'bx || ^response === 1'bx) begin
      errors = errors + 1;
      $display("FAIL read %-14s 0x%03h data %h response %b, unknown bits", name, address, data, response);
    end else if ((data & mask) !== (expected & mask) || response !== 2'b00) begin
      errors = errors + 1;
      $display("FAIL read %-14s 0x%03h data %h response %b, expected %h under mask %h", name, address,
               data, response, expected, mask);
    end else begin
      $display("     read %-14s 0x%03h data %h", name, address, data);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n      = 1'b1;
    axil_rst_n = 1'b1;
    checking   = 1'b1;
    $display("     both resets released at core cycle %0d", cycle);

    repeat (IDLE_CYCLES) @(negedge clk);

    // Register reset values
    check_register("ID",            12'h000, 32'h5646_0001, 32'hffff_ffff);
    check_register("STATUS",        12'h008, 32'h0000_0000, 32'hffff_fffd);
    check_register("HASH_SEED",     12'h00c, 32'h0000_0000, 32'hffff_ffff);
    check_register("TOKEN_PERIOD",  12'h010, 32'd1125,      32'hffff_ffff);
    check_register("BURST",         12'h014, 32'd16,        32'hffff_ffff);
    check_register("IDLE_LIMIT",    12'h018, 32'h0000_3fff, 32'hffff_ffff);
    check_register("IRQ_ENABLE",    12'h01c, 32'h0000_0000, 32'hffff_ffff);
    check_register("IRQ_STATUS",    12'h020, 32'h0000_0000, 32'hffff_ffff);
    check_register("TICK",          12'h024, 32'h0000_0000, 32'hfff0_0000);
    check_register("CNT_ADMIT",     12'h040, 32'h0000_0000, 32'hffff_ffff);
    check_register("CNT_DROP",      12'h044, 32'h0000_0000, 32'hffff_ffff);
    check_register("CNT_SIP",       12'h04c, 32'h0000_0000, 32'hffff_ffff);
    check_register("CNT_REASON",    12'h080, 32'h0000_0000, 32'hffff_ffff);
    check_register("DISCARD_BEATS", 12'h0b0, 32'h0000_0000, 32'hffff_ffff);
    check_register("unmapped",      12'h100, 32'h0000_0000, 32'hffff_ffff);

    repeat (16) @(negedge clk);

    $display("     checked %0d control outputs for %0d core cycles after reset", CONTROLS,
             cycle - RESET_CYCLES);
    if (errors != 0)
      $fatal(1, "XPROP FAIL, %0d errors", errors);
    $display("XPROP PASS");
    $finish;
  end

endmodule
