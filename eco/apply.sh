#!/bin/sh
# usage: eco/apply.sh [-d DIR] [PATCH...]
# Copies the RTL to DIR/rtl (build/eco by default) and applies the patches
# (eco/*.patch by default). A hunk that needs an offset or fuzz, or is
# rejected, fails the whole copy: it would land somewhere other than where
# it was written.
set -eu
cd "$(dirname "$0")/.."

out=build/eco
if [ "${1:-}" = "-d" ]; then
  out="$2"
  shift 2
fi
if [ "$#" -eq 0 ]; then
  set -- eco/*.patch
fi

rm -rf "$out/rtl"
mkdir -p "$out"
cp -R rtl "$out/rtl"

for change in "$@"; do
  [ -f "$change" ] || { echo "ECO PATCH FAIL: no patch $change"; exit 1; }
  status=0
  report=$(patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch \
    --reject-file=- -d "$out" < "$change" 2>&1) || status=$?
  echo "$report"
  if [ "$status" -ne 0 ] || echo "$report" | grep -Eq 'with fuzz|offset -?[0-9]+ lines?|FAILED|malformed|garbage'; then
    rm -rf "$out/rtl"
    echo "ECO PATCH FAIL: $change does not apply cleanly"
    exit 1
  fi
done
echo "ECO PATCH PASS: $# patch(es) applied to $out/rtl"
