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
cells for metal-only fixes (the plan, section "Power and spare cells"). Release 1.3 adds a DAC mute to `spurwing_dpd`
as a change of its metal layers alone, the level `spurwing_dpd_eco1`, built from spare cells on release 1.2's routed
layout (the plan, section "DAC mute, a metal-only change"). Release 1.4 adds `spurwing_dpd_1g2`, the function of
release 1.3 at clk_dp 0.833 ns and clk_lb 1.666 ns, a drop-in part for the same converter neighbour and firmware, with
its products recoded into carry-save pairs within the same stages and the mute as ordinary logic (the plan, section
"Speed grade at 1.2 GHz").

| `spurwing_dpd`, 184.248 x 115.830 um | `spurwing_dpd_m3`, 192.672 x 121.230 um | `spurwing_dpd_eco1`, 184.248 x 115.830 um | `spurwing_dpd_1g2`, 191.376 x 120.420 um |
|---|---|---|---|
| ![spurwing_dpd](doc/layout.png) | ![spurwing_dpd_m3](doc/layout_m3.png) | ![spurwing_dpd_eco1](doc/layout_eco1.png) | ![spurwing_dpd_1g2](doc/layout_1g2.png) |

Routed layouts (`make final-picture`, scaled to 1000 pixels) of the release 1.2 verdict runs, of the release 1.3
verdict run of `spurwing_dpd_eco1` and of the release 1.4 verdict run of `spurwing_dpd_1g2`: table macros in the centre above the tap multipliers, capture and covariance macros
flush with the north edge, converter pins on the south edge. The change of `spurwing_dpd_eco1` is 346 um of new wire on
M2 to M4 between the DAC valid branch in the south centre and the register file west of centre, too small to see at
this scale.

## Status

**Release 1.4.** Release 1.4 is commit bd2d46a. It replaces cd11621, the first commit named release 1.4, whose layout of
`spurwing_dpd_1g2` had three mean clock arrivals over the 5 ps rule; the ECO stage now trims the clock roots on the
routed layout (floorplan document, section "Clock roots"). `spurwing_dpd_1g2`, the speed grade at 1.2 GHz, is laid out
and checked at every target, and is not signed off. A clean clone of commit 2950ab5 with an empty `build/` ran `make
signoff LEVEL=spurwing_dpd_1g2`: "SIGNOFF OPEN spurwing_dpd_1g2 (not signed off): 26 passed; open: coverage, mutants;
not applicable: frozen, antenna, rebuilt, levels, faults, record". Coverage and mutants stop on the locked testbench's
`workload` run, which counts 3,999 samples at 0.833 ns by a race of the bench, with no sample lost (run record
"Benches at 0.833 ns"); without that one run the same checks reach 98.9% / 97.4% and 29 of 30, 17 of 20. The
project's own checks (7 of 7), the four-state reset check, the view check and the hold report passed in the same run;
the hold report reads every mean clock arrival within 3.1 ps of release 1.2's. Setup at SS is +23.4 ps at 0.833 ns,
power at the workload 68.56 mW against the goal of 72 mW. `signoff run --release` on the same layout gave "SIGNOFF
FAIL spurwing_dpd_1g2 (not signed off): 27 passed; failed: coverage, mutants": a release runs the design's own bench
alone, and with it coverage (98.92% / 97.43%) and mutants (29 of 30, 17 of 20) meet their bars, so the pending rows
that the whole run and CI need stand over nothing and fail (run record "Release 1.4"). In clean clones of 2950ab5,
whose flow scripts are this release's, `spurwing_dpd` and `spurwing_dpd_m3` were laid out again and equal their
release 1.2 layout digests. `make signoff LEVEL=spurwing_dpd_eco1` from a clean clone of cd11621 gave "SIGNOFF PASS
spurwing_dpd_eco1: 30 passed" with its own checks, views, hold report and netlist bench passing, and its final layout
and the rebuilt `spurwing_dpd` equal their digests; since cd11621 the flow that it runs changed only in the ECO
stage's trim, which the released levels do not set. CI compares the three released levels' synthesized netlists with
their digests. At bd2d46a itself (run record "Release 1.4", section "Runs at the release commit"), `make signoff
LEVEL=spurwing_dpd_1g2` from a clean clone gave the same verdict with a byte-identical final DEF and hold report,
`spurwing_dpd_m3` laid out again equals its digest, `make signoff LEVEL=spurwing_dpd_eco1` gave "SIGNOFF PASS
spurwing_dpd_eco1: 30 passed" with its final layout and the rebuilt `spurwing_dpd` equal to their digests, and
`.ci/run` passed in 27 min 25 s. Later commits change run records and this README only.

`spurwing_dpd_eco1` stays at release 1.3 and `spurwing_dpd`, `spurwing_dpd_m3` at release 1.2, with the figures
below from their verdict runs (run records "Release 1.3" and "Release 1.2").

| target (specification) | limit | `spurwing_dpd` | `spurwing_dpd_m3` | `spurwing_dpd_eco1` | `spurwing_dpd_1g2` |
|---|---|---|---|---|---|
| latency, band pins to DAC pins | at most 18 cycles, spread 0 | 16, spread 0 | 16, spread 0 | 16, spread 0 | 16, spread 0 |
| throughput | 1 sample a clk_dp cycle | 1.0 | 1.0 | 1.0 | 1.0 |
| RLS update interval | at most 128 cycles at three taps | 76 at two taps (bench) | 120 (bench) | 76 at two taps (bench) | 76 at two taps (bench), 120 at three taps (unit tests) |
| setup at SS with OCV | met | +33.8 ps | +33.6 ps | +33.8 ps | +23.4 ps |
| hold at SS / TT / FF, func | met | +29.6 / +19.7 / +6.9 ps | +18.2 / +16.5 / +7.5 ps | +29.6 / +19.8 / +6.9 ps | +18.0 / +14.9 / +9.5 ps |
| hold at SS / TT / FF, shift | met | +28.8 / +19.7 / +6.9 ps | +23.6 / +16.5 / +7.5 ps | +28.9 / +19.8 / +6.9 ps | +23.0 / +14.9 / +9.5 ps |
| hold buffers, by cause | under 8% of cell area | 2.23%: scan 1.80, macro pins 0.25, cross-domain 0.03, other 0.16 | 2.24%: scan 1.87, macro pins 0.18, cross-domain 0.02, other 0.17 | 2.23%: scan 1.80, macro pins 0.25, cross-domain 0.03, other 0.16 | 2.23%: scan 1.76, macro pins 0.19, cross-domain 0.02, other 0.26 |
| scan chains | 8 within 10%, lockups | 1,101 to 1,104 flops (0.27%) | 1,230 to 1,233 flops (0.24%) | 1,101 to 1,104 flops (0.27%) | 1,218 to 1,221 flops (0.25%) |
| skew, clk_dp at SS / TT / FF, macro pins included | 80 ps | 35.1 / 22.3 / 18.8 ps | 47.5 / 36.2 / 29.2 ps | 35.1 / 22.3 / 18.8 ps | 28.9 / 24.6 / 23.0 ps |
| insertion of clk_dp and clk_lb, match | 350 ps, 40 ps | 341.2 ps, 4.7 ps | 339.7 ps, 6.9 ps | 341.2 ps, 4.7 ps | 335.3 ps, 4.2 ps |
| SLVT share | at most 25% | 15.2% | 16.6% | 15.2% | 4.4% |
| starting utilization | 53% | 52.78% (55.88% at the end) | 52.74% (56.09% at the end) | 52.78% (55.88% at the end) | 52.93% (56.93% at the end) |
| routing layers | M1 to M7 | M2 to M7, 0 DRC | M2 to M7, 0 DRC | M2 to M7, 0 DRC | M2 to M7, 0 DRC |
| static IR drop | 3% a rail | 1.68% | 1.81% | 1.68% | 1.11% |
| mean clock arrival against release 1.2's, SS / TT / FF | within 5 ps (speed grade) | the reference | | | clk_dp -1.9 / +0.9 / +2.5, clk_lb +1.9 / -1.9 / -3.1, scan_clk +0.5 / -1.0 / -1.8 ps |
| port hold at FF (func / shift, worst interface) | met | DAC output +15.2 / +12.8 ps | DAC output +16.7 / +13.6 ps | DAC output +15.2 / +12.8 ps | DAC output +11.9 / +9.7 ps (+14.5 / +7.9 ps from release 1.2's means) |
| coverage, lines / branches | 90% | 98.9% / 97.4% | 98.9% / 97.4% | 98.9% / 97.4% | open: the locked bench's `workload` run fails at 0.833 ns; 98.9% / 97.4% without it |
| mutants, all / control | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | 28 of 30, 16 of 20 | 30 of 30, 17 of 20 | open, as coverage; 29 of 30, 17 of 20 without that run |
| size | about 65,500 cells at three taps (corrected plan) | 60,669 logic cells | 65,274 logic cells | 60,775 cells of the reference netlist, 11 spare cells in use | 65,277 synthesized cells, 65,133 logic cells |

Power at the workload (`test=workload`, TT, sign-off's power check), against the project's own goal of 15% under
release 1.1 (mW):

| figure | `spurwing_dpd` 1.1 | `spurwing_dpd` 1.2 | `spurwing_dpd_m3` 1.1 | `spurwing_dpd_m3` 1.2 | `spurwing_dpd_eco1` 1.3 | `spurwing_dpd_1g2` 1.4 |
|---|---|---|---|---|---|---|
| total (goal) | 82.25 | 57.98 (69.9) | 95.96 | 68.54 (81.5) | 57.98 (69.9) | 68.56 (72.0) |
| internal / switching / leakage | 48.56 / 11.39 / 1.30 | 24.50 / 11.18 / 1.31 | 57.35 / 13.00 / 1.61 | 30.09 / 12.85 / 1.59 | 24.50 / 11.18 / 1.31 | 29.97 / 13.52 / 1.27 |
| clock / sequential / combinational | 5.08 / 13.38 / 11.60 | 4.63 / 13.40 / 11.56 | 5.69 / 15.31 / 13.28 | 5.58 / 15.28 / 13.10 | 4.63 / 13.41 / 11.56 | 5.81 / 16.52 / 14.33 |
| macro, with the fixed 21 and 24 mW of the configuration | 52.19 | 28.39 | 61.68 | 34.58 | 28.39 | 31.90 |

Figures of release 1.2 come from its verdict runs at acd348c (`runs/signoff.csv`, `runs/hold_report.txt`,
`runs/hold_report_m3.txt`, `make own-checks` in the same runs), those of `spurwing_dpd_eco1` from its verdict run at
9f2f0e1 (`runs/signoff.csv`, `runs/hold_report_eco1.txt`), those of `spurwing_dpd_1g2` from its verdict run at 2950ab5
(`runs/signoff.csv`, `runs/hold_report_1g2.txt`, `make own-checks` in the same run), and those of release 1.1 from the
run record "Power at the workload, release 1.1". At 1.2 GS/s the speed grade takes 57.1 pJ a sample at the workload,
against 54.6 pJ for release 1.2's `spurwing_dpd` at 1.0625 GS/s (57.98 mW). Figures that `signoff` marks as estimates rest on typical-only SRAM models: every path, power
and IR figure that touches a macro, the macro power, and the worst hold at FF (an SRAM write-data pin) among them.

The metal-only change, by sign-off's frozen check against release 1.2's final layout:

| figure | goal | `spurwing_dpd_eco1` |
|---|---|---|
| cells added, removed, moved, resized | 0 | 0, 0, 0, 0 |
| nets rerouted | at most the change's 23 | 23 (11 new, 8 that gained a pin, 4 that lost one) |
| base layers, placement, ports, pins, pin order, outline | unchanged | unchanged |
| clock tree | unchanged but the one sink added | the mute register's clock pin on `clknet_leaf_16__012617_` |
| layers V4, M5, V5, M6, V6, M7 | unchanged | unchanged; the change draws on M1 to M4 and V1 to V3 |
| spare cells | | 11 used, 907 left |

A whole `make signoff` of one level, its layout included, took 35 to 45 minutes on 4 threads a tool for release
1.2's levels, which needed about 27 GB. For `spurwing_dpd_1g2` it took 3,051 s before the ECO stage's clock trim
(cd11621), 3,943 s with it (2950ab5, beside layouts of the released levels) and 4,682 s beside other runs (bd2d46a). `make signoff LEVEL=spurwing_dpd_eco1`
also lays out `spurwing_dpd` when its layout is not built yet; from an empty `build/` it took 3,651 s (bd2d46a) and
5,209 s (cd11621). These times are from the run record "Release 1.4". Two whole sign-offs side
by side do not fit in 47 GB, so run one level at a time.

Closed since release 1.3:

- `spurwing_dpd_1g2`: release 1.3's function at clk_dp 0.833 ns and clk_lb 1.666 ns. The released engine at 0.833 ns
  met setup only with 31.4% SLVT (run record "Speed grade at 1.2 GHz: the released paths at 0.833 ns"). Its product
  stages now form radix-4 recoded partial products reduced to carry-save pairs, with each carry-propagate adder in the
  stage after, bit-exact with the same stages and 120 cycles an update at three taps; the layout closes with +23.4 ps
  of setup and 4.4% SLVT. The mute is ordinary logic, with its own unit test.
- Its outline is 53% of its scan-swapped netlist at 1.6:1 (23,045 um2 against 23,475), its spare mix has an OR2, a
  flop with a true output and a tie on every input, its hold floor is 9 ps (the largest loss between the flow and
  sign-off on its verdict layout, `make hold-loss`, stays 2 ps under it), and each clock root is set at the tree and
  trimmed on the routed layout, which brings every mean arrival within 3.1 ps of release 1.2's at SS, TT and FF.
- The released levels keep building as released: netlist digests in CI, layout digests of all three, and the speed
  grade's own units, constraints and settings in files of their own.
- The locked bench's event-driven count of 3,999 is a race of the bench (integration notes, section "Speed grade at
  1.2 GHz (release 1.4)"); no changed register of release 1.3 was left to the `rtl` check's random runs, and the
  shift-mode port figures of release 1.3 moved with sign-off's reference register (run record "Review of release
  1.3").
- CI carries four levels and passed `.ci/run` on a clean clone in 18 min 4 s (83dfa9a) and 23 min 50 s (29430b1, with a
  sign-off beside it).

Open, and noticed:

- `spurwing_dpd_1g2` is not signed off: sign-off's coverage and mutants stop on the locked bench's `workload` run at
  0.833 ns (pending list).
- The clock trim adds the amount by which sign-off's extraction read each mean later than the router's own on one
  layout (827f187); on the trimmed layout those amounts held to within 0.9 ps. A layout whose roots move further may
  need them measured again (floorplan document, section "Clock roots").
- The hold report's worst hold on the speed grade is +9.7 ps at FF and sign-off's +9.5 ps, both at SRAM pins
  (estimates).
- On the speed grade's trimmed layout the scan outputs hold by +1.2 ps at FF in shift mode when counted from the
  scan_clk mean, as the flow restates an output's hold (`make worst-paths`; +4.4 ps before the trim moved that mean
  1.9 ps later). They are the tester's ports; no limit counts them from the mean.
- 26 registers have a constant data input (20 in recoded products whose operands never span their range, 6 in
  released units).
- Release 1.3's change's reference netlist is still not proved against the patched RTL by the project's equivalence
  checker. Runs at ec0d085 with four sets of hints each left between 18 and 932 points open within an hour. Every
  open point was a product bit of a multiplier that the reference takes unchanged from release 1.2
  (run record "Equivalence of the metal-only change's reference netlist").
- Surviving mutants 94, 96 and 97 are those of the released levels; 94 now also stands in the speed grade's trainer
  file and fails its trainer unit test.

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
| `releases/` | digests of the released levels' synthesized netlists and final layouts, release 1.2's clock means, and their make include |
| `eco/` | the metal-only change's patch of the RTL, model and bench, its design description, its make include and the committed digest of release 1.2's layout |
| `tb/` | the self-checking top-level testbench, the clock gate check and the SRAM models |
| `model/` | the bit-exact Python reference model and the vector generator |
| `tests/` | unit tests, generated vectors (`tests/cases/`), bad inputs for the project's own checks |
| `constraints/` | `func.sdc`, `shift.sdc`, the speed grade's `func_1g2.sdc` and `shift_1g2.sdc`, and the converter edge's pin order file |
| `flow/` | one Tcl script a layout stage, with its settings, and the hand-off views |
| `scripts/` | the floorplan check, the project's own sign-off checks, the hold report and the view and pin order checks |
| `signoff/` | the sign-off configuration of each level, the locked limits and the pending list (the speed grade's coverage and mutants) |
| `runs/` | the run table, the sign-off figures and the records of runs that decided something |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The project needs the `signoff` command (the sign-off), Verilator, OpenROAD, KLayout, ImageMagick for the picture,
Python 3.11 or newer with NumPy, and the four tools listed in `tools/README.rst`. `build/` holds every generated file.

Every target builds the released level `spurwing_dpd` by default, the derivative with `LEVEL=spurwing_dpd_m3` (for
instance `make signoff LEVEL=spurwing_dpd_m3`) and the metal-only change with `LEVEL=spurwing_dpd_eco1`. Each level
has its own folder under `build/`.

| command | what it does |
|---|---|
| `make ci` | the landing test (`.ci/run` calls it): the mute's patched copy once (`make eco-sources`), then the four levels side by side, for `spurwing_dpd`, `spurwing_dpd_m3` and `spurwing_dpd_1g2` `signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement, equivalence of the placed netlist, `signoff run --early` and the floorplan check, and for `spurwing_dpd_eco1`, which has no placement of its own, the same sources' checks on the patched copy with the locked bench as a second bench, all beside the unit tests |
| `make unit-tests` | the reference model's self-test, the data path and the ring node in two and four states, the trainer at three taps (prints `FIGURE rls_update_cycles_3taps`, fails above 128), the locked bench on the speed grade's engine at memory depth three at 0.833 ns (`depth3_1g2`, prints the same figure from its `workload` run and fails above the level's limit of 128 or on a failed run), the capture, the register file, the speed grade's register file and DAC output register with the mute's checks (`regfile_1g2`) and the frame timer; logs in `build/unit/` |
| `make synth`, `make place`, `make finish` | synthesis, the layout through detailed placement, and every stage to GDS; a stage is redone when the content of its inputs changes |
| `make signoff` | every stage to GDS, the whole sign-off with its figures recorded, the project's own checks, the four-state reset check, the hand-off views, their check and the hold report |
| `make own-checks`, `make check-floorplan` | the project's own sign-off checks, and the floorplan and scan check |
| `make handoff`, `make check-views`, `make hold-report`, `make worst-paths`, `make check-pin-order` | the views, their check against the layout, the hold report, the worst paths by unit, the pin order against the DEF |
| `make test-floorplan`, `make test-own-checks`, `make test-views`, `make test-hold-report`, `make test-pin-order`, `make test-xcheck` | each check of the project's own on its bad inputs, where it must fail |
| `make final-picture` | the picture of the routed layout |
| `make check-netlist-digest`, `make check-layout-digest`, `make test-netlist-digest` | a released level's synthesized netlist and final layout against its digests, and the netlist check on a renamed cell, where it must fail |
| `make hold-loss` | the flow's hold at FF against sign-off's at every endpoint, and the ECO floor against the largest loss plus 2 ps |
| `make eco-sources LEVEL=spurwing_dpd_eco1`, `make synth LEVEL=spurwing_dpd_eco1` | the mute's patch applied to a copy of the RTL, model and bench, and the change's reference netlist |
| `make check-eco-start LEVEL=spurwing_dpd_eco1`, `make test-eco-start LEVEL=spurwing_dpd_eco1` | the rebuilt start against the committed digest of release 1.2, and the same check on a copy with one cell moved, where it must stop |
| `make eco-checks LEVEL=spurwing_dpd_eco1` | the start check's test, the change's paths on sign-off's parasitics (`make eco-paths`), the spares in use (`make spares-used`) and the locked bench on the changed netlist (`make eco-netlist-bench`), all part of its `make signoff` |
| `make eco-equivalence LEVEL=spurwing_dpd_eco1` | the change's reference netlist against the patched RTL by the project's equivalence checker (not decided within its budget, run record "Release 1.3") |
