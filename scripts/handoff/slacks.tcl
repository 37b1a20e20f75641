# Steatite-LL hand-off: worst slack of every timed endpoint in ps, with the
# start of its worst path (port or pin) and the clock that launches it

proc write_endpoint_slacks {path} {
    set worst {}
    foreach side {max min} {
        foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
            set key "$side [get_full_name [$end pin]]"
            set slack [expr {[$end slack] * 1e12}]
            if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
                set start [expr {[[get_property $end startpoint] is_top_level_port] ? "port" : "pin"}]
                set clock [get_property $end startpoint_clock]
                set clock [expr {$clock in {NULL {}} ? "none" : [get_name $clock]}]
                dict set worst $key [list $slack $start $clock]
            }
        }
    }
    set stream [open $path w]
    dict for {key value} $worst {
        puts $stream [format "%s\t%s\t%.2f\t%s\t%s" {*}$key {*}$value]
    }
    close $stream
    return [dict size $worst]
}
