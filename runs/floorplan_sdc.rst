Crossing exceptions lost at the scan swap
=========================================

The first run with the crossing exceptions on the real pins stopped at the
macro placement step, which reads back the SDC that the floorplan step
writes::

    read_sdc .../results/ihp-sg13g2/dau/base/2_1_floorplan.sdc
    [ERROR STA-0562] get_clocks -to is not a known keyword or flag.
    Error: 2_1_floorplan.sdc, 1502 STA-0562

The written file held the exceptions with their flop pins gone::

    set_max_delay -ignore_clock_latency\
        -from \
        -to [get_clocks {core_clk}] 7.3000

Diagnosis
---------

``1_synth.sdc`` was complete. ``flow/scan_replace.tcl`` runs in the floorplan
step after the SDC is read, and ``scan_replace`` swaps each flop to its scan
twin with ``swapMaster``. The timer drops the pins and cells of a swapped
instance from every exception that names them, so the exceptions on the
synchronizer first stages and on the held frame and response were left
empty, and ``write_sdc`` wrote them without their objects. Exceptions between
clocks alone, as in the stand-in flow, never showed this.

Fix
---

After the swap, ``flow/scan_replace.tcl`` clears the timer's constraints with
``sta::clear_sta``, which keeps the network and the corners, and reads the
flow SDC again. The payload exceptions also name the flops' ``CLK`` pins
instead of the cells, because ``get_cells u_ring/header*`` matched the tie
cells that the floorplan step names after their loads.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - ``2_1_floorplan.sdc`` read back
     - STA-0562
     - read
   * - Ring to core setup endpoints under ``set_max_delay``
     - none (run stopped)
     - 36 of 36
   * - Core to ring setup endpoints under ``set_max_delay``
     - none (run stopped)
     - 12 of 12
   * - Hold paths between the clocks
     - none (run stopped)
     - none
