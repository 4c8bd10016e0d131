Specification
=============

The Vicunex-DAU debug authentication unit is a hard block in IHP SG13G2 that
sits beside the debug access port of a safety-controller SoC. It keeps eight
debug domains locked until a debugger returns an RSASSA-PKCS1-v1_5 signature
(SHA-256, public exponent 65537, modulus of 1,024 to 3,072 bits) over a fresh
challenge. The challenge carries a 256-bit nonce from a Hash_DRBG fed by the
chip's TRNG, the 64-bit device ID and the permissions the debugger asks for.
The public key is sent by the debugger and accepted only when its SHA-256
digest matches a digest held in fuses. A valid signature opens the
requested invasive, non-invasive, secure and trace enables and the
cross-trigger gates, and the block also filters the debug APB bus that
passes through it.

The block is one flat level named ``dau`` with the top module ``dau_top``. It
runs at 137 MHz (``core_clk``, 7.30 ns) with a 50 MHz register ring clock
(``ring_clk``) and contains about 29,000 standard cells and six 64 x 64
single-port SRAMs (RM_IHPSG13_1P_64x64_c2_bm_bist). The ports, registers,
messages and their outcomes are specified in :doc:`interface`, which you
should read alongside this page. This page describes how the block is built.

Units
-----

Clock gates, synchronizers and SRAMs are instantiated only through the
wrappers ``dau_icg`` (around ``sg13g2_slgcp_1``), ``dau_sync`` and
``dau_sram``. The cell counts below are plan estimates.

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 40 12

   * - Unit
     - Module
     - Clock
     - Job
     - Cells (plan)
   * - Clocks and resets
     - ``dau_clkrst``
     - both
     - reset synchronizers, unit clock gates near the root, test-mode reset control
     - 300
   * - Mailbox
     - ``dau_mailbox``
     - core
     - request and response channels, message framing
     - 700
   * - Hash and nonce
     - ``dau_hash``
     - core
     - SHA-256, Hash_DRBG state, key digest compare against the fuses
     - 8,000
   * - Montgomery array
     - ``dau_mont``, ``dau_mont_pe``
     - core
     - controller, quotient unit, operand routing, word accumulator,
       final subtraction and ``ELEMENTS`` processing elements
     - 15,500
   * - Memories
     - ``dau_sram`` (6 instances)
     - core
     - SRAM wrapper with read capture register and tie cells
     - 1,800
   * - Sequencer and compare
     - ``dau_seq``
     - core
     - session state, challenge, PKCS#1 v1.5 encoding, the 19 multiplies,
       full-width compare
     - 2,500
   * - Domain gate
     - ``dau_domain``, ``dau_apb_filter``
     - core
     - permission registers, enables, APB4 filter
     - 2,200
   * - Register ring
     - ``dau_ring``, ``dau_regs``
     - ring, core
     - ring node, register file, the handshake crossing
     - 1,200

The table sums to about 32,200 cells at four elements. About 1,200 of these
are tie cells on the SRAMs' BIST and mask pins. The count that is compared
with the specification's 29,000 is the sign-off figure ``logic_cells``, which
leaves out buffers and ties. ``ELEMENTS`` is a parameter of ``dau_top``, and
the RTL supports 3 and 4. The first synthesis was run at 4 and counted 41,374
logic cells, 3,914 of them in each element, so three elements (about 37,500)
came nearer 29,000 and ``ELEMENTS`` now defaults to 3. The latest synthesis
at three elements counts 33,938 (see ``runs/synth_first.rst``).

Operation
---------

After reset all enables are low. A session runs over the mailbox in three
messages, as :doc:`interface` gives in full.

1. ``GET_CHALLENGE`` carries the requested permissions P. The hash unit
   reseeds the Hash_DRBG from 8 TRNG words, generates the nonce and the
   response returns the nonce, the device ID and P.
2. ``LOAD_KEY`` carries the length word, n' = -N^-1 mod 2^16, N and
   R^2 mod N. ``MOD_LEN`` is copied into the session when the header is
   accepted, and only that copy is used for the rest of the session. N and R^2
   are written into ``u_mem_n`` and ``u_mem_r2`` while the blob is hashed. The
   digest must equal ``fuse_key_digest`` with ``fuse_valid`` high.
3. ``SIGNATURE`` carries S, which is written into ``u_mem_s``. The sequencer
   hashes the challenge, builds the encoded message EM, runs the 19
   multiplies and compares the result with EM. On a match the permission
   registers take P.

A ``LOCK`` message, the ``CONTROL.LOCK`` bit on the ring, a rising
``test_mode`` or a core reset clears the permission registers, ends the
session and aborts a running verification. The 3-cycle lock time is counted
in the clock of the path that carries the lock, as the lock table in
:doc:`interface` gives. A ring lock that passed the handshake and the
register write would take 4 or 5 core cycles. The ring's lock bit therefore
has a synchronizer of its own into the core domain and clears the
permission registers directly. A rising ``test_mode`` and a core reset act
through logic alone.

The APB filter registers the request at the west side and again before the
east outputs, and registers the response once near the west outputs. An
access therefore takes at most 3 added ``core_clk`` cycles.

Montgomery array
----------------

A modulus of L = 64m bits (m = 16 to 48, from the session copy of
``MOD_LEN``) has s = 4m digits of 16 bits. The array runs CIOS Montgomery
multiplication with radix 2^16, one row per multiplier digit. In row i the
multiplier digit a_i and the quotient digit q_i are broadcast to all
elements, and element k takes digit k of each 64-bit word of B, N and T, so
that four elements consume one word of each operand a cycle.

Each element contains two 16 x 16 multipliers (a_i b_j and q_i n_j) over two
pipeline stages, which may keep their result in carry-save form. One stage
ahead of the accumulator, each element forms x_k = t_j + a_i b_j + q_i n_j,
which is at most 34 bits wide. The four overlapping sums (offset by 16 bits
each) are compressed into one value of about 82 bits. The loop stage adds
the previous word's carry (about 18 bits) at the low end, takes the upper
bits by carry select and registers the new carry. This register is the
one-cycle column-carry loop, and a whole 64-bit word is accumulated each
cycle.

The elements are not skewed against each other. With a skew of one cycle,
the carry out of element 3 for word w would be registered in cycle w + 4,
three cycles after element 0 needs it for word w + 1. A row would then
advance one digit a cycle and a 3,072-bit multiply would take about 36,900
cycles. To keep the loop within one cycle, the four accumulator slices are
placed together at the centre of the band and the product registers reach
them through a full pipeline stage. Operand isolation is done by holding
the product-stage input registers, and no gate is placed inside the loop.

The quotient unit computes q_(i+1) = (t'_0 + a_(i+1) b_0) n' mod 2^16 during
row i, from the second digit of the first result word of row i, so that rows
run back to back. The top digit and the last carry of a row are held in a
register beside the array rather than in an extra word of T.

In a squaring the multiplier digits come from the same memory as B. The
controller captures each word of A as it passes in the B stream and holds it
for its four rows, so no second read port is needed.

A single-port macro cannot read and write in one cycle. T is therefore
interleaved by word parity over the pair, with even words in ``u_mem_t0`` and
odd words in ``u_mem_t1``. The write pipeline is one cycle longer or shorter
than the read, so that the word read and the word written in any cycle have
different parity. When m is odd this fails at a row boundary, and the
controller inserts one idle cycle between rows.

The last pass of a multiply subtracts N when the result is not below N and
writes the reduced result one word a cycle. The sequencer compares the
final result with EM word by word.

The sequencer reaches the memories through the array's host port, which is
served only while the array is idle. ``host_ready`` is registered, and
rises one cycle after ``host_valid`` in a cycle with the controller in
``IDLE``, no operation offered and none taken. The write data register
selects the host word by ``host_ready`` rather than by the late
``host_valid``, so no array write (a T word of a row, or a result word of
the last pass) may be due in a cycle with ``host_ready`` high. The
controller guarantees this in three ways:

- ``host_ready`` is high only in ``IDLE``, because an operation is taken
  only through ``op_ready``, which never rises together with it.
- The controller leaves ``FINISH`` for ``IDLE`` only on ``final_write``,
  one cycle after the last result word is issued, and the T writes of the
  rows are all issued before the last pass begins.
- An abort clears the write pipelines in the cycle in which it returns the
  controller to ``IDLE``.

Every RTL simulation checks this in every cycle: an assertion in
``dau_mont`` stops the simulation with ``$fatal``. ``make prove`` proves it
for every reachable state of ``dau_mont`` at four and three elements
(:doc:`testbench`, Host port proof).

Throughput
----------

With four elements a row takes m cycles and there are s = 4m rows, so a
multiply takes 4m^2 cycles plus the pipeline fill and the final subtraction.
With four elements an odd m adds one idle cycle to each row, at most 188
cycles (m = 47).

.. list-table::
   :header-rows: 1

   * - ``ELEMENTS``
     - Core cycles at m = 48
     - Limit (38,800 / ``ELEMENTS``)
   * - 4
     - 4 x 48^2 = 9,216, planned at 9,400 or less with overhead
     - 9,700
   * - 3
     - 192 rows x 64 cycles = 12,288, plus overhead
     - 12,933

With three elements a digit gearbox feeds three of every four digits and
repacks the results, and a row is padded to a multiple of eight cycles. With
three elements a row takes 8 x ceil(m/6) cycles, which is 64 at m = 43 to
48: 24 at m = 16 to 18 and 32 at m = 19 to 24, so a multiply at m = 22 takes
2,881 cycles (88 rows of 32 and the fill and final subtraction), not the
4m/3 cycles a row that the digit rate alone would give.

Five or six elements cannot hold the scaled limit with these memories. Their
limits of 7,760 and 6,466 cycles need s^2 / limit = 36,864 / 7,760 = 4.75
and 5.7 digits a cycle from each operand stream, which is 1.25 and 1.5
words a cycle at full rate. Each macro delivers one 64-bit word (4 digits) a
cycle.

Hashing
~~~~~~~

The SHA-256 engine runs two rounds every three core cycles. After two cycles
in a row that produce a message or schedule word, it pauses for one cycle.
Its round gates (word registers, schedule slots, round sum, e half and a
half) therefore open in at most two of any three cycles while rounds run,
and the engine switches at two thirds of the core rate to keep the hash
window's power down. Each round is still a one-cycle path, so no timing
exception is needed. The pace adds latency and alters no port value. The
hash unit bench asserts it in every round cycle.

The pace is bounded by ``GET_CHALLENGE``. The testbench's ``errors`` run
starts sending a ``GET_CHALLENGE`` and expects its response to be offered
1,500 core cycles later. At one round every two cycles (run HR1, the RTL of
commit ``ad5f9d6``) the hash alone took 1,657 to 1,660 cycles and that run
failed, so that pace was not kept. At two rounds every three cycles the hash
takes at most 1,311 cycles and the run passes.

Run HR0 is the RTL of commit ``9f4c3d0``, which ran one round a cycle, and
run HR2 that of commit ``dbe5f04``. Cycle counts come from the hash unit
bench (``tests/unit/hash/run.sh``, seeds 1 to 3) and windows from the
testbench's FIGURE lines (``signoff run signoff/dau.toml --only design,bench``
for HR0, and with lock, coverage and mutants added for HR2).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Run HR0
     - Run HR2
     - Change
   * - core cycles for each added 512-bit block
     - 75
     - 106
     - +41%
   * - one-block hash, command to done
     - 88
     - 119
     - +31 cycles
   * - ``GET_CHALLENGE`` hash (reseed and generate)
     - 963 to 968
     - 1,305 to 1,311
     - +35%
   * - 3,072-bit key blob (194 words)
     - 1,062 to 1,088
     - 1,459 to 1,494
     - +37%
   * - ``verify3072_cycles``
     - 235,979
     - 236,010
     - +31 cycles
   * - hash share of a 3,072-bit verification
     - 0.037%
     - 0.050%
     -
   * - ``workload`` window
     - 1,722,641 ns
     - 1,722,867 ns
     - +0.013%
   * - ``idle`` window
     - 50,006 ns
     - 50,005 ns
     - none
   * - ``hash`` window (16 challenge and key pairs)
     - 272,611 ns
     - 349,700 ns
     - +28%

The hash of a verification is its one-block challenge, so a verification
grows by exactly the 31 cycles of that block. A session at 3,072 bits grows
by about 690 cycles (660 for the challenge and key pair in the ``hash``
window, and 31 for the signature), which is 0.3% of its length. The idle
window differs by 1 ns, which is the rounding of its printed ends. Note that
the hash window is 28% longer for the same work, so the hashing power must
be measured again over the new window.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Holds
     - Written by
     - Read by
   * - ``u_mem_n``
     - modulus N
     - mailbox loader
     - array, in all multiplies
   * - ``u_mem_r2``
     - R^2 mod N
     - mailbox loader
     - array, multiply 1
   * - ``u_mem_s``
     - signature S, then S R mod N
     - mailbox loader, array (multiply 1)
     - array, multiplies 1 and 18
   * - ``u_mem_x``
     - running value
     - array, from multiply 1 on
     - array, as B and as multiplier digits
   * - ``u_mem_t0``
     - partial product, even words
     - array
     - array
   * - ``u_mem_t1``
     - partial product, odd words
     - array
     - array

A verification is 19 multiplies. Multiply 1 takes S into Montgomery form with
R^2, multiplies 2 to 17 are sixteen squarings, multiply 18 multiplies by S R
and multiply 19 multiplies by 1 to leave Montgomery form. The final pass of
multiply 1 writes S R into ``u_mem_s`` and ``u_mem_x`` in the same cycles,
because multiply 2 squares ``u_mem_x`` and multiply 18 reads S R from
``u_mem_s``. S must be below N, or the signature is rejected before the
first multiply.

At 3,072 bits a verification takes 19 x 9,400 = 178,600 cycles plus loading
and the compare, about 180,000 cycles or 1.3 ms at 7.30 ns.

SRAM timing
~~~~~~~~~~~

The figures below are from the SRAM's datasheet and Liberty models.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Slow corner
     - Fast corner
   * - clock to ``A_DOUT``
     - 5.15 to 5.4 ns
     -
   * - input hold, ``A_DIN`` and ``A_BM``
     - 1.05 ns
     - 0.41 ns
   * - input hold, ``A_ADDR``
     - 0.85 ns
     - 0.34 ns

``A_DOUT`` goes straight into a capture register in the wrapper with no logic
between, and the register is placed within 50 um of the pins. The macros'
clock pins are fed from an early branch of the tree, planned at 0.5 ns ahead
of the register leaves at the slow corner. On the read path the data then
reach the capture register 5.4 - 0.5 = 4.9 ns after the leaf edge, which
leaves 7.30 - 0.22 - 4.9 = 2.18 ns for the wire and the register's setup. On
the write side the early clock lowers the hold the launching paths must
cover at the slow corner to 0.55 ns (``A_DIN``) and 0.35 ns (``A_ADDR``).

``A_DLY`` is tied high, as the datasheet recommends. The BIST inputs are tied
off with ``A_BIST_EN`` low. ``A_BM`` is tied high because every write is a
full word.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
     - Uncertainty (setup, hold)
   * - ``core_clk``
     - ``core_clk``
     - 7.30 ns
     - 40 ns
     - 220 ps, 50 ps
   * - ``ring_clk``
     - ``ring_clk``
     - 20 ns
     - 40 ns
     - 220 ps, 50 ps

The two clocks are asynchronous. The only data crossing is between the ring
node and the register file. It is a four-phase request and acknowledge
handshake through ``dau_sync``, idle at zero on both sides, with the payload
held stable while the request is high. Its paths are constrained by
``set_max_delay -ignore_clock_latency`` of one destination period and
``set_false_path -hold``. The other crossings are the lock bit's synchronizer
and the copy of each reset into the other domain. No clock groups are set.

Resets
~~~~~~

``core_rst_n`` and ``ring_rst_n`` are active low and assert asynchronously.
Each is released through a two-flop synchronizer in its own domain and is
also synchronized into the other domain. The handshake flops on both sides
are cleared by either reset, so that a reset of one side alone can neither
lose, replay nor invent an access. The other domain's reset is applied to
the handshake flops synchronously and held until request and acknowledge
are both low. The payload flops of the crossing have no reset, because a
reset arriving while they capture could otherwise store a corrupted value in
the core. While the core is in reset, the ring node answers an access to a
core register with the "core in reset" status and performs nothing.

Each reset must be held for at least 60 ns (three ``ring_clk`` cycles) with
both clocks running. The core synchronizer needs 2 x 7.30 = 14.6 ns and the
ring synchronizer 2 x 20 = 40 ns. The copy of a reset into the ring domain
must be sampled by at least two ring edges, because the first may be lost to
metastability, and this gives the third ring cycle.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 137 MHz and 50 MHz
   * - ``shift``
     - 1
     - 1
     - both 25 MHz

``scan_en`` is used only gated by ``test_mode``. While ``test_mode`` is high:

* all enables, ``tapb_psel`` and ``tapb_penable`` are forced low at the
  outputs,
* the functional reset synchronizers of both domains are held asserted,
* the flops' resets follow ``core_rst_n`` and ``ring_rst_n`` directly, so that
  the tester controls them,
* the clock gates are transparent through their test enable.

When ``test_mode`` falls, both synchronizers release a full reset of their
domain. No state shifted in during test (a grant, a permission or a DRBG
state) survives into functional operation. The output mask is taken from
``test_mode`` and also from the output of the core reset synchronizer, ahead
of the test reset multiplexer. This keeps the enables and the target APB
select low until the permission flops have been cleared, to avoid a pulse
from scanned-in values when test mode ends.

Scan
~~~~

Full scan uses eight chains on ``core_clk`` (``scan_in[7:0]``,
``scan_out[7:0]``) and one on ``ring_clk`` (``scan_in[8]``, ``scan_out[8]``),
so no chain crosses a clock domain. The scan ports are declared in the RTL.
The reset synchronizers are the only flops left out of the chains, and no
chain ends on the first stage of a synchronizer. Each chain starts and ends on
a register that also lies on a functional port path, outside the SRAM wrapper
channels, so that the scan ports are timed against registers whose clocks
keep the tree's balanced arrival.

Clock gating and power
----------------------

Each unit (array, hash, sequencer, APB filter, ring node) sits behind a
``dau_icg`` gate placed by the clock root. The macros' clock branch leaves
the trunk ahead of the unit gates through a gate of its own. A unit gate's
enable comes from a register clocked on the ungated trunk next to the gate
and is computed one cycle early, because the gate receives its clock before
the leaves do.

No unit knows a cycle ahead that traffic is coming from a port. The input
stages are therefore ungated or sit on leaf gates enabled in the same cycle
by the incoming valid or select:

* the ring node's input and forwarding stage,
* the mailbox input register,
* the APB filter's request register, its second request stage and its
  control.

An input stage wakes its unit's gate from the captured valid or select. A
ring byte has no back-pressure and would be lost on a closed gate, and the
first APB access after idle would take four added cycles.

Register banks are gated separately. The SHA-256 message schedule is a
16-word register file written in place, one word a round, rather than a
shift register. Registers that change only on an event sit on leaf gates
enabled by that event: the mailbox's header, word count and response
registers, the hash unit's V and C read positions and the operands of its
V update, and each SRAM wrapper's read-data register, which loads on the
edge after a read only. The SRAMs hold ``A_DOUT`` between reads, so the
read data is the same as with a register loaded on every edge, and the
writes of a key load leave it still.

The sequencer's root gate closes while a hash command runs. In the nonce,
key-check and challenge states, once the command is taken and until the
hash unit's done pulse, the sequencer requests no clock, and the mailbox
requests none while its frame waits for the response. The done pulse can
arrive while ``seq_clk`` is stopped, so it is held on the trunk clock until
a cycle that reaches ``seq_clk``, in the same way as a ring lock. A response
therefore leaves one cycle later than with the gate open. The compare of
the key digest with the fuses is loaded only in the cycle that leaves the
key-check state.

Each clock enters through a buffer at its pin (``sg13g2_buf_16`` for
``core_clk``, ``sg13g2_buf_8`` for ``ring_clk``), because the port's own
driver would otherwise run the 1.1 mm from the south edge to the tree's
root. The tree itself is built from ``sg13g2_buf_2`` and ``sg13g2_buf_4``,
which draw about 40% less than the ``sg13g2_buf_8`` that the tree builder
otherwise takes nearly everywhere (``runs/clock_tree.rst``).

The tree builder balances every gated branch to one latency. After the tree
is built, a branch whose incoming paths are short of time and whose outgoing
paths have time to spare gets its clock later by buffers in front of its
gate, within its hold slack, and the opposite case gets it earlier from
further up the balancing chain. Branches that hold a port register keep the
balanced arrival (``runs/useful_skew.rst``).

.. list-table::
   :header-rows: 1

   * - Power target
     - Limit
   * - flops behind clock gates
     - at least 92%
   * - idle standard-cell power (locked, awaiting a debugger)
     - at most 14% of full load
   * - standard-cell power while hashing alone
     - at most 40% of full load

Full load is back-to-back 3,072-bit multiplies. The testbench measures
each figure over a window of its own run, at 137 MHz:

.. list-table::
   :header-rows: 1

   * - Window
     - Test
     - Span
   * - ``workload``
     - ``test=workload``
     - from the mailbox taking a 3,072-bit SIGNATURE request to its
       response: 19 multiplies of 12,405 cycles each, 235,695 of the
       window's 236,010 cycles (run HR2)
   * - ``idle``
     - ``test=idle``
     - 6,850 cycles locked after instantiation, with no port traffic
   * - ``hash``
     - ``test=hash``
     - back-to-back GET_CHALLENGE and 3,072-bit LOAD_KEY commands, each a
       Hash_DRBG reseed and generate or a key-blob digest; the hash unit's
       root gate is open in 98.5% of the window's cycles, and the array
       only writes the key into its SRAMs

The standard-cell power of a window is the power check's total less the
SRAM macros. Its activity comes from the power check's own simulation of
the final netlist over the window.

Port budgets
------------

Budgets are counted from the mean clock arrival at the registers, with
minimum delays of 0 ns. Inputs are driven by ``sg13g2_buf_2``. Outputs see
20 fF, except those on the east edge, which see 50 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Input and output delay (func)
   * - mailbox (``mbox_*``)
     - west
     - ``core_clk``
     - 3.3 ns
   * - debug APB (``dapb_*``)
     - west
     - ``core_clk``
     - 3.7 ns
   * - target APB (``tapb_*``)
     - east
     - ``core_clk``
     - 4.0 ns
   * - enables (``dom_*``)
     - east
     - ``core_clk``
     - 4.0 ns (outputs)
   * - TRNG and fuses (``trng_*``, ``fuse_*``)
     - north
     - ``core_clk``
     - 2.6 ns
   * - register ring (``ring_*``)
     - south
     - ``ring_clk``
     - 8.0 ns
   * - resets, ``test_mode``, ``scan_*``
     - south
     - their domain
     - 50% of the period

In ``shift`` all ports are held to 40% of the 40 ns period.

Floorplan
---------

Outline
~~~~~~~

The die is a rectangle of width to height 1.5:1. The core is the die less
20 um on each side, and the core utilization is 53%. Utilization is counted
as (standard-cell area + macro area) / core area for the netlist that enters
placement, scan flops included. The ratio applies to the die, because a core
sized at 1.5:1 and then inset by 20 um would give a die of 1.48:1.

The first estimate is 600,000 um^2 of cells and 6 x 784.48 x 64.36 = 302,900
um^2 of macros, together 902,900 um^2. The core then needs 902,900 / 0.53 =
1,703,600 um^2. With a die height H, (1.5 H - 40)(H - 40) = 1,703,600 gives
H = 1,099 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
   * - die
     - 1,650
     - 1,100
   * - core
     - 1,610
     - 1,060
   * - SRAM macro
     - 784.5
     - 64.4

These are plan estimates. The outline is recomputed from the first synthesis
and fixed at RTL freeze.

Macro stack
~~~~~~~~~~~

Each macro has its pins on one long edge on Metal2 and blocks Metal1 to
Metal4. The six macros are stacked unrotated in the middle of the core width
and split by the array band. In R0 the pins are on the lower edge.

.. list-table::
   :header-rows: 1

   * - Position (top to bottom)
     - Instance
     - Orientation
     - Pins face
   * - 1
     - ``u_mem_s``
     - R0
     - back of ``u_mem_n``
   * - 2
     - ``u_mem_n``
     - R0
     - back of ``u_mem_t0``
   * - 3
     - ``u_mem_t0``
     - R0
     - band
   * - 4
     - ``u_mem_t1``
     - MX
     - band
   * - 5
     - ``u_mem_x``
     - MX
     - back of ``u_mem_t1``
   * - 6
     - ``u_mem_r2``
     - MX
     - back of ``u_mem_x``

``u_mem_t0`` and ``u_mem_t1`` face the band directly. The others face the back
of their inner neighbour across a wrapper channel of about 30 um, which
holds their read capture registers. Their buses pass the ends of the inner
macros in the corner regions beside the stack. Strips of about 30 um above
and below the stack carry pins and wires across it.

Each channel holds its wrapper's cells and nothing else: the capture
registers in the two rows next to the SRAM pins, each under the pin that it
reads, and the ties, the read gate and a delay cell in front of each
register's scan input in the other rows. Fixed filler cells take every other
site. A net can leave a channel only along it, so every net from a channel to
the rest of the block is split by a buffer beyond the nearer stack end, on
the band's edge. The channel side of the net then runs along the channel, and
the other side has no macro between its ends. Clock nets get the same buffers
once the tree is built. The core height is
divided as follows:

.. list-table::
   :header-rows: 1

   * - Item
     - Height (um)
   * - six macros, 6 x 64.4
     - 386
   * - four wrapper channels, 4 x 30
     - 120
   * - two strips, 2 x 30
     - 60
   * - array band
     - 490
   * - total, against a core of 1,060
     - 1,056

Horizontal signals may cross the macros on Metal5. Nothing crosses them
vertically. The corner regions beside the stack are (1,610 - 784.5) / 2 =
413 um wide.

Band
~~~~

The band is about 490 um tall and runs the full core width, so it offers
490 x 1,610 = 788,900 um^2. The array's cells are estimated at 255,000 to
294,000 um^2. At about 60% density they need 425,000 to 490,000 um^2, which
is 870 to 1,000 um of band, and leaves about 300 um at each end for the west
and east logic.

The middle of the band holds the array. Elements 0 and 1 lie under bits 0 to
31 of the macros and elements 2 and 3 under bits 32 to 63. The word
accumulator, the controller and the quotient unit lie at the centre, under
the macros' address and control pins.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - band, west end
     - mailbox, APB filter input side
   * - between the west end and the north-west corner
     - hash unit, under the TRNG and fuse pins
   * - band, east end
     - sequencer, register file, domain gate, APB filter output side,
       enable drivers
   * - south edge
     - ring node, by the ring pins
   * - where the trunk reaches the band
     - clock root, unit gates, macro branch gate

The clock enters on the south edge. If the first synthesis shows that the
band cannot hold the array at about 60% density, ``u_mem_s`` and
``u_mem_r2`` are turned by 90 degrees into the west and east corners with
their pins facing the band.

Routing and power grid
~~~~~~~~~~~~~~~~~~~~~~

Signals route on Metal1 to Metal5. The grid has Metal1 rails, vertical
TopMetal1 straps, and horizontal Metal5 straps over the macros that reach
their Metal4 supply pins. The block's supply pins are on TopMetal1, and
TopMetal2 is left to the chip. The static IR drop limit of 3% per rail
belongs to this level alone, because the block has no hardened partition.

Verification
------------

A Python reference model in ``model/`` implements SHA-256, the Hash_DRBG of
NIST SP 800-90A (section 10.1.1) with SHA-256, Montgomery multiplication,
RSA verification and the EMSA-PKCS1-v1_5 encoding of RFC 8017 (section 9.2).
With its key generator it writes the test vectors into ``tests/cases/``.

The self-checking testbench is written from this page and :doc:`interface`,
and :doc:`testbench` describes it. Its runs are:

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``workload``
     - a 3,072-bit verification (19 back-to-back multiplies), bit-exact
       against the model. Prints ``FIGURE mul3072_cycles`` and
       ``FIGURE elements``, whose product must be 38,800 or less. Gives the
       full-load activity.
   * - ``idle``
     - locked and awaiting a debugger, then the first ring frame and the first
       APB access after idle. Gives the idle activity.
   * - ``hash``
     - hashing alone. Gives the hashing activity.
   * - ``sessions``
     - full sessions at 1,024, 1,088, 2,048 and 3,008 bits
   * - ``errors``
     - error responses, including ``MOD_LEN`` changed after ``LOAD_KEY``
   * - ``locks``
     - cycles from each lock source to all enables low
   * - ``apb``
     - filter rules, latency, lock during a forwarded access
   * - ``ring``
     - frames, forwarding, registers
   * - ``resets`` (two seeds)
     - each reset alone and both together at 60 ns, in mid-traffic, from a
       random start, in each cycle of a crossing, and an access in the first
       cycle after each reset
   * - ``testmode``
     - entry and exit of test mode mid-session

Unit benches under ``tests/unit/`` cover the array and the crossing on their
own. The project's scripts add a scan shift simulation through all chains
(which also shifts in a grant state and checks that nothing is granted after
exit), a four-state Icarus simulation in which no control output is unknown
after reset, the power-ratio check on the final netlist with extracted
parasitics (standard cells only), and a floorplan check in CI on
utilization, keep-outs, pin sides, macro orientation, chains and routing
layers.

The block is judged by the installed ``signoff`` command with
``signoff/dau.toml``, which includes the locked ``signoff/dau.limits.toml``.
CI runs ``signoff run signoff/dau.toml --only lock,design,bench`` and the
flow through global placement with ``--early`` on the placed database.
``make signoff`` rebuilds the block from a clean checkout and runs all
checks. The results are kept in ``runs/``.
