Run R14: release 1.3
====================

Run R14 is ``make signoff`` in a fresh clone of commit ``c1c7459`` with an
empty build folder, on twelve threads, with no change to its checkout
(28 December, 07:37 to 10:10), followed in the same clone by ``signoff run
signoff/dau.toml --release -j 12`` (10:19 to 11:18). ``make signoff`` ended
with ``signoff: all checks passed``, the first release whose own checks
all pass.

.. code-block:: text

   SIGNOFF PASS dau: 30 passed; not applicable: lock, frozen, levels, record
   PASS  drc          3 of 3 items passed, 4612 s
   PASS idle_power_pct 2.85% of full load (limit 14%)
   PASS hash_power_pct 34.08% of full load (limit 40%)
   signoff: all checks passed

   (--release)
   PASS  record       31 of 31 items passed, 0 s
   PASS  faults       8 of 8 items passed, 2324 s
   SIGNOFF PASS dau: 31 passed; not applicable: lock, frozen, levels

The lock check is not applicable in a clone, which has no locked copy
beside it; ``signoff lock`` in the working checkout passes.

.. list-table:: Release 1.3 against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.2 (run R13)
     - Release 1.3 (run R14)
   * - setup, slow corner / hold, fast corner (ns)
     - +0.067 / +0.028
     - +0.133 / +0.038
   * - hashing / idle power, share of full load
     - 40.90% / 2.81%
     - 34.08% / 2.85%
   * - flops behind clock gates
     - 99.41%
     - 99.41% (5,422 of 5,454)
   * - IR drop, VDD / VSS
     - 0.11% / 0.12%
     - 0.12% (1.42 mV) / 0.14% (1.67 mV)
   * - ``core_clk`` insertion, min / mean / max, skew (``make clock-report``)
     - 1.393 / 2.470 / 3.179, 1.786 ns
     - 1.444 / 2.458 / 2.856, 1.412 ns
   * - standard-cell area (um2), synthesized cells
     - 773,276
     - 767,156, 37,123
   * - utilization at synthesis in the frozen outline
     - 52.84%
     - 52.80%

The databases are those of run V13 (placement SHA-1 ``3bede6f7``, tree
``a7ae786c``, global route ``6515611e``, final ``9dd2e4d0``), and the nine
views have run V13's SHA-256 sums (``doc/release.rst``). The project's own
checks passed: no TopMetal2 shape, floorplan 51 of 51, xcheck 21 of 21 with
no unknown output, scan 26 of 26 (nine chains), gating 99.41%, power ratios
as above. CI (``.ci/run`` with an empty ``HOME`` in a fresh clone of
``c1c7459``) passed in 821 s.
