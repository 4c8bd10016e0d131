make signoff from a clean checkout (run H, release 1.0)
=======================================================

Run H is ``make signoff`` in a fresh clone of commit ``9310043`` with an
empty build folder, on twelve threads, started at 06:04 and left to run
without any change to its checkout. Its sources are those of release 1.0
(``doc/release.rst``): the ECO stage is the one of ``728c004``, with
single-register skew, and the RTL is frozen at ``1bfbca5``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis
     - 06:08
     - ``1_synth.odb`` the same file as run F's
   * - floorplan and placement
     - 06:15
     - ``3_place.odb`` the same file as run F's
   * - tree
     - 06:21
     - ``4_cts.odb`` the same file as run F's
   * - global route
     - 06:25
     - ``5_1_grt.odb`` and ``route.guide`` the same files as run F's
   * - detailed route, finishing
     - 07:26
     - ``5_route.odb`` and ``6_final.odb`` the same files as run F's
   * - ECO stage
     - 08:09
     - before -0.561 ns (TNS -17.39 ns), hold -0.118 ns; its report
       (``eco.txt``) the same as the trial of ``728c004`` line for line
       apart from run times, and its ``6_final.odb`` the same file as the
       trial's
   * - views and their checks
     - 08:12
     - all nine views have the SHA-256 sums of the trial of ``728c004``
       (below); the committed LEF, Liberty and SDC files are the same
       files; abstract and Liberty-arc checks pass
   * - sign-off and own checks
     - 10:04
     - below

The flow repeats itself at twelve threads: from synthesis to the routed
design every database equals run F's, and the ECO stage's result equals the
trial's on a copy of run D's routed design.

Sign-off
--------

``signoff run signoff/dau.toml --record`` of ``make signoff-checks``:

.. list-table:: Run H's sign-off (commit ``9310043``)
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +0.040067 ns at the slow corner in ``func``
       (``u_hash/u_sha256/sum_q[3]`` to ``e[29]``), +1.396 ns typical,
       +2.043 ns fast; hold +0.00806 ns fast (``u_mont/wdata[43]`` to
       ``u_mem_t1`` ``A_DIN[43]``), +0.028 ns typical, +0.036 ns slow;
       ``shift``: setup +19.55 / +21.30 / +22.26 ns, hold +0.036 / +0.028 /
       +0.008 ns (slow / typical / fast); 42 of 42 items
   * - drc
     - passes, 3 of 3 items, 5,706 s (the SRAMs are black boxes to the deck,
       and density is not checked)
   * - lvs
     - passes, 10 of 10 items (the SRAMs are black boxes)
   * - ir
     - passes: 0.09% (1.14 mV) on VDD and 0.19% (2.29 mV) on VSS, static,
       with ideal supplies on the 69 TopMetal1 pin shapes of each rail
   * - equiv
     - passes; 2 of 18,109 compare points (``u_mont.product_b0[15]``,
       ``u_mont.q_next[15]``) rest on 20,000 random cycles
   * - mutants
     - passes; survivors 6 and 13 (``doc/testbench.rst``)
   * - faults
     - 7 of 7 planted faults caught (one more is planted only at a release)
   * - rebuilt
     - the five committed views equal the rebuilt ones
   * - goals
     - 5 of 5, the frozen outline included (1,993,871 um2)
   * - design, bench, coverage, gatesim, size, rtl, structure, crossings,
       placement, macros, grid, routing, antenna, power, corners,
       parasitics, clocks, electrical, sdc, constrained, exceptions
     - pass
   * - lock, frozen, levels, record
     - not applicable: the clone has no locked copy beside it to compare
       (``signoff lock`` passes in the project's own checkout), the
       configuration freezes nothing, no macro is a hardened block, and
       ``--record`` writes the figures instead of comparing them

Verdict: **SIGNOFF PASS**, 30 checks passed. ``--record`` wrote
``runs/signoff.csv`` (setup +0.040067 ns, hold +0.00806 ns, cell area
797,177 um2, 50.544 mW), committed with this record. ``make signoff`` ended
at 10:04 with exit status 2, because the project's hashing-power check
failed (43.29% against 40%); that miss is the one row of
``signoff/pending``.

The sign-off command's summary lines as printed, less the line of ``lock``
(not applicable, see the table):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    6 of 6 items passed, 40 s
   PASS  placement    3 of 3 items passed, 58 s
   PASS  crossings    6 of 6 items passed, 75 s
   PASS  bench        15 of 15 items passed, 94 s
   PASS  antenna      1 of 1 items passed, 100 s
   PASS  equiv        6 of 6 items passed, 103 s
   PASS  grid         7 of 7 items passed, 108 s
   PASS  macros       7 of 7 items passed, 124 s
   PASS  parasitics   3 of 3 items passed, 125 s
   PASS  electrical   19 of 19 items passed, 128 s
   PASS  slack        42 of 42 items passed, 131 s
   PASS  corners      12 of 12 items passed, 135 s
   PASS  coverage     8 of 8 items passed, 147 s
   PASS  clocks       16 of 16 items passed, 392 s
   PASS  constrained  19 of 19 items passed, 392 s
   PASS  exceptions   3 of 3 items passed, 392 s
   PASS  sdc          21 of 21 items passed, 394 s
   PASS  routing      6 of 6 items passed, 463 s
   PASS  mutants      2 of 2 items passed, 598 s
   PASS  gatesim      22 of 22 items passed, 604 s
   PASS  rtl          7 of 7 items passed, 740 s
   PASS  power        4 of 4 items passed, 746 s
   PASS  lvs          10 of 10 items passed, 816 s
   PASS  ir           2 of 2 items passed, 832 s
   PASS  drc          3 of 3 items passed, 5706 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       7 of 7 items passed, 793 s
   N/A   record       29 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dau: 30 passed; not applicable: lock, frozen, levels, record

Own checks of ``make signoff-checks``: no TopMetal2 shape; floorplan passes
(51 items, 53.00% of the core without placement buffers); no unknown
control output after reset (``scripts/run_xcheck.sh``); 9 scan chains
flushed (674 flops in the longest) with no enable rise on exit; 5,421 of
5,453 flops gated (99.41%); idle power 3.82% and hashing power 43.29% of
full load, a miss against 40% (``signoff/pending``).

Release bars
------------

After ``make signoff`` had ended, ``signoff run signoff/dau.toml --release
-j 14 --out build/signoff-release`` ran in the same clone, 10:04 to 10:53,
on the same build folder and the ``runs/signoff.csv`` that the ``--record``
run had just written. Verdict: **SIGNOFF PASS**, 31 checks passed (lock,
frozen and levels not applicable, as above): every figure lies within the
record's bounds (31 of 31), and the release's planted faults were caught
(8 of 8, among them ``idle_window``, which is planted only at a release).
At a release the command skips the kit's extra DRC rules for a design of
over 10,000 cells ("the kit's extra rules were not run"); the ``--record``
run above ran them and passed.

The summary lines as printed, less the line of ``lock``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed, 4 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    6 of 6 items passed, 85 s
   PASS  placement    3 of 3 items passed, 105 s
   PASS  crossings    6 of 6 items passed, 152 s
   PASS  antenna      1 of 1 items passed, 167 s
   PASS  bench        15 of 15 items passed, 171 s
   PASS  equiv        6 of 6 items passed, 190 s
   PASS  grid         7 of 7 items passed, 192 s
   PASS  coverage     8 of 8 items passed, 204 s
   PASS  macros       7 of 7 items passed, 217 s
   PASS  parasitics   3 of 3 items passed, 277 s
   PASS  electrical   19 of 19 items passed, 280 s
   PASS  slack        42 of 42 items passed, 284 s
   PASS  corners      12 of 12 items passed, 292 s
   PASS  routing      6 of 6 items passed, 551 s
   PASS  exceptions   3 of 3 items passed, 604 s
   PASS  constrained  19 of 19 items passed, 604 s
   PASS  clocks       16 of 16 items passed, 605 s
   PASS  sdc          21 of 21 items passed, 607 s
   PASS  gatesim      22 of 22 items passed, 877 s
   PASS  mutants      2 of 2 items passed, 894 s
   PASS  lvs          10 of 10 items passed, 1040 s
   PASS  power        4 of 4 items passed, 1094 s
   PASS  rtl          7 of 7 items passed, 1098 s
   PASS  drc          3 of 3 items passed, 1145 s
   PASS  ir           2 of 2 items passed, 1204 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       8 of 8 items passed, 1692 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS dau: 31 passed; not applicable: lock, frozen, levels

SHA-256 of the views
--------------------

``make views`` of run H; the same sums as the trial of ``728c004``
(``runs/signoff_F.rst``):

.. code-block:: text

   379a7e44f348c1ca0804fe6ed72e2cbdfb19c97a38c7f9627843c3950f042558  dau_func.sdc
   0b33def60ffba312462f93b24c1ed25660bcc7cd42f0d2b272658f4e152948e3  dau_shift.sdc
   4a1ee04a29eb4b55c5be6e8799ebeaf57297ccdfa1756c7de921ac1f09eafd7a  dau_top.gds
   70fb9f55689dd67aa9fbcb695baeed8f96f8887623519a8abd864ca966e12557  dau_top.lef
   646402c29b9dd78c78f916ba750b2f57baae5cc39318f06290365f5d4cff6326  dau_top.v
   85fbd015bc2138897f0ace8a69baf57de4be3dcaa93472b67d6b4caa332fd0d8  dau_top_fast.lib
   8b7dd526095c5f75d5e1fcab5a2f36236a8b1b24db146aeb212f13a6dc5a52aa  dau_top_fast.spef
   1f7825e241f0d3724b50f71e650b9638b68e5c44a650227d1514bfcfc79dda65  dau_top_slow.lib
   77dee02e9b66f02543fce5a35e7b1a9ebc68a8df75cf17fa8bf6928397e1d6e2  dau_top_slow.spef

The layout pictures in ``runs/`` and the figures of
``doc/integration_figures.rst`` were made again from run H's databases:
the pictures have the same pixels as those of the trial, and the figures
are the same numbers.
