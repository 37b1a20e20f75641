# Liberty files of one corner: the platform's own sets for each flavour, and
# the macros' typical views, which stand at every corner. Used by
# scripts/clock/arrivals.tcl and flow/eco_fix_plan.tcl.
#   corner_libraries FLOW_HOME CORNER   -> list of files; an error names a missing one
proc corner_libraries {flow_home corner} {
    set kit $flow_home/platforms/asap7/lib/NLDM
    set libraries {}
    foreach flavour {L R SL} {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
            set stem $kit/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_$release.lib
            set found [glob -nocomplain $stem $stem.gz]
            if {[llength $found] != 1} {
                error "no single Liberty file for $stem"
            }
            lappend libraries [lindex $found 0]
        }
    }
    foreach macro {fakeram_256x128 fakeram7_64x256} {
        if {![file exists $kit/$macro.lib]} {
            error "$kit/$macro.lib does not exist"
        }
        lappend libraries $kit/$macro.lib
    }
    return $libraries
}
