Floorplan
=========

The block is a rectangle 1.6 times as wide as it is high, with the long edge on the converter side (south). Data
enter at the two south corners, meet in the south centre and feed the trainer in the north centre. The layout scripts
in ``flow/`` build it from the synthesized netlist, find every macro and port by query, and take all sizes from
``flow/settings.tcl``.

Outline
-------

The starting utilization is 53% of the core, counted as sign-off counts it: standard cells, tap cells and macros over
the core area. The cell area is that of the scan-swapped netlist, so every flop counts at the area of its scan twin
(SDFHx1, 0.3645 um2, against 0.2916 um2 for DFFHQNx1). The outline was derived as

.. math::

   A_{core} = \frac{A_{cells} + A_{taps} + A_{macros}}{0.53}, \qquad
   H = \sqrt{A_{core} / 1.6}, \qquad W = 1.6\,H

with ``H`` rounded to whole rows (0.270 um) and ``W`` to whole sites (0.054 um). The tap area was estimated from the
rows and the tap pitch, and the estimate refined twice. The die is the core with a margin of 1.08 um on every side.

Each level's outline was derived once, on the netlist of its first synthesis at the frozen RTL, and is fixed in its
own settings file (``flow/level_spurwing_dpd.tcl``, ``flow/level_spurwing_dpd_m3.tcl`` and
``flow/level_spurwing_dpd_1g2.tcl``). It is no longer
recomputed from the netlist. The floorplan stage prints the starting utilization that the current netlist gives in it,
and the floorplan check holds that figure to 53% within 0.5 points and the die and core to the fixed figures.

.. list-table::
   :header-rows: 1

   * - level
     - cells (um2)
     - taps (um2)
     - macros (um2)
     - core (um)
     - rows x sites
     - die (um)
     - die area (um2)
     - starting utilization
   * - ``spurwing_dpd``
     - 9,116.4
     - 122.8
     - 1,742.2
     - 182.088 x 113.670
     - 421 x 3,372
     - 184.248 x 115.830
     - 21,341
     - 53.06%
   * - ``spurwing_dpd_m3``
     - 9,974.1
     - 128.6
     - 1,917.8
     - 190.512 x 119.070
     - 441 x 3,528
     - 192.672 x 121.230
     - 23,358
     - 52.99%
   * - ``spurwing_dpd_1g2``
     - 10,014.4
     - 127.7
     - 1,742.2
     - 189.216 x 118.260
     - 438 x 3,504
     - 191.376 x 120.420
     - 23,045
     - 53.11%

The figures are those each level's floorplan stage prints at the frozen RTL. The derivative's come from its first
synthesis (65,691 cells, 9,854 registers): the rule gives 22,680 um2 of core, ``H`` = 119.06 um, rounded to 441 rows
(119.070 um), and ``W`` = 190.49 um, rounded to 3,528 sites (190.512 um). Each level's die area is a goal of its
sign-off configuration. The speed grade's figures are those of its floorplan stage on the netlist of commit 92012f5
(section "Speed grade"), and its macros are those of ``spurwing_dpd``.

The macros of each level:

.. list-table::
   :header-rows: 1

   * - macro
     - use
     - ``spurwing_dpd``
     - ``spurwing_dpd_m3``
     - size (um)
   * - fakeram7_64x28
     - tap gain tables
     - 4
     - 6
     - 14.63 x 6.00
   * - fakeram7_128x64
     - reference capture
     - 1
     - 1
     - 16.72 x 21.60
   * - fakeregfile_128x64
     - loopback capture
     - 2
     - 2
     - 8.36 x 33.60
   * - fakeregfile_64x64
     - covariance
     - 2
     - 2
     - 8.36 x 28.00

Macros
------

Every macro has its signal pins on its west edge in M4 and its supply stripes in M4, so only R0, MY, MX and R180 are
used, and a pin edge faces east (MY) or west (R0). The macros are placed in two groups.

.. list-table::
   :header-rows: 1

   * - macros
     - position
     - orientation
     - pin edge faces
   * - tap gain tables
     - two columns of one macro a tap (two at ``spurwing_dpd``, three at ``spurwing_dpd_m3``), stacked 0.096 um
       apart, starting at 30% of the core height, either side of a 20 um central channel on the core's centre line
     - west column MY, east column R0
     - the central channel
   * - loopback pair
     - flush with the north and west core edges, then one channel further east
     - MY
     - east
   * - reference capture
     - flush with the north edge, centred on the core's centre line
     - R0
     - west, towards the read side of the capture and the loopback pins
   * - covariance pair
     - flush with the north and east core edges, then one channel further west
     - R0
     - west, towards the trainer's MAC lanes

The band input, NCO and mixer logic of band A fills the south-west and that of band B the south-east, each beside its
pins. The combiner, envelope, tap multipliers and DAC registers lie in the south centre, between the pins and the
table band. The trainer fills the north centre between the capture macros and the covariance pair. No logic is fenced:
the ring node and its output registers are drawn to the west and east edges by their pins alone.

``place_macro`` moves a macro by up to half an M4 track so that its pins lie on tracks, so the scripts aim a flush
macro half a track inside the core edge. The check counts a macro within 0.05 um of an edge as flush.

Channels and keep-outs
----------------------

Rows are cut 2 um (the keep-out) around every macro. A row shorter than 14 um beside a macro gets no tap, so every
channel that ends rows, between two macros or between a macro and the core edge, leaves at least 14 um of rows. Two
facing macros therefore stand at least 18.5 um apart: 14 um of rows, two keep-outs and 0.5 um for the snap of the
macros to tracks and of the rows to sites. A macro that touches the core edge is flush with it, and macros stacked in
one column stand two M4 tracks (0.096 um) apart, for the reason given under Routing. Tap cells stand at most 25 um
apart in every row, with one at each end of a row piece.

Soft placement blockages cover the channels narrower than 1.5 channel widths between two macros: the central table
channel and the channels inside the loopback and covariance pairs. Global placement keeps logic out of them, and the
hold buffers that repair adds later may still be legalized there, about five an input pin.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.270
   * - M5
     - vertical straps
     - 0.120
     - 4.32
   * - M6
     - horizontal straps
     - 0.288
     - 4.32
   * - M7
     - vertical straps, the block's VDD and VSS pins, kept off the macros' pin edges
     - 0.544
     - 8.64 (nominal)
   * - M5, M6 over macros
     - macro grid on the macros' M4 stripes
     - 0.120, 0.288
     - 2.16

The pitch is the distance between two straps of one net. The macro grid stops the core grid 1 um from each macro, half
the rows' keep-out, so the last rail beside a macro still meets a strap.

The M7 straps stand every half pitch, VDD and VSS in turn, except near a macro's pin edge. The grid stage finds each
macro's pin edge from its signal pins, and a strap that would come within 2 um of a pin edge is moved onto that
macro's body, 2 um inside the edge. A strap over a pin edge, with the macro grid's M6 straps and the vias that reach
it, left the router no way out of the western loopback macro's pins (run record "Clock tree and routing of the full
netlist", section "Detailed routing of stacked tables").
Moving the whole set of M7 straps instead set one beside the macro grid, where its vias and the core grid's met.
With the straps moved onto the bodies, every macro has M7 straps of both nets over it, so its own grid connects
there and no macro grid strap runs out over a pin edge to reach one. The M6 to M7 vias use a cut pitch of 0.34 by
0.08 um, because the default via arrays break the V6 spacing rule. Where a core M6 strap passes just outside a macro
grid, pdngen can put a partial M6-M7 via array of the macro grid over the core grid's full one at the same crossing,
and the two break the V6 cut spacing. The grid stage removes every such partial array and prints their count. The
released levels have none, so their grid is unchanged. The first layout at 0.833 ns ended its detailed route with
eight V6 violations on VSS beside the covariance macro of lane 1 from such a pair (run record "Speed grade at 1.2 GHz:
the released paths at 0.833 ns"). Signals route on M2 to M7, clocks on M4 to M7, and
M1 carries only cell pins and rails.

Pins
----

The pin order file ``constraints/converter_edge.pins`` lists every signal port with its edge, from west to east on the
south and north edges and from south to north on the west and east edges. It is generated by
``scripts/converter_pins.py``.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, in order
   * - south
     - ``band_a_data[0]`` to ``[31]``, ``band_a_valid``; then for k = 0 to 15 ``dac_data[k]``, ``lb_data[3k]``,
       ``lb_data[3k+1]``, ``lb_data[3k+2]``; ``clk_dp``, ``clk_lb``; the same quads for k = 16 to 31;
       ``dac_valid``, ``lb_valid``; ``band_b_data[0]`` to ``[31]``, ``band_b_valid``
   * - west
     - ``rst_ring_n``, ``clk_ring``, ``ring_in_data[0]`` to ``[7]``, ``ring_in_frame``
   * - east
     - ``ring_out_data[0]`` to ``[7]``, ``ring_out_frame``
   * - north
     - ``rst_dp_n``, ``rst_lb_n``, ``test_mode``, ``scan_clk``, ``scan_en``, then ``scan_in[i]`` and ``scan_out[i]``
       for i = 0 to 7

Every bus runs bit 0 first. The clocks stand after the quad of ``dac_data[15]``, so 64 pins of the DAC and loopback
group lie west of them and 66 east. The south pins are on M5 and spread evenly over the whole core width. The other
edges' pins are on M5 (north) and M4 (west, east), centred on the widest stretch of edge that no flush macro covers,
at most 2.16 um apart. Each pin is snapped to its layer's track.

Port registers
--------------

Each flop that a port reaches through at most two buffers or inverters is a port register. Before global placement
it is set just inside the core beside its pin and held there, legalized with the other cells after global placement,
and then fixed for the later stages. The floorplan check requires every port register within 10 um of its pin,
counted along x and y.

Scan
----

After the floorplan every flop is swapped for its LVT scan twin (DFFHQN to SDFH), with SE on ``scan_en`` and SI left
open. SDFH has only QN, so the chains invert. A flop with only Q would keep its polarity through an inverter behind
QN, and a flop with an asynchronous set or reset stops the swap. After global placement the flops are stitched by
location into eight chains. Each clock's flops are cut into eight groups of equal count by x, and each group is walked
in rows 5.4 um high, alternately east and west. Each chain takes the clk_dp group, then the clk_lb group, then the
clk_ring group of its index, with a DLLx1 lockup latch, clocked by the earlier domain's clock, at each change. A
chain never ends on a synchronizer's first stage: such a flop is moved to the front of its chain's last group. The
scan stitch stage writes the chain order to ``scan_chains.txt`` beside the database.

``scan_en`` is held at 0 by case analysis in function mode, so timing repair does not buffer it. The scan stitch stage
builds its tree: the loads are clustered by location into groups of at most 24, each driven by a BUFx4, level by level
until the port drives at most 24 pins.

Spare cells
-----------

Spare cells allow a later functional fix to be made in the metal layers alone. They are added at the start of the
detailed placement stage (``flow/spare_cells.tcl``), after global placement and the scan stitch, so the starting
utilization and the scan chains leave them out. Each cluster holds the cells that a fix of this design's control and
datapath logic most often needs, all LVT at the smallest drive that placement allows.

.. list-table::
   :header-rows: 1

   * - cell
     - a cluster
     - use
   * - INVx1
     - 4
     - polarity, and the select of the mux
   * - NAND2x1, NOR2x1
     - 2 each
     - enables and qualifiers
   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 1 each
     - two-level terms of a state machine or a handshake
   * - XOR2x1
     - 1
     - sign, parity and compare
   * - AO22x1
     - 1
     - 2:1 mux with a spare inverter on its select, since the kit has no mux cell
   * - DFFHQNx1
     - 2
     - a state bit or a pipeline stage, reset synchronously through a spare gate as every register is
   * - TIELOx1, TIEHIx1
     - 1 each
     - the TIELO holds every input of the cluster low, and the TIEHI is left for a fix that needs a constant one

A cluster is 18 cells and 2.03 um2. The clusters stand at the centres of a grid of at most 21 um pitch over the core,
so every point of a grid cell lies within 14.85 um of its centre. A centre that falls in a macro's keep-out or in a
channel's soft blockage moves to the nearest free point of its own grid cell, and a grid cell with no free point gets
no cluster. The floorplan check holds every point of the placeable core outside the channels to 16 um from a cluster
centre, which leaves about a micron for legalization. The count follows from that pitch: about 1% of the cell area,
which lifts utilization after placement by half a point.

.. list-table::
   :header-rows: 1

   * - level
     - grid
     - clusters
     - cells
     - area (um2)
   * - ``spurwing_dpd``
     - 9 x 6, 20.23 x 18.95 um
     - 51
     - 918
     - 103.4
   * - ``spurwing_dpd_m3``
     - 10 x 6, 19.05 x 19.85 um
     - 56
     - 1,008
     - 113.5

Gates and ties are dont_touch, and so is each cluster's tie net, so that repair neither resizes the spares nor splits
the tie. The flops stay free, because the tree builder stops on a dont_touch flop, and their clock pins on the tie keep
them out of the clock trees. Spare flops have no scan input, so the stitch and the chain check never see them. The
spares are legalized with the placed cells and then fixed. On the placed database the floorplan check also holds each
cluster to the mix of the settings, the spare area to 0.8 to 1.5% of the other standard cells, every spare input to its
own cluster's tie with no spare output loaded, and dont_touch on gates and ties but not on flops.
``tests/floorplan/run.sh`` also makes a copy without the cluster nearest the core's south-west corner, where the check
must fail on the clusters' reach.

Checks
------

``scripts/check_floorplan.tcl`` holds a database and the flow's settings to the targets, which it states itself. On the
scan-swapped database it checks the outline (aspect, and die and core against the frozen figures to 0.5 nm), the
utilization (53% within 0.5 points), macro orientation and edges, channels, taps in every row, the pins against the pin
order file and the routing layers. On the placed database it also checks that no macro has the cells on its nets behind
its back edge and that every port register lies within 10 um of its pin, and it traces the eight chains from ``scan_in``
to ``scan_out``: every scan flop on exactly one chain, domains in the order clk_dp, clk_lb, clk_ring with a lockup at
each change, lengths within 10% and no chain ending on a synchronizer's first stage. ``tests/floorplan/run.sh`` runs it
on the placed design and on two copies where it must fail: one with the table channel narrowed to 11 um, and one with
the die a site wider than the frozen outline.

Clock tree and routing
----------------------

The stages after placement are ``clock_tree``, ``tree_repair``, ``global_route``, ``detail_route``, ``eco`` and
``finish``, each a script in ``flow/`` that reads the database of the stage before and writes its own
(``7_clock_tree.odb`` to ``12_finish.odb``). ``make cts``, ``make route``, ``make eco`` and ``make finish`` build them,
and ``make gds`` streams the GDS. From the clock tree on every stage times both modes at the slow and the fast corner
in one session, as four scenes (``func_SS``, ``func_FF``, ``shift_SS``, ``shift_FF``). The finishing stage adds the
typical corner for its report. The SRAMs have one typical view, which serves every corner with the SDC's derate of
10%.

Clock trees
~~~~~~~~~~~

Each functional clock passes its clock mux at the root of its tree. Global placement pulls the three muxes about 80 um
towards ``scan_clk`` and ``test_mode`` in the north, so the clock tree stage first sets each mux beside its own clock
pin (``clk_dp`` and ``clk_lb`` in the south centre, ``clk_ring`` on the west edge) and legalizes it. The trees are
built at the slow corner with clock wires estimated on M5, from LVT buffers (BUFx4, BUFx8 and BUFx12, with a BUFx16f
at the root) and no inverters, at most 24 sinks a leaf and a skew bound of 60 ps, which leaves 20 ps of the 80 ps
target to routing. The tree builder balances the branches behind the two clock gates against the free branches.

Since release 1.2 every SRAM clock pin sits behind a clock gate of its own (plan, section "Power and spare cells"),
and the gate stands where the pin's own buffer stood. The gates are disconnected before the build, because the tree
builder would otherwise hang them on the leaves or clock the macros early on a tree of their own. Afterwards each gate
is connected one level above the nearest leaf buffer at the tree's usual leaf depth (the input net of the buffer that
feeds it), placed beside its macro's clock pin, and made to drive a BUFx12 beside the pin. The gate's delay (about
30 ps at SS into one buffer) stands in for the tree buffer that it skips, so the macro is clocked about as that leaf's
registers are. A pin of 25 fF behind a BUFx4 was clocked about 40 ps after the registers at FF and reached 358.6 ps of
insertion at SS, over the limit of 350 ps (run record "Hold repair at its cause", section "SRAM clock pins"), hence the
BUFx12. The ``clk_lb`` gate of the two loopback write clocks serves two macros and stays a sink of the tree, driving both
pins itself as in release 1.1. Hung one level up beside one of them, it clocked both at up to 355.1 ps at SS, over the
limit (run record "Release 1.2"). On the release 1.2 layout of the released level the gated clk_dp macro pins are
clocked 4 to 16 ps before the mean of the clk_dp registers at SS, and the write clocks 16 ps after that of the clk_lb
registers (flow's extraction).

``clk_lb`` is then matched to ``clk_dp`` at its root. BUFx4 cells are added one at a time after the ``clk_lb`` mux
until the mean insertion of ``clk_lb`` at the slow corner is within 20 ps of that of ``clk_dp`` (the limit is 40 ps).
The mean counts every rising-edge register and leaves out macros and clock gates, as the port budgets do. The tree
builder may leave a clock of ten registers or fewer without a tree, so a clock net whose register clock pins hang
directly on a gate or a mux gets one BUFx4.

Repair
~~~~~~

From ``tree_repair`` on, the SDC is read with ``::clock_tree_built`` set, so clocks are propagated and the port
budgets count from the mean clock arrival. Repair aims at 10 ps of setup slack and 15 ps of hold slack in all four
scenes, and may use the HB1xp67 to HB4xp67 delay cells for hold, which the placement stages bar with the other
fractional drives. Hold repair therefore sees the 50 ps hold requirement of every SRAM input, the scan paths of shift
mode and the ``clk_lb`` to ``clk_dp`` transfers with their 40 ps of extra uncertainty at the same time.

The repair behind the global routes keeps only 5 ps of hold margin. With the full 15 ps there, the routes' small
loss of hold on about 400 endpoints cost some 1,700 buffers, about four a pin, while the ECO stage repairs on
extracted parasitics whatever the detailed routes take below zero.

Routing
~~~~~~~

Signals route on M2 to M7 and clocks on M4 to M7. Global routing takes these shares of each layer's capacity off, to
leave room for the detailed router's pin access:

.. list-table::
   :header-rows: 1

   * - layer
     - M2
     - M3
     - M4
     - M5
     - M6, M7
   * - adjustment
     - 0.45
     - 0.35
     - 0.25
     - 0.20
     - 0.15

An overflow stops the global routing stage, which writes ``9_global_route.congestion.rpt`` in any case. The stage then
repairs timing on the routes' own parasitics and routes the changed nets again. Detailed routing runs with a fixed seed
(7) and up to 64 iterations. Any violation left stops the flow, and the database is kept as
``10_detail_route_unclean.odb`` for diagnosis.

The fakeram LEF covers the whole macro with M4 obstruction and puts ``rd_out[0]`` 0.048 um above the macro's bottom
edge. Where two table macros abut, that pin lies 0.048 um from the lower macro's obstruction, which counts as wide
metal and needs 0.072 um, so the router cannot close there. Stacked macros therefore stand two M4 tracks
(0.096 um) apart.

ECO and finishing
~~~~~~~~~~~~~~~~~

The ECO stage extracts the routed design and times all four scenes. The timer takes the extracted parasitics through
a SPEF file (``11_eco_start.spef``), which the stage reads again once an incremental route has begun, because that
drops them and repair would otherwise fall back on placement estimates. The constraints are read again on those
parasitics, one mode a corner, so that every port budget counts from the register that a session of one corner picks
(run record "Port hold in the flow"). A round starts while an end is under 7 ps of hold, or under 0 ps of setup, or a
pin is over its slew limit, for at most three rounds. Each round repairs the design (slew, capacitance and fanout)
first, then setup with no margin, and last hold to 8 ps, padding only the ends under that margin. It legalizes the new
and resized cells, routes the changed nets again globally, and ends with a detailed route that must be clean. Hold
comes last because a cell that the design repair resizes after the hold repair loses hold that the repair counted
(36.9 ps at a table write-data pin on a layout of release 1.1). The floor was set 2 ps over the largest loss then seen between
the flow's slack and sign-off's (5.0 ps, at SRAM write-data pins). On the derivative's release 1.2 layout sign-off read
6.8 ps less at a covariance write-data pin, so the floor now keeps 0.2 ps over it (run record "Hold repair at its
cause"). Each output's
hold budget is counted from the mean clock arrival, as the hold report counts it (run record "DAC output hold").

The finishing stage fills the rows with FILLER and FILLERxp5 cells of both flavours, because each flavour has its own
implant and a row gap takes the filler of its neighbours. It runs the router's own check, and writes
``12_finish.odb``, ``final.def`` and ``final.v`` (without tap and fill cells) before it extracts parasitics for the
final report at SS, TT and FF. ``flow/merge_gds.py`` streams ``final.def`` to ``final.gds`` with KLayout: it reads the
DEF with the technology, cell and macro LEFs and the platform's layer map, replaces every standard cell's LEF view by
its layout from the platform's cell GDS, and stops on a master that has none. The kit draws no layout for the fakeram
and fakeregfile macros, so these alone stay empty cells, which sign-off treats as black boxes.

Results
~~~~~~~

The figures below come from the whole-flow run in the run record "Clean layout at a memory depth of two" (section
"Results"), on the depth-2 netlist of 61,290 cells, on 4 threads. The stages from the clock tree to the global route are
timed on estimates, and the ECO and finishing stages on extracted parasitics. Slack is in ps and is the worst over the
scenes of the stage.

.. list-table::
   :header-rows: 1

   * - stage
     - run time (s)
     - setup WNS (func_SS)
     - setup TNS
     - hold WNS
     - overflow
     - router violations
   * - clock tree
     - 91
     - -18.4
     - -71.9
     -
     -
     -
   * - tree repair
     - 109
     - +26.6
     - 0
     - +14.9
     -
     -
   * - global route
     - 85
     - +22.6
     - 0
     - +13.0
     - 0
     -
   * - detailed route
     - 67
     -
     -
     -
     -
     - 0
   * - ECO (one round)
     - 66
     - +26.9
     - 0
     - +6.5
     -
     - 0
   * - finishing
     - 63
     - +26.9
     - 0
     - +6.5 (FF), +20.5 (TT), +27.1 (SS)
     -
     - 0

At the end the block has 70,642 cells, 15.9% of them SLVT, and hold buffers take 3.88% of the standard-cell area by
the project's own check, 2.84 points of it on scan paths. The mean insertion of ``clk_dp`` is 307.8 ps at SS,
228.9 ps at TT and 184.6 ps at FF, and ``clk_lb`` is within 1.4 ps of it at every corner. Utilization is 56.4% at the
end.

Metal-only change
-----------------

``spurwing_dpd_eco1`` is laid out as a whole, in the outline and floorplan of ``spurwing_dpd``, from the mute's
patched sources (plan, section "DAC mute"). In release 1.3 it was a change of the metal layers alone, which this
section records. Its rules stay in ``flow/eco1.mk``, which the Makefile no longer includes, and run at commit bd2d46a,
whose rebuilt start equals release 1.2's layout.

That change added the DAC mute to release 1.2's routed layout of ``spurwing_dpd`` with eleven spare cells of two
clusters and 23 nets. No cell was added, removed, moved or resized, and every other net kept its wiring. The flow
(``flow/eco1.mk``) has four steps on the rebuilt start.

#. ``scripts/layout_digest.py`` compares the start with ``eco/spurwing_dpd_release_1_2.digest`` and stops on any
   difference in the cells, the fill, the pins, the blockages or the wiring.
#. ``flow/eco1_edit.tcl`` moves the spare pins off their clusters' tie nets onto the change's nets. Each pin is
   checked against the net that it must leave, so a start with other names stops here. A net that lost a pin loses its
   wiring, and a net that only gained one keeps it. Every other net's wiring then becomes special wiring of the same
   shapes, which the router neither rips up nor moves.
#. ``flow/eco1_route.tcl`` routes the 23 regular nets on M2 to M4, without timing, and mends antennas with metal
   alone. The route must end with no violation.
#. ``flow/eco1_splice.py`` takes the routed nets into the edited layout, checks that no other net differs from the
   start, and names the layers that the change draws on. ``flow/eco1_finish.tcl`` runs the router's check and writes the
   database, the netlist and the timing report, and the GDS is merged as for the other levels.

.. list-table::
   :header-rows: 1

   * - spare cell
     - function
     - inputs
   * - ``spare_3_dffhqnx1_0``
     - ``DAC_MUTED``, clocked by ``clknet_leaf_16__012617_``, the free-running leaf of ``dac_data[11]``
     - the next state from ``spare_3_nor2x1_0``
   * - ``spare_3_nor2x1_0``
     - next state, 0 in reset
     - the clk_dp reset at the valid branch, and the next state inverted
   * - ``spare_3_invx1_0``
     - ``DAC_MUTED`` from the flop's QN
     - the flop
   * - ``spare_3_ao22x1_0``
     - not valid, or muted, into the OR that clears the DAC output registers
     - ``valid_line[8]`` (QN) on both A pins, ``DAC_MUTED`` on both B pins
   * - ``spare_20_aoi21x1_0``
     - a COMMAND write with ``MUTE`` or ``UNMUTE``
     - ``dp_wdata[3]`` and ``dp_wdata[4]`` (QN), and the inverted COMMAND write that feeds ``P_REINIT``
   * - ``spare_20_invx1_0``, ``spare_20_aoi22x1_0``
     - the next state inverted: not ``UNMUTE`` on such a write, else the state
     - the write, ``dp_wdata[4]`` (QN) and ``DAC_MUTED``
   * - ``spare_20_invx1_1``
     - ``DAC_MUTED`` at the register file
     - the flop's QN
   * - ``spare_20_nor2x1_0``, ``spare_20_nand2x1_0``
     - a read of ``STATUS`` while muted, inverted
     - the inverted read request (out of reset), the inverted ``STATUS`` decode and ``DAC_MUTED``
   * - ``spare_20_nand2x1_1``
     - the read data of ``STATUS[9]`` into ``pending_data[9]``
     - the AND-OR of the other registers' bit 9, and the read of ``STATUS`` while muted

Cluster 3 stands 7.5 um from the valid branch and the DAC leaf, and cluster 20 beside the register file's decode and
``pending_data[9]``, so two nets (the flop's output and its next state) cross the 40 um between them. The flop takes
the free-running leaf of the DAC output registers, because a gated or trainer leaf would miss the one-cycle write. The
gate stands on the valid ahead of the OR that drives the 33 DAC output registers and their rebuffer, so the OR's drive
and its branch are kept. The change reads only nets whose wiring stays at M4 or below, since the route would redraw a
net with wire above its top layer: the reset at the valid branch serves in place of the register file's, which runs
up to M7.

The mix lacked three things. A cluster has one tie net for all its inputs, so every use of a spare reroutes that tie
net (two of the 23 nets). A spare flop has only an inverted output and no reset, so it needs an inverter for its state
and a gate for its reset. There is no OR cell, so the valid gate is an AO22 with its inputs paired. A later mix would
give each spare input its own tie and add a flop with a true output.

Speed grade
-----------

``spurwing_dpd_1g2`` runs the depth-two engine at 0.833 ns (plan, section "Speed grade at 1.2 GHz"). Its layout is
built by the scripts of the released levels with the settings of ``flow/level_spurwing_dpd_1g2.tcl``, and starts from
the released floorplan: the same placement of units and macros, channels, keep-outs, pins and port registers, on its
own outline.

Speed grade outline
~~~~~~~~~~~~~~~~~~~

The outline follows the released rule (53% starting utilization at 1.6:1, long edge south) on this level's own
scan-swapped netlist. It was first taken on the netlist with the released units, at a core of 183.600 x 114.750 um.
With the speed grade's units (65,286 cells, 9,756 registers and 10,957.2 um2 in synthesis at commit 92012f5) the
floorplan stage printed 56.39% on that outline, so cells, taps and macros take 11,880 um2. The rule then gives

.. math::

   A_{core} = 11{,}880 / 0.53 = 22{,}416\ \mathrm{um^2}, \qquad
   H = \sqrt{A_{core} / 1.6} = 118.36\ \mathrm{um}

and ``H`` rounds to 438 rows (118.260 um) and ``W`` = 1.6 ``H`` to 3,504 sites (189.216 um). The die, with the margin of
1.08 um, is 191.376 x 120.420 um, 23,045 um2 against the die-area goal of 23,475 um2. On this outline the floorplan
stage printed 53.11% (table in section "Outline").

Speed grade spare cells
~~~~~~~~~~~~~~~~~~~~~~~

The mix is release 1.2's with what the metal-only change lacked (section "Metal-only change"): an OR cell, a flop
with a true output, and a tie of its own for every spare input, set by ``spare_tie_each_input``.

.. list-table::
   :header-rows: 1

   * - cell
     - a cluster
     - use
   * - release 1.2's gates and DFFHQNx1 (section "Spare cells")
     - 16
     - as in the released levels
   * - OR2x2
     - 1
     - an OR gate, which the metal-only change had to build from an AO22 with paired inputs
   * - DFFHQx4
     - 1
     - a state bit with a true output, so that no inverter is needed for its state
   * - TIELOx1
     - 40
     - one on each input of the gates and flops above
   * - TIELOx1, TIEHIx1
     - 1 each
     - left free for a fix that needs a constant

DFFHQx4 is the kit's only rising-edge LVT flop with a Q output. Synthesis bars it only because its scan twin has QN
alone, and spare flops are never scanned. A cluster is 60 cells. The level has 56 clusters on a grid of 10 x 6 at
18.92 x 19.71 um, with 2,240 ties and 236.78 um2 of spare cells in all (detailed placement stage of the run
``speed_grade_second`` in the run table). Each tie stands beside its cell, so a fix that takes one input reroutes no
other pin's tie, and every tie net is dont_touch. The floorplan check holds every spare input to a tie net of its own
(``tests/floorplan/run.sh`` makes a copy with two inputs on one tie, where it must fail) and the share window of 0.8 to
1.5% to the gates and flops alone, because the ties are wiring and not spare logic. It reports the ties' area apart.
The clock tree stage no longer takes a spare flop's clock pin on its own tie for a clock net without a tree.

Clock roots
~~~~~~~~~~~

The converter neighbour takes the port budgets from release 1.2's mean clock arrivals, so each clock's mean arrival
at the registers must stay within 5 ps of release 1.2's at SS, TT and FF (integration notes, section "Clocks"). The
clock tree stage aims each mean at SS at a figure on its tree's placement estimate, and in place of the released match
of clk_lb to clk_dp each clock is brought to its aim by the delay at its root. The buffer from the port to the mux of
a functional clock takes the size from BUFx2 to BUFx16f whose mean lies nearest the aim. scan_clk's own tree ahead of
the three muxes, which the tree builder balances for nothing, is replaced by one buffer at the muxes' centre, sized the
same way. BUFx4 delay buffers follow while a mean is more than 2 ps early, each sized for the nearest mean and taken
out again if it does not bring the mean nearer, and the root is sized again last.

.. list-table:: Mean arrival at SS (ps), clock tree stage of the release 1.4 verdict run (commit 827f187)
   :header-rows: 1

   * - clock
     - aim
     - tree as built
     - root
     - delay buffers
     - after
   * - clk_dp
     - 318.0
     - 325.1
     - BUFx6f
     - none
     - 320.9
   * - clk_lb
     - 323.5
     - 265.8
     - BUFx4
     - BUFx4, BUFx4
     - 319.5
   * - scan_clk
     - 376.5
     - 398.4
     - one BUFx8 in place of nine
     - none
     - 377.3

The mean arrivals that count are those of the hold report on the final layout, which compares them at each corner
with release 1.2's and counts the port hold from release 1.2's means. The placement estimate at the tree does not
predict them within 5 ps. On the first three layouts of this level the routed means differed from release 1.2's as
below, and three of the nine figures of the third (827f187) were over the limit.

.. list-table:: Mean arrival on the final layout against release 1.2 (ps, hold report)
   :header-rows: 1

   * - clock
     - release 1.2 (SS, TT, FF)
     - first verdict layout (cf957b2)
     - second (9644390)
     - third (827f187)
     - with the trim, release 1.4 verdict (2950ab5)
   * - clk_dp
     - 308.3, 228.7, 184.0
     - +2.8, +3.3, +3.3
     - +0.9, +2.5, +3.3
     - +1.0, +2.6, +3.4
     - -1.9, +0.9, +2.5
   * - clk_lb
     - 311.0, 234.2, 190.0
     - -2.0, -3.2, -3.7
     - +0.5, -2.2, -3.5
     - -3.2, -5.2, -5.9
     - +1.9, -1.9, -3.1
   * - scan_clk
     - 355.9, 265.0, 214.0
     - +1.5, +2.3, +2.5
     - -5.8, -4.0, -2.4
     - -5.9, -4.7, -3.7
     - +0.5, -1.0, -1.8

The ECO stage therefore trims the roots on the routed layout (``flow/clock_trim.tcl``, settings in the level file). It
reads each clock's mean at SS, TT and FF on the router's extraction, as sign-off's mean is defined (midway between the
early and late arrival at each register's clock pin, the macros and clock gates left out), and adds the amount by
which sign-off's extraction read the mean later on the verdict layout of 827f187: 0.5 to 0.7 ps on clk_dp, 1.1 to 1.3
ps on clk_lb and 3.4 to 4.2 ps on scan_clk, whose root is one long net to the six muxes. A root cell is a buffer or
delay cell from the clock port to the first net with more than one load. Each is tried at each size from BUFx2 to
BUFx16f and HB1xp67 to HB4xp67, judged on a sample of about 50 of the clock's registers, since a change at the root
moves every register by nearly the same time. The change that brings the worst of the three corners nearest zero is
kept while it gains at least 0.3 ps, up to three changes a clock, until the worst is within 2 ps. The whole mean is
then read again. The router's new wires to the resized cells moved the means again (clk_lb by +3.8 ps at SS), so the
second round's trim only swaps root cells between LVT and SLVT, which have the same outline and pins and keep the
wires. The hold repair of the same round follows the trim, and a mean over the goal starts a round of its own.

.. list-table:: Clock trim in the ECO of the verdict run at 2950ab5 (ps from release 1.2 at SS, TT, FF, as sign-off
   would read them, from the router's extraction and the offsets)
   :header-rows: 1

   * - clock
     - before the trim
     - first round (sizes)
     - after its route
     - second round (threshold voltages)
     - after its route
   * - clk_dp
     - +1.0, +2.6, +3.4
     - no change gains 0.3 ps
     - +1.0, +2.6, +3.4
     - root BUFx6f to SLVT
     - -1.9, +0.9, +2.5
   * - clk_lb
     - -3.2, -5.2, -5.9
     - first delay buffer BUFx4 to HB2xp67, root BUFx4 to BUFx8: +3.5, -1.2, -3.2
     - +7.3, +1.2, -1.5
     - second delay buffer BUFx4 to SLVT
     - +2.8, -1.4, -2.8
   * - scan_clk
     - -6.0, -4.7, -3.7
     - root BUFx8 to BUFx5: +0.1, -1.3, -2.0
     - +0.2, -1.2, -1.9
     - none (within 2 ps)
     - +0.2, -1.2, -1.9

The worst of the three corners cannot reach zero on every clock with the cells alone: the trees of this level grow
more from FF to SS than release 1.2's (clk_lb 1.67 times against 1.64), and every cell tried changes the SS delay more
than the FF delay.

On the final layout the hold report read every mean within 3.1 ps of release 1.2's (last column above). Against the
trim's own reading, sign-off's extraction read clk_lb 0.9 ps earlier at SS, 0.5 ps at TT and 0.3 ps at FF, and
scan_clk within 0.3 ps: the offsets hold to about a picosecond on a changed root.

On the layout of the mended RTL (run record "Sign-off of the mended RTL") the same aims left scan_clk -9.3, -7.8 and
-6.9 ps from release 1.2's by the trim's reading, and the trim's sizes of its one root buffer reached only -5.2 ps at
FF, so the aim of scan_clk moved 8 ps later, to 384.5 ps. The trim then read scan_clk at -1.3, -3.1 and -4.2 ps and
clk_lb at +2.6, -0.8 and -2.1 ps, and the hold report read every mean within 4.0 ps of release 1.2's (scan_clk -4.0 ps
at FF, clk_lb +3.2 ps at SS).

Speed grade ECO
~~~~~~~~~~~~~~~

The ECO repairs hold to 10 ps and starts another round while an end is under 9 ps, 2 ps over the largest loss between
the flow's timer and sign-off measured so far (6.8 ps at a covariance write-data pin). The floor rises to 2 ps over any
larger loss that a layout of this level shows. The first verdict layout of this level showed 6.89 ps at a reference
capture write-data pin in shift mode (``make hold-loss``), 2.11 ps under the floor, and the release 1.4 verdict layout
4.89 ps at a covariance write-data pin, so the floor stays at 9 ps.

Synthesis and the repairs choose SLVT for many cells with setup slack to spare, so the ECO stage ends by swapping SLVT
cells back to LVT (``flow/vt_recovery.tcl``) until at most 23.0% of the cells are SLVT, two points under the limit.
This runs after the last repair only, because the repair behind the global route sizes every cell again: it took a
share brought to 23.0% after the tree repair back to 31.6%. The cells go to LVT in bands of slack, most slack first,
and after each band a swapped cell on a path under the setup margin, or under any scene's floor, goes back to SLVT and
is not tried again. The clock network keeps its cells, so that the tree's arrivals stay as built. A band that breaks a
slew limit is put back whole and ends the recovery, and a slack left under its floor stops the stage.

Speed grade results
~~~~~~~~~~~~~~~~~~~

.. list-table:: Final layout of ``spurwing_dpd_1g2`` (release 1.4 verdict run, commit 2950ab5)
   :header-rows: 1

   * - figure
     - value
   * - setup WNS (func, SS)
     - +23.4 ps (sign-off)
   * - hold WNS (FF)
     - +9.5 ps in both modes (sign-off), +9.7 ps (hold report)
   * - cells, and SLVT share
     - 73,460 cells, 4.4% SLVT (the recovery had nothing to swap)
   * - hold buffers, share of standard-cell area
     - 2.23%
   * - utilization at the end
     - 56.93% (52.93% at the start)
   * - skew in each domain, and clk_lb against clk_dp
     - clk_dp 28.9, 24.6 and 23.0 ps, clk_lb 21.5, 17.5 and 15.5 ps; insertion 335.3 ps at SS, matched within 4.2 ps
   * - router violations
     - 0
