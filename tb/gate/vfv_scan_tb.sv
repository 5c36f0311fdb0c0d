// -----------------------------------------------------------------------------
// tb/gate/vfv_scan_tb.sv   scan shift through every chain of a vfv netlist
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module vfv_scan_tb;

  parameter int CHAINS     = 16;
  parameter int MAX_LENGTH = 8192;
  parameter int EXTRA      = 256;

  localparam int CYCLES_MAX = MAX_LENGTH + EXTRA;

  // ---------------------------------------------------------------------------
  // Shift clocks, 100 MHz on both clock ports in phase
  // ---------------------------------------------------------------------------

  reg clk      = 1'b0;
  reg axil_clk = 1'b0;

  always #5.0 begin
    clk      = ~clk;
    axil_clk = ~axil_clk;
  end

  // ---------------------------------------------------------------------------
  // Design in shift mode, functional inputs idle
  // ---------------------------------------------------------------------------

  reg          scan_en = 1'b1;
  reg  [15:0]  scan_in = '0;
  wire [15:0]  scan_out;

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

  vfv dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .axil_clk       (axil_clk),
    .axil_rst_n     (1'b1),
    .s_axis_tdata   (256'd0),
    .s_axis_tkeep   (32'd0),
    .s_axis_tlast   (1'b0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tuser   (113'd0),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .m_axis_tuser   (m_axis_tuser),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Chain file
  // ---------------------------------------------------------------------------

  integer                length   [CHAINS];
  string                 clock_of [CHAINS];
  reg [MAX_LENGTH-1:0]   occupied [CHAINS];
  integer                errors = 0;

  task automatic read_chains(input string path);
    integer descriptor;
    integer line_number;
    integer fields;
    integer chain;
    integer position;
    string  line;
    string  first;
    string  clock;
    string  flop;
    string  surplus;

    for (int c = 0; c < CHAINS; c++) begin
      length[c]   = 0;
      clock_of[c] = "";
      occupied[c] = '0;
    end

    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      $fatal(1, "SCAN SHIFT FAIL, cannot open chain file %s", path);
    end

    line_number = 0;
    while ($fgets(line, descriptor) != 0) begin
      line_number++;
      if ($sscanf(line, "%s", first) != 1 || first.substr(0, 0) == "#")
        continue;

      fields = $sscanf(line, "%d %d %s %s", chain, position, clock, flop);
      if (fields != 4 || $sscanf(line, "%s %s %s %s %s", first, first, first, first, surplus) == 5) begin
        $display("FAIL chain file line %0d not understood: %s", line_number, line);
        errors++;
      end else if (chain < 0 || chain >= CHAINS) begin
        $display("FAIL chain file line %0d: chain %0d outside 0 to %0d", line_number, chain, CHAINS - 1);
        errors++;
      end else if (position < 0 || position >= MAX_LENGTH) begin
        $display("FAIL chain file line %0d: position %0d outside 0 to %0d", line_number, position,
                 MAX_LENGTH - 1);
        errors++;
      end else if (clock != "clk" && clock != "axil_clk") begin
        $display("FAIL chain file line %0d: clock %s is no clock port", line_number, clock);
        errors++;
      end else if (occupied[chain][position]) begin
        $display("FAIL chain file line %0d: chain %0d position %0d given twice", line_number, chain,
                 position);
        errors++;
      end else if (clock_of[chain] != "" && clock_of[chain] != clock) begin
        $display("FAIL chain file line %0d: chain %0d on both %s and %s", line_number, chain,
                 clock_of[chain], clock);
        errors++;
      end else begin
        occupied[chain][position] = 1'b1;
        clock_of[chain] = clock;
        length[chain]++;
      end
    end
    $fclose(descriptor);

    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] == 0) begin
        $display("FAIL chain %0d has no flops in the chain file", c);
        errors++;
      end else if (occupied[c] != (MAX_LENGTH'(1) << length[c]) - 1) begin
        $display("FAIL chain %0d positions are not 0 to %0d without gaps", c, length[c] - 1);
        errors++;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  // Each SDFH stage passes its bit on from QN and link buffers keep the sense,
  // so a chain of n flops inverts when n is odd.
  reg [CYCLES_MAX-1:0] sent     [CHAINS];
  reg [CYCLES_MAX-1:0] received [CHAINS];
  reg [31:0]           lfsr     [CHAINS];
  integer              cycles;

  function automatic [31:0] lfsr_next(input [31:0] state);
    lfsr_next = {state[30:0], 1'b0} ^ (state[31] ? 32'h04c1_1db7 : 32'h0);
  endfunction

  // Smallest delay and inversion that explain the received bits, for the report
  task automatic measure(input int c, output int delay, output int inverted);
    bit consistent;
    delay    = -1;
    inverted = 0;
    for (int d = 0; d < cycles - EXTRA / 2 && delay < 0; d++) begin
      for (int p = 0; p < 2 && delay < 0; p++) begin
        consistent = 1;
        for (int t = d; t < cycles && consistent; t++)
          if (received[c][t] !== (sent[c][t-d] ^ p[0]))
            consistent = 0;
        if (consistent) begin
          delay    = d;
          inverted = p;
        end
      end
    end
  endtask

  initial begin
    string path;
    int    seed;
    int    longest;
    int    mismatches;
    int    parity;
    int    delay;
    int    inverted;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN SHIFT FAIL, no chain file given (+chains=PATH)");
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    read_chains(path);
    if (errors != 0) begin
      $fatal(1, "SCAN SHIFT FAIL, chain file %s unusable", path);
    end

    longest = 0;
    for (int c = 0; c < CHAINS; c++)
      if (length[c] > longest)
        longest = length[c];
    cycles = longest + EXTRA;
    for (int c = 0; c < CHAINS; c++)
      lfsr[c] = 32'h9e37_79b9 ^ (seed * 32'h0101_0101) ^ (c * 32'h0001_0003) | 32'h1;
    $display("     %0d chains, longest %0d flops, %0d shift cycles, seed %0d", CHAINS, longest, cycles,
             seed);

    // Sample scan_out, then present the next bit, at every falling edge
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        received[c][t] = scan_out[c];
        lfsr[c]        = lfsr_next(lfsr[c]);
        sent[c][t]     = lfsr[c][0];
        scan_in[c]     = lfsr[c][0];
      end
    end

    // Each chain against its file length
    for (int c = 0; c < CHAINS; c++) begin
      parity     = length[c] % 2;
      mismatches = 0;
      for (int t = length[c]; t < cycles; t++)
        if (received[c][t] !== (sent[c][t-length[c]] ^ parity[0]))
          mismatches++;
      if (mismatches == 0) begin
        $display("     chain %2d on %-8s length %5d inversion %0d, %0d bits intact", c, clock_of[c],
                 length[c], parity, cycles - length[c]);
      end else begin
        errors++;
        measure(c, delay, inverted);
        if (delay < 0)
          $display("FAIL chain %2d on %-8s length %5d inversion %0d: %0d of %0d bits wrong, no length fits",
                   c, clock_of[c], length[c], parity, mismatches, cycles - length[c]);
        else
          $display("FAIL chain %2d on %-8s length %5d inversion %0d: %0d of %0d bits wrong, measured length %0d inversion %0d",
                   c, clock_of[c], length[c], parity, mismatches, cycles - length[c], delay, inverted);
      end
    end

    if (errors != 0)
      $fatal(1, "SCAN SHIFT FAIL, %0d of %0d chains", errors, CHAINS);
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
