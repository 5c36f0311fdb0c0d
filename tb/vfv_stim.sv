// -----------------------------------------------------------------------------
// tb/vfv_stim.sv       packets and SIP texts for the testbench
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

package vfv_stim_pkg;

  import vfv_ref_pkg::*;

  // ---------------------------------------------------------------------------
  // Packet
  // ---------------------------------------------------------------------------

  class vfv_packet;
    int         id             = 0;
    string      label          = "";
    bit [7:0]   bytes[$];
    bit         null_byte[int];
    bit [112:0] user           = '0;
    int         gap            = 0;
    int         valid_gaps     = 0;
    int         expect_reason  = -1;

    // filled at the ingress
    longint     first_cycle    = -1;
    longint     last_cycle     = -1;
    int         accepted_beats = 0;
    bit [19:0]  now            = '0;
    int         now_spread     = 0;
    int         burst          = 16;
    int         idle_limit     = 16'h3fff;
    bit         limit_either   = 1'b0;
    bit         cut            = 1'b0;
    bit         rtp_measure    = 1'b0;
    bit         sip_measure    = 1'b0;

    // filled at the verdict beat
    bit         decided        = 1'b0;
    int         reason         = -1;
    longint     verdict_cycle  = 0;
    longint     egress_beats   = 0;

    function new();
    endfunction

    function int beats();
      return (bytes.size() + 31) / 32;
    endfunction

    function int packet_class();
      return int'(user[105:104]);
    endfunction

    function int offset();
      return int'(user[112:106]);
    endfunction

    function bit [31:0] dst_addr();
      return user[63:32];
    endfunction

    function bit [15:0] dst_port();
      return user[95:80];
    endfunction

    function bit runt();
      return beats() == 1;
    endfunction

    function int verdict_beat();
      return (packet_class() == CLASS_SIP && !runt()) ? beats() - 1 : 0;
    endfunction

    function bit [255:0] data(int beat);
      bit [255:0] value;
      value = '0;
      for (int i = 0; i < 32; i++)
        if (32 * beat + i < bytes.size())
          value[8*i +: 8] = bytes[32 * beat + i];
      return value;
    endfunction

    function bit [31:0] keep(int beat);
      bit [31:0] value;
      value = '0;
      for (int i = 0; i < 32; i++)
        if (32 * beat + i < bytes.size() && !null_byte.exists(32 * beat + i))
          value[i] = 1'b1;
      return value;
    endfunction

    function void payload(ref bit [7:0] text[$]);
      sip_text(bytes, null_byte, offset(), text);
    endfunction

    // count null bytes of any data before payload byte position, or after the
    // last byte when position is the payload length
    function void insert_null(int position, int count, bit [7:0] fill[$]);
      bit [7:0] kept[$];
      bit       marks[int];
      int       at;
      at = offset() + position;
      for (int i = 0; i <= bytes.size(); i++) begin
        if (i == at)
          for (int k = 0; k < count; k++) begin
            marks[kept.size()] = 1'b1;
            kept.push_back(fill[k % fill.size()]);
          end
        if (i < bytes.size()) begin
          if (null_byte.exists(i))
            marks[kept.size()] = 1'b1;
          kept.push_back(bytes[i]);
        end
      end
      bytes     = kept;
      null_byte = marks;
    endfunction

    function string describe();
      return $sformatf("packet %0d (%s, class %0d, %0d bytes, %0d beats)", id, label,
                       packet_class(), bytes.size(), beats());
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Header fields
  // ---------------------------------------------------------------------------

  function automatic bit [112:0] header(bit [31:0] src_addr, bit [31:0] dst_addr,
                                        bit [15:0] src_port, bit [15:0] dst_port,
                                        int packet_class, int offset);
    bit [112:0] user;
    user           = '0;
    user[31:0]     = src_addr;
    user[63:32]    = dst_addr;
    user[79:64]    = src_port;
    user[95:80]    = dst_port;
    user[103:96]   = 8'd17;
    user[105:104]  = 2'(packet_class);
    user[112:106]  = 7'(offset);
    return user;
  endfunction

  function automatic string dotted(bit [31:0] addr);
    return $sformatf("%0d.%0d.%0d.%0d", addr[31:24], addr[23:16], addr[15:8], addr[7:0]);
  endfunction

  // ---------------------------------------------------------------------------
  // SIP texts
  // ---------------------------------------------------------------------------

  string case_dir = "tests/cases";
  string case_text [string];

  function automatic string load_case(string name);
    int    file;
    int    c;
    string text;
    if (case_text.exists(name))
      return case_text[name];
    file = $fopen({case_dir, "/", name}, "r");
    if (file == 0) begin
      $error("cannot open %s/%s", case_dir, name);
      return "";
    end
    text = "";
    c = $fgetc(file);
    while (c >= 0) begin
      text = {text, string'(8'(c))};
      c = $fgetc(file);
    end
    $fclose(file);
    case_text[name] = text;
    return text;
  endfunction

  // Replaces the tokens of a case text, and turns every LF that has no CR before
  // it into CR LF because the cases are kept with plain line ends. Token values
  // are copied as given, so LINES may carry a lone CR or LF.
  function automatic void fill_case(string name, string callid, bit [31:0] addr, bit [15:0] port,
                                    int pad, string lines, ref bit [7:0] text[$]);
    string source;
    string token;
    string value;
    int    i;
    int    j;
    source = load_case(name);
    text.delete();
    i = 0;
    while (i < source.len()) begin
      if (source[i] == "@") begin
        j = i + 1;
        while (j < source.len() && source[j] != "@" && j - i < 12)
          j++;
        if (j < source.len() && source[j] == "@") begin
          token = source.substr(i + 1, j - 1);
          value = "";
          if (token == "CALLID")
            value = callid;
          else if (token == "ADDR")
            value = dotted(addr);
          else if (token == "PORT")
            value = $sformatf("%0d", port);
          else if (token == "LINES")
            value = lines;
          else if (token == "PAD") begin
            for (int k = 0; k < pad; k++)
              value = {value, "x"};
          end else
            token = "";
          if (token != "") begin
            for (int k = 0; k < value.len(); k++)
              text.push_back(value[k]);
            i = j + 1;
            continue;
          end
        end
      end
      if (source[i] == 8'h0a && (text.size() == 0 || text[text.size() - 1] != 8'h0d))
        text.push_back(8'h0d);
      text.push_back(source[i]);
      i++;
    end
  endfunction

endpackage
