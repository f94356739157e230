#!/bin/bash
# Equivalence of the synthesized netlist
set -euo pipefail

# Work in the real folder
# The checker refuses paths through a link and inputs in its own folder, so the build link is
# resolved and the inputs go one folder below.
mkdir -p "$EQUIV_DIR"
work_dir=$(realpath "$EQUIV_DIR")
input_dir=$work_dir/inputs
rm -rf "$input_dir" "$work_dir"/equiv.*
mkdir -p "$input_dir"

# Copy the netlist and its stages
echo "equiv: netlist $EQUIV_NETLIST"
cp "$EQUIV_NETLIST" "$input_dir/synth.v"
cp -r "$EQUIV_STAGES" "$input_dir/stages"

# Write the reference from the RTL
echo "equiv: writing the reference from $(echo $RTL_FILES | wc -w) RTL files"
lib_args=()
for lib in $LIB_FILES; do
  lib_args+=(--lib "$(realpath "$lib")")
done
gatesyn ref --top "$TOP" --threads "$EQUIV_THREADS" "${lib_args[@]}" \
  -o "$input_dir/ref.v" --findings "$input_dir/ref_findings.txt" $RTL_FILES \
  > "$work_dir/equiv.ref.log" 2>&1 || { tail -20 "$work_dir/equiv.ref.log"; exit 1; }

# Show what the reference leaves open
# An undriven net or x in the RTL is an x in the reference, which the netlist must match for
# every value, so these lines usually explain a failed proof.
grep -E '^(x|z|undriven|latch|stop) ' "$input_dir/ref_findings.txt" | sed 's/^/equiv: reference finding: /' || true

# Write the job
libs=""
for lib in $LIB_FILES; do
  libs+="${libs:+, }'$(realpath "$lib")'"
done
clocks=""
for clock in $EQUIV_CLOCKS; do
  clocks+="${clocks:+, }$clock"
done
job=$work_dir/equiv.yaml
sed -e "s|@TOP@|$TOP|g" -e "s|@LIBS@|$libs|" -e "s|@CLOCKS@|$clocks|" \
  -e "s|@THREADS@|$EQUIV_THREADS|" -e "s|@BUDGET@|$EQUIV_BUDGET_S|" tools/equiv.yaml > "$job"

# Prove
echo "equiv: proving on $EQUIV_THREADS threads within $EQUIV_BUDGET_S s"
cd "$work_dir"
status=0
eqcheck --config equiv.yaml || status=$?
if [ $status -ne 0 ]; then
  echo "equiv: FAIL, exit $status (0 equivalent, 1 different, 2 no answer, 3 to 5 refused or not run)"
  exit 1
fi
echo "equiv: PASS"
