DAC output hold
===============

On the verdict layouts of release 1.1, sign-off read the hold slack of the DAC outputs (``dac_data[31:0]`` and
``dac_valid`` on ``clk_dp``, held 30 ps after the clock at the neighbour) well above the hold report, with the same
parasitics: 13 ps higher on average over the port paths under 20 ps at FF, and never less than 1.4 ps higher. The runs
below found the cause on the verdict layout of ``spurwing_dpd`` (commit 763584f), with sign-off's parasitics of each
corner, and changed the hold report.

What was run
------------

Sign-off's own timing script of function and shift mode at FF was copied into a build folder and rerun there with
OpenROAD on 4 threads, with a report of the DAC paths appended. Its table of slacks was identical to sign-off's in
function mode. In shift mode the DAC lines were identical, and one setup end named another start point at the same
slack. The project's hold session (``scripts/hold_slack.tcl``, the flow's timer, one corner a session) was run on the
same layout and reproduced the committed hold report line for line. Sessions of both timers then timed the DAC outputs
once against each of the two reference registers and once against the mean clock arrival itself. Every session had one
corner loaded.

Cause
-----

An output's budget counts from the mean clock arrival at the registers. The SDC gives it as a reference register, the
clock pin whose arrival (midway between early and late) lies nearest the mean. The two timers take that register's
arrival differently in a hold check. Sign-off's timer takes its early arrival, with no reconvergence credit. The flow's
timer takes its late arrival and removes the pessimism of the clock path that the register shares with the launching
register. Sign-off's timer takes a reference pin on the same side as the data path (early for hold), where it takes a
register's capture clock on the other side. The worst DAC path at FF in function mode, as each timer reports it
(sign-off in ns, the hold report in ps)::

    sign-off, reference u_reg_file.staged_freq_a[23]
      0.1710 ^ u_reg_file.staged_freq_a[23]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0000    0.1810   clock reconvergence pessimism
      0.0300    0.2110   output external delay
               -0.2337   data arrival time
                0.0227   slack (MET)

    hold report, reference u_trainer.u_scalar.w_im[95]
      201.0841 ^ u_trainer.u_scalar.w_im[95]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      -14.5159  196.5682   clock reconvergence pessimism
       30.0000  226.5682   output external delay
               -233.8495   data arrival time
                  7.2812   slack (MET)

The data arrival is the same within 0.14 ps, and so are the clock source (propagated), the BUFx4 driving cell on
``clk_dp`` (8.2 ps of slew at the pin), the 4 fF load, the port's own wire (0.47 ps), the 5% derates on cells and nets,
and the order of parasitics and constraints. The two sessions chose different reference registers, because the mean
itself differs by 1.0 ps between the timers (the late arc of the clock mux on ``clk_dp`` is about 1.8 ps longer in the
flow's timer). The choice moves the flow's reading, since its credit depends on the clock path that the register shares
with the DAC registers. With sign-off's register the flow's timer reads ``dac_data[24]`` at +12.3 ps in place of +7.3
ps.

The difference of each DAC path at FF splits into three parts (ps): the project's reference arrival against the mean,
the two timers on the same mean budget, and sign-off's reference arrival against the mean. The first and last are the
same for every DAC port whose launching register leaves the reference register's clock path at the same buffer.

.. list-table::
   :header-rows: 1

   * - mode at FF
     - hold report
     - sign-off
     - from the mean
     - project's reference
     - timers
     - sign-off's reference
   * - function, ``dac_data[24]``
     - +7.28
     - +22.66
     - +8.23
     - -0.95
     - +0.83
     - +13.60
   * - function, 33 ports
     - +7.28 to +18.68
     - +22.66 to +34.03
     - +8.23 to +19.63
     - -0.95
     - +0.79 to +0.85
     - +13.60
   * - shift, ``dac_data[24]``
     - +11.92
     - +22.33
     - +5.19
     - +6.73
     - +0.83
     - +16.32
   * - shift, 33 ports
     - +11.92 to +26.52
     - +22.33 to +33.70
     - +5.19 to +16.59
     - +6.73 or +9.93
     - +0.78 to +0.85
     - +16.32

Sign-off's reference part is the distance from the mean down to the early arrival of its register (171.0 against 184.6
ps in function mode). At SS sign-off reads the DAC outputs 27 ps (function) and 32 ps (shift) above the mean. The
project's part is small in function mode only because its register shares two buffers below the clock mux with the DAC
registers. In shift mode its register shares four or five, and a credit of 23.9 ps or more reads the DAC outputs 6.7 to
9.9 ps above the mean.

Which reading holds
-------------------

The neighbour's capturing register is not on the block's clock tree. Its clock is balanced to the mean arrival at the
block's registers, so no part of the tree is common to both ends, and the block's derates do not move the neighbour's
edge. The hold check that the chip will see at the converter interface is therefore the earliest data change at the
pin against the mean arrival, plus the 10 ps of uncertainty and the 30 ps that the neighbour needs. Neither timer's
reading of the SDC gives that. Sign-off puts the DAC outputs 13.6 ps (function) and 16.3 ps (shift) too high at FF,
and the hold report read them 0.95 ps too low in function mode and 6.7 to 9.9 ps too high in shift mode.

Fix
---

``scripts/hold_slack.tcl`` keeps the SDC's output budgets as it reads them. After the second load of the parasitics it
restates the minimum delay of each output that has a reference register as a delay from the clock edge, shifted by the
mean arrival that the SDC helper computes in that session, with no reference register. Every hold figure of the session
then counts the outputs from the mean, and the table gives each restated clock with its count of outputs and its mean.
``scripts/hold_report.py`` requires that line of every session and prints it under the port table. Inputs and the SDC
are unchanged.

Both timers agree on the restated budget. Sign-off's own session, restated in the same way, read ``dac_data[24]`` at
+9.06 ps in function mode and +6.02 ps in shift mode at FF, against +8.23 and +5.19 ps in the hold report. The 0.8 ps
between them is the mean (1.0 ps higher in the flow's timer) less the data arrival (0.1 ps later in the flow's timer).

Hold report before and after, on the verdict layouts with sign-off's parasitics (DAC output, worst port, ps):

.. list-table::
   :header-rows: 1

   * - level, mode
     - corner
     - before
     - after
     - sign-off
   * - ``spurwing_dpd``, function
     - SS / TT / FF
     - +60.0 / +30.4 / +7.3
     - +53.4 / +25.5 / +8.2
     - +80.7 / +45.2 / +22.7
   * - ``spurwing_dpd``, shift
     - SS / TT / FF
     - +50.2 / +23.3 / +11.9
     - +49.3 / +22.0 / +5.2
     - +80.9 / +43.4 / +22.3
   * - ``spurwing_dpd_m3``, function
     - FF
     - +6.6
     - +8.0
     - +21.9
   * - ``spurwing_dpd_m3``, shift
     - FF
     - +6.1
     - +4.8
     - +23.0

The worst port is ``dac_data[24]`` on ``spurwing_dpd`` and ``dac_data[0]`` on ``spurwing_dpd_m3`` in every row. Every
other figure of both reports is unchanged, except the worst hold of ``spurwing_dpd`` in shift mode at FF, which is now
this DAC path (+5.2 ps) in place of an SRAM write-data pin (+5.5 ps). Hold is met everywhere.

The timing models
-----------------

The models carry no port budget. Their clock-to-output arcs come from timing without derates and without the driving
cell, in one session of their own corner, so no reference register enters them. The FF models of the verdict layout were
read at 4 fF with a sharp clock edge and derated by 5% as the chip derates an instance, and held against the mean
arrival in the same frame (181.4 ps for ``clk_dp`` and 208.7 ps for ``scan_clk``, timed from the pin without the SDC's
BUFx4 on the hand-off extraction). They give ``dac_data[24]`` +8.5 ps in function mode and +5.5 ps in shift mode,
against +8.2 and +5.2 ps in the hold report. Over all DAC ports the models read 0.3 ps lower to 2.6 ps higher. That part
comes from the clock pin's driving cell and from the hand-off extraction. The models and their scripts were left as they
are.

The arrivals in the hold report count from the input of the BUFx4 that the SDC puts on the clock pins. With a sharp edge
at the pin, as the models take it, the mean arrival at FF on the same parasitics is 4.1 ps earlier on ``clk_dp`` and 9.3
ps earlier on ``scan_clk``. The hold margin at the outputs is the same in both frames, as long as the neighbour's clock
is balanced in the frame that the chip times.

Checks on bad inputs
--------------------

``make test-hold-report`` passed all 15 cases with the changed scripts. The new parts were seen to fail:

* the report on a session table without its ``output_budget`` line: ``incomplete, without output_budget``;
* a session on a copy of ``func.sdc`` whose DAC budget has ``-add_delay``: ``the hold check cannot restate the output
  budget of dac_valid (options -add_delay, values -30)``;
* a session on a copy whose budgets have no reference register: ``gives no output budget with a reference register``.

Not checked
-----------

The inputs keep the SDC's reference register. The flow's timer launches them from its early arrival with no
reconvergence credit, which in function mode at FF reads ``band_b_data[30]`` at +30.6 ps against +46.0 ps from the mean,
on the safe side (sign-off +33.2 ps). How sign-off's timer treats an input's reference register was not traced. The
worst-path script still reads the outputs through the reference register. Only the
verdict layouts were timed, sign-off's own session was rerun at FF alone and on the released level alone, and no layout
was built. The committed hold reports and the figures taken from them still carry the old DAC figures.

The flow since
--------------

The flow's repair stages read the outputs through the reference register too, and in shift mode at FF that read the
DAC outputs up to 9.9 ps above the mean, so an output that the ECO left at its floor could miss at the interface.
``read_constraints`` in ``flow/open_scenes.tcl`` now restates each output's minimum delay from the mean arrival of its
scene, as the hold report does, in every stage that times one mode a corner (tree repair, global route, ECO, finish,
and the endpoint script that compares the flow with sign-off). On the trial layout of release 1.2 at depth two, after
its ECO, the worst DAC output read at FF (ps):

.. list-table::
   :header-rows: 1

   * - mode
     - through the reference register
     - from the mean
   * - func
     - 28.90
     - 28.54
   * - shift
     - 27.75
     - 26.20
