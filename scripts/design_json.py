#!/usr/bin/env python3
"""Writes design.json, or design_b0.json for the B0 revision, from rtl/ and tb/; the file says it is generated."""
import argparse
import json
import pathlib

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--revision", choices=["a0", "b0"], default="a0",
                    help="b0 names the patched copy of the RTL in build/b0/rtl and defines SCRUB_B0")
revision = parser.parse_args().revision

root = pathlib.Path(__file__).resolve().parent.parent
rtl = sorted(str(p.relative_to(root)) for p in (root / "rtl").glob("*.v"))
bench_files = ["model/scrub_model.sv", "tb/models/memory_preload.sv", "tb/scrub_stimulus.sv", "tb/scrub_engine_tb.sv"]
runs = ["+test=workload", "+test=registers", "+test=errors", "+test=layout", "+test=maintenance",
        "+test=queue", "+test=resets", "+test=csr_resets", "+test=random_start +seed=3 +verilator+rand+reset+2",
        "+test=random +seed=1", "+test=random +seed=2", "+test=contention"]
design = {
    "top": "scrub_engine",
    "files": rtl,
    "inc": [],
    "clocks": [
        {"port": "clk_core", "period_ns": 0.714, "target_ns": 0.714},
        {"port": "clk_csr", "period_ns": 5.0, "target_ns": 5.0},
    ],
    "reset": {"port": "rst_core_n", "active": "low", "sync": False},
    "more_resets": [{"port": "rst_csr_n", "active": "low", "sync": False}],
    "bench": {"top": "scrub_engine_tb", "files": bench_files, "inc": ["tb"], "data": [],
              "seconds": 40, "plusargs": runs},
    "spec": "doc/specification.rst",
    "model": "model/scrub_model.sv",
    "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeram_256x64"],
    "platform": "asap7",
    "flow": {"config": "Makefile", "sdc": ["constraints/func_flow.sdc"]},
    "goal": {"figure": "bench_lane_gbps", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

# B0 is the frozen RTL with eco/b0_rtl.patch applied to a copy (make rtl-b0), built with SCRUB_B0
if revision == "b0":
    design["files"] = [f"build/b0/rtl/{pathlib.Path(name).name}" for name in rtl]
    design["defines"] = ["SCRUB_B0"]
    design["bench"]["defines"] = ["SCRUB_B0"]
output = "design_b0.json" if revision == "b0" else "design.json"
(root / output).write_text(json.dumps(design, indent=2) + "\n")
