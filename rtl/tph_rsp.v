// Both response lanes are registered beside the pins, and each response is then taken or
// dropped against the entry state, lane 0 first. A taken DBID goes to the data-send queue.

module tph_rsp #(
    parameter TRACKER_DEPTH = 120
) (
    input                          clk,
    input                          reset,
    input                          link_up,

    input                          mesh_rsp0_valid,
    input      [1:0]               mesh_rsp0_opcode,
    input      [6:0]               mesh_rsp0_txnid,
    input                          mesh_rsp1_valid,
    input      [1:0]               mesh_rsp1_opcode,
    input      [6:0]               mesh_rsp1_txnid,

    input      [TRACKER_DEPTH-1:0] entry_live,
    input      [TRACKER_DEPTH-1:0] entry_issued,
    input      [TRACKER_DEPTH-1:0] entry_dbid,
    input      [TRACKER_DEPTH-1:0] entry_comp,

    output reg [1:0]               response_valid,
    output reg [13:0]              response_txnid,
    output     [1:0]               set_dbid,
    output     [1:0]               set_comp,
    output reg [1:0]               event_stale
);

    reg [1:0] opcode0;
    reg [1:0] opcode1;

    // Lane registers beside the pins
    always @(posedge clk) begin
        if (reset) begin
            response_valid <= 2'b00;
        end else begin
            response_valid <= {mesh_rsp1_valid, mesh_rsp0_valid} & {2{link_up}};
        end
        opcode0 <= mesh_rsp0_opcode;
        opcode1 <= mesh_rsp1_opcode;
        response_txnid <= {mesh_rsp1_txnid, mesh_rsp0_txnid};
    end

    wire [6:0] txnid0 = response_txnid[6:0];
    wire [6:0] txnid1 = response_txnid[13:7];

    // Entry state of each lane
    wire [TRACKER_DEPTH-1:0] awaiting_dbid = entry_live & entry_issued & ~entry_dbid;
    wire [TRACKER_DEPTH-1:0] awaiting_comp = entry_live & entry_issued & ~entry_comp;
    wire [TRACKER_DEPTH-1:0] lane0_select;
    wire [TRACKER_DEPTH-1:0] lane1_select;

    genvar i;
    generate
        for (i = 0; i < TRACKER_DEPTH; i = i + 1) begin : entry
            localparam [6:0] INDEX = i;
            assign lane0_select[i] = txnid0 == INDEX;
            assign lane1_select[i] = txnid1 == INDEX;
        end
    endgenerate

    wire lane0_wants_dbid = |(awaiting_dbid & lane0_select);
    wire lane0_wants_comp = |(awaiting_comp & lane0_select);
    wire lane1_wants_dbid = |(awaiting_dbid & lane1_select);
    wire lane1_wants_comp = |(awaiting_comp & lane1_select);

    // Lane 0
    wire take0 = response_valid[0]
               & (opcode0 != 2'd0)
               & (lane0_wants_dbid | ~opcode0[0])
               & (lane0_wants_comp | ~opcode0[1]);

    // Lane 1, judged after what lane 0 took
    wire same_line = take0 & (txnid0 == txnid1);
    wire lane1_still_dbid = lane1_wants_dbid & ~(same_line & opcode0[0]);
    wire lane1_still_comp = lane1_wants_comp & ~(same_line & opcode0[1]);

    wire take1 = response_valid[1]
               & (opcode1 != 2'd0)
               & (lane1_still_dbid | ~opcode1[0])
               & (lane1_still_comp | ~opcode1[1]);

    assign set_dbid = {take1 & opcode1[0], take0 & opcode0[0]};
    assign set_comp = {take1 & opcode1[1], take0 & opcode0[1]};

    // Dropped responses
    wire stale0 = response_valid[0] & ~take0;
    wire stale1 = response_valid[1] & ~take1;

    always @(posedge clk) begin
        if (reset) begin
            event_stale <= 2'd0;
        end else begin
            event_stale <= {stale0 & stale1, stale0 ^ stale1};
        end
    end

endmodule
