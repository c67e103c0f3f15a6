#!/bin/sh
# Runs the done-counter reset bench in Verilator from the project root, on the patched RTL
# (make eco-src or make dual-src first), on a copy whose done synchronizer output is not
# reset, and on a control whose fabric reset leaves DONE_COUNT, which must fail.
set -u

# RESET_SRC, RESET_DESIGN and RESET_OUT choose another patched copy, such as the two-unit one
src=${RESET_SRC:-build/eco/src}
design=${RESET_DESIGN:-eco/design.json}
out=${RESET_OUT:-build/resets}
status=0
mkdir -p "$out"

if [ ! -f "$src/applied" ]; then
  echo "$src is missing, run make eco-src or make dual-src"
  exit 1
fi

# the patched copy's RTL, as its design file lists it
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
if [ -z "$files" ]; then
  echo "$design lists no RTL files"
  exit 1
fi

# the edits below change files of $src, so a design file of another copy would mix two copies
for f in $files; do
  case $f in
    "$src"/rtl/*) ;;
    *) echo "$design lists $f, which is not in $src/rtl"; exit 1 ;;
  esac
done
echo "$src: COLUMN_UNITS = $(sed -n 's/.*COLUMN_UNITS = \([0-9]*\);.*/\1/p' "$src/rtl/ldpc_pkg.sv")"

. tests/edit.sh

# copy NAME: the patched RTL under $out/NAME
copy() {
  rm -rf "$out/$1"
  mkdir -p "$out/$1"
  cp $files "$out/$1/"
}

# build NAME [extra files]
build() {
  name=$1
  shift
  list=""
  for f in $files; do
    list="$list $out/$name/$(basename "$f")"
  done
  verilator --binary --timing --timescale 1ns/1ps -j 1 -O1 -Wno-fatal -Wno-lint -Wno-style --top-module done_reset_tb \
    -Mdir "$out/$name/obj" $list "$@" tb/models/fakeregfile_64x64.v tb/models/fakeram_256x128.v \
    tb/models/ICGx1_ASAP7_75t_L.sv tests/resets/done_reset_tb.sv > "$out/$name.build.log" 2>&1 \
    || { echo "$name: build failed, see $out/$name.build.log"; exit 1; }
}

# run NAME EXPECT PHASE
run() {
  log=$out/$1.phase_$3.log
  "$out/$1/obj/Vdone_reset_tb" +phase_ps="$3" > "$log" 2>&1
  if grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log"; then
    result=pass
  else
    result=fail
  fi
  echo "$1 phase $3 ps: $result, expected $2"
  [ "$result" = "$2" ] || status=1
}

copy release
build release

# seed 3 survivor 100: u_regs.u_done_sync.q loads meta in reset as well
copy done_sync
edit done_sync "$src/rtl/ahb_regs.sv" 's/^  sync_bit #(.RESET_VALUE(1.b1)) u_done_sync ($/  sync_bit_done #(.RESET_VALUE(1'"'"'b1)) u_done_sync (/'
edit done_sync "$src/rtl/sync_bit.sv" 's/^      q <= RESET_VALUE;$/      q <= meta;/' _done
build done_sync "$out/done_sync/sync_bit_done.sv"

copy kept_count
edit kept_count "$src/rtl/ahb_regs.sv" "s/^      done_count <= '0;$/      done_count <= done_count;/"
build kept_count

for phase in 717 1333 2101; do
  run release pass "$phase"
  run done_sync pass "$phase"
  run kept_count fail "$phase"
done

# counts that differ between the patched RTL and the mutant, offset by offset
for phase in 717 1333 2101; do
  grep '^offset' "$out/release.phase_$phase.log" > "$out/release.counts"
  grep '^offset' "$out/done_sync.phase_$phase.log" > "$out/done_sync.counts"
  if [ ! -s "$out/release.counts" ]; then
    echo "phase $phase ps: no counts from the release run"
    status=1
  fi
  diff "$out/release.counts" "$out/done_sync.counts" | grep '^>' | sed "s/^> /done_sync phase $phase ps: /"
done

exit $status
