# Macros, inserted scan ports, crossings and unread inputs of beamish_tph,
# the same for the 1.0 GHz part and its revisions and for the 1.2 GHz part

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_apb_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each taken into its own clock by a chain of plain flops"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage3"]
reason = "the APB side sees the core in reset through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_core_regs.acknowledge"]
reason = "four-phase request and acknowledge of the APB handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_address", "u_apb_regs.request_write", "u_apb_regs.request_write_data"]
reason = "held in clk_apb from the rise of the request until the acknowledge is seen, and taken on the synchronized request's rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.acknowledge_data"]
reason = "held in clk_core while the acknowledge is high, and taken on the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "tlp_eop", "tlp_hdr[10]", "tlp_hdr[11]", "tlp_hdr[12]", "tlp_hdr[13]", "tlp_hdr[15]", "tlp_hdr[17]", "tlp_hdr[18]", "tlp_hdr[19]", "tlp_hdr[20]", "tlp_hdr[21]", "tlp_hdr[22]", "tlp_hdr[23]", "tlp_hdr[48]", "tlp_hdr[49]", "tlp_hdr[50]", "tlp_hdr[51]", "tlp_hdr[52]", "tlp_hdr[53]", "tlp_hdr[54]", "tlp_hdr[55]", "tlp_hdr[56]", "tlp_hdr[57]", "tlp_hdr[58]", "tlp_hdr[59]", "tlp_hdr[60]", "tlp_hdr[61]", "tlp_hdr[62]", "tlp_hdr[63]"]
reason = "inputs that the interface leaves unused: header fields the unit does not act on (TC, attributes, LN, TD, AT, requester ID), tlp_eop because TLPs are framed by their length, and the byte-address bits of the APB, whose registers are 32-bit words"
