Design review of ambergris-mdf
==============================

The plan was reviewed against the requirements by working concrete cases
through it. Each row below is a fault shown by a failing case, with its
severity, the fix that the specification now carries, and the test or run that
covers it. Rows 1 to 13 come from the first reading of the plan, rows 14 to 18
from a second reading, rows 19 and 20 from writing the specification, rows
21 to 23 from the first runs, and rows 24 to 27 from a reading of a proposed
change to the top's clock and read data capture by a reviewer new to the
design, who worked the change against the requirements with concrete paths. The last column names the run that now covers
each row and its result, or says that it has not been run yet. Runs are named
as in the run records, and the testbench's runs in run B1 by their own names.
Every testbench run passes on the RTL of both levels (B1).

The testbench is itself checked by mutants (run M1). At the top it catches 30
of 30 mutants and 20 of 20 more in control logic. In the tile it catches 30 of
30 and 19 of 20 in control logic. The survivor held the tile's register
request valid at 1, which cannot be seen from the top, because the hub raises
``reg_sel`` only together with ``reg_valid``. A tile-level testbench of its
own (``mdf_tile_bus_tb``, run by sign-off as an extra bench of the tile)
therefore drives one tile's register bus from
``tests/cases/tile_bus_select_alone.hex``, with ``reg_sel`` raised without
``reg_valid`` among other cases. That mutant is now caught, and the tile's
control mutants stand at 20 of 20. Sign-off leaves extra benches out at a
release, where the figure is 19 of 20 against a bar of 14. A second tile in
the main testbench was tried first, but the power check then took its
stopped clock for the workload's. Line and branch coverage are
97.5% and 96.7% at the top, 95.1% and 93.3% in the tile (M1).

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - No.
     - finding and failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - The first IR shares broke the clock-buffer limit. With 0.8% for the
       tile and 1.6% for the top at the workload's power, a clock buffer
       behind the spine edge at 0.7% under a tile pin at 1.5% passes both
       levels but sees 2.2%, which is 2.75% at 1.25 times the power against
       2.0%.
     - high
     - The clock-buffer limit sets the shares, 0.4% for the tile and 1.2% for
       the top at the workload's power (0.5% and 1.5% at 1.25 times). The
       bumps are given to ``signoff`` as pad footprints on M9.
     - Early IR estimates. Tile (T2) 0.412% VDD and 0.420% VSS at 54.2 mW,
       over its 0.4% share, so the tile grid must be strengthened (open). Top
       (P1), with the tiles at 15 mW, 0.77% and 0.92% at its cells and 0.22%
       and 0.25% at the tile pins, within 1.2%. IR at clock buffers on the
       final database not run yet.
   * - 2
     - The strip could not carry the spine. With S1 at the west end, S2 in the
       middle and a third bank at each tile column, 704 wires ran east and 704
       back west beside about 400 register and scan wires, about 1,800 in all
       against about 1,100 routable M4 and M6 tracks in a 40 um strip.
     - high
     - One S2 bus runs east from the west end and every tile's T1 captures it,
       which gives seven stages with the eighth in reserve. The register bus
       is a broadcast request with OR-combined read data, about 80 wires. Tile
       scan runs up the channels to the north and south edges. The strip
       height is derived from its worst crossing, 787 wires, which gives
       38.34 um.
     - After placement 846 to 886 nets cross each strip column, and the
       global route has no overflow, M4 at 40% and M6 at 17% (P1).
   * - 3
     - The tile's clock insertion broke hold at the boundary. T1 was clocked
       about 140 ps after the top's registers, which left about −98 ps of
       hold at FF on 5,632 short bits into T1, more repair than the top's
       cell budget allows.
     - high
     - The top's trunk reaches each tile's clock pin early by the tile's
       insertion at each corner. The tile's views are written one corner per
       session without ``set_driving_cell``, and the tile keeps 5 ps of hold
       margin.
     - T3 gives the tile's insertion (200.6 ps at SS, 148.6 ps at TT,
       119.1 ps at FF) and +5.4 ps of hold at FF after routing. The top's
       trunk, flat timing (hold at FF from S2 into the nearest tiles' T1,
       setup at SS from T5 to ``egr_``) and the top's hold-buffer count not
       run yet.
   * - 4
     - The tile outline and cell estimate were short. The plan's own areas
       filled 63.5% of 110 × 55 um, and a recount of about 5,000 flip-flops
       gave 66.6%, above the 62% target.
     - medium
     - The outline is derived from the synthesized cell area at 62%, not
       from an estimate. ``EQ_DEPTH`` is 2, the depth nearest the cell
       estimate.
     - The first synthesis gives 33,722 cells at ``EQ_DEPTH`` 2 against
       26,000, with cells by unit (T1). The placed tile is 122.04 × 61.02 um
       (2:1) at 61.6% (T2).
   * - 5
     - Scan chains were balanced only within each level. With the third
       spine bank at the top, its chains held 640 to 725 flip-flops against
       281 to 313 in the tile.
     - medium
     - Chains stay within 5% at each level. Without the bank the chains of both
       levels are of similar length, and the spread over all 136 chains is
       reported.
     - As stitched, the tile has 16 chains of 288 to 289 flip-flops (T2),
       and the top 8 chains of 2,052 flip-flops with 7 lockup latches (P1).
       Scan shift simulation, which prints every chain's length, not run
       yet.
   * - 6
     - The AHB slave accepted transfers while the core domain was in reset,
       and the two halves of the bridge reset independently. A read during a
       core reset waited for the reset to end and returned the reset value
       with OKAY. A fabric reset in mid-access could replay a stale request.
     - high
     - The core reset is synchronized into ``hclk``. Every access during a
       core reset, and a request pending when it came, is answered with
       ERROR. The bridge uses a four-phase handshake, and a fabric reset
       leaves the core registers as they are.
     - ``core_reset``, ``core_reset`` with ``stop_clock``, ``fabric_reset``
       (each reset alone during traffic, with an access during the reset and
       one in the first cycle after it). All pass (B1).
   * - 7
     - A synchronizer on ``hresetn`` held the slave in reset two cycles longer
       than the bus, so the first two transfers after the reset were lost and
       still answered OKAY.
     - high
     - ``hresetn`` is synchronous to ``hclk``, is used directly and is timed
       at 1.25 ns like the other AHB inputs.
     - ``fabric_reset`` (writes in the first and second ``hclk`` cycles after
       ``hresetn`` rises, each read back). Passes (B1).
   * - 8
     - Frames with no start or no decision of their own passed every filter.
       A frame in flight when the core reset ended sent its tail past the
       masks, a runt got no decision or took the next frame's, and a lane
       select change in mid-frame spliced two lanes.
     - high
     - Each frame gets one decision on one of its own words, a miss on its
       end word if none came earlier. Each port keeps a frame state and drops
       words outside a frame whose start it saw. Settings change only at safe
       points, and a start inside an open frame has a stated outcome.
     - ``core_reset`` (released mid-frame with blocking masks), ``runts``
       (8-word frames among 18-word ones), ``reconfig``, ``filter``. All pass
       (B1).
   * - 9
     - Registers behind a clock gate missed the synchronous reset, so masks
       and counters kept their values across a core reset, and came up random
       in gate simulation.
     - medium
     - A clock gate is open while its domain's reset is asserted, and a clock
       runs for at least four cycles while its reset is held.
     - ``core_reset`` (masks and counters non-zero before the reset, read back
       after it) passes on the RTL (B1). Gate simulation from random and
       all-ones starts not run yet.
   * - 10
     - The bit slip moved frame boundaries inside an egress word with no rule
       for the markers, and shifted idle data into frames.
     - medium
     - The word delay comes first, in whole cycles, and the slip then acts on
       valid words only. A frame's last bits leave in the next cycle, shared
       with a back-to-back start or in a flush word. One history word a port
       is enough in that order.
     - ``bit_slip`` (slips of 0, 1, 16 and 31 at word delays of 0 and
       ``EQ_DEPTH``, frames back to back and with gaps, the egress bit stream
       rebuilt and compared). Passes (B1).
   * - 11
     - The latency was measured during the power virus, where every port sits
       at mid-depth, so it read 10 cycles against the limit of 8.
     - high
     - The workload run measures the latency at zero word delay and slip
       first, then sets mid-depth while the lanes are idle and runs the virus
       between its start and end marks.
     - ``workload`` measures 7 cycles (B1).
   * - 12
     - The window-base register at the east end fed the parsers at the west
       end in the cycle of the compare, about 680 um of wire and a 32-bit
       compare, 795 to 995 ps against 860 ps.
     - medium
     - A copy of the window base sits beside the parsers, and S1, the parsers
       and S2 stand together, so the stage is local.
     - Setup at SS after placement is met on every path from the
       window-base copies through the parsers to S2 (P1). The only failing
       paths are the tiles' read data (row 21).
   * - 13
     - The throughput figure had no defined window and no margin. A window
       aligned to the source held 19,990 egress words and read 33.989 Gb/s.
     - medium
     - The window is 20,000 cycles at each port's egress from its first virus
       word, with frames back to back and every cycle valid, which reads
       34.006 Gb/s at 941 ps.
     - ``workload`` measures 34.006 Gb/s (B1).
   * - 14
     - Port settings could change while the old frame was still in the
       port's pipeline. A word delay cut from 4 to 0 lost the frame's last
       four words, and one raised from 0 to 4 sent them again. A lane select
       changed after a start had passed the crossbar spliced two lanes into
       one frame.
     - high
     - A lane select changes only when the port's crossbar is not inside a
       frame. A word delay or slip changes only when the port is quiet.
     - ``reconfig``. Passes (B1).
   * - 15
     - A frame that lost its end locked its port until a full core reset.
       New settings waited for an idle state that never came, and a lane
       enable cleared in mid-frame spliced frames.
     - high
     - A port disable acts at once and ends an open frame with a word that
       carries end and error. A lane enable changes only between frames.
     - ``lost_end``. Passes (B1).
   * - 16
     - A core reset alone could perform a write that the slave had already
       answered with ERROR, because the core side left reset while the
       request was still high. A late acknowledge could complete the next
       access with stale read data.
     - high
     - The core side is armed only after it has seen the request low. The
       fabric side raises a new request only after it has seen the
       acknowledge low.
     - ``bridge_race``, ``core_reset``. Both pass (B1).
   * - 17
     - A fabric reset alone could write wrong data to a wrong register. The
       request's address and data were reset while the core side still saw
       the request and copied them.
     - high
     - Address, write data and write flag are not reset and stay until the
       acknowledge has been seen low, so a write in flight is performed whole
       or not at all.
     - ``bridge_race``, ``fabric_reset``. Both pass (B1).
   * - 18
     - The source and egress budgets left out the clock's insertion. T5 at the
       far tiles launches 340 to 485 ps after the ``core_clk`` port edge,
       which takes most of the 550 ps that egress has from T5, and an S1
       clocked late loses hold at FF against a source that launches at the
       port edge.
     - high
     - A maximum insertion from the ``core_clk`` port to T5 is set after the
       first clock tree, and the tile's ``egr_`` budget is derived from it.
       S1 is clocked at the arrival of S2 and the tiles, which is the
       reference of both port budgets and is given to chip integration.
     - The specification now limits the insertion to T5 and to S1 at SS and
       FF and derives the egress and source budgets from it. Flat timing
       judges the limits: in run S2 the greatest T5 insertion is 575.3 ps at
       SS and 369.6 ps at FF, S1's 323.0 to 370.5 ps at FF, ``src_`` to S1
       +185.3 ps of setup at SS and +0.1 ps of hold at FF, T5 to ``egr_``
       +432.6 ps of setup at SS and +32.7 ps of hold at FF. The tile's
       ``egr_`` output delay is still 370 ps against a derived 470 ps (open).
   * - 19
     - The top mesh was sized from the average bump current of the die. A
       tile draws about 2.3 W/mm² against 1.7 for the die, so a VDD bump over
       a tile carries about 13 mA at the workload's power and 16.5 mA at 1.25
       times, not 12. A mesh sized for 12 mA drops about 2.0% at that tile's
       pins instead of 1.5%, and a clock buffer at the tile's own 0.5% then
       sees 2.5% against 2.0%.
     - high
     - Open. The top mesh and its vias to the tiles' M7 pins must carry the
       current over a tile. The tile's own estimate of 54.2 mW (T2), about
       3.6 times the plan's 15 mW, makes this more pressing, since a VDD
       bump over a tile then carries about 42 mA (53 mA at 1.25 times the
       power, estimate).
     - P1 took the tiles at 15 mW and gave 0.22% and 0.25% at the tile pins.
       Top IR with the tiles' own power, and IR at clock buffers on the final
       database, not run yet.
   * - 20
     - The plan did not say what the second synchronizer carries into
       ``hclk``. If it carries the core domain's synchronized reset or only
       the bridge's ready flag, a core reset with ``core_clk`` stopped resets
       no register and is never seen by the fabric side. An access is then
       accepted and waits with ``ahb_readyout`` low until ``core_clk`` runs
       again.
     - medium
     - The fabric side synchronizes ``core_rst_n`` itself into ``hclk`` and
       answers ERROR while it is low, as well as until the bridge's ready
       flag returns.
     - ``core_reset`` with ``stop_clock``. Passes (B1).
   * - 21
     - The tiles' register read data missed setup at the hub. Tile 0's read
       data crossed about 500 um of strip to the hub at the east end, through
       two OR levels and the hub's answer mux in one cycle, and had −29.6 ps
       at SS after placement with global-route wire estimates (P1).
     - medium
     - The hub registers the combined read data as it arrives, still at edge
       ``e + 2`` (*Interface of ambergris-mdf*, section "Tile register bus"),
       and answers the bridge one cycle later, so the mux leaves that path.
     - ``registers`` and ``random`` pass with the change (B1). Setup at SS on
       a placement with the change not run yet.
   * - 22
     - Enabling a port and moving its lane in one write spliced two lanes.
       The disabled port's crossbar still captured the old lane, so the
       filter, enabled at once, could open a frame on the old lane's start
       and then take the new lane's words into it. Found by ``reconfig`` on
       the first RTL.
     - high
     - The crossbar passes no valid word while its port is disabled, so a
       start captured at the edge of the enable already comes from the new
       lane.
     - ``reconfig``, which now disables, moves and reconfigures every port of
       every tile in mid-frame. Passes (B1), and the testbench catches every
       top-level mutant (M1).
   * - 23
     - A word delay written above ``EQ_DEPTH`` left the ``PORT_STATUS``
       waiting bit set for good. The delay acts as ``EQ_DEPTH``, so the value
       in force never matched the written one, and software that waits for
       the bit to clear would hang. Found by ``lost_end``.
     - low
     - The word delay in force is held limited to ``EQ_DEPTH``, and the
       waiting bit compares the limited value.
     - ``lost_end``. Passes (B1).
   * - 24
     - Leading S1 on a branch of its own moves the hold miss downstream. A
       proposal hung S1 on the trunk's root, 70 ps ahead of the tiles'
       flip-flops at SS, so that the ``src_`` inputs would meet hold without
       delay cells. S1 feeds 1,088 endpoints in S2 and the parsers, about 880
       of them through one gate, and with the shared clock path cut at the
       root they would miss hold by about 45 to 70 ps at FF. The reset into
       S1 would lose about 110 ps of setup, and the 72 scan links out of S1
       would miss hold in both modes.
     - high
     - Not taken. S1 stays in zone 0 with S2. The ``src_`` and ``scan_in``
       port buffers are delay cells chosen per port for their hold
       (specification, "Clock insertion at the ports").
     - Run S2: 640 port buffers as delay cells and 212 hold buffers, where
       run S1 had about 2,300 hold buffers, and global route ends with no
       overflow. Sign-off hold at FF −0.06 ps on one ``src_`` input before the
       ECO stage (S2).
   * - 25
     - The hub's read data capture registers, placed in a region at the
       middle of the strip, straddled the boundary between clock zones 1 and
       2, so they would have been clocked from two columns with only the
       trunk's centre buffer in common.
     - medium
     - The region lies just east of the middle, so all 32 registers join
       zone 2.
     - Run S2: setup +74.9 ps at SS over the whole top, where tile 0's read
       data had missed by 37.0 ps (S1).
   * - 26
     - Flat timing took the port budgets' reference from a mean over every
       register of the die, the tiles' 36,700 included, while the
       specification and the top's sign-off take the top's own registers.
     - medium
     - Flat timing reads the top's reference register (see *Flat timing
       across the hierarchy*).
     - Run S2: on the same databases hold at FF read −13.9 ps before and
       −5.2 ps after the change, the latter at the tiles' first scan
       flip-flops, which the top now keeps 15 ps of hold for.
   * - 27
     - The tile's ``egr_`` output delay of 370 ps was set before the top's
       trunk existed. Derived as the specification asks, from the greatest
       T5 insertion, it is about 470 ps.
     - low
     - Open. The whole path is read in flat timing, at +432.6 ps of setup at
       SS (S2), so nothing fails meanwhile.
     - Not yet changed in the tile's constraints.
