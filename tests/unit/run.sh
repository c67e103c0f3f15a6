#!/bin/sh
# Builds and runs the unit benches in Verilator from the project root.
set -eu

out=build/unit
mkdir -p "$out"
status=0

# build DIR TOP [options and files]
build() {
  dir=$1
  top=$2
  shift 2
  verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal --top-module "$top" -Mdir "$out/$dir" "$@" \
    > "$out/$dir.build.log" 2>&1 || { echo "$dir: build failed, see $out/$dir.build.log"; exit 1; }
}

# pass DIR TOP [plusargs]
pass() {
  dir=$1
  top=$2
  shift 2
  log=$out/$dir$(echo "$*" | tr ' +=' '_.-').log
  if "$out/$dir/V$top" "$@" > "$log" 2>&1; then
    echo "$dir $*: pass"
  else
    echo "$dir $*: FAIL, see $log"
    status=1
  fi
}

# a deliberate double access must stop the run with an error
refuse() {
  dir=$1
  top=$2
  shift 2
  log=$out/$dir$(echo "$*" | tr ' +=' '_.-').log
  if "$out/$dir/V$top" "$@" > "$log" 2>&1; then
    echo "$dir $*: FAIL, the double access went unreported"
    status=1
  elif grep -q "two" "$log"; then
    echo "$dir $*: pass, double access reported"
  else
    echo "$dir $*: FAIL, stopped for another reason, see $log"
    status=1
  fi
}

models="tb/models/fakeregfile_64x64.v tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_L.sv"

build wrappers_tb wrappers_tb tests/unit/wrappers_tb.sv rtl/sync_bit.sv rtl/reset_sync.sv rtl/clock_gate.sv $models
pass wrappers_tb wrappers_tb

build memory_tb memory_tb tests/unit/memory_tb.sv rtl/sram_64x64_1r1w.sv rtl/sram_256x128.sv $models
pass memory_tb memory_tb
for case in 1 2 3 4; do
  refuse memory_tb memory_tb +collide=$case
done

build ahb_regs_tb ahb_regs_tb tests/unit/ahb_regs_tb.sv rtl/ahb_regs.sv rtl/sync_bit.sv
pass ahb_regs_tb ahb_regs_tb
pass ahb_regs_tb ahb_regs_tb +gap=40

channel="tests/unit/channel_tb.sv rtl/channel_loader.sv rtl/channel_buffer.sv rtl/sram_256x128.sv $models"
build channel_tb channel_tb $channel
pass channel_tb channel_tb
refuse channel_tb channel_tb +collide=1
refuse channel_tb channel_tb +collide=2
build channel_tb_one_unit channel_tb -GUNITS=1 $channel
pass channel_tb_one_unit channel_tb
refuse channel_tb_one_unit channel_tb +collide=2

formatter="tests/unit/output_formatter_tb.sv rtl/output_formatter.sv rtl/sync_bit.sv"
build output_formatter_tb output_formatter_tb $formatter
pass output_formatter_tb output_formatter_tb +ready=5
pass output_formatter_tb output_formatter_tb +ready=60
pass output_formatter_tb output_formatter_tb +ready=100
build output_formatter_tb_one_unit output_formatter_tb -GUNITS=1 $formatter
pass output_formatter_tb_one_unit output_formatter_tb +ready=5
pass output_formatter_tb_one_unit output_formatter_tb +ready=100

column="tests/unit/column_unit_tb.sv rtl/ldpc_pkg.sv rtl/extra_column.sv rtl/field_permute.sv rtl/intrinsic.sv rtl/argmin16.sv rtl/smallest_four.sv rtl/column_unit.sv"
build column_unit_tb column_unit_tb $column
pass column_unit_tb column_unit_tb

exit $status
