#!/bin/sh
# tools/eqcheck/mutant.sh DESIGN_JSON WORK_DIR BUDGET_S MUTATED_FILE [NAME=VALUE ..]
# Synthesizes the design with MUTATED_FILE in place of the RTL file of the same name, as the flow synthesizes, and
# proves that netlist equal to the unmutated RTL within BUDGET_S seconds. Files in MODEL_FILES stand in for their
# namesakes in both designs, such as a behavioural SRAM wrapper, and MEMORY_BITS raises the synthesis limit on the
# size of a memory built from registers for them. With RESET_CYCLES set, every reset of the design description is
# held for that many ticks at the start. The exit status is eqcheck's own: 0 equal, 1 not equal, 2 no answer.
set -eu

design_json=$(realpath "$1")
work=$2
budget=$3
mutated=$(realpath "$4")
shift 4
models=""
for model in ${MODEL_FILES:-}; do
  models="$models $(realpath "$model")"
done
tools_dir=$(dirname "$(realpath "$0")")
repository=$(dirname "$(dirname "$tools_dir")")

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

# replace FILE LIST: LIST with FILE in place of the file of the same name
replace() {
  if [ "$(grep -c "/$(basename "$1")\$" "$2")" -ne 1 ]; then
    echo "mutant: $(basename "$1") is not exactly one of the design's files"
    exit 4
  fi
  awk -v name="$(basename "$1")" -v file="$(realpath "$1")" \
    '{ n = split($0, part, "/"); print (part[n] == name ? file : $0) }' "$2" > "$2.new"
  mv "$2.new" "$2"
}

# sources as the design description lists them, with the models, and the same list with the mutated copy
cd "$repository"
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design_json")
python3 -c 'import json, os, sys; print("\n".join(os.path.realpath(f) for f in json.load(open(sys.argv[1]))["files"]))' \
  "$design_json" > "$work/files.txt"
for model in $models; do
  replace "$model" "$work/files.txt"
done
cp "$work/files.txt" "$work/files_mutant.txt"
replace "$mutated" "$work/files_mutant.txt"

# mutated netlist
echo "mutant: synthesis of $top with $mutated"
synthesis=tools/synth.tcl
if [ -n "${MEMORY_BITS:-}" ]; then
  synthesis=$work/synth_memory.tcl
  printf 'set_memory_limit %s\nsource %s\n' "$MEMORY_BITS" "$repository/tools/synth.tcl" > "$synthesis"
fi
gatesyn "$synthesis" "$top" "$work/synth" "$work/files_mutant.txt" constraints/func.sdc "$@" \
  > "$work/synth.log" 2>&1 || { tail -20 "$work/synth.log"; exit 5; }

# reference from the unmutated RTL and a copy of the netlist, both without scan outputs
cd "$work"
liberty_options=$(sed 's/^/--lib /' synth/liberty.txt | tr '\n' ' ')
parameter_options=$(sed '/^$/d; s/^/-G /' synth/parameters.txt | tr '\n' ' ')
gatesyn ref --top "$top" $liberty_options $parameter_options --remove-port scan_out \
  --findings in/ref.findings -o in/ref.v $(cat files.txt) > ref.log 2>&1 || { tail -20 ref.log; exit 5; }
python3 "$tools_dir/drop_ports.py" scan_out < "synth/$top.v" > in/net.v
cp -r synth/stages in/stages

liberty=$(sed "s/.*/'&'/" synth/liberty.txt | paste -sd, - | sed 's/,/, /g')
sed -e "s#@LIBERTY@#$liberty#" -e "s#@HINTS@#'in/stages'#" -e "s#@TOP@#$top#" \
  -e "s#^budget_wall_s: .*#budget_wall_s: $budget#" "$tools_dir/job.yaml.in" > job.yaml
if [ -n "${RESET_CYCLES:-}" ]; then
  python3 - "$design_json" >> job.yaml <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
resets = [design["reset"]] + design.get("more_resets", [])
print("reset: {" + ", ".join(f"{reset['port']}: {int(reset['active'] == 'high')}" for reset in resets) + "}")
EOF
  echo "reset_cycles: $RESET_CYCLES" >> job.yaml
fi

echo "mutant: eqcheck --config job.yaml in $work, budget $budget s"
start=$(date +%s)
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h "Verdict" eqcheck.out || tail -5 eqcheck.out
echo "mutant: exit $status after $(($(date +%s) - start)) s"
exit $status
