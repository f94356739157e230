#!/bin/bash
# Equivalence of a netlist with the RTL or with an earlier netlist
set -euo pipefail

EQUIV_STAGES=${EQUIV_STAGES:-}
EQUIV_REFERENCE=${EQUIV_REFERENCE:-}
EQUIV_STAMP=${EQUIV_STAMP:-}
EQUIV_CONSTANTS=${EQUIV_CONSTANTS:-}
EQUIV_REMOVE_PORTS=${EQUIV_REMOVE_PORTS:-}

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
cp "$EQUIV_NETLIST" "$input_dir/netlist.v"
if [ -n "$EQUIV_STAGES" ]; then
  echo "equiv: hints from $EQUIV_STAGES"
  cp -r "$EQUIV_STAGES" "$input_dir/stages"
fi

# Take the removed outputs off a netlist copy
# They become plain wires, so the cells that drive them stay in the netlist.
remove_ports() {
for port in $EQUIV_REMOVE_PORTS; do
  echo "equiv: removing output $port from $(basename "$1")"
  python3 - "$1" "$port" <<'PYTHON'
import re
import sys

path, port = sys.argv[1], sys.argv[2]
text = open(path).read()
header_end = text.index(");") + 2
header, body = text[:header_end], text[header_end:]
names = [name.strip() for name in header[header.index("(") + 1:-2].split(",")]
if port not in names:
    sys.exit(f"equiv: {port} is not a port of the netlist")
names.remove(port)
header = header[:header.index("(") + 1] + ",\n    ".join(names) + ");"
body, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)};",
                      lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", body, count=1,
                      flags=re.M)
if count != 1:
    sys.exit(f"equiv: no output declaration of {port} in the netlist")
open(path, "w").write(header + body)
PYTHON
done
}
remove_ports "$input_dir/netlist.v"

# Write the reference from the RTL
echo "equiv: writing the reference from $(echo $RTL_FILES | wc -w) RTL files"
lib_args=()
for lib in $LIB_FILES; do
  lib_args+=(--lib "$(realpath "$lib")")
done
port_args=()
for port in $EQUIV_REMOVE_PORTS; do
  port_args+=(--remove-port "$port")
done
gatesyn ref --top "$TOP" --threads "$EQUIV_THREADS" "${lib_args[@]}" "${port_args[@]}" \
  -o "$input_dir/ref.v" --findings "$input_dir/ref_findings.txt" $RTL_FILES \
  > "$work_dir/equiv.ref.log" 2>&1 || { tail -20 "$work_dir/equiv.ref.log"; exit 1; }

# Take an earlier netlist as the reference
# The RTL reference is still written for its list of macro boxes, which both netlists share.
if [ -n "$EQUIV_REFERENCE" ]; then
  echo "equiv: reference netlist $EQUIV_REFERENCE"
  cp "$EQUIV_REFERENCE" "$input_dir/ref.v"
  remove_ports "$input_dir/ref.v"
fi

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
constants=""
for constant in $EQUIV_CONSTANTS; do
  constants+="${constants:+, }${constant%%=*}: ${constant#*=}"
done
job=$work_dir/equiv.yaml
sed -e "s|@TOP@|$TOP|g" -e "s|@LIBS@|$libs|" -e "s|@CLOCKS@|$clocks|" \
  -e "s|@THREADS@|$EQUIV_THREADS|" -e "s|@BUDGET@|$EQUIV_BUDGET_S|" tools/equiv.yaml > "$job"
if [ -z "$EQUIV_STAGES" ]; then
  sed -i '/^hints:/d' "$job"
fi
if [ -n "$constants" ]; then
  echo "constants: {$constants}" >> "$job"
  echo "equiv: holding $constants"
fi

# Prove
start_dir=$PWD
echo "equiv: proving on $EQUIV_THREADS threads within $EQUIV_BUDGET_S s"
cd "$work_dir"
status=0
eqcheck --config equiv.yaml || status=$?
if [ $status -ne 0 ]; then
  echo "equiv: FAIL, exit $status (0 equivalent, 1 different, 2 no answer, 3 to 5 refused or not run)"
  exit 1
fi
echo "equiv: PASS"

# Record what was proved
# A later proof against this netlist checks the record, so that the two proofs chain.
if [ -n "$EQUIV_STAMP" ]; then
  cd "$start_dir"
  sha256sum $RTL_FILES "$EQUIV_NETLIST" ${EQUIV_REFERENCE:+"$EQUIV_REFERENCE"} > "$EQUIV_STAMP"
  echo "equiv: proof recorded in $EQUIV_STAMP"
fi
