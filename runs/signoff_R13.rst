Run R13: release 1.2
====================

Run R13 is ``make signoff`` in a fresh clone of commit ``589a3b1`` with an
empty build folder, on twelve threads, with no change to its checkout,
started at 01:11 on 28 December, followed in the same clone by ``signoff
run signoff/dau.toml --release``. It has the flow of commit ``3fc1443``
(the last commit that changed what the views are built from), whose ECO
stage sizes a leaf clock buffer down for a register that needs less than
one skew buffer (``runs/eco_stage.rst``, trial T2L), and the views of run
T2L12, committed in ``9df87ed``. A probe of two threads and a trial flow of
eight threads ran beside its sign-off checks, not beside its flow.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis, floorplan and placement
     - 01:16
     - ``3_place.odb`` the same file as runs H, T2 and R12 (SHA-1
       ``9fbee889``)
   * - tree
     - 01:19
     - ``4_cts.odb`` the same file as runs T2 and R12 (SHA-1 ``201f1bdb``)
   * - global route
     - 01:22
     - no overflow
   * - detailed route, finishing
     - 01:49
     - 0 violations; ``6_final.odb`` the same file as runs T2 and R12
       (SHA-1 ``7fce22aa``)
   * - ECO stage
     - 02:14
     - before -0.254 ns (TNS -4.376 ns), hold -0.106 ns; ``e[31]``'s leaf
       driver ``ct_leaf_193`` one size down in round 2; after, on its own
       estimate, +0.087 ns and +0.051 ns; the final database the same file
       as trial T2L and run T2L12 (SHA-1 ``c43016ae``)
   * - views and their checks
     - 02:19
     - all nine sums as run T2L12's (``runs/eco_stage.rst``); abstract and
       Liberty-arc checks pass

Sign-off
--------

``signoff run signoff/dau.toml --record`` of ``make signoff-checks``:
**SIGNOFF PASS**, 30 checks passed; not applicable ``lock`` (no locked copy
beside the clone), ``frozen``, ``levels`` and ``record`` (29 figures
written to ``runs/signoff.csv``). Passed: ``rebuilt`` (5 of 5 views equal
to the committed ones), ``design``, ``size``, ``structure``,
``placement``, ``crossings``, ``antenna``, ``equiv``, ``bench``, ``grid``,
``coverage``, ``parasitics``, ``electrical``, ``slack`` (setup +0.0671 ns
at the slow corner, hold +0.0276 ns at the fast corner), ``corners``,
``macros``, ``exceptions``, ``clocks``, ``constrained``, ``sdc``,
``routing``, ``gatesim``, ``mutants``, ``lvs``, ``rtl``, ``power``, ``ir``,
``drc`` (4,923 s), ``goals`` and ``faults`` (7 of 7). The ``make signoff``
run ended at 03:49.

Against run R12 (release 1.1), ``runs/signoff.csv`` changes in four
figures: setup slack 0.031888 to 0.067112 ns, hold slack 0.027483 to
0.027577 ns, cell area 773,265 to 773,276 um2 and wire length 2,985,840 to
2,985,890 um.

.. list-table:: Worst slack by mode and corner, ``--release`` report (ns)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Hold, typical
     - Hold, fast
   * - ``func``
     - +0.067
     - +0.132
     - +0.075
     - +0.028
   * - ``shift``
     - +20.029
     - +0.132
     - +0.075
     - +0.028

``signoff run signoff/dau.toml --release`` after it in the same clone:
**SIGNOFF PASS**, 31 checks passed (04:02 to 04:53); not applicable
``lock``, ``frozen`` and ``levels``. ``record`` compared all 31 figures
with ``runs/signoff.csv``, ``faults`` passed 8 of 8 with the release-only
fault, ``drc`` took 1,020 s, ``rebuilt`` found 5 of 5 views equal and
``ir`` read 0.11% (1.26 mV) on VDD and 0.12% (1.42 mV) on VSS.

Own checks: TopMetal2 0 shapes, floorplan 51 of 51, xcheck 0
unknown outputs (21 passed), 9 scan chains flushed with no enable rise on
exit (26 passed), gating 99.41%, idle 2.81% and hashing 40.90% of full load
(``scripts/power_ratio.py``: workload 33.185 mW of standard cells and
15.039 mW of SRAMs, idle 0.931 mW, hash 13.574 mW). The hashing figure
misses the specification's 40%, so ``make signoff`` exits with an error
after the sign-off command has passed; the row stays in
``signoff/pending``.

``scripts/power_classes.tcl`` and ``scripts/power_breakdown.py`` on the
three power runs gave release 1.1's table (run R12) to within 0.001 mW a
unit and group, and ``doc/power.rst`` is made from it.
``doc/integration_figures.rst`` and the pictures in ``runs/`` come from
this run's databases.

CI
--

``.ci/run`` with an empty ``HOME`` in a fresh clone of ``589a3b1``, the
release build commit, passed on 28 December (exit 0, 00:40 to 00:53),
before this run. The commits after ``589a3b1`` change records, documents,
pictures, ``runs/signoff.csv`` and a probe script that no target runs.
``.ci/run`` with an empty ``HOME`` in a fresh clone of ``d570ccc``, the
commit that names the release, passed too (exit 0, 04:56 to 05:15).
