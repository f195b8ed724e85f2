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

![the routed top over eight routed tiles, run S8](runs/images/top_route.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the review
of the plan is [doc/design_review.rst](doc/design_review.rst), and chip
integration is described in [doc/integration.rst](doc/integration.rst). Run
records are in [runs/](runs/index.rst).

## Release 1.0

Release 1.0 is not made yet. Its run, S8, is `make release` (`make signoff`
with the sign-off tool's release bars) in a clean clone of commit `8e5d35b`,
on 8 threads from an empty build folder, in 11,239 s (record in
runs/s8_release.rst). **The tile is signed off with the release bars (SIGNOFF
PASS); the top is not**: it fails on one pin's slew (354.7 ps at SS against
320 ps) and on its record (setup +56.1 ps against the +77.8 ps recorded from
S5). Every other check of the top passes, slack included, and flat timing of
both levels passes in both modes at SS and FF. The hand-off read-back and
every check of the project's own pass.

The slew pin was under the limit before the top's ECO stage (268.7 ps) and
over it after the stage's new detailed route of every net. The stage of
commit `e2bdf73` routes again only the nets that it changes. In trial S10,
S8's routed top went through that stage, its GDS and sign-off in a copy of
S8's build: **SIGNOFF PASS mdf_top, 29 checks** (setup +62.6 ps at SS, hold
+2.5 ps at FF), and flat timing of both levels passes in both modes (setup
+42.8 ps at SS, hold +2.4 ps at FF). S10 is not a whole run, so release 1.0
waits for one `make release` of that commit or a later one. The commits on
main after `e2bdf73` change documents, records and one comment in the trunk's
script.

## Targets and results

Figures from run S8 (commit `8e5d35b`, RTL of commit `70c8318`).

| target | limit | measured | run |
|---|---|---|---|
| latency, source lane to egress | at most 8 cycles | 7 cycles | S8 |
| lowest port rate in the power virus | at least 34.0 Gb/s | 34.006 Gb/s | S8 |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, both modes | S8 |
| tile setup / hold, routed | 0 or better | +98.3 ps SS / +4.5 ps FF | S8 |
| tile die area | at most 7,450 um2 | 7,446.9 um2 (122.04 x 61.02 um) | S8 |
| tile utilization | 62% placed, within a point | 61.1% placed, 64.2% routed | S8 |
| tile static IR drop, power virus | share of 0.4% | 0.190% VDD, 0.185% VSS at 16.02 mW | S8 |
| top sign-off | SIGNOFF PASS | FAIL: electrical (1 slew pin), record (setup); 27 checks pass | S8 |
| top setup / hold, routed | 0 or better | +56.1 ps SS / +4.6 ps FF | S8 |
| top slew | at most 320 ps | 1 pin over, `place11874/A` 354.7 ps at SS | S8 |
| top DRC, LVS, equivalence, gate-level simulation | clean | clean, pass | S8 |
| top static IR drop, power virus | share of 1.2% | 0.454% VSS, 0.408% VDD at 151.85 mW | S8 |
| top global route | no overflow | no overflow | S8 |
| top die, channels | channels at most 10 um | 526.2 x 167.9 um, channels 7.56 um | S8 |
| top cells | estimate 16,000 | 9,643 synthesized, 19,197 after routing (71.5%) | S8 |
| SLVT share | at most 32% | tile 15.7%, top 6.3% | S8 |
| chains | within 5% at each level | tile 1.003x, top 1.004x, 136 chains 1.103x | S8 |
| flat timing, both levels | 0 or better | setup +34.0 ps SS, hold +3.5 ps FF; S2 to T1 hold +30.6 ps FF | S8 |
| insertion from `core_clk` | T5, S1 at most 620 ps SS, 400 ps FF; S1 at least 300 ps FF | T5 530.5 / 359.1 ps; S1 531.0 / 357.0 ps, least 310.4 ps at FF | S8 |
| hand-off read-back | every view reads back | pass, with its six bad cases | S8 |
| scan shift, 136 chains; four-state simulation | pass | pass, pass | S8 |
| coverage | 90% lines and branches | tile 95.1% / 93.3%, top 97.5% / 96.7% | S8 |
| mutants | 26 of 30, 14 of 20 in control | tile 30 of 30, 19 of 20 with the release bars; top 30 of 30, 20 of 20 | S8 |

Static IR drop on the final databases of both levels, added at every
instance and clock buffer: 0.437% VDD and 0.462% VSS at the workload's power,
against shares of 1.6% at clock buffers and 2.4% at any cell (run S8). At 1.25
times that power the drop scales to 0.546% VDD and 0.578% VSS, against the
requirements' 2% at clock buffers and 3% per rail. The tile alone is 0.190%
(0.237% at 1.25 times), the top alone 0.454% (0.568%). The per-instance files
of the hand-off (`make ir-handoff`, also run by `make signoff`) give the same
worst figures; their summaries and the die's drop map are in
`runs/ir_handoff/`, written by S8. The power grid as built, generated from
S8's databases, is a section of the specification.

On 8 threads the tile took about 45 minutes to GDS (34 of them in detailed
route) and 10 minutes of sign-off; the top took 10 minutes to its detailed
route, 34 minutes of detailed route, 38 minutes of ECO stage and about 30
minutes of sign-off (mutants and DRC most of it); the hand-off and the
project's own checks about 20 minutes.

## RTL freeze

RTL freeze is declared at the RTL of commit `70c8318`, unchanged since. From
here an RTL change needs a reason from a report, a review or a failing test.

## Closed and open

Closed:

- Tile: SIGNOFF PASS in both modes from a clean clone, with the release bars
  too (S8, as in S3 and S6), with the lane selects split at a fanout of 32;
  DRC and LVS clean. The control mutant `request_valid_q` is caught by a
  tile-level testbench run as an extra bench (19 of 20 with the release bars,
  which leave extra benches out).
- Top: hold met at every corner (+4.6 ps at FF, S8) with the ECO stage's
  incremental global route, which keeps the guides of the nets it does not
  change; setup met (+56.1 ps at SS); DRC, LVS, equivalence, gate-level
  simulation, power, IR, structure and crossings pass (S8). Global route
  ends with no overflow, and overflow is not passed to the detailed router.
- Flat timing of both levels passes in both modes at SS and FF (S8), with the
  insertion to T5 and S1 inside its limits at both corners since the trunk's
  buffers are SLVT (design review, row 28).
- Hand-off: views with SDCs that read without the sign-off tool, supply-net
  DEF, supply netlists with VDD and VSS ports at both levels, the tile's
  Liberty with VDD and VSS as pg_pins, per-instance IR of each level and the
  die, manifest and read-back, all from S8 (`make handoff`, run by `make
  signoff`). The power grid as built, the per-instance IR summaries and the
  integration notes come from S8's databases.
- Record: S8's top setup (+56.1 ps) lay 21.7 ps from S5's recorded figure,
  so both levels were signed off again with `--record` on S8's databases
  (tile SIGNOFF PASS; top failing only the slew pin), and `runs/signoff.csv`
  now holds S8's figures.
- The tile's 4,594 flip-flops against the 4,618 counted from the RTL:
  in each equalizer the word delay in force is limited to the depth, so its
  top bit is constant and its two lower bits equal two tap-select bits, and
  synthesis removes these 24 (traced in a flat Yosys run of the tile's RTL;
  the specification says so under "Tile floorplan").
- The ECO stage at both levels, run by `make signoff`, now removes and routes
  again only the nets it changes (commit `e2bdf73`); on S8's route it left no
  slew pin and hold at +2.4 ps at FF (trial E2).

Open:

- Top slew (in `signoff/pending`): `place11874/A` at 354.7 ps at SS in S8.
  It was at 268.7 ps before the ECO stage, whose detailed route of every net
  laid the net's 130 um branch to that pin on more resistive wire. Trial S9
  (a wider margin for buffering slow loads) moved the miss to another pin
  (`place9899/A`, 328.3 ps). The stage of commit `e2bdf73` keeps the wires of
  unchanged nets; trials E2 and S10 cleared the pin and signed the top off,
  but no whole run has covered that commit yet.
- Hold margins are thin: the top's hold at FF is +2.5 ps and flat hold +2.4
  ps in S10 (+4.6 and +3.5 ps in S8), where the ECO stage repairs to 12 ps
  on estimated wires and the route of the changed nets takes most of it back.
- Release 1.0: not made, since the top of S8 is not signed off and S10 is
  not a whole run.
- The least S1 insertion at FF has 10.4 ps of room over its 300 ps floor
  (S8), and flat setup at SS is +34.0 ps (S8, tile 4's register write data
  from the hub).
- The tile's `egr_` output delay is 370 ps against the derived budget
  (design review row 27); nothing fails meanwhile.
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

It runs `signoff run --only lock,design,bench` at both levels. `.ci/run`
runs `make ci`, which adds the mutants of both levels, the tile's flow
through placement with its constraint, placement, supply and floorplan checks
(`tile-ci`), and `signoff run --early` on the placed tile and on the top
synthesized against the placed tile's views (`top-ci`). It also runs coverage of both levels and the four-state simulation; it
took about 12 minutes on this machine.

## Build

`build/` holds every product; make it a link to a cache folder before the
first build. A stage reruns when the content of its inputs changes.

| target | does |
|---|---|
| `make tile` | the tile from RTL to GDS, views, IR estimate and pictures (about 51 minutes on 8 threads) |
| `make tile-signoff` | the tile's whole sign-off run |
| `make top-all` | the top through placement over the routed tile's views, IR estimate and pictures |
| `make top-bumps-config` | writes the bump feed points derived from the die into the top's sign-off configuration |
| `make signoff` | both levels from RTL through sign-off, the hand-off and the project's own checks |
| `make release` | the same run with the sign-off tool's release bars (`signoff run --release`) at both levels |
| `make handoff` | hand-off views of both levels with the supply-net DEF, per-instance IR, manifest and read-back |
| `make ir-handoff RUN=name` | per-instance static IR of the tile, the top and the die on both rails, with summaries |
| `make grid-doc RUN=name` | the specification's section on the power grid as built, from the final databases |
| `make integration-doc RUN=name` | the generated pin and clock tables of the integration notes |
