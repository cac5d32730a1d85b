#!/usr/bin/env bash
# ============================================================================
# run.sh : run the steps of one stage of a level with its settings
# ============================================================================

set -euo pipefail
level=$1
stage=$2
previous=$3
shift 3

export SETTINGS="${SETTINGS_FILE:-flow/$level/config.mk}"
eval "$(${PYTHON:-python3} flow/pnr/settings.py "$SETTINGS")"
export REPORTS="$BUILD/$level/reports"
export PYTHONPATH="flow/pnr${PYTHONPATH:+:$PYTHONPATH}"
mkdir -p "$REPORTS" "$BUILD/$level/logs" "$BUILD/$level/steps"
log="$BUILD/$level/logs/$stage.log"
final="$BUILD/$level/$stage.odb"
expect=${EXPECT:-$final}
rm -f "$expect" "$log"

# Python steps edit the database alone (the Tcl commands are not reachable
# from openroad -python), so a stage may alternate Tcl and Python steps
# that pass the database on through steps/.
input="$BUILD/$level/$previous.odb"
count=$#
step=0
for script in "$@"; do
  step=$((step + 1))
  output="$BUILD/$level/steps/$stage.$step.odb"
  [ "$step" -eq "$count" ] && output="$final"
  case $script in
    *.py)  command=(openroad -python -exit "$script") ;;
    *.tcl) command=(openroad -no_init -exit "$script") ;;
  esac
  echo "run: $level $stage step $step ($script)" | tee -a "$log"
  set +e
  PREVIOUS_ODB="$input" STAGE_ODB="$output" "${command[@]}" >>"$log" 2>&1
  status=$?
  set -e
  if [ "$status" -ne 0 ]; then
    tail -n 30 "$log"
    echo "run: $level $stage failed in $script with status $status (log $log)"
    exit 1
  fi
  input="$output"
done

grep -E "^(floorplan|pins|scan swap|pdn|place|report):" "$log" || true
${PYTHON:-python3} flow/pnr/check_log.py "$log"
test -f "$expect" || { echo "run: $expect was not written"; exit 1; }
