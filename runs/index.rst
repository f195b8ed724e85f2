Runs
====

Each run that decided something has a record beside this table. Slack is at
SS for setup and FF for hold, in functional mode, with 5% derates and 30 ps
of setup uncertainty; placed runs have ideal clocks. ``runs/signoff.csv``
holds the figures of the last recorded sign-off run.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - RTL commit
     - record
   * - T1
     - tile, ``EQ_DEPTH`` 4
     - placement
     - +227.0
     - 0
     - +15.1
     - n/a
     - n/a
     - die 126.90 x 63.45 um, 36,002 cells
     - ``76471e0``
     - ``t1_depth_count.rst``
   * - T2
     - tile
     - placement
     - +224.4
     - 0
     - +15.1
     - n/a
     - n/a
     - die 122.04 x 61.02 um, 61.7%
     - ``70c8318``
     - ``t2_t3_tile.rst``
   * - T3
     - tile
     - GDS
     - +98.4 (extracted)
     - 0
     - +5.8
     - 0
     - 0
     - 64.3%, 33,844 cells
     - ``70c8318``
     - ``t2_t3_tile.rst``
   * - T4
     - tile
     - sign-off: SIGNOFF PASS
     - +98.4
     - 0
     - +5.8
     - 0
     - 0
     - 7,446.9 um2
     - ``70c8318``
     - ``t2_t3_tile.rst``
   * - P1
     - top
     - placement
     - -29.6
     - -33.7
     - -3.0
     - 0
     - n/a
     - die 526.2 x 167.9 um
     - ``9d490cd``
     - ``p_top_place.rst``
   * - P2
     - top
     - placement
     - +42.6
     - 0
     - -3.0
     - 0
     - n/a
     - 18,174 cells
     - ``70c8318``
     - ``p_top_place.rst``
   * - P3
     - top, routed tile views
     - placement
     - +25.7
     - 0
     - -2.6
     - 0
     - n/a
     - 18,165 cells
     - ``70c8318``
     - ``p_top_place.rst``
   * - C1
     - top, stock clock tree
     - clock tree, rejected
     - not recorded
     - not recorded
     - not recorded
     - n/a
     - n/a
     - die as P3
     - ``70c8318``
     - ``c_top_clock.rst``
   * - C2
     - top, own clock trunk
     - clock tree, global route stopped at pin access
     - +21.6 (placement estimate)
     - 0
     - +6.1
     - n/a
     - n/a
     - die as P3
     - ``70c8318``
     - ``c_top_clock.rst``
   * - C3
     - top, edited tile abstract
     - detailed route
     - +9.6 (global route)
     - 0
     - +6.1
     - 0
     - 0 (router)
     - die as P3
     - ``70c8318``
     - ``c_top_clock.rst``
   * - T5
     - tile, pins for the top's router
     - GDS
     - +91.0 (extracted)
     - 0
     - +6.0
     - 0
     - 0
     - outline as T3
     - ``70c8318``
     - ``c_top_clock.rst``
   * - B1, M1
     - both
     - testbench and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``70c8318``
     - ``b1_m1_bench.rst``
   * - S1
     - both levels, ``make signoff`` from a clean clone
     - sign-off: tile FAIL (slew), top FAIL (slack, electrical, structure, crossings, record)
     - top -37.0, tile +91.0
     - top -70
     - top -2.4, tile +6.0
     - 6 edges before detailed route
     - 0
     - top die 526.2 x 167.9 um, 19,547 cells; tile 7,446.9 um2, 64.3%
     - ``70c8318``
     - README, ``signoff/pending``
   * - T7
     - tile, fanout limit 32
     - sign-off: FAIL (DRC, LVS, reports lost with the machine, never read);
       slew passes
     - n/a
     - n/a
     - n/a
     - 0
     - DRC fails
     - outline as T3
     - ``70c8318``
     - ``t8_s2_closure.rst``
   * - T8
     - tile, T7's flow built again
     - sign-off: every check but the pending rows passes, DRC and LVS clean
     - +98.3
     - 0
     - +4.5
     - 0
     - 0
     - 61.1% placed, 64.2% routed
     - ``70c8318``
     - ``t8_s2_closure.rst``
   * - S2
     - top over T8, delay-cell port buffers, read capture mid-strip
     - route, then timing and electrical sign-off checks and flat timing
     - +74.9
     - 0
     - -0.06
     - 0
     - 0 (router)
     - 19,011 cells at global route
     - ``70c8318``
     - ``t8_s2_closure.rst``
   * - S3, S4
     - both levels, ``make signoff`` in a clean clone, continued at
       ``cf1ceb3`` after the top's ECO stage stopped
     - tile SIGNOFF PASS; top FAIL (slack, electrical, without its ECO
       stage), record open
     - top +83.2, tile +98.3
     - 0
     - top -12.7, tile +4.5
     - 0
     - 0
     - top 18,983 cells; tile 7,446.9 um2, 61.1% placed, 64.2% routed
     - ``70c8318``
     - ``s3_s4_rebuild.rst``
   * - S5
     - top: ECO stage on S4's routed top, hold margin 5 ps
     - ECO, GDS, sign-off with ``--record``: slack fails on one hold
       endpoint; the top's figures recorded
     - +77.8
     - 0
     - -0.45
     - 0
     - 0
     - 59 cells added
     - ``70c8318``
     - ``s5_s6_closure.rst``
   * - S6
     - both levels, ``make signoff`` in a clean clone of ``22d8b25``
     - tile SIGNOFF PASS; top FAIL (slack, one hold endpoint); flat timing
       fails hold and the S1 insertion limit at FF
     - top +73.9, tile +98.3
     - 0
     - top -4.1, tile +4.5
     - 0
     - 0
     - top 19,234 cells, 71.5%; tile 7,446.9 um2
     - ``70c8318``
     - ``s5_s6_closure.rst``
   * - S7
     - top: ECO stage with the flow's guides kept, on S6's routed top
     - ECO stage only
     - +102.8
     - 0
     - +9.3
     - 0
     - 0
     - 251 cells added; 1 slew pin at 348 ps stays
     - ``70c8318``
     - ``s5_s6_closure.rst``
   * - C4
     - top: trees with the SLVT trunk, on S6's placement
     - global route
     - +26.9
     - 0
     - +8.7
     - 0
     - n/a
     - tile pins 288.8 to 300.2 ps at SS (S6 340.7 to 352.8)
     - ``70c8318``
     - ``s8_release.rst``
   * - E1
     - top: ECO stage buffering slow loads, on S6's routed top
     - ECO stage only
     - +105.0
     - 0
     - +6.8
     - 0
     - 0
     - 282 cells added, 32 nets of slow loads buffered; no slew pin
     - ``70c8318``
     - ``s8_release.rst``
   * - S8
     - both levels, ``make release`` in a clean clone of ``8e5d35b``
     - tile SIGNOFF PASS with the release bars; top FAIL (electrical, one
       slew pin; record); flat timing passes
     - top +56.1, tile +98.3
     - 0
     - top +4.6, tile +4.5
     - 0
     - 0
     - top 19,197 cells, 71.5%; tile 7,446.9 um2
     - ``70c8318``
     - ``s8_release.rst``
   * - S9
     - top: S8's route, ECO stage of ``25c163d`` (slow loads over 240 ps)
     - sign-off and flat timing
     - +61.7
     - 0
     - +1.5
     - 0
     - 0
     - FAIL electrical (``place9899/A`` 328.3 ps); flat passes
     - ``70c8318``
     - ``s8_release.rst``
   * - E2
     - top: S8's route, ECO stage of ``e2bdf73`` (changed nets' wires only)
     - ECO stage only
     - +62.6
     - 0
     - +2.4
     - 0
     - 0
     - 306 cells added; no slew pin
     - ``70c8318``
     - ``s8_release.rst``
   * - S10
     - top: E2's database taken through sign-off in a copy of S8's build
     - top SIGNOFF PASS (29 checks); flat timing passes
     - +62.6
     - 0
     - +2.5
     - 0
     - 0
     - top 19,300 cells, 71.5%
     - ``70c8318``
     - ``s8_release.rst``
   * - S11
     - tile
     - SIGNOFF PASS with the release bars (release 1.0, ``291f124``)
     - +98.3
     - 0
     - +4.5
     - 0
     - 0
     - 122.04 x 61.02 um, 34,389 cells, 64.2%
     - ``70c8318``
     - ``s11_release.rst``
   * - S11
     - top
     - SIGNOFF PASS with the release bars (release 1.0, ``291f124``); flat timing passes
     - +62.6
     - 0
     - +2.5
     - 0
     - 0
     - 526.2 x 167.9 um, 19,300 cells, 71.5%
     - ``70c8318``
     - ``s11_release.rst``
   * - E3
     - tile
     - trial of release 1.1's change stage on release 1.0's database: route held 1,369 violations, stage stopped before writing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 40 spare groups, 33 patch cells, no released cell moved
     - ``70c8318`` with ``eco/read_clear.patch``
     - ``e3_eco_trial.rst``
   * - E3
     - top
     - trial of release 1.1's change stage: route held 265 violations, mostly on spare tie nets
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 23 spare groups, 230 cells, 24 nets routed again
     - ``70c8318``
     - ``e3_eco_trial.rst``
   * - E4
     - top
     - release 1.1's change stage with held wiring and a whole-block check: routed clean
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 18 spare groups, 324 cells (1.04%), 166 nets routed again, no released cell moved
     - ``70c8318``
     - ``e4_eco_route.rst``
   * - E4
     - tile
     - release 1.1's change stage: 165, then 170 new violations after the whole-block check, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - 170
     - 32 spare groups, 576 cells (1.13%), 33 patch cells, no released cell moved
     - ``70c8318`` with ``eco/read_clear.patch``
     - ``e4_eco_route.rst``
   * - E5
     - top
     - release 1.1's change stage, unchanged nets kept without guides: no new violation by the whole-block check
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 18 spare groups, 324 cells (1.04%), each kind within 28.3 um, no released cell moved
     - ``70c8318``
     - ``e5_eco_route.rst``
   * - E5
     - tile
     - release 1.1's change stage, unchanged nets kept without guides: 10, 2, then 1 new violation, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - 1
     - 32 spare groups, 576 cells (1.13%), each kind within 15.1 um, 33 patch cells, no released cell moved
     - ``70c8318`` with ``eco/read_clear.patch``
     - ``e5_eco_route.rst``
   * - S12
     - tile
     - stopped in sign-off: die 123.12 x 61.56 um over the 7,450 um2 goal
     - +99.0
     - 0
     - +5.5
     - 0
     - 0
     - 123.12 x 61.56 um, 34,837 cells, 61.0% placed
     - ``72a1d68``
     - ``s12_s13_release_1_1.rst``
   * - S13
     - tile (release 1.1)
     - sign-off: every check passes but record (wire length against S11's); run stopped before the top
     - +101.2
     - 0
     - +6.0
     - 0
     - 0
     - 122.04 x 61.02 um, 34,774 cells, 62.1% placed, 65.1% routed
     - ``0554c09``
     - ``s12_s13_release_1_1.rst``
   * - B3
     - both
     - testbench, mutants and coverage on the mended register bridge
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``8790f56``
     - ``s14_release_1_1.rst``
   * - S14
     - tile
     - SIGNOFF PASS with the release bars, 28 checks (record passes against S13)
     - +101.2
     - 0
     - +6.0
     - 0
     - 0
     - 122.04 x 61.02 um, 34,774 cells, 62.1% placed, 65.1% routed
     - ``8790f56``
     - ``s14_release_1_1.rst``
   * - S14
     - top
     - SIGNOFF FAIL: slack (one hold endpoint at FF), record; 28 checks pass; stopped in the hand-off
     - +42.6
     - 0
     - -2.1
     - 0
     - 0
     - 526.2 x 167.9 um, 19,365 cells, 71.5%
     - ``8790f56``
     - ``s14_release_1_1.rst``
   * - S15
     - top
     - SIGNOFF PASS with the release bars, 30 checks (record included), after the new hold stage on S14's ECO database; flat timing, hand-off and own checks pass
     - +42.6
     - 0
     - +6.1
     - 0
     - 0
     - 526.2 x 167.9 um, 19,372 cells, 71.5%
     - ``8790f56``
     - ``s15_top_hold.rst``
