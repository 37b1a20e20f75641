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
