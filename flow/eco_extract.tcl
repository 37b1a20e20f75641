# Extraction of the routed steatite_ll for the flavour-swap ECO (flow/eco_swap.tcl),
# in a session of its own that writes only the SPEF. OpenRCX reorders each net's
# wire encoding in the database it extracts; run r15's swap stage wrote that
# database, and the GDS streamed from it lost 279 wires, vias and pins and broke
# the kit's M2, M3 and V1 rules some 27,000 times (none on run r13). The swap
# session therefore reads the routed database untouched and this SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
# SWAP_INPUT and SWAP_SPEF name another database and SPEF (the fix stage's
# second swap, flow/flow.mk)
set input [expr {[info exists ::env(SWAP_INPUT)] ? $::env(SWAP_INPUT) : "5_route"}]
set spef [expr {[info exists ::env(SWAP_SPEF)] ? $::env(SWAP_SPEF) : "5_4_swap_before.spef"}]
load_design $input.odb $input.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$spef
