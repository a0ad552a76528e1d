# Each level against the digests of its last layout: the synthesized netlist whole, the final layout by part
# (scripts/layout_digest.py). Neither check builds what it reads, so a missing file fails.
RELEASED_LEVELS = spurwing_dpd spurwing_dpd_m3 spurwing_dpd_eco1 spurwing_dpd_1g2
RELEASED_NETLISTS = releases/netlists.sha256
DIGEST_NETLIST = $(NETLIST)

.PHONY: check-netlist-digest test-netlist-digest check-layout-digest

check-netlist-digest:
	@expected=$$(awk '!/^#/ && $$2 == "$(NETLIST)" {print $$1}' $(RELEASED_NETLISTS)); \
	test -n "$$expected" || { echo "FAIL netlist digest: $(RELEASED_NETLISTS) has no entry for $(NETLIST)"; exit 1; }; \
	test -f $(DIGEST_NETLIST) || { echo "FAIL netlist digest: no netlist $(DIGEST_NETLIST)"; exit 1; }; \
	found=$$(sha256sum < $(DIGEST_NETLIST) | cut -d' ' -f1); \
	test "$$found" = "$$expected" || { \
	  echo "FAIL netlist digest: $(DIGEST_NETLIST) differs from the released $(LEVEL) (sha256 $$found, released $$expected)"; \
	  exit 1; }; \
	echo "PASS netlist digest: $(DIGEST_NETLIST) equals the released $(LEVEL)"

# the same check on a copy with one cell renamed and on a missing netlist, where it must fail
test-netlist-digest:
	@MAKE="$(MAKE)" sh tests/digests/bad_netlist.sh $(LEVEL) $(DIGEST_NETLIST) build/$(DESIGN)/tests

# the layouts of the mended RTL that sign-off judged (run record "Sign-off of the mended RTL")
LAYOUT_DIGEST_spurwing_dpd = releases/spurwing_dpd_layout.digest
LAYOUT_DIGEST_spurwing_dpd_m3 = releases/spurwing_dpd_m3_layout.digest
LAYOUT_DIGEST_spurwing_dpd_eco1 = releases/spurwing_dpd_eco1_layout.digest
LAYOUT_DIGEST_spurwing_dpd_1g2 = releases/spurwing_dpd_1g2_layout.digest
DIGEST_LAYOUT = $(FINAL_DEF)

check-layout-digest:
	@test -n "$(LAYOUT_DIGEST_$(LEVEL))" || { echo "FAIL layout digest: no committed layout digest of $(LEVEL)"; exit 1; }
	@test -f $(DIGEST_LAYOUT) || { echo "FAIL layout digest: no layout $(DIGEST_LAYOUT)"; exit 1; }
	@python3 scripts/layout_digest.py --check $(LAYOUT_DIGEST_$(LEVEL)) $(DIGEST_LAYOUT)
