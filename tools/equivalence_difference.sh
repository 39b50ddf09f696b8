#!/bin/bash
# Lists the outputs where a run of equivalence.sh found the designs different, and passes only on a refuted pair, never on no answer or a proof.
set -eu
report="$1/report.json"
test -s "$report" || { echo "no report in $1"; exit 1; }
python3 - "$report" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
verdict = report.get("verdict")
comparison = report.get("comparison") or {}
differences = comparison.get("differences") or []
print(f"verdict {verdict}, exit {report.get('exit_code')}, {report.get('why') or 'no reason given'}")
for difference in differences:
    print(f"difference at {difference.get('golden')} in frame {difference.get('frames')}")
refuted = verdict == "NOT-EQUIVALENT" and report.get("exit_code") == 1 and comparison.get("difference_kind") == "refuted"
sys.exit(0 if refuted and differences else 1)
PY
