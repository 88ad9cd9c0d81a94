// Reference model of Beamish-TPH: TLP framing, drop rules, line split and steering
package tph_ref_pkg;

  // Must equal the RTL's default TRACKER_DEPTH
  localparam int TRACKER_DEPTH = 120;
  localparam int TXNID_COUNT = 128;
  localparam int MAX_TLP_DW = 1024;

  localparam bit [1:0] RSP_DBID = 2'd1;
  localparam bit [1:0] RSP_COMP = 2'd2;
  localparam bit [1:0] RSP_COMPDBID = 2'd3;

  localparam bit [12:0] ADDR_CTRL = 13'h1000;
  localparam bit [12:0] ADDR_STATUS = 13'h1004;
  localparam bit [12:0] ADDR_MALFORMED = 13'h1008;
  localparam bit [12:0] ADDR_POISONED = 13'h100C;
  localparam bit [12:0] ADDR_ZERO_LENGTH = 13'h1010;
  localparam bit [12:0] ADDR_ORPHAN = 13'h1014;
  localparam bit [12:0] ADDR_STALE = 13'h1018;
  localparam bit [12:0] ADDR_HAZARD = 13'h101C;
  localparam bit [12:0] ADDR_ID = 13'h1020;
  localparam bit [31:0] ID_VALUE = 32'h5450_4801;

  typedef enum int {
    KEEP,
    DROP_MALFORMED,
    DROP_POISONED,
    DROP_ZERO_LENGTH
  } verdict_t;

  typedef struct {
    bit [2:0] fmt;
    bit [4:0] kind;
    bit th;
    bit ep;
    int length;
    bit [7:0] st;
    bit [3:0] last_be;
    bit [3:0] first_be;
    bit [63:0] addr;
    bit [1:0] ph;
  } header_t;

  typedef struct {
    bit [1:0] target;
    bit stash;
    bit [1:0] level;
  } steer_t;

  // One line as it must leave on the mesh
  typedef struct {
    bit [45:0] addr;
    bit [63:0] be;
    bit [511:0] data;
    int tlp;
  } line_t;

  // Header fields
  function automatic header_t decode_header(bit [127:0] hdr);
    header_t h;
    bit [31:0] dw0;
    bit [31:0] dw1;
    bit [31:0] dw2;
    bit [31:0] dw3;
    dw0 = hdr[31:0];
    dw1 = hdr[63:32];
    dw2 = hdr[95:64];
    dw3 = hdr[127:96];
    h.fmt = dw0[31:29];
    h.kind = dw0[28:24];
    h.th = dw0[16];
    h.ep = dw0[14];
    h.length = (dw0[9:0] == 10'd0) ? MAX_TLP_DW : int'(dw0[9:0]);
    h.st = dw1[15:8];
    h.last_be = dw1[7:4];
    h.first_be = dw1[3:0];
    if (h.fmt == 3'b011) begin
      h.addr = {dw2, dw3[31:2], 2'b00};
      h.ph = dw3[1:0];
    end else begin
      h.addr = {32'd0, dw2[31:2], 2'b00};
      h.ph = dw2[1:0];
    end
    return h;
  endfunction

  function automatic bit [127:0] encode_header(header_t h);
    bit [31:0] dw0;
    bit [31:0] dw1;
    bit [31:0] dw2;
    bit [31:0] dw3;
    dw0 = 32'd0;
    dw0[31:29] = h.fmt;
    dw0[28:24] = h.kind;
    dw0[16] = h.th;
    dw0[14] = h.ep;
    dw0[9:0] = (h.length >= MAX_TLP_DW) ? 10'd0 : 10'(h.length);
    dw1 = {16'd0, h.st, h.last_be, h.first_be};
    if (h.fmt == 3'b011) begin
      dw2 = h.addr[63:32];
      dw3 = {h.addr[31:2], h.ph};
    end else begin
      dw2 = {h.addr[31:2], h.ph};
      dw3 = 32'd0;
    end
    return {dw3, dw2, dw1, dw0};
  endfunction

  // Drop rules, in the order in which they are counted
  function automatic verdict_t classify(header_t h);
    int end_dw;
    bit malformed;
    end_dw = int'(h.addr[11:2]) + h.length;
    malformed = 1'b0;
    if (h.fmt != 3'b010 && h.fmt != 3'b011)
      malformed = 1'b1;
    if (h.kind != 5'd0)
      malformed = 1'b1;
    if (h.fmt == 3'b011 && h.addr[63:52] != 12'd0)
      malformed = 1'b1;
    if (end_dw > 1024)
      malformed = 1'b1;
    if (h.length == 1 && h.last_be != 4'd0)
      malformed = 1'b1;
    if (h.length >= 2 && (h.first_be == 4'd0 || h.last_be == 4'd0))
      malformed = 1'b1;
    if (malformed)
      return DROP_MALFORMED;
    if (h.ep)
      return DROP_POISONED;
    if (h.length == 1 && h.first_be == 4'd0)
      return DROP_ZERO_LENGTH;
    return KEEP;
  endfunction

  function automatic int beat_count(header_t h);
    return (h.length + 15) / 16;
  endfunction

  function automatic int line_count(header_t h);
    return (int'(h.addr[5:2]) + h.length + 15) / 16;
  endfunction

  // Hazard signature: low seven line-address bits pass, the rest fold into 17
  function automatic bit [23:0] signature(bit [45:0] line_addr);
    bit [16:0] fold;
    fold = line_addr[23:7] ^ line_addr[40:24] ^ {12'd0, line_addr[45:41]};
    return {fold, line_addr[6:0]};
  endfunction

  function automatic bit [1:0] opcode_of(bit stash, bit [63:0] be);
    return {stash, &be};
  endfunction

  function automatic steer_t steer_of(bit th, bit [31:0] entry, bit [1:0] default_target);
    steer_t s;
    if (th) begin
      s.target = entry[2:1];
      s.stash = entry[0];
      // The port shows level zero on a write without stash
      s.level = entry[0] ? entry[4:3] : 2'd0;
    end else begin
      s.target = default_target;
      s.stash = 1'b0;
      s.level = 2'd0;
    end
    return s;
  endfunction

  function automatic int table_index(bit [7:0] st, bit [1:0] ph);
    return int'({st, ph});
  endfunction

  // Byte enables of payload DW p of a TLP
  function automatic bit [3:0] dw_enables(header_t h, int p);
    if (p == 0)
      return h.first_be;
    if (p == h.length - 1)
      return h.last_be;
    return 4'hF;
  endfunction

  // Framing and line assembly, fed with every accepted beat
  class tph_ref_model;
    bit open;
    int beats_left;
    int beat_number;
    header_t head;
    verdict_t verdict;
    bit [31:0] payload[MAX_TLP_DW];
    int lines_total;
    int lines_done;
    int tlp_serial;

    int malformed_count;
    int poisoned_count;
    int zero_length_count;
    int orphan_count;

    // Output of the last accept_beat call
    line_t completed[$];
    bit started;

    function new();
      reset();
      tlp_serial = 0;
    endfunction

    function void reset();
      open = 1'b0;
      beats_left = 0;
      beat_number = 0;
      lines_total = 0;
      lines_done = 0;
      malformed_count = 0;
      poisoned_count = 0;
      zero_length_count = 0;
      orphan_count = 0;
      completed.delete();
      started = 1'b0;
    endfunction

    function void count_drop(verdict_t v);
      case (v)
        DROP_MALFORMED: malformed_count++;
        DROP_POISONED: poisoned_count++;
        DROP_ZERO_LENGTH: zero_length_count++;
        default: ;
      endcase
    endfunction

    // Last payload DW that falls into line j of the open TLP
    function int last_dw_of_line(int j);
      int first_line_dw;
      int last;
      first_line_dw = -int'(head.addr[5:2]);
      last = first_line_dw + 16 * (j + 1) - 1;
      if (last > head.length - 1)
        last = head.length - 1;
      return last;
    endfunction

    function line_t build_line(int j);
      line_t l;
      bit [63:0] base;
      bit [63:0] byte_addr;
      int p;
      int k;
      bit [3:0] enables;
      base = {head.addr[63:2], 2'b00};
      l.addr = 46'(base[51:6] + 46'(j));
      l.be = 64'd0;
      l.data = 512'd0;
      l.tlp = tlp_serial;
      for (int b = 0; b < 64; b += 4) begin
        byte_addr = {l.addr, 6'd0} + 64'(b);
        if (byte_addr < base)
          continue;
        p = int'((byte_addr - base) >> 2);
        if (p >= head.length)
          continue;
        enables = dw_enables(head, p);
        for (k = 0; k < 4; k++) begin
          if (enables[k]) begin
            l.be[b + k] = 1'b1;
            l.data[8 * (b + k) +: 8] = payload[p][8 * k +: 8];
          end
        end
      end
      return l;
    endfunction

    // started is set when the beat opens a TLP; lines that it completes land in completed
    function void accept_beat(bit sop, bit [127:0] hdr, bit [511:0] data);
      int first_dw;
      completed.delete();
      started = 1'b0;
      if (!open) begin
        if (!sop) begin
          orphan_count++;
          return;
        end
        head = decode_header(hdr);
        verdict = classify(head);
        count_drop(verdict);
        tlp_serial++;
        started = 1'b1;
        open = 1'b1;
        beats_left = beat_count(head);
        beat_number = 0;
        lines_total = (verdict == KEEP) ? line_count(head) : 0;
        lines_done = 0;
      end

      // Payload of this beat
      first_dw = 16 * beat_number;
      for (int i = 0; i < 16; i++) begin
        if (first_dw + i < head.length)
          payload[first_dw + i] = data[32 * i +: 32];
      end

      // Lines whose last DW has arrived
      while (lines_done < lines_total && last_dw_of_line(lines_done) < first_dw + 16) begin
        completed.push_back(build_line(lines_done));
        lines_done++;
      end

      beat_number++;
      beats_left--;
      if (beats_left == 0)
        open = 1'b0;
    endfunction
  endclass

endpackage
