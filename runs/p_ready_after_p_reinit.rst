P_READY after P_REINIT
======================

The trainer specification, section "Initial state, ceiling and overflow", bounds the cycles from a reset or a
``P_REINIT`` to ``P_READY`` 1. The bounds come from the run below, on the RTL at commit 4a4a134.

What was run
------------

A copy of the trainer unit testbench (``tests/trainer``), kept in the build folder and not committed, with its
checks of weights and tables dropped and its memory depth set per run. It ran under Verilator on ``dpd_trainer`` and
``dpd_trainer_1g2`` at two and three taps, four runs, on the first training cycle of the unit test's vectors. In each
trial it starts a capture, ends it 300 cycles later, waits K cycles, holds ``p_reinit`` for one cycle and counts the
cycles until ``p_ready`` is 1, counting the cycle after the one that takes ``P_REINIT`` as the first. K runs from 0
to 399, which takes in every cycle of the first three updates at three taps and of the first five at two. Then a
second ``P_REINIT`` 1 to 89 cycles after one in the first cycle of pass 1, a second one 1 to 39 cycles after one in
idle, and a reset.

The P writes start when both lanes and the scalar unit are idle and no update is in flight. How long the lanes and
the scalar unit stay busy does not depend on the data: the lanes walk a fixed order of entries, and the scalar unit
is a pipeline of fixed length. So each cycle of an update gives the same count in every update, and the sweep over
one update's cycles takes in every case.

Results
-------

The four runs gave the same counts for both trainers.

.. list-table:: Cycles from the cycle that takes ``P_REINIT`` (or the last reset cycle) to ``P_READY`` 1, worst case
   :header-rows: 1

   * - where the ``P_REINIT`` falls
     - three taps
     - two taps
   * - first cycle of an update's pass 1
     - 73
     - 38
   * - an update's gain step, from the cycle that starts pass 3
     - 56
     - 32
   * - an update's combine step, reciprocal step, or gain step before pass 3
     - 31
     - 19
   * - between two updates, the last weights still in the scalar unit
     - 29
     - 17
   * - idle, or the cycle after an earlier ``P_REINIT``
     - 27
     - 15
   * - during the P writes of an earlier ``P_REINIT``
     - 50
     - 26
   * - reset (``rst`` low after 5 cycles)
     - 26
     - 14

The specification gives 32 cycles after a reset or a ``P_REINIT`` that meets neither an update pass nor earlier P
writes, and 73 cycles (38 at two taps) after any ``P_REINIT``.
