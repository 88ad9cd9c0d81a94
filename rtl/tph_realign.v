// Realigner. Each payload beat is rotated by the DW offset of the TLP start
// address and merged with the rotated tail of the previous beat, so that
// every beat yields one 64-byte line with its byte enables. When the last
// beat wraps past the offset, its tail leaves as an extra line in the next
// cycle, which the input buffer keeps free. The steering fields come from
// the bank read data for the first line of a TLP and are held for the rest.

module tph_realign (
    input  wire         clk,
    input  wire         reset,

    // Payload beat
    input  wire         payload_valid,
    input  wire         payload_first,
    input  wire         payload_last,
    input  wire         payload_extra,
    input  wire [511:0] payload_data,

    // TLP state
    input  wire [3:0]   shift,
    input  wire [15:0]  start_mask,
    input  wire [15:0]  end_mask,
    input  wire [15:0]  start_dw,
    input  wire [15:0]  end_dw,
    input  wire [3:0]   start_be,
    input  wire [3:0]   end_be,
    input  wire [45:0]  start_line_address,
    input  wire         steer_th,
    input  wire [1:0]   steer_default_target,
    input  wire [1:0]   lookup_bank,

    // Bank read data, bits 4:0 of each bank
    input  wire [19:0]  bank_entries,

    // Allocation
    output reg          alloc_valid,
    output reg  [511:0] alloc_data,
    output reg  [63:0]  alloc_be,
    output reg  [45:0]  alloc_addr,
    output wire [1:0]   alloc_target,
    output wire         alloc_stash_en,
    output wire [1:0]   alloc_level
);

    // Rotate by the DW offset
    wire [511:0] rotate_one = shift[0] ? {payload_data[479:0], payload_data[511:480]} : payload_data;
    wire [511:0] rotate_two = shift[1] ? {rotate_one[447:0], rotate_one[511:448]} : rotate_one;
    wire [511:0] rotate_four = shift[2] ? {rotate_two[383:0], rotate_two[511:384]} : rotate_two;
    wire [511:0] rotated = shift[3] ? {rotate_four[255:0], rotate_four[511:256]} : rotate_four;

    reg [511:0] tail;
    reg         extra_pending;

    wire line_valid = payload_valid | extra_pending;
    wire first_line = payload_valid & payload_first;
    wire last_line = extra_pending | (payload_valid & payload_last & ~payload_extra);

    // Line assembly
    reg [511:0] line_data;
    reg [63:0]  line_be;
    reg [3:0]   low_be;
    reg [3:0]   high_be;
    reg         dw_enabled;
    reg         from_tail;

    integer position;
    integer byte_index;

    always @(*) begin
        for (position = 0; position < 16; position = position + 1) begin
            from_tail = extra_pending | ~start_mask[position];
            dw_enabled = (~first_line | start_mask[position]) & (~last_line | end_mask[position]);
            low_be = (first_line & start_dw[position]) ? start_be : 4'hF;
            high_be = (last_line & end_dw[position]) ? end_be : 4'hF;
            line_be[4*position +: 4] = dw_enabled ? (low_be & high_be) : 4'h0;
            line_data[32*position +: 32] = from_tail ? tail[32*position +: 32] : rotated[32*position +: 32];
        end
        for (byte_index = 0; byte_index < 64; byte_index = byte_index + 1) begin
            if (!line_be[byte_index])
                line_data[8*byte_index +: 8] = 8'd0;
        end
    end

    // Line address, counted within the 4 KB page
    reg  [45:0] next_line_address;
    wire [45:0] line_address = first_line ? start_line_address : next_line_address;

    always @(posedge clk) begin
        if (line_valid)
            next_line_address <= {line_address[45:6], line_address[5:0] + 6'd1};
        if (payload_valid)
            tail <= rotated;
    end

    always @(posedge clk) begin
        if (reset) begin
            extra_pending <= 1'b0;
            alloc_valid <= 1'b0;
        end else begin
            extra_pending <= payload_valid & payload_last & payload_extra;
            alloc_valid <= line_valid;
        end
    end

    always @(posedge clk) begin
        alloc_data <= line_data;
        alloc_be <= line_be;
        alloc_addr <= line_address;
    end

    // Steering decode. The bank data pass through a single AND-OR level.
    // bank_select is one-hot only for the first line of a TLP with TH set,
    // and the fixed fields carry the value for every other line.
    reg [3:0] bank_select;
    reg [1:0] fixed_target;
    reg       fixed_stash_en;
    reg [1:0] fixed_level;
    reg [1:0] held_target;
    reg       held_stash_en;
    reg [1:0] held_level;

    wire [4:0] entry0 = bank_entries[4:0];
    wire [4:0] entry1 = bank_entries[9:5];
    wire [4:0] entry2 = bank_entries[14:10];
    wire [4:0] entry3 = bank_entries[19:15];

    assign alloc_stash_en = (bank_select[0] & entry0[0])
                          | (bank_select[1] & entry1[0])
                          | (bank_select[2] & entry2[0])
                          | (bank_select[3] & entry3[0])
                          | fixed_stash_en;

    assign alloc_target = ({2{bank_select[0]}} & entry0[2:1])
                        | ({2{bank_select[1]}} & entry1[2:1])
                        | ({2{bank_select[2]}} & entry2[2:1])
                        | ({2{bank_select[3]}} & entry3[2:1])
                        | fixed_target;

    assign alloc_level = ({2{bank_select[0] & entry0[0]}} & entry0[4:3])
                       | ({2{bank_select[1] & entry1[0]}} & entry1[4:3])
                       | ({2{bank_select[2] & entry2[0]}} & entry2[4:3])
                       | ({2{bank_select[3] & entry3[0]}} & entry3[4:3])
                       | fixed_level;

    // Later lines take the value of the line ahead of them, which belongs
    // to the same TLP, or the held value after a gap
    wire [1:0] carried_target = alloc_valid ? alloc_target : held_target;
    wire       carried_stash_en = alloc_valid ? alloc_stash_en : held_stash_en;
    wire [1:0] carried_level = alloc_valid ? alloc_level : held_level;

    always @(posedge clk) begin
        if (reset) begin
            bank_select <= 4'd0;
            fixed_target <= 2'd0;
            fixed_stash_en <= 1'b0;
            fixed_level <= 2'd0;
            held_target <= 2'd0;
            held_stash_en <= 1'b0;
            held_level <= 2'd0;
        end else begin
            if (first_line & steer_th) begin
                bank_select <= 4'd1 << lookup_bank;
                fixed_target <= 2'd0;
                fixed_stash_en <= 1'b0;
                fixed_level <= 2'd0;
            end else if (first_line) begin
                bank_select <= 4'd0;
                fixed_target <= steer_default_target;
                fixed_stash_en <= 1'b0;
                fixed_level <= 2'd0;
            end else begin
                bank_select <= 4'd0;
                fixed_target <= carried_target;
                fixed_stash_en <= carried_stash_en;
                fixed_level <= carried_level;
            end
            held_target <= carried_target;
            held_stash_en <= carried_stash_en;
            held_level <= carried_level;
        end
    end

endmodule
