Interface of ambergris-mdf
==========================

ambergris-mdf receives 16 source lanes from the PCS and drives 64 egress
ports. This manual gives what is seen at the ports and in the registers of
the top level, ``mdf_top``, and of the hardened tile, ``mdf_tile``. It is
complete enough to verify the block from. The pipeline, floorplan and clocking
are in the specification.

Conventions
-----------

Every port is sampled and driven on the rising edge of its clock. A bus that
carries one field per lane or port is a packed vector, and the field of lane
or port ``i`` occupies bits ``[W*i+W-1 : W*i]``, where ``W`` is the field's
width. Data words are in network order: byte ``4k`` of a frame is carried in
bits 31 to 24 of word ``k``, and the serializer sends bit 31 first.

A cycle is one period of ``core_clk`` unless stated otherwise.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 941 ps
   * - ``core_rst_n``
     - in
     - 1
     - none
     - core reset, active low, asynchronous
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock (AHB-Lite HCLK), 2.5 ns
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - fabric reset (HRESETn), active low, synchronous
   * - ``src_data``
     - in
     - 16 × 32
     - ``core_clk``
     - source lane data
   * - ``src_valid``
     - in
     - 16
     - ``core_clk``
     - lane word is valid
   * - ``src_start``
     - in
     - 16
     - ``core_clk``
     - first word of a frame (read only with valid)
   * - ``src_end``
     - in
     - 16
     - ``core_clk``
     - last word of a frame (read only with valid)
   * - ``egr_data``
     - out
     - 64 × 32
     - ``core_clk``
     - egress data
   * - ``egr_valid``
     - out
     - 64
     - ``core_clk``
     - egress word is valid
   * - ``egr_start``
     - out
     - 64
     - ``core_clk``
     - word carries the first bit of a frame
   * - ``egr_end``
     - out
     - 64
     - ``core_clk``
     - word carries the last bit of a frame
   * - ``egr_error``
     - out
     - 64
     - ``core_clk``
     - the frame that ends on this word was cut
   * - ``ahb_sel``
     - in
     - 1
     - ``hclk``
     - HSELx
   * - ``ahb_addr``
     - in
     - 16
     - ``hclk``
     - HADDR[15:0]
   * - ``ahb_trans``
     - in
     - 2
     - ``hclk``
     - HTRANS
   * - ``ahb_write``
     - in
     - 1
     - ``hclk``
     - HWRITE
   * - ``ahb_size``
     - in
     - 3
     - ``hclk``
     - HSIZE
   * - ``ahb_burst``
     - in
     - 3
     - ``hclk``
     - HBURST (not used)
   * - ``ahb_prot``
     - in
     - 4
     - ``hclk``
     - HPROT (not used)
   * - ``ahb_wdata``
     - in
     - 32
     - ``hclk``
     - HWDATA
   * - ``ahb_ready``
     - in
     - 1
     - ``hclk``
     - HREADY
   * - ``ahb_readyout``
     - out
     - 1
     - ``hclk``
     - HREADYOUT, from a register
   * - ``ahb_rdata``
     - out
     - 32
     - ``hclk``
     - HRDATA, from a register
   * - ``ahb_resp``
     - out
     - 1
     - ``hclk``
     - HRESP (0 OKAY, 1 ERROR), from a register
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 136
     - shift
     - chain inputs
   * - ``scan_out``
     - out
     - 136
     - shift
     - chain outputs

Lane ``l`` is source lane ``l``. Egress port ``8t + p`` is port ``p`` of tile
``t``. Scan chains 0 to 7 are the top's own, and chain ``8 + 16t + c`` is
chain ``c`` of tile ``t``. In the RTL the top's own chain outputs are tied
low, and the tile chains pass through to the tiles; the chains are stitched
after synthesis.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, synchronous to ``core_clk``
   * - ``spine_data``
     - in
     - 16 × 32
     - lane data from the spine root S2
   * - ``spine_valid``, ``spine_start``, ``spine_end``
     - in
     - 16 each
     - lane markers
   * - ``spine_dec_valid``
     - in
     - 16
     - the lane's word carries its frame's decision
   * - ``spine_dec_hit``
     - in
     - 16
     - the destination lies in the window
   * - ``spine_dec_group``
     - in
     - 16 × 7
     - group index, destination minus window base
   * - ``egr_data``
     - out
     - 8 × 32
     - egress data of the tile's eight ports
   * - ``egr_valid``, ``egr_start``, ``egr_end``, ``egr_error``
     - out
     - 8 each
     - egress markers
   * - ``reg_valid``
     - in
     - 1
     - register bus request, broadcast to every tile
   * - ``reg_sel``
     - in
     - 1
     - this tile is addressed
   * - ``reg_write``
     - in
     - 1
     - the request is a write
   * - ``reg_addr``
     - in
     - 6
     - word address within the tile
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - read data, zero unless this tile answers a read
   * - ``scan_en``
     - in
     - 1
     - scan enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - chain inputs and outputs

All tile inputs are sampled by registers at the tile's edge and all outputs
come from registers, so the tile's ports carry no combinational path.
``spine_data`` may hold any value while the lane's ``spine_valid`` is low, and
the markers and decision fields are zero then.

Source lanes and frames
-----------------------

A lane carries one word in every cycle in which ``src_valid`` is high. A
frame is a run of valid words from one with ``src_start`` to one with
``src_end``. A one-word frame has both markers. Cycles with ``src_valid`` low
may fall inside a frame (gaps) and are not part of it. A valid word that is
not inside a frame is ignored. A start that arrives inside an open frame
begins a new frame at the lane.

Frames are preamble-aligned: words 0 and 1 hold the seven preamble bytes and
the start-of-frame delimiter (byte 7), and the destination MAC address begins
at byte 8. The words that the parser reads are:

.. list-table::
   :header-rows: 1

   * - word
     - bytes
     - field read
   * - 5
     - 20 to 23
     - EtherType, bits 31 to 16
   * - 9
     - 36 to 39
     - destination address bits 31 to 16, in bits 15 to 0
   * - 10
     - 40 to 43
     - destination address bits 15 to 0, in bits 31 to 16

Words are counted from 0 at the start word, valid words only.

Lane enable
-----------

``LANE_ENABLE`` bit ``l`` gates lane ``l`` at the input register. A change
takes effect only between frames, so that an enabled lane resumes at a start
and a disabled lane finishes the frame that it is carrying. The lane keeps an
enable in force, which takes the register's value at every edge after which
the lane is not inside a frame. A lane whose enable in force is 0 passes no
valid word to the parser or the spine. The lane's frame state follows the
lane's words whether the lane is enabled or not: a valid start without an end
opens a frame, and a valid end closes it.

Decision
--------

The header parser of each lane makes exactly one decision for each frame, on
one valid word of that frame, and the decision travels to the tiles with that
word.

1. If word 5 is reached and its EtherType is not 0x0800, the decision is a
   miss on word 5.
2. Otherwise, if word 10 is reached, the decision is on word 10. Let ``D`` be
   the destination address and ``B`` the window base in force. The decision
   is a hit when ``(D - B) mod 2^32`` is below 128, and the group index is
   the low seven bits of ``D - B``. The window therefore wraps at 2^32.
3. A frame that ends before its decision gets a miss on its end word.
4. A start inside an open frame restarts the count. The open frame gets no
   decision.

A miss carries group 0. The window base in force is a copy of
``WINDOW_BASE`` beside the parsers. A write to ``WINDOW_BASE`` reaches the copy
within four cycles of its completion at the register. A frame whose decision
falls in that interval may be decided with the old or the new base, and the
order is free. Every decision uses one whole base value.

Egress port
-----------

Each egress port drives one 36-bit word in every cycle: data (32), valid,
start, end and error. ``egr_start`` marks the word that carries the first bit
of a frame, and ``egr_end`` the word that carries its last bit. ``egr_error``
is only high together with ``egr_end`` and means that the frame was cut and
must be discarded. Outside valid words the data and markers are zero.

Latency
^^^^^^^

With a word delay and a bit slip of 0, a word sampled at the source-lane port
on edge ``n`` is driven on the egress port after edge ``n + 6``, so an outside
receiver samples it on edge ``n + 7``. The latency is therefore seven cycles.
A word delay of ``d`` adds ``d`` cycles.

Port settings
^^^^^^^^^^^^^

Each port has an enable, a lane select (0 to 15), a word delay (0 to
``EQ_DEPTH``) and a bit slip (0 to 31), written in ``PORT_CONFIG``. The port
holds each setting in force apart from the written value, and applies a new
value only at a safe point:

.. list-table::
   :header-rows: 1

   * - setting
     - takes effect
   * - enable set to 1
     - at once. The filter then waits for a start.
   * - enable set to 0
     - at once. An open frame is ended at once (see the filter).
   * - lane select
     - at the first edge after which the port's crossbar is not inside a
       frame, or at once while the port is disabled (below)
   * - word delay, bit slip
     - at the first edge at which the port is quiet

On an enabled port a value written at edge ``W`` is taken into force at edge
``W + 1`` at the earliest.

The crossbar of a port is inside a frame from an edge at which it captures a
valid start without an end until one at which it captures a valid end. It
leaves the frame at once when the port is disabled. While the port is
disabled its crossbar passes no valid word. After an edge at which the
crossbar sees its port disabled, the written lane is in force at once, so the
start captured at the edge at which the port is enabled again comes from the
lane written with the enable.

A port is quiet when its filter is idle or dropping, its filter register,
every stage of its delay line and its slip stage's output register (T4) hold
no valid word, and no flush word is pending. ``PORT_STATUS`` shows whether a
written value is still waiting.

Filter
^^^^^^

Each port keeps a frame state: idle, open (started, no decision yet),
forwarding and dropping. The filter acts on every valid word that the crossbar
passes. A gap (no valid word) changes nothing and gives no output.

.. list-table::
   :header-rows: 1

   * - state
     - word
     - output
     - next state
     - counter
   * - idle
     - start
     - as for a start, below
     -
     -
   * - idle
     - not a start
     - none
     - idle
     -
   * - open
     - start
     - the word with start 0, end 1, error 1
     - dropping, or idle if the word also has end
     - cut
   * - open
     - decision, hit and mask bit set
     - the word
     - forwarding, or idle with end
     - forwarded, with end
   * - open
     - decision, otherwise
     - the word with end 1 and error 1
     - dropping, or idle with end
     - cut
   * - open
     - end without decision
     - the word with error 1
     - idle
     - cut
   * - open
     - other word
     - the word
     - open
     -
   * - forwarding
     - start
     - the word with start 0, end 1, error 1
     - dropping, or idle if the word also has end
     - cut
   * - forwarding
     - end
     - the word
     - idle
     - forwarded
   * - forwarding
     - other word (a decision is ignored)
     - the word
     - forwarding
     -
   * - dropping
     - start
     - as for a start, below
     -
     -
   * - dropping
     - end
     - none
     - idle
     -
   * - dropping
     - other word
     - none
     - dropping
     -

A word with a start takes its state's start row, whatever else it carries.

A start in the idle or dropping state begins a frame, and the word keeps its
start marker:

* with a decision that is a hit whose mask bit is set, the word is sent, and
  the state becomes forwarding (idle, and forwarded counted, if the word also
  has end);
* with any other decision, the word is sent with end 1 and error 1, a cut is
  counted, and the state becomes dropping (idle if the word also has end);
* with end and no decision, the word is sent with error 1, a cut is counted,
  and the state becomes idle;
* otherwise the word is sent and the state becomes open.

The mask bit is bit ``g`` of the port's 128-bit mask, where ``g`` is the
decision's group. A decision reads the mask as it stands before the edge at
which the decision word enters the filter register, so a mask write completed
at that same edge is not seen by it.

At the first edge at which the filter sees its port disabled while its state
is open or forwarding, the filter register takes a terminator word (valid 1,
data 0, start 0, end 1, error 1) in place of its input, counts a cut frame,
and becomes idle. A disabled port's filter becomes idle at the first edge at
which it sees the port disabled, from any state. The filter of a disabled
port passes no other valid word and stays idle. Words already past the
filter, the terminator among them, still leave through the equalizer, and
with a bit slip above 0 the terminator's end moves to a flush word as usual.

Equalizer
^^^^^^^^^

The equalizer first delays every cycle of the filter's output by the word
delay in force, ``d``. The bit slip in force, ``s``, then acts on valid words
only. The slip stage keeps the previous valid word, ``H``, and whether a
frame's tail is still to be sent.

With ``s`` = 0 every word passes unchanged.

With ``s`` > 0:

* A valid word ``W`` is sent as ``{H[s-1:0], W[31:s]}``. Its start marker is
  kept. Its end and error markers move to the next output word, which carries
  the frame's last ``s`` bits, and ``W`` becomes ``H``.
* If a frame's tail is pending when the next valid word arrives (frames back
  to back), that output word carries end and the ended frame's error marker
  as well as its own start.
* If a frame's tail is pending in a cycle with no valid word, the equalizer
  sends a flush word, ``{H[s-1:0], 0}``, with valid 1, end 1 and the frame's
  error, and then clears ``H`` to zero.

``H`` is zero after reset and after each flush, and changes only on valid
words while ``s`` is above 0. The first word of a frame that follows a gap
therefore begins with ``s`` zero bits, a gap inside a frame enters no data,
and ``H`` is zero whenever a new bit slip takes effect.

A word delay written above ``EQ_DEPTH`` acts as ``EQ_DEPTH``.

Counters
^^^^^^^^

Each port counts forwarded frames and cut frames in 32-bit counters that wrap
at 2^32. A frame is forwarded when its end enters the filter register in the
forwarding state, and cut each time the filter table above says "cut"; the
counter changes at that same edge.

A read of a counter that is answered OKAY returns the counter's value and
clears it, and a write of any value clears it too. The access is performed at
one ``core_clk`` edge. A read returns the value before any increment or clear
at that edge, and the counter is cleared at that same edge. When an increment
and a clear fall on the same edge, the counter becomes 1, so the frame counted
at that edge is returned by the next read. Successive reads answered OKAY
therefore return every counted frame exactly once, as long as no write clears
the counter in between and fewer than 2^32 frames are counted between two
reads.

A counter read answered with ERROR clears nothing, except that a read in
flight when a core reset comes may have been performed before the reset,
which clears the counter anyway (section "Core reset"). A read that a fabric
reset leaves without an answer has cleared the counter if its request was
raised before the reset, and the frames that it held are then lost. Section
"Fabric reset" gives the edge at which the request is raised. No other read
has a side effect.

Register map
------------

Registers are 32 bits wide and are reached over AHB-Lite with word
transfers. Addresses are byte addresses on ``ahb_addr``. Bits not named read 0
and ignore writes. Writes to read-only registers are ignored and answered
OKAY.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4D444601
     - block identity and version
   * - 0x0004
     - ``WINDOW_BASE``
     - RW
     - 0
     - first IPv4 address of the 128-address window
   * - 0x0008
     - ``LANE_ENABLE``
     - RW
     - 0
     - [15:0] lane enables
   * - 0x000C
     - ``PARAMS``
     - RO
     - see fields
     - [3:0] ``EQ_DEPTH``, [15:8] ports (64), [23:16] lanes (16)
   * - 0x1000 + 0x100·t + 0x20·p
     - ``PORT_CONFIG``
     - RW
     - 0
     - [0] enable, [7:4] lane select, [10:8] word delay, [20:16] bit slip
   * - + 0x04
     - ``PORT_STATUS``
     - RO
     - 0
     - [1:0] filter state (0 idle, 1 open, 2 forwarding, 3 dropping), [2]
       crossbar inside a frame, [3] lane select waiting, [4] word delay or
       bit slip waiting (a waiting bit is set while the value in force differs
       from the written one, the word delay taken as at most ``EQ_DEPTH``)
   * - + 0x08 to 0x14
     - ``PORT_MASK0`` to ``PORT_MASK3``
     - RW
     - 0
     - mask bits 32k to 32k + 31 in register k; bit i of register k is group
       32k + i
   * - + 0x18
     - ``PORT_FORWARDED``
     - RC, read or write clears
     - 0
     - forwarded frame count
   * - + 0x1C
     - ``PORT_CUT``
     - RC, read or write clears
     - 0
     - cut frame count

``PORT_CONFIG`` reads back the written value, not the value in force. Every
other address, and every access that is not a word (``ahb_size`` other than
2) or not word-aligned, is answered with ERROR and has no effect.

Tile register bus
^^^^^^^^^^^^^^^^^

Inside the die, ``mdf_reg_hub`` reaches the tiles over a broadcast bus. For
an access to tile ``t`` the hub drives ``reg_valid``, ``reg_write``,
``reg_addr`` (``ahb_addr[7:2]``) and ``reg_wdata`` for one cycle, from
registers, with ``reg_sel`` high at tile ``t`` alone. The tile samples the
request at edge ``e``, performs it at edge ``e + 1`` (a write takes effect
then, and read data is taken then), and drives the read data on ``reg_rdata``
from a register after edge ``e + 1`` for one cycle. Otherwise ``reg_rdata`` is
zero. The hub ORs the eight tiles' read data and samples it at edge ``e + 2``.
A tile performs a request only when ``reg_valid`` and its ``reg_sel`` are
both high. A request may follow the previous one in the next cycle, and each
is performed. A request is performed only if ``core_rst_n`` is sampled high at
edges ``e - 1`` and ``e``. Otherwise it is lost. The bus has a fixed latency
and no handshake.

AHB-Lite slave
--------------

The slave follows AHB-Lite. A transfer is accepted in its address phase when
``ahb_sel``, ``ahb_ready`` and ``ahb_trans[1]`` are high (NONSEQ or SEQ).
IDLE and BUSY transfers get a zero-wait OKAY. Bursts are taken as single
transfers. ``ahb_wdata`` is sampled in the first cycle of a write's data
phase.

An accepted transfer to a register holds ``ahb_readyout`` low while the
request crosses into ``core_clk`` and back. Counted from the ``hclk`` edge at
which the bridge raises the request (section "Fabric reset"), the slave
raises ``ahb_readyout`` for an OKAY at the fourth edge for a top register and
at the fifth for a tile register, or at the sixth when the first ``core_clk``
edge after the request's edge comes 913 ps or more later. At the specified
periods this gives at most eight wait states, and at most seven after one or
more idle cycles. A transfer that follows a request abandoned by a fabric
reset can wait longer. An OKAY ends with ``ahb_readyout`` high and, for a
read, the register's value on ``ahb_rdata``. An ERROR is the usual two-cycle
response: ``ahb_resp`` high with ``ahb_readyout`` low, then both high.
``ahb_rdata`` is zero except in the last cycle of a read's OKAY. While no
transfer of this slave is in its data phase, ``ahb_readyout`` is high and
``ahb_resp`` low.

ERROR is given, with no effect, to an access to an unmapped address, of a
size other than a word, or not word-aligned, and to every access while the
core domain is in reset.

Register access ordering
^^^^^^^^^^^^^^^^^^^^^^^^

One access is in flight at a time. An access is performed at one
``core_clk`` edge after its request is raised and before the slave answers
it. Which edge is free. A write is performed in ``core_clk`` at one edge and
the slave answers OKAY only after that edge, so a read that follows a write
sees it.

Resets
------

Each reset acts on its own domain alone.

Core reset
^^^^^^^^^^

``core_rst_n`` is asynchronous. It is synchronized into ``core_clk`` by two
register stages, and every core register is reset synchronously while the
synchronized reset is asserted. Each tile's reset passes one register at the
top and one at the tile's edge, so the tiles enter and leave reset two cycles
after the top's own core registers. The fabric side of the register bridge
also synchronizes ``core_rst_n`` into ``hclk`` itself, so that it sees a core
reset even while ``core_clk`` is stopped. ``core_clk`` must run
for at least four cycles while ``core_rst_n`` is low. ``core_clk`` must run
while ``core_rst_n`` is high. An access made while it is stopped waits until
it runs again or a core reset comes. A core reset:

* clears every core register to its reset value: ``WINDOW_BASE``,
  ``LANE_ENABLE``, every port's configuration and settings in force, masks,
  counters, frame states, the pipeline registers, delay lines and slip
  history;
* drops every word in flight, so that no frame leaves the block partly. Words
  of a frame that began before the reset ended are dropped by the filters,
  because no start of theirs was seen;
* makes the slave answer every access with ERROR from at most three ``hclk``
  cycles after ``core_rst_n`` falls, and answer a request that was in flight
  with ERROR. The ERROR of a request in flight begins at the latest after
  the third ``hclk`` edge after the fall.

The core domain counts as in reset until ``core_rst_n``, synchronized into
``hclk``, is high again, its synchronized reset in ``core_clk`` is released,
and the core side of the register bridge has seen the fabric side's request
low. An access
that starts before the fabric side sees this is answered with ERROR and has
no effect. The release is seen at most eight ``hclk`` cycles after
``core_rst_n`` rises, whether ``hresetn`` is high or low, so an access whose
address phase is sampled at the ninth ``hclk`` edge after the rise, or later,
is served. An access in the first cycle after the core reset ends may be
answered either way, and it is never performed with a wrong result.

A write that was in flight when the core reset came may or may not have been
performed before the reset, and is then overwritten by the reset. In the same
way a counter read in flight may have cleared its counter before the reset,
which clears the counter in any case. Clock gates are open while the reset is
asserted, so gated registers are reset too.

Fabric reset
^^^^^^^^^^^^

``hresetn`` is synchronous to ``hclk`` and resets the AHB slave and the
fabric side of the register bridge. It leaves every core register as it was,
apart from the counter that an abandoned read clears (below).
While ``hresetn`` is low the slave holds ``ahb_readyout`` high and
``ahb_resp`` low and accepts no transfer. A transfer in the first cycle after
``hresetn`` rises is accepted and served normally, or answered ERROR while the
core domain counts as in reset (section "Core reset").

A request that was in flight when the fabric reset came completes in
``core_clk`` whole or not at all. The handshake request, its address, write
data and write flag are not reset by ``hresetn``. The request is withdrawn
when its acknowledge is seen or when the core domain is seen in reset, and
the bridge raises no new request until the acknowledge of the old one is
low, so the old request's answer can never be taken for a new one. The slave
never answers the old request.

The bridge raises the request of an accepted transfer at the later of two
``hclk`` edges:

* the first edge of its data phase, which is the edge after the one that
  samples its address phase;
* the third ``hclk`` edge after the ``core_clk`` edge at which the core side
  drops the acknowledge of the previous request.

After an access answered OKAY, the previous request falls at the ``hclk`` edge
at which ``ahb_readyout`` rises to end that answer. The core side sees it low
through a two-stage synchronizer and drops the acknowledge at the third
``core_clk`` edge after that ``hclk`` edge. The fabric side sees the
acknowledge low through a two-stage synchronizer, so the new request can be
raised from the third ``hclk`` edge after that ``core_clk`` edge on. At the
specified periods (2.5 ns and 0.941 ns) this is the third ``hclk`` edge after
the one at which ``ahb_readyout`` rises when the first ``core_clk`` edge after
that edge comes less than 618 ps later (one ``hclk`` period less two
``core_clk`` periods), and the fourth otherwise. A
transfer whose address phase is in the last cycle of the previous answer
therefore has its request raised one or two edges after the first edge of its
data phase, and one with a single idle cycle between gets it at that edge or
one edge later. After two or more idle cycles the request is raised at the
first edge of the data phase. After a request that a fabric reset abandoned,
the same count starts at the ``hclk`` edge at which the fabric side sees that
request's acknowledge, which no port shows.

An edge counts here only if it comes after the change that it samples, and in
a simulation with ideal clocks an edge at the same instant as the change does
not see it. In silicon a change inside a synchronizer's setup and hold window
may be taken at that edge or at the next one.

A read of ``PORT_FORWARDED`` or ``PORT_CUT`` whose request is raised before the
first ``hclk`` edge that samples ``hresetn`` low is performed in ``core_clk``
all the same. It clears the counter, and the value that it read is returned to
nobody, so the frames that the counter held at that edge are lost. A counter
read whose request is not raised before that edge is never performed and
clears nothing, because the bridge raises no request at an edge that samples
``hresetn`` low and the reset returns the slave to idle.

Scan
----

In shift mode ``scan_en`` is 1 and both clocks are driven in phase at 10 ns.
``scan_en`` also drives the test enable of every clock gate. In functional
mode ``scan_en`` must be 0. Each flip-flop is a scan flip-flop with its data
inverted on the chain (the kit's scan cell has only an inverted output), so a
chain passes a pattern inverted an odd or even number of times, which the
test program reads from the chain's length.
