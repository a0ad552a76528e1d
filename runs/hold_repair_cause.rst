Hold repair at its cause
========================

The layout of the third whole sign-off run (RTL 1bb1cc4, flow afb0aa6) carried 6,034 hold buffers, 3.78% of the
standard-cell area by the project's own count. Its records showed two repairs that went mostly to ends that already
met hold: 1,199 buffers behind the global routes for a few dozen failing ends, and, on the earlier layout
``layout_depth2_b``, 1,194 buffers in the ECO round for one end that missed by 1.3 ps. The runs below found the
causes, changed the flow at each, and measured the flow's slack against sign-off's on the same layout.

Padding of ends that meet the margin
------------------------------------

The global-route stage was replayed from the third run's ``8_tree_repair.odb`` in a scratch session, with the same
repair sequence, once as the flow ran it and once with the router's option that pads only the ends under the
margin. Both found the same ends::

    [INFO RSZ-0046] Found 45 endpoints with hold violations.
        final |      31 |    1199 |            0 |    +0.6% |  12.229 |   0.000 | u_trainer.u_lane0...b_sum[18]/SI
    [INFO RSZ-0046] Found 45 endpoints with hold violations.
        final |       0 |      25 |            0 |    +0.0% |   5.857 |   0.000 | u_capture.u_lb_ram_0.u_macro/wdata_in[31]

The repair counts an end as violating below the 5 ps margin, and by default also pads ends that meet the margin
narrowly, as an allowance for crosstalk. No limit of the block asks for that allowance, and sign-off does not count
crosstalk. The worst hold slack after the default repair, 12.2 ps against a margin of 5 ps, shows the padding. The
estimate itself was not the cause: between placement and the global routes the hold slack of an end at FF moved by
-0.2 ps on average, and only 9 ends came under 5 ps. The tree-repair stage, whose 3,612 buffers went to 3,589
failing ends, showed no padding.

The hold repair of every stage is now ``repair_hold``, which the tool's hook maps to a repair of the ends under the
margin alone. The margins stay as they were (15 ps behind the tree, 5 ps behind the global routes).

SRAM clock pins
---------------

Every SRAM clock pin has a buffer of its own. On the BUFx4 that it had, a 25 fF pin was clocked about 40 ps after the
registers of its tree at FF, so that its write data and address needed hold buffers, and the latest SRAM pin reached
358.6 ps of insertion at SS, against the limit of 350 ps (own clock-tree check, layout ``layout_d``). The buffer is now
a BUFx12, the size of the register leaves.

Flow against sign-off
---------------------

The flow times both modes at SS and FF in one session, on its own extraction. Sign-off times one corner a session on
its own extraction. A script of the project's (``scripts/endpoint_slack.tcl``) wrote the slack of every end under 40
ps on the third run's layout, in the flow's session and in sessions of one corner with sign-off's parasitics. For the
ends under 20 ps at FF (2,395 in func, 2,410 in shift):

.. list-table::
   :header-rows: 1

   * - comparison, sign-off side minus flow side
     - worst
     - 1st percentile
     - mean
   * - hold at FF, sign-off's parasitics against the flow's, one corner a session
     - -2.8 ps
     - -1.4 ps
     - -0.36 ps
   * - hold at FF in shift mode, one corner against both in one session
     - -7.2 ps
     - 0.0 ps
     - -0.04 ps
   * - hold at SS in shift mode, one corner against both in one session (153 ends under 60 ps)
     - -4.7 ps
     - -4.7 ps
     - -4.5 ps
   * - setup at SS, sign-off's parasitics against the flow's (10 ends under 60 ps)
     - +4.2 ps
     -
     - +6.1 ps

The 7.2 ps is a port effect. In shift mode each port budget counts from the register whose clock arrival lies nearest
the mean over the corners loaded, and that register differs between a session of SS and FF and one of FF alone. All
ports of the mode then move together, by 7.15 ps at FF (``u_ring_node.in_data[6]`` read 16.2 ps in the flow, 9.1 ps
alone and 6.6 ps with sign-off's parasitics). It touches only port paths in shift mode, which start with 15 ps of
margin behind the tree. The flow's worst hold was 6.3 ps against sign-off's 4.4 ps, and its worst setup at SS 28.9 ps
against 35.4 ps.

The ECO now repairs hold to 4 ps and starts another round while any end is under 3 ps: the worst gap in
extraction was 2.8 ps, and a round's route cost up to 0.5 ps against the repair's estimate. On the trial layout the
first round left 2.5 ps at an SRAM write-data pin and sign-off read 0.4 ps there. With the second round (one more
buffer) the flow ended at 4.1 ps and sign-off at 1.9 ps, at the scan input of chain 7, a shift-mode port path
(run record "Sign-off verdict").

On the verdict run's layout the worst figures of the flow's finishing report and of sign-off compare as follows
(ps):

.. list-table::
   :header-rows: 1

   * - scene
     - flow, setup / hold
     - sign-off, setup / hold
   * - func SS
     - +23.5 / +17.4
     - +31.3 / +18.9
   * - func TT
     - +243.5 / +14.5
     - +243.8 / +15.0
   * - func FF
     - +273.1 / +4.8
     - +273.4 / +2.5
   * - shift SS
     - +900.4 / +15.2
     - +900.5 / +9.2
   * - shift TT
     - +911.5 / +7.0
     - +911.6 / +6.3
   * - shift FF
     - +917.8 / +4.1
     - +917.8 / +1.9

Setup at SS reads 7.8 ps better in sign-off, so the flow's setup figure keeps margin in hand. Hold at FF reads 2.2 to
2.3 ps worse in sign-off, inside the 3 ps floor of the ECO. Shift-mode hold at SS reads 6.0 ps worse, the effect of
the port reference described above, on a loopback port path with 9.2 ps left.

Before and after
----------------

Hold buffers by the project's own count (``make own-check-hold_buffers``), as a share of standard-cell area, against
the limit of 8%. Slack in ps from sign-off's slack check (``--only slack,electrical``) on each layout, or from the
whole run where named.

.. list-table::
   :header-rows: 1

   * - layout
     - hold buffers
     - scan
     - macro pins
     - cross-domain
     - other
     - setup func SS
     - hold func SS / TT / FF
     - hold shift SS / TT / FF
   * - third whole run (before)
     - 3.78% (6,034)
     - 2.83
     - 0.59
     - 0.03
     - 0.34
     - +35.4
     - 29.7 / 22.2 / 4.4
     - 22.2 / 22.2 / 4.4
   * - ``layout_d``: padding off
     - 2.39% (3,628)
     - 1.77
     - 0.45
     - 0.03
     - 0.14
     - +34.8
     - 19.6 / 13.8 / 2.3
     - 10.9 / 5.1 / 2.2
   * - ``layout_e``: and BUFx12 on SRAM clocks, one ECO round
     - 2.25% (3,466)
     - 1.78
     - 0.30
     - 0.03
     - 0.15
     - +31.3
     - 18.9 / 15.0 / 0.4
     - 9.2 / 6.2 / 0.4
   * - verdict run (35b93c6): as ``layout_e``, with a second ECO round
     - 2.25% (3,471)
     - 1.78
     - 0.30
     - 0.03
     - 0.15
     - +31.3
     - 18.9 / 15.0 / 2.5
     - 9.2 / 6.3 / 1.9

Hold stays met in every scene with the 10 ps uncertainty of the constraints. The lower SS and TT hold figures are
the padding that is no longer given. The own clock-tree check on ``layout_e`` gave a ``clk_dp`` skew of 26.6 ps and
an insertion of 338.9 ps at SS (47.1 and 358.6 ps on ``layout_d``).

Not checked
-----------

The correlation was measured on the third run's layout, and checked once more by the verdict run. Shift-mode port
paths read up to 7.2 ps better in the flow than alone, and the flow does not repair them to that figure. The trial layouts were judged on slack and electrical checks only.

Flow against sign-off on the verdict layouts of both levels
-----------------------------------------------------------

The comparison above was repeated on the layouts of the verdict run of both levels, ``make signoff
LEVEL=spurwing_dpd_m3`` and then ``make signoff`` from a clean checkout at commit 763584f, both ending in ``SIGNOFF
PASS``. Both layouts were built with the changed flow: each port budget counts from the register that a session of one
corner picks (run record "Port hold in the flow"), and the ECO repairs hold to 6 ps while an end is under 5 ps. The
derivative's ECO took one round, the released level's two.

``scripts/endpoint_slack.tcl`` wrote the slack of every end under 100 ps on each layout's ``12_finish.odb``, once in the
flow's session of SS and FF on the flow's extraction (``12_finish.spef``), and once a corner in sessions of one corner
on sign-off's parasitics. Sessions of one corner on the flow's extraction read every end under 20 ps at FF and under
60 ps at SS exactly as the session of both did, so the differences below lie in the extraction alone. The last rows take
sign-off's own slack of each endpoint, from the paths that its timing check writes for each mode and corner. Hold at FF
is taken over the ends under 20 ps in either session, both modes pooled, hold and setup at SS over the ends under 60 ps
(sign-off side minus flow side, ps):

.. list-table::
   :header-rows: 1

   * - comparison
     - ``spurwing_dpd_m3``: worst / 1st percentile / mean
     - worst end
     - ``spurwing_dpd``: worst / 1st percentile / mean
     - worst end
   * - hold at FF, sign-off's parasitics (8,697 and 8,217 ends)
     - -5.9 / -2.1 / -0.39
     - ``dac_data[15]``, a port path (22.1 to 16.2)
     - -7.0 / -2.5 / -0.36
     - ``dac_data[7]``, a port path (18.7 to 11.7)
   * - the same, SRAM pins and register paths only
     - -4.2
     - ``u_engine.u_capture.u_ref_ram.u_macro/wd_in[57]``, an SRAM pin
     - -4.8
     - ``u_capture.u_lb_ram_0.u_macro/wdata_in[22]``, an SRAM pin
   * - hold at SS, sign-off's parasitics (15,732 and 14,028 ends)
     - -6.2 / -2.8 / -0.90
     - ``u_engine.u_dp_reset_sync.sync_stage_1`` (SI), other
     - -6.2 / -2.5 / -0.81
     - ``u_capture.sample_even[2]`` (SI), other
   * - setup at SS, sign-off's parasitics (266 and 416 ends)
     - +3.9 / +4.2 / +6.6
     - ``u_engine.u_trainer.u_lane0.u_multiplier.k3[33]``, other
     - +3.3 / +3.8 / +6.8
     - ``u_mixer_a.product_q_cos[27]``, other
   * - hold at FF, sign-off itself
     - -4.8 / -2.1 / -0.24
     - ``u_engine.u_capture.u_ref_ram.u_macro/wd_in[57]``, an SRAM pin (21.7 to 16.9)
     - -4.9 / -2.5 / -0.24
     - ``u_capture.u_lb_ram_0.u_macro/wdata_in[22]``, an SRAM pin (22.7 to 17.9)
   * - hold at FF, sign-off itself, ends under 10 ps (56 and 92)
     - -3.0
     - ``u_engine.u_capture.u_lb_ram_0.u_macro/wdata_in[29]``, an SRAM pin (7.6 to 4.6)
     - -4.3
     - ``u_capture.u_lb_ram_0.u_macro/wdata_in[40]``, an SRAM pin (13.7 to 9.4)

The largest losses in the flow's timer are at the DAC outputs. Sign-off itself reads every port path under 20 ps at FF
higher than the flow does (by at least 1.4 ps, 13 ps on average), so these ports carry no risk at sign-off. The cause of
the difference between the two timers at the outputs was not investigated. At register paths and SRAM pins sign-off
itself reads no end more than 0.9 ps below the flow's timer on sign-off's parasitics, and the largest losses are at the
write-data pins of the capture macros (an estimate, since the SRAM models are typical only).

The worst figures of each layout by the flow's finishing report and by sign-off (setup / hold, ps):

.. list-table::
   :header-rows: 1

   * - scene
     - ``spurwing_dpd_m3``, flow
     - ``spurwing_dpd_m3``, sign-off
     - ``spurwing_dpd``, flow
     - ``spurwing_dpd``, sign-off
   * - func SS
     - +28.3 / +16.5
     - +35.1 / +20.4
     - +24.3 / +24.0
     - +30.8 / +24.9
   * - func TT
     - +238.7 / +12.7
     - +238.2 / +15.1
     - +246.0 / +14.8
     - +245.3 / +15.3
   * - func FF
     - +267.5 / +6.5
     - +266.9 / +4.6
     - +274.3 / +6.5
     - +273.5 / +4.8
   * - shift SS
     - +892.8 / +17.5
     - +893.0 / +20.9
     - +900.4 / +21.0
     - +900.5 / +22.6
   * - shift TT
     - +906.8 / +12.7
     - +907.0 / +15.1
     - +911.5 / +12.7
     - +911.6 / +15.3
   * - shift FF
     - +915.0 / +6.5
     - +915.0 / +4.6
     - +917.8 / +6.5
     - +917.8 / +4.8

The flow's worst hold at FF is an SRAM write-data pin on both levels
(``u_engine.u_capture.u_lb_ram_1.u_macro/wdata_in[0]`` and ``u_capture.u_lb_ram_1.u_macro/wdata_in[2]``), which sign-off
reads at +6.3 and +5.6 ps. Sign-off's worst is another pin of the same kind,
``u_engine.u_capture.u_lb_ram_0.u_macro/wdata_in[29]`` (flow +7.6 ps) and ``u_capture.u_lb_ram_1.u_macro/wdata_in[15]``
(flow +6.7 ps). The worst figures of hold at SS and TT and of setup at SS read better in sign-off than in the flow.

The ECO rounds show what a round costs after its own repair. On the derivative's round and the released level's second
round, the worst end after the route read within 0.1 ps of the repair's own figure (6.53 ps). On the released level's
first round the repair left every end at 6.52 ps or more, and the extraction after the route read 4.0 ps at
``u_predistorter.g_tap[0].u_table.g_set[0].u_sram.u_macro/wd_in[20]``, which had 40.9 ps at the start of the round. The
design repair, which runs after the hold repair in each round, had resized the hold buffer ``hold8376`` (337.9 ps of
slew at SS against the limit of 320 ps) to a BUFx2, and the pin lost 36.9 ps that the hold repair had not counted. The
second round, started by the floor, resized the buffer ahead of it and brought the pin to 13.6 ps. The route replay of
the run record "Port hold in the flow", from the same routed database, lost the same 36.9 ps at that pin in its only
round and, with a floor of 3 ps, kept it at 4.0 ps.

On all five layouts compared (ps at FF, both modes, ends under 20 ps):

.. list-table::
   :header-rows: 1

   * - layout
     - ECO margin / floor
     - worst loss, sign-off's parasitics
     - the same, SRAM pins and register paths
     - worst loss, sign-off itself
     - worst hold, flow / sign-off
   * - third whole run
     - before the changes of this record
     - -2.9 (a port input, shift)
     - -2.8 (SRAM pin)
     - -2.8 (SRAM pin)
     - +6.3 / +4.4
   * - verdict run of release 1.0
     - 4 / 3
     - -4.3 (SRAM pin)
     - -4.3 (``u_capture.u_ref_ram.u_macro/wd_in[47]``)
     - -5.0 (the same pin, 8.5 to 3.5)
     - +4.1 / +1.9
   * - route replay
     - 4 / 3
     - -7.0 (``dac_data[7]``)
     - -4.8 (SRAM pin)
     - -4.9 (SRAM pin)
     - +4.0 / +0.6
   * - verdict run, ``spurwing_dpd_m3``
     - 6 / 5
     - -5.9 (``dac_data[15]``)
     - -4.2 (SRAM pin)
     - -4.8 (SRAM pin)
     - +6.5 / +4.6
   * - verdict run, ``spurwing_dpd``
     - 6 / 5
     - -7.0 (``dac_data[7]``)
     - -4.8 (SRAM pin)
     - -4.9 (SRAM pin)
     - +6.5 / +4.8

On the third run's layout the flow side is a session of one corner on the flow's extraction, because the flow's session
of that time read shift-mode port paths up to 7.2 ps away from one (figures recomputed from the same tables). The
verdict and replay layouts were read with the changed session.

The margin restated
~~~~~~~~~~~~~~~~~~~

The floor is what the ECO holds every end to, so it must cover the largest loss from the flow to sign-off. At SRAM pins
and register paths that loss was 4.8 ps in the flow's timer on sign-off's parasitics and 5.0 ps by sign-off itself, on
the write-data pins of the capture macros. Port paths lose more only in the flow's timer. Sign-off itself read no port
path under 20 ps more than 2.0 ps below the flow (``ring_in_frame`` on the verdict layout of release 1.0), and every one
higher on the layouts of the changed flow. The route of a round cost under 0.1 ps against the repair's figure, so the
1 ps between margin and floor keeps an end repaired to the margin from starting another round. A round's design repair
can take far more hold than that (36.9 ps at one pin), and the next round, started by the floor, mends it.

The floor of 5 ps equals the largest loss seen, so an end left at the floor could read 0.0 ps at sign-off. Both verdict
layouts passed with 4.6 and 4.8 ps because their rounds ended at 6.5 ps. A floor of 6 ps and a margin of 7 ps would
leave 1 ps in hand over the largest loss. At the start of the ECO 20 ends of the released level and 18 of the derivative
were under 7 ps, against 16 and 10 under 6 ps, so the cost would be a few buffers a layout. The settings were not
changed, and no layout was built with them.

Not checked: a layout built with a margin of 7 ps and a floor of 6 ps, and the cause of the difference at the output
ports between the flow's timer on sign-off's parasitics and sign-off itself. The ECO reports an end still under the
floor after its three rounds but does not stop, so the floor holds only while three rounds suffice. TT was compared only
by the worst figures.

Release 1.2 layouts
-------------------

The comparison was repeated on the layouts of release 1.2, built and judged by ``make signoff`` of each level at
commit 30fe5c8 in a working checkout, first ``spurwing_dpd`` and then ``make signoff LEVEL=spurwing_dpd_m3``. Both
ended in ``SIGNOFF PASS`` and passed the project's own checks. Both layouts were built with the ECO of
``flow/eco.tcl`` at a hold margin of 8 ps and a floor of 7 ps, in which design and setup repair come before the hold
repair of a round. Each ECO took one round: 13 hold buffers for 12 ends on ``spurwing_dpd`` (worst -4.6 ps at the
start) and 23 for 23 ends on the derivative (worst -9.3 ps). The extraction after the route read the repair's own
figure on both levels (8.77 and 8.31 ps).

The method is that of the section above. ``scripts/endpoint_slack.tcl`` wrote the slack of every end under 100 ps on
each ``12_finish.odb``, once in the flow's session of SS and FF on the flow's extraction, once a corner on the flow's
extraction, and once a corner on sign-off's parasitics. The sessions of one corner on the flow's extraction again read
every end exactly as the session of both did. Sign-off's own slack of each endpoint was taken from the paths that its
timing check wrote for each mode and corner.

The flow's sessions now restate each output's hold budget from the mean clock arrival (run record "DAC output hold"),
while sign-off counts it from the early arrival of the SDC's reference register. Port paths therefore do not compare
as they did on the five layouts above. Sign-off itself reads every DAC output under 20 ps at FF 14.9 to 18.8 ps higher
than the flow, which is that difference of reference and no slack gained in the layout. Inputs keep the SDC's
reference register in both timers. The rows of SRAM pins and register paths compare as before. Hold at FF is taken over
the ends under 20 ps in either session, both modes pooled, hold and setup at SS over the ends under 60 ps (sign-off side
minus flow side, ps):

.. list-table::
   :header-rows: 1

   * - comparison
     - ``spurwing_dpd``: worst / 1st percentile / mean
     - worst end
     - ``spurwing_dpd_m3``: worst / 1st percentile / mean
     - worst end
   * - hold at FF, sign-off's parasitics (8,074 and 8,825 ends)
     - -4.4 / -1.7 / -0.36
     - ``u_reg_bridge.ring_rdata[12]`` (D), a register path in shift mode (24.0 to 19.6)
     - -6.2 / -1.6 / -0.40
     - ``u_engine.u_trainer.u_lane0.u_covariance.u_macro/wdata_in[35]``, an SRAM pin (25.5 to 19.4)
   * - the same, SRAM pins and register paths only
     - -4.4 / -1.7 / -0.36
     - as above
     - -6.2 / -1.6 / -0.39
     - as above
   * - the same, port paths only (28 and 27 ends)
     - -2.3
     - ``dac_data[2]`` in shift mode, budget from the mean (19.0 to 16.7)
     - -3.5
     - ``scan_in[5]`` to ``u_engine.u_mixer_b.product_q_sin[21]`` (SI) (14.3 to 10.8)
   * - hold at SS, sign-off's parasitics (14,624 and 15,977 ends)
     - -4.9 / -2.7 / -0.89
     - ``u_capture.lb_port_data[8]`` (D), an input port path in shift mode (33.3 to 28.5)
     - -5.7 / -2.8 / -0.94
     - ``u_engine.u_capture.sample_even[7]`` (SI), other (60.7 to 55.0)
   * - setup at SS, sign-off's parasitics (404 and 414 ends)
     - +1.6 / +3.9 / +6.6
     - ``u_trainer.u_lane0.ceiling_hit`` (58.8 to 60.4)
     - +0.7 / +3.7 / +6.2
     - ``u_engine.u_trainer.u_lane0.ceiling_hit`` (56.2 to 56.9)
   * - hold at FF, sign-off itself (8,063 and 8,830 ends)
     - -4.9 / -1.9 / -0.28
     - ``u_trainer.u_lane0.u_covariance.u_macro/wdata_in[62]``, an SRAM pin (15.2 to 10.2)
     - -6.8 / -2.0 / -0.35
     - ``u_engine.u_trainer.u_lane0.u_covariance.u_macro/wdata_in[35]``, an SRAM pin (25.5 to 18.7)
   * - the same, SRAM pins and register paths only
     - -4.9 / -1.9 / -0.31
     - as above
     - -6.8 / -2.0 / -0.38
     - as above
   * - hold at FF, sign-off itself, ends under 10 ps (10 and 25)
     - -1.0
     - ``u_capture.u_ref_ram.u_macro/addr_in[2]``, an SRAM pin (10.9 to 9.8)
     - -2.5
     - ``u_engine.u_capture.u_lb_ram_1.u_macro/wdata_in[32]``, an SRAM pin (11.8 to 9.3)

Sign-off itself read the input port paths under 20 ps at FF from 1.7 ps lower to 5.3 ps higher than the flow.

The largest loss is on the derivative, at a write-data pin of the first lane's covariance macro, an end that the flow
left with 25.5 ps. Both extractions give the path the same cells and the same clock path. The net from the launching
register holds 9.81 fF in the flow's extraction and 8.12 fF in sign-off's, so the register and the inverter behind it
are 5.7 ps faster on sign-off's parasitics, and the macro's gated write clock arrives 0.75 ps later (func FF, ps)::

    flow's extraction
      12.17   54.63  227.71 ^ u_engine.u_trainer.u_lane0.write_data[35]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       8.79   30.37  258.08 v _079449_/Y (INVx2_ASAP7_75t_L)
                     197.22 ^ u_engine.u_trainer.u_lane0.u_covariance.u_macro/wclk (fakeregfile_64x64)
                      25.52   slack (MET)
    sign-off's parasitics
      10.48   51.27  224.61 ^ u_engine.u_trainer.u_lane0.write_data[35]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       8.79   28.04  252.65 v _079449_/Y (INVx2_ASAP7_75t_L)
                     197.97 ^ u_engine.u_trainer.u_lane0.u_covariance.u_macro/wclk (fakeregfile_64x64)
                      19.37   slack (MET)

Sign-off's own timer read the pin 0.6 ps lower again (18.7 ps). The cause of the 1.7 fF between the two extractions was
not traced. The figures at the SRAM pins are estimates, since the SRAM models are typical only.

The worst figures of each layout by the flow's finishing report and by sign-off (setup / hold, ps):

.. list-table::
   :header-rows: 1

   * - scene
     - ``spurwing_dpd``, flow
     - ``spurwing_dpd``, sign-off
     - ``spurwing_dpd_m3``, flow
     - ``spurwing_dpd_m3``, sign-off
   * - func SS
     - +28.8 / +30.9
     - +36.1 / +30.5
     - +29.3 / +29.0
     - +36.4 / +25.7
   * - func TT
     - +247.3 / +20.4
     - +248.0 / +19.9
     - +231.9 / +18.1
     - +232.2 / +15.9
   * - func FF
     - +277.3 / +8.8
     - +278.0 / +9.7
     - +264.7 / +8.3
     - +263.8 / +7.1
   * - shift SS
     - +902.4 / +25.2
     - +902.5 / +28.4
     - +900.3 / +22.2
     - +900.4 / +22.8
   * - shift TT
     - +913.5 / +16.0
     - +913.5 / +19.9
     - +911.5 / +14.4
     - +911.6 / +15.9
   * - shift FF
     - +918.5 / +8.8
     - +918.5 / +9.7
     - +917.8 / +8.3
     - +917.8 / +7.1

The flow's worst hold at FF is ``u_capture.u_lb_ram_0.u_macro/wdata_in[15]`` on ``spurwing_dpd``, which sign-off reads
at +12.0 ps, and ``u_engine.u_capture.u_ref_ram.u_macro/wd_in[48]`` on the derivative, which is also sign-off's worst
end (8.3 to 7.1 ps). Sign-off's worst on ``spurwing_dpd`` is ``u_capture.u_lb_ram_1.u_macro/wdata_in[23]`` (flow +8.8
ps). Hold at SS and TT reads lower in sign-off in function mode, by up to 3.3 ps (func SS on the derivative), and
higher in shift mode. Setup at SS reads 7.1 to 7.3 ps better in sign-off.

On all seven layouts compared (ps at FF, both modes, ends under 20 ps):

.. list-table::
   :header-rows: 1

   * - layout
     - ECO margin / floor
     - worst loss, sign-off's parasitics
     - the same, SRAM pins and register paths
     - worst loss, sign-off itself
     - worst hold, flow / sign-off
   * - third whole run
     - before the changes of this record
     - -2.9 (a port input, shift)
     - -2.8 (SRAM pin)
     - -2.8 (SRAM pin)
     - +6.3 / +4.4
   * - verdict run of release 1.0
     - 4 / 3
     - -4.3 (SRAM pin)
     - -4.3 (``u_capture.u_ref_ram.u_macro/wd_in[47]``)
     - -5.0 (the same pin, 8.5 to 3.5)
     - +4.1 / +1.9
   * - route replay
     - 4 / 3
     - -7.0 (``dac_data[7]``)
     - -4.8 (SRAM pin)
     - -4.9 (SRAM pin)
     - +4.0 / +0.6
   * - verdict run, ``spurwing_dpd_m3``
     - 6 / 5
     - -5.9 (``dac_data[15]``)
     - -4.2 (SRAM pin)
     - -4.8 (SRAM pin)
     - +6.5 / +4.6
   * - verdict run, ``spurwing_dpd``
     - 6 / 5
     - -7.0 (``dac_data[7]``)
     - -4.8 (SRAM pin)
     - -4.9 (SRAM pin)
     - +6.5 / +4.8
   * - release 1.2, ``spurwing_dpd``
     - 8 / 7
     - -4.4 (register path, shift)
     - -4.4 (``u_reg_bridge.ring_rdata[12]``)
     - -4.9 (SRAM pin, 15.2 to 10.2)
     - +8.8 / +9.7
   * - release 1.2, ``spurwing_dpd_m3``
     - 8 / 7
     - -6.2 (SRAM pin)
     - -6.2 (``u_engine.u_trainer.u_lane0.u_covariance.u_macro/wdata_in[35]``)
     - -6.8 (the same pin, 25.5 to 18.7)
     - +8.3 / +7.1

The port figures of the last two rows count each output's hold from the mean clock arrival, and those of the rows
above from the SDC's reference register.

The floor restated
~~~~~~~~~~~~~~~~~~

Over all seven layouts the largest loss from the flow to sign-off at SRAM pins and register paths is 6.2 ps in the
flow's timer on sign-off's parasitics and 6.8 ps by sign-off itself, both at the same covariance write-data pin of the
derivative of release 1.2. Up to the five earlier layouts it was 4.8 and 5.0 ps. The floor of 7 ps therefore keeps
0.2 ps over the largest loss seen, and not the 2 ps for which it was set. An end left at the floor could read about
0.2 ps at sign-off, and an end left at the margin of 8 ps about 1.2 ps. Both layouts of release 1.2 passed with 9.7 and
7.1 ps, because their ECOs left every end at 8.3 ps or more and the ends under 10 ps lost at most 2.5 ps. A floor that
keeps 2 ps over 6.8 ps would be 9 ps, with a margin of 10 ps. The settings were not changed, and no layout was built
with them.

Not checked: the cause of the 1.7 fF between the flow's and sign-off's extraction on the covariance write-data net,
and whether other nets of the covariance macros read alike. Port paths cannot be compared with the older layouts,
because the output budgets of the flow now count from the mean. Each ECO ended after one round, so these layouts do not
show what a round's design repair costs under the new order. TT was compared only by the worst figures.
