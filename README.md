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

![the routed top over eight routed tiles, run S6](runs/images/top_route.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
review of the plan is [doc/design_review.rst](doc/design_review.rst). Run
records are in [runs/](runs/index.rst).

## Targets and results

Figures from run S6: `make signoff` in a clean clone of commit `22d8b25`, on
8 threads, from an empty build folder (record in runs/s5_s6_closure.rst). The
RTL is that of commit `70c8318`. **The tile is signed off (SIGNOFF PASS); the
top is not**: it fails one item, hold at FF on one source input by 4.1 ps,
and flat timing fails the same hold and the S1 insertion limit at FF by
0.5 ps. The commits after `22d8b25` on main (the hand-off with its read-back,
its SDCs that name their reference register and the top's supply ports, the
tile's views with pg_pins, the ECO stage that keeps the flow's guides and
buffers loads that stay slow on routed wires, and the SLVT clock trunk) have
not yet been through a whole run.

| target | limit | measured | run |
|---|---|---|---|
| latency, source lane to egress | at most 8 cycles | 7 cycles | S6 |
| lowest port rate in the power virus | at least 34.0 Gb/s | 34.006 Gb/s | S6 |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, both modes | S6 |
| tile setup / hold, routed | 0 or better | +98.3 ps SS / +4.5 ps FF | S6 |
| tile die area | at most 7,450 um2 | 7,446.9 um2 (122.04 x 61.02 um) | S6 |
| tile utilization | 62% placed, within a point | 61.1% placed (S3), 64.2% routed (S6) | S3, S6 |
| tile static IR drop, power virus | share of 0.4% | 0.190% VDD, 0.185% VSS at 16.02 mW | S6 |
| top sign-off | SIGNOFF PASS | FAIL: slack (1 hold endpoint); 28 checks pass | S6 |
| top setup / hold, routed | 0 or better | +73.9 ps SS / -4.1 ps FF (`src_data[499]` to S1) | S6 |
| top slew | at most 320 ps | no pin over | S6 |
| top DRC, LVS, equivalence, gate-level simulation | clean | clean, pass | S6 |
| top static IR drop, power virus | share of 1.2% | 0.448% VSS, 0.404% VDD at 151.8 mW | S6 |
| top global route | no overflow | no overflow | S6 |
| top die, channels | channels at most 10 um | 526.2 x 167.9 um, channels 7.56 um | S6 |
| top cells | estimate 16,000 | 9,643 synthesized, 19,234 placed (71.5%) | S6 |
| SLVT share | at most 32% | tile 15.7%, top 6.2% | S6 |
| chains | within 5% at each level | tile 1.003x, top 1.004x, 136 chains 1.103x | S6 |
| flat timing, both levels | 0 or better | setup +71.9 ps SS, hold -4.2 ps FF; S2 to T1 hold +31.0 ps FF | S6 |
| insertion from `core_clk` | T5, S1 at most 620 ps SS, 400 ps FF; S1 at least 300 ps FF | T5 608.7 / 399.5 ps; S1 400.5 ps at FF, 0.5 ps over | S6 |
| scan shift, 136 chains; four-state simulation | pass | pass, pass | S6 |
| coverage | 90% lines and branches | tile 95.1% / 93.3%, top 97.5% / 96.7% | S6 |
| mutants | 26 of 30, 14 of 20 in control | tile 30 of 30, 20 of 20 (19 of 20 at a release); top 100% | S6 |

Static IR drop on the final databases of both levels, added at every
instance and clock buffer: 0.437% VDD and 0.462% VSS at the workload's power,
against shares of 1.6% at clock buffers and 2.4% at any cell (run S6). At 1.25
times that power the drop scales to 0.546% VDD and 0.578% VSS, against the
requirements' 2% at clock buffers and 3% per rail. The tile alone is 0.190%
(0.237% at 1.25 times), the top alone 0.448% (0.560%). The per-instance files
of the hand-off (`make ir-handoff`) give the same worst figures on S6's
databases; their summaries and the die's drop map are in `runs/ir_handoff/`
(written from S6's build by the scripts of the checkout named in their
headers). The power grid as built, generated from S6's databases, is a
section of the specification.

On 8 threads the tile took about 55 minutes to GDS (40 of them in detailed
route) and 10 minutes of sign-off; the top took 33 minutes to its detailed
route, 33 minutes of detailed route, 33 minutes of ECO stage and 25 minutes of
sign-off (DRC most of it); the project's own checks about 15 minutes. The
time of the whole `make signoff` is in the run record.

## RTL freeze

RTL freeze is declared at the RTL of commit `70c8318`, unchanged since. From
here an RTL change needs a reason from a report, a review or a failing test.

## Closed and open

Closed:

- Tile: SIGNOFF PASS in both modes from a clean clone (S3, again in S6), with
  the lane selects split at a fanout of 32; DRC and LVS clean. The control
  mutant `request_valid_q` is caught by a tile-level testbench run as an
  extra bench (19 of 20 at a release, where extra benches are left out).
- Top: setup met (+73.9 ps at SS) with the hub's read data captured in the
  middle of the strip; source and scan inputs take their hold delay in their
  own port buffers, so global route ends with no overflow and overflow is no
  longer passed to the detailed router; structure and crossings listed and
  passing; slew, DRC, LVS, equivalence, gate-level simulation, power, IR and
  record pass (S6). The top's figures are in `runs/signoff.csv` (run S5).
- The ECO stage at both levels, run by `make signoff`, routes every net it
  changes (S4's unrouted nets came from an incremental route opened after the
  repair).
- Clock insertion limits to T5 and S1 set in the specification and judged by
  flat timing, which takes the top's own reference register.
- Hand-off: views, supply-net DEF, per-instance IR of each level and the die,
  manifest and read-back (`make handoff`, run on S4's databases); power
  grid as built, per-instance IR summaries and the integration notes'
  tables generated from S6's databases (doc/integration.rst).

Open (each in `signoff/pending` with its figure):

- Top hold at FF, -4.1 ps on one source input (`src_data[499]` to
  `u_spine.g_lane[15].s1_data[19]`), S6. The ECO stage repaired it to 12 ps on
  the extracted wires, and its full global route then moved the guides of
  nets it had not changed: the one net of that path lost a detour (12.3 to
  7.1 fF) and 16 ps of hold with it. A stage that keeps the guides of
  unchanged nets is on main and was tried on S6's route (trial S7, see the
  run record): hold +9.3 ps at FF, but one slew pin stays at 348 ps
  (`place11954/A`, a three-pin net that the repair leaves untouched and that
  only S6's new global route of every net shortened). Not yet in a whole
  run.
- Flat timing: hold -4.2 ps at FF (the same path), and S1 insertion at FF
  400.5 ps against the 400 ps limit; T5 reaches 399.5 ps. The ECO stage's
  route of the clock trunk moves the insertion by several ps from run to run
  (S5 27 ps down, S6 3 ps up), so the FF insertion stands too close to its
  limit.
- Hand-off read-back: the top's supply netlist has no VDD/VSS ports (its
  database has no supply pins on the bumps). The tile's Liberty wrote the
  supplies as signal inputs; the views are now written with pg_pins, not yet
  in a whole run.
- The tile's `egr_` output delay is 370 ps against a derived 470 ps (design
  review row 27); nothing fails meanwhile.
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
