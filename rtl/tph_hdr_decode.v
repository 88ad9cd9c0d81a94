// Header decode. At the first beat of a TLP the header is turned into the
// state that the realigner and the steering lookup need for the whole TLP
// (DW shift, edge masks and byte enables, first line address, steering index
// and the default target of that moment). Later beats pass through with
// their data, and the TLP state holds until the next first beat.

module tph_hdr_decode (
    input  wire         clk,
    input  wire         reset,

    // Released beat
    input  wire         beat_valid,
    input  wire         beat_first,
    input  wire         beat_last,
    input  wire         beat_extra,
    input  wire [49:0]  beat_address,
    input  wire [9:0]   beat_length,
    input  wire [3:0]   beat_first_be,
    input  wire [3:0]   beat_last_be,
    input  wire         beat_th,
    input  wire [1:0]   beat_ph,
    input  wire [7:0]   beat_st,
    input  wire [511:0] beat_data,
    input  wire [1:0]   default_target,

    // Payload beat
    output reg          payload_valid,
    output reg          payload_first,
    output reg          payload_last,
    output reg          payload_extra,
    output reg  [511:0] payload_data,

    // TLP state
    output reg  [3:0]   shift,
    output reg  [15:0]  start_mask,
    output reg  [15:0]  end_mask,
    output reg  [15:0]  start_dw,
    output reg  [15:0]  end_dw,
    output reg  [3:0]   start_be,
    output reg  [3:0]   end_be,
    output reg  [45:0]  start_line_address,
    output reg          steer_th,
    output reg  [1:0]   steer_default_target,

    // Steering lookup
    output reg          lookup_valid,
    output reg  [1:0]   lookup_bank,
    output reg  [7:0]   lookup_row
);

    wire       start_tlp = beat_valid & beat_first;
    wire [3:0] offset = beat_address[3:0];
    wire [3:0] last_position = offset + beat_length[3:0] - 4'd1;
    wire       single_dw = (beat_length == 10'd1);

    // DW masks of the first and last line
    reg [15:0] start_mask_next;
    reg [15:0] end_mask_next;
    reg [15:0] start_dw_next;
    reg [15:0] end_dw_next;

    integer position;

    always @(*) begin
        for (position = 0; position < 16; position = position + 1) begin
            start_mask_next[position] = (position[3:0] >= offset);
            end_mask_next[position] = (position[3:0] <= last_position);
            start_dw_next[position] = (position[3:0] == offset);
            end_dw_next[position] = (position[3:0] == last_position);
        end
    end

    // Beat registers
    always @(posedge clk) begin
        if (reset) begin
            payload_valid <= 1'b0;
            lookup_valid <= 1'b0;
        end else begin
            payload_valid <= beat_valid;
            lookup_valid <= start_tlp & beat_th;
        end
    end

    always @(posedge clk) begin
        payload_first <= beat_first;
        payload_last <= beat_last;
        payload_extra <= beat_last & beat_extra;
        payload_data <= beat_data;
    end

    // TLP state, taken once at the first beat. A one-DW TLP uses its first
    // byte enables alone, so its last ones are forced on.
    always @(posedge clk) begin
        if (start_tlp) begin
            shift <= offset;
            start_mask <= start_mask_next;
            end_mask <= end_mask_next;
            start_dw <= start_dw_next;
            end_dw <= end_dw_next;
            start_be <= beat_first_be;
            end_be <= single_dw ? 4'hF : beat_last_be;
            start_line_address <= beat_address[49:4];
            steer_th <= beat_th;
            steer_default_target <= default_target;
            lookup_bank <= beat_st[1:0];
            lookup_row <= {beat_st[7:2], beat_ph};
        end
    end

endmodule
