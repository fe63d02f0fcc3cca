r10: release 1.0
================

Release 1.0 is commit 0117c7e. In a fresh clone of it, with an empty build
folder, we ran ``make signoff SIGNOFF_JOBS=8`` (synthesis, layout, the
sign-off command and the project's checks, 41 minutes), then ``make handoff
RUN=r10`` (68 seconds) and ``make handoff-readback RUN=r10`` (61 seconds), and
last ``signoff run signoff/kohala_ob.toml --release -j 8`` on the same build,
with its own output folder. Since r09 the testbench arms its held-record check
only after the power-on reset, the lockstep comparison of mutants is added,
and the records and documents are brought up to date. The RTL, the
constraints and the flow are those of r07 and r09.

Sign-off
--------

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1659 s
   PASS  slack        36 of 36 items passed, 558 s
   PASS  mutants      2 of 2 items passed, 2082 s
           note: survivor 101 (control): rtl/ob_level_array.sv:209: ...
           note: survivor 105 (control): rtl/ob_match.sv:958: ...
   OPEN  drc          3 of 4 items passed, 1980 s
           fail rule/M4.S.2: 238 of 'Min. horizontal spacing between M4 : 40nm' ...
           note: the deck ran on 69 of the die's 345 windows; --seed draws others
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN kohala_ob (not signed off): 27 passed; open: drc; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

Every figure that the command wrote equals r09's, and so r07's: setup +52.5 ps
at SS, hold +9.3 ps at FF and +27.8 ps at SS, shift setup +602.1 ps, clock
skew 45.5 ps, port skew 22.2 ps, clock slew 32.6 ps, 117.7 mW, a static drop
of 0.43%, 99.6% of lines and 97.9% of branches, all 30 general mutants and 18
of 20 control mutants, 52,848 synthesized and 61,905 placed cells, and a die
of 31,901.5 um2. ``runs/signoff.csv`` came out unchanged. The DRC deck drew 69
of the die's 345 windows (20%), found 238 M4.S.2 markers and nothing else
that it judges, and the stand-in placed all 238 in the macro's own gaps. The
other 276 windows were not checked. The committed layout picture is this
run's.

The project's own checks passed:

.. code-block:: text

   ok   build/layout/final/kohala_ob.v: 68129 instances, memories: 24 fakeram7_128x64
   reset_x_tb: 12000 core cycles checked, 0 core and 0 ring cycles with an unknown control output
   SCAN PASS
   M4.S.2: 238 markers, 238 inside a macro's own gap
   MACRO SPACING PASS
   check_slvt: ok build/layout/final.def: SLVT 0.0% of 61905 cells (limit 32%; L 10911, R 50994)

Release bars
------------

``signoff run signoff/kohala_ob.toml --release -j 8 --out
build/signoff/release`` ran every check again on the same build, 35 minutes.
At a release nothing may stay open, so the pending row no longer excuses the
DRC item, and the record check compared the figures with
``runs/signoff.csv``. As it came out:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1899 s
           fail rule/M4.S.2: 238 of 'Min. horizontal spacing between M4 : 40nm' at
           (185.73, 70.09) in kohala_ob ... [open: tool: every marker lies inside
           fakeram7_128x64 between two shapes of the macro's own LEF ...]
           note: the deck ran on 69 of the die's 345 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2055 s
           note: all: set aside by rule, without proof, and redrawn: 24. Each changes
           only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 101 (control): ...
           note: survivor 105 (control): ...
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL kohala_ob (not signed off): 28 passed; failed: drc; not applicable:
   frozen, antenna, rebuilt, levels, faults

Every other check passed, as in the ordinary run. Nothing was changed to suit
the release run.

Hand-off views
--------------

``make handoff`` filled ``build/handoff`` with 14 files and the manifest,
which names run r10, commit 0117c7e and a clean tree. The LVS netlist keeps
6,200 tap cells and 45,784 decap cells and leaves out 34,851 filler cells,
which have no devices.

Read-back
---------

The views were read back once, as the chip top reads them, by ``make
handoff-readback`` on this run's build.

The abstract, placed as one instance in a scratch floorplan 20 um larger on
every side:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Outline
     - 223.776 x 142.560 um, equal to the routed die
   * - Signal pins
     - 400 of 400, each on the side and layer of the pin list, in its order
       (north 358, south 42)
   * - Supply pins
     - VDD 20 and VSS 21 straps, on M9 only
   * - Obstructions
     - M1 to M8 each over the whole outline, none on M9

The Liberty models against the block's own extracted timing, each timed with
every port of an interface at zero delay on its clock, 10 fF on each output,
no input driver and the 5% derate on the model's cell. Figures are in ps from
the clock pin, and the difference is model less block.

.. list-table::
   :header-rows: 1

   * - Interface
     - Input setup and hold, SS
     - Clock to output, SS, latest and earliest (difference)
     - Input setup and hold, FF
     - Clock to output, FF, latest and earliest (difference)
   * - Orders
     - 84.6, 180.3 (equal)
     - 683.7 (+0.4), 430.1 (-0.1)
     - 21.5, 126.6 (equal)
     - 390.3 (+0.2), 239.6 (-0.1)
   * - Reports
     - 260.3, 159.2 (equal)
     - 666.7 (+0.1), 373.4 (-0.2)
     - 134.3, 117.3 (equal)
     - 364.9 (+0.2), 211.9 (-0.1)
   * - Book updates
     - 90.5, 151.4 (equal)
     - 584.0 (+0.2), 348.4 (-0.2)
     - 23.7, 119.2 (equal)
     - 345.4 (+0.2), 201.2 (-0.1)
   * - Ring
     - 797.9, 94.5 (equal)
     - 485.8 (+0.3), 406.3 (-0.3)
     - 391.8, 67.8 (equal)
     - 252.3 (+0.2), 220.1 (0.0)
   * - Scan, chains 0 to 14
     - 13.5, 183.9 (equal)
     - 626.4 (+0.4), 415.7 (-0.2)
     - -12.7, 123.8 (equal)
     - 358.9 (+0.2), 236.4 (-0.1)
   * - Scan, chain 15
     - -8.4, 96.8 (equal)
     - 516.1 (+0.3), 433.2 (-0.2)
     - -7.5, 74.5 (equal)
     - 265.5 (+0.1), 229.8 (-0.1)

No difference exceeds 0.4 ps. The models' setup and hold arcs hold the 5%
derate, and their clock-to-output arcs do not. In a read-back without the
derate on the model's cell, the latest clock-to-output read 12 to 32 ps early
and the earliest 11 to 23 ps late, which is the derate's 5% of each figure. The integration notes therefore ask the chip top
to derate the block's cell as its own.

Each hand-off SDC, read in a fresh session with the hand-off netlist and the
SPEF of its corner and nothing else of the block's, against the flow's own
timing of the routed database (worst slack over all endpoints, ps):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, hand-off and flow
     - Hold, hand-off and flow
   * - func, SS
     - +43.31, +43.31
     - +28.08, +28.08
   * - func, FF
     - +311.52, +311.51
     - +10.37, +10.37
   * - shift, SS
     - +596.46, +596.46
     - +28.08, +28.08
   * - shift, FF
     - +872.22, +872.22
     - +10.37, +10.37

Each worst path is the same path. The input port rows match to 0.01 ps. The
output port rows read 7.1 to 22.7 ps lower in the hand-off SDC, because its
output delays are plain numbers and get none of the reconvergence credit that
the database gives a launching register for the clock path it shares with the
reference register. That is pessimism, never optimism.

Not checked
-----------

LVS of the hand-off netlist against the hand-off GDS outside the sign-off
command, a chip top's own flat timing with the block's netlist, and the
DRC windows outside the sample. The read-back of the models without the
derate was made on a copy of the same layout before this run, not repeated
here.
