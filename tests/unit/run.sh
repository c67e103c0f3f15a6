#!/bin/sh
# Builds and runs the unit benches in Verilator from the project root.
set -eu

out=build/unit
mkdir -p "$out"
status=0

build() {
  name=$1
  shift
  verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal --top-module "$name" -Mdir "$out/$name" "$@" \
    > "$out/$name.build.log" 2>&1 || { echo "$name: build failed, see $out/$name.build.log"; exit 1; }
}

pass() {
  name=$1
  shift
  log=$out/$name$(echo "$*" | tr ' +=' '_.-').log
  if "$out/$name/V$name" "$@" > "$log" 2>&1; then
    echo "$name $*: pass"
  else
    echo "$name $*: FAIL, see $log"
    status=1
  fi
}

# a deliberate double access must stop the run with an error
refuse() {
  name=$1
  shift
  log=$out/$name$(echo "$*" | tr ' +=' '_.-').log
  if "$out/$name/V$name" "$@" > "$log" 2>&1; then
    echo "$name $*: FAIL, the double access went unreported"
    status=1
  elif grep -q "two" "$log"; then
    echo "$name $*: pass, double access reported"
  else
    echo "$name $*: FAIL, stopped for another reason, see $log"
    status=1
  fi
}

models="tb/models/fakeregfile_64x64.v tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_L.sv"

build wrappers_tb tests/unit/wrappers_tb.sv rtl/sync_bit.sv rtl/reset_sync.sv rtl/clock_gate.sv $models
pass wrappers_tb

build memory_tb tests/unit/memory_tb.sv rtl/sram_64x64_1r1w.sv rtl/sram_256x128.sv $models
pass memory_tb
for case in 1 2 3 4; do
  refuse memory_tb +collide=$case
done

build ahb_regs_tb tests/unit/ahb_regs_tb.sv rtl/ahb_regs.sv rtl/sync_bit.sv
pass ahb_regs_tb
pass ahb_regs_tb +gap=40

exit $status
