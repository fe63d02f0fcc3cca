r16: release 1.1.1
==================

Release 1.1.1 is commit bc1925e. Since release 1.1 (9da5fd0) it changes the
waits of two testbench cases and nothing that builds the block: the seven ring
waits of ``core_reset`` and ``ring_update`` (run r15), the ring step traces
that show them, CI, and the 1.0 GHz grade's pending rows that the waits had
caused. The RTL, constraints, layout scripts and settings are release 1.1's.

In one fresh clone of bc1925e, with an empty build folder, we ran ``make
memories`` and then ``make signoff SIGNOFF_JOBS=6`` for the 900 MHz grade and
``make signoff GRADE=1g SIGNOFF_JOBS=6`` for the 1.0 GHz grade side by side
(63 and 66 minutes), then for each grade ``make handoff RUN=r16``, ``make
handoff-readback RUN=r16``, ``make lef-compare`` and ``make worst-paths``,
and last ``signoff run --release -j 6`` on each configuration with the same
build, each with its own output folder. The sign-off runs rewrote the clone's
``runs/signoff.csv`` with their figures, and it came out unchanged: every
recorded figure of both grades equals r13's. The hand-off manifests therefore
name the tree as clean.

The layouts are release 1.1's
-----------------------------

In each grade the synthesized netlist, the routed DEF and every view under
``layout/final`` (netlist, LEF, SPEF and Liberty at both corners) are byte
for byte r13's. The GDS files differ only in their time stamps (1,332 and
1,728 bytes, the same sizes), and KLayout's ``strmcmp`` finds them equal, for
the routed GDS and for the hand-off copy of each grade. In the hand-off
folders every file but the GDS and the manifest has r13's checksum; the
manifests differ by run, commit, tree state and the GDS checksum.

900 MHz grade
-------------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1312 s
   PASS  coverage     3 of 3 items passed, 224 s
   PASS  slack        36 of 36 items passed, 1500 s
   PASS  gatesim      24 of 24 items passed, 2734 s
   OPEN  drc          3 of 4 items passed, 2922 s
           fail rule/M4.S.2: 238 of 'Min. horizontal spacing between M4 : 40nm' ...
           [open: tool: every marker lies inside fakeram7_128x64 ...]
           note: the deck ran on 69 of the die's 345 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3103 s
           note: survivor 24 (all): rtl/ob_match.sv:990: ...
           note: survivor 101 (control): rtl/ob_level_array.sv:209: ...
           note: survivor 105 (control): rtl/ob_match.sv:958: ...
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF OPEN kohala_ob (not signed off): 27 passed; open: drc; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

This is the verdict of releases 1.0 and 1.1 (r10, r13). Of the command's 100
figures only two moved: the longest run's cycle count (91,256 to 94,853, the
longer waits of ``ring_update``) and the simulator's time. Setup is +52.5 ps
at SS, hold +9.3 ps at FF and +27.8 ps at SS; clock skew 45.5 ps, port skew
22.2 ps, clock slew 32.6 ps; 117.7 mW and 0.43% of drop.

Coverage and mutants, before (r13) and after (r16), are the same:

.. code-block:: text

   r13  lines 99.57 % (694 of 697), branches 97.91 % (328 of 335)
        all 29 of 30 caught, control 18 of 20 caught; survivors 24, 101, 105
   r16  lines 99.57 % (694 of 697), branches 97.91 % (328 of 335)
        all 29 of 30 caught, control 18 of 20 caught; survivors 24, 101, 105

The five worst endpoints (``make worst-paths``) equal r13's:

.. code-block:: text

   setup  +52.5  u_config.cfg1[95]                   > u_ingress.stage1_sum[1][23]
   setup  +55.5  u_ingress.stage1_select             > u_ingress.iss_order0[0]
   setup  +56.1  u_ingress.stage1_select             > u_ingress.iss_order0[2]
   setup  +56.8  u_ingress.stage1_select             > u_ingress.iss_order1[2]
   setup  +57.5  u_ingress.stage1_select             > u_ingress.iss_order1[0]
   hold    +9.3  u_report_queue.g_entry[0].entry[81] > g_entry[10].entry[81]/SI
   hold    +9.4  u_report_queue.rpt_data[38]         > g_entry[12].entry[123]/SI
   hold    +9.9  u_report_queue.rpt_data[125]        > g_entry[15].entry[125]/SI
   hold   +10.2  u_match1.u_bank_bid.second_data[24] > first_data[24]/SI
   hold   +10.3  u_match1.f_rest_qty[20]             > f_rest_qty[17]/SI

1.0 GHz grade
-------------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1284 s
   PASS  coverage     3 of 3 items passed, 1404 s
   PASS  slack        36 of 36 items passed, 1549 s
   PASS  gatesim      24 of 24 items passed, 2466 s
   OPEN  drc          3 of 4 items passed, 2937 s
           fail rule/M4.S.2: 238 of 'Min. horizontal spacing between M4 : 40nm' ...
           [open: tool: every marker lies inside fakeram7_128x64 ...]
           note: the deck ran on 69 of the die's 345 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3173 s
           note: survivor 24 (all): rtl/ob_match.sv:990: ...
           note: survivor 101 (control): rtl/ob_level_array.sv:209: ...
           note: survivor 105 (control): rtl/ob_match.sv:958: ...
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF OPEN kohala_ob_1g (not signed off): 27 passed; open: drc; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

Only the M4.S.2 row is open. The bench at 1.0 ns, both netlists' gate-level
runs (``core_reset`` and ``ring_update`` among them, from three random start
states and from ones), coverage and mutants pass, and their five rows have
left ``signoff/pending``. Timing and power are r13's: setup +37.0 ps at SS,
hold +15.1 ps at FF and +43.1 ps at SS, clock skew 37.0 ps, port skew 18.0 ps,
clock slew 33.2 ps, 130.2 mW and 0.47% of drop. The grade's first coverage and
mutant figures at 1.0 ns:

.. code-block:: text

   r16  lines 99.57 % (694 of 697), branches 97.91 % (328 of 335)
        all 29 of 30 caught, control 18 of 20 caught; survivors 24, 101, 105

The survivors are the 900 MHz grade's three, and the same answers hold at
1.0 ns. ``make mutant-check GRADE=1g`` (commit 65be944, which runs the
record at the grade's own period) caught 99 with ``latency``, proved 101 by
``make proof-level-insert``, proved 105 by ``make proof-mutant-105``, and
matched 24 and 105 at every output over the 12 runs at 1.0 ns in the lockstep
harness. ``make mutant-check`` repeated all of it at 1.111 ns on the new
cases. No survivor is left without an answer.

.. code-block:: text

   setup  +37.0  u_ingress.head[60]                  > u_ingress.stage1_sum[0][21]
   setup  +39.5  u_ingress.head[56]                  > u_ingress.stage1_carry[1][23]
   setup  +43.0  u_ingress.head[60]                  > u_ingress.stage1_sum[0][22]
   setup  +49.5  u_ingress.head[56]                  > u_ingress.stage1_sum[1][22]
   setup  +52.6  u_ingress.head[75]                  > u_ingress.stage1_sum[0][30]
   hold   +15.1  u_match1.u_bank_ask.first_data[53]  > u_ram1.u_macro/wd_in[53]
   hold   +16.5  u_report_queue.g_entry[0].entry[54] > g_entry[6].entry[41]/SI
   hold   +16.6  u_match0.u_bank_ask.first_data[24]  > u_ram1.u_macro/wd_in[24]
   hold   +17.1  scan_in[2]                          > g_entry[11].entry[56]/SI
   hold   +17.1  u_report_queue.g_entry[1].entry[38] > g_entry[2].entry[38]/SI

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

Both hand-offs hold release 1.1's views, as above. The model read-back passed
at both corners of both grades (largest difference 0.41 ps), and
``make lef-compare`` matched each abstract to release 1.0's:

.. code-block:: text

   compare_lef: ok build/handoff/kohala_ob.lef matches handoff/release-1.0/kohala_ob.lef:
     SIZE 223.776 by 142.56, 402 pins with 441 shapes, OBS on 12 layers
   compare_lef: ok build/1g/handoff/kohala_ob.lef matches handoff/release-1.0/kohala_ob.lef:
     SIZE 223.776 by 142.56, 402 pins with 441 shapes, OBS on 14 layers

Release bars
------------

``signoff run signoff/kohala_ob.toml --release -j 6 --out
build/signoff/release`` and ``signoff run signoff/kohala_ob_1g.toml --release
-j 6 --out build/signoff/release_1g`` (52 minutes each, side by side) ran
every check again on the same builds. At a release nothing may stay open, so
the pending rows no longer excuse their items, and the record check compared
the figures with the clone's ``runs/signoff.csv``. As they came out:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 212 s
   PASS  gatesim      24 of 24 items passed, 2458 s
   FAIL  drc          3 of 4 items passed, 2772 s
   PASS  mutants      2 of 2 items passed, 2994 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL kohala_ob (not signed off): 28 passed; failed: drc; not applicable:
   frozen, antenna, rebuilt, levels, faults

   PASS  bench        16 of 16 items passed, 1939 s
   PASS  gatesim      24 of 24 items passed, 2768 s
   FAIL  drc          3 of 4 items passed, 2996 s
   PASS  mutants      2 of 2 items passed, 3136 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL kohala_ob_1g (not signed off): 28 passed; failed: drc; not applicable:
   frozen, antenna, rebuilt, levels, faults

Both release runs fail on M4.S.2 alone, the one item that each grade's
pending list holds. In both the command proved general mutant 24 equivalent
on its own and counted 30 of 30 general mutants caught; the control mutants
stayed at 18 of 20, with 101 and 105 answered as above.

Continuous integration
----------------------

``.ci/run`` with an empty home folder passed in a fresh clone of 231dbcf (the
records of this run) in 17 minutes 12 seconds. It now runs ``make
ring-trace``, so ``core_reset`` and ``ring_update`` run at 1.0 ns in CI as
well as at 1.111 ns, and ``make check-cases`` saw the trace check fail on
both of its bad cases.

Not checked
-----------

* DRC windows outside the 69 drawn in each grade's run (r14's review draws
  covered 220 and 211 of 345 on the same layouts).
* LVS of the hand-off LVS netlists outside the command.
* A chip top's flat timing with either grade.
* The ring step traces ran in the simulator at 1.0 and 1.111 ns only; the
  command's own simulator ran the cases without a trace.
