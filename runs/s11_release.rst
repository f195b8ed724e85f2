S11: the release run
====================

S11 is ``make release`` (``make signoff`` with the sign-off tool's release
bars) in a clean clone of commit ``291f124`` on 8 threads, with ``build/``
linked to an empty folder. The commit differs from S8's ``8e5d35b`` in the
ECO stage (only the nets that it changes are routed again, ``e2bdf73``; a
wider margin for slow loads at the top, ``25c163d``), in the hand-off, and in
an empty pending list. It ended after 10,089 s with exit 0::

    SIGNOFF PASS mdf_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mdf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    make signoff: exit 0 after 10089 s

Both levels passed with ``--release``, which fails any open item. The lock
check had nothing to compare in the clone, as in CI.

Layout
------

The tile came out identical to S8's: the same final database, netlist and
timing views. Its ECO stage found no violation and wrote the routed database
unchanged. The top was identical to S8's through the detailed route, and its
ECO stage gave what trial E2 gave on that route:

.. code-block:: text

                                           before      after
    setup wns at slow (ps)                   61.3       62.6
    hold worst at fast (ps)                   0.5        2.4
    setup wns at fast (ps)                  308.1      332.4
    hold worst at slow (ps)                   25.7       30.0
    max slew violations                         2          0
    cells added 306, removed 0, resized 5, moved 0
    nets changed 605, antenna repair rounds 0
    nets with loads over the slew limit less 25%, buffered after the repair 145
    route drc violations 0, antenna violations 0

The final top netlist and DEF equal those of trial S10. Sign-off read the
worst slew at 266.2 ps at SS (``place11962/A``), against 320 ps.

.. figure:: images/top_route.png

   The routed top of S11 over its eight tiles.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup at SS (ps)
     - +98.3
     - +62.6 (core reset synchronizer to ``s1_data[17]`` of lane 11)
   * - hold at FF (ps)
     - +4.5
     - +2.5 (``src_data[498]`` to ``s1_data[18]`` of lane 15)
   * - power over the virus (mW)
     - 16.02
     - 151.77 (die)
   * - static IR drop, VDD / VSS
     - 0.190% / 0.185%
     - 0.409% / 0.453%
   * - cells after routing
     - 34,389, 64.2% routed
     - 19,300, 71.5%
   * - DRC, LVS, equivalence, gate-level simulation
     - clean, pass
     - clean, pass

The record check passed at both levels against S8's figures. Both levels
were then signed off again with ``--record`` on S11's databases, so
``runs/signoff.csv`` holds S11's figures.

Flat timing and the project's checks
------------------------------------

Flat timing of both levels passed in both modes at SS and FF:

.. list-table::
   :header-rows: 1

   * - figure
     - S11 (ps)
     - limit (ps)
   * - setup at SS
     - +42.8 (``u_hub.reg_wdata[30]`` to tile 4's ``write_data[30]``)
     - 0
   * - hold at FF
     - +2.4 (``src_data[498]`` to lane 15's S1)
     - 0
   * - hold inside the tiles at FF
     - +4.4
     - 0
   * - S2 to T1 hold at FF, worst tile
     - +31.2 (tile 0)
     - 0
   * - greatest T5 insertion, SS / FF
     - 531.7 / 359.9
     - 620 / 400
   * - greatest S1 insertion, SS / FF
     - 532.0 / 357.4
     - 620 / 400
   * - least S1 insertion at FF
     - 311.3
     - at least 300

The hand-off read back in full (31 lines: supply DEF, manifest and each view
of both levels), and its
manifest names the clean commit ``291f124`` and run S11. Every check of the
project's own passed, and each of its bad cases failed as it must: SLVT
15.7% and 6.3%, channels 7.56 um, chains 1.003x, 1.004x and 1.103x, IR of
both levels added 0.437% VDD and 0.462% VSS at clock buffers and at cells
(0.546% and 0.577% at 1.25 times the power), scan shift over 136 chains, and
the four-state simulation.

Time on 8 threads
-----------------

.. list-table::
   :header-rows: 1

   * - part
     - minutes
   * - tile to GDS (detailed route 39)
     - 50
   * - tile sign-off
     - 12
   * - top to its detailed route
     - 10
   * - top detailed route
     - 31
   * - top ECO stage
     - 23
   * - top final database, GDS and views
     - 1
   * - top sign-off (DRC 22, mutants 17, side by side)
     - 23
   * - hand-off and the project's checks
     - 19

What this run leaves
--------------------

Hold at FF is +2.5 ps at the top and +2.4 ps flat on one source input into
S1, where the ECO stage repairs to 12 ps on estimated wires and the route of
the changed nets takes most of it back. The least S1 insertion at FF has
11.3 ps of room over its floor. Neither fails.

The hand-off ran the tile's ECO stage a second time, because the stage's
unchanged copy of the routed database kept that database's older date. The
stage wrote the same database and nothing after it changed. Commit
``ec9099e`` dates the copy, and a second make of the stage then does
nothing. No whole run has been made of that commit.

The top's timing views carry no VDD and VSS pg_pins, since the top's database
has no supply terminals. Commit ``3dbfc4a`` adds them to the cell. Written
again from S11's top database with that commit, the three views read back
with pg_pins VDD and VSS and are otherwise the same, and the tile's
conversion gives S11's tile view byte for byte.
