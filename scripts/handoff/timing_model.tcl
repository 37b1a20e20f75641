# Steatite-LL hand-off: Liberty model of one mode at one corner

source [file dirname [info script]]/load.tcl

read_sdc $::env(HANDOFF_MODEL_SDC)
set_propagated_clock [all_clocks]

# The model carries the tree's insertion delay. Source latency belongs to the top.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name steatite_ll_${corner}_$::env(HANDOFF_MODE) -cell_name steatite_ll $::env(HANDOFF_LIB)
