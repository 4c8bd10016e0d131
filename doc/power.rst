Power
=====

The block draws about 51 mW at 137 MHz under full load, of which 15 mW is
in the six SRAMs. Its standard cells draw 3.8% of their full-load power
while locked and idle, and 43% while hashing alone, against the
specification's 14% and 40%. The hashing figure is a miss, and the
reasons are given below.

All figures on this page are from the sign-off command's power check at
its power corner (typical, 1.20 V, 25 C) with parasitics extracted from the
layout, over the testbench windows that :doc:`specification` defines. The
activity comes from the check's own simulation of the final netlist over
each window, annotated on every pin; glitches are left out, since that
simulation has no cell delays. ``scripts/power_ratio.py`` starts one power
run a window on the final database (``build/power-WINDOW/``).

The figures are from the final database of run H, the clean ``make
signoff`` of commit ``9310043`` that made release 1.0
(``runs/signoff_H.rst``). The trial of ``728c004`` on a copy of run D's
routed design built the same database and read the same figures.

Ratios
------

.. list-table:: Power by window, run H, final database
   :header-rows: 1

   * - Window
     - Standard cells (mW)
     - SRAMs (mW)
     - Share of full load
     - Limit
   * - ``workload``
     - 35.51
     - 15.04
     - 100%
     -
   * - ``idle``
     - 1.36
     - 0.00
     - 3.82%
     - at most 14%
   * - ``hash``
     - 15.37
     - 0.17
     - 43.29%
     - at most 40%

The ratios count standard-cell power, leakage included, on both sides; the
SRAMs' own power is left out, since the targets are standard-cell power
(:doc:`specification`, "Clock gating and power").
Run F's final database, the ECO stage of ``343b213`` on the same routed
design, read 43.19% and 3.82%.

By group
--------

.. list-table:: Standard cells by group, mW (run H, final database)
   :header-rows: 1

   * - Group
     - ``workload``
     - ``idle``
     - ``hash``
   * - clock-tree buffers
     - 8.15
     - 1.15
     - 4.68
   * - clock gates
     - 0.27
     - 0.03
     - 0.22
   * - flip-flops
     - 14.78
     - 0.16
     - 6.58
   * - combinational logic
     - 12.30
     - 0.00
     - 3.89
   * - leakage
     - 0.01
     - 0.01
     - 0.01
   * - SRAM macros (not in the ratios)
     - 15.04
     - 0.00
     - 0.17

Leakage is 0.011 mW at the typical corner and 0.047 mW at the slow corner
(1.08 V, 125 C), of which 0.002 mW is in the SRAMs
(``scripts/leakage.tcl`` on the same final database).

By unit
-------

.. list-table:: Standard cells and SRAMs by unit, mW (run H, final database)
   :header-rows: 1

   * - Unit
     - ``workload``
     - ``idle``
     - ``hash``
   * - Montgomery array (``u_mont``)
     - 26.92
     - 0.00
     - 0.54
   * - SRAM wrappers with their SRAMs (``u_mem_*``)
     - 18.22
     - 0.00
     - 0.25
   * - SHA-256 and Hash_DRBG (``u_hash``)
     - 0.10
     - 0.06
     - 12.53
   * - top-level repair buffers and wiring (``top``)
     - 2.76
     - 0.00
     - 0.18
   * - shared clock trunk
     - 1.22
     - 0.78
     - 0.91
   * - sequencer (``u_seq``)
     - 0.66
     - 0.01
     - 0.45
   * - mailbox (``u_mailbox``)
     - 0.26
     - 0.14
     - 0.32
   * - debug domains, registers, APB filter, ring node, clocks and resets
     - 0.41
     - 0.36
     - 0.38

A clock-tree buffer is counted in the unit that holds 80% of the sinks below
it, and in the shared trunk otherwise. The tables come from
``scripts/power_classes.tcl`` and ``scripts/power_breakdown.py`` on the power
check's per-instance results (``runs/power.rst`` gives the commands).

Hashing
-------

The hash unit alone draws 35% of full load while it hashes. Its 256 working
variables are clocked in 78% of the window's cycles, its 191 word, constant
and schedule-sum registers in 67%, and its 120 control registers in every
cycle that the unit is busy: 497 of its clock pins toggle in a mean core
cycle, for 205 registers that change value. A register whose clock pin
toggles draws about 6 uW at 137 MHz from the clock alone, so these
registers and the tree under their gates make up most of the 12.53 mW. The
other 3 mW of the window is
the shared trunk, the array's control registers while the key is written
into the SRAMs, and the sequencer and mailbox while the key streams in. A
40% figure needs about 1.17 mW less, which ``runs/power.rst`` traces to those
three and to the tree under the hash unit's gates.

Everything else that runs in the hash window was cut back at its cause: the
sequencer's root gate is closed while a hash runs, the SRAM read-data
registers load only after a read, and the mailbox's and the hash unit's
event registers sit on leaf gates (:doc:`specification`, clock gating).
