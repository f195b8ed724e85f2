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
records are in [runs/](runs/index.rst); each keeps how its run was made and
what it found.

## Status

**Release 1.1 is signed off at both levels with the sign-off tool's release
bars.** Its design and flow are those of commit `771344b`, with the RTL of
commit `8790f56`:

- the tile: **SIGNOFF PASS** with the release bars in run S14, 28 checks,
  the record check included (record in runs/s14_release_1_1.rst);
- the top: **SIGNOFF PASS** with the release bars in run S15, 30 checks, the
  record check included, over S14's tile (record in runs/s15_top_hold.rst);
- the project's own checks on S15's databases pass: flat timing of both
  levels in both modes, the hand-off read-back, IR of both levels added,
  the target checks, scan shift over 136 chains and the four-state
  simulation, each with its bad cases failing.

S15 made the top's hold stage and the stages after it in S14's build
folder; every other stage of release 1.1 is S14's, with the same inputs at
`771344b`. Release 1.1 has not been made by one clean `make release` (see
"Open").

The figures below come from runs S14 and S15 (stage inputs of commit
`771344b`) for release 1.1 and from run S11 (commit `291f124`) for release
1.0, as their records give them.

## Release 1.1

Against release 1.0, release 1.1 holds:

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
  from the sixth `core_clk` edge after its reset ends (interface manual,
  "Core reset" and "Fabric reset"; specification, "Register bridge"; design
  review row 7).
- The tile's `egr_` output delay at the derived 515.2 ps (specification,
  "Clock insertion at the ports"; design review row 27).
- The hold stage after the top's ECO stage (specification, "Implementation
  flow").

It is laid out from its RTL with the flow, not as an ECO on release 1.0's
layout, and it carries no spare cells. The tile's die is the outline of RTL
freeze, 122.04 x 61.02 um.

Release 1.0 is commit `291f124`, signed off at both levels with the release
bars in run S11 (`make release` in a clean clone from an empty build folder,
10,089 s on 8 threads; record in runs/s11_release.rst). A clean clone of
`291f124` rebuilds it with `make release`.

## Targets and results

| target | limit | release 1.1 (tile S14, top S15) | release 1.0 (S11) |
|---|---|---|---|
| latency, source lane to egress | at most 8 cycles | 7 cycles | 7 cycles |
| lowest port rate in the power virus | at least 34.0 Gb/s | 34.006 Gb/s | 34.006 Gb/s |
| tile sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS, 28 checks, both modes | SIGNOFF PASS, 27 checks |
| tile setup / hold, routed | 0 or better | +101.2 ps SS / +6.0 ps FF | +98.3 / +4.5 ps |
| tile die area | at most 7,450 um2 | 7,446.9 um2 (122.04 x 61.02 um) | the same |
| tile utilization | 62% placed, within a point | 62.1% placed, 65.1% routed | 61.1%, 64.2% |
| tile static IR drop, power virus | share of 0.4% | 0.204% VDD, 0.238% VSS at 15.96 mW | 0.190% VDD, 0.185% VSS at 16.02 mW |
| tile cells, flip-flops | | 34,223 synthesized, 34,774 after routing; 4,602 | 33,801, 34,389; 4,594 |
| top sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS, 30 checks, both modes | SIGNOFF PASS, 29 checks |
| top setup / hold, routed | 0 or better | +42.6 ps SS / +6.1 ps FF | +62.6 / +2.5 ps |
| top slew | at most 320 ps | 264.2 ps at SS (`place11461/A`) | 266.2 ps (`place11962/A`) |
| top DRC, LVS, equivalence, gate-level simulation | clean, pass | clean, pass | clean, pass |
| top static IR drop, power virus | share of 1.2% | 0.399% VDD, 0.444% VSS at 151.54 mW | 0.409% VDD, 0.453% VSS at 151.77 mW |
| top global route | no overflow | no overflow | no overflow |
| top die, channels | channels at most 10 um | 526.2 x 167.9 um, channels 7.56 um | the same |
| top cells, flip-flops | estimate 16,000 | 9,598 synthesized, 19,372 after routing (71.5%); 2,095 | 9,643, 19,300; 2,092 |
| SLVT share | at most 32% | tile 16.0%, top 6.5% | tile 15.7%, top 6.3% |
| chains | within 5% at each level | tile 1.003x, top 1.004x, 136 chains 1.103x | the same |
| flat timing, both levels | 0 or better | setup +42.6 ps SS, hold +3.7 ps FF; hold inside the tiles +6.0 ps; S2 to T1 hold +33.7 ps FF | setup +42.8 ps, hold +2.4 ps; S2 to T1 hold +31.2 ps |
| insertion from `core_clk`, SS | T5 and S1 at most 620 ps | T5 550.2 ps, S1 567.9 ps | T5 531.7 ps, S1 532.0 ps |
| insertion from `core_clk`, FF | T5 and S1 at most 400 ps, S1 at least 300 ps | T5 382.2 ps, S1 338.2 to 387.3 ps | T5 359.9 ps, S1 311.3 to 357.4 ps |
| IR of both levels added | 1.6% at clock buffers, 2.4% at any cell | 0.451% VDD, 0.513% VSS | 0.437% VDD, 0.462% VSS |
| hand-off read-back | every view reads back | pass, 32 files, with its six bad cases | pass |
| scan shift, 136 chains; four-state simulation | pass | pass, pass | pass, pass |
| coverage, lines / branches | at least 90% | tile 95.2% / 93.4%, top 97.5% / 96.8% | tile 95.1% / 93.3%, top 97.5% / 96.7% |
| mutants, all / in control | at least 85% and 70% | tile 30 of 30, 19 of 20; top 30 of 30, 20 of 20 | the same |

Static IR drop, added over both levels at every instance and clock buffer at
the workload's power, is 0.451% on VDD and 0.513% on VSS (S15), against
shares of 1.6% at clock buffers and 2.4% at any cell. At 1.25 times that
power it scales to 0.563% and 0.642%, against the requirements' 2% at clock
buffers and 3% per rail. The tile alone is 0.204% and 0.238% (0.298% at
1.25 times), the top alone 0.399% and 0.444% (0.555%). The per-instance
summaries and the die's drop map are in `runs/ir_handoff/` (`make
ir-handoff`), and the power grid as built is a section of the specification,
both generated from S15's databases.

Stage times on 8 threads, from S14 and S15: the tile took 98 minutes to
GDS, 80 of them in detailed route. The top took 71 minutes of detailed
route, 65 of ECO stage and 96 of hold stage (two rounds), and about 50
minutes of sign-off, 47 of them in DRC. Part of the top's detailed route
ran beside the tile's sign-off.

## RTL freeze

RTL freeze is declared at the RTL of commit `70c8318`. From there an RTL
change needs a reason from a report, a review or a failing test. Release
1.1's RTL adds the read-and-clear counters, a change request, and two mends,
each found by a failing test: the crossbar's lane in force after an enabling
write and the register bridge's echo of the core reset (design review rows
22 and 7).

## Closed and open

Closed for release 1.1 (runs S14 and S15 unless named):

- Tile: SIGNOFF PASS in both modes with the release bars (S14); DRC and
  LVS clean, setup +101.2 ps at SS and hold +6.0 ps at FF. Its control
  mutant `request_valid_q` is caught by a tile-level testbench that runs as
  an extra bench, which the release bars leave out, so its control mutants
  stand at 19 of 20 at a release.
- Top: SIGNOFF PASS in both modes with the release bars (S15), over S14's
  tile: setup +42.6 ps at SS, hold +6.1 ps at FF, no slew pin, and DRC, LVS,
  equivalence, gate-level simulation, power, IR, structure and crossings
  pass. Global route ends with no overflow.
- Flat timing of both levels passes in both modes at SS and FF, with every
  insertion limit met (S15).
- Hand-off: views with SDCs that read without the sign-off tool, supply-net
  DEF, supply netlists with VDD and VSS ports, Liberty views with VDD and
  VSS as pg_pins at both levels, per-instance IR of each level and the die,
  a manifest, and a read-back of all 32 files (`make handoff`, run by `make
  signoff`; S15).
- The read-and-clear change in the interface manual, the specification, the
  reference model, the RTL and the bench, with its review case by case
  (design review rows 29 to 33).
- The crossbar's lane in force after a write that enables a port and moves
  its lane (design review row 22): the bench test `enable_new_lane` passes
  at both levels, and so does the tile bench's case of the same name at the
  tile's own pins. `lane_sweep` puts every port on every lane with data that
  drives every bit both ways.
- The register bridge after a fabric reset that meets a core reset or its
  release (design review row 7): the bench test `fabric_core_reset` passes
  at both levels, with `bridge_race` and every other run, and the four-state
  simulation passes both runs.
- The tile's `egr_` output delay is the derived 515.2 ps in its
  constraints, sign-off configuration and hand-off SDC (design review row
  27).
- Record: `runs/signoff.csv` holds the tile rows of S13, whose tile S14
  matches figure for figure, and the top's slack and exception rows of S15
  (setup, hold, timed and excepted endpoints, exceptions, max delays); the
  top's other rows are S11's and lie within 2% of S15's.
- `signoff/pending` is empty.
- The tile keeps 4,602 of the 4,626 flip-flops counted from the RTL. In
  each equalizer the word delay in force is limited to the depth, so its top
  bit is constant and its two lower bits equal two tap-select bits, and
  synthesis removes these 24 (specification, "Tile floorplan").

Open:

- Release 1.1 has not been made by one clean `make release` run. By the
  stage times of S14 and S15 it takes about 7 to 8 hours on 8 threads.
- The clock trunk has no shielding or non-default rule, so wires that the
  ECO stage routes beside its M6 spans move its delay (about 20 ps at FF on
  the west half in S14). The hold stage repairs the hold that this leaves
  under its trigger; the trunk itself is unchanged.
- Each hold round's detailed route makes two passes over the whole die
  before it narrows to its violations, so a round takes about 45 minutes on
  8 threads for a handful of nets (S15).
- `flow/common/eco_hold.tcl` repeats the ECO stage's legalization, counting
  and routing steps, which stand in `flow/common/eco.tcl` as top-level code.
  Folding them into shared procedures changes `eco.tcl`, on which the ECO
  stage of both levels is stamped, so it waits for a run that makes those
  stages again.
- The comments of the flow scripts still give the runs behind each setting
  (S1 to S14); changing them would change the stages' stamps.
- Spare cells: the layout holds none. An ECO stage that makes the
  read-and-clear change on release 1.0's routed databases with spare cells
  (`eco/`: `change.tcl`, `route.tcl`, `procs.tcl`, `read_clear.patch`,
  `eco.mk` and its sign-off configurations) stays in the tree outside the
  build and CI. It runs at commit `a81d8f0` (`make eco-tile`, `make
  eco-top`); its tile route ends with one end-of-line keep-out inside a
  spare gate's tie net, and its top repair does not converge (runs E3 to
  E5).
- The read-and-clear change under resets: a fabric reset alone that abandons
  a counter read already raised clears the counter and returns its count to
  nobody (specification, "Counter reads"), so exactly-once does not hold
  there.
- Hold on the source inputs into S1 is thin: +6.1 ps at the top and in flat
  timing (S15); the least flat hold is +3.7 ps, from `scan_in[84]` into a
  tile's first scan flip-flop.
- The least S1 insertion at FF is 38.2 ps over its 300 ps floor, and the
  greatest 12.7 ps under its 400 ps limit (S15).
- Weakness: the tile's control mutant is caught only by an extra bench,
  which sign-off leaves out at a release.
- The sign-off's bench check does not run the tile bench's extra cases
  (`enable_new_lane` at the tile's pins among them); its coverage and mutant
  checks do.
- The bench's runs take 61 s in all at the top (S15) and 69 s at the tile
  (S14), against the sign-off tool's note of 40 s, which makes gate-level
  simulation and mutants slow.
- S15's hand-off manifest names `771344b-dirty`: the clone's one change
  was `runs/signoff.csv`, rewritten by the record run, which the hand-off
  does not hold.
- Not traced: which two endpoints raise the top's excepted endpoints from
  262 (S11) to 264 (S14, S15), and where the tile's wire grows by 5.7% from
  S11 to S13.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also uses OpenROAD-flow-scripts (in
`$FLOW_HOME`) with the ASAP7 platform, OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3.

## Test

The test command, which CI runs:

    make test

It runs `signoff run --only lock,design,bench` at both levels. `.ci/run`
runs `make ci`, which adds the mutants and coverage of both levels, the
four-state simulation, the tile's flow through placement with its
constraint, placement, supply and floorplan checks (`tile-ci`), and `signoff
run --early` on the placed tile and on the top synthesized against the
placed tile's views (`top-ci`). The CI dry run of commit `434a617` passed in
884 s on this machine.

## Build

`build/` holds every product; make it a link to a cache folder before the
first build. A stage reruns when the content of its inputs changes.

| target | does |
|---|---|
| `make tile` | the tile from RTL to GDS, views, IR estimate and pictures |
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
