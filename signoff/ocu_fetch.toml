include = "signoff/ocu_fetch.limits.toml"
design = "designs/ocu_fetch.json"

[files]
synth = "build/ocu_fetch/synth.v"
odb = "build/ocu_fetch/final.odb"
gds = "build/ocu_fetch/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ocu_fetch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ocu_fetch_shift.sdc"]

# PORT BUDGETS
# Both sides of every partition port are registered; the outside takes 70% of
# the period in func, and inputs other than scan change no earlier than 20 ps
# after the mean arrival (Ownership check hub specification, Partition port
# budgets).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.778]
output_ns = [0.0, 0.778]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# MEMORIES
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]
