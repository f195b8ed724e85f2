Scan shift and four-state simulation
====================================

Two simulations stand beside sign-off. The scan shift simulation passes a
pattern through every one of the 136 scan chains of the gate-level netlists
and measures each chain's length and polarity. The four-state simulation
resets the block with idle inputs and checks that no output is unknown after
either reset is released. Both run in Icarus Verilog, so that an unknown value
is seen as X and not as a random 0 or 1.

Cell models
-----------

The kit's cells are modelled from its Liberty files (SS corner, LVT, RVT and
SLVT), which ``yosys read_liberty`` turns into Verilog in
``build/verif/cells/`` at run time. Yosys leaves out the clock gates, whose
Liberty view is a state table, so every ICG cell of the kit takes the model in
``tb/scan/icg_model.v``: a latch that is open while the clock is low and holds
``ENA | SE``, ANDed with the clock. Fill, decap and tap cells have no pins and
are dropped from the simulated copy of each netlist. Cells have no delay.

Scan shift
----------

``scripts/scan_shift.py`` first traces every chain in the netlist, from its
``scan_in`` port through buffers, inverters, lockup latches and the ``SI`` to
``QN`` path of each scan flip-flop, to the ``scan_out`` port that it reaches.
At the top each tile instance is entered through its ``scan_in`` pin and left
through the ``scan_out`` pin of the tile chain that the tile's own trace gives,
so a die chain counts the flip-flops of both levels. The trace fails on a
chain that breaks, forks, reaches two scan inputs, ends on another port or
passes a net with more than one driver, and on any scan flip-flop that is on
no chain.

The testbench holds ``scan_en`` at 1, drives ``core_clk`` and ``hclk`` from
one 10 ns clock in phase, and holds both resets asserted. The scan flip-flops
have no reset, and the reset enters only through the functional data path,
which ``scan_en`` deselects, so the chains need no reset. Each chain gets its
own PRBS31 sequence, so a chain that comes out on another chain's port is
seen. Inputs change after the falling edge and outputs are sampled just
before the rising edge. Every flip-flop starts at X, so a chain of ``L``
stages shows its first known value in sample ``L``, and from then on each
sample must equal the bit shifted in ``L`` cycles earlier, inverted or not.
The run lasts the longest traced chain plus 64 cycles. A chain fails when
only X comes out, when any later sample differs or is X, when its shifted
length differs from the traced count of scan flip-flops, or when its polarity
differs from the parity of its inverting stages. Each SDFH stage inverts,
because the cell has only ``QN``, and the lockup latches and buffers do not.

.. list-table::
   :header-rows: 1

   * - command
     - netlist
   * - ``make scan-shift-tile``
     - ``SCAN_TILE_NETLIST``, by default the routed tile
       ``build/mdf_tile/6_final.v``
   * - ``make scan-shift-top``
     - ``SCAN_TOP_NETLIST``, by default the routed top
       ``build/mdf_top/6_final.v``, with every tile instance filled by the
       tile netlist
   * - ``make scan-shift-faults``
     - two damaged copies of the tile netlist, which must fail

The chain table of each run is in ``build/verif/scan/LEVEL/chains.rpt`` and
the trace in ``trace.rpt`` beside it.

Results
^^^^^^^

Run S11 simulated the final netlists of both levels, the top with the final
tile in each of its eight instances.

.. list-table::
   :header-rows: 1

   * - chains
     - scan flip-flops
     - length
     - polarity
   * - tile chains 0 to 6 and 8 to 14
     - 287 each
     - 287
     - inverted
   * - tile chains 7 and 15
     - 288 each
     - 288
     - true
   * - top chains 0, 2, 4, 6
     - 261 each, and one lockup latch in chains 2, 4 and 6
     - 261
     - inverted
   * - top chains 1, 3, 5, 7
     - 262 each, and one lockup latch in each
     - 262
     - true
   * - die chain 8 + 16t + c
     - those of tile chain c
     - as tile chain c
     - as tile chain c

The tile holds 4,594 scan flip-flops in 16 chains of 287 to 288 (1.003x),
and the top 2,092 in 8 chains of 261 to 262 (1.004x). Over all 136 chains of
the die the lengths are 261 to 288 (1.103x). Each of the tile's 16
``scan_in`` and ``scan_out`` pins reaches its own die port
``scan_in[8 + 16t + c]`` or ``scan_out[8 + 16t + c]``, and no tile scan pin
is tied.

.. list-table::
   :header-rows: 1

   * - netlist (S11)
     - result
   * - tile, final
     - 16 chains pass
   * - top, final, with the final tile in its eight instances
     - all 136 chains pass

Faults
^^^^^^

``tests/cases/verif_scan_cut.py`` damages chain 5 of the tile netlist at its
middle flip-flop.

.. list-table::
   :header-rows: 1

   * - fault
     - result
   * - ``cut``: the middle flip-flop's ``SI`` is left open
     - the trace breaks after 143 flip-flops, 144 flip-flops are on no chain,
       and only X comes out of chain 5
   * - ``bypass``: the next flip-flop takes the middle one's ``SI`` net
     - the net reaches two scan inputs, and the bypassed flip-flop is on no
       chain. The chain shifts 286 stages, as traced.

Four-state simulation
---------------------

The four-state simulation runs the RTL of ``mdf_top``, both levels. Icarus
parses the RTL, but it takes the else branch of an ``if`` whose condition is
X, so unknown state is washed out: the RTL passed even with the core reset
never applied. Yosys therefore first reads the RTL (``read_slang``) and writes
it back as word-level logic after ``proc`` and ``pmuxtree``, in which every
``if`` and ``case`` is a multiplexer that passes an unknown select on.
Registers keep their synchronous reset as a multiplexer in front of the
flip-flop. The RTL is the only source, and ``tb/four_state/run.sh`` makes the
copy in ``build/verif/four_state/``. The clock gates take the model above.

The testbench ``tb/four_state/four_state_tb.sv`` runs ``core_clk`` at
0.941 ns and ``hclk`` at 2.5 ns, unrelated in phase. Every input is idle: no
valid lane word, no AHB transfer (``ahb_trans`` IDLE, ``ahb_ready`` high) and
``scan_en`` at 0. Both resets are asserted from the start, as *Interface of
ambergris-mdf* (section "Resets") requires. ``core_rst_n`` is held for
``+core_edges`` rising edges of ``core_clk`` (4, the least the manual allows)
and ``hresetn`` for ``+fabric_edges`` edges of ``hclk`` (also 4), and each is
released after a falling edge. From the first rising edge of each domain's
clock after its release, its outputs are sampled in the middle of every cycle.
Halfway through the run the core reset is applied alone for four edges, and
after a sixth of it the fabric reset, while the other domain is still checked.

Every output of the top is checked, since the manual gives a defined value to
each of them outside a transfer.

.. list-table::
   :header-rows: 1

   * - outputs
     - kind
     - sampled
   * - ``egr_valid``, ``egr_start``, ``egr_end``, ``egr_error``
     - control
     - every ``core_clk`` cycle
   * - ``egr_data``
     - data, zero outside valid words (section "Egress port")
     - every ``core_clk`` cycle
   * - ``ahb_readyout``, ``ahb_resp``
     - control
     - every ``hclk`` cycle
   * - ``ahb_rdata``
     - data, zero except in the last cycle of a read's OKAY (section
       "AHB-Lite slave")
     - every ``hclk`` cycle
   * - ``scan_out``
     - test, tied low in the RTL (section "Top-level ports")
     - every ``core_clk`` cycle

.. list-table::
   :header-rows: 1

   * - command
     - runs
     - result
   * - ``make four-state``
     - 300 core cycles with the core reset released first, and again with
       ``+core_edges=24``, so that the fabric reset is released first
     - both pass, 409 and 416 samples, in 42 s with the conversion and
       compilation
   * - ``make four-state-faults``
     - ``+skip_reset=core``, in which ``core_rst_n`` is never asserted, and a
       copy of the filter in which the frame state has no reset
       (``tests/cases/verif_filter_no_reset.py``)
     - both fail, as they must: ``egr_valid`` is unknown from core cycle 5
       and from core cycle 11

The power-up run also needs the register bridge's core side to wait six
``core_clk`` edges after its reset ends before it arms (*Specification of
ambergris-mdf*, section "Register bridge"). In copies of the bridge with that
count at 0 or at 1, run by hand with ``tb/four_state/run.sh`` on the RTL of
release 1.1, the power-up run fails: the core side arms on the fabric side's
echo while it still holds power-up values, and ``egr_valid`` and the other
egress outputs are unknown from core cycle 15. With the count at 2 it passes.

Without any fabric reset the slave's outputs are unknown, and the egress
outputs become unknown a few cycles later as well, because an unknown request
crosses the bridge and is performed in the core domain.
