# Spurwing-DPD

Spurwing-DPD is the two-band digital predistortion and band-stitching engine of one RF DAC channel, on ASAP7 at
1.0625 GHz. Two 16-bit I/Q baseband bands are delayed, shifted by their own NCOs and summed into one composite. A
lookup-table memory polynomial (odd orders 1, 3 and 5) predistorts the composite and drives the DAC. An RLS trainer
compares captured DAC samples with the loopback from the power amplifier, refills the shadow tables and swaps them in
at a frame boundary. A byte-wide register ring configures the engine. The block is one flat level, `spurwing_dpd`,
with clocks clk_dp, clk_lb and clk_ring plus scan, signed off in a functional and a scan-shift mode at SS, TT and FF.

![routed layout](doc/layout.png)

The routed layout of the verdict run (RTL 1bb1cc4, commit 35b93c6, memory depth two with nine SRAM macros): table
macros in the centre above the tap multipliers, capture and covariance macros flush with the north edge, converter
pins on the south edge. The die is 184.248 x 115.830 um. The picture comes from `make final-picture`, scaled to 1000
pixels.

## Status

**Release 1.0.** The block is signed off. The whole sign-off run of `make signoff` from a clean checkout at commit
35b93c6 ended in `SIGNOFF PASS spurwing_dpd: 28 passed`, and the project's own checks (7 of 7), the four-state reset
check and the view check passed on the same layout (run record "Sign-off verdict"). The release run, `signoff run
--release` on that layout, ended in `SIGNOFF PASS` as well, and `make signoff` from a clean checkout of the first
commit with this README (1ca7cfe) rebuilt every result equal to the verdict run's (run record "Release 1.0"). The RTL
is frozen at 1bb1cc4 (the plan, section "RTL freeze").

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| latency, band pins to DAC pins | at most 18 cycles | 16 cycles, spread 0 | verdict run, 35b93c6 |
| throughput | 1 sample a clk_dp cycle | 1.0 | verdict run, 35b93c6 |
| RLS update interval | at most 128 cycles at three taps | 120 at three taps (trainer unit test), 76 at two (bench) | unit tests in CI; verdict run |
| setup at SS with OCV | met | +31.3 ps (func) | verdict run, 35b93c6 |
| hold at SS, TT, FF, both modes | met | +18.9 / +15.0 / +2.5 ps func, +9.2 / +6.3 / +1.9 ps shift | verdict run, 35b93c6 |
| hold buffers, by cause | under 8% of cell area | 2.25% (3,471): scan 1.78, macro pins 0.30, cross-domain 0.02, other 0.15 | hold report, verdict run |
| scan chains | 8 within 10%, lockups | 1,101 to 1,104 flops, spread 0.27%, a lockup at every domain change | own checks, verdict run |
| skew in each domain | 80 ps | clk_dp 26.6 / 20.7 / 18.2 ps at SS / TT / FF, clk_lb 11.7 ps at SS | own checks, verdict run |
| insertion of clk_dp and clk_lb, match | 350 ps, 40 ps | 338.9 ps at SS (latest SRAM clock pin), means 4.5 ps apart | own checks, verdict run |
| SLVT share | at most 25% | 13.6% | own checks, verdict run |
| outline, starting utilization | 1.6:1, 53% | 184.248 x 115.830 um, 52.87% at the start, 55.6% at the end | floorplan check, verdict run |
| routing layers | M1 to M7 | signals M2 to M7, 0 router and 0 DRC violations | verdict run, 35b93c6 |
| static IR drop | 3% a rail | 2.61% at 82.3 mW | verdict run, 35b93c6 |
| clock-pin slew at TT (kit) | 60 ps | 23.6 ps | verdict run, 35b93c6 |
| port hold at FF, converter interfaces | met | band A +30.7, band B +31.1, loopback +26.2, DAC +40.8 ps (func) | hold report, verdict run |
| equivalence, RTL, gate-level simulation, crossings | pass | pass | verdict run, 35b93c6 |
| bench, coverage, mutants | pass | 98.8% lines, 97.0% branches, mutants 30 of 30 and 17 of 20 (29 of 30 at the release, which counts the design's own bench alone) | verdict and release runs |
| size | about 50,000 cells | 61,281 synthesized cells (68,402 placed) | verdict run, 35b93c6 |

Figures that `signoff` marks as estimates rest on typical-only SRAM models: every path, power and IR figure that
touches a macro, the worst hold at FF in function mode (an SRAM write-data pin) among them.

Closed since the third whole run:

- The outline is fixed at the freeze, and the floorplan check holds the die and core to it.
- Hold repair pads only the ends under its margin, and the ECO repeats its rounds to a margin set from a measured
  comparison with sign-off (run record "Hold repair at its cause"). Hold buffers fell from 3.78% to 2.25%.
- Every SRAM clock pin has a BUFx12, which brought the insertion within 350 ps.
- The unit tests run in CI, and a bench case trains at a loop delay of zero.
- A clock gate check catches the last survivor of the mutant draw over all modules.
- `make signoff` builds the hand-off views, their check and the hold report.

Open, and noticed:

- The block is about 20% over the planned 50,000 cells, mostly in the trainer, and is built at a memory depth of two
  taps with nine SRAMs, not three taps and eleven (the plan, section "Memory depth").
- Hold at FF has 1.9 ps of margin by sign-off, on the scan input of chain 7. In shift mode the flow reads port paths up
  to 7.2 ps better than a session of one corner does, so it does not repair them to its own margin.
- Mutants 94 and 96 are caught only by unit tests, which the sign-off mutant count does not run, and mutant 97 changes
  no value that any test can see (run record "Surviving mutants and a loop delay of zero").
- The timing models cover the functional mode only, so shift mode must be timed flat at the chip.
- The comparison of the flow's slack with sign-off's was made on one layout and checked once more on the verdict run.

## Hand-off

`make signoff` writes the hand-off views to `build/spurwing_dpd/handoff/` from the final routed database: the merged
GDS, the netlist (plain, and with supply pins for LVS), a LEF abstract, Liberty timing models at SS, TT and FF (each
written in a session of its own corner, from an SDC without the inputs' driving cell), SPEF at each corner, the SDC of
both modes with propagated clocks, and the hold report. The pin order of the converter edge is
`constraints/converter_edge.pins`. The integration notes give the clocks, resets, port budgets, scan hookup, supplies,
the use of each view and the known weaknesses. None of the views is committed; make rebuilds them.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan and clocking), interface, trainer specification, design review, floorplan, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench, the clock gate check and the SRAM models |
| `model/` | the bit-exact Python reference model and the vector generator |
| `tests/` | unit tests, generated vectors (`tests/cases/`), bad inputs for the project's own checks |
| `constraints/` | `func.sdc`, `shift.sdc` and the converter edge's pin order file |
| `flow/` | one Tcl script a layout stage, with its settings, and the hand-off views |
| `scripts/` | the floorplan check, the project's own sign-off checks, the hold report and the view and pin order checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list (empty) |
| `runs/` | the run table, the sign-off figures and the records of runs that decided something |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The project needs the `signoff` command (the sign-off), Verilator, OpenROAD, KLayout, ImageMagick for the picture,
Python 3.11 or newer with NumPy, and the four tools listed in `tools/README.rst`. `build/` holds every generated file.

| command | what it does |
|---|---|
| `make ci` | the landing test (`.ci/run` calls it): `signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement, equivalence of the placed netlist, `signoff run --early` and the floorplan check, with the unit tests beside them |
| `make unit-tests` | the reference model's self-test, the data path and the ring node in two and four states, the trainer at three taps (prints `FIGURE rls_update_cycles_3taps`, fails above 128), the capture and the register file; logs in `build/unit/` |
| `make synth`, `make place`, `make finish` | synthesis, the layout through detailed placement, and every stage to GDS |
| `make signoff` | every stage to GDS, the whole sign-off with its figures recorded, the project's own checks, the four-state reset check, the hand-off views, their check and the hold report |
| `make own-checks`, `make check-floorplan` | the project's own sign-off checks, and the floorplan and scan check |
| `make handoff`, `make check-views`, `make hold-report`, `make worst-paths`, `make check-pin-order` | the views, their check against the layout, the hold report, the worst paths by unit, the pin order against the DEF |
| `make test-floorplan`, `make test-own-checks`, `make test-views`, `make test-hold-report`, `make test-pin-order` | each check of the project's own on its bad inputs, where it must fail |
| `make final-picture` | the picture of the routed layout |
