HANDOFF_DIR ?= build/$(DESIGN)/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR)/work
HANDOFF_CORNERS = SS TT FF
FINAL_ODB = $(LAYOUT_DIR)/12_finish.odb

HANDOFF_ENV = $(ROUTE_ENV) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK)
HANDOFF_SESSION = $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_pg.v $(HANDOFF_DIR)/$(DESIGN).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef) \
  $(HANDOFF_DIR)/$(DESIGN)_func.sdc $(HANDOFF_DIR)/$(DESIGN)_shift.sdc
HANDOFF_MODELS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)
HANDOFF_FILES = $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_SESSION) $(HANDOFF_MODELS)

.PHONY: handoff check-views test-views

handoff: $(HANDOFF_FILES)

$(HANDOFF_DIR)/$(DESIGN).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	@cp $< $@

# netlists, abstract, parasitics and both modes' constraints come from one session on the final database
$(HANDOFF_SESSION) &: $(FINAL_ODB) flow/handoff.tcl $(ROUTE_COMMON)
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff: netlists, abstract, parasitics, constraints"
	@$(HANDOFF_ENV) TIMING_CORNERS="$(HANDOFF_CORNERS)" $(PNR) flow/handoff.tcl > $(HANDOFF_WORK)/handoff.log 2>&1 \
	  || (tail -40 $(HANDOFF_WORK)/handoff.log; exit 1)

# one session a corner, with only that corner's libraries loaded
$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_DIR)/$(DESIGN)_%.spef $(FINAL_ODB) flow/handoff_model.tcl $(LAYOUT_COMMON) \
  $(LAYOUT_SDC)
	@echo "handoff: timing model at $*"
	@$(HANDOFF_ENV) MODEL_CORNER=$* $(PNR) flow/handoff_model.tcl > $(HANDOFF_WORK)/model_$*.log 2>&1 \
	  || (tail -40 $(HANDOFF_WORK)/model_$*.log; exit 1)

# views against the layout: the abstract against the final DEF, each model against flat timing at its corner
VIEWS_FLAT = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/flat_$(corner).txt)
VIEWS_CHECK_INPUTS = --lef $(HANDOFF_DIR)/$(DESIGN).lef --def $(FINAL_DEF) $(foreach corner,$(HANDOFF_CORNERS), \
  --timing $(HANDOFF_DIR)/$(DESIGN)_$(corner).lib $(HANDOFF_WORK)/flat_$(corner).txt)

$(HANDOFF_WORK)/flat_%.txt: $(FINAL_ODB) scripts/view_timing.tcl scripts/check_open.tcl $(LAYOUT_COMMON) $(LAYOUT_SDC)
	@mkdir -p $(@D)
	@$(LAYOUT_ENV) CHECK_LAYOUT=$(FINAL_ODB) CHECK_CORNER=$* VIEW_TABLE=$@ $(PNR) scripts/view_timing.tcl \
	  > $(HANDOFF_WORK)/flat_$*.log 2>&1 || (tail -20 $(HANDOFF_WORK)/flat_$*.log; exit 1)

check-views: $(HANDOFF_FILES) $(FINAL_DEF) $(VIEWS_FLAT)
	@python3 scripts/check_views.py $(VIEWS_CHECK_INPUTS) > $(HANDOFF_WORK)/check_views.log 2>&1; status=$$?; \
	  cat $(HANDOFF_WORK)/check_views.log; exit $$status

test-views: $(HANDOFF_FILES) $(FINAL_DEF) $(VIEWS_FLAT)
	@sh tests/views/run.sh $(HANDOFF_DIR) $(HANDOFF_WORK) $(FINAL_DEF) $(DESIGN)
