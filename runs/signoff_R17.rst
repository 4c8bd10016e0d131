Run R17: release 1.4
====================

Run R17 is ``make signoff`` in a fresh clone of commit ``a56ddcb`` with an
empty build folder, on eight threads (the Makefile's ``THREADS``), with no
change to its checkout (29 December, 03:57 to 07:20), followed in the same
clone by ``signoff run signoff/dau.toml --release -j 12`` (from 08:16).
``core_clk`` is 6.66 ns. ``make signoff`` ended with ``signoff: all checks
passed``.

.. code-block:: text

   SIGNOFF PASS dau: 30 passed; not applicable: lock, frozen, levels, record
   PASS  drc          3 of 3 items passed, 5103 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       7 of 7 items passed, 272 s
   PASS  mutants      2 of 2 items passed, 920 s
           note: survivor 8 (all): rtl/dau_regs.sv:71: u_clkrst.ring_in_reset_core stuck at 0 in 'hold <= 1'b1;', in the logic of u_regs.hold
           note: survivor 14 (all): rtl/dau_icg.sv:9: u_hash.g_state[10].g_whole.g_single.u_c_icg.test_en stuck at 0 at pin SCE of u_hash.u_sha256.g_schedule[6].g_plain.u_icg.u_cell
   PASS idle_power_pct 2.89% of full load (limit 14%)
   PASS hash_power_pct 33.64% of full load (limit 40%)
   signoff: all checks passed
   figures: ... period_ns=6.66 setup_slack_ns=0.068634 hold_slack_ns=0.033154 power_mw=53.083 synth_cells=37808 ...

   (--release)
   (no verdict: the machine stopped during the run, after drc and the
   checks before faults had passed, and its log was lost)

The lock check is not applicable in a clone, which has no locked copy
beside it; ``signoff lock`` in the working checkout passes. The two
surviving mutants are the two mutations that :doc:`../doc/testbench`
describes as mutants 6 and 13 (the ring reset branch of ``hold``, and slot
6 of the message schedule in shift); the draw numbers them 8 and 14 on
this netlist.

Every database from synthesis to the final one, and all nine views, are
byte-identical to run R16's (final database SHA-1 ``81becd03``; the views'
SHA-256 sums are in ``doc/release.rst``), so the views committed in
``a4c6871`` are release 1.4's.

.. list-table:: Release 1.4 against release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.3 (run R14, 7.30 ns)
     - Release 1.4 (run R17, 6.66 ns)
   * - setup, slow corner / hold, fast corner (ns)
     - +0.133 / +0.038
     - +0.069 / +0.033
   * - worst setup and hold endpoints
     - ``u_mont/u_acc/carry[11]``; -
     - ``u_seq/mismatch``; the scan input of ``u_hash/u_sha256/digest[67]``
   * - hashing / idle power, share of full load
     - 34.08% / 2.85%
     - 33.64% / 2.89%
   * - full load, standard cells + SRAMs (mW)
     - 33.16 + 15.03 at 137 MHz
     - 36.61 + 16.48 at 150 MHz
   * - flops behind clock gates
     - 99.41% (5,422 of 5,454)
     - 99.42% (5,504 of 5,536)
   * - IR drop, VDD / VSS
     - 0.12% / 0.14%
     - 0.10% (1.25 mV) / 0.13% (1.55 mV)
   * - ``core_clk`` insertion after the tree, min / mean / max, skew (ns, ``make clock-report``)
     - 1.444 / 2.458 / 2.856, 1.412
     - 1.867 / 2.434 / 2.963, 1.096
   * - ``core_clk`` mean insertion at the registers of the final database, slow (ns, ``doc/integration_figures.rst``)
     - 2.161
     - 2.163
   * - synthesized cells; utilization at synthesis in the frozen outline
     - 37,123; 52.80%
     - 37,808; 53.18%

The project's own checks passed: no TopMetal2 shape, floorplan 51 of 51,
xcheck 21 of 21 with no unknown output, scan 26 of 26 (nine chains, no
enable rise on exit), gating 99.42%, power ratios as above. The power
tables of ``doc/power.rst``, ``doc/integration_figures.rst`` and the
pictures in ``runs/`` were made from this run's final database.
