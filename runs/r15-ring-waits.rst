r15: the ring waits of core_reset and ring_update, sized for 1.0 ns
===================================================================

r15 changed the testbench's stimulus of two cases and nothing else: no RTL,
constraint, layout, testbench source or model. It is finding S6 of the design
review. The change is commit 0ce6c08; the trace check that shows it is
commits 6d2ec3c, d73c95d, 1b460e2 and 9b199b4, and every figure below comes
from ``make ring-trace`` at 9b199b4 unless it names another run.

The fault
---------

A ring frame is 300 shifts of the 20 ns ``ring_clk``, 6,000 ns. Seven steps
of the case generator shift a frame and then wait for it to finish before the
ring access that the step is about, and each waited 5,600 core cycles. That is
6,222 ns at 1.111 ns, but only 5,600 ns at 1.0 ns:

- In ``ring_update`` (r11) the ``ring_update`` of the first stalled commit
  queues behind the shift, outlasts the stall, and the testbench's stall check
  fails. That kept the 1.0 GHz grade's bench, gate-level, coverage and mutant
  rows open in release 1.1.
- In ``core_reset``, the step "reset while a flush waits behind a sweep"
  passes at 1.0 ns but no longer does what it says. With release 1.1's waits
  (the bad case of ``make ring-trace-fault``), engine 1 holds the market order
  of step 655 in its F stage from 15,195.5 to 15,310.5 ns, the commit comes at
  15,634.5 ns, 324 ns after the sweep, its flush runs from 15,638.5 to
  15,649.5 ns, and ``rst_n`` falls at 15,695.0 ns. No flush waits behind a
  sweep.

The fix
-------

``tests/gen_cases.py`` now derives the wait, ``RING_FRAME_WAIT``, from the
frame's length in ns (``RING_FRAME_SHIFTS`` of ``RING_PERIOD_NS``), the
shortest clk period that the testbench is run at (``SHORTEST_CLK_PERIOD_NS``,
1.0 ns) and a margin (``RING_WAIT_MARGIN_NS``, ten ``ring_clk`` periods: one
for the ring host's wait for a falling edge before the first shift, and nine
of headroom, about what 5,600 cycles left at 1.111 ns):
``ceil((300 x 20 + 200) / 1.0)`` = 6,200 cycles. At 1.111 ns the same count
lasts 6,888 ns. No other step, count, seed or check changed.

Regenerated files
-----------------

``python3 tests/gen_cases.py --out DIR`` on release 1.1's generator first gave
all 72 case files byte for byte (so the generator still draws what is
committed). With the change, 70 of the 72 come out byte for byte, the ten
other cases whole and every expected stream, frame list, history and top list
of the two cases. The two stimulus files differ in seven lines, each the
argument of one wait step, ``0x15e0`` (5,600) becoming ``0x1838`` (6,200):

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 40

   * - Case
     - File line
     - Step
     - Generator step
   * - ``core_reset``
     - 656
     - 654
     - reset while a flush waits behind a sweep
   * - ``ring_update``
     - 1434
     - 1432
     - flush by an ID change while reports are held (``flush_held``)
   * - ``ring_update``
     - 1674
     - 1672
     - flush by a disable under random back-pressure (``flush_held``)
   * - ``ring_update``
     - 1747
     - 1745
     - stalled commit, tick 4 to 6 (``stalled_commit``)
   * - ``ring_update``
     - 1772
     - 1770
     - stalled commit, tick 6 back to 4
   * - ``ring_update``
     - 1797
     - 1795
     - a second frame shifted and committed during the stall
   * - ``ring_update``
     - 1824
     - 1822
     - a ring reset during the stall

Nothing follows from them in the expected streams. The reference model has no
clock: a wait step adds no report, top or frame, and the model commits a frame
at the update step whenever the update acts, so the expected files cannot
change with a wait's length, and they did not.

The steps in the trace
----------------------

``make ring-trace`` runs both cases at 1.0 and 1.111 ns in the simulator,
four-state, with ``tests/trace/ring_trace.sv`` as a second top that only dumps
signals, so the testbench is the locked one. ``scripts/ring_waits.py`` pairs
each ring access in the trace with the one that the stimulus asks for (19 in
``core_reset``, 30 in ``ring_update``, kind by kind) and judges the times.
All four runs end in ``BENCH PASS`` and every line passes. Times are ns from
the start of the run.

Each ring wait ends after its frame's last shift, so the access after it acts
at once:

.. code-block:: text

   1.0 ns     core_reset  654  frame 9603.2 to 15603.2, wait ends 15790.5 (+187.3)
              ring_update 1432 frame 32363.2 to 38363.2, wait ends 38554.5 (+191.3)
                          1672 frame 39643.2 to 45643.2, wait ends 45837.5 (+194.3)
                          1745 frame 59343.2 to 65343.2, wait ends 65534.5 (+191.3)
                          1770 frame 66103.2 to 72103.2, wait ends 72291.5 (+188.3)
                          1795 frame 72863.2 to 78863.2, wait ends 79045.5 (+182.3)
                          1822 frame 86203.2 to 92203.2, wait ends 92400.5 (+197.3)
   1.111 ns   core_reset  654  frame 9863.2 to 15863.2, wait ends 16748.4 (+885.2)
              ring_update 1432 ... 1822: +879.8 to +891.0

The stalled commits' ring accesses and commits fall while ``ord_ready`` is
low, and ``rpt_ready`` stays low past the last of them:

.. code-block:: text

   1.0 ns   stall 1763-1765  ord_ready low 65560.5-65942.5, update 65583.2-65593.2, commit 65594.5
            stall 1788-1790  ord_ready low 72317.5-72699.5, update 72323.2-72333.2, commit 72334.5
            stall 1813-1817  ord_ready low 79071.5-86053.5, 3 accesses 79083.2-85153.2, commits 79094.5, 85154.5
            stall 1840-1843  ord_ready low 92426.5-93208.5, update and ring reset 92443.2-92683.2, commit 92454.5
   1.111 ns stall 1763-1765  ord_ready low 67878.1-68302.9, commit 67894.8
            stall 1788-1790  ord_ready low 75391.9-75816.7, commit 75415.3
            stall 1813-1817  ord_ready low 82902.4-90666.4, commits 82934.6, 88995.0
            stall 1840-1843  ord_ready low 97753.1-98622.7, commit 97775.4

In ``core_reset`` the commit lands in engine 1's sweep and the reset comes
before the sweep ends:

.. code-block:: text

   1.0 ns    sweep from 15795.5, commit 15814.5 (19 cycles in), rst_n falls 15875.0
             (3.09 ring_clk periods after the update's edge at 15813.2)
   1.111 ns  sweep from 16753.9, commit 16775.1 (19 cycles in), rst_n falls 16834.6
             (3.07 ring_clk periods after the update's edge at 16773.2)

The check's bad cases (``make ring-trace-fault``, in ``make check-cases``):
``core_reset`` with release 1.1's waits at 1.0 ns passes its run, and the
check fails its ring wait (−412.7 ns) and its sweep reset; ``core_reset`` at
0.9 ns passes its run, and the check fails the ring wait (−420.8 ns), the
sweep reset and the core resets (57.6 ns).

The 1.0 GHz grade's runs in the sign-off command's simulator
------------------------------------------------------------

``signoff run signoff/kohala_ob_1g.toml --only lock,bench`` on the tree of
0ce6c08, with release 1.1's pending rows still in place, passed 16 of 17
bench items in 74 s. The 17th was the pending row of ``ring_update`` at
1.0 ns, which failed only because nothing failed under it any more. The rows
went in bc1925e. The grade's full sign-off is run r16.

Counts that hold only for some periods
--------------------------------------

The generator keeps these other counts in core cycles against a time in ns.
All hold at 1.0 and at 1.111 ns; each would shrink at a shorter period.

- The core reset's default hold of 64 clk cycles stands for the
  specification's three ``ring_clk`` periods (60 ns, section Resets). The
  shortest ``rst_n`` low in ``core_reset`` is 64.0 ns at 1.0 ns and 71.2 ns at
  1.111 ns. It falls short below 0.9375 ns, as the 0.9 ns bad case shows.
- The ``rpt_ready`` low counts of the four stalled commits (400, 400, 7,000
  and 800 cycles) must outlast the stall's ring accesses, the third a whole
  second frame. They outlast them by 341, 358, 892 and 517 cycles at 1.0 ns
  and by 361, 355, 1,498 and 550 cycles at 1.111 ns.
- The update offsets of 3 clk cycles before and after ``rst_n`` rises must
  stay under half a ``ring_clk`` period, which the testbench checks itself.

One comment is looser than the trace. ``flush_held`` says that the wait makes
the update come while ``rpt_ready`` is low. That holds for its first call,
whose ``rpt_ready`` is held low for 400 cycles (low at the update's edge at
both periods). Its second call runs under random back-pressure, and
``rpt_ready`` was low at the update's edge at 1.0 ns and high at 1.111 ns.

Not checked
-----------

- The traces ran in the simulator only, at 1.0, 1.111 and (bad case) 0.9 ns.
  The sign-off command's own simulator ran the cases without a trace.
- The check reads the sequencer's step and the ring pins. That the ring host
  serves its requests in order is read from its source, not traced.
- The other ten cases were regenerated and compared, not traced: none holds a
  ring wait.
