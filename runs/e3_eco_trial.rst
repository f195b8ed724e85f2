E3: first trial of release 1.1's change stage
=============================================

E3 ran release 1.1's change stage (``eco/change.tcl``) at both levels in a
working build, not in a clean clone. The frozen stages of that build were run
S11's, copied in, and their content stamps matched the checkout, so make took
them as built, apart from two stages whose scripts changed after ``291f124``:
the top's grid stage (a comment, ``a4da10f``) and the repair stage of both
levels (``ec9099e``). Both were run again. The top's repair gave S11's report
line for line, and its database differs from S11's in bytes only. The tile's
found no violation, as in S11. E3 is therefore the change on release 1.0's
layout, but it is no whole run, and it ended before any sign-off of release
1.1.

Change stage, first attempts
----------------------------

The attempts on the tile went as follows. Each was read before the next.

1. The stage stopped before placement: ``set_placement_padding -instances``
   wants timing-graph instances, and the stage holds database ones. It now
   pads each new cell with ``dpl::set_padding_inst``.
2. The router crashed in pin access (signal 11 in
   ``FlexGCWorker::initDesign``) after the stage had destroyed the old clear
   gates inside the incremental route. The removals now come before
   ``pin_access``, and only the additions fall inside the incremental route.
3. The detailed route stopped in its second iteration with DRT-1231 on
   ``g_port[7].u_port_counters/forwarded_count[21]/SE``, a scan enable pin on
   a net that the change does not touch. Routing the nets of every released
   cell beside a new cell again took in thousands of nets and did not help.
   The stage now removes the wires of the net of each pin that the router
   names and runs the route again.
4. With that retry the tile routed in full, and the stage then stopped in its
   report on a variable that the neighbour loop of attempt 3 had overwritten.
   The routed database had not been written, so the run was lost. The stage
   now writes the database before its report, and the neighbour loop is gone.

Change stage, last attempt
--------------------------

The top (spare cells only) ran 2,955 s on 8 threads, beside the tile's run.
The router named one lost access point (``u_bridge.response_rdata[23]/SI``)
and routed again once:

.. code-block:: text

    patch cells added 0, removed 0
    spare groups 23 (23 columns, 1 rows, pitch 22.8 x 38.3 um, every point within 22.3 um)
    spare cells 230, 28.5 um2, 1.04% of the released cell area 2741.0 um2
    released cells moved 0
    nets routed again 24 (1 of them for a lost access point), antenna repair rounds 0
    route drc violations 265, antenna violations 0

The detailed route did not converge. It held 265 violations from its eighth
iteration to its 64th (158 shorts, 56 metal spacing, 51 end-of-line), and
most name a spare group's tie net (``spare_6_0_low`` in 16, and others of the
23 alike), the supply rails or clock-tree nets beside the groups. Each group
ties 22 inputs to one tie cell inside a few micrometres, in a strip at 71.5%.
The stage checks only that every net is routed, so it wrote the database with
these violations. That is a fault of the stage: it must fail on any route
violation, and the tie wiring must be spread (one tie cell for each spare
cell, say) before the next run.

The utilization figure of the top's report divides by the whole core less the
tiles, channels included, so it reads 9.8%; sign-off's figure for the top is
71.5%.

The tile ran at the same time with the read-and-clear patch and 40 spare
groups (400 cells, 33 patch cells after the 16 old clear gates were removed,
every new cell legalized within 6.3 um of its start and no released cell
moved). The router lost three access points on untouched scan pins, one a
round (``forwarded_count[21]/SE`` of port 7's counters, ``mask_q[1]/SI`` of a
filter of port 4, and the first again after the second round), and each round
took about 25 minutes beside the top's run. In the last round the route held
1,369 violations from its eighth iteration to its 64th: 755 metal spacing,
416 shorts and 196 end-of-line and cut spacing. Of these, 645 name the supply
rails and 368 a spare group's tie net. The stage then stopped with a Tcl error ("invalid
command name") after its antenna check, whose cause is not found, before it
wrote the database, so nothing of the tile is left to study but the router's
report.

Both levels show the same cause: each spare group packs ten cells and a tie
net of 22 pins into a few micrometres, and the router cannot finish the tie
nets and the rows' rails around them. One tie cell for each spare cell, and
the group spread over more sites, are the next change; the hand-off's spare
checks hold one tie cell a group and must follow.

Not run
-------

No repair, fill, GDS, view, sign-off, hand-off or own check of release 1.1
ran in E3, at either level.
