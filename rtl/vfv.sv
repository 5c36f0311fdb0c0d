// -----------------------------------------------------------------------------
// rtl/vfv.sv           VFV slice top level
// -----------------------------------------------------------------------------

module vfv
  import vfv_pkg::*;
(
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axil_clk,
  input  logic         axil_rst_n,

  // ingress stream
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [112:0] s_axis_tuser,

  // egress stream
  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [119:0] m_axis_tuser,

  // AXI4-Lite, word addresses, so bits 1:0 of each address are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,

  // scan, chains stitched after synthesis
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Reset copies
  // ---------------------------------------------------------------------------

  // The ready registers and m_axis_tvalid are cleared by the reset ports. All
  // other logic takes these copies, one cycle of its own clock later, so that a
  // transfer taken at the first reset edge is taken by running logic.
  logic core_rst_n;
  logic axil_core_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  always_ff @(posedge axil_clk) begin
    axil_core_rst_n <= axil_rst_n;
  end

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Nets
  // ---------------------------------------------------------------------------

  // beats, descriptors and scanner results
  logic          beat_valid;
  beat_t         beat;
  logic [19:0]   beat_tick;
  beat_t         scan_beat;
  logic [5:0]    scan_end;
  logic          desc_valid;
  job_t          desc;
  logic          scan_valid;
  logic [3:0]    scan_kind;
  logic [31:0]   scan_callid_ring_32;
  logic [30:0]   scan_callid_ring_31;
  logic [28:0]   scan_callid_ring_29;
  logic [7:0]    scan_callid_length;
  logic          scan_has_sdp;
  logic [31:0]   scan_sdp_addr;
  logic [15:0]   scan_sdp_port;
  logic [19:0]   scan_now;

  // jobs
  logic          job_valid;
  job_t          job;
  logic          sip_valid;
  sip_result_t   sip_result;

  // media lookup and window
  logic          lookup_valid;
  logic [7:0]    lookup_index;
  logic [31:0]   lookup_addr;
  logic [15:0]   lookup_port;
  logic          lookup_result_valid;
  logic          lookup_hit;
  logic [7:0]    media_query_index [3];
  logic [3:0]    media_query_valid [3];
  logic          media_update_valid;
  media_update_t media_update [3];
  logic          media_update_message;
  logic [5:0]    window_free;
  logic          window_empty;
  logic          window_full;

  // dialog and rate tables
  logic          sip_issue;
  sip_result_t   sip_issue_result;
  logic          decision_valid;
  logic [1:0]    decision_verdict;
  logic [3:0]    decision_reason;
  logic [1:0]    rate_select_way;
  logic [19:0]   rate_now;
  logic          rate_bucket_empty;
  logic          rate_write;
  logic          rate_write_new;
  logic [1:0]    rate_write_way;
  logic [7:0]    rate_write_index;
  logic          dialog_window_empty;
  logic          rate_window_empty;

  // clear and sweep
  logic          clear_request;
  logic          clearing;
  logic          clearing_status;
  logic          hold_ingress;
  logic          seed_load;
  logic          sweep_valid;
  logic [7:0]    sweep_index;

  // verdicts and events
  logic          verdict_valid;
  verdict_t      verdict;
  logic          event_clear_done;
  logic          event_media_full;
  logic          event_dialog_full;
  logic          event_rate_limited;

  // control
  logic [31:0]   hash_seed;
  logic [31:0]   seed_copy;
  logic [23:0]   token_period;
  logic [11:0]   burst;
  logic [13:0]   idle_limit;
  logic [19:0]   tick;
  logic          discard_beat;
  logic          discarding;
  logic          egress_almost_full;

  // ---------------------------------------------------------------------------
  // Front end
  // ---------------------------------------------------------------------------

  vfv_ingress u_ingress (
    .clk                (clk),
    .port_rst_n         (rst_n),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tkeep       (s_axis_tkeep),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .s_axis_tuser       (s_axis_tuser),
    .beat_valid         (beat_valid),
    .beat               (beat),
    .beat_tick          (beat_tick),
    .scan_beat          (scan_beat),
    .scan_end           (scan_end),
    .desc_valid         (desc_valid),
    .desc               (desc),
    .token_period       (token_period),
    .hold_ingress       (hold_ingress),
    .clearing           (clearing),
    .egress_almost_full (egress_almost_full),
    .window_full        (window_full),
    .tick               (tick),
    .discard_beat       (discard_beat),
    .discarding         (discarding)
  );

  vfv_sip_scanner u_sip_scanner (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .beat_valid         (beat_valid),
    .beat               (scan_beat),
    .beat_end           (scan_end),
    .beat_tick          (beat_tick),
    .seed               (seed_copy),
    .scan_valid         (scan_valid),
    .scan_kind          (scan_kind),
    .scan_callid_ring_32 (scan_callid_ring_32),
    .scan_callid_ring_31 (scan_callid_ring_31),
    .scan_callid_ring_29 (scan_callid_ring_29),
    .scan_callid_length (scan_callid_length),
    .scan_has_sdp       (scan_has_sdp),
    .scan_sdp_addr      (scan_sdp_addr),
    .scan_sdp_port      (scan_sdp_port),
    .scan_now           (scan_now)
  );

  vfv_hash u_hash (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .hash_seed          (hash_seed),
    .seed_load          (seed_load),
    .seed_copy          (seed_copy),
    .desc_valid         (desc_valid),
    .desc               (desc),
    .scan_valid         (scan_valid),
    .scan_kind          (scan_kind),
    .scan_callid_ring_32 (scan_callid_ring_32),
    .scan_callid_ring_31 (scan_callid_ring_31),
    .scan_callid_ring_29 (scan_callid_ring_29),
    .scan_callid_length (scan_callid_length),
    .scan_has_sdp       (scan_has_sdp),
    .scan_sdp_addr      (scan_sdp_addr),
    .scan_sdp_port      (scan_sdp_port),
    .scan_now           (scan_now),
    .job_valid          (job_valid),
    .job                (job),
    .sip_valid          (sip_valid),
    .sip_result         (sip_result)
  );

  // ---------------------------------------------------------------------------
  // Verdict engine
  // ---------------------------------------------------------------------------

  vfv_verdict u_verdict (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .job_valid           (job_valid),
    .job                 (job),
    .sip_valid           (sip_valid),
    .sip_result          (sip_result),
    .lookup_valid        (lookup_valid),
    .lookup_index        (lookup_index),
    .lookup_addr         (lookup_addr),
    .lookup_port         (lookup_port),
    .lookup_result_valid (lookup_result_valid),
    .lookup_hit          (lookup_hit),
    .sip_issue           (sip_issue),
    .sip_issue_result    (sip_issue_result),
    .decision_valid      (decision_valid),
    .decision_verdict    (decision_verdict),
    .decision_reason     (decision_reason),
    .window_free         (window_free),
    .window_empty        (window_empty),
    .dialog_window_empty (dialog_window_empty),
    .rate_window_empty   (rate_window_empty),
    .clear_request       (clear_request),
    .clearing            (clearing),
    .hold_ingress        (hold_ingress),
    .seed_load           (seed_load),
    .sweep_valid         (sweep_valid),
    .sweep_index         (sweep_index),
    .clearing_status     (clearing_status),
    .verdict_valid       (verdict_valid),
    .verdict             (verdict),
    .event_clear_done    (event_clear_done),
    .event_media_full    (event_media_full),
    .event_dialog_full   (event_dialog_full),
    .event_rate_limited  (event_rate_limited)
  );

  vfv_dialog_table u_dialog_table (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .sip_issue            (sip_issue),
    .sip_issue_result     (sip_issue_result),
    .idle_limit           (idle_limit),
    .rate_select_way      (rate_select_way),
    .rate_now             (rate_now),
    .rate_bucket_empty    (rate_bucket_empty),
    .rate_write           (rate_write),
    .rate_write_new       (rate_write_new),
    .rate_write_way       (rate_write_way),
    .rate_write_index     (rate_write_index),
    .media_query_index    (media_query_index[0]),
    .media_query_valid    (media_query_valid[0]),
    .media_update_valid   (media_update_valid),
    .media_update         (media_update),
    .media_update_message (media_update_message),
    .decision_valid       (decision_valid),
    .decision_verdict     (decision_verdict),
    .decision_reason      (decision_reason),
    .sweep_valid          (sweep_valid),
    .sweep_index          (sweep_index),
    .window_empty         (dialog_window_empty)
  );

  // The rate banks are read with the dialog ways, at the same index.
  vfv_rate_table u_rate_table (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .read         (sip_issue),
    .read_index   (sip_issue_result.dialog_index),
    .select_way   (rate_select_way),
    .now          (rate_now),
    .burst        (burst),
    .bucket_empty (rate_bucket_empty),
    .write        (rate_write),
    .write_new    (rate_write_new),
    .write_way    (rate_write_way),
    .write_index  (rate_write_index),
    .sweep_valid  (sweep_valid),
    .sweep_index  (sweep_index),
    .window_empty (rate_window_empty)
  );

  // ---------------------------------------------------------------------------
  // Media table
  // ---------------------------------------------------------------------------

  // The dialog table asks for the SDP endpoint's set only, so the offer and
  // answer query ports repeat that index.
  assign media_query_index[1] = media_query_index[0];
  assign media_query_index[2] = media_query_index[0];

  vfv_media_table u_media_table (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .lookup_valid        (lookup_valid),
    .lookup_index        (lookup_index),
    .lookup_addr         (lookup_addr),
    .lookup_port         (lookup_port),
    .lookup_result_valid (lookup_result_valid),
    .lookup_hit          (lookup_hit),
    .query_index         (media_query_index),
    .query_valid         (media_query_valid),
    .update_valid        (media_update_valid),
    .update              (media_update),
    .update_message      (media_update_message),
    .window_free         (window_free),
    .window_empty        (window_empty),
    .window_full         (window_full),
    .sweep_valid         (sweep_valid),
    .sweep_index         (sweep_index)
  );

  // ---------------------------------------------------------------------------
  // Egress
  // ---------------------------------------------------------------------------

  vfv_egress u_egress (
    .clk                (clk),
    .port_rst_n         (rst_n),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .beat_valid         (beat_valid),
    .beat               (beat),
    .verdict_valid      (verdict_valid),
    .verdict            (verdict.verdict),
    .reason             (verdict.reason),
    .egress_almost_full (egress_almost_full),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tkeep       (m_axis_tkeep),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tready      (m_axis_tready),
    .m_axis_tuser       (m_axis_tuser)
  );

  // ---------------------------------------------------------------------------
  // Control and status
  // ---------------------------------------------------------------------------

  vfv_csr u_csr (
    .axil_clk           (axil_clk),
    .axil_port_rst_n    (axil_rst_n),
    .axil_rst_n         (axil_core_rst_n),
    .clk                (clk),
    .core_port_rst_n    (rst_n),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .s_axil_awaddr      (s_axil_awaddr[11:2]),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr[11:2]),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .irq                (irq),
    .hash_seed          (hash_seed),
    .token_period       (token_period),
    .burst              (burst),
    .idle_limit         (idle_limit),
    .clear_request      (clear_request),
    .clearing_status    (clearing_status),
    .discarding         (discarding),
    .tick               (tick),
    .verdict_valid      (verdict_valid),
    .verdict            (verdict),
    .discard_beat       (discard_beat),
    .event_clear_done   (event_clear_done),
    .event_media_full   (event_media_full),
    .event_dialog_full  (event_dialog_full),
    .event_rate_limited (event_rate_limited)
  );

endmodule
