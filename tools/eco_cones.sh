#!/usr/bin/env bash
# Cones that differ between two synthesized netlists of a level
#
# Usage: tools/eco_cones.sh BEFORE.v AFTER.v BOXES.v PADS.v OUT
# Compares the registers of the released netlist (BEFORE) with those of the
# netlist of the changed RTL (AFTER), paired by name, and writes OUT/cones.txt:
# one line for each register whose next state differs ("changed NAME") and
# for each register that only AFTER has ("new NAME"). BOXES.v and PADS.v
# are the black boxes and pad models that tools/equiv.sh writes.
set -euo pipefail

before=$1
after=$2
boxes=$3
pads=$4
out=$5
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

for input in "$before" "$after" "$boxes" "$pads"; do
  if [[ ! -s $input ]]; then
    echo "cones: $input is missing" >&2
    exit 2
  fi
done

# Work in the real folder, with the inputs one folder below
mkdir -p "$out"
work=$(readlink -f "$out")
rm -rf "$work/in" "$work/report.json" "$work/cones.log" "$work/cones.txt"
mkdir -p "$work/in"
cp "$boxes" "$work/in/boxes.v"
cp "$pads" "$work/in/pads.v"

# Give the released netlist a stand-in for each new register, holding its
# value on the clock and reset of a register beside it, so that the checker
# pairs every register and compares every cone that reads a new one
python3 - "$before" "$after" "$work/in/before.v" "$work/in/after.v" "$work/new_registers.txt" <<'PYTHON'
import re
import sys

before_path, after_path, before_out, after_out, new_list = sys.argv[1:]
physical = r"bondpad_\w+|sg13g2_Filler\w+|sg13g2_Corner"
cell = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)

def registers(text):
    found = {}
    for match in cell.finditer(text):
        master, name, body = match.groups()
        if "df" not in master:
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S))
        found[name.lstrip("\\").strip()] = (master, pins)
    return found

texts = []
for path in (before_path, after_path):
    text = open(path).read()
    text, _ = re.subn(r"^\s*(?:" + physical + r")\s+\\?[^\s(]+\s*\([^;]*\);[ \t]*\n", "", text, flags=re.M)
    texts.append(text)
old, new = (registers(text) for text in texts)
added = sorted(set(new) - set(old))
removed = sorted(set(old) - set(new))
if removed:
    sys.exit(f"cones: registers of the released netlist are gone: {', '.join(removed)}")

stubs = []
for name in added:
    master, pins = new[name]
    sibling = next((other for other, (_, other_pins) in new.items() if other in old and
                    other_pins.get("CLK") == pins.get("CLK") and
                    other_pins.get("RESET_B") == pins.get("RESET_B")), None)
    if sibling is None:
        sys.exit(f"cones: no register shares the clock and reset of {name}")
    clock = old[sibling][1]["CLK"]
    reset = old[sibling][1]["RESET_B"]
    wire = "\\" + name.split("$")[0] + " "
    stubs.append(f"  wire {wire};\n  {master} \\{name} (.Q({wire}), .CLK({clock}), .D({wire}), .RESET_B({reset}));\n")
    print(f"cones: new register {name}, clocked and reset as {sibling}")
text = texts[0]
end = text.rindex("endmodule")
texts[0] = text[:end] + "".join(stubs) + text[end:]
for path, text in zip((before_out, after_out), texts):
    open(path, "w").write(text)
open(new_list, "w").write("".join(f"new {name}\n" for name in added))
PYTHON

libs="'$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib', \
'$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib', \
'$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib'"
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/before.v', 'in/boxes.v', 'in/pads.v']
  - ['in/after.v', 'in/boxes.v', 'in/pads.v']
verilog_design1_top: 'iwana_dpp'
verilog_design2_top: 'iwana_dpp'
liberty_files: [$libs]
registers: paired
clock: ['core_clk', 'adc0_clk', 'adc1_clk', 'adc2_clk', 'adc3_clk', 'ro_clk', 'spi_sclk']
control_rule: off
constants: {scan_en: 0}
max_reported_differences: 256
report_json: 'report.json'
log_file: 'cones.log'
threads: ${EQUIV_THREADS:-4}
budget_wall_s: 600
JOB

# Compare; a difference is the expected end, and the report lists every point
echo "cones: comparing $before with $after in $work"
status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
if [[ $status -eq 0 ]]; then
  echo "cones: the netlists are equivalent, so nothing changed" >&2
  exit 1
elif [[ $status -ne 1 ]]; then
  echo "cones: the checker ended with exit $status, not 1 (not equivalent); see $work/run.log" >&2
  tail -n 5 "$work/run.log" >&2
  exit 1
fi
python3 - "$work/report.json" "$work/new_registers.txt" "$work/cones.txt" <<'PYTHON'
import json
import sys

report_path, new_path, out_path = sys.argv[1:]
comparison = json.load(open(report_path))["comparison"]
if comparison.get("differences_truncated") or not comparison.get("differences"):
    sys.exit("cones: the report does not list every point that differs")
new = [line.split(" ", 1)[1].strip() for line in open(new_path) if line.strip()]
lines = [f"new {name}" for name in new]
for difference in comparison["differences"]:
    point = difference["candidate"]
    name, _, pin = point.rpartition(":")
    if pin != "data":
        lines.append(f"output {point}")
    elif name not in new:
        lines.append(f"changed {name}")
open(out_path, "w").write("".join(line + "\n" for line in sorted(lines)))
print(f"cones: {len(lines)} registers or outputs changed or new, of {comparison['compare_points_compared']} points compared:")
for line in sorted(lines):
    print(f"  {line}")
PYTHON
