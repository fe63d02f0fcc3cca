r11: first layout and sign-off of the 1.0 GHz grade
===================================================

Commit 8b796dc adds the 1.0 GHz grade (``GRADE=1g``) beside the 900 MHz one.
The RTL, outline, pins, memories and power grid are release 1.0's. The grade
has its own constraints (``clk`` at 1000 ps, the port budgets in ps, core scan
ports at 400 ps), synthesis with the SLVT cells in, SLVT open to repair, and
2.22 mW a macro. We ran ``make signoff GRADE=1g SIGNOFF_JOBS=8`` on the
development build (42 minutes).

Starting point
--------------

Release 1.0's routed database (r10), timed by ``flow/endpoint_census.tcl``
under the 1.0 GHz constraints at SS with the flow's extraction, has 286 setup
endpoints below zero and a worst slack of -67.7 ps:

.. code-block:: text

   286 setup endpoints under 0.0 ps, worst -67.688476 ps
       5  port > u_report_queue
       8  u_config > u_ingress
      42  u_ingress > u_ingress
      48  u_ingress > u_match0
      56  u_ingress > u_match1
      67  u_match0 > u_match0
      60  u_match1 > u_match1

The misses are spread over the tick-check carry chains of the ingress, the
issue from the ingress into both engines, and the engines' own one-cycle
paths. No single path stands out, so we looked at cell speed before the RTL.
Release 1.0 uses no SLVT cells. Synthesis at 1.0 ns with the RVT and LVT cells
alone estimated the clock missed by 76 ps (53,173 cells). With SLVT added it
estimated a miss of 4 ps with 52,179 cells, 8.7% of them SLVT, which the layout
then closed.

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage (flow timing, SS setup / FF hold, ps)
     - Setup
     - Hold
   * - Detailed placement, ideal clocks
     - +21.3
     -
   * - Clock tree
     - +18.7
     - +10.0
   * - Global route
     - +19.2
     - +10.2
   * - Routed, extracted
     - +29.6
     - +8.0

Placement needed no change of floorplan or macro positions, and no ECO was
left to do after routing. The routed block has 60,640 cells, 9.8% of them SLVT
(``scripts/check_slvt.py``), in the outline of release 1.0. The first finish
stopped because the flow had no SLVT fillers (DPL-0050); ``flow/grade_1g.tcl``
adds them.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 624 s
   FAIL  bench        15 of 16 items passed, 1204 s
           fail run/test=ring_update,period_ns=1.0: BENCH FAIL ord_ready rose before the
           ring accesses made during the stall were done, after: case ring_update, clk period 1.000 ns
   ERROR coverage     1 of 2 items passed, 1273 s
   ERROR mutants      0 of 1 items passed, 1946 s
   FAIL  gatesim      22 of 24 items passed, 1938 s
   OPEN  drc          3 of 4 items passed, 2145 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF FAIL kohala_ob_1g (not signed off): 23 passed; failed: bench, coverage,
   mutants, gatesim; open: drc

Setup at SS is +45.3 ps and hold +7.3 ps at FF and +25.1 ps at SS. Shift setup
is +591.5 ps. Clock skew is 36.6 ps, port skew 17.9 ps and clock slew 33.6 ps.
Power is 130.3 mW with the static drop at 0.47%. The goals (die area, width
and height, latency 7 cycles, 1.000 and 0.503 orders a cycle) pass. DRC drew
69 of 345 windows and found the same 238 M4.S.2 markers as the 900 MHz grade.

The five worst setup endpoints at SS and hold endpoints at FF, from the
command's reports (``make worst-paths GRADE=1g``):

.. code-block:: text

   setup  +45.3  u_ingress.head[64]      > u_ingress.stage1_sum[0][24]
   setup  +51.2  u_ingress.head[76]      > u_ingress.stage1_sum[0][30]
   setup  +59.5  u_config.cfg1[102]      > u_ingress.stage1_sum[1][30]
   setup  +62.4  u_config.cfg1[95]       > u_ingress.stage1_sum[1][29]
   setup  +66.5  u_ingress.head[64]      > u_ingress.stage1_carry[0][25]
   hold    +7.3  u_report_queue.g_entry[1].entry[62]  > g_entry[14].entry[62]/SI
   hold    +7.6  u_report_queue.g_entry[9].entry[54]  > g_entry[3].entry[54]/SI
   hold    +7.8  u_report_queue.g_entry[1].entry[41]  > g_entry[14].entry[54]/SI
   hold    +7.9  u_report_queue.g_entry[9].entry[62]  > g_entry[3].entry[62]/SI
   hold    +8.2  u_report_queue.g_entry[12].entry[49] > g_entry[14].entry[61]/SI

The worst path starts at an ingress head register and ends in the tick-check
products, 19 stages with 890 ps of data delay. The netlist is flat, so the 17
stages between the two ingress registers carry no unit in their names. By the
RTL they are the ingress's carry-save tick product. The worst hold endpoints
are scan inputs of neighbouring report-queue entries.

The failing run
---------------

The ring_update case fails at 1.0 ns in the sign-off's simulator, at both
gate levels, and in ours. Coverage and mutants then cannot run, since the
command refuses to start them while a run fails on the unmutated RTL. The case
waits 5,600 core cycles for a 300-shift frame of the ring (6,000 ns) before its
first stalled commit, a count sized for 1.111 ns. At 1.0 ns the wait ends 400
ns before the frame does, so the ring_update made during the stall queues
behind the shift. It outlasts the stall's 400 cycles of ``rpt_ready`` low, and
the testbench finds ``ord_ready`` high 378 cycles into the stall. At 1.111 ns
the same stall needs 66 cycles. With the same RTL the run passes at 1.04,
1.07, 1.09 and 1.111 ns in the simulator. The case files are locked for this
grade, so the run and the checks that depend on it stand in
``signoff/pending`` with that cause.

Not checked
-----------

* DRC windows outside the 69 drawn.
* Coverage and mutants at 1.0 ns, as above. The 900 MHz grade's figures cover
  the same RTL and testbench at 1.111 ns.
* Hand-off views of this layout were written for development only.
