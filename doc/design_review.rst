Design review of ambergris-mdf
==============================

The plan was reviewed against the requirements by working concrete cases
through it. Each row below is a fault shown by a failing case, with its
severity, the fix that the specification now carries, and the test or run that
covers it. Rows 1 to 13 come from the first reading of the plan, rows 14 to 18
from a second reading, rows 19 and 20 from writing the specification, rows 21
to 23 from the first runs, rows 24 to 27 from a reading of a proposed change
to the top's clock and read data capture, row 28 from a reading of the
SLVT clock trunk, and rows 29 to 33 from a reading of release 1.1's change to
the counter reads. Each change was read against the requirements,
without the design's history, by working concrete paths through it. The last
column names run S11, the release run of commit ``291f124``, wherever S11
covers the row, and otherwise the run that covers it, with its result, or says
that it has not been run yet. Figures of earlier runs are kept only where they
explain a fix, with the run that gave them. Runs are named as in the run
records, and the testbench's runs in run B1 by their own names. Every
testbench run passes on the RTL of both levels (B1). The sign-off of run S11
ran every one again at both levels, and each passed.

Rows 29 to 33 each work one case of the counter reads through a test of its
own, which the change's patch adds to the testbench of release 1.1 and which
runs after an existing test in one of its runs. A case that holds is kept as a
row of severity none. Each of these tests passes on release 1.1's RTL at both
levels.

The testbench is itself checked by mutants (run M1), and S11's sign-off ran
them again with the same figures. At the top it catches 30 of 30 mutants and
20 of 20 more in control logic. In the tile it catches 30 of 30 and 19 of 20
in control logic. The survivor held the tile's register request valid at 1,
which cannot be seen from the top, because the hub raises ``reg_sel`` only
together with ``reg_valid``. A tile-level testbench of its own
(``mdf_tile_bus_tb``, run by sign-off as an extra bench of the tile) therefore
drives one tile's register bus from ``tests/cases/tile_bus_select_alone.hex``,
with ``reg_sel`` raised without ``reg_valid`` among other cases. That mutant
is now caught, and the tile's control mutants stand at 20 of 20. Sign-off
leaves extra benches out at a release, where the figure is 19 of 20 against a
bar of 14. A second tile in the main testbench was tried first, but the power
check then took its stopped clock for the workload's. Line and branch coverage
are 97.5% and 96.7% at the top, 95.1% and 93.3% in the tile (M1, S11).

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
     - Run S11, at the workload's power. The tile drops 0.190% on VDD and
       0.185% on VSS at 16.02 mW, within its 0.4% share, and the top 0.409%
       and 0.453% at 151.77 mW, within 1.2%. With both levels added on the
       final databases, the worst of the 5,181 clock cells sees 0.437% on VDD
       and 0.462% on VSS, against 1.6%.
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
     - Run S11: 845 to 883 east-west nets cross the strip where the flow
       counts them after placement, and 849 to 884 after global route, which
       ends with no overflow, M4 at 38.7% and M6 at 13.1%.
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
     - Run S11. The tile's insertion is 194.3 ps at SS, 144.5 ps at TT and
       115.9 ps at FF, and its routed hold at FF is +4.5 ps. Flat timing gives
       +31.2 ps of hold at FF from S2 into the nearest tile's T1 and +429.9 ps
       of setup at SS from T5 to ``egr_``. The top took 182 hold buffers at the
       clock tree stage, 174 after global route and 146 in the ECO stage.
   * - 4
     - The tile outline and cell estimate were short. The plan's own areas
       filled 63.5% of 110 × 55 um, and a recount of about 5,000 flip-flops
       gave 66.6%, above the 62% target.
     - medium
     - The outline is derived from the synthesized cell area at 62%, not
       from an estimate. ``EQ_DEPTH`` is 2, the depth nearest the cell
       estimate.
     - Run S11: synthesis gives 33,801 cells at ``EQ_DEPTH`` 2 against
       26,000, with cells by unit. The tile is 122.04 × 61.02 um (2:1) at
       61.1% placed and 64.2% routed.
   * - 5
     - Scan chains were balanced only within each level. With the third
       spine bank at the top, its chains held 640 to 725 flip-flops against
       281 to 313 in the tile.
     - medium
     - Chains stay within 5% at each level. Without the bank the chains of both
       levels are of similar length, and the spread over all 136 chains is
       reported.
     - Run S11: the tile has 16 chains of 287 to 288 flip-flops (1.003x), and
       the top 8 chains of 261 to 262 (1.004x) with 7 lockup latches. Scan
       shift simulation of the final netlists passes on all 136 chains, of 261
       to 288 flip-flops (1.103x).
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
       one in the first cycle after it). All pass (B1, S11).
   * - 7
     - A synchronizer on ``hresetn`` held the slave in reset two cycles longer
       than the bus, so the first two transfers after the reset were lost and
       still answered OKAY.
     - high
     - ``hresetn`` is synchronous to ``hclk``, is used directly and is timed
       at 1.25 ns like the other AHB inputs.
     - ``fabric_reset`` (writes in the first and second ``hclk`` cycles after
       ``hresetn`` rises, each read back). Passes (B1, S11).
       ``fabric_core_reset`` (a write in the first cycle after ``hresetn``
       rises, after both power-up orders and after a fabric reset that
       begins during a core reset or during its release, each read back)
       passes at both levels on the RTL of release 1.1: the register
       bridge's echo of the core reset is not cleared by ``hresetn``, so the
       core side arms while the fabric side is held in reset, and it arms
       from the sixth ``core_clk`` edge after its reset ends, so that it
       never sees a power-up echo (four-state simulation, both runs pass).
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
       (B1, S11).
   * - 9
     - Registers behind a clock gate missed the synchronous reset, so masks
       and counters kept their values across a core reset, and came up random
       in gate simulation.
     - medium
     - A clock gate is open while its domain's reset is asserted, and a clock
       runs for at least four cycles while its reset is held.
     - ``core_reset`` (masks and counters non-zero before the reset, read back
       after it) passes on the RTL (B1, S11). In run S11 every testbench run
       also passes on the synthesized and the final netlists of both levels,
       from three random starts and from all ones.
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
       rebuilt and compared). Passes (B1, S11).
   * - 11
     - The latency was measured during the power virus, where every port sits
       at mid-depth, so it read 10 cycles against the limit of 8.
     - high
     - The workload run measures the latency at zero word delay and slip
       first, then sets mid-depth while the lanes are idle and runs the virus
       between its start and end marks.
     - ``workload`` measures 7 cycles (B1, S11).
   * - 12
     - The window-base register at the east end fed the parsers at the west
       end in the cycle of the compare, about 680 um of wire and a 32-bit
       compare, 795 to 995 ps against 860 ps.
     - medium
     - A copy of the window base sits beside the parsers, and S1, the parsers
       and S2 stand together, so the stage is local.
     - Run S11: routed setup at SS is +62.6 ps over the whole top, on the core
       reset's synchronizer into S1, so every path from the window-base
       copies through the parsers to S2 is met.
   * - 13
     - The throughput figure had no defined window and no margin. A window
       aligned to the source held 19,990 egress words and read 33.989 Gb/s.
     - medium
     - The window is 20,000 cycles at each port's egress from its first virus
       word, with frames back to back and every cycle valid, which reads
       34.006 Gb/s at 941 ps.
     - ``workload`` measures 34.006 Gb/s (B1, S11).
   * - 14
     - Port settings could change while the old frame was still in the
       port's pipeline. A word delay cut from 4 to 0 lost the frame's last
       four words, and one raised from 0 to 4 sent them again. A lane select
       changed after a start had passed the crossbar spliced two lanes into
       one frame.
     - high
     - A lane select changes only when the port's crossbar is not inside a
       frame. A word delay or slip changes only when the port is quiet.
     - ``reconfig``. Passes (B1, S11).
   * - 15
     - A frame that lost its end locked its port until a full core reset.
       New settings waited for an idle state that never came, and a lane
       enable cleared in mid-frame spliced frames.
     - high
     - A port disable acts at once and ends an open frame with a word that
       carries end and error. A lane enable changes only between frames.
     - ``lost_end``. Passes (B1, S11).
   * - 16
     - A core reset alone could perform a write that the slave had already
       answered with ERROR, because the core side left reset while the
       request was still high. A late acknowledge could complete the next
       access with stale read data.
     - high
     - The core side is armed only after it has seen the request low. The
       fabric side raises a new request only after it has seen the
       acknowledge low.
     - ``bridge_race``, ``core_reset``. Both pass (B1, S11).
   * - 17
     - A fabric reset alone could write wrong data to a wrong register. The
       request's address and data were reset while the core side still saw
       the request and copied them.
     - high
     - Address, write data and write flag are not reset and stay until the
       acknowledge has been seen low, so a write in flight is performed whole
       or not at all.
     - ``bridge_race``, ``fabric_reset``. Both pass (B1, S11).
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
       judges the limits. In run S11 the greatest T5 insertion is 531.7 ps at
       SS and 359.9 ps at FF, and S1's is 311.3 to 357.4 ps at FF. ``src_`` to
       S1 has +206.5 ps of setup at SS and +2.4 ps of hold at FF, and T5 to
       ``egr_`` +429.9 ps of setup at SS and +46.2 ps of hold at FF. The
       tile's ``egr_`` output delay is the derived 515.2 ps in the tile's
       constraints (row 27).
   * - 19
     - The top mesh was sized from the average bump current of the die. A
       tile draws about 2.3 W/mm² against 1.7 for the die, so a VDD bump over
       a tile carries about 13 mA at the workload's power and 16.5 mA at 1.25
       times, not 12. A mesh sized for 12 mA drops about 2.0% at that tile's
       pins instead of 1.5%, and a clock buffer at the tile's own 0.5% then
       sees 2.5% against 2.0%.
     - high
     - The top mesh (M8 and M9 straps of 1.5 um, each net every 5 um, over
       the 45 um bump array) and its vias to the tiles' M7 pins carry the
       current over a tile. The tile's early estimate of 54.2 mW (T2) gave
       way to the 16.02 mW of the power virus's own activity on the routed
       tile.
     - Run S11, with each tile at its own 16.02 mW of the power virus. The
       top drops 0.409% on VDD and 0.453% on VSS at 151.77 mW, within 1.2%.
       With both levels added, the worst clock cell sees 0.437% on VDD (in
       tile 0) and 0.462% on VSS (in tile 4), against 1.6%.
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
     - ``core_reset`` with ``stop_clock``. Passes (B1, S11).
   * - 21
     - The tiles' register read data missed setup at the hub. Tile 0's read
       data crossed about 500 um of strip to the hub at the east end, through
       two OR levels and the hub's answer mux in one cycle, and had −29.6 ps
       at SS after placement with global-route wire estimates (P1).
     - medium
     - The hub registers the combined read data as it arrives, still at edge
       ``e + 2`` (*Interface of ambergris-mdf*, section "Tile register bus"),
       and answers the bridge one cycle later, so the mux leaves that path.
     - ``registers`` and ``random`` pass with the change (B1, S11). In run
       S11 setup at SS into the hub's read data registers is +217.1 ps on the
       routed top, worst from tile 4.
   * - 22
     - Enabling a port and moving its lane in one write spliced two lanes.
       The disabled port's crossbar still captured the old lane, so the
       filter, enabled at once, could open a frame on the old lane's start
       and then take the new lane's words into it. Found by ``reconfig`` on
       the first RTL.
     - high
     - The crossbar passes no valid word while its port is disabled. At an
       edge that follows one at which the port was disabled, it selects the
       written lane and loads it as its lane in force, so a start captured at
       the edge of the enable comes from the new lane.
     - ``reconfig``, which now disables, moves and reconfigures every port of
       every tile in mid-frame. Passes (B1, S11), and the testbench catches
       every top-level mutant (M1, S11). ``enable_new_lane`` (writes that
       enable a port and move its lane while one-word frames run on the old
       lane, the new lane or both) passes at both levels, and the tile bench's
       case ``enable_new_lane`` (the same write at the tile's own pins, with
       six-word frames starting on the old lane, the new lane or both at the
       write's edge) passes (B2).
   * - 23
     - A word delay written above ``EQ_DEPTH`` left the ``PORT_STATUS``
       waiting bit set for good. The delay acts as ``EQ_DEPTH``, so the value
       in force never matched the written one, and software that waits for
       the bit to clear would hang. Found by ``lost_end``.
     - low
     - The word delay in force is held limited to ``EQ_DEPTH``, and the
       waiting bit compares the limited value.
     - ``lost_end``. Passes (B1, S11).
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
     - Run S11: 668 port buffers as delay cells and 182 hold buffers at the
       clock tree stage, where run S1 had about 2,300 hold buffers, and global
       route ends with no overflow. Sign-off hold at FF is +2.5 ps, from
       ``src_data[498]`` into S1.
   * - 25
     - The hub's read data capture registers, placed in a region at the
       middle of the strip, straddled the boundary between clock zones 1 and
       2, so they would have been clocked from two columns with only the
       trunk's centre buffer in common.
     - medium
     - The region lies just east of the middle, so all 32 registers join
       zone 2.
     - Run S11: setup at SS +217.1 ps into the hub's read data registers and
       +62.6 ps over the whole top, where tile 0's read data had missed by
       37.0 ps (S1).
   * - 26
     - Flat timing took the port budgets' reference from a mean over every
       register of the die, the tiles' 36,700 included, while the
       specification and the top's sign-off take the top's own registers.
     - medium
     - Flat timing reads the top's reference register (see *Flat timing
       across the hierarchy*).
     - Run S2: on the same databases hold at FF read −13.9 ps before and
       −5.2 ps after the change, the latter at the tiles' first scan
       flip-flops, which the top now keeps 15 ps of hold for. In run S11 flat
       hold at FF is +2.4 ps, from ``src_data[498]`` into S1.
   * - 27
     - The tile's ``egr_`` output delay of 370 ps was set before the top's
       trunk existed. Derived as the specification asks, from the greatest
       T5 insertion, it is 515.2 ps.
     - low
     - The tile's constraints, sign-off configuration and hand-off SDC carry
       515.2 ps, which is 330 ps plus the top's egress path of about 60 ps
       plus 125.2 ps, the insertion limit to T5 of 620 ps less the reference
       of 494.8 ps at SS.
     - On the routed tile of run S11 timed with 515.2 ps, the ``egr_`` paths
       have +270.1 ps of setup at SS, against +415.3 ps at 370 ps, and
       +50.1 ps of hold at FF. S13's tile passes its slack check with
       515.2 ps (+101.2 ps of setup at SS over all paths).
   * - 28
     - SLVT buffers in the top's clock trunk, proposed to give the FF
       insertion room under its 400 ps limit, leave the least S1 insertion at
       FF near its 300 ps floor on a fast trunk route. On S6's databases with
       only the 17 trunk buffers changed, flat timing gives S1 332.1 to
       381.3 ps and T5 up to 379.4 ps at FF, and S2 to T1 hold at FF moves by
       1 ps or less on every tile. Between earlier runs the trunk's route moved
       the FF insertion by 26 to 33 ps, which would bring the least S1
       insertion to about 299 to 306 ps.
     - medium
     - Taken. The ECO stage keeps the trunk's wires, but wires that it routes
       beside the trunk's M6 spans still add coupling and move its delay.
       The least S1 insertion at FF is read in flat timing on each run, and
       hold that the move leaves under the trigger is repaired by the hold
       stage after the ECO stage.
     - Run S11, whose ECO stage is that of trial E2: S1 311.3 to 357.4 ps and
       T5 up to 359.9 ps at FF, 11.3 ps over the floor, and S2 to T1 hold
       +31.2 ps at FF. Trial E2: the tiles' clock pins within 1.7 ps of the
       routed top after the stage. Run S14: the trunk's centre net gained
       10 fF from the ECO stage's new wires with its own route unchanged, and
       the wire and buffer from the trunk's centre to its west buffer took
       20 ps more at FF (44.7 to 64.7 ps). Run S15: S1 is
       38.2 ps over its floor and 12.7 ps under its 400 ps limit at FF, T5
       17.8 ps under it, and S2 to T1 hold +33.7 ps at FF.
   * - 29
     - A core reset alone during a counter read (row 16 for a read that
       clears). A read of a busy counter is raced by a core reset that falls
       at ten phases from the read's address phase to past its answer, with
       the counter counting or standing still. The reset lasts the four
       cycles that ``core_clk`` must run, or until the raced read is answered,
       and a counter read follows in the first ``hclk`` cycle after the longer
       one. With ``stop_clock``, ``core_clk`` stops after its four cycles of a
       longer reset and ``core_rst_n`` rises while it is stopped. The
       interface manual allows an OKAY with the count at the read's edge or
       an ERROR, and the reset clears the counter either way. Holds. The
       raced reads are answered ERROR up to a fall about 10 ns after the
       address phase and OKAY with the count held from about 11 ns on, every
       counter reads 0 after the reset, the reads in the first cycle after it
       are answered ERROR, and the reads after the last reset add up to every
       frame counted since it. A clear left behind by a stale read would not
       show in the counts, because the reset leaves every counter at 0 and
       every port disabled.
     - none
     - None needed.
     - ``read_clear_core_reset``, in the runs ``core_reset`` and
       ``core_reset`` with ``stop_clock``. Passes at both levels.
   * - 30
     - A fabric reset alone during a counter read (row 17 for a read that
       clears). The counters stand still, and ``hresetn`` is sampled low first
       in each ``hclk`` cycle from the read's address phase (cycle 1) to past
       its answer (cycle 8). The read follows an idle bus, an ordinary access
       with one idle cycle between, or an ordinary access back to back (its
       address phase in the last cycle of that access's answer). The interface
       manual said that the request is raised at the first edge of the data
       phase, so a read cut in cycle 1 or 2 clears nothing and one cut in
       cycle 3 or later clears the counter. Against that text the test failed
       at both levels on 3 of its 48 cut reads, all back to back, in cycles 3
       and 4, which kept their count. The manual misdescribed release 1.0's
       bridge, which raises a request only once it sees the previous
       request's acknowledge low. That acknowledge falls at the third
       ``core_clk`` edge after the ``hclk`` edge at which ``ahb_readyout``
       rose for the previous answer and is seen low through two synchronizer
       stages, so a new request comes three or four ``hclk`` edges after that
       edge. Back to back it comes one or two edges after the first edge of
       the data phase, and after one idle cycle at that edge or one later.
       Nothing is counted twice.
     - low
     - The bridge stays as released. The interface manual (sections "Fabric
       reset" and "Counters") and the specification (sections "Register
       bridge" and "Counter reads") now give the bridge's rule: the request is
       raised at the later of the first edge of the data phase and the third
       ``hclk`` edge after the ``core_clk`` edge that drops the previous
       acknowledge, and a counter read is performed exactly when that edge
       comes before the first edge that samples ``hresetn`` low.
     - ``read_clear_fabric_reset``, in the run ``fabric_reset``. The test
       finds each read's request edge from the clock edges and the slave's
       answers by that rule and expects the counter cleared exactly when the
       edge comes before the reset. Two more groups of eight cut in the cycle
       that the acknowledge decides (cycle 3 after one idle cycle, cycle 4 back
       to back), after accesses started at eight phases of ``core_clk``.
       Passes at both levels on all 64 cut reads. Back to back 16 of 24 are
       performed, 22 requests are raised after the first edge of the data
       phase, and of these 16 are performed and 4 are not performed only
       because of the delay. After one idle cycle the figures are 17 of 24,
       5, 2 and 3.
   * - 31
     - A counter read performed at an edge at which its counter counts. A port
       fed one-word frames back to back counts a cut frame at every edge, so
       every read of its ``PORT_CUT`` falls on such an edge, and a port fed
       11-word frames counts a forwarded frame at every eleventh edge. By the
       interface manual the read returns the count before the edge and leaves
       the counter at 1. Holds. The 96 counter reads on 16 ports, two in each
       tile, add up to every frame counted, and a counter that loaded 0 at
       such an edge would lose one frame a read. For a forwarded counter a read
       one edge before the increment leaves the same counts, so the cut
       counters decide the case.
     - none
     - None needed.
     - ``read_clear_same_edge``, in the run ``runts``. Passes at both levels.
   * - 32
     - A counter read next to a write clear of the same counter in both
       orders, and two reads of one counter, each pair back to back on the bus
       (the second address phase in the last cycle of the first answer) and
       with one idle cycle between. By the interface manual two reads return
       every frame once, a write loses only the frames counted between its
       edge and the read's, and a read after a write returns the frames
       counted from the write's edge on. Holds. The testbench had no access
       back to back on the bus before this test.
     - none
     - None needed.
     - ``read_clear_back_to_back``, in the run ``lost_end``. Passes at both
       levels.
   * - 33
     - Reads of every other register, and accesses to a counter that are
       answered ERROR or are not accepted, while the counters count at full
       rate. The accesses are every other size, word addresses off by 1 to 3,
       unmapped addresses that share a counter's low address bits (at 0x0xxx,
       0x18xx, 0x3xxx, 0x5xxx and 0x9xxx), an ERROR answer back to back with a
       counter read, IDLE and BUSY transfers, an unselected transfer and one
       with ``ahb_ready`` low, and reads of the port's other registers back to
       back with a counter read. By the interface manual none of them clears
       a counter. Holds, and the counter reads add up to every frame counted.
       Accesses during a core reset are answered ERROR (row 29), and a clear
       then would not show, because the reset clears every counter.
     - none
     - None needed.
     - ``read_clear`` (every other register of all 64 ports), in the run
       ``registers``, and ``read_clear_refused``, in the run ``bit_slip``.
       Both pass at both levels.
