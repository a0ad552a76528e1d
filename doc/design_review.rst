Design review
=============

The plan was reviewed twice before design work, by readers who had only the requirements and the plan. Each finding
below is a case that failed on the plan as it stood, with the fix that the specification now carries and the test or
run that covers it. Rows R1 to R14 come from the first review, rows Q1 to Q6 from the second, rows T1 to T5 from a
review of release 1.0, rows P1 to P5 from the review of the power recovery plan of release 1.2, rows U1 to U7 from a
review of release 1.1, row U8 on the clock gating of release 1.2, rows M1 to M5 from the review of the DAC mute plan
of release 1.3, rows V1 to V5 from a review of release 1.2, rows S1 to S4 from the review of the speed grade plan of
release 1.4, rows W1 to W4 from a review of release 1.3, and rows X1 to X7 from a check of the RTL of release 1.4
against the interface and trainer specifications. Every row has a test or run. The bench runs and
sign-off's checks are those of every whole sign-off run, and the unit tests run in CI.

The speed grade's plan (plan, section "Speed grade at 1.2 GHz") and its locked limits were reviewed once, by reading,
against the requirements, the released level's limits, its integration notes, its run records of releases 1.2 and 1.3
and its functional constraints. No flow was run for that review, so its figures of slack are estimates from release
1.2's runs. Rows W2 and W3 were answered from the outputs of release 1.3's verdict and release runs, and no layout or
sign-off was run for them.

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
   * - Q1
     - The executing node forwarded the hop count as 0, so every later node on a four-channel ring executed the same
       packet again.
     - high
     - The executing node replaces the hop count with 0xFF, and a ring holds fewer than 255 nodes.
     - the two-node ring unit test; bench run ``ring``
   * - Q2
     - A frame start between the writes of band A's and band B's settings retuned the bands one frame apart, 180
       degrees off at fs/4 with a frame of 1,022.
     - medium
     - Settings are held until an ``APPLY`` command and then transferred together at the next frame start.
     - bench run ``retune``
   * - Q3
     - Clipping only the diagonal of P on a steady tone left P indefinite, so alpha turned negative and the weights
       moved the wrong way.
     - high
     - No entry is clipped. When a diagonal entry reaches the ceiling, the next update runs with lambda = 1.
     - bench run ``gap`` with a long CW tone; the model's self-test
   * - Q4
     - A host swap in the middle of a refill activated a half-written set, and the rest of the refill went into the
       other set.
     - medium
     - The shadow set has one owner from its first write until its swap is taken; the other writer is refused or
       waits.
     - bench run ``ring``
   * - Q5
     - After rst_dp_n alone the capture number restarted, and an old complete mark matched the first new capture.
     - medium
     - clk_lb clears its mark while the request is low, and clk_dp raises a request only after the mark is clear.
     - bench run ``resets``; the capture unit test, which checks that each request carries the next capture number
   * - Q6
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
     - Release 1.2 was rebuilt by ``make signoff`` and ``make signoff LEVEL=spurwing_dpd_m3`` from a clean checkout of
       its release commit f18acb7. Every figure of its README, the own checks, the four-state check, the view check
       and the hold reports repeated, and sign-off failed only the lock, which the limits of release 1.3 had joined.
     - run record "Release 1.2", section "Rebuild of the release commit"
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
   * - M1
     - The mute was first planned as ``CONTROL[3]``. The trainer clears ``TRAIN_ENABLE`` in once mode, so a host that
       reads ``CONTROL``, sees the swap taken and writes back 0xB starts training again, and a plain write of 0x8
       turns predistortion and training off.
     - high
     - Write-one bits ``COMMAND[3]`` (``MUTE``) and ``COMMAND[4]`` (``UNMUTE``) and the state in ``STATUS[9]``; both
       bits in one write leave the output unmuted. No register is read, modified and written back.
     - the patched bench's mute run during once-mode training, which sees ``TRAIN_ENABLE`` cleared by the swap alone
   * - M2
     - The locked bench writes 0xFFFF_FFF8 to ``CONTROL``, so a mute in bit 3 would blank the DAC for hundreds of
       cycles while its scoreboard compares ``dac_valid`` every cycle.
     - high
     - The mute lives in ``COMMAND`` and ``STATUS[9]``, which the locked bench never sets or sees set. The patched
       bench teaches its scoreboard, write tracking and model a mute window in the form of the ``PD_ENABLE`` window,
       and every locked check stays.
     - the locked bench, unchanged, as an extra bench on the patched RTL and on the changed netlist; the patched
       bench's mute runs in sign-off's bench and gate-level checks
   * - M3
     - A spare flop on a trainer leaf or a macro's gated clock misses the one-cycle write while that gate is closed,
       so ``DAC_MUTED`` never changes while the write returns done.
     - high
     - The flop takes the free-running clk_dp leaf of a DAC output register, and the one added sink is listed under
       ``[frozen]`` except. Skew, insertion and the DAC port hold are restated after the change.
     - sign-off's equivalence (clocks) and frozen check; the clock tree check and hold report on the changed layout
   * - M4
     - A router that reroutes neighbours and clock trunks around the change moves hold on unrelated paths (+6.9 ps at
       FF), which a metal-only change cannot pad, and most masks change.
     - high
     - Only the change's nets are routed, every other net is held as special wiring, the route stays on M2 to M4, the
       held layers are named in ``[frozen]`` and ``nets_rerouted`` is bounded to the 23 nets of the change.
     - sign-off's frozen check (base layers, the layers from V4 up, ``nets_rerouted``) and slack at FF in both modes
       on sign-off's parasitics
   * - M5
     - The start was the release 1.2 database as make rebuilds it, with nothing recorded of that layout, and the
       thread count was an environment setting.
     - high
     - A digest of release 1.2's final layout, made from a rebuild of its release commit, is committed, the change
       stops on a start that differs from it, and the layout tools' thread count is fixed in the flow's settings.
     - ``make check-eco-start`` at the start of the change, sign-off's rebuilt check, and ``make test-eco-start``, in
       which the check stops on a start with one cell moved
   * - V1
     - ``signoff run --release`` was not run on ``spurwing_dpd_m3`` at release 1.2.
     - low
     - It is run on the derivative's release 1.2 verdict layout, rebuilt from the release commit.
     - run record "Release 1.3", section "Release run of the derivative"
   * - V2
     - doc/integration.rst named a covariance write-data pin as the released level's worst hold at FF, while the hold
       report and the release record named the reference capture's ``wd_in[43]``.
     - low
     - Sign-off's own report names ``u_trainer.u_lane0.u_covariance.u_macro/wdata_in[63]`` (+6.9 ps), and the
       documents name it as sign-off's. The hold report's worst (+7.6 ps at ``u_capture.u_ref_ram.u_macro/wd_in[43]``)
       is named as the hold report's own.
     - README, doc/integration.rst and the release records against sign-off's report.json
   * - V3
     - Row U6 said that release 1.2 was rebuilt from its release commit before that had been run.
     - low
     - A row's fix and test state what was done, and what was not done stays open in the README.
     - row U6 against run record "Release 1.2"
   * - V4
     - The ECO's hold floor keeps 0.2 ps over the largest loss measured between the flow and sign-off, and the
       metal-only change adds paths that no repair can pad.
     - medium
     - The change's own paths are timed through each spare cell in use, on sign-off's parasitics, in both modes at
       SS, TT and FF, against that loss.
     - ``make eco-paths`` in the whole run of ``spurwing_dpd_eco1`` (run record "Release 1.3")
   * - V5
     - CI passed in 21 min 6 s with a sign-off sharing the machine, and the third level adds its own benches and
       mutants.
     - low
     - The third level's part of CI is its lock, design, both benches, coverage and mutants, with no placement, and
       the time of each level's part is recorded.
     - run record "Release 1.3", section "CI"
   * - S1
     - The level was first planned with release 1.2's register map. The instrument mutes before a retune by writing
       ``COMMAND[3]`` and waits for ``STATUS[9]``, as on release 1.3, so on the faster part the write did nothing,
       the retune transient reached the RF output and firmware that waits for ``DAC_MUTED`` timed out. The locked
       bench does not know the mute, so sign-off passed without it.
     - high
     - The level carries release 1.3's function, with the mute as ordinary logic in its RTL. Its main bench is
       ``spurwing_dpd_eco1``'s patched bench on a copy, the locked bench runs unchanged beside it, and the
       integration notes compare the level with release 1.3.
     - the patched bench's runs ``mute`` and ``mute_training`` and the locked bench as extra bench, in sign-off's
       bench and gate-level checks of ``spurwing_dpd_1g2`` (run record "Benches at 0.833 ns")
   * - S2
     - The port budgets count from the mean clock arrival at the block's registers, and the integration notes give the
       neighbour release 1.2's means (clk_dp 184.0 ps at FF). A tree rebuilt on the new outline 16 ps earlier at FF
       took the DAC output's hold at the neighbour from +15.2 to -0.8 ps in function mode and to -3.2 ps in shift,
       while sign-off and the hold report, counting from the block's own mean, still passed. A later mean takes the
       hold at the band and loopback inputs instead.
     - high
     - The mean arrival of clk_dp, clk_lb and scan_clk stays within 5 ps of release 1.2's at each corner. The tree
       stage aims each mean at SS by the size and delay of its root, the ECO trims the root cells on the routed,
       extracted layout to within about 2 ps at SS, TT and FF, and the flow uses no useful skew.
     - the hold report (``make hold-report``), which compares the level's mean arrivals at SS, TT and FF with
       ``releases/clock_means_release_1_2.txt`` and counts the port hold from release 1.2's means: three means over
       5 ps on the layout of 827f187 without the trim, every mean within 3.1 ps in the release 1.4 verdict run at
       2950ab5 with it (floorplan document, section "Clock roots")
   * - S3
     - The speed grade was first to be chosen by a parameter of the engine. A generate branch in a released unit
       renames its cells, and the netlist writer's numbered names, among them the clock leaf net that
       ``spurwing_dpd_eco1``'s frozen check names, can shift with any change of the elaborated design. The rebuilt
       ``spurwing_dpd`` then differs from its digest and the metal-only change stops at its start check. A new spare
       mix in the shared flow settings does the same.
     - high
     - The changed units stand in files of their own under the level's own top. The released RTL files, the synthesis
       script and the shared flow settings are unchanged, the level's settings are in its level file, and digests of
       the released levels' netlists and layouts are committed in ``releases/``.
     - ``make check-netlist-digest`` on ``spurwing_dpd``, ``spurwing_dpd_m3`` and ``spurwing_dpd_eco1`` in CI, and
       ``make test-netlist-digest``, in which it fails on one renamed cell and on a missing netlist;
       ``make check-layout-digest`` on ``spurwing_dpd`` and ``spurwing_dpd_m3`` laid out again at the release
   * - S4
     - The hold floor was to stand 2 ps over the loss measured on this level's own layouts. Its first layout has no
       such measure, and a first loss of 4 ps would allow a floor of 6 ps, under the 6.8 ps already measured at a
       covariance write-data pin, the pin of the worst hold at FF (+6.9 ps). A pin repaired to +6.0 ps by the flow
       then reads -0.8 ps at sign-off.
     - medium
     - The floor is 9 ps, with a margin of 10 ps, from the first layout, and rises to 2 ps over any larger loss that a
       layout of this level shows.
     - ``make hold-loss``, the comparison of the flow's and sign-off's hold at FF at every endpoint under 20 ps, on each
       layout of the level
   * - W1
     - The locked bench's ``workload`` run counted 3,999 valid samples in its window of 4,000 cycles in the
       simulator's event-driven form at 0.941 ns, on RTL too, and the cause was not known. The window opens at the
       falling clk_ring edge of the ``CONTROL`` write's answer, and the scoreboard counts at falling clk_dp edges, so
       a window that opens while clk_dp is low holds 3,999 of them. At 0.833 ns the Verilator form counts 3,999 as
       well, while ``dac_valid`` is 1 in every cycle.
     - medium
     - The locked bench's window now opens at a rising clk_dp edge, as the patched bench's does, and counts 4,000 at
       any period, so the patch no longer carries that line.
     - run record "Benches at 0.833 ns"; the locked bench's ``workload`` run as the extra bench of
       ``spurwing_dpd_1g2`` in sign-off's bench, coverage and mutant checks
   * - W2
     - Sign-off's ``rtl`` check of ``spurwing_dpd_eco1`` left 1,127 of 27,323 compare points to 64 random runs of
       20,000 cycles, and whether a register of the change was among them was not known.
     - low
     - None needed. None of the 35 registers of the change is among them, and every output was proved. The undecided
       points are products, squares and sums of the arithmetic, which the change does not reach.
     - run record "Release 1.3: points left to random runs, and the port figures in shift mode", section "Points left
       to random runs"
   * - W3
     - Sign-off's DAC output hold in shift mode at FF fell by 1.2 ps on ``spurwing_dpd_eco1`` (+30.98 to +29.80 ps),
       and the hold report's inputs in shift mode rose by 1.19 ps, although no port path changed.
     - low
     - None to the design. The register that sign-off takes as the reference of every scan_clk port budget changed
       from ``u_trainer.u_scalar.h_re[7]`` to ``u_reg_file.resp[0]``, whose early arrival is 1.18 ps later. Read with
       either register, each layout gives the other's figures, so port figures of two layouts are compared with the
       reference register read beside them.
     - run record "Release 1.3: points left to random runs, and the port figures in shift mode", section "DAC output
       hold and input ports in shift mode"
   * - W4
     - CI passed release 1.3 in 19 min 16 s with three levels, and the speed grade adds a fourth with its own benches,
       mutants, placement and floorplan check.
     - low
     - The four levels run side by side beside the unit tests, the mute's patched copy is made once before they
       start, and CI aims at 30 minutes alone on the machine. A clean clone passed it in 18 min 4 s, its slowest
       level, the derivative, in 18 min 3 s.
     - ``.ci/run`` on a clean clone (run record "Release 1.4", section "CI with four levels")
   * - X1
     - A malformed run of one to three bytes between two packets took the first packet's response: a write left the
       node with status 0x00 and a read with the host's zeros, so a host retried a write whose ``COMMAND`` bits had
       acted.
     - high
     - Only an executed packet moves the ring node to its other result slot, a run's first byte clears only the free
       slot, and the answer to a read whose run ends malformed is dropped.
     - ring unit test (exact case, 1,080 short runs, both nodes); run record "Seven RTL faults"
   * - X2
     - A ``P_REINIT`` during a capture left the capture unit running, and the abandoned capture completed the next
       training cycle with samples and words of neither capture.
     - high
     - The trainer pulses ``cap_abandon`` and the capture unit drops the request and its walk; no capture starts at
       a frame start with ``p_reinit``.
     - top-level training testbench on both engine tops, capture and trainer unit tests
   * - X3
     - A ``HOST_SWAP`` taking effect between the decision cycle and the frame start of an earlier swap was lost, with
       ``SWAP_PENDING`` 0.
     - medium
     - The second request is queued and taken at the next frame start.
     - register file unit test on both register files, every offset from F - 9 to F + 1
   * - X4
     - A host ``TABLE`` write in the frame-start cycle of a host swap landed in the new shadow set with no owner, so
       the trainer could be granted a set that held a host entry.
     - medium
     - The write is ordered after the swap, and the host owns the new shadow set.
     - register file unit test, writes in F - 1, F and F + 1
   * - X5
     - A ``P_REINIT`` next to a clipping update left ``OVERFLOW`` set in about one run in 20 to 40, and no capture
       started.
     - high
     - Operations in the scalar unit's pipeline at the clear can no longer set the flag.
     - scalar unit test on both units, 132 trials
   * - X6
     - A frame start while ``clk_lb`` was seen in reset cleared ``UPDATE_COUNT``.
     - low
     - ``cap_start`` needs ``clk_lb`` seen running.
     - top-level training testbench, ``rst_lb_n`` held and ``clk_lb`` stopped
   * - X7
     - A read meeting the start of ``rst_dp_n`` could return 0x01 with data bits that the reset cleared while the
       ring side was taking them, and the bridge's crossing waiver did not hold during that reset.
     - medium
     - The bridge's held response and read data have no reset.
     - ring unit test's held-word monitor and ``rst_dp_n`` under a read's acknowledge; sign-off's crossings check
