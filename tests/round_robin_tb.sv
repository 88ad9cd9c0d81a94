// Round-robin order of queue heads at the request pins

`timescale 1ns/1ps

module round_robin_tb;

    localparam int TARGETS = 4;
    localparam int TRACKER_DEPTH = 120;
    localparam int DATA_CREDITS = 32;
    localparam int DATA_CREDIT_DELAY = 4;
    localparam int RESPONSE_DELAY = 6;
    localparam int NOMINAL_LATENCY = 7;
    localparam int LINK_UP_LIMIT = 200;
    localparam int APB_LIMIT = 16;
    localparam int ACCEPT_LIMIT = 40;
    localparam int SETTLE = 16;
    localparam int STEP_LIMIT = 200;
    localparam int DRAIN_LIMIT = 500;
    localparam int WATCHDOG_CYCLES = 6000;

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

    longint cycle = 0;

    function automatic void fail(string what);
        $display("BENCH FAIL round_robin: %s (core cycle %0d, %0.3f ns)", what, cycle, $realtime);
        $finish;
    endfunction

    // Clocks
    initial begin
        void'($value$plusargs("period_ns=%f", core_period));
        apb_period = 10.0 * core_period;
        forever begin
            #(core_period / 2.0) clk_core = 1'b1;
            #(core_period / 2.0) clk_core = 1'b0;
        end
    end

    initial begin
        #(3.0371 * core_period);
        forever #(apb_period / 2.0) clk_apb = ~clk_apb;
    end

    initial begin
        #(WATCHDOG_CYCLES * core_period);
        fail($sformatf("watchdog: the run did not end in %0d cycles", WATCHDOG_CYCLES));
    end

    // Steering table: one entry per target
    function automatic bit [9:0] table_index(int target);
        return {8'(8'h20 + target), 2'(target)};
    endfunction

    function automatic bit [31:0] table_entry(int target);
        return {27'd0, 2'(target + 2), 2'(target), ~1'(target)};
    endfunction

    // Lines, keyed by line address
    typedef struct {
        int target;
        bit stash;
        bit [1:0] level;
        bit fresh;
        int index;
        longint accepted;
        longint requested;
        bit [511:0] data;
    } line_t;

    line_t lines [bit [45:0]];
    bit [45:0] line_by_txnid [int];
    bit [45:0] next_line = 46'h10000;
    int lines_sent = 0;
    int lines_requested = 0;
    int lines_acked = 0;
    int fresh_waiting = 0;

    // Queue model
    // A line sent while its target holds no credit waits in that target's
    // queue. A grant plans the queue picks it allows, in round-robin order.
    bit [45:0] queued [TARGETS][$];
    bit [45:0] pick_order [$];
    int planned_last = -1;
    int picked_last = -1;
    int credit_held [TARGETS] = '{default: 0};
    string order_seen = "";

    // Before the first pick the search starts at target 0. The first grant
    // frees a single head, so that start is never judged.
    function automatic void plan_picks(int counts [TARGETS]);
        int credit [TARGETS];
        bit found;
        credit = counts;
        do begin
            found = 1'b0;
            for (int k = 1; k <= TARGETS && !found; k++) begin
                int target;
                target = (planned_last + k) % TARGETS;
                if (queued[target].size() > 0 && credit[target] > 0) begin
                    pick_order.push_back(queued[target].pop_front());
                    credit[target]--;
                    planned_last = target;
                    found = 1'b1;
                end
            end
        end while (found);
    endfunction

    // TLP bus
    bit beat_taken = 1'b0;
    longint beat_taken_at = 0;

    function automatic bit [127:0] header(bit [45:0] line, int target);
        bit [127:0] h;
        bit [9:0] index;
        bit [31:0] byte_address;
        index = table_index(target);
        byte_address = {line[25:0], 6'd0};
        h = 128'd0;
        h[31:29] = 3'b010;
        h[16] = 1'b1;
        h[9:0] = 10'd16;
        h[47:40] = index[9:2];
        h[39:36] = 4'hF;
        h[35:32] = 4'hF;
        h[95:64] = {byte_address[31:2], index[1:0]};
        return h;
    endfunction

    task automatic send_line(input int target, input bit fresh, output bit [45:0] address);
        line_t line;
        bit [31:0] entry;
        int cycles;

        @(negedge clk_core);
        address = next_line;
        next_line++;
        entry = table_entry(target);
        line.target = target;
        line.stash = entry[0];
        line.level = entry[0] ? entry[4:3] : 2'd0;
        line.fresh = fresh;
        line.index = lines_sent;
        line.requested = -1;
        for (int word = 0; word < 16; word++)
            line.data[32 * word +: 32] = {address[15:0], 8'(word), 8'(8'hA0 + target)};

        tlp_valid = 1'b1;
        tlp_sop = 1'b1;
        tlp_eop = 1'b1;
        tlp_hdr = header(address, target);
        tlp_data = line.data;
        cycles = 0;
        beat_taken = 1'b0;
        do begin
            @(negedge clk_core);
            cycles++;
            if (cycles > ACCEPT_LIMIT)
                fail($sformatf("the beat of line %h was not taken in %0d cycles", address, ACCEPT_LIMIT));
        end while (!beat_taken);
        tlp_valid = 1'b0;
        tlp_sop = 1'b0;
        tlp_eop = 1'b0;
        tlp_hdr = 128'd0;

        line.accepted = beat_taken_at;
        lines[address] = line;
        lines_sent++;
        if (fresh)
            fresh_waiting++;
        else
            queued[target].push_back(address);
    endtask

    // Credit pulses, one a cycle for each target, from cycle at
    longint credit_due [TARGETS][$];

    task automatic grant(input int counts [TARGETS], input longint at);
        for (int target = 0; target < TARGETS; target++)
            for (int k = 0; k < counts[target]; k++)
                credit_due[target].push_back(at + longint'(k));
        plan_picks(counts);
    endtask

    task automatic wait_for_requests(input string step);
        int cycles;
        cycles = 0;
        while (pick_order.size() != 0 || fresh_waiting != 0) begin
            @(negedge clk_core);
            cycles++;
            if (cycles > STEP_LIMIT)
                fail($sformatf("%s: %0d queue picks and %0d fresh lines still not requested after %0d cycles",
                               step, pick_order.size(), fresh_waiting, STEP_LIMIT));
        end
        repeat (SETTLE) @(negedge clk_core);
        order_seen = {order_seen, " |"};
    endtask

    // Request port
    typedef struct {
        longint due;
        bit [6:0] txnid;
    } response_t;

    response_t lane_queue [2][$];
    longint data_credit_due [$];
    bit data_sent [int];
    int next_ack = 0;

    function automatic void take_request();
        line_t line;
        bit [45:0] address;
        response_t response;

        address = mesh_req_addr;
        if (!lines.exists(address))
            fail($sformatf("request for line %h that no TLP carried", address));
        line = lines[address];
        if (line.requested >= 0)
            fail($sformatf("line %h requested again, first in cycle %0d", address, line.requested));
        if (mesh_req_target !== 2'(line.target) || mesh_req_stash_en !== line.stash
                || mesh_req_stash_level !== line.level)
            fail($sformatf("line %h sent to target %0d stash %b level %0d, its entry gives target %0d stash %b level %0d",
                           address, mesh_req_target, mesh_req_stash_en, mesh_req_stash_level,
                           line.target, line.stash, line.level));
        if (mesh_req_opcode !== {line.stash, 1'b1})
            fail($sformatf("line %h has opcode %0d", address, mesh_req_opcode));
        if (mesh_req_txnid !== 7'(line.index % TRACKER_DEPTH))
            fail($sformatf("line %h has transaction ID %0d, %0d in posted order", address, mesh_req_txnid,
                           line.index % TRACKER_DEPTH));
        if (credit_held[line.target] == 0)
            fail($sformatf("line %h requested to target %0d, which holds no credit", address, line.target));
        credit_held[line.target]--;

        if (line.fresh) begin
            if (cycle != line.accepted + NOMINAL_LATENCY)
                fail($sformatf("fresh line %h to target %0d requested %0d cycles after its beat, %0d expected",
                               address, line.target, cycle - line.accepted, NOMINAL_LATENCY));
            fresh_waiting--;
            order_seen = {order_seen, $sformatf(" f%0d", line.target)};
        end else begin
            if (pick_order.size() == 0)
                fail($sformatf("line %h of target %0d requested while no credit covers its queue", address,
                               line.target));
            if (pick_order[0] != address)
                fail($sformatf("queue pick to target %0d (line %h) where target %0d (line %h) is next after the last queue pick to target %0d",
                               line.target, address, lines[pick_order[0]].target, pick_order[0], picked_last));
            void'(pick_order.pop_front());
            picked_last = line.target;
            order_seen = {order_seen, $sformatf(" %0d", line.target)};
        end

        lines[address].requested = cycle;
        line_by_txnid[int'(mesh_req_txnid)] = address;
        lines_requested++;
        response.due = cycle + RESPONSE_DELAY;
        response.txnid = mesh_req_txnid;
        lane_queue[mesh_req_txnid[0]].push_back(response);
    endfunction

    function automatic void take_data();
        int txnid;
        txnid = int'(mesh_dat_txnid);
        if (!line_by_txnid.exists(txnid))
            fail($sformatf("data for transaction %0d, which has no request outstanding", txnid));
        if (data_sent.exists(txnid))
            fail($sformatf("second data beat for transaction %0d", txnid));
        if (mesh_dat_data !== lines[line_by_txnid[txnid]].data || mesh_dat_be !== {64{1'b1}})
            fail($sformatf("data of transaction %0d differ from line %h", txnid, line_by_txnid[txnid]));
        data_sent[txnid] = 1'b1;
        data_credit_due.push_back(cycle + DATA_CREDIT_DELAY);
    endfunction

    function automatic void take_ack();
        int txnid;
        txnid = int'(mesh_ack_txnid);
        if (txnid != next_ack % TRACKER_DEPTH)
            fail($sformatf("acknowledgment for transaction %0d, %0d next in posted order", txnid,
                           next_ack % TRACKER_DEPTH));
        if (!line_by_txnid.exists(txnid) || !data_sent.exists(txnid))
            fail($sformatf("acknowledgment for transaction %0d before its request and data", txnid));
        line_by_txnid.delete(txnid);
        data_sent.delete(txnid);
        next_ack++;
        lines_acked++;
    endfunction

    // Sampling
    // The request is judged before the credit pulses of the same edge are
    // counted, since the unit cannot have used those yet.
    always @(posedge clk_core) begin
        cycle++;
        if (tlp_valid && tlp_ready === 1'b1) begin
            beat_taken = 1'b1;
            beat_taken_at = cycle;
        end
        if (mesh_req_valid === 1'b1)
            take_request();
        for (int target = 0; target < TARGETS; target++)
            if (mesh_req_crd[target])
                credit_held[target]++;
        if (mesh_dat_valid === 1'b1)
            take_data();
        if (mesh_ack_valid === 1'b1)
            take_ack();
    end

    // Mesh stop: CompDBID on the lane of the txnid's low bit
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
            mesh_rsp0_opcode = 2'd3;
            mesh_rsp0_txnid = response.txnid;
        end
        if (lane_queue[1].size() > 0 && lane_queue[1][0].due <= cycle) begin
            response = lane_queue[1].pop_front();
            mesh_rsp1_valid = 1'b1;
            mesh_rsp1_opcode = 2'd3;
            mesh_rsp1_txnid = response.txnid;
        end
        for (int target = 0; target < TARGETS; target++) begin
            mesh_req_crd[target] = 1'b0;
            if (credit_due[target].size() > 0 && credit_due[target][0] <= cycle) begin
                void'(credit_due[target].pop_front());
                mesh_req_crd[target] = 1'b1;
            end
        end
        mesh_dat_crd = 1'b0;
        if (data_credit_due.size() > 0 && data_credit_due[0] <= cycle) begin
            void'(data_credit_due.pop_front());
            mesh_dat_crd = 1'b1;
        end
    end

    // APB transfer, driven on the falling edge
    task automatic apb_access(input bit write, input bit [12:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata);
        int cycles;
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
            if (cycles > APB_LIMIT)
                fail($sformatf("access to %h did not end in %0d APB cycles", addr, APB_LIMIT));
        end while (apb_pready !== 1'b1);
        if (apb_pslverr !== 1'b0)
            fail($sformatf("access to %h ended with an error", addr));
        rdata = apb_prdata;
        @(negedge clk_apb);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = 13'd0;
        apb_pwdata = 32'd0;
        apb_pstrb = 4'h0;
    endtask

    initial begin
        bit [31:0] value;
        bit [45:0] address;
        bit [45:0] fresh;
        bit [45:0] heads [2];
        int cycles;

        // Both resets for 50 ns
        #(2.0 * core_period);
        rst_core_n = 1'b0;
        rst_apb_n = 1'b0;
        #(50.0 * core_period);
        rst_core_n = 1'b1;
        rst_apb_n = 1'b1;

        cycles = 0;
        while (mesh_link_up !== 1'b1) begin
            @(posedge clk_core);
            cycles++;
            if (cycles > LINK_UP_LIMIT)
                fail($sformatf("mesh_link_up not up %0d cycles after the reset", LINK_UP_LIMIT));
        end

        // Data credits only; request credits come with each step
        for (int k = 0; k < DATA_CREDITS; k++)
            data_credit_due.push_back(cycle + longint'(k));

        // Steering entries, written and read back
        for (int target = 0; target < TARGETS; target++) begin
            @(negedge clk_apb);
            apb_access(1'b1, {1'b0, table_index(target), 2'b00}, table_entry(target), value);
            @(negedge clk_apb);
            apb_access(1'b0, {1'b0, table_index(target), 2'b00}, 32'd0, value);
            if (value !== table_entry(target))
                fail($sformatf("entry of target %0d reads %h, written %h", target, value, table_entry(target)));
        end

        // One line waits on each of targets 0, 1 and 2
        for (int target = 0; target < 3; target++)
            send_line(target, 1'b0, address);
        repeat (SETTLE) @(negedge clk_core);

        grant('{0, 1, 0, 0}, cycle);
        wait_for_requests("lone credit to target 1");

        // Credits to 0 and 2 in one cycle: target 2 comes first, after target 1
        grant('{1, 0, 1, 0}, cycle);
        wait_for_requests("credits to targets 0 and 2");

        // Heads held back for a fresh line
        // The credits of targets 1 and 2 are pulsed three cycles after the
        // fresh line's beat, so that they count in the cycle in which the line
        // sits at the hazard check. No head is picked in that cycle, and the
        // picks that follow must still start after target 0.
        send_line(1, 1'b0, heads[0]);
        send_line(2, 1'b0, heads[1]);
        grant('{0, 0, 0, 1}, cycle);
        repeat (SETTLE) @(negedge clk_core);
        send_line(3, 1'b1, fresh);
        grant('{0, 1, 1, 0}, lines[fresh].accepted + 2);
        wait_for_requests("heads held back for a fresh line");
        foreach (heads[k])
            if (lines[heads[k]].requested < lines[fresh].requested)
                fail($sformatf("queue head of target %0d requested in cycle %0d, ahead of the fresh line in cycle %0d",
                               lines[heads[k]].target, lines[heads[k]].requested, lines[fresh].requested));

        // Two lines on every target, credits short on 1 and 3
        for (int k = 0; k < 2; k++)
            for (int target = 0; target < TARGETS; target++)
                send_line(target, 1'b0, address);
        repeat (SETTLE) @(negedge clk_core);
        grant('{2, 1, 2, 1}, cycle);
        wait_for_requests("credits short on targets 1 and 3");

        grant('{0, 1, 0, 1}, cycle);
        wait_for_requests("remaining heads of targets 1 and 3");

        // Drain
        cycles = 0;
        while (lines_acked < lines_sent) begin
            @(negedge clk_core);
            cycles++;
            if (cycles > DRAIN_LIMIT)
                fail($sformatf("drain: %0d of %0d lines requested and %0d acknowledged after %0d cycles",
                               lines_requested, lines_sent, lines_acked, DRAIN_LIMIT));
        end
        foreach (lines[line])
            if (lines[line].requested < 0)
                fail($sformatf("line %h to target %0d was never requested", line, lines[line].target));
        for (int target = 0; target < TARGETS; target++)
            if (credit_held[target] != 0)
                fail($sformatf("target %0d ends with %0d credits unused", target, credit_held[target]));

        $display("round_robin: %0d lines, request order by step:%s", lines_sent, order_seen);
        $display("BENCH PASS");
        $finish;
    end

endmodule
