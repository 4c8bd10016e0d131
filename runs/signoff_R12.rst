Run R12: release 1.1
====================

Run R12 is ``make signoff`` in a fresh clone of commit ``d9dc36f`` with an
empty build folder, on twelve threads, with no change to its checkout,
started at 19:54, followed in the same clone by ``signoff run
signoff/dau.toml --release``. It has the flow of run T2 (``301b1b8``, the
last commit that changed what the views are built from) and the views that
run T2 built, committed in ``bf2d187``. Two trial flows of three threads
each and one ECO-stage trial of four threads ran beside it, so its stages
took longer than run T2's.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis, floorplan and placement
     - 20:02
     - ``3_place.odb`` the same file as runs H's, T2's and R11's (SHA-1
       ``9fbee889``)
   * - tree
     - 20:06
     - ``4_cts.odb`` the same file as run T2's (SHA-1 ``201f1bdb``)
   * - global route
     - 20:10
     - no overflow
   * - detailed route, finishing
     - 21:03
     - 0 violations; ``6_final.odb`` the same file as run T2's (SHA-1
       ``7fce22aa``)
   * - ECO stage
     - 21:33
     - before -0.254 ns (TNS -4.38 ns, 39 endpoints), hold -0.106 ns; after,
       on its own estimate, +0.034 ns and +0.051 ns; the final database the
       same file as run T2's (SHA-1 ``bab01399``)
   * - views and their checks
     - 21:40
     - all nine sums as run T2's (``runs/signoff_T2.rst``); abstract (14
       of 14) and Liberty-arc checks pass

Sign-off
--------

``signoff run signoff/dau.toml --record`` of ``make signoff-checks``:
**SIGNOFF PASS**, 30 checks passed; not applicable ``lock`` (no locked copy
beside the clone), ``frozen``, ``levels`` and ``record`` (29 figures
written to ``runs/signoff.csv``, the same file as run T2's). Passed:
``rebuilt`` (5 of 5 views equal to the committed ones), ``design``,
``size``, ``structure``, ``placement``, ``crossings``, ``antenna``,
``equiv``, ``bench``, ``grid``, ``coverage``, ``parasitics``,
``electrical``, ``slack`` (setup +0.0319 ns at the slow corner, hold
+0.0275 ns at the fast corner, ``func``), ``corners``, ``macros``,
``exceptions``, ``clocks``, ``constrained``, ``sdc``, ``routing``,
``gatesim``, ``mutants``, ``lvs``, ``rtl``, ``power``, ``ir`` (0.11% VDD,
0.12% VSS), ``drc`` (5,289 s), ``goals`` and ``faults`` (7 of 7). The
``make signoff`` run ended at 23:12.

``signoff run signoff/dau.toml --release`` after it in the same clone:
**SIGNOFF PASS**, 31 checks passed (00:06); not applicable ``lock``,
``frozen`` and ``levels``. ``record`` compared all 31 figures with
``runs/signoff.csv``, ``faults`` passed 8 of 8 with the release-only fault,
``drc`` took 949 s and ``rebuilt`` found 5 of 5 views equal.

Own checks: TopMetal2 0 shapes, floorplan 51 of 51, xcheck 0 unknown
outputs, 9 scan chains flushed with no enable rise on exit, gating 99.41%,
idle 2.81% and hashing 40.91% of full load (``scripts/power_ratio.py``:
workload 33.184 mW of standard cells and 15.039 mW of SRAMs, idle
0.931 mW, hash 13.575 mW). The hashing figure misses the specification's
40%, so ``make signoff`` exits with an error after the sign-off command has
passed; the row stays in ``signoff/pending``.

``scripts/power_classes.tcl`` and ``scripts/power_breakdown.py`` on the
three power runs gave the same table, line for line, as on run T2's, and
``doc/power.rst`` is made from it. ``doc/integration_figures.rst`` and
the pictures in ``runs/`` come from this run's databases.

CI
--

``.ci/run`` with an empty ``HOME`` in a fresh clone of ``d9dc36f``, beside
the release run, passed (exit 0, 23:20 to 23:38). The commits after
``d9dc36f`` change records, documents, pictures and ``runs/signoff.csv``
only.
