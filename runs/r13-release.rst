r13: release 1.1
================

Release 1.1 is commit 9da5fd0. In one fresh clone of it, with an empty build
folder, we ran ``make signoff SIGNOFF_JOBS=6`` for the 900 MHz grade and
``make signoff GRADE=1g SIGNOFF_JOBS=6`` for the 1.0 GHz grade side by side
(53 and 54 minutes), then for each grade ``make handoff RUN=r13``, ``make
handoff-readback RUN=r13`` and ``make lef-compare``, and last ``signoff run
--release -j 6`` on each configuration with the same build, each with its own
output folder. The sign-off runs recorded their figures into the clone's
``runs/signoff.csv``, so the hand-off manifests name the tree as dirty by
that one file.

900 MHz grade
-------------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 996 s
   PASS  gatesim      24 of 24 items passed, 2447 s
   PASS  mutants      2 of 2 items passed, 2796 s
           note: survivor 24 (all): rtl/ob_match.sv:990: u_match1.f_valid stuck at 0 ...
           note: survivor 101 (control): rtl/ob_level_array.sv:209: ...
           note: survivor 105 (control): rtl/ob_match.sv:958: ...
   OPEN  drc          3 of 4 items passed, 2640 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF OPEN kohala_ob (not signed off): 27 passed; open: drc; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

This is release 1.0's verdict. The synthesized netlist and the routed DEF are
byte for byte r10's, and KLayout's ``strmcmp`` finds the two GDS files equal.
Every timing, power, drop and coverage figure equals r10's: setup +52.5 ps at
SS, hold +9.3 ps at FF and +27.8 ps at SS, shift setup +602.1 ps, clock skew
45.5 ps, port skew 22.2 ps, clock slew 32.6 ps, 117.7 mW, 0.43% of drop, and
99.6% of lines and 97.9% of branches. The 900 MHz rows of
``runs/signoff.csv`` came out unchanged.

One figure moved. The mutant check drew the same 30 general mutants as r10,
but simulated mutant 24 instead of setting it aside, and it survived: 29 of
30 general and 18 of 20 control mutants, both over their bars. The command's
mutated netlist shows why. The mutation replaces the hold input of engine 1's
``f_valid`` next-state mux by ``f_valid & ~on[24]``, and the mux takes that
input only while its select, ``f_valid``, is 0::

   assign _06344_ = _03644_ & ~(_06484_[24]);
   assign _05456_ = _03644_ ? _02888_ : _06344_;

So the mutant equals the design in every state. ``tests/cases/mutants/24.patch``
draws the same change in the RTL, and ``make mutant-lockstep MUTANT=24``
matched it at every output over the 12 runs (commit 97f18fb). Two stronger
readings of the mutation, ``f_valid`` held high or dropped after one cycle,
fail all 12 and 11 of the 12 runs in Verilator.

The five worst endpoints (``make worst-paths``) equal r10's:

.. code-block:: text

   setup  +52.5  u_config.cfg1[95]       > u_ingress.stage1_sum[1][23]
   setup  +55.5  u_ingress.stage1_select > u_ingress.iss_order0[0]
   setup  +56.1  u_ingress.stage1_select > u_ingress.iss_order0[2]
   setup  +56.8  u_ingress.stage1_select > u_ingress.iss_order1[2]
   setup  +57.5  u_ingress.stage1_select > u_ingress.iss_order1[0]
   hold    +9.3  u_report_queue.g_entry[0].entry[81]     > g_entry[10].entry[81]/SI
   hold    +9.4  u_report_queue.rpt_data[38]             > g_entry[12].entry[123]/SI
   hold    +9.9  u_report_queue.rpt_data[125]            > g_entry[15].entry[125]/SI
   hold   +10.2  u_match1.u_bank_bid.second_data[24]     > first_data[24]/SI
   hold   +10.3  u_match1.f_rest_qty[20]                 > f_rest_qty[17]/SI

The worst setup path runs from the configuration into the ingress's tick
product, 21 stages and 976 ps of data delay. Its 19 combinational stages carry
no unit in the flat netlist, and by the RTL they are the carry-save tick
product of ``u_ingress``.

1.0 GHz grade
-------------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 986 s
   OPEN  coverage     1 of 2 items passed, 1058 s
   OPEN  bench        15 of 16 items passed, 1081 s
           fail run/test=ring_update,period_ns=1.0: BENCH FAIL ord_ready rose before the
           ring accesses made during the stall were done
   OPEN  mutants      0 of 1 items passed, 1903 s
   OPEN  gatesim      22 of 24 items passed, 2192 s
   OPEN  drc          3 of 4 items passed, 2554 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF OPEN kohala_ob_1g (not signed off): 23 passed; open: bench, coverage,
   mutants, gatesim, drc; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

The layout is r12's, cell for cell (63,306 placed, 5.8% SLVT). Setup is
+37.0 ps at SS, hold +15.1 ps at FF and +43.1 ps at SS, shift setup +586.8
ps. Clock skew is 37.0 ps, port skew 18.0 ps and clock slew 33.2 ps. Power is
130.2 mW and the drop 0.47%. The die is 223.776 by 142.56 um, and the goals
pass. The open bench, gate-level, coverage and mutant rows are the locked
``ring_update`` case of r11, as the pending list states. DRC drew 69 of 345
windows and found 238 M4.S.2 markers, all in the macro's own gaps by
``make check-macro-spacing``.

.. code-block:: text

   setup  +37.0  u_ingress.head[60]  > u_ingress.stage1_sum[0][21]
   setup  +39.5  u_ingress.head[56]  > u_ingress.stage1_carry[1][23]
   setup  +43.0  u_ingress.head[60]  > u_ingress.stage1_sum[0][22]
   setup  +49.5  u_ingress.head[56]  > u_ingress.stage1_sum[1][22]
   setup  +52.6  u_ingress.head[75]  > u_ingress.stage1_sum[0][30]
   hold   +15.1  u_match1.u_bank_ask.first_data[53]  > u_ram1.u_macro/wd_in[53]
   hold   +16.5  u_report_queue.g_entry[0].entry[54] > g_entry[6].entry[41]/SI
   hold   +16.6  u_match0.u_bank_ask.first_data[24]  > u_ram1.u_macro/wd_in[24]
   hold   +17.1  scan_in[2]                          > g_entry[11].entry[56]/SI
   hold   +17.1  u_report_queue.g_entry[1].entry[38] > g_entry[2].entry[38]/SI

The worst setup path is again the ingress's tick product, from an ingress head
register, 19 stages and 911 ps of data delay, 17 of them without a unit in
the flat netlist. With the hold margin at 20 ps, the worst hold endpoints at
FF are macro write-data pins and scan inputs.

Project checks
--------------

Both grades passed the checks that ``make signoff`` runs after the command:

.. code-block:: text

   SCAN PASS
   MACRO SPACING PASS
   check_slvt: ok build/layout/final.def: SLVT 0.0% of 61905 cells (limit 32%; L 10911, R 50994)
   check_slvt: ok build/1g/layout/final.def: SLVT 5.8% of 63306 cells (limit 32%; L 9305, R 50321, SL 3680)
   reset_x_tb: 12000 core cycles checked, 0 core and 0 ring cycles with an unknown control output

Hand-off
--------

Each grade's hand-off holds the 14 files of Kohala-OB integration notes,
section Views, and its manifest. The 900 MHz abstract, netlists and parasitics
have the checksums of release 1.0's. Its models differ, because every arc now
holds the derate, and its SDC files by one comment line.

.. code-block:: text

   compare_lef: ok build/handoff/kohala_ob.lef matches handoff/release-1.0/kohala_ob.lef:
     SIZE 223.776 by 142.56, 402 pins with 441 shapes, OBS on 12 layers
   compare_lef: ok build/1g/handoff/kohala_ob.lef matches handoff/release-1.0/kohala_ob.lef:
     SIZE 223.776 by 142.56, 402 pins with 441 shapes, OBS on 14 layers

The model read-back passed at both corners of both grades, within 0.41 ps on
every arc kind (Kohala-OB integration notes, section Port timing), and each
hand-off SDC with the hand-off netlist and SPEF gave the same worst slacks as
the routed database. The mean clock arrival at the port registers is 273.7 /
167.4 ps (SS / FF) in the 900 MHz grade and 263.1 / 157.5 ps in the 1.0 GHz
grade.

Release bars
------------

``signoff run signoff/kohala_ob.toml --release -j 6 --out
build/signoff/release`` (47 minutes) and ``signoff run
signoff/kohala_ob_1g.toml --release -j 6 --out build/signoff/release_1g``
(43 minutes) ran every check again on the same builds, side by side. At a
release nothing may stay open, so the pending rows no longer excuse their
items, and the record check compared the figures with the clone's
``runs/signoff.csv``. As they came out:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2653 s
   PASS  mutants      2 of 2 items passed, 2818 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL kohala_ob (not signed off): 28 passed; failed: drc; not applicable:
   frozen, antenna, rebuilt, levels, faults

   FAIL  bench        15 of 16 items passed, 1357 s
   FAIL  gatesim      22 of 24 items passed, 2401 s
   FAIL  drc          3 of 4 items passed, 2551 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL kohala_ob_1g (not signed off): 24 passed; failed: bench, coverage,
   mutants, gatesim, drc; not applicable: frozen, antenna, rebuilt, levels, faults

The 900 MHz release run ends as release 1.0's did. In it the command proved
general mutant 24 equivalent on its own and counted 30 of 30 general mutants
caught. The 1.0 GHz release run fails on the items that its pending list
holds, and nothing else.

Not checked
-----------

* DRC windows outside the 69 drawn in each grade.
* LVS of the hand-off LVS netlists outside the command.
* Coverage and mutants of the 1.0 GHz grade at 1.0 ns, which cannot run while
  the locked ``ring_update`` case fails.
* A chip top's flat timing with either grade.
