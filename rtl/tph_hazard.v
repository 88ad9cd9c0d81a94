// The hazard filter compares the signature of the line at the check pointer with every
// checked entry in one cycle and holds the line on a match, so younger lines wait unchecked
// behind it. The key normally comes straight from the allocation in the cycle before.
// After a hold the pointer catches up at one entry a cycle, with the key read from the
// entry flops.

module tph_hazard #(
    parameter TRACKER_DEPTH = 120
) (
    input                             clk,
    input                             reset,

    input                             alloc_valid,
    input      [6:0]                  alloc_pointer,
    input      [23:0]                 alloc_signature,
    input      [1:0]                  alloc_target,
    input      [TRACKER_DEPTH-1:0]    entry_checked,
    input      [2*TRACKER_DEPTH-1:0]  entry_target,
    input      [24*TRACKER_DEPTH-1:0] entry_signature,

    output reg                        check_valid,
    output reg [6:0]                  check_txnid,
    output                            check_pass,

    output reg                        pass_valid,
    output reg [6:0]                  pass_txnid,
    output reg [1:0]                  pass_target,
    output reg                        pass_fresh,
    output reg                        event_hazard_hold
);

    localparam [6:0] LAST_ENTRY = TRACKER_DEPTH[6:0] - 7'd1;

    reg [6:0]  check_next;
    reg [23:0] key_signature;
    reg [1:0]  key_target;
    reg        key_fresh;
    reg        held;

    // Key broadcast and reduction
    wire [TRACKER_DEPTH-1:0] entry_match;

    genvar i;
    generate
        for (i = 0; i < TRACKER_DEPTH; i = i + 1) begin : compare
            assign entry_match[i] = entry_checked[i] & (entry_signature[24*i +: 24] == key_signature);
        end
    endgenerate

    wire match = |entry_match;
    wire hold = check_valid & match;
    assign check_pass = ~match;
    wire advance = check_valid & ~match;

    // Next entry from the flops
    wire [TRACKER_DEPTH-1:0] next_select;

    generate
        for (i = 0; i < TRACKER_DEPTH; i = i + 1) begin : select
            localparam [6:0] INDEX = i;
            assign next_select[i] = check_next == INDEX;
        end
    endgenerate

    wire [23:0] stored_signature;
    wire [1:0]  stored_target;

    genvar b;
    generate
        for (b = 0; b < 24; b = b + 1) begin : signature_bit
            wire [TRACKER_DEPTH-1:0] column;
            for (i = 0; i < TRACKER_DEPTH; i = i + 1) begin : entry
                assign column[i] = entry_signature[24*i + b];
            end
            assign stored_signature[b] = |(column & next_select);
        end
        for (b = 0; b < 2; b = b + 1) begin : target_bit
            wire [TRACKER_DEPTH-1:0] column;
            for (i = 0; i < TRACKER_DEPTH; i = i + 1) begin : entry
                assign column[i] = entry_target[2*i + b];
            end
            assign stored_target[b] = |(column & next_select);
        end
    endgenerate

    // Key source
    wire backlog = check_next != alloc_pointer;
    wire take_stored = advance & backlog;
    wire take_alloc = alloc_valid & (check_valid ? (advance & ~backlog) : 1'b1);

    always @(posedge clk) begin
        if (reset) begin
            check_valid <= 1'b0;
        end else begin
            check_valid <= hold | take_stored | take_alloc;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            check_txnid <= 7'd0;
            check_next <= 7'd1;
        end else if (advance) begin
            check_txnid <= check_next;
            if (check_next == LAST_ENTRY) begin
                check_next <= 7'd0;
            end else begin
                check_next <= check_next + 7'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (take_stored) begin
            key_signature <= stored_signature;
            key_target <= stored_target;
        end else if (take_alloc) begin
            key_signature <= alloc_signature;
            key_target <= alloc_target;
        end
        key_fresh <= take_alloc;
    end

    // Line to cycle 6
    always @(posedge clk) begin
        if (reset) begin
            pass_valid <= 1'b0;
        end else begin
            pass_valid <= advance;
        end
        pass_txnid <= check_txnid;
        pass_target <= key_target;
        pass_fresh <= key_fresh;
    end

    // Hold event
    always @(posedge clk) begin
        if (reset) begin
            held <= 1'b0;
            event_hazard_hold <= 1'b0;
        end else begin
            held <= hold;
            event_hazard_hold <= hold & ~held;
        end
    end

endmodule
