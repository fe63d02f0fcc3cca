Runs
====

Each row is one synthesis, layout or sign-off run that decided something. Slack is in
picoseconds at the slow corner (setup) and the fast corner (hold); the layout rows give
the flow's own figures and the sign-off rows the sign-off command's, in the ``func``
mode. Rows from r11 on name their grade. ``runs/signoff.csv`` holds the figures
that the last full sign-off of each grade recorded. Overflow counts global-route
edges over the reduced capacity that have no free track. A record of each run
follows the table.

.. list-table::
   :header-rows: 1
   :widths: 8 12 14 9 7 7 9 9 24

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - r01
     - 7ecf9d6
     - synthesis at LEVELS 16, 24, 32
     - \+6, +25, +31 (estimate)
     - 0
     -
     -
     -
     - 55,178, 66,637, 82,115 cells
   * - r02
     - f427abe
     - routed, GDS
     - +62.2
     - 0
     - +8.1
     - 0
     - 0 (router)
     - die 227.23 x 144.72 um, 53,659 cells
   * - r03
     - f427abe
     - full sign-off
     - +78
     - 0
     - +3.2
     - 0
     - 238 (M4.S.2, in the macro)
     - die 227.23 x 144.72 um, 53,635 cells
   * - r04
     - 168f210
     - routed, GDS
     - +37.4
     - 0
     - +7.4
     - 0
     - 0 (router)
     - die 223.78 x 142.56 um, 52,817 cells
   * - r05
     - a60718c
     - full sign-off, clean checkout
     - +48.8
     - 0
     - +5.8
     - 0
     - 268 (M4.S.2, in the macro)
     - die 223.78 x 142.56 um, 52,793 cells
   * - r06
     - 591cc33
     - full sign-off, with the open item listed
     - +48.8
     - 0
     - +5.8
     - 0
     - M4.S.2 open (in the macro)
     - die 223.78 x 142.56 um, 52,793 cells
   * - r07
     - 579d66b
     - full sign-off, held ring commit
     - +52.5
     - 0
     - +9.3
     - 0
     - M4.S.2 open (in the macro)
     - die 223.78 x 142.56 um, 52,848 cells
   * - r08
     - 509bf73
     - full sign-off, clean checkout
     - +52.5
     - 0
     - +9.3
     - 0
     - M4.S.2 open (in the macro)
     - die 223.78 x 142.56 um, 52,848 cells
   * - r09
     - 387c1cd
     - full sign-off, clean checkout; gatesim failed on a testbench check
     - +52.5
     - 0
     - +9.3
     - 0
     - M4.S.2 open (in the macro)
     - die 223.78 x 142.56 um, 52,848 cells
   * - r10
     - 0117c7e
     - release 1.0: full sign-off, clean checkout, hand-off views and read-back
     - +52.5
     - 0
     - +9.3
     - 0
     - M4.S.2 open (in the macro)
     - die 223.78 x 142.56 um, 52,848 cells
   * - r11
     - 8b796dc
     - 1.0 GHz grade: first layout and full sign-off; ring_update fails at 1.0 ns
     - +45.3
     - 0
     - +7.3
     - 0
     - M4.S.2 open (in the macro)
     - die 223.78 x 142.56 um, 52,155 cells
   * - r12
     - 8b796dc, hold margin 20 ps
     - 1.0 GHz grade: routed, timing sign-off only
     - +37.0
     - 0
     - +15.1
     - 0
     - not run
     - die 223.78 x 142.56 um, 63,306 placed cells
   * - r13
     - 9da5fd0
     - release 1.1, 900 MHz grade: full sign-off, clean checkout, hand-off views and read-back
     - +52.5
     - 0
     - +9.3
     - 0
     - M4.S.2 open (in the macro)
     - die 223.78 x 142.56 um, 52,848 cells
   * - r13
     - 9da5fd0
     - release 1.1, 1.0 GHz grade: full sign-off, clean checkout, hand-off views and read-back; ring_update open
     - +37.0
     - 0
     - +15.1
     - 0
     - M4.S.2 open (in the macro)
     - die 223.78 x 142.56 um, 52,155 cells
   * - r14
     - 9da5fd0 layouts; ea1c4bd, 7f83078
     - review: DRC row tried again, DRC draws of both grades, proof of mutant 105
     -
     -
     -
     -
     - M4.S.2 only, in 220 and 211 of 345 windows
     - unchanged
   * - r15
     - 0ce6c08; 9b199b4
     - ring waits of core_reset and ring_update sized for 1.0 ns; traces of both cases at 1.0 and 1.111 ns
     -
     -
     -
     -
     -
     - unchanged
   * - r16
     - bc1925e
     - release 1.1.1, 900 MHz grade: full sign-off, clean checkout, hand-off views and read-back
     - +52.5
     - 0
     - +9.3
     - 0
     - M4.S.2 open (in the macro)
     - die 223.78 x 142.56 um, 52,848 cells
   * - r16
     - bc1925e
     - release 1.1.1, 1.0 GHz grade: full sign-off, clean checkout, hand-off views and read-back; bench, gate-level, coverage and mutants pass at 1.0 ns
     - +37.0
     - 0
     - +15.1
     - 0
     - M4.S.2 open (in the macro)
     - die 223.78 x 142.56 um, 52,155 cells
   * - r17
     - f67fc92
     - release 1.2 (ECO 1), 900 MHz grade: one NAND2 in place of one fill cell, 4 nets routed, full sign-off (drc and record failed: no pending or recorded rows yet)
     - +52.5
     - 0
     - +9.3
     - 0
     - 238 M4.S.2 (in the macro)
     - die 223.78 x 142.56 um, 53,002 cells
   * - r17
     - f67fc92
     - release 1.2 (ECO 1), 1.0 GHz grade: one NAND2 in place of one fill cell, 3 nets routed, full sign-off (drc and record failed as above)
     - +37.0
     - 0
     - +15.1
     - 0
     - 238 M4.S.2 (in the macro)
     - die 223.78 x 142.56 um, 51,897 cells
   * - r18
     - 1f56630
     - release 1.2: make signoff from a clean checkout; release 1.1.1, 900 MHz, rebuilt to r16's DEF, r16's verdict and figures
     - +52.5
     - 0
     - +9.3
     - 0
     - M4.S.2 open (in the macro)
     - die 223.78 x 142.56 um, 52,848 cells
   * - r18
     - 1f56630
     - release 1.2: release 1.1.1, 1.0 GHz, rebuilt to r16's DEF, r16's verdict and figures
     - +37.0
     - 0
     - +15.1
     - 0
     - M4.S.2 open (in the macro)
     - die 223.78 x 142.56 um, 52,155 cells
   * - r18
     - 1f56630
     - release 1.2, 900 MHz: make signoff from the clean checkout, OPEN on M4.S.2 alone, frozen and 15 goals pass; hand-off, read-back, lef-compare; --release FAIL on M4.S.2 alone
     - +52.5
     - 0
     - +9.3
     - 0
     - M4.S.2 open (in the macro)
     - die 223.78 x 142.56 um, 53,002 cells
   * - r18
     - 1f56630
     - release 1.2, 1.0 GHz: as for 900 MHz, OPEN on M4.S.2 alone; --release FAIL on M4.S.2 alone
     - +37.0
     - 0
     - +15.1
     - 0
     - M4.S.2 open (in the macro)
     - die 223.78 x 142.56 um, 51,897 cells
   * - r19
     - b7e86af
     - derivative C, first layout in the compact tile: placement, global route, routed; development sign-off FAIL on M4.S.2 (in the macro, pending row then added) and on the record
     - +42.8
     - 0
     - +16.4
     - 0
     - M4.S.2 (in the macro)
     - die 211.25 x 133.92 um, 53,002 cells, 63,543 placed
   * - r20
     - 242eff7
     - release 1.3: make signoff from a clean checkout, all five configurations; the four released ones give r18's verdicts and figures
     - +52.5, +37.0
     - 0
     - +9.3, +15.1
     - 0
     - M4.S.2 open (in the macro)
     - die 223.78 x 142.56 um
   * - r20
     - 242eff7
     - release 1.3, derivative C: OPEN on M4.S.2 alone, 8 goals pass, layout equal to r19's; hand-off, read-back, lef-compare; --release FAIL on M4.S.2 alone, record 19 of 19
     - +42.8
     - 0
     - +16.4
     - 0
     - M4.S.2 open (in the macro)
     - die 211.25 x 133.92 um, 53,002 cells
   * - r21
     - 7540d67
     - power baseline: release 1.3's layout, kohala_ob_c_lp --only power; logic 10.555 mW in traffic, target 9.4995 mW
     -
     -
     -
     -
     -
     - die 211.25 x 133.92 um, 53,002 cells
   * - r21
     - 910aaca, b1c50ed
     - power recovery a1: synthesis clock gating, layout routed, power 8.211 mW; development sign-off OPEN on M4.S.2 alone, 9 goals pass
     - +54.5
     - 0
     - +12.8
     - 0
     - M4.S.2 open (in the macro)
     - die 211.25 x 133.92 um, 50,742 cells, 63,694 placed
   * - r21
     - a696501
     - power recovery a2: leaves kept off macro columns; power 8.199 mW, clocks FAIL (slew 91.3 ps at TT), dropped
     - +30.1 (flow)
     - 0
     - +14.3 (flow)
     - 0
     -
     - die 211.25 x 133.92 um, 50,742 cells
   * - r22
     - d3d43c0
     - release 1.4: make signoff from a clean checkout, all six configurations; the five released ones give r20's verdicts and figures
     - as r20
     - 0
     - as r20
     - 0
     - M4.S.2 open (in the macro)
     - as r20
   * - r22
     - d3d43c0
     - release 1.4, power recovery: OPEN on M4.S.2 alone, 9 goals pass, logic 8.211 mW, layout equal to r21's; hand-off, read-back, lef-compare; --release FAIL on M4.S.2 alone, record 20 of 20
     - +54.5
     - 0
     - +12.8
     - 0
     - M4.S.2 open (in the macro)
     - die 211.25 x 133.92 um, 50,742 cells, 63,694 placed
   * - r23
     - 7d4adee
     - the tool: row tried again: release 1.1.1's 900 MHz layout rebuilt (final DEF equal to its digest), --only drc
     -
     -
     -
     -
     - M4.S.2 open (238 markers, in the macro)
     - as r16
