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
