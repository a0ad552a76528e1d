Equivalence of release 1.2 against release 1.1
==============================================

Release 1.2 changes the RTL of release 1.1 (dd5b2c0) in six files only. A ``dpd_clock_gate`` now drives every SRAM
clock pin: the table banks, the reference capture, the read ports of the two loopback captures and both ports of each
covariance file. Each gate is enabled by the strobe that its macro samples at the same edge, or by the reset, with
``scan_en`` as its test enable, and the new ports ``rst`` and ``scan_en`` only carry these wires down the hierarchy.
The function at the block's ports is meant to stay as it was. The locked bench passes at both depths, and the mutant
draws of run record "Surviving mutants and a loop delay of zero" (section "Release 1.2") pass. This record gives the
attempts to show the same by proof. None of them gave a proof, at either level.

Netlist against RTL, macros at their pins
-----------------------------------------

The project's equivalence job (``tools/eqcheck/run.sh``: every clock listed, ``scan_en`` held at 0, the glitch rule
off, every macro a black box compared at its pins, 3,600 s of budget) was run in both directions at each level. The
release 1.1 netlists were built by ``make synth`` and ``make synth LEVEL=spurwing_dpd_m3`` in a scratch checkout of
dd5b2c0. The depth-two netlist is byte for byte release 1.0's (sha256 54d88f87...). The release 1.2 netlists were built
by the same commands on the gated RTL. Each run took a copy of its netlist's synthesis folder (libraries,
parameters, top and synthesis stages as hints) with a file list that names the other release's RTL, and then::

    sh tools/eqcheck/run.sh <copy of the synthesis folder> <netlist> <work folder>

.. list-table::
   :header-rows: 1

   * - level
     - candidate netlist
     - reference RTL
     - exit
     - verdict
     - points that differ
     - undecided
     - time
   * - ``spurwing_dpd``
     - release 1.2
     - release 1.1
     - 1
     - not equal
     - 11
     - 9,652
     - 150 s
   * - ``spurwing_dpd_m3``
     - release 1.2
     - release 1.1
     - 1
     - not equal
     - 13
     - 10,759
     - 158 s
   * - ``spurwing_dpd``
     - release 1.1
     - release 1.2
     - 1
     - not equal
     - 11
     - 9,652
     - 153 s
   * - ``spurwing_dpd_m3``
     - release 1.1
     - release 1.2
     - 1
     - not equal
     - 13
     - 10,759
     - 169 s
   * - ``spurwing_dpd``
     - release 1.2
     - release 1.2
     - 0
     - equal
     - none
     - none
     - 51 s

The last row is the flow's own check (``make equivalence``) on the gated RTL, run as a control. The tool's verdict
lines and its list of differing points stand in ``tools/eqcheck/release_1_2.txt``.

Every point that differs is a gated macro clock pin, and every gated pin differs: the clock pin of each table bank, of
the reference capture, the ``rclk`` of both loopback captures, and ``rclk`` and ``wclk`` of both covariance files (11 at
depth two, 13 at depth three). The loopback write clocks, gated in both releases, are not among them. With the release 1.2
netlist as candidate, the difference is found in frame 1, with the pin at 1 in the reference and at 0 in the netlist,
which is a cycle in which the gate is closed and the release 1.1 macro is clocked without an access. With the release
1.1 netlist as candidate it is found in frame 8, with the values the other way round. A run that lets each library clock
gate stand for an enable (``clock_gates: as_enables``) ended the same way, with the same 11 points at depth two. The
other 9,652 and 10,759 compare points (every port and macro data pin among them) were left undecided when the run
stopped on the difference. So these runs show that the macro clock pins differ, as intended, and show nothing about
the ports.

Comparison at the ports with the macros modelled
------------------------------------------------

A proof at the ports has to look through the macros, so each release was read with the project's behavioural models
(``tb/models``) and the ICGx1 model of the trainer unit test, and compared with the open tools. Each design was read
with Yosys (``read_slang``, ``proc``, ``flatten``, ``memory -nomap``, ``memory_map``) and put on one global clock with
``clk2fflogic``, so that all four clocks, the gate latches and the gated clocks are free and modelled as the cells
behave. ``equiv_make`` then paired the two designs by name, over every register, every memory word and every port,
and left out only the gated macro clock nets, which differ by design. ``equiv_simple -seq 3`` and ``equiv_induct -seq
3`` were to prove the pairs, which shows that the designs never part once they agree for three steps, and a bounded
run from a start of zeros in both was to give the first steps.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - scope
     - step
     - result
   * - ``spurwing_dpd``, whole
     - induction over 66,277 paired bits
     - not decided: stopped by its 2,400 s limit inside ``equiv_simple``, with 36,428 bits proven, 1,446 not proven
       within three steps (left for ``equiv_induct``, which never started) and the rest not yet tried
   * - ``spurwing_dpd_m3``, whole
     - none
     - not run, because the depth-two run had used the time
   * - ``dpd_table_bank`` alone
     - induction over 3,972 paired bits
     - proven in 21 s (``equiv_status``: 3,972 proven, 0 unproven)
   * - ``dpd_table_bank`` alone
     - the first 12 steps from zeros, every pair asserted equal
     - not decided: SBY with ``smtbmc z3`` was still at step 2 after 14 minutes and was stopped by its limit.
       ``sat -seq 12 -set-init-zero`` was stopped at 600 s, and ``abc pdr`` (with ``aigsmt z3``) at 900 s in frame 5
   * - ``dpd_capture`` and ``dpd_mac_lane`` alone
     - none
     - not run

For the unit runs the release 1.1 table bank was given the inputs ``rst`` and ``scan_en`` that only the gated one
has, unread. It was run once, with ``BYPASS_GAIN`` at its default of 0.

Without the base case the induction on the table bank says only that the two banks never part once they agree for
three steps. No run shows equality at the ports of either level, and this record claims none. The bench at both
depths, with its clock gate check, remains the evidence that the function at the ports is unchanged. What it would
take is the base case at the unit level, where a proof that pairs the states, such as the induction above with its
first steps done by simulation, is more likely to finish than a bounded run over the unrolled memories. Then the capture
and the MAC lane would need the same, and the unchanged rest of the RTL would need an argument of its own.
