#!/bin/sh
set -e
cd "$(dirname "$0")/.."

# FOUR-STATE RUNS
if [ "$1" = "--four-state" ]; then
  shift
  exec make -s -f tools/sim.mk bench-four-state FOUR_STATE_TESTS="${*:-registers}"
fi

# EVERY RUN, OR THE NAMED ONES
if [ $# -eq 0 ]; then
  exec make -s -f tools/sim.mk bench-all
fi

make -s -f tools/sim.mk bench-build
failed=0
for test in "$@"; do
  make -s -f tools/sim.mk bench-run TEST="$test" || failed=1
done
exit $failed
