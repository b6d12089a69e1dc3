#!/bin/bash
set -euo pipefail

top=$1
database=$2
work=$(realpath -m "$3")
tools=$(cd "$(dirname "$0")" && pwd)
export THREADS=4

rm -rf "$work"
mkdir -p "$work/in" "$work/synth"

# STAGES
# Synthesis is run again for its stages, because the checker needs them as hints to pair registers.
STAGES_DIR=$work/in/stages OUT_DIR=$work/synth gatesyn "$tools/stages.tcl" > "$work/synth/synth.log" 2>&1 \
  || { tail -20 "$work/synth/synth.log"; exit 1; }
mapfile -t liberty < "$work/in/liberty.txt"

# REFERENCE
lib_options=()
for lib in "${liberty[@]}"; do
  lib_options+=(--lib "$lib")
done
gatesyn ref --top "$top" --remove-port scan_out "${lib_options[@]}" \
  -o "$work/in/ref.v" --findings "$work/in/ref.findings" $RTL_FILES > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# PLACED NETLIST
EQUIV_DATABASE=$database EQUIV_NETLIST=$work/in/place.v \
  laypnr -exit -no_splash -log "$work/netlist.log" "$tools/netlist.tcl" > /dev/null \
  || { tail -20 "$work/netlist.log"; exit 1; }

# JOB
quoted=$(printf "'%s', " "${liberty[@]}")
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${quoted%, }|" "$tools/job.yaml" > "$work/job.yaml"

# PROOF
# The checker refuses inputs in its working folder and paths through a link, so it runs in the
# resolved folder with the inputs one level down. The outer time-out only guards against a hang.
cd "$work"
status=0
timeout 600 eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h 'Verdict' eqcheck.out || tail -20 eqcheck.out
if [ $status -ne 0 ]; then
  echo "equivalence: failed with exit $status, see $work/eqcheck.out"
  exit 1
fi
