include = "signoff/ocu_bank.limits.toml"
design = "designs/ocu_bank.json"

[files]
synth = "build/ocu_bank/synth.v"
odb = "build/ocu_bank/final.odb"
gds = "build/ocu_bank/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ocu_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ocu_bank_shift.sdc"]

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
input_ns = [0.02, 7.0]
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
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["macros/fakeram7_256x34.sv"]

# MEMORIES OF THE OTHER PARTITIONS
# The partition is tested where it stands, in the hub's testbench, which builds
# every memory of the hub.
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

# CONSTANT PORTS
[[allow]]
what = "constant_output"
names = ["rsp_data[30]", "rsp_data[31]", "rsp_data[32]", "rsp_data[33]", "rsp_data[34]",
  "rsp_data[35]", "rsp_data[36]", "rsp_data[37]", "rsp_data[38]", "rsp_data[39]"]
reason = "reserved bits of the 40-bit response, driven 0 (Ownership check hub specification, Response)"
