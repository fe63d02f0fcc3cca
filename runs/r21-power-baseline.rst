r21: power baseline and breakdown of derivative C
=================================================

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
