THREADS := 8
SYNTH_VT ?= LVT RVT

SYNTH = SYNTH_OUT=$(abspath $(dir $@)) SYNTH_NETLIST=$(abspath $@) SYNTH_TOP=$(TOP) SYNTH_RTL="$(abspath $(RTL_FILES))" \
  SYNTH_SDC=$(abspath $(FUNC_SDC)) SYNTH_VT="$(SYNTH_VT)" MACROS="$(MACROS)" THREADS=$(THREADS) \
  gatesyn tools/synth.tcl

PNR = laypnr -threads $(THREADS) -no_splash -exit
PNR_HOOKS := tools/pnr_hooks.tcl
