#!/usr/bin/env bash
set -euo pipefail

level=${1:-}
netlist=${2:-}
stages=${3:-}
case $level in
  hacc|hacc_partition) top=$level ;;
  *) echo "usage: tools/eqcheck.sh hacc|hacc_partition NETLIST [STAGES]" >&2; exit 4 ;;
esac
for file in "$netlist" "designs/$level.json"; do
  [ -f "$file" ] || { echo "eqcheck.sh: no file $file" >&2; exit 4; }
done

# FOLDERS
# The checker refuses paths through a link and inputs in its working folder, so it runs in the
# real folder behind build/ with every input one level below.
mkdir -p "build/$level"
work=$(realpath "build/$level")/eqcheck${SAD_ELEMENTS:+_sad$SAD_ELEMENTS}
rm -rf "$work"
mkdir -p "$work/in"

# LIBRARIES
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
libraries=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist; do
  libraries+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done

# REFERENCE
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "designs/$level.json")
options=(--top "$top" --threads 4 -o "$work/in/ref.v" --findings "$work/in/ref.findings")
for library in "${libraries[@]}"; do
  options+=(--lib "$library")
done
if [ "$top" = hacc ]; then
  options+=(--blackbox hacc_partition)
  [ -n "${SAD_ELEMENTS:-}" ] && options+=(-G "SAD_ELEMENTS=$SAD_ELEMENTS")
  clocks="['clk', 'hclk']"
else
  clocks="['clk']"
fi
# Stitched chains: scan_out leaves both designs, and scan_en is held at 0 in the job
[ "${SCAN:-0}" = 1 ] && options+=(--remove-port scan_out)
gatesyn ref "${options[@]}" "${sources[@]}"

# The job claims agreement for every value of an x of the RTL. GOLDEN_X=dont_care relaxes that for an
# RTL whose x synthesis may fill either way, and the verdict line then says so.
grep -E '^(x|z|undriven|full_case|parallel_case|latch|warning) ' "$work/in/ref.findings" >&2 || true
golden_x=${GOLDEN_X:-free}

# CANDIDATE
if [ "${SCAN:-0}" = 1 ]; then
  python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"module\s+\S+\s*\(([^;]*)\)\s*;", text)
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("eqcheck.sh: no port scan_out in " + sys.argv[1])
ports.remove("scan_out")
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
if count != 1:
    sys.exit("eqcheck.sh: no output scan_out in " + sys.argv[1])
open(sys.argv[2], "w").write(text)
PYTHON
else
  cp "$netlist" "$work/in/net.v"
fi

hints=
if [ -n "$stages" ]; then
  cp -r "$stages" "$work/in/stages"
  hints="hints: ['in/stages']"
fi

# JOB
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: $clocks"
  # Two asynchronous clocks: the pulse guard cannot judge crossings, which the crossing check covers
  [ "$top" = hacc ] && echo "control_rule: off"
  [ "${SCAN:-0}" = 1 ] && echo "constants: {scan_en: 0}"
  [ -n "$hints" ] && echo "$hints"
  echo "threads: 4"
  echo "budget_wall_s: ${EQCHECK_WALL_S:-3600}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# PROOF
# Only exit 0 is a pass; 2 (no answer) fails like 1.
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
echo "eqcheck.sh: $level $netlist exit $status" >&2
exit $status
