Integration notes
=================

The debug authentication unit is delivered as one hard macro (``dau_top``)
with six SRAMs inside. Its outline is planned at about 1,650 x 1,100 um and
is fixed at RTL freeze. You place it between the debug
access port on its west side and the route toward the cores' debug logic on
its east side. The function of each port is given in :doc:`interface`. This
page lists what the chip must provide at the boundary and what you receive.

Ports by edge
-------------

Budgets are counted from the mean clock arrival at the block's registers.
An input budget is the time the chip may take outside the block, so the
input must reach the pin no later than that after the clock edge. An output
budget is the time left to the chip after the pin. Minimum delays are 0 ns,
so the chip must not change an input before the clock edge and must cover
the hold of the registers that capture the outputs. The block's constraints
assume inputs driven by ``sg13g2_buf_2``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Input budget
     - Output budget
     - Output load
   * - west
     - ``mbox_*``
     - ``core_clk``
     - 3.3 ns
     - 3.3 ns
     - 20 fF
   * - west
     - ``dapb_*``
     - ``core_clk``
     - 3.7 ns
     - 3.7 ns
     - 20 fF
   * - east
     - ``tapb_*``
     - ``core_clk``
     - 4.0 ns
     - 4.0 ns
     - 50 fF
   * - east
     - ``dom_*``
     - ``core_clk``
     -
     - 4.0 ns
     - 50 fF
   * - north
     - ``trng_*``, ``fuse_*``
     - ``core_clk``
     - 2.6 ns
     - 2.6 ns
     - 20 fF
   * - south
     - ``ring_*``
     - ``ring_clk``
     - 8.0 ns
     - 8.0 ns
     - 20 fF
   * - south
     - ``core_clk``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - their domain
     - 50% of the period
     - 50% of the period
     - 20 fF

In scan shift all ports are held to 40% of the 40 ns period (16 ns). The
east outputs see 50 fF because they drive long wires to the cores. If your
route is longer, buffer it on the chip side.

The ``fuse_*`` inputs must be static while ``fuse_valid`` is high. The TRNG
channel is a plain valid/ready channel on ``core_clk``, so a TRNG on another
clock must be synchronized on the chip side.

Clocks
------

``core_clk`` (137 MHz) and ``ring_clk`` (50 MHz) are asynchronous to each
other and may come from unrelated sources. The block's constraints set no
clock groups. The data crossing is one four-phase handshake between the ring
node and the register file, constrained by a maximum delay of one
destination period with clock latency ignored and no hold check. The lock
bit and the copy of each reset into the other domain pass through two-flop
synchronizers. Your chip-level timing needs no relation between the two
clocks.

Both clocks enter on the south edge. The block builds its own clock tree
from the pins. Inside the block some gated register banks are clocked up to
about 0.9 ns later or 0.35 ns earlier than the tree's balanced arrival, to
share slack between pipeline stages. Registers on port paths keep the
balanced arrival, and the port budgets count from their mean.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low. Assertion is asynchronous,
and release may happen at any time because each reset is synchronized inside
the block. Each reset must be held low for at least 60 ns with both clocks
running. Either reset may be asserted alone, and :doc:`interface` states what
each does on its own. After ``core_rst_n`` rises, the hash unit asks for 12
TRNG words, and the first challenge can be answered only once they have
arrived.

Test mode and scan
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``test_mode``
     - high for scan test, low and static in functional operation
   * - ``scan_en``
     - shift enable, ignored while ``test_mode`` is low
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - chains 0 to 7, on ``core_clk``
   * - ``scan_in[8]``, ``scan_out[8]``
     - chain 8, on ``ring_clk``

Shift runs with both clocks at 25 MHz. A rising ``test_mode`` locks all
domains at once, and all enables, ``tapb_psel`` and ``tapb_penable`` stay low
while it is high. When ``test_mode`` falls, both domains go through a full
reset, so a debugger must authenticate again. Keep ``test_mode`` tied low or
driven from a static test controller in functional operation, because any
pulse on it locks the block and resets it.

No ATPG patterns are delivered with the block. The chains are checked by a
scan shift simulation on the final netlist.

Power
-----

The block has one supply (``VDD``) and one ground (``VSS``). The SRAMs' array
supply is joined to ``VDD`` inside the block. The supply pins are vertical
straps on TopMetal1, and you connect to them from the chip's TopMetal2.
TopMetal2 is left free over the whole block for your grid and routing. When
you route TopMetal2 over the block, keep 5 um between TopMetal2 lines where
one is wider than 5 um and they run side by side for more than 50 um (the
kit's rule TM2.bR). This applies to power straps and rings too.

The block's static IR drop is held to 3% of the supply on each rail, measured
from its TopMetal1 pins. This is the block's share only. The drop in the
chip's grid down to those pins adds to it, so the chip's budget must leave room
for both.

Hand-off views
--------------

``make views`` builds the views from the final routed database into
``build/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - full layout, SRAMs included
   * - abstract LEF
     - outline, pins and obstructions
   * - Liberty
     - timing model at the slow corner (1.08 V, 125 C) and the fast corner
       (1.32 V, -40 C)
   * - netlist
     - final Verilog netlist with scan inserted
   * - SPEF
     - extracted parasitics at the slow and fast corners
   * - SDC
     - constraints for ``func`` and for ``shift``

The SRAM timing inside the Liberty models comes from the kit's SRAM models.
Their fast corner is characterized at -55 C rather than -40 C.

Sign-off status
---------------

The block is not signed off: hashing power is above the specification's
share of full load. The figures are in the README and the records in
``runs/``, and this page does not repeat them.

.. list-table::
   :header-rows: 1

   * - Check
     - Status
     - Source
   * - testbench on RTL and netlists, coverage, mutants
     - passes, three mutants survive
     - ``runs/signoff_clean.rst``
   * - equivalence, clock-domain crossings, RTL against the final netlist
     - passes
     - ``runs/signoff_clean.rst``
   * - setup and hold, ``func`` and ``shift``, slow and fast corners
     - see the README
     - ``runs/signoff_clean.rst``
   * - port budgets, port skew, slew, capacitance, fanout
     - see the README
     - ``runs/signoff_clean.rst``
   * - placement, routing, antennas, power grid, IR drop
     - see the README
     - ``runs/signoff_clean.rst``
   * - DRC and LVS
     - passes
     - ``runs/signoff_clean.rst``
   * - idle power and gated flops
     - passes
     - ``runs/signoff_clean.rst``
   * - hashing power
     - misses 40% of full load
     - ``runs/signoff_clean.rst``
   * - scan shift simulation, four-state reset simulation
     - passes
     - ``runs/signoff_clean.rst``
