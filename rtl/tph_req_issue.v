// Request issue keeps a credit count per target and the link-up timer. A fresh line goes
// straight past an empty queue, and otherwise queue heads are picked round-robin. A pick
// reads the request fields macro and loads the request register one cycle later, so a pick
// in the cycle before takes the register from a bypass.

module tph_req_issue (
    input             clk,
    input             reset,
    input             reset_ports,

    input             pass_valid,
    input      [6:0]  pass_txnid,
    input      [1:0]  pass_target,
    input             pass_fresh,
    input      [51:0] fresh_fields,

    input      [3:0]  head_valid,
    input      [27:0] head_txnid,
    output     [3:0]  queue_push,
    output     [3:0]  queue_pop,

    output            request_read_enable,
    output     [6:0]  request_read_address,
    input      [51:0] request_read_data,

    output            issue_valid,
    output     [6:0]  issue_txnid,

    input      [3:0]  mesh_req_crd,
    output reg        mesh_req_valid,
    output reg [1:0]  mesh_req_target,
    output reg [1:0]  mesh_req_opcode,
    output reg [6:0]  mesh_req_txnid,
    output reg [45:0] mesh_req_addr,
    output            mesh_req_stash_en,
    output reg [1:0]  mesh_req_stash_level,
    output reg        mesh_link_up
);

    // Link-up timer
    reg [3:0] link_count;

    always @(posedge clk) begin
        if (reset) begin
            link_count <= 4'd0;
        end else if (link_count != 4'd15) begin
            link_count <= link_count + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (reset_ports) begin
            mesh_link_up <= 1'b0;
        end else begin
            mesh_link_up <= ~reset & (link_count == 4'd15);
        end
    end

    // Credit returns beside the pins
    // A pulse in a cycle with the link down is dropped here, since the count
    // only sees it one edge later, when the link may already be up.
    reg [3:0] credit_return;

    always @(posedge clk) begin
        if (reset) begin
            credit_return <= 4'd0;
        end else begin
            credit_return <= mesh_req_crd & {4{mesh_link_up}};
        end
    end

    // Round-robin pick among queue heads with a credit
    wire [3:0] credit_available;
    reg  [3:0] priority_mask;

    wire [3:0] eligible = head_valid & credit_available;
    wire [3:0] eligible_after_last = eligible & priority_mask;
    wire [3:0] candidates = (|eligible_after_last) ? eligible_after_last : eligible;
    wire [3:0] grant = candidates & (~candidates + 4'd1);
    wire       pick = |eligible;

    always @(posedge clk) begin
        if (reset) begin
            priority_mask <= 4'b1111;
        end else if (pick) begin
            priority_mask <= ~(grant | (grant - 4'd1));
        end
    end

    assign queue_pop = grant;
    assign request_read_enable = pick;
    assign request_read_address = ({7{grant[0]}} & head_txnid[6:0])
                                | ({7{grant[1]}} & head_txnid[13:7])
                                | ({7{grant[2]}} & head_txnid[20:14])
                                | ({7{grant[3]}} & head_txnid[27:21]);

    reg       pick_valid;
    reg [6:0] pick_txnid;

    always @(posedge clk) begin
        if (reset) begin
            pick_valid <= 1'b0;
        end else begin
            pick_valid <= pick;
        end
        pick_txnid <= request_read_address;
    end

    // Bypass of an empty queue
    reg [51:0] stage6_fields;

    always @(posedge clk) begin
        stage6_fields <= fresh_fields;
    end

    wire bypass = pass_valid
                & pass_fresh
                & ~head_valid[pass_target]
                & credit_available[pass_target]
                & ~pick_valid;

    genvar t;
    generate
        for (t = 0; t < 4; t = t + 1) begin : target
            localparam [1:0] TARGET = t;

            assign queue_push[t] = pass_valid & ~bypass & (pass_target == TARGET);

            // Credit counter, held at zero while the link is down
            reg [7:0] credit;

            wire used = grant[t] | (bypass & (pass_target == TARGET));

            always @(posedge clk) begin
                if (reset | ~mesh_link_up) begin
                    credit <= 8'd0;
                end else if (credit_return[t] & ~used) begin
                    credit <= credit + 8'd1;
                end else if (used & ~credit_return[t]) begin
                    credit <= credit - 8'd1;
                end
            end

            assign credit_available[t] = |credit;
        end
    endgenerate

    // Request register beside the east pins
    assign issue_valid = pick_valid | bypass;
    assign issue_txnid = pick_valid ? pick_txnid : pass_txnid;

    wire [51:0] request_fields = pick_valid ? request_read_data : stage6_fields;

    always @(posedge clk) begin
        if (reset_ports) begin
            mesh_req_valid <= 1'b0;
        end else begin
            mesh_req_valid <= issue_valid;
        end
    end

    always @(posedge clk) begin
        mesh_req_txnid <= issue_txnid;
        mesh_req_addr <= request_fields[45:0];
        mesh_req_target <= request_fields[47:46];
        mesh_req_opcode <= request_fields[49:48];
        mesh_req_stash_level <= request_fields[51:50];
    end

    assign mesh_req_stash_en = mesh_req_opcode[1];

endmodule
