Seven RTL faults
================

Seven cases of legal input were handled against the interface and trainer specifications. Each was mended at its
cause in the units that every level shares or in both copies of a unit that the speed grade keeps in a file of its
own, so that ``spurwing_dpd``, ``spurwing_dpd_m3``, ``spurwing_dpd_eco1``, ``spurwing_dpd_1g2`` and the speed grade's
depth-three top all carry the mend. Each has a test among the project's own unit tests, run against copies of the
unmended files kept in the build folder, where it failed, and against the mended files, where it passed. The lines
below are from those runs. No test of the locked testbench was changed.

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend
     - files
   * - a short malformed run between two packets took the first packet's response (status 0x00, read data the
       host's zeros)
     - the ring node took its next result slot at the first byte of every run, so a packet, a short run and the next
       packet inside its eight-cycle pipeline cleared the first packet's slot before its data and status left
     - only an executed packet moves the node to its other slot; a run's first byte clears only the free slot; the
       answer to a read whose run ends malformed is dropped (``transfer_wanted``)
     - ``dpd_ring_node``
   * - after ``P_REINIT`` ended a cycle during its capture, the abandoned capture completed the next cycle
     - the capture unit was not told, kept the old request and reference walk, and neither started nor failed the
       next ``cap_start``
     - the trainer pulses ``cap_abandon`` when ``p_reinit`` ends its capture step, and the capture unit drops the
       request and the walk; no capture starts at a frame start with ``p_reinit``
     - ``dpd_trainer``, ``dpd_trainer_1g2``, ``dpd_capture``, both engine tops
   * - a ``HOST_SWAP`` between the decision cycle and the frame start of an earlier swap was lost
     - one ``swap_pending`` flag, set again by the second request and cleared by the first swap
     - the second request is queued (``swap_queued``) and pending again after the frame start
     - ``dpd_reg_file``, ``dpd_reg_file_1g2``
   * - a host ``TABLE`` write in the frame-start cycle of a host swap landed in the new shadow set with no owner
     - the swap cleared the owner after the write had made it the host's, while the write reached the banks a
       cycle later in the new shadow set
     - a write in that cycle leaves the host as the owner of the new shadow set
     - ``dpd_reg_file``, ``dpd_reg_file_1g2``
   * - ``P_REINIT`` next to a clipping update left ``OVERFLOW`` set
     - the scalar unit cleared its flag with the one-cycle pulse, and operations still in its pipeline set it again
     - operations in flight at the clear, and the one issued with it, can no longer set the flag (``stale_line``)
     - ``dpd_scalar_unit``, ``dpd_scalar_unit_1g2``
   * - a frame start while ``clk_lb`` was seen in reset cleared ``UPDATE_COUNT``
     - the trainer raised ``cap_start`` without the clk_lb condition, and the capture unit failed it at once
     - ``cap_start`` needs ``lb_running``
     - ``dpd_trainer``, ``dpd_trainer_1g2``, both engine tops
   * - a read meeting the start of ``rst_dp_n`` could return 0x01 with data bits cleared
     - the bridge's held response and read data were reset by the clk_dp reset while the ring side could still take
       them after the synchronized acknowledge
     - the held words have no reset; the crossing waiver of every configuration now states what holds
     - ``dpd_reg_bridge``

Tests and what they showed
--------------------------

Ring node and bridge, ``tests/ring`` (``make unit-test-ring``, and the four-state run ``unit-test-ring_four_state``).
The exact input of the fault (a write of ``RING_SCRATCH``, one idle byte, one frame-high byte, one idle byte, a read
with hop count 3), a sweep of runs of 1 to 15 bytes with 1 to 3 idle bytes on either side between two packets, for
four kinds of first packet on both nodes (1,080 cases), a monitor that fails when the held answer changes while the
acknowledge or either stage of its synchronizer is high, and ``rst_dp_n`` falling 0, 1 and 2 ``clk_ring`` edges after
a read's acknowledge. On the unmended node::

    ERROR write ahead of a one-byte run status: 0x00, expected 0x01
    ERROR kind 2 node 0 run 1 idle 1+1 first data 7:0: 0x00, expected 0x87
    short run sweep: 80 of 1080 cases failed, 80 of them with runs of 1 to 3 bytes
    BENCH FAIL

that is 10 of the 27 combinations with runs of 1 to 3 bytes for each kind and node, and none with longer runs. On the
unmended bridge::

    ERROR node 0: held answer changed from 01 0x0a000008 to 00 0x00000000 with the acknowledge up at 572833497
    32803 passed, 4 failed
    BENCH FAIL

Both unmended in the four-state simulator: 32,704 passed, 103 failed. Mended: 32,807 passed, 0 failed, in both
simulators. A copy of the mended node without ``transfer_wanted`` fails the case of a malformed read followed by a
refused read (``data 31:24: 0x77, expected 0x0a``).

Capture and trainer, ``tests/training`` (``make unit-test-training`` and ``unit-test-training_1g2``). A top-level
testbench that drives the registers through the ring, with ``clk_ring`` at exactly ten ``clk_dp`` cycles so that a
``P_REINIT`` lands in a chosen cycle. The inputs of the capture fault (``FRAME_LENGTH`` 64, ``CAPTURE_OFFSET`` 40,
``LOOP_DELAY`` 72, ``P_REINIT`` at F0 + 170, 181, 190, 199 and 210, the next capture at F0 + 192 or F0 + 256, and a
``P_REINIT`` in the frame-start cycle itself) check ``UPDATE_COUNT`` 1 and every weight against one RLS update that
the testbench computes from the new capture's own sample and words. The clk_lb case takes a 255-update cycle, then
six frame starts with ``rst_lb_n`` held low and again with ``clk_lb`` stopped. On the unmended RTL, both tops::

    ERROR cycle 5920: P_REINIT at F0 + 170: UPDATE_COUNT: 0, expected 1
    ERROR cycle 6340: P_REINIT at F0 + 170: WEIGHT_I[0]: 268435456, expected 251556423
    ERROR cycle 35976: P_REINIT at F0: UPDATE_COUNT: 0, expected 1
    ERROR cycle 60266: rst_lb_n held: UPDATE_COUNT after frame start 1: 0, expected 255
    ERROR cycle 82536: clk_lb stopped: UPDATE_COUNT after frame start 1: 0, expected 255
    90 of 103 checks failed
    BENCH FAIL

Mended: 103 checks passed on both tops. The capture and trainer unit tests check the new ports. They cannot compile
against the unmended units, whose ports are new, so they were run on unmended copies with the ports added, where the
capture test failed ("after abandon in the loopback walk reference word 0") and the trainer unit test failed with 5
errors ("capture start in the cycle of P_REINIT", "capture start while clk_lb is in reset").

Register files, ``tests/regfile`` (``make unit-test-regfile`` and ``unit-test-regfile_1g2``). A second
``APPLY | HOST_SWAP`` at every offset from F - 9 to F + 1 after a first ``HOST_SWAP``, and a ``TABLE[0][7]`` write in
F - 1, F and F + 1 with the host owning the set and with no owner, checking ``STATUS``, readback, the bank select's
change cycles and the trainer's grant. On each unmended file, 40 failures, for example::

    ERROR second swap in F-4, after F: ACTIVE_SET 1 SWAP_PENDING 0 APPLY_PENDING 1 SHADOW_OWNER 0, expected 1 1 1 0
    ERROR second swap in F-4: bank select changed in cycles 1033, expected 1033 2057
    ERROR TABLE write in F of the host's set, after F: ACTIVE_SET 1 SWAP_PENDING 0 APPLY_PENDING 0 SHADOW_OWNER 0, expected 1 0 0 2
    ERROR TABLE write in F of the host's set: refill grant 1, expected 0
    221 passed, 40 failed
    BENCH FAIL

Mended: 261 passed (the speed grade's file 312, with the four-state run). The four-state run on the unmended speed
grade's file did not run, because the script stops after the Verilator failure.

Scalar units, ``tests/scalar`` (``make unit-test-scalar`` and ``unit-test-scalar_1g2``). 132 trials with h and weight
operations that clip, a ``P_REINIT`` from 3 cycles before to 7 after the operation's issue, a second clipping
operation after the ``P_REINIT``, which must set the flag, and runs of nine operations as the trainer issues them. On
both unmended units::

    FAIL h op, P_REINIT at issue +0, flag 0 before: OVERFLOW 1 after the pipeline drained, expected 0
    FAIL 9 weight ops, P_REINIT at first issue +11: OVERFLOW 1 after the pipeline drained, expected 0
    132 trials, 80 failed; 4186 checks, 660 failed
    BENCH FAIL

Mended: 0 failed on both. Three deliberately wrong mends (marks that never clear, a check one stage early, the
same-cycle operation left unmarked) each failed the test.

The trainer unit test gives ``FIGURE rls_update_cycles_3taps 120`` on both trainers after the mends, as before, and
so does the locked testbench on the speed grade's depth-three top (``make unit-test-depth3_1g2``). All 19 unit tests
passed on the mended RTL, and in CI on a clean clone of 6bbef61. Sign-off's bench, coverage and mutant checks passed on
every level with the locked testbench and the mute's patched testbench (run record "Sign-off of the mended RTL").

Not covered
-----------

* The bridge race itself is a metastability window that no simulation shows; the test holds the cause, a held word
  that changes while it can be taken.
* The guard that drops a malformed read's late answer acts only when that read's answer arrives after the next
  packet's start, which normal timing does not give; only the one directed case exercises it.
* The capture unit relies on P initialization (over 20 cycles) to hold the dropped request low for the two cycles
  that the clk_lb side needs; it does not enforce that itself.
* The bridge's held words stand for a whole reset only while ``rst_dp_n`` lasts its specified minimum.
* The Python model has none of these causes: it does not model the ring node, the bridge, clk_lb resets or a capture
  left running, and it has no decision cycle.
