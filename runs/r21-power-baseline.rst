r21: power baseline, breakdown and recovery of derivative C
===========================================================

The power-recovery configuration ``kohala_ob_c_lp`` measures the logic's power in
traffic: the sign-off command's power check, in ``func`` at the typical corner
(TT), on the locked testbench's workload run at 1.111 ns, from 7,000 ns to the
end of the run (7,000 to 11,513.1 ns, 4,513.1 ns), with the kit's macro views and
the 2 mW estimate for each macro. The locked limits fix the mode and the window.

Baseline run
------------

Release 1.3's netlist and final layout (``build/c/layout/final.def``, SHA-256
``558db884...``, equal to run r20's), measured by the new configuration at
commit 7540d67::

   signoff run signoff/kohala_ob_c_lp.toml --only power \
     -D synth=build/eco1/synth -D layout=build/c/layout --out .../base

``PASS power 4 of 4 items passed, 718 s``; annotated 100% of 282,794 pins;
``SIGNOFF PARTIAL`` (only power run). The figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - In traffic (this run)
     - Whole run (r20, ``kohala_ob_c``)
   * - ``power_mw``
     - 119.748
     - 117.905
   * - ``macro_power_mw``
     - 109.193
     - 109.166
   * - ``logic_power_mw`` (the difference)
     - **10.555**
     - 8.739
   * - ``clock_power_mw``
     - 3.479
     - 3.268
   * - ``sequential_power_mw``
     - 4.169
     - 3.788
   * - ``combinational_power_mw``
     - 2.906
     - 1.683
   * - internal, switching, leakage
     - 64.241, 4.387, 3.119
     - 63.486, 3.301, 3.119
   * - window
     - 4,513.1 ns
     - 11,513.1 ns

The four groups add up to ``power_mw``; internal, switching and leakage add up
to it with the macros' 48 mW estimate (24 x 2 mW), which has no kind. The target
of ``kohala_ob_c_lp`` is 90% of the baseline: **9.500 mW** (10.555 x 0.9 =
9.4995).

Breakdown
---------

``scripts/power_breakdown.py`` reads the run's ``report.json`` and
``power/instances.tsv`` and the DEF that it judged. Each table adds up to the
run's total, or the script stops. Cut from its report on this run:

.. code-block:: text

   Instances by kind (mW; share of the logic)
     kind               cells internal   switch  leakage    total   share
     macros                24   58.095    0.004    3.094   61.193       -
     clock tree           853    1.231    2.063    0.004    3.298   31.2%
     clock gates          158    0.143    0.037    0.001    0.181    1.7%
     registers          11538    4.027    0.137    0.005    4.169   39.5%
     hold buffers        6332    0.060    0.024    0.001    0.086    0.8%
     combinational      44662    0.685    2.120    0.015    2.821   26.7%
     taps and fill      68423    0.000    0.000    0.000    0.000    0.0%
     macro estimate                                        48.000       -

   Logic cells by threshold voltage (mW)
     LVT                10966    4.825    0.018
     RVT                52577    5.730    0.008

   Logic by unit: its registers and its share of the combinational fan-in cones (mW)
     unit                                   regs     regs    cones    total   share
     u_ingress                               685    0.885    0.504    1.389   13.2%
     u_match1                                659    0.760    0.471    1.231   11.7%
     u_match0                                659    0.750    0.348    1.098   10.4%
     u_tob                                   403    0.454    0.115    0.569    5.4%
     u_report_queue                          143    0.176    0.195    0.371    3.5%
     u_report_queue.g_entry                 2048    0.164    0.193    0.357    3.4%
     u_match1.u_levels_bid.g_level          1264    0.161    0.133    0.294    2.8%
     u_match1.u_levels_ask.g_level          1264    0.154    0.127    0.281    2.7%
     (four banks, together)                  900    0.404    0.447    0.851    8.1%
     (clock tree)                                                     3.298   31.2%
     (clock gates)                                                    0.181    1.7%
     (hold buffers)                                                   0.086    0.8%

   Logic by placement region (mW)
     region                 um2 clock tr clock ga register hold buf combinat    total   share
     north band           12292    2.115    0.163    2.999    0.063    2.166    7.506   71.1%
     bank 1 channel         550    0.297    0.010    0.169    0.003    0.130    0.609    5.8%
     gap 1-2 (middle)       574    0.209    0.000    0.312    0.002    0.083    0.605    5.7%

   Clock tree by cell (mW); its leaf sinks: 158 clock gates, 24 macros, 11400 registers
     BUFx12f_ASAP7_75t_L             245    1.349
     BUFx8_ASAP7_75t_L               397    0.980
     BUFx4_ASAP7_75t_L               181    0.921
     BUFx24_ASAP7_75t_L               30    0.047

   Hold buffers by the pin that they delay (mW)
     register SI                    5177    0.043
     macro wd_in                     338    0.004
     register D                      208    0.015

The bank rows are summed here from the script's four; the full report is
rebuilt by ``make power-breakdown`` from the run's folder.

What the breakdown says
~~~~~~~~~~~~~~~~~~~~~~~

- **Registers, 4.17 mW (39.5%)**, nearly all internal power at the clock pin.
  A register on the free clock costs about 1.1 uW (``u_tob.latest``: 288
  registers, 0.314 mW); one behind the level arrays' RTL clock gates about
  0.12 uW. Synthesis mapped the enables of 3,372 register bits in groups of 8
  to 64 to multiplexers in front of free-running registers; in release 1.3
  these bits take 3.00 mW (``u_ingress.head`` 0.173, ``u_report_queue.rpt_data``
  0.154, ``u_ingress.skid`` 0.150, each engine's ``s_order`` and
  ``later_order`` about 0.115, the banks' ``rd_data`` 0.073 each, and so on).
  Neither the placement nor the tree can reach this toggling; a clock gate
  can.
- **Clock tree, 3.30 mW (31.2%)**: 2.06 mW switching of its nets (35.7 mm of
  wire at the tree stage and 11,400 register clock pins) and 1.23 mW inside its
  buffers. 703 leaf buffers drive 17 registers each on average.
- **Combinational cells, 2.82 mW (26.7%)**, three quarters of it switching.
- **Hold buffers, 0.086 mW (0.8%)**: 5,177 of the 6,332 sit on scan data
  pins, which move only when the register before them changes. Fewer hold
  cells can save at most 0.09 mW.
- **Leakage** of the logic is 0.026 mW at TT (LVT 0.018 mW), so swapping LVT
  to RVT saves at most 0.02 mW there.

Lever 1: a tree with fewer leaves (not taken)
---------------------------------------------

Expected beforehand: 0.3 mW from fewer and larger leaf clusters. Three scratch
runs of the tree stage on release 1.3's placement, each timed by the flow's own
power report at the slow corner (clock group, same activity for each):

.. list-table::
   :header-rows: 1

   * - Tree setting
     - Leaf buffers
     - Tree wire
     - Clock group (flow estimate)
   * - release 1.3 (tree builder's defaults)
     - 703
     - 35.7 mm
     - 6.12 mW
   * - at most 32 registers a leaf
     - 661
     - 36.4 mm
     - 6.33 mW
   * - at most 32 a leaf, clusters at most 16 um across
     - 1,651
     - 38.3 mm
     - 7.15 mW

The leaves are bound by the tree builder's slew aim at the registers (37.5 ps at
the slow corner), not by the cluster size, and a smaller span doubles them.
Neither setting lowered the flow's estimate, so no sign-off run tried them.

Lever 2: clock gates from synthesis (expected 1.6 mW)
-----------------------------------------------------

Synthesis turns each enable shared by 8 to 64 register bits into an
``ICGx1_ASAP7_75t_R`` gate (78 gates for 3,372 bits; the RTL and its 158 gates
stay as they are), and the scan stage joins the new gates' scan enable to the
registers' scan enable tree. Expected saving, written before the layout's power
run: 1.6 mW (0.8 to 2.2), from the gated bits' 3.00 mW x 0.9 clock-pin share x
0.5 enable duty (1.35 mW), half of their leaf nets' 0.77 mW (0.38 mW), less the
78 gates at about 1.15 uW each (0.09 mW). The enable duty in traffic is the
unknown.

Measured: one synthesis and layout (attempt a1) at commit 910aaca, built again
at b1c50ed to the same final DEF. The netlist has 78 new gates and 50,742
cells (53,002 before); the layout closed at the first try with the flow's setup
at +41.4 ps and hold at +15.1 ps after routing, and no router violation. The
command's power run on it::

   signoff run signoff/kohala_ob_c_lp.toml --only power,clocks --out .../a1_power

``PASS power 4 of 4``, ``PASS clocks 16 of 16``: ``power_mw`` 117.404,
``macro_power_mw`` 109.192, **logic_power_mw 8.211 mW**, 2.344 mW (22.2%)
below the baseline, against 1.6 mW expected, and 1.288 mW inside the target.
Clock-pin slew at TT is 43.5 ps (release 1.3: 56.2 ps).

.. list-table:: Logic in traffic by kind (mW), from ``make power-breakdown``
   :header-rows: 1

   * - Kind
     - Baseline
     - Attempt a1
     - Change
   * - clock tree
     - 3.298 (853 cells)
     - 2.853 (999 cells)
     - -0.445
   * - clock gates
     - 0.181 (158)
     - 0.344 (236)
     - +0.163
   * - registers
     - 4.169
     - 2.671
     - -1.498
   * - hold buffers
     - 0.086 (6,332)
     - 0.140 (8,008)
     - +0.054
   * - combinational
     - 2.821 (44,662)
     - 2.204 (42,913)
     - -0.617
   * - logic
     - 10.555
     - 8.211
     - -2.344

The registers' clock pins gave the most (1.50 mW) and the gated leaf nets
0.45 mW, as expected. The combinational cells gave 0.62 mW that the estimate
left out: the multiplexers that held the gated bits' values are gone (1,749
fewer cells). By region the north band went from 7.51 to 6.39 mW. Against the
saving stand the new gates (0.16 mW) and 1,676 more hold buffers (0.05 mW): a
register behind a new gate gets its clock one gate delay later, and the scan
path into it from a neighbour on the free clock needs more delay at FF.

Attempt a2: leaves kept off the macro columns (not taken)
---------------------------------------------------------

Expected beforehand: no saving (+0.05 mW more tree), for a lower clock-pin
slew. The a1 tree has 96 leaf nets with registers on both sides of a macro
column. The tree stage moved the far-side registers of each to the nearest
leaf of the same root on their side, or to a copy of the leaf buffer (307
registers, 79 joins, 18 copies), commit a696501. Measured: ``logic_power_mw``
8.199 mW (-0.012 mW against a1), but ``FAIL clocks``: 129 register clock pins
over the command's 60 ps at TT, the worst 91.3 ps at
``u_ingress.iss_order0[24]`` on a joined leaf, and the flow's setup fell to
+30.1 ps. A joined leaf drives up to 32 registers and no repair resizes its
buffer after the move. The option was dropped (commit b1c50ed), and a1 is the
layout of the configuration.

Levers not tried
----------------

With a1 inside the target by 1.29 mW, these were left out, each for the reason
given:

- Hold repair with fewer cells: all 8,008 hold buffers take 0.140 mW, so the
  lever can save at most that.
- LVT to RVT after routing: the logic's LVT leakage is 0.019 mW at TT.
- Short routes for the price broadcast: the level arrays' cones take 0.04 to
  0.06 mW each.
- No RTL change was made, so ``eco/`` has release 1.2's patch only.
- The region budgets were read again from the new layout (below), but the
  inner gaps were not given blockages or regions of their own.

Region budget from the new layout
---------------------------------

``scripts/region_budget.py`` on the placed and routed DEFs of release 1.3 and
a1 (standard cells and taps, fill apart):

.. list-table::
   :header-rows: 1

   * - Region
     - Area um²
     - Release 1.3 placed
     - Release 1.3 routed
     - a1 placed
     - a1 routed
   * - north band
     - 12,292
     - 57.9%
     - 62.0%
     - 58.6%
     - 63.8%
   * - bank channels 0 to 3
     - 550 each
     - 42 to 57%
     - 46 to 66%
     - 25 to 56%
     - 29 to 68%
   * - gap 0-1
     - 574
     - 61.6%
     - 71.2%
     - 59.4%
     - 69.0%
   * - gap 1-2 (middle)
     - 574
     - 62.5%
     - 70.5%
     - 57.4%
     - 70.8%
   * - gap 2-3
     - 574
     - 40.5%
     - 41.9%
     - 41.1%
     - 44.3%

The gated netlist places about 220 um² less in the four bank channels (the
banks' read-data registers are among the gated bits) and about 80 um² more in
the north band. The two inner gaps stay near 70% after routing, where repair
and hold buffers add 10 to 13 points to the placement's. Global route left 2
gcell edges over the adjusted capacity in a1, all with free tracks, and the
router ended with no violation, so the gaps were left to the placer in this
release.

Whole run
---------

Configuration ``kohala_ob_c``, which counts the whole 11,513.1 ns, on a1
(``--only power -D synth=build/c_lp/synth -D layout=build/c_lp/layout``):
``power_mw`` 115.354, ``macro_power_mw`` 109.166, logic 6.188 mW, against
117.905, 109.166 and 8.739 mW for release 1.3 (r20), 2.551 mW (29.2%) less.
The whole run saves more than traffic because the gated registers hold still
while the ring loads.

Congestion map
--------------

``scripts/congestion_map.py`` now draws each signal layer's use of its own
tracks, a panel a layer, with the mean over each tile of 4 by 4 gcells
(``doc/congestion_c.png`` for release 1.3, ``doc/congestion_c_lp.png`` for a1).
Release 1.3's map has the tiles in every colour band on M2 to M4: on M3, the
vertical layer that crosses the bank row, 39.0% of tiles are under 50%, 31.3%
at 50 to 80%, 22.2% at 80 to 100% and 7.5% over 100%, the last in the columns
between macros and at the ingress. On a1, M3 has 6.8% over 100%. M5 to M7 stay
under 50% in 92 to 99% of tiles in both.

Released layouts rebuilt
------------------------

On this machine the flow at b1c50ed rebuilt release 1.1.1's two final DEFs to
r16's digests, and release 1.2's two and release 1.3's with digests that begin
as r18 and r20 recorded them (``ace9f135``, ``adfaa02a``, ``558db884``).
``handoff/release-1.2/final_def.sha256`` and
``handoff/release-1.3/final_def.sha256`` hold them in full, and ``make
released-check`` checks all five.

Development sign-off
--------------------

The whole configuration on a1, as built at b1c50ed::

   signoff run signoff/kohala_ob_c_lp.toml -j 6 --record --out .../dev_full

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 1230 s
           fail rule/M4.S.2: 242 of 'Min. horizontal spacing between M4 : 40nm' ...
           [open: tool: every marker lies inside fakeram7_128x64 ...]
   PASS  mutants      2 of 2 items passed, 1388 s
           note: survivor 101 (control): ... ins_onehot[5] stuck at 0 ...
           note: survivor 105 (control): ... u_core_reset_sync.stage2 stuck at 1 ...
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN kohala_ob_c_lp (not signed off): 27 passed; open: drc

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r20)
     - a1 (this run)
   * - setup slack, func, SS
     - +42.8 ps
     - +54.5 ps
   * - hold slack, func, FF / SS
     - +16.4 / +46.4 ps
     - +12.8 / +43.5 ps
   * - clock-pin slew, TT
     - 56.2 ps
     - 43.5 ps
   * - clock skew, port skew
     - 40.6, 15.5 ps
     - 53.8, 21.3 ps
   * - static drop
     - 0.49%
     - 0.49%
   * - synthesized, placed cells
     - 53,002, 63,543
     - 50,742, 63,694
   * - wire
     - 483,914 um
     - 477,899 um
   * - ``logic_power_mw``
     - 10.555 (baseline)
     - 8.211

Hold at FF is the one margin that moved the wrong way: 12.8 ps, inside the
+10 ps bound. The five worst hold endpoints at FF are scan inputs, the worst
``u_report_queue.g_entry[7].entry[41]`` fed from ``rpt_data[11]`` (12.8 ps),
and the five worst setup endpoints at SS start at the engines' ``f_book``
(54.5 ps) and at ``rpt_ready`` (63.9 ps), from ``make worst-paths``. Whether
the worst hold endpoints sit behind a new clock gate was not traced. The two
control survivors are release 1.2's, answered by ``make mutant-check``.
After the run the project's checks passed on this layout: the withdrawn
shape, the four-state reset run, scan shift through all 16 chains (11,538
flops traced), the macro-gap stand-in on all 242 markers, the SLVT share, the
floorplan check with this configuration's targets, and the bench digests.
``make handoff GRADE=c_lp``, its model read-back (every figure within 0.61 ps
of the block's) and ``make lef-compare GRADE=c_lp`` against release 1.3's
abstract passed too.

CI
--

``.ci/run`` in a fresh clone of b58d6e2, with an empty home folder, on an
otherwise idle machine: exit 0 in 675 s. The second half placed the
power-recovery layout, proved its netlist against the patched RTL and its
placement against the netlist, shifted its 16 chains and ran its early
sign-off (``SIGNOFF PARTIAL kohala_ob_c_lp ... 5 passed``, 183 s for the
timing checks). Every project check's bad case failed as it must, the bench
digests' among them.
