E4: the change stage routed clean
=================================

E4 ran release 1.1's change stage (``eco/change.tcl``) at both levels on
release 1.0's databases, rebuilt by the frozen flow in a working build on this
machine from an empty build folder (tile setup +98.3 ps and hold +4.5 ps after
its repair stage, top +62.6 ps and +2.4 ps, as in S11). It is no whole run:
the change stage was changed between attempts and run again by hand, and the
top's change read the tile's views of an earlier attempt.

Causes found
------------

E3's route did not converge. The attempts of E4 found four causes, each
mended before the next attempt.

1. The detailed router, given a routed block with some nets unrouted, routes
   every net again in its first iteration (1,266 violations after it, with
   the change's nets a few hundred) and moves their neighbours, and it stops
   on untouched pins (DRT-1231 on ``forwarded_count[21]/SE`` again). The
   stage now holds every routed net outside the change: its wire is detached
   and its shapes stand as special wiring, which the router keeps as it is.
   The global route's guides of held nets are cleared before the detailed
   route (DRT-0218 otherwise). The router then crashed writing access points
   (``dbITerm::setAccessPoint``, signal 11) for the pins of the special nets,
   so their cell pins are taken off for the route and put back in their
   order after it. A round trip of hold and release on the released tile
   writes a DEF identical to the released one.
2. Held wires over a new cell's pins left 59 violations that no iteration
   cleared (spare tie nets against held M2 wires). New cells now take free
   sites where the fewest held wires run over them on M2 (weight 4) and M3
   (weight 1), within 5 um of their start or, if that finds no clear sites,
   10 um. Each spare cell has its own tie cell beside it.
3. With held wiring the router reported no violation, yet sign-off's routing
   check of a trial tile found 152, among them 21 shorts between new tie nets
   and held nets: the router does not hold every rule against special
   wiring. The stage now checks the whole block with the router's own check
   after each round, in a session of its own, and counts only the violations
   that the same check does not find in the released database (446 there,
   none of which sign-off counts). Each held net named in such a violation
   is routed again with the changed nets, at most four rounds. Two checks
   side by side ran the machine out of memory once (28.6 GB for one).
4. A second global route in the same session left the nets that it had held
   in the first without guides (DRT-0218), so each round routes in a session
   of its own. The same trial's netlist had a patch gate and a net of one
   name, which Yosys refused in every check that reads the netlist. The
   gates are now ``u_tile_regs/read_clear_gate_<name>``.

The results
-----------

Top, 1,490 s on 8 threads:

.. code-block:: text

    spare groups 18 (18 columns, 1 rows, pitch 29.1 x 38.3 um, every point within 24.1 um)
    spare cells 324, 28.6 um2, 1.04% of the released cell area 2741.0 um2
    every point of the spare region within this distance (um) of each kind: INVx1 30.6,
      BUFx2 30.8, NAND2x1 31.1, NOR2x1 30.2, AOI21x1 32.3, OAI21x1 30.5, XOR2x1 32.9,
      AO22x1 35.4, SDFHx1 33.2
    new cells placed under held wires 57, moved by the legalizer 0
    released cells moved 0
    nets routed again 166: 162 changed and 4 held nets beside them; every other net held
    route violations 0 (the router 0, the block check 0 new); the kit has no antenna rules

The checks after each round found 7, then 1, then no violation that the
change adds.

Tile, last attempt, stopped by hand in its third round after 34 minutes on 8
threads. Placement and the first route went as on the top:

.. code-block:: text

    change: 609 new cells placed, 148 of them under held wires
    change: the legalizer moved 0 new cells
    change: route change, 348 nets
    change: check 1 finds 165 violations that the change adds, 102 held nets among them
    change: route round_1, 450 nets
    change: check 2 finds 170 violations that the change adds, 138 held nets among them

The first route ended with no router violation, but the block check found
165 new ones (70 corner spacing, 46 shorts, 36 end-of-line keep-out, 7
end-of-line spacing, 6 metal spacing), each between a changed net and a held
one. Routing the 102 held nets with the changed ones cleared every short, but
left 170 others (139 corner spacing, 22 end-of-line keep-out, 5 end-of-line
spacing, 3 metal spacing and 1 minimum width) against 138 other held nets. The
rounds do not converge: each new route breaks the corner and end-of-line
rules against the held wiring next to it, which the router does not see. The
stage was stopped there, and no tile database of release 1.1 came from E4.

The tile's spares as placed (from the attempt before, same placement):

.. code-block:: text

    spare groups 32 (8 columns, 4 rows, pitch 15.0 x 14.7 um, every point within 10.5 um)
    spare cells 576, 50.9 um2, 1.13% of the released cell area 4506.0 um2
    every point of the spare region within this distance (um) of each kind: INVx1 13.1,
      BUFx2 17.1, NAND2x1 17.9, NOR2x1 19.2, AOI21x1 16.7, OAI21x1 18.9, XOR2x1 19.4,
      AO22x1 19.0, SDFHx1 20.3
    utilization of the core 63.9% before, 64.4% after
    released cells moved 0

The placement search moves a cell up to 10 um from its start to find clear
sites, so most kinds reach 17 to 20 um, over the 15 um asked.

After the top's change, the frozen repair stage ran on it with the tile's
views of an earlier attempt (a trial only). The top's released hold at FF
(+2.4 ps) lies under the stage's 6 ps trigger, so it repaired: 9 slow loads
buffered and 21 hold buffers, setup +62.8 ps and hold +12.0 ps on estimated
wires. Its detailed route of the nets that the repair changed, with no net
held, stayed at 50 violations from its second iteration to its eighth and
then rose to 175, and was stopped by hand. The frozen stage has no held
wiring and no retry.

To see whether a plain route of the whole block could clear the tile's last
violations, the router was run once, with no net held, on the tile after its
first extra round. It held 537 violations in its first two iterations (the
446 that its check finds in the released route as well) and stopped on
DRT-1231 at ``forwarded_count[21]/SE`` of port 7, as in E3.

Next
----

- The tile's route: the router must see the held wiring's corner and
  end-of-line rules, or the held shapes must be given to it in another form
  (the special nets of a scratch session read from DEF, or routing
  obstructions), or the last violations must be cleared by a route of the
  whole block that is allowed to move only the nets that they name.
- The spares' reach in the tile: a shorter search, or more groups.
- The top's repair after the change: its hold trigger makes it repair on
  release 1.0's own +2.4 ps, and its route, which holds no net, does not
  converge beside the spare cells.
