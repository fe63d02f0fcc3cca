r07: sign-off after the held ring commit
========================================

``make signoff SIGNOFF_JOBS=8`` in a fresh clone of commit 579d66b, with an
empty build folder. The RTL differs from the frozen one (168f210) by the held
ring commit of design review R17: the ring's own synchronizer of ``rst_n``,
the held commit and the three edges of recent commits, 55 more cells after
synthesis. The outline, the floorplan and every flow script are unchanged.
Synthesis, the whole layout (161 seconds) and the sign-off command (36
minutes) ran in one call, followed by the project's own checks.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  drc          3 of 4 items passed
           fail rule/M4.S.2: 238 of 'Min. horizontal spacing between M4 : 40nm'
           at (185.73, 70.09) in kohala_ob ... stock blocks have none [open: tool: ...]
           note: the deck ran on 69 of the die's 345 windows; --seed draws others
   SIGNOFF OPEN kohala_ob (not signed off): 27 passed; open: drc

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r07
   * - Setup slack, func, SS (ps)
     - +48.8
     - +52.5
   * - Hold slack, func, FF and SS (ps)
     - +5.8, +17.7
     - +9.3, +27.8
   * - Setup slack, shift, SS (ps)
     - +608.6
     - +602.1
   * - Clock skew, port skew (ps)
     - 43.5, 20.1
     - 45.5, 22.2
   * - Power, workload at 900 MHz (mW)
     - 117.7
     - 117.7
   * - Static drop (%)
     - 0.42
     - 0.43
   * - Mutants caught, all and control
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20
   * - Line and branch coverage (%)
     - 99.3, 97.6
     - 99.6, 97.9
   * - Cells, synthesized and placed
     - 52,793, 61,487
     - 52,848, 61,905

The flow's own figures at the end of the layout were +43.3 ps of setup and
+10.4 ps of hold, with no router violation. The three surviving control
mutants are the same as in r05. The DRC markers fall in other windows than in
r05, because the sample follows the layout, and all 238 lie in the macro's own
24 nm gaps (``M4.S.2: 238 markers, 238 inside a macro's own gap``). The rest
of the die's windows were not checked in this run.

The project's own checks passed on this build:

.. code-block:: text

   ok   build/layout/final/kohala_ob.v: 68129 instances, memories: 24 fakeram7_128x64
   reset_x_tb: 12000 core cycles checked, 0 core and 0 ring cycles with an unknown control output
   final chain 15 ring_clk  610 flops non-inverting PASS
   SCAN PASS
   MACRO SPACING PASS
   check_slvt: ok build/layout/final.def: SLVT 0.0% of 61905 cells (limit 32%; L 10911, R 50994)
   corner   clock  registers  mean ps  earliest   latest  worst ps  limit ps
   fast     clk          598    167.4     153.0    179.1      14.4      55.6
   slow     clk          598    273.7     252.8    288.4      20.9      55.6

``make ci`` through ``.ci/run`` with an empty home folder passed in a fresh
clone of the same commit.

Three more draws of the DRC sample (``signoff run ... --only drc --seed N``
for seeds 2, 3 and 4, 69 windows each) ran on the same layout. Each failed
M4.S.2 alone, with 322, 360 and 250 markers, and the stand-in check placed
every one of them in the macro's own gaps. The draws may overlap, so they do
not add up to a count of checked windows.

r08 repeated ``make signoff SIGNOFF_JOBS=8`` in a fresh clone of commit
509bf73, which adds the testbench's assertion switch and the four-state
testbench runs. The layout and every recorded figure came out equal to r07,
the project's checks passed again, and the command ended in ``SIGNOFF OPEN
kohala_ob (not signed off): 27 passed; open: drc``. ``make ci`` passed in a
fresh clone of that commit, the 12 four-state runs included.
