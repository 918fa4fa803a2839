===================================
Cut spacing at the partitions' pins
===================================

Release 1.0 (release-5, commit 5cd87d3) left one pair of V4 cuts 24 nm apart,
against the kit's 33 nm (rule V4.S.1-2-3), at (568.956, 86.628) um on both
tops. Sign-off's DRC reads 543 of the top's 2,714 windows of 10 um, and its
sample did not hold that place. This round measures every cut of every final
layout, mends the abstracts that let the router place the pair, and signs off
both revisions again.

Figures marked "flow" come from the router's timer on its own extraction;
figures marked "sign-off" come from ``signoff run --only`` with the checks
named, or from the whole run where that is said.

The pair
========

The layouts of release 1.0 were built again from d2bc65a on this machine
(top-trial-36 and eco-b-16; the top's flow report read top-trial-36's +18.5 ps
of setup and +5.3 ps of hold). ``make cut-spacing`` (scripts/check_cut_spacing.py) measures
each pair of cuts on V4 to V8 of a final GDS by the distance between the
rectangles, corner to corner where their projections do not overlap, over the
whole die and every cell of the hierarchy. On that build (cuts-1) it found one
pair on each top and none on the bank, the queue manager or ECO A:

.. code-block:: text

   V4 24.0 nm: (568.944, 86.640; 568.968, 86.664) to (568.944, 86.592; 568.968, 86.616) um

Both cuts are on net ``_03648_``, the queue manager's output
``reserved_total[11]``, whose pin is an M5 shape 0.24 um long on the queue
manager's south edge, 0.99 um from its south-east corner. The lower cut is
the queue manager's own V4 under the pin, 0.192 to 0.216 um in. The upper cut
is the top's: its wire lands on the pin, drops to M4 at 0.252 um and runs east
on M4 out of the partition's outline, through the margin between the queue
manager's core and its outline, where the abstract holds no M4. The abstract
holds no cuts, and the pin windows took only the partition's cuts above the
pin's layer, so the router could not see the queue manager's V4.

A clip of 10 x 10 um around the pair, run through the flow's KLayout deck
(drc-clip-1), gave one V4.S.1-2-3 marker there, so the deck finds this pair
where its windows cover it. ``make cut-spacing-selftest``, now part of ``make test``,
draws 23 pairs under the rule on V4 to V9 (side by side, stacked, corner to
corner, one cut in a mirrored subcell, one against the short edge of a V5
bar) and pairs at exactly the rule's distance or beyond, and passes only if
the check fails on exactly the 23.

The mend
========

In each pin window the partition's cuts on the via layer below the pin's
layer now take part (224a68d). A cut under a pin's own metal joins that pin's
port, so the router keeps its own cuts at the cut spacing from it and reads a
top wire on the pin as the cut's own net. The other cuts below the pin's layer
in the window are obstruction. The bank's abstract carries 1,041 such port
cuts and 144 more obstruction shapes, and the queue manager's 293 and 29. The
partitions' layouts do not change.

The new abstracts change the top's floorplan inputs, so the top was laid out
again from its floorplan (top-trial-37, commit 224a68d): detailed routing
left no violation, and the flow's final report read +29.7 ps of setup and
+12.4 ps of hold. ECO B on it (eco-b-17) adds 31 cells, removes 18, resizes
81 and moves 7, within the specification's 150 and 400; its flow report read
+16.0 and +12.4 ps. Sign-off's DRC with ``--seed 1`` passed on it too
(ecob-drc-17, 73 minutes). The cut spacing check found no pair under the
rule on either top, nor on the partitions (cuts-2). Sign-off on top-trial-37:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - slack, electrical, clocks, routing (top-so-37)
     - pass; setup +9.6 ps at SS, hold +9.8 ps at FF
   * - drc (top-drc-37, ``--seed 1``)
     - pass, 3 of 3 items, 57 minutes on 543 of 2,714 windows; two of them
       (152 and 228) hold the place of the former pair

Release sign-off
================

``make signoff SIGNOFF_RUN_ARGS=--record`` ran from a clean clone of 224a68d
(release-6, from 14:51), with the sign-off checks of top-so-37,
top-drc-37, ecob-drc-17 and CI (ci-7) beside it for the first two hours. It
built every level of both revisions again and gave the working build's
layouts: the top's final DEF is byte for byte the one that top-so-37 and
top-drc-37 read. Each run wrote its figures to ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Verdict
     - Minutes
   * - ``mmu_bank``
     - bank-trial-5
     - SIGNOFF PASS, 28 passed
     - 7
   * - ``mmu_qm``
     - qm-trial-7
     - SIGNOFF PASS, 28 passed
     - 48
   * - ``suir_mmu``
     - top-trial-37
     - SIGNOFF PASS, 29 passed
     - 75
   * - ``mmu_qm_eco_a``
     - eco-a-trial-3
     - SIGNOFF PASS, 29 passed
     - 32
   * - ``suir_mmu_eco``
     - eco-b-17
     - SIGNOFF PASS, 30 passed
     - 45

The top's whole run read setup +9.6 ps at SS (``out1_ready`` to
``u_crossbar.g_port[1].data[492]``), hold +9.8 ps at FF, port skew 36.3 ps at
SS, a static drop of 1.07% of VDD and 1.30% of VSS, and no DRC marker on its
543 windows. The ECO top's read the same setup, hold, port skew and drop,
and no DRC marker on its 543 windows; ECO A's read +3.5 ps of setup and
+3.1 ps of hold, as in release-5.

The gate, cuts, eco-scan-shift, eco-gate and eco-cuts checks passed in the
same call. The targets check failed on flat hold at SS: -6.8 ps at
``u_crossbar.g_port[0].data[102]`` and -1.1 and -1.0 ps at ``data[114]`` and
``data[112]``, in the functional and the shift session, where top-trial-36
read +2.9 ps (targets-13). At FF flat hold is +10.4 ps and flat setup at SS
+17.5 ps. The paths start at ``out0_ready``, whose minimum input delay of 0
the flat session counts from the register nearest the mean clock arrival of
every register of the chip, a queue manager register at 570.6 ps at SS, and
end at cone registers clocked at 709.7 ps. Sign-off's top session, on the
partitions' views, counts it from the top's own registers and read +27.4 ps
of hold at SS. The summary is kept in ``runs/signoff/release-6.txt``.

Left open
=========

- Flat hold at SS on the three ``out0_ready`` endpoints above, -6.8 ps at
  worst. The flow's routed repair times the top on the partitions' views, where
  these paths hold +27.4 ps, so it does not see them.
- Sign-off's DRC still samples a fifth of each level's windows, and outside
  them the metal is measured by nothing but the router's own rule check.
- Mutant survivors as before: 5, 26 and 29 on the tops; 0, 15, 17, 91 and 100
  on the queue manager; 8, 26, 28, 100 and 107 on the bank.
