Kohala-OB integration notes
===========================

Kohala-OB is delivered to the chip top as one flat hard block, ``kohala_ob``,
in ASAP7. It runs its order path on ``clk`` and its configuration ring on
``ring_clk`` at 50 MHz, and it holds 24 ``fakeram7_128x64`` macros in four
banks along its south edge. The chip carries 32 instances of it. The block
comes in two speed grades, with ``clk`` at 900 MHz or at 1.0 GHz. Both have
the same outline, pins, supply pins and cycle behaviour, so either fits the
same slot. Derivative C (release 1.3) is release 1.2's function at 900 MHz in
a smaller tile. These notes give what the chip top receives and what it must
provide, for the 900 MHz grade first and then where the 1.0 GHz grade and
derivative C differ. The ports and their rules are in Kohala-OB interface.

Views
-----

``make handoff`` builds the views from a clean checkout of the block's
repository and the installed tools into ``build/handoff/``, after the layout
if that is not built yet, and ``make handoff GRADE=1g`` builds those of the
1.0 GHz grade into ``build/1g/handoff/``. ``RUN=name`` names the run in the
manifest. Each grade gives the same files, listed below. ``make lef-compare``
holds each grade's abstract to release 1.0's in outline, every pin shape, the
M9 supply pins and the metal obstructions. The 1.0 GHz abstract also
obstructs the SLVT implant layers, which the 900 MHz grade does not use.

Release 1.2 gives the same files for each grade from ``make handoff
ECO=eco1`` into ``build/eco1/handoff/`` and ``make handoff ECO=eco1
GRADE=1g`` into ``build/1g/eco1/handoff/``. Its layouts are release 1.1.1's
with one gate added beside the top-of-book credit counter, so the outline,
pins, supply pins and abstract are release 1.1.1's, which ``make lef-compare
ECO=eco1`` checks. Only the credit count changes at the ports (section
Receiver duties). Without ``ECO``, make still builds release 1.1.1.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``kohala_ob.gds``
     - The routed layout merged with the kit's standard-cell layouts. The kit
       has no layout for ``fakeram7_128x64``, so its cell holds the LEF
       abstract (outline, pins and labels, with each pin also drawn on its
       metal), and the chip top merges the memory's own layout in its place.
   * - ``kohala_ob.v``
     - Verilog of the routed block for timing and simulation, with the scan
       chains stitched and the macros as ``fakeram7_128x64`` instances. Tap
       cells are in it, decap and filler cells are not.
   * - ``kohala_ob.lvs.v``
     - The same netlist for the chip top's LVS, with every tap and decap cell.
       The filler cells have no devices and are left out. Its first lines
       give the cell counts.
   * - ``kohala_ob.lef``
     - The abstract: outline, signal pins on M5 and M7, routing obstructions
       over the whole outline on M1 to M8, and the supply pins on M9, where
       the block has no other shape.
   * - ``kohala_ob.slow.lib``, ``kohala_ob.fast.lib``
     - Liberty timing models at SS (0.63 V, 100 °C) and FF (0.77 V, 0 °C), each
       written in a session of its own and without the input driver.
   * - ``kohala_ob.slow.spef``, ``kohala_ob.fast.spef``
     - Extracted parasitics of each corner. The kit has one set of
       extraction rules, so the two files are equal.
   * - ``kohala_ob.func.slow.sdc`` and the three others
     - Constraints of each mode (``func``, ``shift``) at each corner. Each
       stands alone and gives the port delays as numbers that include the
       clock arrival at the block's port registers at its corner.
   * - ``kohala_ob.pins``
     - The pin list, below.
   * - ``memory_list.tsv``
     - The memory list used, below.
   * - ``manifest.txt``
     - Size and SHA-256 of each file, the commit and the run.

Each hand-off SDC, read with the hand-off netlist and SPEF of its corner,
gives the same worst setup and hold slack as the routed database. Its input
delays match the database's port paths exactly. Its output delays are plain
numbers, which carry none of the reconvergence credit that the database gives
a launching register for the clock path it shares with the reference
register, so output port slacks read 7 to 23 ps lower, never higher.

Timing of the block's paths through the R stage rests on the macro's
typical-only view with a 10% derate, and the macro power is an assumed 2 mW
each. Those figures are estimates.

Pins
----

``flow/kohala_ob.pins`` is the pin list in the gateway's order. It is written
by ``scripts/make_pin_list.py`` from the top's port list and is committed. The
north edge carries, west to east, ``rpt_*``, ``ord_*`` and ``tob_*``, bit 0
westmost in each bus, with each interface's valid, ready or credit pin beside
its bus, on M5 and M7. The chip top can therefore run the gateway's wires
straight in. The south edge carries the clocks, resets, ring, scan and
``test_mode`` pins.

Memories
--------

The new ASAP7 memory release withdraws the 256x64 shape, which is installed as
``fakeram_256x64``. ``scripts/memory_list.py`` reads the installed memory list,
drops that shape and writes the list that the flow uses to
``build/memories/``. The block uses one shape from it, ``fakeram7_128x64``, 24
times. ``scripts/check_withdrawn_shape.py`` fails if any netlist holds the
withdrawn shape. The memory list of the chip top must drop the same shape.

Clocks and resets
-----------------

``clk`` and ``ring_clk`` are asynchronous to each other, and the block divides
neither. The chip top balances its ``clk`` tree to the block's clock pin with
the insertion delay given in the Liberty model.

``rst_n`` and ``ring_rst_n`` are synchronized inside the block by two plain
flops each, so each clock must run while its reset is low. The chip top holds
``rst_n`` low for at least 8 ``clk`` cycles and 3 ``ring_clk`` cycles, and
``ring_rst_n`` for at least 8 ``ring_clk`` cycles. Either reset may be applied
alone. ``ring_clk`` may stop while both resets are high. It must run while
either reset is low, and a commit held through a core reset is made only at
its edges.

* After a core reset alone, both instruments are disabled. The host commits
  the configuration again with one ``ring_update`` pulse, since the chain
  still holds the last frame unless it was shifted since. The pulse may come
  while ``rst_n`` is low: the ring then holds the commit and makes it after
  the release. The host does not pulse ``ring_update`` in the 2 ``ring_clk``
  cycles before it drives ``rst_n`` low, because such an update may be
  cleared by the reset.
* After a ring reset alone, the core keeps trading, and the host shifts a
  full frame before its next ``ring_update``.
* After both resets, the host shifts a full frame and commits it.

At power-up both resets must be asserted together, and ``rst_n`` must stay low
until ``ring_rst_n`` has been low for at least 3 ``ring_clk`` edges. The ring's
shadow, its valid bit, its commit flag and its held commit power up in an
unknown state, and a core that leaves reset before the ring reset has cleared
them could take a random commit of a random frame. The usual start-up order
then works: release ``ring_rst_n``, shift the frame, pulse ``ring_update`` and
release ``rst_n``. The commit is made after the core reset ends.

Receiver duties
---------------

The top-of-book receiver must return its full credit after each core reset,
or the block sends no update again (design review R9). It returns it from the
cycle in which ``ord_ready`` first rises after ``rst_n`` is released, which is
the end of the core reset as seen at the ports (design review R16). The block
counts credits from the cycle before that, the first cycle after its reset
ends. A credit returned while ``rst_n`` is low or in the first two cycles
after it rises can fall into the reset and be lost for good. The receiver
buffers as many records as its full credit and returns one credit for each
record it consumes. Credits beyond the full credit are lost. The table gives
these figures by release.

.. list-table:: Receiver figures by release
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - Up to release 1.1.1
     - From release 1.2
   * - Full credit returned after each core reset
     - 4
     - 6
   * - Records buffered
     - 4
     - 6
   * - Longest return path at one record a cycle
     - 3 cycles
     - 5 cycles
   * - Rate with a return path one cycle longer
     - 4/5 of a record a cycle
     - 6/7 of a record a cycle

The return path counts from the cycle in which the core takes the credit,
which is the cycle before the record's ``tob_valid``. A receiver therefore
keeps the full rate if it pulses ``tob_credit`` at most 4 cycles after the
cycle in which it sees ``tob_valid`` high, or 2 cycles with four credits. The
return path and the rate rule are given in Kohala-OB specification, section
Top-of-book updates.

The report receiver may hold ``rpt_ready`` low for any time. The block then
stops taking orders, and the back-pressure reaches the gateway at
``ord_ready``.

Port timing
-----------

The chip top may use the outside share of each port budget in Kohala-OB
specification, section Margins: 445 ps for the orders, 500 ps for the reports
and 555 ps for the book updates, each way, 8 ns for the ring, and 4 ns for
all ports in ``shift``. The budgets count from the mean clock arrival at the
block's port registers, not from its clock pin. The 1.0 GHz grade keeps the
same budgets in ps. The block assumes that each input is driven by a
``BUFx2_ASAP7_75t_R`` and that each output sees 10 fF.
The minimum delays are 0, so the block meets hold even for an outside path of
zero delay.

The Liberty models give the same port timing from the clock pin. The table
lists, for each interface, the worst input setup and hold and the latest and
earliest clock-to-output of the models, in ps from the rising edge at the
block's clock pin, with 10 fF on each output and no input driver. The models
of the 900 MHz grade come from run r13 (equal to r10's) and were timed in a
scratch top, and the figures hold the block's 5% on-chip derate. Scan is in ``func`` here, and chains 0 to 14 are on
``clk``, chain 15 on ``ring_clk``.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Interface
     - Input setup, SS / FF
     - Input hold, SS / FF
     - Clock to output, latest, SS / FF
     - Clock to output, earliest, SS / FF
   * - Orders
     - 84.6 / 21.5
     - 180.3 / 126.6
     - 683.7 / 390.3
     - 430.1 / 239.6
   * - Reports
     - 260.3 / 134.3
     - 159.2 / 117.3
     - 666.7 / 364.9
     - 373.4 / 211.9
   * - Book updates
     - 90.5 / 23.7
     - 151.4 / 119.2
     - 584.0 / 345.4
     - 348.4 / 201.2
   * - Ring
     - 797.9 / 391.8
     - 94.5 / 67.8
     - 485.8 / 252.3
     - 406.3 / 220.1
   * - Scan, chains 0 to 14
     - 13.5 / -12.7
     - 183.9 / 123.8
     - 626.4 / 358.9
     - 415.7 / 236.4
   * - Scan, chain 15
     - -8.4 / -7.5
     - 96.8 / 74.5
     - 516.1 / 265.5
     - 433.2 / 229.8

Every arc of the models holds the block's on-chip derate, as the block's own
timing does. A setup check holds the late data path against the early clock
path, and a hold check the reverse. The latest clock-to-output and the
``max_clock_tree_path`` arcs are at 1.05 times the nominal delay, and the
earliest clock-to-output (the timing groups with an ``sdf_cond``) and the
``min_clock_tree_path`` arcs at 0.95. The chip top must therefore not derate
the block's cell again. It derates its own cells and wires as usual and sets
the block's cell to 1.0::

   set_timing_derate -cell_delay -early 1.0 [get_lib_cells */kohala_ob]
   set_timing_derate -cell_delay -late 1.0 [get_lib_cells */kohala_ob]

A derate of timing checks at the top (``-cell_check``) must leave the block's
cell out as well. We chose derated models over nominal ones because each check
combines late and early paths of the block, which no single factor at the top
can restore. In the development build of the 900 MHz grade, nominal models
read with the top's 5% derate on the block's cell asked for up to 50 ps less
setup and 19 ps less hold than the block's own timing at SS.

``make handoff-readback`` times each model in a scratch top in this way and
compares it with the block's own extracted timing: the worst input setup and
hold and the latest and earliest clock-to-output of each interface, and the
earliest and latest clock insertion of each clock. It fails on any difference
over 2 ps. The largest differences in run r13, in ps, were these:

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 8 14 14 14 14

   * - Grade
     - Corner
     - Setup
     - Hold
     - Clock to output, latest
     - Clock to output, earliest
     - Insertion, latest
     - Insertion, earliest
   * - 900 MHz
     - SS
     - 0.00
     - 0.00
     - +0.38
     - -0.28
     - 0.00
     - 0.00
   * - 900 MHz
     - FF
     - 0.00
     - 0.00
     - +0.23
     - -0.13
     - +0.01
     - 0.00
   * - 1.0 GHz
     - SS
     - +0.01
     - 0.00
     - +0.41
     - -0.32
     - 0.00
     - +0.01
   * - 1.0 GHz
     - FF
     - +0.01
     - 0.00
     - +0.33
     - -0.17
     - 0.00
     - 0.00

The inputs have no driver in the models, so the chip top's own drivers count
in full. A negative setup figure is no fault: the capturing register's clock
arrives later than the data can reach it from the pin.

Clock insertion
---------------

The block's clock trees start at its ``clk`` and ``ring_clk`` pins. The mean
arrival at the 598 port registers on ``clk`` is 273.7 ps at SS and 167.4 ps
at FF (runs r10 and r13), and the arrivals at those registers lie within about
21 ps of that mean. The models carry the insertion delay as their clock-tree
arcs (``max_clock_tree_path`` and ``min_clock_tree_path``). The chip top
balances its ``clk`` tree so that the gateway's registers see the clock at the
same time as the block's port registers, which means that the block's clock
pin is reached earlier than the gateway's registers by the insertion delay. A
tree builder that reads the Liberty clock-tree arcs takes them as the pin's
insertion delay; otherwise the chip top sets it on the pin by hand. The ring
is timed to 8 ns of its 20 ns period, so ``ring_clk`` needs no balance with
the ring host.

Supply
------

The block's supply pins are its M9 straps, 1.6 um wide and 138.3 um long
(y from 2.151 to 140.409 um), north to south across the whole block. VDD has
20 straps, at x = 6.16 um and then every 10.8 um, and VSS has 21, at x = 3.36
um and then every 10.8 um. The block's mesh is on M8 and M9, so the chip top
has no M8 over the block and joins the pins on M9: its own M9 straps run on
the same tracks across the block, or its bump connections land on them. The
block's static drop (below) assumes a source every 10.8 um along each strap.

Placement around the block
--------------------------

The block's signal pins are 0.24 um deep on M5 and M7 at its north and south
edges, and its own rows end 2.16 um inside its outline. The chip top keeps its
standard cells at least 2.16 um from the block on every side, so that its
routing reaches each pin on its own layer from outside the outline, and it
routes nothing over the block on M1 to M8. The gateway's buses enter the north
edge straight, in the pin order.

IR drop
-------

The block's static drop is at most 2.5% on VDD and on VSS, measured from its
supply pins on M9 at the typical corner with 2 mW per macro. The 24 macros put
48 mW into the south band. That drop counts against the chip's budget, because
the drops of the levels add. In a hierarchy the limit is therefore shared out
between the levels, and the chip grid from the bumps to the block's M9 pins
must stay within the chip's limit less the block's share.

Scan
----

The block has 16 scan chains. Chain *i* runs from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 14 are clocked by ``clk`` and chain 15 by
``ring_clk``. In ``shift`` both clocks run at 10 ns with ``test_mode`` and
``scan_en`` at 1. The flow writes a chain list with each chain's length and
polarity, because the ASAP7 scan flop has an inverted output only. The macros
are not on the chains. ``test_mode`` opens all clock gates in the block and
must be 0 in functional operation, as must ``scan_en``. After ``shift``, the
host applies both resets as at power-up, then shifts and commits a frame,
before ``func`` traffic.

The 1.0 GHz grade
-----------------

The 1.0 GHz grade is the same block with ``clk`` at 1.0 ns. Its views, pins,
supply pins, placement rules, scan chains and port budgets in ps are those
above. Its cells include SLVT cells, 5.8% of the placed instances, and its
hold repair keeps a margin of 20 ps, so its hold slack at FF is 15.1 ps
against the 900 MHz grade's 9.3 ps. The figures below are from run r13.

The grade's models, timed as above with the block's derate in every arc,
give these port figures, in ps from the rising edge at the block's clock pin.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Interface
     - Input setup, SS / FF
     - Input hold, SS / FF
     - Clock to output, latest, SS / FF
     - Clock to output, earliest, SS / FF
   * - Orders
     - 53.0 / 10.0
     - 154.5 / 112.8
     - 620.2 / 356.9
     - 396.7 / 219.8
   * - Reports
     - 168.4 / 102.9
     - 163.0 / 106.1
     - 577.2 / 342.8
     - 361.7 / 203.5
   * - Book updates
     - 53.3 / 25.6
     - 158.8 / 109.5
     - 502.0 / 279.5
     - 354.5 / 199.8
   * - Ring
     - 964.5 / 475.6
     - 21.1 / 33.8
     - 499.0 / 254.4
     - 405.6 / 217.4
   * - Scan, chains 0 to 14
     - 24.8 / -3.4
     - 156.2 / 110.7
     - 603.7 / 324.3
     - 410.1 / 227.8
   * - Scan, chain 15
     - 41.3 / 15.6
     - 53.9 / 52.8
     - 521.4 / 271.3
     - 435.7 / 233.7

The mean clock arrival at the 598 port registers on ``clk`` is 263.1 ps at SS
and 157.5 ps at FF, and the arrivals lie within about 24 ps of that mean. The
models' clock-tree arcs give an insertion of 155.9 to 270.5 ps at SS and 98.5
to 167.1 ps at FF on ``clk``. The chip top balances its ``clk`` tree to the
grade that it places, since the two grades' insertion differs by about 10 ps.

The grade's static drop is 0.47% with 2.22 mW a macro (53.3 mW into the south
band), the 900 MHz estimate scaled with the clock. Its power in the
testbench's workload at 1.0 ns is 130.2 mW, against 117.7 mW for the 900 MHz
grade at 1.111 ns. Both are estimates.

The grade's testbench runs at its own period. Release 1.1.1 sized the ring
waits of two testbench cases for 1.0 ns (design review S6), since the ring's
accesses take the same time in ns at either clock and so more core cycles at
1.0 GHz. The testbench, gate-level simulation, coverage and mutants of the
grade pass at 1.0 ns.

Derivative C: the compact tile
------------------------------

Derivative C (release 1.3) is release 1.2's function, six top-of-book credits
among it, at 900 MHz in the smaller tile that the chip floorplan gives each
core. ``make handoff GRADE=c`` builds its views into ``build/c/handoff/``,
the same files as the grades'. The clocks, resets, receiver duties with six
credits, port budgets in ps, placement rules, scan chains, the 20 ns ring
clock and the 10 ns ``shift`` period are those above, and the 900 MHz grade's
constraints time it. What differs is the outline, the pin positions, the
supply straps and the block's own timing.

* The die is 211.248 by 133.92 um (28,290 um²), and the rows run 2.16 um
  inside it, against 223.776 by 142.56 um for the grades. The tile takes
  the grades' slot less 12.5 um in width and 8.6 um in height.
* The pins keep their names, layers, edges and order, so the gateway's
  buses enter the north edge as before. Only their positions move: the 358
  north pins spread over the 206.9 um core width, one per 0.578 um, and the
  42 south pins lie in the 8.18 um between the halos of the middle gap of
  the bank row, one per 0.195 um. The abstract gives each position, on the
  layer's track: the north pins run from x = 2.460 um (``rpt_data[0]``) to
  208.784 um (``tob_credit``), at least 0.524 um apart, and the south pins
  from x = 101.628 um (``clk``) to 109.584 um (``scan_en``), at least
  0.156 um apart. ``kohala_ob.pins`` gives their order. ``make lef-compare
  GRADE=c`` holds the abstract to release 1.2's in everything but the outline
  and the pin positions.
* The supply pins are 19 VDD straps on M9, at x = 6.96 um and then every
  10.8 um, and 19 VSS straps at x = 4.16 um and then every 10.8 um, each
  1.6 um wide and running from y = 2.151 to 131.769 um. The chip top joins
  them on M9 as for the grades.
* Hold at FF is repaired with a 20 ps margin, as in the 1.0 GHz grade. The
  block's own sign-off reads +16.4 ps at FF, against +9.3 ps in the 900 MHz
  grade.

The models of derivative C give these port figures, in ps from the rising
edge at the block's clock pin, timed as in section Port timing with the
block's derate in every arc. Scan is in ``func``. The figures in this section
are from run r20, the release run of 1.3, which gave r19's to the digit.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Interface
     - Input setup, SS / FF
     - Input hold, SS / FF
     - Clock to output, latest, SS / FF
     - Clock to output, earliest, SS / FF
   * - Orders
     - 82.6 / 27.0
     - 148.1 / 108.6
     - 569.0 / 309.1
     - 382.5 / 212.2
   * - Reports
     - 305.8 / 160.3
     - 139.1 / 101.1
     - 653.0 / 348.1
     - 364.8 / 204.1
   * - Book updates
     - 96.7 / 40.8
     - 116.7 / 88.8
     - 596.3 / 308.5
     - 351.5 / 198.7
   * - Ring
     - 1,047.2 / 502.2
     - 84.8 / 73.7
     - 566.2 / 289.6
     - 474.4 / 253.9
   * - Scan, chains 0 to 14
     - 19.6 / -6.1
     - 152.8 / 105.7
     - 605.8 / 324.2
     - 421.5 / 226.2
   * - Scan, chain 15
     - 17.3 / -5.7
     - 81.3 / 78.8
     - 512.6 / 277.1
     - 435.2 / 242.2

The mean clock arrival at the 598 port registers on ``clk`` is 264.0 ps at SS
and 157.0 ps at FF, and the arrivals lie within 20.7 ps of that mean. The
models' clock-tree arcs give an insertion of 160.3 to 274.6 ps at SS and 99.9
to 163.9 ps at FF on ``clk``. The chip top balances its ``clk`` tree to the
tile's own figures.

The tile's static drop, power and sign-off figures are in the block's README,
and Kohala-OB specification, section Derivative C, derives the tile, the bank
positions and the area budget.

Power recovery: release 1.4
---------------------------

Release 1.4 (configuration ``kohala_ob_c_lp``) is derivative C with the clocks
of 3,372 register bits gated by synthesis. ``make handoff GRADE=c_lp`` builds
its views into ``build/c_lp/handoff/``, the same files as derivative C's. The
abstract equals release 1.3's exactly (``make lef-compare GRADE=c_lp``), so
either release fits the same slot with the same wiring, and the clocks, resets,
receiver duties, port budgets, scan chains and supply straps are derivative
C's.

The chip's power plan should carry these figures for each core, at the typical
corner and 0.7 V, with each macro counted as its kit view plus 2 mW. Traffic
is the workload run from 7,000 ns to its end, after the ring has loaded.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Power in traffic
     - 119.7 mW
     - 117.4 mW
   * - Supply current in traffic
     - 171.1 mA
     - 167.7 mA
   * - Logic's share in traffic
     - 10.56 mW
     - 8.21 mW
   * - Power over the whole run
     - 117.9 mW
     - 115.4 mW
   * - Logic's share over the whole run
     - 8.74 mW
     - 6.19 mW

For 32 cores, release 1.4 takes 75 mW and 107 mA less in traffic than
release 1.3. The macros' 109.2 mW is an estimate and the same in both.

What else differs is the block's own timing. The new gates sit between the
clock root and their registers, so insertion on ``clk`` rises to 157.5 to
308.7 ps at SS and 99.1 to 182.5 ps at FF, against 160.3 to 274.6 and 99.9 to
163.9 ps. The mean clock arrival at the 470 port registers on ``clk`` is
292.6 ps at SS and 175.1 ps at FF, and the arrivals lie within 20.8 ps of that
mean. ``rpt_ready`` now reaches most of the report data registers through the
enable of their clock gate, so 128 of release 1.3's 598 port registers are
behind a gate and are not in that count. The models give these port figures,
in ps from the rising edge at the block's clock pin, as in section Derivative
C. The figures in this section are from run r21, and the release run r22
gave them again on the same layout.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Interface
     - Input setup, SS / FF
     - Input hold, SS / FF
     - Clock to output, latest, SS / FF
     - Clock to output, earliest, SS / FF
   * - Orders
     - 86.5 / 28.8
     - 188.4 / 126.3
     - 615.9 / 329.5
     - 476.0 / 254.0
   * - Reports
     - 261.6 / 131.5
     - 171.8 / 115.4
     - 679.8 / 369.1
     - 407.5 / 229.4
   * - Book updates
     - 119.9 / 37.1
     - 127.6 / 103.8
     - 596.1 / 328.7
     - 367.8 / 212.1
   * - Ring
     - 476.7 / 228.5
     - 87.1 / 69.0
     - 577.6 / 305.2
     - 490.0 / 265.0
   * - Scan, chains 0 to 14
     - 14.2 / -17.0
     - 177.5 / 117.4
     - 667.2 / 355.7
     - 449.3 / 248.6
   * - Scan, chain 15
     - -16.2 / -17.5
     - 118.7 / 88.5
     - 578.9 / 308.2
     - 491.1 / 269.8

The block's own sign-off reads setup +54.5 ps at SS and hold +12.8 ps at
FF. Kohala-OB specification, section Power recovery: derivative C, gives the
measurement and the breakdown.

Open items
----------

Neither grade is signed off. In the 900 MHz grade the sign-off command passes
every check but one rule of its DRC deck, M4.S.2 (minimum M4 spacing). The
1.0 GHz grade has the same DRC item open, and nothing else. The M4.S.2 markers all lie
inside the ``fakeram7_128x64`` abstract, in the 24 nm gaps that the macro's
own LEF draws between its M4 supply bars and its signal pins. We take that as
a fault of the command or of the macro's abstract, not of the block, and list
it as open. The chip top will meet the same markers at each of its 768 macros
unless the macro's layout replaces its abstract before DRC.
