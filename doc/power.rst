Power
=====

The block draws about 53 mW at 150 MHz under full load (release 1.5, the
150 MHz grade), of which 16.5 mW is in the six SRAMs, and about 48 mW at
137 MHz in release 1.3. Its standard cells draw 2.8% of their full-load
power while locked and idle, and 33.6% while hashing alone, against the
specification's 14% and 40%.

All figures on this page are from the sign-off command's power check at
its power corner (typical, 1.20 V, 25 C) with parasitics extracted from the
layout, over the testbench windows that :doc:`specification` defines. The
activity comes from the check's own simulation of the final netlist over
each window, annotated on every pin; glitches are left out, since that
simulation has no cell delays. ``scripts/power_ratio.py`` starts one power
run a window on the final database (``build/power-WINDOW/``).

The figures of release 1.5 are from the final database of run R18
(commit ``767ae01``, ``runs/signoff_R18.rst``). Release 1.3's, from the
final database of run V13 (commit ``33cb388``, the databases of run R14),
stand beside them. Release 1.5 runs ``core_clk`` at 6.66 ns in place of
7.30 ns, with the array, hash V update and round adder of :doc:`release`;
the testbench windows hold the same work, so each window is about 9%
shorter (hash window 319.0 against 349.7 us). Release 1.4 (run R17) drew
53.08 mW at full load, with idle and hashing shares of 2.89% and 33.64%.

Ratios
------

.. list-table:: Power by window, final database
   :header-rows: 1

   * - Window
     - Standard cells, 1.5 (mW)
     - Standard cells, 1.3 (mW)
     - SRAMs, 1.5 (mW)
     - SRAMs, 1.3 (mW)
     - Share of full load, 1.5
     - Share of full load, 1.3
     - Limit
   * - ``workload``
     - 36.59
     - 33.16
     - 16.48
     - 15.03
     - 100%
     - 100%
     -
   * - ``idle``
     - 1.02
     - 0.94
     - 0.00
     - 0.00
     - 2.80%
     - 2.85%
     - at most 14%
   * - ``hash``
     - 12.28
     - 11.30
     - 0.14
     - 0.13
     - 33.55%
     - 34.08%
     - at most 40%

Full load is 53.07 mW at 150.2 MHz against 48.19 mW at 137 MHz, 10.1%
more for a clock 9.6% faster: the energy of the workload per core cycle is
within 1% of release 1.3's. The standard cells rise by 10.3% (33.16 to
36.59 mW) and the SRAMs by 9.6% (15.03 to 16.48 mW), each with the clock.

The ratios count standard-cell power, leakage included, on both sides; the
SRAMs' own power is left out, since the targets are standard-cell power
(:doc:`specification`, "Clock gating and power"). The SRAMs draw the same
in both releases at full load.

By group
--------

.. list-table:: Standard cells by group, mW, release 1.5 at 150 MHz (release 1.3 at 137 MHz in parentheses)
   :header-rows: 1

   * - Group
     - ``workload``
     - ``idle``
     - ``hash``
   * - clock-tree buffers
     - 6.70 (6.04)
     - 0.81 (0.74)
     - 2.89 (2.65)
   * - clock gates
     - 0.21 (0.20)
     - 0.03 (0.03)
     - 0.22 (0.20)
   * - flip-flops
     - 16.17 (14.75)
     - 0.18 (0.16)
     - 5.95 (5.45)
   * - combinational logic
     - 13.50 (12.16)
     - 0.00 (0.00)
     - 3.21 (2.99)
   * - leakage
     - 0.01 (0.01)
     - 0.01 (0.01)
     - 0.01 (0.01)
   * - SRAM macros (not in the ratios)
     - 16.48 (15.03)
     - 0.00 (0.00)
     - 0.14 (0.13)

Every group rises by about the ratio of the clocks (9.6%) or a little more:
the array's carry-save and prefix structures add logic (13.50 against
12.16 mW at full load), and the ECO stage's hold cells add to the tree and
the logic. Leakage is 0.010 mW at the typical corner; the leakage at the
slow corner (``scripts/leakage.tcl``) was not measured for releases 1.4 and 1.5.

By unit
-------

.. list-table:: Standard cells and SRAMs by unit, mW, release 1.5 at 150 MHz (release 1.3 at 137 MHz in parentheses)
   :header-rows: 1

   * - Unit
     - ``workload``
     - ``idle``
     - ``hash``
   * - Montgomery array (``u_mont``)
     - 28.12 (25.46)
     - 0.00 (0.00)
     - 0.38 (0.35)
   * - SRAM wrappers with their SRAMs (``u_mem_*``)
     - 19.73 (18.02)
     - 0.00 (0.00)
     - 0.23 (0.21)
   * - SHA-256 and Hash_DRBG (``u_hash``)
     - 0.04 (0.02)
     - 0.00 (0.00)
     - 9.99 (9.24)
   * - top-level repair buffers and wiring (``top``)
     - 2.95 (2.71)
     - 0.00 (0.00)
     - 0.15 (0.12)
   * - shared clock trunk
     - 1.17 (1.02)
     - 0.65 (0.62)
     - 0.80 (0.73)
   * - sequencer (``u_seq``)
     - 0.58 (0.57)
     - 0.01 (0.01)
     - 0.38 (0.37)
   * - mailbox (``u_mailbox``)
     - 0.10 (0.09)
     - 0.03 (0.03)
     - 0.16 (0.15)
   * - debug domains, registers, APB filter, ring node, clocks and resets
     - 0.38 (0.30)
     - 0.32 (0.27)
     - 0.34 (0.28)

A clock-tree buffer is counted in the unit that holds 80% of the sinks below
it, and in the shared trunk otherwise. The tables come from
``scripts/power_classes.tcl`` and ``scripts/power_breakdown.py`` on the power
check's per-instance results of run R18 (``runs/power.rst`` gives the
commands).

Hashing
-------

The hash unit draws 27% of full load while it hashes (9.99 mW in release
1.5 at 150 MHz, 9.24 mW in release 1.3 at 137 MHz, 11.31 mW in release
1.2). The SHA-256 engine runs two rounds every three core cycles (from
release 1.3), so its working variables are clocked in 60% of the window's
cycles (78% in release 1.2) and its word, constant and schedule-sum
registers in 52% (67%), and 408 of the unit's clock pins toggle in a mean
core cycle (497 in release 1.2), for 163 registers that change value (205).
In run R18 (release 1.5) the figures are 408.4 clock pins and 162.6
changed registers a cycle, as in release 1.3, so the window's energy is
3.92 uJ against 3.95 uJ, and its power rises with the clock. A register whose clock pin toggles draws about 6 uW at
137 MHz from the clock alone.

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
and is not part of releases 1.3 to 1.5.

Everything else that runs in the hash window was cut back at its cause: the
sequencer's root gate is closed while a hash runs, the SRAM read-data
registers load only after a read, and the mailbox's and the hash unit's
event registers sit on leaf gates (:doc:`specification`, clock gating).
