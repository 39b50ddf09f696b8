#!/bin/sh
# Fails when a layout log shows a constraint that names no object or does nothing.
log="$1"
if grep -E "\[WARNING STA-0(349|350|351|352|363|366|367|471|472|473)\]|not found\.|does nothing" "$log"; then
  echo "$log: a constraint matches nothing" >&2
  exit 1
fi
exit 0
