Release 1.3: points left to random runs, and the port figures in shift mode
============================================================================

``spurwing_dpd_eco1`` is release 1.2's routed layout of ``spurwing_dpd`` with the DAC mute added in the metal layers.
Release 1.3 left two of its figures open: which points sign-off's ``rtl`` check did not prove, and why sign-off's DAC
output hold in shift mode fell by 1.2 ps while the hold report's inputs in shift mode rose. Both were answered from
the outputs that already stand: the verdict run of ``spurwing_dpd_eco1`` at 9f2f0e1, its release run, the rebuild of
the release commit cf4a27e, and release 1.2's verdict run of ``spurwing_dpd`` at acd348c. No layout and no sign-off
was run for this record.

Points left to random runs
--------------------------

The ``rtl`` check lists every point that it did not prove in ``rtl/points.txt`` in its output folder. The list is
the same file in all three runs of release 1.3 (1,143 lines). It holds 1,127 registers whose next state was undecided
and 16 scan lockup latches that only the final netlist has (``scan_lockup_0_clk_lb`` to ``scan_lockup_7_clk_ring``).
The check's items and note in ``report.json`` of the verdict run::

    registers  pass  7708 of 8835 registers' next states proved equal to the RTL
    outputs    pass  42 of 42 outputs proved equal to the RTL
    random     pass  0 differences from the RTL in 64 random runs of 20000 cycles
    not a full proof: 1127 of 27323 compare points rest on 20000 random cycles (u_mixer_a.product_i_cos[10], ...

Every undecided register is a product, square or sum of a multiplier or an adder tree:

.. list-table::
   :header-rows: 1

   * - unit
     - undecided registers
   * - ``u_mixer_a``, ``u_mixer_b`` (products, rounded outputs)
     - 223
   * - ``u_nco_a``, ``u_nco_b`` (phase)
     - 3
   * - ``u_predistorter`` (gain products, envelope squares)
     - 254
   * - ``u_trainer`` (lane multipliers, scalar unit, reciprocal, refill, regressor, sums)
     - 647
   * - ``u_reg_file``, ``u_dac_out``
     - 0

None of the 35 registers of the change is among them: ``u_reg_file.dac_muted``, ``u_reg_file.pending_data[9]``,
``u_dac_out.dac_valid`` and ``u_dac_out.dac_data[0..31]`` were proved. The check counted the mute register, since
release 1.2's run compared 8,834 registers and 27,320 points and release 1.3's 8,835 registers and 27,323 points
(the one register's next state, clock and reset). Every output, ``dac_data`` and ``dac_valid`` among them, was proved
as well. No restricted proof by the equivalence checker was therefore needed, and none was run. Release 1.2's list
has 1,120 registers and differs from release 1.3's in 31 lines, all of them products, squares, sums or rounded results
of the arithmetic in the mixers, the predistorter and the trainer, which the change does not reach. Which of those points a run decides
varies with the proof's effort limits, not with the change.

DAC output hold and input ports in shift mode
---------------------------------------------

Sign-off's figures were repeated in sessions of one mode and corner on sign-off's own layout database, Liberty views,
extraction and SDC, read as sign-off reads them (parasitics, the SDC, propagated clocks, on-chip variation, the
parasitics again). They agree with sign-off's to 0.1 fs: +30.9847 ps at ``dac_data[20]`` on release 1.2 and +29.8002 ps
on ``spurwing_dpd_eco1``, shift mode at FF.

No path of the block changed. The DAC register's clock arrives at 199.982 ps (early) in both layouts, through the
same buffers and the scan clock mux, and its data reaches ``dac_data[20]`` at 266.682 ps in both. The input
paths are unchanged too. What changed is the register that ``at_mean_arrival`` names as the reference pin of every
port budget of ``scan_clk``. It picks the register whose arrival, midway between early and late, lies nearest the
mean. Sign-off's timer then takes that register's early arrival for hold (the launch of an input, the required time
of an output) and its late arrival for setup, with no reconvergence credit (0.0 in both reports)::

    release 1.2   195.6972 ^ u_trainer.u_scalar.h_re[7]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                   30.0000  235.6972   output external delay
                            30.9847   slack (MET)
    eco1          196.8814 ^ u_reg_file.resp[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                   30.0000  236.8814   output external delay
                            29.8002   slack (MET)

On the changed layout the two registers lie within 0.007 ps of the mean midway, but their early and late arrivals spread by 34.71 ps
(``h_re[7]``, behind the trainer's clock gate) and 32.35 ps (``resp[0]``, on ``clknet_leaf_111__012617_``). The new
reference's early arrival is 1.18 ps later and its late arrival 1.17 ps earlier, so every output of ``scan_clk`` lost
1.18 ps of hold and 1.17 ps of setup, and every input gained the same. Read with the other register, each layout gives
the other's figures:

.. list-table:: Shift mode at FF, slack in ps, each layout with both reference registers
   :header-rows: 1

   * - layout
     - reference register
     - DAC hold
     - band A hold
     - band B hold
     - loopback hold
   * - release 1.2
     - ``u_trainer.u_scalar.h_re[7]`` (chosen)
     - +30.98
     - +33.04
     - +44.40
     - +29.61
   * - release 1.2
     - ``u_reg_file.resp[0]``
     - +29.84
     - +34.18
     - +45.54
     - +30.75
   * - ``spurwing_dpd_eco1``
     - ``u_trainer.u_scalar.h_re[7]``
     - +30.98
     - +33.04
     - +44.40
     - +29.61
   * - ``spurwing_dpd_eco1``
     - ``u_reg_file.resp[0]`` (chosen)
     - +29.80
     - +34.22
     - +45.59
     - +30.80

The choice moved because the mean arrival of ``scan_clk`` at FF rose by 0.007 ps (213.0504 to 213.0573 ps) and
``resp[0]`` rose by 0.046 ps. The added sink ``spare_3_dffhqnx1_0`` arrives at 209.1 ps and lowers the mean by
0.0004 ps. The rest comes from sinks that the change made later. The 24 registers on its leaf
``clknet_leaf_16__012617_`` arrive 0.35 to 0.49 ps later, with the added clock pin and 0.53 fF more wire
capacitance on that net. The 1,345 registers under ``clkbuf_3_1_0__012617_`` arrive 0.025 to 0.13 ps later, because the extraction gives their nets coupling to the change's new wires, for instance 0.28 fF of
``clknet_leaf_120__012617_`` to ``eco_mute_n`` and 0.24 fF of ``clknet_leaf_118__012617_`` to ``eco_mute_next_n``,
and their branch net ``clknet_3_1_0__012617_`` has 0.065 fF more. ``resp[0]`` sits on that branch and came to within
0.0008 ps of the new mean, while ``h_re[7]``, whose tree the change does not touch, stood 0.0068 ps off it.

In function mode the reference register of ``clk_dp`` at FF also changed (``u_nco_a.phase[5]`` to
``u_predistorter.tbl_rdata[22]``), but the two spread alike, so the DAC output hold moved by 0.05 ps only (+29.97 to
+29.92 ps).

The hold report restates every output budget from the mean arrival itself, so its DAC figures did not move (+12.80
to +12.79 ps in shift mode at FF). Its inputs keep the SDC's reference register, which the flow's timer picks on its
own: ``u_trainer.u_scalar.h_re[7]`` in release 1.2 and ``u_reg_file.rdata[13]`` (``clknet_leaf_117__012617_``, on the
same branch as ``resp[0]``) in ``spurwing_dpd_eco1``. Its early arrival came 1.19 ps later (195.800 to 196.991 ps),
which is exactly the rise of every input in shift mode at FF:

.. list-table:: Before and after, shift mode at FF (ps)
   :header-rows: 1

   * - figure
     - release 1.2
     - ``spurwing_dpd_eco1``
   * - mean arrival of ``scan_clk`` (sign-off's session)
     - 213.0504
     - 213.0573
   * - reference register, early / late arrival (sign-off)
     - ``h_re[7]``, 195.697 / 230.404
     - ``resp[0]``, 196.881 / 229.235
   * - sign-off, DAC output hold / setup
     - +30.98 / +9199.76
     - +29.80 / +9198.59
   * - sign-off, ``band_a_data[0]`` hold / setup
     - +33.56 / +9161.04
     - +34.75 / +9162.20
   * - hold report, reference register and early arrival
     - ``h_re[7]``, 195.800
     - ``rdata[13]``, 196.991
   * - hold report, band A / band B / loopback
     - +31.28 / +42.61 / +27.78
     - +32.47 / +43.80 / +28.97
   * - hold report, DAC output
     - +12.80
     - +12.79

At SS and TT the hold report's inputs in shift mode moved by +0.06 and -0.10 ps, and in function mode by at most 0.25
ps (band A and B at SS). No port in any of its tables moved by more than 1.19 ps.

The 1.2 ps is therefore no loss at the DAC pins. The output register and its path are as they were, and the figure
moved because the budget's reference register changed to one whose clock path carries 2.4 ps less spread between early
and late arrival. This is the behaviour that the run record "Port hold in the flow" describes: registers within a
hundredth of a picosecond of the mean differ by more than a picosecond in early arrival. Port figures of two layouts
can differ by that much while no port path differs, and are best compared with the reference register read beside
them. Nothing was changed.

Not checked
-----------

- No proof of the 1,127 undecided registers was attempted. They rest, as in release 1.2, on the random runs.
- The equivalence checker was not run, because no register of the change was left undecided. The change's reference
  netlist is still not proved against the patched RTL by it.
- Shift mode at SS and TT was not traced path by path. Sign-off's worst output hold there moved by -0.09 ps at SS
  (``ring_out_data[3]``) and +0.18 ps at TT (``dac_data[3]``).
- Which of the change's wires adds the 0.065 fF on ``clknet_3_1_0__012617_`` was not found: the extraction reports it
  as capacitance to ground.
- The flow's timer reads the reference register's early arrival 0.10 ps later than sign-off's (195.800 against
  195.697 ps for ``h_re[7]``). That difference was not traced.
