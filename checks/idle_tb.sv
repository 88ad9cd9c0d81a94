// Idle run: reset, CTRL over APB and credits, then a quiet window in which no macro clock pin may toggle

`timescale 1ns/1ps

package idle_pkg;

    bit window_open = 1'b0;
    longint unsigned toggles [string];

endpackage

// Edge counter on one macro clock pin, bound into every macro model
module idle_clock_pin #(parameter string PIN = "clk") (input wire pin);

    import idle_pkg::*;

    string pin_name;

    function automatic string parent_scope(string path);
        for (int k = path.len() - 1; k >= 0; k--)
            if (path[k] == ".")
                return path.substr(0, k - 1);
        return path;
    endfunction

    initial begin
        pin_name = {parent_scope($sformatf("%m")), ".", PIN};
        toggles[pin_name] = 0;
    end

    always @(pin)
        if (window_open)
            toggles[pin_name]++;

endmodule

bind fakeregfile_128x64 idle_clock_pin #(.PIN("rclk")) idle_pin_rclk (.pin(rclk));
bind fakeregfile_128x64 idle_clock_pin #(.PIN("wclk")) idle_pin_wclk (.pin(wclk));
bind fakeram7_256x32 idle_clock_pin #(.PIN("clk")) idle_pin_clk (.pin(clk));

module idle_tb;

    import idle_pkg::*;

    localparam int MACRO_CLOCK_PINS = 24;
    localparam int LINK_UP_LIMIT = 2000;
    localparam int APB_TIMEOUT = 64;
    localparam int REQUEST_CREDITS = 32;
    localparam int DATA_CREDITS = 64;
    localparam int SETTLE_CYCLES = 200;

    localparam bit [12:0] ADDR_CTRL = 13'h1000;
    localparam bit [12:0] ADDR_STATUS = 13'h1004;
    localparam bit [12:0] ADDR_ID = 13'h1020;
    localparam bit [31:0] ID_VALUE = 32'h5450_4801;
    localparam bit [31:0] CTRL_VALUE = 32'h0000_0002;

    real core_period = 1.0;
    real apb_period = 10.0;
    int idle_cycles = 5000;
    string vcd_file;

    logic         clk_core = 1'b0;
    logic         clk_apb = 1'b0;
    logic         rst_core_n = 1'b1;
    logic         rst_apb_n = 1'b1;
    logic [3:0]   mesh_req_crd = 4'd0;
    logic         mesh_dat_crd = 1'b0;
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
        .tlp_valid            (1'b0),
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
        .mesh_rsp0_valid      (1'b0),
        .mesh_rsp0_opcode     (2'd0),
        .mesh_rsp0_txnid      (7'd0),
        .mesh_rsp1_valid      (1'b0),
        .mesh_rsp1_opcode     (2'd0),
        .mesh_rsp1_txnid      (7'd0),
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

    function automatic void fail(string what);
        $display("IDLE FAIL: %s (%0.3f ns)", what, $realtime);
        $error("idle run failed");
        $finish;
    endfunction

    // Clocks
    // clk_apb starts off the core edges, as the locked bench's does, so the two never share a time step.
    initial begin
        void'($value$plusargs("period_ns=%f", core_period));
        forever begin
            #(core_period / 2.0) clk_core = 1'b1;
            #(core_period / 2.0) clk_core = 1'b0;
        end
    end

    initial begin
        void'($value$plusargs("apb_ns=%f", apb_period));
        #3.0371;
        forever #(apb_period / 2.0) clk_apb = ~clk_apb;
    end

    // APB transfer, driven on the falling edge as the locked bench does
    task automatic apb_access(input bit write, input bit [12:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit error);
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
        rdata = apb_prdata;
        error = apb_pslverr;
        @(negedge clk_apb);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = 13'd0;
        apb_pwdata = 32'd0;
        apb_pstrb = 4'h0;
    endtask

    task automatic apb_expect(input bit [12:0] addr, input bit [31:0] expected, input string name);
        bit [31:0] value;
        bit error;
        apb_access(1'b0, addr, 32'd0, value, error);
        if (error !== 1'b0 || value !== expected)
            fail($sformatf("%s reads %h with error %b, expected %h", name, value, error, expected));
    endtask

    // Ports stay quiet inside the window
    always @(posedge clk_core) begin
        if (window_open) begin
            if (mesh_req_valid !== 1'b0 || mesh_dat_valid !== 1'b0 || mesh_ack_valid !== 1'b0)
                fail($sformatf("mesh port active while idle: request %b, data %b, ack %b",
                               mesh_req_valid, mesh_dat_valid, mesh_ack_valid));
            if (mesh_link_up !== 1'b1 || tlp_ready !== 1'b1)
                fail($sformatf("mesh_link_up %b, tlp_ready %b while idle", mesh_link_up, tlp_ready));
        end
    end

    initial begin
        bit [31:0] value;
        bit error;
        realtime window_start;
        realtime window_end;
        int cycles;
        int toggled;

        void'($value$plusargs("cycles=%d", idle_cycles));

        // Both resets for 50 ns, longer than 8 core and 4 APB cycles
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
        repeat (4) @(posedge clk_core);

        // Credits, one pulse a cycle for each pool
        for (int k = 0; k < DATA_CREDITS; k++) begin
            @(negedge clk_core);
            mesh_req_crd = (k < REQUEST_CREDITS) ? 4'hF : 4'h0;
            mesh_dat_crd = 1'b1;
        end
        @(negedge clk_core);
        mesh_req_crd = 4'h0;
        mesh_dat_crd = 1'b0;

        // CTRL, read back with STATUS and ID
        apb_access(1'b1, ADDR_CTRL, CTRL_VALUE, value, error);
        if (error !== 1'b0)
            fail("CTRL write ended with an error");
        apb_expect(ADDR_CTRL, CTRL_VALUE, "CTRL");
        apb_expect(ADDR_STATUS, 32'd1, "STATUS");
        apb_expect(ADDR_ID, ID_VALUE, "ID");

        // Window
        // It opens a quarter cycle after a core edge, so no clock edge shares its time step.
        repeat (SETTLE_CYCLES) @(posedge clk_core);
        #(core_period / 4.0);
        window_start = $realtime;
        if ($value$plusargs("vcd=%s", vcd_file)) begin
            $dumpfile(vcd_file);
            $dumpvars(1, dut);
        end
        window_open = 1'b1;
        #(idle_cycles * core_period);
        window_open = 1'b0;
        window_end = $realtime;
        if (vcd_file != "")
            $dumpflush;
        $display("IDLE window %0.3f %0.3f ns", window_start, window_end);

        // Macro clock pins
        toggled = 0;
        foreach (toggles[name]) begin
            $display("IDLE pin %s %0d", name, toggles[name]);
            if (toggles[name] != 0)
                toggled++;
        end
        if (toggles.num() != MACRO_CLOCK_PINS)
            fail($sformatf("found %0d macro clock pins, expected %0d", toggles.num(), MACRO_CLOCK_PINS));
        if (toggled != 0)
            fail($sformatf("%0d of %0d macro clock pins toggled in %0d cycles", toggled, toggles.num(), idle_cycles));
        $display("IDLE PASS: 0 of %0d macro clock pins toggled in %0d cycles", toggles.num(), idle_cycles);
        $finish;
    end

endmodule
