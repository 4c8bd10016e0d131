Testbench
=========

The top-level testbench ``dau_tb`` (``tb/dau_tb.sv``) places one ``dau_top``
as ``dut`` with its default parameters and plays every party around it: the
debugger on the mailbox, the debug port on ``dapb_*``, a target device on
``tapb_*``, the TRNG, the fuses and the register ring controller. It is
written from :doc:`interface` alone. Every expected value comes from that
page or from the vectors in ``tests/cases/``, which ``model/gen_cases.py``
writes. The bench never looks inside ``dut`` and writes no files.

Running it
----------

The sign-off command builds the bench with Verilator and runs it once for
each run in ``design.json``:

.. code-block:: sh

   signoff run signoff/dau.toml --only design,bench

To run one test by hand, build with ``verilator --binary --timing`` and start
the binary from the project root, for example with
``+test=resets +seed=2 +period_ns=7.3``. The plusargs are:

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Meaning
   * - ``+test=NAME``
     - the run, from the table below
   * - ``+seed=N``
     - seed for the random choices (wait states, reset offsets, ring clock phase)
   * - ``+period_ns=T``
     - ``core_clk`` period. ``ring_clk`` is always 20 ns, with a seeded phase.

A run prints its progress with the simulation time, and its last line is
``BENCH PASS`` or ``BENCH FAIL``. Every failed check prints a line that starts
with ``BENCH FAIL:``. A run stops after 25 failures, at the first time-out of
a handshake, and at its watchdog (3 ms of simulated time for ``workload``,
5 ms for ``sessions``, 2 ms for the others).

Vectors
-------

The bench reads ``trng.hex``, ``nonces.hex`` and ``key<L>.hex`` for L = 1024,
1088, 2048, 3008 and 3072. It fails at once if one is missing, if a key file
disagrees with ``nonces.hex``, or if the SHA-256 of a key blob differs from
the digest in its file. The bench computes SHA-256 itself (FIPS 180-4), so
it can also build key blobs of other lengths and load their digest into
``fuse_key_digest``. The TRNG words are offered in order from
word 0 after every core reset and after every exit from test mode, so the
k-th good ``GET_CHALLENGE`` after a reset returns nonce k. The bench tracks k
and uses the signature of challenge k from the key file.

``nonces.hex`` holds nonces 0 to 15, and ``trng.hex`` has words for 62
challenges. For the rest, the bench runs the Hash_DRBG of :doc:`interface`
itself (SP 800-90A, seedlen 440) on its own SHA-256 and the words of
``trng.hex``. It checks its first 16 nonces against ``nonces.hex`` when the
vectors are read and fails at once if one differs.

Timing conventions
------------------

Inputs change at the falling edge of their own clock. Outputs are sampled
1 ns after the falling edge, so a sample shows what the next rising edge
will see. A latency is counted in rising edges after the edge that carries
the event. For example, a ``LOCK`` latency of 2 means that the enables were
low after the second rising edge that followed the edge accepting the
header.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Run
     - What it checks
     - Figures printed
   * - ``workload``
     - A 3,072-bit session with challenge 0. The window is the verification
       of 19 back-to-back multiplies, from the last signature word to the
       response, with no other traffic. ``MUL_CYCLES`` and ``CAPABILITY`` are
       then read over the ring. ``CAPABILITY`` must read 3 or 4, and the
       product of the two figures must be 38,800 or less.
     - ``workload_start_ns``, ``workload_end_ns``, ``verify3072_cycles``,
       ``mul3072_cycles``, ``elements``
   * - ``idle``
     - After reset and instantiation, 50 us locked and waiting with no
       traffic. ``trng_ready``, ``mbox_rsp_valid``, ``tapb_psel`` and every
       enable stay low and the ring is silent. Then the first ring frame
       (hop count 1) must leave two cycles after it arrives, and the first
       APB access must add at most 3 cycles, blocked and then forwarded
       after a grant and another idle stretch of 500 cycles.
     - ``idle_start_ns``, ``idle_end_ns``
   * - ``hash``
     - 16 ``GET_CHALLENGE`` and 3,072-bit ``LOAD_KEY`` pairs back to back.
       Every nonce must equal ``nonces.hex`` and every key is accepted.
       After the window, 46 more ``GET_CHALLENGE`` messages use up the TRNG
       words, and nonces 16 to 61 must equal those of the bench's Hash_DRBG.
     - ``hash_start_ns``, ``hash_end_ns``
   * - ``sessions``
     - Sessions at 1,024, 1,088, 2,048 and 3,008 bits (challenges 0 to 3,
       which grant the four permission patterns of the key files), with
       ``MOD_LEN`` written and read back over the ring, random gaps between
       request words and random stalls on ``mbox_rsp_ready``. Each response,
       ``STATUS`` before, during and after the verification, ``LAST_STATUS``,
       ``GRANT0`` to ``GRANT7`` and the enables after ``OK``.
       Nineteen times ``MUL_CYCLES`` must fit the verification (see the
       readings below). ``MUL_CYCLES_HI`` must keep the byte captured by the
       previous read of
       ``MUL_CYCLES_LO`` across a new multiply and a refused write to
       ``MUL_CYCLES_LO``. Each grant is then checked on the debug APB (every
       domain, direction and security level, and 24 random accesses with
       idle gaps). The first three grants end with a ``LOCK`` message, a
       ``CONTROL`` write and a ``LOCK`` with 5 payload words, each within 3
       cycles, after which every APB access must be blocked.
     - ``mul1024_cycles``, ``lock_mailbox_cycles``, ``lock_ring_cycles``
   * - ``errors``
     - ``ERR_SEQUENCE``, unknown opcodes, a short and an over-long
       ``GET_CHALLENGE`` (neither draws entropy), S equal to N and above N,
       S equal to N for keys of 1,280, 1,792 and 2,560 bits that the bench
       builds, a valid signature of another challenge, a wrong digest,
       ``fuse_valid`` low, a short ``LOAD_KEY``, ``MOD_LEN`` of 15 and 49, a
       wrong length word, a stalled TRNG, a debugger that stops reading and
       offers its next header early, and ``MOD_LEN`` changed after
       ``LOAD_KEY``. ``FAIL_COUNT`` is read after each counted error and
       cleared by a write.
     - none
   * - ``locks``
     - A ring lock while ``GET_CHALLENGE`` waits for entropy (the challenge
       completes and its session succeeds), then a lock by rising
       ``test_mode`` and by falling ``core_rst_n``, each with a grant.
       ``MUL_CYCLES_LO`` and ``MUL_CYCLES_HI`` must read 0 after the core
       reset. Then
       ring locks during a ``LOAD_KEY`` payload and at five points of a
       ``SIGNATURE``: during its payload, 30, 92 and 1,000 cycles after its
       last word, and 28 cycles before the response of an identical
       verification measured earlier in the run. With the present RTL these
       land in the challenge hash, the range check, the multiplies and the
       final compare. Every one must give ``ERR_LOCKED`` and no grant, and
       ``FAIL_COUNT`` must stay 0.
     - ``lock_testmode_cycles``, ``lock_reset_cycles``
   * - ``apb``
     - Every domain, read and write, secure and non-secure, with no grant and
       with the full grant, random accesses back to back and after idle
       gaps, 0 to 3 random wait states and 17 fixed ones. Then a forwarded
       access that the target holds while a ring lock and a whole new
       session pass, which must still end with ``PSLVERR`` = 1 and
       ``PRDATA`` = 0, followed by a normal access. Last, ``test_mode``
       raised during a forwarded access.
     - ``apb_added_cycles``
   * - ``ring``
     - Reset values of every register, ``STATUS`` before and after
       instantiation and with ``fuse_valid`` low, writes to read-only and
       missing registers, ``MOD_LEN`` read back, hop counts 1, 2, 77 and 127,
       an answered frame and a short frame passed on, a write frame that
       arrives while the node holds a read (it must be dropped), ``FAIL_COUNT``
       clear, answers while the core is in reset, and the first frame after a
       quiet stretch.
     - none
   * - ``resets``, seeds 1 and 2
     - A ring reset alone during a frame, ``LOAD_KEY`` and an APB access
       (session, key, grants and ``MOD_LEN`` survive). A core reset alone
       during ``LOAD_KEY``, a ring read and an APB access that waits on the
       target. Both resets together with traffic on every port. The first
       mailbox header and the first ring frame after each reset. Both resets
       at a random point of random traffic, followed by a challenge and a
       key. Each reset, and both, cutting a ring write of ``MOD_LEN`` at 24
       offsets of one core cycle plus a random fraction. Then, with a grant
       held and a key accepted, a ring reset alone cuts a ``MOD_LEN`` write,
       a ``GRANT`` read and a forwarded frame at 0 to 19 ring cycles after
       the first byte, plus a random fraction. Only a prefix of the right
       answer may leave before the reset, and nothing of it after. A
       ``MOD_LEN`` read whose first byte meets the third ring edge after the
       release must be answered with status 0x00 and show the cut write
       whole or not at all, and a later write must not be overwritten by it.
       ``STATUS`` and the grants must be unchanged, and the session ends in
       a granted ``SIGNATURE``. Every reset is held for exactly 60 ns.
     - none
   * - ``testmode``
     - ``test_mode`` raised with a key accepted, 200 cycles of random
       ``scan_en`` and ``scan_in``, then lowered. Registers (``MUL_CYCLES_LO``
       among them) are back at reset and the old session is gone. A new session from nonce 0 then runs
       with ``scan_en`` and ``scan_in`` toggling and ``test_mode`` low, and
       the grant is as requested.
     - none

Checks that always run
----------------------

These checks run in every cycle of every run once the initial reset has
acted (80 ns after time 0).

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Enables
     - Equal to the granted P, mapped as in :doc:`interface`. They may change
       only between the last ``SIGNATURE`` word and its ``OK`` response, where
       they must hold the new P when the response header is first valid, and
       may only fall during a lock.
   * - Reset and test mode
     - Every enable, ``tapb_psel`` and ``tapb_penable`` low while
       ``test_mode`` is high or ``core_rst_n`` is low, and within 0.1 ns of
       either event. ``mbox_req_ready``, ``mbox_rsp_valid``, ``trng_ready``
       and ``dapb_pready`` low during a core reset. ``ring_out_valid`` low
       during a ring reset.
   * - Release
     - ``mbox_req_ready``, ``tapb_psel`` and the enables low after the first
       and second core edges that follow the release of a core reset or the
       fall of ``test_mode``.
   * - Mailbox
     - ``mbox_rsp_valid`` and ``mbox_rsp_data`` held until the transfer. No
       response word without a complete request, and no request word taken
       while a response is still due.
   * - Target APB
     - Setup phase before the access phase, ``PENABLE`` only with ``PSEL``,
       address, control and data stable until ``PREADY``, and ``PENABLE`` low
       after the transfer.
   * - Ring
     - Answer bytes on consecutive cycles, starting 0x80 and echoing byte 1.

Readings of the contract
------------------------

Where :doc:`interface` leaves room, the bench takes these readings:

- A response starts only after the last word of its request. A header
  offered while a response is due must wait.
- ``mbox_req_ready`` may be first seen high after the third core edge that
  follows the release, so a header offered during reset is taken at the
  fourth edge at the earliest.
- The exit from test mode is a core reset for the TRNG order. The
  Hash_DRBG starts again from TRNG word 0.
- A forwarded byte offered in the cycle before edge n leaves in the cycle
  after edge n+1. A served frame that ends early is checked for its bytes
  only, since the node cannot know it is short until it ends.
- During a verification only ``STATUS`` bits 0, 3, 4 and 5 are checked,
  because the contract does not say when the session bit falls.
- A debug APB access that waits across a core reset completes as a blocked
  access, because the grants are gone. An access abandoned in test mode is
  not checked.
- For a refused ring write, the value byte of the answer is not checked.
- A ring reset also resets the ring controller, so the bench stops sending
  a frame when ``ring_rst_n`` falls.
- ``MUL_CYCLES`` must be at least 16m^2/5 cycles (7,372 at 3,072 bits),
  because 5 elements can form at most 5 digit products a cycle.
- The 19 multiplies of a verification are equally long and run one after
  another, so 19 times ``MUL_CYCLES`` must lie between 90% and 100% of the
  cycles from the last ``SIGNATURE`` word to the response header. This is
  checked in ``workload`` and ``sessions``.
- The Hash_DRBG counts as instantiated once ``STATUS`` bit 4 reads 1. The
  bench polls it over the ring after the 12th TRNG word instead of waiting
  a fixed time.
- A verification is still in progress about 12 core cycles before its
  response header is offered, so a lock that reaches the core then must
  give ``ERR_LOCKED``. The ``locks`` run relies on this for its last lock.

Not covered
-----------

The bench does not saturate ``FAIL_COUNT`` at 255, because that takes 255
challenges and the TRNG file holds words for 62. It does not aim a lock at
the same core cycle as the end of a verification or a ``FAIL_COUNT`` write
at the same cycle as a counted failure, because neither can be placed from
the ports to the cycle. The scan chains are exercised by the scan shift
simulation, not by this bench, and the test pins of the clock gates only
act on what those chains shift. Whether every clock gate passes the clock
while ``test_mode`` and ``scan_en`` are high is not seen at the ports, and
the bench binds nothing inside ``dut``, so only that simulation checks it.
The bench holds no forwarded APB access across a ``SIGNATURE`` that narrows
the grant without a lock; the APB filter's unit bench (``tests/unit/ctrl``)
and the top-level smoke test (``tests/unit/top``) do, and check that the
target's answer reaches the debugger.

Hash unit bench
---------------

The hash unit bench (``tests/unit/hash``) drives ``dau_hash`` alone with the
vectors that ``gen_vectors.py`` writes, and prints the core cycles of every
command. You run it from the project root with a seed:

.. code-block:: sh

   SEED=1 tests/unit/hash/run.sh

Besides the digests and nonces, it checks the pace of the SHA-256 engine,
which runs two rounds every three core cycles. The round enables are
``produce`` (the word registers), ``word_full`` (the schedule slots and the
round sum), ``consume`` (the e half) and ``advance`` (the a half). While the
engine is in its ``ROUND`` state, none of them may be high on three
consecutive cycles, so each is high in at most two of any three. A cycle is
checked when the engine was in ``ROUND`` in it and in the two cycles before.
The first violation prints ``BENCH FAIL`` and stops the run. The drain cycle
after round 63, where the a half advances once more, and the loading and
finishing cycles, where the chain shifts on every edge, are not rounds and
are not checked. The bench fails if it never checks a cycle, and at the end
it prints the count of round cycles and of checked cycles.

No port of ``dau_hash`` or ``dau_top`` shows the pace, because it only adds
latency, so this is the only check that would catch its loss. It was seen to
fail on an engine without the pause. In a scratch copy of the RTL,
``&& !pause`` was removed from the ``msg_ready`` and ``take_schedule``
assignments of ``dau_sha256``, and ``SEED=1 tests/unit/hash/run.sh`` then
stopped with:

.. code-block:: text

   BENCH FAIL round gate open on three consecutive cycles at cycle 435 (produce, word_full, consume, advance: 1000, 1100, 1110)

On the RTL of commit ``dbe5f04``, and of ``c8c3b84`` with its round adders
as modules, seeds 1 to 3 pass with 46 checks. Each
run sees about 12,060 round cycles, of which about 11,815 are checked, and
31,110 gate openings (run HR2).

Checks for the 150 MHz structures
---------------------------------

Release 1.4 moves logic ahead of two paths, and each move rests on an
ordering that no port shows, so the unit benches check it.

The hash unit loads the operands of the V update (``add_v`` and ``add_c``)
one cycle before each write. ``tests/unit/hash/dau_hash_tb.sv`` compares
them with the V and C words that the write adds, in every write cycle of
every ``UPDATE`` step (70 cycles in a run), and fails if it never checks
one. In a scratch copy whose read positions still started at word 13 (the
release 1.3 value ``16'h2000``), the bench reported 65 operand failures and
wrong nonces, and ended in ``BENCH FAIL``.

The array controller selects its write data by the registered
``host_ready`` rather than by ``host_accept``. That is exact only while no
array write can be due with a host request ready (:doc:`specification`,
Montgomery array). ``tests/unit/mont/mont_tb.sv`` fails in any cycle where
``host_ready`` is high and a T word or a subtraction result is due to be
written, and an assertion in ``dau_mont`` stops every RTL simulation in
such a cycle with ``$fatal``, so sign-off's testbench, its coverage and
mutant runs, the smoke test and the four-state reset check all hold it in
every cycle. With ``host_ready`` forced to 1 in a scratch copy, both
element counts of the unit bench stopped with:

.. code-block:: text

   BENCH FAIL array write pending while a host request is ready, cycle 72

and sign-off's bench failed in every run with:

.. code-block:: text

   %Fatal: dau_mont.sv:1101: Assertion failed in dau_tb.dut.u_mont: dau_mont: array write pending while host_ready is high

The ordering is also proved for every reachable state of ``dau_mont``
(Host port proof, below).

Host port proof
---------------

The write data register of ``dau_mont`` selects the host word by
``host_ready``, so no array write may be due in a cycle with ``host_ready``
high (Montgomery array section of :doc:`specification`). Besides the
assertion that every simulation runs, this is proved for every reachable
state of ``dau_mont`` at 4 and at 3 elements. You run the proof from the
project root with:

.. code-block:: sh

   make prove

``scripts/prove_host_ready.sh`` runs the SymbiYosys tasks of
``tests/formal/host_ready.sby`` one at a time, writes under
``build/formal/host_ready`` and prints a line for each task. It exits
nonzero on a missing tool, a counterexample, an undecided induction, an
unreached cover or a task that runs past 600 s. The whole run takes about
25 s (about 5 s for each proof).

The wrapper ``dau_mont_host_ready`` places one ``dau_mont`` and asserts the
assertion's expression on its internal signals at every solver step. The
proof is a k-induction (``smtbmc`` with Yices) of 36 steps. The clock gates
are modelled with the latch of the unit bench, and the clock toggles at
every step, so 36 steps are 18 clock cycles. Seven further invariants,
each proved as an assertion in the same run, make the induction close:

- ``op_ready`` and ``host_ready`` are high only in ``IDLE``.
- With the compare code latched, the controller is in ``IDLE``,
  ``COMPARE`` or ``FINISH``, and ``COMPARE`` holds only with that code.
- In ``ROWS`` the slot is at most ``slot_last``, and in the passes it is at
  most m - 1.
- During an operation ``slot_last`` is the row length that ``dau_mont``
  derives from the word count.

The memories are outside ``dau_mont``, so their read data are free inputs.
Nothing else is cut by hand. Yosys removes every register that cannot reach
the assertions, and what remains is the controller: ``state``, ``row``,
``slot``, ``wait_count``, the operation registers behind ``u_op_gate``, the
write, last and pass pipelines, ``tail_pending``, ``write_word``,
``final_write`` and the two ready flags. The elements, the accumulator, the
quotient unit, the operand, result and write data paths, the subtractor and
the host read return are removed, because no control register reads them.
No wide sum is left in the model.

The inputs are free in every cycle. This includes ``op_words`` (every value
from 0 to 63, not only the specified 16 to 48), ``op_code``, ``op_abort``,
both request valids without any handshake rule, and ``rst_n`` after the
first cycle, which is held in reset. Only ``test_en`` is held low. With
``test_en`` high the clock gates are open, so ``code`` and ``words`` load in
every cycle, and the invariant fails once ``op_code`` or ``op_words``
changes during an operation (a bounded check found such a case 21 cycles
after reset). Test mode ends with a full reset of the core domain, so no
such state reaches functional operation.

Covers in the same file show that the proof is not vacuous. They reach
``host_ready``, a T write and the end of a compare at both sizes, and at 4
elements also a result write and ``host_ready`` after a finished multiply.
A multiply takes over 100 cycles at 3 elements, too deep for a cover.

The proof was seen to fail on broken copies of ``dau_mont``. With
``(state == IDLE)`` removed from the ``host_ready`` assignment, both proofs
fail in the base case at step 7, and the invariant alone fails in a bounded
check at step 33. With the abort branch no longer clearing ``write_p``,
both proofs fail in the base case at step 35, on the invariant itself:

.. code-block:: text

   summary:   failed assertion dau_mont_host_ready._witness_.check_7469 at dau_mont_host_ready.sv:150.5-152.62 step 35

Surviving mutants
-----------------

The ``mutants`` check on the RTL of commit ``1bfbca5`` (the RTL of the
release) drew 30 mutants over all modules and 20 in control logic. The
bench caught 28 of the 30 (2 more were proved equivalent and not counted) and
all 20, both in ``signoff run signoff/dau.toml --only
lock,design,bench,coverage,mutants`` and in the full sign-off run of run B.
Mutants 6 and 13 survived, and neither can be seen at the ports of the RTL.
The check names each mutant by the operator that it changes, and the edits
below have the same effect, written as source. The same two edits survived
the check on the RTL of commit ``07c4ed1`` (as mutants 6 and 14), together
with a third (27) in code that has since been rewritten.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Mutant
     - Check's description
     - Edit in the RTL
   * - 6
     - ``rtl/dau_regs.sv:71``, ``u_clkrst.ring_in_reset_core`` stuck at 0
       in ``hold <= 1'b1;``, in the logic of ``u_regs.hold``
     - In the ``hold`` register of ``dau_regs``, line 70
       ``end else if (ring_in_reset) begin`` becomes
       ``end else if (1'b0) begin``.
   * - 13
     - ``rtl/dau_icg.sv:9``,
       ``u_hash.g_state[10].g_whole.g_single.u_c_icg.test_en`` (the shared
       test enable) stuck at 0 at pin ``SCE`` of
       ``u_hash.u_sha256.g_schedule[6].g_plain.u_icg.u_cell``
     - In ``g_plain`` of ``dau_sha256``, line 229 ``.test_en(test_en),``
       becomes ``.test_en((i == 6) ? 1'b0 : test_en),``. Only the clock
       gate of schedule slot 6 loses its test enable.
   * - 27 (``07c4ed1`` only)
     - ``rtl/dau_hash.sv:574``, ``u_hash.v_position[13]`` inverted in
       ``if (msg_valid && msg_ready) begin`` (pin A of the ``$mux``, bit 13
       of 16)
     - The ``if (msg_valid && msg_ready)`` of ``PHASE_HASH`` gets
       ``end else begin v_position[13] <= ~v_position[13];``. Bit 13 of the
       V read position flips in every hashing cycle that takes no message
       word.

Each survivor was simulated side by side with the RTL of ``07c4ed1``, and mutants 6 and 13 again with the RTL of ``6269700``, which has the same RTL as ``1bfbca5``. A
wrapper module named ``dau_top`` holds the RTL and a copy with every module
renamed and the one edit made. Both copies get the same inputs, and the bench
sees only the outputs of the unmutated copy. The wrapper compares all 225
output bits 0.5 ns after every edge of ``core_clk`` and ``ring_clk`` and after
every change of ``core_rst_n``, ``ring_rst_n`` and ``test_mode``. It also
counts the core cycles in which the mutated signal differs between the two
copies. A second build of mutants 13 and 27 also compared the message words
taken by the compression core, the V words written back, the working variables
(out of test mode), the nonce and the digest, in ``testmode`` for mutant 13
and in all runs for mutant 27. The bench was built with Verilator 5.046
(``--binary --timing``, one thread, ``-DFUNCTIONAL``) with the PDK's SRAM
model and the clock gate model of ``tests/unit/top``, and all eleven runs of
``design.json`` were made for each mutant. Every run ended with ``BENCH
PASS``. The wrapper is not kept in this repository. To show that it sees a
difference, mutant 12 (``enable_mask_n`` stuck at 0 for ``dom_invasive_en``,
caught by the bench) was run the same way, and its outputs differed in 9 of
the 11 runs (258,668 samples).

.. list-table::
   :header-rows: 1
   :widths: 8 20 38 34

   * - Mutant
     - Output samples that differ
     - Core cycles in which the mutated signal differs (all runs)
     - Cycles in which the difference acts
   * - 6
     - 0 of 3,781,531
     - ``u_regs.hold``: 2,668 (7 in every initial reset, up to 1,125 in a
       ``resets`` run)
     - 0 with ``request_sync`` high and ``ring_in_reset`` and
       ``access_ack`` low
   * - 13
     - 0 of 3,781,531
     - ``u_hash.u_sha256.schedule[6]``: 232, all in ``testmode``, 32 of
       them after the exit
     - 0 with a differing working variable, nonce or digest
   * - 27
     - 0 of 3,781,531
     - ``u_hash.v_position``: 135,083
     - 0 with a differing message word taken, V word written, nonce or
       digest

Mutant 6 lets ``hold`` fall while the ring reset is still in force, instead
of after it. ``hold`` acts only through ``perform`` and ``access_ack``, and
``ring_in_reset`` already holds both off by itself. The same ring reset
clears ``access_request`` in the ring node at once. Its synchronized copy
``request_sync`` therefore falls on the core edge on which ``ring_in_reset``
rises, because two equal two-flop synchronizers carry two signals that fall
together. Where one synchronizer resolves an edge later in silicon, the
access is still blocked in either order. A new request needs the ring node's
own hold to clear and a whole frame, and both come after ``ring_in_reset``
has fallen. The ring reset branch of ``hold`` is redundant with the present
ring node, and no test at the ports can catch this mutant.

Mutant 13 acts only while ``test_mode`` and ``scan_en`` are both high. The
slot then holds its value instead of loading ``word_q`` in every cycle. The
RTL has no scan chains (``scan_out`` is driven low until the flow stitches
them), the enables and ``tapb_psel`` are forced low in test mode, and leaving
test mode resets the core. Slot 6 has no reset, but after the exit it is
written as message word 6 of the first Hash_df step before any value read
from it is used. No bench run on the RTL can see the mutant. In a scanned
netlist, the chain through the 32 flops of the slot would shift only in
cycles where the slot's functional enable happens to be high. The scan shift
simulation of a netlist built from the edited RTL is expected to fail its
flush, but that run was not made.

Mutant 27 flips bit 13 of the V read position in every ``PHASE_HASH`` cycle
without a take. Outside ``STEP_BLOB`` the message is always valid, and the
first block takes its first word after the eight ``LOAD`` cycles of the
compression core. Eight flips leave bit 13 as it was, and the position is
right for every word of the first block. Only the reseed, constant and update
steps have a second block, and the flips before it are odd in number, but none
of them reads V there. A reseed reads C in its second block, and the constant
and update steps have only padding in theirs. ``STEP_BLOB`` takes its words
from ``blob_data``. When the hash ends, the write-back or the start of the
next step loads the position again. No input sequence can bring the mutant to
a port, and no test can catch it.

On the RTL of ``6269700`` all runs passed again, no output sample differed
(0 of 3,779,834), ``hold`` never differed in a cycle where it decides an
access, and slot 6 differed only in ``testmode``. The read positions of
``dau_hash`` now have a clock gate of their own and load only on a take, at
the end of a hash, and in the start and write-back phases, so edit 27 no
longer applies as written.

On the RTL of commit ``dbe5f04``, where the SHA-256 engine runs two rounds
every three cycles, the ``mutants`` check of ``signoff run signoff/dau.toml
--only lock,design,bench,coverage,mutants`` passed (2 of 2 items, run HR2).
The bench caught 28 of the 30 mutants over all modules (2 more were proved
equivalent) and all 20 in control logic, and the survivors are the same two,
6 and 13, with no new one. The bench cannot
catch a mutant that removes the pause, because it only shortens latencies,
and the ``mutants`` check counts only benches of ``dau_top``. The round gate
check of the hash unit bench catches it, as shown above.
