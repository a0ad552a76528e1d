Design review
=============

The plan was reviewed twice before design work, by readers who had only the requirements and the plan. Each finding
below is a case that failed on the plan as it stood, with the fix that the specification now carries and the test or
run that covers it. Rows R1 to R14 come from the first review, rows S1 to S6 from the second, and rows T1 to T5 from a
review of release 1.0, rows P1 to P5 from the review of the power recovery plan of release 1.2, rows U1 to U7 from a
review of release 1.1, and row U8 on the clock gating of release 1.2. Every row has a test or run. The bench runs and
sign-off's checks are those of every whole sign-off run, and the unit tests run in CI.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The RLS estimates a DAC sample as w^H u, so the gains are conj(w). Tables filled from w doubled a 30 degree
       loop phase and 10 degrees of AM/PM, making the output worse than without predistortion.
     - high
     - The refill writes c = conj(w).
     - bench run ``converge``; the model's closed-loop self-test
   * - R2
     - Pass 3 needs a complex product and a scaling by 1/lambda, six real multiplies against a lane's four, and e, h
       and the reciprocal were not counted. An update took 130 to 148 cycles against 128.
     - high
     - Each lane has a pipelined real scaler behind its complex MAC, and a third, scalar complex MAC computes e, h and
       w beside the lanes.
     - ``FIGURE rls_update_cycles_3taps`` of the trainer unit test against 128, and ``FIGURE rls_update_cycles`` of
       the workload run at the built depth
   * - R3
     - The trainer regressed on raw loopback, so with 6 dB of ADC headroom the tables converged to a gain of 2 and the
       DAC saturated.
     - medium
     - A programmed complex loop gain multiplies the loopback before the regressor.
     - bench run ``converge`` at a loop gain of 0.5
   * - R4
     - With an odd frame length successive captures started on alternate clk_lb phases, so training alternated
       between two fits.
     - medium
     - Frame starts fall only in coincident cycles. The loop delay counts clk_lb words, and a decimation phase of 0 to
       3 picks the loopback sample.
     - bench run ``phases``: both clk_lb phases after rst_dp_n, every decimation phase, and training at a loop delay
       of 0 (case ``train_delay0``)
   * - R5
     - The latency table added up to 16 stages while the text said 17.
     - medium
     - Latency is the number of register stages from band pins to DAC pins, the SRAM address latch included: 16.
     - ``FIGURE latency_cycles`` at delays 0 and 7 (runs ``workload`` and ``vectors``)
   * - R6
     - rst_lb_n alone during a capture cleared the clk_lb side, and the clk_dp sequencer waited for ever or trained
       on late loopback data and swapped in near-zero tables.
     - high
     - A capture is a handshake with a capture number. clk_dp sees clk_lb in reset when its toggle stands still, and
       such a training cycle ends without refill or swap.
     - bench run ``resets``: rst_lb_n in each cycle of the start handshake and in mid-capture
   * - R7
     - The trainer's clock gate is closed when idle, and all flops reset synchronously, so from a random start the
       trainer saw no edge during reset.
     - high
     - Every clock gate is held open while its domain is in reset, and the minimum reset lengths count the gate.
     - the four-state reset check; sign-off's gate-level simulation of every bench run from three random starts and
       from all ones
   * - R8
     - During a traffic gap every update still divided P by lambda, so P overflowed or the weights collapsed and were
       swapped in.
     - high
     - Updates with an invalid reference or low regressor energy are skipped. Refill needs a minimum number of
       updates.
     - bench run ``gap``: a traffic gap during continuous training
   * - R9
     - A packet cut short upstream was completed with idle bytes and wrote 0, and a write during rst_dp_n was parked
       in the bridge.
     - medium
     - The frame bit is high on every byte, so a short packet is dropped. The executing node refuses accesses while
       the target domain is in reset or the bridge is busy.
     - bench run ``ring``; the two-node ring unit test
   * - R10
     - The mixer only rounded, so 0.75 + j0.75 at 45 degrees (1.06) wrapped to -0.94.
     - high
     - The mixer saturates in its rounding stage.
     - bench run ``vectors``, case ``fullscale``
   * - R11
     - The NCO accumulator had no reset, and frequency words reached the bands at different times.
     - medium
     - The accumulator resets. Frequency words, phase clears and delays take effect together at a frame start.
     - bench run ``retune``; the four-state reset check
   * - R12
     - 145 x 91 um at 53% was too small once the flops became scan flops, so the block started at 56 to 61%.
     - medium
     - Utilization is taken on the scan-swapped netlist with taps and macros.
     - the floorplan check's utilization figure on the scan-swapped design, and its check of the frozen outline
   * - R13
     - No legal orientation faces a macro's pins north, and a centre stack of macros left 4 um for the trainer.
     - medium
     - Capture and covariance macros are flush with the north edge, pin edges facing the trainer logic.
     - the floorplan check of orientation and pin edges; the layout picture
   * - R14
     - Channels of 5 um at facing pin edges made rows that get no taps, so hold buffers there could not be placed.
     - medium
     - Every channel that ends rows beside a macro is at least 14 um wide.
     - the floorplan check of taps beside macros; ``signoff run --early``
   * - S1
     - The executing node forwarded the hop count as 0, so every later node on a four-channel ring executed the same
       packet again.
     - high
     - The executing node replaces the hop count with 0xFF, and a ring holds fewer than 255 nodes.
     - the two-node ring unit test; bench run ``ring``
   * - S2
     - A frame start between the writes of band A's and band B's settings retuned the bands one frame apart, 180
       degrees off at fs/4 with a frame of 1,022.
     - medium
     - Settings are held until an ``APPLY`` command and then transferred together at the next frame start.
     - bench run ``retune``
   * - S3
     - Clipping only the diagonal of P on a steady tone left P indefinite, so alpha turned negative and the weights
       moved the wrong way.
     - high
     - No entry is clipped. When a diagonal entry reaches the ceiling, the next update runs with lambda = 1.
     - bench run ``gap`` with a long CW tone; the model's self-test
   * - S4
     - A host swap in the middle of a refill activated a half-written set, and the rest of the refill went into the
       other set.
     - medium
     - The shadow set has one owner from its first write until its swap is taken; the other writer is refused or
       waits.
     - bench run ``ring``
   * - S5
     - After rst_dp_n alone the capture number restarted, and an old complete mark matched the first new capture.
     - medium
     - clk_lb clears its mark while the request is low, and clk_dp raises a request only after the mark is clear.
     - bench run ``resets``; the capture unit test, which checks that each request carries the next capture number
   * - S6
     - Decimation phase 3 needed loopback samples past the end of the capture, and samples before its start or in
       invalid words were used.
     - medium
     - Every word is stored at its fixed place with its valid bit, and an update needs all its regressor samples
       inside the capture and valid.
     - bench run ``resets`` (lb_valid dropped for a word); the model's self-test
   * - T1
     - The flow read the shift-mode port paths up to 6.8 ps better than a timing session of one corner, so its repair
       did not hold them to its margin. Release 1.0 closed at +1.9 ps (sign-off) on ``scan_in[7]`` at FF.
     - medium
     - Each repair stage reads the constraints on the parasitics it times with, one mode a corner, so every port
       budget counts from the register that a session of one corner picks.
     - the port-path comparison of the flow with sessions of one corner (run record "Port hold in the flow"); hold
       report and sign-off of both levels
   * - T2
     - The timing models covered function mode only, so the chip had to time shift mode flat.
     - medium
     - Models of shift mode at SS, TT and FF, each written in a session of its own corner.
     - ``make check-views`` on both modes; ``make test-views`` (a model of the wrong mode or corner, a missing arc)
   * - T3
     - Mutant 97 of the released level's draw had no test and no proof.
     - low
     - An equivalence attempt on the mutated copy. It gave no answer within its budget, so the mutant stays a listed
       survivor.
     - run record "Surviving mutants and a loop delay of zero"
   * - T4
     - The own check and the hold report gave the cross-domain share of hold buffers as 0.025% and 0.02%. The DEF was
       timed on placement estimates and the database on extraction, which moved one buffer between causes.
     - low
     - A routed layout is timed on extracted wires in both, and the hold report prints the check's own figures.
     - ``make test-hold-report``; the own checks and hold report of both levels
   * - T5
     - The ECO's hold margin rested on a comparison of the flow's slack with sign-off's on two layouts.
     - low
     - The comparison was repeated on the verdict layouts of both levels, and the margin restated from all of them.
     - run record "Hold repair at its cause"
   * - P1
     - Register gating removes an enable multiplexer a flop and adds a gate a bank. With the outline locked and
       starting utilization held to 53% within half a point, about 650 gated flops take ``spurwing_dpd`` (52.87%)
       out of the window.
     - medium
     - The net change of cell area keeps starting utilization in the window (about -77 to +130 um2 at depth two,
       -73 to +154 um2 at depth three). Only macro clocks are gated in release 1.2, and register gating is listed
       with its saving. Synthesis draws anew on any change of the text, so each level is built like its release 1.1
       netlist with a fixed seed (plan, section "Power and spare cells").
     - the floorplan check's utilization on each level's first layout
   * - P2
     - A clock gate placed high in the tree adds its delay (29 to 73 ps at SS) to an insertion of 337.8 ps against
       350 ps, and clk_lb follows through its root delay.
     - high
     - Gates stand at the leaves, in place of a leaf buffer, and insertion, match and skew are checked after the
       tree.
     - the clock tree check's insertion and match figures at SS, TT and FF on each level
   * - P3
     - A gate in front of one SRAM clock pin leaves the macro alone on its net, so it is clocked one gate delay after
       its registers, and macro-pin hold (+4.6 ps at FF) and the table read at SS lose that delay.
     - high
     - The gate's input is taken one level up the tree, so the gate's delay stands in for a tree buffer's and the
       macro keeps its clock arrival.
     - the hold report's macro-pin figures at FF and sign-off's setup at SS on the table read
   * - P4
     - The scan stitch chains every cell with a scan input, and the floorplan check fails on one left off a chain,
       so a tied spare scan flop fails one or the other.
     - medium
     - Spare flops are plain flops without a scan input.
     - the floorplan and scan check on each level's layout with spares
   * - P5
     - The clk_lb liveness and coincidence registers change every other cycle and have no reset. Gated with the
       capture or the frame timer, ``lb_running`` falls, the capture never starts, and frame starts can fall on the
       wrong clk_lb phase.
     - high
     - These registers, and all that decides a frame start, a bank swap or a capture start, stay on the free-running
       clocks. Only macro clock pins are gated, each by the strobe that the macro samples at the same edge.
     - the locked bench at both depths (runs ``resets``, ``phases``, ``gap``) and the four-state reset check
   * - U1
     - The ECO's hold floor of 5 ps equalled the largest loss measured between the flow and sign-off (5.0 ps at an
       SRAM write-data pin), so an end left at the floor could read 0 ps at sign-off.
     - medium
     - Margin 8 ps and floor 7 ps, 2 ps over the largest loss then measured. Restated from all seven layouts, the
       largest loss is 6.8 ps (the derivative's release 1.2 layout), so the floor keeps 0.2 ps, and a floor of 9 ps
       is needed to keep 2 ps; that stays open.
     - run record "Hold repair at its cause"; the hold report of both levels
   * - U2
     - The design repair of an ECO round ran after its hold repair and resized a hold buffer, and a table write-data
       pin lost 36.9 ps that the repair had counted.
     - medium
     - Design and setup repair come first in a round, and the hold repair is its last edit.
     - the ECO log of both levels (``flow/eco.tcl``); run record "Hold repair at its cause"
   * - U3
     - Sign-off read hold on the DAC output ports higher than the project's sessions on the same parasitics, and the
       cause was not known, so the neighbour's 30 ps hold rested on an unexplained figure.
     - medium
     - The cause was found and the hold report and timing models give the reading that holds at the converter
       interface (run record "DAC output hold").
     - ``make hold-report``; ``make check-views``
   * - U4
     - Mutant 21 (the frame timer's ``late`` stuck at 0) survived, because the interface document counted
       coincidence by clock edges after ``rst_lb_n`` while the timer sees the stopped toggle.
     - low
     - The interface document gives the frame rule as the timer sees ``clk_lb``, and a unit test pins it.
     - ``make unit-test-frame``, which fails on the mutant (run record "Surviving mutants and a loop delay of zero")
   * - U5
     - The integration notes carried release 1.0's figures for the released level.
     - low
     - Every figure is replaced by one from the release 1.2 runs, each naming its run.
     - doc/integration.rst against runs/signoff_release_1_2.rst
   * - U6
     - Release 1.1 was not rebuilt from a clean checkout of its own release commit.
     - low
     - Release 1.2 is rebuilt by ``make signoff`` from a clean checkout of its release commit and compared with the
       README.
     - run record "Release 1.2"
   * - U7
     - Two whole sign-offs side by side ran out of memory on a 47 GB machine.
     - low
     - The peak memory of one level's whole sign-off is recorded, and the README says what a run needs.
     - run record "Release 1.2"; README
   * - U8
     - A macro clock gate whose enable misses a cycle in which the macro samples its chip enable would drop a read or
       a write, and one that its test enable does not open would stop the macro in shift mode.
     - high
     - Each gate takes exactly the strobe that its macro samples at that edge, or the domain's reset, and ``scan_en``
       as its test enable.
     - the locked bench at both depths with its clock gate check on every ICGx1, the gate-level runs of sign-off,
       the scan shift simulation, and sign-off's gating checks in both modes
