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

Derivative at memory depth three
--------------------------------

The derivative ``spurwing_dpd_m3`` runs the same bench on the same RTL at three taps. The bench takes its top module
from the define ``DPD_TOP`` and its vectors from ``tests/cases/depth3``. Every instance name of the derivative
starts with ``u_engine.``, so the mutant check draws another 30 and 20 mutants from the same code. The first check,
``signoff run signoff/spurwing_dpd_m3.toml --only design,bench,coverage,mutants``, caught 25 of 30, one under the bar
of 26, and 15 of 20. Five of its ten survivors now have a test that catches them. The other five are listed with the
reason why no run of the bench can see them. The RTL was not changed.

Before that check, two runs failed at three taps on timing that the bench had taken from two taps. Run ``converge``
read ``UPDATE_COUNT`` while a continuous training cycle was still updating and required 32, which the slower updates
had not reached (31 and 27). It now reads the count once the cycle in progress has ended. Run ``ring`` found the
trainer's swap already taken when it sent the accesses that must be refused while the trainer owns the shadow set,
because at 30% traffic the updates filled 15,300 of the 16,400 cycles of a frame. At 15% traffic the swap waits about
8,000 cycles for its frame start at three taps.

New tests
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 26 34 8 26

   * - mutant
     - change
     - test
     - run
     - failure on the mutant
   * - 0
     - bit 16 of the refill's step stuck at 0 in ``total_re + step_re``
     - the case ``train_tone`` is now run, with its weights and its refill compared bit for bit; it also checks the
       ceiling rule, under which 251 of its 254 updates run with lambda = 1
     - ``gap``
     - ``case: refill entry 164 is 00283fff, expected 00287fff``
   * - 6
     - ``reference_wait != 2'd0`` stuck at 1, so a pending sample is offered to the update every fourth cycle
     - each once-mode cycle with gaps must show the ``UPDATE_INTERVAL_MAX`` of a cycle in which every sample is valid,
       since skipped samples cost no update time unless more than the regressor prepares run in a row (trainer
       specification, section "Schedule and cycle budget")
     - ``phases``
     - ``phases: UPDATE_INTERVAL_MAX 122 with gaps, 120 with every sample valid``
   * - 12
     - address bit 3 of the set 0 macro of tap 2 stuck at 0
     - ``TABLE`` writes bin 0, each power of two and bin 63 of every tap in both sets, and reads both sets back after
       all their writes, so that a stuck address bit folds one written bin onto another
     - ``ring``
     - ``register 1080 reads 0bb02401, expected 09f45639``
   * - 17
     - the write enable of set 1 of tap 1 ignores that the bank is active, so a shadow write while set 1 is active
       also writes the active bank at the address of the data path
     - after the case ``tables``, which leaves set 1 active with known tables and predistortion on, ``TABLE`` writes
       into the shadow set while the scoreboard checks random traffic
     - ``vectors``
     - 3,787 scoreboard errors, the first ``cycle 63017 dac_data baab1674, expected 0f1e0d97``
   * - 97 (control)
     - ``clear_rewritten`` stuck at 1, so ``PHASE_CLEAR`` keeps its bits after the apply
     - ``PHASE_CLEAR`` must read 0 after the apply that used it (interface document, section "NCO and alignment
       settings")
     - ``retune``
     - ``register 0025 reads 00000002, expected 00000000``

Each test was first run on a bench built with the check's own build command, from its mutant netlist with the new
bench files, once with the mutant selected and once with none. The failures above are from those runs, and the check
that followed repeated them. Without a mutant every run passed.

The test of mutant 0 rests on one table entry. The mutant changes the sum before rounding by less than 2^22 of the
2^30 units of a table step, so only an entry that lies that close to a rounding boundary changes. With the refill
written out in Python on each case's ``weights.hex``, it changes 1 of the 192 entries of ``train_tone`` at three
taps, and none of ``train_open``, ``train_delay0`` or any case at two taps.

Survivors
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - mutant
     - change
     - why no run of the bench can catch it
   * - 21
     - the frame timer's ``late`` stuck at 0
     - ``late`` moves a decision from a cycle that is not coincident to the next. While ``clk_lb`` runs, that next
       cycle is coincident and decides by itself, so ``late`` matters only when the loopback toggle stops at a
       decision, in the four cycles after ``rst_lb_n`` in which the clk_dp side has not yet seen the standstill. The
       mutant then decides one or two cycles later. In that window the interface document counted coincidence by
       the clock edges, while the frame timer sees it through the toggle, which has stopped, so the two can differ
       by a cycle and the bench follows such frames as unknown. The document now gives the timer's own rule there
       (section "Frames"), and the unit test ``frame`` catches the mutant (below). The mutant check runs no unit
       test, so the mutant stays a survivor of this draw.
   * - 94 (control)
     - the enable of the reference capture macro stuck at 1
     - The macro then reads the address of the regressor's read port in every idle cycle. The regressor takes the
       read data only in the cycle after its own read, when both designs read the same word, and the capture writes
       are unchanged. Only the macro's pins change while idle.
   * - 95 (control)
     - the pass start no longer clears ``read_valid`` of lane 1
     - A pass starts only when both passes of the lane have ended, and the last branch of the same statement then
       clears ``read_valid`` too. No reachable state differs.
   * - 96 (control)
     - bit 12 of the update interval counter stuck at 0
     - The counter runs between two update starts of one training cycle. With 256 samples and six cycles for each
       skipped sample beyond the first 17, an interval stays under about 1,700 cycles at three taps, so bit 12
       (4,096) is never set.
   * - 102 (control)
     - ``alpha_sum`` takes the code ``OP_ALPHA`` without its valid bit
     - The combine step issues ``OP_ALPHA`` without valid before its first element and after its last, with an
       operand index outside the N elements, where both operands are 0. The first valid ``OP_ALPHA`` loads the sum
       afresh, and the later ones add 0. No reachable state differs at three taps.

Unit test for mutant 21
~~~~~~~~~~~~~~~~~~~~~~~

The frame timer's unit test (``tests/frame``) drives ``lb_running`` and ``lb_coincident`` from a model of the
loopback toggle as the interface document gives it (section "clk_lb as seen from clk_dp"), and checks
``frame_ahead``, ``apply_take`` and ``frame_start`` in every cycle against the rule of section "Frames". Its window
cases put the first due cycle after a clk_dp reset at each cycle from ``E - 3`` to ``E + 9`` around the toggle's last
change after ``rst_lb_n``, with the pin falling one and two ``clk_lb`` edges ahead of ``E``. Each case checks that
decision against the table of that section, then the next one with ``clk_lb`` seen in reset and the first one after
the toggle starts again. A random run of 400,000 cycles follows, with resets, standstills of 4 to 80 cycles and frame
lengths of 0 to 260. The unit test does not contain the capture unit. The cycles of the toggle table (the last change
at edge ``a + 1`` or ``a + 2``, seen coincident at ``E + 2``, in reset from ``E + 6``, running again from ``S + 2``)
were read off a scratch simulation of the capture unit with the ``clk_lb`` reset synchronizer.

The mutant was made in a scratch copy of the frame timer, with ``late`` replaced by 0 where it enters
``frame_ahead``, and the test was run on it with::

    make unit-test-frame UNIT_DIR=<scratch folder> FRAME_RTL=<scratch folder>/dpd_frame.sv

It failed in the four window cases due at ``E + 3`` and ``E + 4``, and in the random run::

    ERROR cycle 2920: frame_ahead is 0, expected 1
    ERROR cycle 2922: frame_ahead is 1, expected 0
    ...
    ERROR due at E + 3, rst_lb_n low 1 clk_lb edge ahead of E: decision taken at E + 6, expected E + 4 (E = 2916)
    ...
    ERROR due at E + 4, rst_lb_n low 1 clk_lb edge ahead of E: decision taken at E + 6, expected E + 5 (E = 3392)
    ...
    399672 passed, 498 failed
    BENCH FAIL

Two other scratch copies failed as well. With the term ``!lb_running`` taken out of the decision, a decision with
``clk_lb`` seen in reset came one cycle late (``next decision, clk_lb in reset, taken at 171, expected 170``). With
the count reset to 0 instead of 1, the first decision after a reset came one cycle early (``due at E - 3, rst_lb_n
low 1 clk_lb edge ahead of E: decision taken at E - 4, expected E - 2``). With the RTL as it stands the test passes
in about a second (``400170 passed, 0 failed``), and ``make unit-tests`` runs it with the others.

Check runs
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - first check
     - with the new tests
   * - mutants caught, all modules
     - 25 of 30
     - 29 of 30
   * - mutants caught, control logic
     - 15 of 20
     - 16 of 20
   * - coverage, lines and branches
     - 98.9% and 97.2%
     - 98.9% and 97.4%
   * - simulated time of the eight runs
     - 1,645 us
     - 1,793 us
   * - simulator CPU time of the eight runs (``rtl_simulation_s``)
     - 28.2 s
     - 28.4 s, and 32.9 s in a later run at a load average of 21 to 25
   * - mutant check
     - 433 s
     - 500 s

The bench's figures at three taps are 16 cycles of latency with no spread, 1.0 output samples a cycle and 120 cycles
between update starts. The runs that grew are ``gap`` (222 to 302 us, the case ``train_tone``), ``phases`` (354 to
389 us, the cycle with every sample valid), ``ring`` (203 to 224 us) and ``vectors`` (71 to 83 us).

The released level was checked again with the same bench, ``signoff run signoff/spurwing_dpd.toml --only
design,bench,coverage,mutants``. It passed with its own draw as before: 30 of 30, 29 of them by the main bench
alone, and 17 of 20, with the same survivors 94, 96 and 97 of the table at the top. Coverage is 98.9% of lines and
97.4% of branches, and the eight runs take 1,344 us of simulated time against 1,255 us with the bench before these
changes.

Equivalence attempt on mutant 97
--------------------------------

Mutant 97 of the released level's control draw (``mutants.csv`` of the release run) holds the condition
``reference_wait == 2'd1`` at 1 in the logic of ``u_trainer.u_regressor.reference_im`` only. The flattened RTL gives
``reference_re`` and ``reference_im`` a multiplexer each on the same condition, so ``reference_re`` keeps its load
enable. The change was made in a scratch copy of the regressor, never in ``rtl/``::

    -      {reference_re, reference_im} <= head_index[0] ? ref_rd_data[63:32] : ref_rd_data[31:0];
    +      reference_re <= head_index[0] ? ref_rd_data[63:48] : ref_rd_data[31:16];
         end
    +    reference_im <= head_index[0] ? ref_rd_data[47:32] : ref_rd_data[15:0];

A script in ``tools/`` (``mutant.sh`` beside the equivalence scripts) synthesizes the design with the copy as the
flow synthesizes it, and proves that netlist against the reference of the unmutated RTL with the flow's equivalence
job (every clock listed, ``scan_en`` at 0, the glitch rule off) and a wall-clock budget. It was run twice on mutant
97, and twice on mutant 91 of the same draw, which the bench catches, as a bad input that must be found unequal.

.. list-table::
   :header-rows: 1

   * - mutant
     - SRAMs
     - resets
     - budget
     - time
     - verdict
   * - 97
     - every macro a black box
     - none named
     - 3,600 s
     - 983 s (17 min with synthesis)
     - no answer: no relation between the registers found, 36,386 compare points undecided
   * - 97
     - reference capture as a behavioural memory in both designs, the other macros black boxes
     - ``rst_dp_n``, ``rst_lb_n`` and ``rst_ring_n`` held for 64 ticks
     - 3,600 s
     - 1,209 s (21 min)
     - no answer: no relation between the registers found, 69,336 compare points undecided
   * - 91
     - every macro a black box
     - none named
     - 1,800 s
     - 178 s
     - not equal, ``ring_out_data[0]`` differs in frame 24
   * - 91
     - as the second run of 97
     - as the second run of 97
     - 1,800 s
     - 308 s
     - not equal, ``ring_out_data[0]`` differs in frame 150

The behavioural memory is a copy of ``dpd_sram_128x64`` with the macro replaced by the behaviour of its model in
``tb/models``: a read returns the old word when the same edge writes it, and the read port keeps its word until the
next enabled edge. The second run needed it, because the argument in the table above rests on the read port keeping
its word between the read and the update, and a black box gives a new word in every cycle. Both runs of mutant 97
ended before their budget without a proof and without a difference. The mutated ``reference_im`` differs from the
unmutated one in the cycles between loads, so no register of one design is equal to it in the other, and the
equality at the update holds only through the regressor's pending state, its held head index and the held read
word together. A plain equivalence run finds no such relation. A run that lets registers without a reset take any
value after it was suggested by the checker and not tried, since it would claim less.

The proof is undecided, so mutant 97 stays a listed survivor. The design was not changed, and the mutant check was
not run again.

Release 1.2: the draw on the gated RTL
--------------------------------------

Release 1.2 puts a ``dpd_clock_gate`` in front of every SRAM clock pin: the table banks, the reference capture, the
read ports of the loopback captures and both ports of each covariance file. Each gate takes the strobe that its macro
samples at the same edge, or the domain's reset, with ``scan_en`` as its test enable. The mutant check was run on that
RTL (5499bac, unchanged up to 30fe5c8) at both levels, one level after the other::

    signoff run signoff/spurwing_dpd.toml --only design,bench,coverage,mutants --out build/signoff/mut_d2
    signoff run signoff/spurwing_dpd_m3.toml --only design,bench,coverage,mutants --out build/signoff/mut_d3

Both passed, in 6 minutes 5 seconds and 8 minutes 34 seconds::

    spurwing_dpd     PASS  mutants  2 of 2 items passed, 363 s
                     all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
                     control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
    spurwing_dpd_m3  PASS  mutants  2 of 2 items passed, 512 s
                     all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
                     control: 80 % (at least 70), 16 of 20 caught (2 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - figure
     - ``spurwing_dpd``, release 1.1
     - ``spurwing_dpd``, release 1.2
     - ``spurwing_dpd_m3``, release 1.1
     - ``spurwing_dpd_m3``, release 1.2
   * - mutants caught, all modules (bar 26)
     - 29 of 30
     - 30 of 30
     - 29 of 30
     - 28 of 30
   * - the same, by the design's own bench alone
     - 29 of 30
     - 29 of 30
     - 29 of 30
     - 28 of 30
   * - mutants caught, control logic (bar 14)
     - 17 of 20
     - 17 of 20
     - 16 of 20
     - 16 of 20
   * - set aside by rule and redrawn
     - none
     - none
     - none
     - 8 (all), 95 (control)
   * - coverage, lines and branches
     - 98.9% and 97.4%
     - 98.9% and 97.4%
     - 98.9% and 97.4%
     - 98.9% and 97.4%
   * - simulator CPU time of the eight runs (``rtl_simulation_s``)
     - 22.3 s
     - 27.4 s
     - 36.7 s
     - 39.4 s

The release 1.1 figures are those of the release runs at 763584f, which count the design's own bench alone. The
simulator times are CPU times on a shared machine (load average about 22 during the derivative's run), and the
derivative's 39.4 s stands close to the bench's limit of 40 s for all runs together.

The draw over all modules moved at both levels, because the new gates and their macro pins are new places for a
mutant. At depth two it now holds three mutants on gated clocks, all caught: 24 (``rclk`` of covariance file 0 stuck
at 0, run ``gap``), 26 (the reference capture's gated clock stuck at 1, run ``workload``) and 25 (the test enable of
loopback read gate 0 inverted, so the gate is always open in function mode), which only the clock gate bench catches
(``gated clock ran with the enable and scan_en low``, 2 ns into run ``test=retune``). Mutant 28 of the release 1.1
draw (the loopback write gate's test enable stuck at 1) is no longer drawn. The control draw at depth two is the same
as at release 1.1. At depth three the control draw was renumbered by the new candidates, so the table below pairs the
survivors by their change.

Survivors
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 12 44 32

   * - level
     - mutant (release 1.1)
     - change
     - state
   * - ``spurwing_dpd``
     - 94 (94)
     - the reset of ``p_ready`` lost
     - as before, caught by the trainer unit test
   * - ``spurwing_dpd``
     - 96 (96)
     - the capture number never advances
     - as before, caught by the capture unit test
   * - ``spurwing_dpd``
     - 97 (97)
     - ``reference_im`` loaded in every cycle
     - as before, no test
   * - ``spurwing_dpd_m3``
     - 21 (21)
     - the frame timer's ``late`` stuck at 0
     - as before, caught by the frame unit test
   * - ``spurwing_dpd_m3``
     - 22 (new)
     - the enable of lane 0's covariance write gate stuck at 1
     - new, caught by the trainer unit test
   * - ``spurwing_dpd_m3``
     - 96 (95)
     - the pass start no longer clears ``read_valid`` of lane 1
     - as before, no test
   * - ``spurwing_dpd_m3``
     - 97 (96)
     - bit 12 of the update interval counter stuck at 0
     - as before, no test
   * - ``spurwing_dpd_m3``
     - 103 (102)
     - ``alpha_sum`` takes ``OP_ALPHA`` without its valid bit
     - as before, no test
   * - ``spurwing_dpd_m3``
     - 105 (new)
     - ``rst`` inverted in lane 0's covariance write gate enable, ``write_enable || !rst``
     - new, caught by the trainer unit test
   * - ``spurwing_dpd_m3``
     - 95 (94)
     - the reference capture's chip enable stuck at 1
     - set aside by the mutant check as a change of a RAM's idle pins

Mutant 8 of the derivative's draw over all modules (``rst`` stuck at 1 in the enable of a table bank's gate) was set
aside by the same rule. Mutants 104 and 108 of its control draw were proved equivalent by the check.

New survivors 22 and 105
~~~~~~~~~~~~~~~~~~~~~~~~

Both widen the enable of lane 0's covariance write gate. Mutant 22 opens it in every cycle. Mutant 105 opens it in
every cycle outside the reset and closes it during the reset, where ``write_enable`` is low. The macro still writes
only where ``wen`` (``write_enable``) is high, and the model does nothing on an edge with ``wen`` low, so no value
changes anywhere in the block: the extra edges cost only power. The bench cannot see them at the ports, and the clock
gate check bound into the gate cell cannot either, because it judges the cell by its own enable pin, which carries the
mutated enable. A gate enable that is too narrow would make the macro miss a write and be caught by the bench.

A check in the trainer unit test now catches both. It is bound into every ``dpd_mac_lane``
(``tests/trainer/covariance_clock_check.sv``) and holds each port clock of the covariance file to the plan's rule
(section "Power and spare cells"): the clock rises in a cycle exactly when the port's own strobe (``write_enable`` or
``read_enable``), ``rst`` or ``scan_en`` is high. It takes the strobes from the lane, never from the gate, so an
enable that is too wide is seen. The mutant check runs no unit test, so 22 and 105 stay survivors of its draw.

Each mutant was made in a scratch copy of the repository outside it, in ``rtl/dpd_mac_lane.sv`` for lane 0 only::

    mutant 22:   .enable      (write_enable || rst || (LANE == 0)),
    mutant 105:  .enable      (write_enable || (LANE == 0 ? !rst : rst)),

and ``make unit-test-trainer UNIT_DIR=<scratch folder>`` was run in that copy. Both failed::

    mutant 22:   [11000] %Error: covariance_clock_check.sv:31: Assertion failed in
                 trainer_unit_tb.dut.u_lane0.u_covariance_clock_check: ... covariance write clock ran without a write
    mutant 105:  [1000] %Error: covariance_clock_check.sv:32: Assertion failed in
                 trainer_unit_tb.dut.u_lane0.u_covariance_clock_check: ... covariance write clock stood still in a
                 write or reset cycle

With the RTL as it stands the trainer unit test passes (``TRAINER UNIT PASS``, 17 s with its build, 0.41 s of
simulation), and ``make unit-tests`` passes all eight unit tests. The check covers only the covariance files. The other
gated macros have no such check, and mutant 25 of the depth-two draw, a gate that is always open, is caught there only
by the clock gate bench.
