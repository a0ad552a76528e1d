Surviving mutants and a loop delay of zero
==========================================

The last mutant check on RTL 1bb1cc4 left four survivors: mutant 28 of the draw over all modules and mutants 94, 96
and 97 of the control draw. That is 29 of 30 and 17 of 20 caught, against the bars of 26 and 14. Each survivor was
followed through the RTL to the ports. None of the four changes anything that the ports can show under the clocks,
modes and reset lengths of the interface document, so no run of the main bench can catch it, and all four stayed
survivors. The design was not changed.

A clock gate check bound into the kit's gate cell now catches mutant 28 from a bench of its own, which gives 30 of 30.
Mutants 94, 96 and 97 stay survivors, because the mutant check simulates a netlist in which their registers have no
names (section "Checks inside the block").

A bench case that trains at ``LOOP_DELAY`` = 0 was added, because no run had used that value. It is described below
the table.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 6 24 40 14 16

   * - mutant
     - change
     - why the bench misses it
     - test that catches it
     - run
   * - 28
     - ``test_enable`` of ``u_lb_write_gate`` stuck at 1, so the loopback write clock runs in every ``clk_lb``
       cycle
     - Only the write clocks of the two loopback register files sit behind this gate, and each write is also
       qualified by ``wen`` = ``lb_take``. The gate's enable is ``lb_take || rst_lb``, so a write happens on exactly
       the same edges with the gate open. Raising ``scan_en`` with ``test_mode`` low cannot tell the two apart either,
       because it opens the gate of the unmutated design in the same way, and it is not a mode of the plan
       (section "Clocks and modes": ``func`` is 0 and 0, ``shift`` is 1 and 1).
     - the clock gate check, which finds the write clock running with the enable and ``scan_en`` low
     - caught by run ``test=retune`` of the clock gate bench; the equivalence run (below) was inconclusive
   * - 94
     - the reset of ``p_ready`` lost, so ``STATUS.P_READY`` keeps 1 through ``rst_dp_n`` and the P initialization
       after it
     - The only effect at the ports is ``P_READY`` = 1 where 0 is specified, from the reset until P is written.
       Ring accesses to clk_dp registers are refused during the reset, and the initialization ends 16 ``clk_dp``
       cycles after the pin rises (cycle 1659 against a release at edge 1643 in a scratch run of the bench). The ring domain sees
       the clk_dp side out of reset through a two-stage synchronizer on ``clk_ring`` and then needs one more
       ``clk_ring`` cycle and the bridge's two-stage synchronizer, so the first access reaches the clk_dp side at
       least 24 cycles after the pin rises, at the best ring phase. The trainer is in its initialization state
       throughout, so no capture can start on the wrong ``P_READY``.
     - none at the specified 100 MHz ring clock, and no check inside the block can name ``p_ready``
     - survived
   * - 96
     - the capture number never advances (``capture_number + 2'd0``), so every capture carries number 0
     - The number is a second guard behind the rule that a request is raised only while the complete mark is seen
       low (interface document, section "Capture handshake"). The clk_lb side copies the number on the same edge
       as the request, so the mark that the clk_dp side sees during a capture always carries that capture's number.
       A stale mark would need the clk_lb side to finish an old capture after the clk_dp side has seen its mark
       low. ``rst_dp_n`` holds the request low for at least 64 cycles, and ``rst_lb_n`` clears the mark, so this
       cannot happen with the specified reset lengths and a running ``clk_lb``.
     - none within the specified reset lengths, and no check inside the block can name ``capture_number``
     - survived
   * - 97
     - the regressor loads ``reference_im`` from the reference read port in every cycle, not only in the cycle
       after the read
     - The trainer takes ``reference_im`` only in the update that starts from the pending sample. Between the read
       and that start the head index is held (the window does not shift while a sample is pending), and the
       reference capture is neither read nor written, so its read port keeps the word. A new capture needs the
       trainer idle, and after ``P_REINIT`` the next training cycle restarts the regressor before any update.
       The reloaded value is therefore the value the unmutated design loads.
     - none at the ports, and no check inside the block can name ``reference_im``
     - survived

Clock gate check
----------------

The clock gate check (module ``tb_clock_gate_check``) is bound into every instance of the kit's clock gate cell, so
it watches the trainer's gate and the loopback write gate. It takes the enable as the cell's latch holds it at each
rising edge of the clock, and reports an error when the gated clock:

* rises while the clock is low,
* rises more than once in one clock cycle,
* rises although the enable and the ``scan_en`` port were both low,
* stays low although the enable or ``scan_en`` was high.

The check reaches inside the block, which the bench that also runs on netlists must not do, so it runs from a bench
of its own: the main bench with the check added, entered as an extra bench in the sign-off configuration. That bench
counts for coverage and mutants, not at a release. Its only run is ``test=retune``, the shortest of the main bench. Like
every run it passes through the resets, in which both gates are open, and then clocks both gates with their enables
low.

Mutant 28 was caught 4 ns into the run, at one of the first ``clk_lb`` edges::

    [4000] %Error: tb_clock_gate_check.sv:25: Assertion failed in spurwing_dpd_tb.dut.u_capture.u_lb_write_gate.u_icg.u_clock_gate_check:
    ... gated clock ran with the enable and scan_en low

The other three errors were each seen once, with a scratch copy of the gate cell's simulation model built with the
bench: a gate that never opens, one that passes the low phase of the clock, and one whose output drops for 0.2 ns after
each edge. Run ``test=retune`` then failed with "stood still with the enable high", "rose while its clock was low" and
"rose 2 times in one clock cycle". With the model as the kit gives it the run passes.

Checks inside the block
-----------------------

The mutant check simulates each mutant on a flattened netlist of the RTL. Only the instances of kit cells and macros
keep their names there, so a check can see a mutant only through a cell or a macro pin. A check on ``p_ready``,
``capture_number`` or ``reference_im`` would not build against that netlist, and a check bound into an RTL module
would have no instance in it and would be skipped without a word. Neither was added.

No cell or macro pin shows mutants 94 or 96 either. ``P_READY`` enters the trainer's gate enable only as the trainer
leaves its initialization state, which holds the gate open by itself, and the capture number reaches no macro.
Mutant 97 loads the reference registers in cycles where the unmutated design holds them. Whether a check that they
change only in the cycle after a reference read would see a different value was not tried, since such a check could
not name them in the mutant netlist either.

Unit tests for mutants 94 and 96
--------------------------------

The unit tests simulate the RTL with its hierarchy, so their checks can name ``p_ready`` and ``capture_number``. Each
of the two mutants now has a check there.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - mutant
     - unit test
     - check
   * - 94
     - trainer
     - After the three training cycles, ``rst`` is held for 8 cycles and released. ``p_ready`` must be 0 in every
       cycle of the reset and while the trainer is in its initialization state, which it must leave within 32
       cycles.
   * - 96
     - capture
     - Each rise of the clk_dp side's request must carry the number of the request before it plus 1, modulo 4,
       counted from 0 after ``rst``. The run must raise six requests, so the number wraps once.

Each check was seen to fail once. The mutant's change was made in a scratch copy of its RTL file, and the unit test
was built with the copy in place of the file in the RTL folder. The trainer unit test failed on mutant 94::

    ERROR P_READY high during the reset
    ERROR P_READY high in cycle 1 of the P initialization after the reset
    ...
    ERROR P_READY high in cycle 25 of the P initialization after the reset
    TRAINER UNIT FAIL: 33 errors

and the capture unit test on mutant 96::

    ERROR request 1 at cycle 18 carries capture number 0, expected 1
    ...
    ERROR request 6 at cycle 2160 carries capture number 0, expected 1
    BENCH FAIL

The two limits were each seen to fail with a scratch copy of the testbench. With 20 cycles allowed for the
initialization the trainer unit test failed with "P initialization not complete 20 cycles after the reset", and with
seven requests expected the capture unit test failed with "capture requests seen: 0000000000000006, expected
0000000000000007". With the RTL as it stands, ``make unit-test-trainer unit-test-capture`` passes both, and
``P_READY`` rises in the 26th cycle after the reset is released.

.. list-table::
   :header-rows: 1

   * - unit test
     - before
     - after
   * - trainer, build and run
     - 13 s
     - 14 s
   * - trainer, simulation alone
     - 0.33 s
     - 0.30 s
   * - capture, build and run
     - 18 s
     - 18 s
   * - capture, simulation alone
     - 0.006 s
     - 0.006 s

Most of each time is the simulator's C++ build, which varies by several seconds on the shared machine.

The mutant check does not run the unit tests, so its count is unchanged at 17 of 20 for the control draw, and 94
and 96 stay survivors there. The mutant check was not run again for these tests.

Equivalence of mutant 28
------------------------

Mutant 28 has no effect by the argument in the table. The sign-off check's own proof cuts the register files out,
so that their clock pins count as outputs, and it did not decide either. An equivalence run was tried on the capture unit alone, with the loopback
register files written as behavioural memories in both designs, so that no macro pin stands between them: the
reference from the unmutated RTL, against the synthesized mutant (the mutant's clock gate, always on, was removed by
synthesis). It did not decide::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1140 s;
    no-proof no relation between the registers was found

About 12,500 compare points stayed undecided, most of them behind the 16,384 memory bits and the state registers of
the capture unit. A second run with both resets named (``rst`` and ``rst_lb`` held for two cycles) and 600 s of budget
ended the same way, at 470 s. A proof that needs the relation between the clocks, the reset lengths or an invariant
across the capture unit and the trainer (mutants 94, 96 and 97) is beyond a plain equivalence run and was not
tried. No survivor is therefore recorded as equivalent.

Loop delay of zero
------------------

``LOOP_DELAY`` = 0 takes the first loopback word on the ``clk_lb`` edge that first sees the capture request, through
a branch of the capture unit that no earlier run reached (every run used 10, and the case ``train_open`` 44). The
reference model now writes a case ``train_delay0`` (``python3 model/gen_cases.py``): ``LOOP_DELAY`` 0,
``CAPTURE_OFFSET`` 2 and ``DECIMATION_PHASE`` 3, with a loop path of 35 loopback samples, a loop gain of 0.7 at 75
degrees and the trainer parameters at their reset values. At decimation phase 3 the first two updates use loopback
word 0. Run ``phases`` runs the case after its decimation phases. It compares every DAC line, ``UPDATE_COUNT``
(255, the last sample being past the end of the capture), the 12 weight words and the 128 refilled table entries
with the model, bit for bit.

The check was seen to fail once. A copy of the capture unit with the first term of ``lb_take`` removed, so that word
0 is not written at a loop delay of zero, was built with the bench in a scratch folder, and run ``phases`` failed::

    ERROR cycle 240347: case: weight word 0 is 0fee3cb0, expected 0ffad75e
    ERROR cycle 240347: case: weight word 1 is 00195018, expected 00186651
    ERROR cycle 269412: case: refill entry 0 is 03fbffe0, expected 03feffe1
    BENCH FAIL 8 errors (bench 8, ring 0, scoreboard 0)

With the RTL as it stands the run passes::

    case train_delay0: apply at frame 213396, 1308 dac lines compared, 0 differ
    BENCH PASS

Check run
---------

``signoff run signoff/spurwing_dpd.toml --only design,bench,mutants`` with the new case took 4 minutes 52 seconds::

    PASS  design       14 of 14 items passed, 43 s
    PASS  bench        13 of 13 items passed, 79 s
    PASS  mutants      2 of 2 items passed, 289 s
    figures: bench_output_samples_per_cycle=1 bench_rls_update_cycles=76 bench_latency_cycles=16

The draw was the same as in the check before, every mutant caught there was caught again, and the same four
survived.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants caught, all modules
     - 29 of 30
     - 29 of 30
   * - mutants caught, control logic
     - 17 of 20
     - 17 of 20
   * - run ``phases``
     - 2.8 s
     - 5.1 s
   * - all eight runs together
     - 26.8 s
     - 25.9 s

The run times are the simulator's wall-clock times on a shared machine and vary by about a second a run. The vector
case ``train_tone`` is generated but not run by any bench run, and was not run here.

With the clock gate bench, ``signoff run signoff/spurwing_dpd.toml --only design,bench,coverage,mutants`` took 5
minutes 23 seconds::

    PASS  design       14 of 14 items passed, 56 s
    PASS  bench        13 of 13 items passed, 115 s
    PASS  coverage     3 of 3 items passed, 121 s
    PASS  mutants      2 of 2 items passed, 319 s

The draw was the same again. Every mutant caught before was caught again, and mutant 28 by the new bench.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants caught, all modules
     - 29 of 30
     - 30 of 30
   * - mutants caught, control logic
     - 17 of 20
     - 17 of 20
   * - extra runs for each mutant
     - none
     - ``test=retune`` of the clock gate bench, 0.23 s on the mutant netlist
   * - mutant check
     - 289 s
     - 319 s, one more bench build included

Coverage is 98.8% of lines and 97.0% of branches, with the clock gate bench and by the main bench alone.
