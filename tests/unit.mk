include tools/unit.mk

UNIT_DIR ?= build/unit
UNIT_TESTS = model datapath datapath_1g2 trainer trainer_1g2 depth3_1g2 ring ring_four_state capture regfile regfile_1g2 frame \
  product scalar scalar_1g2 training training_1g2

# the specification's limit on the update interval, as the locked limits give it
RLS_UPDATE_LIMIT ?= $(shell python3 -c 'import tomllib; \
  goals = tomllib.load(open("signoff/$(DESIGN).limits.toml", "rb"))["goal"]; \
  print(*[goal["max"] for goal in goals if goal["figure"] == "bench_max_rls_update_cycles"])')

.PHONY: $(addprefix unit-test-,$(UNIT_TESTS))

# $(call unit_test,NAME,COMMAND,PASS_LINE) keeps the log and writes the exit status and seconds to NAME.status.
# A test passes only on exit 0 with a line matching PASS_LINE in its log.
unit_test = mkdir -p $(UNIT_DIR); rm -f $(UNIT_DIR)/$(1).status; start=$$(date +%s); status=0; \
  ( $(2) ) > $(UNIT_DIR)/$(1).log 2>&1 || status=$$?; \
  if [ $$status -eq 0 ] && ! grep -Eq '$(3)' $(UNIT_DIR)/$(1).log; then \
    echo 'no line matching $(3)' >> $(UNIT_DIR)/$(1).log; status=1; fi; \
  echo "$$status $$(( $$(date +%s) - start ))" > $(UNIT_DIR)/$(1).status

# every test runs whatever another gives, then the table of results
unit-tests: $(addprefix unit-test-,$(UNIT_TESTS))
	@failed=0; for test in $(UNIT_TESTS); do \
	  status=missing; seconds=-; \
	  if [ -f $(UNIT_DIR)/$$test.status ]; then read status seconds < $(UNIT_DIR)/$$test.status; fi; \
	  if [ "$$status" = 0 ]; then result=PASS; else result="FAIL, exit $$status"; failed=$$((failed + 1)); fi; \
	  printf 'unit test %-16s %5s s  %s\n' $$test "$$seconds" "$$result"; \
	  if [ "$$status" != 0 ]; then tail -n 20 $(UNIT_DIR)/$$test.log 2>/dev/null | sed 's/^/    /'; fi; \
	done; \
	grep -h -E '^(FIGURE|MISS) ' $(foreach test,$(UNIT_TESTS),$(UNIT_DIR)/$(test).log) 2>/dev/null; \
	if [ $$failed -ne 0 ]; then echo "$$failed of $(words $(UNIT_TESTS)) unit tests failed, logs in $(UNIT_DIR)"; exit 1; fi

unit-test-model:
	@$(call unit_test,model,python3 tests/model/test_model.py,^([0-9]+) of \1 passed$$)

unit-test-datapath:
	@$(call unit_test,datapath,OUT=$(UNIT_DIR)/datapath $(DATAPATH_UNIT_TEST),^four-state run: DATAPATH PASS$$)

# the same testbench on the speed grade's mixer and predistorter
unit-test-datapath_1g2:
	@$(call unit_test,datapath_1g2,OUT=$(UNIT_DIR)/datapath_1g2 DATAPATH_UNITS=1g2 $(DATAPATH_UNIT_TEST),^four-state run: DATAPATH PASS$$)

# TRAINER=dpd_trainer_1g2 runs the speed grade's trainer in place of the released one
TRAINER ?= dpd_trainer

unit-test-trainer:
	@$(call unit_test,trainer,OUT=$(UNIT_DIR)/trainer RLS_UPDATE_LIMIT=$(RLS_UPDATE_LIMIT) TRAINER=$(TRAINER) \
	  $(TRAINER_UNIT_TEST),^TRAINER UNIT PASS$$)

# the speed grade's trainer, against the speed grade's own limit
unit-test-trainer_1g2:
	@$(call unit_test,trainer_1g2,OUT=$(UNIT_DIR)/trainer_1g2 RLS_UPDATE_LIMIT=$(RLS_UPDATE_LIMIT_1G2) \
	  TRAINER=dpd_trainer_1g2 $(TRAINER_UNIT_TEST),^TRAINER UNIT PASS$$)

# The locked testbench on the speed grade's engine at memory depth three, at the level's own clk_dp period. Its
# trainer may take a deeper pipeline only while an update at three taps stays within the level's limit.
RLS_UPDATE_LIMIT_1G2 ?= $(shell python3 -c 'import tomllib; \
  goals = tomllib.load(open("signoff/spurwing_dpd_1g2.limits.toml", "rb"))["goal"]; \
  print(*[goal["max"] for goal in goals if goal["figure"] == "bench_max_rls_update_cycles"])')

unit-test-depth3_1g2:
	@$(call unit_test,depth3_1g2,OUT=$(UNIT_DIR)/depth3_1g2 RLS_UPDATE_LIMIT=$(RLS_UPDATE_LIMIT_1G2) \
	  $(SPEED_GRADE_DEPTH3_TEST),^FIGURE rls_update_cycles_3taps [0-9]+$$)

unit-test-ring:
	@$(call unit_test,ring,OUT=$(UNIT_DIR)/ring sh tests/ring/run.sh,^BENCH PASS$$)

unit-test-ring_four_state:
	@$(call unit_test,ring_four_state,OUT=$(UNIT_DIR)/ring_four_state $(RING_FOUR_STATE_TEST),^BENCH PASS$$)

unit-test-capture:
	@$(call unit_test,capture,OUT=$(UNIT_DIR)/capture sh tests/capture/run.sh,^BENCH PASS$$)

unit-test-regfile:
	@$(call unit_test,regfile,OUT=$(UNIT_DIR)/regfile sh tests/regfile/run.sh,^BENCH PASS$$)

# The same testbench on the speed grade's register file and DAC output register, with the mute's checks.
# REG_FILE_RTL and DAC_OUT_RTL can name scratch copies of them, to show the test failing on a mutant.
REG_FILE_RTL ?= rtl/dpd_reg_file_1g2.sv
DAC_OUT_RTL ?= rtl/dpd_dac_out_1g2.sv

unit-test-regfile_1g2:
	@$(call unit_test,regfile_1g2,OUT=$(UNIT_DIR)/regfile_1g2 REG_FILE_RTL=$(REG_FILE_RTL) DAC_OUT_RTL=$(DAC_OUT_RTL) \
	  $(REGFILE_1G2_UNIT_TEST),^four-state run: BENCH PASS$$)

# FRAME_RTL can name a scratch copy of the frame timer, to show the test failing on a mutant
FRAME_RTL ?= rtl/dpd_frame.sv

unit-test-frame:
	@$(call unit_test,frame,OUT=$(UNIT_DIR)/frame FRAME_RTL=$(FRAME_RTL) $(FRAME_UNIT_TEST),^BENCH PASS$$)

# PRODUCT_RTL can name a scratch copy of the speed grade's recoded product, to show the test failing on a mutant
PRODUCT_RTL ?= rtl/dpd_product_1g2.sv

unit-test-product:
	@$(call unit_test,product,OUT=$(UNIT_DIR)/product PRODUCT_RTL=$(PRODUCT_RTL) $(PRODUCT_UNIT_TEST),^four-state run: PRODUCT PASS$$)

# the scalar unit's overflow flag against a P_REINIT at every offset of a clipping operation, on both units
unit-test-scalar:
	@$(call unit_test,scalar,OUT=$(UNIT_DIR)/scalar sh tests/scalar/run.sh,^BENCH PASS$$)

unit-test-scalar_1g2:
	@$(call unit_test,scalar_1g2,OUT=$(UNIT_DIR)/scalar_1g2 UNIT=dpd_scalar_unit_1g2 sh tests/scalar/run.sh,^BENCH PASS$$)

# P_REINIT during a capture and frame starts while clk_lb is in reset, through the ring on both engine tops
unit-test-training:
	@$(call unit_test,training,OUT=$(UNIT_DIR)/training TOP=spurwing_dpd sh tests/training/run.sh,^BENCH PASS$$)

unit-test-training_1g2:
	@$(call unit_test,training_1g2,OUT=$(UNIT_DIR)/training_1g2 TOP=spurwing_dpd_1g2 sh tests/training/run.sh,^BENCH PASS$$)
