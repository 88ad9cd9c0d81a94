# Abstract of the routed block

set_thread_count $::env(THREADS)
read_db $::env(LAYOUT)

# Each layer in use is blocked over the whole die. Wires fill M1 to M7 and the
# grid takes M8 and M9, so the gaps between bloated shapes would be no channel
# for the top, and a solid blockage keeps the abstract small.
write_abstract_lef -bloat_occupied_layers $::env(OUT)/beamish_tph.lef
puts "handoff: beamish_tph.lef written"
