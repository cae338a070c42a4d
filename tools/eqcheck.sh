#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# eqcheck.sh : proof of a netlist against the RTL reference
# ----------------------------------------------------------------------------
#
# Usage: bash tools/eqcheck.sh WORK_DIR NETLIST NAME THREADS WALL_SECONDS
# WORK_DIR/inputs holds what tools/eqcheck_reference.tcl wrote.

set -uo pipefail

if [ $# -ne 5 ]; then
  echo "usage: bash tools/eqcheck.sh WORK_DIR NETLIST NAME THREADS WALL_SECONDS" >&2
  exit 2
fi
netlist="$2"
name="$3"
threads="$4"
wall="$5"
template="$(realpath tools/eqcheck_job.yaml)"
accepted_x="$(realpath tools/eqcheck_x.txt)"

fail() {
  echo "FAIL: $netlist: $*"
  exit 1
}

# eqcheck refuses a path through a symbolic link, and build/ is one.
work="$(realpath "$1")" || fail "no folder $1"
inputs="$work/inputs"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

for file in reference.v reference.v.boxes reference.findings liberty.txt stages/hints.lec; do
  [ -s "$inputs/$file" ] || fail "$inputs/$file is missing"
done
[ -s "$netlist" ] || fail "the netlist is missing"
[ -s "$accepted_x" ] || fail "tools/eqcheck_x.txt is missing"

# The job lets any value pass where the RTL has x, so the places of x in the
# reference must be the ones accepted, no more and no fewer.
x_change="$(diff <(grep '^x ' "$accepted_x" | sort) <(grep '^x ' "$inputs/reference.findings" | sort))"
[ -z "$x_change" ] || fail "the x in the reference differ from $accepted_x (< accepted, > found): $(echo $x_change)"

# The netlist has to lie below the working folder.
if [ "$(realpath "$netlist")" != "$inputs/$name.v" ]; then
  cp "$netlist" "$inputs/$name.v" || fail "cannot copy the netlist"
fi

liberty=""
while read -r path; do
  [ -n "$path" ] || continue
  real="$(realpath -e "$path")" || fail "library $path is missing"
  liberty="$liberty${liberty:+, }'$real'"
done < "$inputs/liberty.txt"
[ -n "$liberty" ] || fail "$inputs/liberty.txt names no library"

sed -e "s|@NAME@|$name|g" -e "s|@LIBERTY@|$liberty|" \
    -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" \
    "$template" > "$work/$name.yaml"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

rm -f "$work/$name.json" "$work/$name.log"
start=$SECONDS
(cd "$work" && eqcheck --config "$name.yaml")
status=$?
elapsed=$((SECONDS - start))

echo "job $work/$name.yaml, report $work/$name.json, $elapsed s"

# Only exit 0 with a report that says so passes. Exit 2 is no answer, as
# when the budget runs out, and fails like a difference.
case $status in
  0)
    grep -q '"verdict":"EQUIVALENT","exit_code":0' "$work/$name.json" 2>/dev/null \
      || fail "exit 0 but the report does not say EQUIVALENT"
    echo "PASS: $netlist is equivalent to the RTL ($elapsed s)" ;;
  1) fail "not equivalent to the RTL (exit 1, $elapsed s)" ;;
  2) fail "no answer (exit 2, $elapsed s of a $wall s budget)" ;;
  3) fail "the netlist was refused (exit 3)" ;;
  4) fail "the job, a library or the reference was refused (exit 4)" ;;
  *) fail "the equivalence checker could not run (exit $status)" ;;
esac
