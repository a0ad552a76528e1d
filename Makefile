# LEVEL=spurwing_dpd_m3 builds and signs off the derivative at memory depth three, LEVEL=spurwing_dpd_eco1 the
# engine with the DAC mute, and LEVEL=spurwing_dpd_1g2 the 1.2 GHz speed grade
LEVEL = spurwing_dpd
DESIGN = $(LEVEL)
TOP = $(DESIGN)
CONFIG = signoff/$(DESIGN).toml
SIGNOFF = signoff

ifeq ($(LEVEL),spurwing_dpd)
DESIGN_JSON = design.json
SYNTH_PARAMETERS = MEMORY_DEPTH=2
# the first draw of synthesis whose area keeps starting utilization within half a point of 53% (doc/plan.rst)
SYNTH_SEED = 12
else ifeq ($(LEVEL),spurwing_dpd_m3)
DESIGN_JSON = designs/spurwing_dpd_m3.json
SYNTH_PARAMETERS =
SYNTH_SEED = 0
else ifeq ($(LEVEL),spurwing_dpd_eco1)
# the mute's patched copy of the sources, synthesized and laid out as spurwing_dpd is, with its top module
DESIGN_JSON = eco/spurwing_dpd_eco1.json
TOP = spurwing_dpd
SYNTH_PARAMETERS = MEMORY_DEPTH=2
# the first draw whose area keeps starting utilization within half a point of 53% (doc/plan.rst)
SYNTH_SEED = 1
LEVEL_SOURCES = eco-sources
else ifeq ($(LEVEL),spurwing_dpd_1g2)
# the speed grade's engine top, memory depth two by its default; its bench is the mute's patched copy
DESIGN_JSON = designs/spurwing_dpd_1g2.json
SYNTH_PARAMETERS =
SYNTH_SEED = 0
# the functional and shift constraints that its own files source
SPEED_SDC = constraints/func.sdc constraints/shift.sdc
# the bench and model that the design description names are the mute's patched copy
LEVEL_SOURCES = eco-sources
else
$(error LEVEL is spurwing_dpd, spurwing_dpd_m3, spurwing_dpd_eco1 or spurwing_dpd_1g2)
endif

include tools/tools.mk

.PHONY: all synth equivalence equivalence-placed bench early ci ci-level signoff test-xcheck unit-tests FORCE
FORCE:
.DELETE_ON_ERROR:
all: synth

# design sources, as the level's design description lists them
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

# A stamp holds the hashes of a stage's inputs and is rewritten only when they change, so a stage is redone only
# when the content of its inputs changes, not their dates.
define content_stamp
	@mkdir -p $(@D); new=$@.$$$$; { sha256sum $(1); echo "$(2)"; } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# synthesis
SYNTH_DIR = build/$(DESIGN)/synth
NETLIST = $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC = constraints/func.sdc
ifeq ($(LEVEL),spurwing_dpd_1g2)
SYNTH_SDC = constraints/func_1g2.sdc
endif
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) $(SYNTH_SDC) $(SPEED_SDC) tools/synth.tcl tools/tools.mk $(wildcard tools/choices/$(TOP).txt)

$(SYNTH_DIR)/inputs.sha256: FORCE $(LEVEL_SOURCES)
	$(call content_stamp,$(SYNTH_INPUTS),$(DESIGN) $(SYNTH_PARAMETERS) seed $(SYNTH_SEED))

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	@printf '%s\n' $(abspath $(RTL_FILES)) > $(SYNTH_DIR)/files.txt
	$(call synthesize,$(TOP),$(SYNTH_DIR),$(SYNTH_DIR)/files.txt,$(SYNTH_SDC),$(SYNTH_PARAMETERS))

# equivalence of the synthesized netlist with the RTL
$(SYNTH_DIR)/equivalence.pass: $(NETLIST) $(EQUIVALENCE_SCRIPTS)
	$(call prove_equal,$(SYNTH_DIR),$(NETLIST),$(SYNTH_DIR)/equivalence)
	@touch $@

synth: $(NETLIST)
equivalence: $(SYNTH_DIR)/equivalence.pass

# layout stages
LAYOUT_DIR = build/$(DESIGN)/layout
LAYOUT_NETLIST = $(NETLIST)
LAYOUT_SDC = constraints/func.sdc
ifeq ($(LEVEL),spurwing_dpd_m3)
# The ECO makes the latest clk_dp sinks earlier: the tree of the mended RTL reached 358.6 ps at SS on sign-off's
# parasitics, against the limit of 350 ps (the flow's extraction reads about 4 ps more).
ECO_INPUTS = flow/clock_insertion.tcl
ECO_ENV = CLOCK_INSERTION_TARGET=344
endif
ifeq ($(LEVEL),spurwing_dpd_1g2)
LAYOUT_SDC = constraints/func_1g2.sdc
LAYOUT_SHIFT_SDC = constraints/shift_1g2.sdc
# the ECO trims the clock roots to release 1.2's mean arrivals at all three corners
ECO_INPUTS = flow/clock_trim.tcl releases/clock_means_release_1_2.txt
ECO_ENV = TIMING_CORNERS="SS TT FF"
endif
include flow/layout.mk
include scripts/checks.mk
include tests/unit.mk
include flow/handoff.mk
include scripts/hold_report.mk
include eco/sources.mk
include releases/digests.mk

PLACED_DEF = $(LAYOUT_DIR)/6_detail_place.def
PLACED_NETLIST = $(LAYOUT_DIR)/6_detail_place.v

# equivalence of the placed, scan-stitched netlist with the RTL
$(LAYOUT_DIR)/equivalence.pass: $(PLACED_NETLIST) $(NETLIST) $(EQUIVALENCE_SCRIPTS)
	$(call prove_equal,$(SYNTH_DIR),$(PLACED_NETLIST),$(LAYOUT_DIR)/equivalence)
	@touch $@

equivalence-placed: $(LAYOUT_DIR)/equivalence.pass

# sign-off
bench: $(LEVEL_SOURCES)
	$(SIGNOFF) run $(CONFIG) --only design,bench --out build/signoff/bench

early: $(PLACED_DEF)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF)

# The levels run side by side, with the unit tests beside them; their logs are printed once all have ended.
CI_LEVELS = spurwing_dpd spurwing_dpd_m3 spurwing_dpd_eco1 spurwing_dpd_1g2

# The mute's patched copy is made before the levels start. Two of them use it, and each would otherwise rebuild it
# in the same folder at the same time.
ci:
	@mkdir -p $(UNIT_DIR) build
	$(MAKE) eco-sources
	$(MAKE) unit-tests > $(UNIT_DIR)/unit-tests.log 2>&1 & unit_tests=$$!; \
	for level in $(CI_LEVELS); do \
	  $(MAKE) ci-level LEVEL=$$level > build/ci_$$level.log 2>&1 & echo $$! > build/ci_$$level.pid; \
	done; \
	status=0; \
	for level in $(CI_LEVELS); do \
	  wait $$(cat build/ci_$$level.pid) || { status=1; echo "ci: $$level FAILED"; }; \
	  echo "==== $$level"; cat build/ci_$$level.log; \
	done; \
	wait $$unit_tests || status=1; \
	echo "==== unit tests"; cat $(UNIT_DIR)/unit-tests.log; \
	exit $$status

# one level: the sources' checks, the synthesized netlist of a released level against its digest, the flow through
# detailed placement with equivalence, the early sign-off and the floorplan check
# the mute's level and the speed grade take their bench and model from the mute's patched copy
ci-level: $(LEVEL_SOURCES)
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_$(DESIGN)
ifneq ($(filter $(LEVEL),$(RELEASED_LEVELS)),)
	$(MAKE) synth
	$(MAKE) check-netlist-digest
endif
	$(MAKE) place
	$(MAKE) equivalence-placed
	$(MAKE) early
	$(MAKE) check-floorplan

# the four-state reset check on a copy of the RTL without the NCO phase reset, where it must fail
test-xcheck:
	sh tests/xcheck/bad_input.sh $(DESIGN_JSON)

# The sign-off command with its figures recorded, then the project's own checks, the four-state reset check and the
# hand-off views with their check and the hold report, all run whatever one gives.
signoff: $(LEVEL_SOURCES)
	$(MAKE) finish
	status=0; \
	$(SIGNOFF) run $(CONFIG) --record || status=1; \
	$(MAKE) own-checks || status=1; \
	sh tests/xcheck/run.sh $(DESIGN_JSON) || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) check-views || status=1; \
	$(MAKE) hold-report || status=1; \
	$(MAKE) level-checks || status=1; \
	exit $$status

# a level's own checks beyond those of every level: the mute's level runs the locked bench on its final netlist,
# since sign-off's gate-level check runs the design's own bench alone
.PHONY: level-checks
ifeq ($(LEVEL),spurwing_dpd_eco1)
level-checks:
	$(MAKE) eco-netlist-bench NETLIST_UNDER_TEST=$(FINAL_NETLIST)
else
level-checks:
	@true
endif
