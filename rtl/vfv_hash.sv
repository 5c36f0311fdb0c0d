// -----------------------------------------------------------------------------
// rtl/vfv_hash.sv    seed copy, dialog and media index hashes
// -----------------------------------------------------------------------------

module vfv_hash
  import vfv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] hash_seed,
  input  logic        seed_load,
  output logic [31:0] seed_copy,

  input  logic        desc_valid,
  // The media index field of the descriptor is filled here, not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  job_t        desc,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        scan_valid,
  input  logic [3:0]  scan_kind,
  input  logic [31:0] scan_callid_ring_32,
  input  logic [30:0] scan_callid_ring_31,
  input  logic [28:0] scan_callid_ring_29,
  input  logic [7:0]  scan_callid_length,
  input  logic        scan_has_sdp,
  input  logic [31:0] scan_sdp_addr,
  input  logic [15:0] scan_sdp_port,
  input  logic [19:0] scan_now,

  output logic        job_valid,
  output job_t        job,

  output logic        sip_valid,
  output sip_result_t sip_result
);

  localparam logic [31:0] MEDIA_KEY   = 32'h9e3779b9;
  localparam logic [31:0] RING_KEY_31 = 32'h85ebca6b;
  localparam logic [31:0] RING_KEY_29 = 32'hc2b2ae35;

  // ---------------------------------------------------------------------------
  // Mix, split after each of its two adds
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] mix_first(input logic [31:0] value);
    logic [31:0] folded;
    folded = value ^ (value >> 16);
    return folded + (folded << 5);
  endfunction

  function automatic logic [31:0] mix_second(input logic [31:0] value);
    logic [31:0] folded;
    logic [31:0] sum;
    folded = value ^ (value >> 13);
    sum    = folded + (folded << 3);
    return sum ^ (sum >> 17);
  endfunction

  // ---------------------------------------------------------------------------
  // Seed copy
  // ---------------------------------------------------------------------------

  logic [31:0] seed;

  always_ff @(posedge clk) begin
    if (seed_load) begin
      seed <= hash_seed;
    end
  end

  assign seed_copy = seed;

  // ---------------------------------------------------------------------------
  // Jobs: media index of the RTP key
  // ---------------------------------------------------------------------------

  logic        job_first_valid;
  logic [1:0]  job_first_kind;
  logic [1:0]  job_first_class;
  logic [1:0]  job_first_verdict;
  logic [3:0]  job_first_reason;
  logic [31:0] job_first_addr;
  logic [15:0] job_first_port;
  logic [31:0] job_first_mix;
  logic [7:0]  job_media_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_first_valid <= 1'b0;
      job_valid       <= 1'b0;
    end else begin
      job_first_valid <= desc_valid;
      job_valid       <= job_first_valid;
    end
  end

  assign job_media_index = 8'(mix_second(job_first_mix));

  // Job data follows its valid bit and changes only with a new job, so it is
  // loaded every cycle.
  always_ff @(posedge clk) begin
    job_first_mix     <= mix_first(desc.addr ^ {desc.port, desc.port} ^ seed ^ MEDIA_KEY);
    job_first_kind    <= desc.kind;
    job_first_class   <= desc.packet_class;
    job_first_verdict <= desc.verdict;
    job_first_reason  <= desc.reason;
    job_first_addr    <= desc.addr;
    job_first_port    <= desc.port;

    job.kind        <= job_first_kind;
    job.packet_class <= job_first_class;
    job.verdict     <= job_first_verdict;
    job.reason      <= job_first_reason;
    job.addr        <= job_first_addr;
    job.port        <= job_first_port;
    job.media_index <= job_media_index;
  end

  // ---------------------------------------------------------------------------
  // SIP results: dialog index and tag, media index of the SDP endpoint
  // ---------------------------------------------------------------------------

  logic                  sip_first_valid;
  logic [3:0]            sip_first_kind;
  logic                  sip_first_has_sdp;
  logic [31:0]           sip_first_addr;
  logic [15:0]           sip_first_port;
  logic [TICK_WIDTH-1:0] sip_first_now;
  logic [31:0]           dialog_first_32;
  logic [31:0]           dialog_first_31;
  logic [31:0]           dialog_first_29;
  logic [31:0]           dialog_joined;
  logic [31:0]           media_first_mix;
  logic [31:0]           dialog_mix;
  logic [7:0]            media_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sip_first_valid <= 1'b0;
      sip_valid       <= 1'b0;
    end else begin
      sip_first_valid <= scan_valid;
      sip_valid       <= sip_first_valid;
    end
  end

  assign dialog_joined = dialog_first_32 ^ {dialog_first_31[24:0], dialog_first_31[31:25]} ^ {dialog_first_29[12:0], dialog_first_29[31:13]};
  assign dialog_mix    = mix_second(dialog_joined);
  assign media_index = 8'(mix_second(media_first_mix));

  always_ff @(posedge clk) begin
    dialog_first_32   <= mix_first(scan_callid_ring_32 ^ seed ^ {24'd0, scan_callid_length});
    dialog_first_31   <= mix_first({1'b0, scan_callid_ring_31} ^ RING_KEY_31);
    dialog_first_29   <= mix_first({3'd0, scan_callid_ring_29} ^ RING_KEY_29);
    media_first_mix   <= mix_first(scan_sdp_addr ^ {scan_sdp_port, scan_sdp_port} ^ seed ^ MEDIA_KEY);
    sip_first_kind    <= scan_kind;
    sip_first_has_sdp <= scan_has_sdp;
    sip_first_addr    <= scan_sdp_addr;
    sip_first_port    <= scan_sdp_port;
    sip_first_now     <= scan_now;

    sip_result.kind         <= sip_first_kind;
    sip_result.dialog_index <= dialog_mix[7:0];
    sip_result.tag          <= dialog_mix[31:8];
    sip_result.has_sdp      <= sip_first_has_sdp;
    sip_result.sdp_addr     <= sip_first_addr;
    sip_result.sdp_port     <= sip_first_port;
    sip_result.media_index  <= media_index;
    sip_result.now          <= sip_first_now;
  end

endmodule
