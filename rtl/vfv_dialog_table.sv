// -----------------------------------------------------------------------------
// rtl/vfv_dialog_table.sv  dialog ways, way choice and SIP decision
// -----------------------------------------------------------------------------

module vfv_dialog_table
  import vfv_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Issue
  input  logic          sip_issue,
  input  sip_result_t   sip_issue_result,
  input  logic [13:0]   idle_limit,

  // Rate table
  output logic [1:0]    rate_select_way,
  output logic [19:0]   rate_now,
  input  logic          rate_bucket_empty,
  output logic          rate_write,
  output logic          rate_write_new,
  output logic [1:0]    rate_write_way,
  output logic [7:0]    rate_write_index,

  // Media table
  output logic [7:0]    media_query_index,
  input  logic [3:0]    media_query_valid,
  output logic          media_update_valid,
  output media_update_t media_update [3],
  output logic          media_update_message,

  // Decision
  output logic          decision_valid,
  output logic [1:0]    decision_verdict,
  output logic [3:0]    decision_reason,

  // Sweep
  input  logic          sweep_valid,
  input  logic [7:0]    sweep_index,
  output logic          window_empty
);

  localparam logic [1:0] MEDIA_NONE   = 2'd0;
  localparam logic [1:0] MEDIA_OFFER  = 2'd1;
  localparam logic [1:0] MEDIA_ANSWER = 2'd2;
  localparam logic [1:0] MEDIA_REMOVE = 2'd3;

  // Greater-than written as a balanced tree, for the compares on the SRAM
  // read path
  function automatic logic exceeds(input logic [13:0] a, input logic [13:0] b);
    logic [15:0] greater;
    logic [15:0] equal;
    greater = {2'b00, a} & ~{2'b00, b};
    equal   = ~({2'b00, a} ^ {2'b00, b});
    for (int span = 1; span < 16; span = span * 2) begin
      for (int i = 0; i + span < 16; i = i + 2 * span) begin
        greater[i] = greater[i + span] || (equal[i + span] && greater[i]);
        equal[i]   = equal[i + span] && equal[i];
      end
    end
    return greater[0];
  endfunction

  // Dialog entry without tag and activity, which a decision rewrites from
  // the message
  typedef struct packed {
    logic           valid;
    logic [2:0]     state;
    media_pointer_t offer;
    media_pointer_t answer;
  } dialog_state_t;

  // ---------------------------------------------------------------------------
  // Pipeline control
  // ---------------------------------------------------------------------------

  // R issue and read, R+1 read data, R+2 (X1) merge and way choice,
  // R+3 (X2) decision and posted writes.
  logic        read_data_valid;
  logic        choose_valid;
  logic        decide_valid;
  sip_result_t issued;
  sip_result_t deciding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data_valid <= 1'b0;
      choose_valid    <= 1'b0;
      decide_valid    <= 1'b0;
    end else begin
      read_data_valid <= sip_issue;
      choose_valid    <= read_data_valid;
      decide_valid    <= choose_valid;
    end
  end

  // The issued message is held from R to X1, and the next SIP issues at X1
  // at the earliest, so one register serves both stages.
  logic issue_clk;

  vfv_clock_gate u_gate_issue (
    .clk       (clk),
    .enable    (sip_issue),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issued <= sip_issue_result;
  end

  // ---------------------------------------------------------------------------
  // Write window
  // ---------------------------------------------------------------------------

  // A decision lands every other cycle at most and reads take every other
  // cycle at most, so one posted write is always drained before the next.
  logic          pending_valid;
  logic [1:0]    pending_way;
  logic [7:0]    pending_index;
  dialog_entry_t pending_entry;
  logic          drain;
  logic [3:0]    drain_way;
  logic          post;
  logic [1:0]    post_way;
  logic [7:0]    post_index;
  dialog_entry_t post_entry;
  logic          post_clk;

  assign drain        = pending_valid && !sip_issue && !sweep_valid;
  assign window_empty = !pending_valid;

  always_comb begin
    drain_way = '0;
    drain_way[pending_way] = drain;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (post) begin
      pending_valid <= 1'b1;
    end else if (drain) begin
      pending_valid <= 1'b0;
    end
  end

  vfv_clock_gate u_gate_post (
    .clk       (clk),
    .enable    (post),
    .scan_en   (scan_en),
    .gated_clk (post_clk)
  );

  always_ff @(posedge post_clk) begin
    pending_way   <= post_way;
    pending_index <= post_index;
    pending_entry <= post_entry;
  end

  // ---------------------------------------------------------------------------
  // Dialog ways
  // ---------------------------------------------------------------------------

  logic [3:0]  way_we;
  logic [3:0]  way_ce;
  logic [7:0]  way_addr;
  logic [63:0] way_wdata;
  logic [63:0] way_rdata [4];

  assign way_we    = drain_way | {4{sweep_valid}};
  assign way_ce    = way_we | {4{sip_issue}};
  assign way_addr  = sip_issue ? sip_issue_result.dialog_index : (sweep_valid ? sweep_index : pending_index);
  assign way_wdata = sweep_valid ? 64'd0 : pending_entry;

  vfv_sram_256x64 u_way0 (
    .clk   (clk),
    .ce    (way_ce[0]),
    .we    (way_we[0]),
    .addr  (way_addr),
    .wdata (way_wdata),
    .rdata (way_rdata[0])
  );

  vfv_sram_256x64 u_way1 (
    .clk   (clk),
    .ce    (way_ce[1]),
    .we    (way_we[1]),
    .addr  (way_addr),
    .wdata (way_wdata),
    .rdata (way_rdata[1])
  );

  vfv_sram_256x64 u_way2 (
    .clk   (clk),
    .ce    (way_ce[2]),
    .we    (way_we[2]),
    .addr  (way_addr),
    .wdata (way_wdata),
    .rdata (way_rdata[2])
  );

  vfv_sram_256x64 u_way3 (
    .clk   (clk),
    .ce    (way_ce[3]),
    .we    (way_we[3]),
    .addr  (way_addr),
    .wdata (way_wdata),
    .rdata (way_rdata[3])
  );

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  // A write that drains in the read-data cycle missed the read, so it
  // replaces the read word as it is captured. No SIP issues in this cycle,
  // so the drain condition leaves out the issue.
  dialog_entry_t stored [4];
  dialog_entry_t read_word [4];
  dialog_state_t captured [4];
  logic [13:0]   now_coarse;
  logic          capture_clk;
  logic          drain_hit;

  assign now_coarse = issued.now[19:6];
  assign drain_hit  = (pending_index == issued.dialog_index);

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      stored[w]    = way_rdata[w];
      read_word[w] = way_rdata[w];
      if (pending_valid && !sweep_valid && (pending_way == 2'(w)) && drain_hit) begin
        read_word[w] = pending_entry;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read data: compares for the set that X1 sees
  // ---------------------------------------------------------------------------

  // The set that X1 sees is the SRAM read word with up to two ways replaced:
  // first by the write pending now, when it is for this index, then by the
  // write that X2 posts in this cycle, when it is for this index. A pending
  // write that drains here or stays pending to X1 gives the same set, and a
  // post finds the window drained. The tag and idle compares are taken here
  // against all six sources (ways 0 to 3 as read, 4 the pending write, 5 the
  // posted one), and X1 picks them by way.
  localparam int VIEWS = 4;

  logic [3:0]  as_pending;
  logic [3:0]  as_posted;
  logic        pending_match;
  logic        posted_match;
  logic        pending_closing;
  logic        posted_closing;
  logic        pending_seen;
  logic        posted_seen;

  assign pending_match   = (pending_entry.tag == issued.tag);
  assign posted_match    = (post_entry.tag == issued.tag);
  assign pending_closing = (pending_entry.state == STATE_CLOSING);
  assign posted_closing  = (post_entry.state == STATE_CLOSING);
  assign pending_seen    = pending_valid && drain_hit;
  assign posted_seen     = post && (post_index == issued.dialog_index);

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      as_posted[w]  = posted_seen && (post_way == 2'(w));
      as_pending[w] = pending_seen && (pending_way == 2'(w)) && !as_posted[w];
    end
  end

  // Idle time is now_coarse - activity, modulo 2^14. The compares below use
  // the activity directly, so that no subtraction sits in front of them on
  // the SRAM read path. An activity above now_coarse has wrapped, and its
  // idle time is longer than that of any activity that has not.
  logic [13:0] limit_edge;
  logic        limit_reached;
  logic [13:0] source_activity [6];
  logic [5:0]  source_wrapped;
  logic [5:0]  source_eligible;
  logic [5:0]  source_longer [6];

  assign limit_edge    = now_coarse - idle_limit;
  assign limit_reached = (now_coarse >= idle_limit);

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      source_activity[w] = stored[w].activity;
    end
    source_activity[4] = pending_entry.activity;
    source_activity[5] = post_entry.activity;

    for (int a = 0; a < 6; a++) begin
      source_wrapped[a]  = exceeds(source_activity[a], now_coarse);
      source_eligible[a] = (limit_reached && (source_wrapped[a] || !exceeds(source_activity[a], limit_edge)))
                           || (!limit_reached && source_wrapped[a] && !exceeds(source_activity[a], limit_edge));
    end

    // idle time of source a longer than that of source b
    for (int a = 0; a < 6; a++) begin
      for (int b = 0; b < 6; b++) begin
        source_longer[a][b] = (source_wrapped[a] && !source_wrapped[b])
                              || ((source_wrapped[a] == source_wrapped[b]) && exceeds(source_activity[b], source_activity[a]));
      end
    end
  end

  // Hit, free and closing ways are taken for each of the four views (bit 0
  // replaces by the pending write, bit 1 by the posted one), because the
  // post is known late in this cycle.
  logic       view_hit          [VIEWS];
  logic [1:0] view_hit_way      [VIEWS];
  logic       view_free         [VIEWS];
  logic [1:0] view_free_way     [VIEWS];
  logic       view_closing      [VIEWS];
  logic [1:0] view_closing_way  [VIEWS];

  always_comb begin
    logic [3:0] valid;
    logic [3:0] closing;
    logic [3:0] match;

    for (int view = 0; view < VIEWS; view++) begin
      for (int w = 0; w < 4; w++) begin
        valid[w]    = stored[w].valid;
        closing[w]  = (stored[w].state == STATE_CLOSING);
        match[w]    = stored[w].valid && (stored[w].tag == issued.tag);
        if (view[0] && (pending_way == 2'(w))) begin
          valid[w]    = 1'b1;
          closing[w]  = pending_closing;
          match[w]    = pending_match;
        end
        if (view[1] && (post_way == 2'(w))) begin
          valid[w]    = 1'b1;
          closing[w]  = posted_closing;
          match[w]    = posted_match;
        end
      end

      view_hit_way[view]     = 2'd3;
      view_free_way[view]    = 2'd3;
      view_closing_way[view] = 2'd3;
      for (int w = 3; w >= 0; w--) begin
        if (match[w]) begin
          view_hit_way[view] = 2'(w);
        end
        if (!valid[w]) begin
          view_free_way[view] = 2'(w);
        end
        if (closing[w]) begin
          view_closing_way[view] = 2'(w);
        end
      end
      view_hit[view]     = (match != 4'd0);
      view_free[view]    = (valid != 4'hf);
      view_closing[view] = (closing != 4'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Read data registers
  // ---------------------------------------------------------------------------

  logic       captured_hit          [VIEWS];
  logic [1:0] captured_hit_way      [VIEWS];
  logic       captured_free         [VIEWS];
  logic [1:0] captured_free_way     [VIEWS];
  logic       captured_closing      [VIEWS];
  logic [1:0] captured_closing_way  [VIEWS];
  logic [5:0] captured_longer       [6];
  logic [5:0] captured_eligible;
  logic [3:0] captured_as_pending;
  logic [3:0] captured_as_posted;
  logic [3:0] captured_view;
  logic       captured_replaces;

  vfv_clock_gate u_gate_capture (
    .clk       (clk),
    .enable    (read_data_valid),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    for (int w = 0; w < 4; w++) begin
      captured[w].valid  <= read_word[w].valid;
      captured[w].state  <= read_word[w].state;
      captured[w].offer  <= read_word[w].offer;
      captured[w].answer <= read_word[w].answer;
    end
    for (int view = 0; view < VIEWS; view++) begin
      captured_hit[view]         <= view_hit[view];
      captured_hit_way[view]     <= view_hit_way[view];
      captured_free[view]        <= view_free[view];
      captured_free_way[view]    <= view_free_way[view];
      captured_closing[view]     <= view_closing[view];
      captured_closing_way[view] <= view_closing_way[view];
    end
    for (int a = 0; a < 6; a++) begin
      captured_longer[a] <= source_longer[a];
    end
    captured_eligible   <= source_eligible;
    captured_as_pending <= as_pending;
    captured_as_posted  <= as_posted;
    captured_view       <= 4'd1 << {posted_seen, pending_seen};
    captured_replaces   <= post ? posted_seen : pending_seen;
  end

  // ---------------------------------------------------------------------------
  // X1: view select, way choice and merge
  // ---------------------------------------------------------------------------

  // The pending write replaces the captured word of its way when it is the
  // one posted in the read-data cycle, or else when the compares saw it. A
  // write that drained into the read word is the same data.
  dialog_state_t merged [4];
  logic [3:0]    as_read;
  logic [5:0]    longer;
  logic [3:0]    oldest;
  logic [1:0]    oldest_way;
  logic          free;
  logic [1:0]    free_way;
  logic          closing;
  logic [1:0]    closing_way;
  logic          aged;
  logic          hit;
  logic [1:0]    hit_way;
  logic          allocate;
  logic [1:0]    allocate_way;
  logic [1:0]    chosen_way;

  // one-hot view select
  always_comb begin
    hit         = 1'b0;
    hit_way     = 2'd0;
    free        = 1'b0;
    free_way    = 2'd0;
    closing     = 1'b0;
    closing_way = 2'd0;
    for (int view = 0; view < VIEWS; view++) begin
      hit         = hit         | (captured_view[view] & captured_hit[view]);
      hit_way     = hit_way     | ({2{captured_view[view]}} & captured_hit_way[view]);
      free        = free        | (captured_view[view] & captured_free[view]);
      free_way    = free_way    | ({2{captured_view[view]}} & captured_free_way[view]);
      closing     = closing     | (captured_view[view] & captured_closing[view]);
      closing_way = closing_way | ({2{captured_view[view]}} & captured_closing_way[view]);
    end
  end

  // Idle time of way w longer than that of way v, for v < w, packed in the
  // order (1,0) (2,0) (2,1) (3,0) (3,1) (3,2)
  always_comb begin
    as_read = ~captured_as_pending & ~captured_as_posted;
    longer  = '0;
    for (int w = 1; w < 4; w++) begin
      for (int v = 0; v < w; v++) begin
        longer[(w * (w - 1)) / 2 + v] = (as_read[w] && as_read[v] && captured_longer[w][v])
                                        || (captured_as_pending[w] && as_read[v] && captured_longer[4][v])
                                        || (captured_as_posted[w] && as_read[v] && captured_longer[5][v])
                                        || (as_read[w] && captured_as_pending[v] && captured_longer[w][4])
                                        || (as_read[w] && captured_as_posted[v] && captured_longer[w][5])
                                        || (captured_as_pending[w] && captured_as_posted[v] && captured_longer[4][5])
                                        || (captured_as_posted[w] && captured_as_pending[v] && captured_longer[5][4]);
      end
    end
  end

  // Oldest way, lowest-numbered on a tie
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      oldest[w] = 1'b1;
      for (int v = 0; v < 4; v++) begin
        if (v < w) begin
          oldest[w] = oldest[w] && longer[(w * (w - 1)) / 2 + v];
        end else if (v > w) begin
          oldest[w] = oldest[w] && !longer[(v * (v - 1)) / 2 + w];
        end
      end
    end
  end

  // Exactly one way is oldest, so its number is encoded without priority,
  // and some way is old enough exactly when the oldest one is.
  assign oldest_way = {oldest[3] || oldest[2], oldest[3] || oldest[1]};
  assign aged       = ((as_read & captured_eligible[3:0]) != 4'd0)
                      || ((captured_as_pending != 4'd0) && captured_eligible[4])
                      || ((captured_as_posted != 4'd0) && captured_eligible[5]);

  always_comb begin
    allocate_way = oldest_way;
    if (closing) begin
      allocate_way = closing_way;
    end
    if (free) begin
      allocate_way = free_way;
    end
  end

  assign allocate        = free || closing || aged;
  assign chosen_way      = hit ? hit_way : allocate_way;
  assign rate_select_way = hit_way;

  // A posted entry is always valid.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      merged[w] = captured[w];
      if (captured_replaces && (pending_way == 2'(w))) begin
        merged[w].valid  = 1'b1;
        merged[w].state  = pending_entry.state;
        merged[w].offer  = pending_entry.offer;
        merged[w].answer = pending_entry.answer;
      end
    end
  end

  // Media valid bits of the SDP endpoint's set. Updates are posted in X2 and
  // the previous X2 is one cycle back, so the bits are final here.
  assign media_query_index = issued.media_index;

  // ---------------------------------------------------------------------------
  // X1 to X2 registers
  // ---------------------------------------------------------------------------

  dialog_state_t entry;
  dialog_state_t chosen;
  logic          entry_hit;
  logic          entry_allocate;
  logic [1:0]    entry_way;
  logic [3:0]    media_valid;
  logic          choose_clk;

  vfv_clock_gate u_gate_choose (
    .clk       (clk),
    .enable    (choose_valid),
    .scan_en   (scan_en),
    .gated_clk (choose_clk)
  );

  assign chosen = merged[chosen_way];

  always_ff @(posedge choose_clk) begin
    deciding       <= issued;
    entry          <= chosen;
    entry_hit      <= hit;
    entry_allocate <= allocate;
    entry_way      <= chosen_way;
    media_valid    <= media_query_valid;
  end

  // ---------------------------------------------------------------------------
  // X2: dialog state machine
  // ---------------------------------------------------------------------------

  logic       allow;
  logic [2:0] next_state;
  logic [1:0] media_action;

  always_comb begin
    allow        = 1'b1;
    next_state   = entry.state;
    media_action = MEDIA_NONE;
    case (deciding.kind)
      KIND_INVITE: begin
        allow        = (entry.state != STATE_CONFIRMED) && (entry.state != STATE_CLOSING);
        media_action = MEDIA_OFFER;
      end
      KIND_1XX: begin
        allow = (entry.state != STATE_CONFIRMED);
        if (entry.state == STATE_CALLING) begin
          next_state = STATE_EARLY;
        end
        if ((entry.state == STATE_CALLING) || (entry.state == STATE_EARLY)) begin
          media_action = MEDIA_ANSWER;
        end
      end
      KIND_2XX: begin
        if ((entry.state == STATE_CALLING) || (entry.state == STATE_EARLY)) begin
          next_state = STATE_CONFIRMED;
        end
        if (entry.state != STATE_CLOSING) begin
          media_action = MEDIA_ANSWER;
        end
      end
      KIND_FINAL_ERR: begin
        allow = (entry.state != STATE_CONFIRMED);
        if ((entry.state == STATE_CALLING) || (entry.state == STATE_EARLY)) begin
          next_state   = STATE_CLOSING;
          media_action = MEDIA_REMOVE;
        end
      end
      KIND_ACK: begin
        allow = (entry.state != STATE_CALLING) && (entry.state != STATE_EARLY);
        if (entry.state == STATE_CONFIRMED) begin
          next_state = STATE_ESTABLISHED;
        end
      end
      KIND_BYE: begin
        allow = (entry.state != STATE_CALLING);
        if (entry.state != STATE_CLOSING) begin
          next_state   = STATE_CLOSING;
          media_action = MEDIA_REMOVE;
        end
      end
      KIND_CANCEL: begin
        allow = (entry.state != STATE_CONFIRMED) && (entry.state != STATE_ESTABLISHED);
        if (entry.state != STATE_CLOSING) begin
          next_state   = STATE_CLOSING;
          media_action = MEDIA_REMOVE;
        end
      end
      KIND_OTHER: begin
        allow = (entry.state != STATE_CLOSING);
      end
      default: begin
        allow = 1'b0;
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // X2: media endpoint and verdict
  // ---------------------------------------------------------------------------

  media_pointer_t side;
  logic           in_place;
  logic           new_dialog;
  logic           replace;
  logic [3:0]     freed;
  logic [3:0]     media_free;
  logic [1:0]     media_way;
  logic           enter;
  logic           media_full;
  logic           admit;
  logic           keep_offer;
  logic           keep_answer;
  media_pointer_t endpoint;
  media_pointer_t offer;
  media_pointer_t answer;

  assign side       = (media_action == MEDIA_ANSWER) ? entry.answer : entry.offer;
  assign in_place   = entry_hit && side.valid && (side.index == deciding.media_index);
  assign new_dialog = !entry_hit && (deciding.kind == KIND_INVITE) && entry_allocate;
  assign replace    = new_dialog && entry.valid;

  // A replaced dialog's endpoints in the SDP set count as free.
  always_comb begin
    freed = '0;
    if (replace && entry.offer.valid && (entry.offer.index == deciding.media_index)) begin
      freed[entry.offer.way] = 1'b1;
    end
    if (replace && entry.answer.valid && (entry.answer.index == deciding.media_index)) begin
      freed[entry.answer.way] = 1'b1;
    end
  end

  assign media_free = ~media_valid | freed;

  always_comb begin
    media_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (media_free[w]) begin
        media_way = 2'(w);
      end
    end
  end

  always_comb begin
    enter = deciding.has_sdp && new_dialog;
    if (entry_hit && !rate_bucket_empty && allow) begin
      enter = deciding.has_sdp && ((media_action == MEDIA_OFFER) || (media_action == MEDIA_ANSWER));
    end
  end

  assign media_full = enter && !in_place && (media_free == 4'd0);

  always_comb begin
    decision_verdict = VERDICT_ADMIT;
    decision_reason  = REASON_ADMIT_SIP;
    if (!entry_hit && (deciding.kind != KIND_INVITE)) begin
      decision_verdict = VERDICT_DROP;
      decision_reason  = REASON_UNKNOWN_DIALOG;
    end else if (!entry_hit && !entry_allocate) begin
      decision_verdict = VERDICT_DROP;
      decision_reason  = REASON_DIALOG_FULL;
    end else if (entry_hit && rate_bucket_empty) begin
      decision_verdict = VERDICT_LIMITED;
      decision_reason  = REASON_RATE_LIMITED;
    end else if (entry_hit && !allow) begin
      decision_verdict = VERDICT_DROP;
      decision_reason  = REASON_OUT_OF_STATE;
    end else if (media_full) begin
      decision_verdict = VERDICT_DROP;
      decision_reason  = REASON_MEDIA_FULL;
    end
  end

  assign admit          = (decision_verdict == VERDICT_ADMIT);
  assign decision_valid = decide_valid;

  // ---------------------------------------------------------------------------
  // X2: posted writes
  // ---------------------------------------------------------------------------

  assign endpoint.valid = 1'b1;
  assign endpoint.way   = in_place ? side.way : media_way;
  assign endpoint.index = deciding.media_index;

  always_comb begin
    offer  = entry.offer;
    answer = entry.answer;
    if (new_dialog) begin
      offer  = enter ? endpoint : '0;
      answer = '0;
    end else if (media_action == MEDIA_REMOVE) begin
      offer  = '0;
      answer = '0;
    end else if (enter && (media_action == MEDIA_OFFER)) begin
      offer = endpoint;
    end else if (enter && (media_action == MEDIA_ANSWER)) begin
      answer = endpoint;
    end
  end

  assign post                 = decide_valid && admit;
  assign post_way             = entry_way;
  assign post_index           = deciding.dialog_index;
  assign post_entry.valid     = 1'b1;
  assign post_entry.tag       = deciding.tag;
  assign post_entry.state     = new_dialog ? STATE_CALLING : next_state;
  assign post_entry.offer     = offer;
  assign post_entry.answer    = answer;
  assign post_entry.activity  = deciding.now[19:6];

  // A MEDIA_FULL drop leaves the bucket as it was.
  assign rate_write       = decide_valid && (admit || (entry_hit && !media_full));
  assign rate_write_new   = new_dialog;
  assign rate_write_way   = entry_way;
  assign rate_write_index = deciding.dialog_index;
  assign rate_now         = deciding.now;

  // Old endpoints that this message releases. An endpoint that the new
  // entry reuses in place is overwritten instead of removed.
  assign keep_offer  = new_dialog && enter && (entry.offer.index == deciding.media_index) && (entry.offer.way == media_way);
  assign keep_answer = new_dialog && enter && (entry.answer.index == deciding.media_index) && (entry.answer.way == media_way);

  always_comb begin
    media_update[0].valid = post && entry.valid && entry.offer.valid && (offer != entry.offer) && !keep_offer;
    media_update[0].way   = entry.offer.way;
    media_update[0].index = entry.offer.index;
    media_update[0].entry = '0;

    media_update[1].valid = post && entry.valid && entry.answer.valid && (answer != entry.answer) && !keep_answer;
    media_update[1].way   = entry.answer.way;
    media_update[1].index = entry.answer.index;
    media_update[1].entry = '0;

    media_update[2].valid       = post && enter;
    media_update[2].way         = endpoint.way;
    media_update[2].index       = endpoint.index;
    media_update[2].entry.valid = 1'b1;
    media_update[2].entry.addr  = deciding.sdp_addr;
    media_update[2].entry.port  = deciding.sdp_port;
    media_update[2].entry.count = '0;
  end

  assign media_update_valid   = (media_update[0].valid || media_update[1].valid || media_update[2].valid);
  assign media_update_message = media_update_valid;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // One posted write at a time
  assert property (@(posedge clk) disable iff (!rst_n) !(post && pending_valid && !drain));

  // SIP issues keep their spacing and stay out of the sweep
  assert property (@(posedge clk) disable iff (!rst_n) !(sip_issue && (read_data_valid || sweep_valid)));

endmodule
