r14: review of release 1.1's layouts, and the proof of mutant 105
==================================================================

r14 changed no RTL, constraint or layout. It ran three reviews on the layouts
of release 1.1 (run r13, commit 9da5fd0): the open 'tool:' row tried again,
more of the die's DRC windows drawn, and a machine proof for control mutant
105, which r09 could only argue. It also read the sign-off command's notes on
closing (``signoff help closing``, signoff 1.6d) against the flow again.

The 'tool:' row
---------------

``signoff run signoff/kohala_ob.toml --only drc`` on the 900 MHz layout,
whose DEF is release 1.1's byte for byte, gave r13's result again:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 1044 s
           fail rule/M4.S.2: 238 of 'Min. horizontal spacing between M4 : 40nm' at
           (185.73, 70.09) in kohala_ob, (185.73, 69.66) in kohala_ob, ...
           note: the deck ran on 69 of the die's 345 windows; --seed draws others
   figures: drc_violations=238 drc_stock_markers=85937

``make check-macro-spacing`` placed all 238 markers in the macro's own gaps.
The command still draws each ``fakeram7_128x64`` from its LEF and sets aside
only markers that lie inside one of its pin shapes, while these lie between
two of them, 24 nm apart. The row stays open in both configurations, with
its reason unchanged. The review draws below found the same rule and nothing
else.

Closing notes
-------------

The notes now say that each timing view of a block must be written with one
corner loaded, since with several the fast view takes the slow delays and
hides hold misses at the top. The flow did so from the first hand-off:
``flow/timing_model.tcl`` loads the one corner of ``MODEL_CORNER`` and reads
the constraints without the driving cells, and so do the port timing table
(``flow/port_timing.tcl``) and the read-back (``flow/readback_model.tcl``).
The release views show it. In the 900 MHz models the first clock-to-output
entry of ``rpt_valid`` is 213.9 ps at FF against 380.7 ps at SS, and the
first clock-tree entry 173.8 against 279.5 ps, so the fast view holds fast
delays. The routed reports read each corner's SPEF with ``read_spef
-corner`` (``flow/finish.tcl``). The other ASAP7 items (via pitch between
the supply straps above M6, the resistance of M8 and M9, hold at the macro
pins) were met before r10. Nothing in the flow changed.

DRC review draws
----------------

Each sign-off run's DRC check draws 69 of the die's 345 windows, favouring
those with more signal wire, and ``--seed`` draws others. ``make drc-review
DRC_SEEDS="..."`` runs ``signoff run ... --only drc --seed N`` once for each
seed, each into a folder of its own, holds each draw's markers to ``make
check-macro-spacing`` and counts the windows that the draws covered together
(``scripts/drc_windows.py``). In r14 the draws ran before that target
existed, as the same ``signoff run ... --only drc --seed N`` commands with
``-j 7``, on the release layouts in the clean clone of 9da5fd0 that r13
built, two at a time, 13 to 17 minutes a draw. The default draw of each
grade was added to the count: the retry above for the 900 MHz grade and
r13's sign-off for the 1.0 GHz grade. The windows were counted by
``scripts/drc_windows.py`` of commit 7f83078 with ``--lef`` set to the
macro's LEF.

.. list-table::
   :header-rows: 1

   * - Grade
     - Draws
     - Judged markers, all M4.S.2 in the macro's gaps
     - Windows drawn at least once
   * - 900 MHz
     - the default and seeds 1 to 10
     - 170 to 360 a draw
     - 220 of 345 (63.8%)
   * - 1.0 GHz
     - r13's default and seeds 1 to 8
     - 220 to 330 a draw
     - 211 of 345 (61.2%)

No draw found a marker of any rule beyond M4.S.2 and the 12 to 14 rules that
stock blocks break too, which the command does not judge (83,411 to 87,932
such markers a draw). ``make check-macro-spacing`` passed on every draw.

The map of the 900 MHz draws (``#`` drawn, ``.`` not, north at the top, the
macro banks in rows 0 to 7):

.. code-block:: text

    14 .########.###.#########
    13 #####################..
    12 #####################..
    11 .####################..
    10 .#############.#.######
     9 .############..########
     8 .###########...########
     7 .###.####.##....#######
     6 ...#..#.##.#..#.##.####
     5 ...####.##.#..#.##.##..
     4 ...#..#.##...##.#..##..
     3 ...#.#..##.#.##.#..#..#
     2 ...#.##.##.#.##..#.#...
     1 .....##.##.#..#....#...
     0 #.##...................

Of the 125 windows never drawn, 77 lie at least half over a macro, where the
routing holds few signal wires, so the draw seldom picks them. Most of the
other 48 lie along the west and east edges of the die. In the 1.0 GHz grade
134 windows were never drawn, 80 of them over the macros. More seeds add
few windows: the last three draws of each grade added 5 to 8 each. These
windows stay unchecked. The draws that did cover parts of the macro banks
found only the macros' own M4.S.2 markers.

``scripts/drc_windows.py`` places each window cut by the spread of its small
shapes, and it fails where a folder holds no cut, where two cuts fall in
one window or where a cut holds too few shapes to place. Its bad case, a
folder without cuts, is in ``make check-cases``.

Mutant 105
----------

Control mutant 105 leaves engine 1's pending flush out of the core reset.
r09 argued that no output can show it and ``make mutant-lockstep`` matched
it over the 12 testbench runs, but a k-induction proof of a miter of the
engine did not end. ``make proof-mutant-105`` now proves it.

The proof takes one clock step of engine 1 (``ob_match`` with ``INDEX`` 1,
its level arrays and both banks) from the RTL, once as designed and once
with ``tests/cases/mutants/105.patch``. Every flop becomes an input for its
present value and an output for its next one, and each bank's six macros
become ports. Both step functions share their inputs but for two registers,
the F stage's book register and the pending flag, which each copy holds on
its own. ``tests/formal/mutant_105_step.svh`` states the relation between
the two states:

* every other register is equal;
* the book register may differ only while F is idle;
* the pending flag may differ only in the cycle after a reset's first edge,
  when the design's flag, slot and F are clear.

One SAT call then shows that, in any state so related, the engine outputs
agree, every macro access agrees (enable, and then write and address, and
then write data), and the next states are related again. Two equal power-up
states are related, so the two engines agree at every port in every cycle.

The proof rests on facts that it does not prove itself:

* ``test_mode`` is 0, and each clock gate is the load enable of its flops.
* The macros act only on what their model reads: the address when enabled,
  and the data when writing.
* In the second and later cycles of a core reset, the ingress's issue valid
  and the configuration's flush request are low. Both are registers cleared
  by the same reset in ``ob_ingress`` and ``ob_config``.
* The core reset lasts at least two cycles. The block holds it for at least
  eight.
* Undefined values of the RTL are read once as 0 and once as 1, and the
  proof passed both ways.

.. code-block:: text

   step_miter: 5 outputs, 669 registers and 12 macros compared
   Solving problem with 411018 variables and 1108575 clauses..
   undefined values as zero: SAT proof finished - no model found: SUCCESS!
   undefined values as one: SAT proof finished - no model found: SUCCESS!

The two calls ran side by side in 5 minutes 23 seconds. ``make
proof-mutant-105-fault`` runs the same proof on
``tests/formal/mutant_105_bad.patch``, which sets engine 1's pending flag at
every reset. Both calls found a counterexample (4 minutes 21 seconds).
``make mutant-check`` lists 105 with the lockstep run and the proof, and
passed with every entry:

.. code-block:: text

   caught 99 by +test=latency: BENCH FAIL tob_data changed without tob_valid: ...
   proved 101: SBY 18:37:29 [level_insert] summary: successful proof by k-induction.
   matched 105 in 12 runs
   proved 105: undefined values as one: SAT proof finished - no model found: SUCCESS!
   matched 24 in 12 runs

Not checked
-----------

* The DRC windows that no draw covered (125 of 345 in the 900 MHz grade,
  134 in the 1.0 GHz grade).
* The facts listed above under Mutant 105 that the proof assumes.
* No full sign-off ran in r14. The verdicts of release 1.1 are r13's.
