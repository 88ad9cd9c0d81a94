// Steering-table accesses from APB against a steady stream of TH-set TLPs to one bank

`timescale 1ns/1ps

module slot_made_tb;

    localparam int BANK = 2;
    localparam int STREAM_ROWS = 4;
    localparam int INITIAL_REQUEST_CREDITS = 16;
    localparam int INITIAL_DATA_CREDITS = 32;
    localparam int CREDIT_DELAY = 8;
    localparam int DATA_CREDIT_DELAY = 4;
    localparam int RESPONSE_DELAY = 6;
    localparam int LINK_UP_LIMIT = 200;
    localparam int APB_LIMIT = 16;
    localparam int APB_GAP = 8;
    localparam int DRAIN_LIMIT = 2000;
    localparam int WATCHDOG_CYCLES = 20000;
    localparam int SLOT_MIN = 4;
    localparam int SLOT_MAX = 80;

    // Every TLP looks up bank 2, so an access gets its bank only through the
    // tlp_ready drop that the FIFO head makes for it, and each access must
    // cost exactly one cycle of tlp_ready that no extra line accounts for.
    // The first access gives the place of that drop. Each later one has a
    // single-beat TLP with an extra line whose own drop falls this many cycles
    // from it, so that some requests meet the beat kept in the FIFO through
    // the bubble. An offset of 0 is left out, since both drops would then
    // share one cycle.
    localparam int OFFSETS [6] = '{-4, -3, -2, -1, 1, 2};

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
        $display("BENCH FAIL slot_made: %s (core cycle %0d, %0.3f ns)", what, cycle, $realtime);
        $finish;
    endfunction

    // Clocks
    // clk_apb is a whole number of core periods, so every access starts at
    // the same phase of clk_core and meets the crossing the same way.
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

    // Steering table
    // Index {ST, PH}: bank ST[1:0], row {ST[7:2], PH}
    function automatic bit [9:0] table_index(int row);
        return {6'(row >> 2), 2'(BANK), 2'(row)};
    endfunction

    function automatic bit [31:0] stream_entry(int row);
        bit [1:0] target;
        target = 2'(row);
        return {27'd0, 2'(row + 1), target, 1'(row % 2)};
    endfunction

    // Stream
    typedef struct {
        bit [1:0] target;
        bit stash;
        bit [1:0] level;
        bit full;
    } steer_t;

    steer_t expected_steer [bit [45:0]];
    bit [45:0] next_line = 46'h10000;
    int stream_row = 0;
    bit streaming = 1'b0;
    bit judging = 1'b0;
    longint lines_sent = 0;
    longint lines_requested = 0;
    longint lines_acked = 0;
    int tlps = 0;
    int extra_tlps = 0;

    // Extra-line TLP: a target sample for its acceptance, and its drop samples
    longint extra_at = -1;
    bit extra_drop_due [longint];

    function automatic bit [127:0] header(bit [45:0] line, int dw_offset, int row);
        bit [127:0] h;
        bit [9:0] index;
        bit [31:0] byte_address;
        index = table_index(row);
        byte_address = {line[25:0], 6'd0} + 32'(4 * dw_offset);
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

    // A beat is offered on the falling edge and taken on the rising edge with tlp_ready
    bit offered_extra = 1'b0;
    bit [45:0] offered_line;
    int offered_row;

    always @(negedge clk_core) begin
        if (streaming) begin
            // An extra line must not cross the 4 KB page
            offered_extra = (extra_at >= 0 && cycle + 1 >= extra_at);
            if (offered_extra && next_line[5:0] == 6'h3F)
                next_line++;
            offered_line = next_line;
            offered_row = stream_row;
            tlp_valid = 1'b1;
            tlp_sop = 1'b1;
            tlp_eop = 1'b1;
            tlp_hdr = header(offered_line, offered_extra ? 8 : 0, offered_row);
            for (int word = 0; word < 16; word++)
                tlp_data[32 * word +: 32] = {offered_line[15:0], 8'(word), 8'(offered_row)};
        end else begin
            tlp_valid = 1'b0;
            tlp_sop = 1'b0;
            tlp_eop = 1'b0;
            tlp_hdr = 128'd0;
        end
    end

    function automatic void take_beat();
        steer_t steer;
        bit [31:0] entry;
        entry = stream_entry(offered_row);
        steer.target = entry[2:1];
        steer.stash = entry[0];
        steer.level = entry[0] ? entry[4:3] : 2'd0;
        steer.full = !offered_extra;
        expected_steer[offered_line] = steer;
        lines_sent++;
        if (offered_extra) begin
            expected_steer[offered_line + 46'd1] = steer;
            lines_sent++;
            extra_tlps++;
            extra_drop_due[cycle + 2] = 1'b1;
            extra_at = -1;
            next_line = next_line + 2;
        end else begin
            next_line = next_line + 1;
        end
        stream_row = (stream_row + 1) % STREAM_ROWS;
        tlps++;
    endfunction

    // tlp_ready drops: each is an extra line's or an access's
    int window_drops = 0;
    bit window_open = 1'b0;
    longint first_drop = -1;

    always @(posedge clk_core) begin
        cycle++;
        if (judging && tlp_ready !== 1'b1) begin
            if (extra_drop_due.exists(cycle)) begin
                extra_drop_due.delete(cycle);
            end else if (window_open) begin
                if (window_drops == 0)
                    first_drop = cycle;
                window_drops++;
            end else begin
                fail("table_slot: tlp_ready fell with no extra line and no table access");
            end
        end
        if (extra_drop_due.exists(cycle))
            fail("extra_line_drop: tlp_ready stayed high two cycles after a single-beat TLP with an extra line");
        if (streaming && tlp_valid && tlp_ready === 1'b1)
            take_beat();
    end

    // Mesh stop: CompDBID on the lane of the txnid's low bit, credits returned after each use
    longint request_credit_due [4][$];
    longint data_credit_due [$];
    typedef struct {
        longint due;
        bit [6:0] txnid;
    } response_t;
    response_t lane_queue [2][$];

    always @(posedge clk_core) begin
        response_t response;
        steer_t steer;
        if (mesh_req_valid === 1'b1) begin
            if (!expected_steer.exists(mesh_req_addr))
                fail($sformatf("request for line %h that no TLP carried", mesh_req_addr));
            steer = expected_steer[mesh_req_addr];
            expected_steer.delete(mesh_req_addr);
            if (mesh_req_target !== steer.target || mesh_req_stash_en !== steer.stash
                    || mesh_req_stash_level !== steer.level)
                fail($sformatf("line %h sent to target %0d stash %b level %0d, its entry gives target %0d stash %b level %0d",
                               mesh_req_addr, mesh_req_target, mesh_req_stash_en, mesh_req_stash_level,
                               steer.target, steer.stash, steer.level));
            if (mesh_req_opcode !== {steer.stash, steer.full})
                fail($sformatf("line %h has opcode %0d", mesh_req_addr, mesh_req_opcode));
            response.due = cycle + RESPONSE_DELAY;
            response.txnid = mesh_req_txnid;
            lane_queue[mesh_req_txnid[0]].push_back(response);
            request_credit_due[mesh_req_target].push_back(cycle + CREDIT_DELAY);
            lines_requested++;
        end
        if (mesh_dat_valid === 1'b1)
            data_credit_due.push_back(cycle + DATA_CREDIT_DELAY);
        if (mesh_ack_valid === 1'b1)
            lines_acked++;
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
            mesh_rsp0_opcode = 2'd3;
            mesh_rsp0_txnid = response.txnid;
        end
        if (lane_queue[1].size() > 0 && lane_queue[1][0].due <= cycle) begin
            response = lane_queue[1].pop_front();
            mesh_rsp1_valid = 1'b1;
            mesh_rsp1_opcode = 2'd3;
            mesh_rsp1_txnid = response.txnid;
        end
        for (int target = 0; target < 4; target++) begin
            mesh_req_crd[target] = 1'b0;
            if (request_credit_due[target].size() > 0 && request_credit_due[target][0] <= cycle) begin
                void'(request_credit_due[target].pop_front());
                mesh_req_crd[target] = 1'b1;
            end
        end
        mesh_dat_crd = 1'b0;
        if (data_credit_due.size() > 0 && data_credit_due[0] <= cycle) begin
            void'(data_credit_due.pop_front());
            mesh_dat_crd = 1'b1;
        end
    end

    // APB transfer, driven on the falling edge; start is the core cycle of its setup phase
    task automatic apb_access(input bit write, input bit [12:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata, input longint start);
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
                fail($sformatf("apb_bound: access to %h started in cycle %0d did not end in %0d APB cycles",
                               addr, start, APB_LIMIT));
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

    // One table access during the stream, with its drops counted
    task automatic table_access(input bit write, input int row, input bit [31:0] wdata, output bit [31:0] rdata,
                                output longint drop_at, input int offset, input longint slot);
        longint start;
        repeat (APB_GAP) @(negedge clk_apb);
        start = cycle;
        if (slot >= 0)
            extra_at = start + slot + longint'(offset) - 2;
        window_drops = 0;
        window_open = 1'b1;
        apb_access(write, {1'b0, table_index(row), 2'b00}, wdata, rdata, start);
        repeat (2) @(negedge clk_core);
        window_open = 1'b0;
        if (extra_at >= 0)
            fail($sformatf("the extra-line TLP for the access in cycle %0d was never taken", start));
        if (window_drops != 1)
            fail($sformatf("table_slot: the %s of row %0d started in cycle %0d dropped tlp_ready %0d times, once expected (extra line placed %0d cycles from the drop)",
                           write ? "write" : "read", row, start, window_drops, offset));
        drop_at = first_drop - start;
    endtask

    initial begin
        bit [31:0] value;
        longint slot;
        longint drop_at;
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

        // Initial credits
        for (int target = 0; target < 4; target++)
            for (int k = 0; k < INITIAL_REQUEST_CREDITS; k++)
                request_credit_due[target].push_back(cycle + longint'(k));
        for (int k = 0; k < INITIAL_DATA_CREDITS; k++)
            data_credit_due.push_back(cycle + longint'(k));

        // Entries of the stream's rows, before any TLP
        for (int row = 0; row < STREAM_ROWS; row++) begin
            @(negedge clk_apb);
            apb_access(1'b1, {1'b0, table_index(row), 2'b00}, stream_entry(row), value, cycle);
            @(negedge clk_apb);
            apb_access(1'b0, {1'b0, table_index(row), 2'b00}, 32'd0, value, cycle);
            if (value !== stream_entry(row))
                fail($sformatf("row %0d reads %h, written %h", row, value, stream_entry(row)));
        end

        // Stream, and tlp_ready judged once it runs
        @(negedge clk_core);
        streaming = 1'b1;
        repeat (40) @(posedge clk_core);
        judging = 1'b1;

        // First access: the place of its drop
        table_access(1'b1, 64, 32'h0000_0015, value, drop_at, 0, -1);
        slot = drop_at;
        if (slot < SLOT_MIN || slot > SLOT_MAX)
            fail($sformatf("the first access dropped tlp_ready %0d cycles after its start", slot));
        $display("table slot: tlp_ready drop %0d cycles after the start of an access", slot);

        // Writes and read-backs of other rows of the bank, each against an extra line
        foreach (OFFSETS[k]) begin
            bit [31:0] written;
            written = 32'h1000_0000 | (32'(k) << 8) | 32'(k);
            table_access(1'b1, 68 + 4 * k, written, value, drop_at, OFFSETS[k], slot);
            table_access(1'b0, 68 + 4 * k, 32'd0, value, drop_at, OFFSETS[k], slot);
            if (value !== written)
                fail($sformatf("row %0d reads %h, written %h", 68 + 4 * k, value, written));
        end
        table_access(1'b0, 64, 32'd0, value, drop_at, 0, -1);
        if (value !== 32'h0000_0015)
            fail($sformatf("row 64 reads %h, written 00000015", value));

        // Drain
        @(negedge clk_core);
        streaming = 1'b0;
        judging = 1'b0;
        cycles = 0;
        while (lines_acked < lines_sent || expected_steer.num() != 0) begin
            @(posedge clk_core);
            cycles++;
            if (cycles > DRAIN_LIMIT)
                fail($sformatf("drain: %0d of %0d lines requested and %0d acknowledged %0d cycles after the stream",
                               lines_requested, lines_sent, lines_acked, DRAIN_LIMIT));
        end
        if (lines_requested != lines_sent || lines_acked != lines_sent)
            fail($sformatf("%0d lines sent, %0d requested, %0d acknowledged", lines_sent, lines_requested, lines_acked));
        $display("slot_made: %0d TLPs (%0d with an extra line), %0d lines, %0d table accesses in %0d cycles", tlps,
                 extra_tlps, lines_sent, 2 * $size(OFFSETS) + 2, cycle);
        $display("BENCH PASS");
        $finish;
    end

endmodule
