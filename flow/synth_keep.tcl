# Synthesis hook, sourced after the design is read: every reset synchronizer,
# port enable and read select copy keeps its own registers. Flat synthesis would
# otherwise merge the copies with their twins, and the port gates would hang at
# the end of the link layer's reset tree again, or one select would drive every
# east data pin.
foreach module {reset_sync port_enable select_copy} {
    yosys proc $module
    set cells [tee -q -s result.string select -list "$module/t:*dff*"]
    if {[string trim $cells] eq ""} {
        error "synth_keep: no registers found in $module"
    }
    setattr -set keep 1 "$module/t:*dff*"
}

# The rate controller's state keeps the RTL's encoding, so that each register
# of the netlist has its partner in the RTL: in run r5 synthesis re-encoded
# u_rate_ctrl.state into four registers, and signoff's rtl check could not
# match it or the registers whose next state depends on it (13 in all).
# Run r21 showed the same for the AHB slave's state (four registers for two).
foreach module {rate_ctrl ahb_regs} {
    yosys proc $module
    set wires [tee -q -s result.string select -list "$module/w:state"]
    if {[string trim $wires] eq ""} {
        error "synth_keep: no state register in $module"
    }
    setattr -set fsm_encoding {"none"} "$module/w:state"
}
