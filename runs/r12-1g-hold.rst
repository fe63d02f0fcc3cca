r12: hold margin of the 1.0 GHz grade
=====================================

r11 met hold at FF with +7.3 ps. A chip top's flat timing has been seen to
read hold inside a block 4 to 6 ps worse than the block alone, so that margin
was too thin to hand on. The slack is set by the repair's hold margin of
10 ps, which the flow takes from the 900 MHz grade. r11 had setup to spare
(+45.3 ps at SS), so we raised the margin to 20 ps for the 1.0 GHz grade
alone. The 900 MHz grade keeps release 1.0's layout.

The layout ran from the floorplan in a separate work tree at commit 8b796dc
with ``set hold_margin 20`` added to ``flow/grade_1g.tcl``, which commit
397e145 then made. We ran ``signoff run signoff/kohala_ob_1g.toml --only
slack,electrical,clocks`` on it. The other checks were not run here.

.. list-table::
   :header-rows: 1

   * - Figure
     - r11 (margin 10 ps)
     - r12 (margin 20 ps)
   * - Hold buffers, clock tree and global route
     - 1,979 and 1,594
     - 5,737 and 502
   * - Placed cells, SLVT share
     - 60,640, 9.8%
     - 63,306, 5.8%
   * - Flow, routed: setup SS / hold FF
     - +29.6 / +8.0 ps
     - +23.0 / +17.6 ps
   * - Sign-off setup, func SS
     - +45.3 ps
     - +37.0 ps
   * - Sign-off hold, func FF / SS
     - +7.3 / +25.1 ps
     - +15.1 / +43.1 ps

Hold at FF gained 7.8 ps for 8.3 ps of setup and 2,666 cells. The SLVT
count fell from 5,956 to 3,680 and the RVT count rose by 3,231. We did not
trace which repair step made that shift.

The five worst setup endpoints at SS and hold endpoints at FF of this run
(``scripts/worst_paths.py`` on its sign-off folder) equal those of r13's 1.0 GHz
grade, listed in ``runs/r13-release.rst``, because the two layouts are the
same. The worst setup path is the ingress's tick product. The worst hold
endpoint is a macro write-data pin of engine 1's ask bank, at +15.1 ps.
