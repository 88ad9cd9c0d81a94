// Back end of the unit, from tracker allocation to the mesh-stop port

module tph_back_end #(
    parameter TRACKER_DEPTH = 120
) (
    input          clk,
    input          reset,
    input          reset_ports,
    input          scan_en,

    input          alloc_valid,
    input  [511:0] alloc_data,
    input  [63:0]  alloc_be,
    input  [45:0]  alloc_addr,
    input  [1:0]   alloc_target,
    input          alloc_stash_en,
    input  [1:0]   alloc_level,
    output         entry_free,
    output         link_up,
    output [1:0]   event_stale,
    output         event_hazard_hold,

    output         mesh_req_valid,
    output [1:0]   mesh_req_target,
    output [1:0]   mesh_req_opcode,
    output [6:0]   mesh_req_txnid,
    output [45:0]  mesh_req_addr,
    output         mesh_req_stash_en,
    output [1:0]   mesh_req_stash_level,
    input  [3:0]   mesh_req_crd,

    output         mesh_dat_valid,
    output [6:0]   mesh_dat_txnid,
    output [511:0] mesh_dat_data,
    output [63:0]  mesh_dat_be,
    input          mesh_dat_crd,

    input          mesh_rsp0_valid,
    input  [1:0]   mesh_rsp0_opcode,
    input  [6:0]   mesh_rsp0_txnid,
    input          mesh_rsp1_valid,
    input  [1:0]   mesh_rsp1_opcode,
    input  [6:0]   mesh_rsp1_txnid,

    output         mesh_ack_valid,
    output [6:0]   mesh_ack_txnid,
    output         mesh_link_up
);

    // Tracker
    wire [6:0]                  alloc_pointer;
    wire [23:0]                 alloc_signature;
    wire [51:0]                 fresh_fields;
    wire [TRACKER_DEPTH-1:0]    entry_live;
    wire [TRACKER_DEPTH-1:0]    entry_checked;
    wire [TRACKER_DEPTH-1:0]    entry_issued;
    wire [TRACKER_DEPTH-1:0]    entry_dbid;
    wire [TRACKER_DEPTH-1:0]    entry_comp;
    wire [TRACKER_DEPTH-1:0]    entry_sent;
    wire [2*TRACKER_DEPTH-1:0]  entry_target;
    wire [24*TRACKER_DEPTH-1:0] entry_signature;

    wire                        check_valid;
    wire [6:0]                  check_txnid;
    wire                        check_pass;
    wire                        issue_valid;
    wire [6:0]                  issue_txnid;
    wire [1:0]                  response_valid;
    wire [13:0]                 response_txnid;
    wire [1:0]                  set_dbid;
    wire [1:0]                  set_comp;
    wire                        sent_valid;
    wire [6:0]                  sent_txnid;
    wire                        retire_valid;
    wire [6:0]                  retire_txnid;

    wire                        request_read_enable;
    wire [6:0]                  request_read_address;
    wire [51:0]                 request_read_data;
    wire                        line_read_enable;
    wire [6:0]                  line_read_address;
    wire [511:0]                line_read_data;
    wire [63:0]                 line_read_be;

    tph_tracker #(
        .TRACKER_DEPTH (TRACKER_DEPTH)
    ) u_tracker (
        .clk                  (clk),
        .reset                (reset),
        .scan_en              (scan_en),
        .alloc_valid          (alloc_valid),
        .alloc_data           (alloc_data),
        .alloc_be             (alloc_be),
        .alloc_addr           (alloc_addr),
        .alloc_target         (alloc_target),
        .alloc_stash_en       (alloc_stash_en),
        .alloc_level          (alloc_level),
        .alloc_pointer        (alloc_pointer),
        .alloc_signature      (alloc_signature),
        .fresh_fields         (fresh_fields),
        .check_valid          (check_valid),
        .check_txnid          (check_txnid),
        .check_pass           (check_pass),
        .issue_valid          (issue_valid),
        .issue_txnid          (issue_txnid),
        .response_valid       (response_valid),
        .response_txnid       (response_txnid),
        .set_dbid             (set_dbid),
        .set_comp             (set_comp),
        .sent_valid           (sent_valid),
        .sent_txnid           (sent_txnid),
        .retire_valid         (retire_valid),
        .retire_txnid         (retire_txnid),
        .entry_live           (entry_live),
        .entry_checked        (entry_checked),
        .entry_issued         (entry_issued),
        .entry_dbid           (entry_dbid),
        .entry_comp           (entry_comp),
        .entry_sent           (entry_sent),
        .entry_target         (entry_target),
        .entry_signature      (entry_signature),
        .request_read_enable  (request_read_enable),
        .request_read_address (request_read_address),
        .request_read_data    (request_read_data),
        .line_read_enable     (line_read_enable),
        .line_read_address    (line_read_address),
        .line_read_data       (line_read_data),
        .line_read_be         (line_read_be)
    );

    // Hazard filter
    wire       pass_valid;
    wire [6:0] pass_txnid;
    wire [1:0] pass_target;
    wire       pass_fresh;

    tph_hazard #(
        .TRACKER_DEPTH (TRACKER_DEPTH)
    ) u_hazard (
        .clk               (clk),
        .reset             (reset),
        .alloc_valid       (alloc_valid),
        .alloc_pointer     (alloc_pointer),
        .alloc_signature   (alloc_signature),
        .alloc_target      (alloc_target),
        .entry_checked     (entry_checked),
        .entry_target      (entry_target),
        .entry_signature   (entry_signature),
        .check_valid       (check_valid),
        .check_txnid       (check_txnid),
        .check_pass        (check_pass),
        .pass_valid        (pass_valid),
        .pass_txnid        (pass_txnid),
        .pass_target       (pass_target),
        .pass_fresh        (pass_fresh),
        .event_hazard_hold (event_hazard_hold)
    );

    // Issue queues
    wire [3:0]  queue_push;
    wire [3:0]  queue_pop;
    wire [3:0]  head_valid;
    wire [27:0] head_txnid;

    genvar t;
    generate
        for (t = 0; t < 4; t = t + 1) begin : queue
            tph_issue_queue #(
                .TRACKER_DEPTH (TRACKER_DEPTH)
            ) u_issue_queue (
                .clk        (clk),
                .reset      (reset),
                .scan_en    (scan_en),
                .push       (queue_push[t]),
                .push_txnid (pass_txnid),
                .pop        (queue_pop[t]),
                .head_valid (head_valid[t]),
                .head_txnid (head_txnid[7*t +: 7])
            );
        end
    endgenerate

    // Request issue
    tph_req_issue u_req_issue (
        .clk                  (clk),
        .reset                (reset),
        .reset_ports          (reset_ports),
        .pass_valid           (pass_valid),
        .pass_txnid           (pass_txnid),
        .pass_target          (pass_target),
        .pass_fresh           (pass_fresh),
        .fresh_fields         (fresh_fields),
        .head_valid           (head_valid),
        .head_txnid           (head_txnid),
        .queue_push           (queue_push),
        .queue_pop            (queue_pop),
        .request_read_enable  (request_read_enable),
        .request_read_address (request_read_address),
        .request_read_data    (request_read_data),
        .issue_valid          (issue_valid),
        .issue_txnid          (issue_txnid),
        .mesh_req_crd         (mesh_req_crd),
        .mesh_req_valid       (mesh_req_valid),
        .mesh_req_target      (mesh_req_target),
        .mesh_req_opcode      (mesh_req_opcode),
        .mesh_req_txnid       (mesh_req_txnid),
        .mesh_req_addr        (mesh_req_addr),
        .mesh_req_stash_en    (mesh_req_stash_en),
        .mesh_req_stash_level (mesh_req_stash_level),
        .mesh_link_up         (mesh_link_up)
    );

    assign link_up = mesh_link_up;

    // Responses
    tph_rsp #(
        .TRACKER_DEPTH (TRACKER_DEPTH)
    ) u_rsp (
        .clk              (clk),
        .reset            (reset),
        .link_up          (mesh_link_up),
        .mesh_rsp0_valid  (mesh_rsp0_valid),
        .mesh_rsp0_opcode (mesh_rsp0_opcode),
        .mesh_rsp0_txnid  (mesh_rsp0_txnid),
        .mesh_rsp1_valid  (mesh_rsp1_valid),
        .mesh_rsp1_opcode (mesh_rsp1_opcode),
        .mesh_rsp1_txnid  (mesh_rsp1_txnid),
        .entry_live       (entry_live),
        .entry_issued     (entry_issued),
        .entry_dbid       (entry_dbid),
        .entry_comp       (entry_comp),
        .response_valid   (response_valid),
        .response_txnid   (response_txnid),
        .set_dbid         (set_dbid),
        .set_comp         (set_comp),
        .event_stale      (event_stale)
    );

    // Data send
    tph_dat_send #(
        .TRACKER_DEPTH (TRACKER_DEPTH)
    ) u_dat_send (
        .clk               (clk),
        .reset             (reset),
        .reset_ports       (reset_ports),
        .link_up           (mesh_link_up),
        .entry_live        (entry_live),
        .entry_dbid        (entry_dbid),
        .entry_sent        (entry_sent),
        .retire_valid      (retire_valid),
        .retire_txnid      (retire_txnid),
        .line_read_enable  (line_read_enable),
        .line_read_address (line_read_address),
        .line_read_data    (line_read_data),
        .line_read_be      (line_read_be),
        .sent_valid        (sent_valid),
        .sent_txnid        (sent_txnid),
        .mesh_dat_crd      (mesh_dat_crd),
        .mesh_dat_valid    (mesh_dat_valid),
        .mesh_dat_txnid    (mesh_dat_txnid),
        .mesh_dat_data     (mesh_dat_data),
        .mesh_dat_be       (mesh_dat_be)
    );

    // Retire
    tph_retire #(
        .TRACKER_DEPTH (TRACKER_DEPTH)
    ) u_retire (
        .clk            (clk),
        .reset          (reset),
        .reset_ports    (reset_ports),
        .entry_live     (entry_live),
        .entry_comp     (entry_comp),
        .entry_sent     (entry_sent),
        .retire_valid   (retire_valid),
        .retire_txnid   (retire_txnid),
        .mesh_ack_valid (mesh_ack_valid),
        .mesh_ack_txnid (mesh_ack_txnid),
        .entry_free     (entry_free)
    );

endmodule
