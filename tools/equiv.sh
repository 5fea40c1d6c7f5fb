#!/usr/bin/env bash
# Equivalence of the layout's netlist with the RTL, in two proofs by eqcheck: the RTL (written as a
# reference by gatesyn) against the synthesized netlist, then the synthesized netlist against the
# layout's netlist. Usage: tools/equiv.sh SYNTH_NETLIST LAYOUT_NETLIST WORK_FOLDER.
# EQUIV_RTL names the RTL folder (rtl by default) and EQUIV_DEFINES the macros it is read with, such as
# SCRUB_B0 for the B0 copy.
# Scan is compared in functional mode: scan_en and scan_mode are held at 0, scan_out is taken off both
# designs, and the unused spare cells are taken off the layout's netlist. Exit 0 only when both are proved.
set -euo pipefail
synth=$(realpath "$1")
layout=$(realpath "$2")
mkdir -p "$3"
# eqcheck refuses paths through links, so work in the real folder with the inputs one level below
work=$(realpath "$3")
root=$(pwd)
rm -rf "$work"/rtl_synth "$work"/synth_layout "$work/in"
mkdir -p "$work/in" "$work/rtl_synth" "$work/synth_layout"
libs=$(PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7} tclsh <<<'source flow/kit.tcl; puts [join [kit_libs SS] " "]')

rtl_folder=$(realpath "${EQUIV_RTL:-rtl}")
gatesyn ref --top scrub_engine $(for lib in $libs; do echo --lib "$lib"; done) \
    $(for name in ${EQUIV_DEFINES:-}; do echo -D "$name"; done) \
    --remove-port scan_out --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$rtl_folder"/*.v > "$work/ref.log" 2>&1

# Netlist copies without scan_out, and without the unused spare cells, which serve only a metal-only
# respin. A spare gate or flop is unused while every data input sits on its set's tie net, and a tie cell
# while nothing that stays reads it.
python3 - "$synth" "$work/in/synth.v" "$layout" "$work/in/layout.v" <<'PY'
import re, sys
spare_cell = re.compile(r"^\s*\w+\s+\\?(spare_\S*)\s*\((.*?)\);\n", re.M | re.S)
tie_net = re.compile(r"^spare_\S+_low$")
def data_inputs(pins):
    return [net for pin, net in re.findall(r"\.(\w+)\(\s*([^()\s]*)\s*\)", pins)
            if pin not in ("CLK", "SE", "SI", "QN", "Q", "Y", "L", "H")]
def unused(match, kept_nets):
    name, pins = match.groups()
    if name.endswith("_tielo"):
        return not any(net in kept_nets for net in re.findall(r"\.L\(\s*([^()\s]*)\s*\)", pins))
    return all(tie_net.match(net) for net in data_inputs(pins))
for source, target in ((sys.argv[1], sys.argv[2]), (sys.argv[3], sys.argv[4])):
    text = open(source).read()
    head, body = text.split(";", 1)
    head = re.sub(r",\s*scan_out\s*\)", ")", re.sub(r"\bscan_out\s*,\s*", "", head))
    body = re.sub(r"^(\s*)output(\s+\[15:0\]\s+scan_out;)", r"\1wire\2", body, count=1, flags=re.M)
    used = [match for match in spare_cell.finditer(body) if not match.group(1).endswith("_tielo")
            and not unused(match, set())]
    kept_nets = {net for match in used for net in data_inputs(match.group(2))}
    removed = [match.group(0) for match in spare_cell.finditer(body) if unused(match, kept_nets)]
    body = spare_cell.sub(lambda match: "" if unused(match, kept_nets) else match.group(0), body)
    # A spare flop stands on a scan chain: the next flop's scan input is held low instead
    outputs = {net for cell in removed for net in re.findall(r"\.(?:QN|Q|Y|H|L)\(([^()\s]+)\)", cell)}
    read = [net for net in sorted(outputs) if re.search(r"\(" + re.escape(net) + r"\)", body)]
    body = body.replace("endmodule", "".join(f" assign {net} = 1'b0;\n" for net in read) + "endmodule", 1)
    open(target, "w").write(head + ";" + body)
    print(f"equiv: {target}: {len(removed)} spare cells taken off, {len(used)} used ones kept, "
          f"{len(read)} chain nets held low")
PY

job() {
    echo "input_paths:"
    echo "  - ['$1', 'in/ref.v.boxes']"
    echo "  - ['$2', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'scrub_engine'"
    echo "verilog_design2_top: 'scrub_engine'"
    echo "liberty_files: [$(echo $libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: $3"
    echo "clock: ['clk_core', 'clk_csr']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0, scan_mode: 0}"
    echo "threads: ${THREADS:-4}"
    echo "budget_wall_s: ${EQUIV_SECONDS:-1200}"
    echo "report_json: '$4/report.json'"
    echo "log_file: '$4/equiv.log'"
}

cd "$work"
job in/ref.v in/synth.v true rtl_synth > rtl_synth/job.yaml
job in/synth.v in/layout.v false synth_layout > synth_layout/job.yaml
status=0
for proof in rtl_synth synth_layout; do
    result=0
    eqcheck --config $proof/job.yaml > $proof/run.log 2>&1 || result=$?
    echo "$proof: $(grep -h "Verdict" $proof/run.log | tail -1 | sed 's/^.*Verdict: //' | cut -c1-160)"
    [ $result -eq 0 ] || status=$result
done
exit $status
