// Dump of the block's ports in the locked bench, bound in from outside it

module port_dump;
    initial begin
        $dumpfile("ports.vcd");
        $dumpvars(1, tb_beamish_tph.dut);
    end
endmodule

bind tb_beamish_tph port_dump u_port_dump ();
