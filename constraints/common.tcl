# Steatite-LL constraints shared by every mode, read after the clocks and case analysis

# A generated clock has no period until the timer derives it.
sta::update_generated_clks

# Uncertainty: 3% of each period for setup, rounded up to 0.1 ps, and 8 ps for hold
foreach clock [all_clocks] {
    set period [get_property $clock period]
    set_clock_uncertainty -setup [expr {ceil($period * 0.3) / 10.0}] $clock
    set_clock_uncertainty -hold 8 $clock
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The replay and staging macros ship only a typical view, so they take 10% at every corner.
set macro_views [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $macro_views
set_timing_derate -late -cell_delay 1.10 $macro_views

# Drivers and loads
# The clock pins assume the top's tree ends in an LVT BUFx8 at each of them.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk_ra clk_rb clk_fab clk_scan}]
set_load 4.0 [all_outputs]

# Port budgets count from the mean clock arrival at the registers, so the
# helper comes after the loads and derates.
source /opt/signoff/sdc.tcl

# Outside share of the period, rounded up to 0.1 ps, from the mean arrival
proc port_budget {way clock outside_percent ports} {
    set period [get_property [get_clocks $clock] period]
    set delay [expr {ceil($period * $outside_percent / 10.0) / 10.0}]
    set reference [at_mean_arrival $clock]
    set_${way}_delay {*}$reference -max $delay $ports
    set_${way}_delay {*}$reference -min 0 $ports
}

# West, 45% of the link period inside
port_budget input $link_clock 55 [get_ports {rx_flit_data rx_flit_valid tx_flit_ready}]
port_budget output $link_clock 55 [get_ports {tx_flit_data tx_flit_valid phy_rate_ack}]

# East, 40% inside
port_budget input $link_clock 60 [get_ports {m2s_req_ready m2s_rwd_ready s2m_ndr_valid s2m_ndr_hdr s2m_drs_valid s2m_drs_hdr s2m_drs_data}]
port_budget output $link_clock 60 [get_ports {m2s_req_valid m2s_req_hdr m2s_rwd_valid m2s_rwd_hdr m2s_rwd_data m2s_rwd_be s2m_ndr_ready s2m_drs_ready}]

# North AHB, 55% of the fabric period inside
port_budget input $fabric_clock 45 [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready}]
port_budget output $fabric_clock 45 [get_ports {ahb_hrdata ahb_hreadyout ahb_hresp}]

# Scan data, half the period outside. The last chain holds the clk_fab flops.
set last_chain [expr {[llength [get_ports scan_in]] - 1}]
set link_chains {}
for {set chain 0} {$chain < $last_chain} {incr chain} {
    lappend link_chains scan_in\[$chain\] scan_out\[$chain\]
}
port_budget input $link_clock 50 [get_ports $link_chains -filter "direction == input"]
port_budget output $link_clock 50 [get_ports $link_chains -filter "direction == output"]
port_budget input $fabric_clock 50 [get_ports scan_in\[$last_chain\]]
port_budget output $fabric_clock 50 [get_ports scan_out\[$last_chain\]]

# Every crossing and asynchronous input may take one rate-A period, the
# shortest period in the block, counted from the launching pin.
set crossing_bound 888.9

# The register handshake, its held request and response words, and both reset
# copies cross between clk_fab and clk_ll. In shift both sides run on clk_scan
# and these paths are timed as they are.
if {$fabric_clock ne $link_clock} {
    set_max_delay -ignore_clock_latency -from [get_clocks $fabric_clock] -to [get_clocks $link_clock] $crossing_bound
    set_max_delay -ignore_clock_latency -from [get_clocks $link_clock] -to [get_clocks $fabric_clock] $crossing_bound
    set_false_path -hold -from [get_clocks $fabric_clock] -to [get_clocks $link_clock]
    set_false_path -hold -from [get_clocks $link_clock] -to [get_clocks $fabric_clock]
}

# The mux select enters each branch through a synchronizer on the rate clock,
# and each branch enable comes back through one on the link clock. clk_ll runs
# a whole tree later than its own rate clock, so these are bounded, not timed.
set_max_delay -ignore_clock_latency -from [get_clocks $link_clock] -to [get_clocks {clk_ra clk_rb}] $crossing_bound
set_max_delay -ignore_clock_latency -from [get_clocks {clk_ra clk_rb}] -to [get_clocks $link_clock] $crossing_bound
set_false_path -hold -from [get_clocks $link_clock] -to [get_clocks {clk_ra clk_rb}]
set_false_path -hold -from [get_clocks {clk_ra clk_rb}] -to [get_clocks $link_clock]

# Each branch waits for the other branch's enable through a synchronizer.
set_max_delay -ignore_clock_latency -from [get_clocks clk_ra] -to [get_clocks clk_rb] $crossing_bound
set_max_delay -ignore_clock_latency -from [get_clocks clk_rb] -to [get_clocks clk_ra] $crossing_bound
set_false_path -hold -from [get_clocks clk_ra] -to [get_clocks clk_rb]
set_false_path -hold -from [get_clocks clk_rb] -to [get_clocks clk_ra]

# The rate select and both resets are asynchronous at the pins, and are bounded
# into the registers: synchronizers, the reset synchronizers' clear pins and,
# in test mode, the flops behind the reset bypass. In shift the bypass also
# reaches the port valids, where the output budget of clk_scan exceeds the
# bound, so those pin-to-port paths carry no bound here.
set asynchronous_inputs [get_ports {phy_rate_sel rst_ll_n rst_fab_n}]
set_max_delay -ignore_clock_latency -from $asynchronous_inputs -to [all_registers] $crossing_bound
set_false_path -hold -from $asynchronous_inputs -to [all_registers]
