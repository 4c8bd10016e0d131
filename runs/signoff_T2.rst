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
**SIGNOFF FAIL**, 29 checks passed; failed ``rebuilt`` alone, since the
clone's committed views were release 1.0's (5 of 5 items differ); not
applicable ``lock`` (no locked copy beside the clone), ``frozen``,
``levels`` and ``record``. Passed: ``design``, ``size``, ``structure``,
``placement``, ``antenna``, ``equiv``, ``bench``, ``crossings``, ``grid``,
``parasitics``, ``electrical``, ``slack``, ``corners``, ``macros``,
``coverage``, ``exceptions``, ``clocks``, ``constrained``, ``sdc``,
``routing``, ``gatesim``, ``power``, ``mutants``, ``lvs``, ``rtl``,
``ir``, ``drc`` (5,484 s), ``goals``, ``faults`` (7 of 7).

Own checks: TopMetal2 0 shapes, floorplan 51 of 51, xcheck 0 unknown outputs, 9 scan chains
flushed, gating 99.41%, idle 2.81% and hashing 40.91% of full load
(``scripts/power_ratio.py``: workload 33.184 mW of standard cells and
15.039 mW of SRAMs, idle 0.931 mW, hash 13.575 mW).

The views
---------

Run T2's nine views, with their SHA-256 sums; the first five are committed
in ``views/`` from commit ``bf2d187``:

::

    94a6676aa9850445c0846315b80d3e8e06bbc31d4d02e4ca56d25d8ad0ef5488  dau_func.sdc
    547f7026074343c58925614c36e44cba3da8ea9c3a986a8a249d776de6923313  dau_shift.sdc
    e9063aa421b05c8207e386fd207c77a723a0522f97c8f474186d634af6a4649d  dau_top.lef
    cb03b2220de2bd19e7221456ad88f5bfe45886dbacd2958c93093496340c5856  dau_top_fast.lib
    b5835e992896ebc1a592f80a3bb5f6564d36c8ed0e74e5e7e798522ca5d95b2f  dau_top_slow.lib
    7d38364e260e5c939a36bdffe072fa7741b13f4c187b6cebfbb26e6fc4222687  dau_top.gds
    3763ce2653b1565547210d0ffee96616fc8a4ca1390d1ca2d43ea7cfbcf88d85  dau_top.v
    4051a947e10b3090e1c0cf25d8b26b6599b9ee918c8a42d96f297f9856a08f7b  dau_top_fast.spef
    0e9cbef7001981088b992b5348924ed61a04efcb45cb8ee56e9c491c5a4af106  dau_top_slow.spef

Run R11, ``make signoff`` in a fresh clone of ``bf2d187`` started at 18:13,
built databases byte-identical to run T2's from placement to the routed
design, the same ECO stage's figures, and the same nine views (all nine
sums above) by 19:37, so its ``rebuilt`` check would compare equal files.
It was stopped before its sign-off ended, and it gives no
verdict.
