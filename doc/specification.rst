Specification of ambergris-mdf
==============================

ambergris-mdf is the market-data fan-out block of a 64-port trading switch,
built in ASAP7 for a core clock of 1.0625 GHz (941 ps). It takes 16 source
lanes from the PCS, finds the IPv4 destination of each frame, and sends it
to the egress ports whose group mask admits it. Each egress port is
delayed by whole words and a bit slip, so that all 64 serializers launch within
one unit interval of each other.

The block has two levels. The top, ``mdf_top``, holds the 16 header parsers,
the AHB-Lite slave, the register bridge and hub, and a registered spine that
carries all lanes and their decisions to eight copies of one hardened tile,
``mdf_tile``. Each tile drives eight egress ports. There are no macros other
than the tiles. What is seen at the ports and in the registers is specified in
*Interface of ambergris-mdf*, which this document does not repeat. Measured
figures name the run that gave them, as kept in the run records.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - copies
     - cells, estimate
     - cells, synthesized
     - holds
   * - top
     - ``mdf_top``
     - 1
     - 16,000
     - 9,598 of its own (run S14)
     - parsers, spine stages S1 and S2, AHB-Lite slave, bridge, hub
   * - tile
     - ``mdf_tile``
     - 8
     - 26,000
     - 34,223 at ``EQ_DEPTH`` 2 (run S14)
     - crossbar, filters, equalizers, counters, tile registers

Pipeline
--------

The datapath has seven register stages, two at the top and five in the tile.
A word sampled by S1 on edge ``n`` is driven by T5 after edge ``n + 6``, so the
latency is seven cycles against the specification's limit of eight, at zero
word delay. The latency is fixed by the stage count, so stages cannot be added
to recover timing. The eighth stage is held in reserve for one spine bank in
the middle of the strip, which is added only if the S2 to T1 wire cannot meet
setup. The latency in *Interface of ambergris-mdf* (section "Latency") would
then become eight. The reserve stage is not used: in flat timing of the
routed design the S2 to T1 path has +83.3 ps of setup slack at SS (run
S15).

.. list-table::
   :header-rows: 1

   * - stage
     - level
     - register
     - bits
     - placed
   * - S1
     - top
     - source-lane input
     - 16 × 35
     - west end of the strip, beside the ``src_`` pins
   * - S2
     - top
     - spine root
     - 16 × 44 = 704
     - west end of the strip, beside S1 and the parsers
   * - T1
     - tile
     - spine input
     - 704
     - along the tile's spine edge
   * - T2
     - tile
     - crossbar output
     - 8 × 44
     - crossbar band above T1
   * - T3
     - tile
     - filter output
     - 8 × 36
     - port columns
   * - T4
     - tile
     - equalizer output (after the delay line and the slip)
     - 8 × 36
     - port columns
   * - T5
     - tile
     - egress output
     - 8 × 36
     - along the tile's egress edge

A spine lane carries 44 bits: data (32), valid, start, end, and the lane's
decision (decision valid, hit and a 7-bit group index). One S2 bus runs east
along the whole strip and each tile's T1 captures it. A word delay of ``d``
adds ``d`` register stages of the delay line between T3 and T4.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - function
   * - ``mdf_spine_stage``
     - top
     - S1 and S2, lane enables in force, lane frame state
   * - ``mdf_header_parser``
     - top, 16
     - word count, EtherType and destination capture, window compare, one
       decision a frame
   * - ``mdf_ahb_slave``
     - top
     - AHB-Lite slave on ``hclk`` with registered outputs, ERROR while the
       core domain is in reset
   * - ``mdf_reg_bridge``
     - top
     - four-phase request and acknowledge between ``hclk`` and ``core_clk``
   * - ``mdf_reg_hub``
     - top
     - top registers, the window-base copy beside the parsers, the tile
       register bus and the register that takes its combined read data
   * - ``mdf_crossbar``
     - tile
     - a 16 to 1 lane select of 44 bits for each port, built as 44 bit slices
   * - ``mdf_filter``
     - tile, 8
     - 128-bit group mask in flip-flops, frame state, cut with an error
       marker
   * - ``mdf_equalizer``
     - tile, 8
     - word delay of 0 to ``EQ_DEPTH`` (2), then a bit slip of 0 to 31
   * - ``mdf_port_counters``
     - tile, 8
     - forwarded and cut frame counters, 32 bits each, cleared by a read or a
       write
   * - ``mdf_tile_regs``
     - tile
     - register decode, counter clears, port settings written and in force,
       read data
   * - ``mdf_sync``, ``mdf_reset_sync``, ``mdf_clock_gate``
     - both
     - wrappers for synchronizers, reset synchronizers and the ICG cell

The parser decides on one word of each frame, and the decision travels to the
tiles with that word. A frame whose EtherType (word 5) is not IPv4 gets a miss
on word 5. Otherwise the destination is complete on word 10 and compared with
the 128-address window there. A frame that ends before either point gets a
miss on its end word. The parser reads S1 and writes its decision into S2, so
the compare lies in the S1 to S2 stage. The decision of a minimum-size frame
(18 words with the preamble) arrives on its eleventh word, and frames never
wait for it.

The window compare needs no 32-bit subtract. Beside the window base ``B`` the
hub keeps the 128-address block above it (``B[31:7] + 1``, modulo 2^25), and
both are copied to the parsers at one edge. When ``D[6:0]`` is at least
``B[6:0]``, the destination ``D`` is in the window if ``D[31:7]`` equals
``B[31:7]``. Otherwise it is in the window if ``D[31:7]`` equals the block
above. These two 25-bit compares and the 7-bit compare give exactly the rule
``(D - B) mod 2^32 < 128`` of *Interface of ambergris-mdf*, the wrap at 2^32
included, and the group is ``D[6:0] - B[6:0]`` modulo 128.

Each port's filter keeps a frame state (idle, open, forwarding, dropping). It
passes only words of a frame whose start it has seen. A frame is forwarded
whole when its decision is a hit and the port's mask bit for the group is set.
Otherwise the word that carries the decision is sent with end and error set,
and the rest of the frame is dropped.

The equalizer first delays the filter's output by ``d`` whole cycles. The bit
slip then acts on valid words only, so a gap inside a frame never enters its
data. Because the slip comes after the delay, it needs one history word a
port. A frame's last ``s`` bits leave in the next cycle, either in the first
word of a frame that follows back to back or in a flush word.

The counters count a forwarded frame when its end enters the filter register
in the forwarding state, and a cut frame each time the filter cuts one. A read
returns a counter's value and clears it at the same edge, so software collects
every frame once without a write between its reads. The cycle-exact rules of
all four units are in *Interface of ambergris-mdf* (sections "Decision",
"Filter", "Equalizer" and "Counters").

Normal operation
----------------

Each port takes one word a cycle with no backpressure, 32 bits at
1.0625 GHz or 34.0 Gb/s, against a line of 25.78 Gb/s. After reset the lanes
and ports are disabled. Software writes the window base, the masks and the
port settings, then enables the ports and the lanes. A lane enable takes effect
between frames, so the first frame of a lane is whole.

The power virus is the testbench's workload run. All 16 lanes carry
back-to-back minimum-size frames with alternating payload, every port is
mapped, every group passes, the equalizers sit at mid-depth and the counters
run, for 20,000 cycles. At ``EQ_DEPTH`` 2, mid-depth is a word delay of 1 and
a bit slip of 16. The run first measures the latency at zero word delay
and slip, then idles the lanes, sets mid-depth and restarts traffic. It prints
``FIGURE latency_cycles``, ``FIGURE port_gbps`` (lowest port, over 20,000
cycles at that port's egress from its first virus word) and the two times
``FIGURE virus_start_ns`` and ``FIGURE virus_end_ns`` that bound the power
window. Each cycle of the throughput window carries a valid word, which gives
32 / 0.941 = 34.006 Gb/s. The sign-off runs of release 1.1 measure a latency
of 7 cycles and 34.006 Gb/s at both levels (tile S14, top S15).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
     - relation
   * - ``core_clk``
     - 941 ps
     - the datapath and register-hub registers of both levels
     - asynchronous to ``hclk`` in ``func``
   * - ``hclk``
     - 2.5 ns
     - the AHB-Lite slave and the fabric side of the bridge, top only
     - asynchronous to ``core_clk`` in ``func``

The modes are ``func`` and ``shift``. In ``shift`` the tester drives both
clock ports in phase at 10 ns with ``scan_en`` at 1, so the two clocks are
timed together in that mode. In ``func`` ``scan_en`` is 0.

The two clocks' trees differ in insertion by about 420 ps at SS (494.8 ps
against 77.7 ps, run S11), far more than any hold margin. In ``shift`` each
scan port is therefore timed against the clock of the register at its end of
the chain, as in ``func``.
With ``scan_en`` at 1 no flip-flop captures the functional data of a crossing
between the clocks, so the hold of those D inputs is not checked in
``shift``, while their setup is still timed at 10 ns. Chains that pass between
the clocks do so through lockup latches, which keep their hold check.

A clock gate is open while its domain's reset is asserted, so registers behind
it are reset too. Each clock must run for at least four cycles while its reset
is held.

Special cases
-------------

Port settings and lost frames
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A port holds each setting in force apart from the written value. A new lane
select takes effect only when the port's crossbar is not inside a frame, and a
new word delay or bit slip only when the port is quiet (filter idle or
dropping, no valid word in its filter register, delay line or slip stage, and
no flush pending). A change made while a frame is in the port would otherwise
lose or repeat its last words, or splice two lanes. A port disable acts at once
and ends an open frame with a terminator word that carries end and error, so a
frame that lost its end cannot hold the port. While a port is disabled its
crossbar passes no valid word. At an edge that follows one at which the port
was disabled, the crossbar selects the written lane and loads it as its lane
in force, so the start captured at the edge at which a write enables the port
comes from the lane written with it. The lane waiting bit of ``PORT_STATUS``
compares the written lane with the lane that the crossbar selects. A word
delay written above ``EQ_DEPTH`` is held in force as ``EQ_DEPTH``, so the
port's waiting bit clears once it takes effect. A lane enable changes only
between frames. The rules are in *Interface of ambergris-mdf* (sections "Port
settings", "Filter" and "Lane enable").

Core reset
^^^^^^^^^^

``core_rst_n`` is asynchronous and active low. It enters ``core_clk`` through a
two-stage reset synchronizer, and the core registers of both levels are reset
synchronously while the synchronized reset is asserted, because the kit has no
scan flip-flop with an asynchronous reset. One register stage for each tile,
placed at the tile's west channel, carries the synchronized reset along the
strip. A core reset clears all configuration and drops the words in flight.
The words of a frame that began before the reset ended are dropped by the
filters, which never saw its start.

A second reset synchronizer carries ``core_rst_n`` itself into ``hclk``, so the
fabric side sees the reset even while ``core_clk`` is stopped. While either it
or the bridge's returned ready flag (below) says that the core domain is in
reset, the slave answers each access with ERROR and completes a pending one
with ERROR.

Fabric reset
^^^^^^^^^^^^

``hresetn`` is synchronous to ``hclk``, as AHB-Lite specifies. It is used
directly as the synchronous reset of the slave and of the bridge's fabric side,
and it is timed like the other AHB inputs. A fabric reset leaves the core
registers as they were, apart from a counter cleared by a read that it
abandons (see "Counter reads"), and a transfer in the first cycle after it is
served unless the core domain still counts as in reset.

Register bridge
^^^^^^^^^^^^^^^

The bridge carries one register access at a time with a four-phase handshake.
The fabric side loads the hold registers (address, write flag, write data) and
raises the request. The core side sees the request through a synchronizer,
copies the hold registers, performs the access at the hub or over the tile
register bus, keeps the read data and raises the acknowledge. The fabric side
sees the acknowledge, answers OKAY and lowers the request, and the core side
then lowers the acknowledge. Each crossing is a single flag through a two-stage
synchronizer, and the data beside it is held stable while the flag crosses.

The answer to an access follows from these stages, with edges counted as in
*Interface of ambergris-mdf* (section "Fabric reset"). Let the request rise at
``hclk`` edge ``X`` and number the ``core_clk`` edges after ``X`` from 1.
``u_req_sync`` shows the request after edge 2, and the core side starts the
access at edge 3. A top register is accessed at edge 4, where the acknowledge
rises. A tile register is put on the tile register bus at edge 4, performed at
edge 6 and its read data taken at edge 7, and the acknowledge rises at edge 8.
``u_ack_sync`` shows the acknowledge after the second ``hclk`` edge after it
rises, and the slave raises ``ahb_readyout`` at the third. Edge 1 comes at
most 941 ps after ``X``, so edge 4 falls between the first and second
``hclk`` edges after ``X``. Edge 8 comes 6,587 ps after edge 1 and the third
``hclk`` edge 7,500 ps after ``X``, so edge 8 falls between the second and
third unless edge 1 comes 913 ps or more after ``X``. A top register is
therefore answered at ``X + 4``, and a tile register at ``X + 5`` or
``X + 6``.

After two or more idle cycles ``X`` is the first edge of the data phase, which
gives 5 wait states for a top register and 6 or 7 for a tile register. Back to
back or after one idle cycle, the rule of *Interface of ambergris-mdf*
(section "Fabric reset") makes ``X`` the edge ``R + 3`` when the first
``core_clk`` edge after ``R`` comes less than 618 ps after it, and ``R + 4``
otherwise, where ``R`` is the edge at which ``ahb_readyout`` rose for the
previous answer. The first ``core_clk`` edge after ``X`` then comes less than
646 ps after ``X`` in the first case and 28 to 351 ps after it in the second.
Neither reaches 913 ps, so a tile register gets 7 or 8 wait states back to
back (address phase sampled at ``R + 1``) and 6 or 7 after one idle cycle, and
a top register one fewer.

These rules keep the bridge correct when one side is reset alone:

* The request, the hold registers and the core side's read data are not reset
  by ``hresetn``. The request is lowered only by its acknowledge or when the
  fabric side sees the core domain in reset. A request in flight at a fabric
  reset therefore completes its handshake, and a write in flight is performed
  whole or not at all.
* A launched flag, which ``hresetn`` clears, ties each answer to its own
  request, so the slave never answers a request launched before a fabric
  reset. A new request is raised only while ``u_ack_sync`` shows the previous
  acknowledge low, so a late acknowledge never completes a later access.
* The fabric side counts the core domain as in reset while its own
  synchronized copy of ``core_rst_n`` is low or the core side's armed flag,
  returned through a synchronizer as the ready flag, is low. It then answers
  ERROR, lowers the request, and echoes the reset to the core side through
  one more synchronizer. The echo is registered from the same view, at the
  same edge, as the request's fall, so a high echo means the request is low.
  ``hresetn`` does not clear it, so the core side arms while the fabric side
  is held in reset, and the end of a core reset is seen within eight
  ``hclk`` cycles whether ``hresetn`` is high or low.
* The core side arms only after it has seen that echo and the request low,
  and not before the sixth ``core_clk`` edge after its reset ends, which a
  three-bit count cleared by the core reset marks. With both clocks running
  from power-up, the fabric side's view, and so the echo, may hold power-up
  values until the third ``hclk`` edge, at most 7.5 ns after the clocks
  start. The core side leaves its first reset at its seventh edge at the
  earliest, so the echo that it can first arm on was taken at least nine
  ``core_clk`` periods (8.5 ns) after the clocks started. The count adds up
  to six ``core_clk`` cycles to a release, and only when the echo is
  already high as the reset ends, as it is after a core reset longer than
  the echo's round trip.
  A request launched just as a core reset came is answered with ERROR. It
  reaches the core side before the echo, which leaves at least one ``hclk``
  cycle later and passes one register more, so it is never performed.

.. list-table::
   :header-rows: 1

   * - synchronizer
     - into
     - carries
   * - ``u_bridge.u_req_sync``
     - ``core_clk``
     - request
   * - ``u_bridge.u_echo_sync``
     - ``core_clk``
     - reset echo
   * - ``u_bridge.u_ack_sync``
     - ``hclk``
     - acknowledge
   * - ``u_bridge.u_ready_sync``
     - ``hclk``
     - armed flag
   * - ``u_bridge.u_core_reset_sync``
     - ``hclk``
     - ``core_rst_n`` (reset synchronizer)
   * - ``u_core_reset_sync``
     - ``core_clk``
     - ``core_rst_n`` (reset synchronizer) for both levels

The outcomes at the ports, and the eight ``hclk`` cycles within which the end
of a core reset is seen, are in *Interface of ambergris-mdf* (section
"Resets").

Counter reads
^^^^^^^^^^^^^

A read of ``PORT_FORWARDED`` or ``PORT_CUT`` clears the counter at the edge at
which the tile performs it, which is also the edge at which its read data is
taken. The read travels as follows:

1. The slave accepts the transfer, and the bridge raises its request at the
   first ``hclk`` edge of the data phase, or later while the previous
   acknowledge is still seen high. The previous request falls at the ``hclk``
   edge at which ``u_ack_sync`` first shows its acknowledge, which for an
   answered request is the edge at which the slave raises ``ahb_readyout``.
   ``u_req_sync`` shows the request low after the second ``core_clk`` edge
   after that edge, and the core side lowers the acknowledge at the third.
   ``u_ack_sync`` shows it low after the second ``hclk`` edge after that, so
   the new request is raised at the third ``hclk`` edge after the acknowledge
   falls at the earliest. *Interface of ambergris-mdf* (section "Fabric
   reset") gives the resulting edge from the ports.
2. The core side sees the request through its synchronizer and starts the
   access, and the hub drives the tile register bus for one cycle.
3. The tile samples the request at edge ``e`` and performs it at ``e + 1``. A
   read or a write of a counter raises that port's clear, which opens the
   counter's clock gate, so the counter loads 0, or 1 when a frame is counted
   at that edge. The read data register takes the old value at the same edge.
4. The hub takes the read data at ``e + 2`` and completes the access. The core
   side keeps the value and raises the acknowledge, and the slave answers OKAY
   with it once the acknowledge is seen.

The tile clears on every counter access that reaches it, so an access that is
answered ERROR must be refused before it leaves the fabric side. The slave
refuses a read that is not a word or not aligned, and the bridge's fabric side
raises no request while the core domain is in reset, so neither reaches the
tile.

A core reset alone leaves no clear behind that the reset does not make itself.
The bridge's core side and the hub enter reset two cycles before the tiles. A
read that the hub has not put on the tile register bus by then is never
performed and is answered ERROR. One that it has may still be performed in
those two cycles. A performed read is answered OKAY with its value if its
acknowledge reaches the fabric side before the reset does, and ERROR
otherwise. Either way the tile's reset then clears the counter, so the frames
counted after the read are lost to the reset like every other count.

A fabric reset alone does not stop a read whose request has been raised. The
request, the hold registers and the whole core side are left as they are by
``hresetn``, so the tile performs the read, clears the counter and passes its
value to the core side, which keeps it and raises the acknowledge. The
launched flag has been cleared, so the slave never answers, and the kept value
is overwritten by the next access. The frames that the counter held at that
edge are lost, and later reads again return each frame once from that edge
on. A read whose request is not raised before the first ``hclk`` edge that
samples ``hresetn`` low is dropped with the slave's state and clears nothing.
That is the case when that edge is the first edge of the data phase or an
earlier one, and also when it is no later than the third ``hclk`` edge after
the previous acknowledge falls. A read whose address phase is in the last
cycle of the previous answer meets the second case up to two edges after the
first edge of its data phase, and one after a single idle cycle up to one edge
after it.

Tile floorplan
--------------

The tile is a 2:1 rectangle at 62% utilization. Its flip-flops are counted
below from *Interface of ambergris-mdf*. Synthesis keeps 4,602 of the 4,626
at ``EQ_DEPTH`` 2 (run S14). The word delay in force is limited to the depth,
so in each equalizer its top bit is always zero and its two lower bits equal
the tap-select bits for delays 1 and 2. Synthesis removes these 24 flip-flops
as constant or duplicate, and function is unchanged.

.. list-table::
   :header-rows: 1

   * - group
     - count
     - ``EQ_DEPTH`` 2
     - ``EQ_DEPTH`` 4
   * - T1
     - 16 lanes × 44
     - 704
     - 704
   * - T2
     - 8 ports × 44
     - 352
     - 352
   * - T3
     - 8 × 36
     - 288
     - 288
   * - group masks
     - 8 × 128
     - 1,024
     - 1,024
   * - delay line
     - 8 × ``EQ_DEPTH`` × 36
     - 576
     - 1,152
   * - delay tap select (one-hot)
     - 8 × (``EQ_DEPTH`` + 1)
     - 24
     - 40
   * - T4
     - 8 × 36
     - 288
     - 288
   * - slip history
     - 8 × 31
     - 248
     - 248
   * - T5
     - 8 × 36
     - 288
     - 288
   * - counters
     - 8 × 2 × 32
     - 512
     - 512
   * - port settings
     - 8 × (13 written + 12 in force)
     - 200
     - 200
   * - port state
     - 8 × (filter state 2, crossbar frame and disabled 2, slip tail and
       its error 2)
     - 48
     - 48
   * - register bus and reset
     - request 41, read data 32, reset stage 1
     - 74
     - 74
   * - total
     -
     - 4,626
     - 5,218
   * - synthesized (run S14)
     -
     - 4,602
     - not synthesized

The slip history keeps 31 bits, because a slip of at most 31 never reaches the
top bit of the previous word. Each word of depth adds about 296 flip-flops and
1,200 cells (run T1).

The outline is derived from the synthesized netlist, without the synthesis
buffers, which the floorplan stage removes. The die is the 2:1 outline in
which the cells of the RTL freeze's netlist fill 62% of the core, with a
1.08 um margin on every side that keeps the M5 and M6 straps clear of the
edge pins: a core of 119.88 × 58.86 um and a die of 122.04 × 61.02 um (run
T2). The outline is fixed, because the top's floorplan is built around it;
the tile's cells fill 62.1% of the core after placement (run S14). The
plan's outline of about 115 × 57 um at ``EQ_DEPTH`` 4 (111 × 55 um at 2)
counts 26,000 cells and the cells other than flip-flops at about 0.08 um²
each. The tile has 34,223 cells at synthesis (run S14), because the kit's
flip-flops have only an inverted output, which costs about 4,100 inverters,
and because synthesis adds about 3,400 buffers that the floorplan stage
removes.

.. list-table::
   :header-rows: 1

   * - placed and routed tile
     - result
     - run
   * - die, core
     - 122.04 × 61.02 um, 119.88 × 58.86 um
     - S14
   * - utilization, cells and taps
     - 63.0% at floorplan, 62.1% at placement, 65.1% after routing
     - S14
   * - cells after placement
     - 33,276, and 876 taps and end caps
     - S14
   * - cells and cell area after routing
     - 34,774, 4,566.2 um² without the taps
     - S14
   * - SLVT share
     - 16.0% of the cells (5,566 of 34,774)
     - S14
   * - scan chains
     - 16 of 287 to 288 flip-flops
     - S14
   * - setup at SS after placement
     - +170.8 ps
     - S14
   * - clock tree
     - 526 buffers
     - S14
   * - clock insertion, mean over the registers
     - 187.3 ps at SS, 139.4 ps at TT, 112.3 ps at FF
     - S14
   * - global route
     - no overflow, M2 56%, M3 47%, M4 24%, M5 7%, M6 9%
     - S14
   * - setup after routing and extraction
     - +101.2 ps at SS
     - S14
   * - hold after routing and extraction
     - +6.0 ps at FF
     - S14

The spine edge is the south long edge and the egress edge the north long edge.
The register bus, scan and reset pins are on the west short edge, and
``core_clk`` enters at the middle of the spine edge. T1 stands along the spine
edge. Above it lies the crossbar band, cut into 44 bit slices about 2.7 um
wide, each above its 16 pins. Above the band the tile is cut into eight
port columns about 15 um wide (filter, mask, delay line, slip, counters),
and each column ends at its group of egress pins beside T5. The tile registers
sit at the west end near their pins. Tap cells stand in columns 25 um apart,
inside the kit's 30 um rule.

Tile pins
^^^^^^^^^

Spine pins are in bit-interleaved order (bit ``b`` of lanes 0 to 15 side by
side) and alternate between M3 and M5, except that a pin which would fall on
an M5 strap goes on M3. Egress pins are on M3 and M5 in eight port groups of
36, each over its column. The west-edge pins (register bus 73, scan 33,
reset 1) are all on M4. M6's 0.064 um pitch does not fall on the top's M6
tracks in the mirrored south tiles, while M4's 0.048 um pitch does, and the
top's router finds no access to west pins on M6 (run C2). ``core_clk`` is an
M5 pin one wire (0.024 um) wide. The kit allows no M5 width between 0.024 and
0.12 um, and the top's router finds no access to a wider pin that its wire
does not fill (run C2). Tracks are counted from the pitches of the kit's
technology LEF (M3 0.036 um, M4 and M5 0.048 um, M6 0.064 um). Counting a
wire's width and spacing on each side, a pair of M5 straps (0.12 um wide,
0.072 um apart) takes 8 tracks, and a pair of M6 straps (0.288 um, 0.096 um
apart) takes 12.

M5 pairs stand every 2.7 um across the whole tile. M6 pairs stand at both core
edges, where T1 and T5 toggle every cycle, and every 5.235 um between them,
with a second set halfway between over T1 and the crossbar band (the lower
20 um), 16 pairs in all. The M7 pairs (0.544 um wide) every 5.4 um are the
tile's supply pins. The pins below are those of the routed tile's abstract
(run S14).

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - tracks
     - taken by straps
     - free
     - pins
     - free tracks used
   * - south (spine)
     - M3
     - 3,390
     - 0
     - 3,390
     - 424
     - 13%
   * - south (spine)
     - M5
     - 2,542
     - 352
     - 2,190
     - 281 (``core_clk`` among them)
     - 13%
   * - north (egress)
     - M3
     - 3,390
     - 0
     - 3,390
     - 173
     - 5%
   * - north (egress)
     - M5
     - 2,542
     - 352
     - 2,190
     - 115
     - 5%
   * - west
     - M4
     - 1,271
     - 0
     - 1,271
     - 107
     - 8%

The tightest place is a single bit slice of the spine edge. Its 16 pins lie
among 75 M3 tracks and about 48 free M5 tracks, beside one strap pair. Each
edge keeps at least seven free tracks for each pin.

Top floorplan
-------------

The top is two rows of four tiles with a horizontal logic strip between them.
North tiles are placed R0 and south tiles MX, so every spine edge faces the
strip and every egress edge faces the die edge. Channels between tiles are
plain. The floorplan script derives the strip, the channels, the margins and
the die from the tile's abstract, and the sizes below are those of run S14.

The strip height is set by its worst east-west crossing, which lies over the
fourth tile column, nearest the hub, where the selects of all eight tiles
still run.

.. list-table::
   :header-rows: 1

   * - wires crossing
     - count
   * - spine, S2 to every T1
     - 704
   * - register request (valid, write, address, write data)
     - 40
   * - tile selects
     - 8
   * - read data, OR-combined in the strip
     - 32
   * - clock trunk, reset, scan enable
     - 3
   * - total
     - 787

The east-west layers are M4 (20.8 tracks a micrometre) and M6 (15.6). The M6
strap pairs (0.288 um wide every 5.4 um) take 13% of M6, which leaves 34.4
tracks a micrometre. The crossing is held to 60% of those tracks, to leave
room for detours, the repeaters' via stacks and the drops to the tile pins.
That asks for 787 / (34.4 × 0.6) = 38.1 um, so the strip is 38.34 um high
in whole row pairs, against the plan's 50 um, which counts about 840 wires
and takes only 80% of the tracks as routable before the 60%. The count
leaves out the 73 wires that carry the window base, the block above it and
the lane enables from the hub to the parsers. After placement 845 to 883
nets cross each strip column, and the global route has no overflow, with M4
at 39% and M6 at 15% (run S14).

.. list-table::
   :header-rows: 1

   * - dimension
     - derivation
     - size
   * - channel
     - two 2.16 um tile halos, and the 113 pins at a tile's west edge on M3,
       M5 and M7 at 60% of their tracks, in steps of 1.08 um
     - 7.56 um
   * - north and south margin
     - 0.54 um to the die edge, four rows of egress port buffers (288 a tile)
       and a 2.16 um halo
     - 3.78 um
   * - die width
     - 7.56 + 3 × 129.6 + 122.04 + 7.56, on the placement grid
     - 526.2 um
   * - die height
     - 3.78 + 61.02 + 38.34 + 61.02 + 3.78
     - 167.9 um

A channel's width also stands at the west and east ends of the die. The
``src_`` pins, ``core_clk``, ``core_rst_n`` and ``scan_en``, with S1,
the 16 parsers, the window-base copy and S2, are at the west end of the strip.
The AHB slave, the bridge, the hub, and the ``ahb_``, ``hclk`` and ``hresetn``
pins are at the east end, where a placement region holds them. The ``egr_``
pins of each tile are on the die edge that its egress edge faces, in front of
the tile pins that drive them, and their port buffers stand in the margin.
Each tile's register bus leaves the strip up the channel on the tile's west
side, and its scan ports run up that channel to scan pins on the nearest north
or south die edge.

.. list-table::
   :header-rows: 1

   * - placed top
     - result
     - run
   * - cells of its own after synthesis
     - 9,598 (estimate 16,000)
     - S14
   * - cells after placement
     - 18,247, of which 10,759 are buffers and inverters, 2,550.5 um²
     - S14
   * - flip-flops, lockup latches
     - 2,095, 8
     - S14
   * - strip crossing after placement
     - 845 to 883 nets a column, global route without overflow (M4 39%,
       M6 15%)
     - S14
   * - cells and cell area after routing, the ECO stage and the hold stage
     - 19,372, 2,714.1 um² without the taps
     - S15
   * - utilization of the core, tiles and taps included
     - 71.5%
     - S15

Placement adds a port buffer at every port and a repeater on every wire longer
than 150 um, which is most of the growth from synthesis.

Tile signals use M1 to M6 and top signals M1 to M7. M8 and M9 carry power
only. The top's clock nets are routed on M5 to M7. A tile's ``core_clk`` is an
M5 pin on its strip edge, and its wire can leave only straight into the strip
on M5, so the strip's M5 strap pairs are set so that each tile clock pin
stands midway between two pairs. The power-grid stage stops on a clock pin
that is not.

Power grid and IR drop
----------------------

The tile grid has M1 and M2 followpins, M5 and M6 straps and M7 straps, at the
pitches given under "Tile pins". The M6 straps are densest over T1 and the
crossbar band, where power density and clock buffers peak. Since the spine
pins are split between M3 and M5, the M5 straps leave the pins room. The M7
straps are the tile's supply pins.

The bump array has 48 bumps on a 45 um pitch over the whole die, VDD and VSS
alternating. Each bump is a power source of the top on M9, given by its 16 um
pad footprint on the M9 straps. The top grid is an M9 (vertical) and M8
(horizontal) mesh aligned to the bumps, with nine pairs of 1.5 um straps to a
bump pitch (a 5 um pitch), as wide as the 1 um spacing of wide straps allows,
since M8 and M9 carry no signals. The strip has M1 and M2 rails, M5 straps
(0.216 um every 2.16 um), and M6 and M7 pairs about every 5.4 um, with an M7
pair in the middle of each channel. Vias join the M8 mesh to the tiles' M7
pins and the strip's M7 straps.

.. list-table::
   :header-rows: 1

   * - part
     - plan
     - power virus
     - run
   * - tile
     - 15 mW
     - 15.96 mW
     - S14
   * - top, its own cells
     - 30 mW
     - about 23.8 mW, the die less eight tiles
     - S15
   * - die
     - 150 mW
     - 151.54 mW
     - S15
   * - VDD bump, die average
     - 10 mA
     - about 9 mA
     - S15
   * - VDD bump over a tile
     - 13 mA
     - about 12 mA (4,050 um² of tile for each VDD bump)
     - S15

The top mesh and its vias to the tiles are planned for about 16.5 mA a VDD
bump over a tile at 1.25 times the power, and the power virus gives about
15.5 mA there at 1.25 times. An estimate at the default activity of 0.5
toggles a cycle at the inputs, 54.2 mW a tile at the typical corner (run
T2), is about 3.4 times the tile's power in the power virus; the load for
sign-off is the power virus's own activity (below).

The drops of the two levels add, so the specification's limits are shared out
between them. Static drop is linear in current, so a limit at 1.25 times the
power is 1/1.25 of it at the workload's power, which is what ``signoff``
measures. Clock buffers gather where the drop peaks, so the 2% clock-buffer
limit sets the shares, and the 3% limit for other cells then holds with margin.

.. list-table::
   :header-rows: 1

   * - share
     - at 1.25 × power
     - ``ir_drop_pct`` at the workload's power
   * - tile, from its M7 pins to every cell
     - 0.5%
     - 0.4
   * - top, from the bumps to every cell and tile pin
     - 1.5%
     - 1.2
   * - any cell or clock buffer, both levels added
     - 2.0% (limits 3% and 2%)
     - 1.6

The drop under the power virus, at the typical corner:

.. list-table::
   :header-rows: 1

   * - level, where
     - VDD
     - VSS
     - share
     - run
   * - tile, any cell
     - 0.204%
     - 0.238%
     - 0.4
     - S14
   * - top, its own cells and the tile supply pins
     - 0.399%
     - 0.444%
     - 1.2
     - S15
   * - both levels added, any cell and clock buffer
     - 0.451%
     - 0.513%
     - 1.6
     - S15

The load for sign-off is the activity of the power virus between
``virus_start_ns`` and ``virus_end_ns``, taken at the typical corner. A
tile's power is that of one tile instance in the same run, and the top counts
each copy with it. The drop at a clock buffer or cell inside a tile is the
tile's drop plus the top's drop at that tile's supply pins.

.. include:: grid_as_built.rst

Timing budgets
--------------

The period is 941 ps at SS (0.63 V, 100 C), with 30 ps of setup and 8 ps of
hold uncertainty and 5% derates early and late. Hold is also signed off at FF.
A register-to-register path has (941 − 30) / 1.05 less a setup time, about
860 ps. The results below are from flat timing of both levels on the routed
design (run S15), whose worst setup slack over all paths is +42.6 ps at SS.

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - plan
     - result
   * - S1 through a parser to S2
     - 860 ps
     - local at the west end, with the window-base copy beside the parsers
     - met; every path into S2 has at least +42.6 ps, the worst of flat
       timing, which comes from the core reset synchronizer
   * - S2 to T1 of the far tiles
     - 860 ps
     - up to about 500 um of repeated wire
     - +83.3 ps
   * - hub to a tile and back (register bus)
     - 860 ps each way
     - up to about 500 um between the hub and the first tile column, the
       read data registered in the middle of the strip
     - met
   * - ``src_`` pin to S1
     - (941 − 375 − 30) / 1.05, about 500 ps
     - S1 placed at the pins
     - +198.1 ps, and +6.1 ps of hold at FF
   * - T5 to ``egr_`` pin
     - (941 − 330 − 30) / 1.05, about 550 ps, less the insertion difference
       below
     - T5 placed at the egress edge, port buffers in the die margin
     - +435.6 ps, and +22.4 ps of hold at FF
   * - ``ahb_`` inputs to a register, a register to the ``ahb_`` outputs
     - (2,500 − 1,250 − 30) / 1.05, about 1,160 ps
     - ``ahb_readyout``, ``ahb_rdata`` and ``ahb_resp`` come straight from
       registers
     - met
   * - ``hclk`` to ``core_clk`` and back
     - ``set_max_delay`` of one destination period
     - hold check false, synchronizer first stages only
     -

The read data of tile 0 crosses about 500 um of strip to the hub at the east
end, through two levels of the OR tree, which leaves no room in the cycle
for the hub's answer mux (−29.6 ps at SS on the placed top, run P1). The hub
therefore registers the combined read data as it arrives, at edge ``e + 2``
(*Interface of ambergris-mdf*, section "Tile register bus"), and answers the
bridge one cycle later. The 32 capture registers stand in a region at the
middle of the strip, since at the east end tile 0's read data does not reach
them in a cycle either (−37.0 ps at SS after routing, run S1). No column is
more than about 200 um from them, and the registered word has a whole cycle
to reach the hub's answer mux. Hold on the egress outputs is repaired once
the clock tree is built, not before.

The tile's own tree is built from its ``core_clk`` pin, and its insertion at
each corner is taken from the routed tile: 187.3 ps at SS, 139.4 ps at TT and
112.3 ps at FF, the mean over the tile's registers (run S14). The top's trunk
must reach each tile's clock pin earlier than the top's own registers by that
insertion at each corner, so T1 is clocked with S2. The tile's timing views
are written one corner per session, from an SDC without
``set_driving_cell``. The tile keeps about 5 ps of hold margin (+6.0 ps at FF
after routing, run S14), because hold inside a block reads a few ps worse in
flat timing.

Top clock trunk
^^^^^^^^^^^^^^^

The top's ``core_clk`` tree is built by the flow from placed buffers, not by
the stock tree builder. Given the tiles as macro sinks, the stock tree
builder clocks the outer tile columns about 80 ps after the inner ones, and
spreads the tiles' flip-flops from about 446 to 535 ps against 455 ps at the
top's registers (run C1).

The trunk is an H-tree of SLVT BUFx12 cells along the middle of the strip. It
starts beside the ``core_clk`` port at the west end of the strip, runs through
one repeater to the die centre, and forks there to two branch points, midway
between columns 0 and 1 and between columns 2 and 3. Each branch point drives
the two column points beside it, which stand at the x of their tiles' clock
pins. At each column point one buffer drives the clock pins of the column's
north tile (R0) and south tile (MX), which both face the strip. A second
buffer is the root of the zone tree for the top's ``core_clk`` registers
nearest that column, which the stock tree builder then builds. Zone
boundaries lie midway between columns. ``hclk`` has a stock tree of its own.

The path from the port to tile 0 runs about 460 um, 263 um east to the centre
and back west. The trunk's buffers are SLVT. Against LVT buffers they take
about 20 ps at FF and 53 ps at SS off every tile pin and zone root alike,
which keeps the greatest insertion at FF under its 400 ps limit (design
review, row 28). The tiles' pins and the zones' roots share the whole trunk and each
branch after the column point holds one of them, so the zones keep their
balance. The zone trees and their delay buffers are LVT.

.. list-table::
   :header-rows: 1

   * - zone
     - column point
     - registers (run S14)
     - holds
   * - 0
     - 68.6 um
     - 1,716
     - S1, the parsers and S2 at the west end
   * - 1
     - 198.2 um
     - 3
     -
   * - 2
     - 327.8 um
     - 35
     - the hub's 32 read-data capture registers, in a region just east of
       the die centre
   * - 3
     - 457.4 um
     - 217
     - the hub and the bridge's core side at the east end

The tiles' flip-flops are clocked at the arrival at their tile's pin plus the
tile's mean insertion. After the zone trees are built, delay buffers are added
in series after each zone root, or removed, one at a time, until the zone's
mean arrival at SS is within half a buffer's delay of the tiles' flip-flops.
The zones are balanced on the placement estimate after the tree is built,
and again on global-route wires, where each change is routed incrementally
before it is measured. The second balance is needed because the zone trees
come out later on routed wires than on the estimate, and by different
amounts: without it the hub's zone is about 80 ps later than the tiles'
flip-flops on global-route wires after being within 10 ps at placement (run
C3). The reference register of the port budgets is chosen again after the
second balance. In run S14 the tiles' flip-flops are clocked at 491.4 ps at
SS on global-route wires, and the mean arrivals of zones 0 to 3 are 488.4,
481.1, 493.2 and 484.1 ps.

Clock nets are routed on M5 to M7, so their horizontal runs are on M6
(11.9 ohm/um) rather than M4 (20.3 ohm/um). The tree's placement estimate
uses the resistance of M6 and M5 in place of the platform's M2 figure. The
trunk reaches the tile clock pins at 264.5 to 272.3 ps at SS on the
placement estimate and at 291.4 to 302.1 ps on global-route wires, and
global route gives +18.5 ps of setup at SS and +9.5 ps of hold at FF (run
S14).

Clock insertion at the ports
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The ``src_`` and ``egr_`` budgets count from one arrival of ``core_clk``, the
mean over the top's own ``core_clk`` registers, as ``signoff`` measures them.
T5 launches at the trunk's arrival at its tile plus the tile's insertion. With
the trunk balanced against S2 that is close to the reference, but it is
measured rather than assumed, because the trunk and the tile's tree do not
scale alike between corners. The tile's tree alone grows by a factor of 1.67
from FF to SS (run S14). These rules follow:

* S1 takes the arrival of S2, the hub and the tiles' T1 (zone 0), so that
  arrival is the reference for both port groups and the S1 to S2 step needs
  no hold repair. The input delay counts from a reference register with no
  credit for the clock path that it shares with S1, so S1 sees the 10% of
  derates on its whole insertion (about 33 ps at FF) as a hold requirement.
  Each ``src_`` and ``scan_in`` port buffer is therefore a delay cell (HB1 to
  HB4), the smallest that leaves 10 ps of hold (15 ps for scan inputs that
  enter a tile), chosen after the clock tree is built. In run S14 that took
  685 port buffers and 187 hold buffers at the clock tree stage; hold repair
  alone puts about 2,300 buffers at the west end and overflows the global
  route (run S1). S1 has no lead on its own branch from the trunk's root,
  because that would move the same hold requirement onto the 1,088 S1 to S2
  and parser endpoints and onto S1's reset and scan paths (design review,
  row 24).
* The insertion from the ``core_clk`` port is limited as below. Flat timing
  judges each limit at its corner.

  .. list-table::
     :header-rows: 1

     * - insertion
       - SS
       - FF
       - run S15
     * - greatest to any T5
       - 620 ps
       - 400 ps
       - 550.2 ps SS, 382.2 ps FF
     * - greatest to S1
       - 620 ps
       - 400 ps
       - 567.9 ps SS, 387.3 ps FF
     * - least to S1
       -
       - 300 ps
       - 338.2 ps FF

* The egress budget from T5 is (941 − 330 − 30) / 1.05 less the greatest T5
  insertion above the reference. With the SS limit above and the reference
  of 494.8 ps measured in run S11 that is 620 − 494.8 = 125.2 ps, so T5's
  clock-to-output, the tile's T5 to pin path, the top's egress wire and its
  port buffer share about 430 ps. The tile's own ``egr_`` output delay is
  derived from it as 330 ps plus the top's egress path (about 60 ps) plus
  those 125.2 ps, which is 515.2 ps, and the tile's constraints, sign-off
  configuration and hand-off SDC carry 515.2 ps. The reference is 524.1 ps at
  SS in run S15, which would give 95.9 ps and an output delay of 485.9 ps, so
  the 515.2 ps that the tile meets is 29.3 ps stricter for setup. Flat timing
  reads the whole path at +435.6 ps of setup at SS and +22.4 ps of hold at FF
  (S15).
* The source budget is 500 ps from the reference less S1's insertion above
  it, and flat timing reads +198.1 ps at SS and +6.1 ps of hold at FF (S15).
* The least insertion to S1 (at FF) and the greatest to T5 (at SS) are given
  with the hand-off views, because the PCS and the serializers must be clocked
  at that arrival. Counted from the ``core_clk`` port edge instead, ``src_``
  would need the S1 insertion at FF as hold delay on each source input, and
  ``egr_`` would lose the full T5 insertion.

Flat timing at SS and FF on the routed design checks these budgets with the
insertion of both levels included (see *Flat timing across the hierarchy*).

Scan
----

Scan is full, with clock gating. Flip-flops are SDFH cells, which have only an
inverted output, so chains invert. Clock gates are ICG cells whose test enable
is ``scan_en``. Chains are stitched by location, and no chain ends on the first
stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - level
     - scan flip-flops
     - chains
     - flip-flops a chain
     - run
   * - tile
     - 4,602
     - 16
     - 287 to 288
     - S14
   * - top
     - 2,095
     - 8
     - 261 to 262
     - S14

The chains of each level are within 5% of each other in length. The top's
chains are grouped at the west end (S1, parsers, S2) and the east end (AHB
slave, bridge, hub). Within a chain the flip-flops of ``core_clk`` come
first and those of ``hclk`` after them, and a lockup latch clocked by
``core_clk`` stands where the chain passes from one to the other, because the
two clocks arrive in phase at their ports but with different insertion. No
chain ends on the first stage of a synchronizer: the common stitch moves the
nearest other flip-flop of the same clock to the chain's end. The top has 8
lockup latches, and over all 136 chains of the die the lengths are 261 to
288, the longest 10.3% above the shortest (run S14). This spread is reported
and not limited.

The RTL ties each top ``scan_out`` port low until the chains are stitched.
The stitch removes that tie cell and its buffers, so each port has one
driver, the end of its chain.

Equalizer depth
---------------

``EQ_DEPTH`` sets the longest word delay and moves the tile's size more than
anything else. It may be 2 to 6, and it is 2, the depth that brings the tile
nearest the estimate of 26,000 cells by the cell counts of the first
synthesis below (run T1). Even at 2 the tile is 32% above the estimate
(34,223 cells, run S14), for the reasons given under "Tile floorplan", and
each word of depth adds about 1,200 cells. Function is neither padded nor cut
to reach a size. The flip-flop counts below are those of run T1's RTL; the
present RTL limits the word delay in force to the depth, and synthesis keeps
4,602 flip-flops at depth 2 (run S14).

.. list-table::
   :header-rows: 1

   * - ``EQ_DEPTH``
     - tile cells
     - tile flip-flops
     - alignment range
   * - 2
     - 33,722
     - 4,618
     - 0 to 95 UI
   * - 4
     - 36,002
     - 5,202
     - 0 to 159 UI
   * - 6
     - 38,514
     - 5,802
     - 0 to 223 UI

Each word of depth adds 32 UI of alignment range (one UI is 38.8 ps at
25.78 Gb/s), and the bit slip adds 0 to 31 UI. At depth 2 the range is two
words (64 UI) plus the slip. A word delay written above 2 acts as 2, and
``PARAMS`` reads 2.

Implementation flow
-------------------

Each level is built by the project's stages over OpenROAD-flow-scripts and
its ASAP7 platform. Each stage runs in a session of its own from the
database of the stage before, and is made again only when the content of its
inputs changes. The tile is built first, and the top reads its abstract and
its timing views, which are written one corner a session.

.. list-table::
   :header-rows: 1

   * - stage
     - tile
     - top
   * - synthesis
     - Yosys at the slow corner
     - Yosys at the slow corner, over the tile's slow timing view
   * - floorplan
     - the fixed outline, the scan swap and the pins
     - the tiles, the strip, the channels, the scan swap and the pins
   * - power grid
     - M1 and M2 followpins, M5, M6 and M7 straps
     - the strip's rails and straps, and the M8 and M9 mesh over the bumps
   * - placement
     - placement, scan stitch by location and repair on estimated wires
     - the same, with a port buffer at every port and repeaters on long
       wires
   * - clock
     - the tree builder from the clock pin, and timing repair with the tree
     - the trunk of placed buffers, the zone trees, the zone balance, delay
       cells as ``src_`` and ``scan_in`` port buffers, and timing repair
       with the tree
   * - global route
     - global route, repair on its wires and antennas
     - global route, the second zone balance and repair on its wires
   * - detailed route
     - detailed route
     - detailed route
   * - ECO stage
     - repair on the extracted routed database, only when a violation calls
       for one
     - repair on the extracted routed database, when a violation or hold
       under 6 ps calls for one
   * - hold stage
     -
     - hold rounds on the extracted wires of the ECO stage's route
   * - final
     - fill, the final database, GDS, timing views, SPEF and abstract
     - the same

The ECO stage extracts the routed database and times it at SS and FF. It
repairs slew, capacitance, setup and hold in one pass, with the nets that the
repair changes estimated from placement and every other net on its extracted
parasitics. Its margins are 5 ps of setup and, at the tile, 5 ps of hold and
5% of slew and capacitance; the top repairs hold to 12 ps with the kit's
delay cells and keeps 15% of slew and 10% of capacitance. The loads of each
net that lie over the slew limit less a margin (5% at the tile, 25% at the
top) get one buffer, midway from the driver to their centre. Only new and
resized cells move in legalization, and only where they find no room are the
cells within 5 um, then 20 um, of them released. The wires of only the changed nets are removed; they are
routed again from an incremental global route, antennas are repaired in up
to three rounds, and the result is extracted and timed again. The detailed
router also moves wires of some nets that the stage did not change (1,346
routed nets of the top differ after the stage, against 626 changed, in run
S14).

The top's hold stage follows the ECO stage. It extracts the ECO stage's
database and takes the endpoints whose hold is under 6 ps at SS or FF. The
repair may then buffer only the nets into those endpoints, to 12 ps with the
kit's delay cells, and every other net is held unchanged. The new cells are
legalized as in the ECO stage, the changed nets are routed again, and the
database is extracted and timed again. The stage repeats this until no
endpoint is under 6 ps, for at most three rounds, and writes the database
unchanged when the first measurement finds none. In run S15 it took two
rounds, added 7 cells and changed 14 nets.

Sign-off
--------

Sign-off is ``signoff run signoff/mdf_tile.toml`` and then ``signoff run
signoff/mdf_top.toml``, the tile first, since the top needs the tile's pass on
the same GDS and RTL. Each configuration includes the level's locked limits.
CI runs ``signoff run`` with ``--only lock,design,bench`` and with ``--early``
on both levels, and ``make signoff`` rebuilds both levels from a clean checkout
and runs the command and the project's own checks. What is not met yet stands in
``signoff/pending`` with its figure; it is empty.

Release 1.1 passes sign-off with the release bars at both levels: the tile in
run S14 on 28 checks (+101.2 ps of setup at SS, +6.0 ps of hold at FF) and
the top in run S15 on 30 checks (+42.6 ps and +6.1 ps), the record check
included at both. Release 1.0 (commit ``291f124``) passes in run S11, the
tile on 27 checks and the top on 29. The project's own checks below pass in
run S15.

.. list-table::
   :header-rows: 1

   * - limit
     - tile
     - top
   * - cells
     - 52,000
     - 32,000
   * - ``ir_drop_pct`` at the workload's power
     - 0.4
     - 1.2
   * - signal layers, highest supply layer
     - M1 to M6, M7
     - M1 to M7, M9
   * - ``core_clk`` in ``func``
     - 0.941 ns, 8 ps hold and 30 ps setup uncertainty
     - the same
   * - ``hclk`` in ``func``
     -
     - 2.5 ns, the same uncertainties
   * - both clocks in ``shift``
     - 10 ns
     - 10 ns
   * - ``src_`` input delay
     -
     - 0 to 0.375 ns
   * - ``egr_`` output delay
     - derived (see "Clock insertion at the ports")
     - 0 to 0.330 ns
   * - ``ahb_`` input and output delay, ``hresetn`` input delay
     -
     - 0 to 1.25 ns
   * - ``bench_port_gbps``
     -
     - at least 34.0
   * - ``bench_latency_cycles``
     -
     - at most 8
   * - ``die_area_um2``
     - a goal from the outline, from RTL freeze
     -

The project's own checks cover what the command does not measure:

.. list-table::
   :header-rows: 1

   * - check
     - target
     - result (run S15)
   * - scan shift simulation
     - a pattern passes through each chain, and the chain lengths are
       printed
     - the tile's 16 chains pass, and all 136 chains pass through the
       routed top with its eight tiles. A netlist with a cut chain, one with
       a bypassed flip-flop and one with a spare flip-flop on a chain fail
   * - four-state simulation (Icarus)
     - no control output is unknown after reset
     - passes both runs on the RTL of ``8790f56``, and fails on its two bad
       cases
   * - flat timing
     - setup at SS and hold at FF across both levels, with the tiles'
       parasitics, including S2 to the nearest tiles' T1 and the port budgets
       with the insertion of both levels
     - passes in both modes: setup +42.6 ps at SS, hold +3.7 ps at FF, S2
       to T1 hold +33.7 ps at FF, and every insertion limit met
   * - IR at clock buffers and per instance
     - both levels added, at most 1.6% at clock buffers and 2.4% elsewhere at
       the workload's power
     - 0.451% on VDD and 0.513% on VSS, the worst on VSS at a clock buffer
       in a tile
   * - SLVT share
     - at most 32% of the cells at each level
     - tile 16.0%, top 6.5%
   * - utilization and shape
     - 62% and 2:1 for the tile
     - 65.1% after routing, aspect 2.000
   * - channel widths
     - at most 10 um
     - 7.56 um on the routed top
   * - chain lengths
     - within 5% at each level
     - tile 287 to 288, top 261 to 262, die 261 to 288 (10.3%, reported
       only)

RTL freeze
----------

RTL freeze is declared at the RTL of commit ``70c8318``. After it an RTL
change needs a reason from a report, a review or a failing test.

Integration notes
-----------------

The block is delivered as two hardened levels, with the following views.

.. list-table::
   :header-rows: 1

   * - view
     - tile
     - top
   * - GDS, LEF, netlist, SPEF and SDC
     - yes
     - yes
   * - Liberty, one file for each corner
     - yes
     - yes
   * - the power grid as built
     - yes
     - yes
   * - per-instance IR drop of the power virus, both rails
     - yes
     - yes

``core_clk`` runs at 941 ps and ``hclk`` at 2.5 ns, asynchronous to each
other. ``core_clk`` enters at the west edge beside the ``src_`` pins and
``hclk`` at the east edge beside the ``ahb_`` pins. The insertion from the
``core_clk`` port to S1 and to T5 at each corner is given with the views, and
the PCS and the serializers are clocked at that arrival. In scan shift, both
clock ports are driven in phase at 10 ns with ``scan_en`` at 1. The chains
invert, and their lengths are given with the views.

``core_rst_n`` is asynchronous and ``hresetn`` is synchronous to ``hclk``, and
each is held for at least four cycles of its running clock. The two resets may
be asserted and released alone and in either order. After a core reset the
configuration is lost, and the slave answers ERROR until the release has been
seen (*Interface of ambergris-mdf*, section "Core reset"). Software then writes
the window base, the masks and the port settings, and enables the lanes last.

The die is 526.2 × 167.9 um. It takes 48 bumps on a 45 um array, VDD and VSS
alternating. At the power virus's power (151.5 mW over the die and 16.0 mW a
tile, runs S14 and S15, see "Power grid and IR drop") a VDD bump carries
about 9 mA on average and about 12 mA over a tile.
