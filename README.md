# Spurwing-DPD

Spurwing-DPD is the two-band digital predistortion and band-stitching engine of one RF DAC channel, on ASAP7 at
1.0625 GHz, with a speed grade at 1.2 GHz. Two 16-bit I/Q baseband bands are delayed, shifted by their own NCOs and summed into one composite. A
lookup-table memory polynomial (odd orders 1, 3 and 5) predistorts the composite and drives the DAC. An RLS trainer
compares captured DAC samples with the loopback from the power amplifier, refills the shadow tables and swaps them in
at a frame boundary. A byte-wide register ring configures the engine. Clocks are clk_dp, clk_lb and clk_ring plus
scan, signed off in a functional and a scan-shift mode at SS, TT and FF.

The engine is built as four flat levels. `spurwing_dpd` has a memory depth of two taps and 9 SRAM
macros. `spurwing_dpd_m3` is the planned configuration, three taps and 11 macros, a wrapper that instantiates the same
engine (the plan, section "Levels"). Release 1.2 gates every SRAM clock pin to its macro's access cycles and adds spare
cells for metal-only fixes (the plan, section "Power and spare cells"). `spurwing_dpd_eco1` is `spurwing_dpd` with a
DAC mute, made from a patch of the sources (the plan, section "DAC mute"); release 1.3 built it as a change of
release 1.2's metal layers alone, and it is now laid out as a whole. `spurwing_dpd_1g2` (release 1.4) is the function
of `spurwing_dpd_eco1` at clk_dp 0.833 ns and clk_lb 1.666 ns, a drop-in part for the same converter neighbour and
firmware, with its products recoded into carry-save pairs within the same stages and the mute as ordinary logic (the
plan, section "Speed grade at 1.2 GHz"). Every level carries the mends of seven RTL faults (run record "Seven RTL
faults").

| `spurwing_dpd`, 184.248 x 115.830 um | `spurwing_dpd_m3`, 192.672 x 121.230 um | `spurwing_dpd_eco1`, 184.248 x 115.830 um | `spurwing_dpd_1g2`, 191.376 x 120.420 um |
|---|---|---|---|
| ![spurwing_dpd](doc/layout.png) | ![spurwing_dpd_m3](doc/layout_m3.png) | ![spurwing_dpd_eco1](doc/layout_eco1.png) | ![spurwing_dpd_1g2](doc/layout_1g2.png) |

Routed layouts (`make final-picture`, scaled to 1000 pixels) of the whole runs of the mended RTL (run record "Sign-off
of the mended RTL"): table macros in the centre above the tap multipliers, capture and covariance macros flush with the
north edge, converter pins on the south edge.

## Status

**Mended RTL, every level laid out and signed off again.** Every level carries the mends of seven RTL faults, each
shown by a test that failed on the unmended RTL and passes now (run record "Seven RTL faults"), and was synthesized,
laid out and signed off again from an empty `build/` with `make signoff` (run record "Sign-off of the mended RTL").
`spurwing_dpd_eco1` is laid out as a whole from the mute's patched sources, since the metal-only change of release 1.3
cannot take RTL changes of the units that it shares with `spurwing_dpd`; that change runs at commit bd2d46a
(`flow/eco1.mk`, floorplan document, section "Metal-only change"). The locked testbench's `workload` window now
opens at a rising clk_dp edge, so the speed grade's coverage and mutants pass, and the pending list is empty. The
figures below come from these runs, in the working checkout at commit 6bbef61, whose flow, RTL and configurations are
unchanged by later commits; `.ci/run` passed on clean clones of 6bbef61 (1,074 s), 68c554c (1,200 s, beside a
sign-off) and 61d535c (1,178 s, beside a release run).

| level | `signoff run` (whole run) | own checks | four-state reset | views | hold report | `make signoff` |
|---|---|---|---|---|---|---|
| `spurwing_dpd` | SIGNOFF PASS, 28 passed | 7 of 7 | PASS | PASS | met, +7.5 ps | exit 0 (1,473 s) |
| `spurwing_dpd_m3` | SIGNOFF PASS, 28 passed | 7 of 7 | PASS | PASS | met, +7.0 ps | exit 0 (1,475 s) |
| `spurwing_dpd_eco1` | SIGNOFF PASS, 28 passed | 7 of 7 | PASS | PASS | met, +6.9 ps | exit 0 (1,744 s), locked bench on the final netlist 8 of 8 |
| `spurwing_dpd_1g2` | SIGNOFF PASS, 28 passed | 7 of 7 | PASS | PASS | met, +9.1 ps, every clock mean within 4.0 ps of release 1.2's | exit 0 (1,711 s), second run at 68c554c, see below |

Each whole run gives "SIGNOFF PASS LEVEL: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record". The first `make signoff LEVEL=spurwing_dpd_1g2` (2,404 s) rebuilt its ECO and finishing stages after its
sign-off run, because a later commit had changed the ECO script in a part that this level does not set. The rebuilt
final DEF is byte-identical to the one that sign-off judged (sha256 74687ea3), but the hold report then refused
sign-off's parasitics as older than the layout and stopped. The second run, on the same layout, passed every step
with the same figures, and `make hold-loss` read a largest loss of 5.84 ps against the floor of 9 ps.

| target (specification) | limit | `spurwing_dpd` | `spurwing_dpd_m3` | `spurwing_dpd_eco1` | `spurwing_dpd_1g2` |
|---|---|---|---|---|---|
| latency, band pins to DAC pins | at most 18 cycles, spread 0 | 16, spread 0 | 16, spread 0 | 16, spread 0 | 16, spread 0 |
| throughput | 1 sample a clk_dp cycle | 1.0 | 1.0 | 1.0 | 1.0 |
| RLS update interval | at most 128 cycles at three taps | 76 at two taps (bench) | 120 (bench) | 76 at two taps (bench) | 76 at two taps (bench), 120 at three taps (unit tests) |
| setup at SS with OCV | met | +35.2 ps | +33.4 ps | +33.8 ps | +30.5 ps |
| hold at SS / TT / FF, func (sign-off) | met | +20.8 / +18.1 / +6.8 ps | +18.9 / +15.6 / +6.2 ps | +30.8 / +18.8 / +6.1 ps | +15.6 / +16.9 / +8.4 ps |
| hold at SS / TT / FF, shift (sign-off) | met | +28.9 / +18.1 / +6.8 ps | +20.5 / +15.6 / +6.2 ps | +24.8 / +17.8 / +6.1 ps | +26.2 / +16.9 / +8.4 ps |
| hold buffers, by cause | under 8% of cell area | 2.26%: scan 1.90, macro pins 0.23, cross-domain 0.02, other 0.11 | 2.39%: scan 1.99, macro pins 0.18, cross-domain 0.02, other 0.20 | 2.17%: scan 1.74, macro pins 0.25, cross-domain 0.03, other 0.15 | 2.18%: scan 1.72, macro pins 0.18, cross-domain 0.02, other 0.26 |
| scan chains | 8 within 10%, lockups | 1,101 to 1,104 flops (0.27%) | 1,231 to 1,234 flops (0.24%) | 1,102 to 1,104 flops (0.18%) | 1,219 to 1,221 flops (0.16%) |
| skew, clk_dp at SS / TT / FF, macro pins included | 80 ps | 42.7 / 31.2 / 24.6 ps | 46.6 / 37.3 / 35.4 ps | 30.0 / 23.4 / 20.9 ps | 39.3 / 29.7 / 25.4 ps |
| insertion of clk_dp and clk_lb, match | 350 ps, 40 ps | 327.4 ps, 9.9 ps | 340.9 ps, 11.4 ps | 339.5 ps, 11.3 ps | 339.1 ps, 1.5 ps |
| SLVT share | at most 25% | 14.3% | 20.5% | 14.5% | 2.2% |
| starting utilization | 53% | 52.51% (55.69% at the end) | 52.91% (56.44% at the end) | 53.13% (56.32% at the end) | 52.88% (56.78% at the end) |
| routing layers | M1 to M7 | M2 to M7, 0 DRC | M2 to M7, 0 DRC | M2 to M7, 0 DRC | M2 to M7, 0 DRC |
| static IR drop | 3% a rail | 1.68% | 1.81% | 1.68% | 1.11% |
| mean clock arrival against release 1.2's, SS / TT / FF | within 5 ps (speed grade) | clk_dp -4.8 / -5.3 / -5.3 ps (no limit) | | | clk_dp +0.8 / +1.6 / +1.8, clk_lb +3.2 / -0.1 / -1.5, scan_clk -0.5 / -2.8 / -4.0 ps |
| port hold at FF (func / shift, worst interface) | met | DAC output +14.2 / +11.3 ps | DAC output +17.3 / +14.9 ps | DAC output +18.0 / +15.0 ps | DAC output +12.9 / +11.2 ps (+14.7 / +7.2 ps from release 1.2's means) |
| coverage, lines / branches | 90% | 98.5% / 96.8% | 98.5% / 96.8% | 98.5% / 96.8% | 98.5% / 96.9% |
| mutants, all / control | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | 28 of 30, 15 of 20 | 30 of 30, 17 of 20 | 30 of 30, 17 of 20 |
| size | about 65,500 cells at three taps (corrected plan) | 60,016 logic cells | 65,770 logic cells | 61,628 logic cells | 65,337 synthesized cells, 65,176 logic cells |

Power at the workload (`test=workload`, TT, sign-off's power check), against the project's own goal in each level's
configuration (mW):

| figure | `spurwing_dpd` | `spurwing_dpd_m3` | `spurwing_dpd_eco1` | `spurwing_dpd_1g2` |
|---|---|---|---|---|
| total (goal) | 58.18 (69.9) | 68.68 (81.5) | 58.49 (69.9) | 68.38 (72.0) |
| internal / switching / leakage | 24.70 / 11.18 / 1.30 | 30.12 / 12.93 / 1.62 | 24.85 / 11.33 / 1.30 | 29.83 / 13.50 / 1.25 |
| clock / sequential / combinational | 4.87 / 13.41 / 11.51 | 5.38 / 15.25 / 13.47 | 4.92 / 13.41 / 11.77 | 5.77 / 16.53 / 14.18 |
| macro, with the fixed 21 and 24 mW of the configuration | 28.38 | 34.58 | 28.38 | 31.90 |

Sign-off's figures are in `runs/signoff.csv` and the hold reports in `runs/hold_report.txt`, `runs/hold_report_m3.txt`,
`runs/hold_report_eco1.txt` and `runs/hold_report_1g2.txt`. At 1.2 GS/s the speed grade takes 57.0 pJ a sample at the
workload, against 54.8 pJ for `spurwing_dpd` at 1.0625 GS/s. Figures that `signoff` marks as estimates rest on
typical-only SRAM models: every path, power and IR figure that touches a macro, the macro power, and the worst hold at
FF (an SRAM write-data pin) among them.

`make signoff` on a laid-out level took 1,473 to 2,404 s here, on 4 threads a tool. The layouts' own times were not
measured cleanly, since the four ran side by side and were restarted. Two whole sign-offs side by side do not fit in
47 GB, so run one level at a time.

Closed since release 1.4:

- Seven RTL faults, each with a test that failed on the unmended RTL: a short malformed ring run that took the first
  packet's response, a capture abandoned by `P_REINIT` that completed the next training cycle, a second `HOST_SWAP`
  lost between the decision cycle and the frame start, a `TABLE` write at a host swap's frame start that left the new
  shadow set with no owner, `OVERFLOW` set again after `P_REINIT`, `UPDATE_COUNT` cleared at frame starts while
  `clk_lb` was in reset, and the bridge's held read data cleared while the ring side could take them (design review,
  rows X1 to X7).
- The interface and trainer specifications give the skip law as 16 + 6k cycles and settle thirteen points that a
  reader could not settle from them.
- The trainer specification bounds `P_READY` after a `P_REINIT` that meets an update pass: 73 cycles, 38 at two taps
  (run record "P_READY after P_REINIT"); the interface document no longer calls the mute's level a metal-only change.
- The locked testbench's `workload` window opens at a rising clk_dp edge; the speed grade's coverage and mutants pass,
  and the pending list is empty.
- `spurwing_dpd_eco1` is laid out as a whole; CI places it and runs the early sign-off on its placed DEF, as for the
  other levels, and holds all four levels' synthesized netlists to their digests.
- The ECO stage counts and repairs slew on the scan enable nets with `scan_en` free of the case analysis, as sign-off
  reads them, and can size up the branches of a clock's latest sinks toward a level's target
  (`spurwing_dpd_m3`).

Open, and noticed:

- `make signoff` was not run from a clean clone of the final commit; the runs above were made in the working checkout
  at 6bbef61, from an empty `build/`. `signoff run --release` on these layouts gave "SIGNOFF PASS LEVEL: 29 passed;
  not applicable: frozen, antenna, rebuilt, levels, faults" (record 19 of 19) for `spurwing_dpd_1g2` (1,662 s),
  `spurwing_dpd` (1,036 s) and `spurwing_dpd_eco1` (1,130 s); `spurwing_dpd_m3` had no release run.
- `spurwing_dpd`'s mean clk_dp arrival is 4.8 to 5.3 ps earlier than release 1.2's at every corner, with no limit on
  this level; the neighbour balances to the means in its hold report. The integration notes' detailed figures (pin
  positions, gate timing, spare lists, port tables) are those of release 1.2's and 1.4's layouts, except the section
  "Layouts of the mended RTL".
- clk_dp enters its clock mux at two pins (the synthesized OA222), so every sink's late arrival is about 24 ps after
  its early one; the clock tree check counts the late one. Left as it is.
- The clock trim adds offsets between the router's and sign-off's extraction measured on one layout of release 1.4;
  on this layout the speed grade's scan_clk mean at FF lies 4.0 ps from release 1.2's, 1 ps inside the rule.
- The scan outputs' hold counted from the scan_clk mean, the 26 registers with a constant data input and the
  surviving mutants were not measured again on these layouts. The mutant check gives 30 of 30 and 17 of 20 on
  `spurwing_dpd`, `spurwing_dpd_eco1` and the speed grade, and 28 of 30 and 15 of 20 on `spurwing_dpd_m3`, against
  bars of 26 and 14.
- Release 1.3's metal-only change's reference netlist was never proved against the patched RTL by the project's
  equivalence checker (run record "Equivalence of the metal-only change's reference netlist"); the level is now
  proved like the others.

## Hand-off

`make signoff` writes the hand-off views to `build/LEVEL/handoff/` from the final routed database: the merged
GDS, the netlist (plain, and with supply pins for LVS), a LEF abstract, Liberty timing models of both modes at SS, TT and FF (each
written in a session of its own corner, from an SDC without the inputs' driving cell), SPEF at each corner, the SDC of
both modes with propagated clocks, the hold report and the list of spare cells. The pin order of the converter edge is
`constraints/converter_edge.pins`. The integration notes give the clocks, resets, port budgets, scan hookup, supplies,
the use of each view and the known weaknesses. None of the views is committed; make rebuilds them.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan and clocking), interface, trainer specification, design review, floorplan, integration notes |
| `rtl/` | SystemVerilog, one module per file, with the derivative's top |
| `designs/` | the design descriptions of the derivative and the speed grade (the released level's is `design.json`) |
| `releases/` | digests of each level's synthesized netlist and final layout, release 1.2's clock means, and their make include |
| `eco/` | the mute's patch of the RTL, model and bench, its design description and make include, and the digest of release 1.2's layout that the metal-only change of release 1.3 started from |
| `tb/` | the self-checking top-level testbench, the clock gate check and the SRAM models |
| `model/` | the bit-exact Python reference model and the vector generator |
| `tests/` | unit tests, generated vectors (`tests/cases/`), bad inputs for the project's own checks |
| `constraints/` | `func.sdc`, `shift.sdc`, the speed grade's `func_1g2.sdc` and `shift_1g2.sdc`, and the converter edge's pin order file |
| `flow/` | one Tcl script a layout stage, with its settings, and the hand-off views |
| `scripts/` | the floorplan check, the project's own sign-off checks, the hold report and the view and pin order checks |
| `signoff/` | the sign-off configuration of each level, the locked limits and the pending list (empty) |
| `runs/` | the run table, the sign-off figures and the records of runs that decided something |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The project needs the `signoff` command (the sign-off), Verilator, OpenROAD, KLayout, ImageMagick for the picture,
Python 3.11 or newer with NumPy, and the four tools listed in `tools/README.rst`. `build/` holds every generated file.

Every target builds the released level `spurwing_dpd` by default, the derivative with `LEVEL=spurwing_dpd_m3` (for
instance `make signoff LEVEL=spurwing_dpd_m3`), the mute's level with `LEVEL=spurwing_dpd_eco1` and the speed grade
with `LEVEL=spurwing_dpd_1g2`. Each level has its own folder under `build/`.

| command | what it does |
|---|---|
| `make ci` | the landing test (`.ci/run` calls it): the mute's patched copy once (`make eco-sources`), then the four levels side by side, each with `signoff run --only lock,design,bench,coverage,mutants`, its synthesized netlist against its digest, the flow through detailed placement, equivalence of the placed netlist, `signoff run --early` on the placed DEF and the floorplan check, all beside the unit tests |
| `make unit-tests` | the reference model's self-test, the data path and the ring node in two and four states, the trainer at three taps (prints `FIGURE rls_update_cycles_3taps`, fails above 128), the locked bench on the speed grade's engine at memory depth three at 0.833 ns (`depth3_1g2`, prints the same figure from its `workload` run and fails above the level's limit of 128 or on a failed run), the capture, the register file, the speed grade's register file and DAC output register with the mute's checks (`regfile_1g2`), the frame timer, the recoded product, both scalar units' overflow flag (`scalar`, `scalar_1g2`) and the top-level training testbench on both engine tops (`training`, `training_1g2`); logs in `build/unit/` |
| `make synth`, `make place`, `make finish` | synthesis, the layout through detailed placement, and every stage to GDS; a stage is redone when the content of its inputs changes |
| `make signoff` | every stage to GDS, the whole sign-off with its figures recorded, the project's own checks, the four-state reset check, the hand-off views, their check and the hold report |
| `make own-checks`, `make check-floorplan` | the project's own sign-off checks, and the floorplan and scan check |
| `make handoff`, `make check-views`, `make hold-report`, `make worst-paths`, `make check-pin-order` | the views, their check against the layout, the hold report, the worst paths by unit, the pin order against the DEF |
| `make test-floorplan`, `make test-own-checks`, `make test-views`, `make test-hold-report`, `make test-pin-order`, `make test-xcheck` | each check of the project's own on its bad inputs, where it must fail |
| `make final-picture` | the picture of the routed layout |
| `make check-netlist-digest`, `make check-layout-digest`, `make test-netlist-digest` | a level's synthesized netlist and final layout against its digests, and the netlist check on a renamed cell, where it must fail |
| `make hold-loss` | the flow's hold at FF against sign-off's at every endpoint, and the ECO floor against the largest loss plus 2 ps |
| `make eco-sources LEVEL=spurwing_dpd_eco1`, `make eco-netlist-bench LEVEL=spurwing_dpd_eco1` | the mute's patch applied to a copy of the RTL, model and bench, and the locked bench on a netlist of the mute's level (part of its `make signoff`, on the final netlist) |
| `flow/eco1.mk` at commit bd2d46a | the metal-only change of release 1.3 on release 1.2's layout (`make signoff LEVEL=spurwing_dpd_eco1` there); no longer included, since its start is release 1.2's layout |
