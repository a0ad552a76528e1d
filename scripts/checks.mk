include tools/checks.mk

# project checks on the final layout and netlist; CHECK_STAGE=6_detail_place runs them on the placed design
CHECK_STAGE ?= final
CHECK_DIR = build/$(DESIGN)/checks/$(CHECK_STAGE)
CHECK_LAYOUT = $(LAYOUT_DIR)/$(CHECK_STAGE).def
CHECK_NETLIST = $(LAYOUT_DIR)/$(CHECK_STAGE).v
CHECK_START ?= $(LAYOUT_DIR)/3_scan_swap.odb
CHECK_CORNERS = SS TT FF
CHECK_SDCS = $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC)
PENDING_FILE ?= signoff/pending
SIGNOFF_PARASITICS ?= build/signoff/$(DESIGN)/parasitics

CHECK_KIT = $(FLOW_HOME)/platforms/asap7
CHECK_LEFS = $(CHECK_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(CHECK_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(CHECK_KIT)/lef/fakeram7_64x28.lef $(CHECK_KIT)/lef/fakeram7_128x64.lef \
  $(CHECK_KIT)/lef/fakeregfile_128x64.lef $(CHECK_KIT)/lef/fakeregfile_64x64.lef
CHECK_CELL_MODELS = $(addprefix $(CHECK_KIT)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
MACRO_MODELS = tb/models/fakeram7_64x28.sv tb/models/fakeram7_128x64.sv tb/models/fakeregfile_128x64.sv \
  tb/models/fakeregfile_64x64.sv

OWN_CHECKS = hold_buffers slvt_share clock_tree utilization scan_chains clock_slew scan_shift

.PHONY: own-checks test-own-checks $(addprefix own-check-,$(OWN_CHECKS))

# each check keeps its log and exit status, so that one miss does not hide the others
record_check = status=0; ( $(2) ) > $(CHECK_DIR)/$(1).log 2>&1 || status=$$?; echo $$status > $(CHECK_DIR)/$(1).status; \
  grep -h -E '^(FIGURE|MISS) ' $(CHECK_DIR)/$(1).log || true

own-checks: $(addprefix own-check-,$(OWN_CHECKS))
	@python3 scripts/own_checks_report.py --dir $(CHECK_DIR) --pending $(PENDING_FILE) \
	  --figures $(CHECK_DIR)/figures.txt $(OWN_CHECKS)

$(CHECK_DIR):
	@mkdir -p $@

own-check-hold_buffers: | $(CHECK_DIR)
	@$(call record_check,hold_buffers,CHECK_LAYOUT=$(CHECK_LAYOUT) $(PNR) scripts/hold_buffers.tcl)

own-check-slvt_share: | $(CHECK_DIR)
	@$(call record_check,slvt_share,python3 scripts/slvt_share.py $(CHECK_NETLIST) --lef $(CHECK_LEFS))

# one table of sink latencies a corner, read from sign-off's parasitics where they are newer than the layout
own-check-clock_tree: | $(CHECK_DIR)
	@$(call record_check,clock_tree,for corner in $(CHECK_CORNERS); do \
	  CHECK_LAYOUT=$(CHECK_LAYOUT) CHECK_CORNER=$$corner CHECK_SPEF=$(SIGNOFF_PARASITICS)/$$corner.spef \
	  LATENCY_TABLE=$(CHECK_DIR)/latency_$$corner.txt $(PNR) scripts/clock_latency.tcl || exit 1; done; \
	  python3 scripts/clock_targets.py $(foreach corner,$(CHECK_CORNERS),$(corner)=$(CHECK_DIR)/latency_$(corner).txt))

own-check-utilization: | $(CHECK_DIR)
	@$(call record_check,utilization,CHECK_LAYOUT=$(CHECK_START) CHECK_STAGE=start $(PNR) scripts/utilization.tcl \
	  && CHECK_LAYOUT=$(CHECK_LAYOUT) CHECK_STAGE=$(CHECK_STAGE) $(PNR) scripts/utilization.tcl)

own-check-scan_chains: | $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/chains.txt
	@$(call record_check,scan_chains,python3 scripts/scan_chains.py $(CHECK_NETLIST) --lef $(CHECK_LEFS) \
	  --chains-out $(CHECK_DIR)/chains.txt)

own-check-clock_slew: | $(CHECK_DIR)
	@$(call record_check,clock_slew,status=0; for sdc in $(CHECK_SDCS); do for corner in $(CHECK_CORNERS); do \
	  CHECK_SDC=$$sdc CHECK_CORNER=$$corner CHECK_LAYOUT=$(CHECK_LAYOUT) \
	  CHECK_SPEF=$(SIGNOFF_PARASITICS)/$$corner.spef $(PNR) scripts/clock_slew.tcl || status=1; done; done; exit $$status)

# the shift runs on the chain table that the trace writes, so it follows the scan chain check
own-check-scan_shift: own-check-scan_chains | $(CHECK_DIR)
	@$(call record_check,scan_shift,python3 scripts/cell_models.py $(CHECK_CELL_MODELS) -o $(CHECK_DIR)/cells.v \
	  && printf '%s\n' +define+DPD_TOP=$(TOP) $(CHECK_DIR)/cells.v $(MACRO_MODELS) $(CHECK_NETLIST) scripts/scan_shift_tb.sv \
	  > $(CHECK_DIR)/scan_shift.f && $(SCAN_SHIFT_SIM) $(CHECK_DIR)/scan_shift.f $(CHECK_DIR)/chains.txt \
	  $(CHECK_DIR)/scan_shift_sim.log)

test-own-checks:
	@PNR="$(PNR)" SCAN_SHIFT_SIM="$(SCAN_SHIFT_SIM)" CHECK_LEFS="$(CHECK_LEFS)" \
	  CHECK_CELL_MODELS="$(CHECK_CELL_MODELS)" MACRO_MODELS="$(MACRO_MODELS)" \
	  sh tests/checks/run.sh $(LAYOUT_DIR) build/$(DESIGN)/checks/tests
