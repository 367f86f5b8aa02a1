include = "signoff/ocu_hub.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ocu_hub/synth.v"
odb = "build/ocu_hub/final.odb"
gds = "build/ocu_hub/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ocu_hub_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ocu_hub_shift.sdc"]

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

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

# PARTITIONS
[[macro]]
name = "ocu_bank"
lef = "build/views/ocu_bank.lef"
gds = "build/ocu_bank/final.gds"
lib = { slow = "build/views/ocu_bank_SS.lib", typical = "build/views/ocu_bank_TT.lib", fast = "build/views/ocu_bank_FF.lib" }

[[macro]]
name = "ocu_fetch"
lef = "build/views/ocu_fetch.lef"
gds = "build/ocu_fetch/final.gds"
lib = { slow = "build/views/ocu_fetch_SS.lib", typical = "build/views/ocu_fetch_TT.lib", fast = "build/views/ocu_fetch_FF.lib" }

# SCAN OUTPUTS IN FUNC
# They carry no function in func, where scan_en is held low; the flow's SDC
# gives them half the period so that no endpoint is left unconstrained.
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.556]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# COVERAGE
[[coverage.exclude]]
module = "ocu_fetch_sequencer"
text = ["default: begin"]
reason = "the change sequencer has six named states in three bits, and reset and every transition go to a named one"

[[coverage.exclude]]
module = "ocu_hub_counter"
text = ["end else if (sum[32]) begin"]
reason = "saturation at all ones needs 2^32 events, and a register write only clears a counter"

# CONSTANT AND UNREAD PORTS
[[allow]]
what = "constant_output"
names = ["l2s0_rsp_data[30]", "l2s0_rsp_data[31]", "l2s0_rsp_data[32]",
  "l2s0_rsp_data[33]", "l2s0_rsp_data[34]", "l2s0_rsp_data[35]", "l2s0_rsp_data[36]",
  "l2s0_rsp_data[37]", "l2s0_rsp_data[38]", "l2s0_rsp_data[39]", "l2s1_rsp_data[30]",
  "l2s1_rsp_data[31]", "l2s1_rsp_data[32]", "l2s1_rsp_data[33]", "l2s1_rsp_data[34]",
  "l2s1_rsp_data[35]", "l2s1_rsp_data[36]", "l2s1_rsp_data[37]", "l2s1_rsp_data[38]",
  "l2s1_rsp_data[39]", "l2s2_rsp_data[30]", "l2s2_rsp_data[31]", "l2s2_rsp_data[32]",
  "l2s2_rsp_data[33]", "l2s2_rsp_data[34]", "l2s2_rsp_data[35]", "l2s2_rsp_data[36]",
  "l2s2_rsp_data[37]", "l2s2_rsp_data[38]", "l2s2_rsp_data[39]", "l2s3_rsp_data[30]",
  "l2s3_rsp_data[31]", "l2s3_rsp_data[32]", "l2s3_rsp_data[33]", "l2s3_rsp_data[34]",
  "l2s3_rsp_data[35]", "l2s3_rsp_data[36]", "l2s3_rsp_data[37]", "l2s3_rsp_data[38]",
  "l2s3_rsp_data[39]"]
reason = "reserved bits of the 40-bit response, driven 0 (Ownership check hub specification, Response)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words, so the byte address bits are not decoded"

# CLOCK CROSSINGS
# The APB slave (pclk) and the register file (clk) meet only through a
# four-phase handshake (Ownership check hub specification, Clocks, resets and
# test).
[[crossing]]
scheme = "synchroniser"
from = ["register_request", "u_regs.acknowledge", "u_regs.alive"]
reason = "the request, the acknowledge and the alive level each pass a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["register_write", "register_write_data", "register_address"]
reason = "held by the APB slave while its request is up; the register file takes them on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.error", "u_regs.read_data"]
reason = "held by the register file until the acknowledge; the APB slave takes them on the synchronised acknowledge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "presetn"]
reason = "each reset is asserted and released through its own synchroniser; rst_n also clears the early output gate"

[[crossing]]
scheme = "static"
from = ["u_fetch.axi_araddr[0]", "u_fetch.axi_araddr[1]", "u_fetch.axi_araddr[2]",
  "u_fetch.axi_araddr[3]", "u_fetch.axi_araddr[4]", "u_fetch.axi_araddr[5]",
  "u_fetch.axi_arburst", "u_fetch.axi_arcache", "u_fetch.axi_arlen",
  "u_fetch.axi_arlock", "u_fetch.axi_arprot", "u_fetch.axi_arqos",
  "u_fetch.axi_arregion", "u_fetch.axi_arsize", "u_fetch.axi_awaddr[0]",
  "u_fetch.axi_awaddr[1]", "u_fetch.axi_awaddr[2]", "u_fetch.axi_awaddr[3]",
  "u_fetch.axi_awaddr[4]", "u_fetch.axi_awburst", "u_fetch.axi_awcache",
  "u_fetch.axi_awid", "u_fetch.axi_awlen", "u_fetch.axi_awlock",
  "u_fetch.axi_awprot", "u_fetch.axi_awqos", "u_fetch.axi_awregion",
  "u_fetch.axi_awsize", "u_fetch.axi_wlast", "u_fetch.sec_ack_data[10]",
  "u_fetch.sec_ack_data[11]", "u_fetch.sec_ack_data[12]",
  "u_fetch.sec_ack_data[13]", "u_fetch.sec_ack_data[14]",
  "u_fetch.sec_ack_data[15]"]
reason = "fixed bits of fetch-and-commit's AXI and acknowledgment outputs, tied to constants inside it: the address bits below a 64-byte read and a 32-byte write, the burst, attribute and write ID fields, and the reserved acknowledgment bits [15:10]"
