{
  "top": "ldpc_decoder",
  "files": [
    "build/ready_fast/src/rtl/ldpc_pkg.sv",
    "build/ready_fast/src/rtl/sync_bit.sv",
    "build/ready_fast/src/rtl/reset_sync.sv",
    "build/ready_fast/src/rtl/clock_gate.sv",
    "build/ready_fast/src/rtl/sram_64x64_1r1w.sv",
    "build/ready_fast/src/rtl/sram_256x128.sv",
    "build/ready_fast/src/rtl/ahb_regs.sv",
    "build/ready_fast/src/rtl/channel_loader.sv",
    "build/ready_fast/src/rtl/channel_buffer.sv",
    "build/ready_fast/src/rtl/symbol_select.sv",
    "build/ready_fast/src/rtl/intrinsic.sv",
    "build/ready_fast/src/rtl/extra_column.sv",
    "build/ready_fast/src/rtl/field_permute.sv",
    "build/ready_fast/src/rtl/argmin16.sv",
    "build/ready_fast/src/rtl/smallest_four.sv",
    "build/ready_fast/src/rtl/column_unit.sv",
    "build/ready_fast/src/rtl/check_bank.sv",
    "build/ready_fast/src/rtl/check_crossbar.sv",
    "build/ready_fast/src/rtl/decision_store.sv",
    "build/ready_fast/src/rtl/output_formatter.sv",
    "build/ready_fast/src/rtl/sequencer.sv",
    "build/ready_fast/src/rtl/ldpc_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "fab_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fab_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ldpc_decoder_tb",
    "files": ["tb/models/fakeregfile_64x64.v", "tb/models/fakeram_256x128.v", "tb/models/ICGx1_ASAP7_75t_L.sv",
              "build/ready_fast/src/tb/ldpc_decoder_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "plusargs": [
      "+test=workload +phase_ps=137 +sample_every=300",
      "+test=stop +phase_ps=911 +seed=2 +sample_every=200",
      "+test=backpressure +phase_ps=1402 +seed=3 +sample_every=200",
      "+test=vectors +phase_ps=2217 +seed=4 +sample_every=150",
      "+test=core_reset +phase_ps=603 +seed=5 +sample_every=100",
      "+test=fabric_reset +phase_ps=1777 +seed=6",
      "+test=reset_sweep +phase_ps=333 +seed=7",
      "+test=retable +phase_ps=1234 +seed=8",
      "+test=ahb +phase_ps=2049 +seed=9",
      "+test=framing +phase_ps=77 +seed=10 +sample_every=200",
      "+test=sample +phase_ps=1650 +seed=11",
      "+test=handoff +phase_ps=501 +seed=12 +sample_every=400"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ldpc_model.py",
  "macros": ["fakeregfile_64x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/func_fast.sdc", "constraints/shift.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
