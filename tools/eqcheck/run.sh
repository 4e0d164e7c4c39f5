#!/usr/bin/env bash
# Prove a netlist of the flow equal to the RTL, with scan held off
set -euo pipefail

netlist=$1
work=$2
here=$(dirname "$0")

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real folder with every input one level below.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

# Reference without the scan outputs, which the RTL ties low
read_options=()
for folder in $RTL_INCLUDES; do read_options+=(-I "$folder"); done
for define in $RTL_DEFINES; do read_options+=(-D "$define"); done
gatesyn ref --top "$DESIGN" $(printf -- '--lib %s ' $LIBERTY_SLOW) --remove-port scan_out "${read_options[@]}" \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $RTL_FILES

# The netlist keeps scan_out as an inner wire, so that both designs have the
# same ports. Synthesis and layout write the module header differently, so the
# port is taken out of the first port list wherever it stands.
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
end = text.index(");") + 2
header, body = text[:end], text[end:]
header, found = re.subn(r"\bscan_out\s*,\s*|,\s*scan_out\b(?=\s*\))", "", header, count=1)
body, declared = re.subn(r"^(\s*)output(\s*\[15:0\]\s*scan_out\s*;)", r"\1wire\2", body, count=1, flags=re.M)
if found != 1 or declared != 1:
    sys.exit(f"scan_out not found as a port of {sys.argv[1]}")
open(sys.argv[2], "w").write(header + body)
PYTHON

cp -r "$RESULTS/synth_stages" "$work/in/stages"

liberty=$(printf "'%s', " $LIBERTY_SLOW)
sed -e "s|@DESIGN@|$DESIGN|g" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|$THREADS|" \
    "$here/job.yaml" > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
