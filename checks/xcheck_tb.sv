// Four-state check: no control output is unknown once each reset has acted

`timescale 1ns/1ps

module xcheck_tb;

    reg clk_core = 1'b0;
    reg clk_apb = 1'b0;
    reg rst_core_n = 1'b0;
    reg rst_apb_n = 1'b0;

    always #0.5 clk_core = ~clk_core;
    always #5 clk_apb = ~clk_apb;

    // Idle inputs
    reg          tlp_valid = 1'b0;
    reg  [3:0]   mesh_req_crd = 4'd0;
    reg          mesh_dat_crd = 1'b0;
    reg          mesh_rsp0_valid = 1'b0;
    reg          mesh_rsp1_valid = 1'b0;
    reg          apb_psel = 1'b0;
    reg          apb_penable = 1'b0;

    wire         tlp_ready;
    wire         mesh_req_valid;
    wire [1:0]   mesh_req_target;
    wire [1:0]   mesh_req_opcode;
    wire [6:0]   mesh_req_txnid;
    wire [51:6]  mesh_req_addr;
    wire         mesh_req_stash_en;
    wire [1:0]   mesh_req_stash_level;
    wire         mesh_dat_valid;
    wire [6:0]   mesh_dat_txnid;
    wire [511:0] mesh_dat_data;
    wire [63:0]  mesh_dat_be;
    wire         mesh_ack_valid;
    wire [6:0]   mesh_ack_txnid;
    wire         mesh_link_up;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire [15:0]  scan_out;

    beamish_tph dut (
        .clk_core             (clk_core),
        .rst_core_n           (rst_core_n),
        .clk_apb              (clk_apb),
        .rst_apb_n            (rst_apb_n),
        .scan_en              (1'b0),
        .scan_mode            (1'b0),
        .scan_in              (16'd0),
        .scan_out             (scan_out),
        .tlp_valid            (tlp_valid),
        .tlp_ready            (tlp_ready),
        .tlp_sop              (1'b0),
        .tlp_eop              (1'b0),
        .tlp_hdr              (128'd0),
        .tlp_data             (512'd0),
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
        .mesh_rsp0_opcode     (2'd0),
        .mesh_rsp0_txnid      (7'd0),
        .mesh_rsp1_valid      (mesh_rsp1_valid),
        .mesh_rsp1_opcode     (2'd0),
        .mesh_rsp1_txnid      (7'd0),
        .mesh_ack_valid       (mesh_ack_valid),
        .mesh_ack_txnid       (mesh_ack_txnid),
        .mesh_link_up         (mesh_link_up),
        .apb_psel             (apb_psel),
        .apb_penable          (apb_penable),
        .apb_pwrite           (1'b0),
        .apb_paddr            (13'd0),
        .apb_pwdata           (32'd0),
        .apb_pstrb            (4'd0),
        .apb_prdata           (apb_prdata),
        .apb_pready           (apb_pready),
        .apb_pslverr          (apb_pslverr)
    );

    // Control outputs
    // scan_out is left out: once the chains are stitched it shows the last
    // flop of each chain, which may be a datapath flop with no reset.
    wire [6:0] control = {tlp_ready, mesh_req_valid, mesh_dat_valid, mesh_ack_valid,
                          mesh_link_up, apb_pready, apb_pslverr};

    integer checked = 0;
    integer unknown = 0;
    reg armed_core = 1'b0;
    reg armed_apb = 1'b0;

    always @(posedge clk_core) begin
        if (armed_core) begin
            checked = checked + 1;
            if ($isunknown(control[6:2])) begin
                unknown = unknown + 1;
                if (unknown <= 5)
                    $display("XCHECK unknown core output at %0t: %b", $time, control);
            end
        end
    end

    always @(posedge clk_apb) begin
        if (armed_apb) begin
            checked = checked + 1;
            if ($isunknown(control[1:0])) begin
                unknown = unknown + 1;
                if (unknown <= 5)
                    $display("XCHECK unknown APB output at %0t: %b", $time, control);
            end
        end
    end

    // Reset long enough for both clocks, then idle and an APB read
    initial begin
        #50;
        @(posedge clk_core);
        // Judged from the third core edge after the reset is applied, when the port flops have fallen
        repeat (4) @(posedge clk_core);
        armed_core = 1'b1;
        @(posedge clk_apb);
        repeat (4) @(posedge clk_apb);
        armed_apb = 1'b1;
        rst_core_n = 1'b1;
        rst_apb_n = 1'b1;
        repeat (20) @(posedge clk_apb);
        apb_psel = 1'b1;
        @(posedge clk_apb);
        apb_penable = 1'b1;
        @(posedge clk_apb);
        while (apb_pready !== 1'b1)
            @(posedge clk_apb);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        repeat (20) @(posedge clk_apb);
        if (checked < 500 || unknown != 0) begin
            $display("XCHECK FAIL %0d samples, %0d with an unknown control output", checked, unknown);
            $error("control output unknown after reset");
        end else
            $display("XCHECK PASS %0d samples, no unknown control output", checked);
        $finish;
    end

endmodule
