# Spurwing-DPD

Spurwing-DPD is the two-band digital predistortion and band-stitching engine of one RF DAC channel, on ASAP7 at
1.0625 GHz. Two 16-bit I/Q baseband bands are delayed, shifted by their own NCOs and summed into one composite. A
lookup-table memory polynomial (odd orders 1, 3 and 5) predistorts the composite and drives the DAC. An RLS trainer
compares captured DAC samples with the loopback from the power amplifier, refills the shadow tables and swaps them in
at a frame boundary. A byte-wide register ring configures the engine. Clocks are clk_dp, clk_lb and clk_ring plus
scan, signed off in a functional and a scan-shift mode at SS, TT and FF.

The engine is built as two flat levels from one frozen RTL (1bb1cc4). `spurwing_dpd` (release 1.0) has a memory depth
of two taps and 9 SRAM macros. `spurwing_dpd_m3` is the planned configuration, three taps and 11 macros, a wrapper
that instantiates the same engine (the plan, section "Levels").

| `spurwing_dpd`, 184.248 x 115.830 um | `spurwing_dpd_m3`, 192.672 x 121.230 um |
|---|---|
| ![spurwing_dpd](doc/layout.png) | ![spurwing_dpd_m3](doc/layout_m3.png) |

Routed layouts of the verdict runs (`make final-picture`, scaled to 1000 pixels): table macros in the centre above the
tap multipliers, capture and covariance macros flush with the north edge, converter pins on the south edge.

## Status

**Release 1.1.** Both levels are signed off. At commit 763584f, a clean clone with an empty `build/` ran
`make signoff LEVEL=spurwing_dpd_m3` and then `make signoff`. Each ended in `SIGNOFF PASS` (28 passed), and the
project's own checks (7 of 7), the four-state reset check, the view check and the hold report passed on the same
layouts. `signoff run --release` on those layouts then passed for both levels (29 passed each, record within 2%).
The run record "Release 1.1" gives the verdict lines. `make signoff` from a clean checkout of this release commit was
not run, for lack of time; the commits after 763584f change only documents, run records, a comment in the flow's
settings and the unit names of `make worst-paths`.

| target (specification) | limit | `spurwing_dpd` | `spurwing_dpd_m3` |
|---|---|---|---|
| latency, band pins to DAC pins | at most 18 cycles, spread 0 | 16, spread 0 | 16, spread 0 |
| throughput | 1 sample a clk_dp cycle | 1.0 | 1.0 |
| RLS update interval | at most 128 cycles at three taps | 76 at two taps (bench) | 120 (bench) |
| setup at SS with OCV | met | +30.8 ps | +35.1 ps |
| hold at SS / TT / FF, func | met | +24.9 / +15.3 / +4.8 ps | +20.4 / +15.1 / +4.6 ps |
| hold at SS / TT / FF, shift | met | +22.6 / +15.3 / +4.8 ps | +20.9 / +15.1 / +4.6 ps |
| hold buffers, by cause | under 8% of cell area | 2.21%: scan 1.78, macro pins 0.30, cross-domain 0.02, other 0.10 | 2.39%: scan 1.86, macro pins 0.37, cross-domain 0.02, other 0.14 |
| scan chains | 8 within 10%, lockups | 1,101 to 1,104 flops (0.27%) | 1,230 to 1,233 flops (0.24%) |
| skew, clk_dp at SS / TT / FF | 80 ps | 25.6 / 19.8 / 17.3 ps | 25.1 / 21.0 / 19.3 ps |
| insertion of clk_dp and clk_lb, match | 350 ps, 40 ps | 337.8 ps, 4.2 ps | 331.9 ps, 3.5 ps |
| SLVT share | at most 25% | 13.6% | 20.4% |
| starting utilization | 53% | 52.87% (55.62% at the end) | 52.82% (55.77% at the end) |
| routing layers | M1 to M7 | M2 to M7, 0 DRC | M2 to M7, 0 DRC |
| static IR drop | 3% a rail | 2.61% at 82.2 mW | 2.75% at 96.0 mW |
| port hold at FF (func / shift, worst interface) | met | DAC output +7.3 / +11.9 ps | DAC output +6.6 / +6.1 ps |
| coverage, lines / branches | 90% | 98.9% / 97.4% | 98.9% / 97.4% |
| mutants, all / control | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | 29 of 30, 16 of 20 |
| size | about 65,500 cells at three taps (corrected plan) | 61,178 logic cells | 65,483 logic cells |

Every figure comes from the verdict runs at 763584f (`runs/signoff.csv`, `runs/hold_report.txt`,
`runs/hold_report_m3.txt`); own-check figures from `make own-checks` in the same runs. Figures that `signoff` marks as
estimates rest on typical-only SRAM models: every path, power and IR figure that touches a macro, the worst hold at FF
in both levels (an SRAM write-data pin) among them.

Closed since release 1.0:

- The derivative at three taps with eleven macros, its outline from its first synthesis, and its bench at three taps.
- Port budgets in the flow count from the register that a one-corner session picks, so the flow's port-path slack equals
  a one-corner session's (run record "Port hold in the flow"). The ECO margin was restated from five layouts.
- Timing models of shift mode at SS, TT and FF, held to flat timing by the view check.
- One figure for the cross-domain hold-buffer share in the own check and the hold report.
- CI runs both levels side by side; a clean clone passed `.ci/run` at 763584f in 16 min 48 s, while a sign-off run
  shared the machine.

Open, and noticed:

- The ECO's hold floor (5 ps) equals the largest gap measured between the flow and sign-off (5.0 ps at an SRAM pin),
  so it has no allowance left (run record "Hold repair at its cause"). Raising it needs a new layout of both levels.
- Sign-off's timer reads DAC output hold paths differently from the project's sessions with the same parasitics; the
  cause was not found.
- Mutant 97 of the released level's draw gave no answer in two equivalence attempts and stays a survivor; 94 and 96 are
  caught only by unit tests. The derivative's draw leaves 21, 94, 95, 96 and 102 (run record "Surviving mutants and a
  loop delay of zero").
- The bench's CPU time at three taps was 28 to 33 s against its limit of 40 s.
- `make signoff` from a clean checkout of the release commit was not run.

## Hand-off

`make signoff` writes the hand-off views to `build/LEVEL/handoff/` from the final routed database: the merged
GDS, the netlist (plain, and with supply pins for LVS), a LEF abstract, Liberty timing models of both modes at SS, TT and FF (each
written in a session of its own corner, from an SDC without the inputs' driving cell), SPEF at each corner, the SDC of
both modes with propagated clocks, and the hold report. The pin order of the converter edge is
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
| `make unit-tests` | the reference model's self-test, the data path and the ring node in two and four states, the trainer at three taps (prints `FIGURE rls_update_cycles_3taps`, fails above 128), the capture and the register file; logs in `build/unit/` |
| `make synth`, `make place`, `make finish` | synthesis, the layout through detailed placement, and every stage to GDS; a stage is redone when the content of its inputs changes |
| `make signoff` | every stage to GDS, the whole sign-off with its figures recorded, the project's own checks, the four-state reset check, the hand-off views, their check and the hold report |
| `make own-checks`, `make check-floorplan` | the project's own sign-off checks, and the floorplan and scan check |
| `make handoff`, `make check-views`, `make hold-report`, `make worst-paths`, `make check-pin-order` | the views, their check against the layout, the hold report, the worst paths by unit, the pin order against the DEF |
| `make test-floorplan`, `make test-own-checks`, `make test-views`, `make test-hold-report`, `make test-pin-order`, `make test-xcheck` | each check of the project's own on its bad inputs, where it must fail |
| `make final-picture` | the picture of the routed layout |
