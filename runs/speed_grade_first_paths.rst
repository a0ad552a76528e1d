Speed grade at 1.2 GHz: the released paths at 0.833 ns
======================================================

Before any change to the arithmetic, release 1.3's depth-two engine with the DAC mute (``rtl/spurwing_dpd_1g2.sv``
at commit 9f8a98c, whose units are the released ones apart from the mute's register file and DAC output register) was
synthesized and laid out at clk_dp 0.833 ns and clk_lb 1.666 ns with ``constraints/func_1g2.sdc``. The run had scan
flops, clock gates, OCV derates and the setup uncertainty of the specification (25.0 and 50.0 ps) in, on 4 threads,
on the released outline (182.088 x 113.670 um core).

Synthesis and placement
-----------------------

Synthesis at the new period gave 62,400 cells, 8,820 of them registers, and 10,297.9 um2, against 60,850 cells and
10,109.9 um2 at 0.941 ns (release 1.2, same script and seed rule). Its own estimate put the internal paths 19.7 ps
inside the period, and the worst estimate at the DAC output ports (7 ps short before their buffers and the tree):

.. code-block:: text

   Note: [FLOW-040] 62400 cells, 8820 of them registers, area 10297.9; the clock of 833 ps is missed by 7 ps, by an
   estimate of the layout (wires, clock tree, buffers at the ports)

Starting utilization on the released outline was 53.88%. Detailed placement met setup by 25.1 ps with ideal clocks,
at ``u_trainer.u_scalar.g_product[0].u_product.product[40]``, the scalar unit's 33 x 19 product.

The paths by unit, with the tree built
--------------------------------------

With the clock tree built and before any timing repair, each endpoint's setup slack in function mode at SS was read
with placement parasitics (``scripts/endpoint_slack.tcl``, stage ``7_clock_tree``, paths under 100 ps). No endpoint
failed. The worst endpoints of each unit, and how many lie under 25, 50 and 100 ps:

.. list-table::
   :header-rows: 1

   * - unit
     - worst (ps)
     - under 25 ps
     - under 50 ps
     - under 100 ps
     - stage of the worst path
   * - ``u_trainer.u_scalar``
     - +0.4
     - 69
     - 122
     - 291
     - scalar products (33 x 19, one stage)
   * - ``u_trainer.u_lane1``
     - +7.0
     - 12
     - 90
     - 168
     - complex multiplier operand pre-sums and products
   * - ``u_predistorter``
     - +10.3
     - 25
     - 100
     - 174
     - complex gain products (16 x 14)
   * - ``u_trainer.u_lane0``
     - +13.2
     - 20
     - 97
     - 200
     - complex multiplier products (32 x 19)
   * - ``u_mixer_a``
     - +15.9
     - 10
     - 44
     - 76
     - mixer products (16 x 16)
   * - ``u_trainer.u_refill``
     - +16.6
     - 6
     - 18
     - 86
     - table refill polynomial
   * - ``u_trainer.u_regressor``
     - +19.1
     - 1
     - 30
     - 113
     - regressor powers
   * - ``u_mixer_b``
     - +23.6
     - 1
     - 29
     - 66
     - mixer products
   * - ``u_trainer.u_reciprocal``
     - +28.5
     - 0
     - 13
     - 31
     - Newton step
   * - ``u_trainer``
     - +42.0
     - 0
     - 3
     - 194
     - sequencer
   * - ``u_nco_a``, ``u_capture``, ``u_nco_b``
     - +69.2 to +85.5
     - 0
     - 0
     - 15
     -

No path into or out of a macro, the table read included, and no port path lay under 100 ps. The spread is narrow
because synthesis sizes every path to the period: the near-critical endpoints are the multipliers' product stages,
which hold a whole multiply with its carry-propagate adder, while the stages after them (complex sums, rounding) have
slack.

What the margin costs
---------------------

The paths close only with low-threshold cells. Synthesis chose SLVT for 28.6% of the logic cells (21.1% at 0.941 ns),
and the tree repair, which aims at 10 ps of setup slack, took the layout to 31.4% of its 70,282 cells, against the
specification's 25%. The share by unit (``scripts/cells_by_unit.py --depth 2`` on the synthesized netlist) follows the
multipliers:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - SLVT
   * - ``u_trainer.u_scalar``
     - 12,756
     - 37.9%
   * - ``u_trainer.u_lane0`` / ``u_lane1``
     - 6,792 / 6,695
     - 42.5% / 43.4%
   * - ``u_predistorter``
     - 6,593
     - 34.6%
   * - ``u_mixer_a`` / ``u_mixer_b``
     - 2,681 / 2,700
     - 40.1% / 41.8%
   * - ``u_trainer.u_regressor``
     - 4,057
     - 26.0%
   * - every other unit
     - 22,874
     - 7.4% or less each

After the tree repair the worst setup slack was +20.4 ps and hold was met in both modes (+15.0 ps at FF). Global
routing had no overflow left (13 tracks after its repair passes) and +20.3 ps. Detailed routing ended with eight V6
cut-spacing violations on VSS, at two M7 straps beside ``u_trainer.u_lane1.u_covariance``: the macro grid had put a
partial M6-M7 via array over the core grid's full one where a core M6 strap passes 2.4 um south of the macro. The power
grid stage now removes such a partial array (none exists on the released levels, whose grid is unchanged).

Plan
----

The changes follow from this spread, in the plan's order. The product stages of the scalar unit, the MAC lanes, the
predistorter's gain multiply and the mixers take recoded partial products and carry-save reduction, with their
carry-propagate adders moved into the complex-sum and rounding stages that follow, which have slack. That moves the
near-critical work out of the multipliers, so that synthesis and repair need fewer SLVT cells. The flow then swaps
SLVT cells back to LVT where slack allows, and the outline is taken again from the changed netlist.

Not run: sign-off on this layout, and detailed routing after the grid fix (the RTL changed first).
