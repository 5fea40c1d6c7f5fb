include = "signoff/scrub_engine.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/scrub_engine.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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
