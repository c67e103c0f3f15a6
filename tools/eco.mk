# registers whose next state differs between the release netlist and the patched one
# the release netlist gets the new registers, held low, so that the checker pairs every register by name, and its
# only accepted verdict is exit 2 with the differing points listed in the verdict and none undecided
# (tools/eco_changed.py, tested by tools/test_eco_changed.py)
ECO_DIFF_DIR = $(realpath build)/eco/changed

$(ECO_DIR)/changed_registers.txt: $(NETLIST) $(ECO_NETLIST) scripts/eco_golden.py tools/eco_changed.py tools/eco_diff.yaml
	rm -rf $(ECO_DIFF_DIR)
	mkdir -p $(ECO_DIFF_DIR)/in
	python3 scripts/eco_golden.py $(NETLIST) $(ECO_NETLIST) $(ECO_DIFF_DIR)/in/release.v
	cp $(ECO_NETLIST) $(ECO_DIFF_DIR)/in/patched.v
	sed -e "s|THREADS|$(THREADS)|" -e "s|TOP|$(TOP)|g" -e "s|LIBS|$(foreach lib,$(EQUIV_LIBS),'$(lib)',)|" -e "s|,]|]|" tools/eco_diff.yaml > $(ECO_DIFF_DIR)/job.yaml
	cd $(ECO_DIFF_DIR) && { eqcheck --config job.yaml > run.log 2>&1; echo $$? > exit_code; }
	tail -3 $(ECO_DIFF_DIR)/run.log
	python3 tools/eco_changed.py $(ECO_DIFF_DIR)/report.json $(ECO_DIFF_DIR)/exit_code $@

# an ECO database's netlist against the patched RTL, with scan_en held low, as the release's equiv target does
ECO_EQUIV_DIR = $(realpath build)/eco/equiv

define ECO_EQUIV
	rm -rf $(ECO_EQUIV_DIR)
	mkdir -p $(ECO_EQUIV_DIR)/in
	BUILD_DIR=$(ECO_LAYOUT) EQUIV_DB=$(1) EQUIV_DIR=$(ECO_EQUIV_DIR) $(PNR) flow/eco_equiv_netlist.tcl > $(ECO_EQUIV_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(ECO_EQUIV_DIR)/netlist.log; exit 1; }
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  -o $(ECO_EQUIV_DIR)/in/ref.v --findings $(ECO_EQUIV_DIR)/findings.txt $(addprefix $(ECO_SRC)/,$(RTL_FILES)) > $(ECO_EQUIV_DIR)/ref.log 2>&1
	cp -r $(ECO_SYNTH_DIR)/stages $(ECO_EQUIV_DIR)/in/stages
	sed -e "s|THREADS|$(THREADS)|" -e "s|TOP|$(TOP)|g" -e "s|LIBS|$(foreach lib,$(EQUIV_LIBS),'$(lib)',)|" -e "s|,]|]|" tools/equiv.yaml > $(ECO_EQUIV_DIR)/job.yaml
	cd $(ECO_EQUIV_DIR) && eqcheck --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	tail -1 $(ECO_EQUIV_DIR)/run.log
endef
