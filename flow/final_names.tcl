# Nets that share an instance's name, renamed before the final netlist is
# written. Verilog gives nets and instances one name space, so yosys, Icarus and
# Verilator reject such a netlist. On run r13 the fabric delay chain of the tree
# stage (flow/cts_post.tcl) named each buffer and its output net alike.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]

set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
        continue
    }
    set new_name ${name}_net
    if {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
        utl::error FLW 930 "Cannot rename net $name: $new_name is taken"
    }
    $net rename $new_name
    incr renamed
}
puts "final_names: $renamed nets renamed"
write_db $::env(RESULTS_DIR)/5_route.odb
