# Study script, not a check: where the hold buffers of a database stand and what they lead to
#   TRY_ODB=db openroad -no_init -exit scripts/study/hold_buffers.tcl
# A buffer is classed by the first load past its chain of hold buffers; "D port-side" is
# a guess by instance name (port, r1_), not a trace to a port.
read_db $::env(TRY_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set n 0
set region [dict create]
set sinks [dict create]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr n
  lassign [$inst getLocation] x y
  set key "x[expr {int($x/$dbu/20)*20}] y[expr {int($y/$dbu/20)*20}]"
  dict incr region $key
  # classify by the final load of the chain: follow output net to a non-hold load
  set net [[$inst findITerm Y] getNet]
  set cls other
  for {set d 0} {$d < 20 && $net ne "NULL"} {incr d} {
    set next "NULL"
    foreach it [$net getITerms] {
      if {![$it isInputSignal]} continue
      set i [$it getInst]
      if {[string match hold* [$i getName]]} { set next [[$i findITerm Y] getNet]; break }
      set m [[$i getMaster] getName]
      set p [[$it getMTerm] getName]
      if {[string match fakeram* $m]} { set cls macro } elseif {$p eq "SI"} { set cls SI } elseif {[string match *port* [$i getName]] || [string match *r1_flit* [$i getName]] || [string match *r1_* [$i getName]]} { set cls "D port-side" } else { set cls "D other" }
    }
    if {$next eq "NULL"} break
    set net $next
  }
  dict incr sinks $cls
}
puts "HOLD_BUFFERS $n"
puts "BY_LOAD $sinks"
set top [lrange [lsort -stride 2 -index 1 -integer -decreasing $region] 0 23]
puts "BY_REGION_20UM $top"
