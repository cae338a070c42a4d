#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# eco_apply.sh : RTL and bench patches onto a copy of the sources
# ----------------------------------------------------------------------------
#
# Usage: bash scripts/eco_apply.sh COPY_DIR PATCH..

set -uo pipefail

if [ $# -lt 1 ]; then
  echo "usage: bash scripts/eco_apply.sh COPY_DIR PATCH.." >&2
  exit 2
fi
copy="$1"
shift

fail() {
  echo "FAIL: $*"
  exit 1
}

[ -d "$copy/rtl" ] || fail "$copy holds no rtl folder"
[ $# -gt 0 ] || echo "note: no patch given, the copy stays as the release's sources"

# A hunk that lands only with an offset or fuzz was written against other
# sources, so it fails here like a hunk that does not land at all.
for patch in "$@"; do
  [ -s "$patch" ] || fail "$patch is missing or empty"
  path="$(realpath "$patch")"
  output="$(cd "$copy" && patch -p1 --no-backup-if-mismatch --forward --batch < "$path" 2>&1)"
  status=$?
  echo "$output" | sed "s|^|$(basename "$patch"): |"
  [ $status -eq 0 ] || fail "$patch does not apply (patch exit $status)"
  if echo "$output" | grep -E -q -i 'offset|fuzz|reject|hunk .* failed|malformed|only garbage'; then
    fail "$patch applies only with an offset or fuzz"
  fi
  echo "$(basename "$patch"): applied exactly, $(grep -c '^+++ ' "$path") files"
done

rejects="$(find "$copy" -name '*.rej' -o -name '*.orig' | head -n 5)"
[ -z "$rejects" ] || fail "reject or backup files left: $rejects"
echo "PASS: $# patches applied to $copy"
