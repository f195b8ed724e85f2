E5: the change stage against the router's blind spots
=====================================================

E5 ran release 1.1's change stage (``eco/change.tcl``) at both levels on
release 1.0's databases of E4's working build (tile +98.3 ps setup and +4.5 ps
hold, top +62.6 ps and +2.4 ps, as in S11). It is no whole run: the stage was
changed between attempts and run again, the tile's by make
(``make eco-tile-change``), the top's by hand with the same command line that
make gives it, on the tile's views of an earlier attempt.

Causes found
------------

E4's tile route did not converge. Reading the violations of its checks found
three causes, each mended before the next attempt.

1. The held wiring lacked the router's patches. A route's wire holds small
   rectangles (``RECT`` in the DEF, 57,220 in the released tile) for minimum
   area and via enclosure, and the path iterator that built the special
   wiring skips them, so the router routed new wires against held wiring
   without them. They are now read from the wire's own codes and held too
   (``wire_patches`` in ``eco/procs.tcl``); a round trip of hold and release
   on the released tile still writes a DEF identical to the released one.
2. Every short of E4's first tile check (18 of 46) lay between a spare
   flip-flop and a held M2 wire. SDFHx1 has M2 pins and obstructions on five
   of the row's M2 tracks over nearly its whole width, and the placement
   only weighed wires over a cell. A cell with M2 shapes of its own now takes
   the sites where they come within 0.08 um along the track (0.01 um across)
   of the M2 of the fewest held nets, weighted by their span (one, and one
   more for each 5 um; a clock net a thousand), and those nets are routed
   again with the change. Requiring no such net at all found no sites for the
   tile's flip-flops within 10 um. The clock weight came after the last
   attempt below, whose tile placement took one clock leaf net
   (``clknet_2_0__leaf_g_port[1].u_filter/g_mask[2].mask_clk``) among its 87
   nets to route again; the first attempts counted nets alone.
3. With the patches held, the first check still found 137 new violations on
   the tile, 126 of them corner spacing on M2 and M3 between a new wire and a
   held one, none of which the router reported: it does not hold corner and
   end-of-line rules against special wiring. Routing the held net again with
   the new one (E4) only moves the violation to that net's next neighbour. A
   routed net with a new violation is now routed again, with every other net
   held, under a routing obstruction over the violation's box widened by
   0.05 um on its layer; obstructions are kept for the later rounds and taken
   out of the database after each route. A first version put obstructions
   over the pins of the nets to route and left 63 router violations (25
   shorts); an obstruction on M1 or M2 over a pin of a net to be routed is
   now replaced by routing the held net of that violation again.

Two more changes came from the same attempts:

- The spare cells' kinds reached 13.1 to 20.3 um on the tile (about 15 um
  asked) and 30.2 to 35.4 um on the top (about 30), since the cells of a
  group started up to 3.2 um from its centre and searched up to 10 um for
  free sites. The cells of a group now start 1.5 um and two rows apart and
  search about 2 um (twice that if every site is covered by held wires, and
  further only if none is free).
- Against held wiring the router reached its last violations by its sixth
  iteration, and each stubborn-tile iteration after that took three minutes
  on the tile without clearing one, so a round now stops after its seventh
  iteration and the check takes up what is left, for at most ten rounds.

The results
-----------

With the unchanged nets held as special wiring (the first attempts), neither
level's change stage ended. Both ran on 8 threads side by side in the third
attempt, with the stage of that time except the clock weight.

Top, third attempt, stopped by hand after its fifth check (an attempt before, without the
weights and the rule for nets routed twice, went 12, 7, 5, 1, 6):

.. code-block:: text

    change: 324 new cells placed, 169 of them under held wires
    change: the legalizer moved 0 new cells
    change: route change, 179 nets, 0 obstructions
    change: check 1 finds 11 violations that the change adds: 12 nets to route again, 8 new obstructions, 3 of the nets held until now
    change: route round_1, 12 nets, 8 obstructions
    change: check 2 finds 9 violations that the change adds: 6 nets to route again, 8 new obstructions, 1 of the nets held until now
    change: route round_2, 6 nets, 16 obstructions
    change: check 3 finds 5 violations that the change adds: 4 nets to route again, 3 new obstructions, 2 of the nets held until now
    change: route round_3, 4 nets, 19 obstructions
    change: check 4 finds 8 violations that the change adds: 7 nets to route again, 3 new obstructions, 3 of the nets held until now
    change: route round_4, 7 nets, 22 obstructions
    change: check 5 finds 18 violations that the change adds: 11 nets to route again, 6 new obstructions, 7 of the nets held until now

Of the 179 nets of the first route, 162 are changed and 17 lie under the
spare flip-flops' M2. The checks found 9 corner spacing violations in each
of the first two, then end-of-line, spacing and short violations too. The
router's own count after each round rose from 0 to 1, 3 and 9 as the
obstructions gathered. The rounds do not converge: each net routed again
meets other held wiring along its new way, whose corners the router does not
see, and two long nets (``net12391`` and ``net12290``) were routed again up
to five times in the first attempt.

Tile, third attempt, killed by the machine's memory limit in its second
check:

.. code-block:: text

    change: 609 new cells placed, 286 of them under held wires
    change: the legalizer moved 0 new cells
    change: route change, 435 nets, 0 obstructions
    change: check 1 finds 183 violations that the change adds: 125 nets to route again, 144 new obstructions, 31 of the nets held until now
    change: route round_1, 125 nets, 144 obstructions

The first check's 183 new violations were 165 corner spacing (127 on M3, 38
on M2), 13 end-of-line keep-out or spacing, 2 metal spacing and 1 short,
each naming a changed net, against 170 in E4 with its placement. The router
alone reported 8 after the first route (from its sixth iteration on) and 15
after round 1. The whole-block check after round 1 (28 GB) ran beside the
top's check and was killed out of memory, which ended the stage. Checks of
the two levels must not run side by side.

Placement alone, as committed (the stage's placement part run by itself on
both levels, same start, with the span and clock weights):

.. code-block:: text

    tile: 609 new cells placed, 286 of them under held wires; the legalizer moved 0
      every point within this distance (um) of each kind: INVx1 11.5, BUFx2 14.1,
      NAND2x1 13.7, NOR2x1 13.5, AOI21x1 12.7, OAI21x1 15.1, XOR2x1 11.9, AO22x1 13.0,
      SDFHx1 14.5
      held nets under the spare flip-flops' M2: 89 (weight 439.1), no clock net
      utilization of the core 63.9% before, 64.4% after
    top: 324 new cells placed, 169 of them under held wires; the legalizer moved 0
      every point within this distance (um) of each kind: INVx1 27.1, BUFx2 27.9,
      NAND2x1 28.3, NOR2x1 28.3, AOI21x1 27.4, OAI21x1 27.8, XOR2x1 27.3, AO22x1 28.2,
      SDFHx1 26.2
      held nets under the spare flip-flops' M2: 17 (weight 214.4), among them
      u_spine.g_lane[5].s2_start, spine_dec_group[103] and spine_dec_group[66]

Every kind now lies within about 15 um of every point of the tile (15.1 um at
most) and within 30 um of every point of the top's strip (28.3 um at most),
against 20.3 and 35.4 um in E4, for 89 and 17 held nets to route again under
the flip-flops.

Probe: a route with no net held
-------------------------------

To learn whether the router keeps a routed net that has no guides, five
two-pin nets of the released top lost their wires, the global route gave
them guides, every other net's guides were cleared, and the detailed router
ran on 6 threads (four iterations) with every other wire in place, nothing
held. It took the nets without guides without an error, in 23 minutes, most
of them in its first two iterations (10 and 12 minutes beside other runs).
A DEF written before and after, compared net by net:

.. code-block:: text

    nets 22605, changed besides the five 27, lost their routing 0
    changed: hclk, clknet_0_hclk, the clk_zone_* trunk nets and their delay nets
    router violations after it 49 (48 metal spacing, 1 cut spacing), all on those nets

Every net without guides kept its wiring exactly, except the 27 clock nets
with a non-default rule, which lost their ``TAPER`` marks at the pins (the
router wrote them back at the rule's width) and so met their neighbours and
the rails on M1 and M2. So a net can be kept by taking away its guides while
it stays an ordinary net, which the router then sees with all its rules;
only the nets with a non-default rule need to be held as special wiring.

Last attempt: unchanged nets kept without guides
------------------------------------------------

The route now keeps every unchanged routed net as an ordinary net whose
guides are cleared after the global route, and holds as special wiring only
the nets with a non-default rule (the clock nets). The rounds, obstructions
and whole-block check stay as above. The router's own count against the
held clock wiring is no longer counted: the top's first route ended with 6
end-of-line markers between two clock nets' tapered pin patches and their
neighbours, which the check of the real wiring did not find. Both levels ran
one after the other on 8 threads, the tile by make, the top by hand.

Top, 1,459 s. The stage failed on those 6 router markers before the
criterion above was changed; the check of the whole block found no new
violation:

.. code-block:: text

    change: 324 new cells placed, 169 of them under held wires
    change: the legalizer moved 0 new cells
    route: 179 nets to route, 22551 kept without guides, 29 held
    router violations by iteration: 516, 30, 21, 9, 9, 6, 6, 6
    change: check 1 finds 0 violations that the change adds: 0 nets to route again, 0 new obstructions, 0 of the nets held until now
    released cells moved 0
    nets routed again 179: 162 changed, 17 under a new cell's M2 and 0 held nets beside them; every other net held

Tile:

.. code-block:: text

    change: 609 new cells placed, 286 of them under held wires
    change: the legalizer moved 0 new cells
    route: 437 nets to route, 34578 kept without guides, 120 held
    router violations by iteration: 1747, 88, 46, 13, 13, 9, 9, 9
    change: check 1 finds 10 violations that the change adds: 6 nets to route again, 9 new obstructions, 0 of the nets held until now
    change: route round_1, 6 nets, 9 obstructions
    change: check 2 finds 2 violations that the change adds: 2 nets to route again, 1 new obstructions, 0 of the nets held until now
    change: route round_2, 2 nets, 10 obstructions
    change: check 3 finds 1 violations that the change adds: 1 nets to route again, 0 new obstructions, 0 of the nets held until now

The tile after its second round, units in colour (crossbar green, filters
yellow, equalizers cyan, counters pink, tile registers orange; the spare and
patch cells among the uncoloured), drawn by ``flow/mdf_tile/images.tcl``
from that database:

.. image:: images/e5_tile_change_units.png

The first check's 10 new violations (4 corner spacing on M3, three of them
beside a clock net, and 6 markers of one spare flip-flop's tie net) fell to
2, then to 1: an end-of-line keep-out on M2 inside the tie net of spare
``spare_5_3_AOI21x1`` (87.81, 56.25 um), which names no other net and sits
over the cell's pins, so no obstruction may go there and routing the net
again gives the same wire. The stage was stopped by hand in its third round,
since the rounds left would repeat it, so no release 1.1 tile database came
from E5 either. Against the 183 new violations of the held-wiring route this
is the first tile route within reach of clean.

Next
----

- The tile's last violation: an end-of-line keep-out between the pins of a
  spare gate whose inputs share one tie net. Tie each input of a spare gate
  on a tie cell of its own, or let the spare gate search sites where its tie
  wiring has room, then run the change stage of both levels by make and the
  rest of the ECO chain.
- Checks of the two levels in sequence, never side by side (28 GB each on
  the tile).
