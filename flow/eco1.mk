# The mute as a metal-only change of release 1.2's layout of spurwing_dpd (release 1.3). These rules ran at commit
# bd2d46a, where the Makefile included this file for LEVEL=spurwing_dpd_eco1. They are kept as the record of that
# change and are not included since the level is laid out as a whole; at a later commit their start no longer equals
# the digest of release 1.2 and the change stops at its start check.

# The mute as a metal-only change: release 1.2's final layout of spurwing_dpd, which its own rules rebuild, is
# checked against its committed digest, edited on spare cells, and only the changed nets are routed.
ECO_BASE_LEVEL = spurwing_dpd
ECO_START = build/$(ECO_BASE_LEVEL)/layout/final.def
ECO_DIGEST = eco/$(ECO_BASE_LEVEL)_release_1_2.digest
LAYOUT_DIR = build/$(DESIGN)/layout
# utilization at the start is the released level's
CHECK_START = build/$(ECO_BASE_LEVEL)/layout/3_scan_swap.odb
PYTHON_EXE ?= python3
OPENROAD ?= openroad

LAYOUT_ENV = DESIGN_NAME=$(DESIGN) LAYOUT_DIR=$(LAYOUT_DIR) ECO_START=$(ECO_START) SDC_FILE=constraints/func.sdc
LAYOUT_COMMON = flow/settings.tcl flow/open.tcl flow/level_$(DESIGN).tcl flow/level_$(ECO_BASE_LEVEL).tcl
LAYOUT_SHIFT_SDC = constraints/shift.sdc
ROUTE_ENV = $(LAYOUT_ENV) SHIFT_SDC_FILE=$(LAYOUT_SHIFT_SDC)
ROUTE_COMMON = $(LAYOUT_COMMON) flow/open_scenes.tcl constraints/func.sdc $(LAYOUT_SHIFT_SDC) $(PNR_HOOKS)

FINAL_DEF = $(LAYOUT_DIR)/final.def
FINAL_NETLIST = $(LAYOUT_DIR)/final.v
FINAL_GDS = $(LAYOUT_DIR)/final.gds

.PHONY: eco-start check-eco-start test-eco-start finish gds final-picture

# the start, made by the released level's own rules (a no-op when it is up to date)
$(ECO_START): FORCE
	@$(MAKE) --no-print-directory finish LEVEL=$(ECO_BASE_LEVEL)

eco-start: $(ECO_START)

# the change stops here when the rebuilt start is not the layout of release 1.2
check-eco-start $(LAYOUT_DIR)/0_start.pass: $(ECO_START) $(ECO_DIGEST) scripts/layout_digest.py
	@mkdir -p $(LAYOUT_DIR)
	@rm -f $(LAYOUT_DIR)/0_start.pass
	@python3 scripts/layout_digest.py $(ECO_START) > $(LAYOUT_DIR)/start.digest
	@python3 scripts/layout_digest.py --check $(ECO_DIGEST) $(ECO_START) > $(LAYOUT_DIR)/0_start.log 2>&1; \
	  status=$$?; cat $(LAYOUT_DIR)/0_start.log; exit $$status
	@touch $(LAYOUT_DIR)/0_start.pass

# the same check on a copy of the start with one cell moved by one site, where it must stop
test-eco-start: $(ECO_START)
	@sh tests/eco/moved_cell.sh $(ECO_DIGEST) $(ECO_START) build/$(DESIGN)/tests

$(LAYOUT_DIR)/1_edit.inputs: FORCE $(LAYOUT_DIR)/0_start.pass
	$(call content_stamp,flow/eco1_edit.tcl $(ECO_START) $(LAYOUT_COMMON),$(LAYOUT_ENV) $(PNR))

$(LAYOUT_DIR)/1_edit.def $(LAYOUT_DIR)/1_held.def $(LAYOUT_DIR)/eco_nets.txt &: $(LAYOUT_DIR)/1_edit.inputs
	@echo "eco: 1_edit"
	@$(LAYOUT_ENV) $(PNR) flow/eco1_edit.tcl > $(LAYOUT_DIR)/1_edit.log 2>&1 || (tail -40 $(LAYOUT_DIR)/1_edit.log; exit 1)
	@grep -h -E '^eco: ' $(LAYOUT_DIR)/1_edit.log

$(LAYOUT_DIR)/2_route.inputs: FORCE $(LAYOUT_DIR)/1_edit.inputs
	$(call content_stamp,flow/eco1_route.tcl $(LAYOUT_DIR)/1_edit.inputs $(LAYOUT_COMMON),$(LAYOUT_ENV) $(PNR))

$(LAYOUT_DIR)/2_route_held.def: $(LAYOUT_DIR)/2_route.inputs $(LAYOUT_DIR)/1_held.def
	@echo "eco: 2_route"
	@$(LAYOUT_ENV) $(PNR) flow/eco1_route.tcl > $(LAYOUT_DIR)/2_route.log 2>&1 || (tail -40 $(LAYOUT_DIR)/2_route.log; exit 1)
	@grep -h -E '^eco route: ' $(LAYOUT_DIR)/2_route.log

$(FINAL_DEF): $(LAYOUT_DIR)/2_route_held.def $(LAYOUT_DIR)/1_edit.def $(LAYOUT_DIR)/eco_nets.txt flow/eco1_splice.py
	@python3 flow/eco1_splice.py $(LAYOUT_DIR)/1_edit.def $(LAYOUT_DIR)/2_route_held.def $(LAYOUT_DIR)/eco_nets.txt \
	  $@ --start $(ECO_START) > $(LAYOUT_DIR)/splice.log 2>&1 || (cat $(LAYOUT_DIR)/splice.log; rm -f $@; exit 1)
	@cat $(LAYOUT_DIR)/splice.log

$(LAYOUT_DIR)/12_finish.inputs: FORCE $(LAYOUT_DIR)/2_route.inputs
	$(call content_stamp,flow/eco1_finish.tcl flow/eco1_splice.py $(LAYOUT_DIR)/2_route.inputs $(ROUTE_COMMON),\
	  $(ROUTE_ENV) $(PNR))

$(LAYOUT_DIR)/12_finish.odb $(FINAL_NETLIST) &: $(LAYOUT_DIR)/12_finish.inputs $(FINAL_DEF)
	@echo "eco: 12_finish"
	@$(ROUTE_ENV) TIMING_CORNERS="SS TT FF" $(PNR) flow/eco1_finish.tcl > $(LAYOUT_DIR)/12_finish.log 2>&1 \
	  || (tail -40 $(LAYOUT_DIR)/12_finish.log; exit 1)
	@grep -h -E '^eco finish: ' $(LAYOUT_DIR)/12_finish.log

# the GDS keeps the top cell of the released level, whose name the DEF carries
$(FINAL_GDS): $(FINAL_DEF) flow/merge_gds.py flow/settings.tcl flow/level_$(TOP).tcl
	@DESIGN_NAME=$(TOP) $(PYTHON_EXE) flow/merge_gds.py $(FINAL_DEF) $@ > $(LAYOUT_DIR)/merge_gds.log 2>&1 \
	  || (tail -20 $(LAYOUT_DIR)/merge_gds.log; exit 1)
	@tail -3 $(LAYOUT_DIR)/merge_gds.log

# the synthesized netlist of the change is sign-off's reference for the layout, so it is built with it
finish: $(FINAL_DEF) $(FINAL_NETLIST) $(LAYOUT_DIR)/12_finish.odb $(FINAL_GDS) $(NETLIST)
gds: $(FINAL_GDS)

final-picture: $(FINAL_DEF) flow/final_picture.tcl
	@QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) $(OPENROAD) -no_init -exit flow/final_picture.tcl \
	  > $(LAYOUT_DIR)/final_picture.log 2>&1 || (tail -20 $(LAYOUT_DIR)/final_picture.log; exit 1)
	@convert $(LAYOUT_DIR)/final.png -resize 1000x -colors 128 $(LAYOUT_DIR)/final_small.png
	@echo "final picture: $(LAYOUT_DIR)/final.png, and at 1000 px for the README in $(LAYOUT_DIR)/final_small.png"

# the change's own paths, setup and hold through every spare cell in use, on sign-off's parasitics
ECO_PATH_DIR = build/$(DESIGN)/eco_paths
ECO_PATH_CORNERS = SS TT FF

.PHONY: eco-paths spares-used eco-checks

eco-paths: $(LAYOUT_DIR)/12_finish.odb
	@mkdir -p $(ECO_PATH_DIR)
	@for mode in func shift; do for corner in $(ECO_PATH_CORNERS); do \
	  $(ROUTE_ENV) CHECK_LAYOUT=$(LAYOUT_DIR)/12_finish.odb CHECK_CORNER=$$corner PATH_MODE=$$mode \
	    PATH_SDC=constraints/$$mode.sdc PATH_SPEF=$(SIGNOFF_PARASITICS)/$$corner.spef $(PNR) scripts/eco_paths.tcl \
	    > $(ECO_PATH_DIR)/$${mode}_$$corner.txt 2>&1 || { tail -5 $(ECO_PATH_DIR)/$${mode}_$$corner.txt; exit 1; }; \
	done; done
	@grep -h '^change path:' $(ECO_PATH_DIR)/*_*.txt | sort -t' ' -k6,6g > $(ECO_PATH_DIR)/change_paths.list
	@head -12 $(ECO_PATH_DIR)/change_paths.list

# the spare cells in use and those left, from the hand-off list
# the hand-off list is named here, because flow/handoff.mk is read after this file
ECO_SPARES = build/$(DESIGN)/handoff/$(DESIGN)_spares.txt

spares-used: $(ECO_SPARES)
	@test -s $< || { echo "spares: no hand-off list $<"; exit 1; }
	@awk '!/^#/ && $$7 != "-" && $$7 !~ /^spare_[0-9]+_low$$/' $< > build/$(DESIGN)/handoff/$(DESIGN)_spares_used.txt
	@echo "spares: $$(wc -l < build/$(DESIGN)/handoff/$(DESIGN)_spares_used.txt) cells in use, \
	  $$(awk '!/^#/ && ($$7 == "-" || $$7 ~ /^spare_[0-9]+_low$$/)' $< | wc -l) left (build/$(DESIGN)/handoff/$(DESIGN)_spares_used.txt)"
	@test -s build/$(DESIGN)/handoff/$(DESIGN)_spares_used.txt || { echo "spares: none in use"; exit 1; }

# the change's own checks in a whole sign-off: the start check on a moved cell, the change's paths, the spares in
# use, and the locked bench on the changed netlist
eco-checks:
	status=0; \
	$(MAKE) test-eco-start || status=1; \
	$(MAKE) eco-paths || status=1; \
	$(MAKE) spares-used || status=1; \
	$(MAKE) eco-netlist-bench NETLIST_UNDER_TEST=$(FINAL_NETLIST) || status=1; \
	exit $$status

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

eco-synth: $(ECO_NETLIST)
