C4, E1 and S8: the SLVT trunk, slow loads, and the release run
===============================================================

S6 left three things open at the top: one hold endpoint that the ECO stage's
full global route undid, the S1 and T5 insertion at FF within a picosecond of
the 400 ps limit, and one slew pin that trial S7's stage left at 348 ps. Two
changes were tried on S6's databases before the whole run S8, which is ``make
release`` (``make signoff`` with the sign-off tool's release bars) in a clean
clone of commit ``8e5d35b``.

The trunk's delay
-----------------

With the LVT trunk, the path from ``core_clk`` to tile 0's pin took 274.1 ps
at FF on S6's final wires. The trunk runs 263 um east to the die centre and
195 um back west, and about 120 ps of that is wire:

.. code-block:: text

    clk_trunk_root     A    1.8 Y   17.9   (x 4.2 um)
    clk_trunk_repeat   A   51.6 Y   80.5   (x 131.7 um)
    clk_trunk_centre   A  111.8 Y  143.7   (x 263.0 um)
    clk_trunk_west     A  179.0 Y  210.2   (x 133.4 um)
    clk_column_0       A  226.8 Y  250.5   (x 68.6 um)
    clk_tiles_0        A  251.1 Y  269.7
    tile 0 core_clk                274.1

Changing the 17 trunk buffers to SLVT in that session, with no other change,
moved tile 0's pin to 254.2 ps and zone 0's root from 267.6 to 248.1 ps, so
both branches gain alike. The change was read against the requirements with
concrete paths (design review, row 28). On S6's netlist and parasitics with
only those cells changed, flat timing gave:

.. list-table::
   :header-rows: 1

   * - at FF unless named
     - S6, LVT trunk (ps)
     - SLVT trunk (ps)
     - limit (ps)
   * - greatest S1 insertion
     - 400.5
     - 381.3
     - 400
   * - least S1 insertion
     - 349.1
     - 332.1
     - at least 300
   * - greatest T5 insertion
     - 399.5
     - 379.4
     - 400
   * - greatest S1 / T5 insertion at SS
     - 613.7 / 608.7
     - 558.9 / 551.0
     - 620
   * - S2 to T1 hold, worst tile
     - 31.0
     - 32.0
     -
   * - setup at SS
     - +71.9
     - +68.1
     -

The least S1 insertion at FF is the figure that comes closer to its floor.
The trunk's route moved the FF insertion by 26 to 33 ps between earlier runs,
and each of those runs routed the trunk again in the ECO stage's full global
route. The stage now keeps the guides of every net that it does not change.

Trial C4 built the top's trees again from S6's placement with the SLVT trunk
(``cts.tcl`` and ``grt.tcl`` of ``8e5d35b``, 4 threads). The zones balanced as
before, and global route gave setup +26.9 ps at SS and hold +8.7 ps at FF
(S6: +25.1 and +8.3):

.. code-block:: text

    S6   grt final  tile pins  340.7 to  352.8 ps, tile flip-flops  542.8 ps
                    zone 0 registers  533.9 to  593.9 ps, mean  539.7 ps
    C4   grt final  tile pins  288.8 to  300.2 ps, tile flip-flops  490.1 ps
                    zone 0 registers  483.6 to  543.7 ps, mean  489.2 ps

Slow loads in the ECO stage
---------------------------

In S7 the pin ``place11954/A`` stayed at 348 ps through the stage's repair. Its
net runs from a BUFx5 at x = 198.6 um to a tile pin and a buffer beside the
driver, and to one far buffer at x = 328.5 um. The resizer judges the net by
its Steiner tree, on which it needs no buffer, while its routed wire gives
the far load 348 ps at SS. The stage now finds every load over the limit less
the margin (272 ps) after the repair and gives the slow loads of each such
net one buffer, midway from the driver to their centre.

Trial E1 ran the stage of ``8e5d35b`` on S6's routed top:

.. code-block:: text

                                           before      after
    setup wns at slow (ps)                   83.2      105.0
    hold worst at fast (ps)                 -12.6        6.8
    hold tns at fast (ps)                   -28.4        0.0
    setup wns at fast (ps)                  335.5      350.9
    hold worst at slow (ps)                   4.5       33.6
    max slew violations                         1          0
    cells added 282, removed 0, resized 2, moved 0
    nets changed 561, antenna repair rounds 0
    nets with loads over the slew limit less the margin, buffered after the repair 32
    route drc violations 0, antenna violations 0

The 32 nets held 53 slow loads, 22 of them on one net at the west end. The
repair estimated hold at +12.0 ps, and the route took 5.2 ps of it.

S8: the release run
-------------------

``make release`` ran in a clean clone of ``8e5d35b`` on 8 threads, with
``build/`` linked to an empty folder, and ended after 11,239 s with exit 2,
from the top's sign-off alone::

    SIGNOFF PASS mdf_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL mdf_top (not signed off): 27 passed; failed: electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults
    make signoff: exit 2 after 11239 s

The tile came out as in S3 and S6, with the release bars too. The top's trees
came out as in trial C4. Its ECO stage repaired 2 slew pins and the hold at
FF, and buffered 42 nets with slow loads:

.. code-block:: text

                                           before      after
    setup wns at slow (ps)                   61.3       56.1
    hold worst at fast (ps)                   0.5        4.6
    setup wns at fast (ps)                  308.1      320.8
    hold worst at slow (ps)                  25.7       31.5
    max slew violations                         2          1
    cells added 203, removed 0, resized 5, moved 0
    nets changed 399, antenna repair rounds 0
    nets with loads over the slew limit less the margin, buffered after the repair 42
    route drc violations 0, antenna violations 0

The pin left over the limit is a new one. ``place11874/A`` is the far load of
a net like S7's: a BUFx5 at x = 151.8 um drives a buffer beside it, a pin of
tile 5 and ``place11874`` at x = 281.5 um. It read 268.7 ps at SS before the
stage, under the 272 ps at which the stage buffers a load, and 354.7 ps after
the stage's detailed route, which routes every net again from its guides.
The net's capacitance stayed at 36 fF and its driver's output slew fell from
105.8 to 82.5 ps, so the new route laid the 130 um branch to that pin on more
resistive wire. Sign-off read the same::

    fail slew/func/SS: 1 pins over; worst place11874/A 0.3547 ns (at most 0.32)

Setup at SS fell from S6's +73.9 to +56.1 ps (the core reset's synchronizer
into S1), which is 21.7 ps from S5's recorded +77.8 ps, more than the record's
2% of the period (18.8 ps). Every other check of the top passed: slack in both
modes at every corner, DRC, LVS, equivalence, gate-level simulation, power
(151.85 mW) and IR (0.408% VDD, 0.454% VSS).

Flat timing passed in both modes at SS and FF:

.. list-table::
   :header-rows: 1

   * - figure
     - S6 (ps)
     - S8 (ps)
     - limit (ps)
   * - setup at SS
     - +71.9
     - +34.0 (``u_hub.reg_wdata[30]`` to tile 4's ``write_data[30]``)
     - 0
   * - hold at FF
     - -4.2
     - +3.5 (``scan_in[36]`` into tile 1)
     - 0
   * - ``src_`` to S1 hold at FF
     - -4.2
     - +4.6
     - 0
   * - S2 to T1 hold at FF, worst tile
     - +31.0
     - +30.6
     - 0
   * - greatest T5 insertion, SS / FF
     - 608.7 / 399.5
     - 530.5 / 359.1
     - 620 / 400
   * - greatest S1 insertion, SS / FF
     - 613.7 / 400.5
     - 531.0 / 357.0
     - 620 / 400
   * - least S1 insertion at FF
     - 349.1
     - 310.4
     - at least 300

The least S1 insertion at FF came out 22 ps under the trial on S6's wires
(332.1 ps), and has 10.4 ps of room over its floor. The reference arrival is
493.4 ps at SS and 332.0 ps at FF.

The hand-off read back in full, the tile's Liberty now with VDD and VSS as
pg_pins and the top's supply netlist with its VDD and VSS ports, and each of
its six bad cases failed as it must. Every check of the project's own
passed: SLVT 15.7% and 6.3%, channels 7.56 um, chains 1.003x, 1.004x and
1.103x, IR on both levels added 0.437% VDD and 0.462% VSS at clock buffers and
cells, scan shift over 136 chains and its faults, and the four-state
simulation with its faults. The hand-off's manifest names the commit as
``8e5d35b``-dirty, because its per-instance IR step wrote its summaries into
the checkout first. They now go to the build folder.

S9: a wider margin for slow loads
---------------------------------

Commit ``25c163d`` buffered every load over 240 ps (the 25% margin of the
top's own repair on global-route wires) in place of 272 ps. Run on S8's
routed top and signed off, it buffered 145 nets and left another pin over the
limit::

    fail slew/func/SS: 1 pins over; worst place9899/A 0.3283 ns (at most 0.32)
    SIGNOFF FAIL mdf_top (not signed off): 28 passed; failed: electrical

Setup was +61.7 ps at SS and hold +1.5 ps at FF, after a repair to +12.0 ps
on estimated wires. Flat timing passed (setup +23.6 ps at SS, hold +1.4 ps at
FF). A wider margin only moves the miss, since every net is routed again.

E2: only the changed nets are routed again
------------------------------------------

Commit ``e2bdf73`` removes the wires of the nets that the repair and the
legalization change, 605 here, and keeps every other wire. The detailed
router took 31 minutes, as before, and reported no pin without access. On S8's
routed top:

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

The trunk kept its delay: the tiles' clock pins moved by 0.9 to 1.7 ps at FF
against the routed top. Hold lost 9.6 ps of the repair's estimate on the
changed nets' new wires, which leaves little room.

S10: E2's database through sign-off
-----------------------------------

E2's database was taken on in a copy of S8's build, from a clone of
``e2bdf73``: fill and the final database, GDS and views, the top's sign-off,
and flat timing over S8's signed-off tile. This is not a whole run, since the
top's layout up to its route is S8's, made by ``8e5d35b``; the two commits
differ in the ECO stage and the hand-off, not in the stages before the ECO.
The top was signed off::

    SIGNOFF PASS mdf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Its record check compared with S5's figures, which that commit still held.
Flat timing passed in both modes at SS and FF:

.. list-table::
   :header-rows: 1

   * - figure
     - S10 (ps)
     - limit (ps)
   * - top setup at SS / hold at FF
     - +62.6 / +2.5
     - 0
   * - flat setup at SS / hold at FF
     - +42.8 / +2.4
     - 0
   * - ``src_`` to S1 hold at FF
     - +2.4
     - 0
   * - S2 to T1 hold at FF, worst tile
     - +31.2
     - 0
   * - greatest T5 / S1 insertion at FF
     - 359.9 / 357.4
     - 400
   * - least S1 insertion at FF
     - 311.3
     - at least 300

The top drew 151.77 mW and dropped 0.409% on VDD and 0.453% on VSS, with
19,300 cells after the stage. Hold at FF stands 2.4 ps over its limit, where
the stage aimed at 12 ps, so the hold margin of the stage's repair is what the
next whole run must watch.
