include = "signoff/scrub_engine.limits.toml"
design = "design_b0.json"
name = "scrub_engine_b0"
patience = 3

[vars]
flow = "build/b0"
a0 = "build/flow"

# The resynthesized B0 RTL (the patched copy with SCRUB_B0) and the layout of the ECO on A0's database
[files]
synth = "$flow/synth/scrub_engine.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# A metal-only change of the A0 layout: the same cells in the same places, the same tree, pins and outline
[frozen]
start = "$a0/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/func_signoff.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/memory_preload.sv", "tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/memory_preload.sv", "tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/memory_preload.sv", "tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout flow; the RTL declares the ports and ties scan_out low"

[power]
workload = "test=workload"
from_ns = "full_from_ns"
to_ns = "full_to_ns"
# Feed points under the chip's bumps, written by scripts/power_sources.py from the final DEF
sources.VDD = [["M9", 23.760, 25.000], ["M9", 77.760, 25.000], ["M9", 120.960, 25.000], ["M9", 174.960, 25.000], ["M9", 228.960, 25.000], ["M9", 272.160, 25.000], ["M9", 326.160, 25.000], ["M9", 369.360, 25.000], ["M9", 23.760, 75.000], ["M9", 77.760, 75.000], ["M9", 120.960, 75.000], ["M9", 174.960, 75.000], ["M9", 228.960, 75.000], ["M9", 272.160, 75.000], ["M9", 326.160, 75.000], ["M9", 369.360, 75.000], ["M9", 23.760, 125.000], ["M9", 77.760, 125.000], ["M9", 120.960, 125.000], ["M9", 174.960, 125.000], ["M9", 228.960, 125.000], ["M9", 272.160, 125.000], ["M9", 326.160, 125.000], ["M9", 369.360, 125.000], ["M9", 23.760, 175.000], ["M9", 77.760, 175.000], ["M9", 120.960, 175.000], ["M9", 174.960, 175.000], ["M9", 228.960, 175.000], ["M9", 272.160, 175.000], ["M9", 326.160, 175.000], ["M9", 369.360, 175.000]]
sources.VSS = [["M9", 50.760, 25.000], ["M9", 104.760, 25.000], ["M9", 147.960, 25.000], ["M9", 201.960, 25.000], ["M9", 245.160, 25.000], ["M9", 299.160, 25.000], ["M9", 353.160, 25.000], ["M9", 50.760, 75.000], ["M9", 104.760, 75.000], ["M9", 147.960, 75.000], ["M9", 201.960, 75.000], ["M9", 245.160, 75.000], ["M9", 299.160, 75.000], ["M9", 353.160, 75.000], ["M9", 50.760, 125.000], ["M9", 104.760, 125.000], ["M9", 147.960, 125.000], ["M9", 201.960, 125.000], ["M9", 245.160, 125.000], ["M9", 299.160, 125.000], ["M9", 353.160, 125.000], ["M9", 50.760, 175.000], ["M9", 104.760, 175.000], ["M9", 147.960, 175.000], ["M9", 201.960, 175.000], ["M9", 245.160, 175.000], ["M9", 299.160, 175.000], ["M9", 353.160, 175.000]]

[[allow]]
what = "constant_output"
names = ["rpt_data[34]", "rpt_data[35]", "rpt_data[36]", "rpt_data[37]", "rpt_data[38]", "rpt_data[39]", "rpt_data[40]", "rpt_data[41]", "rpt_data[42]", "rpt_data[43]", "rpt_data[44]", "rpt_data[45]", "rpt_data[46]", "rpt_data[47]", "rpt_data[48]", "rpt_data[49]", "rpt_data[50]", "rpt_data[51]", "rpt_data[52]", "rpt_data[53]", "rpt_data[54]", "rpt_data[55]"]
reason = "reserved bits of the report word, 0 by the interface document"

[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]"]
reason = "registers are word-aligned and the interface document ignores the byte address bits"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.core_ack", "u_csr.u_port.request_core"]
reason = "request and acknowledge of the four-phase register handshake, each through two flops"

[[crossing]]
scheme = "reset"
from = ["rst_csr_n"]
to = ["u_reset_csr.meta_n", "u_reset_csr.stable_n"]
modes = ["func"]
reason = "register port reset pin, asserted asynchronously and released through two flops"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_core.meta_n", "u_reset_core.stable_n", "u_reset_core_csr.meta_n", "u_reset_core_csr.stable_n"]
modes = ["func"]
reason = "core reset pin, synchronized in the core domain and copied onto clk_csr for the handshake"

[[crossing]]
scheme = "qualified"
from = ["u_csr.read_data"]
to = ["u_csr.u_port.rdata"]
reason = "read data held by the core while its acknowledge is high; loaded when the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_csr.u_port.write_pin", "u_csr.u_port.word_pin", "u_csr.u_port.data_pin"]
to = ["u_csr.sample_write", "u_csr.sample_word", "u_csr.sample_data", "scan_out"]
reason = "request fields held by the master while csr_req is high; sampled after the synchronized request"

[[fault]]
patch = "tests/faults_b0/ack_reset_guard.patch"
fails = "bench"

[[fault]]
patch = "tests/faults_b0/b0_qualifier.patch"
fails = "bench"

[[fault]]
patch = "tests/faults_b0/b0_status_clear_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/faults_b0/b0_status_p_only.patch"
fails = "bench"

[[fault]]
patch = "tests/faults_b0/b0_threshold.patch"
fails = "bench"

[[fault]]
patch = "tests/faults_b0/bank_merge_count.patch"
fails = "bench"

[[fault]]
patch = "tests/faults_b0/context_busy_rule.patch"
fails = "bench"

[[fault]]
patch = "tests/faults_b0/control_step_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults_b0/crossbar_pointer.patch"
fails = "bench"

[[fault]]
patch = "tests/faults_b0/drop_saturation.patch"
fails = "bench"

[[fault]]
patch = "tests/faults_b0/hash_address_bit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults_b0/map_invalidate.patch"
fails = "bench"

[[fault]]
patch = "tests/faults_b0/q_coefficient.patch"
fails = "bench"

[[fault]]
patch = "tests/faults_b0/report_full_flag.patch"
fails = "bench"

[[fault]]
patch = "tests/faults_b0/status_clear_bit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults_b0/walk_compare.patch"
fails = "bench"

[[fault]]
patch = "tests/faults_b0/bank_open_conflict.patch"
fails = "bench"

[[fault]]
patch = "tests/faults_b0/bank_retire_on_count.patch"
fails = "bench"

[[fault]]
patch = "tests/faults_b0/bank_nine_any_tag.patch"
fails = "bench"

[[fault]]
patch = "tests/faults_b0/bank_memory_always_on.patch"
fails = "bench"

[[fault]]
patch = "tests/faults_b0/bank_idle_walk_steps.patch"
fails = "bench"

[[fault]]
patch = "tests/faults_b0/context_discard_every_cycle.patch"
fails = "bench"

[[fault]]
patch = "tests/faults_b0/map_staging_core_reset.patch"
fails = "bench"
