Design review
=============

The plan was reviewed twice before design work, by readers who had only the requirements and the plan. Each finding
below is a case that failed on the plan as it stood, with the fix that the specification now carries and the test or
run that covers it. Rows R1 to R14 come from the first review, rows S1 to S6 from the second, and rows T1 to T5 from a review of release 1.0. Every row has a test
or run. The bench runs and sign-off's checks are those of every whole sign-off run, and the unit tests run in CI.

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
