[files]
synth = "build/syn/beamish_tph.v"
def = "build/route/beamish_tph.def"
gds = "build/route/beamish_tph.gds"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "tlp_eop", "tlp_hdr[10]", "tlp_hdr[11]", "tlp_hdr[12]", "tlp_hdr[13]", "tlp_hdr[15]", "tlp_hdr[17]", "tlp_hdr[18]", "tlp_hdr[19]", "tlp_hdr[20]", "tlp_hdr[21]", "tlp_hdr[22]", "tlp_hdr[23]", "tlp_hdr[48]", "tlp_hdr[49]", "tlp_hdr[50]", "tlp_hdr[51]", "tlp_hdr[52]", "tlp_hdr[53]", "tlp_hdr[54]", "tlp_hdr[55]", "tlp_hdr[56]", "tlp_hdr[57]", "tlp_hdr[58]", "tlp_hdr[59]", "tlp_hdr[60]", "tlp_hdr[61]", "tlp_hdr[62]", "tlp_hdr[63]"]
reason = "inputs that the interface leaves unused: header fields the unit does not act on (TC, attributes, LN, TD, AT, requester ID), tlp_eop because TLPs are framed by their length, and the byte-address bits of the APB, whose registers are 32-bit words"
