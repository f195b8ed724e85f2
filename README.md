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

![the routed top over eight routed tiles, run S11](runs/images/top_route.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the review
of the plan is [doc/design_review.rst](doc/design_review.rst), and chip
integration is described in [doc/integration.rst](doc/integration.rst). Run
records are in [runs/](runs/index.rst).

## Release 1.1 (in progress)

Release 1.1 is release 1.0 changed as an ECO on its routed databases, not
implemented again. It holds one change request and spare cells for later
metal-only fixes:

- A read of `PORT_FORWARDED` or `PORT_CUT` that is answered OKAY returns the
  count and clears the counter at the edge at which it is performed, so
  software can sum counts over time (interface manual, "Counters";
  specification, "Counter reads"). A write still clears.
- Spare cells at both levels, about 1% of each level's cell area on a regular
  grid, inputs on tie cells and outputs open (integration notes, "Spare
  cells").
- The tile's `egr_` output delay at the derived 515.2 ps (design review row
  27).

The frozen design stays as released, so that make rebuilds release 1.0's
databases: `rtl/`, `tb/`, `model/`, `constraints/` and `flow/` are those of
release 1.0, and the released RTL is `rtl/` itself, unchanged since the RTL
freeze at commit `70c8318` (`git diff 70c8318 -- rtl` prints nothing in a
clean clone). The change lives in `eco/`:

- `eco/read_clear.patch` changes the RTL, the reference model and the bench;
  make applies it to a copy in `build/eco/source`, whose `design.json` names
  the copy.
- `eco/change.tcl` reads release 1.0's routed and repaired database of each
  level, removes the tile's old counter clears with the gates that drove only
  them, builds the new clears from the request registers, and adds the spare
  cells, each with a tie cell of its own. New cells take free sites where the
  released wires leave their pins reachable, with every released cell left
  in place; a spare flip-flop, which has M2 shapes of its own, takes the
  sites where they meet the fewest released nets, and those nets are routed
  again. Only the nets that the change touches are routed, in sessions of
  their own (`eco/route.tcl`): every other routed net keeps its wire as an
  ordinary net whose guides are cleared, which the router neither moves nor
  routes again but sees with all its rules, and the clock nets with a
  non-default rule are held as special wiring (the router's patches
  included). The router's own check of the whole block then judges the new
  wires against the released route: a routed net with a new violation is
  routed again with a routing obstruction over the place, and a held net is
  routed again only where an obstruction would cover a pin. The frozen
  repair, fill, GDS and view scripts then run on `build/eco`.
- `signoff/mdf_tile_eco.toml` and `signoff/mdf_top_eco.toml` sign release
  1.1 off with the same limits, a `[frozen]` table against release 1.0's
  database, and the tile's new egress budget. The equivalence check judges
  the ECO netlist against the changed RTL, synthesized only as its reference.

`make signoff` (and `make release`) builds release 1.0's tile and top with
the frozen flow, then the ECO of both levels, their sign-off, the hand-off
and the project's own checks on release 1.1's databases.

Status: release 1.1 is not made, and nothing of it is signed off. No whole
run of it has been made. The change stage was tried at both levels on release
1.0's databases, rebuilt by the frozen flow in a working build (trials E3 to
E5, records in runs/e3_eco_trial.rst, runs/e4_eco_route.rst and
runs/e5_eco_route.rst). In its last attempt (E5, the stage as on main):

- Route: every unchanged net keeps its wire without guides, where the router
  sees all its rules. The top's route adds no violation by the router's
  check of the whole block (its stage then still failed on 6 router markers
  against held clock wiring, which the check of the real wiring does not
  find and which no longer count). The tile's first route adds 10, and two more
  rounds leave 1: an end-of-line keep-out inside the tie net of one spare
  AOI21 gate, over its pins, which the rounds cannot clear. The tile's
  stage was stopped there, so release 1.1 has no tile database yet. With the
  unchanged nets held as special wiring (E4 and E5's first attempts) the
  router did not see their corner and end-of-line rules, and 170 to 183 new
  violations stayed on the tile.
- Placement: no released cell moves. Tile: 32 groups, 576 spare cells and
  50.9 um2 (1.13% of the released cell area), 33 patch cells, 17 gates
  removed, utilization 63.9% before and 64.4% after, each kind within 11.5
  to 15.1 um of every point (about 15 um asked). Top: 18 groups, 324 cells
  and 28.6 um2 (1.04%), each kind within 26.2 to 28.3 um of every point of
  the strip (about 30 um asked).
- The spare flip-flops' own M2 sends held nets to be routed again: 89 on the
  tile and 17 on the top, three of them spine nets, all named in the change
  report.

No sign-off, hand-off or own check of release 1.1 has passed, so the ECO
report against release 1.0 (cells added, removed, resized and moved, nets
routed again, and each sign-off figure before and after, from
`scripts/release_figures.py compare runs/release_1.0_figures.csv`) is not yet
written.

## Release 1.0 (previous release)

Release 1.0 is commit `291f124`. Its run, S11, is `make release` (`make
signoff` with the sign-off tool's release bars) in a clean clone of that
commit, on 8 threads from an empty build folder, in 10,089 s (record in
runs/s11_release.rst). It ended with **SIGNOFF PASS at both levels with the
release bars** (tile 27 checks, top 29), the top built on that run's tile.
Flat timing of both levels passes in both modes at SS and FF, the hand-off
reads back in full, and every check of the project's own passes.

The commits on main after `291f124` change documents and run records, one
comment in the top's grid script, the ECO stage's date on a database that it
writes unchanged (`ec9099e`, so that make does not run the stage again), and
VDD and VSS pg_pins in the top's timing views (`3dbfc4a`). No whole run has
been made of them.

## Targets and results

Figures from run S11 (commit `291f124`, RTL of commit `70c8318`).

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
map are in `runs/ir_handoff/`, written by S11. The power grid as built,
generated from S11's databases, is a section of the specification.

On 8 threads the tile took 50 minutes to GDS (39 of them in detailed route)
and 12 minutes of sign-off; the top took 10 minutes to its detailed route, 31
minutes of detailed route, 23 minutes of ECO stage and 23 minutes of
sign-off (DRC and mutants most of it); the hand-off and the project's own
checks 19 minutes.

## RTL freeze

RTL freeze is declared at the RTL of commit `70c8318`, unchanged since. From
here an RTL change needs a reason from a report, a review or a failing test.

## Closed and open

Closed for release 1.1 (commit named):

- The read-and-clear change in the interface manual, the specification, the
  reference model, the RTL and the bench (`eco/read_clear.patch`), and its
  review case by case (design review rows 29 to 33). Before the review's
  tests were added, every bench run passed at both levels, with mutants 30 of
  30 and 20 of 20 at both levels and coverage above 90% (CI dry run of
  `3dfbce3`).
- The build of release 1.1 as an ECO on release 1.0's databases with the
  frozen sources and flow left as released (`283fa5b`), its own sign-off
  configurations, and release 1.0's figures kept for the change's report.
- Spare-cell lists in the hand-off with their read-back, and the SLVT share
  and scan shift simulation leaving out true spares, each shown failing on its
  bad cases on scratch databases with spare cells (`3dfbce3`).
- `make grid-doc` writes its working files only inside its output folder
  (`3dfbce3`).
- Design review row 30: the interface manual misdescribed release 1.0's
  register bridge, which raises a request only once the previous request's
  acknowledge is seen low. The manual ("Fabric reset", "Counters") and the
  specification ("Register bridge", "Counter reads") now give the edge at
  which the request is raised, and the review's fabric-reset test predicts
  each of its 64 cut reads from that rule. Every bench run of release 1.1
  passes at both levels, with mutants 30 of 30 and 20 of 20 at both levels
  and coverage 95.1% / 93.3% (tile) and 97.5% / 96.7% (top), lines /
  branches, in a working clone of this change; `signoff/pending` is empty.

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
  removes and routes again only the nets that it changes.
- Flat timing of both levels passes in both modes at SS and FF, with the
  insertion to T5 and S1 inside its limits at both corners since the trunk's
  buffers are SLVT (design review, row 28).
- Hand-off: views with SDCs that read without the sign-off tool, supply-net
  DEF, supply netlists with VDD and VSS ports at both levels, the tile's
  Liberty with VDD and VSS as pg_pins, per-instance IR of each level and the
  die, manifest naming the clean commit and the run, and read-back, all from
  S11 (`make handoff`, run by `make signoff`). The power grid as built, the
  per-instance IR summaries and the integration notes come from S11's
  databases.
- Record: `runs/signoff.csv` holds S11's figures, written by `signoff run
  --record` at both levels on S11's databases.
- `signoff/pending` is empty.
- The tile's 4,594 flip-flops against the 4,618 counted from the RTL:
  in each equalizer the word delay in force is limited to the depth, so its
  top bit is constant and its two lower bits equal two tap-select bits, and
  synthesis removes these 24 (traced in a flat Yosys run of the tile's RTL;
  the specification says so under "Tile floorplan").

Open:

- Release 1.1 (see its section): no whole run. The tile's change route ends
  with one end-of-line keep-out inside a spare gate's tie net that its rounds
  cannot clear (E5); the top's routes clean. The spare flip-flops' own M2
  sends 89 held tile nets and 17 held top nets (three of them spine nets) to
  be routed again. The frozen repair stage after the top's change repairs on
  release 1.0's own +2.4 ps of hold (its trigger is 6 ps), and its route did
  not converge in E4 (50, then 175 violations); it has not been run on E5's
  top. Neither ECO configuration has passed sign-off past the bench, and
  `runs/signoff.csv` has no row for them yet.
- The read-and-clear change under resets: a fabric reset alone that abandons
  a counter read already raised clears the counter and returns its count to
  nobody (specification, "Counter reads"), so exactly-once does not hold
  there.
- Hold margins are thin in release 1.0: the top's hold at FF is +2.5 ps and
  flat hold +2.4 ps, both on `src_data[498]` into lane 15's S1.
- The least S1 insertion at FF has 11.3 ps of room over its 300 ps floor
  (release 1.0).
- The tile's `egr_` output delay is 515.2 ps in release 1.1's constraints
  (design review row 27); release 1.0's stay at 370 ps. On release 1.0's tile
  the egress paths have +270.1 ps of setup at SS against 515.2 ps.
- Weakness: the tile's control mutant is caught only by an extra bench,
  which sign-off leaves out at a release.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also uses OpenROAD-flow-scripts (in
`$FLOW_HOME`) with the ASAP7 platform, OpenROAD, Yosys with `read_slang`,
Verilator, KLayout and Python 3.

## Test

The test command, which CI runs:

    make test

It runs `signoff run --only lock,design,bench` at both levels on release
1.0's frozen sources and on release 1.1's patched copy. `.ci/run` runs `make
ci`, which adds the mutants and coverage of both levels on release 1.1's
sources, the four-state simulation on them, the tile's flow through placement
with its constraint, placement, supply and floorplan checks (`tile-ci`), and
`signoff run --early` on the placed tile and on the top synthesized against
the placed tile's views (`top-ci`). The CI dry run of commit `4bc3391` passed
in 12 minutes on this machine, beside a layout run; release 1.1's mutants were
30 of 30 and 20 of 20 at both levels (the tile's control mutants 19 of 20 by
its own bench alone, as in release 1.0), and its coverage 95.1% of lines and
93.3% of branches at the tile, 97.5% and 96.7% at the top. Every bench run of
both releases passes at both levels.

## Build

`build/` holds every product; make it a link to a cache folder before the
first build. A stage reruns when the content of its inputs changes.

| target | does |
|---|---|
| `make tile` | the tile from RTL to GDS, views, IR estimate and pictures (about 51 minutes on 8 threads) |
| `make tile-signoff` | the tile's whole sign-off run |
| `make top-all` | the top through placement over the routed tile's views, IR estimate and pictures |
| `make top-bumps-config` | writes the bump feed points derived from the die into the top's sign-off configuration |
| `make eco-tile`, `make eco-top` | release 1.1: the change on release 1.0's routed database of each level, repair, fill, GDS, views and pictures in `build/eco` |
| `make eco-tile-signoff`, `make eco-top-signoff` | release 1.1's sign-off of each level |
| `make signoff` | release 1.0's levels with the frozen flow, release 1.1's ECO and sign-off at both levels, the hand-off and the project's own checks |
| `make release` | the same run with the sign-off tool's release bars (`signoff run --release`) at both levels |
| `make handoff` | hand-off views of release 1.1 at both levels, with the spare-cell lists, with the supply-net DEF, per-instance IR, manifest and read-back |
| `make ir-handoff RUN=name` | per-instance static IR of the tile, the top and the die on both rails, with summaries |
| `make grid-doc RUN=name` | the specification's section on the power grid as built, from the final databases |
| `make integration-doc RUN=name` | the generated pin and clock tables of the integration notes |
