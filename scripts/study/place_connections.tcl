# Three of the gates that run r13 found rewired, probed before and after the
# steps of the global placement stage that precede global_placement itself
# (run through ORFS's "run" target on a 3_2_place_iop.odb)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_2_place_iop.odb 2_floorplan.sdc
source $::env(PROJECT_DIR)/flow/clock_root.tcl
set_dont_use $::env(DONT_USE_CELLS)
proc probe {label} {
    set block [ord::get_db_block]
    foreach name {_074867_ _075317_ _097083_} {
        set inst [$block findInst $name]
        set out {}
        foreach it [$inst getITerms] {
            if {![$it isInputSignal]} continue
            set net [$it getNet]
            if {$net eq "NULL"} continue
            set d {}
            foreach j [$net getITerms] { if {[$j isOutputSignal]} { lappend d [[$j getInst] getName] } }
            lappend out "[[$it getMTerm] getName]=[$net getName]<-$d"
        }
        puts "PROBE $label $name $out"
    }
}
probe start
remove_buffers
probe after_remove_buffers
buffer_ports
probe after_buffer_ports
