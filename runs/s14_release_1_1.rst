S14: release 1.1, both levels from one run
==========================================

Release 1.1's RTL mends the crossbar's lane in force after an enabling write
(design review row 22) and the register bridge after a fabric reset that
meets a core reset (row 7), and holds the read-and-clear counters. S14 lays
it out at both levels with the flow of release 1.0.

How the run was made
--------------------

S14 ran in a clean clone on 8 threads, with ``build/`` linked to an empty
folder and the locked limits beside the clone, as two parts of ``make
release`` so that the tile could start while the bridge was being mended:

1. ``make -k tile tile-signoff SIGNOFF_FLAGS=--release``, started at 21:52
   on ``ed7230b``. The clone was brought to ``d5d2b10`` while the tile was in
   detailed route and to ``8d44012`` before its sign-off began. None of the
   tile's stage inputs differ between those commits (the mend is in the
   register bridge, which lies in the top alone), so the tile's stages are
   those of one commit, and its sign-off ran on ``8d44012``.
2. ``make -k top top-signoff handoff signoff-checks SIGNOFF_FLAGS=--release``
   on ``8d44012``, started at 23:33 once the tile's views were written, beside
   the tile's sign-off.

The RTL is that of ``8790f56`` at both levels. Part 1 ended with exit 0 after
7,565 s.

The tile
--------

The tile came out identical to S13's (same cells, wire, slack and IR to the
last digit), and its detailed route ended with no violation after 80 minutes
(4,785 s). Its sign-off with the release bars passed, the record check
included, against the rows that S13 wrote::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mdf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

At a release the extra bench is left out, so the tile's control mutants were
19 of 20 (95%, bar 70%).

The top
-------

The top's global route ended with no overflow (M2 47.5%, M4 39.4%), 19,056
cells (2,095 flip-flops, 8 lockup latches) and 845 to 886 nets across each
strip column. Its detailed route ended with no violation after 71 minutes
(4,242 s, 31 in S11, part of it beside the tile's sign-off and a CI dry run).
The ECO stage then gave::

                                           before      after
    setup wns at slow (ps)                   21.6       42.6
    hold worst at fast (ps)                  -5.4       -2.1
    hold tns at fast (ps)                   -12.5       -2.1
    setup wns at fast (ps)                  241.2      298.3
    hold worst at slow (ps)                  18.9       25.6
    max slew violations                         0          0
    margins: setup 5 ps, hold 12 ps (repair below 6 ps), slew 15%, capacitance 10%
    cells added 309, removed 0, resized 8, moved 0
    nets changed 626, antenna repair rounds 0

It repaired 196 hold endpoints to 12.0 ps on estimated wires; on the routed
and extracted changed nets one endpoint came back at -2.1 ps::

    Startpoint: src_data[56] (input port clocked by core_clk)
    Endpoint: u_spine.g_lane[1].s1_data[24]$_SDFF_PN0_
     337.3  337.3   clock network delay (propagated)
      29.2  367.8 v input14429/Y (HB1xp67_ASAP7_75t_L)
      28.8  396.6 v _10714_/Y (AND2x2_ASAP7_75t_L)
     385.8  385.8   clock network delay (propagated)
       8.0  393.8   clock uncertainty
       5.1  398.8   library hold time
      -2.1   slack (VIOLATED)

The stage repairs once: it has no second round for an endpoint that the new
route leaves under its trigger. In S11 the same route took 9.6 ps back and
left +2.4 ps. The ECO stage took 65 minutes (23 in S11), most of it the
detailed route of the changed nets.

The top's sign-off with the release bars::

    FAIL  slack        28 of 30 items passed, 152 s
            fail hold/func/FF: -0.002147 ns (at least 0), src_data[56] to u_spine.g_lane[1].s1_data[24]$_SDFF_PN0_/D; 1 of 10280 endpoints miss, by 0.002147 ns in all
            fail hold/shift/FF: -0.002147 ns (at least 0), src_data[56] to u_spine.g_lane[1].s1_data[24]$_SDFF_PN0_/D; 1 of 10288 endpoints miss, by 0.002147 ns in all
    PASS  drc          3 of 3 items passed, 3015 s
    FAIL  record       17 of 19 items passed, 0 s
            fail excepted_endpoints: 264, recorded as 262 (within 0.02)
            fail setup_slack_ns: 0.042561, recorded as 0.062613 (within 0.0188)
    SIGNOFF FAIL mdf_top (not signed off): 28 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, faults

.. figure:: images/s14_top_route.png

   S14's routed top by wire.

.. list-table:: Sign-off figures of S14
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup at SS (ps)
     - +101.2
     - +42.6 (core reset synchronizer to ``s2_dec_group[0]`` of lane 3)
   * - hold at FF (ps)
     - +6.0
     - -2.1 (``src_data[56]`` to ``s1_data[24]`` of lane 1)
   * - power over the virus (mW)
     - 15.96
     - 151.54 (die)
   * - static IR drop, VDD / VSS
     - 0.238%
     - 0.399% / 0.444%
   * - worst slew at SS (ps)
     - electrical check passes
     - 264.2 (``place11461/A``, limit 320)
   * - cells after routing
     - 34,774, 65.1% routed
     - 19,365, 71.5%
   * - DRC, LVS, equivalence, gate-level simulation
     - clean, pass
     - clean, pass
   * - mutants, coverage
     - 30 of 30, 19 of 20 control (release bars); 95.2% / 93.4%
     - 30 of 30, 20 of 20; 97.5% / 96.8%

Hand-off and the project's checks
---------------------------------

The hand-off read back in full: 32 files whose manifest names commit
``8d44012``, the GDS of both levels, each level's LEF and its three timing
views with pg_pins VDD and VSS (the top's for the first time in a whole
run), supply netlists, netlists and SPEF at each corner, SDCs, and the top's
supply DEF with all 179,957 supply shapes and vias. Its bad cases failed as
they must. The per-instance IR of the die, at the workload's power::

    die VDD: 675987 instances, worst 0.451% (3.154 mV) at g_tile[0].u_tile/FILLER_183_837
    die VSS: 675987 instances, worst 0.513% (3.593 mV) at g_tile[4].u_tile/clkbuf_4_4_0_core_clk_regs
    PASS clock_ir_vdd 0.451% <=1.6%
    PASS clock_ir_vss 0.513% <=1.6%

The project's target checks passed: SLVT 16.0% (tile) and 6.5% (top),
tile utilization 65.1%, channels 7.56 um, chains 1.003x, 1.004x and 1.103x.
Flat timing of both levels::

    run       top wires   setup WNS   setup TNS  hold WNS    hold TNS tile hold  S2-T1 hold  S2-T1 setup  T5 min  T5 max     s  status
    func_SS   annotated        42.6         0.0      22.6         0.0      22.6        91.1         83.6   448.6   550.2   433  pass
    func_FF   annotated       298.3         0.0      -2.1        -2.1       6.0        33.5        371.0   309.5   382.2   446  fail
    shift_SS  annotated      3888.1         0.0      22.6         0.0      22.6        91.1       9142.6   448.6   550.2   405  pass
    shift_FF  annotated      4197.8         0.0      -2.1        -2.1       6.0        33.5       9430.0   309.5   382.2   419  fail

Flat hold at FF misses by the top's -2.1 ps; hold inside the tiles is
+6.0 ps. The insertion limits pass, the least S1 insertion at FF with
38.0 ps over its floor (11.3 in S11) and the greatest with 12.9 ps under
its 400 ps limit.

Not run
-------

S15 (``s15_top_hold.rst``) continues from this run's build folder: it adds
the top's hold stage after the ECO stage, signs the top off again and runs
what follows here.

The rest of ``signoff-checks`` (scan shift over the chains, the four-state
simulation and their bad cases) was still running when this record was
written, and ended with the session. ``runs/signoff.csv`` was not written:
its tile rows are S13's, which S14's tile matched, and its top rows are
S11's.

The register bridge
-------------------

S13 stopped before its top, with the bridge's echo cleared by ``hresetn``
(``8d5bd8d``) and ``fabric_core_reset`` failing at both levels. The echo that
follows the fabric side's view whatever ``hresetn`` does (``72a1d68``) made
that test pass but failed the four-state power-up run, because a core reset
of four ``core_clk`` edges ends before the fabric side's view of the core
domain has left its power-up values, and the core side armed on them.

Commit ``8790f56`` keeps the echo free of ``hresetn`` and adds a three-bit
count on the core side, cleared by the core reset, that holds off arming
until the sixth ``core_clk`` edge after the reset ends. The echo that the
core side can first arm on is then taken at least nine ``core_clk`` periods
after the clocks start, after the fabric side's third ``hclk`` edge. Copies
of the bridge with other counts, each run through ``tb/four_state/run.sh``
on the power-up run alone (``+cycles=300``)::

    count 0: run 1 (+cycles=300): 409 samples, 725 unknown outputs, core released after 4 edges, fabric after 4
    count 1: run 1 (+cycles=300): 409 samples, 725 unknown outputs, core released after 4 edges, fabric after 4
    count 2: run 1 (+cycles=300): 409 samples, 0 unknown outputs, core released after 4 edges, fabric after 4
    count 6 (make four-state, both runs):
    run 1 (+cycles=300): 409 samples, 0 unknown outputs, core released after 4 edges, fabric after 4
    run 2 (+cycles=300 +core_edges=24): 416 samples, 0 unknown outputs, core released after 24 edges, fabric after 4

Count 0 is the echo alone. The count of six leaves four edges over the least
that passes at this bench's clock phases, for other phases (the count's
derivation is in the specification, "Register bridge").

B3: bench, mutants and coverage on the mended RTL
-------------------------------------------------

B3 is the bench of both levels (``signoff run --only lock,design,bench``)
on the working tree that became ``8790f56``, whose bridge comment was
reworded before the commit, then ``make mutants-top mutants-tile
coverage-top coverage-tile`` in a clean clone of ``8790f56``. ``signoff/pending`` still
held the rows of row 7's miss (bench, mutants and coverage for the bench run;
mutants and coverage at ``8790f56``):

* bench: every run passes at both levels, ``fabric_core_reset`` with
  ``bridge_race`` among them; the only failing item was the pending row,
  which no longer had a failure under it (runs 72 s at the top, 76 s at the
  tile);
* mutants: top 30 of 30 and 20 of 20 in control (1 proved equivalent), tile
  30 of 30 and 20 of 20 (its extra bench included);
* coverage: top 97.5% of lines and 96.8% of branches, tile 95.2% and 93.4%.

Each check's only failing item was its pending row, so ``8d44012`` empties
``signoff/pending``.
