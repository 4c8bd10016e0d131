Run R18: release 1.5
====================

Release 1.5 is release 1.4 with the APB filter change of commit
``1a687ad``: a forwarded access fails only on a lock, so a new grant that
narrows its domain leaves the target's answer. Three runs led to it, all in
the working checkout on eight threads (the Makefile's ``THREADS``) with
``core_clk`` at 6.66 ns.

Run V18 (29 December, 22:02 to 23:07) was ``make views`` on ``1a687ad``,
whose views were committed in ``a385ca0``. Run R18a (30 December, from
01:53) was ``make signoff-checks`` on ``a385ca0``. Make rebuilt every stage
from synthesis, because the new checkout's files were newer than the build
folder, and the five committed views came out byte-identical to V18's.
Its ``electrical``
check failed:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 85 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst ct_reg_124/X 9 (at most 8)
           (the same at every corner in func and shift)

The ECO stage's split step had put the copy ``ct_leaf_839_split_1`` on the
net of ``ct_reg_124``, which already drove eight leaf buffers, after that
net had been passed. Commit ``33197b5`` repeats the step until it adds no
copy. R18a was stopped, and run R18 is ``make eco`` from R18a's routed
database (the ECO stage alone), ``make views`` (committed in ``767ae01``)
and ``make signoff-checks`` on ``767ae01`` from 03:27, with
``signoff run signoff/dau.toml --release --out build/signoff-release -j 6``
started beside it at 03:32.

.. code-block:: text

   eco: 2 clock buffers added beside drivers over the fanout limit
   eco: after, changed nets estimated, setup 0.093 ns, TNS 0.000 ns, hold 0.064 ns (worst of both corners)
   eco_report: entry setup -0.440 ns, TNS -11.023 ns, 82 endpoints; hold -0.063 ns, TNS -0.063 ns, 5 endpoints
   eco_report: cells (fill aside) 46489 unchanged, 308 added, 28 resized, 0 removed

The ``--release`` run ended at 04:11, and ``make signoff-checks`` at
04:21 with ``signoff: all checks passed``:

.. code-block:: text

   (--release, -j 6)
   PASS  drc          3 of 3 items passed, 738 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  faults       8 of 8 items passed, 1225 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS dau: 32 passed; not applicable: frozen, levels
   figures: ... period_ns=6.66 setup_slack_ns=0.10886 hold_slack_ns=0.03628 power_mw=53.067 synth_cells=37736 ...

   (make signoff-checks)
   SIGNOFF PASS dau: 31 passed; not applicable: frozen, levels, record
   PASS  drc          3 of 3 items passed, 2744 s
   PASS  faults       7 of 7 items passed, 232 s
           note: 1 faults are planted only at a release
   PASS  mutants      2 of 2 items passed, 561 s
           note: survivor 7 (all): rtl/dau_regs.sv:71: u_clkrst.ring_in_reset_core stuck at 0 in 'hold <= 1'b1;', in the logic of u_regs.hold
           note: survivor 14 (all): rtl/dau_icg.sv:9: u_hash.g_state[10].g_whole.g_single.u_c_icg.test_en stuck at 0 at pin SCE of u_hash.u_sha256.g_schedule[6].g_plain.u_icg.u_cell
   PASS idle_power_pct 2.80% of full load (limit 14%)
   PASS hash_power_pct 33.55% of full load (limit 40%)
   signoff: all checks passed

The ``--release`` run's ``record`` check read ``runs/signoff.csv`` before
the ``--record`` run beside it had written release 1.5's row, so it
compared the figures with release 1.4's row (within 2%, a slack within 2%
of the period). Both runs read the same database and views.

The two surviving mutants are the mutations that :doc:`../doc/testbench`
describes as mutants 6 and 13 (the ring reset branch of ``hold``, and slot
6 of the message schedule in shift); this draw numbers them 7 and 14.

.. list-table:: Release 1.5 against release 1.4
   :header-rows: 1

   * - Figure
     - Release 1.4 (run R17)
     - Release 1.5 (run R18)
   * - setup, slow corner / hold, fast corner (ns)
     - +0.069 / +0.033
     - +0.109 / +0.036
   * - worst setup and hold endpoints
     - ``u_seq/mismatch``; the scan input of ``u_hash/u_sha256/digest[67]``
     - ``u_mont/wdata[40]`` from ``u_mont/borrow``; the scan input of ``u_mont/first_p[1]``
   * - ECO stage: entry setup, TNS (ns), endpoints; cells added, resized
     - -0.606, -6.81, 62; 352, 53
     - -0.440, -11.02, 82; 308, 28
   * - hashing / idle power, share of full load
     - 33.64% / 2.89%
     - 33.55% / 2.80%
   * - full load, standard cells + SRAMs (mW)
     - 36.61 + 16.48
     - 36.59 + 16.48
   * - flops behind clock gates
     - 99.42% (5,504 of 5,536)
     - 99.42% (5,504 of 5,536)
   * - IR drop, VDD / VSS
     - 0.10% (1.25 mV) / 0.13% (1.55 mV)
     - 0.10% (1.15 mV) / 0.13% (1.51 mV)
   * - ``core_clk`` insertion after the tree, min / mean / max, skew (ns, ``make clock-report``)
     - 1.867 / 2.434 / 2.963, 1.096
     - 1.759 / 2.329 / 2.961, 1.202
   * - utilization at synthesis in the frozen outline; cells' share of the core free of macros and halos
     - 53.18%; 44.71%
     - 53.14%; 44.67%

The project's own checks passed: no TopMetal2 shape, floorplan 51 of 51,
xcheck 21 of 21 with no unknown output, scan 26 of 26 (nine chains, no
enable rise on exit), gating 99.42%, power ratios as above. The power
tables of ``doc/power.rst`` (``scripts/power_classes.tcl`` and
``scripts/power_breakdown.py`` on this run's power windows),
``doc/integration_figures.rst`` and the pictures in ``runs/`` were made
from this run's final database.

Run R19 is ``make signoff`` in a fresh clone of ``767ae01`` with an empty
build folder, on eight threads, with no change to its checkout (30
December, 04:17 to 05:58). It ended with ``signoff: all checks passed``:

.. code-block:: text

   SIGNOFF PASS dau: 30 passed; not applicable: lock, frozen, levels, record
   PASS  drc          3 of 3 items passed, 2482 s
   PASS idle_power_pct 2.80% of full load (limit 14%)
   PASS hash_power_pct 33.55% of full load (limit 40%)
   signoff: all checks passed

Its routed and final databases (SHA-1 ``3a0e1e2a`` and ``ad1a9e80``), all
nine views and the figures it wrote to the clone's ``runs/signoff.csv``
are identical to R18's. The lock check is not applicable in a clone, which
has no locked copy beside it; it passed in R18's runs. R18a's flow was
compared with V18's views only, not with its databases, which it
overwrote.
