#!/bin/sh
# usage: read_back.sh liberty|sdc FILE LOG, with READ_LIBS, READ_NETLIST and READ_TOP set for an SDC
kind=$1
file=$2
log=$3
if [ ! -s "$file" ]; then
  echo "VIEW_READ FAIL: $file: missing or empty"
  exit 1
fi
mkdir -p "$(dirname "$log")"
READ_KIND=$kind READ_FILE=$file sta -no_init -no_splash -exit \
  "$(dirname "$0")/read_back.tcl" > "$log" 2>&1
status=$?

# Only the view's own read counts: the kit's Liberty files may warn before the marker.
problems=$(sed -n '/^VIEW_READ start$/,$p' "$log" | grep -c -i -E '\[(warning|error)|^error|^warning')
if [ $status -ne 0 ] || ! grep -q '^VIEW_READ start$' "$log" || ! grep -q '^VIEW_READ end$' "$log"; then
  echo "VIEW_READ FAIL: $file: the session stopped (exit $status, see $log)"
  exit 1
fi
if [ "$problems" -ne 0 ]; then
  sed -n '/^VIEW_READ start$/,$p' "$log" | grep -i -E '\[(warning|error)|^error|^warning' | head -5
  echo "VIEW_READ FAIL: $file: $problems warnings or errors (see $log)"
  exit 1
fi
echo "VIEW_READ PASS: $file"
