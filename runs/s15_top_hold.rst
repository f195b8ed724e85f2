S15: the top's hold rounds after its ECO stage
==============================================

S14 laid release 1.1 out at both levels. Its tile was signed off with the
release bars, and its top missed hold at FF by 2.1 ps on one source input
after the ECO stage. S15 adds a stage after the ECO stage that repairs the
endpoints still under the hold trigger on extracted wires, and signs the top
off again.

How the run was made
--------------------

S15 ran in a clean clone of ``771344b`` on 8 threads, with ``build/`` linked
to S14's build folder and the locked limits beside the clone. Every stage
input of the tile and of the top up to its ECO stage is the same in content
at ``771344b`` as at S14's ``8d44012``, so ``make`` made none of those stages
again; S15's tile is S14's (and S13's), and its top is S14's up to the ECO
stage's database. The commands, in order:

1. ``make top-hold``: the new stage (``flow/common/eco_hold.tcl``), 5,735 s.
2. ``make top``: fill, final database, GDS, the three timing views (one
   corner a session) and the pictures.
3. ``make -k handoff scan-shift scan-shift-faults four-state
   four-state-faults`` beside the next two steps.
4. ``signoff run signoff/mdf_top.toml --record --only
   slack,constrained,exceptions``, in a folder of its own, to write the top's
   timing rows of ``runs/signoff.csv`` (below).
5. ``make top-signoff SIGNOFF_FLAGS=--release``.
6. ``make handoff`` again and the rest of ``signoff-checks``, since the
   per-instance IR of the hand-off and flat timing read the top's sign-off
   folder, which step 5 empties first.

Why S14's top missed hold
-------------------------

S14's endpoint was not among those that its ECO stage repaired: before the
stage it had +15.5 ps at FF, after it -2.1 ps. The same path on the two
extracted databases (``5_2_route`` before the stage, ``5_3_eco`` after)::

                                      before    after
    launch reference (mean clock)      319.2    337.3
    src_data[56] to the D pin           71.2     58.0
    capture clock at s1_data[24]       363.5    385.8
    slack                              +15.5     -2.1

- The data lost 13.2 ps: the wire from ``input14429`` (HB1xp67) to
  ``_10714_/B`` was routed again by the stage although neither cell nor pin
  changed, and came out with 8.1 fF against 11.3 fF.
- The clock moved the capture 4.2 ps more than the launch reference. The
  trunk's own route is the same in both databases, but its centre net's wire
  capacitance grew from 46.64 to 56.64 fF, because nets of the stage
  (buffers of slow loads among them) were routed on the M6 tracks beside the
  trunk's M6 spans. The wire and buffer from the trunk's centre to its west
  buffer grew from 44.7 to 64.7 ps at FF on the launch side, and every
  register clocked through the west half of the trunk arrives about 20 ps
  later.
- 1,346 routed nets differ between the two databases, against the 626 that
  the repair and the legalization changed.

The ECO stage repairs once, to 12 ps, on estimated wires for the nets that
it changes; the route that follows moves the wires of other nets, and an
endpoint that was not repaired can lose more than the margin.

The hold rounds
---------------

The new stage measures hold on the ECO stage's extracted database, takes
the endpoints under the trigger (6 ps) at either corner, and lets the repair
buffer only the nets into them, every other net being held with
``set_dont_touch``. It legalizes, routes the changed nets again, extracts
and measures again, for up to three rounds::

                                           before    round 1    round 2
    setup wns at slow (ps)                   42.6       42.5       42.6
    hold worst at fast (ps)                  -2.1        2.5        6.1
    hold tns at fast (ps)                    -2.1        0.0        0.0
    hold worst at slow (ps)                  25.6       30.1       30.1
    max slew violations                         0          0          0
    endpoints under the trigger                            6          1
    cells added                                            6          1
    nets changed                                          12          2
    route drc violations                                   0          0

Round 1 took the six endpoints under 6 ps (``src_data[56]`` into lane 1's
``s1_data[24]`` among them) and left ``s1_data[27]`` of lane 15, not one of
them, at +2.5 ps after its route; round 2 took that one. Between the ECO
stage's database and the stage's, 75 routed nets differ, against 14
changed. Each round's detailed route made two passes over the whole die
(about 20 minutes each on 8 threads) before it worked only where violations
were left, so each round took about 45 minutes.

.. figure:: images/s15_top_route.png

   S15's routed top by wire.

The top's sign-off
------------------

``make top-signoff SIGNOFF_FLAGS=--release`` on S15's databases, with
S14's tile signed off beside it (exit 0 after about 50 minutes, DRC 2,797 s
of it)::

    PASS  electrical   13 of 13 items passed, 160 s
    PASS  slack        30 of 30 items passed, 163 s
    PASS  lvs          7 of 7 items passed, 761 s
    PASS  ir           2 of 2 items passed, 946 s
    PASS  mutants      2 of 2 items passed, 2010 s
    PASS  drc          3 of 3 items passed, 2797 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mdf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slack check's worst items from ``report.json``::

    setup/func/SS: 0.042577 ns, u_core_reset_sync.rst_sync_n$_DFF_P_/QN to u_spine.g_lane[3].s2_dec_group[0]$_SDFF_PN0_/D
    hold/func/FF:  0.006085 ns, src_data[459] to u_spine.g_lane[14].s1_data[11]$_SDFF_PN0_/D
    hold/shift/FF: 0.006085 ns, the same path
    hold/func/SS:  0.030097 ns, ahb_addr[10] to u_ahb_slave.request_addr[10]$_SDFFE_PN0P_/D

.. list-table:: Sign-off figures of the top, S15 against S14
   :header-rows: 1

   * - figure
     - S15
     - S14
   * - setup at SS (ps)
     - +42.6 (core reset synchronizer to ``s2_dec_group[0]`` of lane 3)
     - +42.6, the same path
   * - hold at FF (ps)
     - +6.1 (``src_data[459]`` to ``s1_data[11]`` of lane 14)
     - -2.1 (``src_data[56]`` to ``s1_data[24]`` of lane 1)
   * - power over the virus (mW)
     - 151.54 (die)
     - 151.54
   * - static IR drop, VDD / VSS
     - 0.399% / 0.444%
     - 0.399% / 0.444%
   * - worst slew at SS (ps)
     - 264.2 (``place11461/A``, limit 320)
     - 264.2, the same pin
   * - cells after routing
     - 19,372, 71.5%
     - 19,365, 71.5%
   * - wire (um)
     - 649,426
     - 649,427
   * - DRC, LVS, equivalence, gate-level simulation
     - clean, pass
     - clean, pass
   * - mutants, coverage
     - 30 of 30, 20 of 20; 97.5% / 96.8%
     - the same

The endpoint at +6.1 ps was the seventh-worst of the ECO stage's database,
at +6.1 ps, just over the trigger, so the hold rounds left it alone and
their routes did not move it.

Hand-off and the project's checks
---------------------------------

The hand-off read back in full: 32 files that match the manifest's sizes
and checksums, the GDS of both levels, each level's LEF and three timing
views with pg_pins VDD and VSS, supply netlists, netlists and SPEF at each
corner, the SDCs, and supply DEFs with all 41,629 (tile) and 179,957 (top)
supply shapes and vias; its six bad cases failed as they must. The manifest
names ``771344b-dirty``: the clone's one change was ``runs/signoff.csv``,
written by step 4, which the hand-off does not hold. The per-instance IR of
the die, at the workload's power::

    die VDD: 675999 instances, worst 0.451% (3.154 mV) at g_tile[0].u_tile/FILLER_183_837
    die VSS: 675999 instances, worst 0.513% (3.593 mV) at g_tile[4].u_tile/clkbuf_4_4_0_core_clk_regs
    PASS clock_ir_vdd 0.451% <=1.6%
    PASS clock_ir_vss 0.513% <=1.6%
    PASS cell_ir_vdd 0.451% <=2.4%
    PASS cell_ir_vss 0.513% <=2.4%

The project's target checks passed: SLVT 16.0% (tile) and 6.5% (top),
tile utilization 65.1%, channels 7.56 um, chains 1.003x, 1.004x and
1.103x. Flat timing of both levels::

    run       top wires   setup WNS   setup TNS  hold WNS    hold TNS tile hold  S2-T1 hold  S2-T1 setup  T5 min  T5 max     s  status
    func_SS   annotated        42.6         0.0      22.6         0.0      22.6        91.3         83.3   448.6   550.2   570  pass
    func_FF   annotated       298.4         0.0       3.7         0.0       6.0        33.7        370.8   309.5   382.2   593  pass
    shift_SS  annotated      3888.2         0.0      22.6         0.0      22.6        91.3       9142.3   448.6   550.2   532  pass
    shift_FF  annotated      4198.1         0.0       3.7         0.0       6.0        33.7       9429.8   309.5   382.2   552  pass

Flat hold at FF is +3.7 ps, from ``scan_in[84]`` into a first scan
flip-flop of tile 4 (an equalizer's ``line_q[5]``); the source inputs into S1
have +6.1 ps flat, as at the top. The least S1 insertion at FF is 38.2 ps over its floor
and the greatest 12.7 ps under its 400 ps limit; T5 is 17.8 ps under it.
Flat timing's four bad cases failed as they must.

Scan shift passed over the tile's 16 chains and the die's 136 (the top's 8
of 261 to 262 flip-flops, 235 s of simulation), and its three bad netlists
(a cut chain, a bypassed flip-flop, a spare flip-flop on a chain) failed.
The four-state simulation passed both runs, and its two bad cases (no core
reset, a filter without its state reset) failed. The self-tests of the
target checks, the per-instance IR, the grid and the integration tables
passed, each bad case failing.

The record
----------

``runs/signoff.csv`` held S11's top rows, and S14 showed that release 1.1
moves two of them out of the record's 2%: setup from +62.6 to +42.6 ps, and
excepted endpoints from 262 to 264 (which two endpoints were added was not
traced). Step 4 wrote the rows of
the three checks that give those figures from S15's database: setup
+42.577 ps, hold +6.085 ps, 25,536 timed endpoints, 21 exceptions, 264
excepted endpoints and 13.441 ns of max delays. The top's other rows (cells,
area, wire, power, bench) stay S11's; in S14 they lay within 2% of them.
