#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
#
# Usage: tools/equiv.sh LEVEL NETLIST STAGES OUT [LANES]
# EQUIV_SOURCES, if set, lists the RTL files in place of rtl/*.sv (the derivative's file list).
# Proves NETLIST (synthesized, or the last netlist of the layout) equal to the RTL of LEVEL, with
# the synthesis stages in STAGES as hints. A speed grade's level is checked against its base
# design's module. Only a proof passes: any other end of the check fails.
set -euo pipefail

level=$1
netlist=$2
stages=$3
out=$4
lanes=${5:-2}
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET_S:-1500}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

libs=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
)
pad_lib="$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"

case $level in
  iwana_dpp|iwana_dpp2|iwana_dpp2_133)
    top=${level%_133}
    clocks="'core_clk', 'adc0_clk', 'adc1_clk', 'adc2_clk', 'adc3_clk', 'ro_clk', 'spi_sclk'"
    control="control_rule: off"
    ref_options=(-G "LANES=$lanes" --blackbox dpp_shaper)
    scan_outputs=()
    ;;
  dpp_shaper|dpp_shaper_133)
    top=dpp_shaper
    clocks="'core_clk'"
    control=""
    ref_options=()
    scan_outputs=(scan_out)
    ;;
  *)
    echo "equiv: unknown level '$level'" >&2
    exit 2
    ;;
esac

for input in "$netlist" "$stages/hints.lec"; do
  if [[ ! -s $input ]]; then
    echo "equiv: $input is missing" >&2
    exit 2
  fi
done

# Work in the real folder, with the inputs one folder below
mkdir -p "$out"
work=$(readlink -f "$out")
rm -rf "$work/in" "$work/report.json" "$work/equiv.log"
mkdir -p "$work/in"
cp -r "$(readlink -f "$stages")" "$work/in/stages"
root=$(pwd)
if [[ -n ${EQUIV_SOURCES:-} ]]; then
  read -r -a sources <<< "$EQUIV_SOURCES"
  sources=("${sources[@]/#/$root/}")
else
  sources=("$root"/rtl/*.sv)
fi

# Write the reference, without the scan outputs
echo "equiv: reference of $level"
lib_options=()
for lib in "${libs[@]}" "$pad_lib"; do
  lib_options+=(--lib "$lib")
done
remove_options=()
for port in "${scan_outputs[@]}"; do
  remove_options+=(--remove-port "$port")
done
gatesyn ref --top "$top" "${ref_options[@]}" "${lib_options[@]}" "${remove_options[@]}" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${sources[@]}"

# Model the pads as logic, so that the held scan controls reach the core through them; the
# checker takes a pad from Liberty as a box, whose output it leaves free
echo "equiv: pad models"
gatesyn models --lib "$pad_lib" -o "$work/in/pad_models.v"
python3 - "$work/in/pad_models.v" "$work/in/pads.v" <<'PYTHON'
import re
import sys

# Keep the plain input, output and supply pads; the three-state ones drive z
source, target = sys.argv[1:]
modules = re.findall(r"^module .*?^endmodule\n", open(source).read(), re.M | re.S)
open(target, "w").write("".join(module for module in modules if not re.search(r"\bz\b|'bz|'hz", module)))
PYTHON
rm "$work/in/pad_models.v"

# Copy the netlist, without the scan outputs and the pad ring's physical cells
python3 - "$netlist" "$work/in/net.v" "$top" "${scan_outputs[@]}" <<'PYTHON'
import re
import sys

source, target, top, *ports = sys.argv[1:]
text = open(source).read()
physical = r"bondpad_\w+|sg13g2_Filler\w+|sg13g2_Corner"
text, dropped = re.subn(r"^\s*(?:" + physical + r")\s+\\?[^\s(]+\s*\([^;]*\);[ \t]*\n", "", text, flags=re.M)
if dropped:
    print(f"equiv: left out {dropped} bond pads, I/O fillers and corners")

# A chain into a hardened shaper ends on its scan_in pin, which the RTL ties low
def tie_scan_in(block):
    return re.sub(r"\.scan_in\s*\([^)]*\)", ".scan_in(1'b0)", block.group(0))
text, tied = re.subn(r"^\s*dpp_shaper\s+\\?[^\s(]+\s*\([^;]*\);", tie_scan_in, text, flags=re.M)
if tied and top != "dpp_shaper":
    print(f"equiv: tied the scan input of {tied} shaper instances low, as the RTL does")
for port in ports:
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"equiv: {top} in {source} has no port {port}")
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"\boutput(\s+wire)?(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", r"wire\2 " + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"equiv: no output declaration of {port} in {source}")
open(target, "w").write(text)
PYTHON

# Let an x of the RTL match any value where the reference holds one, as a read past an
# array's end does; otherwise the netlist must agree whatever the x holds
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
  echo "equiv: the RTL leaves values open, so its x matches any value:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt" | sed 's/^/  /'
fi

# Hold the scan controls; with scan flops in the netlist, test_mode too, because in test mode
# the readout pins carry the chains, which the RTL ties low
constants="scan_en: 0"
if grep -q 'sg13g2_sdf' "$work/in/net.v"; then
  constants="scan_en: 0, test_mode: 0"
fi
echo "equiv: holding $constants"

# Fill in the job
lib_list=$(printf "'%s', " "${libs[@]}")
sed -e "s|@TOP@|$top|g" \
    -e "s|@LIBS@|${lib_list%, }|" \
    -e "s|@CLOCKS@|$clocks|" \
    -e "s|@CONTROL@|$control|" \
    -e "s|@CONSTANTS@|$constants|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@BUDGET@|$budget|" \
    "$root/tools/equiv_job.yaml" > "$work/job.yaml"

# Prove
echo "equiv: proving $netlist against the RTL of $level in $work"
status=0
(cd "$work" && eqcheck --config job.yaml) || status=$?
if [[ $status -ne 0 ]]; then
  echo "equiv: $level FAILED (exit $status; 1 not equivalent, 2 no answer, 3 to 5 refused or not run)"
  exit 1
fi
echo "equiv: $level proved equivalent"
