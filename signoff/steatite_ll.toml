include = "signoff/steatite_ll.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/steatite_ll/results/asap7/steatite_ll/base/1_2_yosys.v"
odb = "build/steatite_ll/results/asap7/steatite_ll/base/6_final.odb"
gds = "build/steatite_ll/results/asap7/steatite_ll/base/6_final.gds"

[[mode]]
name = "rate_a"
sdc = ["constraints/rate_a.sdc"]

[[mode]]
name = "rate_b"
sdc = ["constraints/rate_b.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow"

# Ports that the specification's port table leaves out: clocks, resets and the
# rate handshake, scan pins outside shift, and functional pins in shift
[[timing.port]]
name = ["clk_ra", "clk_rb", "clk_fab", "clk_scan"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = ["phy_rate_sel", "rst_ll_n", "rst_fab_n"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["phy_rate_ack"]
output_pct = [0, 55]
load_ff = 4.0

[[timing.port]]
name = ["scan_in*"]
modes = ["rate_a", "rate_b"]
input_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
modes = ["rate_a", "rate_b"]
output_pct = [0, 50]
load_ff = 4.0

[[timing.port]]
name = ["rx_flit_*", "tx_flit_*"]
modes = ["scan_shift"]
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["m2s_*", "s2m_*"]
modes = ["scan_shift"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["ahb_*"]
modes = ["scan_shift"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Crossings
[[crossing]]
scheme = "other"
from = ["phy_rate_sel", "u_rate_ctrl.rate", "u_rate_ctrl.running", "u_reset_ll.stage2_reg"]
to = ["u_clock_mux.u_sync_select_a.stage1_reg", "u_clock_mux.u_sync_select_b.stage1_reg"]
reason = "the mux select follows phy_rate_sel while the link layer is in reset and select_reg after it (the register that drives the output rate, named u_rate_ctrl.rate in the netlist since synthesis keeps the state encoding); the two are equal at the hand-over, since the top holds phy_rate_sel stable from the release of rst_ll_n until 16 cycles after it (integration notes)"

[[crossing]]
scheme = "reset"
from = ["rst_ll_n", "rst_fab_n", "u_reset_ll.stage2_reg"]
to = ["u_reset_ll.stage*_reg", "u_reset_ack.stage*_reg", "u_reset_fab.stage*_reg", "u_port_*.u_sync.stage*_reg", "u_clock_mux.u_reset_a.stage*_reg", "u_clock_mux.u_reset_b.stage*_reg", "u_reset_ll_fab.u_hold.stage*_reg", "u_reset_fab_ll.u_hold.stage*_reg"]
modes = ["rate_a", "rate_b"]
reason = "asserted at once, released through a reset synchronizer on each receiving clock. The synchronizer's output clears only logic of that clock, except the copies of one domain's reset in the other's (u_reset_ll_fab, u_reset_fab_ll), which pass two more flops of that clock first, since the logic that reads them is not cleared by them"

[[crossing]]
scheme = "synchroniser"
from = ["phy_rate_sel", "u_cdc_handshake.request_reg", "u_cdc_handshake.acknowledge_reg", "u_clock_mux.enable_a", "u_clock_mux.enable_b"]
reason = "the PHY's rate select, the four-phase request and acknowledge, and each mux branch's enable, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.index_reg", "u_ahb_regs.wdata_reg", "u_ahb_regs.write_reg", "u_cdc_handshake.response_reg"]
reason = "request words held while the request is high and taken once it is seen, the response held until the acknowledge is seen"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata"]
reason = "AHB-Lite carries SEQ and NONSEQ alike, and no register holds more than seven writable bits"

# Coverage
[[coverage.exclude]]
module = "tx_packer"
text = ["drs_here = (drs_left > 3'd3) ? 3'd3 : drs_left;", "default: ndr_room = 3'd0;", "default: g_format[4*s-4 +: 4] = 4'b1010;"]
reason = "a G-slot with three DRS needs five or more DRS in one header flit; at HDR_QUEUE_DEPTH 4 a flit holds at most four, the H-slot takes two and G1 the other two"
