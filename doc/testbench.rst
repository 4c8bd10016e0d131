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
a handshake, and at its watchdog (4 ms of simulated time for ``workload``,
8 ms for ``sessions``, 3 ms for the others).

Vectors
-------

The bench reads ``trng.hex``, ``nonces.hex`` and ``key<L>.hex`` for L = 1024,
1088, 2048, 3008 and 3072, and fails at once if one is missing or if a key
file disagrees with ``nonces.hex``. The TRNG words are offered in order from
word 0 after every core reset and after every exit from test mode, so the
k-th good ``GET_CHALLENGE`` after a reset returns nonce k. The bench tracks k
and uses the signature of challenge k from the key file.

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
       after a grant and another idle stretch.
     - ``idle_start_ns``, ``idle_end_ns``
   * - ``hash``
     - 16 ``GET_CHALLENGE`` and 3,072-bit ``LOAD_KEY`` pairs back to back.
       Every nonce must equal ``nonces.hex`` and every key is accepted.
     - ``hash_start_ns``, ``hash_end_ns``
   * - ``sessions``
     - Sessions at 1,024, 1,088, 2,048 and 3,008 bits (challenges 0 to 3),
       with ``MOD_LEN`` written and read back over the ring and random stalls
       on ``mbox_rsp_ready``. Each response, ``STATUS`` before, during and
       after the verification, ``LAST_STATUS``, ``GRANT0`` to ``GRANT7`` and
       the enables after ``OK``.
     - none
   * - ``errors``
     - ``ERR_SEQUENCE``, unknown opcodes, a short and an over-long
       ``GET_CHALLENGE`` (neither draws entropy), S equal to N and above N,
       a valid signature of another challenge, a wrong digest, ``fuse_valid``
       low, a short ``LOAD_KEY``, ``MOD_LEN`` of 15 and 49, a wrong length
       word, a stalled TRNG, a debugger that stops reading and offers its
       next header early, and ``MOD_LEN`` changed after ``LOAD_KEY``.
       ``FAIL_COUNT`` is read after each counted error and cleared by a
       write.
     - none
   * - ``locks``
     - A grant, then a lock from each source: ``LOCK`` message, ``CONTROL``
       write, rising ``test_mode`` and falling ``core_rst_n``. Also a
       ``LOCK`` with payload, a ring lock during a verification
       (``ERR_LOCKED``, no grant) and a ring lock while ``GET_CHALLENGE``
       waits for entropy (the challenge completes and its session succeeds).
     - ``lock_mailbox_cycles``, ``lock_ring_cycles``,
       ``lock_testmode_cycles``, ``lock_reset_cycles``
   * - ``apb``
     - Every domain, read and write, secure and non-secure, with no grant
       and with each of the four permission patterns of the key file. Then
       random accesses back to back and after idle gaps, 0 to 3 random wait
       states and 17 fixed ones, a lock before an access, a ring lock during
       a forwarded access with 80 wait states, and ``test_mode`` raised during
       a forwarded access.
     - ``apb_added_cycles``
   * - ``ring``
     - Reset values of every register, ``STATUS`` before and after
       instantiation and with ``fuse_valid`` low, writes to read-only and
       missing registers, ``MOD_LEN`` read back, hop counts 1, 2, 77 and 127,
       an answered frame and a short frame passed on, ``FAIL_COUNT`` clear,
       ``MUL_CYCLES_HI`` capture, answers while the core is in reset, and the
       first frame after a quiet stretch.
     - ``mul1024_cycles``
   * - ``resets``, seeds 1 and 2
     - A core reset alone during ``LOAD_KEY``, a ring read and a waiting APB
       access. A ring reset alone during a frame, ``LOAD_KEY`` and an APB
       access (session, grants and ``MOD_LEN`` survive). Both resets together
       with traffic on every port. The first mailbox header and the first
       ring frame after each reset. Both resets at a random point of random
       traffic. Each reset, and both, cutting a ring write of ``MOD_LEN`` at
       24 offsets of one core cycle plus a random fraction. Every reset is
       held for exactly 60 ns.
     - none
   * - ``testmode``
     - ``test_mode`` raised with a key accepted, 200 cycles of random
       ``scan_en`` and ``scan_in``, then lowered. Registers are back at reset,
       the old session is gone and a new session succeeds from nonce 0. Then
       ``scan_en`` and ``scan_in`` toggle during a whole session with
       ``test_mode`` low, and the grant is as requested.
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
- ``MUL_CYCLES`` must be at least 16m^2/5 cycles (7,372 at 3,072 bits),
  because 5 elements can form at most 5 digit products a cycle.

Not covered
-----------

The bench does not saturate ``FAIL_COUNT`` at 255, because that takes 255
challenges and the TRNG file holds words for 62. It does not aim a lock at
the same core cycle as the end of a verification or a ``FAIL_COUNT`` write
at the same cycle as a counted failure, because neither can be placed from
the ports. The scan chains are exercised by the scan shift simulation, not
by this bench.
