// Transaction-ID queue of one target, with its head in a register

module tph_issue_queue #(
    parameter TRACKER_DEPTH = 120
) (
    input            clk,
    input            reset,
    input            scan_en,
    input            push,
    input      [6:0] push_txnid,
    input            pop,
    output reg       head_valid,
    output reg [6:0] head_txnid
);

    localparam GROUPS = (TRACKER_DEPTH + 7) / 8;
    localparam [6:0] LAST_ENTRY = TRACKER_DEPTH[6:0] - 7'd1;

    reg [6:0] write_pointer;
    reg [6:0] read_pointer;
    reg [7:0] stored_count;

    // Head refill
    wire head_free = ~head_valid | pop;
    wire stored_empty = stored_count == 8'd0;
    wire take_stored = head_free & ~stored_empty;
    wire take_push = head_free & stored_empty & push;
    wire store_push = push & ~take_push;

    // Storage, gated in groups of eight
    wire [GROUPS-1:0]        group_clock;
    wire [TRACKER_DEPTH-1:0] read_select;
    wire [7*TRACKER_DEPTH-1:0] stored_txnid;

    genvar g;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : group
            localparam [3:0] GROUP = g;

            tph_clock_gate u_gate (
                .clk         (clk),
                .enable      (push & (write_pointer[6:3] == GROUP)),
                .test_enable (scan_en),
                .gated_clk   (group_clock[g])
            );
        end
    endgenerate

    genvar i;
    generate
        for (i = 0; i < TRACKER_DEPTH; i = i + 1) begin : entry
            localparam [6:0] INDEX = i;

            reg [6:0] txnid;

            always @(posedge group_clock[i / 8]) begin
                if (store_push & (write_pointer == INDEX)) begin
                    txnid <= push_txnid;
                end
            end

            assign stored_txnid[7*i +: 7] = txnid;
            assign read_select[i] = read_pointer == INDEX;
        end
    endgenerate

    // Oldest stored entry
    wire [6:0] oldest_txnid;

    genvar b;
    generate
        for (b = 0; b < 7; b = b + 1) begin : oldest_bit
            wire [TRACKER_DEPTH-1:0] column;
            for (i = 0; i < TRACKER_DEPTH; i = i + 1) begin : entry
                assign column[i] = stored_txnid[7*i + b];
            end
            assign oldest_txnid[b] = |(column & read_select);
        end
    endgenerate

    // Pointers and count
    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 7'd0;
        end else if (store_push) begin
            if (write_pointer == LAST_ENTRY) begin
                write_pointer <= 7'd0;
            end else begin
                write_pointer <= write_pointer + 7'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            read_pointer <= 7'd0;
        end else if (take_stored) begin
            if (read_pointer == LAST_ENTRY) begin
                read_pointer <= 7'd0;
            end else begin
                read_pointer <= read_pointer + 7'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            stored_count <= 8'd0;
        end else if (store_push & ~take_stored) begin
            stored_count <= stored_count + 8'd1;
        end else if (take_stored & ~store_push) begin
            stored_count <= stored_count - 8'd1;
        end
    end

    // Head register
    always @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
        end else if (head_free) begin
            head_valid <= take_stored | take_push;
        end
    end

    always @(posedge clk) begin
        if (take_stored) begin
            head_txnid <= oldest_txnid;
        end else if (take_push) begin
            head_txnid <= push_txnid;
        end
    end

endmodule
