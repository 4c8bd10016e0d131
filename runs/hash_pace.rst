Runs HR0 to HR2: pace of the SHA-256 engine
============================================

The SHA-256 engine is slowed below one round a cycle so that its round gates
open less often and the hash window draws less power. Run HR0 is the RTL of
commit ``9f4c3d0`` in a scratch clone, at one round a cycle. Run HR1 is the
RTL of commit ``ad5f9d6``, which produces a word only in a cycle after one
that produced none (one round every two cycles). Run HR2 is the RTL of
commit ``dbe5f04``, which pauses for one cycle after two words in a row (two
rounds every three cycles). HR1 and HR2 were run with the hash unit bench's
round gate check of their own pace. All runs used three threads. No flow or
power run was made.

Rejected step: one round every two cycles
-----------------------------------------

In run HR1 the ``errors`` run of the testbench failed:

.. code-block:: text

   [  538215.9 ns] stalled TRNG delayed the challenge
   BENCH FAIL: [  549164.4 ns] no response offered while the debugger waits
   [  551399.2 ns] held responses and early headers handled

The run starts a ``GET_CHALLENGE`` with the debugger holding off the
response, and checks 1,500 core cycles later (10,950 ns) that the response
is offered. The challenge's hash took 1,657 to 1,660 cycles in the hash unit
bench against 963 to 968 in HR0, so the response was not yet valid at the
check. It arrived about 2,200 ns later and was then taken correctly. The
testbench is locked, so the pace was raised instead. Because a run failed
with no mutant on, the ``coverage`` and ``mutants`` checks of HR1 stopped
with an error.

Two rounds every three cycles
-----------------------------

In run HR2 the ``GET_CHALLENGE`` hash takes 1,305 to 1,311 cycles, and the
``errors`` run passes:

.. code-block:: text

   [  489232.9 ns] stalled TRNG delayed the challenge
   [  502459.2 ns] held responses and early headers handled
   BENCH PASS

The hash unit bench now checks that no round gate opens on three
consecutive round cycles. It was seen to stop on a scratch copy without
``&& !pause`` in ``msg_ready`` and ``take_schedule``:

.. code-block:: text

   BENCH FAIL round gate open on three consecutive cycles at cycle 435 (produce, word_full, consume, advance: 1000, 1100, 1110)

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - Command
     - Run HR2
     - Note
   * - ``SEED=1``, ``2``, ``3`` ``tests/unit/hash/run.sh``
     - pass
     - 46 checks each, 12,051 to 12,070 round cycles and 11,807 to 11,826
       checked cycles
   * - ``tests/unit/ctrl/run.sh``, ``mont``, ``top``
     - pass
     - ring, APB and test mode benches, both element counts, smoke bench
   * - ``make model``
     - pass
     - 95 passed, 0 failed, ``tests/cases`` rewritten unchanged
   * - ``scripts/run_xcheck.sh``
     - pass
     - 21 passed, 0 unknown control outputs
   * - ``signoff run signoff/dau.toml --only lock,design,bench,coverage,mutants --out build/signoff-bench -j 3``
     - pass
     - ``SIGNOFF PARTIAL`` with 5 passed, 15 of 15 bench items, 8 of 8
       coverage items, mutants 28 of 30 and 20 of 20 caught (2 equivalent)

The ``mutants`` check left the same two survivors as on the RTL of the
release and no new one:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 480 s
           note: survivor 6 (all): rtl/dau_regs.sv:71: u_clkrst.ring_in_reset_core stuck at 0 in 'hold <= 1'b1;', in the logic of u_regs.hold
           note: survivor 13 (all): rtl/dau_icg.sv:9: u_hash.g_state[10].g_whole.g_single.u_c_icg.test_en stuck at 0 at pin SCE of u_hash.u_sha256.g_schedule[6].g_plain.u_icg.u_cell

Figures
-------

Cycle counts are from the hash unit bench, seeds 1 to 3, and windows from
the testbench's FIGURE lines.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Run HR0
     - Run HR1
     - Run HR2
     - Source
   * - core cycles for each added 512-bit block
     - 75
     - 138
     - 106
     - hash unit bench
   * - one-block hash
     - 88
     - 151
     - 119
     - hash unit bench
   * - ``GET_CHALLENGE`` hash (``NONCE 2`` to ``5``)
     - 963 to 968
     - 1,657 to 1,660
     - 1,305 to 1,311
     - hash unit bench
   * - 3,072-bit key blob (``BLOB 1 x194g``)
     - 1,062 to 1,088
     - 1,873 to 1,926
     - 1,459 to 1,494
     - hash unit bench
   * - challenge and key pair, mean of 16
     - 2,334
     - 3,665
     - 2,994
     - ``test=hash``
   * - ``verify3072_cycles``
     - 235,979
     - 236,042
     - 236,010
     - ``test=workload``
   * - hash share of a 3,072-bit verification
     - 0.037%
     - 0.064%
     - 0.050%
     - one-block hash over ``verify3072_cycles``
   * - ``workload_start_ns``, ``workload_end_ns``
     - 24,134, 1,746,775
     - 36,610, 1,759,710
     - 30,171, 1,753,038
     - ``test=workload``
   * - ``workload`` window
     - 1,722,641 ns
     - 1,723,100 ns
     - 1,722,867 ns
     - ``test=workload``
   * - ``idle_start_ns``, ``idle_end_ns``
     - 4,979, 54,985
     - 7,739, 57,745
     - 6,199, 56,204
     - ``test=idle``
   * - ``idle`` window
     - 50,006 ns
     - 50,006 ns
     - 50,005 ns
     - ``test=idle``
   * - ``hash_start_ns``, ``hash_end_ns``
     - 4,659, 277,270
     - 7,439, 435,512
     - 5,899, 355,599
     - ``test=hash``
   * - ``hash`` window
     - 272,611 ns
     - 428,073 ns
     - 349,700 ns
     - ``test=hash``

The windows start later than in HR0 because the Hash_DRBG instantiation
before them takes longer. The ``hash`` window of HR2 is 28% longer than
HR0's for the same 16 challenge and key pairs. The hashing power share was
not measured on HR1 or HR2, so whether the lower pace brings it under its
limit is still open.
