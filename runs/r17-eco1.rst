r17: ECO 1, six top-of-book credits
===================================

Release 1.2 raises the top-of-book credit from 4 to 6 (``TOB_CREDITS``) as an
ECO on both grades' release 1.1.1 layouts. The frozen RTL, scripts and
constraints are unchanged. The change to the RTL, model, testbench and case
generator is ``eco/eco1.patch``, which ``make eco-source ECO=eco1`` applies to
a copy in the grade's ECO folder before the patched generator writes the cases
again. This run built both grades' ECO databases from release 1.1.1's rebuilt
final databases, which equal r16's DEFs by digest, and ran the sign-off
command on them at the content of commit f67fc92, before the configurations
had their pending rows.

The RTL comparison
------------------

``make eco-compare ECO=eco1`` first proves the patched RTL equal to its
synthesized netlist, then compares the released and the patched synthesized
netlists register by register. Both keep the RTL's register names, and the
released netlist is proved equal to the released RTL by CI and by each
release sign-off, so the comparison stands for one between the two RTLs.

.. code-block:: text

   Verdict: EQUIVALENT (exit 0)          patched RTL against build/eco1/synth/kohala_ob.v
   Verdict: NOT-EQUIVALENT (exit 1)      build/synth/kohala_ob.v against build/eco1/synth/kohala_ob.v
   verdict NOT-EQUIVALENT, 25554 of 25554 compare points compared, 1 differ
   differs: u_tob.credits[0]$_DFFE_PP_:data (frames 1)
   PASS only u_tob.credits[0] differs

The 1.0 GHz grade gives the same lines. Only the next state of ``credits[0]``
differs, as the plan expects: the saturation test moves from count 4 to count
6, and at both counts bit 0 is the only bit that an increment would change.

The edit
--------

``scripts/eco_edit.py`` finds the three ``u_tob.credits`` registers by name in
the released final netlist and in the resynthesized one, and evaluates their
next-state cones over the cones' nine inputs (``tob_credit``, the three
counter bits, the four pending flags and the core reset). The two netlists
differ in 2 of 512 rows of ``credits[0]``, an increment at count 4 without a
send, and agree on ``credits[1]`` and ``credits[2]``.

Metal-only came first. The search reconnects one or two input pins of any gate
whose output reaches the counter's registers alone, with any net of the cones.
None of the 153,167 reconnections at 900 MHz and 84,662 at 1.0 GHz gives the
new function. The reason is the saturation term. The new enable needs (count
!= 6), which is low at count 6 alone. The only cone nets that are low at 6 are
the three single bits ``credits[0]``, ``~credits[1]`` and ``~credits[2]``, and
the saturating gate (OA211, whose OR takes two inputs) can take only two of
them. The released netlist computes ``credits[0] | credits[1]`` for that OR
input and shares it with the send logic, so it cannot be rewired either.

The search then placed one new cell from the masters that repair may use,
smallest first. A NAND2x1 gives ``credits[0] | ~credits[1]`` on OA211's A1:

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Item
     - 900 MHz
     - 1.0 GHz
   * - New cell
     - ``eco1_credit_limit_cell`` NAND2x1_ASAP7_75t_R at (193.968, 139.590),
       MX, 0.75 um from its pins' centre
     - ``eco1_credit_limit_cell`` NAND2x1_ASAP7_75t_R at (150.282, 123.660),
       R0, 1.01 um from its pins' centre
   * - Its inputs
     - A: ``_010165_`` (QN of ``credits[0]``), B: ``_017867_`` (``credits[1]``)
     - A: ``_010165_`` (QN of ``credits[0]``), B: ``_016505_``
       (``credits[0] | credits[1]``)
   * - Pin moved
     - ``_076490_`` (OA211x2) A1, from ``_017910_`` to the new net
     - ``_067380_`` (OA211x2) A1, from ``_016505_`` to the new net
   * - Fill removed
     - ``FILLER_509_3552``, DECAPx2, the NAND2's width
     - ``FILLER_450_2743``, DECAPx2, the NAND2's width
   * - Nets routed
     - 4: ``_010165_``, ``_017867_``, ``_017910_``, ``eco1_credit_limit_net``
     - 3: ``_010165_``, ``_016505_``, ``eco1_credit_limit_net``

The new cell stands where one fill cell of its own width stood, so no gap was
left and the filler added nothing. Every other cell keeps its place. The
scratch route held 64,673 and 66,073 nets as special wiring (about 1.45
million shapes in each grade), routed the changed nets with no violation in
about 7 s, and the splice copied only their wiring into the patched DEF. The
finish session reads that DEF back, and the final DEF it writes is byte for
byte the spliced one.

.. image:: r17-eco1-900m.png
   :width: 640
   :alt: The 900 MHz layout around the new NAND2 (red), with the rerouted
         wires (cyan) and the other cells on those nets (yellow)

.. image:: r17-eco1-1g.png
   :width: 640
   :alt: The 1.0 GHz layout around its new NAND2, marked the same way

Sign-off
--------

Both runs passed every check but two: ``drc`` with the 238 M4.S.2 markers
inside the macros, which the configurations did not yet list as pending, and
``record``, because ``runs/signoff.csv`` had no rows for the two new
configurations. The release run (r18) has both.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 447 s
   PASS  equiv        6 of 6 items passed, 379 s
   PASS  rtl          7 of 7 items passed, 2052 s
           note: not a full proof: 2 of 36606 compare points rest on 20000 random cycles (u_ingress.stage1_sum[63], u_ingress.stage1_sum[31])
   PASS  slack        36 of 36 items passed, 1678 s
   PASS  gatesim      24 of 24 items passed, 3401 s
   PASS  mutants      2 of 2 items passed, 3935 s
   PASS  goals        15 of 15 items passed, 0 s
   SIGNOFF FAIL kohala_ob_eco1 (not signed off): 28 passed; failed: drc, record; not applicable: antenna, rebuilt, levels, faults

The 1.0 GHz run gives the same check lines and ``SIGNOFF FAIL
kohala_ob_1g_eco1 (not signed off): 28 passed; failed: drc, record``.

.. list-table:: Frozen figures against the goals set from the planned change
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Goal
     - 900 MHz
     - 1.0 GHz
   * - ``cells_added``
     - at most 1
     - 1
     - 1
   * - ``cells_removed``
     - at most 1
     - 0
     - 0
   * - ``cells_resized``
     - 0
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 4 and 3
     - 4
     - 3

The plan allowed one removed cell for the fill under the NAND2. The command
counts no fill cell, and an exception that named the removed fill cell failed
as matching no change in a first ``--only logic,timing`` run, so the
configurations name it in their reason instead. The kept items are ports,
pins, pin order, outline, clock tree and placement. The netlist and logic
items are left out because the function changes, and ``base_layers`` because
a cell is added.

.. list-table:: Setup at SS and hold at FF, before (r16) and after (r17)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Slack, func
     - 900 MHz before
     - 900 MHz after
     - 1.0 GHz before
     - 1.0 GHz after
   * - Setup, SS
     - +52.5 ps
     - +52.5 ps
     - +37.0 ps
     - +37.0 ps
   * - Hold, FF
     - +9.3 ps
     - +9.3 ps
     - +15.1 ps
     - +15.1 ps
   * - Hold, SS
     - +27.8 ps
     - +27.8 ps
     - +43.1 ps
     - +43.1 ps

The five worst setup endpoints at SS and hold endpoints at FF are the same
before and after in both grades, endpoint for endpoint and to 0.1 ps (``make
worst-paths``). At 900 MHz they are, for setup, ``u_config.cfg1[95]`` to
``u_ingress.stage1_sum[1][23]`` at +52.5 ps and four paths from
``u_ingress.stage1_select`` to ``iss_order0`` and ``iss_order1`` at +55.5 to
+57.5 ps, and for hold, scan shifts into ``u_report_queue`` entries at +9.3,
+9.4 and +9.9 ps and into ``u_match1`` at +10.2 and +10.3 ps. At 1.0 GHz the
setup endpoints are ``u_ingress.stage1_sum`` and ``stage1_carry`` bits from
``u_ingress.head`` at +37.0 to +52.6 ps, and the hold endpoints the write
data of two macros at +15.1 and +16.6 ps and scan shifts into
``u_report_queue`` at +16.5 to +17.1 ps. No hold buffer was added.

In the flow's timing the paths through the changed nets have at least 191.9
ps of setup at SS and 29.2 ps of hold at FF at 900 MHz, and 260.3 ps and
29.3 ps at 1.0 GHz, the least of each on ``_010165_``, the register's own
feedback. Power is 117.7 and 130.2 mW and the drop 0.43% and 0.47%, r16's
figures. Coverage is 99.57% of lines and 97.91% of branches in both grades,
29 of 30 general and 18 of 20 control mutants are caught, and the survivors
are r16's three, 24, 101 and 105. ``make mutant-check ECO=eco1`` answers them
on the patched copy at 1.111 ns as before: 101 and 105 proved, 24 and 105
matched in all 12 lockstep runs.

The testbench
-------------

The patched receiver counts the four books' empty tops apart from its six
credits (design review E1). New steps in the regenerated cases:

- ``core_reset`` step 923, six in flight. After a core reset with the full
  credit returned, the four empty tops go out and their four credits come
  back, so the core holds all six with no book pending. Seven tops then change
  with no credit returned: six records must leave, and the seventh only after
  one pulse (step 925). The plan's sequence of four empty tops and two more
  changes alone cannot tell four credits from six, because the core's count
  stays at two or below while the credits arrive.
- ``backpressure`` step 3354, a seventh pulse while the core holds six is lost:
  seven top changes then let only six records out.
- ``core_reset`` R16 steps at six credits, each with a book pending for every
  credit: all six, then two with the other four pulsed later, all spent.
- ``backpressure`` step 3604, a return path of 5 cycles counted from the send,
  as the specification counts it (each credit pulsed 4 cycles after its
  record's ``tob_valid``): a sweep changes a top in every cycle, and each cycle
  of a 200-cycle window must carry a record.

The first version of the last step counted the 5 cycles from the record, a
return path of 6 in the specification's terms, and failed at the window's 7th
cycle, as the rate rule predicts (6/7 of a record a cycle). With the path
counted from the send it passes. A run of the same step at return paths of 1
to 6 cycles after the record showed the rule's edge exactly: six credits pass
up to 4 cycles after the record and fail from 5, and the four-credit RTL
passes at 2 and fails from 3. Those runs were made by hand and are not a
committed test.

``make eco-released-fail ECO=eco1`` runs the patched ``core_reset`` in the
simulator, four-state, at each grade's period:

.. code-block:: text

   rtl_released: exit 1, BENCH FAIL step 923: only 4 records left with 6 credits held and 0 returned since, expected 6
   gate_released: exit 1, BENCH FAIL step 923: only 4 records left with 6 credits held and 0 returned since, expected 6
   gate_patched: exit 0, BENCH PASS

The same three lines came out at 1.0 ns. On the released RTL the backpressure
case stops first at step 3354 ("only 4 records left with 6 credits held and 1
returned since, expected 6"). All 12 runs of the patched testbench pass in the
simulator at 1.111 and 1.0 ns, and in the sign-off command's bench and
gate-level runs of both grades.

The documents were read against the patched testbench: the specification,
the interface and the integration notes give 6 credits from release 1.2, a
lost pulse at 6, the full credit of 6 after a core reset and full rate up to
a return path of 5 cycles from the send, which the steps above exercise.

Not checked
-----------

- The DRC windows that the command's sample left out, as in every earlier
  run. The new cell lies in the north-east logic, away from the macros.
- The ECO's own bad cases (``make eco-cases``) ran once by hand here; the
  release run repeats them inside ``make signoff``.
- The old ``backpressure`` saturation step sends its extra credits while no
  top changes, so it sends no record and checks nothing; step 3354 takes its
  place and the old step is left as it was.
- ``u_ingress.stage1_sum[63]`` and ``[31]`` rest on random cycles in the RTL
  match, as in every release.
