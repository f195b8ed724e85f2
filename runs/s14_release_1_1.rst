S14: release 1.1, both levels from one run
==========================================

Release 1.1's RTL mends the crossbar's lane in force after an enabling write
(design review row 22) and the register bridge after a fabric reset that
meets a core reset (row 7), and holds the read-and-clear counters. S14 lays
it out at both levels with the flow of release 1.0.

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
