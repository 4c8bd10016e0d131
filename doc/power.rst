Power
=====

The block draws about 48 mW at 137 MHz under full load, of which 15 mW is
in the six SRAMs. Its standard cells draw 2.8% of their full-load power
while locked and idle, and 40.9% while hashing alone, against the
specification's 14% and 40%. The hashing figure is a miss by 0.9 points,
and the reasons are given below.

All figures on this page are from the sign-off command's power check at
its power corner (typical, 1.20 V, 25 C) with parasitics extracted from the
layout, over the testbench windows that :doc:`specification` defines. The
activity comes from the check's own simulation of the final netlist over
each window, annotated on every pin; glitches are left out, since that
simulation has no cell delays. ``scripts/power_ratio.py`` starts one power
run a window on the final database (``build/power-WINDOW/``).

The figures of release 1.2 are from the final database of run R13, the
clean ``make signoff`` of commit ``589a3b1`` (``runs/signoff_R13.rst``).
Release 1.0's figures, from run H (commit ``9310043``), stand beside them.
The releases have the same RTL, outline and testbench. Release 1.1 and
later build the clock tree from the floorplan (``runs/clock_tree.rst``).
Release 1.2 differs from release 1.1 only in the ECO stage, which sizes
one leaf clock buffer down and repairs timing from there. Every unit and
group figure on this page is within 0.001 mW of release 1.1's (run R12),
and the hashing share is 40.90% against 40.91%.

Ratios
------

.. list-table:: Power by window, final database
   :header-rows: 1

   * - Window
     - Standard cells, 1.2 (mW)
     - Standard cells, 1.0 (mW)
     - SRAMs (mW)
     - Share of full load, 1.2
     - Share of full load, 1.0
     - Limit
   * - ``workload``
     - 33.19
     - 35.51
     - 15.04
     - 100%
     - 100%
     -
   * - ``idle``
     - 0.93
     - 1.36
     - 0.00
     - 2.81%
     - 3.82%
     - at most 14%
   * - ``hash``
     - 13.57
     - 15.37
     - 0.17
     - 40.90%
     - 43.29%
     - at most 40%

The ratios count standard-cell power, leakage included, on both sides; the
SRAMs' own power is left out, since the targets are standard-cell power
(:doc:`specification`, "Clock gating and power"). The SRAMs draw the same
in both releases.

By group
--------

.. list-table:: Standard cells by group, mW, release 1.2 (release 1.0 in parentheses)
   :header-rows: 1

   * - Group
     - ``workload``
     - ``idle``
     - ``hash``
   * - clock-tree buffers
     - 6.08 (8.15)
     - 0.73 (1.15)
     - 2.97 (4.68)
   * - clock gates
     - 0.20 (0.27)
     - 0.03 (0.03)
     - 0.20 (0.22)
   * - flip-flops
     - 14.77 (14.78)
     - 0.16 (0.16)
     - 6.57 (6.58)
   * - combinational logic
     - 12.13 (12.30)
     - 0.00 (0.00)
     - 3.83 (3.89)
   * - leakage
     - 0.01 (0.01)
     - 0.01 (0.01)
     - 0.01 (0.01)
   * - SRAM macros (not in the ratios)
     - 15.04 (15.04)
     - 0.00 (0.00)
     - 0.17 (0.17)

The designed tree took 2.07 mW out of full load, 0.42 mW out of idle and
1.71 mW out of the hash window. The registers and the logic draw what they
drew in release 1.0. Leakage is 0.010 mW at the typical corner and
0.044 mW at the slow corner (1.08 V, 125 C), of which 0.002 mW is in the
SRAMs (``scripts/leakage.tcl`` on the same final database).

By unit
-------

.. list-table:: Standard cells and SRAMs by unit, mW, release 1.2 (release 1.0 in parentheses)
   :header-rows: 1

   * - Unit
     - ``workload``
     - ``idle``
     - ``hash``
   * - Montgomery array (``u_mont``)
     - 25.52 (26.92)
     - 0.00 (0.00)
     - 0.44 (0.54)
   * - SRAM wrappers with their SRAMs (``u_mem_*``)
     - 18.01 (18.22)
     - 0.00 (0.00)
     - 0.26 (0.25)
   * - SHA-256 and Hash_DRBG (``u_hash``)
     - 0.03 (0.10)
     - 0.00 (0.06)
     - 11.31 (12.53)
   * - top-level repair buffers and wiring (``top``)
     - 2.69 (2.76)
     - 0.00 (0.00)
     - 0.16 (0.18)
   * - shared clock trunk
     - 1.01 (1.22)
     - 0.57 (0.78)
     - 0.70 (0.91)
   * - sequencer (``u_seq``)
     - 0.53 (0.66)
     - 0.01 (0.01)
     - 0.37 (0.45)
   * - mailbox (``u_mailbox``)
     - 0.10 (0.26)
     - 0.03 (0.14)
     - 0.18 (0.32)
   * - debug domains, registers, APB filter, ring node, clocks and resets
     - 0.34 (0.41)
     - 0.31 (0.36)
     - 0.32 (0.38)

A clock-tree buffer is counted in the unit that holds 80% of the sinks below
it, and in the shared trunk otherwise. The tables come from
``scripts/power_classes.tcl`` and ``scripts/power_breakdown.py`` on the power
check's per-instance results (``runs/power.rst`` gives the commands).

Hashing
-------

The hash unit alone draws 34% of full load while it hashes. Its 256
working variables are clocked in 78% of the window's cycles, its 191 word,
constant and schedule-sum registers in 67%, and its 88 control registers
on the unit's root gate in every cycle that the unit is busy: 497 of its
clock pins toggle in a mean core cycle, for 205 registers that change
value. In release 1.2 the unit's flip-flops draw 5.86 mW of the window,
its logic 3.56 mW and the tree under its gates 1.76 mW. A register whose
clock pin toggles draws about 6 uW at 137 MHz from the clock alone.

The hash unit is idle in the ``workload`` window, so the ratio falls only
by what the hash window loses. A 40% figure needs 0.30 mW less in that
window, and the 38% aim 0.96 mW less. The tree is no longer the lever,
since what is left of it under the hash unit is mostly the register trees
and the registers' own clock pins. What remains is in the hash unit
itself: its control registers, which a leaf gate could hold while they do
not change, and a round that moves fewer registers, for example working
variables that stay in place and are addressed by a rotating pointer.
Two such changes were tried on trial layouts and not merged. Control
registers on leaf gates read 40.37% and working variables kept in place
41.95%, both before the ECO stage, where release 1.1 reads 40.78%.
Downsizing cells where setup slack allows was probed on release 1.1's
final database and raises the share, since it saves more at full load.
``runs/power.rst`` records every attempt with its figures.

Everything else that runs in the hash window was cut back at its cause: the
sequencer's root gate is closed while a hash runs, the SRAM read-data
registers load only after a read, and the mailbox's and the hash unit's
event registers sit on leaf gates (:doc:`specification`, clock gating).
