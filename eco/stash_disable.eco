# Revision 1.2: CTRL.stash_disable as a metal-only change on the spare cells
# of release 1.1's kit-update layout (build/eco/route). Read by
# flow/meco.tcl, checks/spare_check.py and the hand-off's spare map.
#
#   use SPARE ROLE             a spare cell that the change puts to work
#   connect INSTANCE PIN NET   the pin leaves its net for NET (made if new)
#
# Net names are those of the kit-update layout's netlist. Where a choice
# rests on that netlist's own logic, the comment gives the function of the
# net as synthesis built it.

# Cluster 29 (x 51 to 57 um, y 72 um) lies beside CTRL.default_target and
# its write and read decode, so the register, its write logic, its scan
# multiplexer and the read select go there. Cluster 28 (x 37 to 42 um,
# y 72 um) lies beside the realigner's bank_select flops and the read
# multiplexer of acknowledge_data[2], so the stash masking and the read-back
# go there. The two are 15 um apart.
#
# Every net that the change routes again keeps to M2 to M4 in release 1.1,
# so the change needs no wire above M4; that rule decides several choices
# below.

# Register
# The flop takes the inverted next state, so that QN is the bit itself.
use spare_c29_dff0 register CTRL.stash_disable
connect spare_c29_dff0 CLK clknet_leaf_170_clk_core
connect spare_c29_dff0 D meco_flop_d
connect spare_c29_dff0 QN meco_stash_disable

# Write
# _000488_ is QN of u_apb_regs.request_write_data[2], the held write data
# of the APB request (the qualified crossing of the other CTRL bits), so it
# is the write data inverted. _026865_ is low while a CTRL write is taken or
# the core is in reset. It comes from an AOI31xp33 on the crossing path into
# CTRL.default_target, which has little slack under its 1 ns limit, so the
# change takes it through a spare buffer beside that gate. The core reset is
# taken from the two inputs of its root gate (_021447_ and _021448_, the
# scan-mode reset selection) rather than from a buffered leaf, because those
# leaves run on M5 to M7.
#   next = ~reset & (written ? write_data : stash_disable)
use spare_c29_tiehi0 tie-high for the OAI22 and AOI22 cells used as NOR2
connect spare_c29_tiehi0 H meco_tie_high_29

use spare_c29_buf0 write enable, buffered
connect spare_c29_buf0 A _026865_
connect spare_c29_buf0 Y meco_hold

use spare_c29_oai0 write data when written, as a NOR2
connect spare_c29_oai0 A1 meco_hold
connect spare_c29_oai0 A2 _000488_
connect spare_c29_oai0 B1 meco_tie_high_29
connect spare_c29_oai0 B2 meco_tie_high_29
connect spare_c29_oai0 Y meco_write_term

use spare_c29_aoi0 write multiplexer, inverted
connect spare_c29_aoi0 A1 meco_write_term
connect spare_c29_aoi0 A2 meco_tie_high_29
connect spare_c29_aoi0 B1 meco_hold
connect spare_c29_aoi0 B2 meco_stash_disable
connect spare_c29_aoi0 Y meco_hold_n

use spare_c29_nand0 core reset, inverted
connect spare_c29_nand0 A _021447_
connect spare_c29_nand0 B _021448_
connect spare_c29_nand0 Y meco_reset_n

use spare_c29_inv1 core reset
connect spare_c29_inv1 A meco_reset_n
connect spare_c29_inv1 Y meco_reset

use spare_c29_nor0 next state
connect spare_c29_nor0 A meco_reset
connect spare_c29_nor0 B meco_hold_n
connect spare_c29_nor0 Y meco_next

# Scan
# The flop joins chain 5 ahead of u_core_regs.ctrl_default_target[0]
# (position 433), which shares its clock leaf. Its scan input is inverted
# first, so that the stage inverts like every SDFH stage of the chain.
# scan_en_l0_184_net is the scan enable leaf of ctrl_default_target.
use spare_c29_inv2 scan enable, inverted
connect spare_c29_inv2 A scan_en_l0_184_net
connect spare_c29_inv2 Y meco_scan_enable_n

use spare_c29_inv3 scan input, inverted
connect spare_c29_inv3 A _009625_
connect spare_c29_inv3 Y meco_scan_in_n

use spare_c29_aoi1 scan multiplexer, inverting
connect spare_c29_aoi1 A1 scan_en_l0_184_net
connect spare_c29_aoi1 A2 meco_scan_in_n
connect spare_c29_aoi1 B1 meco_scan_enable_n
connect spare_c29_aoi1 B2 meco_next
connect spare_c29_aoi1 Y meco_flop_d

connect u_core_regs.ctrl_default_target[0]$_DFFE_PP_ SI meco_stash_disable

# Stash masking
# _000205_ to _000208_ are QN of u_realign.bank_select[0] to [3], so a NOR2
# with stash_disable gives stash_select. _019749_, _019750_ and _019751_ are
# bank_select[0] to [2]. Their loads that form the level (_053582_,
# _053585_, _053587_, _053588_) and bank 0's stash term (_053580_) move to
# stash_select; those that form the target (_053552_, _053555_) and the
# stash terms of banks 1 to 3 (_053579_) stay.
# bank_select[3] (_019778_) and bank 3's entry bits run on M5, so bank 3 is
# masked after its gates instead: _019779_, the stash terms of banks 1 to 3
# (low when one is set), and _019786_, bank 3's level bit 1 term, are forced
# high, and _053584_ takes stash_select[3] inverted in place of
# bank_select[3] inverted.
# Cluster 28 has three NOR2 cells, so two AOI22 cells with their second
# inputs tied high serve as NOR2, and one NOR2 comes from cluster 29.
use spare_c28_tiehi0 tie-high for the AOI22 cells used as NOR2
connect spare_c28_tiehi0 H meco_tie_high

use spare_c28_nor0 stash_select[0]
connect spare_c28_nor0 A _000205_
connect spare_c28_nor0 B meco_stash_disable
connect spare_c28_nor0 Y meco_stash_select_0
connect _053580_ A meco_stash_select_0
connect _053582_ B1 meco_stash_select_0
connect _053588_ B1 meco_stash_select_0

use spare_c28_nor1 stash_select[1]
connect spare_c28_nor1 A _000206_
connect spare_c28_nor1 B meco_stash_disable
connect spare_c28_nor1 Y meco_stash_select_1
connect _053585_ A1 meco_stash_select_1
connect _053587_ A meco_stash_select_1

use spare_c28_nor2 stash_select[2]
connect spare_c28_nor2 A _000207_
connect spare_c28_nor2 B meco_stash_disable
connect spare_c28_nor2 Y meco_stash_select_2
connect _053582_ A3 meco_stash_select_2
connect _053588_ A3 meco_stash_select_2

use spare_c28_aoi0 stash_select[3]
connect spare_c28_aoi0 A1 _000208_
connect spare_c28_aoi0 A2 meco_tie_high
connect spare_c28_aoi0 B1 meco_stash_disable
connect spare_c28_aoi0 B2 meco_tie_high
connect spare_c28_aoi0 Y meco_stash_select_3

use spare_c28_inv0 stash_select[3], inverted
connect spare_c28_inv0 A meco_stash_select_3
connect spare_c28_inv0 Y meco_stash_select_3_n
connect _053584_ A1 meco_stash_select_3_n

use spare_c28_aoi1 stash terms of banks 1 to 3, masked and inverted
connect spare_c28_aoi1 A1 _019779_
connect spare_c28_aoi1 A2 meco_tie_high
connect spare_c28_aoi1 B1 meco_stash_disable
connect spare_c28_aoi1 B2 meco_tie_high
connect spare_c28_aoi1 Y meco_stash_terms_n

use spare_c28_inv1 stash terms of banks 1 to 3, masked
connect spare_c28_inv1 A meco_stash_terms_n
connect spare_c28_inv1 Y meco_stash_terms
connect _053581_ A meco_stash_terms

use spare_c29_nor2 bank 3 level bit 1 term, masked and inverted
connect spare_c29_nor2 A _019786_
connect spare_c29_nor2 B meco_stash_disable
connect spare_c29_nor2 Y meco_level_term_n

use spare_c28_inv3 bank 3 level bit 1 term, masked
connect spare_c28_inv3 A meco_level_term_n
connect spare_c28_inv3 Y meco_level_term
connect _053589_ B meco_level_term

# Read-back
# _026863_ is a register access with a mapped address, _000477_ is
# request_address[2] inverted and _026858_ is low when request_address[1:0]
# is zero, so their product selects CTRL. These nets lie beside cluster 29.
# _026863_ comes from an INVx1 on the same crossing path as _026865_, so it
# is taken through the other spare buffer.
# _029545_ is the B input of acknowledge_data[2]'s OAI21, low when the read
# data bit is 1; the CTRL term is ANDed into it in cluster 28.
use spare_c29_buf1 register access, buffered
connect spare_c29_buf1 A _026863_
connect spare_c29_buf1 Y meco_register_access

use spare_c29_nand1 CTRL select, first half
connect spare_c29_nand1 A meco_register_access
connect spare_c29_nand1 B _000477_
connect spare_c29_nand1 Y meco_read_address

use spare_c29_nor1 CTRL select
connect spare_c29_nor1 A _026858_
connect spare_c29_nor1 B meco_read_address
connect spare_c29_nor1 Y meco_read_select

use spare_c29_nand2 read term, inverted
connect spare_c29_nand2 A meco_read_select
connect spare_c29_nand2 B meco_stash_disable
connect spare_c29_nand2 Y meco_read_term_n

use spare_c28_nand0 read data with the CTRL term, inverted
connect spare_c28_nand0 A _029545_
connect spare_c28_nand0 B meco_read_term_n
connect spare_c28_nand0 Y meco_read_data_n

use spare_c28_inv2 read data with the CTRL term
connect spare_c28_inv2 A meco_read_data_n
connect spare_c28_inv2 Y meco_read_data
connect _063343_ B meco_read_data
