Frozen outline in the flow
==========================

Until release 1.2, ``flow/outline.tcl`` sized the die from the synthesized
area at 53% utilization. The release RTL gave the frozen outline, but trial
A2b (``runs/power.rst``) showed that an RTL change moves the die, and only
sign-off's ``goals`` check held it to the frozen value.

Fix
---

The script now writes the frozen die and core into ``outline.mk`` in the
same form as before, so the floorplan step is unchanged. It still sums the
synthesized cells as before (every flop as its scan flop, a tie once per
load, the buffers that the floorplan step removes left out) and reports the
utilization inside the frozen core. It then checks that the standard cells
fit::

    standard-cell area <= PLACE_DENSITY x (core area - sum of (w + 2 halo) x (h + 2 halo) over the SRAMs)

with ``PLACE_DENSITY`` and ``DAU_MACRO_HALO`` from ``flow/config.mk``
(0.60 and 2.0 um), which the Makefile passes to the script. The wire strips
above and below the SRAM stack are not subtracted, because the floorplan
step lays them out later. Where the cells do not fit, the script prints the
density that they need and the largest area that fits, and exits with 1.

Runs
----

The check was run on run R13's synthesized database (release 1.2) with
``make outline``, and on the synthesis of commit ``ad5f9d6`` (the RTL after
release 1.2, which that ``make outline`` rebuilt because its settings file
was new in this build folder):

.. code-block:: text

   outline: 5453 scan flops, standard cells 685660 um2, macros 302935 um2
   outline: die 1729.44 x 1152.90 um (1.5001:1), core 1689.12 x 1107.54 um
   outline: utilization 52.84%
   outline: standard cells 685660 um2 in 1547365 um2 free of macros and halos, density 44.31%, PLACE_DENSITY 60.00%

.. list-table::
   :header-rows: 1

   * - Netlist
     - Standard cells (um2)
     - Utilization
     - Density on the free core
     - Result
   * - run R13, outline sized from the area
     - 685,660
     - 52.84%
     - -
     - die 1,729.44 x 1,152.90 um
   * - run R13, frozen outline
     - 685,660
     - 52.84%
     - 44.31%
     - pass, ``outline.mk`` identical to run R13's
   * - commit ``ad5f9d6``, frozen outline
     - 686,431
     - 52.89%
     - 44.36%
     - pass
   * - run R13, ``tests/cases/outline/core_too_small.tcl``
     - 685,660
     - 74.15%
     - 67.90%
     - stop, exit 1

The test case shrinks the outline to 85% of its height at 1.5:1 (die
1,468.32 x 979.02 um, core 1,428.00 x 933.66 um) and is read through
``DAU_OUTLINE_CASE``:

.. code-block:: text

   $ DAU_OUTLINE_CASE=tests/cases/outline/core_too_small.tcl make outline
   outline: the standard cells do not fit the core at PLACE_DENSITY 0.60: they need 67.90%, and 605918 um2 is the most that fits
   make: *** [Makefile:91: .../build/flow/outline.mk] Error 1

Not checked: the floorplan and later stages were not rerun with the new
script, since the outline that it writes for run R13's netlist is
byte-identical to the one that run R13 used. A failed check leaves an
older ``outline.mk`` in place, older than the script, so the next ``make``
runs the check again.
