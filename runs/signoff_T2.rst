Run T2: the designed clock tree with SRAM pin buffers
=====================================================

Run T2 is ``make signoff`` in a fresh clone of commit ``301b1b8`` with an
empty build folder, on twelve threads, started at 16:37. Against run T1 it
puts a ``buf_8`` beside each SRAM clock pin, takes the SRAM gate from the
spine's arm, and aims the ECO stage at +0.08 ns with a skew step of
0.075 ns (``runs/clock_tree.rst``, ``runs/eco_stage.rst``). Its committed
views were still release 1.0's, so ``rebuilt`` could not pass; its own
views are the ones committed in ``bf2d187``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis, floorplan and placement
     - 16:48
     - ``3_place.odb`` the same file as runs H's and T1's (SHA-1
       ``9fbee889``)
   * - tree
     - 16:51
     - trial T-f: ``core_clk`` 1.39 / 2.47 / 3.18 ns on the tree-stage
       report, SRAM clock pins 0.23 ns ahead of the registers as the flow
       reads them (both corners loaded), setup -0.03 ns and hold -0.03 ns
       after the stage's repair
   * - global route
     - 16:55
     - no overflow
   * - detailed route, finishing
     - 17:28
     - 0 violations
   * - ECO stage
     - 17:46
     - before -0.254 ns (TNS -4.38 ns, 39 endpoints), hold -0.106 ns (21
       endpoints); after, on its own estimate, +0.034 ns and +0.051 ns; 169
       cells added and 79 resized; no antenna violation left
   * - views and their checks
     - 17:53
     - committed in ``bf2d187``; abstract and Liberty-arc checks pass

Sign-off
--------

``signoff run signoff/dau.toml --only parasitics,slack,clocks,electrical,antenna``
on the ECO stage's database, in a folder of its own, as soon as the stage
ended: all five pass, setup +0.0319 ns (``u_hash/u_sha256/e[6]`` to
``e[31]``, slow corner, ``func``), hold +0.0275 ns. The next setup
endpoints are ``word_q[30]`` (+0.064 ns) and ``a[30]`` and ``e[30]``
(+0.088 ns).

``signoff run signoff/dau.toml --record`` of ``make signoff-checks``:
RECORD_T2

Own checks: TopMetal2 0 shapes, floorplan 51 of 51, xcheck 0 unknown outputs, 9 scan chains
flushed, gating 99.41%, idle 2.81% and hashing 40.91% of full load
(``scripts/power_ratio.py``: workload 33.184 mW of standard cells and
15.039 mW of SRAMs, idle 0.931 mW, hash 13.575 mW).
