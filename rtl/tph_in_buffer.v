// Inbound TLP buffer. Every beat is registered beside the west pins, then
// either released at once or kept in a four-entry FIFO. The FIFO head frames
// TLPs by their length, drops malformed, poisoned and zero-length TLPs and
// orphan beats, and releases a beat to decode only when the free-entry count
// covers the lines that the beat produces. tlp_ready comes from a flop and
// follows FIFO space, with single-cycle drops that make room for a
// realigner's extra line and for a steering-table access from APB.

module tph_in_buffer #(
    parameter TRACKER_DEPTH = 120
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         reset_ports,

    // TLP bus
    input  wire         tlp_valid,
    output wire         tlp_ready,
    input  wire         tlp_sop,
    input  wire [127:0] tlp_hdr,
    input  wire [511:0] tlp_data,

    // Entry returns and table slots
    input  wire         entry_free,
    input  wire         table_request,

    // Released beat
    output reg          beat_valid,
    output reg          beat_first,
    output reg          beat_last,
    output reg          beat_extra,
    output reg  [49:0]  beat_address,
    output reg  [9:0]   beat_length,
    output reg  [3:0]   beat_first_be,
    output reg  [3:0]   beat_last_be,
    output reg          beat_th,
    output reg  [1:0]   beat_ph,
    output reg  [7:0]   beat_st,
    output reg  [511:0] beat_data,

    // Drop events
    output reg          event_malformed,
    output reg          event_poisoned,
    output reg          event_zero_length,
    output reg          event_orphan_beat
);

    localparam HEADER_WIDTH = 79;
    localparam BEAT_WIDTH = HEADER_WIDTH + 512;

    localparam DROP_NONE = 2'd0;
    localparam DROP_MALFORMED = 2'd1;
    localparam DROP_POISONED = 2'd2;
    localparam DROP_ZERO_LENGTH = 2'd3;

    // Input register, loaded every cycle with no logic in front. Header
    // bits that the unit never reads are not kept.
    reg         input_offered;
    reg         input_ready;
    reg         input_sop;
    reg [7:0]   fmt_type;
    reg         th;
    reg         poisoned;
    reg [9:0]   length;
    reg [15:0]  st_be;
    reg [63:0]  address_dws;
    reg [511:0] input_data;

    always @(posedge clk) begin
        input_offered <= tlp_valid;
        input_ready <= tlp_ready;
        input_sop <= tlp_sop;
        fmt_type <= tlp_hdr[31:24];
        th <= tlp_hdr[16];
        poisoned <= tlp_hdr[14];
        length <= tlp_hdr[9:0];
        st_be <= tlp_hdr[47:32];
        address_dws <= tlp_hdr[127:64];
        input_data <= tlp_data;
    end

    wire input_valid = input_offered & input_ready;

    // Header fields
    wire [2:0]  fmt = fmt_type[7:5];
    wire [4:0]  tlp_type = fmt_type[4:0];
    wire [7:0]  st = st_be[15:8];
    wire [3:0]  last_be = st_be[7:4];
    wire [3:0]  first_be = st_be[3:0];
    wire        four_dw = fmt[0];
    wire [31:0] address_dw = four_dw ? address_dws[63:32] : address_dws[31:0];
    wire [19:0] address_high = four_dw ? address_dws[19:0] : 20'd0;
    wire [1:0]  ph = address_dw[1:0];
    wire [49:0] address = {address_high, address_dw[31:2]};

    // Drop checks, in the order of precedence
    wire [9:0]  length_less_one = length - 10'd1;
    wire        single_dw = (length == 10'd1);
    wire        bad_format = (fmt != 3'b010) & (fmt != 3'b011);
    wire        bad_type = (tlp_type != 5'd0);
    wire        bad_address = four_dw & (address_dws[31:20] != 12'd0);
    wire        crosses_page = ({1'b0, address_dw[11:2]} + {1'b0, length_less_one}) > 11'd1023;
    wire        bad_single_be = single_dw & (last_be != 4'd0);
    wire        bad_multiple_be = ~single_dw & ((first_be == 4'd0) | (last_be == 4'd0));
    wire        malformed = bad_format | bad_type | bad_address | crosses_page | bad_single_be | bad_multiple_be;
    wire        zero_length = single_dw & (first_be == 4'd0);

    reg [1:0] drop_kind;

    always @(*) begin
        if (malformed)
            drop_kind = DROP_MALFORMED;
        else if (poisoned)
            drop_kind = DROP_POISONED;
        else if (zero_length)
            drop_kind = DROP_ZERO_LENGTH;
        else
            drop_kind = DROP_NONE;
    end

    // An extra line follows the last beat when the payload end wraps past
    // the offset, since the lines then outnumber the beats
    wire       extra = ({1'b0, address_dw[5:2]} + {1'b0, length_less_one[3:0]}) > 5'd15;
    wire [5:0] beats_less_one = length_less_one[9:4];

    wire [HEADER_WIDTH-1:0] input_header = {st, ph, th, last_be, first_be, length, address};
    wire [BEAT_WIDTH-1:0]   input_beat = {input_header, input_data};
    wire [9:0]              input_control = {input_sop, drop_kind, extra, beats_less_one};

    // FIFO storage
    reg [BEAT_WIDTH-1:0] beat_storage [0:3];
    reg [9:0]            control_storage [0:3];
    reg [1:0]            write_pointer;
    reg [1:0]            read_pointer;
    reg [2:0]            stored;

    // The head's control fields are selected by copies of the FIFO state,
    // so that the release decision does not wait behind the buffer tree of
    // the 600-bit head multiplexer
    reg [1:0] control_pointer;
    reg       control_stored;

    wire                  storage_empty = (stored == 3'd0);
    wire [BEAT_WIDTH-1:0] head_beat = storage_empty ? input_beat : beat_storage[read_pointer];
    wire [9:0]            head_control = control_stored ? control_storage[control_pointer] : input_control;
    wire                  head_valid = control_stored | input_valid;

    // Head entry fields
    wire [511:0]            head_data = head_beat[511:0];
    wire [HEADER_WIDTH-1:0] head_header = head_beat[BEAT_WIDTH-1:512];
    wire [5:0]              head_beats_less_one = head_control[5:0];
    wire                    head_extra = head_control[6];
    wire [1:0]              head_drop_kind = head_control[8:7];
    wire                    head_sop = head_control[9];

    // Open TLP state
    reg [5:0] remaining;
    reg       dropping;
    reg       open_extra;
    reg       bubble;

    wire tlp_open = (remaining != 6'd0);
    wire head_first = ~tlp_open & head_sop;
    wire head_orphan = ~tlp_open & ~head_sop;
    wire head_last = tlp_open ? (remaining == 6'd1) : (head_beats_less_one == 6'd0);
    wire head_dropped = tlp_open ? dropping : (head_drop_kind != DROP_NONE);
    wire head_tlp_extra = tlp_open ? open_extra : head_extra;
    wire head_discard = head_orphan | head_dropped;
    wire head_two_lines = ~head_discard & head_last & head_tlp_extra;

    // Free-entry count
    reg  [7:0] free_count;
    reg        free_returned;

    wire free_one = (free_count != 8'd0);
    wire free_two = (free_count[7:1] != 7'd0);
    wire count_covers = head_discard | (head_two_lines ? free_two : free_one);
    wire head_go = head_valid & ~bubble & count_covers;
    wire head_wait = head_valid & ~bubble & ~count_covers;
    wire head_release = head_go & ~head_discard;

    // Candidate counts are formed ahead of the release decision, which only
    // selects among them, to keep the decision off the adder
    wire [7:0] count_kept = free_count + {7'd0, free_returned};
    wire [7:0] count_less_one = count_kept - 8'd1;
    wire [7:0] count_less_two = count_kept - 8'd2;

    always @(posedge clk) begin
        if (reset) begin
            free_returned <= 1'b0;
            free_count <= TRACKER_DEPTH[7:0];
        end else begin
            free_returned <= entry_free;
            if (head_release & head_two_lines)
                free_count <= count_less_two;
            else if (head_release)
                free_count <= count_less_one;
            else
                free_count <= count_kept;
        end
    end

    // Framing
    always @(posedge clk) begin
        if (reset) begin
            remaining <= 6'd0;
            dropping <= 1'b0;
            open_extra <= 1'b0;
            bubble <= 1'b0;
        end else begin
            if (head_go & tlp_open)
                remaining <= remaining - 6'd1;
            else if (head_go & head_first) begin
                remaining <= head_beats_less_one;
                dropping <= head_dropped;
                open_extra <= head_extra;
            end
            bubble <= head_release & head_two_lines;
        end
    end

    // FIFO pointers
    wire       pop = head_go & control_stored;
    wire       push = input_valid & ~(~control_stored & head_go);
    wire [2:0] stored_next = stored + {2'd0, push} - {2'd0, pop};

    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            control_pointer <= 2'd0;
            stored <= 3'd0;
            control_stored <= 1'b0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 2'd1;
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
                control_pointer <= control_pointer + 2'd1;
            end
            stored <= stored_next;
            control_stored <= (stored_next != 3'd0);
        end
    end

    // Every arriving beat is written at the write pointer, which is always
    // a free entry, and only the pointer waits for the release decision.
    // This keeps the decision off the enables of the storage flops.
    always @(posedge clk) begin
        if (input_valid) begin
            beat_storage[write_pointer] <= input_beat;
            control_storage[write_pointer] <= input_control;
        end
    end

    // Release register
    always @(posedge clk) begin
        if (reset)
            beat_valid <= 1'b0;
        else
            beat_valid <= head_release;
    end

    always @(posedge clk) begin
        beat_first <= head_first;
        beat_last <= head_last;
        beat_extra <= head_tlp_extra;
        {beat_st, beat_ph, beat_th, beat_last_be, beat_first_be, beat_length, beat_address} <= head_header;
        beat_data <= head_data;
    end

    // Drop counts
    always @(posedge clk) begin
        if (reset) begin
            event_malformed <= 1'b0;
            event_poisoned <= 1'b0;
            event_zero_length <= 1'b0;
            event_orphan_beat <= 1'b0;
        end else begin
            event_malformed <= head_go & head_first & (head_drop_kind == DROP_MALFORMED);
            event_poisoned <= head_go & head_first & (head_drop_kind == DROP_POISONED);
            event_zero_length <= head_go & head_first & (head_drop_kind == DROP_ZERO_LENGTH);
            event_orphan_beat <= head_go & head_orphan;
        end
    end

    // Ready drops. The extra-line drop is taken when the last beat leaves,
    // so its hole reaches the head one cycle after the bubble and the one
    // beat that waited through the bubble leaves in it. An earlier drop
    // would be lost whenever the root port delays the last beat.
    wire extra_drop = head_release & head_two_lines;

    reg  slot_made;
    wire slot_drop = table_request & ~slot_made & storage_empty;

    // Drops that fall in one cycle make a single hole and leave one beat
    // stored behind. One more drop, taken while a beat is both stored and
    // arriving, clears it and costs no line.
    wire backlog_drop = ~storage_empty & input_valid & tlp_ready;

    // After a wait on entries, ready stays low until the FIFO is empty, so
    // that no standing backlog adds to the request latency
    reg drain;

    always @(posedge clk) begin
        if (reset) begin
            slot_made <= 1'b0;
            drain <= 1'b0;
        end else begin
            slot_made <= table_request & (slot_made | slot_drop);
            drain <= head_wait | (drain & ~storage_empty);
        end
    end

    // Ready rises only while the stored beats, the arriving beat and the
    // beat that may be taken now number three or fewer, so the four
    // entries cannot overflow however long the head waits
    wire [2:0] space_used = stored + {2'd0, input_valid} + {2'd0, tlp_ready};
    wire       space_free = (space_used <= 3'd3);
    reg        ready;

    always @(posedge clk) begin
        if (reset_ports)
            ready <= 1'b0;
        else
            ready <= space_free & ~extra_drop & ~slot_drop & ~backlog_drop & ~head_wait & ~drain;
    end

    assign tlp_ready = ready;

endmodule
