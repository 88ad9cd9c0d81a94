// Shift through every scan chain of a netlist and compare scan_out with scan_in

`timescale 1ns/1ps

module scan_shift_tb;

    localparam CHAINS = 16;
    localparam MAX_LENGTH = 4096;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg  [15:0] scan_in = 16'd0;
    wire [15:0] scan_out;

    // Both clocks shift at 100 MHz in phase
    beamish_tph dut (
        .clk_core             (clk),
        .rst_core_n           (1'b1),
        .clk_apb              (clk),
        .rst_apb_n            (1'b1),
        .scan_en              (1'b1),
        .scan_mode            (1'b1),
        .scan_in              (scan_in),
        .scan_out             (scan_out),
        .tlp_valid            (1'b0),
        .tlp_ready            (),
        .tlp_sop              (1'b0),
        .tlp_eop              (1'b0),
        .tlp_hdr              (128'd0),
        .tlp_data             (512'd0),
        .mesh_req_valid       (),
        .mesh_req_target      (),
        .mesh_req_opcode      (),
        .mesh_req_txnid       (),
        .mesh_req_addr        (),
        .mesh_req_stash_en    (),
        .mesh_req_stash_level (),
        .mesh_req_crd         (4'd0),
        .mesh_dat_valid       (),
        .mesh_dat_txnid       (),
        .mesh_dat_data        (),
        .mesh_dat_be          (),
        .mesh_dat_crd         (1'b0),
        .mesh_rsp0_valid      (1'b0),
        .mesh_rsp0_opcode     (2'd0),
        .mesh_rsp0_txnid      (7'd0),
        .mesh_rsp1_valid      (1'b0),
        .mesh_rsp1_opcode     (2'd0),
        .mesh_rsp1_txnid      (7'd0),
        .mesh_ack_valid       (),
        .mesh_ack_txnid       (),
        .mesh_link_up         (),
        .apb_psel             (1'b0),
        .apb_penable          (1'b0),
        .apb_pwrite           (1'b0),
        .apb_paddr            (13'd0),
        .apb_pwdata           (32'd0),
        .apb_pstrb            (4'd0),
        .apb_prdata           (),
        .apb_pready           (),
        .apb_pslverr          ()
    );

    // Chain lengths from the stitch list, one plusarg a chain
    integer length [0:CHAINS-1];
    reg [15:0] history [0:MAX_LENGTH*2-1];
    integer chain;
    integer edge_count;
    integer longest;
    integer compared;
    integer mismatches;
    reg expected;

    initial begin
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
                $display("SCAN FAIL no length for chain %0d", chain);
                $error("missing chain length");
                $finish;
            end
            if (length[chain] > longest)
                longest = length[chain];
        end

        compared = 0;
        mismatches = 0;
        for (edge_count = 0; edge_count < longest * 2 + 16; edge_count = edge_count + 1) begin
            // New bit ahead of each rising edge
            @(negedge clk);
            scan_in = $urandom;
            history[edge_count] = scan_in;
            @(posedge clk);
            #1;
            // Each stage takes QN of the one before, so a chain of odd length inverts
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (edge_count >= length[chain] - 1) begin
                    expected = history[edge_count - length[chain] + 1][chain] ^ length[chain][0];
                    compared = compared + 1;
                    if (scan_out[chain] !== expected) begin
                        mismatches = mismatches + 1;
                        if (mismatches <= 8)
                            $display("SCAN mismatch chain %0d after edge %0d: %b, expected %b",
                                     chain, edge_count, scan_out[chain], expected);
                    end
                end
            end
        end

        if (compared < CHAINS * 16 || mismatches != 0) begin
            $display("SCAN FAIL %0d of %0d bits wrong", mismatches, compared);
            $error("scan shift mismatch");
        end else
            $display("SCAN PASS %0d chains, longest %0d, %0d bits compared", CHAINS, longest, compared);
        $finish;
    end

endmodule
