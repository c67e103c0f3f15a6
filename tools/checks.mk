GATE_SIM_THREADS := 3

# gate-level bench run: $(call GATE_SIM,TOP,LOG,FILES,PLUSARGS)
# specify paths are left out, so the netlist runs with the zero-delay cell functions from an unknown state
define GATE_SIM
	poppy sim --top $(1) -nospecify --timescale 1ns/1ps --threads $(GATE_SIM_THREADS) --build-threads $(GATE_SIM_THREADS) \
	  $(3) $(4) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
	@grep '^BENCH' $(2)
	@grep -q '^BENCH PASS' $(2)
endef
