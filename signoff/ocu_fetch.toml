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
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

# MEMORIES OF THE OTHER PARTITIONS
# The partition is tested where it stands, in the hub's testbench, which builds
# every memory of the hub.
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["macros/fakeram7_256x34.sv"]

# CONSTANT AND UNREAD PORTS
# The fixed AXI fields, the address bits below the access size and the
# reserved bits follow Ownership check hub interface, Table port and Security
# port.
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]",
  "axi_araddr[4]", "axi_araddr[5]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]",
  "axi_awaddr[3]", "axi_awaddr[4]"]
reason = "reads fetch 64 aligned bytes and writes 32, so the address bits below those are 0"

[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_arlock", "axi_arcache",
  "axi_arprot", "axi_arqos", "axi_arregion", "axi_awid", "axi_awlen", "axi_awsize",
  "axi_awburst", "axi_awlock", "axi_awcache", "axi_awprot", "axi_awqos",
  "axi_awregion", "axi_wlast"]
reason = "fixed burst, attribute and ID fields: one read burst of two beats, one write beat, write ID 0"

[[allow]]
what = "constant_output"
names = ["sec_ack_data[10]", "sec_ack_data[11]", "sec_ack_data[12]",
  "sec_ack_data[13]", "sec_ack_data[14]", "sec_ack_data[15]"]
reason = "reserved bits of the security acknowledgment, driven 0"

[[allow]]
what = "unread_input"
names = ["axi_bid"]
reason = "every write uses ID 0, so the response ID carries nothing"

[[allow]]
what = "unread_input"
names = ["sec_cmd_data[10]", "sec_cmd_data[11]", "sec_cmd_data[12]",
  "sec_cmd_data[13]", "sec_cmd_data[14]", "sec_cmd_data[15]", "sec_cmd_data[71]",
  "sec_cmd_data[72]", "sec_cmd_data[73]", "sec_cmd_data[74]", "sec_cmd_data[75]",
  "sec_cmd_data[76]", "sec_cmd_data[77]", "sec_cmd_data[78]", "sec_cmd_data[79]",
  "sec_cmd_data[80]", "sec_cmd_data[81]", "sec_cmd_data[82]", "sec_cmd_data[83]",
  "sec_cmd_data[84]", "sec_cmd_data[85]", "sec_cmd_data[86]", "sec_cmd_data[87]",
  "sec_cmd_data[88]", "sec_cmd_data[89]", "sec_cmd_data[90]", "sec_cmd_data[91]",
  "sec_cmd_data[92]", "sec_cmd_data[93]", "sec_cmd_data[94]", "sec_cmd_data[95]"]
reason = "reserved bits of the security command, not read"

# COVERAGE
[[coverage.exclude]]
module = "ocu_fetch_sequencer"
text = ["default: begin"]
reason = "the change sequencer has six named states in three bits, and reset and every transition go to a named one"
