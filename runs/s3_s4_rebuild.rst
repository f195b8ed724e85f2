S3 and S4: whole rebuild from a clean clone
===========================================

S3 is ``make signoff`` in a clean clone of commit ``509b925``, on 8 threads,
with ``build/`` linked to an empty folder. The RTL is that of commit
``70c8318``.

Tile
----

The tile was built from synthesis to GDS and signed off in S3, with the same
figures as T8, from which nothing in its flow had changed but the ECO stage.
That stage found no violation on the extracted routed tile and wrote the
database unchanged::

    eco: no violation on the extracted routed database, so the database is written unchanged
    setup wns 98.3 ps at ss and 288.2 ps at ff
    hold worst 4.5 ps at ff and 12.7 ps at ss

The tile's whole sign-off run ends in ``SIGNOFF PASS mdf_tile: 27 passed``,
with both modes, DRC, LVS, power, IR, gate-level simulation, equivalence and
the record within 2% of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis
     - 63
   * - placement
     - 193
   * - detailed route
     - 2,409
   * - sign-off
     - 608

Top
---

The top's stages through detailed routing passed in S3. The clock tree stage
swapped 687 port buffers for delay cells (HB1 143, HB2 28, HB3 62, HB4 454)
and added 212 hold buffers, and global route after repair (57 buffers for
slew, 130 for hold) ended with no overflow, at +25.1 ps of setup and +8.3 ps
of hold.

The ECO stage then stopped in S3 before its repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
      'u_spine.g_lane\[10\].s1_data\[12\]$_SDFF_PN0_/QN' and net '_00405_' ...

The stage was changed to estimate the nets that it changes from placement
(commit ``cf1ceb3``, which also gave the top's ECO 15% of slew margin), the
clone was brought to that commit, and ``make -k top top-signoff handoff
signoff-checks`` continued the run in it (S4). Only the ECO stages reran,
since every earlier stage's inputs were unchanged. The top's ECO repaired 9
slew nets and 50 hold endpoints, routed clean (0 router violations, 0
antenna violations), and then stopped on its own check that every net is
routed::

    Error: eco.tcl, 261 eco: nets are left unrouted

The nets were not named, and the routed database was not written. To read
the rest of the top's sign-off in this session, the routed database before
the ECO stage was copied by hand as the ECO stage's output, and the top's
remaining stages and sign-off ran on it. The top's figures below are
therefore those of the routed top without the ECO stage.

The top's whole sign-off run on it ends in ``SIGNOFF FAIL mdf_top: 26
passed; failed: slack, electrical; open: record``. DRC (1,430 s), LVS,
equivalence, gate-level simulation, power, IR, structure, crossings, clocks
and levels pass.

.. list-table::
   :header-rows: 1

   * - figure
     - S1
     - S4 (without the ECO stage)
   * - setup at SS
     - −37.0 ps
     - +83.2 ps
   * - hold at FF
     - −2.4 ps (3 endpoints)
     - −12.7 ps (11 endpoints, ``src_data[506]`` to S1)
   * - slew over 320 ps
     - 9 pins, worst 344 ps
     - 1 pin, 348 ps (``place11954/A``)
   * - structure, crossings
     - fail (not listed)
     - pass (7 latches, 8 unread inputs, 82 crossings)
   * - cells, utilization
     - 19,547
     - 18,983, 71.4%
   * - power, IR drop
     - 152.6 mW, 0.443%
     - 151.7 mW, 0.449% (VSS), 0.402% (VDD)
   * - clock latency, skew
     - 565 ps, 86 ps
     - 566 ps, 90 ps
   * - flat setup at SS, hold at FF
     - −46.5 ps, −15.5 ps
     - +80.4 ps, −12.8 ps
   * - flat S2 to T1 hold at FF
     - +29.9 ps
     - +30.3 ps (tiles 0 and 4)
   * - T5 insertion at SS, at FF
     - 500 to 614 ps, 324 to 400 ps
     - 493 to 605 ps, 318 to 397 ps

The hold misses are the ones the ECO stage repairs (in the S2 trial it took
hold at FF from +0.1 to +4.1 ps); the port delay cells left 11 ``src_``
inputs just short after the detailed route. Flat timing reads the same
``src_`` path at −12.8 ps and the tiles' first scan flip-flops at −8.1 ps.

The project's own checks ran on the final databases of both levels: Vt
share (tile 15.7%, top 6.3%), utilization, channels (7.56 um), chains
(1.003x, 1.004x, die 1.103x), IR at every instance and clock buffer with both
levels added (0.437% VDD, 0.462% VSS), the scan shift of all 136 chains and
the four-state simulation pass, and each of their bad inputs fails as it
must. Flat timing fails on hold as above.

Not done: the top's ECO stage to its end, the cause of its unrouted nets, and
the record of the top's figures.
