Spurwing-DPD integration
========================

Spurwing-DPD is hardened as one flat block, ``spurwing_dpd``, and the chip holds four instances of it, one for each
RF output. Each instance sits with its south edge against its own converter interface neighbour and takes its data
clocks from it. The register ring and the test controller are shared. This document gives what the chip needs to
place, connect, time and power the block. The ports and their behaviour are specified in the interface document, and
the floorplan and power grid in the floorplan document.

Every level was laid out again for the mends of seven RTL faults. The clock arrivals and port holds of those layouts,
which the neighbour balances to, are in section "Layouts of the mended RTL". Unless a figure names another source, it
was measured on the routed layout of the level's release 1.2 verdict run, with that run's extracted parasitics. The
release 1.2 verdict run of a level is a whole sign-off with ``make signoff``, from a clean clone at commit acd348c (run
record "Release 1.2"). A first verdict run, in a working checkout at commit 30fe5c8, had a fault in the clock tree that
it did not find (section "Known weaknesses and open items"). A figure that still comes from that run says so. The timing
figures come from the hold report (``make hold-report``) of the run, which times each mode and corner in a session of
its own.

Instancing
----------

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - connect to
   * - ``band_a_*``, ``band_b_*``, ``dac_*``, ``lb_*``, ``clk_dp``, ``clk_lb``
     - south
     - the channel's own converter interface neighbour, pin for pin in the order of the pin order file
   * - ``ring_in_*``
     - west
     - ``ring_out_*`` of the previous node, or the configuration controller for the first node
   * - ``clk_ring``, ``rst_ring_n``
     - west
     - the configuration controller
   * - ``ring_out_*``
     - east
     - ``ring_in_*`` of the next node, or the configuration controller after the last node
   * - ``rst_dp_n``, ``rst_lb_n``
     - north
     - the channel's reset controller
   * - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - north
     - the test controller
   * - ``VDD``, ``VSS``
     - M7 straps
     - the chip grid from M8

The converter edge has the same pin order on all four channels, so every instance is placed in R0. Any other orientation
reverses the order along the edge or turns the edge away from the neighbour. The pin order file
``constraints/converter_edge.pins`` is the hand-off order, and ``make check-pin-order`` holds the placed DEF to it and
to the order that the interface and floorplan documents give. On the routed layout the south pins stand on M5 at a pitch
of 0.912 to 0.960 um (mean 0.920 um), from x = 1.548 to 182.700 um. The west and east pins stand on M4, 2.160 um apart,
and the north pins on M5, 2.064 to 2.112 um apart.

With ring in on the west and ring out on the east, four instances in a row from west to east form the ring in that
order. A packet sent with hop count ``h`` is executed by node ``h``, counting the first node after the controller as
node 0, and each node adds 8 ``clk_ring`` cycles. ``RING_ID`` reads the same on every node, so the hop count is the only
address.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - relation at the ports
   * - ``clk_dp``
     - 0.941 ns
     - the channel's converter interface neighbour
     - main clock
   * - ``clk_lb``
     - 1.882 ns
     - the same converter source
     - rising edges aligned with every other ``clk_dp`` rising edge within 40 ps
   * - ``clk_ring``
     - 10 ns
     - configuration controller, shared
     - asynchronous to both
   * - ``scan_clk``
     - 10 ns
     - test controller, shared
     - shift mode only

Paths between ``clk_dp`` and ``clk_lb`` are timed in both directions, and the SDC adds the 40 ps misalignment to their
uncertainty. The chip must therefore deliver the two clocks to the block's pins edge-aligned within 40 ps at every
corner. Inside the block the two trees are matched at their roots.

The port budgets count from the mean clock arrival at the block's registers, not from the clock pin. A neighbour that
launches into the block, or captures from it, balances its own clock against these arrivals. The table gives the
arrival of each clock at the block's registers after its pin, midway between early and late with the SDC's derates, as
the budgets take it. Macros and clock gates are left out, as the budgets leave them out.

.. list-table:: Clock arrival at the registers (ps), hold report of the release 1.2 verdict run
   :header-rows: 1

   * - clock
     - corner
     - registers
     - earliest
     - mean
     - latest
   * - ``clk_dp``
     - SS / TT / FF
     - 8,346
     - 297.5 / 220.1 / 176.4
     - 308.3 / 228.7 / 184.0
     - 329.4 / 241.4 / 193.2
   * - ``clk_lb``
     - SS / TT / FF
     - 126
     - 309.0 / 231.6 / 186.3
     - 311.0 / 234.2 / 190.0
     - 312.3 / 236.0 / 192.2
   * - ``clk_ring``
     - SS / TT / FF
     - 347
     - 219.2 / 165.9 / 135.6
     - 220.3 / 166.8 / 136.7
     - 221.9 / 169.6 / 139.4
   * - ``scan_clk`` (shift)
     - SS / TT / FF
     - 8,819
     - 345.4 / 256.5 / 206.3
     - 355.9 / 265.0 / 214.0
     - 377.3 / 277.7 / 223.2

The sign-off figures of the same run for the mean arrival lie within 1.5 ps of these (``clk_dp`` 306.8 ps at SS, 227.4
at TT, 182.9 at FF). The project's clock tree check, which takes the late arrival without derates at every register and
macro clock pin, gives the ``clk_dp`` tree 35.1 ps of skew at SS, 22.3 ps at TT and 18.8 ps at FF, and at most 341.2 ps
of insertion at SS on either clock, with ``clk_lb`` matched to ``clk_dp`` within 4.7 ps. Sign-off measures at most
26.9 ps of clock-pin slew at TT. The SRAM clock pins are clocked through gates of their own (section "Clock gates").
Timing at the top through the timing models or flat timing counts these arrivals itself, so the table serves the
neighbour's clock balancing.

Clock gates
-----------

Every SRAM clock pin runs only in the cycles in which its macro is read or written, and the trainer's registers run only
while it trains. The gates are ``dpd_clock_gate`` wrappers around one ICGx1 each. A macro's gate takes as its enable the
strobe that the macro samples at the same edge, so the function at the ports, the latency and the update interval do not
change. The gates of the trainer and of the loopback write clock are those of release 1.0, and the others were added in
release 1.2 (plan, section "Power and spare cells").

.. list-table::
   :header-rows: 1

   * - gate
     - clock
     - drives
     - enable
   * - ``u_predistorter.g_tap[m].u_table.g_set[b].u_clock_gate``
     - ``clk_dp``
     - table bank ``b`` of tap ``m``
     - the bank's chip enable: ``pd_enable`` while the bank is active, a table port read or write while it is the shadow
       bank
   * - ``u_capture.u_ref_gate``
     - ``clk_dp``
     - reference capture
     - a reference write or a trainer read
   * - ``u_capture.g_lb_read[r].u_read_gate``
     - ``clk_dp``
     - read port of loopback capture ``r``
     - a trainer read of the loopback capture
   * - ``u_capture.u_lb_write_gate`` (release 1.0)
     - ``clk_lb``
     - write ports of both loopback captures
     - a loopback write
   * - ``u_trainer.u_clock_gate`` (release 1.0)
     - ``clk_dp``
     - every register of the trainer, and the two gates below
     - a training cycle, P initialization or a pending start
   * - ``u_trainer.u_lane0.u_write_gate``, ``u_read_gate``, and the same in ``u_lane1``
     - the trainer's gated clock
     - write and read port of the lane's covariance file
     - the port's write or read enable

``spurwing_dpd`` has 13 gates and ``spurwing_dpd_m3`` 15, with the prefix ``u_engine.``. No register outside the
trainer is gated. Each gate is held open while its domain's synchronized reset is asserted, so that every gated
register and macro sees the reset edges, and each minimum reset length counts the gate's latency (section "Resets").
Each gate takes ``scan_en`` as its test enable, so shift mode clocks every macro and flop, and the chains are those of
release 1.1. The chip must hold ``scan_en`` low in function mode, because a high level opens every gate.

Sign-off times the enable of every gate for setup and hold in function and shift mode at SS, TT and FF, as part of
its setup and hold checks. The least margins lie at SS for setup and at FF for hold:

.. list-table:: Clock gate enables, sign-off's timing of the release 1.2 verdict run (ps)
   :header-rows: 1

   * - level
     - mode
     - setup at SS
     - hold at FF
   * - ``spurwing_dpd``
     - function
     - +265.6 (``u_trainer.u_clock_gate``)
     - +69.5 (``u_capture.u_lb_write_gate``)
   * - ``spurwing_dpd``
     - shift
     - +9,052.9 (``u_trainer.u_clock_gate``)
     - +94.9 (``u_trainer.u_lane0.u_write_gate``)
   * - ``spurwing_dpd_m3``
     - function
     - +128.1 (``u_trainer.u_lane0.u_read_gate``)
     - +66.6 (``u_capture.u_lb_write_gate``)
   * - ``spurwing_dpd_m3``
     - shift
     - +8,915.4 (``u_trainer.u_lane0.u_read_gate``)
     - +104.8 (``u_capture.u_lb_write_gate``)

Each gate of a single macro takes its clock one level above the leaf buffer nearest its macro and drives a BUFx12 beside
the pin, so that its delay stands in for the tree buffer that it skips (floorplan document, section "Clock trees"). The
loopback write gate drives the write clocks of both loopback captures, and it stays a sink of the ``clk_lb`` tree as in
release 1.1. The figures below are those of the clock tree check, which times every macro clock pin as it times the
registers (late arrival, no derates, sign-off's extraction), the write clocks of the register files included.

The ``clk_dp`` macro clock pins of ``spurwing_dpd`` lie at 306.1 to 317.6 ps at SS and 183.3 to 188.5 ps at FF, 2.5 to
14.0 ps before the register mean at SS (registers 307.3 to 341.2 ps, mean 320.1 ps). In release 1.1 these pins stood 6
to 18 ps after the register mean at SS. The two loopback write clocks behind ``u_capture.u_lb_write_gate`` arrive at
334.2 and 334.3 ps at SS (202.3 ps at FF), 15 ps after the mean of the ``clk_lb`` registers and inside the insertion
target of 350 ps. In release 1.1 they stood 14 ps after them, at 329.5 ps. On ``spurwing_dpd_m3`` the ``clk_dp`` macro
pins stand 13.9 to 32.5 ps before the register mean at SS, the covariance files earliest, and the write clocks arrive at
330.1 and 330.2 ps, 13 ps after the ``clk_lb`` registers. In the first verdict run at 30fe5c8 the write gate hung one
level up, which put the write clocks at 353.7 and 355.1 ps at SS on ``spurwing_dpd`` and at 367.5 and 368.9 ps on
``spurwing_dpd_m3``, over the target. The clock arrival at every macro pin rests on the typical-only SRAM models and is
an estimate.

The gates lower the block's power at the bench workload by 29.5% from release 1.1 (section "Power").

Resets
------

Each reset pin is asynchronous, active low, and passes a two-stage synchronizer into its domain, so no pin needs
alignment to a clock. The lengths below are the interface document's (section "Clocks and resets"). They cover the
latency of the clock gates, which are open while their domain is in reset. Every clock must run while any reset is
asserted, because each length counts cycles of the other clocks for the handshakes that the reset clears. The resets
may be asserted and released in any order and together.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - at the nominal periods
   * - ``rst_dp_n``
     - 64 ``clk_dp`` cycles
     - 60.2 ns
   * - ``rst_lb_n``
     - 16 ``clk_lb`` cycles
     - 30.1 ns
   * - ``rst_ring_n``
     - 4 ``clk_ring`` cycles
     - 40 ns

A ring access to a clk_dp register is refused while ``rst_dp_n`` is asserted, so a controller that releases the
resets together polls ``RING_STATUS.DP_IN_RESET`` before it writes the engine's registers.

Port budgets
------------

The budgets are those of the functional SDC. Input and output delays count from the mean arrival of the named clock
at the registers (section "Clocks"). Every input is driven in the SDC by a BUFx4_ASAP7_75t_L.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - maximum
     - minimum
     - load
   * - ``band_a_*``, ``band_b_*``
     - clk_dp
     - input delay 470 ps
     - input delay 60 ps
     -
   * - ``dac_*``
     - clk_dp
     - output delay 420 ps
     - held 30 ps after the clock (output delay -30 ps)
     - 4 fF
   * - ``lb_*``
     - clk_lb
     - input delay 850 ps
     - input delay 60 ps
     -
   * - ``ring_in_*``
     - clk_ring
     - input delay 4.0 ns
     - input delay 0
     -
   * - ``ring_out_*``
     - clk_ring
     - output delay 4.0 ns
     - output delay 0
     - 10 fF
   * - ``scan_out*`` (function)
     - clk_ring
     - output delay 4.0 ns
     - output delay 0
     - 4 fF
   * - ``rst_dp_n``, ``rst_lb_n``, ``rst_ring_n``
     - none
     - 941 ps from the pin to the synchronizer
     - no hold check
     -

In shift mode every functional port keeps its budget against ``scan_clk``, and ``scan_in*`` and ``scan_out*`` have
3.0 ns maximum and 0 minimum.

.. list-table:: Port hold slack at FF (ps), worst port of each interface, hold report of the release 1.2 verdict run
   :header-rows: 1

   * - interface
     - ports
     - function
     - shift
   * - band A input
     - 33
     - +36.9
     - +31.3
   * - band B input
     - 33
     - +48.2
     - +42.6
   * - loopback input
     - 97
     - +31.0
     - +27.8
   * - DAC output
     - 33
     - +15.2
     - +12.8

DAC output hold
~~~~~~~~~~~~~~~

The hold report counts the hold of the DAC outputs from the mean clock arrival itself. The neighbour's capturing
register is not on the block's tree. Its clock is balanced to the mean arrival of ``clk_dp`` at the block's registers,
so no part of the tree is common to both ends and the block's derates do not move the neighbour's edge. Sign-off counts
the output budgets from the early arrival of a reference register instead, so its DAC output figures are higher and
must not be taken as the interface margin (run record "DAC output hold").

.. list-table:: Worst DAC output hold at FF (ps), release 1.2 verdict run
   :header-rows: 1

   * - level, mode
     - port
     - hold report, from the mean
     - sign-off
     - timing models, in their own frame
   * - ``spurwing_dpd``, function
     - ``dac_data[20]``
     - +15.2
     - +30.0
     - +14.9
   * - ``spurwing_dpd``, shift
     - ``dac_data[20]``
     - +12.8
     - +31.0
     - +12.6
   * - ``spurwing_dpd_m3``, function
     - ``dac_valid``
     - +16.7
     - +31.3
     - +17.2
   * - ``spurwing_dpd_m3``, shift
     - ``dac_valid``
     - +13.6
     - +32.5
     - +14.2

The timing models carry no port budget. The last column was timed in a session of its own on the run's FF models, with
a sharp clock edge at the pin, 4 fF on each output, a derate of 5% on the instance, and the mean arrival in the same
frame on the hand-off extraction. On ``spurwing_dpd`` the models read the hold report's port 0.2 to 0.3 ps below it,
and their own worst output is ``dac_valid``, at +14.8 ps in function mode and +12.5 ps in shift mode. On
``spurwing_dpd_m3`` they read 0.5 to 0.6 ps above the hold report. Flat timing of the block on the hand-off extraction
reads ``dac_valid`` 0.3 to 0.5 ps below the models on both levels. On ``spurwing_dpd`` that is +14.3 and +12.1 ps,
about 0.9 ps below the hold report, so there the hand-off extraction takes most of the difference (section "Views").

The arrivals in the hold report count from the input of the BUFx4 that the SDC places on each clock pin. With a sharp
edge at the pin, as the models take it, the mean arrival at FF on sign-off's extraction is 4.0 ps earlier on ``clk_dp``
and 8.4 ps earlier on ``scan_clk`` (4.0 and 9.2 ps on ``spurwing_dpd_m3``). The margin at the outputs is the same in
both frames, as long as the neighbour's clock is balanced in the frame that the chip times.

Scan
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - function
     - 0
     - 0
     - ``clk_dp``, ``clk_lb``, ``clk_ring`` run; ``scan_clk`` and ``scan_in`` held low
   * - shift
     - 1
     - 1
     - ``scan_clk`` clocks every register through the clock muxes; the other clocks held low

``test_mode`` selects ``scan_clk`` at the root of each functional clock, and ``scan_en`` switches every scan flop to
its scan input and holds every clock gate open. The block has eight chains, ``scan_in[i]`` to ``scan_out[i]``, all on
the north edge. Each chain runs through its share of the clk_dp registers, then clk_lb, then clk_ring, with a DLLx1
lockup latch at each change, because the three trees pass ``scan_clk`` to their registers at different times. The scan
flops have only an inverted output, so a chain with an odd number of flops inverts its data. The spare flops have no
scan input and stand on no chain.

.. list-table:: Scan chains, the project's scan chain check on the final netlist of the release 1.2 verdict run
   :header-rows: 1

   * - chain
     - clk_dp flops
     - clk_lb flops
     - clk_ring flops
     - length
     - lockups
     - ``scan_out`` against ``scan_in``
   * - 0
     - 1,043
     - 15
     - 43
     - 1,101
     - 2
     - inverted
   * - 1
     - 1,043
     - 16
     - 43
     - 1,102
     - 2
     - same
   * - 2
     - 1,043
     - 16
     - 44
     - 1,103
     - 2
     - inverted
   * - 3
     - 1,044
     - 16
     - 43
     - 1,103
     - 2
     - inverted
   * - 4
     - 1,043
     - 15
     - 43
     - 1,101
     - 2
     - inverted
   * - 5
     - 1,043
     - 16
     - 44
     - 1,103
     - 2
     - inverted
   * - 6
     - 1,043
     - 16
     - 43
     - 1,102
     - 2
     - same
   * - 7
     - 1,044
     - 16
     - 44
     - 1,104
     - 2
     - same

The counts by domain are those of the chain order, which the scan stitch stage writes to ``scan_chains.txt`` beside
the layout, and the check traced the same lengths on the final netlist. The lengths lie within 0.27% of each other.
Four instances give 32 chains of at most 1,104 flops, or the chip can join them.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal. Its pins are the M7 straps of its grid, 0.544 um
wide and running the full core height from y = 1.071 to 114.759 um: 21 for VDD and 20 for VSS, in turn every 4.32 um.
Straps that would stand over a macro's pin edge are moved onto the macro's body, so the spacing is irregular near the
macros. The chip connects them from M8, which the block leaves free. The grid below M7 is described in the floorplan
document (section "Power grid").

Sign-off computes the power of the final netlist at TT in function mode, on the activity of the bench's sustained
workload run on that netlist. The SRAM figures rest on typical-only models and on the configuration's fixed figures
of 1.5 mW for each 64x28 table macro and 3 mW for every other macro, so every power figure is an estimate. Release 1.1's
figures are those of the run record "Power at the workload, release 1.1".

.. list-table:: Power at the bench workload (mW), ``report.json`` of the sign-off runs
   :header-rows: 1

   * - figure
     - ``spurwing_dpd`` 1.1
     - ``spurwing_dpd`` 1.2
     - ``spurwing_dpd_m3`` 1.1
     - ``spurwing_dpd_m3`` 1.2
   * - ``power_mw``
     - 82.25
     - 57.98 (-29.5%)
     - 95.96
     - 68.54 (-28.6%)
   * - internal
     - 48.56
     - 24.50
     - 57.35
     - 30.09
   * - switching
     - 11.39
     - 11.18
     - 13.00
     - 12.85
   * - leakage
     - 1.30
     - 1.31
     - 1.61
     - 1.59
   * - fixed macro figures of the configuration
     - 21.00
     - 21.00
     - 24.00
     - 24.00
   * - clock
     - 5.08
     - 4.63
     - 5.69
     - 5.58
   * - sequential
     - 13.38
     - 13.40
     - 15.31
     - 15.28
   * - combinational
     - 11.60
     - 11.56
     - 13.28
     - 13.10
   * - macro, with the fixed figures
     - 52.19
     - 28.39
     - 61.68
     - 34.58

The macros' own power falls by 23.8 mW at depth two and 27.1 mW at depth three, as the run record of release 1.1
estimated for the SRAM clock gates. The other groups change by less than 0.5 mW. The goal of each
level's configuration, 15% below release 1.1, is 69.9 and 81.5 mW. The spare cells' leakage is part of these figures.

The specification allows 3% static IR drop a rail, and the drops of the levels add. Sign-off measured 1.68% (11.8 mV,
on VSS) in ``spurwing_dpd`` at 58.0 mW of the workload, with every M7 strap taken as an ideal source. The block
therefore takes 1.68 points of the budget, and the chip grid above M7, the bumps and the package have 1.32 points
(9.2 mV) a rail. At four instances the chip carries about 232 mW for the engines.

Spare cells
-----------

The block carries clusters of spare cells so that a functional fix can be made in the metal layers alone. Each
cluster holds 18 cells (four INVx1, two each of NAND2x1, NOR2x1 and DFFHQNx1, one each of AOI21x1, OAI21x1,
AOI22x1, OAI22x1, XOR2x1 and AO22x1, a TIELOx1 and a TIEHIx1), placed after global placement (floorplan document,
section "Spare cells"). Every point of the placeable core lies within 16 um of a cluster centre, except the channels
between macros, which hold only hold buffers. Spare area and leakage are part of every figure of the block.

.. list-table:: Spare cells of the release 1.2 verdict run
   :header-rows: 1

   * - level
     - clusters
     - cells
     - area (um2)
     - farthest point of the core from a cluster centre
   * - ``spurwing_dpd``
     - 51
     - 918
     - 103.4
     - 14.57 um
   * - ``spurwing_dpd_m3``
     - 56
     - 1,008
     - 113.5
     - 14.34 um

The farthest point is the floorplan check's figure on the placed layout of the first verdict run at 30fe5c8. The
release 1.2 verdict runs placed every cell at the same location (their detailed placement DEF is identical), so it holds
for them.

``make handoff`` lists them in ``LEVEL_spares.txt`` from the final database, one line a cell: instance, cell, cluster,
lower-left corner in um, DEF orientation and the net on its inputs. The cells of cluster ``K`` are named
``spare_K_...``, and their inputs stand on the cluster's tie net ``spare_K_low``. Gates, ties and tie nets are
dont_touch, and the flops are not.

A fix is made on the released final database and leaves every cell in place:

#. Map the changed logic onto spares of the nearest cluster.
#. Clear dont_touch on the chosen cells and the tie net, and disconnect the used inputs from the tie.
#. Connect them and the outputs. Unused inputs stay on the tie or move to the cluster's TIEHI. Set dont_touch again.
#. A spare flop has no scan input, so it stays off the chains. Its clock pin joins the leaf net of the registers
   nearest it, which adds one pin to that leaf, so skew and insertion must be checked again.
#. Route only the changed nets: ``global_route -start_incremental``, ``odb::dbWire_destroy`` on each net whose pins
   changed, ``global_route -end_incremental`` and ``detailed_route``.
#. Judge the result with a sign-off configuration of its own, with the level's limits and a ``[frozen]`` table taken
   from the released ``final.def`` (placement, base layers, ports, pins, pin order and outline), which lists a used
   spare flop under ``except`` as an added flop on the clock tree.

No new cell can be placed in such a fix, so a short path that it creates must meet hold through spare inverters used
as delay.

Views
-----

``make handoff`` writes the views into ``build/spurwing_dpd/handoff/``, and ``make hold-report`` adds the hold report
there.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - use
     - corner
   * - merged GDS
     - ``spurwing_dpd.gds``
     - chip GDS merge, DRC and LVS; the SRAM macros are empty cells, since the kit draws none
     -
   * - netlist
     - ``spurwing_dpd.v``
     - chip netlist, equivalence, gate-level simulation; without taps and fillers
     -
   * - netlist with supply pins
     - ``spurwing_dpd_pg.v``
     - LVS and supply-aware simulation
     -
   * - abstract
     - ``spurwing_dpd.lef``
     - chip placement and routing; pins as routed, every layer up to M7 closed over the whole outline
     -
   * - timing models
     - ``spurwing_dpd_func_SS.lib`` to ``spurwing_dpd_shift_FF.lib``
     - chip timing with the block as one cell, in function and shift mode; each written in a session with only its
       corner loaded, from its mode's SDC without its driving cell
     - SS for setup, all three for hold
   * - parasitics
     - ``spurwing_dpd_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - flat timing of the chip with the netlist, and of shift mode
     - one a corner
   * - constraints
     - ``spurwing_dpd_func.sdc``, ``spurwing_dpd_shift.sdc``
     - the block's clocks, cases, budgets and exceptions for flat timing
     - all
   * - spare cells
     - ``spurwing_dpd_spares.txt``
     - metal-only fixes (section "Spare cells")
     -
   * - hold report
     - ``hold_report.txt``
     - hold slack by mode and corner, hold buffers by cause, port hold slack
     - SS, TT, FF
   * - pin order
     - ``constraints/converter_edge.pins``
     - the converter neighbour's pin order
     -

The kit has one set of extraction rules, so the three SPEF files hold the same extraction and the corners differ in
their cell libraries only. The hand-off parasitics are extracted with the kit's rules, while sign-off also sets its own
via resistances. The hold report's session at FF, run again on the hand-off SPEF, read the worst hold of
``spurwing_dpd`` at +8.3 ps in both modes (a write-data pin of the first loopback capture macro) against +7.6 ps with
sign-off's extraction, and that of ``spurwing_dpd_m3`` at +8.7 and +8.3 ps against +8.0 and +7.4 ps. At the DAC outputs
of ``spurwing_dpd`` it read +14.3 and +12.1 ps against +15.2 and +12.8 ps (section "DAC output hold"). The chip's flat
timing with the hand-off SPEF can therefore read the block's hold up to 1 ps away from sign-off's extraction, in either
direction.

View check
~~~~~~~~~~

``make check-views`` holds the abstract to the final DEF, and every arc of each timing model to flat timing of the
routed block at the model's corner within 2 ps.

Setup, hold and clock-tree arcs are compared at a grid point of their own tables, because the block is timed without a
driving cell and both pins see a sharp edge. Only the two decimals of the Liberty file then separate them from the
timer, and they agreed to 0.006 ps at SS, TT and FF in both modes.

Clock-to-output arcs are read between the load points of their tables, which the model thins to as few as five between
the pin's own capacitance and 92 fF. Two errors remain there: the straight line between two kept points, and the
external load, which the table adds at the driver while flat timing puts it at the far end of the port wire. Together
they came to at most 0.92 ps in function mode (``scan_out[0]`` at SS and 10 fF) and 1.16 ps in shift mode
(``scan_out[6]`` at SS and 10 fF). The tolerance of 2 ps stays well below the least port hold slack at FF, +12.8 ps (the
DAC outputs in shift mode), so a model within it cannot hide a hold miss at a port that flat timing of the chip would
show.

All 1,106 arcs of each function-mode model and all 1,130 of each shift-mode model lay within the tolerance. A model
of another corner lies far outside it. Held against flat timing at SS by the same check, 1,099 of the 1,106 arcs of the
function-mode TT model lay outside the tolerance, the worst by 193.4 ps.

Results and estimates
---------------------

.. list-table:: Worst hold slack (ps), hold report of the release 1.2 verdict run
   :header-rows: 1

   * - mode
     - SS
     - TT
     - FF
   * - function
     - +29.5
     - +19.8
     - +7.6
   * - shift
     - +26.6
     - +19.8
     - +7.6

Hold TNS is 0 in every mode and corner. Hold buffers take 2.23% of the 9,740.9 um2 of standard cells (3,482 buffers),
against the limit of 8%: scan 1.80%, macro pins 0.25%, cross-domain 0.03% and other 0.16%. The sign-off figures of the
same run agree within 0.1 ps at SS and TT in function mode and at TT in shift mode. In shift mode at SS sign-off reads
+28.8 ps at the same band A input register. At FF sign-off's own report names
``u_trainer.u_lane0.u_covariance.u_macro/wdata_in[63]`` at +6.9 ps in both modes, 0.7 ps below the worst of the hold
report, which names ``u_capture.u_ref_ram.u_macro/wd_in[43]``.

The SRAMs have a typical-only model, derated by 10% in the SDC. These figures rest on it and are estimates:

* the worst hold slack of both modes, sign-off's +6.9 ps at FF on ``u_trainer.u_lane0.u_covariance.u_macro/wdata_in[63]``,
  and the hold report's +7.6 ps on ``u_capture.u_ref_ram.u_macro/wd_in[43]``;
* every timing figure of a path that starts or ends at a macro pin, in the timing models too;
* the 314 hold buffers on macro pins, which repair the macros' 50 ps hold requirement;
* the clock arrival at the SRAM clock pins;
* the power of 58.0 mW, of which the macros take 28.4 mW, the saving of the clock gates, and the IR drop that follows
  from them.

The worst setup slack, +33.8 ps at SS on a path into a product register of the trainer's scalar unit, and the port
figures above do not touch a macro.

Known weaknesses and open items
-------------------------------

Both levels are signed off by their release 1.2 verdict runs, from a clean clone at commit acd348c. Every check of the
sign-off command that applies passed (28 on each level), and so did the project's seven own checks, the four-state
reset check and the view check.

The first verdict run at 30fe5c8 passed the same checks, but its loopback capture's write clock pins arrived at
355.1 ps at SS on ``spurwing_dpd`` and 368.9 ps on ``spurwing_dpd_m3``, over the insertion target of 350 ps. The flow
had hung the loopback write gate, which serves both write clocks, one level up the tree, and the project's clock tree
check left out the write clock pins of the register files, so it passed without them. The flow now keeps that gate a
sink of the tree, as in release 1.1, and the check takes every macro clock pin. In the release 1.2 verdict runs the
write clocks arrive at 334.3 ps at SS on ``spurwing_dpd`` and 330.2 ps on ``spurwing_dpd_m3`` (section "Clock
gates").

The following remain:

* ``signoff run --release`` passed on both levels (on the derivative at release 1.3, run record "Release 1.3"), and
  ``make signoff`` of both levels from a clean checkout of the release commit f18acb7 repeated every figure (run record
  "Release 1.2", section "Rebuild of the release commit").
* Hold at FF has 6.9 ps of margin by sign-off at ``u_trainer.u_lane0.u_covariance.u_macro/wdata_in[63]``, and 7.5 ps on
  ``spurwing_dpd_m3`` at a write-data pin of the reference capture macro, both estimates. Any hold that the chip's
  clock tree or flat timing takes from the block's paths comes out of these margins.
* The block takes 1.68 points of the 3% IR drop budget, which leaves 1.32 points a rail to the chip.
* Scan capture (``test_mode`` 1, ``scan_en`` 0) has no timing mode of its own. Only function and shift are timed.
* The block has 60,841 synthesized cells (68,624 placed), about 22% over the first planned 50,000.
* The SRAM macros have no layout in the kit, so the merged GDS leaves them as empty cells and sign-off treats them as
  black boxes.

Derivative at three taps
------------------------

``spurwing_dpd_m3`` is the same engine at the planned memory depth of three taps, with eleven SRAM macros, under a top
of its own name. It keeps every port, pin order, clock, mode, reset, port budget and scan port of ``spurwing_dpd``, so
the chip instances it in the same way, in R0 against the converter neighbour. On its routed DEF the south pins stand
on M5 at 0.960 to 1.008 um from x = 1.548 to 191.100 um, and the ring and test pins on M4 and M5 at 2.160 um. Its M7
straps are 21 for VDD and 21 for VSS, from y = 1.071 to 120.159 um. Its views are written by ``make handoff
LEVEL=spurwing_dpd_m3`` under ``build/spurwing_dpd_m3/handoff/`` with the same names and uses.

.. list-table:: Both levels, release 1.2 verdict runs
   :header-rows: 1

   * - figure
     - ``spurwing_dpd``
     - ``spurwing_dpd_m3``
   * - die
     - 184.248 x 115.830 um
     - 192.672 x 121.230 um
   * - synthesized cells (placed)
     - 60,841 (68,624)
     - 65,442 (74,859)
   * - mean ``clk_dp`` arrival at SS / TT / FF (hold report)
     - 308.3 / 228.7 / 184.0 ps
     - 313.8 / 231.2 / 185.0 ps
   * - mean ``clk_lb`` arrival at SS / TT / FF (hold report)
     - 311.0 / 234.2 / 190.0 ps
     - 309.1 / 231.7 / 187.7 ps
   * - ``clk_dp`` skew at SS, insertion at SS, ``clk_lb`` match (clock tree check)
     - 35.1 ps, 341.2 ps, 4.7 ps
     - 47.5 ps, 339.7 ps, 6.9 ps
   * - loopback write clock pins at SS (clock tree check)
     - 334.2 and 334.3 ps
     - 330.1 and 330.2 ps
   * - clock gates
     - 13
     - 15
   * - spare cells
     - 918 in 51 clusters
     - 1,008 in 56 clusters
   * - power at the workload
     - 58.0 mW (82.3 mW in release 1.1)
     - 68.5 mW (96.0 mW in release 1.1)
   * - static IR drop, share of the 3% budget
     - 1.68%, leaving 1.32 points a rail to the chip
     - 1.81% (on VDD), leaving 1.19 points a rail to the chip
   * - worst setup at SS (sign-off)
     - +33.8 ps, trainer scalar unit
     - +33.6 ps, band A mixer
   * - worst hold at FF, func and shift (sign-off)
     - +6.9 ps, SRAM write-data pin (estimate)
     - +7.5 ps, SRAM write-data pin (estimate)
   * - worst hold at FF, func and shift (hold report)
     - +7.6 ps
     - +8.0 ps func, +7.4 ps shift
   * - worst port hold at FF (hold report)
     - DAC output +15.2 ps func, +12.8 ps shift
     - DAC output +16.7 ps func, +13.6 ps shift
   * - hold buffers, share of standard-cell area
     - 2.23%
     - 2.24%
   * - scan chain lengths
     - 1,101 to 1,104
     - 1,230 to 1,233
   * - view check, worst arc difference func / shift
     - 0.92 / 1.16 ps
     - 1.08 / 1.49 ps

At FF the hold report reads the worst hold of ``spurwing_dpd`` 0.7 ps above sign-off, at another pin. On
``spurwing_dpd_m3`` it reads 0.5 ps above sign-off in function mode, and 0.1 ps below it in shift mode at a scan input
of the second band's mixer. Sign-off's figure is the one that binds, and the hold report's lower figure is met as
well.

DAC mute
--------

``spurwing_dpd_eco1`` is ``spurwing_dpd`` with the DAC mute. It keeps the top module ``spurwing_dpd``, every port,
pin, pin order, outline, supply strap, clock, mode, port budget and scan port. Its views are written by ``make handoff
LEVEL=spurwing_dpd_eco1`` under ``build/spurwing_dpd_eco1/handoff/``. The GDS top cell, the LEF macro and the Liberty
cell are all named ``spurwing_dpd``, while the files carry the level's name. Release 1.3 built it in the metal and via
layers alone on release 1.2's layout. It is now laid out as a whole in the same outline and floorplan (plan, section
"DAC mute"), so every view is its own and none is release 1.2's with changed wiring.

The host mutes with a write of ``COMMAND[3]`` (``MUTE``) and unmutes with ``COMMAND[4]`` (``UNMUTE``), and reads the
state in ``STATUS[9]`` (``DAC_MUTED``). While it is set, ``dac_valid`` and ``dac_data`` are 0, and the converter
interface, the clocks and the engine run on. The interface document, section "DAC mute of spurwing_dpd_eco1", gives the
cycle at which the output changes over and the outcome with frame starts, swaps, captures, training and resets.
``rst_dp_n`` clears the mute. The mute register is an ordinary scan flop of the clk_dp domain, so its state after a
shift is whatever the chain left there, until ``rst_dp_n`` or a write of ``UNMUTE``.

Speed grade at 1.2 GHz (release 1.4)
------------------------------------

``spurwing_dpd_1g2`` is the engine of release 1.3, with the DAC mute, for a converter bin that runs the DAC data clock
at 1.2 GHz: clk_dp at 0.833 ns and clk_lb at 1.666 ns. It takes the place of ``spurwing_dpd_eco1`` in a chip built for
that bin. Its ports, pin names, the converter edge's pin order, the port budgets in picoseconds, the registers with
the mute, the latency of 16 clk_dp cycles and every rule of the interface document are those of release 1.3, so the
converter neighbour and the instrument firmware stay as they are. Its views are written by ``make handoff
LEVEL=spurwing_dpd_1g2`` under ``build/spurwing_dpd_1g2/handoff/``. The GDS top cell, the LEF macro and the Liberty
cell are named ``spurwing_dpd_1g2``.

.. list-table:: What differs from release 1.3
   :header-rows: 1

   * - item
     - ``spurwing_dpd_eco1`` (release 1.3)
     - ``spurwing_dpd_1g2`` (release 1.4)
   * - clk_dp, clk_lb
     - 0.941 ns, 1.882 ns
     - 0.833 ns, 1.666 ns
   * - constraints
     - ``func.sdc``, ``shift.sdc``
     - ``func_1g2.sdc``, ``shift_1g2.sdc``, which set the periods and setup uncertainties (25.0 and 50.0 ps) and read
       the former; ports, exceptions and case analysis are the same
   * - die
     - 184.248 x 115.830 um
     - 191.376 x 120.420 um (23,045 um2, within the 23,475 um2 that the chip keeps for this part)
   * - pins
     - south converter edge, ring west and east, test north
     - the same sides and order, at the positions that the wider outline gives
   * - mute register
     - an ordinary register on a scan chain, reset by ``rst_dp_n`` (a spare flop outside the chains in release 1.3)
     - an ordinary register on a scan chain, reset by ``rst_dp_n``
   * - spare cells
     - release 1.2's mix, one tie net a cluster
     - the same mix with an OR2 and a flop with a true output, and a tie on every spare input

The host sees the same engine. The mute, its register bits and its cycle rule are those of the interface document's
section "DAC mute of spurwing_dpd_eco1", and the register is an ordinary scan flop of the clk_dp domain, so its state
after a shift is whatever the chain left there, until ``rst_dp_n`` or a write of ``UNMUTE``.

Known weaknesses of the speed grade:

* 26 registers have a constant D pin: 20 sum or carry bits of recoded products whose operands never take their full
  range (the envelope squares and three of the trainer's factors), and 6 in released units.

.. list-table:: ``spurwing_dpd_1g2``, release 1.4 verdict run (commit 2950ab5), against release 1.3
   :header-rows: 1

   * - figure
     - ``spurwing_dpd_eco1`` (1.3)
     - ``spurwing_dpd_1g2`` (1.4)
   * - synthesized cells (placed)
     - 60,775 of the reference netlist (68,228)
     - 65,277 (73,459)
   * - mean ``clk_dp`` arrival at SS / TT / FF (hold report)
     - 308.3 / 228.7 / 184.0 ps
     - 306.4 / 229.6 / 186.5 ps
   * - mean ``clk_lb`` arrival at SS / TT / FF (hold report)
     - 311.0 / 234.2 / 190.0 ps
     - 312.9 / 232.3 / 186.9 ps
   * - mean ``scan_clk`` arrival at SS / TT / FF (hold report)
     - 355.9 / 265.0 / 214.1 ps
     - 356.4 / 264.0 / 212.2 ps
   * - ``clk_dp`` skew at SS, insertion at SS, ``clk_lb`` match (clock tree check)
     - 35.1 ps, 341.2 ps, 4.7 ps
     - 28.9 ps, 335.3 ps, 4.2 ps
   * - worst setup at SS (sign-off)
     - +33.8 ps at 0.941 ns
     - +23.4 ps at 0.833 ns
   * - worst hold at FF, func and shift (sign-off)
     - +6.9 ps
     - +9.5 ps
   * - worst port hold at FF (hold report), from the block's means
     - DAC output +15.2 ps func, +12.8 ps shift
     - DAC output +11.9 ps func, +9.7 ps shift
   * - the same, from release 1.2's means
     - the same
     - DAC output +14.5 ps func, +7.9 ps shift
   * - hold buffers, share of standard-cell area
     - 2.23%
     - 2.23%
   * - scan chain lengths
     - 1,101 to 1,104
     - 1,218 to 1,221
   * - power at the workload
     - 57.98 mW, 54.6 pJ a sample
     - 68.56 mW, 57.1 pJ a sample
   * - static IR drop, share of the 3% budget
     - 1.68%, leaving 1.32 points a rail to the chip
     - 1.11%, leaving 1.89 points a rail to the chip

The neighbour balances its clocks to release 1.2's means. The speed grade's means lie within 3.1 ps of them at every
corner (clk_lb 3.1 ps early at FF is the largest; hold report), set by a trim of the clock roots on the routed layout
(floorplan document, section "Clock roots"), and counted from them every port holds at FF (table above). Sign-off takes
the IR drop with the macro power scaled to the clock (1.7 mW a 64x28, 3.4 mW the others), and reads 1.11%; the plan's
estimate of about 2.1% at 72 mW rested on release 1.2's figure scaled with power.

Layouts of the mended RTL
-------------------------

Every level was synthesized, laid out and signed off again with the mends of seven RTL faults (run record "Sign-off of
the mended RTL"). The host sees them only where the interface document now settles what was a fault: a short
malformed run on the ring, a second ``HOST_SWAP`` after the decision cycle, a ``TABLE`` write at a swap's frame start,
``P_REINIT`` during a capture or next to a clipping update, frame starts while ``clk_lb`` is in reset, and a read that
meets the start of ``rst_dp_n``. The neighbour balances its clocks to the means below, from each level's hold report
on sign-off's parasitics; the speed grade keeps release 1.2's within 5 ps.

.. list-table:: Mean clock arrival at the registers (ps) and worst port hold at FF (ps), hold reports of the mended RTL
   :header-rows: 1

   * - level
     - ``clk_dp`` SS / TT / FF
     - ``clk_lb`` SS / TT / FF
     - ``scan_clk`` SS / TT / FF
     - DAC output hold, func / shift
     - worst input hold, func / shift
   * - ``spurwing_dpd``
     - 303.5 / 223.4 / 178.7
     - 296.4 / 221.2 / 178.5
     - 358.8 / 265.0 / 212.5
     - +14.2 / +11.3
     - +27.6 / +28.5 (loopback)
   * - ``spurwing_dpd_m3``
     - 314.6 / 233.5 / 188.1
     - 306.9 / 229.5 / 185.6
     - 368.7 / 274.1 / 220.9
     - +17.3 / +14.9
     - +26.4 / +26.1 (loopback, band A)
   * - ``spurwing_dpd_eco1``
     - 313.1 / 230.4 / 184.2
     - 304.5 / 228.9 / 186.1
     - 376.8 / 277.7 / 221.7
     - +18.0 / +15.0
     - +29.9 / +26.7 (loopback)
   * - ``spurwing_dpd_1g2``
     - 309.1 / 230.3 / 185.8
     - 314.2 / 234.1 / 188.5
     - 355.4 / 262.2 / 210.0
     - +12.9 / +11.2
     - +25.1 / +31.3 (loopback, band A)

