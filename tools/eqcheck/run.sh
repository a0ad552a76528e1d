#!/bin/sh
# tools/eqcheck/run.sh SYNTH_DIR NETLIST WORK_DIR
# Proves NETLIST (synthesized or placed) equal to the RTL that SYNTH_DIR was built from.
set -eu

synth_dir=$(realpath "$1")
netlist=$(realpath "$2")
tools_dir=$(dirname "$(realpath "$0")")

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$3"
mkdir -p "$3/in"
work=$(realpath "$3")
cd "$work"

# reference from the RTL, scan outputs removed
liberty_options=$(sed 's/^/--lib /' "$synth_dir/liberty.txt" | tr '\n' ' ')
parameter_options=$(sed '/^$/d; s/^/-G /' "$synth_dir/parameters.txt" | tr '\n' ' ')
top=$(cat "$synth_dir/top.txt")
gatesyn ref --top "$top" $liberty_options $parameter_options --remove-port scan_out \
  --findings in/ref.findings -o in/ref.v $(cat "$synth_dir/files.txt") > ref.log 2>&1

# netlist copy with scan_out as an inner wire
python3 "$tools_dir/drop_ports.py" scan_out < "$netlist" > in/net.v

hints=""
if [ -d "$synth_dir/stages" ]; then
  cp -r "$synth_dir/stages" in/stages
  hints="'in/stages'"
fi
liberty=$(sed "s/.*/'&'/" "$synth_dir/liberty.txt" | paste -sd, - | sed 's/,/, /g')
sed -e "s#@LIBERTY@#$liberty#" -e "s#@HINTS@#$hints#" -e "s#@TOP@#$top#" "$tools_dir/job.yaml.in" > job.yaml

eqcheck --config job.yaml
