#!/bin/sh
# tools/eqcheck/eco1_hints.sh PROOF_DIR PATCHED_STAGES HINTS WORK_DIR REGISTER...
# Runs the proof of the metal-only change's reference netlist against the patched RTL again, from the inputs and job
# that run.sh left in PROOF_DIR, with other hints:
#   patched  the inner stages of the patched RTL's own synthesis (PATCHED_STAGES)
#   both     those and release 1.2's stages, which run.sh gave
#   hybrid   release 1.2's stages with the changed REGISTERs and their logic taken from the patched stages
#            (hybrid_stage.py), as the reference netlist takes them from the patched synthesis
# The checker believes nothing in a hint. Only exit 0 passes.
set -eu

if [ $# -lt 4 ]; then
  echo "usage: eco1_hints.sh PROOF_DIR PATCHED_STAGES HINTS WORK_DIR REGISTER..."
  exit 2
fi
proof=$(realpath "$1")
patched=$(realpath "$2")
hints=$3
work_dir=$4
shift 4
tools_dir=$(dirname "$(realpath "$0")")
for file in in/ref.v in/ref.v.boxes in/net.v in/stages/hints.lec job.yaml; do
  [ -e "$proof/$file" ] || { echo "eco1_hints: $proof/$file is missing: run make eco-equivalence first"; exit 2; }
done
[ -e "$patched/hints.lec" ] || { echo "eco1_hints: $patched holds no stages"; exit 2; }

# the checker refuses paths through links and inputs in its own folder
rm -rf "$work_dir"
mkdir -p "$work_dir/in"
cd "$work_dir"
cp "$proof/in/ref.v" "$proof/in/ref.v.boxes" "$proof/in/net.v" in/
[ ! -e "$proof/in/ref.findings" ] || cp "$proof/in/ref.findings" in/
case $hints in
  patched)
    cp -r "$patched" in/stages_patched
    list="'in/stages_patched'" ;;
  both)
    cp -r "$patched" in/stages_patched
    cp -r "$proof/in/stages" in/stages_12
    list="'in/stages_patched', 'in/stages_12'" ;;
  hybrid)
    [ $# -gt 0 ] || { echo "eco1_hints: hybrid needs the changed registers"; exit 2; }
    cp -r "$proof/in/stages" in/stages_hybrid
    for stage in cells adders; do
      python3 "$tools_dir/hybrid_stage.py" "$proof/in/stages/$stage.v" "$patched/$stage.v" \
        "in/stages_hybrid/$stage.v" "$@"
    done
    list="'in/stages_hybrid'" ;;
  *)
    echo "eco1_hints: HINTS is patched, both or hybrid, not $hints"
    exit 2 ;;
esac
grep -q '^hints: ' "$proof/job.yaml" || { echo "eco1_hints: the job in $proof names no hints"; exit 2; }
sed "s#^hints: .*#hints: [$list]#" "$proof/job.yaml" > job.yaml

eqcheck --config job.yaml
