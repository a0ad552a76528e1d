Benches at 0.833 ns
===================

The first run of sign-off's design and bench checks on ``spurwing_dpd_1g2``, with the mute's patched bench at
``+period_ns=0.833``, failed three of its ten runs::

    FAIL  bench        12 of 15 items passed, 56 s
            fail run/test=workload: ... ERROR cycle 34560: 3999 valid DAC samples in 4000 cycles of continuous input
            fail run/test=mute: ... ERROR cycle 64978: the MUTE writes did not straddle the end of rst_dp_n
            fail run/test=mute_training: ... mute: capture at frame 22608 valid from sample 52 to 255, 204 updates expected

No run lost a DAC sample. The scoreboard, which compares ``dac_valid`` in every cycle, reported no error in any of
them. All three failures come from windows of the benches that are measured in ``clk_dp`` cycles while the events
that bound them follow ``clk_ring``, whose 10 ns period does not scale with ``clk_dp``.

Workload window
---------------

The run ``workload`` reads the scoreboard's count of valid samples when its ``CONTROL`` write has been answered,
then again after 4,000 cycles. The answer is matched at a falling edge of ``clk_ring``, the end of the window is a
rising edge of ``clk_dp``, and the scoreboard counts at each falling edge of ``clk_dp``. If the window opens while
``clk_dp`` is high, it holds 4,000 falling edges. If it opens while ``clk_dp`` is low, it holds 3,999, although the
output is valid in every cycle. The count therefore depends on where the answer's ring edge falls within a ``clk_dp``
cycle. The ring's falling edges lie at 8.3 + 10k ns. At 0.941 ns, 10 ns is 10 periods and 590 ps, so the phase jumps
from one ring cycle to the next. At 0.833 ns, 10 ns is 12 periods and 4 ps, so the phase creeps by 4 ps a ring cycle.

The simulator changes which ring edge answers. A ring access waits for its answer with ``@(negedge clk_ring)``, and
the host model closes a run of answer bytes at the same edge. In the Verilator form the access sees the answer one
edge later than in the simulator's event-driven form, so each answered access takes 20 ring cycles there and 19 in the
event-driven form. The same run then reaches its window at a different ring edge in each form. A probe in a copy of
the bench printed the window's start and its falling edges:

.. list-table::
   :header-rows: 1

   * - simulator form, period
     - window opens at
     - after the rising edge
     - falling edges in the window
   * - Verilator, 0.941 ns
     - 27,528.300 ns, cycle 29253
     - 168 ps (high)
     - 4,000, pass
   * - event-driven, 0.941 ns
     - 27,078.300 ns, cycle 28774
     - 907 ps (low)
     - 3,999, fail
   * - Verilator, 0.833 ns
     - 25,458.300 ns, cycle 30560
     - 653 ps (low)
     - 3,999, fail
   * - event-driven, 0.833 ns
     - 24,198.300 ns, cycle 29048
     - 149 ps (high)
     - 4,000, pass

The table comes from the locked bench on the released RTL, and the Verilator form at 0.833 ns gave the same window on
the level's RTL. In every case ``dac_valid`` was 1 at every falling edge of the window. The fault lies in the locked bench (``run_workload``), so it stays as it is. Reading the count at a
rising edge of ``clk_dp`` closes the window at 4,000 falling edges. In a copy of the locked bench, that one line gave
4,000 samples in both simulator forms at both periods::

    +    @(posedge clk_dp);
         window_start = board.valid_outputs;
         wait_cycle(cycle + 4000);

Mute runs
---------

The run ``mute`` issues its MUTE writes at leads of 105, 95, 90 and 80 cycles before the end of ``rst_dp_n``, and
expects at least one to be refused and one done. The ring side takes the write a fixed number of ring cycles after it
is queued. A sweep of the lead in steps of two cycles put the boundary between 96 and 98 cycles at 0.941 ns and between
110 and 112 cycles at 0.833 ns, about 9.2 ring periods in both cases. At 0.833 ns every lead fell on the done side
("0 refused, 4 done"). The leads are now given in ring periods (12.7, 10.4 and 8.0 to the start of the reset, 11.0,
9.9, 8.5 and 7.5 to its end) and converted with the bench's own periods, as the locked bench already converts its
write windows. Two of the four then lie on each side of the boundary at both periods, each at least 8 cycles from
the nearest lead of the sweep that gave the other answer.

The run ``mute_training`` unmutes the second capture after its start and mutes it again before its end, 256 samples
later. The two writes each waited for their answer, so they were 20 ring periods apart, which is 213 cycles at
0.941 ns and 240 cycles at 0.833 ns. At 0.833 ns the UNMUTE acted at sample 52 and the MUTE after sample 255. The
UNMUTE is now sent without waiting for its answer, with six idle bytes before the MUTE, which the interface allows.
The MUTE then starts after the UNMUTE's write window has closed, because the scoreboard holds only one pending mute
change. The UNMUTE is queued 9.5 ring periods before the capture's frame start. With one idle byte instead of six, the
scoreboard reported ``dac_valid while muted`` from cycle 22636. Without the MUTE, the run failed with "the capture did
not start and end muted". Both changes are in the bench part of the mute's patch. Its model and RTL parts and every
check of the bench are unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - before, 0.833 ns
     - after, 0.941 ns
     - after, 0.833 ns
   * - ``mute``
     - 0 refused, 4 done, fail
     - 2 refused, 2 done, pass
     - 2 refused, 2 done, pass
   * - ``mute_training``
     - valid from sample 52 to 255, fail
     - valid from sample 17 to 175, pass
     - valid from sample 28 to 207, pass

The "after" columns come from sign-off's design and bench checks on copies of the configurations that point at a copy
of the sources with the changed patch applied. ``spurwing_dpd_eco1`` gave "PASS bench 15 of 15 items passed".
``spurwing_dpd_1g2`` gave 14 of 15, with ``workload`` still failing as above. The two mute runs also passed in the
simulator's event-driven form at both periods (samples 17 to 175 at 0.941 ns and 20 to 199 at 0.833 ns).

Main bench
----------

The level's main bench is the mute's patched copy, so the patch now also starts the workload window at a rising edge
of clk_dp (one added wait in the copy of ``spurwing_dpd_tb_training.svh``), and the copy counts 4,000 samples at any
period. With the patch rebuilt (``make eco-sources``), sign-off's design and bench checks passed on both levels at
commit 92012f5: ``spurwing_dpd_1g2`` "PASS bench 15 of 15 items passed" at 0.833 ns and ``spurwing_dpd_eco1`` "PASS
bench 15 of 15 items passed" at 0.941 ns. The locked bench itself runs unchanged as the level's extra bench, where
its ``workload`` run still counts 3,999 at 0.833 ns, and that miss is listed for the checks that run the extra bench.

Not checked
-----------

The locked bench was not changed, so ``workload`` still fails at 0.833 ns. The locked bench also runs as an extra bench
for coverage and mutants, which need every run to pass without a mutant, and this was not run. The sweep of the reset
leads ran in the Verilator form alone, and only with its own sequence of clock phases. The changed patch was not run
on a netlist of either level before this record was written.
