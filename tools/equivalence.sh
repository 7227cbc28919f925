#!/bin/bash
set -euo pipefail

# The checker refuses paths through a link and inputs in its working folder,
# so it runs in the real build folder with its inputs one folder below
out=$(realpath -m "$LEC_OUT")
rm -rf "$out"
mkdir -p "$out/inputs"

# REFERENCE
library_args=()
liberty_list=""
for lib in $LEC_LIBERTY; do
  library_args+=(--lib "$(realpath "$lib")")
  liberty_list+="'$(realpath "$lib")', "
done
parameter_args=()
for parameter in ${LEC_PARAMS:-}; do
  parameter_args+=(-G "$parameter")
done
for box in ${LEC_BLACKBOX:-}; do
  parameter_args+=(--blackbox "$box")
done
for port in ${LEC_REMOVE_PORTS:-}; do
  parameter_args+=(--remove-port "$port")
done
$SYNTH ref --top "$LEC_TOP" "${library_args[@]}" "${parameter_args[@]}" \
  --findings "$out/findings.txt" -o "$out/inputs/reference.v" $LEC_RTL > "$out/reference.log" 2>&1

# A routed netlist drives its scan outputs from the chains, which the RTL
# ties low, so they leave both sides
cp "$LEC_NETLIST" "$out/inputs/netlist.v"
if [ -n "${LEC_REMOVE_PORTS:-}" ]; then
  REMOVE="$LEC_REMOVE_PORTS" TOP="$LEC_TOP" perl -0pi -e '
    my %remove = map { $_ => 1 } split " ", $ENV{REMOVE};
    s{(module\s+\Q$ENV{TOP}\E\s*\()(.*?)(\);)}{
      $1 . join(", ", grep { !$remove{$_} } map { s/^\s+|\s+$//gr } split(/,/, $2)) . $3
    }se;
    for my $port (keys %remove) {
      s/^(\s*)output(\s+\[\d+:\d+\])?\s+\Q$port\E;/$1wire$2 $port;/mg;
    }' "$out/inputs/netlist.v"
fi
cp -r "$LEC_STAGES" "$out/inputs/stages"

# JOB
# A reference can hold x constants (findings.txt), which the netlist may
# resolve either way
clock_list=""
constant_line=""
if [ -n "${LEC_CONSTANTS:-}" ]; then
  constant_line="constants: {$LEC_CONSTANTS}"
fi
for clock in $LEC_CLOCKS; do
  clock_list+="'$clock', "
done

# With several clocks the checker's control rule is off, so glitches and
# crossings are left to the crossing check
control_line=""
if [ "$(wc -w <<< "$LEC_CLOCKS")" -gt 1 ]; then
  control_line="control_rule: off"
fi
cat > "$out/job.yaml" <<EOF
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$LEC_TOP'
verilog_design2_top: '$LEC_TOP'
liberty_files: [${liberty_list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [${clock_list%, }]
hints: ['inputs/stages']
$constant_line
$control_line
threads: ${LEC_THREADS:-6}
budget_wall_s: 3600
EOF

# CHECK
# Only exit 0 is a pass; 2 is no answer and fails like a difference
cd "$out"
status=0
$LEC --config job.yaml > equivalence.log 2>&1 || status=$?
grep -m1 "Verdict:" equivalence.log || tail -5 equivalence.log
exit $status
