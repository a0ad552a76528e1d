# Sources of the metal-only change spurwing_dpd_eco1. The RTL, model and testbench stay frozen at release 1.2, and
# the change is a patch applied to a copy of them under build/.
.PHONY: eco-sources eco-synth eco-equivalence eco-equivalence-hints eco-model-test eco-netlist-bench

ECO = spurwing_dpd_eco1
ECO_PATCH = eco/$(ECO).patch
ECO_JSON = eco/$(ECO).json
ECO_SRC = build/$(ECO)/src
ECO_COPIED = $(shell find rtl model tb -type f ! -path '*/__pycache__/*' | LC_ALL=C sort)

$(ECO_SRC).sha256: FORCE
	$(call content_stamp,$(ECO_PATCH) $(ECO_COPIED),$(ECO))

# patch fails on a hunk that does not apply exactly, and the copy is then left out of date
$(ECO_SRC)/patched: $(ECO_SRC).sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar -cf - $(ECO_COPIED) | tar -xf - -C $(ECO_SRC)
	patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

eco-sources: $(ECO_SRC)/patched

ifeq ($(LEVEL),spurwing_dpd_eco1)
# Synthesis of the change. The patched RTL is synthesized as spurwing_dpd is, but a new synthesis draws its operators
# anew, so the next-state logic of the changed registers alone is taken from it into release 1.2's synthesized
# netlist, which the layout holds. That netlist is the reference of sign-off's equivalence check with the layout.
ECO_SYNTH_DIR = build/$(ECO)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/spurwing_dpd.v
ECO_RTL_DIR = $(ECO_SYNTH_DIR)/rtl
ECO_RTL_NETLIST = $(ECO_RTL_DIR)/spurwing_dpd.v
ECO_BASE_SYNTH_DIR = build/spurwing_dpd/synth
ECO_BASE_NETLIST = $(ECO_BASE_SYNTH_DIR)/spurwing_dpd.v
ECO_SYNTH_SDC = constraints/func.sdc
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_JSON)"))["files"]))')
ECO_SYNTH_INPUTS = $(ECO_JSON) $(ECO_RTL_FILES) $(ECO_SYNTH_SDC) tools/synth.tcl tools/tools.mk \
  tools/choices/spurwing_dpd.txt
# the registers whose next state the mute changes, and DAC_MUTED itself
ECO_REGISTERS = u_reg_file.dac_muted u_reg_file.pending_data[9] u_dac_out.dac_valid \
  $(foreach bit,$(shell seq 0 31),u_dac_out.dac_data[$(bit)])

$(ECO_RTL_DIR)/inputs.sha256: $(ECO_SRC)/patched FORCE
	@mkdir -p $(ECO_RTL_DIR)
	$(call content_stamp,$(ECO_SYNTH_INPUTS),spurwing_dpd MEMORY_DEPTH=2 seed 2)

$(ECO_RTL_NETLIST): SYNTH_SEED = 2
$(ECO_RTL_NETLIST): $(ECO_RTL_DIR)/inputs.sha256
	@printf '%s\n' $(abspath $(ECO_RTL_FILES)) > $(ECO_RTL_DIR)/files.txt
	$(call synthesize,spurwing_dpd,$(ECO_RTL_DIR),$(ECO_RTL_DIR)/files.txt,$(ECO_SYNTH_SDC),MEMORY_DEPTH=2)

# release 1.2's synthesis, by the released level's own rules
$(ECO_BASE_NETLIST): FORCE
	@$(MAKE) --no-print-directory synth LEVEL=spurwing_dpd

$(ECO_NETLIST): $(ECO_RTL_NETLIST) $(ECO_BASE_NETLIST) flow/eco1_netlist.py
	python3 flow/eco1_netlist.py $(ECO_BASE_NETLIST) $(ECO_RTL_NETLIST) $(FLOW_HOME)/platforms/asap7/lib/NLDM $@ \
	  $(ECO_REGISTERS)

# the change's netlist against the patched RTL, with the hints of the synthesis that its unchanged logic comes from
ECO_PROOF_DIR = $(ECO_SYNTH_DIR)/reference
$(ECO_SYNTH_DIR)/equivalence.pass: $(ECO_NETLIST) $(EQUIVALENCE_SCRIPTS)
	rm -rf $(ECO_PROOF_DIR)
	mkdir -p $(ECO_PROOF_DIR)
	cp $(ECO_RTL_DIR)/files.txt $(ECO_RTL_DIR)/liberty.txt $(ECO_RTL_DIR)/parameters.txt $(ECO_RTL_DIR)/top.txt \
	  $(ECO_PROOF_DIR)/
	cp -r $(ECO_BASE_SYNTH_DIR)/stages $(ECO_PROOF_DIR)/stages
	$(call prove_equal,$(ECO_PROOF_DIR),$(ECO_NETLIST),$(ECO_SYNTH_DIR)/equivalence)
	@touch $@

eco-equivalence: $(ECO_SYNTH_DIR)/equivalence.pass

# The same proof again with other hints, from the inputs that make eco-equivalence left (HINTS = patched, both or
# hybrid; document "Tools", section "Metal-only change"). It fails unless the proof is decided equal.
HINTS ?= both
ECO_HINTS_DIR = $(ECO_SYNTH_DIR)/equivalence_$(HINTS)
eco-equivalence-hints: $(ECO_RTL_NETLIST)
	$(EQCHECK_HINTS) $(ECO_SYNTH_DIR)/equivalence $(ECO_RTL_DIR)/stages $(HINTS) $(ECO_HINTS_DIR) \
	  $(foreach register,$(ECO_REGISTERS),'$(register)') > $(ECO_HINTS_DIR).log 2>&1 \
	  || (tail -20 $(ECO_HINTS_DIR).log; exit 1)
	@grep -h "Verdict" $(ECO_HINTS_DIR).log
endif

eco-synth: $(ECO_NETLIST)

# the patched model's own test, run from the root, whose vectors it must still write
eco-model-test: $(ECO_SRC)/patched
	python3 $(ECO_SRC)/model/test_mute.py

# The locked testbench with its vectors and every run, on a netlist of the change: the synthesized one, or any other
# given as NETLIST_UNDER_TEST. The sign-off's gate-level check runs the design's own testbench alone.
NETLIST_BENCH = sh tools/netlist_bench.sh
NETLIST_UNDER_TEST ?= $(ECO_NETLIST)
NETLIST_BENCH_DIR ?= build/$(ECO)/netlist_bench
LOCKED_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
LOCKED_RUNS = $(shell python3 -c 'import json; \
  print(" ".join(arg.split("=")[1] for arg in json.load(open("design.json"))["bench"]["plusargs"]))')

eco-netlist-bench: $(NETLIST_UNDER_TEST)
	@mkdir -p $(NETLIST_BENCH_DIR)
	python3 scripts/cell_models.py $(CHECK_CELL_MODELS) -o $(NETLIST_BENCH_DIR)/cells.v
	printf '%s\n' +incdir+tb $(NETLIST_BENCH_DIR)/cells.v $(NETLIST_UNDER_TEST) $(LOCKED_BENCH_FILES) \
	  > $(NETLIST_BENCH_DIR)/files.f
	$(NETLIST_BENCH) $(NETLIST_BENCH_DIR)/files.f $(NETLIST_BENCH_DIR) $(LOCKED_RUNS)
