#!/bin/sh
# builds the unit bench with Verilator and runs every channel of the three cases
set -e
cd "$(dirname "$0")/../../.."
build=build/chan/unit
mkdir -p $build
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module niamey_chan_tb -Mdir $build -o niamey_chan_tb -f tb/unit/chan/files.f > $build/build.log

status=0
run() {
  $build/niamey_chan_tb "$@" > $build/run.log 2>&1 || true
  result=$(tail -n 20 $build/run.log | grep -E '^BENCH (PASS|FAIL)' || echo "BENCH FAIL (no verdict)")
  echo "$* : $result"
  case "$result" in "BENCH PASS") ;; *) status=1 ;; esac
}

for channel in 0 1 2 3 4 5 6 7; do
  run +case=workload +cpis=5 +chan=$channel +stall=10 +seed=$channel
done
run +case=qpsk +cpis=2 +chan=0
run +case=qpsk +cpis=2 +chan=6
run +case=excluded +cpis=1 +chan=2
run +case=excluded +cpis=1 +chan=3
exit $status
