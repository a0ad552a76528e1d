# synthesis, place and route, simulation and equivalence
SYNTH   = gatesyn
PNR_HOOKS = tools/layout_hooks.tcl
PNR     = env LAYOUT_HOOKS=$(PNR_HOOKS) laypnr -no_init -no_splash -threads 4 -exit
SIM     = poppy sim
EQCHECK = sh tools/eqcheck/run.sh
# the change's reference proof again with other hints (tools/eqcheck/eco1_hints.sh)
EQCHECK_HINTS = sh tools/eqcheck/eco1_hints.sh

# $(call synthesize,TOP,OUT_DIR,FILE_LIST,SDC,PARAMETERS), one run at a time in a folder
define synthesize
	flock $(2).lock sh -c 'SYNTH_SEED=$(SYNTH_SEED) $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4) $(5) > $(2)/synth.log 2>&1' \
	  || (tail -30 $(2)/synth.log; exit 1)
	@grep -h "FLOW-040" $(2)/synth.log
endef

# $(call prove_equal,SYNTH_DIR,NETLIST,WORK_DIR)
EQUIVALENCE_SCRIPTS = tools/eqcheck/run.sh tools/eqcheck/job.yaml.in tools/eqcheck/drop_ports.py
define prove_equal
	$(EQCHECK) $(1) $(2) $(3) > $(3).log 2>&1 || (tail -20 $(3).log; exit 1)
	@grep -h "Verdict" $(3).log
endef
