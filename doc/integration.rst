Spurwing-DPD integration
========================

Spurwing-DPD is hardened as one flat block, ``spurwing_dpd``, and the chip holds four instances of it, one for each
RF output. Each instance sits with its south edge against its own converter interface neighbour and takes its data
clocks from it. The register ring and the test controller are shared. This document gives what the chip needs to
place, connect, time and power the block. The ports and their behaviour are specified in the interface document, and
the floorplan and power grid in the floorplan document.

Unless a figure names another source, it was measured on the routed layout of the verdict run (commit 35b93c6), which
was built at commit aee85e6 from RTL 1bb1cc4, with that run's extracted parasitics. The timing figures come from the
hold report (``make hold-report``) of that run, which times each mode and corner in a session of its own.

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
of 0.912 to 0.960 um (mean 0.920 um), from x = 1.548 to 182.700 um. The west and east pins stand on M4 and the north
pins on M5, 2.064 to 2.160 um apart.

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

.. list-table:: Clock arrival at the registers (ps), hold report of the verdict run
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
     - 303.8 / 225.3 / 180.6
     - 309.2 / 230.0 / 185.6
     - 321.6 / 240.7 / 195.1
   * - ``clk_lb``
     - SS / TT / FF
     - 126
     - 303.9 / 227.6 / 183.3
     - 307.2 / 230.5 / 186.8
     - 309.6 / 232.7 / 190.3
   * - ``clk_ring``
     - SS / TT / FF
     - 347
     - 217.5 / 164.4 / 134.3
     - 219.4 / 165.9 / 135.7
     - 220.4 / 166.8 / 136.6
   * - ``scan_clk`` (shift)
     - SS / TT / FF
     - 8,819
     - 358.6 / 266.3 / 213.7
     - 364.2 / 271.4 / 219.0
     - 376.4 / 281.7 / 228.7

The sign-off figures of the same run for the mean arrival lie within 1.4 ps of these (``clk_dp`` 307.9 ps at SS,
228.9 at TT, 184.6 at FF). The SRAM clock pins, each on a BUFx12 of its own, are clocked later than the registers. The
latest, the read clock of the second loopback capture macro, has 338.9 ps at SS by the project's clock tree check,
which takes the late arrival without derates. That is within the insertion target of 350 ps. The same check gives the
``clk_dp`` tree 26.6 ps of skew at SS, 20.7 ps at TT and 18.2 ps at FF, and sign-off measures at most 23.6 ps of
clock-pin slew at TT. Timing at the top through the timing models or flat timing counts these arrivals itself, so the
table serves the neighbour's clock balancing.

Resets
------

Each reset pin is asynchronous, active low, and passes a two-stage synchronizer into its domain, so no pin needs
alignment to a clock. The lengths below are the interface document's (section "Clocks and resets"). Every clock must
run while any reset is asserted, because each length counts cycles of the other clocks for the handshakes that the
reset clears. The resets may be asserted and released in any order and together.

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

.. list-table:: Port hold slack at FF (ps), worst port of each interface, hold report of the verdict run
   :header-rows: 1

   * - interface
     - ports
     - function
     - shift
   * - band A input
     - 33
     - +30.7
     - +26.9
   * - band B input
     - 33
     - +31.1
     - +27.3
   * - loopback input
     - 97
     - +26.2
     - +19.4
   * - DAC output
     - 33
     - +40.8
     - +45.6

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
flops have only an inverted output, so a chain with an odd number of flops inverts its data.

.. list-table:: Scan chains, the project's scan chain check on the verdict run's final netlist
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

The chain order, element by element, is written by the scan stitch stage to ``scan_chains.txt`` beside the layout.
The lengths lie within 0.27% of each other. Four instances give 32 chains of at most 1,104 flops, or the chip can join
them.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal. Its pins are the M7 straps of its grid, 0.544 um
wide and running the full core height from y = 1.071 to 114.759 um: 21 for VDD and 20 for VSS, in turn every 4.32 um.
Straps that would stand over a macro's pin edge are moved onto the macro's body, so the spacing is irregular near the
macros. The chip connects them from M8, which the block leaves free. The grid below M7 is described in the floorplan
document (section "Power grid").

The specification allows 3% static IR drop a rail, and the drops of the levels add. The verdict run measured 2.61%
(18.2 mV) in the block at 82.3 mW of the bench workload, with every M7 strap taken as an ideal source.
The block therefore takes 2.61 points of the budget, and the chip grid above M7, the bumps and the package have 0.39
points (2.7 mV) a rail. At four instances the chip carries about 330 mW for the engines.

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
via resistances. On the layout of the third whole sign-off run the hold report read +6.3 ps of hold slack at FF with
the kit's rules, against +4.4 ps with the sign-off extraction, so the chip's flat timing with the hand-off SPEF reads
the block's worst hold about 2 ps better than sign-off. This comparison was not repeated on the verdict run's layout.

The timing models cover both modes: ``LEVEL_func_CORNER.lib`` and ``LEVEL_shift_CORNER.lib`` at SS, TT and FF, each
written in a session of its own corner from its mode's SDC without the driving cell.

View check
~~~~~~~~~~

``make check-views`` holds the abstract to the final DEF, and every arc of each timing model to flat timing of the
routed block at the model's corner within 2 ps.

Setup, hold and clock-tree arcs are compared at a grid point of their own tables, because the block is timed without a
driving cell and both pins see a sharp edge. Only the two decimals of the Liberty file then separate them from the
timer, and they agreed to 0.005 ps at SS, TT and FF.

Clock-to-output arcs are read between the load points of their tables, which the model thins to as few as five
between the pin's own capacitance and 92 fF. Two errors remain there: the straight line between two kept points, and
the external load, which the table adds at the driver while flat timing puts it at the far end of the port wire.
Together they came to at most 0.90 ps at the budget loads of 4 and 10 fF (``scan_out[5]`` at SS and 10 fF, against
0.44 ps at TT and 0.51 ps at FF). The tolerance is twice that, rounded up. It stays well below the least hold slack of
a port in function mode, +15.3 ps (``lb_data[86]`` at SS), so a model within it cannot hide a hold miss at a port that
flat timing of the chip would show.

These figures come from ``make check-views`` in the verdict run, where all 1,106 arcs of each model lay within the
tolerance. A model of another corner lies far outside it. On the layout of the third whole sign-off run the TT model
against SS timing was off by 3.4 ps on its closest arc and by 70 ps on the median arc.

Results and estimates
---------------------

.. list-table:: Worst hold slack (ps), hold report of the verdict run
   :header-rows: 1

   * - mode
     - SS
     - TT
     - FF
   * - function
     - +15.3
     - +15.1
     - +2.5
   * - shift
     - +7.1
     - +5.1
     - +1.4

Hold TNS is 0 in every mode and corner. Hold buffers take 2.25% of the 9,689.3 um2 of standard cells (3,471 buffers),
against the limit of 8%: scan 1.78%, macro pins 0.30%, cross-domain 0.02% and other 0.15%. The sign-off figures of
the same run agree in function mode at TT and FF (+15.0 and +2.5 ps). On port paths sign-off reads 0.5 to 3.6 ps more,
+18.9 and +9.2 ps at SS from ``lb_data[86]`` and +6.3 and +1.9 ps at TT and FF in shift mode from ``scan_in[7]``. The
difference lies in the two timers' port reference (run record "Sign-off verdict").

The SRAMs have a typical-only model, derated by 10% in the SDC. These figures rest on it and are estimates:

* the worst hold slack of function mode, +2.5 ps at FF on a write data pin of a table macro;
* every timing figure of a path that starts or ends at a macro pin, in the timing models too;
* the 375 hold buffers on macro pins, which repair the macros' 50 ps hold requirement;
* the clock arrival at the SRAM clock pins;
* the power of 82.3 mW, of which the macros take 52.2 mW, and the IR drop that follows from it.

The worst setup slack, +31.3 ps at SS on a path in the trainer's scaler, the worst hold slack of shift mode, +1.4 ps at
FF from ``scan_in[7]`` to the scan input of ``u_dac_out.dac_data[31]``, and the port figures above do not touch a
macro.

Known weaknesses and open items
-------------------------------

The block is signed off by the verdict run (commit 35b93c6). Every check of the sign-off command that applies passed,
and so did the project's seven own checks, the four-state reset check and the view check (run record "Sign-off
verdict"). The following remain:

* Hold at FF has 1.9 ps of margin by sign-off (1.4 ps by the hold report), in shift mode from ``scan_in[7]`` to the
  scan input of ``u_dac_out.dac_data[31]``, and 2.5 ps in function mode at an SRAM write-data pin, whose figure is an
  estimate. Any hold that the chip's clock tree or flat timing takes from the block's paths comes out of these
  margins.
* The block takes 2.61 points of the 3% IR drop budget, which leaves 0.39 points a rail to the chip.
* Scan capture (``test_mode`` 1, ``scan_en`` 0) has no timing mode of its own. Only function and shift are timed.
* The block has 61,281 synthesized cells (68,402 placed), about 20% over the planned 50,000.
* The SRAM macros have no layout in the kit, so the merged GDS leaves them as empty cells and sign-off treats them as
  black boxes.

Derivative at three taps
------------------------

``spurwing_dpd_m3`` is the same engine at the planned memory depth of three taps, with eleven SRAM macros, under a top
of its own name. It keeps every port, pin order, clock, mode, reset, port budget and scan port of ``spurwing_dpd``, so
the chip instances it in the same way, in R0 against the converter neighbour. ``make check-pin-order
LEVEL=spurwing_dpd_m3`` passes on its routed DEF with the same pin order file: south pins on M5 at 0.960 to 1.008 um
from x = 1.548 to 191.100 um, ring and test pins on M4 and M5 at 2.16 um. Its views are written by ``make handoff
LEVEL=spurwing_dpd_m3`` under ``build/spurwing_dpd_m3/handoff/`` with the same names and uses. Figures below come from
its verdict run (run record "Release 1.1").

.. list-table::
   :header-rows: 1

   * - figure
     - ``spurwing_dpd``
     - ``spurwing_dpd_m3``
   * - die
     - 184.248 x 115.830 um
     - 192.672 x 121.230 um
   * - mean clk_dp insertion at SS / TT / FF (hold report)
     - see the hold report
     - 304.5 / 224.4 / 179.2 ps
   * - mean clk_lb insertion at SS / TT / FF
     - see the hold report
     - 304.0 / 227.3 / 183.7 ps
   * - static IR drop, share of the 3% budget
     - 2.61% (82.2 mW)
     - 2.75% (96.0 mW), leaving 0.25 points a rail to the chip
   * - worst hold at FF, func and shift (sign-off)
     - +4.8 ps, SRAM write-data pin (estimate)
     - +4.6 ps, SRAM write-data pin (estimate)
   * - worst port hold at FF (hold report)
     - DAC output +7.3 ps func, +11.9 ps shift
     - DAC output +6.6 ps func, +6.1 ps shift
   * - view check, worst arc difference func / shift
     - 0.88 / 1.24 ps
     - 0.91 / 1.09 ps

The figures of the released level in the sections above come from release 1.0 where they name its verdict run.
Its rebuilt layout at release 1.1 has the hold report ``runs/hold_report.txt``, which supersedes them.
