Equivalence of the metal-only change's reference netlist
========================================================

The reference netlist of ``spurwing_dpd_eco1`` is release 1.2's synthesized netlist. The next-state logic of the
35 changed registers comes from a synthesis of the patched RTL (run record "Release 1.3", section "Equivalence").
Sign-off's ``equiv`` proves that reference equal to the changed layout. Sign-off's ``rtl`` check compares the layout
with the patched RTL and leaves 1,127 arithmetic registers to its random runs, none of them among the 35 (run record
"Release 1.3: points left to random runs, and the port figures in shift mode"). The project's equivalence checker
has not decided the reference against the patched RTL. The runs below looked for the cause and tried other hints.
All of them ran in a clean clone of commit ec0d085 on the same machine, at 4 threads each unless said otherwise, with
two to four running side by side.

The reference against release 1.2's netlist
-------------------------------------------

A comparison of the instances of the two synthesized netlists, by name, cell and connections, was made with a
scratch script that was not kept. It found:

- 60,771 instances the same;
- the 34 changed registers that release 1.2 has, each with only its data net changed;
- 45 instances of release 1.2 removed (the old logic of those registers, which then drove nothing);
- 153 instances added (the copied logic and the register ``DAC_MUTED``).

Every multiplier of the reference is therefore release 1.2's, cell for cell.

Proofs
------

Each proof is run with the project's job (mode and clocks as in every other proof of the project, scan enable held
at 0). Its hints are inner stages of a synthesis, which guide the search and are not believed. The last four rows
are the runs of ``make eco-equivalence LEVEL=spurwing_dpd_eco1`` and of ``make eco-equivalence-hints
LEVEL=spurwing_dpd_eco1 HINTS=...`` on the inputs that the first left. The ``patched`` and ``both`` rows ran by hand
in scratch folders, before that target was written. The target builds the same inputs and job, which were compared
file by file with those folders and found equal, but these two were not run again through it.

.. list-table::
   :header-rows: 1

   * - design against RTL
     - hints
     - result
   * - release 1.2's synthesized netlist against release 1.2's RTL (``make equivalence``)
     - release 1.2's stages
     - equal, 45 s
   * - the patched RTL's own synthesized netlist against the patched RTL (by hand, with the proof script of every level)
     - that synthesis's stages
     - equal, 52 s
   * - release 1.2's synthesized netlist against release 1.2's RTL (by hand, 3 threads)
     - release 1.2's stages with the change's registers and their logic taken from the patched stages (``hybrid``)
     - equal, 52 s
   * - the reference against the patched RTL (``make eco-equivalence``)
     - release 1.2's stages
     - not decided in its budget of 3,600 s. 100 compare points are named as open, the first ones the product
       register of ``u_trainer.u_scalar.g_product[3].u_product`` from bit 11 up (1,774 to 3,029 gates over 45 to 49
       inputs and registers)
   * - the same, ``HINTS=patched``
     - the patched synthesis's stages
     - not decided. 932 compare points are open, among them the products of ``g_product[1]`` and ``g_product[2]``
   * - the same, ``HINTS=both``
     - both sets of stages
     - not decided (2,420 s). 18 compare points are open: bits of the products of ``g_product[0]`` to
       ``g_product[3]``, of ``u_trainer.u_lane0.u_multiplier.k1`` and of ``u_mixer_b.product_i_sin``
   * - the same, ``HINTS=hybrid``
     - as in the third row
     - not decided in 3,600 s. 122 compare points are open, the first ones the product of ``g_product[3]`` from bit 10 up

The reports name the open points. They give no count of the points that were decided, so these runs do not show
which of the other points, the 35 changed registers among them, were proved. The record of release 1.3 said that
none of 36,412 points was decided. The report of the same target here does not bear that out: it names only the
100 open points above.

Reading
-------

Every point left open is a product register of a multiplier: the scalar unit's four products, a lane's complex
multiplier and mixer B. That logic is release 1.2's in the reference, cell for cell. With release 1.2's stages,
release 1.2's own proof takes 45 s. It still takes 52 s when the stages carry the change's registers. The patched
RTL against its own synthesis takes 52 s. So the patched RTL alone does not make the search hard, and neither do
hints that differ from the design at the change. What the reference adds is a mix of two syntheses: release 1.2's
operators with logic from another build at 35 registers. The open points' cones, 950 to 4,879 gates
over 24 to 49 inputs and registers, suggest that with that mix the checker compared those multipliers directly,
instead of through the stages, and could not finish. This is a reading of the reports. The cause inside the checker
was not found.

Four more runs were made by hand, with scratch scripts that were not kept:

- A reference RTL whose numbered names had been renamed to release 1.2's: 100 points open in 3,600 s.
- The same with the hybrid stages: 121 open.
- The hybrid stages with ``test_mode`` also held at 0: 827 open in 1,200 s.
- The renamed RTL with both sets of stages, 6 threads and 7,200 s: 10 points open, bits of the products of
  ``g_product[0]``, ``g_product[1]`` and ``g_product[3]`` and of both lanes' ``u_multiplier.k1``.

Not done
--------

- No proof decided the reference. It stays a listed weakness. The reference's function rests, as before, on:
  - sign-off's ``equiv`` (reference against the layout);
  - sign-off's ``rtl`` (layout against the patched RTL, with the arithmetic registers left to random runs);
  - the benches on both netlists.
- Splitting the proof into units was not tried, because the synthesized netlist is flat.
- The instance comparison and the renamed RTL came from scratch scripts that are not in the repository. The rows of
  the table come from ``make`` targets that are.
