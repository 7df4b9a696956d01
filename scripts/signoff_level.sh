#!/bin/sh
# One level of make signoff: the project's checks, then the sign-off command even if a check
# failed, then for an ECO level the share of moved instances; the output goes to
# build/signoff/LEVEL.log and the exit status is that of the three together.
level=$1
mkdir -p build/signoff
{
  status=0
  ${MAKE:-make} --no-print-directory checks LEVEL="$level" || status=1
  taskset -c "$CORES" signoff run "signoff/$level.toml" -j "$THREADS" $SIGNOFF_FLAGS --out "build/signoff/$level" || status=1
  if [ "$level" = vlsu_eco1 ] || [ "$level" = vlsu_eco2 ] || [ "$level" = vlsu_lp_eco3 ]; then
    start=$(sed -n 's/^start *= *"\(.*\)"/\1/p' "signoff/$level.toml")
    python3 scripts/eco_moved.py "build/signoff/$level/report.json" "$start" || status=1
  fi
  exit $status
} > "build/signoff/$level.log" 2>&1
