Release 1.1
===========

Both levels were built and judged from a clean clone of commit 763584f with an empty ``build/``, on 4 threads a tool.
``make finish`` and ``make finish LEVEL=spurwing_dpd_m3`` ran side by side (21 min 27 s), then ``make signoff
LEVEL=spurwing_dpd_m3`` (36 min 56 s) and ``make signoff`` (32 min 59 s), one whole sign-off at a time. Each ran
``signoff run --record``, the project's own checks, the four-state reset check, the hand-off views, the view check and
the hold report. ``signoff run --release`` followed on the same layouts for each level. The final DEF of each level was
byte-identical to that of the working tree's build of the same commit. ``make signoff`` from a clean checkout of the
release commit itself was not run.

Verdicts
--------

::

    SIGNOFF PASS spurwing_dpd_m3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 7 passed, 0 failed
    XCHECK PASS
    check views: PASS
    SIGNOFF PASS spurwing_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 7 passed, 0 failed
    XCHECK PASS
    check views: PASS

The release runs (``signoff run --release``, 32 min 29 s and 30 min 21 s)::

    SIGNOFF PASS spurwing_dpd_m3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS spurwing_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The hold reports are ``runs/hold_report.txt`` and ``runs/hold_report_m3.txt``, and the recorded figures
``runs/signoff.csv``. The released level's figures moved from release 1.0 with the port reference and the ECO margin:
setup +31.3 to +30.8 ps, worst hold +1.9 to +4.8 ps (now at an SRAM write-data pin, an estimate), hold buffers 2.25% to
2.21%.

Five worst paths
----------------

From ``make worst-paths`` on the working tree's build of the same commit, whose final DEF equals the verdict run's, with that run's sign-off parasitics (slack in ps, unit of the
endpoint).

.. list-table:: ``spurwing_dpd_m3``
   :header-rows: 1

   * - check
     - paths
   * - func SS setup
     - 35.0 u_predistorter, 35.2 u_trainer, 36.6 u_predistorter, 37.0 u_predistorter, 38.5 u_trainer
   * - func FF hold
     - 4.7 u_capture, 6.1 u_capture, 6.2 u_predistorter, 6.3 u_predistorter, 6.3 u_capture
   * - shift SS setup
     - 893.0 u_lb_reset_sync, 895.2 u_dp_reset_sync, 902.6 u_ring_reset_sync, 4422.6 scan_lockup_3_clk_lb, 4427.7 u_ring_node
   * - shift FF hold
     - 4.7 u_capture, 6.1 port, 6.1 u_capture, 6.2 u_predistorter, 6.3 u_predistorter

.. list-table:: ``spurwing_dpd``
   :header-rows: 1

   * - check
     - paths
   * - func SS setup
     - 30.8 u_trainer, 31.4 u_mixer_b, 31.5 u_trainer, 32.1 u_trainer, 32.2 u_trainer
   * - func FF hold
     - 5.5 u_capture, 5.7 u_capture, 5.8 u_capture, 6.3 u_predistorter, 6.5 u_capture
   * - shift SS setup
     - 900.5 u_lb_reset_sync, 902.5 u_ring_reset_sync, 903.0 u_dp_reset_sync, 4405.9 u_ring_node, 4456.7 u_ring_node
   * - shift FF hold
     - 5.5 u_capture, 5.7 u_capture, 5.8 u_capture, 6.3 u_predistorter, 6.5 u_capture

The worst hold of both levels and modes at FF lies on SRAM write-data pins of the loopback captures, which rest on the
typical-only SRAM model. The shift-mode setup paths start at the reset pins and the lockup latches.
