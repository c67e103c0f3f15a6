#!/bin/sh
# The done-counter reset bench on the speed grade's copy, at the core period of its design
# file. tests/resets/run.sh builds the three copies and runs them at its own 943 ps, and the
# same builds then run again here at the speed grade's period.
set -u

src=build/fast/src
design=fast/design.json
out=build/fast/resets
status=0

RESET_SRC=$src RESET_DESIGN=$design RESET_OUT=$out sh tests/resets/run.sh || status=1

period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
if [ -z "$period" ]; then
  echo "$design gives no core period"
  exit 1
fi

for phase in 717 1333 2101; do
  for run in release:pass done_sync:pass kept_count:fail; do
    name=${run%:*}
    log=$out/$name.period_$period.phase_$phase.log
    "$out/$name/obj/Vdone_reset_tb" +phase_ps="$phase" +period_ns="$period" > "$log" 2>&1
    if grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log"; then
      result=pass
    else
      result=fail
    fi
    echo "$name at $period ns, phase $phase ps: $result, expected ${run#*:}"
    [ "$result" = "${run#*:}" ] || status=1
  done

  # counts that differ between the patched RTL and the mutant
  grep '^offset' "$out/release.period_$period.phase_$phase.log" > "$out/release.counts"
  grep '^offset' "$out/done_sync.period_$period.phase_$phase.log" > "$out/done_sync.counts"
  if [ ! -s "$out/release.counts" ]; then
    echo "phase $phase ps: no counts from the release run"
    status=1
  fi
  diff "$out/release.counts" "$out/done_sync.counts" | grep '^>' | sed "s/^> /done_sync at $period ns, phase $phase ps: /"
done

exit $status
