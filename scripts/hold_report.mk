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
# The converter neighbour of the speed grade balances its clocks to release 1.2's mean arrivals, so its report
# compares its own means with them and counts the port hold from them too. Released levels compare with nothing.
HOLD_REFERENCE_MEANS ?= $(if $(filter spurwing_dpd_1g2,$(LEVEL)),releases/clock_means_release_1_2.txt)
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
	  --design $(DESIGN) $(if $(HOLD_REFERENCE_MEANS),--reference-means $(HOLD_REFERENCE_MEANS)) \
	  -o $(HOLD_REPORT_DIR)/hold_report.txt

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
	  HOLD_FUNC_SDC=$(call hold_sdc,func) HOLD_SHIFT_SDC=$(call hold_sdc,shift) sh tests/hold_report/run.sh $(HOLD_TEST_DIR)

# hold at FF in the flow's timing that the ECO's last round saw, against sign-off's at every end under 20 ps; the
# ECO's floor must stand 2 ps over the largest loss
HOLD_LOSS_DIR ?= build/$(DESIGN)/hold_loss
HOLD_LOSS_STAGE ?= 11_eco
HOLD_LOSS_SPEF ?= $(LAYOUT_DIR)/12_finish.spef
HOLD_LOSS_SIGNOFF ?= build/signoff/$(DESIGN)/timing
HOLD_LOSS_CEILING = 40
# empty to take the floor from the level's flow settings
HOLD_LOSS_FLOOR ?=
HOLD_LOSS_TEST_DIR ?= build/$(DESIGN)/hold_loss_tests

.PHONY: hold-loss test-hold-loss
hold-loss: | $(HOLD_LOSS_DIR)
	@rm -f $(HOLD_LOSS_DIR)/flow.slack $(HOLD_LOSS_DIR)/hold_loss.txt
	@test ! $(HOLD_LOSS_SPEF) -ot $(LAYOUT_DIR)/$(HOLD_LOSS_STAGE).odb \
	  || { echo "hold loss: $(HOLD_LOSS_SPEF) is older than $(LAYOUT_DIR)/$(HOLD_LOSS_STAGE).odb"; exit 1; }
	@$(ROUTE_ENV) SLACK_STAGE=$(HOLD_LOSS_STAGE) SLACK_PARASITICS=extracted SLACK_SPEF=$(HOLD_LOSS_SPEF) \
	  SLACK_CEILING=$(HOLD_LOSS_CEILING) SLACK_TABLE=$(HOLD_LOSS_DIR)/flow.slack \
	  $(PNR) scripts/endpoint_slack.tcl > $(HOLD_LOSS_DIR)/flow.log 2>&1 || (tail -3 $(HOLD_LOSS_DIR)/flow.log; exit 1)
	@grep -h '^endpoint slack: ' $(HOLD_LOSS_DIR)/flow.log
	python3 scripts/hold_loss.py --flow $(HOLD_LOSS_DIR)/flow.slack --flow-ceiling $(HOLD_LOSS_CEILING) \
	  --signoff $(HOLD_LOSS_SIGNOFF) --layout $(LAYOUT_DIR)/final.def --level $(DESIGN) \
	  $(if $(HOLD_LOSS_FLOOR),--floor $(HOLD_LOSS_FLOOR)) -o $(HOLD_LOSS_DIR)/hold_loss.txt

$(HOLD_LOSS_DIR):
	@mkdir -p $@

# the comparison on bad inputs, from the flow's table of the last hold-loss
test-hold-loss:
	@sh tests/hold_loss/run.sh $(HOLD_LOSS_DIR)/flow.slack $(HOLD_LOSS_SIGNOFF) $(LAYOUT_DIR)/final.def $(DESIGN) \
	  $(HOLD_LOSS_TEST_DIR)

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
