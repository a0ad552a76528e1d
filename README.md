# Spurwing-DPD

Spurwing-DPD is the two-band digital predistortion and band-stitching engine of one RF DAC channel, on ASAP7 at
1.0625 GHz. Two 16-bit I/Q baseband bands are delayed, shifted by their own NCOs and summed into one composite. A
lookup-table memory polynomial (odd orders 1, 3 and 5) predistorts the composite and drives the DAC. An RLS trainer
compares captured DAC samples with the loopback from the power amplifier, refills the shadow tables and swaps them in
at a frame boundary. A byte-wide register ring configures the engine. Clocks are clk_dp, clk_lb and clk_ring plus
scan, signed off in a functional and a scan-shift mode at SS, TT and FF.

The engine is built as two flat levels from one RTL. `spurwing_dpd` has a memory depth of two taps and 9 SRAM macros.
`spurwing_dpd_m3` is the planned configuration, three taps and 11 macros, a wrapper that instantiates the same engine
(the plan, section "Levels"). Release 1.2 gates every SRAM clock pin to its macro's access cycles and adds spare cells
for metal-only fixes (the plan, section "Power and spare cells").

| `spurwing_dpd`, 184.248 x 115.830 um | `spurwing_dpd_m3`, 192.672 x 121.230 um |
|---|---|
| ![spurwing_dpd](doc/layout.png) | ![spurwing_dpd_m3](doc/layout_m3.png) |

Routed layouts of the release 1.2 verdict runs (`make final-picture`, scaled to 1000 pixels): table macros in the
centre above the tap multipliers, capture and covariance macros flush with the north edge, converter pins on the
south edge.

## Status

**Release 1.2.** Both levels are signed off. A clean clone of commit acd348c with an empty `build/` laid out both
levels side by side (`make finish`) and then ran `make signoff` and `make signoff LEVEL=spurwing_dpd_m3`, one at a time.
Each ended in `SIGNOFF PASS` (28 passed), and the project's own checks (7 of 7), the four-state reset check, the view
check and the hold report passed on the same layouts. The commits after acd348c change only documents, run records and
the layout pictures. The run record "Release 1.2" gives the verdict lines, and also the first verdict run, whose
loopback write clocks were found over the insertion limit.

| target (specification) | limit | `spurwing_dpd` | `spurwing_dpd_m3` |
|---|---|---|---|
| latency, band pins to DAC pins | at most 18 cycles, spread 0 | 16, spread 0 | 16, spread 0 |
| throughput | 1 sample a clk_dp cycle | 1.0 | 1.0 |
| RLS update interval | at most 128 cycles at three taps | 76 at two taps (bench) | 120 (bench) |
| setup at SS with OCV | met | +33.8 ps | +33.6 ps |
| hold at SS / TT / FF, func | met | +29.6 / +19.7 / +6.9 ps | +18.2 / +16.5 / +7.5 ps |
| hold at SS / TT / FF, shift | met | +28.8 / +19.7 / +6.9 ps | +23.6 / +16.5 / +7.5 ps |
| hold buffers, by cause | under 8% of cell area | 2.23%: scan 1.80, macro pins 0.25, cross-domain 0.03, other 0.16 | 2.24%: scan 1.87, macro pins 0.18, cross-domain 0.02, other 0.17 |
| scan chains | 8 within 10%, lockups | 1,101 to 1,104 flops (0.27%) | 1,230 to 1,233 flops (0.24%) |
| skew, clk_dp at SS / TT / FF, macro pins included | 80 ps | 35.1 / 22.3 / 18.8 ps | 47.5 / 36.2 / 29.2 ps |
| insertion of clk_dp and clk_lb, match | 350 ps, 40 ps | 341.2 ps, 4.7 ps | 339.7 ps, 6.9 ps |
| SLVT share | at most 25% | 15.2% | 16.6% |
| starting utilization | 53% | 52.78% (55.88% at the end) | 52.74% (56.09% at the end) |
| routing layers | M1 to M7 | M2 to M7, 0 DRC | M2 to M7, 0 DRC |
| static IR drop | 3% a rail | 1.68% | 1.81% |
| port hold at FF (func / shift, worst interface) | met | DAC output +15.2 / +12.8 ps | DAC output +16.7 / +13.6 ps |
| coverage, lines / branches | 90% | 98.9% / 97.4% | 98.9% / 97.4% |
| mutants, all / control | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | 28 of 30, 16 of 20 |
| size | about 65,500 cells at three taps (corrected plan) | 60,669 logic cells | 65,274 logic cells |

Power at the workload (`test=workload`, TT, sign-off's power check), against the project's own goal of 15% under
release 1.1 (mW):

| figure | `spurwing_dpd` 1.1 | `spurwing_dpd` 1.2 | `spurwing_dpd_m3` 1.1 | `spurwing_dpd_m3` 1.2 |
|---|---|---|---|---|
| total (goal) | 82.25 | 57.98 (69.9) | 95.96 | 68.54 (81.5) |
| internal / switching / leakage | 48.56 / 11.39 / 1.30 | 24.50 / 11.18 / 1.31 | 57.35 / 13.00 / 1.61 | 30.09 / 12.85 / 1.59 |
| clock / sequential / combinational | 5.08 / 13.38 / 11.60 | 4.63 / 13.40 / 11.56 | 5.69 / 15.31 / 13.28 | 5.58 / 15.28 / 13.10 |
| macro, with the fixed 21 and 24 mW of the configuration | 52.19 | 28.39 | 61.68 | 34.58 |

Every figure of release 1.2 comes from its verdict runs at acd348c (`runs/signoff.csv`, `runs/hold_report.txt`,
`runs/hold_report_m3.txt`, `make own-checks` in the same runs); those of release 1.1 from the run record "Power at the
workload, release 1.1". Figures that `signoff` marks as estimates rest on typical-only SRAM models: every path, power
and IR figure that touches a macro, the macro power and its saving above, and the worst hold at FF of the released
level (an SRAM write-data pin) among them.

A whole `make signoff` of one level takes 35 to 45 minutes on 4 threads a tool and needs about 27 GB: used memory rose
from 0.9 to 27.7 GB during the derivative's run, sampled every 5 s with nothing else on the machine. Two whole
sign-offs side by side do not fit in 47 GB, so run one level at a time.

Closed since release 1.1:

- Macro clock gates: every SRAM clock pin runs only in its macro's access cycles, which lowered power at the workload
  by 29% on both levels with every target kept. Register gating is left as the next lever (about 7 mW at depth two).
- Spare cells: 51 and 56 clusters of 18 cells, every point of the core within 16 um of one, listed as a hand-off view.
- A round of the ECO ends with its hold repair, so a resized hold buffer can no longer undo it, and its margin and
  floor are 8 and 7 ps.
- DAC output hold is counted from the mean clock arrival, as the neighbour sees it, in the hold report and the flow
  (run record "DAC output hold"); sign-off reads those ports 14 to 16 ps higher at FF.
- The frame rule while the loopback toggle stands still is in the interface document, and a unit test of the frame
  timer catches mutant 21.

Open, and noticed:

- `signoff run --release` passed on the released level (29 passed, record within 2%) and was not run on the
  derivative, and `make signoff` from a clean checkout of the release commit itself was not run, for lack of time.
  The verdict runs were made from a clean checkout of acd348c.
- The ECO's floor of 7 ps keeps only 0.2 ps over the largest loss between the flow and sign-off now measured (6.8 ps
  at a covariance write-data pin of the derivative's first release 1.2 layout, run record "Hold repair at its
  cause"); 2 ps would need a floor of 9 ps and new layouts of both levels. The released level's verdict layout reads
  +6.9 ps at sign-off against the flow's +8.3 ps.
- The derivative's draw leaves 21 (caught by the frame timer's unit test), 22 and 105 (too-wide gate enables, caught
  by the trainer unit test's covariance clock check), 96, 97 and 103; the released level's 94, 96 and 97 (run record
  "Surviving mutants and a loop delay of zero"). Only the covariance files' gates have a check of their own that
  sees an enable that is too wide.
- Equivalence of the gated RTL with release 1.1 is refused at exactly the gated macro clock pins, as it must be, and a
  check at the ports with the SRAMs modelled was not decided (run record "Equivalence of release 1.2 against release
  1.1"); the function at the ports rests on the locked bench at both depths.
- Skew of clk_dp rose to 35.1 and 47.5 ps at SS, within 80 ps. The clock tree check now counts the macro clock pins,
  which the gated macros reach 4 to 16 ps before the registers' mean; the rest was not traced.
- The bench's CPU time at three taps was 39.4 to 44 s in runs that shared the machine, against the 40 s above which
  sign-off notes that gate-level runs and mutants slow down.
- CI passed `.ci/run` on a clean clone at 8a7632b in 21 min 6 s while a sign-off run shared the machine, just over the
  aim of 20 minutes.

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
| `designs/` | the derivative's design description (the released level's is `design.json`) |
| `tb/` | the self-checking top-level testbench, the clock gate check and the SRAM models |
| `model/` | the bit-exact Python reference model and the vector generator |
| `tests/` | unit tests, generated vectors (`tests/cases/`), bad inputs for the project's own checks |
| `constraints/` | `func.sdc`, `shift.sdc` and the converter edge's pin order file |
| `flow/` | one Tcl script a layout stage, with its settings, and the hand-off views |
| `scripts/` | the floorplan check, the project's own sign-off checks, the hold report and the view and pin order checks |
| `signoff/` | the sign-off configuration of each level, the locked limits and the pending list (empty) |
| `runs/` | the run table, the sign-off figures and the records of runs that decided something |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The project needs the `signoff` command (the sign-off), Verilator, OpenROAD, KLayout, ImageMagick for the picture,
Python 3.11 or newer with NumPy, and the four tools listed in `tools/README.rst`. `build/` holds every generated file.

Every target builds the released level `spurwing_dpd` by default, and the derivative with `LEVEL=spurwing_dpd_m3`
(for instance `make signoff LEVEL=spurwing_dpd_m3`). Each level has its own folder under `build/`.

| command | what it does |
|---|---|
| `make ci` | the landing test (`.ci/run` calls it): for both levels side by side, `signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement, equivalence of the placed netlist, `signoff run --early` and the floorplan check, with the unit tests beside them |
| `make unit-tests` | the reference model's self-test, the data path and the ring node in two and four states, the trainer at three taps (prints `FIGURE rls_update_cycles_3taps`, fails above 128), the capture, the register file and the frame timer; logs in `build/unit/` |
| `make synth`, `make place`, `make finish` | synthesis, the layout through detailed placement, and every stage to GDS; a stage is redone when the content of its inputs changes |
| `make signoff` | every stage to GDS, the whole sign-off with its figures recorded, the project's own checks, the four-state reset check, the hand-off views, their check and the hold report |
| `make own-checks`, `make check-floorplan` | the project's own sign-off checks, and the floorplan and scan check |
| `make handoff`, `make check-views`, `make hold-report`, `make worst-paths`, `make check-pin-order` | the views, their check against the layout, the hold report, the worst paths by unit, the pin order against the DEF |
| `make test-floorplan`, `make test-own-checks`, `make test-views`, `make test-hold-report`, `make test-pin-order`, `make test-xcheck` | each check of the project's own on its bad inputs, where it must fail |
| `make final-picture` | the picture of the routed layout |
