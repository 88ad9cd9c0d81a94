// Beamish-TPH, TLP processing-hint steering unit of one x16 root port

module beamish_tph #(
    parameter TRACKER_DEPTH = 120
) (
    // Clocks, resets and scan
    input  wire         clk_core,
    input  wire         rst_core_n,
    input  wire         clk_apb,
    input  wire         rst_apb_n,
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,

    // Inbound TLP bus
    input  wire         tlp_valid,
    output wire         tlp_ready,
    input  wire         tlp_sop,
    input  wire         tlp_eop,
    input  wire [127:0] tlp_hdr,
    input  wire [511:0] tlp_data,

    // Mesh request port
    output wire         mesh_req_valid,
    output wire [1:0]   mesh_req_target,
    output wire [1:0]   mesh_req_opcode,
    output wire [6:0]   mesh_req_txnid,
    output wire [51:6]  mesh_req_addr,
    output wire         mesh_req_stash_en,
    output wire [1:0]   mesh_req_stash_level,
    input  wire [3:0]   mesh_req_crd,

    // Mesh data port
    output wire         mesh_dat_valid,
    output wire [6:0]   mesh_dat_txnid,
    output wire [511:0] mesh_dat_data,
    output wire [63:0]  mesh_dat_be,
    input  wire         mesh_dat_crd,

    // Mesh responses, acknowledgments and link
    input  wire         mesh_rsp0_valid,
    input  wire [1:0]   mesh_rsp0_opcode,
    input  wire [6:0]   mesh_rsp0_txnid,
    input  wire         mesh_rsp1_valid,
    input  wire [1:0]   mesh_rsp1_opcode,
    input  wire [6:0]   mesh_rsp1_txnid,
    output wire         mesh_ack_valid,
    output wire [6:0]   mesh_ack_txnid,
    output wire         mesh_link_up,

    // APB
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [12:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    input  wire [3:0]   apb_pstrb,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr
);

    // Chains are stitched in layout
    assign scan_out = 16'd0;

    // Resets
    wire core_reset_ports;
    wire core_reset;
    wire core_reset_held;
    wire apb_reset_ports;
    wire apb_reset;

    tph_reset_sync u_core_reset_sync (
        .clk         (clk_core),
        .reset_n_in  (rst_core_n),
        .scan_mode   (scan_mode),
        .reset_ports (core_reset_ports),
        .reset       (core_reset),
        .reset_held  (core_reset_held)
    );

    tph_reset_sync u_apb_reset_sync (
        .clk         (clk_apb),
        .reset_n_in  (rst_apb_n),
        .scan_mode   (scan_mode),
        .reset_ports (apb_reset_ports),
        .reset       (apb_reset),
        .reset_held  ()
    );

    // Input buffer
    wire         entry_free;
    wire         table_request;
    wire         beat_valid;
    wire         beat_first;
    wire         beat_last;
    wire         beat_extra;
    wire [49:0]  beat_address;
    wire [9:0]   beat_length;
    wire [3:0]   beat_first_be;
    wire [3:0]   beat_last_be;
    wire         beat_th;
    wire [1:0]   beat_ph;
    wire [7:0]   beat_st;
    wire [511:0] beat_data;
    wire         event_malformed;
    wire         event_poisoned;
    wire         event_zero_length;
    wire         event_orphan_beat;

    tph_in_buffer #(
        .TRACKER_DEPTH (TRACKER_DEPTH)
    ) u_in_buffer (
        .clk               (clk_core),
        .reset             (core_reset),
        .reset_ports       (core_reset_ports),
        .tlp_valid         (tlp_valid),
        .tlp_ready         (tlp_ready),
        .tlp_sop           (tlp_sop),
        .tlp_hdr           (tlp_hdr),
        .tlp_data          (tlp_data),
        .entry_free        (entry_free),
        .table_request     (table_request),
        .beat_valid        (beat_valid),
        .beat_first        (beat_first),
        .beat_last         (beat_last),
        .beat_extra        (beat_extra),
        .beat_address      (beat_address),
        .beat_length       (beat_length),
        .beat_first_be     (beat_first_be),
        .beat_last_be      (beat_last_be),
        .beat_th           (beat_th),
        .beat_ph           (beat_ph),
        .beat_st           (beat_st),
        .beat_data         (beat_data),
        .event_malformed   (event_malformed),
        .event_poisoned    (event_poisoned),
        .event_zero_length (event_zero_length),
        .event_orphan_beat (event_orphan_beat)
    );

    // Header decode
    wire [1:0]   default_target;
    wire         payload_valid;
    wire         payload_first;
    wire         payload_last;
    wire         payload_extra;
    wire [511:0] payload_data;
    wire [3:0]   shift;
    wire [15:0]  start_mask;
    wire [15:0]  end_mask;
    wire [15:0]  start_dw;
    wire [15:0]  end_dw;
    wire [3:0]   start_be;
    wire [3:0]   end_be;
    wire [45:0]  start_line_address;
    wire         steer_th;
    wire [1:0]   steer_default_target;
    wire         lookup_valid;
    wire [1:0]   lookup_bank;
    wire [7:0]   lookup_row;

    tph_hdr_decode u_hdr_decode (
        .clk                  (clk_core),
        .reset                (core_reset),
        .beat_valid           (beat_valid),
        .beat_first           (beat_first),
        .beat_last            (beat_last),
        .beat_extra           (beat_extra),
        .beat_address         (beat_address),
        .beat_length          (beat_length),
        .beat_first_be        (beat_first_be),
        .beat_last_be         (beat_last_be),
        .beat_th              (beat_th),
        .beat_ph              (beat_ph),
        .beat_st              (beat_st),
        .beat_data            (beat_data),
        .default_target       (default_target),
        .payload_valid        (payload_valid),
        .payload_first        (payload_first),
        .payload_last         (payload_last),
        .payload_extra        (payload_extra),
        .payload_data         (payload_data),
        .shift                (shift),
        .start_mask           (start_mask),
        .end_mask             (end_mask),
        .start_dw             (start_dw),
        .end_dw               (end_dw),
        .start_be             (start_be),
        .end_be               (end_be),
        .start_line_address   (start_line_address),
        .steer_th             (steer_th),
        .steer_default_target (steer_default_target),
        .lookup_valid         (lookup_valid),
        .lookup_bank          (lookup_bank),
        .lookup_row           (lookup_row)
    );

    // Steering table
    wire        table_write;
    wire [9:0]  table_index;
    wire [31:0] table_write_data;
    wire        table_done;
    wire [31:0] table_read_data;
    wire [19:0] bank_entries;

    tph_steer_table u_steer_table (
        .clk              (clk_core),
        .reset            (core_reset),
        .lookup_valid     (lookup_valid),
        .lookup_bank      (lookup_bank),
        .lookup_row       (lookup_row),
        .table_request    (table_request),
        .table_write      (table_write),
        .table_index      (table_index),
        .table_write_data (table_write_data),
        .table_done       (table_done),
        .table_read_data  (table_read_data),
        .bank_entries     (bank_entries)
    );

    // Realigner
    wire         alloc_valid;
    wire [511:0] alloc_data;
    wire [63:0]  alloc_be;
    wire [45:0]  alloc_addr;
    wire [1:0]   alloc_target;
    wire         alloc_stash_en;
    wire [1:0]   alloc_level;

    tph_realign u_realign (
        .clk                  (clk_core),
        .reset                (core_reset),
        .payload_valid        (payload_valid),
        .payload_first        (payload_first),
        .payload_last         (payload_last),
        .payload_extra        (payload_extra),
        .payload_data         (payload_data),
        .shift                (shift),
        .start_mask           (start_mask),
        .end_mask             (end_mask),
        .start_dw             (start_dw),
        .end_dw               (end_dw),
        .start_be             (start_be),
        .end_be               (end_be),
        .start_line_address   (start_line_address),
        .steer_th             (steer_th),
        .steer_default_target (steer_default_target),
        .lookup_bank          (lookup_bank),
        .bank_entries         (bank_entries),
        .alloc_valid          (alloc_valid),
        .alloc_data           (alloc_data),
        .alloc_be             (alloc_be),
        .alloc_addr           (alloc_addr),
        .alloc_target         (alloc_target),
        .alloc_stash_en       (alloc_stash_en),
        .alloc_level          (alloc_level)
    );

    // Registers and the crossing between the clocks
    wire        request;
    wire [10:0] request_address;
    wire        request_write;
    wire [31:0] request_write_data;
    wire        acknowledge;
    wire [31:0] acknowledge_data;
    wire        link_up;
    wire [1:0]  event_stale;
    wire        event_hazard_hold;

    tph_apb_regs u_apb_regs (
        .clk                (clk_apb),
        .reset              (apb_reset),
        .reset_ports        (apb_reset_ports),
        .apb_psel           (apb_psel),
        .apb_penable        (apb_penable),
        .apb_pwrite         (apb_pwrite),
        .apb_paddr          (apb_paddr),
        .apb_pwdata         (apb_pwdata),
        .apb_pstrb          (apb_pstrb),
        .apb_prdata         (apb_prdata),
        .apb_pready         (apb_pready),
        .apb_pslverr        (apb_pslverr),
        .request            (request),
        .request_address    (request_address),
        .request_write      (request_write),
        .request_write_data (request_write_data),
        .acknowledge        (acknowledge),
        .acknowledge_data   (acknowledge_data),
        .core_reset         (core_reset_held)
    );

    tph_core_regs u_core_regs (
        .clk                (clk_core),
        .reset              (core_reset),
        .request            (request),
        .request_address    (request_address),
        .request_write      (request_write),
        .request_write_data (request_write_data),
        .acknowledge        (acknowledge),
        .acknowledge_data   (acknowledge_data),
        .table_request      (table_request),
        .table_write        (table_write),
        .table_index        (table_index),
        .table_write_data   (table_write_data),
        .table_done         (table_done),
        .table_read_data    (table_read_data),
        .default_target     (default_target),
        .link_up            (link_up),
        .event_malformed    (event_malformed),
        .event_poisoned     (event_poisoned),
        .event_zero_length  (event_zero_length),
        .event_orphan_beat  (event_orphan_beat),
        .event_stale        (event_stale),
        .event_hazard_hold  (event_hazard_hold)
    );

    // Back end
    tph_back_end #(
        .TRACKER_DEPTH (TRACKER_DEPTH)
    ) u_back_end (
        .clk                  (clk_core),
        .reset                (core_reset),
        .reset_ports          (core_reset_ports),
        .scan_en              (scan_en),
        .alloc_valid          (alloc_valid),
        .alloc_data           (alloc_data),
        .alloc_be             (alloc_be),
        .alloc_addr           (alloc_addr),
        .alloc_target         (alloc_target),
        .alloc_stash_en       (alloc_stash_en),
        .alloc_level          (alloc_level),
        .entry_free           (entry_free),
        .link_up              (link_up),
        .event_stale          (event_stale),
        .event_hazard_hold    (event_hazard_hold),
        .mesh_req_valid       (mesh_req_valid),
        .mesh_req_target      (mesh_req_target),
        .mesh_req_opcode      (mesh_req_opcode),
        .mesh_req_txnid       (mesh_req_txnid),
        .mesh_req_addr        (mesh_req_addr),
        .mesh_req_stash_en    (mesh_req_stash_en),
        .mesh_req_stash_level (mesh_req_stash_level),
        .mesh_req_crd         (mesh_req_crd),
        .mesh_dat_valid       (mesh_dat_valid),
        .mesh_dat_txnid       (mesh_dat_txnid),
        .mesh_dat_data        (mesh_dat_data),
        .mesh_dat_be          (mesh_dat_be),
        .mesh_dat_crd         (mesh_dat_crd),
        .mesh_rsp0_valid      (mesh_rsp0_valid),
        .mesh_rsp0_opcode     (mesh_rsp0_opcode),
        .mesh_rsp0_txnid      (mesh_rsp0_txnid),
        .mesh_rsp1_valid      (mesh_rsp1_valid),
        .mesh_rsp1_opcode     (mesh_rsp1_opcode),
        .mesh_rsp1_txnid      (mesh_rsp1_txnid),
        .mesh_ack_valid       (mesh_ack_valid),
        .mesh_ack_txnid       (mesh_ack_txnid),
        .mesh_link_up         (mesh_link_up)
    );

endmodule
