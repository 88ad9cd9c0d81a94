// The tracker holds every line from allocation to its commit acknowledgment in a ring of
// TRACKER_DEPTH entries, indexed by transaction ID. In cycle 4 the line is written at the
// allocation pointer into ten register-file macros: request fields in one, byte enables in
// one and data in eight. Each entry keeps its status bits, target and address signature in
// flops, which the hazard, response, data-send and retire units set and clear.

module tph_tracker #(
    parameter TRACKER_DEPTH = 120
) (
    input                            clk,
    input                            reset,
    input                            scan_en,

    input                            alloc_valid,
    input      [511:0]               alloc_data,
    input      [63:0]                alloc_be,
    input      [45:0]                alloc_addr,
    input      [1:0]                 alloc_target,
    input                            alloc_stash_en,
    input      [1:0]                 alloc_level,
    output reg [6:0]                 alloc_pointer,
    output     [23:0]                alloc_signature,
    output reg [51:0]                fresh_fields,

    input                            check_valid,
    input      [6:0]                 check_txnid,
    input                            check_pass,
    input                            issue_valid,
    input      [6:0]                 issue_txnid,
    input      [1:0]                 response_valid,
    input      [13:0]                response_txnid,
    input      [1:0]                 set_dbid,
    input      [1:0]                 set_comp,
    input                            sent_valid,
    input      [6:0]                 sent_txnid,
    input                            retire_valid,
    input      [6:0]                 retire_txnid,

    output     [TRACKER_DEPTH-1:0]    entry_live,
    output     [TRACKER_DEPTH-1:0]    entry_checked,
    output     [TRACKER_DEPTH-1:0]    entry_issued,
    output     [TRACKER_DEPTH-1:0]    entry_dbid,
    output     [TRACKER_DEPTH-1:0]    entry_comp,
    output     [TRACKER_DEPTH-1:0]    entry_sent,
    output     [2*TRACKER_DEPTH-1:0]  entry_target,
    output     [24*TRACKER_DEPTH-1:0] entry_signature,

    input                            request_read_enable,
    input      [6:0]                 request_read_address,
    output     [51:0]                request_read_data,
    input                            line_read_enable,
    input      [6:0]                 line_read_address,
    output     [511:0]               line_read_data,
    output     [63:0]                line_read_be
);

    localparam GROUPS = (TRACKER_DEPTH + 7) / 8;
    localparam [6:0] LAST_ENTRY = TRACKER_DEPTH[6:0] - 7'd1;

    // Request fields and signature
    wire [1:0]  alloc_opcode = {alloc_stash_en, &alloc_be};
    wire [51:0] alloc_fields = {alloc_level, alloc_opcode, alloc_target, alloc_addr};

    assign alloc_signature[6:0] = alloc_addr[6:0];
    assign alloc_signature[23:7] = alloc_addr[23:7] ^ alloc_addr[40:24] ^ {12'd0, alloc_addr[45:41]};

    // Allocation pointer
    always @(posedge clk) begin
        if (reset) begin
            alloc_pointer <= 7'd0;
        end else if (alloc_valid) begin
            if (alloc_pointer == LAST_ENTRY) begin
                alloc_pointer <= 7'd0;
            end else begin
                alloc_pointer <= alloc_pointer + 7'd1;
            end
        end
    end

    // Loads every cycle without an enable. Only a line that passes the hazard filter on
    // its first compare, straight from allocation, is issued from these fields.
    always @(posedge clk) begin
        fresh_fields <= alloc_fields;
    end

    // Group clock gates
    wire [GROUPS-1:0] status_clock;
    wire [GROUPS-1:0] signature_clock;

    genvar g;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : group
            localparam [3:0] GROUP = g;

            wire alloc_write = alloc_valid & (alloc_pointer[6:3] == GROUP);
            wire status_write = reset
                              | alloc_write
                              | (check_valid & (check_txnid[6:3] == GROUP))
                              | (issue_valid & (issue_txnid[6:3] == GROUP))
                              | (response_valid[0] & (response_txnid[6:3] == GROUP))
                              | (response_valid[1] & (response_txnid[13:10] == GROUP))
                              | (sent_valid & (sent_txnid[6:3] == GROUP))
                              | (retire_valid & (retire_txnid[6:3] == GROUP));

            tph_clock_gate u_status_gate (
                .clk         (clk),
                .enable      (status_write),
                .test_enable (scan_en),
                .gated_clk   (status_clock[g])
            );

            tph_clock_gate u_signature_gate (
                .clk         (clk),
                .enable      (alloc_write),
                .test_enable (scan_en),
                .gated_clk   (signature_clock[g])
            );
        end
    endgenerate

    // Entry state
    genvar i;
    generate
        for (i = 0; i < TRACKER_DEPTH; i = i + 1) begin : entry
            localparam [6:0] INDEX = i;

            reg        live;
            reg        checked;
            reg        issued;
            reg        dbid;
            reg        comp;
            reg        sent;
            reg [1:0]  target;
            reg [23:0] signature;

            wire alloc_hit = alloc_valid & (alloc_pointer == INDEX);
            wire check_hit = check_valid & check_pass & (check_txnid == INDEX);
            wire issue_hit = issue_valid & (issue_txnid == INDEX);
            wire dbid_hit = (set_dbid[0] & (response_txnid[6:0] == INDEX))
                          | (set_dbid[1] & (response_txnid[13:7] == INDEX));
            wire comp_hit = (set_comp[0] & (response_txnid[6:0] == INDEX))
                          | (set_comp[1] & (response_txnid[13:7] == INDEX));
            wire sent_hit = sent_valid & (sent_txnid == INDEX);
            wire retire_hit = retire_valid & (retire_txnid == INDEX);

            always @(posedge status_clock[i / 8]) begin
                if (reset) begin
                    live <= 1'b0;
                    checked <= 1'b0;
                end else if (alloc_hit) begin
                    live <= 1'b1;
                    checked <= 1'b0;
                end else if (retire_hit) begin
                    live <= 1'b0;
                    checked <= 1'b0;
                end else if (check_hit) begin
                    checked <= 1'b1;
                end
            end

            // Qualified by live, so these take no reset
            always @(posedge status_clock[i / 8]) begin
                if (alloc_hit) begin
                    issued <= 1'b0;
                    dbid <= 1'b0;
                    comp <= 1'b0;
                    sent <= 1'b0;
                end else begin
                    if (issue_hit) begin
                        issued <= 1'b1;
                    end
                    if (dbid_hit) begin
                        dbid <= 1'b1;
                    end
                    if (comp_hit) begin
                        comp <= 1'b1;
                    end
                    if (sent_hit) begin
                        sent <= 1'b1;
                    end
                end
            end

            // The signature is left in place at retire, because every compare is
            // qualified by the checked bit, which retire clears.
            always @(posedge signature_clock[i / 8]) begin
                if (alloc_hit) begin
                    target <= alloc_target;
                    signature <= alloc_signature;
                end
            end

            assign entry_live[i] = live;
            assign entry_checked[i] = checked;
            assign entry_issued[i] = issued;
            assign entry_dbid[i] = dbid;
            assign entry_comp[i] = comp;
            assign entry_sent[i] = sent;
            assign entry_target[2*i +: 2] = target;
            assign entry_signature[24*i +: 24] = signature;
        end
    endgenerate

    // Request fields macro, top 12 bits spare
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] request_word;
    /* verilator lint_on UNUSEDSIGNAL */

    tph_rf_128x64 u_request_rf (
        .clk           (clk),
        .write_enable  (alloc_valid),
        .write_address (alloc_pointer),
        .write_data    ({12'd0, alloc_fields}),
        .read_enable   (request_read_enable),
        .read_address  (request_read_address),
        .read_data     (request_word)
    );

    assign request_read_data = request_word[51:0];

    // Byte enable macro
    tph_rf_128x64 u_be_rf (
        .clk           (clk),
        .write_enable  (alloc_valid),
        .write_address (alloc_pointer),
        .write_data    (alloc_be),
        .read_enable   (line_read_enable),
        .read_address  (line_read_address),
        .read_data     (line_read_be)
    );

    // Data macros
    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : data
            tph_rf_128x64 u_data_rf (
                .clk           (clk),
                .write_enable  (alloc_valid),
                .write_address (alloc_pointer),
                .write_data    (alloc_data[64*k +: 64]),
                .read_enable   (line_read_enable),
                .read_address  (line_read_address),
                .read_data     (line_read_data[64*k +: 64])
            );
        end
    endgenerate

endmodule
