Release 1.3
===========

Release 1.3 adds the DAC mute to the released level as a change of its metal layers alone, the level
``spurwing_dpd_eco1`` (plan, section "DAC mute, a metal-only change"). ``spurwing_dpd`` and ``spurwing_dpd_m3`` stay at
release 1.2.

The start
---------

Both release 1.2 layouts were laid out again from a clean clone of the release commit f18acb7 (run record "Release
1.2", section "Rebuild of the release commit"), and each equals the verdict layout at acd348c by
``scripts/layout_digest.py``. The released level's digest is committed as ``eco/spurwing_dpd_release_1_2.digest``. On
a copy of that start with one cell moved by one site, ``make test-eco-start`` gives::

    moved: _067306_
    layout digest: cells             71507  DIFFERS
    FAIL layout digest: .../start_moved_cell.def differs from ... in cells
    PASS test-eco-start: the start check stops on a layout with one cell moved

The layout tools' thread count was read from the environment (``THREADS``, default 4) and is now fixed at 4 in the
flow's settings. The rebuilt layouts show that the default was what the release used.

The change
----------

``flow/eco1_edit.tcl`` puts eleven spare cells of clusters 3 and 20 to use (doc/floorplan.rst, section "Metal-only
change") and touches 23 nets: 11 new nets, 8 nets that gain a pin and keep their wiring, and 4 that lose one (the
predistorter's valid into the OR at the DAC branch, the old read data of ``pending_data[9]`` and the tie nets of both
clusters), whose wiring is removed. Every other net (73,984) is held as special wiring while the 23 nets route on M2 to
M4. The route ended with 0 violations, and the splice found no other net changed::

    eco: 23 nets changed, 4 of them lose their wiring
    eco: 73984 nets held
    eco route: 0 violations
    splice: 12 nets rerouted and 11 added against the start
    splice: layers drawn by the change: M1 M2 M3 M4 V1 V2 V3

The 8 nets that gained a pin kept their wiring and gained a branch: of their 352 wiring statements in the start, 346
are in the changed layout as they were, and the other 6 (at most 2 a net, among them 2 of the 114 of the clock leaf)
are the segments or pin patches where a branch joins. The first route had its top layer at M4
with the register file's reset (``net1751``) and the write request's inverted register output among the nets read, and
both had wire on M5 or above, so the router drew them anew (``DRT-9675``). The change now reads the reset at the valid
branch (``net3937``, M4 and below) and the bridge's read request out of reset (``_039919_``), and no net is drawn anew.

Equivalence
-----------

The first reference for sign-off's ``equiv`` was the patched RTL synthesized as the released level is (same seed,
operators built like release 1.1). Synthesis drew the operators anew (1,348 fewer cells than release 1.2's netlist,
with 8 of 143 operators built otherwise), and ``equiv`` left 192 registers of the predistorter's gain multipliers
undecided::

    error registers: 192 of 8833 registers' next states are undecided: u_predistorter.product_ii[0][10], ...

Built like release 1.2's own choices, 135 of 143 operators followed the file and the netlist still differed by 1,348
cells. The reference is now release 1.2's synthesized netlist with the next-state logic of the 35 changed registers
(``DAC_MUTED``, ``pending_data[9]``, ``dac_valid`` and ``dac_data[0..31]``) taken from the patched synthesis
(``flow/eco1_netlist.py``: 151 cells copied, 45 cells that then drove nothing removed). Against it ``equiv`` proved
every item on the changed layout::

    pass registers: 8833 of 8833 registers' next states proved equal to the synthesised netlist
    pass clocks: 8820 of 8820 registers' clocks and edges proved equal to the synthesised netlist

A proof of that reference against the patched RTL by the project's equivalence checker (``make eco-equivalence``) was
not decided: with the hints of release 1.2's synthesis it decided none of 36,412 compare points within its budget of
3,600 s, and a second attempt with the patched synthesis's hints was stopped. The reference's function therefore rests
on sign-off's ``rtl`` check, which compares the changed layout with the patched RTL, and on the benches on both
netlists.

Verdict run of spurwing_dpd_eco1
--------------------------------

A clean clone of commit 9f2f0e1 with an empty ``build/`` ran ``make signoff LEVEL=spurwing_dpd_eco1``. It synthesized
and laid out ``spurwing_dpd`` by release 1.2's rules (4 threads a tool, with CI and a partial sign-off sharing the
machine for part of the time), checked that start against the digest, made the change and ran the whole sign-off with
``--record``, the project's own checks, the four-state reset check, the hand-off views with their check, the hold
report and the change's own checks::

    PASS layout digest: build/spurwing_dpd/layout/final.def equals eco/spurwing_dpd_release_1_2.digest
    SIGNOFF PASS spurwing_dpd_eco1: 30 passed; not applicable: antenna, levels, faults, record
    own checks: 7 passed, 0 failed
    XCHECK PASS
    check views: PASS
    hold report: build/spurwing_dpd_eco1/handoff/hold_report.txt, worst hold slack +7.6 ps, hold buffers 2.23%
    PASS test-eco-start: the start check stops on a layout with one cell moved

``record`` had no row of the level to compare with, and the run wrote its 17 figures to ``runs/signoff.csv``. The
commits after 9f2f0e1 change the patched model (the same rule written as one function), documents, run records and
make rules of reports: the bench, the RTL, the flow and the layout are those of the run.

Sign-off's frozen check against release 1.2's final layout:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - base layers, placement, ports, pins, pin order, outline
     - 0 changes each
   * - clock tree
     - 0 changes beyond the one that ``except`` allows (the mute register's clock pin)
   * - layers V4, M5, V5, M6, V6, M7
     - 0 changes each
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0, 0, 0, 0
   * - ``nets_rerouted``
     - 23 (goal at most 23)

The masks that changed are M1, V1, M2, V2, M3, V3 and M4: the change's wiring draws on M2 to M4, and its vias reach
the M1 pins of the spare cells. Equivalence passed with every register, clock, reset and macro input proved, and
``rtl`` passed its 7 items against the patched RTL. ``gatesim`` passed 20 of 20 items: the patched bench's ten runs on
the reference netlist and on the changed layout's netlist. The locked bench, unchanged, passed as an extra bench in
``coverage`` and ``mutants``.

.. list-table:: Sign-off's slack of the changed layout against release 1.2's verdict run (ps)
   :header-rows: 1

   * - check
     - release 1.2
     - ``spurwing_dpd_eco1``
   * - setup, func SS
     - +33.8
     - +33.8
   * - hold, func SS / TT / FF
     - +29.6 / +19.7 / +6.9
     - +29.6 / +19.8 / +6.9
   * - hold, shift SS / TT / FF
     - +28.8 / +19.7 / +6.9
     - +28.9 / +19.8 / +6.9
   * - output hold at FF, func / shift (DAC)
     - +30.0 / +31.0
     - +29.9 / +29.8

The worst hold at FF is still ``u_trainer.u_lane0.u_covariance.u_macro/wdata_in[63]`` at +6.9 ps, an estimate. The
block's internal paths moved by 0.1 ps at most, since no other net's wiring moved. Sign-off's output hold of the DAC in
shift mode fell by 1.2 ps (+31.0 to +29.8 ps at ``dac_data[20]``), still 23 ps over the 6.9 ps that binds; the cause
was not traced.

The change's own paths
~~~~~~~~~~~~~~~~~~~~~~

``make eco-paths`` times setup and hold through each of the eleven spare cells in use, on sign-off's parasitics, in
both modes at SS, TT and FF. The worst of them, all into ``u_reg_file.pending_data[9]`` through the new read data of
``STATUS[9]`` (``spare_20_nand2x1_1``):

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at SS / TT / FF
   * - func
     - +198.5 ps (from ``dp_addr[12]``)
     - +83.5 / +51.0 / +31.4 ps (from ``hold_freq_b[9]``)
   * - shift
     - +8985.8 ps
     - +83.5 / +51.0 / +31.4 ps

The same register read +240.7 ps of setup and +23.1 ps of hold at FF on release 1.2, so the change cost it 42 ps of
setup and gave it 8 ps of hold. The hold of the change's paths at FF, +31.4 ps in both modes, stands 24.6 ps over the
largest loss measured between the flow and sign-off (6.8 ps), and no repair stage touches them: they are judged on
sign-off's parasitics alone. The mute register's next state has +58.4 ps of hold at FF and the valid gate +59.3 ps.

Clock and ports after the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree check, with the mute register among the clk_dp sinks, gives the figures of release 1.2: clk_dp skew
35.1 / 22.3 / 18.8 ps at SS / TT / FF, insertion 341.2 ps and a match of 4.7 ps. The hold report gives the DAC
outputs +15.2 ps in function mode and +12.8 ps in shift mode at FF, counted from the mean clock arrival (184.0 ps), as
in release 1.2. Its worst hold at FF is +7.6 ps in both modes, now named at the covariance pin of sign-off's report,
where release 1.2's report named ``u_capture.u_ref_ram.u_macro/wd_in[43]`` at the same figure. In shift mode its input
ports read 1.2 to 1.6 ps more than the committed release 1.2 report (band A +32.5, band B +43.8, loopback +29.0 ps);
the mean arrival of scan_clk moved by 0.1 ps, and the rest of the cause was not traced.

Release run of spurwing_dpd_eco1
--------------------------------

In the same clone, on the verdict run's layout and with the figures that it recorded, ``signoff run
signoff/spurwing_dpd_eco1.toml --release`` gave::

    PASS  frozen       14 of 14 items passed, 685 s
    PASS  rtl          7 of 7 items passed, 2051 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS spurwing_dpd_eco1: 31 passed; not applicable: antenna, levels, faults

At a release the extra benches (the locked bench and the clock gate check) do not count for coverage and mutants,
which the patched bench met alone: lines 98.9%, branches 97.4%, mutants 29 of 30 and 17 of 20. Mutant 25 (the test
enable of a clock gate inverted) survives the patched bench alone and is caught by the clock gate check, as on the
released level.

Release run of the derivative
-----------------------------

``spurwing_dpd_m3`` was laid out from a clean clone of its release 1.2 commit f18acb7, and its digest equals that of
its verdict layout at acd348c. With the clone's sources moved to commit ed7470c, whose locked limits include those of
the new level (the derivative's sources and configuration are those of release 1.2), ``signoff run
signoff/spurwing_dpd_m3.toml --release`` on that layout gave::

    PASS  rtl          7 of 7 items passed, 3105 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=65442 ... power_mw=68.536 period_ns=0.941 setup_slack_ns=0.033594 hold_slack_ns=0.007501 ...
    SIGNOFF PASS spurwing_dpd_m3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures lie within 2% of the derivative's rows of ``runs/signoff.csv``, and they equal those of the release 1.2
verdict run.

CI
--

A clean clone of 9f2f0e1 passed ``.ci/run`` in 1,592 s (26 min 32 s), with an empty ``HOME``, while the verdict run's
layout and a partial sign-off shared the machine. The three levels run side by side with the unit tests beside them.

.. list-table::
   :header-rows: 1

   * - level
     - sources' checks (lock, design, bench, coverage, mutants)
     - then
   * - ``spurwing_dpd``
     - 928 s (bench 268 s)
     - the flow to detailed placement, equivalence of the placed netlist, ``--early``, floorplan check
   * - ``spurwing_dpd_m3``
     - 995 s (bench 275 s)
     - the same
   * - ``spurwing_dpd_eco1``
     - 1,009 s (bench 254 s, both benches), after the patch is applied to a copy
     - nothing: the level has no placement of its own

The unit tests took 20 to 339 s each. The aim of 20 minutes was missed on that shared machine. The mutants of the
three levels, which run at once, are the longest part.

A clean clone of the release commit cf4a27e passed ``.ci/run`` in 1,156 s (19 min 16 s), with the layout of the
release commit's own rebuild running beside it: the sources' checks took 652 s (``spurwing_dpd``), 693 s
(``spurwing_dpd_m3``) and 704 s (``spurwing_dpd_eco1``), and the unit tests 1 to 183 s each.

Worst paths
~~~~~~~~~~~

``make worst-paths LEVEL=spurwing_dpd_eco1`` on the verdict layout, with the flow's timer on sign-off's parasitics, one
session a mode and corner (slack in ps, unit of the endpoint):

.. list-table::
   :header-rows: 1

   * - mode and check
     - five worst
   * - func SS setup
     - 33.7 u_trainer, 34.9 u_trainer, 35.3 u_trainer, 36.0 u_mixer_a, 36.4 u_predistorter
   * - func FF hold
     - 7.6 u_trainer, 7.9 u_capture, 8.1 u_capture, 8.5 u_capture, 9.1 u_capture
   * - shift SS setup
     - 902.6 u_lb_reset_sync, 902.8 u_dp_reset_sync, 902.9 u_ring_reset_sync, 4465.5 u_ring_node, 4471.2 u_reg_bridge
   * - shift FF hold
     - 7.6 u_trainer, 7.9 u_capture, 8.1 u_capture, 8.5 u_capture, 9.1 u_capture

The worst setup is the trainer's scalar unit (``product[36]``), as in release 1.2, and the worst hold at FF is the
write data of covariance lane 0, read +7.6 ps by this timer and +6.9 ps by sign-off, an estimate. No path of the change
is among them.

Used memory, sampled every 5 s, peaked at 35.2 GB while the release run of this layout shared the machine with the
verdict run's own checks and hand-off; a whole sign-off alone needs about 27 GB.

``make spares-used`` was run again after the verdict run, at commit ee0e535, because the rule of 9f2f0e1 read the
hand-off list through a variable that was not yet set and wrote an empty list (it printed "0 cells in use, 0 left"
and did not fail). The rule now fails on a missing list and on an empty result. Again it gives::

    spares: 11 cells in use,   907 left (build/spurwing_dpd_eco1/handoff/spurwing_dpd_eco1_spares_used.txt)

Rebuild of the release commit
-----------------------------

After the release commit cf4a27e, a clean clone of that commit with an empty ``build/`` ran ``make signoff
LEVEL=spurwing_dpd_eco1`` alone on the machine but for CI in its first 19 minutes. It took 4,877 s (81 minutes) with
the synthesis and layout of ``spurwing_dpd``, the change and every check. Against the README of cf4a27e:

.. list-table::
   :header-rows: 1

   * - item
     - README
     - rebuild
   * - start against the digest
     - equal
     - ``PASS layout digest: build/spurwing_dpd/layout/final.def equals eco/spurwing_dpd_release_1_2.digest``
   * - sign-off
     - SIGNOFF PASS, 30 passed
     - ``SIGNOFF PASS spurwing_dpd_eco1: 30 passed; not applicable: antenna, levels, faults, record``; every item's
       text equal to the verdict run's but the benches' times, and ``runs/signoff.csv`` rewritten unchanged
   * - setup at SS; hold at FF, func and shift
     - +33.8 ps; +6.9 / +6.9 ps
     - +33.8 ps; +6.9 / +6.9 ps
   * - power, IR drop
     - 57.98 mW, 1.68%
     - 57.98 mW, 1.68%
   * - frozen check, goals
     - 0 cells changed, 23 nets rerouted
     - the same, 12 of 12 goals
   * - own checks, four-state check, view check
     - 7 of 7, PASS, PASS
     - 7 of 7 with figures equal to the verdict run's, XCHECK PASS, check views PASS
   * - hold report
     - ``runs/hold_report_eco1.txt``
     - equal to it
   * - start check on a moved cell, spares in use, locked bench on the changed netlist
     - PASS, 11 and 907, 8 of 8
     - PASS, 11 and 907, 8 of 8
   * - changed layout
     - 
     - ``final.def`` with the digest of the verdict run's

The list of the change's paths (``build/spurwing_dpd_eco1/eco_paths/change_paths.txt``) of the verdict run had been
cut short at its 31st line, because its rule wrote it through ``tee`` into ``head``, which closes the pipe; the
figures above come from the per-scene files, which were whole. The rebuild's list is whole and agrees with them.
