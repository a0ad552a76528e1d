HANDOFF_DIR ?= build/$(DESIGN)/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR)/work
HANDOFF_CORNERS = SS TT FF
FINAL_ODB = $(LAYOUT_DIR)/12_finish.odb

HANDOFF_ENV = $(ROUTE_ENV) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK)
HANDOFF_SESSION = $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_pg.v $(HANDOFF_DIR)/$(DESIGN).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef) \
  $(HANDOFF_DIR)/$(DESIGN)_func.sdc $(HANDOFF_DIR)/$(DESIGN)_shift.sdc
HANDOFF_MODES = func shift
HANDOFF_MODELS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF_DIR)/$(DESIGN)_$(mode)_$(corner).lib))
HANDOFF_SPARES = $(HANDOFF_DIR)/$(DESIGN)_spares.txt
HANDOFF_FILES = $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_SESSION) $(HANDOFF_MODELS) $(HANDOFF_SPARES)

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

# the spare cells as placed, for metal-only fixes
$(HANDOFF_SPARES): $(FINAL_ODB) flow/handoff_spares.tcl $(LAYOUT_COMMON)
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff: spare cells"
	@$(HANDOFF_ENV) $(PNR) flow/handoff_spares.tcl > $(HANDOFF_WORK)/spares.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/spares.log; exit 1)

# one session a mode and corner, with only that corner's libraries loaded
define handoff_model
$(HANDOFF_DIR)/$(DESIGN)_$(1)_%.lib: $(HANDOFF_DIR)/$(DESIGN)_%.spef $(FINAL_ODB) flow/handoff_model.tcl \
  $(LAYOUT_COMMON) $(2)
	@echo "handoff: $(1) timing model at $$*"
	@$(HANDOFF_ENV) MODEL_MODE=$(1) MODEL_CORNER=$$* $(PNR) flow/handoff_model.tcl \
	  > $(HANDOFF_WORK)/model_$(1)_$$*.log 2>&1 || (tail -40 $(HANDOFF_WORK)/model_$(1)_$$*.log; exit 1)
endef

$(eval $(call handoff_model,func,$(LAYOUT_SDC)))
$(eval $(call handoff_model,shift,$(LAYOUT_SHIFT_SDC)))

# views against the layout: the abstract against the final DEF, each model against flat timing of its mode at its
# corner
VIEWS_FLAT = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF_WORK)/flat_$(mode)_$(corner).txt))
VIEWS_CHECK_INPUTS = --lef $(HANDOFF_DIR)/$(DESIGN).lef --def $(FINAL_DEF) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  --timing $(HANDOFF_DIR)/$(DESIGN)_$(mode)_$(corner).lib $(HANDOFF_WORK)/flat_$(mode)_$(corner).txt))

define views_flat
$(HANDOFF_WORK)/flat_$(1)_%.txt: $(FINAL_ODB) scripts/view_timing.tcl scripts/check_open.tcl $(LAYOUT_COMMON) $(2)
	@mkdir -p $$(@D)
	@$(ROUTE_ENV) CHECK_LAYOUT=$(FINAL_ODB) CHECK_CORNER=$$* VIEW_MODE=$(1) VIEW_TABLE=$$@ $(PNR) \
	  scripts/view_timing.tcl > $(HANDOFF_WORK)/flat_$(1)_$$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/flat_$(1)_$$*.log; exit 1)
endef

$(eval $(call views_flat,func,$(LAYOUT_SDC)))
$(eval $(call views_flat,shift,$(LAYOUT_SHIFT_SDC)))

check-views: $(HANDOFF_FILES) $(FINAL_DEF) $(VIEWS_FLAT)
	@python3 scripts/check_views.py $(VIEWS_CHECK_INPUTS) > $(HANDOFF_WORK)/check_views.log 2>&1; status=$$?; \
	  cat $(HANDOFF_WORK)/check_views.log; exit $$status

test-views: $(HANDOFF_FILES) $(FINAL_DEF) $(VIEWS_FLAT)
	@sh tests/views/run.sh $(HANDOFF_DIR) $(HANDOFF_WORK) $(FINAL_DEF) $(DESIGN)
