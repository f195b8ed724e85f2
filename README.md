# ambergris-mdf

ambergris-mdf is the market-data fan-out block of a 64-port trading switch,
built in ASAP7 for a core clock of 1.0625 GHz (941 ps). It takes 16 source
lanes from the PCS, decides for each frame from its IPv4 destination which of
128 multicast groups it belongs to, and drives it to every egress port whose
group mask admits it; elsewhere the frame is cut with an error marker. Each
egress port is delayed by whole words and a bit slip so that the 64
serializers launch within one unit interval of each other.

The top level, `mdf_top`, holds the 16 header parsers, the AHB-Lite slave,
the register bridge and hub, and a registered spine. It carries eight copies
of one hardened tile, `mdf_tile`, each of which drives eight egress ports
through a crossbar, filters, skew equalizers and counters.

![the routed top over eight routed tiles, run S15 (release 1.1)](runs/images/s15_top_route.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the review
of the plan is [doc/design_review.rst](doc/design_review.rst), and chip
integration is described in [doc/integration.rst](doc/integration.rst). Run
records are in [runs/](runs/index.rst).

## Release 1.1

Release 1.1 is laid out again from its RTL with the flow of release 1.0, not
as an ECO on release 1.0's layout. Against release 1.0 it holds:

- Read-and-clear counters: a read of `PORT_FORWARDED` or `PORT_CUT` that is
  answered OKAY returns the count and clears the counter at the edge at which
  it is performed, so software can sum counts over time (interface manual,
  "Counters"; specification, "Counter reads"). A write still clears.
- A port enabled and moved to another lane by one `PORT_CONFIG` write sends
  the new lane's frames from the start captured at the enabling edge, and
  never a frame of the old lane (interface manual, "Port settings"; design
  review row 22).
- After a fabric reset that meets a core reset or its release, a transfer
  in the first cycle after `hresetn` rises is served: the register bridge's
  echo of the core reset is not cleared by `hresetn`, and the core side arms
  from the sixth `core_clk` edge after its reset ends, so that it never arms
  on a power-up value (interface manual, "Core reset" and "Fabric reset";
  specification, "Register bridge"; design review row 7).
- The tile's `egr_` output delay at the derived 515.2 ps (specification,
  "Timing budgets"; design review row 27).
- The tile's die held at the outline of RTL freeze, 122.04 x 61.02 um.

The layout carries no spare cells. The ECO stage that made the read-and-clear
change on release 1.0's routed databases and added spare cells
(`eco/change.tcl`, `eco/route.tcl`, `eco/procs.tcl`, the patch
`eco/read_clear.patch`, its make file `eco/eco.mk` and its sign-off
configurations in `eco/signoff/`) stays in the tree outside the build and CI.
It runs at commit `a81d8f0` (`make eco-tile`, `make eco-top`), where its
tile route ended with one violation (trials E3 to E5, records in
runs/e3_eco_trial.rst, runs/e4_eco_route.rst and runs/e5_eco_route.rst).

Status: **release 1.1 is signed off at both levels with the release bars**.
Its design and flow are those of commit `771344b` (RTL of `8790f56`); the
run records are S14 (runs/s14_release_1_1.rst) and S15
(runs/s15_top_hold.rst), made in one build folder:

- The tile: run S14, **SIGNOFF PASS with the release bars** (28 checks, the
  record check included). Its stage inputs are the same at `771344b`.
- The top: run S15, **SIGNOFF PASS with the release bars** (30 checks, the
  record check included), on S14's tile. S14's top had missed hold at FF by
  2.1 ps on one source input after the ECO stage (`src_data[56]` into lane
  1's S1): that stage's route moved the wires of nets that it had not
  changed, and its new wires beside the clock trunk's M6 spans delayed the
  west half of the trunk by about 20 ps at FF. S15 adds a stage after the
  ECO stage, `make top-hold` (`flow/common/eco_hold.tcl`), that repairs only
  the endpoints still under the 6 ps trigger on extracted wires, on the nets
  into them, for up to three rounds. Two rounds took hold from -2.1 to
  +6.1 ps, with 7 cells and 14 changed nets.
- After S15's sign-off: flat timing of both levels passes in both modes
  (hold +3.7 ps at FF), the hand-off reads back in full, IR of both levels
  added is 0.451% VDD and 0.513% VSS, the target checks pass, and scan
  shift over 136 chains and the four-state simulation pass, each with its
  bad cases failing.
- Not done: release 1.1 has not been rebuilt in one clean `make release`
  run; S15 made again only the top's stages from the hold stage on, and
  `make` found every earlier stage's inputs unchanged in content.

| target | limit | release 1.1 (tile S14, top S15) | S11 (release 1.0) |
|---|---|---|---|
| tile sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS, 28 checks (S14) | SIGNOFF PASS, 27 checks |
| tile setup / hold, routed | 0 or better | +101.2 ps SS / +6.0 ps FF | +98.3 / +4.5 ps |
| tile die area | at most 7,450 um2 | 7,446.9 um2 (122.04 x 61.02 um) | the same |
| tile utilization | 62% placed, within a point | 62.1% placed, 65.1% routed | 61.1%, 64.2% |
| tile static IR drop, power virus | share of 0.4% | 0.238% at 15.96 mW | 0.190% at 16.02 mW |
| tile cells, flip-flops | | 34,774, 4,602 | 34,389, 4,594 |
| top sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS, 30 checks (S15) | SIGNOFF PASS, 29 checks |
| top setup / hold, routed | 0 or better | +42.6 ps SS / +6.1 ps FF | +62.6 / +2.5 ps |
| top slew | at most 320 ps | 264.2 ps at SS (`place11461/A`) | 266.2 ps |
| top static IR drop, power virus | share of 1.2% | 0.399% VDD, 0.444% VSS at 151.54 mW | 0.409% VDD, 0.453% VSS at 151.77 mW |
| top global route | no overflow | no overflow | no overflow |
| top cells, flip-flops | estimate 16,000 | 9,598 synthesized, 19,372 after routing (71.5%), 2,095 | 19,300, 2,092 |
| DRC, LVS, equivalence, gate-level simulation | clean, pass | clean, pass | clean, pass |
| flat timing, both levels | 0 or better | setup +42.6 ps SS, hold +3.7 ps FF; hold inside the tiles +6.0 ps, S2 to T1 hold +33.7 ps | setup +42.8 ps SS, hold +2.4 ps FF |
| insertion from `core_clk` at FF | S1 at least 300 ps, T5 and S1 at most 400 ps | S1 38.2 ps over its floor and 12.7 ps under its limit, T5 17.8 ps under | S1 11.3 ps over its floor |
| IR of both levels added | 1.6% at clock buffers, 2.4% at any cell | 0.451% VDD, 0.513% VSS | 0.437% VDD, 0.462% VSS |
| scan shift, 136 chains; four-state simulation | pass | pass, pass | pass, pass |
| mutants, coverage (top) | 85% and 70% in control; 90% | 30 of 30, 20 of 20; 97.5% / 96.8% | 30 of 30, 20 of 20; 97.5% / 96.7% |

S14's tile is S13's to the last figure: the tile's stages were made at
`ed7230b` and its sign-off ran at `8d44012`, whose tile inputs are those of
`0554c09`. S12, the first release run (`72a1d68`), sized the tile's die from
its cell area and came out at 123.12 x 61.56 um (7,579 um2, over the goal),
so it was stopped; `0554c09` holds the die at the outline of RTL freeze. S13
stopped after its tile because the top's RTL was still changing.

The register bridge's mend is `8790f56`. The echo alone (`72a1d68`) made the
bench test `fabric_core_reset` pass but failed the four-state power-up run
(core reset of four edges), so `8d5bd8d` took it back; `8790f56` adds the
core side's count of six `core_clk` edges, and with it `fabric_core_reset`
passes at both levels and the four-state simulation passes both runs. With a
count of 0 or 1 the four-state power-up run fails; at 2 it passes.

## Release 1.0 (previous release)

Release 1.0 is commit `291f124`. Its run, S11, is `make release` (`make
signoff` with the sign-off tool's release bars) in a clean clone of that
commit, on 8 threads from an empty build folder, in 10,089 s (record in
runs/s11_release.rst). It ended with **SIGNOFF PASS at both levels with the
release bars** (tile 27 checks, top 29), the top built on that run's tile.
Flat timing of both levels passes in both modes at SS and FF, the hand-off
reads back in full, and every check of the project's own passes.

A clean clone of `291f124` rebuilds release 1.0 with `make release`.

## Targets and results

Release 1.0's figures, from run S11 (commit `291f124`, RTL of commit
`70c8318`). Release 1.1's figures (runs S14 and S15) are in its section.

| target | limit | measured | run |
|---|---|---|---|
| latency, source lane to egress | at most 8 cycles | 7 cycles | S11 |
| lowest port rate in the power virus | at least 34.0 Gb/s | 34.006 Gb/s | S11 |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, both modes | S11 |
| tile setup / hold, routed | 0 or better | +98.3 ps SS / +4.5 ps FF | S11 |
| tile die area | at most 7,450 um2 | 7,446.9 um2 (122.04 x 61.02 um) | S11 |
| tile utilization | 62% placed, within a point | 61.1% placed, 64.2% routed | S11 |
| tile static IR drop, power virus | share of 0.4% | 0.190% VDD, 0.185% VSS at 16.02 mW | S11 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, both modes | S11 |
| top setup / hold, routed | 0 or better | +62.6 ps SS / +2.5 ps FF | S11 |
| top slew | at most 320 ps | 266.2 ps at SS (`place11962/A`) | S11 |
| top DRC, LVS, equivalence, gate-level simulation | clean | clean, pass | S11 |
| top static IR drop, power virus | share of 1.2% | 0.409% VDD, 0.453% VSS at 151.77 mW | S11 |
| top global route | no overflow | no overflow | S11 |
| top die, channels | channels at most 10 um | 526.2 x 167.9 um, channels 7.56 um | S11 |
| top cells | estimate 16,000 | 9,643 synthesized, 19,300 after routing (71.5%) | S11 |
| SLVT share | at most 32% | tile 15.7%, top 6.3% | S11 |
| chains | within 5% at each level | tile 1.003x, top 1.004x, 136 chains 1.103x | S11 |
| flat timing, both levels | 0 or better | setup +42.8 ps SS, hold +2.4 ps FF; S2 to T1 hold +31.2 ps FF | S11 |
| insertion from `core_clk` | T5, S1 at most 620 ps SS, 400 ps FF; S1 at least 300 ps FF | T5 531.7 / 359.9 ps; S1 532.0 / 357.4 ps, least 311.3 ps at FF | S11 |
| hand-off read-back | every view reads back | pass, with its six bad cases | S11 |
| scan shift, 136 chains; four-state simulation | pass | pass, pass | S11 |
| coverage | 90% lines and branches | tile 95.1% / 93.3%, top 97.5% / 96.7% | S11 |
| mutants | 26 of 30, 14 of 20 in control | tile 30 of 30, 19 of 20 with the release bars; top 30 of 30, 20 of 20 | S11 |

Static IR drop on the final databases of both levels, added at every
instance and clock buffer: 0.437% VDD and 0.462% VSS at the workload's power,
against shares of 1.6% at clock buffers and 2.4% at any cell (run S11). At
1.25 times that power the drop scales to 0.546% VDD and 0.577% VSS, against
the requirements' 2% at clock buffers and 3% per rail. The tile alone is
0.190% (0.237% at 1.25 times), the top alone 0.453% (0.566%). The
per-instance files of the hand-off (`make ir-handoff`, also run by `make
signoff`) give the same worst figures; their summaries and the die's drop
map in `runs/ir_handoff/` are now release 1.1's (S15): 0.451% VDD and
0.513% VSS of both levels added, 0.642% at 1.25 times. The power grid as
built, now generated from S15's databases with the grid unchanged, is a
section of the specification.

On 8 threads the tile took 50 minutes to GDS (39 of them in detailed route)
and 12 minutes of sign-off; the top took 10 minutes to its detailed route, 31
minutes of detailed route, 23 minutes of ECO stage and 23 minutes of
sign-off (DRC and mutants most of it); the hand-off and the project's own
checks 19 minutes.

## RTL freeze

RTL freeze is declared at the RTL of commit `70c8318`. From there an RTL
change needs a reason from a report, a review or a failing test. Release
1.1's RTL adds the read-and-clear counters, a change request, and mends the
crossbar's lane in force after an enable and the register bridge's echo of
the core reset, each found by a failing test (design review rows 22 and 7).

## Closed and open

Closed for release 1.1 (commit named):

- The read-and-clear change in the interface manual, the specification, the
  reference model, the RTL and the bench, and its review case by case
  (design review rows 29 to 33, row 30's wording of the bridge's raise rule
  included).
- The crossbar's lane in force after a write that enables a port and moves
  its lane, mended in the RTL and the reference model (`72a1d68`). The bench
  test `enable_new_lane` fails on the RTL before the mend (old-lane words
  sent) and passes after it at both levels, and so does the tile bench's
  case `enable_new_lane` at the tile's own pins (`7f1a3c9`).
- `lane_sweep` puts every port on every lane with data that drives every bit
  both ways (`84e3e48`); it catches the two crossbar mutants that the bench
  let live on the mended RTL (B2).
- Documents: the interface manual's port settings, filter, core and fabric
  reset, slave and tile register bus rules,
  at most eight wait states (seven after an idle cycle) derived from the RTL
  path in the specification, and the scan section's results of S11
  (`d9aa536`).
- The tile's `egr_` output delay is the derived 515.2 ps in its constraints,
  sign-off configuration and hand-off SDC (design review row 27).
- `make grid-doc` writes its working files only inside its output folder.
- The tile's die is held at 122.04 x 61.02 um (`0554c09`), after S12's tile
  came out at 7,579 um2 against the goal of 7,450 um2.
- The tile of release 1.1: SIGNOFF PASS with the release bars in run S14
  (28 checks, the record check against S13's rows included).
- The top of release 1.1: SIGNOFF PASS with the release bars in run S15
  (30 checks, the record check included), after the hold stage
  (`771344b`) took hold at FF from -2.1 to +6.1 ps. Flat timing of both
  levels passes in both modes, the hand-off reads back, and the project's
  own checks pass (S15).
- The register bridge after a fabric reset that meets a core reset or its
  release (design review row 7, `8790f56`): the bench test
  `fabric_core_reset` passes at both levels, with `bridge_race` and every
  other run, and the four-state simulation passes.

Closed for release 1.0 (run S11 unless named):

- Tile: SIGNOFF PASS in both modes with the release bars, with the lane
  selects split at a fanout of 32; DRC and LVS clean. The control mutant
  `request_valid_q` is caught by a tile-level testbench run as an extra bench
  (19 of 20 with the release bars, which leave extra benches out).
- Top: SIGNOFF PASS in both modes with the release bars on that run's tile.
  Setup +62.6 ps at SS and hold +2.5 ps at FF, no slew pin, DRC, LVS,
  equivalence, gate-level simulation, power, IR, structure and crossings
  pass. Global route ends with no overflow, and overflow is not passed to the
  detailed router. The ECO stage at both levels, run by `make signoff`,
  removes the wires of only the nets that it changes (the detailed router
  then moves some others: 1,346 routed nets differ after the top's ECO stage
  in S14, against 626 changed).
- Flat timing of both levels passes in both modes at SS and FF, with the
  insertion to T5 and S1 inside its limits at both corners since the trunk's
  buffers are SLVT (design review, row 28).
- Hand-off: views with SDCs that read without the sign-off tool, supply-net
  DEF, supply netlists with VDD and VSS ports at both levels, the tile's
  Liberty with VDD and VSS as pg_pins, per-instance IR of each level and the
  die, manifest naming the clean commit and the run, and read-back, all from
  S11 (`make handoff`, run by `make signoff`), and again from S15 for
  release 1.1, the top's timing views now with pg_pins. The power grid as
  built, the per-instance IR summaries, the generated pin and clock tables
  and the integration notes now come from release 1.1's databases (tile
  S14, top S15).
- Record: `runs/signoff.csv` was written from S11's databases by `signoff
  run --record` at both levels. Its tile rows are now S13's (which S14
  matched). Its top rows of slack and exceptions (setup, hold, timed and
  excepted endpoints, exceptions, max delays) are S15's, written by `signoff
  run --record --only slack,constrained,exceptions` on S15's databases; its
  other top rows are S11's, within 2% of S15's.
- `signoff/pending` was empty at release 1.0.
- The tile's 4,594 flip-flops against the 4,618 counted from the RTL:
  in each equalizer the word delay in force is limited to the depth, so its
  top bit is constant and its two lower bits equal two tap-select bits, and
  synthesis removes these 24 (traced in a flat Yosys run of the tile's RTL;
  the specification says so under "Tile floorplan").

Open:

- Release 1.1 has not been rebuilt in one clean `make release` run (about
  7 to 8 hours on 8 threads by the stage times of S14 and S15, the hold stage
  96 minutes of it); its levels were signed off in S14 and S15 from one
  build folder.
- The clock trunk has no shielding or non-default rule, so wires that the
  ECO stage routes beside its M6 spans move its delay (about 20 ps at FF on
  the west half in S14). The hold stage repairs what this leaves under the
  trigger; the trunk itself is unchanged.
- Each hold round's detailed route makes two passes over the whole die
  before it narrows to its violations, so a round takes about 45 minutes on
  8 threads for a handful of nets (S15).
- `flow/common/eco_hold.tcl` repeats the ECO stage's legalization, counting
  and routing steps, which stand in `flow/common/eco.tcl` as top-level code.
  Folding them into shared procedures changes `eco.tcl`, on which the ECO
  stage of both levels is stamped, so it waits for the next run that makes
  those stages again.
- Spare cells: this layout holds none. The ECO stage that places them, run
  at `a81d8f0`, left one end-of-line keep-out inside a spare gate's tie net
  on the tile (E5), and its top repair after the change did not converge in
  E4.
- The read-and-clear change under resets: a fabric reset alone that abandons
  a counter read already raised clears the counter and returns its count to
  nobody (specification, "Counter reads"), so exactly-once does not hold
  there.
- Hold on the source inputs into S1 is thin at both releases: +2.5 ps at
  the top and +2.4 ps flat in release 1.0 (`src_data[498]` into lane 15's
  S1); +6.1 ps at the top and in flat timing in release 1.1 (S15), whose
  least flat hold is +3.7 ps from `scan_in[84]` into a tile's first scan
  flip-flop.
- The least S1 insertion at FF has 11.3 ps of room over its 300 ps floor
  in release 1.0 and 38.2 ps in release 1.1, and the greatest 12.7 ps under
  its 400 ps limit in release 1.1 (S15).
- Weakness: the tile's control mutant is caught only by an extra bench,
  which sign-off leaves out at a release.
- The sign-off's bench check does not run the tile bench's extra cases
  (`enable_new_lane` at the tile's pins among them); its coverage and mutant
  checks do.
- The bench's runs take 87 to 88 s in all at each level, against the sign-off
  tool's note of 40 s (about 70 s before the new tests), which makes
  gate-level simulation and mutants slow.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also uses OpenROAD-flow-scripts (in
`$FLOW_HOME`) with the ASAP7 platform, OpenROAD, Yosys with `read_slang`,
Verilator, KLayout and Python 3.

## Test

The test command, which CI runs:

    make test

It runs `signoff run --only lock,design,bench` at both levels. `.ci/run`
runs `make ci`, which adds the mutants and coverage of both levels, the
four-state simulation, the tile's flow through placement with its
constraint, placement, supply and floorplan checks (`tile-ci`), and `signoff
run --early` on the placed tile and on the top synthesized against the
placed tile's views (`top-ci`). The CI dry run of commit `49b46c3` passed in
880 s on this machine. The dry run of `9564a64` before it failed once: the
flow's own make, under `make ci`'s `-j 4`, ran two syntheses of the top over
the same files, and one crashed on the other's half-written `mem.json`;
`49b46c3` runs that make serially at both levels. On `8790f56`
(run B3, outside CI) the bench passes at both levels with every run,
`signoff/pending` is empty, the mutants are 30 of 30 and 20 of 20 in control
at both levels (the tile's with its extra bench), coverage is 97.5% of lines
and 96.8% of branches at the top and 95.2% and 93.4% at the tile, and the
four-state simulation passes both runs.

## Build

`build/` holds every product; make it a link to a cache folder before the
first build. A stage reruns when the content of its inputs changes.

| target | does |
|---|---|
| `make tile` | the tile from RTL to GDS, views, IR estimate and pictures (about 51 minutes on 8 threads) |
| `make tile-signoff` | the tile's whole sign-off run |
| `make top-all` | the top through placement over the routed tile's views, IR estimate and pictures |
| `make top` | the top from RTL to GDS over the routed tile's views, its views and pictures |
| `make top-hold` | the top's flow up to its hold stage: hold rounds on the extracted wires of the ECO stage's route |
| `make top-bumps-config` | writes the bump feed points derived from the die into the top's sign-off configuration |
| `make top-signoff` | the top's whole sign-off run |
| `make signoff` | both levels through sign-off, the hand-off and the project's own checks |
| `make release` | the same run with the sign-off tool's release bars (`signoff run --release`) at both levels |
| `make handoff` | hand-off views of both levels with the supply-net DEF, per-instance IR, manifest and read-back |
| `make ir-handoff RUN=name` | per-instance static IR of the tile, the top and the die on both rails, with summaries |
| `make grid-doc RUN=name` | the specification's section on the power grid as built, from the final databases |
| `make integration-doc RUN=name` | the generated pin and clock tables of the integration notes |
