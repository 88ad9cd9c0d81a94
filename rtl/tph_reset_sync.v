// Reset synchronizer with an early reset for the port flops

module tph_reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    input  wire scan_mode,
    output wire reset_ports,
    output wire reset,
    output wire reset_held
);

    reg stage1;
    reg stage2;
    reg stage3;

    // Plain flops on both reset edges, since the scan flops have no clear
    always @(posedge clk) begin
        stage1 <= ~reset_n_in;
        stage2 <= stage1;
        stage3 <= stage2;
    end

    // Scan mode hands reset to the tester
    assign reset_ports = scan_mode ? ~reset_n_in : stage2;
    assign reset = scan_mode ? ~reset_n_in : stage3;

    // Other clock domains take the flop, never the bypass, so that the raw pin
    // reaches nothing outside this chain in functional mode.
    assign reset_held = stage3;

endmodule
