// -----------------------------------------------------------------------------
// tb/vfv_ref.sv        reference model of VFV verdicts and tables
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

package vfv_ref_pkg;

  // ---------------------------------------------------------------------------
  // Codes
  // ---------------------------------------------------------------------------

  localparam int ADMIT_OTHER    = 0;
  localparam int ADMIT_SIP      = 1;
  localparam int ADMIT_RTP      = 2;
  localparam int RUNT           = 3;
  localparam int MALFORMED      = 4;
  localparam int UNKNOWN_DIALOG = 5;
  localparam int OUT_OF_STATE   = 6;
  localparam int MEDIA_FULL     = 7;
  localparam int UNKNOWN_MEDIA  = 8;
  localparam int RATE_LIMITED   = 9;
  localparam int DIALOG_FULL    = 10;
  localparam int CLEARING       = 11;

  localparam int CLASS_OTHER = 0;
  localparam int CLASS_SIP   = 1;
  localparam int CLASS_RTP   = 2;

  localparam int KIND_MALFORMED = 0;
  localparam int KIND_INVITE    = 1;
  localparam int KIND_ACK       = 2;
  localparam int KIND_BYE       = 3;
  localparam int KIND_CANCEL    = 4;
  localparam int KIND_OTHER     = 5;
  localparam int KIND_1XX       = 6;
  localparam int KIND_2XX       = 7;
  localparam int KIND_FAILURE   = 8;

  localparam int CALLING     = 0;
  localparam int EARLY       = 1;
  localparam int CONFIRMED   = 2;
  localparam int ESTABLISHED = 3;
  localparam int CLOSING     = 4;

  // table cell actions
  localparam int MEDIA_NONE   = 0;
  localparam int MEDIA_OFFER  = 1;
  localparam int MEDIA_ANSWER = 2;
  localparam int MEDIA_REMOVE = 3;

  localparam int KEEP = -1;

  function automatic int verdict_of(int reason);
    case (reason)
      ADMIT_OTHER, ADMIT_SIP, ADMIT_RTP: return 0;
      RATE_LIMITED:                      return 2;
      default:                           return 1;
    endcase
  endfunction

  function automatic string reason_name(int reason);
    case (reason)
      ADMIT_OTHER:    return "ADMIT_OTHER";
      ADMIT_SIP:      return "ADMIT_SIP";
      ADMIT_RTP:      return "ADMIT_RTP";
      RUNT:           return "RUNT";
      MALFORMED:      return "MALFORMED";
      UNKNOWN_DIALOG: return "UNKNOWN_DIALOG";
      OUT_OF_STATE:   return "OUT_OF_STATE";
      MEDIA_FULL:     return "MEDIA_FULL";
      UNKNOWN_MEDIA:  return "UNKNOWN_MEDIA";
      RATE_LIMITED:   return "RATE_LIMITED";
      DIALOG_FULL:    return "DIALOG_FULL";
      CLEARING:       return "CLEARING";
      default:        return $sformatf("REASON_%0d", reason);
    endcase
  endfunction

  function automatic string state_name(int state);
    case (state)
      CALLING:     return "CALLING";
      EARLY:       return "EARLY";
      CONFIRMED:   return "CONFIRMED";
      ESTABLISHED: return "ESTABLISHED";
      CLOSING:     return "CLOSING";
      default:     return "?";
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Hashes
  // ---------------------------------------------------------------------------

  function automatic bit [31:0] mix(bit [31:0] x);
    x = x ^ (x >> 16);
    x = x + (x << 5);
    x = x ^ (x >> 13);
    x = x + (x << 3);
    x = x ^ (x >> 17);
    return x;
  endfunction

  // PRESENT 4-bit S-box, entry 0 first
  localparam bit [3:0] PRESENT_SBOX [16] = '{4'hc, 4'h5, 4'h6, 4'hb, 4'h9, 4'h0, 4'ha, 4'hd,
                                             4'h3, 4'he, 4'hf, 4'h8, 4'h4, 4'h7, 4'h1, 4'h2};

  function automatic bit [7:0] sbox(bit [7:0] value);
    return {PRESENT_SBOX[value[7:4]], PRESENT_SBOX[value[3:0]]};
  endfunction

  // Call-ID byte i keyed with seed byte i mod 4, then substituted
  function automatic bit [7:0] callid_key_byte(bit [7:0] c, int i, bit [31:0] seed);
    return sbox(c ^ seed[8 * (i % 4) +: 8]);
  endfunction

  // rotate left within the low width bits
  function automatic bit [31:0] ring_rotate(bit [31:0] value, int amount, int width);
    bit [31:0] mask;
    mask = (width == 32) ? 32'hffff_ffff : ((32'h1 << width) - 32'h1);
    value = value & mask;
    if (amount == 0)
      return value;
    return ((value << amount) | (value >> (width - amount))) & mask;
  endfunction

  function automatic bit [31:0] rotl(bit [31:0] x, int n);
    n = n % 32;
    if (n == 0)
      return x;
    return (x << n) | (x >> (32 - n));
  endfunction

  function automatic bit [31:0] mix_first(bit [31:0] x);
    x = x ^ (x >> 16);
    return x + (x << 5);
  endfunction

  function automatic bit [31:0] mix_second(bit [31:0] x);
    x = x ^ (x >> 13);
    x = x + (x << 3);
    return x ^ (x >> 17);
  endfunction

  // ring sums R_32, R_31 and R_29
  function automatic void callid_rings(bit [7:0] text[$], bit [31:0] seed,
                                       output bit [31:0] ring32, output bit [31:0] ring31,
                                       output bit [31:0] ring29, output int n);
    bit [31:0] y;
    n      = (text.size() > 255) ? 255 : text.size();
    ring32 = 0;
    ring31 = 0;
    ring29 = 0;
    for (int i = 0; i < n; i++) begin
      y      = {24'h0, callid_key_byte(text[i], i, seed)};
      ring32 ^= ring_rotate(y, (8 * i) % 32, 32);
      ring31 ^= ring_rotate(y, (8 * i) % 31, 31);
      ring29 ^= ring_rotate(y, (8 * i) % 29, 29);
    end
  endfunction

  function automatic bit [31:0] callid_hash(bit [7:0] text[$], bit [31:0] seed);
    bit [31:0] ring32;
    bit [31:0] ring31;
    bit [31:0] ring29;
    int        n;
    callid_rings(text, seed, ring32, ring31, ring29, n);
    return mix_second(mix_first(ring32 ^ seed ^ 32'(n))
                      ^ rotl(mix_first(ring31 ^ 32'h85eb_ca6b), 7)
                      ^ rotl(mix_first(ring29 ^ 32'hc2b2_ae35), 19));
  endfunction

  function automatic bit [7:0] media_index(bit [31:0] addr, bit [15:0] port, bit [31:0] seed);
    bit [31:0] m;
    m = mix(addr ^ {port, port} ^ seed ^ 32'h9e3779b9);
    return m[7:0];
  endfunction

  function automatic void string_bytes(string text, ref bit [7:0] bytes[$]);
    bytes.delete();
    for (int i = 0; i < text.len(); i++)
      bytes.push_back(text[i]);
  endfunction

  // SIP text of a packet: its bytes from offset on, less every byte with tkeep
  // low, because a null byte carries no data in any item
  function automatic void sip_text(bit [7:0] bytes[$], bit null_byte[int], int offset,
                                   ref bit [7:0] text[$]);
    text.delete();
    for (int i = offset; i < bytes.size(); i++)
      if (!null_byte.exists(i))
        text.push_back(bytes[i]);
  endfunction

  // ---------------------------------------------------------------------------
  // SIP scan
  // ---------------------------------------------------------------------------

  class vfv_sip_scan;
    int        kind       = KIND_MALFORMED;
    bit        has_callid = 1'b0;
    bit [7:0]  callid[$];
    bit        has_addr   = 1'b0;
    bit        addr_ok    = 1'b0;
    bit [31:0] addr       = '0;
    bit        has_port   = 1'b0;
    bit        port_ok    = 1'b0;
    bit [15:0] port       = '0;
    bit        malformed  = 1'b1;
    bit        has_sdp    = 1'b0;

    function new();
      kind = KIND_MALFORMED;
    endfunction

    local function bit is_digit(bit [7:0] c);
      return c >= "0" && c <= "9";
    endfunction

    local function bit [7:0] lower(bit [7:0] c);
      if (c >= "A" && c <= "Z")
        return c + 8'd32;
      return c;
    endfunction

    local function bit starts(bit [7:0] text[$], int start, int stop, string prefix, bit fold);
      if (stop - start < prefix.len())
        return 0;
      for (int i = 0; i < prefix.len(); i++) begin
        if (fold) begin
          if (lower(text[start + i]) != lower(prefix[i]))
            return 0;
        end else if (text[start + i] != prefix[i]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    local function void first_line(bit [7:0] text[$], int start, int stop);
      if (starts(text, start, stop, "INVITE ", 0))
        kind = KIND_INVITE;
      else if (starts(text, start, stop, "ACK ", 0))
        kind = KIND_ACK;
      else if (starts(text, start, stop, "BYE ", 0))
        kind = KIND_BYE;
      else if (starts(text, start, stop, "CANCEL ", 0))
        kind = KIND_CANCEL;
      else if (starts(text, start, stop, "SIP/2.0 ", 0) && stop - start >= 11 &&
               text[start + 8] >= "1" && text[start + 8] <= "6" &&
               is_digit(text[start + 9]) && is_digit(text[start + 10])) begin
        case (text[start + 8])
          "1":     kind = KIND_1XX;
          "2":     kind = KIND_2XX;
          default: kind = KIND_FAILURE;
        endcase
      end else if (stop > start && text[start] >= "A" && text[start] <= "Z")
        kind = KIND_OTHER;
      else
        kind = KIND_MALFORMED;
    endfunction

    local function void call_id(bit [7:0] text[$], int start, int stop);
      int position;
      if (starts(text, start, stop, "call-id:", 1))
        position = start + 8;
      else if (starts(text, start, stop, "i:", 1))
        position = start + 2;
      else
        return;
      has_callid = 1;
      while (position < stop && (text[position] == " " || text[position] == 8'h09))
        position++;
      callid.delete();
      for (int i = position; i < stop; i++)
        callid.push_back(text[i]);
    endfunction

    local function void address(bit [7:0] text[$], int start, int stop);
      int position;
      int parts;
      int digits;
      int value;
      if (!starts(text, start, stop, "c=IN IP4 ", 0))
        return;
      has_addr = 1;
      addr_ok  = 1;
      addr     = 0;
      parts    = 0;
      digits   = 0;
      value    = 0;
      position = start + 9;
      while (position < stop && (is_digit(text[position]) || text[position] == ".")) begin
        if (text[position] == ".") begin
          if (digits == 0 || value > 255)
            addr_ok = 0;
          addr   = {addr[23:0], value[7:0]};
          parts++;
          digits = 0;
          value  = 0;
        end else begin
          digits++;
          if (digits <= 3)
            value = value * 10 + int'(text[position] - "0");
          else
            addr_ok = 0;
        end
        position++;
      end
      if (digits == 0 || value > 255)
        addr_ok = 0;
      addr = {addr[23:0], value[7:0]};
      parts++;
      if (parts != 4)
        addr_ok = 0;
    endfunction

    local function void media_port(bit [7:0] text[$], int start, int stop);
      int position;
      int digits;
      int value;
      if (!starts(text, start, stop, "m=audio ", 0))
        return;
      has_port = 1;
      digits   = 0;
      value    = 0;
      position = start + 8;
      while (position < stop && is_digit(text[position])) begin
        digits++;
        if (digits <= 6)
          value = value * 10 + int'(text[position] - "0");
        position++;
      end
      port_ok = digits >= 1 && digits <= 5 && value < 65536;
      port    = value[15:0];
    endfunction

    local function void start_scan();
      kind       = KIND_MALFORMED;
      has_callid = 0;
      has_addr   = 0;
      has_port   = 0;
      addr_ok    = 0;
      port_ok    = 0;
      callid.delete();
    endfunction

    local function void finish_scan();
      malformed = 1'b0;
      if (kind == KIND_MALFORMED || !has_callid || callid.size() == 0)
        malformed = 1'b1;
      if (has_addr != has_port)
        malformed = 1'b1;
      if ((has_addr && !addr_ok) || (has_port && !port_ok))
        malformed = 1'b1;
      has_sdp = !malformed && has_addr;
    endfunction

    // The defaults and the verdict are set in functions of their own, because
    // the simulator kept the defaults in place of the values that the line
    // functions wrote when all three steps stood in one body.
    function void run(bit [7:0] text[$]);
      int start;
      int stop;
      int line;
      int size;
      start_scan();
      size  = text.size();
      start = 0;
      line  = 0;
      while (start < size) begin
        stop = start;
        while (stop < size && !(text[stop] == 8'h0d && stop + 1 < size && text[stop + 1] == 8'h0a))
          stop++;
        if (line == 0) begin
          first_line(text, start, stop);
        end else begin
          if (!has_callid)
            call_id(text, start, stop);
          if (!has_addr)
            address(text, start, stop);
          if (!has_port)
            media_port(text, start, stop);
        end
        line++;
        start = stop + 2;
      end
      finish_scan();
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Table entries
  // ---------------------------------------------------------------------------

  typedef struct packed {
    bit        valid;
    bit [23:0] tag;
    bit [2:0]  state;
    bit [13:0] activity;
    bit        offer_valid;
    bit [1:0]  offer_way;
    bit [7:0]  offer_index;
    bit        answer_valid;
    bit [1:0]  answer_way;
    bit [7:0]  answer_index;
    bit [11:0] tokens;
    bit [19:0] last;
  } dialog_t;

  typedef struct packed {
    bit        valid;
    bit [31:0] addr;
    bit [15:0] port;
    bit [14:0] count;
  } media_t;

  // ---------------------------------------------------------------------------
  // Model
  // ---------------------------------------------------------------------------

  class vfv_ref;
    dialog_t   dialogs [256][4];
    media_t    media   [256][4];
    bit [31:0] seed = '0;

    dialog_t   saved_dialogs [256][4];
    media_t    saved_media   [256][4];

    // Endpoints entered at each location since the last clear, keyed by set,
    // way, address and port. A removed entry's word may still hold any of them.
    bit        media_entered [bit [57:0]];

    // The ports bound a message's tick only to a range, now to now plus
    // now_spread, so each entry keeps the latest refill time and activity
    // that its messages may have had in the design.
    int        now_spread = 0;
    bit [19:0] last_late           [256][4];
    bit [13:0] activity_late       [256][4];
    bit [19:0] saved_last_late     [256][4];
    bit [13:0] saved_activity_late [256][4];

    // counters as the registers show them
    bit [31:0] cnt_admit;
    bit [31:0] cnt_drop;
    bit [31:0] cnt_limited;
    bit [31:0] cnt_sip;
    bit [31:0] cnt_rtp;
    bit [31:0] cnt_other;
    bit [31:0] cnt_reason [12];

    // events of the last decision
    bit        event_media_full   = 1'b0;
    bit        event_dialog_full  = 1'b0;
    bit        event_rate_limited = 1'b0;
    int        media_updates      = 0;
    string     note               = "";

    function new();
      clear_tables(0);
      clear_counters();
    endfunction

    function void clear_tables(bit [31:0] new_seed);
      for (int s = 0; s < 256; s++)
        for (int w = 0; w < 4; w++) begin
          dialogs[s][w] = '0;
          media[s][w]   = '0;
        end
      media_entered.delete();
      seed = new_seed;
    endfunction

    function void clear_counters();
      cnt_admit   = 0;
      cnt_drop    = 0;
      cnt_limited = 0;
      cnt_sip     = 0;
      cnt_rtp     = 0;
      cnt_other   = 0;
      foreach (cnt_reason[i])
        cnt_reason[i] = 0;
    endfunction

    function void save();
      saved_dialogs       = dialogs;
      saved_media         = media;
      saved_last_late     = last_late;
      saved_activity_late = activity_late;
    endfunction

    function void restore();
      dialogs       = saved_dialogs;
      media         = saved_media;
      last_late     = saved_last_late;
      activity_late = saved_activity_late;
    endfunction

    function void count(int packet_class, int reason);
      case (verdict_of(reason))
        0:       cnt_admit++;
        1:       cnt_drop++;
        default: cnt_limited++;
      endcase
      case (packet_class)
        CLASS_SIP: cnt_sip++;
        CLASS_RTP: cnt_rtp++;
        default:   cnt_other++;
      endcase
      cnt_reason[reason]++;
    endfunction

    // state table of the dialog states and verdicts, as
    // {allowed, next state or KEEP, media action}
    static function bit [9:0] table_cell(int kind, int state);
      bit allowed;
      int next_state;
      int media_action;
      allowed      = 1;
      next_state   = KEEP;
      media_action = MEDIA_NONE;
      case (kind)
        KIND_INVITE: begin
          allowed      = state == CALLING || state == EARLY || state == ESTABLISHED;
          media_action = MEDIA_OFFER;
        end
        KIND_1XX: begin
          allowed = state != CONFIRMED;
          if (state == CALLING)
            next_state = EARLY;
          if (state == CALLING || state == EARLY)
            media_action = MEDIA_ANSWER;
        end
        KIND_2XX: begin
          if (state == CALLING || state == EARLY)
            next_state = CONFIRMED;
          if (state != CLOSING)
            media_action = MEDIA_ANSWER;
        end
        KIND_FAILURE: begin
          allowed = state != CONFIRMED;
          if (state == CALLING || state == EARLY) begin
            next_state   = CLOSING;
            media_action = MEDIA_REMOVE;
          end
        end
        KIND_ACK: begin
          allowed = state != CALLING && state != EARLY;
          if (state == CONFIRMED)
            next_state = ESTABLISHED;
        end
        KIND_BYE: begin
          allowed = state != CALLING;
          if (state != CALLING && state != CLOSING) begin
            next_state   = CLOSING;
            media_action = MEDIA_REMOVE;
          end
        end
        KIND_CANCEL: begin
          allowed = state == CALLING || state == EARLY || state == CLOSING;
          if (state == CALLING || state == EARLY) begin
            next_state   = CLOSING;
            media_action = MEDIA_REMOVE;
          end
        end
        default: begin
          allowed = state != CLOSING;
        end
      endcase
      if (!allowed)
        return {1'b0, 5'd0, 4'd0};
      return {1'b1, 5'(next_state + 1), 4'(media_action)};
    endfunction

    // Both work on the table entry itself, because the simulator lost updates
    // made through a ref argument to a local copy.
    local function void remove_side(bit [7:0] set, int way, bit answer);
      if (!answer && dialogs[set][way].offer_valid) begin
        media[dialogs[set][way].offer_index][dialogs[set][way].offer_way].valid = 0;
        dialogs[set][way].offer_valid = 0;
        media_updates++;
      end
      if (answer && dialogs[set][way].answer_valid) begin
        media[dialogs[set][way].answer_index][dialogs[set][way].answer_way].valid = 0;
        dialogs[set][way].answer_valid = 0;
        media_updates++;
      end
    endfunction

    // enters an endpoint as one side, 0 when its media set is full
    local function bit enter(bit [7:0] set, int way, bit answer, bit [31:0] addr,
                             bit [15:0] port);
      bit [7:0] index;
      bit       pointer_valid;
      bit [1:0] pointer_way;
      bit [7:0] pointer_index;
      int       free_way;
      index         = media_index(addr, port, seed);
      pointer_valid = answer ? dialogs[set][way].answer_valid : dialogs[set][way].offer_valid;
      pointer_way   = answer ? dialogs[set][way].answer_way   : dialogs[set][way].offer_way;
      pointer_index = answer ? dialogs[set][way].answer_index : dialogs[set][way].offer_index;
      if (pointer_valid && pointer_index == index) begin
        media[index][pointer_way] = '{valid: 1, addr: addr, port: port, count: 0};
        media_entered[{index, pointer_way, addr, port}] = 1'b1;
        media_updates++;
        return 1;
      end
      remove_side(set, way, answer);
      free_way = lowest_free(index);
      if (free_way < 0)
        return 0;
      media[index][free_way] = '{valid: 1, addr: addr, port: port, count: 0};
      media_entered[{index, 2'(free_way), addr, port}] = 1'b1;
      media_updates++;
      if (answer) begin
        dialogs[set][way].answer_valid = 1;
        dialogs[set][way].answer_way   = free_way[1:0];
        dialogs[set][way].answer_index = index;
      end else begin
        dialogs[set][way].offer_valid = 1;
        dialogs[set][way].offer_way   = free_way[1:0];
        dialogs[set][way].offer_index = index;
      end
      return 1;
    endfunction

    function int lowest_free(bit [7:0] index);
      for (int w = 0; w < 4; w++)
        if (!media[index][w].valid)
          return w;
      return -1;
    endfunction

    function int rtp(bit [31:0] addr, bit [15:0] port);
      bit [7:0] index;
      index = media_index(addr, port, seed);
      for (int w = 0; w < 4; w++)
        if (media[index][w].valid && media[index][w].addr == addr && media[index][w].port == port) begin
          media[index][w].count++;
          note = $sformatf("media set %0d way %0d", index, w);
          return ADMIT_RTP;
        end
      note = $sformatf("media set %0d", index);
      return UNKNOWN_MEDIA;
    endfunction

    function void stamp(bit [7:0] index, int way, bit [19:0] now, bit activity);
      bit [19:0] late;
      late = now + 20'(now_spread);
      last_late[index][way] = late;
      if (activity)
        activity_late[index][way] = late[19:6];
    endfunction

    function int sip(vfv_sip_scan scan, bit [19:0] now, int burst, int idle_limit);
      bit [31:0] hash;
      bit [7:0]  index;
      bit [23:0] tag;
      int        way;
      dialog_t   entry;
      bit [9:0]  outcome;
      bit        allowed;
      int        next_state;
      int        action;
      int        level;
      int        elapsed;
      int        best_idle;
      int        idle;

      event_media_full   = 0;
      event_dialog_full  = 0;
      event_rate_limited = 0;
      media_updates      = 0;
      note               = "";
      if (burst == 0)
        burst = 1;
      if (scan.malformed)
        return MALFORMED;

      hash  = callid_hash(scan.callid, seed);
      index = hash[7:0];
      tag   = hash[31:8];
      way   = -1;
      for (int w = 3; w >= 0; w--)
        if (dialogs[index][w].valid && dialogs[index][w].tag == tag)
          way = w;

      // new dialog
      if (way < 0) begin
        if (scan.kind != KIND_INVITE) begin
          note = $sformatf("dialog set %0d tag %06h", index, tag);
          return UNKNOWN_DIALOG;
        end
        for (int w = 3; w >= 0; w--)
          if (!dialogs[index][w].valid)
            way = w;
        if (way < 0)
          for (int w = 3; w >= 0; w--)
            if (dialogs[index][w].state == CLOSING)
              way = w;
        if (way < 0) begin
          best_idle = -1;
          for (int w = 0; w < 4; w++) begin
            idle = int'(14'(now[19:6] - dialogs[index][w].activity));
            if (idle >= idle_limit && idle > best_idle) begin
              best_idle = idle;
              way       = w;
            end
          end
        end
        if (way < 0) begin
          event_dialog_full = 1;
          note = $sformatf("dialog set %0d", index);
          return DIALOG_FULL;
        end
        save();
        if (dialogs[index][way].valid) begin
          remove_side(index, way, 0);
          remove_side(index, way, 1);
        end
        dialogs[index][way] = '{valid: 1, tag: tag, state: CALLING, activity: now[19:6],
                                offer_valid: 0, offer_way: 0, offer_index: 0, answer_valid: 0,
                                answer_way: 0, answer_index: 0, tokens: 12'(burst - 1),
                                last: now};
        stamp(index, way, now, 1'b1);
        if (scan.has_sdp && !enter(index, way, 0, scan.addr, scan.port)) begin
          restore();
          media_updates    = 0;
          event_media_full = 1;
          note = $sformatf("media set %0d", media_index(scan.addr, scan.port, seed));
          return MEDIA_FULL;
        end
        note = $sformatf("new dialog set %0d way %0d", index, way);
        return ADMIT_SIP;
      end

      // existing dialog: bucket first
      entry   = dialogs[index][way];
      elapsed = int'(20'(now - entry.last));
      level   = int'(entry.tokens) + elapsed;
      if (level > burst)
        level = burst;
      note = $sformatf("dialog set %0d way %0d %s tokens %0d", index, way,
                       state_name(entry.state), level);
      if (level == 0) begin
        dialogs[index][way].tokens = 0;
        dialogs[index][way].last   = now;
        stamp(index, way, now, 1'b0);
        event_rate_limited = 1;
        return RATE_LIMITED;
      end
      outcome    = table_cell(scan.kind, entry.state);
      allowed    = outcome[9];
      next_state = int'(outcome[8:4]) - 1;
      action     = int'(outcome[3:0]);
      if (!allowed) begin
        dialogs[index][way].tokens = 12'(level - 1);
        dialogs[index][way].last   = now;
        stamp(index, way, now, 1'b0);
        return OUT_OF_STATE;
      end
      save();
      case (action)
        MEDIA_OFFER, MEDIA_ANSWER:
          if (scan.has_sdp && !enter(index, way, action == MEDIA_ANSWER, scan.addr, scan.port)) begin
            restore();
            media_updates    = 0;
            event_media_full = 1;
            return MEDIA_FULL;
          end
        MEDIA_REMOVE: begin
          remove_side(index, way, 0);
          remove_side(index, way, 1);
        end
        default: ;
      endcase
      if (next_state != KEEP)
        dialogs[index][way].state = 3'(next_state);
      dialogs[index][way].activity = now[19:6];
      dialogs[index][way].tokens   = 12'(level - 1);
      dialogs[index][way].last     = now;
      stamp(index, way, now, 1'b1);
      return ADMIT_SIP;
    endfunction

    // one packet, in arrival order; clearing is the caller's
    function int decide(int packet_class, bit runt, bit [31:0] dst_addr, bit [15:0] dst_port,
                        bit [7:0] payload[$], bit [19:0] now, int burst, int idle_limit);
      vfv_sip_scan scan;
      event_media_full   = 0;
      event_dialog_full  = 0;
      event_rate_limited = 0;
      media_updates      = 0;
      note               = "";
      if (packet_class == 0 || packet_class == 3)
        return ADMIT_OTHER;
      if (runt)
        return RUNT;
      if (packet_class == CLASS_RTP)
        return rtp(dst_addr, dst_port);
      scan = new();
      scan.run(payload);
      return sip(scan, now, burst, idle_limit);
    endfunction

    // state of the dialog of a Call-ID, or -1
    function int dialog_state(string text);
      bit [7:0]  bytes[$];
      bit [31:0] hash;
      string_bytes(text, bytes);
      hash = callid_hash(bytes, seed);
      for (int w = 0; w < 4; w++)
        if (dialogs[hash[7:0]][w].valid && dialogs[hash[7:0]][w].tag == hash[31:8])
          return int'(dialogs[hash[7:0]][w].state);
      return -1;
    endfunction

    function int media_free(bit [7:0] index);
      int free;
      free = 0;
      for (int w = 0; w < 4; w++)
        if (!media[index][w].valid)
          free++;
      return free;
    endfunction
  endclass

endpackage
