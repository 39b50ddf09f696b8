#!/bin/bash
set -u
expect=PASS
if [ "${1:-}" = --expect-fail ]; then
  expect=FAIL
  shift
fi
here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "${MUTANT_RTL:-$here/../../rtl}" && pwd) || exit 1
work=$(realpath -m "$1")
shift
rm -rf "$work"
mkdir -p "$work/src"
cp "$here"/*.sv "$here"/*.sby "$work/"

# SOURCES
for name in afc_prefix afc_prefix_accumulator afc_pilot afc_pilot_multiply afc_estimator afc_regs_file afc_buffer_carrier; do
  python3 "$here/derive_sources.py" enables "$rtl/$name.sv" "$work/src/$name.sv" || exit 1
done
python3 "$here/derive_sources.py" enabled "$rtl/afc_estimator_cordic.sv" "$work/src/afc_estimator_cordic.sv" || exit 1
python3 "$here/derive_sources.py" shared "$rtl/afc_prefix_search.sv" "$work/src/afc_prefix_search_shared.sv" || exit 1
python3 "$here/derive_sources.py" caught "$rtl/afc_prefix_accumulator.sv" "$work/src/afc_prefix_accumulator_caught.sv" || exit 1
for name in afc_prefix_lane afc_prefix_search afc_pilot_queue afc_sram_128x64 afc_revision; do
  cp "$rtl/$name.sv" "$work/src/"
done

# PROOFS
failed=0
for job in "$@"; do
  name=${job%%:*}
  task=
  [ "$name" != "$job" ] && task=${job#*:}
  start=$(date +%s)
  (cd "$work" && sby -f "$name.sby" $task > "$work/$name${task:+_$task}.log" 2>&1)
  code=$?
  result=$(grep -ho 'DONE ([A-Z]*' "$work/$name${task:+_$task}.log" | tail -1 | cut -c7-)
  echo "PROOF $job ${result:-NONE} (sby exit $code, $(( $(date +%s) - start )) s)"
  if [ "$expect" = PASS ] && { [ $code -ne 0 ] || [ "$result" != PASS ]; }; then
    failed=1
  fi
  # a bad input must reach a verdict that is not a pass, not an error
  if [ "$expect" = FAIL ] && [ "$result" != FAIL ] && [ "$result" != UNKNOWN ]; then
    failed=1
  fi
done
exit $failed
