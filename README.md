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

![the routed top over eight routed tiles, run S4](runs/images/top_route.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
review of the plan is [doc/design_review.rst](doc/design_review.rst). Run
records are in [runs/](runs/index.rst).

## Targets and results

Figures from the whole rebuild S3 and S4: `make signoff` in a clean clone of
commit `509b925`, continued in the same clone at commit `cf1ceb3` after the
top's ECO stage stopped (record in runs/s3_s4_rebuild.rst). The RTL is that
of commit `70c8318`. **The tile is signed off (SIGNOFF PASS); the top is
not**: its ECO stage stopped with nets left unrouted, and the top's figures
below are those of its routed database without that stage, which fails
hold and slew.

| target | limit | measured | run |
|---|---|---|---|
| latency, source lane to egress | at most 8 cycles | 7 cycles | S3 |
| lowest port rate in the power virus | at least 34.0 Gb/s | 34.006 Gb/s | S3 |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, both modes | S3 |
| tile setup / hold, routed | 0 or better | +98.3 ps SS / +4.5 ps FF | S3 |
| tile die area | at most 7,450 um2 | 7,446.9 um2 (122.04 x 61.02 um) | S3 |
| tile utilization | 62% placed, within a point | 61.1% placed, 64.2% routed | S3 |
| tile static IR drop, power virus | share of 0.4% | 0.190% at 16.02 mW | S3 |
| top sign-off | SIGNOFF PASS | FAIL: slack, electrical; record open | S4 |
| top setup / hold, routed | 0 or better | +83.2 ps SS / -12.7 ps FF (11 source inputs) | S4 |
| top slew | at most 320 ps | 1 pin at 348 ps | S4 |
| top DRC, LVS, equivalence, gate-level simulation | clean | clean, pass | S4 |
| top static IR drop, power virus | share of 1.2% | 0.449% VSS, 0.402% VDD at 151.7 mW | S4 |
| top global route | no overflow | no overflow | S3 |
| top die, channels | channels at most 10 um | 526.2 x 167.9 um, channels 7.56 um | S4 |
| top cells | estimate 16,000 | 9,643 synthesized, 18,983 placed | S4 |
| SLVT share | at most 32% | tile 15.7%, top 6.3% | S4 |
| chains | within 5% at each level | tile 1.003x, top 1.004x, 136 chains 1.103x | S4 |
| flat timing, both levels | 0 or better | setup +80.4 ps SS, hold -12.8 ps FF; S2 to T1 hold +30.3 ps FF | S4 |
| insertion from `core_clk` | T5, S1 at most 620 ps SS, 400 ps FF; S1 at least 300 ps FF | T5 605.3 / 397.3 ps, met | S4 |
| scan shift, 136 chains; four-state simulation | pass | pass, pass | S4 |
| coverage | 90% lines and branches | tile 95.1% / 93.3% | S3 |
| mutants | 26 of 30, 14 of 20 in control | tile 30 of 30, 20 of 20 (19 of 20 at a release) | S3 |

Static IR drop on the final databases of both levels, added at every
instance and clock buffer: 0.437% VDD and 0.462% VSS at the workload's power,
against shares of 1.6% at clock buffers and 2.4% at any cell. At 1.25 times
that power the drop scales to 0.578% at clock buffers and at any cell,
against the requirements' 2% and 3% per rail. The tile alone is 0.190% (0.237%
at 1.25 times), the top alone 0.449% (0.561%).

On 8 threads the tile took about 55 minutes to GDS and 10 minutes of
sign-off, the top 40 minutes to its detailed route, its ECO stage about 35
minutes before it stopped, and its sign-off 24 minutes (DRC most of it);
the project's own checks took about 15 minutes. Because the run was
continued by hand, no single time for `make signoff` was kept.

## RTL freeze

RTL freeze is declared at the RTL of commit `70c8318`, unchanged since. From
here an RTL change needs a reason from a report, a review or a failing test.

## Closed and open

Closed:

- Tile: SIGNOFF PASS in both modes from a clean clone (S3), with the lane
  selects split at a fanout of 32; DRC and LVS clean (T7's failures were not
  reproduced, and their reports were never read). The control mutant
  `request_valid_q` is caught by a tile-level testbench run as an extra
  bench (19 of 20 at a release, where extra benches are left out).
- Top: setup met (+83.2 ps at SS) with the hub's read data captured in the
  middle of the strip; source and scan inputs take their hold delay in their
  own port buffers, so global route ends with no overflow and overflow is no
  longer passed to the detailed router; structure and crossings listed and
  passing; DRC, LVS, equivalence, power and IR pass (S4).
- Clock insertion limits to T5 and S1 set in the specification and judged
  by flat timing, which now takes the top's own reference register.
- ECO stage on the routed database at both levels, run by `make signoff`;
  scan stitch rule for synchronizer first stages in the common stitch; make
  rules of both levels rerun on content.

Open (each in `signoff/pending` with its figure):

- The top's ECO stage stopped after its route with nets left unrouted (S4);
  the cause was not found. Without it the top fails hold (-12.7 ps at FF on
  11 source inputs) and slew (1 pin, 348 ps), and flat timing fails hold
  (-12.8 ps). In the S2 trial the same stage cleared all hold misses and all
  but 2 of 37 slew pins.
- The top's figures are not yet in `runs/signoff.csv`.
- The tile's `egr_` output delay is 370 ps against a derived 470 ps (design
  review row 27); nothing fails meanwhile.
- Weakness: the tile's control mutant is caught only by an extra bench,
  which sign-off leaves out at a release.
- The ECO stage reroutes every net (35 to 40 minutes a level), because the
  router stopped on untouched pins when only changed nets were cleared.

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
