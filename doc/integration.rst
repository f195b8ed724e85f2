Integration notes of ambergris-mdf
==================================

ambergris-mdf is delivered to chip integration as one hardened block,
``mdf_top``, which holds eight placed copies of the hardened tile
``mdf_tile``. The chip places, connects and powers ``mdf_top`` alone. The
tile's views are needed only to time the block flat and to read the IR drop
inside the tiles. The function at the ports is specified in *Interface of
ambergris-mdf* and the design in *Specification of ambergris-mdf*, which these
notes do not repeat.

Every figure names the run that made it. The hand-off described here is
release 1.1's: its tile is that of run S14 and its top that of run S15, which
made the top's hold stage and everything after it in S14's build folder with
the flow of commit ``771344b``. Both were signed off with the sign-off tool's
release bars (see "Open items"). The generated tables of pins and clock
insertion and the figures in the text come from S14 and S15; a figure that
still names S11 (``make release`` at commit ``291f124``, release 1.0) was not
made again. The tables are generated from a build by::

    make integration-doc RUN=S15 BUILD=<build folder> OUT=<scratch folder>

``integration-doc`` writes ``doc/integration_pins.rst`` from the top's
abstract and ``doc/integration_clocks.rst`` from flat timing at SS, TT and FF
(about two minutes a corner on two threads), and stops on a missing file or
a line that it cannot read. ``integration-selftest`` shows both generators
failing on the bad inputs in ``tests/cases/integration_bad_*``.

Views
-----

``make handoff`` collects the views of both levels in ``build/handoff``.

.. list-table::
   :header-rows: 1

   * - view
     - ``mdf_top``
     - ``mdf_tile``
   * - GDS
     - ``mdf_top.gds``, the tiles' cell included
     - ``mdf_tile.gds``
   * - abstract
     - ``mdf_top.lef``
     - ``mdf_tile.lef``
   * - netlist
     - ``mdf_top.v``, the tiles as instances of ``mdf_tile``
     - ``mdf_tile.v``
   * - parasitics
     - ``mdf_top_ss.spef``, ``_tt``, ``_ff``, the top's own wires
     - ``mdf_tile_ss.spef``, ``_tt``, ``_ff``
   * - timing model
     - ``mdf_top_slow.lib``, ``_typical``, ``_fast``, over the tiles' models
     - ``mdf_tile_slow.lib``, ``_typical``, ``_fast``
   * - constraints
     - ``mdf_top.func.sdc``, ``mdf_top.shift.sdc``
     - ``mdf_tile.func.sdc``, ``mdf_tile.shift.sdc``
   * - per-instance IR drop, both rails
     - ``build/handoff/ir`` (``make ir-handoff RUN=<run>``)
     - the same files

Each Liberty file was written in a session of its own corner from an SDC
with the clocks and output loads alone. It has no driving cell, which the
timing model would fold into every arc, and no derate or uncertainty, which
the chip applies.

Outline
-------

The die of ``mdf_top`` is 526.176 × 167.940 um (88,366 um²) and its core
524.016 × 166.860 um, inset 1.08 um from the west and east edges and 0.54 um
from the north and south edges (S11, S15). The origin is the lower left corner of
the die, and the GDS cell ``mdf_top`` has its origin there. The tiles stand in
two rows of four, with the strip that holds the top's own logic between them.
Signals use M1 to M7, and M8 and M9 carry only the supply mesh.

Pins
----

Every signal pin is a rectangle 0.216 um deep on the die edge, centred on a
track of its layer. The block's edges carry:

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layers
   * - west, middle of the strip
     - ``src_`` of lanes 0 to 15 from south to north, ``scan_in`` and
       ``scan_out`` of chains 0 to 7 at their lanes, and ``core_clk``,
       ``core_rst_n`` and ``scan_en`` between lanes 7 and 8
     - M4, M6
   * - east, middle of the strip
     - ``hclk``, ``hresetn`` and the AHB-Lite port
     - M4, M6
   * - north
     - ``egr_`` of ports 0 to 31 (tiles 0 to 3), each in front of its tile's
       egress pins, and the scan ports of chains 8 to 71 over each tile's west
       channel
     - M3, M5
   * - south
     - ``egr_`` of ports 32 to 63 (tiles 4 to 7) and the scan ports of chains
       72 to 135, in the same way
     - M3, M5

The generated tables give the abstract's outline, the shape of each pin
layer, every bus with its first and last pin, the supply pins, the
obstructions and the orientations. Coordinates are pin centres along the edge
from the block's origin: x on the north and south edges, y on the west and
east edges.

.. include:: integration_pins.rst

Blockages
^^^^^^^^^

The abstract obstructs M1 to M9 and the threshold-voltage layers over the
whole outline, so the chip routes nothing across the block and places no cell
on it. Signals are reached only at the edge pins, on the pin's own layer, and
the supply only at the bumps. The abstract declares no halo.

Orientation
^^^^^^^^^^^

The block is placed R0 only. The abstract declares no symmetry, and every
check of the block (placement, DRC, LVS, IR and timing) was made in R0. The
generated table shows that in R0 every signal pin lies on a track of the
platform's track definition when the block's origin stands at a multiple of
0.144 um in x and 0.192 um in y from the chip's track origin. In MX, MY and
R180 no offset puts the pins of both layers of an edge on their tracks at
once. MX and MY would also move every bump onto a site of the other supply
net, because the array has an even number of columns and rows. R90 and R270
turn every pin layer across its routing direction.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
     - registers
   * - ``core_clk``
     - west edge
     - 941 ps
     - 10 ns, in phase with ``hclk`` at the ports
     - the datapath, the hub and the bridge's core side at the top, and every
       register of the tiles
   * - ``hclk``
     - east edge
     - 2.5 ns, asynchronous to ``core_clk``
     - 10 ns, in phase with ``core_clk`` at the ports
     - the AHB-Lite slave and the bridge's fabric side, top only

``core_clk`` must run while ``core_rst_n`` is high, because an access made
while it is stopped waits until it runs again or a core reset comes
(*Interface of ambergris-mdf*, section "Core reset").

The SDC of each mode defines exactly these two clocks, with 30 ps of setup and
8 ps of hold uncertainty and derates of 5% early and late. Every input is
driven by a BUFx4 cell in the constraints, ``egr_`` and ``scan_out`` carry
4 fF and the AHB-Lite outputs 10 fF.

Port budgets
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max and min (ps)
     - output delay, max and min (ps)
   * - ``src_``
     - ``core_clk``
     - 375, 0
     -
   * - ``egr_``
     - ``core_clk``
     -
     - 330, 0
   * - ``ahb_`` inputs, ``hresetn``
     - ``hclk``
     - 1,250, 0
     -
   * - ``ahb_readyout``, ``ahb_rdata``, ``ahb_resp``
     - ``hclk``
     -
     - 1,250, 0
   * - ``scan_in``, ``scan_out`` in ``func``
     - that of the register at the chain's end
     - 375, 0
     - 330, 0
   * - every port in ``shift``
     - that of the register behind the port
     - 2,000, 0
     - 2,000, 0
   * - ``core_rst_n``
     - none
     - at most one period of the capturing clock to each reset synchronizer,
       no hold check
     -

Every port budget counts from the mean arrival of its clock at the top's own
flip-flops, not from the clock port. That reference is the first table of the
generated clock figures below. The tiles' flip-flops are not counted in it.

Insertion
^^^^^^^^^

The clock insertion from each clock port was timed flat, with the tile's
netlist and parasitics in all eight copies, because the top's timing model
does not show the tiles' registers together with the arrival that the top's
trunk gives each copy.

.. include:: integration_clocks.rst

The top's trunk reaches the tiles' clock pins early by about the tiles' own
insertion, so the tiles' flip-flops are clocked with the top's. The limits to
T5 and S1 are those of the specification (section "Clock insertion at the
ports"). The greatest insertion to T5 above the reference is taken from the
egress budget, and the greatest to S1 from the source budget.

Source and egress timing
^^^^^^^^^^^^^^^^^^^^^^^^

The PCS and the serializers must be clocked at the reference arrival of
``core_clk``, 524.1 ps after the port edge at SS, 417.8 ps at TT and 358.3 ps
at FF (S15). The chip's clock tree to them must follow that arrival at every
corner, because the block's tree does not scale with corner like a fixed
delay. A PCS or serializer clock that arrives earlier or later than the
reference moves its own budget by that difference.

* The PCS launches each ``src_`` bit so that at the pin it changes no earlier
  than 0 ps after the reference edge at FF and is stable no later than 375 ps
  after it at SS. In flat timing the source paths have +198.1 ps of setup at
  SS and +6.1 ps of hold at FF (S15).
* The block drives each ``egr_`` bit so that it changes no earlier than 0 ps
  after the reference edge and is stable 330 ps before the next one. The
  serializer's capture register, clocked at the reference, must need no more
  than 330 ps for its wire from the pin and its setup, and no hold beyond its
  wire delay. Flat timing reads +435.6 ps of setup at SS and +22.4 ps of hold
  at FF on these paths (S15), which is the most that the serializer's clock may
  move later (hold) or earlier (setup).
* The AHB-Lite master is clocked at the reference arrival of ``hclk`` (76.8 ps
  at SS, 45.8 ps at FF in S15), from which the budgets of 1.25 ns in each
  direction count.
* In ``shift`` the two clock ports are driven from one source with their edges
  together at the ports. The lockup latches (see "Test") rely on that.

Resets
------

Each clock domain has its own reset, and each may be asserted and released
alone and in either order (*Specification of ambergris-mdf*, section
"Integration notes"). At power-up both resets must be asserted, because
without the fabric reset the slave's outputs are unknown and an unknown
request reaches the core domain (*Scan shift and four-state simulation*,
section "Four-state simulation"). Both clocks must run from power-up while
the resets are asserted: the register bridge's core side waits six
``core_clk`` edges after its reset ends before it looks at the fabric side's
echo, which covers the fabric side's first three ``hclk`` edges only when
``hclk`` runs from the start (*Specification of ambergris-mdf*, section
"Register bridge").

.. list-table::
   :header-rows: 1

   * - reset
     - kind
     - held for at least
     - takes effect
     - released
   * - ``core_rst_n``
     - asynchronous, active low
     - four rising edges of a running ``core_clk``
     - top core registers at the third edge after the fall (fourth if the
       fall meets the first), tiles two edges later
     - top core registers from the third edge after the rise, tiles two
       edges later, and seen by the fabric side within eight ``hclk`` cycles
       whether ``hresetn`` is high or low
   * - ``hresetn``
     - synchronous to ``hclk``, active low, timed as an AHB-Lite input
     - four rising edges of a running ``hclk``
     - at the next ``hclk`` edge
     - a transfer in the first cycle after the rise is served, or answered
       ERROR while the core domain counts as in reset

Core reset
^^^^^^^^^^

``core_rst_n`` enters ``core_clk`` through a two-stage synchronizer, and every
core register of both levels is reset synchronously while the synchronized
reset is asserted. Each tile's reset passes one register at the top and one
at the tile's edge. The bridge's fabric side synchronizes ``core_rst_n`` into
``hclk`` itself, so it sees the reset even while ``core_clk`` is stopped, but
``core_clk`` must run for four cycles of the reset for the core registers to
be reset. Clock gates are open while the reset is asserted, so gated registers
are reset too (*Interface of ambergris-mdf*, section "Core reset";
*Specification of ambergris-mdf*, sections "Clocks and modes" and "Core
reset").

.. list-table::
   :header-rows: 1

   * - ports
     - during the core reset
     - after it
   * - ``src_``
     - ignored
     - ignored until software enables the lanes. A lane enable takes effect
       between frames, and words of a frame that began before the reset
       ended are dropped by the filters.
   * - ``egr_``
     - every bit 0 from the edge at which the tile enters reset. A frame of
       which some words had left gets no end word, so the serializer must
       discard a frame that is open when the reset comes.
     - every bit 0 until a port is enabled and a frame arrives
   * - ``ahb_``
     - ERROR for every access from at most three ``hclk`` cycles after
       ``core_rst_n`` falls, and for a request that was in flight
     - ERROR until the release is seen, at most eight ``hclk`` cycles after
       ``core_rst_n`` rises. An access in the first cycle after the reset
       ends is answered either way and never performed with a wrong result.

A core reset clears the whole configuration. Software then writes the window
base, the masks and the port settings, and enables the lanes last. A write
that was in flight when the reset came may or may not have been performed,
and is then overwritten by the reset.

Fabric reset
^^^^^^^^^^^^

``hresetn`` is used directly as the synchronous reset of the slave and the
bridge's fabric side. It leaves every core register as it was, so the source
lanes and egress ports run on through it (*Interface of ambergris-mdf*,
section "Fabric reset"; *Specification of ambergris-mdf*, sections "Fabric
reset" and "Register bridge").

.. list-table::
   :header-rows: 1

   * - ports
     - during the fabric reset
     - after it
   * - ``src_``, ``egr_``
     - unaffected
     - unaffected
   * - ``ahb_``
     - ``ahb_readyout`` high, ``ahb_resp`` low, ``ahb_rdata`` 0, no transfer
       accepted
     - a transfer in the first cycle after ``hresetn`` rises is accepted and
       served, or answered ERROR while the core domain counts as in reset. A
       request that was in flight completes in ``core_clk`` whole
       or not at all, and is never answered.

Test
----

Scan is full, with clock gating. In ``func`` ``scan_en`` must be held at 0.
In ``shift`` ``scan_en`` is 1 and both clock ports are driven in phase at
10 ns, so every scan flip-flop takes its chain input. The chains need neither
reset to shift. Only the chains are verified, by the scan shift simulation of
the routed netlists (*Scan shift and four-state simulation*). No capture
patterns are delivered.

There are 136 chains. Chains 0 to 7 are the top's own, with their ports on
the west edge. Chain ``8 + 16t + c`` is chain ``c`` of tile ``t``, whose ports
stand on the north edge (tiles 0 to 3) or the south edge (tiles 4 to 7) over
the channel west of the tile. Each tile scan pin reaches its die port through
its own port buffer.

.. list-table:: Chains, run S15
   :header-rows: 1

   * - chains
     - scan flip-flops
     - lockup latches
     - output
   * - 0
     - 261
     - 1
     - inverted
   * - 1 to 7
     - 262
     - 1 each
     - true
   * - ``8 + 16t + c``, ``c`` of 0, 2, 5, 8, 10 and 13
     - 287
     - 0
     - inverted
   * - ``8 + 16t + c``, ``c`` of 1, 3, 4, 6, 7, 9, 11, 12, 14 and 15
     - 288
     - 0
     - true

The top holds 2,095 scan flip-flops and each tile 4,602, 38,911 in all. The
lengths are those of the chain check on the final databases and of the scan
shift simulation, which agree. The chains of each level are within 5% of
each other (top 1.004, tile 1.003), and over all 136 chains the longest is
10.3% above the shortest. The kit's scan flip-flop has only an inverted
output, so each stage inverts and a chain of odd length delivers its input
inverted.

Within each of the top's chains the ``core_clk`` flip-flops come first and the
``hclk`` flip-flops after them. A lockup latch (``scan_lockup_<chain>_<n>``,
a DLLx3 cell) stands where a chain passes from one clock to the other. It is
clocked by ``core_clk`` and open while that clock is low, so the shifted bit
reaches the ``hclk`` flip-flop half a shift cycle later and the two trees'
different insertion cannot break its hold.

Every clock gate is a kit ICG cell whose test enable is ``scan_en``, buffered
inside the tile. Each tile has 56 of them (448 in the die) and the top none.
With ``scan_en`` at 1 every gate is open.

Spare cells
-----------

Neither level of this release holds spare cells, so the hand-off has no
spare list, and a later fix places and routes new cells. The ECO stage kept
in ``eco/`` (``eco/change.tcl``) adds cells to a routed database without
moving a placed cell and routes only the nets that it touches. It also
places groups of spare cells, each input on a tie cell of its own, and the
hand-off then lists them (``make handoff HANDOFF_SPARES="mdf_tile mdf_top"``)
and holds each list against the final database. The stage is not part of the
build, and its route of the tile has not yet ended without a violation.

Power
-----

Bumps
^^^^^

The block takes 48 bumps on a 45 um array over the whole die, 12 columns by
4 rows, VDD and VSS alternating along rows and columns. The bump at column
``c`` and row ``r`` is centred at (15.588 + 45c, 16.47 + 45r) um from the
block's origin, and it is VDD when ``c + r`` is even (S11, S15). Each bump is a pad
footprint of 16 um on the M9 straps, and sign-off feeds each bump's net at
twelve points, four along each of the three straps of that net under the pad.

.. list-table:: Bump nets, run S11
   :header-rows: 1

   * - row
     - y (um)
     - columns 0, 2, 4, 6, 8, 10 (x 15.588, 105.588, ... 465.588 um)
     - columns 1, 3, 5, 7, 9, 11 (x 60.588, 150.588, ... 510.588 um)
   * - 3
     - 151.47
     - VSS
     - VDD
   * - 2
     - 106.47
     - VDD
     - VSS
   * - 1
     - 61.47
     - VSS
     - VDD
   * - 0
     - 16.47
     - VDD
     - VSS

Under the bumps the top's grid is an M9 (vertical) and M8 (horizontal) mesh
of 1.5 um straps, each net every 5 um, joined to the tiles' M7 supply pins and
to the strip's own straps. The abstract's ``VDD`` and ``VSS`` pins describe
that grid, and the chip connects to them only through the bumps.

Power of the power virus
^^^^^^^^^^^^^^^^^^^^^^^^

Power is taken by sign-off at the typical corner (0.7 V) over the power virus
of the workload run, from 9,914.8 ns to 28,734.8 ns (20,000 cycles). The top
counts each tile copy with the tile's own figure.

.. list-table::
   :header-rows: 1

   * - level
     - power (mW)
     - internal
     - switching
     - leakage
     - of which clock
     - run
   * - tile, one copy
     - 15.96
     - 10.90
     - 4.96
     - 0.10
     - 3.36
     - S14
   * - top, its own cells
     - 23.84
     - 10.18
     - 13.61
     - 0.05
     - 2.74
     - S15
   * - die, eight tiles and the top
     - 151.54
     -
     -
     -
     -
     - S15

At 0.7 V the die draws 216.5 mA, 9.0 mA a VDD bump on average, or 11.3 mA at
1.25 times the power (S15).

IR drop
^^^^^^^

Static IR drop is measured from the bumps, which sign-off takes as ideal
sources, so the drop in the package and the bumps themselves is the chip's
own. The drops of the two levels add, so the specification shares its limits
between them (*Specification of ambergris-mdf*, section "Power grid and IR
drop"). The shares below are at the workload's power. Static drop is linear
in current, so they are the requirements' limits at 1.25 times that power
divided by 1.25.

.. list-table::
   :header-rows: 1

   * - drop
     - share
     - VDD
     - VSS
     - run
   * - tile, from its M7 pins to any cell
     - 0.4%
     - 0.204% (1.430 mV)
     - 0.238% (1.666 mV)
     - S14
   * - top, from the bumps to any cell and tile pin
     - 1.2%
     - 0.399% (2.790 mV)
     - 0.444% (3.107 mV)
     - S15
   * - both levels added, at any clock buffer
     - 1.6%
     - 0.451%
     - 0.513%
     - S15
   * - both levels added, at any cell
     - 2.4%
     - 0.451%
     - 0.513%
     - S15

At 1.25 times the power the worst drop of both levels is 0.642%, against the
requirements' 2% at clock buffers and 3% at other cells. On both rails the
worst drop lies in a tile. On VDD it is 0.451% at the clock buffer
``g_tile[0].u_tile/clkbuf_4_6_0_core_clk_regs``, and the filler
``g_tile[0].u_tile/FILLER_183_837`` beside it has the same drop. On VSS it is
0.513% at the clock buffers of ``g_tile[4].u_tile``
(``clkbuf_4_4_0_core_clk_regs`` and ``clkbuf_4_5_0_core_clk_regs``) (S15).

The per-instance drop of the power virus on both rails is written by
``make ir-handoff RUN=<run>`` into ``build/handoff/ir``: one file for each
of the tile, the top and the whole die, and for each of VDD and VSS
(``tile_VDD.txt.gz`` to ``die_VSS.txt.gz``). In the die's files the drop of
an instance inside a tile is the tile's own drop plus the top's drop at that
tile's supply pins.

Open items
----------

Release 1.1 is signed off with the release bars at both levels (tile S14, top
S15), flat timing passes in both modes at SS and FF, and every view of the
hand-off reads back, the top's timing views with VDD and VSS pg_pins. The
views are those of the final databases, after the top's hold stage. Three
items stay open, and none fails a check.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - for integration
   * - the tile's control mutant is caught only by an extra bench, which
       sign-off leaves out at a release
     - 19 of 20 control mutants at a release (S14)
     - none
   * - hold at FF on the source inputs is thin
     - +6.1 ps at the top from ``src_data[459]`` to S1 of lane 14, and
       +6.1 ps on the source paths in flat timing (S15)
     - the PCS must hold each ``src_`` bit at least 0 ps after the reference
       edge at FF, as under "Source and egress timing"
   * - release 1.1 was signed off from one build folder in two runs, not
       rebuilt in one clean ``make release``
     - S14 made the tile and the top up to its ECO stage; S15 made the top's
       hold stage and everything after it, with every earlier stage's inputs
       the same in content
     - none
