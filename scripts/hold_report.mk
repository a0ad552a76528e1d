# hold report of the final layout, one timing session a mode and corner
HOLD_REPORT_DIR ?= build/$(DESIGN)/handoff
HOLD_WORK_DIR ?= build/$(DESIGN)/hold_report
HOLD_LAYOUT ?= $(LAYOUT_DIR)/12_finish.odb
HOLD_MODES = func shift
HOLD_CORNERS = SS TT FF
HOLD_FAST_CORNER = FF
# each mode's constraints, as the level's layout reads them
hold_sdc = $(if $(filter shift,$(1)),$(LAYOUT_SHIFT_SDC),$(LAYOUT_SDC))
# sign-off's extraction of each corner; empty to extract with the kit's rules instead
HOLD_PARASITICS ?= build/signoff/$(DESIGN)/parasitics
HOLD_TABLES = $(foreach mode,$(HOLD_MODES),$(foreach corner,$(HOLD_CORNERS),$(HOLD_WORK_DIR)/$(mode)_$(corner).txt))

HOLD_TEST_DIR ?= build/$(DESIGN)/hold_report_tests

PIN_ORDER_FILE ?= constraints/converter_edge.pins
PIN_ORDER_DEF ?= $(LAYOUT_DIR)/final.def
PIN_TEST_DIR ?= build/$(DESIGN)/pin_order_tests

.PHONY: hold-report test-hold-report check-pin-order test-pin-order HOLD_ALWAYS
HOLD_ALWAYS:

hold-report: $(HOLD_TABLES) $(HOLD_WORK_DIR)/hold_buffers.log | $(HOLD_REPORT_DIR)
	python3 scripts/hold_report.py --sessions $(HOLD_TABLES) --hold-buffers $(HOLD_WORK_DIR)/hold_buffers.log \
	  --hold-buffers-status $(HOLD_WORK_DIR)/hold_buffers.status --fast-corner $(HOLD_FAST_CORNER) \
	  --design $(DESIGN) -o $(HOLD_REPORT_DIR)/hold_report.txt

$(HOLD_REPORT_DIR) $(HOLD_WORK_DIR):
	@mkdir -p $@

# the stem is MODE_CORNER
# A session that fails removes the last report too, so that no stale report stands beside the failure.
$(HOLD_WORK_DIR)/%.txt: HOLD_ALWAYS | $(HOLD_WORK_DIR)
	@rm -f $@ $(HOLD_REPORT_DIR)/hold_report.txt
	@CHECK_LAYOUT=$(HOLD_LAYOUT) CHECK_CORNER=$(lastword $(subst _, ,$*)) HOLD_MODE=$(firstword $(subst _, ,$*)) \
	  HOLD_SDC=$(call hold_sdc,$(firstword $(subst _, ,$*))) \
	  HOLD_SPEF=$(if $(HOLD_PARASITICS),$(HOLD_PARASITICS)/$(lastword $(subst _, ,$*)).spef) HOLD_TABLE=$@ \
	  $(PNR) scripts/hold_slack.tcl > $(HOLD_WORK_DIR)/$*.log 2>&1 || (tail -3 $(HOLD_WORK_DIR)/$*.log; exit 1)
	@tail -1 $(HOLD_WORK_DIR)/$*.log

# A share over the limit makes the check exit 1 after its figures, which the report then states as a miss.
$(HOLD_WORK_DIR)/hold_buffers.log: HOLD_ALWAYS | $(HOLD_WORK_DIR)
	@rm -f $@ $(HOLD_WORK_DIR)/hold_buffers.status
	@status=0; CHECK_LAYOUT=$(HOLD_LAYOUT) $(PNR) scripts/hold_buffers.tcl > $@ 2>&1 || status=$$?; \
	  echo $$status > $(HOLD_WORK_DIR)/hold_buffers.status

test-hold-report:
	@PNR="$(PNR)" HOLD_LAYOUT=$(HOLD_LAYOUT) HOLD_PARASITICS=$(HOLD_PARASITICS) \
	  sh tests/hold_report/run.sh $(HOLD_TEST_DIR)

# converter edge pin order against the placed or routed DEF
check-pin-order:
	python3 scripts/check_pin_order.py --pins $(PIN_ORDER_FILE) --def $(PIN_ORDER_DEF)

test-pin-order:
	sh tests/pins/run.sh $(PIN_ORDER_DEF) $(PIN_TEST_DIR)

# five worst setup paths at SS and hold paths at FF in each mode, and the clock gating checks in both modes at every
# corner, on sign-off's parasitics
WORST_PATHS = $(foreach mode,$(HOLD_MODES),$(foreach corner,$(HOLD_CORNERS),$(HOLD_WORK_DIR)/worst_$(mode)_$(corner).txt))

.PHONY: worst-paths
worst-paths: $(WORST_PATHS)
	@grep -h -E '^worst path: [a-z]+ (SS setup|FF hold)' $(WORST_PATHS)
	@grep -h -E '^gating check: ' $(WORST_PATHS)

$(HOLD_WORK_DIR)/worst_%.txt: HOLD_ALWAYS | $(HOLD_WORK_DIR)
	@CHECK_LAYOUT=$(HOLD_LAYOUT) CHECK_CORNER=$(lastword $(subst _, ,$*)) PATH_MODE=$(firstword $(subst _, ,$*)) \
	  PATH_SDC=$(call hold_sdc,$(firstword $(subst _, ,$*))) \
	  PATH_SPEF=$(HOLD_PARASITICS)/$(lastword $(subst _, ,$*)).spef \
	  $(PNR) scripts/worst_paths.tcl > $@ 2>&1 || (tail -3 $@; exit 1)
