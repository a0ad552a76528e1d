Release 1.2
===========

Release 1.2 adds the macro clock gates and the spare cells to both levels (the plan, section "Power and spare cells")
and the fixes of the review of release 1.1. Two verdict runs were made. The first, in a working checkout at commit
30fe5c8, passed sign-off and the project's own checks, but a reading of its clock arrivals showed the two loopback
write clocks over the insertion limit, at pins that the project's clock tree check did not take. The flow and the
check were mended, and the second run, from a clean clone, gives the figures of the release.

Verdict run, commit acd348c
---------------------------

A clean clone of commit acd348c with an empty ``build/`` ran ``make finish`` and ``make finish
LEVEL=spurwing_dpd_m3`` side by side (17 min 30 s), then ``make signoff`` (42 min 35 s) and ``make signoff
LEVEL=spurwing_dpd_m3`` (35 min 27 s), one whole sign-off at a time, on 4 threads a tool::

    SIGNOFF PASS spurwing_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 7 passed, 0 failed
    XCHECK PASS
    check views: PASS
    hold report: build/spurwing_dpd/handoff/hold_report.txt, worst hold slack +7.6 ps, hold buffers 2.23%
    SIGNOFF PASS spurwing_dpd_m3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 7 passed, 0 failed
    XCHECK PASS
    check views: PASS
    hold report: build/spurwing_dpd_m3/handoff/hold_report.txt, worst hold slack +7.4 ps, hold buffers 2.24%

The hold reports are ``runs/hold_report.txt`` and ``runs/hold_report_m3.txt``, and the recorded figures
``runs/signoff.csv``. Sign-off's slack by mode and corner (ps):

.. list-table::
   :header-rows: 1

   * - check
     - ``spurwing_dpd``
     - ``spurwing_dpd_m3``
   * - setup, func SS / TT / FF
     - +33.8 / +243.6 / +273.6
     - +33.6 / +223.0 / +258.4
   * - hold, func SS / TT / FF
     - +29.6 / +19.7 / +6.9
     - +18.2 / +16.5 / +7.5
   * - setup, shift SS / TT / FF
     - +902.6 / +913.6 / +918.5
     - +893.2 / +907.3 / +915.1
   * - hold, shift SS / TT / FF
     - +28.8 / +19.7 / +6.9
     - +23.6 / +16.5 / +7.5

Power at the workload, in mW, against the whole runs of release 1.1 (run record "Power at the workload, release
1.1"):

.. list-table::
   :header-rows: 1

   * - figure
     - ``spurwing_dpd`` 1.1
     - ``spurwing_dpd`` 1.2
     - ``spurwing_dpd_m3`` 1.1
     - ``spurwing_dpd_m3`` 1.2
   * - ``power_mw``
     - 82.25
     - 57.98 (-29.5%)
     - 95.96
     - 68.54 (-28.6%)
   * - internal / switching / leakage
     - 48.56 / 11.39 / 1.30
     - 24.50 / 11.18 / 1.31
     - 57.35 / 13.00 / 1.61
     - 30.09 / 12.85 / 1.59
   * - clock / sequential / combinational
     - 5.08 / 13.38 / 11.60
     - 4.63 / 13.40 / 11.56
     - 5.69 / 15.31 / 13.28
     - 5.58 / 15.28 / 13.10
   * - macro, with the fixed figures of the configuration
     - 52.19
     - 28.39
     - 61.68
     - 34.58

The macro power fell by 23.8 and 27.1 mW, the figures that the record of release 1.1 expected from gating the macro
clocks; the rest moved by less than 0.5 mW, since the registers are not gated. Both goals (69.9 and 81.5 mW) are met.
The macro figures rest on the SRAMs' typical-only models and are estimates.

The five worst paths of ``make worst-paths`` on these layouts with sign-off's parasitics (slack in ps, unit of the
endpoint):

.. list-table::
   :header-rows: 1

   * - check
     - ``spurwing_dpd``
     - ``spurwing_dpd_m3``
   * - func SS setup
     - 33.7 u_trainer, 34.9 u_trainer, 35.3 u_trainer, 36.0 u_mixer_a, 36.4 u_predistorter
     - 33.3 u_mixer_a, 34.1 u_trainer, 35.0 u_trainer, 35.6 u_mixer_a, 35.8 u_mixer_a
   * - func FF hold
     - 7.6 u_capture, 7.6 u_trainer, 8.0 u_capture, 8.5 u_capture, 8.8 u_capture
     - 8.0 u_capture, 8.2 u_capture, 8.2 u_capture, 8.9 u_capture, 9.1 u_capture
   * - shift SS setup
     - 902.6 u_lb_reset_sync, 902.8 u_dp_reset_sync, 902.9 u_ring_reset_sync, 4465.6 u_ring_node, 4471.2 u_reg_bridge
     - 893.2 u_lb_reset_sync, 895.0 u_dp_reset_sync, 902.0 u_ring_reset_sync, 4464.4 u_capture, 4476.4 u_capture
   * - shift FF hold
     - 7.6 u_capture, 7.6 u_trainer, 8.0 u_capture, 8.5 u_capture, 8.8 u_capture
     - 7.4 u_mixer_b, 8.0 u_capture, 8.2 u_capture, 8.2 u_capture, 8.6 u_capture

The worst setup and hold of the clock gating checks, at the enable pins of the 13 and 15 gates (ps):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - ``spurwing_dpd`` setup / hold
     - ``spurwing_dpd_m3`` setup / hold
   * - func SS
     - +265.5 / +183.8
     - +122.9 / +191.1
   * - func TT
     - +454.3 / +110.9
     - +349.8 / +111.6
   * - func FF
     - +562.1 / +67.7
     - +479.6 / +64.7
   * - shift SS
     - +9052.8 / +191.8
     - +8910.2 / +209.6
   * - shift TT
     - +9241.6 / +129.9
     - +9137.1 / +144.4
   * - shift FF
     - +9349.4 / +94.5
     - +9266.9 / +104.5

The clock tree check, now with every macro clock pin, gave an insertion of 341.2 and 339.7 ps (match 4.7 and 6.9 ps)
and a clk_dp skew at SS of 35.1 and 47.5 ps. The loopback write clocks stand at 333.7 ps at SS on the released level
(flow's extraction). The worst hold at FF on the released level is an SRAM write-data pin, an estimate. Sign-off's
own report (``hold/func/FF`` and ``hold/shift/FF``) names ``u_trainer.u_lane0.u_covariance.u_macro/wdata_in[63]`` at
+6.9 ps, and the hold report names its own worst, ``u_capture.u_ref_ram.u_macro/wd_in[43]``, at +7.6 ps. (This
sentence named the reference capture's pin with sign-off's figure until release 1.3.)

Used memory, sampled every 5 s, rose from 0.9 GB to 27.7 GB during the derivative's run, with nothing else on the
machine, so a whole run of one level needs about 27 GB. The released level's run shared the machine with CI and rose
from 13.5 to 31.6 GB. Two whole sign-offs side by side do not fit in 47 GB.

Release run
-----------

``signoff run signoff/spurwing_dpd.toml --release`` then ran on the released level's verdict layout in the same clone
(27 minutes, its own ``--out``), with the record of that verdict run::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS spurwing_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run of the derivative and ``make signoff`` from a clean checkout of the release commit itself were not run,
for lack of time. The release commit differs from acd348c in documents, run records and the pictures only.

First verdict run, commit 30fe5c8
---------------------------------

Both levels were laid out side by side from commit 30fe5c8 in a working checkout (``make place check-floorplan
finish`` for each level, on 4 threads a tool), and then judged one whole sign-off at a time: ``make signoff`` (50 min
10 s, from 17:57) and ``make signoff LEVEL=spurwing_dpd_m3`` (39 min 43 s). Each ran ``signoff run --record``, the
project's own checks, the four-state reset check, the hand-off views, the view check and the hold report. A clean
clone of the same commit passed ``.ci/run`` in 28 min 28 s while the first of these shared the machine.

Verdicts
~~~~~~~~

::

    SIGNOFF PASS spurwing_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 7 passed, 0 failed
    XCHECK PASS
    check views: PASS
    hold report: build/spurwing_dpd/handoff/hold_report.txt, worst hold slack +9.7 ps, hold buffers 2.14%
    SIGNOFF PASS spurwing_dpd_m3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 7 passed, 0 failed
    XCHECK PASS
    check views: PASS
    hold report: build/spurwing_dpd_m3/handoff/hold_report.txt, worst hold slack +7.8 ps, hold buffers 2.23%

The hold reports are ``runs/hold_report.txt`` and ``runs/hold_report_m3.txt``, and the recorded figures
``runs/signoff.csv``. Sign-off's slack by mode and corner (ps):

.. list-table::
   :header-rows: 1

   * - check
     - ``spurwing_dpd``
     - ``spurwing_dpd_m3``
   * - setup, func SS / TT / FF
     - +36.1 / +248.0 / +278.0
     - +36.4 / +232.2 / +263.8
   * - hold, func SS / TT / FF
     - +30.5 / +19.9 / +9.7
     - +25.7 / +15.9 / +7.1
   * - setup, shift SS / TT / FF
     - +902.5 / +913.5 / +918.5
     - +900.4 / +911.6 / +917.8
   * - hold, shift SS / TT / FF
     - +28.4 / +19.9 / +9.7
     - +22.8 / +15.9 / +7.1
   * - output hold at FF, func / shift (sign-off's reference register)
     - +34.8 / +33.1
     - +33.4 / +33.3

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

Sign-off's power check, at TT on the bench's workload (``test=workload``), against the whole runs of release 1.1
(run record "Power at the workload, release 1.1"), in mW:

.. list-table::
   :header-rows: 1

   * - figure
     - ``spurwing_dpd`` 1.1
     - ``spurwing_dpd`` 1.2
     - ``spurwing_dpd_m3`` 1.1
     - ``spurwing_dpd_m3`` 1.2
   * - ``power_mw``
     - 82.25
     - 58.21 (-29.2%)
     - 95.96
     - 68.18 (-29.0%)
   * - internal / switching / leakage
     - 48.56 / 11.39 / 1.30
     - 24.70 / 11.20 / 1.30
     - 57.35 / 13.00 / 1.61
     - 29.79 / 12.81 / 1.57
   * - clock / sequential / combinational
     - 5.08 / 13.38 / 11.60
     - 4.91 / 13.42 / 11.50
     - 5.69 / 15.31 / 13.28
     - 5.33 / 15.30 / 12.97
   * - macro, with the fixed figures of the configuration
     - 52.19
     - 28.39
     - 61.68
     - 34.58

The macro power fell by 23.8 and 27.1 mW, the figures that the record of release 1.1 expected from gating the macro
clocks. The rest moved by less than 0.4 mW: the registers are not gated, and the gates with their buffers replace the
buffers that the macro clocks had. Both goals (69.9 and 81.5 mW) are met. The macro figures rest on the SRAMs'
typical-only models and are estimates. Static IR drop fell with the power, to 1.68% and 1.81%.

Five worst paths
~~~~~~~~~~~~~~~~

From ``make worst-paths`` on the same layouts with sign-off's parasitics (slack in ps, unit of the endpoint).

.. list-table:: ``spurwing_dpd``
   :header-rows: 1

   * - check
     - paths
   * - func SS setup
     - 35.4 u_predistorter, 35.6 u_trainer, 36.0 u_mixer_a, 36.1 u_predistorter, 36.3 u_trainer
   * - func FF hold
     - 9.7 u_capture, 10.3 u_capture, 10.5 u_capture, 10.6 u_capture, 10.8 u_predistorter
   * - shift SS setup
     - 902.5 u_lb_reset_sync, 902.7 u_dp_reset_sync, 902.7 u_ring_reset_sync, 4458.2 u_reg_bridge, 4476.4 u_ring_node
   * - shift FF hold
     - 9.7 u_capture, 10.3 u_capture, 10.5 u_capture, 10.6 u_capture, 10.8 u_predistorter

.. list-table:: ``spurwing_dpd_m3``
   :header-rows: 1

   * - check
     - paths
   * - func SS setup
     - 36.0 u_trainer, 36.5 u_trainer, 37.2 u_trainer, 37.3 u_trainer, 37.5 u_trainer
   * - func FF hold
     - 7.8 u_capture, 8.3 u_trainer, 8.4 u_trainer, 8.6 u_trainer, 9.2 u_trainer
   * - shift SS setup
     - 900.4 u_lb_reset_sync, 902.7 u_ring_reset_sync, 903.2 u_dp_reset_sync, 4354.3 u_ring_node, 4424.0 u_ring_node
   * - shift FF hold
     - 7.8 u_capture, 8.3 u_trainer, 8.4 u_trainer, 8.6 u_trainer, 8.8 u_capture

The worst hold at FF is an SRAM write-data pin on both levels (``u_capture.u_lb_ram_1.u_macro/wdata_in[23]`` and
``u_engine.u_capture.u_ref_ram.u_macro/wd_in[48]``), an estimate. The timer of these sessions reads it 0.7 ps higher
than sign-off on the derivative (+7.8 against +7.1 ps).

Clock gating checks
~~~~~~~~~~~~~~~~~~~

The worst setup and hold at the enable pins of the clock gates (13 at depth two, 15 at depth three), in both modes at
every corner, from the same sessions (ps):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - ``spurwing_dpd`` setup / hold
     - ``spurwing_dpd_m3`` setup / hold
   * - func SS
     - +173.9 / +187.9
     - +149.6 / +173.3
   * - func TT
     - +381.6 / +113.4
     - +371.0 / +99.1
   * - func FF
     - +500.6 / +71.3
     - +495.8 / +57.7
   * - shift SS
     - +8961.2 / +191.9
     - +8936.9 / +211.8
   * - shift TT
     - +9168.9 / +132.0
     - +9158.3 / +145.1
   * - shift FF
     - +9287.9 / +98.1
     - +9283.1 / +106.9

The worst setup lies at the trainer's own gate on the released level and at a covariance read gate on the derivative,
and the worst hold at the loopback write gate or a covariance write gate.

Memory
~~~~~~

Used memory was sampled every 5 s. During the derivative's ``make signoff`` it rose from 4.9 GB to 27.0 GB (at 8.8 minutes into
the run), so a whole run of one level needs at most about 22 GB. Timing sessions of up to 7.5 GB of another analysis
ran on the machine at times during that run, so the run's own peak may be lower. The released level's run shared the machine with CI for its first half and
peaked at 26.6 GB in all, which gives no figure of its own. Two whole sign-offs side by side do not fit in 47 GB.

Insertion at the loopback write clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock gate of the loopback write clocks serves both loopback captures. The clock tree stage hung it, as every macro
clock gate, one level above the leaf buffer nearest one of its macros (54 um away on the released level) and made it
drive a BUFx12 at each pin. At SS the two write clock pins were clocked at 353.7 and 355.1 ps on the released level and
about 369 ps on the derivative, 26 to 40 ps after the clk_lb registers, over the limit of 350 ps (release 1.1: 329.5
ps, with the gate a sink of the tree that drives both pins itself). The project's clock tree check took the sinks from
the timer's register list, which leaves out the register files' write clock pins, so it saw 9 of the 13 macro clock
pins and passed. Sign-off does not measure insertion.

The check now adds every macro clock pin by name and fails when one of them has no arrival on the clocks checked. On
the released level's layout of this run it fails::

    MISS clock_tree clk_lb insertion 355 ps at SS, against skew 80 ps, insertion 350 ps, match 40 ps, on the extracted by sign-off in build/signoff/spurwing_dpd/parasitics/SS.spef
    clock targets: FAIL

The clock tree stage now leaves a gate of several macros on the tree as release 1.1 had it, and takes off only the
gates of one macro, whose pins arrived 6 to 13 ps (released level) and 15 to 26 ps (derivative) before the mean of the
clk_dp registers at SS. A ``signoff run --release`` that had started on the released level's layout was stopped.

Rebuild of the release commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 was rebuilt from a clean checkout of its release commit f18acb7, with ``make signoff`` and then ``make
signoff LEVEL=spurwing_dpd_m3``, one at a time (31.5 and 29.7 minutes with their layouts). Both runs gave every figure
of the release 1.2 README (setup +33.8 and +33.6 ps, hold at FF +6.9 and +7.5 ps, power 57.98 and 68.54 mW), the
project's own checks 7 of 7, XCHECK PASS, check views PASS, and hold reports equal to the committed
``runs/hold_report.txt`` and ``runs/hold_report_m3.txt``. Sign-off failed one item on each level, the lock, because the
limits of ``spurwing_dpd_eco1`` joined the locked files after release 1.2; copying them into the project mends it
(commit 5bdadcb, after which ``signoff lock`` passes).

The layouts of both levels were also laid out again from a clean clone of f18acb7, side by side on 4 threads each
(``make finish``). ``scripts/layout_digest.py`` gives each of them exactly the digest of the verdict layout at acd348c
(cells, fill, pins, blockages, vias, supply and signal wiring), so the layout repeats from the release commit. The
released level's digest is committed as ``eco/spurwing_dpd_release_1_2.digest``, the start of release 1.3's
metal-only change.
