LAYOUT_DIR ?= build/spurwing_dpd/layout
LAYOUT_NETLIST ?= build/spurwing_dpd/synth/spurwing_dpd.v
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_PINS ?= constraints/converter_edge.pins
OPENROAD ?= openroad

LAYOUT_ENV = DESIGN_NAME=$(DESIGN) TOP_MODULE=$(TOP) NETLIST=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC) LAYOUT_DIR=$(LAYOUT_DIR) PIN_ORDER=$(LAYOUT_PINS)
# Each stage reads the database of the one before. Its stamp holds the hashes of its script, settings and inputs,
# and the stamp of the stage before, so make restarts from the first stage whose inputs changed in content.
LAYOUT_COMMON = flow/settings.tcl flow/open.tcl flow/level_$(DESIGN).tcl $(SPEED_SDC)

define layout_stage
$(LAYOUT_DIR)/$(1).inputs: FORCE $(3)
	$$(call content_stamp,flow/$(2).tcl $(3) $(LAYOUT_COMMON),$(LAYOUT_ENV) $(PNR))

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).inputs $(4)
	@mkdir -p $(LAYOUT_DIR)
	@echo "layout: $(1)"
	@$(LAYOUT_ENV) $(PNR) flow/$(2).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 || (tail -40 $(LAYOUT_DIR)/$(1).log; exit 1)
endef

$(eval $(call layout_stage,1_floorplan,floorplan,$(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_PINS)))
$(eval $(call layout_stage,2_pdn,pdn,$(LAYOUT_DIR)/1_floorplan.inputs,$(LAYOUT_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,3_scan_swap,scan_swap,$(LAYOUT_DIR)/2_pdn.inputs,$(LAYOUT_DIR)/2_pdn.odb))
$(eval $(call layout_stage,4_global_place,global_place,$(LAYOUT_DIR)/3_scan_swap.inputs,$(LAYOUT_DIR)/3_scan_swap.odb))
$(eval $(call layout_stage,5_scan_stitch,scan_stitch,$(LAYOUT_DIR)/4_global_place.inputs,$(LAYOUT_DIR)/4_global_place.odb))
$(eval $(call layout_stage,6_detail_place,detail_place,$(LAYOUT_DIR)/5_scan_stitch.inputs flow/spare_cells.tcl,\
  $(LAYOUT_DIR)/5_scan_stitch.odb))

# the placed stage also writes its DEF and its scan-stitched netlist
$(LAYOUT_DIR)/6_detail_place.def $(LAYOUT_DIR)/6_detail_place.v: $(LAYOUT_DIR)/6_detail_place.odb
	@test -f $@

.PHONY: floorplan global-place place check-floorplan test-floorplan place-picture

floorplan: $(LAYOUT_DIR)/3_scan_swap.odb
global-place: $(LAYOUT_DIR)/4_global_place.odb
place: $(LAYOUT_DIR)/6_detail_place.odb

check-floorplan: $(LAYOUT_DIR)/3_scan_swap.odb $(LAYOUT_DIR)/6_detail_place.odb
	@$(LAYOUT_ENV) CHECK_DB=$(LAYOUT_DIR)/3_scan_swap.odb CHECK_STAGE=start $(PNR) scripts/check_floorplan.tcl \
	  > $(LAYOUT_DIR)/check_floorplan_start.log 2>&1; status=$$?; grep -E '^(PASS|FAIL|INFO)|check:' $(LAYOUT_DIR)/check_floorplan_start.log; exit $$status
	@$(LAYOUT_ENV) CHECK_DB=$(LAYOUT_DIR)/6_detail_place.odb CHECK_STAGE=placed $(PNR) scripts/check_floorplan.tcl \
	  > $(LAYOUT_DIR)/check_floorplan_placed.log 2>&1; status=$$?; grep -E '^(PASS|FAIL|INFO)|check:' $(LAYOUT_DIR)/check_floorplan_placed.log; exit $$status

test-floorplan: $(LAYOUT_DIR)/6_detail_place.odb
	@$(LAYOUT_ENV) PNR="$(PNR)" sh tests/floorplan/run.sh $(LAYOUT_DIR)/6_detail_place.odb

place-picture: $(LAYOUT_DIR)/6_detail_place.odb
	@QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) $(OPENROAD) -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
	  || (tail -20 $(LAYOUT_DIR)/picture.log; exit 1)

# clock tree to GDS: both modes, slow and fast corners
LAYOUT_SHIFT_SDC ?= constraints/shift.sdc
PYTHON_EXE ?= python3
ROUTE_ENV = $(LAYOUT_ENV) SHIFT_SDC_FILE=$(LAYOUT_SHIFT_SDC)
ROUTE_COMMON = $(LAYOUT_COMMON) flow/open_scenes.tcl $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) $(PNR_HOOKS)

define route_stage
$(LAYOUT_DIR)/$(1).inputs: FORCE $(3)
	$$(call content_stamp,flow/$(2).tcl $(3) $(ROUTE_COMMON),$(ROUTE_ENV) $(5) $(PNR))

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).inputs $(4)
	@mkdir -p $(LAYOUT_DIR)
	@echo "layout: $(1)"
	@$(ROUTE_ENV) $(5) $(PNR) flow/$(2).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 || (tail -40 $(LAYOUT_DIR)/$(1).log; exit 1)
	@grep -h -E '^$(2): ' $(LAYOUT_DIR)/$(1).log || true
endef

$(eval $(call route_stage,7_clock_tree,clock_tree,$(LAYOUT_DIR)/6_detail_place.inputs,$(LAYOUT_DIR)/6_detail_place.odb))
$(eval $(call route_stage,8_tree_repair,tree_repair,$(LAYOUT_DIR)/7_clock_tree.inputs,$(LAYOUT_DIR)/7_clock_tree.odb))
$(eval $(call route_stage,9_global_route,global_route,$(LAYOUT_DIR)/8_tree_repair.inputs,$(LAYOUT_DIR)/8_tree_repair.odb))
$(eval $(call route_stage,10_detail_route,detail_route,$(LAYOUT_DIR)/9_global_route.inputs,$(LAYOUT_DIR)/9_global_route.odb))
# a level may give the ECO more inputs and settings (ECO_INPUTS, ECO_ENV)
$(eval $(call route_stage,11_eco,eco,$(LAYOUT_DIR)/10_detail_route.inputs flow/vt_recovery.tcl $(ECO_INPUTS),\
  $(LAYOUT_DIR)/10_detail_route.odb,$(ECO_ENV)))
$(eval $(call route_stage,12_finish,finish,$(LAYOUT_DIR)/11_eco.inputs,$(LAYOUT_DIR)/11_eco.odb,TIMING_CORNERS="SS TT FF"))

# the finishing stage writes the final DEF, before extraction, and the final netlist
FINAL_DEF = $(LAYOUT_DIR)/final.def
FINAL_NETLIST = $(LAYOUT_DIR)/final.v
FINAL_GDS = $(LAYOUT_DIR)/final.gds

$(FINAL_DEF) $(FINAL_NETLIST): $(LAYOUT_DIR)/12_finish.odb
	@test -f $@

$(FINAL_GDS): $(FINAL_DEF) flow/merge_gds.py flow/settings.tcl flow/level_$(DESIGN).tcl
	@DESIGN_NAME=$(DESIGN) TOP_MODULE=$(TOP) $(PYTHON_EXE) flow/merge_gds.py $(FINAL_DEF) $@ > $(LAYOUT_DIR)/merge_gds.log 2>&1 \
	  || (tail -20 $(LAYOUT_DIR)/merge_gds.log; exit 1)
	@tail -3 $(LAYOUT_DIR)/merge_gds.log

.PHONY: cts route eco finish gds final-picture

cts: $(LAYOUT_DIR)/8_tree_repair.odb
route: $(LAYOUT_DIR)/10_detail_route.odb
eco: $(LAYOUT_DIR)/11_eco.odb
finish: $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS)
gds: $(FINAL_GDS)

final-picture: $(FINAL_DEF) flow/final_picture.tcl
	@QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) $(OPENROAD) -no_init -exit flow/final_picture.tcl \
	  > $(LAYOUT_DIR)/final_picture.log 2>&1 || (tail -20 $(LAYOUT_DIR)/final_picture.log; exit 1)
	@convert $(LAYOUT_DIR)/final.png -resize 1000x -colors 128 $(LAYOUT_DIR)/final_small.png
	@echo "final picture: $(LAYOUT_DIR)/final.png, and at 1000 px for the README in $(LAYOUT_DIR)/final_small.png"
