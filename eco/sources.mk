# Sources of spurwing_dpd_eco1: the mute is a patch of the RTL, model and testbench, applied to a copy of them under
# build/, so that spurwing_dpd keeps its own.
.PHONY: eco-sources eco-model-test eco-netlist-bench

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

# the patched model's own test, run from the root, whose vectors it must still write
eco-model-test: $(ECO_SRC)/patched
	python3 $(ECO_SRC)/model/test_mute.py

# The locked testbench with its vectors and every run, on a netlist of the mute's level: the synthesized one, or any
# other given as NETLIST_UNDER_TEST. The sign-off's gate-level check runs the design's own testbench alone.
NETLIST_BENCH = sh tools/netlist_bench.sh
NETLIST_UNDER_TEST ?= $(NETLIST)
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
