Integration notes
=================

The debug authentication unit is delivered as one hard macro, ``dau_top``,
with its six SRAMs inside. You place it with the debug access port on its
west side and the route toward the cores' debug logic on its east side. The
TRNG and the fuses connect on the north edge, and the register ring, both
clocks, the resets and the test ports on the south edge. The function of
each port is given in :doc:`interface`. This page gives what your chip must
provide at the boundary and what it receives.

The figures of the layout on this page come from the final routed database
and its sign-off parasitics. They are written into the tables under `Figures
of the final database`_ by one command, which names the run in every table:

.. code-block:: sh

   DAU_RUN="run NAME, commit HASH" python3 scripts/integration_figures.py

The command reads the database that the ECO stage leaves and the
parasitics that ``make views`` writes (``DAU_DB`` and ``DAU_SPEF_DIR`` name
others). It runs ``scripts/integration_figures.tcl`` in one OpenROAD session
per corner and fails on a missing file or corner, on nets without
parasitics and on a figure that it cannot read.
``tests/cases/integration/bad_inputs.sh`` shows it refusing a missing
corner, cut parasitics and a garbled figure.

Outline and pins
----------------

The outline was fixed at RTL freeze: the die is 1,729.44 x 1,152.90 um
(1.5:1), with the core inset by 20.16 um on the west and east sides and
22.68 um on the south and north sides. The abstract LEF holds the same
outline, so you can plan the floorplan of your chip from it.

The flow keeps this outline whatever the synthesized area is, and
``make outline`` reports the utilization that synthesis gives inside it,
(standard-cell area + macro area) / core area with every flop counted as
its scan flop. For the netlist of release 1.5 (run R18) this is 53.14%,
with 691,185 um2 of standard cells and 302,935 um2 of SRAMs (release 1.4:
53.18%, release 1.3: 52.80%). The step stops with an error when the standard cells need more
than the placement density (``PLACE_DENSITY``, 0.60) of the core less the
SRAMs and their 2 um halos. Run R18's cells need 44.67% of the
1,547,365 um2 that this leaves (release 1.3: 44.26%).

Every signal pin is a single shape on the die edge. The pins on the west and
east edges are on Metal3, and those on the north and south edges on Metal2.
The pin table gives each group of ports with its edge, layer, count, span
along the edge and closest pitch. The ``dapb_*`` and ``mbox_*`` pins share
the west edge and interleave over part of it, and so do ``tapb_*`` and
``dom_*`` on the east edge.

Port timing
-----------

The block is timed in two modes, ``func`` and ``shift``, by the constraints
in ``constraints/``. Both modes use a setup uncertainty of 220 ps, a hold
uncertainty of 50 ps and derates of 5% on cell and net delays. Every input
is driven by ``sg13g2_buf_2``, and minimum input and output delays are 0 ns.

An input budget is the time that your chip may take outside the block, so
the input must reach the pin no later than that after the clock edge. An
output budget is the time left to your chip after the pin. Because the
minimum delays are 0 ns, your chip must not change an input before the
clock edge, and it must cover the hold of the registers that capture the
block's outputs.

.. list-table:: Port budgets in ``func``
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input budget
     - Output budget
     - Output load
   * - ``mbox_*``
     - west
     - ``core_clk`` (6.66 ns; 7.30 ns in release 1.3)
     - 3.3 ns
     - 3.3 ns
     - 20 fF
   * - ``dapb_*``
     - west
     - ``core_clk``
     - 3.7 ns
     - 3.7 ns
     - 20 fF
   * - ``tapb_*``
     - east
     - ``core_clk``
     - 4.0 ns
     - 4.0 ns
     - 50 fF
   * - ``dom_*``
     - east
     - ``core_clk``
     -
     - 4.0 ns
     - 50 fF
   * - ``trng_*``
     - north
     - ``core_clk``
     - 2.6 ns
     - 2.6 ns
     - 20 fF
   * - ``fuse_*``
     - north
     - ``core_clk``
     - 2.6 ns
     -
     -
   * - ``ring_in_*``, ``ring_out_*``
     - south
     - ``ring_clk`` (20 ns)
     - 8.0 ns
     - 8.0 ns
     - 20 fF
   * - ``core_rst_n``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - ``core_clk``
     - 3.65 ns
     - 3.65 ns
     - 20 fF
   * - ``ring_rst_n``, ``scan_in[8]``, ``scan_out[8]``
     - south
     - ``ring_clk``
     - 10.0 ns
     - 10.0 ns
     - 20 fF

In ``func`` the constraints hold ``test_mode`` and ``scan_en`` at 0. The east
outputs see 50 fF because they drive long wires toward the cores. If your
route is longer, buffer it on the chip side. The ``fuse_*`` inputs must be
static while ``fuse_valid`` is high. The TRNG channel is a plain valid/ready
channel on ``core_clk``, so a TRNG on another clock must be synchronized on
the chip side.

.. list-table:: Port budgets in ``shift``
   :header-rows: 1

   * - Ports
     - Clock
     - Input budget
     - Output budget
   * - ``core_rst_n``, ``scan_in[7:0]``, ``scan_out[7:0]`` and the west, east
       and north ports
     - ``core_clk`` (40 ns)
     - 16.0 ns
     - 16.0 ns
   * - ``ring_rst_n``, ``scan_in[8]``, ``scan_out[8]``, ``ring_in_*``,
       ``ring_out_*``
     - ``ring_clk`` (40 ns)
     - 16.0 ns
     - 16.0 ns

In ``shift`` both clocks run at 25 MHz, ``test_mode`` and ``scan_en`` are held
at 1, and every budget is 40% of the period. The loads are the same as in
``func``.

Clocks
------

``core_clk`` (150 MHz in releases 1.4 and 1.5, 137 MHz in release 1.3) and
``ring_clk`` (50 MHz) are asynchronous to each
other and may come from unrelated sources. The block's constraints set no
clock groups. The data crossing is one four-phase handshake between the ring
node and the register file, constrained by a maximum delay of one
destination period with clock latency ignored and no hold check. The lock
bit and the copy of each reset into the other domain pass through two-flop
synchronizers. Your chip-level timing needs no relation between the two
clocks.

Both clocks enter on the south edge, and the block builds its own tree from
each pin. The clock insertion table gives, for each clock and corner, the
arrival at the block's registers counted from the clock pin. The port
budgets count from the mean of these arrivals, because the constraints time
every port against the register whose arrival is nearest the mean. To
balance your tree with the block, treat its clock pin as a sink whose
insertion is the mean arrival at that corner, so that the edge reaches your
pin that much earlier than your own registers. The timing models carry the
same insertion in their arcs and in ``min_clock_tree_path`` and
``max_clock_tree_path``, so chip-level timing with propagated clocks
accounts for it, as :doc:`views` describes.

The spread between the earliest and the latest register is wider than the
tree's own skew. Some gated register banks inside the block are clocked
later or earlier than the balanced arrival to share slack between pipeline
stages. Registers on port paths are held near the mean arrival, and sign-off
holds them within 0.5 ns of it. The last column of the clock insertion table
gives their measured spread. The SRAMs' clock pins are fed from an early
branch, ahead of the mean register arrival, as the SRAM timing section of
:doc:`specification` plans.

The insertion figures are taken with no driving cell on the clock pins,
because your tree drives them. The block's own constraints put
``sg13g2_buf_2`` on every input, the clock pins included, which adds the
cell's delay to every arrival (about 0.5 ns at the slow corner in run e3-k).
The budgets are not affected, because they count from the mean arrival
either way. The SDC files of the hand-off views leave the driving cell off
the clock pins.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low. Assertion is asynchronous,
and release may happen at any time, because each reset is synchronized inside
the block. Each reset must be held low for at least 60 ns (three ``ring_clk``
periods) with both clocks running. This covers the synchronizers of both
domains and the copy of each reset that clears the crossing on the other
side. Either reset may be asserted alone, and :doc:`interface` states what
each does on its own.

After ``core_rst_n`` rises, ``mbox_req_ready`` can rise from the third rising
edge of ``core_clk`` on, and the hash unit asks for 12 TRNG words. The first
challenge can be answered only once they have arrived. After ``ring_rst_n``
rises, the ring node takes bytes from the third rising edge of ``ring_clk``
on.

Test mode and scan
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``test_mode``
     - high for scan test, low and static in functional operation
   * - ``scan_en``
     - shift enable, used only while ``test_mode`` is high
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - chains 0 to 7, shifted by ``core_clk``
   * - ``scan_in[8]``, ``scan_out[8]``
     - chain 8, shifted by ``ring_clk``

Full scan uses nine chains, so that no chain crosses between the clocks. The
chain table gives the length of each chain as stitched in the final
database, and whether it inverts the data. The flops shift while
``test_mode`` and ``scan_en`` are both high. The four flops of the two reset
synchronizers are the only flops on no chain. Each chain starts and ends on
a register of a functional port path, so the scan ports are timed against
registers that keep the balanced clock arrival.

Shift runs with both clocks at 25 MHz. While ``test_mode`` is high, the
flops take their reset directly from ``core_rst_n`` and ``ring_rst_n``, so
your tester controls them. The clock gates are transparent while
``test_mode`` and ``scan_en`` are both high. Capture with ``test_mode`` high
and ``scan_en`` low is not a mode of the block's constraints, so its timing
is not signed off. No ATPG patterns are delivered with the block. The
chains are checked by a scan shift simulation on the final netlist
(``scripts/run_scan_sim.sh``).

A rising ``test_mode`` locks all domains at once, and all enables,
``tapb_psel`` and ``tapb_penable`` stay low while it is high. When
``test_mode`` falls, both domains go through a full reset, so a debugger must
authenticate again. Keep ``test_mode`` tied low or driven from a static test
controller in functional operation, because any pulse on it locks the block
and resets it.

SRAM test pins
--------------

The six SRAMs (``RM_IHPSG13_1P_64x64_c2_bm_bist``) have their BIST port
tied off inside the wrapper ``dau_sram``, and none of it reaches the block's
boundary. Your chip's memory BIST therefore has no access to the arrays. The
scan chains cover the wrappers' capture registers but not the arrays.

.. list-table::
   :header-rows: 1

   * - SRAM pin
     - Tied to
   * - ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``,
       ``A_BIST_REN``
     - 0
   * - ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``
     - all bits 0
   * - ``A_DLY``
     - 1, as the SRAM's datasheet recommends
   * - ``A_BM``
     - all bits 1, because every write is a full word

Power
-----

The block has one supply (``VDD``) and one ground (``VSS``). The SRAMs' array
supply is joined to ``VDD`` inside the block. The supply pins are the
vertical TopMetal1 straps in the supply table, which run over the full die
height. You connect to them from your TopMetal2 grid through TopVia2.

TopMetal2 is left free over the whole block for your grid and routing, and
the block's GDS holds no TopMetal2 or TopVia2 shape
(``scripts/check_topmetal2.py`` checks this on the final GDS). When you route
TopMetal2 over the block, keep the kit's rule TM2.bR (the SG13G2 layout
rules, section 5.25, TopMetal2). Two TopMetal2 lines must be at least 5.0 um
apart where one of them is wider than 5.0 um and they run side by side for
more than 50.0 um.
This applies to your power straps and rings too. Note that the kit's KLayout
deck checks TM2.bR only when its recommended rules are switched on, so a run
without them does not report a violation.

The block's static IR drop limit is 3% of the supply on each rail, measured
from its TopMetal1 pins. This is the block's share of the chip's limit only.
The drop in your grid down to those pins adds to it, so your budget must
leave room for both. The worst static drop that sign-off measured in run R18
(release 1.5, at 150 MHz) was 0.10% (1.15 mV) on VDD and 0.13% (1.51 mV) on VSS (run R14,
release 1.3: 0.12% and 0.14%), with ideal supplies on
every TopMetal1 supply pin and the activity of the ``workload`` window.

Hand-off views
--------------

``make views`` builds the views from the final routed database into
``build/views/``. :doc:`views` describes how they are made and checked. The
LEF, Liberty and SDC files of release 1.5 are those committed in ``views/``
at its build commit ``767ae01`` from run R18 (``runs/signoff_R18.rst``),
whose sign-off run built them again byte for byte, and :doc:`release`
gives the SHA-256 sum of every view. The figures in this document come
from run R18. Release 1.4's views stay at its build commit ``a56ddcb`` and
release 1.3's at ``c1c7459``. Release 1.5 moves signal pins along their
edges, most on the south edge (the clock, reset, mode and ring pins), on
the same edges and layers, so a chip must route to the block again from
the new abstract.

Release 1.5's ``dau_func.sdc`` sets ``core_clk`` at 6.66 ns and keeps every
port budget in ns, and its Liberty models and abstract do not depend on
the period. A chip that runs the block at 137 MHz can therefore use release
1.5's views as they are: constrain ``core_clk`` at 7.30 ns in the chip's
own SDC, and the block's ports keep the same budgets, with the block's
internal paths met at the shorter period. The mean ``core_clk`` insertion
at the registers is 2.002 ns at the slow corner, 0.161 ns less than in
release 1.4 (2.163 ns) and release 1.3 (2.161 ns), and the port registers
lie from 0.261 ns before to 0.071 ns after the mean (release 1.4: 0.047 to
0.358 ns before), within the 0.5 ns that sign-off allows. A chip balanced
to an earlier release must take up the earlier arrival in its own clock
tree, and its timing must be run again with the new models, whose arcs
change with the netlist.

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - ``dau_top.gds``
     - layout, SRAMs included
   * - ``dau_top.lef``
     - abstract
   * - ``dau_top.v``
     - final netlist, scan inserted
   * - ``dau_top_slow.lib``, ``dau_top_fast.lib``
     - timing models in ``func`` at the slow corner (1.08 V, 125 C) and the
       fast corner (1.32 V, -40 C)
   * - ``dau_top_slow.spef``, ``dau_top_fast.spef``
     - sign-off parasitics at the slow and fast corners
   * - ``dau_func.sdc``, ``dau_shift.sdc``
     - constraints for ``func`` and ``shift``

The SRAM timing inside the timing models comes from the kit's SRAM models,
whose fast corner is characterized at -55 C rather than -40 C. The README
gives the block's sign-off status and its figures against the targets.

Figures of the final database
-----------------------------

.. include:: integration_figures.rst
