// Retire in allocation order: acknowledge the oldest entry once it has its Comp and its data sent

module tph_retire #(
    parameter TRACKER_DEPTH = 120
) (
    input                          clk,
    input                          reset,
    input                          reset_ports,

    input      [TRACKER_DEPTH-1:0] entry_live,
    input      [TRACKER_DEPTH-1:0] entry_comp,
    input      [TRACKER_DEPTH-1:0] entry_sent,

    output                         retire_valid,
    output reg [6:0]               retire_txnid,

    output reg                     mesh_ack_valid,
    output reg [6:0]               mesh_ack_txnid,
    output reg                     entry_free
);

    localparam [6:0] LAST_ENTRY = TRACKER_DEPTH[6:0] - 7'd1;

    // Oldest entry
    wire [TRACKER_DEPTH-1:0] complete = entry_live & entry_comp & entry_sent;
    wire [TRACKER_DEPTH-1:0] oldest_select;

    genvar i;
    generate
        for (i = 0; i < TRACKER_DEPTH; i = i + 1) begin : entry
            localparam [6:0] INDEX = i;
            assign oldest_select[i] = retire_txnid == INDEX;
        end
    endgenerate

    assign retire_valid = |(complete & oldest_select);

    // Retire pointer
    always @(posedge clk) begin
        if (reset) begin
            retire_txnid <= 7'd0;
        end else if (retire_valid) begin
            if (retire_txnid == LAST_ENTRY) begin
                retire_txnid <= 7'd0;
            end else begin
                retire_txnid <= retire_txnid + 7'd1;
            end
        end
    end

    // Acknowledgment and free pulse
    always @(posedge clk) begin
        if (reset_ports) begin
            mesh_ack_valid <= 1'b0;
        end else begin
            mesh_ack_valid <= retire_valid;
        end
        mesh_ack_txnid <= retire_txnid;
    end

    always @(posedge clk) begin
        if (reset) begin
            entry_free <= 1'b0;
        end else begin
            entry_free <= retire_valid;
        end
    end

endmodule
