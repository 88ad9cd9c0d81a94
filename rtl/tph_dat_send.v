// Data send picks, in each cycle that a data credit is held, the oldest entry that has its
// DBID and has not sent its data, and reads that line from the data and byte-enable macros.
// The search runs over the tracker's status bits in groups of eight, once over the entries
// at or after the retire pointer and once over the whole ring, and the first search wins
// when it finds one. The pointer's decode and the last pick are kept in registers, so the
// search starts from flops and ends at the macros' read address.

module tph_dat_send #(
    parameter TRACKER_DEPTH = 120
) (
    input                          clk,
    input                          reset,
    input                          reset_ports,
    input                          link_up,

    input      [TRACKER_DEPTH-1:0] entry_live,
    input      [TRACKER_DEPTH-1:0] entry_dbid,
    input      [TRACKER_DEPTH-1:0] entry_sent,
    input                          retire_valid,
    input      [6:0]               retire_txnid,

    output                         line_read_enable,
    output     [6:0]               line_read_address,
    input      [511:0]             line_read_data,
    input      [63:0]              line_read_be,

    output reg                     sent_valid,
    output reg [6:0]               sent_txnid,

    input                          mesh_dat_crd,
    output reg                     mesh_dat_valid,
    output reg [6:0]               mesh_dat_txnid,
    output reg [511:0]             mesh_dat_data,
    output reg [63:0]              mesh_dat_be
);

    localparam GROUPS = (TRACKER_DEPTH + 7) / 8;
    localparam SLOTS = 8 * GROUPS;
    localparam [6:0] LAST_ENTRY = TRACKER_DEPTH[6:0] - 7'd1;

    genvar g;
    genvar s;
    genvar b;
    genvar k;

    // Retire pointer after this cycle
    wire [6:0] retire_step = (retire_txnid == LAST_ENTRY) ? 7'd0 : retire_txnid + 7'd1;
    wire [6:0] retire_next = retire_valid ? retire_step : retire_txnid;

    // Decoded from the pointer's next value, so these registers follow the retire pointer
    // in every cycle without a decode in front of the search.
    reg  [GROUPS-1:0] later_group;
    reg  [GROUPS-1:0] pointer_group;
    reg  [7:0]        pointer_slots;
    wire [GROUPS-1:0] later_group_next;
    wire [GROUPS-1:0] pointer_group_next;
    wire [7:0]        pointer_slots_next;

    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : pointer_decode
            localparam [3:0] GROUP = g;
            assign pointer_group_next[g] = retire_next[6:3] == GROUP;
            if (g == 0) begin : first_group
                assign later_group_next[g] = 1'b0;
            end else begin : other_group
                assign later_group_next[g] = retire_next[6:3] < GROUP;
            end
        end
        for (s = 0; s < 8; s = s + 1) begin : slot_decode
            localparam [2:0] SLOT = s;
            if (s == 7) begin : last_slot
                assign pointer_slots_next[s] = 1'b1;
            end else begin : other_slot
                assign pointer_slots_next[s] = retire_next[2:0] <= SLOT;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            later_group <= {{(GROUPS - 1){1'b1}}, 1'b0};
            pointer_group <= {{(GROUPS - 1){1'b0}}, 1'b1};
            pointer_slots <= 8'hff;
        end else begin
            later_group <= later_group_next;
            pointer_group <= pointer_group_next;
            pointer_slots <= pointer_slots_next;
        end
    end

    // Last pick, held out of the search until the tracker marks it sent
    reg [GROUPS-1:0] picked_group;
    reg [7:0]        picked_slot;

    // Candidates, with the ring padded to whole groups
    wire [SLOTS-1:0] pending;
    wire [SLOTS-1:0] pending_older;

    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : candidate_group
            for (s = 0; s < 8; s = s + 1) begin : slot
                if (8 * g + s < TRACKER_DEPTH) begin : used
                    wire waiting = entry_live[8*g + s] & entry_dbid[8*g + s] & ~entry_sent[8*g + s];
                    wire recent = picked_group[g] & picked_slot[s];
                    wire older = later_group[g] | (pointer_group[g] & pointer_slots[s]);
                    assign pending[8*g + s] = waiting & ~recent;
                    assign pending_older[8*g + s] = waiting & ~recent & older;
                end else begin : unused
                    assign pending[8*g + s] = 1'b0;
                    assign pending_older[8*g + s] = 1'b0;
                end
            end
        end
    endgenerate

    // Two find-first searches, older entries first
    wire [2*SLOTS-1:0]  search_in = {pending, pending_older};
    wire [1:0]          search_hit;
    wire [2*GROUPS-1:0] search_group;
    wire [13:0]         search_index;

    generate
        for (k = 0; k < 2; k = k + 1) begin : search
            wire [SLOTS-1:0]    candidate = search_in[SLOTS*k +: SLOTS];
            wire [GROUPS-1:0]   group_any;
            wire [GROUPS-1:0]   group_first;
            wire [3*GROUPS-1:0] slot_code;

            // First slot within each group
            for (g = 0; g < GROUPS; g = g + 1) begin : group
                wire [7:0] bits = candidate[8*g +: 8];
                wire [7:1] first;

                assign group_any[g] = |bits;
                for (s = 1; s < 8; s = s + 1) begin : slot
                    assign first[s] = bits[s] & ~(|bits[s-1:0]);
                end

                assign slot_code[3*g] = first[1] | first[3] | first[5] | first[7];
                assign slot_code[3*g + 1] = first[2] | first[3] | first[6] | first[7];
                assign slot_code[3*g + 2] = first[4] | first[5] | first[6] | first[7];
            end

            // First group
            assign group_first[0] = group_any[0];
            for (g = 1; g < GROUPS; g = g + 1) begin : group_order
                assign group_first[g] = group_any[g] & ~(|group_any[g-1:0]);
            end

            // Index of the first candidate
            wire [6:0] index;

            for (b = 0; b < 4; b = b + 1) begin : group_bit
                wire [GROUPS-1:0] column;
                for (g = 0; g < GROUPS; g = g + 1) begin : group
                    localparam [3:0] GROUP = g;
                    assign column[g] = group_first[g] & GROUP[b];
                end
                assign index[3 + b] = |column;
            end

            for (b = 0; b < 3; b = b + 1) begin : slot_bit
                wire [GROUPS-1:0] column;
                for (g = 0; g < GROUPS; g = g + 1) begin : group
                    assign column[g] = group_first[g] & slot_code[3*g + b];
                end
                assign index[b] = |column;
            end

            assign search_hit[k] = |group_any;
            assign search_group[GROUPS*k +: GROUPS] = group_first;
            assign search_index[7*k +: 7] = index;
        end
    endgenerate

    wire              pick_valid = search_hit[1];
    wire [6:0]        pick_index = search_hit[0] ? search_index[6:0] : search_index[13:7];
    wire [GROUPS-1:0] pick_group = search_hit[0] ? search_group[GROUPS-1:0] : search_group[2*GROUPS-1:GROUPS];

    // Data credits, held at zero while the link is down
    reg [7:0] credit;
    reg       credit_return;

    wire pop = pick_valid & (|credit);

    always @(posedge clk) begin
        if (reset) begin
            credit_return <= 1'b0;
        end else begin
            credit_return <= mesh_dat_crd & link_up;
        end
    end

    always @(posedge clk) begin
        if (reset | ~link_up) begin
            credit <= 8'd0;
        end else if (credit_return & ~pop) begin
            credit <= credit + 8'd1;
        end else if (pop & ~credit_return) begin
            credit <= credit - 8'd1;
        end
    end

    // Last pick
    always @(posedge clk) begin
        if (reset | ~pop) begin
            picked_group <= {GROUPS{1'b0}};
        end else begin
            picked_group <= pick_group;
        end
    end

    wire [7:0] pick_slot;

    generate
        for (s = 0; s < 8; s = s + 1) begin : pick_decode
            localparam [2:0] SLOT = s;
            assign pick_slot[s] = pick_index[2:0] == SLOT;
        end
    endgenerate

    always @(posedge clk) begin
        picked_slot <= pick_slot;
    end

    // Macro read
    assign line_read_enable = pop;
    assign line_read_address = pick_index;

    always @(posedge clk) begin
        if (reset) begin
            sent_valid <= 1'b0;
        end else begin
            sent_valid <= pop;
        end
        sent_txnid <= pick_index;
    end

    // Data port registers beside the east pins, loaded straight from the macros
    always @(posedge clk) begin
        if (reset_ports) begin
            mesh_dat_valid <= 1'b0;
        end else begin
            mesh_dat_valid <= sent_valid;
        end
        mesh_dat_txnid <= sent_txnid;
        mesh_dat_data <= line_read_data;
        mesh_dat_be <= line_read_be;
    end

endmodule
