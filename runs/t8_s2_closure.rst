T8 and S2: the tile with split lane selects, and the top's hold and read data
=============================================================================

Both runs are from the RTL of commit ``70c8318``, on a machine whose earlier
builds were gone, so every stage ran again from synthesis. Slack is at SS for
setup and FF for hold, in functional mode, from ``signoff``'s own extraction.

T8: the tile
------------

T8 is the tile flow of run T7: the pins of run T5 and ``set_max_fanout 32`` in
the flow's constraints, which splits the 90-pin crossbar lane selects that
failed the slew limit in T5 (360 ps at FF). T7's GDS had failed DRC and LVS,
but its reports were on the replaced machine and were never read. T8 built the
same flow from the same commit, and its GDS passes both, so T7's failures were
not reproduced and their cause is not known.

.. list-table::
   :header-rows: 1

   * - figure
     - T5
     - T8
   * - sign-off
     - FAIL (slew)
     - electrical, slack, DRC, LVS, equivalence, gate-level simulation pass
   * - worst slew
     - 360 ps at FF
     - within 320 ps
   * - setup, hold
     - +91.0 ps, +6.0 ps
     - +98.3 ps, +4.5 ps
   * - utilization, placed and routed
     - 61.6%, 64.3%
     - 61.1%, 64.2%
   * - power in the workload, static IR drop
     - 16.07 mW, 0.178%
     - 16.02 mW, 0.190% VDD, 0.185% VSS

The whole run of T8 first failed ``power`` and ``ir``: a second tile, added to
the main testbench to catch the control mutant ``request_valid_q``, had its
clock stopped in the workload run, and the power check took that clock for the
workload's. The test moved to a tile-level testbench of its own, run as an
extra bench, and ``power`` and ``ir`` then passed on the same files (the
figures above).

Stage times on 8 threads: synthesis 63 s, placement 193 s, clock tree 120 s,
global route 43 s, detailed route 2,124 s.

S2: the top over T8
-------------------

S2 builds the top over T8's views with three changes from run S1.

**Hold at the input ports.** In S1 about 2,300 hold buffers went to the west
end of the strip, and the global route there kept 6 overflowed edges, which
the flow let through to the detailed router. Before repair, the clock tree
stage now reports what hold repair is given::

    src_        559 failing endpoints at FF, worst -31.7 ps
    s1            0 failing endpoints at FF, worst none ps
    scan_in      48 failing endpoints at FF, worst -39.9 ps

The worst ``src_`` path counts its launch from the reference register
(``u_spine.g_lane[11].s2_data[28]``, in the same zone tree as S1) with no
credit for the clock path that both share, so S1's capture carries the 5%
early and late derates on its whole insertion. The cause is the derated
insertion against a one-buffer input path, not the placement of S1. Giving
S1 a lead on a branch of its own was proposed and rejected by the design
review (row 24), because it moves the same requirement onto 1,088 endpoints
downstream. Instead each input's own port buffer becomes the smallest delay
cell that meets the hold margin::

    cts: port buffers swapped for delay cells: HB1xp67 121 HB4xp67 404
         HB2xp67 45 HB3xp67 70
    [INFO RSZ-0032] Inserted 212 hold buffers.

The global route after repair ends with no overflow, and is no longer allowed
to pass overflow to the detailed router::

    Total          4184049       1124709           26.88%             0 /  0 /  0

**Read data capture.** The hub's 32 read data capture registers stand in a
region just east of the middle of the strip, all in clock zone 2. Tile 0's
read data, which missed by 37.0 ps at SS when captured at the east end (S1),
no longer limits setup.

**Flat timing reference.** Flat timing now counts the port budgets from the
top's own registers' mean, as the specification and the top's sign-off do.

.. list-table::
   :header-rows: 1

   * - figure
     - S1
     - S2 (before the ECO stage)
   * - top setup at SS
     - −37.0 ps (17 endpoints)
     - +74.9 ps
   * - top hold at FF
     - −2.4 ps (3 endpoints)
     - −0.06 ps (1 endpoint, ``src_data[507]``)
   * - top slew over 320 ps
     - 9 pins, worst 344 ps
     - 25 pins, worst 347 ps (read data OR tree, source lanes' gating)
   * - hold buffers, global route overflow
     - about 2,300, 6 edges
     - 212 and 640 port buffers as delay cells, none
   * - flat setup at SS, hold at FF
     - −46.5 ps, −15.5 ps
     - +36.2 ps, −5.2 ps (11 endpoints)
   * - flat S2 to T1 hold at FF, worst tile
     - +29.9 ps
     - +31.0 ps (tiles 0 and 4)
   * - T5 insertion at SS, at FF
     - 500 to 614 ps, 324 to 400 ps
     - 479 to 575 ps, 306 to 370 ps

S2's flat hold misses are at the tiles' first scan flip-flops behind
``scan_in`` (worst ``scan_in[12]`` to tile 0's ``u_tile_regs.write_data[15]``,
−5.2 ps), which the top's own sign-off passes with the tile's view. Hold inside
a tile reads about 5 ps worse flat, so the port buffers of scan inputs now
keep 15 ps. The remaining slew and hold misses are left to the ECO stage on the
routed database, which S2 did not have when it was routed. A trial of the
stage on S2's routed top, timed by OpenROAD on its own extraction with
``scan_en`` free:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup at SS
     - +74.9 ps
     - +80.6 ps
   * - hold at FF
     - +0.1 ps
     - +4.1 ps
   * - slew violations
     - 37
     - 2 (read data OR gates, 327 and 324 ps)
   * - cells added, nets changed
     -
     - 36, 72
   * - router DRC, antennas
     -
     - 0, 0

The stage took 2,262 s, most of it the detailed route, which routes every net
again from its guides: with only the changed nets' wires removed, the router
stopped on a pin of an untouched cell (DRT-1231). Its 5% slew margin left two
pins over the limit after the new route.

Not run in S2: DRC, LVS, power, IR, gate-level simulation and equivalence of
the top, which the whole rebuild runs.
