// Gate-activity run: one TLP whose tracker events all fall in group 0, with the edges of every clock gate counted

`timescale 1ns/1ps

package gate_activity_pkg;

    bit counting = 1'b0;
    longint unsigned gate_edges [string];

    // Tracker events seen while counting, by kind, in group 0 and in all other groups
    longint unsigned group0_events [string];
    longint unsigned other_events = 0;

    function automatic void fail(string what);
        $display("GATE-ACTIVITY FAIL: %s (%0.3f ns)", what, $realtime);
        $fatal(1, "gate-activity run failed");
    endfunction

endpackage

// Rising edges of one gated clock, bound into every clock gate
module gate_activity_counter (input wire gated_clk);

    import gate_activity_pkg::*;

    string gate_name;

    function automatic string parent_scope(string path);
        for (int k = path.len() - 1; k >= 0; k--)
            if (path[k] == ".")
                return path.substr(0, k - 1);
        return path;
    endfunction

    initial begin
        gate_name = parent_scope($sformatf("%m"));
        gate_edges[gate_name] = 0;
    end

    always @(posedge gated_clk)
        if (counting)
            gate_edges[gate_name]++;

endmodule

bind tph_clock_gate gate_activity_counter u_gate_activity (.gated_clk(gated_clk));

// Tracker group gates against the group's own events
// The events are decoded here from the tracker's inputs, not taken from its
// group enables, so that a spoiled compare inside the tracker is seen.
module gate_activity_groups #(parameter int GROUPS = 15) (
    input wire              clk,
    input wire              reset,
    input wire              scan_en,
    input wire              alloc_valid,
    input wire [6:0]        alloc_pointer,
    input wire              check_valid,
    input wire [6:0]        check_txnid,
    input wire              issue_valid,
    input wire [6:0]        issue_txnid,
    input wire [1:0]        response_valid,
    input wire [13:0]       response_txnid,
    input wire              sent_valid,
    input wire [6:0]        sent_txnid,
    input wire              retire_valid,
    input wire [6:0]        retire_txnid,
    input wire [GROUPS-1:0] status_clock,
    input wire [GROUPS-1:0] signature_clock
);

    import gate_activity_pkg::*;

    longint cycle = 0;
    bit judging = 1'b0;
    bit [GROUPS-1:0] status_open;
    bit [GROUPS-1:0] signature_open;
    int status_edges [GROUPS];
    int signature_edges [GROUPS];

    function automatic void note_event(bit valid, bit [6:0] txnid, string kind);
        if (!valid)
            return;
        if (txnid[6:3] == 4'd0)
            group0_events[kind] = group0_events.exists(kind) ? group0_events[kind] + 1 : 1;
        else
            other_events++;
        if (int'(txnid[6:3]) < GROUPS)
            status_open[txnid[6:3]] = 1'b1;
    endfunction

    // Events of the cycle that ends at this edge
    always @(posedge clk) begin
        cycle++;
        judging = counting;
        status_open = '0;
        signature_open = '0;
        if (reset === 1'b1 || scan_en !== 1'b0)
            status_open = '1;
        if (judging) begin
            note_event(alloc_valid, alloc_pointer, "alloc");
            if (alloc_valid && int'(alloc_pointer[6:3]) < GROUPS)
                signature_open[alloc_pointer[6:3]] = 1'b1;
            note_event(check_valid, check_txnid, "check");
            note_event(issue_valid, issue_txnid, "issue");
            note_event(response_valid[0], response_txnid[6:0], "response0");
            note_event(response_valid[1], response_txnid[13:7], "response1");
            note_event(sent_valid, sent_txnid, "sent");
            note_event(retire_valid, retire_txnid, "retire");
        end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : group
        always @(posedge status_clock[g])
            status_edges[g]++;
        always @(posedge signature_clock[g])
            signature_edges[g]++;
    end

    // Judged half a cycle later, once every gated edge of the cycle has been seen
    always @(negedge clk) begin
        for (int g = 0; g < GROUPS; g++) begin
            if (judging && status_edges[g] != 0 && !status_open[g])
                fail($sformatf("group %0d status gate clocked in cycle %0d with no event of the group", g, cycle));
            if (judging && signature_edges[g] != 0 && !signature_open[g])
                fail($sformatf("group %0d signature gate clocked in cycle %0d with no allocation to the group", g, cycle));
            status_edges[g] = 0;
            signature_edges[g] = 0;
        end
    end

endmodule

bind tph_tracker gate_activity_groups #(.GROUPS(GROUPS)) u_gate_activity_groups (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .alloc_valid     (alloc_valid),
    .alloc_pointer   (alloc_pointer),
    .check_valid     (check_valid),
    .check_txnid     (check_txnid),
    .issue_valid     (issue_valid),
    .issue_txnid     (issue_txnid),
    .response_valid  (response_valid),
    .response_txnid  (response_txnid),
    .sent_valid      (sent_valid),
    .sent_txnid      (sent_txnid),
    .retire_valid    (retire_valid),
    .retire_txnid    (retire_txnid),
    .status_clock    (status_clock),
    .signature_clock (signature_clock)
);

module gate_activity_tb;

    import gate_activity_pkg::*;

    localparam int LINES = 8;
    localparam int CLOCK_GATES = 124;
    localparam int TRACKER_GROUP_GATES = 30;
    localparam int LINK_UP_LIMIT = 2000;
    localparam int APB_TIMEOUT = 64;
    localparam int RETIRE_LIMIT = 2000;
    localparam int SETTLE_CYCLES = 50;
    localparam int CREDITS = 16;
    localparam string EVENT_KINDS [7] = '{"alloc", "check", "issue", "response0", "response1", "sent", "retire"};

    // Steering entry 0x0B6 (ST 0x2D, PH 2): target 1, stash at level 2
    localparam bit [9:0] TABLE_INDEX = 10'h0B6;
    localparam bit [31:0] TABLE_ENTRY = 32'h0000_0013;
    localparam bit [1:0] TARGET = 2'd1;
    localparam bit [45:0] FIRST_LINE = 46'h0000_0004_0000;

    real core_period = 1.0;
    real apb_period = 10.0;

    logic         clk_core = 1'b0;
    logic         clk_apb = 1'b0;
    logic         rst_core_n = 1'b1;
    logic         rst_apb_n = 1'b1;
    logic         tlp_valid = 1'b0;
    logic         tlp_sop = 1'b0;
    logic         tlp_eop = 1'b0;
    logic [127:0] tlp_hdr = 128'd0;
    logic [511:0] tlp_data = 512'd0;
    logic [3:0]   mesh_req_crd = 4'd0;
    logic         mesh_dat_crd = 1'b0;
    logic         mesh_rsp0_valid = 1'b0;
    logic [1:0]   mesh_rsp0_opcode = 2'd0;
    logic [6:0]   mesh_rsp0_txnid = 7'd0;
    logic         mesh_rsp1_valid = 1'b0;
    logic [1:0]   mesh_rsp1_opcode = 2'd0;
    logic [6:0]   mesh_rsp1_txnid = 7'd0;
    logic         apb_psel = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite = 1'b0;
    logic [12:0]  apb_paddr = 13'd0;
    logic [31:0]  apb_pwdata = 32'd0;
    logic [3:0]   apb_pstrb = 4'd0;

    wire          tlp_ready;
    wire          mesh_req_valid;
    wire  [1:0]   mesh_req_target;
    wire  [1:0]   mesh_req_opcode;
    wire  [6:0]   mesh_req_txnid;
    wire  [45:0]  mesh_req_addr;
    wire          mesh_req_stash_en;
    wire  [1:0]   mesh_req_stash_level;
    wire          mesh_dat_valid;
    wire  [6:0]   mesh_dat_txnid;
    wire  [511:0] mesh_dat_data;
    wire  [63:0]  mesh_dat_be;
    wire          mesh_ack_valid;
    wire  [6:0]   mesh_ack_txnid;
    wire          mesh_link_up;
    wire  [31:0]  apb_prdata;
    wire          apb_pready;
    wire          apb_pslverr;
    wire  [15:0]  scan_out;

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
        .tlp_sop              (tlp_sop),
        .tlp_eop              (tlp_eop),
        .tlp_hdr              (tlp_hdr),
        .tlp_data             (tlp_data),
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
        .mesh_link_up         (mesh_link_up),
        .apb_psel             (apb_psel),
        .apb_penable          (apb_penable),
        .apb_pwrite           (apb_pwrite),
        .apb_paddr            (apb_paddr),
        .apb_pwdata           (apb_pwdata),
        .apb_pstrb            (apb_pstrb),
        .apb_prdata           (apb_prdata),
        .apb_pready           (apb_pready),
        .apb_pslverr          (apb_pslverr)
    );

    // Clocks
    // clk_apb starts off the core edges, so the two never share a time step.
    initial begin
        forever begin
            #(core_period / 2.0) clk_core = 1'b1;
            #(core_period / 2.0) clk_core = 1'b0;
        end
    end

    initial begin
        #3.0371;
        forever #(apb_period / 2.0) clk_apb = ~clk_apb;
    end

    longint cycle = 0;

    always @(posedge clk_core)
        cycle++;

    // APB transfer, driven on the falling edge
    task automatic apb_access(input bit write, input bit [12:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata);
        int cycles;
        @(negedge clk_apb);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = addr;
        apb_pwdata = write ? wdata : 32'd0;
        apb_pstrb = write ? 4'hF : 4'h0;
        @(negedge clk_apb);
        apb_penable = 1'b1;
        cycles = 0;
        do begin
            @(posedge clk_apb);
            cycles++;
            if (cycles > APB_TIMEOUT)
                fail($sformatf("APB access to %h did not end in %0d cycles", addr, APB_TIMEOUT));
        end while (apb_pready !== 1'b1);
        if (apb_pslverr !== 1'b0)
            fail($sformatf("APB access to %h ended with an error", addr));
        rdata = apb_prdata;
        @(negedge clk_apb);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = 13'd0;
        apb_pwdata = 32'd0;
        apb_pstrb = 4'h0;
    endtask

    // Mesh stop
    // Even lines get their DBID on lane 0 and their Comp on lane 1, odd
    // lines a CompDBID on lane 1, and the last line a CompDBID on lane 0.
    typedef struct {
        longint due;
        bit [1:0] opcode;
        bit [6:0] txnid;
    } response_t;

    response_t lane_queue [2][$];
    int requests = 0;
    int data_beats = 0;
    int acks = 0;

    function automatic void schedule(int lane, longint due, bit [1:0] opcode, bit [6:0] txnid);
        response_t response;
        response.due = due;
        response.opcode = opcode;
        response.txnid = txnid;
        lane_queue[lane].push_back(response);
    endfunction

    always @(posedge clk_core) begin
        if (mesh_req_valid === 1'b1) begin
            if (mesh_req_txnid != 7'(requests))
                fail($sformatf("request %0d has txnid %0d, expected %0d", requests, mesh_req_txnid, requests));
            if (mesh_req_target !== TARGET || mesh_req_stash_en !== 1'b1 || mesh_req_stash_level !== 2'd2)
                fail($sformatf("txnid %0d sent to target %0d stash %b level %0d, expected target %0d stash 1 level 2",
                               mesh_req_txnid, mesh_req_target, mesh_req_stash_en, mesh_req_stash_level, TARGET));
            if (mesh_req_addr !== FIRST_LINE + 46'(requests))
                fail($sformatf("txnid %0d for line %h, expected %h", mesh_req_txnid, mesh_req_addr,
                               FIRST_LINE + 46'(requests)));
            if (mesh_req_txnid == 7'(LINES - 1)) begin
                schedule(0, cycle + 4, 2'd3, mesh_req_txnid);
            end else if (mesh_req_txnid[0]) begin
                schedule(1, cycle + 5, 2'd3, mesh_req_txnid);
            end else begin
                schedule(0, cycle + 4, 2'd1, mesh_req_txnid);
                schedule(1, cycle + 7, 2'd2, mesh_req_txnid);
            end
            requests++;
        end
        if (mesh_dat_valid === 1'b1)
            data_beats++;
        if (mesh_ack_valid === 1'b1) begin
            if (mesh_ack_txnid != 7'(acks))
                fail($sformatf("acknowledgment %0d has txnid %0d", acks, mesh_ack_txnid));
            acks++;
        end
    end

    always @(negedge clk_core) begin
        response_t response;
        mesh_rsp0_valid = 1'b0;
        mesh_rsp0_opcode = 2'd0;
        mesh_rsp0_txnid = 7'd0;
        mesh_rsp1_valid = 1'b0;
        mesh_rsp1_opcode = 2'd0;
        mesh_rsp1_txnid = 7'd0;
        if (lane_queue[0].size() > 0 && lane_queue[0][0].due <= cycle) begin
            response = lane_queue[0].pop_front();
            mesh_rsp0_valid = 1'b1;
            mesh_rsp0_opcode = response.opcode;
            mesh_rsp0_txnid = response.txnid;
        end
        if (lane_queue[1].size() > 0 && lane_queue[1][0].due <= cycle) begin
            response = lane_queue[1].pop_front();
            mesh_rsp1_valid = 1'b1;
            mesh_rsp1_opcode = response.opcode;
            mesh_rsp1_txnid = response.txnid;
        end
    end

    // Gate kind: the path below the design with generate indices folded
    function automatic string gate_kind(string path);
        string kind;
        int k;
        kind = "";
        k = 0;
        while (k < path.len()) begin
            if (path[k] == "[") begin
                kind = {kind, "[*]"};
                while (k < path.len() && path[k] != "]")
                    k++;
            end else begin
                kind = {kind, string'(path[k])};
            end
            k++;
        end
        return kind;
    endfunction

    function automatic string strip_design(string path);
        for (int k = 0; k + 4 <= path.len(); k++)
            if (path.substr(k, k + 3) == "dut.")
                return path.substr(k + 4, path.len() - 1);
        return path;
    endfunction

    task automatic report_gates();
        longint unsigned kind_gates [string];
        longint unsigned kind_edges [string];
        int tracker_gates;
        string kind;
        tracker_gates = 0;
        foreach (gate_edges[name]) begin
            kind = gate_kind(strip_design(name));
            kind_gates[kind] = kind_gates.exists(kind) ? kind_gates[kind] + 1 : 1;
            kind_edges[kind] = kind_edges.exists(kind) ? kind_edges[kind] + gate_edges[name] : gate_edges[name];
            if (kind == "u_back_end.u_tracker.group[*].u_status_gate"
                    || kind == "u_back_end.u_tracker.group[*].u_signature_gate")
                tracker_gates++;
        end
        foreach (kind_gates[kind])
            $display("GATE-ACTIVITY gates %s: %0d gates, %0d edges", kind, kind_gates[kind], kind_edges[kind]);
        if (gate_edges.num() != CLOCK_GATES)
            fail($sformatf("found %0d clock gates, expected %0d", gate_edges.num(), CLOCK_GATES));
        if (tracker_gates != TRACKER_GROUP_GATES)
            fail($sformatf("found %0d tracker group gates, expected %0d", tracker_gates, TRACKER_GROUP_GATES));
    endtask

    initial begin
        bit [31:0] value;
        int cycles;
        logic [127:0] header;
        string missing;

        // Both resets for 50 ns
        #2.0;
        rst_core_n = 1'b0;
        rst_apb_n = 1'b0;
        #50.0;
        rst_core_n = 1'b1;
        rst_apb_n = 1'b1;

        cycles = 0;
        while (mesh_link_up !== 1'b1) begin
            @(posedge clk_core);
            cycles++;
            if (cycles > LINK_UP_LIMIT)
                fail($sformatf("mesh_link_up not up %0d cycles after the reset", LINK_UP_LIMIT));
        end

        // Judged from here: the tracker's reset has been released for over 16 cycles
        @(negedge clk_core);
        counting = 1'b1;

        // Credits
        for (int k = 0; k < CREDITS; k++) begin
            @(negedge clk_core);
            mesh_req_crd = 4'hF;
            mesh_dat_crd = 1'b1;
        end
        @(negedge clk_core);
        mesh_req_crd = 4'h0;
        mesh_dat_crd = 1'b0;

        // Steering entry, read back
        apb_access(1'b1, {1'b0, TABLE_INDEX, 2'b00}, TABLE_ENTRY, value);
        apb_access(1'b0, {1'b0, TABLE_INDEX, 2'b00}, 32'd0, value);
        if (value !== TABLE_ENTRY)
            fail($sformatf("table entry %h reads %h, expected %h", TABLE_INDEX, value, TABLE_ENTRY));

        // One TLP of 128 DW with TH set, line-aligned, so eight beats and eight lines
        header = 128'd0;
        header[31:29] = 3'b010;
        header[16] = 1'b1;
        header[9:0] = 10'd128;
        header[47:40] = TABLE_INDEX[9:2];
        header[39:32] = 8'hFF;
        header[95:64] = {FIRST_LINE[25:0], 4'd0, TABLE_INDEX[1:0]};
        for (int beat = 0; beat < LINES; beat++) begin
            @(negedge clk_core);
            while (tlp_ready !== 1'b1) begin
                tlp_valid = 1'b0;
                @(negedge clk_core);
            end
            tlp_valid = 1'b1;
            tlp_sop = (beat == 0);
            tlp_eop = (beat == LINES - 1);
            tlp_hdr = (beat == 0) ? header : 128'd0;
            for (int word = 0; word < 16; word++)
                tlp_data[32 * word +: 32] = {8'(beat), 8'(word), 16'hA5C3};
        end
        @(negedge clk_core);
        tlp_valid = 1'b0;
        tlp_sop = 1'b0;
        tlp_eop = 1'b0;
        tlp_hdr = 128'd0;
        tlp_data = 512'd0;

        // Until every line is acknowledged
        cycles = 0;
        while (acks < LINES) begin
            @(posedge clk_core);
            cycles++;
            if (cycles > RETIRE_LIMIT)
                fail($sformatf("the TLP did not complete: %0d requests, %0d data beats and %0d of %0d acknowledgments in %0d cycles",
                               requests, data_beats, acks, LINES, RETIRE_LIMIT));
        end
        repeat (SETTLE_CYCLES) @(posedge clk_core);
        @(negedge clk_core);
        counting = 1'b0;

        // Every event kind must have been seen in group 0, and in no other group
        report_gates();
        missing = "";
        foreach (EVENT_KINDS[k]) begin
            if (!group0_events.exists(EVENT_KINDS[k]))
                missing = {missing, " ", EVENT_KINDS[k]};
            else
                $display("GATE-ACTIVITY events %s: %0d in group 0", EVENT_KINDS[k], group0_events[EVENT_KINDS[k]]);
        end
        if (missing != "")
            fail($sformatf("no event in group 0 of kind%s", missing));
        if (other_events != 0)
            fail($sformatf("%0d tracker events fell outside group 0", other_events));
        if (group0_events["alloc"] != LINES || group0_events["retire"] != LINES || group0_events["sent"] != LINES)
            fail($sformatf("%0d allocations, %0d sends and %0d retires, expected %0d of each",
                           group0_events["alloc"], group0_events["sent"], group0_events["retire"], LINES));
        $display("GATE-ACTIVITY PASS: %0d lines retired, no tracker group gate clocked outside its own events, %0d clock gates counted",
                 LINES, gate_edges.num());
        $finish;
    end

endmodule
