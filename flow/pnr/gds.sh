#!/usr/bin/env bash
# ============================================================================
# gds.sh : stream a routed level with the kit's cell layouts
# ============================================================================

set -euo pipefail
level=$1
shift
export SETTINGS="${SETTINGS_FILE:-flow/$level/config.mk}"
eval "$(${PYTHON:-python3} flow/pnr/settings.py "$SETTINGS")"
dir="$BUILD/$level"
log="$dir/logs/gds.log"
rm -f "$dir/final.gds" "$log"

# The technology's LEF paths count from the DEF's folder.
${PYTHON:-python3} "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$PLATFORM_DIR/KLayout/asap7.lyt" --output "$dir/klayout.lyt" \
  --lef-files "$TECH_LEF" $SC_LEFS $MACRO_LEFS --reference-dir "$dir" >"$log" 2>&1

# The SRAM macros have no layout in the kit and stay empty cells.
GDS_ALLOW_EMPTY="$GDS_ALLOW_EMPTY" klayout -zz -rd design_name="$DESIGN_NAME" \
  -rd in_def="$dir/$DESIGN_NAME.def" -rd in_files="$PLATFORM_DIR/gds/asap7sc7p5t_28_R_220121a.gds $PLATFORM_DIR/gds/asap7sc7p5t_28_L_220121a.gds $PLATFORM_DIR/gds/asap7sc7p5t_28_SL_220121a.gds $*" \
  -rd seal_file="" -rd out_file="$dir/final.partial.gds" -rd tech_file="$dir/klayout.lyt" -rd layer_map="" \
  -r flow/pnr/gds.py >>"$log" 2>&1 || { tail -n 20 "$log"; echo "gds: $level failed (log $log)"; exit 1; }
if grep -q "^\[ERROR\]" "$log"; then
  grep "^\[ERROR\]" "$log" | head
  echo "gds: $level has errors (log $log)"
  exit 1
fi
mv "$dir/final.partial.gds" "$dir/final.gds"
echo "gds: $dir/final.gds"
