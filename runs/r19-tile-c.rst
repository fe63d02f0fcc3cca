r19: first layout of derivative C in the compact tile
====================================================

Derivative C puts release 1.2's function at 900 MHz into the chip floorplan's
tile, a die of 211.248 by 133.92 um. Commits 5132788 to b7e86af add it as
``GRADE=c``. We synthesized the 900 MHz grade's release 1.2 copy (``make synth
GRADE=c``), ran the whole flow on it (``make layout GRADE=c``, 8 threads), then
``signoff run signoff/kohala_ob_c.toml -j 8 --out build/signoff/dev_c`` on
that development build (32 minutes), and ``make handoff``, ``lef-compare`` and
``handoff-readback`` with ``GRADE=c``. The layout closed at its first run, so
this is the only layout record of the derivative.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Released 900 MHz grade
     - Derivative C
   * - Die
     - 223.776 x 142.56 um, 31,902 um²
     - 211.248 x 133.92 um, 28,290 um²
   * - Core
     - 219.456 x 138.24 um
     - 206.928 x 129.6 um
   * - Standard cells synthesized (release 1.2 netlist)
     - 53,002, 7,446.9 um²
     - the same netlist
   * - Starting utilization with the macros (8,667.6 um²)
     - 53.1%
     - 60.1%
   * - Gaps: west edge, between banks, east edge
     - 9.14, 9.14, 9.14 um
     - 1.08, 10.336, 1.08 um
   * - South pins in the middle gap
     - 6.98 um, 0.166 um a pin
     - 8.18 um, 0.195 um a pin
   * - Hold margin of the repair
     - 10 ps
     - 20 ps

Area budget
-----------

Before the first layout, ``scripts/region_budget.py`` read release 1.2's
routed 900 MHz layout and put the same cells into the tile, with each gap
kept at most at its old density and the rest sent north. With five equal
gaps the north band would reach 66.1% and the first engine's gap would be
full, and the middle gap would leave the 42 south pins 4.47 um. The released
placement put no cells west of the first bank and 85 um² east of the last,
so the outer banks went to one halo from the core's edges:

.. code-block:: text

   core 206.928 x 129.600 um, outer gaps 1.080 um, gaps between banks 10.336 um
   region                     size um  area um2 cells um2 density
   north band         206.93 x  59.40     12292      7916   64.4%
   bank 0 channel       7.84 x  70.20       550       265   48.1%
   bank 1 channel       7.84 x  70.20       550       301   54.6%
   bank 2 channel       7.84 x  70.20       550       198   36.0%
   bank 3 channel       7.84 x  70.20       550       287   52.2%
   gap 0-1              8.18 x  70.20       574       314   54.6%
   gap 1-2 (middle)     8.18 x  70.20       574       270   47.1%
   gap 2-3              8.18 x  70.20       574       207   36.0%

The routed derivative (same script on ``build/c/layout/final.def``) came out
close to the budget in all but the two inner gaps, which the placer filled
further because they are wider than the grades':

.. code-block:: text

   region                     size um  area um2 cells um2   taps density
   north band         206.93 x  59.40     12292      7584     39   62.0%
   bank 0 channel       7.84 x  70.20       550       236     15   45.6%
   bank 1 channel       7.84 x  70.20       550       350     15   66.3%
   bank 2 channel       7.84 x  70.20       550       273     15   52.3%
   bank 3 channel       7.84 x  70.20       550       270     15   51.9%
   gap 0-1              8.18 x  70.20       574       393     15   71.2%
   gap 1-2 (middle)     8.18 x  70.20       574       390     15   70.5%
   gap 2-3              8.18 x  70.20       574       225     15   41.9%

Placement and global route
--------------------------

.. list-table:: Flow timing, SS setup / FF hold (ps)
   :header-rows: 1

   * - Stage
     - Released 900 MHz grade
     - Derivative C
   * - Global placement, ideal clocks
     - +5.0
     - +47.4
   * - Detailed placement
     - +38.6
     - +23.8
   * - Clock tree
     - +23.5 / +9.4
     - +27.8 / +20.0
   * - Global route, after repair
     - +40.6 / +10.1
     - +19.0 / +20.0
   * - Routed, extracted
     - +43.3 / +10.4
     - +31.9 / +14.8

The placement used 66.3% of the core with cells, taps and macros and passed
the floorplan check with the derivative's targets (47,185 checks). The route
stage's global route left 2 gcell edges over their adjusted capacity, all with
free tracks (the grade: 3), so detailed routing started, and it ended with no
violation (484 mm of wire). The hold repair at 20 ps put in 5,638 buffers at
the clock tree and 694 at global route, against the grade's 1,679 at 10 ps.

The congestion map (``make layout-congestion-map``) counts each net's route
guides per gcell and layer against the layer's tracks less the 0.25
adjustment. Pin-access boxes count as use, so its figures read higher than
the router's own report, and it serves to compare the two layouts, both of
which routed clean:

.. list-table:: Guide use by layer, mean / 99th percentile / gcells over 100%
   :header-rows: 1

   * - Layer
     - Released 900 MHz grade (r16 placement)
     - Derivative C
   * - M2
     - 38.2% / 115.6% / 2,585
     - 45.7% / 124.4% / 3,424
   * - M3
     - 49.1% / 133.3% / 5,766
     - 58.5% / 141.7% / 7,606
   * - M4
     - 40.9% / 100.0% / 381
     - 48.3% / 109.1% / 680
   * - M5
     - 14.4% / 88.9% / 334
     - 16.7% / 100.0% / 381
   * - M6
     - 17.7% / 88.9% / 264
     - 20.6% / 88.9% / 408
   * - M7
     - 15.0% / 88.9% / 179
     - 17.3% / 88.9% / 263

.. image:: r19-congestion-900m.png
   :width: 480
   :alt: Guide use of the released 900 MHz placement, highest layer per tile

.. image:: r19-congestion-c.png
   :width: 453
   :alt: Guide use of derivative C's placement, highest layer per tile

Use rises by about a fifth on M2 to M4, as the cells per free area do (49% to
60%), and stays low on M5 to M7. The hot areas are the grade's: the north
band's two halves either side of the ingress, and the bank channels and gaps.
The middle gap carries the south pins and the clock root without a hot spot.

Sign-off of the development build
---------------------------------

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1806 s
           fail rule/M4.S.2: 226 of 'Min. horizontal spacing between M4 : 40nm' at (191.34, 69.66) in kohala_ob, ...
           note: the deck ran on 62 of the die's 308 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1929 s
   PASS  goals        8 of 8 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for kohala_ob_c: run once with --record, and commit it
   SIGNOFF FAIL kohala_ob_c (not signed off): 27 passed; failed: drc, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed. The M4.S.2 markers were tried again as the pending
row's reason asks: all 226 lie in the macros' own 24 nm gaps (``make
check-macro-spacing GRADE=c``: "226 markers, 226 inside a macro's own gap"),
as in the released configurations, so ``signoff/pending`` lists the item for
``kohala_ob_c`` too. The record item needs the ``--record`` run that ``make
signoff`` makes. The goals on the die's width, height and area pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2, 900 MHz (r18)
     - Derivative C (this run)
   * - Setup, SS
     - +52.5 ps
     - +42.8 ps
   * - Hold, FF / SS
     - +9.3 / +27.8 ps
     - +16.4 / +46.4 ps
   * - Shift setup, SS
     - +602.1 ps
     - +610.1 ps
   * - Clock skew, port skew, clock slew
     - 45.5, 22.2, 32.6 ps
     - 40.6, 15.5, 56.2 ps
   * - Placed cells, utilization
     - 61,906
     - 63,543, 69.1%
   * - Power, workload
     - 117.7 mW
     - 117.9 mW
   * - Static drop
     - 0.43%
     - 0.49%

The worst setup path at SS is the ingress tick product, ``u_ingress.head[67]``
through a carry-save chain of FAx1 cells to ``u_ingress.stage1_sum[1][26]``,
17 stages with no long wire. In the grade the worst is the same family from
``u_config.cfg1[95]``. The five worst hold endpoints at FF are scan inputs of
flops next to each other on a chain, four in the report queue's entries and
one in ``u_match0``'s level arrays, at +16.4 to +17.2 ps. Their data path is a
flop's QN straight into the next flop's SI over a short wire, with hold
buffers. The repair held them at 20 ps on global-route parasitics, and they
lost about 3.6 ps to the extracted wires of the detailed route, after which the
last stage repairs hold only to 0 ps. The static drop rises from 0.43% to
0.49% with one M9 strap pair fewer (19 against 20, design review D4).

After the run, ``make check-shapes reset-check scan-check check-macro-spacing
GRADE=c`` and ``make check-slvt GRADE=c`` passed: all 16 chains shift (728 and
729 flops on ``clk``, 610 on ``ring_clk``), the reset run has no unknown
control output in 12,000 core cycles, SLVT is 0.0% of 63,543 placed cells,
and no netlist holds the withdrawn shape. The port-register clock arrivals
lie within 20.7 ps of their mean (264.0 ps at SS, 157.0 ps at FF), against
a limit of 55.6 ps.

Hand-off
--------

``make handoff GRADE=c RUN=dev`` wrote all 14 files, and ``make lef-compare
GRADE=c`` held the abstract to release 1.2's:

.. code-block:: text

   compare_lef: ok build/c/handoff/kohala_ob.lef differs from build/eco1/handoff/kohala_ob.lef
     only in outline and pin positions: SIZE 211.248 by 133.92, reference 223.776 by 142.56;
     400 signal pins moved, 358 north, 42 south in the reference's order

The read-back found the models within 0.41 ps of the block's own timing at SS
and 0.33 ps at FF, and each hand-off SDC gave the routed database's input
slacks exactly.

Not checked
-----------

* DRC outside the 62 of 308 windows that the run drew.
* LVS of the hand-off LVS netlist outside the command.
* The congestion map's figures against the router's own per-gcell use,
  which the router does not write.
