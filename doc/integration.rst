Kohala-OB integration notes
===========================

Kohala-OB is delivered to the chip top as one flat hard block, ``kohala_ob``,
in ASAP7. It runs its order path on ``clk`` at 900 MHz and its configuration
ring on ``ring_clk`` at 50 MHz, and it holds 24 ``fakeram7_128x64`` macros in
four banks along its south edge. The chip carries 32 instances of it. These
notes give what the chip top receives and what it must provide. The ports and
their rules are in Kohala-OB interface.

Views
-----

The Makefile builds the views from a clean checkout of the block's
repository and the installed tools.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Content
   * - Routed GDS
     - The block's layout merged with the kit's standard-cell layouts. The kit
       has no layout for ``fakeram7_128x64``, so its cell holds the LEF
       abstract (outline, pins and labels, with each pin also drawn on its
       metal), and the chip top merges the memory's own layout in its place.
   * - Netlist
     - Verilog of the routed block, with the scan chains stitched and the
       macros as ``fakeram7_128x64`` instances.
   * - LEF abstract
     - Outline, pins, routing obstructions on M1 to M7, and the supply pins
       on M9.
   * - Liberty timing model
     - One for the slow corner (SS, 0.63 V, 100 °C) and one for the fast
       corner (FF, 0.77 V, 0 °C), each written in a session of its own.
   * - SPEF
     - Extracted parasitics, one file for each corner.
   * - SDC
     - The block's constraints for each mode (``func`` and ``shift``).
   * - Pin list
     - ``flow/kohala_ob.pins``, below.
   * - Memory list
     - ``build/memories/``, below.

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
alone.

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
until ``ring_rst_n`` has been low for at least 2 ``ring_clk`` edges. The ring's
shadow, its valid bit, its commit flag and its held commit power up in an
unknown state, and a core that leaves reset before the ring reset has cleared
them could take a random commit of a random frame. The usual start-up order
then works: release ``ring_rst_n``, shift the frame, pulse ``ring_update`` and
release ``rst_n``. The commit is made after the core reset ends.

Receiver duties
---------------

The top-of-book receiver must return its full credit of 4 after each core
reset, or the block sends no update again (design review R9). It returns them
from the cycle in which ``ord_ready`` first rises after ``rst_n`` is released,
which is the end of the core reset as seen at the ports (design review R16).
The block counts credits from the cycle before that, the first cycle after its
reset ends. A credit returned while ``rst_n`` is low or in the first two
cycles after it rises can fall into the reset and be lost for good. The
receiver buffers 4 records and returns one credit for each record it consumes.
Credits beyond 4 are lost.

The report receiver may hold ``rpt_ready`` low for any time. The block then
stops taking orders, and the back-pressure reaches the gateway at
``ord_ready``.

Port budgets
------------

The chip top may use the outside share of each port budget in Kohala-OB
specification, section Margins: 445 ps for the orders, 500 ps for the reports
and 555 ps for the book updates, each way, 8 ns for the ring, and 4 ns for
all ports in ``shift``. The budgets count from the mean clock arrival at the
block's port registers, not from its clock pin. The block assumes that each
input is driven by a ``BUFx2_ASAP7_75t_R`` and that each output sees 10 fF.
The minimum delays are 0, so the block meets hold even for an outside path of
zero delay.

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
must be 0 in functional operation, as must ``scan_en``.
