#!/bin/sh
# Unit test of the slot calendar after changes of port_enable, base or restart revision
# Usage: run_calendar.sh base|restart [first seed [number of seeds]]
# CALENDAR_FLAGS adds simulator options, for example -GSTOP_BOUND=13 to see a bound fail
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
variant=${1:-base}
first=${2:-${SEED:-1}}
count=${3:-1}

case "$variant" in
  base|restart) ;;
  *)
    echo "FAIL: unknown variant $variant, expected base or restart"
    exit 1
    ;;
esac

work=${BUILD_DIR:-$root/build}/unit/calendar_$variant
rm -rf "$work"
mkdir -p "$work"

# The restart revision's calendar is the patched copy that make restart-src writes. Unless RESTART_SRC
# names another copy, it must match the RTL with the patch applied now, to avoid testing a stale copy.
rtl=$root/rtl
define=
if [ "$variant" = restart ]; then
  rtl=${RESTART_SRC:-$root/build/restart/src}/rtl
  define=+define+RESTART
  if [ ! -f "$rtl/slot_calendar.sv" ] || ! grep -q "input  *logic \[5:0\]  *restart" "$rtl/slot_calendar.sv"; then
    echo "FAIL: no patched calendar in $rtl, run make restart-src first"
    exit 1
  fi
  if [ -z "${RESTART_SRC:-}" ]; then
    mkdir -p "$work/patched/rtl"
    cp "$root"/rtl/*.sv "$work/patched/rtl/"
    if ! patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d "$work/patched" <"$root/eco/restart-rtl.patch" ||
        ! cmp -s "$work/patched/rtl/slot_calendar.sv" "$rtl/slot_calendar.sv" ||
        ! cmp -s "$work/patched/rtl/oberalp_pkg.sv" "$rtl/oberalp_pkg.sv"; then
      echo "FAIL: $rtl is not the RTL with the restart patch, run make restart-src first"
      exit 1
    fi
  fi
fi

if ! verilator --binary --timing -j 4 --timescale 1ns/1ps --assert $define ${CALENDAR_FLAGS:-} \
    --top-module calendar_tb -Mdir "$work" -o calendar_tb \
    "$rtl/oberalp_pkg.sv" "$rtl/slot_calendar.sv" "$root/tests/unit/calendar_tb.sv" >"$work/build.log" 2>&1; then
  tail -n 30 "$work/build.log"
  echo "FAIL: calendar_tb ($variant) did not build"
  exit 1
fi

# A seed passes only with the bench's own verdict and no failed assertion
failed=0
seed=$first
while [ "$seed" -lt $((first + count)) ]; do
  log=$work/run_$seed.log
  timeout 600 "$work/calendar_tb" +verilator+seed+"$seed" >"$log" 2>&1
  status=$?
  if [ "$count" -eq 1 ]; then
    cat "$log"
  else
    grep "^calendar_tb FIGURE" "$log" | sed "s/^/seed $seed: /"
  fi
  if [ "$status" -eq 0 ] && grep -q "^calendar_tb PASS" "$log" && ! grep -q -e "Assertion failed" -e "^%Error" "$log"; then
    echo "seed $seed: PASS"
  else
    echo "seed $seed: FAIL (exit $status), see $log"
    grep -m 5 -e "^FAIL" -e "Assertion failed" -e "^%Error" "$log"
    failed=$((failed + 1))
  fi
  seed=$((seed + 1))
done

if [ "$failed" -eq 0 ]; then
  echo "PASS"
  exit 0
fi
echo "FAIL ($failed of $count seeds)"
exit 1
