THREADS := 8
SYNTH_VT ?= LVT RVT

SYNTH = SYNTH_OUT=$(abspath $(dir $@)) SYNTH_NETLIST=$(abspath $@) SYNTH_TOP=$(TOP) SYNTH_RTL="$(abspath $(RTL_FILES))" \
  SYNTH_SDC=$(abspath $(FUNC_SDC)) SYNTH_VT="$(SYNTH_VT)" MACROS="$(MACROS)" THREADS=$(THREADS) \
  gatesyn tools/synth.tcl

PNR = laypnr -threads $(THREADS) -no_splash -exit
PNR_HOOKS := tools/pnr_hooks.tcl

LIB_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,$(SYNTH_VT),$(LIB_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(LIB_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz $(LIB_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,$(MACROS),$(LIB_NLDM)/$(macro).lib)
EQUIV_DIR = $(realpath build)/equiv

# the checker refuses paths through links and inputs in its own folder, so it runs in the real build folder with its inputs one below
define EQUIV
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	EQUIV_DIR=$(EQUIV_DIR) $(PNR) flow/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/findings.txt $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e "s|THREADS|$(THREADS)|" -e "s|TOP|$(TOP)|g" -e "s|LIBS|$(foreach lib,$(EQUIV_LIBS),'$(lib)',)|" -e "s|,]|]|" tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
endef
