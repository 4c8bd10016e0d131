Runs HR0 and HR1: SHA-256 at one round every two cycles
========================================================

Commit ``ad5f9d6`` makes the SHA-256 engine produce a word only in a cycle
after one that produced none, so that its round gates open at most every
other cycle and the hash window draws less power. Run HR0 is the RTL of its
parent ``9f4c3d0`` in a scratch clone, and run HR1 the RTL of ``ec8ef9f``,
which is ``ad5f9d6`` with the hash unit bench's new round gate check. Both
were run on three threads. No flow or power run was made.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - Command
     - Run HR1
     - Note
   * - ``SEED=1``, ``2``, ``3`` ``tests/unit/hash/run.sh``
     - pass
     - 46 checks each, about 16,000 round cycles checked (HR0 passes the
       bench of its own commit, 45 checks)
   * - ``tests/unit/ctrl/run.sh``, ``mont``, ``top``
     - pass
     - ring, APB and test mode benches, both element counts, smoke bench
   * - ``make model``
     - pass
     - 95 checks, ``tests/cases`` rewritten unchanged
   * - ``scripts/run_xcheck.sh``
     - pass
     - 21 checks, 0 unknown control outputs
   * - ``signoff run signoff/dau.toml --only lock,design,bench,coverage,mutants --out build/signoff-bench -j 3``
     - fail
     - lock and design pass, ``bench`` fails ``test=errors``, so
       ``coverage`` and ``mutants`` stop with an error

In run HR0, ``signoff run signoff/dau.toml --only design,bench`` passed all
15 bench items. In run HR1 the ``errors`` run of the testbench fails:

.. code-block:: text

   [  538215.9 ns] stalled TRNG delayed the challenge
   BENCH FAIL: [  549164.4 ns] no response offered while the debugger waits
   [  551399.2 ns] held responses and early headers handled

The run sends a ``GET_CHALLENGE`` with the debugger holding off the
response, and checks 1,500 core cycles later (10,948.5 ns) that the response
is offered. The challenge's hash now takes 1,657 to 1,660 cycles in the hash
unit bench against 963 to 968 before, so the response is not yet valid at
the check. It arrives about 2,200 ns later and is then taken correctly.
The Ports and registers page gives no bound on the latency of ``GET_CHALLENGE``, and
the testbench is locked, so neither was changed here. Until the engine is
faster or the bench's wait is longer, ``make bench`` fails on this RTL.
Because a run fails with no mutant on, the ``coverage`` and ``mutants``
checks did not run, and no mutant survivors are known for HR1.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Run HR0
     - Run HR1
     - Source
   * - core cycles for each added block
     - 75
     - 138
     - hash unit bench
   * - ``verify3072_cycles``
     - 235,979
     - 236,042
     - ``test=workload``
   * - ``workload_start_ns``, ``workload_end_ns``
     - 24,134, 1,746,775
     - 36,610, 1,759,710
     - ``test=workload``
   * - ``idle_start_ns``, ``idle_end_ns``
     - 4,979, 54,985
     - 7,739, 57,745
     - ``test=idle``
   * - ``hash_start_ns``, ``hash_end_ns``
     - 4,659, 277,270
     - 7,439, 435,512
     - ``test=hash``
   * - ``hash`` window
     - 272,611 ns
     - 428,073 ns
     - ``test=hash``

The windows start later in HR1 because the Hash_DRBG instantiation before
them takes longer. The ``hash`` window is 57% longer for the same 16
challenge and key pairs. The hashing power share was not measured again,
so whether the change brings it under its limit is still open.
