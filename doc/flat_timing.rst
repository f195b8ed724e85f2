Flat timing across the hierarchy
================================

Sign-off times the top with the tile's Liberty view, so it never sees a path
inside a tile together with the clock arrival that the top's trunk gives each
copy. ``scripts/flat_timing.tcl`` times the whole die flat in OpenSTA
(``sta``). It links ``mdf_top`` with the tile's netlist in each of the eight
instances ``g_tile[0].u_tile`` to ``g_tile[7].u_tile``, reads the top's SPEF
and the tile's SPEF once for each copy, reads the mode's SDC of the top and
propagates the clocks. One session times one mode at one corner, and the four
sessions (``func`` and ``shift`` at SS and FF) run side by side on one thread
each. Setup and hold are both read at both corners.

Running
-------

.. list-table::
   :header-rows: 1

   * - command
     - does
   * - ``make flat-timing``
     - the four sessions on the sign-off outputs of both levels, with the
       combined table in ``build/flat/flat_timing.txt``
   * - ``make flat-timing-placed``
     - the four sessions on the placed top ``3_place.v`` of the top's build
       folder, without the top's SPEF, in ``build/flat/placed``
   * - ``make flat-selftest``
     - the bad inputs of ``tests/cases``, each of which must stop the script
       with its own line

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``FLAT_TOP_NETLIST``
     - ``build/signoff/mdf_top/layout/final.v``
   * - ``FLAT_TOP_PARASITICS``
     - ``build/signoff/mdf_top/parasitics``, read as ``SS.spef`` or
       ``FF.spef``; ``none`` leaves the top's wires unannotated
   * - ``FLAT_TILE_NETLIST``
     - ``build/signoff/mdf_tile/layout/final.v``
   * - ``FLAT_TILE_PARASITICS``
     - ``build/signoff/mdf_tile/parasitics``
   * - ``FLAT_PLACED_TOP``
     - ``3_place.v`` in ``TOP_BUILD``
   * - ``FLAT_DIR``
     - ``build/flat``

The script runs from the repository's root and takes its inputs from the
environment: ``FLAT_MODE`` (``func`` or ``shift``), ``FLAT_CORNER`` (``SS`` or
``FF``), ``FLAT_TOP_NETLIST``, ``FLAT_TOP_SPEF`` (a file or ``none``),
``FLAT_TILE_NETLIST``, ``FLAT_TILE_SPEF`` and ``FLAT_OUT``. Each session
writes into ``FLAT_OUT/MODE_CORNER/``.

Steps
-----

The kit's LVT and SLVT Liberty of the corner is read (AO, INVBUF, OA, SIMPLE
and SEQ). Each ICG cell has a falling arc from CLK to GCLK whose condition is
true whenever SE is 1, and OpenSTA then disables the unconditioned arc, so
with ``scan_en`` at 1 no rising edge passes the gate and every gated register
goes untimed. The SEQ libraries are therefore read from copies in the run's
folder with that one condition removed (20 arcs a corner). Command units are
set to ps and fF, as the SDC is written.

The tile's netlist is read before the top's, and the link must fill all eight
tile instances with a non-empty ``mdf_tile``. A leaf cell without a Liberty
cell stops the run, except tap cells, which have no view and carry no signal.

The top's SPEF is read first and then the tile's SPEF with ``-path`` for each
copy. OpenSTA adds a tile's part of a boundary net to the parasitics of the
net outside, joined at the tile pin, while a SPEF of the top level makes each
of its nets anew, so the top's must come first. More than ten loaded pins
without parasitics stop the run, and the list is kept in ``unannotated.txt``.

The SDC is read with ``clock_tree_built`` set, so that its port budgets count
from the mean clock arrival at the registers, and every clock is then
propagated. The specification takes that mean over the top's own registers,
as the top's sign-off does with the tiles as macros. In one flat session the
SDC's helper would count the tiles' 36,700 registers as well, which put the
reference about 10 ps early at FF and read the ``src_`` and tile scan hold
8 to 9 ps worse than the top's own sign-off (run S2). The script therefore
reads a copy of the SDC in which ``core_clk``'s reference is the top register
nearest the mean of the top's own registers at the session's corner. The
register and the mean go to the summary as ``reference_core_clk`` and
``reference_core_clk_mean_ps``. The run stops if the SDC no longer takes that
reference from ``at_mean_arrival``.

Results
-------

Every figure of a session goes to ``summary.txt`` as a name and a value, and
the worst paths to ``setup.rpt`` and ``hold.rpt``. Times are in ps. Four
figures are judged against 0 ps of slack, each on a line of its own::

    PASS flat func_FF setup_wns_ps 378.5
    FAIL flat func_FF s2_t1_hold_ps -77.1

.. list-table::
   :header-rows: 1

   * - figure
     - meaning
   * - ``setup_wns_ps``, ``hold_wns_ps``
     - worst slack of the session, judged
   * - ``setup_tns_ps``, ``hold_tns_ps``, ``*_failing_endpoints``
     - total negative slack and the endpoints below 0
   * - ``s2_t1_hold_ps``, ``s2_t1_setup_ps``
     - worst slack from the S2 registers (``u_spine`` ``s2_*``) through the
       tile's ``spine_`` pins to T1, over the eight tiles, judged; one value a
       tile as well
   * - ``tile_setup_ps``, ``tile_hold_ps``
     - worst slack between registers of one tile
   * - ``src_s1_*_ps``, ``t5_egr_*_ps``
     - worst slack from the ``src_`` inputs and to the ``egr_`` outputs
   * - ``s1_insertion_min_ps``, ``s1_insertion_max_ps``
     - least and greatest clock insertion to the S1 registers
   * - ``t5_insertion_min_ps``, ``t5_insertion_max_ps``
     - least and greatest clock insertion to the T5 registers over all eight
       tiles, one pair a tile as well
   * - ``t5_insertion_room_ps``, ``s1_insertion_room_ps``,
       ``s1_insertion_floor_ps``
     - room under the specification's greatest insertion to T5 and to S1
       (620 ps at SS, 400 ps at FF) and above its least insertion to S1
       (300 ps at FF), judged
   * - ``seconds``, ``status``
     - run time, and ``pass``, ``fail`` or ``error:`` with the reason

Insertion is counted from the ``core_clk`` port to the register's clock pin,
with the SDC's 5% derates: early for the least, late for the greatest. T5 is
the egress output register (``egress_q``), which drives the tile's ``egr_``
outputs. Tile ``t`` sits in column ``t mod 4``, so tiles 0 and 4 are nearest
S2 at the west end of the strip and show the least S2 to T1 hold slack once
the top's trunk is built.

With four sessions at once, each took about three and a half minutes on the
placed top with the routed tile, about 290,000 cells, of which two minutes
went to reading and the SDC.

A session exits 0 when every judged figure passes, 2 when one fails and 1
when a step fails. ``make flat-timing`` fails when any session does not exit
0.

.. list-table::
   :header-rows: 1

   * - step that fails
     - line
   * - mode, corner or an input file missing
     - ``ERROR flat RUN: missing FILE``
   * - a tile instance not linked to ``mdf_tile``
     - ``ERROR flat RUN: g_tile[I].u_tile is not linked to the mdf_tile netlist``
   * - a leaf cell without Liberty
     - ``ERROR flat RUN: N cells not linked to a liberty cell``
   * - an output port with two drivers, unless the second is a buffer fed by a
       tie cell alone, which is disconnected with a NOTE line
     - ``ERROR flat RUN: port P has N drivers``
   * - more than ten loaded pins without parasitics
     - ``ERROR flat RUN: N pins without parasitics``
   * - no constrained path, no S2 path into a tile, S2, S1 or T5 registers not
       found
     - ``ERROR flat RUN: ...``

Placed top
----------

Until the routed top exists, ``make flat-timing-placed`` times the placed top
with the routed tile. Its wires are not annotated, and every session says so
in a NOTE line. The top has no clock tree there, so the clock ports drive every
top register and tile pin directly. Their nets are given no load, and the
top's clock then arrives at once, as an ideal clock would, while the tiles'
trees keep their own latency. Without the top's SPEF the tiles' parts of the
boundary nets are not joined to their drivers, so they are left out of the
unannotated count. The S2 to T1 hold slack in these runs shows a tile clocked
its full insertion after S2, which the top's trunk is to remove.

Test cases
----------

.. list-table::
   :header-rows: 1

   * - case
     - fault
   * - ``flat_missing_spef``
     - the tile SPEF names a file that does not exist
   * - ``tests/cases/flat_unknown_cell.v``
     - a top with a buffer of a master that no library holds
   * - ``tests/cases/flat_tile_unlinked.v``
     - a top whose last tile names a module that the tile netlist does not
       hold
   * - ``tests/cases/flat_tile_one_net.spef``
     - a tile SPEF that holds only the clock input net
