Power
=====

The block draws about 48 mW at 137 MHz under full load, of which 15 mW is
in the six SRAMs. Its standard cells draw 2.8% of their full-load power
while locked and idle, and 34.1% while hashing alone, against the
specification's 14% and 40%.

All figures on this page are from the sign-off command's power check at
its power corner (typical, 1.20 V, 25 C) with parasitics extracted from the
layout, over the testbench windows that :doc:`specification` defines. The
activity comes from the check's own simulation of the final netlist over
each window, annotated on every pin; glitches are left out, since that
simulation has no cell delays. ``scripts/power_ratio.py`` starts one power
run a window on the final database (``build/power-WINDOW/``).

The figures of release 1.3 are from the final database of run V13, the
flow whose views release 1.3 carries (``runs/power.rst``), and release
1.2's, from run R13 (commit ``589a3b1``), stand beside them. Release 1.3
runs the SHA-256 engine at two rounds every three core cycles in place of
one a cycle, which makes the hash window 28% longer (349.7 against
272.6 us) and its power 17% lower. The outline, the clock tree design and
the testbench are those of release 1.2.

Ratios
------

.. list-table:: Power by window, final database
   :header-rows: 1

   * - Window
     - Standard cells, 1.3 (mW)
     - Standard cells, 1.2 (mW)
     - SRAMs, 1.3 (mW)
     - Share of full load, 1.3
     - Share of full load, 1.2
     - Limit
   * - ``workload``
     - 33.16
     - 33.19
     - 15.03
     - 100%
     - 100%
     -
   * - ``idle``
     - 0.94
     - 0.93
     - 0.00
     - 2.85%
     - 2.81%
     - at most 14%
   * - ``hash``
     - 11.30
     - 13.57
     - 0.13
     - 34.08%
     - 40.90%
     - at most 40%

The ratios count standard-cell power, leakage included, on both sides; the
SRAMs' own power is left out, since the targets are standard-cell power
(:doc:`specification`, "Clock gating and power"). The SRAMs draw the same
in both releases at full load.

By group
--------

.. list-table:: Standard cells by group, mW, release 1.3 (release 1.2 in parentheses)
   :header-rows: 1

   * - Group
     - ``workload``
     - ``idle``
     - ``hash``
   * - clock-tree buffers
     - 6.04 (6.08)
     - 0.74 (0.73)
     - 2.65 (2.97)
   * - clock gates
     - 0.20 (0.20)
     - 0.03 (0.03)
     - 0.20 (0.20)
   * - flip-flops
     - 14.75 (14.77)
     - 0.16 (0.16)
     - 5.45 (6.57)
   * - combinational logic
     - 12.16 (12.13)
     - 0.00 (0.00)
     - 2.99 (3.83)
   * - leakage
     - 0.01 (0.01)
     - 0.01 (0.01)
     - 0.01 (0.01)
   * - SRAM macros (not in the ratios)
     - 15.03 (15.04)
     - 0.00 (0.00)
     - 0.13 (0.17)

In the hash window the flip-flops, the logic and the trees under the
engine's gates draw less, because the engine's round registers load at two
thirds of the rate. The other windows are within 0.05 mW of release 1.2.
Leakage is 0.010 mW at the typical corner. The leakage at the slow corner
(1.08 V, 125 C), 0.044 mW in release 1.2 (``scripts/leakage.tcl``), was not
measured again for release 1.3.

By unit
-------

.. list-table:: Standard cells and SRAMs by unit, mW, release 1.3 (release 1.2 in parentheses)
   :header-rows: 1

   * - Unit
     - ``workload``
     - ``idle``
     - ``hash``
   * - Montgomery array (``u_mont``)
     - 25.46 (25.52)
     - 0.00 (0.00)
     - 0.35 (0.44)
   * - SRAM wrappers with their SRAMs (``u_mem_*``)
     - 18.02 (18.01)
     - 0.00 (0.00)
     - 0.21 (0.26)
   * - SHA-256 and Hash_DRBG (``u_hash``)
     - 0.02 (0.03)
     - 0.00 (0.00)
     - 9.24 (11.31)
   * - top-level repair buffers and wiring (``top``)
     - 2.71 (2.69)
     - 0.00 (0.00)
     - 0.12 (0.16)
   * - shared clock trunk
     - 1.02 (1.01)
     - 0.62 (0.57)
     - 0.73 (0.70)
   * - sequencer (``u_seq``)
     - 0.57 (0.53)
     - 0.01 (0.01)
     - 0.37 (0.37)
   * - mailbox (``u_mailbox``)
     - 0.09 (0.10)
     - 0.03 (0.03)
     - 0.15 (0.18)
   * - debug domains, registers, APB filter, ring node, clocks and resets
     - 0.30 (0.34)
     - 0.27 (0.31)
     - 0.28 (0.32)

A clock-tree buffer is counted in the unit that holds 80% of the sinks below
it, and in the shared trunk otherwise. The tables come from
``scripts/power_classes.tcl`` and ``scripts/power_breakdown.py`` on the power
check's per-instance results (``runs/power.rst`` gives the commands).

Hashing
-------

The hash unit draws 28% of full load while it hashes (9.24 mW in release
1.3, 11.31 mW in release 1.2). The SHA-256 engine now runs two rounds every
three core cycles, so its working variables are clocked in 60% of the
window's cycles (78% in release 1.2) and its word, constant and
schedule-sum registers in 52% (67%), and 408 of the unit's clock pins
toggle in a mean core cycle (497), for 163 registers that change value
(205). Each hash takes as many register loads as before, spread over more
cycles, so the window's energy is 3.95 uJ against 3.70 uJ, and its power
is lower. A register whose clock pin toggles draws about 6 uW at 137 MHz
from the clock alone.

The cost is latency. A 512-bit block takes 106 core cycles in place of 75,
and ``GET_CHALLENGE`` 1,305 to 1,311 cycles in place of 963 to 968
(:doc:`interface`, command latency). One round every two cycles would have
cut the share further, but ``GET_CHALLENGE`` then takes 1,657 cycles, and
the testbench expects its response within 1,500.

The unit's 86 control registers on its root gate are still clocked in
every busy cycle, and their power per cycle does not change with the pace,
so they now take a larger part of the window. Putting them on leaf gates
(trial A2c in ``runs/power.rst``) cuts the hash unit's clocked registers
by about 9% in the unit bench; it was checked in simulation and synthesis
and is not part of release 1.3.

Everything else that runs in the hash window was cut back at its cause: the
sequencer's root gate is closed while a hash runs, the SRAM read-data
registers load only after a read, and the mailbox's and the hash unit's
event registers sit on leaf gates (:doc:`specification`, clock gating).
