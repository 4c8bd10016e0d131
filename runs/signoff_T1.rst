Run T1: the first run with the designed clock tree
==================================================

Run T1 is ``make signoff`` in a fresh clone of commit ``534be3f`` with an
empty build folder, on twelve threads, started at 14:51. It is a
development run of the tree designed from the floorplan
(``flow/clock_tree.tcl``, ``runs/clock_tree.rst``): its committed views
were still release 1.0's, so ``rebuilt`` could not pass.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis, floorplan and placement
     - 14:58
     - ``3_place.odb`` the same file as run H's (SHA-1 ``9fbee889``)
   * - tree
     - 15:01
     - ``4_1_cts.odb`` the same file as trial T-e's
   * - global route
     - 15:05
     - no overflow
   * - detailed route, finishing
     - 15:44
     - 0 violations; detailed routing took 20 minutes (37 in run H)
   * - ECO stage
     - 16:18
     - before -0.290 ns (TNS -3.94 ns), hold -0.099 ns; after, on its own
       estimate, +0.016 ns and +0.050 ns; one net left over its antenna
       ratio after three rounds
   * - sign-off and own checks
     - 18:05
     - below

Sign-off
--------

``signoff run signoff/dau.toml --record`` of ``make signoff-checks``:
**SIGNOFF FAIL**, 27 checks passed; failed ``antenna``, ``slack`` and
``rebuilt``; not applicable ``lock`` (the clone has no locked copy beside
it), ``frozen``, ``levels`` and ``record``.

- ``slack``: setup -0.0078 ns at the slow corner in ``func``, one endpoint,
  ``u_hash/u_sha256/e[6]`` to ``e[31]``; hold +0.0123 ns.
- ``antenna``: ``ct_drv_69_net`` on Metal3 at ``u_mem_t1/u_macro/A_CLK``,
  ratio 458 against 200. The SRAM gate's driver ran about 0.3 mm of Metal3
  to the SRAM clock pins, and no diode fits at a macro's pin. Commit
  ``301b1b8`` puts a ``buf_8`` beside each SRAM clock pin (run T2 passes).
- ``rebuilt``: the committed views were release 1.0's; the new Liberty
  views put ``core_clk`` insertion at 1.15 ns against 3.51 ns in the slow
  view's first table (5 of 5 items differ).
- Passed: ``design``, ``size``, ``structure``, ``placement``, ``crossings``,
  ``bench``, ``equiv``, ``grid``, ``parasitics``, ``electrical``,
  ``corners``, ``macros``, ``coverage``, ``clocks``, ``constrained``,
  ``exceptions``, ``sdc``, ``routing``, ``mutants``, ``gatesim``,
  ``power``, ``lvs``, ``rtl``, ``ir``, ``drc`` (5,398 s), ``goals``,
  ``faults`` (7 of 7).

Own checks: TopMetal2 0 shapes, floorplan 51 of 51, xcheck 0 unknown outputs, 9 scan chains
flushed, gating 99.41%, idle 2.80% and hashing 40.93% of full load
(``scripts/power_ratio.py``: workload 33.106 mW of standard cells and
15.039 mW of SRAMs, idle 0.928 mW, hash 13.551 mW).

The clock report on the final database (``flow/clock_report.tcl``, slow
corner, the flow's extraction): ``core_clk`` insertion 1.262 / 2.297 /
3.159 ns (min / mean / max) against 3.628 / 4.372 / 5.442 ns for run H's
final database on the same report; SRAM clock pins 0.48 ns ahead of the
mean register (run H 0.51 ns); ``ring_clk`` 1.22 ns mean.
