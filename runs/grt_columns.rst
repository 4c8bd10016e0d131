Global routing with the SRAMs in columns
========================================

This run turned the six SRAMs upright and placed them as columns, so that the
outer macros' buses would cross the inner macros horizontally on Metal5
toward the array. It was taken through global routing on the 20:54 RTL (the
synthesis of ``build/flow`` was copied, because its settings were identical)
and stopped there, because the overflow was far higher than with the stack.

Layout
------

You select the arrangement with ``DAU_MACRO_LAYOUT=columns``. Without the
variable, or with ``stack``, every script behaves as before. The new branch
is placed in ``flow/floorplan.tcl``, ``flow/pins.tcl`` and ``flow/pdn.tcl``.

.. list-table::
   :header-rows: 1

   * - Column
     - Orientation
     - x (um)
     - Pins face
   * - ``u_mem_s``
     - R90
     - 170.40
     - east
   * - ``u_mem_n``
     - R90
     - 280.32
     - east
   * - ``u_mem_t0``
     - R90
     - 374.88
     - east
   * - ``u_mem_t1``
     - MXR90
     - 1278.72
     - west
   * - ``u_mem_x``
     - MXR90
     - 1373.28
     - west
   * - ``u_mem_r2``
     - MXR90
     - 1467.84
     - west

Every column is 64.36 um wide and 784.48 um tall, from y = 181.44 um, which
centres it on the core. The outline is unchanged (core 1683.36 x 1103.76 um).
The array between ``u_mem_t0`` and ``u_mem_t1`` is 839.48 um wide, and
150.24 um (west) and 171.32 um (east) remain beside the outer columns. The
wrapper channels are 30 um or wider, because each column is moved toward the
centre until a VSS and VDD pair of the core grid's TopMetal1 straps crosses
it. The fences of ``u_mem_s``, ``u_mem_n``, ``u_mem_x`` and ``u_mem_r2`` are
40.80, 25.44, 25.44 and 25.44 um wide after the halos. The north and south
pins are placed over the array (x = 460 to 1258 um)::

    floorplan: u_mem_t1  MXR90 at (1278.72, 181.44) to (1343.08, 965.92)
    floorplan: u_mem_s   333 cells fenced into x 237.12 to 277.92 (40.80 um)
    floorplan: array 839.48 um wide between u_mem_t0 and u_mem_t1, columns 784.48 um tall
    pins: north and south pins between x = 460.0 and 1258.0 um, over the array

The script stops if a column's signal pins do not face the array. This was
seen to fail with ``u_mem_t1`` in R90.

The run was made in its own folder. The Makefile's ORFS line fixes
``NUM_CORES`` at 8, so ``ORFS`` was overridden on the command line with 6::

    make grt WORK=$PWD/build/exp_columns DAU_MACRO_LAYOUT=columns ENABLE_DPO=0

Two workarounds were needed:

* ``place_macro`` checks the core bounds against the unturned outline and
  refuses the east columns (MPL-0034), so the script sets the orientation on
  the instance first.
* ``improve_placement`` broke the legal placement (2,302 overlaps, 903 edge
  spacing violations) and then stopped with ``bad optional access``. The run
  used ``ENABLE_DPO=0``.

Power straps
------------

The SRAM's Metal4 supply bars run along its length, so in a column they lie
parallel to the Metal5 straps. With the stack's straps (1.6 um at 8.0 um
pitch), 582 of the 1,200 bars got no Metal4 to Metal5 via (0 in the stack).
The columns branch of ``flow/pdn.tcl`` now lays the straps at 11.24 um pitch
along the bars, which leaves 60 bars (ten per macro, in the control block)
without a via. This was checked on a floorplan only. The placement, clock tree
and global route below still carry the 8.0 um straps, which block more of
Metal5 than the new ones.

Results
-------

Overflow is summed over ``congestion-5.rpt``, as in the stack attempts.
Timing is the flow SDC at the slow corner with placement parasitics, ideal
clocks after placement and propagated clocks after the tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stack, attempt 5
     - Columns
   * - Summed overflow after 5 iterations
     - 2,459
     - 16,702
   * - Overflow items (vertical, horizontal)
     - 1,974, 69
     - 75, 4,376
   * - Summed overflow after 10 iterations
     - not kept
     - 12,078
   * - Placed WNS / TNS (ns)
     - -2.08 / -39.82
     - -0.94 / -29.86
   * - Post-CTS WNS / TNS (ns)
     - -1.89 / -30.14
     - -0.74 / -6.06
   * - Post-CTS hold WNS (ns)
     - 0.03
     - 0.03

The worst path is ``u_hash/u_sha256/a[31]`` in both. The stack figures are
from the 60 um channel run, remeasured with the same script. Attempt 4 (30 um
channels) placed at -1.62 ns.

Congestion
----------

The congestion moved from vertical to horizontal, and it lies over the
columns. Horizontal overflow of 15,914 lies over the six macros (``u_mem_r2`` 4,210,
``u_mem_x`` 3,389, ``u_mem_t0`` 2,714, ``u_mem_s`` 2,497, ``u_mem_t1`` 2,119,
``u_mem_n`` 985), and 10,332 of it lies where the router found no capacity::

    violation type: Horizontal congestion
        comment: capacity:0 usage:2 overflow:2

The zero-capacity items cover the whole width and height of every column. In
the stack run, the horizontal items over the macros had capacity. The router
therefore gave no Metal5 capacity over a turned macro, although the macro has
no Metal5 obstruction and its straps here are no denser than over the stack.
The cause was not found.

The demand came from two sources. The buses named most often were
``mem_rdata`` (2,334 items), ``u_domain/enable_q`` (1,423), ``u_mem_x/dout``
(714) and ``u_mem_r2/dout`` (421). The placer had also spread logic outside
the array: 1,648 ``u_mont`` and 1,495 ``u_hash`` cells sit west or east of
the columns, and more sit in the open strips above and below them, so their
nets cross the columns as well.

Not run
-------

Detailed routing was not started, because global routing did not converge.
The router was stopped in extra iteration 12 of 30. ``check_floorplan``
expects the stack and was not run on the columns. ``ci-flow`` was not run on
the columns. The default layout was checked by running the floorplan and pin
placement with the committed scripts and with the changed ones: the macro
positions, regions, blockages, supply shapes and pin placement were
identical. The next steps would be to read the router's capacity over one
turned macro and to block the strips beside the columns.
