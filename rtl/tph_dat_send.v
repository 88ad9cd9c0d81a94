// Data send: a queue of DBID transaction IDs that takes both response lanes in a cycle
// and sends one line a cycle while a data credit is held. The head sits in a register
// that drives the read address of the data and byte-enable macros directly.

module tph_dat_send #(
    parameter TRACKER_DEPTH = 128
) (
    input              clk,
    input              reset,
    input              reset_ports,
    input              scan_en,
    input              link_up,

    input              push_hint,
    input      [1:0]   push,
    input      [13:0]  push_txnid,

    output             line_read_enable,
    output     [6:0]   line_read_address,
    input      [511:0] line_read_data,
    input      [63:0]  line_read_be,

    output reg         sent_valid,
    output reg [6:0]   sent_txnid,

    input              mesh_dat_crd,
    output reg         mesh_dat_valid,
    output reg [6:0]   mesh_dat_txnid,
    output reg [511:0] mesh_dat_data,
    output reg [63:0]  mesh_dat_be
);

    localparam GROUPS = (TRACKER_DEPTH + 7) / 8;
    localparam [6:0] LAST_ENTRY = TRACKER_DEPTH[6:0] - 7'd1;

    reg       head_valid;
    reg [6:0] head_txnid;
    reg [6:0] write_pointer;
    reg [6:0] read_pointer;
    reg [7:0] stored_count;
    reg [7:0] credit;
    reg       credit_return;

    // Send while a credit is held
    wire pop = head_valid & (|credit);

    // Head refill, lane 0 ahead of lane 1
    wire       any_push = |push;
    wire [6:0] first_txnid = push[0] ? push_txnid[6:0] : push_txnid[13:7];
    wire       head_free = ~head_valid | pop;
    wire       stored_empty = stored_count == 8'd0;
    wire       take_stored = head_free & ~stored_empty;
    wire       take_push = head_free & stored_empty & any_push;

    // Up to two writes into the store
    wire       write0 = take_push ? (&push) : any_push;
    wire [6:0] write0_txnid = take_push ? push_txnid[13:7] : first_txnid;
    wire       write1 = ~take_push & (&push);

    wire [6:0] write_next = (write_pointer == LAST_ENTRY) ? 7'd0 : write_pointer + 7'd1;
    wire [6:0] write_after = (write_next == LAST_ENTRY) ? 7'd0 : write_next + 7'd1;

    // Storage, gated in groups of eight
    wire [GROUPS-1:0]          group_clock;
    wire [TRACKER_DEPTH-1:0]   read_select;
    wire [7*TRACKER_DEPTH-1:0] stored_txnid;

    genvar g;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : group
            localparam [3:0] GROUP = g;

            // Enabled from the lane valid flops, ahead of the take decision, to keep the
            // response lookup off the gate's enable path.
            tph_clock_gate u_gate (
                .clk         (clk),
                .enable      (push_hint & ((write_pointer[6:3] == GROUP) | (write_next[6:3] == GROUP))),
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
                if (write0 & (write_pointer == INDEX)) begin
                    txnid <= write0_txnid;
                end else if (write1 & (write_next == INDEX)) begin
                    txnid <= push_txnid[13:7];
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
        end else if (write0 & write1) begin
            write_pointer <= write_after;
        end else if (write0) begin
            write_pointer <= write_next;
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

    wire [7:0] writes = {7'd0, write0} + {7'd0, write1};
    wire [7:0] reads = {7'd0, take_stored};

    always @(posedge clk) begin
        if (reset) begin
            stored_count <= 8'd0;
        end else begin
            stored_count <= stored_count + writes - reads;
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
            head_txnid <= first_txnid;
        end
    end

    // Data credits, held at zero while the link is down
    always @(posedge clk) begin
        if (reset) begin
            credit_return <= 1'b0;
        end else begin
            credit_return <= mesh_dat_crd;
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

    // Macro read
    assign line_read_enable = pop;
    assign line_read_address = head_txnid;

    always @(posedge clk) begin
        if (reset) begin
            sent_valid <= 1'b0;
        end else begin
            sent_valid <= pop;
        end
        sent_txnid <= head_txnid;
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
