Port hold in the flow
=====================

Every port budget of the block counts from the mean clock arrival at its registers. The SDC asks for it with
``at_mean_arrival``, which names as reference pin the clock pin of the register whose arrival, midway between early and
late, lies nearest that mean. The register is chosen once, from the timing of the moment that the SDC is read. Sign-off
and the hold report read the SDC in a session of one mode and corner, after the parasitics. On the release layout the
flow's finishing report read the scan input of chain 7 in shift mode at FF with 4.1 ps of hold slack, where sign-off
read 1.9 ps and the hold report 1.4 ps. The ECO repairs only ends under 3 ps in its own timing, so it left that path
as it was::

    finish: shift_FF   setup    917.8 ps at u_lb_reset_sync.sync_stage_1$_DFF_P_/D  hold      4.1 ps at u_dac_out.dac_data[31]$_SDFF_PP0_/SI

The runs below found the cause, changed the flow, and compared the port paths of the flow with those of sessions of one
corner, endpoint by endpoint, on the same layout and with the same parasitics.

Cause
-----

Behind the tree every stage opened its database and read both SDCs before it had any parasitics. The wire values were
set, and the placement estimate or the extraction loaded, only afterwards, so the SDC chose its registers on a tree
without wires. On the release layout, with the flow's extraction loaded, the register chosen for ``scan_clk``
(``u_ring_node.result_code[0][1]``) was clocked 5.8 ps after the mean at FF and 3.4 ps after it at SS. In function mode
the register of ``clk_dp`` lay 2.3 and 3.2 ps after the mean at FF and SS, that of ``clk_lb`` 1.3 and 1.7 ps, and that
of ``clk_ring`` within 0.2 ps. Function mode was therefore affected in the same way, by less.

The repair stages also hold SS and FF in one mode, so that one register serves both corners where a session of one
corner picks its own. Read on the extraction, the register that suits both corners lay within 0.64 ps of each corner's
mean (``clk_lb`` at SS), and within 0.07 ps at FF. That part still moved the port paths: the 50 registers nearest the
mean of ``scan_clk`` at FF lie within 0.011 ps of it, but their early arrivals span 1.4 ps, and an output's hold check
also depends on the clock path that the reference register shares with the register that drives the port. With the SDC
read on the extraction and both corners in one mode, the inputs at FF in shift mode still read 1.3 ps, and the outputs
up to 15 ps, away from a session of one corner.

Before the change, the flow read the port paths of the release layout as follows, against sessions of one corner with
the same extraction (slack of the flow minus slack of one corner, in ps, over every port endpoint, SS and FF from a
session of both, TT from the finishing session of three corners):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - inputs
     - outputs
   * - function
     - SS
     - -0.1 to +2.9
     - -6.8 to +7.2
   * - function
     - TT
     - -0.1 to +0.7
     - -9.4 to +5.1
   * - function
     - FF
     - -0.1 to +2.1
     - -2.4 to +3.9
   * - shift
     - SS
     - +3.5
     - -37.9 to +36.8
   * - shift
     - TT
     - +4.6
     - -5.6 to +26.8
   * - shift
     - FF
     - +6.8
     - -18.2 to +19.4

Fix
---

``flow/open_scenes.tcl`` now opens a stage in two steps. ``open_layout`` reads the database with the wire values,
layers and barred cells, and ``read_constraints`` loads the stage's parasitics, reads the SDCs and loads the parasitics
again. Tree repair reads the constraints on the placement estimate, and global routing on the estimate of its own
routes, after the route, which still weighs nets on the constraints read before it. The ECO reads them on its
extraction at the start and after every round, because each round's wires move the clock arrivals a little, and
finishing reads them on its extraction.

A stage that repairs or reports timing sets ``mode_per_corner``, and each scene then has a mode of its own, named as the
scene (``func_SS``, ``shift_FF`` and so on). While one mode's SDC is read, the clocks of every other mode are kept
ideal. An ideal clock reaches every register at once, so those scenes take no part in the choice, and each corner gets
the register that a session of that corner alone picks. The clock tree, the detailed routing and the hand-off views
keep one mode for all corners. The clock-tree stage, rerun on the release's placed database, printed the same lines as
in the release run, and the hand-off SDCs written from the release layout were identical to the released ones.

The SDC files are unchanged and stay right for sign-off's sessions of one corner, since the change lies only in when
and in which mode the flow reads them. ``scripts/endpoint_slack.tcl`` opens its layout in the same way, writes the start
point of each path, and with ``SLACK_PATHS=ports`` lists the paths from the inputs and to the outputs alone.

Reading the constraints takes longer, because each SDC is read once a corner and each choice runs over every scene. On
this block it took 52 s against 26 s for the two corners of the repair stages. The replay below took 172 s for tree
repair, 176 s for global routing, 126 s for an ECO of one round and 174 s for finishing.

Results
-------

On the release layout, with the flow's extraction in every session, the flow after the change agrees with sessions of
one corner on every port endpoint, setup and hold, at SS, TT and FF (454 hold and 460 setup endpoints a corner, equal to
the 0.01 ps of the tables). The other endpoints under 40 ps read the same before and after, in the session of SS and FF.
The worst port paths (hold slack in ps):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - port path
     - one corner
     - flow before
     - flow after
   * - function SS
     - ``lb_data[86]`` to ``u_capture.lb_port_data[86]``
     - +15.8
     - +17.4
     - +15.8
   * - function SS
     - ``band_a_data[31]`` to ``u_band_a.line_data[0][31]``
     - +27.2
     - +30.1
     - +27.2
   * - function SS
     - ``ring_out_data[3]``
     - +71.8
     - +72.1
     - +71.8
   * - function TT
     - ``lb_data[86]`` to ``u_capture.lb_port_data[86]``
     - +23.4
     - +24.1
     - +23.4
   * - function TT
     - ``ring_out_data[3]``
     - +47.8
     - +47.9
     - +47.8
   * - function FF
     - ``lb_data[86]`` to ``u_capture.lb_port_data[86]``
     - +26.4
     - +27.7
     - +26.4
   * - function FF
     - ``band_a_data[0]`` to ``u_band_a.line_data[0][0]``
     - +31.2
     - +33.3
     - +31.2
   * - function FF
     - ``ring_out_data[3]``
     - +33.0
     - +33.1
     - +33.0
   * - shift SS
     - ``scan_in[7]`` to ``u_dac_out.dac_data[31]`` SI
     - +11.7
     - +15.2
     - +11.7
   * - shift SS
     - ``lb_data[86]`` to ``u_capture.lb_port_data[86]``
     - +12.2
     - +15.8
     - +12.2
   * - shift SS
     - ``ring_out_data[3]``
     - +41.0
     - +71.9
     - +41.0
   * - shift TT
     - ``scan_in[7]`` to ``u_dac_out.dac_data[31]`` SI
     - +2.4
     - +7.0
     - +2.4
   * - shift TT
     - ``scan_in[6]`` to ``u_capture.sample_delayed[27]`` SI
     - +13.8
     - +18.4
     - +13.8
   * - shift TT
     - ``ring_out_data[3]``
     - +30.3
     - +47.9
     - +30.3
   * - shift FF
     - ``scan_in[7]`` to ``u_dac_out.dac_data[31]`` SI
     - -2.6
     - +4.1
     - -2.6
   * - shift FF
     - ``scan_in[6]`` to ``u_capture.sample_delayed[27]`` SI
     - +7.1
     - +13.9
     - +7.1
   * - shift FF
     - ``ring_out_data[3]``
     - +16.9
     - +33.0
     - +16.9

The flow's extraction reads the scan input of chain 7 at FF 4.0 ps lower than sign-off's extraction does in the same
timer, so on this layout the changed flow sees a miss of 2.6 ps where sign-off sees 1.9 ps of slack.

Two trial layouts were built with the changed flow from release databases, each in a build folder of its own, and judged
by sign-off's slack check (``signoff run signoff/spurwing_dpd.toml --only slack -D layout=...``). The ECO replay reran
the ECO and finishing stages on the release's ``10_detail_route.odb``. The route replay reran every stage from tree
repair to finishing on the release's ``7_clock_tree.odb``. In both, the flow's finishing session and sessions of one
corner agreed on every port endpoint to 0.01 ps. The worst port path of each scene (hold slack in ps):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - release, flow before
     - release, one corner
     - release, sign-off
     - ECO replay, flow
     - ECO replay, sign-off
     - route replay, flow
     - route replay, sign-off
   * - function SS
     - +17.4 ``lb_data[86]``
     - +15.8 ``lb_data[86]``
     - +18.9 ``lb_data[86]``
     - +15.8 ``lb_data[86]``
     - +18.9 ``lb_data[86]``
     - +28.8 ``band_a_data[9]``
     - +30.5 ``band_b_data[30]``
   * - function FF
     - +27.7 ``lb_data[86]``
     - +26.4 ``lb_data[86]``
     - +27.9 ``lb_data[86]``
     - +26.4 ``lb_data[86]``
     - +27.9 ``lb_data[86]``
     - +10.7 ``dac_valid``
     - +21.8 ``dac_valid``
   * - shift SS
     - +15.2 ``scan_in[7]``
     - +11.7 ``scan_in[7]``
     - +9.2 ``lb_data[86]``
     - +12.2 ``lb_data[86]``
     - +9.2 ``lb_data[86]``
     - +21.0 ``band_a_data[9]``
     - +22.6 ``band_b_data[30]``
   * - shift TT
     - +7.0 ``scan_in[7]``
     - +2.4 ``scan_in[7]``
     - +6.3 ``scan_in[7]``
     - +13.8 ``scan_in[6]``
     - +16.6 ``scan_in[6]``
     - +12.7 ``scan_in[6]``
     - +17.9 ``scan_in[6]``
   * - shift FF
     - +4.1 ``scan_in[7]``
     - -2.6 ``scan_in[7]``
     - +1.9 ``scan_in[7]``
     - +7.1 ``scan_in[6]``
     - +7.5 ``ring_in_data[3]``
     - +5.5 ``dac_valid``
     - +11.5 ``scan_in[6]``

The ECO replay started from the miss on ``scan_in[7]`` and added one HB1 buffer on it, the only difference from the
release's ECO (68,109 cells against 68,108). That path then read +7.5 ps in the flow and +12.0 ps at sign-off.
Sign-off's worst hold at FF became +2.5 ps in both modes, at the SRAM write-data pin that bounds function mode in the
release (an estimate), and shift TT rose from +6.3 to +15.0 ps. Setup and the other hold figures equalled the release's.

In the route replay the tree repair found 3,590 ends under its margin (3,598 in the release) and added 3,357 hold
buffers (3,414). The DAC outputs, which the old reference read 18 to 38 ps low in shift mode, carry one hold buffer
between their registers and pins, where the release had 59. The project's own count gave 3,407 hold buffers, 2.21% of the
cell area (scan 1.78, macro pins 0.30, cross-domain 0.02, other 0.10), against 3,471 and 2.25% in the release.
Sign-off's slack check passed with setup +30.8 ps and hold +0.6 ps::

    PASS  slack        36 of 36 items passed, 817 s
    figures: period_ns=0.941 setup_slack_ns=0.030804 hold_slack_ns=0.000604

That worst end is no port. It is ``u_capture.u_lb_ram_0.u_macro/wdata_in[19]`` at FF (an SRAM pin, estimate), which the
flow read at +4.8 ps. A session of the flow's timer on sign-off's extraction read +0.6 ps there, so the gap of 4.2 ps
lies in the extraction. It exceeds the 2.8 ps that set the ECO's floor of 3 ps (run record "Hold repair at its cause").

Open and not checked
--------------------

The flow and sign-off still choose their reference registers on different extractions, and sign-off with another timer.
At FF in shift mode the flow chose ``u_trainer.u_regressor.operand_z2[9]``, the hold report's session on sign-off's
extraction ``u_mixer_a.mixed_data[18]``, and sign-off ``u_trainer.u_lane0.u_multiplier.product_re[42]``. On the release
layout sign-off read the worst input ports 3.0 ps lower (``lb_data[86]`` in shift at SS) to 4.5 ps higher
(``scan_in[7]`` at FF) than the changed flow, and the output ports 7 to 54 ps higher. The cause of the output
difference between the two timers was not investigated. The ECO's margin and floor do not cover the 4.2 ps extraction
gap that the route replay showed at an SRAM pin, and they were left as they are.

The changed flow was not run from synthesis, and the placement stages, which do not read ``flow/open_scenes.tcl``, were
not rerun. Only the slack check of sign-off ran on the two trial layouts, and of the project's own checks only the hold
buffer count. The derivative level was not run. TT was compared only in the finishing session.
