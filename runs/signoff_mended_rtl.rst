Sign-off of the mended RTL
==========================

The mends of the seven RTL faults (run record "Seven RTL faults") change units that every level shares, so every
level was synthesized and laid out again from an empty ``build/``, on 4 threads a tool, and signed off with ``make
signoff``. ``spurwing_dpd_eco1`` is laid out as a whole from the mute's patched sources, in the outline of
``spurwing_dpd``, in place of the metal-only change of release 1.2's layout, whose start the mends change.

Synthesis seeds
---------------

The draws of the mended RTL at the levels' seeds left ``spurwing_dpd`` at 52.13% and ``spurwing_dpd_eco1`` at 52.40%
of starting utilization, outside the floorplan check's window of half a point around 53%. Each is built at the first
seed whose draw lies inside it (``make floorplan`` and the check's start stage at each seed):

.. list-table::
   :header-rows: 1

   * - level
     - seeds tried (starting utilization, %)
     - seed
   * - ``spurwing_dpd``
     - 0 to 11: 52.12 to 52.46; 12: 52.51; 13 to 18: 52.12 to 52.46
     - 12
   * - ``spurwing_dpd_eco1``
     - 0: 52.45; 1: 53.13; 2: 52.40; 3 to 8: 52.39 to 52.70
     - 1
   * - ``spurwing_dpd_m3``, ``spurwing_dpd_1g2``
     - 0: 52.91, 52.88
     - 0

Slew on the scan enable nets
----------------------------

The first whole run of ``spurwing_dpd_m3`` failed sign-off's electrical check::

    FAIL  electrical   11 of 13 items passed, 473 s
            fail slew/func/SS: 8 pins over; worst rebuffer5/A 0.3844 ns (at most 0.32), rebuffer103/A 0.3843 ns (at most 0.32)
            fail slew/shift/SS: 8 pins over; worst rebuffer5/A 0.3844 ns (at most 0.32), rebuffer103/A 0.3843 ns (at most 0.32)

The eight pins are one net on the scan enable tree, an HB1xp67 driving seven more across about 40 um. ``scan_en`` is
a constant under both modes' case analysis, so the flow's timer propagated no slew there and its ECO counted no pin
over the limit. With ``scan_en`` free the same layout read 415 ps at those pins. The ECO stage now counts and repairs
slew with ``scan_en`` free of the case analysis, and puts it back for timing. On the next layout its first round
resized the driver and ended with no pin over the limit, and sign-off's electrical check passed.

Latest clock arrival of ``spurwing_dpd_m3``
-------------------------------------------

The second whole run of ``spurwing_dpd_m3`` gave "SIGNOFF PASS spurwing_dpd_m3: 28 passed", but the project's clock
tree check failed::

    MISS clock_tree clk_dp insertion 359 ps at SS, against skew 80 ps, insertion 350 ps, match 40 ps

Its latest sinks, registers of the register file and the capture, hang on one branch of the tree (``clkbuf_2_0_0``,
``clkbuf_3_0_0``, both BUFx8). The tree builder reaches ``clk_dp``'s mux through two buffers, because the synthesized
mux (an OA222) takes ``clk_dp`` on two pins, and the later of the two ways is about 24 ps later than the earlier, which
the check's late arrival counts. The ECO stage now sizes up the buffers that the latest sinks share when a level sets a
target on its latest arrival (``flow/clock_insertion.tcl``); ``spurwing_dpd_m3`` sets 344 ps, since the flow's
extraction read about 4 ps more than sign-off's. Its first round made ``clkbuf_3_0_0`` a BUFx12f, which took the
latest arrival by the flow's reading from 357.1 to 341.5 ps.

Speed grade's scan clock
------------------------

On the first layout of ``spurwing_dpd_1g2``, the trim of the clock roots left ``scan_clk``'s mean 5.2 ps early at FF
against release 1.2's (the rule is 5 ps), since the one root buffer's sizes step unevenly. Its aim at the tree stage
moved 8 ps later (384.5 ps); the trim then read ``scan_clk`` at -1.3, -3.1 and -4.2 ps at SS, TT and FF, and
``clk_lb`` at +2.6, -0.8 and -2.1 ps.

Verdicts
--------

Each level's ``make signoff`` ran in the working checkout from an empty ``build/``, with the flow, RTL and
configurations of commit 6bbef61 (``spurwing_dpd_1g2``'s layout was made before that commit's change of the ECO
script, which it does not set, and its rebuild there gave a byte-identical final DEF). One whole sign-off ran at a
time.

.. list-table::
   :header-rows: 1

   * - level
     - sign-off
     - own checks
     - four-state reset, views
     - hold report
     - ``make signoff``
   * - ``spurwing_dpd``
     - SIGNOFF PASS, 28 passed
     - 7 of 7
     - PASS, PASS
     - met, +7.5 ps, hold buffers 2.26%
     - exit 0, 1,473 s
   * - ``spurwing_dpd_m3``
     - SIGNOFF PASS, 28 passed
     - 7 of 7
     - PASS, PASS
     - met, +7.0 ps, hold buffers 2.39%
     - exit 0, 1,475 s
   * - ``spurwing_dpd_eco1``
     - SIGNOFF PASS, 28 passed
     - 7 of 7
     - PASS, PASS
     - met, +6.9 ps, hold buffers 2.17%
     - exit 0, 1,744 s; locked bench on the final netlist 0 of 8 runs failed
   * - ``spurwing_dpd_1g2``
     - SIGNOFF PASS, 28 passed
     - 7 of 7
     - PASS, PASS
     - met, +9.1 ps, hold buffers 2.18%, every mean within 4.0 ps of release 1.2's
     - first run exit 2, 2,404 s: the ECO and finishing stages were rebuilt after the sign-off run (byte-identical
       final DEF, sha256 74687ea3), and the hold report then refused sign-off's parasitics as older than the layout;
       second run exit 0, 1,711 s, with the same verdict and figures

The verdict line of each whole run is "SIGNOFF PASS LEVEL: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record". Between the two runs of ``spurwing_dpd_1g2``, ``signoff run signoff/spurwing_dpd_1g2.toml --only
parasitics`` in a folder of its own gave sign-off's extraction of the same layout, on which the hold report met with
the same figures. ``make hold-loss`` on the second run read a largest loss of 5.84 ps against the floor of 9 ps.
``.ci/run`` passed on clean clones of 6bbef61 in 1,074 s and of 68c554c in 1,200 s, with the early sign-off of
``spurwing_dpd_eco1`` on its placed DEF ("SIGNOFF PARTIAL spurwing_dpd_eco1 (not signed off): 5 passed").

``signoff run signoff/LEVEL.toml --release`` on the same layouts, each in a folder of its own and one at a time, gave
"SIGNOFF PASS LEVEL: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults", with the record check 19 of
19 against ``runs/signoff.csv``, for ``spurwing_dpd_1g2`` (1,662 s), ``spurwing_dpd`` (1,036 s) and
``spurwing_dpd_eco1`` (1,130 s).

Not run: ``make signoff`` from a clean clone of a commit, the release run of ``spurwing_dpd_m3``, and the worst paths
by unit (``make worst-paths``).
