Release 1.0
===========

``signoff run signoff/spurwing_dpd.toml --release --out build/signoff/release`` ran on the layout of the verdict run
(run record "Sign-off verdict"), in the same clean checkout, moved to commit 513a8c3, whose changes since 35b93c6 touch
only unit tests, documents, run records and the picture step. It took 28 min 27 s, and compared its figures with those
that the verdict run had recorded::

    PASS  bench        13 of 13 items passed, 166 s
    PASS  coverage     3 of 3 items passed, 255 s
    PASS  mutants      2 of 2 items passed, 991 s
    PASS  slack        36 of 36 items passed, 456 s
    PASS  drc          3 of 3 items passed, 1018 s
    PASS  ir           2 of 2 items passed, 1302 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=9689.3 wire_length_um=3.7853e+05 power_mw=82.264 period_ns=0.941 setup_slack_ns=0.0313
    SIGNOFF PASS spurwing_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At a release only the design's own bench counts for coverage and mutants, so the clock gate bench's catch of mutant 28
is left out. The release count is 29 of 30 mutants over all modules and 17 of 20 in control logic, against bars of 26
and 14, with 98.8% of lines and 97.0% of branches covered. Every figure lies within 2% of the verdict run's
(``runs/signoff.csv``), and the pending list is empty.

The project's own checks, the four-state reset check, the view check and the hold report of the verdict run stand for
this layout, which the release run did not change. The pin order check was run once more on its DEF and passed::

    PASS build/spurwing_dpd/layout/final.def gives the specification's order
    south: 198 pins on M5, pitch 0.912 to 0.960 um (mean 0.920), from 1.548 to 182.700 um
    west: 11 pins on M4, pitch 2.160 to 2.160 um (mean 2.160), from 29.340 to 50.940 um
    east: 9 pins on M4, pitch 2.160 to 2.160 um (mean 2.160), from 34.284 to 51.564 um
    pin order: PASS

The bad-input tests of the project's own checks ran on this layout and passed: the floorplan check (2 of 2), the own
checks (18 of 18), the view check (6 of 6), the hold report (14 of 14) and the pin order check (4 of 4), each failing
where it must. The floorplan and own-check tests first failed to start, because the make variable that runs the
layout tool held an environment setting that a shell variable cannot carry. It now runs through ``env``.

The release is the commit whose README says release 1.0. ``make signoff`` was run from a clean clone of commit
1ca7cfe, the first with that README, with an empty ``build/``, and rebuilt every result in 40 min 30 s::

    SIGNOFF PASS spurwing_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 7 passed, 0 failed
    XCHECK PASS
    check views: PASS
    hold report: build/spurwing_dpd/handoff/hold_report.txt, worst hold slack +1.4 ps, hold buffers 2.25%

Its ``final.def`` equals the verdict run's byte for byte, the figures that it recorded left ``runs/signoff.csv``
unchanged, and its hold report equals the one committed in ``runs/``. CI (``.ci/run`` with no ``HOME``) passed on a
fresh clone of the same commit in 10 min 57 s.

Not checked
-----------

The sign-off command's own notes: the DRC deck ran on 46 of 228 windows, LVS traced metal to the cells' pins with no
device extraction, equivalence compared the outputs with ``scan_en`` at 0, and in the RTL check 1,130 of 27,309 compare
points rest on 20,000 random cycles rather than a proof. Power and IR drop rest on the SRAMs' Liberty power.
