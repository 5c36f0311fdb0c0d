// -----------------------------------------------------------------------------
// rtl/vfv_sip_scanner.sv    SIP start line, Call-ID and SDP field scanner
// -----------------------------------------------------------------------------

module vfv_sip_scanner
  import vfv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        beat_valid,
  input  beat_t       beat,
  input  logic [5:0]  beat_end,
  input  logic [19:0] beat_tick,
  input  logic [31:0] seed,

  output logic        scan_valid,
  output logic [3:0]  scan_kind,
  output logic [31:0] scan_callid_ring_32,
  output logic [30:0] scan_callid_ring_31,
  output logic [28:0] scan_callid_ring_29,
  output logic [7:0]  scan_callid_length,
  output logic        scan_has_sdp,
  output logic [31:0] scan_sdp_addr,
  output logic [15:0] scan_sdp_port,
  output logic [19:0] scan_now
);

  // ---------------------------------------------------------------------------
  // Characters, states and constants
  // ---------------------------------------------------------------------------

  localparam logic [7:0] CR    = 8'h0d;
  localparam logic [7:0] LF    = 8'h0a;
  localparam logic [7:0] SPACE = 8'h20;
  localparam logic [7:0] TAB   = 8'h09;

  localparam logic [79:0] CALL_ID_TEXT = {CR, LF, "call-id:"};
  localparam logic [31:0] COMPACT_TEXT = {CR, LF, "i:"};
  localparam logic [87:0] ADDRESS_TEXT = {CR, LF, "c=IN IP4 "};
  localparam logic [79:0] PORT_TEXT    = {CR, LF, "m=audio "};
  localparam logic [55:0] INVITE_TEXT  = "INVITE ";
  localparam logic [55:0] CANCEL_TEXT  = "CANCEL ";
  localparam logic [31:0] ACK_TEXT     = "ACK ";
  localparam logic [31:0] BYE_TEXT     = "BYE ";
  localparam logic [63:0] STATUS_TEXT  = "SIP/2.0 ";

  localparam logic [1:0] CALLID_SEARCH = 2'd0;
  localparam logic [1:0] CALLID_SKIP   = 2'd1;
  localparam logic [1:0] CALLID_VALUE  = 2'd2;
  localparam logic [1:0] CALLID_DONE   = 2'd3;

  localparam logic [1:0] FIELD_SEARCH = 2'd0;
  localparam logic [1:0] FIELD_RUN    = 2'd1;
  localparam logic [1:0] FIELD_DONE   = 2'd2;

  // Kind hits, one bit each, gathered over the message
  localparam int HIT_INVITE = 0;
  localparam int HIT_ACK    = 1;
  localparam int HIT_BYE    = 2;
  localparam int HIT_CANCEL = 3;
  localparam int HIT_1XX    = 4;
  localparam int HIT_2XX    = 5;
  localparam int HIT_FINAL  = 6;
  localparam int HIT_UPPER  = 7;

  // Lanes -6 to 32 of a segment, as bit (lane + BACK)
  localparam int BACK  = 6;
  localparam int LANES = 39;

  // ---------------------------------------------------------------------------
  // Functions
  // ---------------------------------------------------------------------------

  function automatic logic is_digit(input logic [7:0] value);
    return (value >= "0") && (value <= "9");
  endfunction

  // Match text ending at window byte last_byte; lower-case letters of the
  // text match either case when caseless is set.
  function automatic logic text_match(
    input logic [335:0] window,
    input int           last_byte,
    input logic [87:0]  text,
    input int           length,
    input logic         caseless
  );
    logic       match;
    logic [7:0] actual;
    logic [7:0] expected;
    match = 1'b1;
    for (int i = 0; i < 11; i++) begin
      if (i < length) begin
        actual   = window[8*(last_byte - length + 1 + i) +: 8];
        expected = text[8*(length - 1 - i) +: 8];
        if (caseless && (expected >= "a") && (expected <= "z")) begin
          actual = actual | 8'h20;
        end
        match = match & (actual == expected);
      end
    end
    return match;
  endfunction

  // Lanes of the current segment under text of the given length ending at a lane
  function automatic logic lanes_ok(input logic [31:0] lane_ok, input int last_lane, input int length);
    logic all_ok;
    all_ok = 1'b1;
    for (int i = 0; i < 11; i++) begin
      if ((i < length) && (last_lane - i >= 0)) begin
        all_ok = all_ok & lane_ok[last_lane - i];
      end
    end
    return all_ok;
  endfunction

  // One level of a Sklansky prefix over lanes 0 to 31. The prefix chains
  // below keep every level as a net, because mapping otherwise trades the
  // trees for ripple chains that are far too slow.
  function automatic logic [31:0] and_step(input logic [31:0] value, input int level);
    logic [31:0] result;
    result = value;
    for (int i = 0; i < 32; i++) begin
      if (((i >> level) & 1) == 1) begin
        result[i] = value[i] & value[((i >> level) << level) - 1];
      end
    end
    return result;
  endfunction

  function automatic logic [31:0] or_step(input logic [31:0] value, input int level);
    logic [31:0] result;
    result = value;
    for (int i = 0; i < 32; i++) begin
      if (((i >> level) & 1) == 1) begin
        result[i] = value[i] | value[((i >> level) << level) - 1];
      end
    end
    return result;
  endfunction

  // Carry from a generate lane through propagate lanes
  function automatic logic [31:0] carry_step(
    input logic [31:0] generate_in,
    input logic [31:0] propagate_in,
    input int          level
  );
    logic [31:0] result;
    result = generate_in;
    for (int i = 0; i < 32; i++) begin
      if (((i >> level) & 1) == 1) begin
        result[i] = generate_in[i] | (propagate_in[i] & generate_in[((i >> level) << level) - 1]);
      end
    end
    return result;
  endfunction

  // At least two set lanes, from the counts of the two halves
  function automatic logic [31:0] two_step(
    input logic [31:0] two_in,
    input logic [31:0] any_in,
    input int          level
  );
    logic [31:0] result;
    result = two_in;
    for (int i = 0; i < 32; i++) begin
      if (((i >> level) & 1) == 1) begin
        result[i] = two_in[i] | two_in[((i >> level) << level) - 1] | (any_in[i] & any_in[((i >> level) << level) - 1]);
      end
    end
    return result;
  endfunction

  // Three-digit value of the digit run that ends before a lane
  function automatic logic [9:0] run_value(
    input logic [3:0] ones,
    input logic [3:0] tens,
    input logic [3:0] hundreds,
    input logic [2:0] run
  );
    logic [9:0] value;
    value = 10'd0;
    if (run[0]) begin
      value = value + 10'(ones);
    end
    if (run[1]) begin
      value = value + 10'(tens) * 10'd10;
    end
    if (run[2]) begin
      value = value + 10'(hundreds) * 10'd100;
    end
    return value;
  endfunction

  // PRESENT 4-bit S-box on each nibble
  function automatic logic [7:0] substitute(input logic [7:0] value);
    logic [63:0] table_value;
    table_value = 64'h21748fe3da09b65c;
    return {table_value[4*value[7:4] +: 4], table_value[4*value[3:0] +: 4]};
  endfunction

  // Rotate left within the low width bits
  function automatic logic [31:0] rotate_ring(input logic [31:0] value, input int amount, input int width);
    logic [63:0] doubled;
    logic [31:0] mask;
    mask    = 32'((64'd1 << width) - 64'd1);
    doubled = {32'd0, value & mask} << (amount % width);
    return (doubled[31:0] | 32'(doubled >> width)) & mask;
  endfunction

  function automatic logic [31:0] rotate_ring_by(input logic [31:0] value, input logic [4:0] amount, input int width);
    logic [31:0] result;
    result = value;
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      if (amount[bit_index]) begin
        result = rotate_ring(result, 1 << bit_index, width);
      end
    end
    return result;
  endfunction

  // Ring rotation arithmetic, mod width
  function automatic logic [4:0] ring_add(input logic [4:0] left, input logic [5:0] right, input logic [5:0] width);
    logic [6:0] sum;
    sum = 7'(left) + 7'(right);
    sum = (sum >= 7'(width)) ? sum - 7'(width) : sum;
    return 5'(sum);
  endfunction

  // 8 * count mod width
  function automatic logic [5:0] ring_step(input logic [5:0] count, input int width);
    logic [5:0] result;
    result = 6'd0;
    for (int value = 0; value <= 32; value++) begin
      if (count == 6'(value)) begin
        result = 6'((8 * value) % width);
      end
    end
    return result;
  endfunction

  // Lanes whose code has the given bit set. The code is the lane number
  // (width 0), -8 * lane mod width for the rings of width 31 and 29, or
  // -lane mod 4 (width 4).
  function automatic logic [31:0] lane_mask(input int bit_index, input int width);
    logic [31:0] mask;
    logic [5:0]  code;
    for (int lane = 0; lane < 32; lane++) begin
      if (width == 0) begin
        code = 6'(lane);
      end else if (width == 4) begin
        code = 6'((4 - lane % 4) % 4);
      end else begin
        code = 6'((width - (8 * lane) % width) % width);
      end
      mask[lane] = code[bit_index];
    end
    return mask;
  endfunction

  // ---------------------------------------------------------------------------
  // Stage A: framing, payload lanes, window matches
  // ---------------------------------------------------------------------------

  logic         in_message;
  logic [2:0]   segment_count;
  logic [4:0]   payload_count;
  logic [79:0]  tail;
  logic [19:0]  last_tick;

  logic         a_start;
  logic         a_beat;
  logic [2:0]   a_segment;
  logic [6:0]   a_offset;
  logic         a_payload;
  logic [4:0]   a_first_lane;
  logic [4:0]   a_payload_before;
  logic [5:0]   a_kept;
  logic [31:0]  a_gap;
  logic         a_cr_top;
  logic [79:0]  a_tail_next;
  logic [31:0]  a_lane_ok;
  logic [79:0]  a_tail;
  logic [255:0] a_data;
  logic [335:0] a_window;

  logic [31:0]  a_digit;
  logic [31:0]  a_dot;
  logic [31:0]  a_space;
  logic [31:0]  a_field_char;
  logic [31:0]  a_end;
  logic [31:0]  a_header;
  logic [31:0]  a_address_match;
  logic [31:0]  a_port_match;

  assign a_start   = beat_valid & beat.first & beat.scan;
  assign a_beat    = beat_valid & (beat.first ? a_start : in_message);
  assign a_segment = beat.first ? 3'd0 : segment_count;
  assign a_offset  = beat.user[112:106];

  // Kept payload bytes of earlier beats, saturating at 16 because only the
  // start line reads them
  assign a_payload        = a_segment >= {1'b0, a_offset[6:5]};
  assign a_first_lane     = (a_segment == {1'b0, a_offset[6:5]}) ? a_offset[4:0] : 5'd0;
  assign a_payload_before = beat.first ? 5'd0 : payload_count;
  assign a_kept           = beat_end - {1'b0, a_first_lane};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_message    <= 1'b0;
      segment_count <= 3'd0;
      payload_count <= 5'd0;
    end else if (beat_valid) begin
      in_message <= beat.first ? a_start : in_message & ~beat.last;
      if (a_beat && (a_segment != 3'd4)) begin
        segment_count <= a_segment + 3'd1;
      end
      if (a_beat) begin
        if (!a_payload) begin
          payload_count <= 5'd0;
        end else if (6'(a_payload_before) + a_kept >= 6'd16) begin
          payload_count <= 5'd16;
        end else begin
          payload_count <= 5'(6'(a_payload_before) + a_kept);
        end
      end
    end
  end

  // Payload lanes and window. Bytes are decoded unmasked and the lane
  // checks are applied at the end of each match, to keep the lane masks
  // off the decode path.
  assign a_tail = beat.first ? 80'd0 : tail;

  // Kept payload bytes arrive packed from the payload's first lane. In a
  // beat that is not the last, the lanes above them are a gap that every
  // chain passes through, and the next beat continues the text.
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      a_lane_ok[j] = beat.keep[j] & ((a_segment > {1'b0, a_offset[6:5]}) | ((a_segment == {1'b0, a_offset[6:5]}) & (5'(j) >= a_offset[4:0])));
      a_data[8*j +: 8] = beat.data[8*j +: 8] & {8{a_lane_ok[j]}};
      a_gap[j] = a_payload & ~beat.last & (6'(j) >= beat_end);
    end
    a_window = {beat.data, a_tail};
  end

  // Tail of the last ten kept bytes and the CR at the last kept lane
  always_comb begin
    logic [335:0] kept_window;
    logic [79:0] tail_term [33];
    logic [31:0] cr_lane;
    logic [31:0] top_lane;
    kept_window = {a_data, a_tail};
    for (int e = 0; e <= 32; e++) begin
      tail_term[e] = kept_window[8*e +: 80] & {80{beat_end == 6'(e)}};
    end
    for (int step = 1; step < 33; step = 2 * step) begin
      for (int e = 0; e + step < 33; e = e + 2 * step) begin
        tail_term[e] = tail_term[e] | tail_term[e + step];
      end
    end
    a_tail_next = tail_term[0];
    for (int j = 0; j < 32; j++) begin
      cr_lane[j]  = a_data[8*j +: 8] == CR;
      top_lane[j] = beat_end == 6'(j + 1);
    end
    a_cr_top = |(cr_lane & top_lane);
  end

  // Per-lane classes and line matches
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      a_header[j] = (text_match(a_window, j + 10, 88'(CALL_ID_TEXT), 10, 1'b1) & lanes_ok(a_lane_ok, j, 10)) | (text_match(a_window, j + 10, 88'(COMPACT_TEXT), 4, 1'b1) & lanes_ok(a_lane_ok, j, 4));
    end
  end

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      a_address_match[j] = text_match(a_window, j + 10, ADDRESS_TEXT, 11, 1'b0) & lanes_ok(a_lane_ok, j, 11);
    end
  end

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      a_port_match[j] = text_match(a_window, j + 10, 88'(PORT_TEXT), 10, 1'b0) & lanes_ok(a_lane_ok, j, 10);
    end
  end

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      a_digit[j] = is_digit(beat.data[8*j +: 8]) & a_lane_ok[j];
      a_dot[j]   = (beat.data[8*j +: 8] == ".") & a_lane_ok[j];
      a_space[j] = (((beat.data[8*j +: 8] == SPACE) | (beat.data[8*j +: 8] == TAB)) & a_lane_ok[j]) | a_gap[j];
      a_field_char[j] = a_digit[j] | a_dot[j] | a_gap[j];
    end
    for (int j = 0; j < 31; j++) begin
      a_end[j] = (~a_lane_ok[j] & ~a_gap[j]) | ((beat.data[8*j +: 8] == CR) & (beat.data[8*(j + 1) +: 8] == LF) & a_lane_ok[j + 1]);
    end
    a_end[31] = ~a_lane_ok[31] & ~a_gap[31];
  end

  // Stage A registers
  logic         a_clk;

  logic         b_valid;
  logic         b_first;
  logic         b_last;
  logic [255:0] b_data;
  logic [31:0]  b_digit;
  logic [31:0]  b_dot;
  logic [31:0]  b_space;
  logic [31:0]  b_field_char;
  logic [31:0]  b_end;
  logic [31:0]  b_header;
  logic [31:0]  b_address_match;
  logic [31:0]  b_port_match;
  logic         b_lf_first_lane;
  logic         b_cr_last_lane;
  logic [79:0]  b_tail;
  logic         b_payload;
  logic [5:0]   b_kept_end;
  logic [6:0]   b_kind_base;

  vfv_clock_gate u_stage_a_gate (
    .clk       (clk),
    .enable    (a_beat),
    .scan_en   (scan_en),
    .gated_clk (a_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_beat;
    end
  end

  always_ff @(posedge a_clk) begin
    b_first         <= beat.first;
    b_last          <= beat.last;
    b_data          <= a_data;
    b_digit         <= a_digit;
    b_dot           <= a_dot;
    b_space         <= a_space;
    b_field_char    <= a_field_char;
    b_end           <= a_end;
    b_header        <= a_header;
    b_address_match <= a_address_match;
    b_port_match    <= a_port_match;
    b_lf_first_lane <= a_data[7:0] == LF;
    b_cr_last_lane  <= a_cr_top;
    b_tail          <= a_tail;
    b_payload       <= a_payload;
    b_kept_end      <= beat_end;
    b_kind_base     <= {2'd0, a_first_lane} - {2'd0, a_payload_before};
    tail            <= a_tail_next;
    if (beat.last) begin
      last_tick <= beat_tick;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage B: lane state machines, part chain, run values
  // ---------------------------------------------------------------------------

  // Lookbehind of the previous segment of the message
  logic [5:0]  back_address_match;
  logic [5:0]  back_port_first;
  logic [5:0]  back_part_end [3];

  // Message state
  logic [1:0]  callid_state;
  logic        callid_pending;
  logic        value_started;
  logic [1:0]  address_state;
  logic        port_seen;

  // Lanes -6 to 32
  logic [LANES-1:0] x_digit;
  logic [LANES-1:0] x_dot;
  logic [LANES-1:0] x_address_match;
  logic [LANES-1:0] x_port_first;
  logic [3:0]       x_nibble [LANES];
  logic [LANES-1:0] x_part_end [4];
  logic [9:0]       x_value [LANES];

  always_comb begin
    for (int x = 0; x < BACK; x++) begin
      x_digit[x]         = is_digit(b_tail[8*(x + 4) +: 8]);
      x_dot[x]           = b_tail[8*(x + 4) +: 8] == ".";
      x_address_match[x] = ~b_first & back_address_match[x];
      x_nibble[x]        = b_tail[8*(x + 4) +: 4];
    end
    for (int j = 0; j < 32; j++) begin
      x_digit[j + BACK]         = b_digit[j];
      x_dot[j + BACK]           = b_dot[j];
      x_address_match[j + BACK] = b_address_match[j];
      x_nibble[j + BACK]        = b_data[8*j +: 4];
    end
    x_digit[32 + BACK]         = 1'b0;
    x_dot[32 + BACK]           = 1'b0;
    x_address_match[32 + BACK] = 1'b0;
    x_nibble[32 + BACK]        = 4'd0;
  end

  // Call-ID line state per lane. The lane chains and their inputs are kept
  // as nets, because mapping otherwise folds the entry decode into the
  // prefix trees and rebuilds them as ripple chains about 30 gates deep.
  (* keep *) logic [1:0]  b_callid_entry;
  (* keep *) logic        b_crlf_split;
             logic        b_cr_held;
  (* keep *) logic [32:0] b_header_second;
  (* keep *) logic [32:0] b_skip_chain;
  (* keep *) logic [32:0] b_line_chain;
  (* keep *) logic [32:0] b_all_space;
  (* keep *) logic [32:0] b_no_end;
  (* keep *) logic        b_search;
  (* keep *) logic [32:0] b_skip;
  (* keep *) logic [32:0] b_inside;
  (* keep *) logic [32:0] b_value;
  (* keep *) logic [31:0] b_value_byte;
  (* keep *) logic [31:0] b_value_start;
  (* keep *) logic [31:0] b_value_stop;
  (* keep *) logic        b_pending;

  // Gap lanes above the kept bytes, and lanes where a run may end
  (* keep *) logic        b_empty;
  (* keep *) logic [31:0] b_gap;
  (* keep *) logic [32:0] b_live;

  assign b_empty = b_payload & (b_kept_end == 6'd0);

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      b_gap[j] = b_payload & ~b_last & (6'(j) >= b_kept_end);
    end
    for (int t = 0; t < 33; t++) begin
      b_live[t] = b_last | (6'(t) < b_kept_end);
    end
  end

  // A held CR waits through empty beats for the next kept byte
  (* keep *) logic b_wait;

  assign b_wait         = b_empty & ~b_last;
  assign b_crlf_split   = ~b_first & callid_pending & b_lf_first_lane;
  assign b_cr_held      = ~b_first & callid_pending & ~b_lf_first_lane & ~b_wait;
  assign b_callid_entry = b_first ? CALLID_SEARCH : (b_crlf_split ? CALLID_DONE : callid_state);

  assign b_search        = (b_callid_entry == CALLID_SEARCH) & ~(|b_header);
  (* keep *) logic [5:1][31:0] b_header_two_level;
  (* keep *) logic [4:1][31:0] b_header_any_level;

  always_comb begin
    b_header_two_level[1] = two_step(32'd0, b_header, 0);
    b_header_any_level[1] = or_step(b_header, 0);
    for (int level = 1; level < 5; level++) begin
      b_header_two_level[level + 1] = two_step(b_header_two_level[level], b_header_any_level[level], level);
      if (level < 4) begin
        b_header_any_level[level + 1] = or_step(b_header_any_level[level], level);
      end
    end
  end

  assign b_header_second = {b_header_two_level[5], 1'b0};

  (* keep *) logic [5:1][31:0] b_skip_generate;
  (* keep *) logic [4:1][31:0] b_skip_propagate;

  always_comb begin
    b_skip_generate[1] = carry_step(b_header, b_space, 0);
    b_skip_propagate[1] = and_step(b_space, 0);
    for (int level = 1; level < 5; level++) begin
      b_skip_generate[level + 1] = carry_step(b_skip_generate[level], b_skip_propagate[level], level);
      if (level < 4) begin
        b_skip_propagate[level + 1] = and_step(b_skip_propagate[level], level);
      end
    end
  end

  assign b_skip_chain = {b_skip_generate[5], 1'b0};

  (* keep *) logic [5:1][31:0] b_line_generate;
  (* keep *) logic [4:1][31:0] b_line_propagate;

  always_comb begin
    b_line_generate[1] = carry_step(b_header, ~b_end, 0);
    b_line_propagate[1] = and_step(~b_end, 0);
    for (int level = 1; level < 5; level++) begin
      b_line_generate[level + 1] = carry_step(b_line_generate[level], b_line_propagate[level], level);
      if (level < 4) begin
        b_line_propagate[level + 1] = and_step(b_line_propagate[level], level);
      end
    end
  end

  assign b_line_chain = {b_line_generate[5], 1'b0};

  (* keep *) logic [5:1][31:0] b_all_space_level;

  always_comb begin
    b_all_space_level[1] = and_step(b_space, 0);
    for (int level = 1; level < 5; level++) begin
      b_all_space_level[level + 1] = and_step(b_all_space_level[level], level);
    end
  end

  assign b_all_space = {b_all_space_level[5], 1'b1};

  (* keep *) logic [5:1][31:0] b_no_end_level;

  always_comb begin
    b_no_end_level[1] = and_step(~b_end, 0);
    for (int level = 1; level < 5; level++) begin
      b_no_end_level[level + 1] = and_step(b_no_end_level[level], level);
    end
  end

  assign b_no_end = {b_no_end_level[5], 1'b1};

  always_comb begin
    for (int t = 0; t < 33; t++) begin
      b_skip[t]   = ((b_callid_entry == CALLID_SEARCH) & b_skip_chain[t] & ~b_header_second[t]) | ((b_callid_entry == CALLID_SKIP) & b_all_space[t]);
      b_inside[t] = ((b_callid_entry == CALLID_SEARCH) & b_line_chain[t] & ~b_header_second[t]) | (((b_callid_entry == CALLID_SKIP) | (b_callid_entry == CALLID_VALUE)) & b_no_end[t]);
      b_value[t]  = b_inside[t] & ~b_skip[t];
    end
    for (int j = 0; j < 32; j++) begin
      b_value_byte[j]  = b_inside[j] & ~b_end[j] & ~(b_skip[j] & b_space[j]) & ~b_gap[j];
      b_value_start[j] = b_skip[j] & ~b_space[j] & ~b_end[j];
      b_value_stop[j]  = b_inside[j] & b_end[j];
    end
  end

  // A CR at the last kept lane is held out of the fold until the next kept
  // byte shows whether it ends the line.
  assign b_pending = b_value[32] & ~b_last & (b_cr_last_lane | (b_wait & ~b_first & callid_pending));

  // Value position and the 255-byte cap. Positions count kept bytes, and
  // a held CR takes the position before lane 0. The position after the
  // previous beat is summed from that beat's stage C registers, to keep
  // the start lane off the adder.
  logic        c_started_before;
  logic [4:0]  c_start_lane;
  logic [4:0]  c_start_ring_31;
  logic [4:0]  c_start_ring_29;
  logic [1:0]  c_key_shift;
  logic [3:0]  c_key_select;
  logic [8:0]  c_value_next;
  logic [4:0]  c_ring_next_31;
  logic [4:0]  c_ring_next_29;
  logic [4:0]  c_ring_31;
  logic [4:0]  c_ring_29;
  logic [9:0]  c_lane_position;
  logic [5:0]  c_kept_end;
  logic [9:0]  value_sum;
  logic [8:0]  value_next;
  logic [4:0]  ring_next_31;
  logic [4:0]  ring_next_29;
  logic        b_started_before;
  logic [9:0]  b_position_after;
  logic [31:0] b_cap;
  logic        b_cr_in_cap;
  logic        b_start_here;
  logic [4:0]  b_start_lane;
  logic [4:0]  b_start_ring_31;
  logic [4:0]  b_start_ring_29;
  logic [1:0]  b_start_shift;
  logic [1:0]  b_key_shift;
  logic        b_stop_here;
  logic        b_stop_in_value;
  logic [4:0]  b_stop_lane;

  assign value_sum        = c_lane_position + {4'd0, c_kept_end};
  assign value_next       = (value_sum > 10'd256) ? 9'd256 : value_sum[8:0];
  assign ring_next_31     = ring_add(c_ring_31, ring_step(c_kept_end, 31), 6'd31);
  assign ring_next_29     = ring_add(c_ring_29, ring_step(c_kept_end, 29), 6'd29);
  assign b_started_before = ~b_first & value_started;
  assign b_key_shift      = b_started_before ? value_next[1:0] : b_start_shift;

  assign b_cr_in_cap      = value_next <= 9'd255;

  // Lanes under the 255-byte cap, registered as a mask for the fold. A value
  // that started in the previous beat holds at most 32 bytes after it, so
  // every lane passes unless the start lies above the kept end, where the
  // position wraps and saturates.
  assign b_position_after = {1'b0, c_value_next} + {4'd0, c_kept_end};

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      b_cap[j] = ~b_started_before | (c_started_before ? (b_position_after + 10'(j) < 10'd255) : (c_kept_end >= {1'b0, c_start_lane}));
    end
  end

  always_comb begin
    b_start_here    = |b_value_start;
    b_stop_here     = |b_value_stop;
    b_stop_in_value = |(b_value_stop & b_value[31:0]);
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      b_start_lane[bit_index]    = |(b_value_start & lane_mask(bit_index, 0));
      b_stop_lane[bit_index]     = |(b_value_stop & lane_mask(bit_index, 0));
      b_start_ring_31[bit_index] = |(b_value_start & lane_mask(bit_index, 31));
      b_start_ring_29[bit_index] = |(b_value_start & lane_mask(bit_index, 29));
    end
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      b_start_shift[bit_index] = |(b_value_start & lane_mask(bit_index, 4));
    end
  end

  // Call-ID position of lane 0, and the ring rotations it gives
  // The start lane arrives late in this stage, so the position and the
  // rotations are selected in stage C from the registered parts.
  assign c_lane_position = c_started_before ? {1'b0, c_value_next} : -{5'd0, c_start_lane};
  assign c_ring_31       = c_started_before ? c_ring_next_31 : c_start_ring_31;
  assign c_ring_29       = c_started_before ? c_ring_next_29 : c_start_ring_29;

  // Address region of the first c= line
  (* keep *) logic [1:0]  b_address_entry;
             logic        b_address_any;
  (* keep *) logic [32:0] b_address_second;
  (* keep *) logic [32:0] b_address_chain;
  (* keep *) logic [32:0] b_address_all;
             logic [32:0] b_address_run;

  assign b_address_entry  = b_first ? FIELD_SEARCH : address_state;
  assign b_address_any    = |b_address_match;
  (* keep *) logic [5:1][31:0] b_address_two_level;
  (* keep *) logic [4:1][31:0] b_address_any_level;

  always_comb begin
    b_address_two_level[1] = two_step(32'd0, b_address_match, 0);
    b_address_any_level[1] = or_step(b_address_match, 0);
    for (int level = 1; level < 5; level++) begin
      b_address_two_level[level + 1] = two_step(b_address_two_level[level], b_address_any_level[level], level);
      if (level < 4) begin
        b_address_any_level[level + 1] = or_step(b_address_any_level[level], level);
      end
    end
  end

  assign b_address_second = {b_address_two_level[5], 1'b0};

  (* keep *) logic [5:1][31:0] b_address_generate;
  (* keep *) logic [4:1][31:0] b_address_propagate;

  always_comb begin
    b_address_generate[1] = carry_step(b_address_match, b_field_char, 0);
    b_address_propagate[1] = and_step(b_field_char, 0);
    for (int level = 1; level < 5; level++) begin
      b_address_generate[level + 1] = carry_step(b_address_generate[level], b_address_propagate[level], level);
      if (level < 4) begin
        b_address_propagate[level + 1] = and_step(b_address_propagate[level], level);
      end
    end
  end

  assign b_address_chain = {b_address_generate[5], 1'b0};

  (* keep *) logic [5:1][31:0] b_address_all_level;

  always_comb begin
    b_address_all_level[1] = and_step(b_field_char, 0);
    for (int level = 1; level < 5; level++) begin
      b_address_all_level[level + 1] = and_step(b_address_all_level[level], level);
    end
  end

  assign b_address_all = {b_address_all_level[5], 1'b1};

  always_comb begin
    for (int t = 0; t < 33; t++) begin
      b_address_run[t] = ((b_address_entry == FIELD_SEARCH) & b_address_chain[t] & ~b_address_second[t]) | ((b_address_entry == FIELD_RUN) & b_address_all[t]);
    end
  end

  // Part chain. A part of one to three digits ends at a lane that is not a
  // digit, after the address match (part 0) or after the dot that ended
  // the part before.
  logic [LANES-1:0] b_part_opener [4];
  logic [32:0]      b_part_event [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int x = 0; x < LANES; x++) begin
        x_part_end[k][x]    = 1'b0;
        b_part_opener[k][x] = 1'b0;
      end
    end
    for (int k = 0; k < 4; k++) begin
      for (int x = 0; x < BACK; x++) begin
        if (k < 3) begin
          x_part_end[k][x] = ~b_first & back_part_end[k][x];
        end
        if (k == 0) begin
          b_part_opener[k][x] = x_address_match[x];
        end else begin
          b_part_opener[k][x] = x_part_end[k - 1][x] & x_dot[x];
        end
      end
      for (int x = BACK; x < LANES; x++) begin
        if (k == 0) begin
          b_part_opener[k][x] = x_address_match[x];
        end else begin
          b_part_opener[k][x] = x_part_end[k - 1][x] & x_dot[x];
        end
      end
      for (int x = BACK; x < LANES; x++) begin
        x_part_end[k][x] = ~x_digit[x] & x_digit[x - 1] & (b_part_opener[k][x - 2] | (x_digit[x - 2] & b_part_opener[k][x - 3]) | (x_digit[x - 2] & x_digit[x - 3] & b_part_opener[k][x - 4]));
      end
    end
    for (int k = 0; k < 4; k++) begin
      for (int t = 0; t < 33; t++) begin
        if (k < 3) begin
          b_part_event[k][t] = x_part_end[k][t + BACK] & b_address_run[t] & x_dot[t + BACK];
        end else begin
          b_part_event[k][t] = x_part_end[k][t + BACK] & b_address_run[t] & ~x_dot[t + BACK];
        end
      end
      // Above the kept bytes a part ends only with the payload
      b_part_event[k] = b_part_event[k] & b_live;
    end
  end

  // Run values at lanes -3 to 32
  always_comb begin
    for (int x = 0; x < LANES; x++) begin
      x_value[x] = 10'd0;
    end
    for (int x = BACK - 3; x < LANES; x++) begin
      x_value[x] = run_value(x_nibble[x - 1], x_nibble[x - 2], x_nibble[x - 3], {x_digit[x - 1] & x_digit[x - 2] & x_digit[x - 3], x_digit[x - 1] & x_digit[x - 2], x_digit[x - 1]});
    end
  end

  // Port terminator of the first m= line, one to five digits after it.
  // Two m= matches are at least ten lanes apart, so the one that a
  // terminator at lane t closes lies in lanes t-6 to t-2, and it is the
  // first when no match lies before lane t-6. That keeps the prefix of
  // earlier matches off the end of the path.
  (* keep *) logic        b_port_entry_seen;
  (* keep *) logic [32:0] b_port_none;
  (* keep *) logic [32:0] b_port_clear;
             logic [32:0] b_port_terminator;
             logic        b_port_hit;
             logic [9:0]  b_port_low;
             logic [9:0]  b_port_high;

  assign b_port_entry_seen = ~b_first & port_seen;
  assign b_port_clear      = b_port_none & {33{~b_port_entry_seen}};

  (* keep *) logic [5:1][31:0] b_port_none_level;

  always_comb begin
    b_port_none_level[1] = and_step(~b_port_match, 0);
    for (int level = 1; level < 5; level++) begin
      b_port_none_level[level + 1] = and_step(b_port_none_level[level], level);
    end
  end

  assign b_port_none = {b_port_none_level[5], 1'b1};

  always_comb begin
    logic run;
    logic earlier;
    logic current;
    logic [32:0] low_lanes;
    logic [32:0] high_lanes;
    for (int x = 0; x < BACK; x++) begin
      x_port_first[x] = ~b_first & back_port_first[x];
    end
    for (int j = 0; j < 32; j++) begin
      x_port_first[j + BACK] = b_port_match[j] & b_port_clear[j];
    end
    x_port_first[32 + BACK] = 1'b0;
    for (int t = 0; t < 33; t++) begin
      run     = 1'b1;
      earlier = 1'b0;
      current = 1'b0;
      for (int k = 1; k <= 5; k++) begin
        run = run & x_digit[t + BACK - k];
        if (t - k - 1 < 0) begin
          earlier = earlier | (run & x_port_first[t + BACK - k - 1]);
        end else begin
          current = current | (run & b_port_match[t - k - 1]);
        end
      end
      b_port_terminator[t] = ~x_digit[t + BACK] & (earlier | (current & b_port_clear[(t < 6) ? 0 : t - 6]));
    end
    b_port_terminator = b_port_terminator & b_live;
    b_port_hit = |b_port_terminator;
    for (int b = 0; b < 10; b++) begin
      for (int t = 0; t < 33; t++) begin
        low_lanes[t]  = x_value[t + BACK][b];
        high_lanes[t] = x_value[t + BACK - 3][b];
      end
      b_port_low[b]  = |(low_lanes & b_port_terminator);
      b_port_high[b] = |(high_lanes & b_port_terminator);
    end
  end

  // Start line tokens, anchored at the payload offset
  logic [335:0] b_window;
  logic [31:0]  b_select_0;
  logic [31:0]  b_select_3;
  logic [31:0]  b_select_6;
  logic [31:0]  b_select_10;
  logic [7:0]   b_kind_hits;

  assign b_window = {b_data, b_tail};

  always_comb begin
    logic [7:0] status_class;
    logic       status;
    b_kind_hits = 8'd0;
    for (int j = 0; j < 32; j++) begin
      b_select_0[j]  = b_payload & b_live[j] & (b_kind_base == 7'(j));
      b_select_3[j]  = b_payload & b_live[j] & (b_kind_base + 7'd3 == 7'(j));
      b_select_6[j]  = b_payload & b_live[j] & (b_kind_base + 7'd6 == 7'(j));
      b_select_10[j] = b_payload & b_live[j] & (b_kind_base + 7'd10 == 7'(j));

      status_class = b_window[8*(j + 8) +: 8];
      status       = text_match(b_window, j + 7, 88'(STATUS_TEXT), 8, 1'b0) & is_digit(status_class) & is_digit(b_window[8*(j + 9) +: 8]) & is_digit(b_window[8*(j + 10) +: 8]);

      b_kind_hits[HIT_INVITE] = b_kind_hits[HIT_INVITE] | (b_select_6[j] & text_match(b_window, j + 10, 88'(INVITE_TEXT), 7, 1'b0));
      b_kind_hits[HIT_CANCEL] = b_kind_hits[HIT_CANCEL] | (b_select_6[j] & text_match(b_window, j + 10, 88'(CANCEL_TEXT), 7, 1'b0));
      b_kind_hits[HIT_ACK]    = b_kind_hits[HIT_ACK] | (b_select_3[j] & text_match(b_window, j + 10, 88'(ACK_TEXT), 4, 1'b0));
      b_kind_hits[HIT_BYE]    = b_kind_hits[HIT_BYE] | (b_select_3[j] & text_match(b_window, j + 10, 88'(BYE_TEXT), 4, 1'b0));
      b_kind_hits[HIT_1XX]    = b_kind_hits[HIT_1XX] | (b_select_10[j] & status & (status_class == "1"));
      b_kind_hits[HIT_2XX]    = b_kind_hits[HIT_2XX] | (b_select_10[j] & status & (status_class == "2"));
      b_kind_hits[HIT_FINAL]  = b_kind_hits[HIT_FINAL] | (b_select_10[j] & status & (status_class >= "3") & (status_class <= "6"));
      b_kind_hits[HIT_UPPER]  = b_kind_hits[HIT_UPPER] | (b_select_0[j] & (b_data[8*j +: 8] >= "A") & (b_data[8*j +: 8] <= "Z"));
    end
  end


  // Stage B state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      callid_state   <= CALLID_SEARCH;
      callid_pending <= 1'b0;
      value_started  <= 1'b0;
      address_state  <= FIELD_SEARCH;
      port_seen      <= 1'b0;
    end else if (b_valid) begin
      if (b_search) begin
        callid_state <= CALLID_SEARCH;
      end else if (b_skip[32]) begin
        callid_state <= CALLID_SKIP;
      end else if (b_value[32]) begin
        callid_state <= CALLID_VALUE;
      end else begin
        callid_state <= CALLID_DONE;
      end
      callid_pending <= b_pending;
      value_started  <= b_start_here | b_started_before;
      if (b_address_run[32]) begin
        address_state <= FIELD_RUN;
      end else if ((b_address_entry == FIELD_SEARCH) & ~b_address_any) begin
        address_state <= FIELD_SEARCH;
      end else begin
        address_state <= FIELD_DONE;
      end
      port_seen <= b_port_entry_seen | (|b_port_match);
    end
  end

  // Stage B registers
  logic         b_clk;

  logic         c_valid;
  logic         c_first;
  logic         c_last;
  logic [255:0] c_fold_data;
  logic [31:0]  c_value_byte;
  logic         c_held_top;
  logic         c_cr_fold;
  logic [31:0]  c_cap;
  logic         c_stop_here;
  logic         c_stop_in_value;
  logic [4:0]   c_stop_lane;
  logic         c_crlf_split;
  logic         c_skip_open;
  logic         c_value_open;
  logic         c_callid_found;
  logic         c_address_found;
  logic [32:0]  c_part_event [4];
  logic [9:0]   c_value [33];
  logic         c_port_found;
  logic         c_port_hit;
  logic [9:0]   c_port_low;
  logic [6:0]   c_port_high;
  logic [7:0]   c_kind_hits;

  vfv_clock_gate u_stage_b_gate (
    .clk       (clk),
    .enable    (b_valid),
    .scan_en   (scan_en),
    .gated_clk (b_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge b_clk) begin
    c_first         <= b_first;
    c_last          <= b_last;
    c_fold_data     <= b_data;
    c_value_byte    <= b_value_byte;
    c_held_top      <= b_pending;
    c_cr_fold       <= b_cr_held & b_cr_in_cap;
    c_started_before <= b_started_before;
    c_start_lane     <= b_start_lane;
    c_start_ring_31  <= b_start_ring_31;
    c_start_ring_29  <= b_start_ring_29;
    c_key_shift      <= b_key_shift;
    c_key_select     <= 4'b0001 << b_key_shift;
    c_value_next     <= value_next;
    c_ring_next_31   <= ring_next_31;
    c_ring_next_29   <= ring_next_29;
    c_cap            <= b_cap;
    c_kept_end      <= b_kept_end;
    c_stop_here     <= b_stop_here;
    c_stop_in_value <= b_stop_in_value;
    c_stop_lane     <= b_stop_lane;
    c_crlf_split    <= b_crlf_split;
    c_skip_open     <= b_skip[32];
    c_value_open    <= b_value[32];
    c_callid_found  <= ~b_search;
    c_address_found <= (b_address_entry != FIELD_SEARCH) | b_address_any;
    c_part_event    <= b_part_event;
    for (int t = 0; t < 33; t++) begin
      c_value[t] <= x_value[t + BACK];
    end
    c_port_found <= b_port_entry_seen | (|b_port_match);
    c_port_hit   <= b_port_hit;
    c_port_low   <= b_port_low;
    c_port_high  <= b_port_high[6:0];
    c_kind_hits  <= b_kind_hits;

  end

  // Lookbehind from the six lanes below the kept end. Digits, dots and
  // run values are decoded again from the tail.
  // The kept end is below 33, so exactly one term of each select is live
  logic [5:0] back_address_next;
  logic [5:0] back_port_next;
  logic [5:0] back_part_next [3];

  always_comb begin
    logic [32:0] kept_select;
    logic [32:0] address_lanes;
    logic [32:0] port_lanes;
    logic [32:0] part_lanes [3];
    for (int e = 0; e <= 32; e++) begin
      kept_select[e] = b_kept_end == 6'(e);
    end
    for (int b = 0; b < BACK; b++) begin
      for (int e = 0; e <= 32; e++) begin
        address_lanes[e] = x_address_match[e + b];
        port_lanes[e]    = x_port_first[e + b];
        for (int k = 0; k < 3; k++) begin
          part_lanes[k][e] = x_part_end[k][e + b];
        end
      end
      back_address_next[b] = |(address_lanes & kept_select);
      back_port_next[b]    = |(port_lanes & kept_select);
      for (int k = 0; k < 3; k++) begin
        back_part_next[k][b] = |(part_lanes[k] & kept_select);
      end
    end
  end

  always_ff @(posedge b_clk) begin
    back_address_match <= back_address_next;
    back_port_first    <= back_port_next;
    back_part_end      <= back_part_next;
  end

  // ---------------------------------------------------------------------------
  // Stage C: fold, length, parts, port value, result
  // ---------------------------------------------------------------------------

  logic [31:0] ring_sum_32;
  logic [30:0] ring_sum_31;
  logic [28:0] ring_sum_29;
  logic        length_known;
  logic [7:0]  length_value;
  logic [7:0]  kind_hits;
  logic [7:0]  part_value [4];
  logic [3:0]  part_seen;
  logic [3:0]  part_large;
  logic        port_hit;
  logic [15:0] port_value;
  logic        port_large;

  // Ring sums. Each lane's keyed S-box byte has a fixed place in each
  // ring, and the segment is then rotated by its lane-0 position. The held
  // CR stands in lane -1.
  logic [31:0] c_key;
  logic [7:0]  c_cr_byte;
  logic [7:0]  c_byte [32];
  logic [31:0] c_place_32;
  logic [30:0] c_place_31;
  logic [28:0] c_place_29;
  logic [31:0] c_term_32 [33];
  logic [30:0] c_term_31 [33];
  logic [28:0] c_term_29 [33];
  logic [31:0] c_ring_total_32;
  logic [30:0] c_ring_total_31;
  logic [28:0] c_ring_total_29;

  // Key bytes from a one-hot copy of the key shift, to keep the shift's
  // fanout off the fold path
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      c_key[8*i +: 8] = 8'd0;
      for (int shift = 0; shift < 4; shift++) begin
        c_key[8*i +: 8] = c_key[8*i +: 8] | (seed[8*((i + shift) % 4) +: 8] & {8{c_key_select[shift]}});
      end
    end
  end

  // A CR held at the last kept lane is left out of this segment's fold
  logic [31:0] c_fold_lane;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      c_fold_lane[j] = c_value_byte[j] & ~(c_held_top & (c_kept_end == 6'(j + 1)));
    end
  end

  always_comb begin
    c_cr_byte = substitute(CR ^ c_key[31:24]) & {8{c_cr_fold}};
    for (int j = 0; j < 32; j++) begin
      c_byte[j] = substitute(c_fold_data[8*j +: 8] ^ c_key[8*(j % 4) +: 8]) & {8{c_fold_lane[j] & c_cap[j]}};
    end
    // Balanced XOR trees over the 33 placed bytes
    c_term_32[32] = {c_cr_byte, 24'd0};
    c_term_31[32] = 31'(rotate_ring({24'd0, c_cr_byte}, 23, 31));
    c_term_29[32] = 29'(rotate_ring({24'd0, c_cr_byte}, 21, 29));
    for (int j = 0; j < 32; j++) begin
      c_term_32[j] = rotate_ring({24'd0, c_byte[j]}, (8 * j) % 32, 32);
      c_term_31[j] = 31'(rotate_ring({24'd0, c_byte[j]}, (8 * j) % 31, 31));
      c_term_29[j] = 29'(rotate_ring({24'd0, c_byte[j]}, (8 * j) % 29, 29));
    end
    for (int step = 1; step < 33; step = 2 * step) begin
      for (int j = 0; j + step < 33; j = j + 2 * step) begin
        c_term_32[j] = c_term_32[j] ^ c_term_32[j + step];
        c_term_31[j] = c_term_31[j] ^ c_term_31[j + step];
        c_term_29[j] = c_term_29[j] ^ c_term_29[j + step];
      end
    end
    c_place_32 = c_term_32[0];
    c_place_31 = c_term_31[0];
    c_place_29 = c_term_29[0];
    c_ring_total_32 = (c_first ? 32'd0 : ring_sum_32) ^ rotate_ring_by(c_place_32, {c_key_shift, 3'd0}, 32);
    c_ring_total_31 = (c_first ? 31'd0 : ring_sum_31) ^ 31'(rotate_ring_by({1'b0, c_place_31}, c_ring_31, 31));
    c_ring_total_29 = (c_first ? 29'd0 : ring_sum_29) ^ 29'(rotate_ring_by({3'b0, c_place_29}, c_ring_29, 29));
  end

  // Length from the start and end positions of the value
  logic [9:0]  c_span;
  logic        c_span_empty;
  logic        c_span_full;
  logic        c_length_here;
  logic        c_length_known;
  logic [7:0]  c_length;

  always_comb begin
    if (c_crlf_split) begin
      c_span = c_lane_position - 10'd1;
    end else if (c_stop_here) begin
      c_span = c_lane_position + {5'd0, c_stop_lane};
    end else begin
      c_span = c_lane_position + 10'd32;
    end
    c_span_empty   = (c_stop_here & ~c_stop_in_value) | (~c_stop_here & ~c_crlf_split & c_skip_open);
    c_span_full    = c_span > 10'd255;
    c_length_here  = c_crlf_split | c_stop_here | (c_last & (c_value_open | c_skip_open));
    c_length_known = ~c_first & length_known;
    c_length       = c_length_known ? length_value : (c_span_empty ? 8'd0 : (c_span_full ? 8'd255 : c_span[7:0]));
  end

  // Address parts
  logic [7:0] c_part_here [4];
  logic [3:0] c_part_hit;
  logic [3:0] c_part_large_here;
  logic [7:0] c_part_final [4];
  logic [3:0] c_part_seen;
  logic [3:0] c_part_large;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      c_part_here[k]       = 8'd0;
      c_part_large_here[k] = 1'b0;
      for (int t = 0; t < 33; t++) begin
        c_part_here[k]       = c_part_here[k] | (c_value[t][7:0] & {8{c_part_event[k][t]}});
        c_part_large_here[k] = c_part_large_here[k] | (c_part_event[k][t] & (c_value[t][9:8] != 2'd0));
      end
      c_part_hit[k]   = |c_part_event[k];
      c_part_final[k] = c_part_hit[k] ? c_part_here[k] : part_value[k];
      c_part_seen[k]  = c_part_hit[k] | (~c_first & part_seen[k]);
      c_part_large[k] = c_part_hit[k] ? c_part_large_here[k] : (~c_first & part_large[k]);
    end
  end

  // Port value from the two run values before its terminator
             logic [15:0] c_port_sum;
  (* keep *) logic        c_port_large_here;
             logic        c_port_seen;
             logic [15:0] c_port_final;
             logic        c_port_large;

  assign c_port_sum        = 16'(c_port_low) + 16'(c_port_high) * 16'd1000;
  assign c_port_large_here = (c_port_high >= 7'd66) | ((c_port_high == 7'd65) & (c_port_low >= 10'd536));
  assign c_port_seen       = c_port_hit | (~c_first & port_hit);
  assign c_port_final      = c_port_hit ? c_port_sum : port_value;
  assign c_port_large      = c_port_hit ? c_port_large_here : port_large;

  // Result
  logic [7:0]  c_kind_all;
  logic [3:0]  c_kind;
  logic        c_address_good;
  logic        c_port_good;
  logic        c_malformed;

  assign c_kind_all     = c_kind_hits | (c_first ? 8'd0 : kind_hits);
  assign c_address_good = c_part_seen[3] & ~(|c_part_large);
  assign c_port_good    = c_port_seen & ~c_port_large;
  assign c_malformed    = (c_kind == KIND_MALFORMED) | ~c_callid_found | (c_length == 8'd0) | (c_address_found != c_port_found) | (c_address_found & ~c_address_good) | (c_port_found & ~c_port_good);

  always_comb begin
    if (c_kind_all[HIT_INVITE]) begin
      c_kind = KIND_INVITE;
    end else if (c_kind_all[HIT_ACK]) begin
      c_kind = KIND_ACK;
    end else if (c_kind_all[HIT_BYE]) begin
      c_kind = KIND_BYE;
    end else if (c_kind_all[HIT_CANCEL]) begin
      c_kind = KIND_CANCEL;
    end else if (c_kind_all[HIT_1XX]) begin
      c_kind = KIND_1XX;
    end else if (c_kind_all[HIT_2XX]) begin
      c_kind = KIND_2XX;
    end else if (c_kind_all[HIT_FINAL]) begin
      c_kind = KIND_FINAL_ERR;
    end else if (c_kind_all[HIT_UPPER]) begin
      c_kind = KIND_OTHER;
    end else begin
      c_kind = KIND_MALFORMED;
    end
  end

  // Stage C state
  logic c_clk;

  vfv_clock_gate u_stage_c_gate (
    .clk       (clk),
    .enable    (c_valid),
    .scan_en   (scan_en),
    .gated_clk (c_clk)
  );

  always_ff @(posedge c_clk) begin
    ring_sum_32  <= c_ring_total_32;
    ring_sum_31  <= c_ring_total_31;
    ring_sum_29  <= c_ring_total_29;
    length_known <= c_length_known | c_length_here;
    length_value <= c_length;
    kind_hits    <= c_kind_all;
    part_value   <= c_part_final;
    part_seen    <= c_part_seen;
    part_large   <= c_part_large;
    port_hit     <= c_port_seen;
    port_value   <= c_port_final;
    port_large   <= c_port_large;
  end

  // Result registers
  logic result_clk;

  vfv_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (c_valid & c_last),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_valid <= 1'b0;
    end else begin
      scan_valid <= c_valid & c_last;
    end
  end

  always_ff @(posedge result_clk) begin
    scan_kind          <= c_malformed ? KIND_MALFORMED : c_kind;
    scan_callid_ring_32 <= c_ring_total_32;
    scan_callid_ring_31 <= c_ring_total_31;
    scan_callid_ring_29 <= c_ring_total_29;
    scan_callid_length <= c_length;
    scan_has_sdp       <= c_address_found & c_port_found;
    scan_sdp_addr      <= {c_part_final[0], c_part_final[1], c_part_final[2], c_part_final[3]};
    scan_sdp_port      <= c_port_final;
    scan_now           <= last_tick;
  end

endmodule
