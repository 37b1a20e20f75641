# Study script, not a check: scan-input hold at one corner before and after flow/scan_restitch.tcl
#   TRY_CORNER=FF TRY_ODB=tree.odb TRY_SDC=sdc [TRY_OUT=out.odb] openroad -no_init -exit scripts/study/restitch_try.tcl
# Run it in a scratch folder: the restitch writes its listings into REPORTS_DIR, here the current folder.
# standalone try of flow/scan_restitch.tcl at one corner
set platform /opt/orfs/flow/platforms/asap7
set corner $::env(TRY_CORNER)
foreach f [glob $platform/lib/NLDM/asap7sc7p5t_*_${corner}_nldm_2*.lib*] { read_liberty $f }
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_db $::env(TRY_ODB)
read_sdc $::env(TRY_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
proc si_hold {tag} {
  estimate_parasitics -placement
  set n 0; set neg 0; set tns 0.0; set worst 1e9
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set pin [get_pins -quiet "[$inst getName]/SI"]
    if {$pin eq ""} continue
    set s [get_property $pin slack_min]
    if {$s eq "INF" || $s eq ""} continue
    incr n
    if {$s < 0} { incr neg; set tns [expr {$tns + $s}] }
    set worst [expr {min($worst, $s)}]
  }
  puts "SI_HOLD $tag: $n SI pins timed, $neg negative, worst $worst, total $tns"
  report_worst_slack -min
  report_worst_slack -max
}
si_hold before
set ::env(REPORTS_DIR) [pwd]
source [file dirname [info script]]/../../flow/scan_restitch.tcl
si_hold after
if {[info exists ::env(TRY_OUT)]} { write_db $::env(TRY_OUT) }
