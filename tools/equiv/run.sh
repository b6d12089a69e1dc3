#!/bin/bash
set -euo pipefail

top=$1
swapped=$2
final=$3
work=$(realpath -m "$4")
step=$5   # layout: final against the swapped netlist; rtl: final against the RTL; synth: final against $2, a netlist
tools=$(cd "$(dirname "$0")" && pwd)
export THREADS=4

rm -rf "$work"
mkdir -p "$work/in" "$work/synth"

# LIBRARIES AND STAGES
# The rtl step runs synthesis again for its stages, because the checker needs them as hints to pair
# registers. The layout step needs only the library list.
if [ "$step" = rtl ]; then
  STAGES_DIR=$work/in/stages OUT_DIR=$work/synth gatesyn "$tools/stages.tcl" > "$work/synth/synth.log" 2>&1 \
    || { tail -20 "$work/synth/synth.log"; exit 1; }
else
  gatesyn "$tools/liberty.tcl" "$work/in/liberty.txt" > "$work/liberty.log" 2>&1 \
    || { tail -20 "$work/liberty.log"; exit 1; }
fi
mapfile -t liberty < "$work/in/liberty.txt"

# The timing ECO on the routed database swaps some cells to their SLVT twins, which synthesis never uses.
for lib in "${liberty[@]}"; do
  slvt=${lib/_RVT_/_SLVT_}
  if [ "$slvt" != "$lib" ] && [ -f "$slvt" ]; then
    liberty+=("$slvt")
  fi
done

# REFERENCE
# The synth step takes its reference from a synthesized netlist instead of the RTL.
lib_options=()
for lib in "${liberty[@]}"; do
  lib_options+=(--lib "$lib")
done
sources=$RTL_FILES
[ "$step" = synth ] && sources=$swapped
gatesyn ref --top "$top" --remove-port scan_out "${lib_options[@]}" \
  -o "$work/in/ref.v" --findings "$work/in/ref.findings" $sources > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# NETLISTS
stages=(final)
[ "$step" = layout ] && stages+=(scan)
for stage in "${stages[@]}"; do
  database=$swapped
  [ $stage = final ] && database=$final
  EQUIV_DATABASE=$database EQUIV_NETLIST=$work/in/$stage.v \
    laypnr -exit -no_splash -log "$work/netlist_$stage.log" "$tools/netlist.tcl" > /dev/null \
    || { tail -20 "$work/netlist_$stage.log"; exit 1; }
done

# JOB
job=$step
[ "$step" = layout ] && job=final
quoted=$(printf "'%s', " "${liberty[@]}")
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${quoted%, }|" "$tools/$job.yaml" > "$work/$job.yaml"

# PROOF
# The checker refuses inputs in its working folder and paths through a link, so it runs in the
# resolved folder with the inputs one level down. The outer time-out only guards against a hang,
# and stays a minute above the job's own budget.
cd "$work"
status=0
timeout 660 eqcheck --config $job.yaml > $job.out 2>&1 || status=$?
echo "$job: $(grep -h 'Verdict' $job.out || tail -20 $job.out)"
if [ $status -ne 0 ]; then
  echo "equivalence: $job.yaml failed with exit $status, see $work/$job.out"
  exit 1
fi
