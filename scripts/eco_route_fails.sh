#!/bin/bash
# Each check of the ECO's route on its bad input: the run must fail and say why.
# Needs ROUTER, THREADS, LEFS and the folders of a good run (ECO_DIR, ROUTE_DIR, BASE_DEF, BAD_DIR).
set -u

declare -A expect=(
  [metal4]="the layers that differ are among"
  [unchanged]="unchanged nets equal to the base"
  [open]="pins fall into"
  [short]="design rule violations in the changed region"
  [antenna]="antenna violations"
  [count]="nets with wiring changed from the patched DEF"
  [format]="equals the spliced DEF"
  [components]="COMPONENTS equal to the base"
  [unmoved]="nets with wiring changed from the patched DEF"
)

rm -rf "$BAD_DIR"
failed=0
for case in metal4 unchanged open short antenna count format components unmoved; do
  work=$BAD_DIR/$case
  mkdir -p "$work"
  file=$(python3 -c "import sys; sys.path.insert(0, 'scripts'); import eco_route_bad; print(eco_route_bad.CASES['$case'][0])")
  status=0
  if [ "$file" = routed.def ]; then
    python3 scripts/eco_route_bad.py "$case" --good "$ROUTE_DIR/routed.def" --plan "$ROUTE_DIR/plan.tsv" --patched "$ECO_DIR/patched.def" \
      --out "$work/routed.def" > "$work/case.log" || exit 1
    python3 scripts/eco_route.py splice --patched "$ECO_DIR/patched.def" --routed "$work/routed.def" \
      --plan "$ROUTE_DIR/plan.tsv" --out "$work/spliced.def" --wiring "$work/wiring.tsv" > "$work/splice.log" 2>&1 || status=1
    ECO_PATCHED_DB=$ECO_DIR/patched.odb ECO_WIRING=$work/wiring.tsv ECO_PLAN=$ROUTE_DIR/plan.tsv ECO_DIR=$work \
      "$ROUTER" -threads "$THREADS" -exit flow/eco/final.tcl > "$work/final.log" 2>&1 || status=1
    python3 scripts/eco_route.py check --base "$BASE_DEF" --patched "$ECO_DIR/patched.def" --final "$work/final.def" \
      --spliced "$work/spliced.def" --changes "$ECO_DIR/changes.tsv" --plan "$ROUTE_DIR/plan.tsv" \
      --lef $LEFS > "$work/check.log" 2>&1 || status=1
  else
    python3 scripts/eco_route_bad.py "$case" --good "$ECO_DIR/final.def" --plan "$ROUTE_DIR/plan.tsv" \
      --patched "$ECO_DIR/patched.def" --base "$BASE_DEF" --out "$work/final.def" > "$work/case.log" || exit 1
    python3 scripts/eco_route.py check --base "$BASE_DEF" --patched "$ECO_DIR/patched.def" --final "$work/final.def" \
      --changes "$ECO_DIR/changes.tsv" --plan "$ROUTE_DIR/plan.tsv" --lef $LEFS > "$work/check.log" 2>&1 || status=1
  fi
  if [ $status -ne 0 ] && cat "$work"/*.log | grep -q "FAIL.*${expect[$case]}"; then
    echo "$case: fails as it must ($(cat "$work"/*.log | grep -m1 "FAIL.*${expect[$case]}" | cut -c1-120))"
  else
    echo "$case: NOT CAUGHT (no failure with '${expect[$case]}')"
    failed=1
  fi
done
exit $failed
