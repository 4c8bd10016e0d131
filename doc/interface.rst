Ports and registers
===================

The debug authentication unit (``dau_top``) keeps eight debug domains locked
until a debugger returns an RSASSA-PKCS1-v1_5 signature (SHA-256, public
exponent 65537) over a fresh challenge. This page states what you see at its
ports and registers. It is written so that you can verify the block from it
alone, together with the reference model in ``model/``.

All core-side ports are synchronous to ``core_clk`` (7.30 ns). The register
ring ports are synchronous to ``ring_clk`` (20 ns), which is asynchronous to
``core_clk``. The parameter ``ELEMENTS`` (3 or 4, default 3) sets the number of
Montgomery processing elements and is readable in the ``CAPABILITY`` register.

Port list
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     - south
     - core clock, 137 MHz
   * - ``ring_clk``
     - in
     - 1
     - south
     - register ring clock, 50 MHz, asynchronous
   * - ``core_rst_n``
     - in
     - 1
     - south
     - core reset, asynchronous assertion, active low
   * - ``ring_rst_n``
     - in
     - 1
     - south
     - ring reset, asynchronous assertion, active low
   * - ``test_mode``
     - in
     - 1
     - south
     - scan test mode, static in functional operation
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, used only while ``test_mode`` is high
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9 each
     - south
     - scan chains 0 to 7 (core), chain 8 (ring)
   * - ``mbox_req_data``, ``mbox_req_valid``, ``mbox_req_ready``
     - in, in, out
     - 32, 1, 1
     - west
     - mailbox request channel
   * - ``mbox_rsp_data``, ``mbox_rsp_valid``, ``mbox_rsp_ready``
     - out, out, in
     - 32, 1, 1
     - west
     - mailbox response channel
   * - ``dapb_*``
     - slave
     - APB4
     - west
     - debug APB from the debug port
   * - ``tapb_*``
     - master
     - APB4
     - east
     - debug APB toward the cores
   * - ``dom_invasive_en``, ``dom_noninvasive_en``, ``dom_secure_en``, ``dom_trace_en``
     - out
     - 8 each
     - east
     - enables, bit d for domain d
   * - ``dom_cti_gate``
     - out
     - 32
     - east
     - cross-trigger gates, bits 4d+3 to 4d for domain d
   * - ``trng_data``, ``trng_valid``, ``trng_ready``
     - in, in, out
     - 32, 1, 1
     - north
     - entropy words from the TRNG
   * - ``fuse_key_digest``, ``fuse_device_id``, ``fuse_valid``
     - in
     - 256, 64, 1
     - north
     - key digest and device ID, static while ``fuse_valid`` is high
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - south
     - register ring input, no back-pressure
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - south
     - register ring output

Every valid/ready channel transfers a word in a cycle in which both valid and
ready are high at the rising edge. A sender holds valid and its data until
the transfer. The block follows the same rule on its own outputs.

Byte and bit order
------------------

Byte strings travel in 32-bit words, big-endian within the word: the first
byte of a group of four is bits 31 to 24. Large integers (N, R^2 mod N, the
signature S) travel least significant word first, so word ``i`` holds bits
``32i+31`` to ``32i``. A 64-bit value (device ID, permissions) travels as two
words, most significant word first.

The 64-bit permission value P holds one byte for each domain. Byte ``d`` is
``P[8d+7:8d]``.

.. list-table::
   :header-rows: 1

   * - Bit of byte d
     - Enable
   * - 0
     - ``dom_invasive_en[d]``
   * - 1
     - ``dom_noninvasive_en[d]``
   * - 2
     - ``dom_secure_en[d]``
   * - 3
     - ``dom_trace_en[d]``
   * - 7 to 4
     - ``dom_cti_gate[4d+3:4d]``

Mailbox messages
----------------

The debugger sends one message at a time on the request channel and reads
its response on the response channel. The block takes the next request header
only after the last word of the previous response has been transferred.
Within a message, ``mbox_req_ready`` may fall between words while the block
hashes or stores them.

A request starts with a header word, followed by ``COUNT`` payload words.

.. list-table::
   :header-rows: 1

   * - Bits
     - Request header
     - Response header
   * - 31 to 24
     - opcode
     - opcode of the request
   * - 23 to 16
     - ignored
     - status
   * - 15 to 0
     - ``COUNT``, payload words that follow
     - payload words that follow

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Request payload
     - Response payload
   * - 0x01
     - ``GET_CHALLENGE``
     - 2 words: requested permissions P
     - 12 words on success: nonce (8), device ID (2), P (2), otherwise none
   * - 0x02
     - ``LOAD_KEY``
     - 2 + 4m words: length L in bits, n' in bits 15 to 0, N (2m words), R^2 mod N (2m words)
     - none
   * - 0x03
     - ``SIGNATURE``
     - 2m words: S
     - none
   * - 0x04
     - ``LOCK``
     - any, ignored
     - none

Here m is the word count of the modulus, ``L = 64 m`` bits, with m from 16 to 48
(1,024 to 3,072 bits). The block reads every payload word that a header
announces, up to 65,535, whatever the status, so a wrong ``COUNT`` never
leaves the channel out of step.

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - Meaning
   * - 0x00
     - ``OK``
     - done, and for ``SIGNATURE`` the requested permissions are granted
   * - 0x01
     - ``ERR_FORMAT``
     - unknown opcode, or ``COUNT`` not as the table above gives
   * - 0x02
     - ``ERR_SEQUENCE``
     - ``LOAD_KEY`` without an open challenge, or ``SIGNATURE`` without an accepted key
   * - 0x03
     - ``ERR_KEY``
     - the key blob's digest differs from ``fuse_key_digest``, or ``fuse_valid`` is low
   * - 0x04
     - ``ERR_LENGTH``
     - ``MOD_LEN`` is outside 16 to 48, or the length word is not ``64 * MOD_LEN``
   * - 0x05
     - ``ERR_RANGE``
     - S is not below N
   * - 0x06
     - ``ERR_SIGNATURE``
     - S^65537 mod N differs from the encoded message
   * - 0x07
     - ``ERR_LOCKED``
     - a lock ended the session while the message was received or processed

Session
-------

A session is a challenge, a key and a signature, in this order.

1. ``GET_CHALLENGE`` starts a new session and ends any open one. The hash unit
   reseeds its Hash_DRBG with 8 TRNG words and generates a 256-bit nonce. The
   response returns the challenge message M, which is the nonce (32 bytes),
   ``fuse_device_id`` (8 bytes) and P (8 bytes), in this order, as 12 words.
   The grants do not change.
2. ``LOAD_KEY`` copies ``MOD_LEN`` into the session when its header is
   accepted. The session uses only that copy from then on, for the word
   counts, the array, the range check, the encoding and the compare. A later
   write to ``MOD_LEN`` affects only the next session. N and R^2 are stored
   while the whole payload is hashed with SHA-256, byte string as sent. The
   key is accepted when the digest equals ``fuse_key_digest`` (digest byte 0 in
   bits 255 to 248) with ``fuse_valid`` high, and the length word equals ``64 m``.
   Any error ends the session.
3. ``SIGNATURE`` stores S, checks S < N, computes S^65537 mod N in 19
   Montgomery multiplies and compares the result with the encoded message EM.
   The session ends whatever the outcome. On ``OK`` the permission registers
   take P, replacing the previous grants. On any error the grants do not
   change.

EM is the k-byte string (k = L/8) ``00 01 FF ... FF 00 || T``, with
``T = 30 31 30 0d 06 09 60 86 48 01 65 03 04 02 01 05 00 04 20 || SHA-256(M)``,
as RFC 8017 (section 9.2) defines it for SHA-256. It is compared as a
big-endian integer with the result.

Checks are made in this order, and the first that fails gives the status:
``ERR_FORMAT`` for a wrong ``COUNT`` (``LOAD_KEY`` checks ``COUNT`` against
``2 + 4 * MOD_LEN`` only when ``MOD_LEN`` is in range), ``ERR_SEQUENCE``,
``ERR_LENGTH``, ``ERR_KEY`` (``LOAD_KEY``), then ``ERR_RANGE`` and
``ERR_SIGNATURE`` (``SIGNATURE``). An unknown opcode gets ``ERR_FORMAT`` and
leaves the session as it was. A known opcode with a wrong ``COUNT`` ends the
session. ``LOCK`` locks whatever its ``COUNT``.

A ``SIGNATURE`` without an accepted key has no session length, so its
``COUNT`` is not checked, and it gets ``ERR_SEQUENCE``. A second ``LOAD_KEY``
after an accepted key also gets ``ERR_SEQUENCE``. Either ends the session.
``LOCK`` always answers ``OK``. The key blob's own n' and R^2 mod N are used
as sent, because the digest covers them.

``FAIL_COUNT`` counts ``ERR_KEY``, ``ERR_RANGE`` and ``ERR_SIGNATURE``
responses and stops at 255. ``ERR_LOCKED`` is not counted.

Entropy and nonce
-----------------

The Hash_DRBG follows NIST SP 800-90A (section 10.1.1) with SHA-256,
seedlen 440, no personalization string, no additional input and no
prediction resistance. After each core reset the hash unit instantiates it
from the first 12 TRNG words, of which the first 8 are the entropy input and
the last 4 the nonce. Each ``GET_CHALLENGE`` reseeds it from the next 8
words and then generates 256 bits, which are the nonce. TRNG words are bytes
in big-endian order, as everywhere else. Only a ``GET_CHALLENGE`` with the
right ``COUNT`` draws entropy.

``trng_ready`` is high only while the hash unit collects words. A stalled
TRNG delays instantiation or the challenge response until words arrive.
Nothing times out. ``GET_CHALLENGE`` waits for the instantiation to finish.

Command latency
---------------

The hash unit runs SHA-256 at two rounds every three core cycles, so each
added 512-bit block of a hash takes 106 core cycles. The table gives measured
latencies at this RTL and at the RTL before the pace was lowered. Run HR0 is
the RTL of commit ``9f4c3d0``, which ran one round a cycle, and run HR2 that
of commit ``dbe5f04``. The unit figures come from the hash unit bench
(``SEED=1``, ``2`` and ``3`` of ``tests/unit/hash/run.sh``), from the command
to the done pulse, and the range covers the three seeds. The other figures
come from the testbench runs named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Latency (core cycles)
     - Run HR0
     - Run HR2
     - Source
   * - each added 512-bit block of a hash
     - 75
     - 106
     - hash unit bench, blobs of 1, 2 and 3 blocks
   * - one-block hash (the challenge M of a ``SIGNATURE``)
     - 88
     - 119
     - hash unit bench, ``CHALLENGE 1`` and ``2``
   * - ``GET_CHALLENGE`` reseed and generate, ``trng_valid`` high in a
       random 3 of 4 cycles
     - 963 to 968
     - 1,305 to 1,311
     - hash unit bench, ``NONCE 2`` to ``5``
   * - 3,072-bit key blob of 194 words, a word offered in a random 2 of 3
       cycles
     - 1,062 to 1,088
     - 1,459 to 1,494
     - hash unit bench, ``BLOB 1 x194g``
   * - ``GET_CHALLENGE`` and 3,072-bit ``LOAD_KEY`` pair, mean of 16
     - 2,334
     - 2,994
     - ``test=hash``, the hash window over 16
   * - 3,072-bit ``SIGNATURE``, last word to response
     - 235,979
     - 236,010
     - ``test=workload``, ``verify3072_cycles``

Note that the first ``GET_CHALLENGE`` after a core reset also waits for the
Hash_DRBG to be instantiated. The hash of a verification is only its
one-block challenge, which is 88 of its 235,979 cycles in run HR0 and 119 of
236,010 in run HR2.

Permissions and enables
-----------------------

The permission registers drive the enables through output registers. An
enable can rise only on the core clock edge after a successful
``SIGNATURE`` and before its response. Every enable is low while
``test_mode`` is high, while ``core_rst_n`` is low, and until the first core
clock edge after the core reset synchronizer has released.

Locks
-----

A lock clears every permission register and ends the open session. A
verification in progress is aborted, and its ``SIGNATURE`` response has
status ``ERR_LOCKED``. For a ring lock, that header is offered within 130
``core_clk`` cycles of the ``ring_clk`` edge that captures the
``CONTROL.LOCK`` data byte. The long case is a lock while the challenge is
hashed, because that hash runs to its end first. A ring lock captured in
the last 7 ``core_clk`` cycles before the verification's own response
would be offered can reach the sequencer after the verdict. The response
then keeps the verification's status, and the lock clears the grant
within the lock time below.

.. list-table::
   :header-rows: 1

   * - Source
     - All enables are low
   * - ``LOCK`` message
     - by the third rising edge of ``core_clk`` after the edge that accepts its header
   * - ``CONTROL.LOCK`` written over the ring
     - by the third rising edge of ``ring_clk`` after the edge that captures the data byte
   * - ``test_mode`` rising
     - at once, through logic only
   * - ``core_rst_n`` falling
     - at once, through logic only

A ``GET_CHALLENGE`` that is waiting for entropy when a lock arrives is not
aborted. It completes later and opens a new session.

Debug APB filter
----------------

The filter passes APB4 accesses from ``dapb_*`` to ``tapb_*``. The domain of an
access is ``PADDR[15:13]``.

.. list-table::
   :header-rows: 1

   * - Access
     - Forwarded only when domain d has
   * - read, ``PPROT[1]`` = 1
     - ``noninvasive_en[d]``
   * - write, ``PPROT[1]`` = 1
     - ``invasive_en[d]``
   * - read, ``PPROT[1]`` = 0 (secure)
     - ``noninvasive_en[d]`` and ``secure_en[d]``
   * - write, ``PPROT[1]`` = 0 (secure)
     - ``invasive_en[d]`` and ``secure_en[d]``

A forwarded access appears on ``tapb_*`` with the same ``PADDR``, ``PWRITE``,
``PWDATA``, ``PSTRB`` and ``PPROT`` and a normal setup and access phase. The
target's ``PRDATA`` and ``PSLVERR`` return to the debugger unchanged. A
blocked access never appears on ``tapb_*`` and completes with ``PSLVERR`` = 1
and ``PRDATA`` = 0.

An access through the filter completes at most 3 ``core_clk`` cycles later
than the same access would complete on a target connected directly, with
the same number of wait states. This holds for the first access after any
idle time too.

The permissions are read when the filter registers the request. A later
change of grant that is not a lock, such as a ``SIGNATURE`` that grants fewer
permissions, does not change an access that the filter has forwarded: the
target's ``PRDATA`` and ``PSLVERR`` reach the debugger. A lock (a ``LOCK``
message or a ``CONTROL.LOCK`` write) that clears the permission registers
before the filter registers the request cancels the access, and it completes
as a blocked access. A lock in any core cycle from the one in which the
filter forwards the access to the one in which ``tapb_pready`` completes it
does not end it on the target side: ``tapb_psel`` stays high until
``tapb_pready``, as APB requires, but the debugger gets ``PSLVERR`` = 1 and
``PRDATA`` = 0, also when a new grant follows the lock before the target
answers.

While ``test_mode`` is high, and until the first core clock edge after the
core reset synchronizer has released, ``tapb_psel`` and ``tapb_penable`` are
low. While the core is in reset, ``dapb_pready`` is low, so an access waits.
It is filtered as a new access from the third rising edge of ``core_clk``
after ``core_rst_n`` rises and, since no grant survives the reset, completes
as a blocked access.

Register ring
-------------

The ring is a daisy chain of nodes that each pass bytes on. A frame is four
bytes on consecutive cycles with ``ring_in_valid`` high. A cycle with
``ring_in_valid`` low ends a frame, and the next valid byte starts a new one.

.. list-table::
   :header-rows: 1

   * - Byte
     - Request, as sent by the ring controller
     - Answer from the addressed node
   * - 0
     - bit 7 = 0, bits 6 to 0 = hop count
     - 0x80 (served)
   * - 1
     - bit 7 = write, bits 6 to 5 = 0, bits 4 to 0 = register address
     - as received
   * - 2
     - write data, or any value for a read
     - register value: read data, or the written data
   * - 3
     - 0x00
     - status: 0x00 done, 0x01 core in reset, 0x02 no such register or read-only (a read then returns 0, a write echoes its data)

A node forwards a frame whose byte 0 has bit 7 set unchanged. It forwards a
frame with a hop count above zero with the hop count decremented by one. A
frame with a hop count of zero is served by this node. Bytes that the node
forwards leave ``ring_out_data`` two ``ring_clk`` cycles after they arrive.

The node holds a served frame until the access is done, then sends the
answer as four bytes on consecutive cycles; at the rated clocks the first
answer byte leaves at most 10 ``ring_clk`` cycles after the fourth byte
arrived. The ring controller must send
the next frame only after the previous one has returned, so that one frame
is in flight. Bytes that arrive while the node holds a frame are dropped. A
served frame that ends before its fourth byte performs no access and is
forwarded as received: the node sends its bytes on consecutive cycles, the
first leaving ``ring_out_data`` at most four ``ring_clk`` cycles after the
last byte arrived.

While the core is in reset, a served frame gets status 0x01 at once, and
byte 2 as for status 0x02, and no access is made. An access that is in the crossing when the core reset
arrives also gets status 0x01, and whether it took effect before the reset
is not defined, because the reset returns every register to its reset value
anyway.

Registers
---------

Registers are 8 bits wide and reset with the core.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``CAPABILITY``
     - R
     - ``ELEMENTS``
     - bits 3 to 0: ``ELEMENTS``, bits 7 to 4: 0
   * - 0x01
     - ``CONTROL``
     - W
     - 0x00
     - bit 0 ``LOCK``: writing 1 locks every domain. Reads as 0.
   * - 0x02
     - ``STATUS``
     - R
     - 0x00
     - bit 0 any bit of the 64-bit grant set, bit 1 session open, bit 2 key accepted,
       bit 3 verification running, bit 4 Hash_DRBG instantiated, bit 5 ``fuse_valid``
   * - 0x03
     - ``MOD_LEN``
     - RW
     - 0x30
     - m, the modulus length in 64-bit words (48 for 3,072 bits)
   * - 0x04
     - ``FAIL_COUNT``
     - RW
     - 0x00
     - failed authentications, saturating. Any write clears it.
   * - 0x05
     - ``LAST_STATUS``
     - R
     - 0x00
     - status of the last mailbox response
   * - 0x06
     - ``MUL_CYCLES_LO``
     - R
     - 0x00
     - bits 7 to 0 of the last multiply's cycle count. Reading it captures bits 15 to 8.
   * - 0x07
     - ``MUL_CYCLES_HI``
     - R
     - 0x00
     - bits 15 to 8, as captured by the last read of ``MUL_CYCLES_LO``
   * - 0x08 to 0x0F
     - ``GRANT0`` to ``GRANT7``
     - R
     - 0x00
     - permission byte of domains 0 to 7, as granted

The multiply's cycle count runs from the cycle in which the array starts a
Montgomery multiply to the cycle in which it writes the last word of the
reduced result, both included. The count is updated at the end of every
multiply, so after a verification it holds the 19th.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - lock and a verification
     - the verification is aborted, ``ERR_LOCKED``, no grant
   * - lock and the successful end of a verification in the same core cycle
     - the lock wins, the response is ``ERR_LOCKED``
   * - lock and a forwarded APB access
     - as in the APB filter section
   * - ring write of ``MOD_LEN`` during a session
     - stored at once, used from the next ``LOAD_KEY``
   * - ring write of ``FAIL_COUNT`` and a counted failure in the same core cycle
     - the write wins, the count is 0
   * - ring access and a mailbox message
     - independent, except as listed here
   * - ring read of ``GRANTn`` or ``STATUS`` while grants change
     - returns the value before or after the change, the order is free

Resets
------

Both resets assert asynchronously and are released through a two-flop
synchronizer in their own clock domain. Each must be held low for at least
60 ns (three ``ring_clk`` periods) with both clocks running. This covers the
synchronizers of both domains and the copy of each reset that clears the
crossing on the other side.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Every enable falls at once. The session, the grants, the Hash_DRBG and
       every register return to reset. A mailbox message in progress is dropped,
       and ``mbox_req_ready`` and ``mbox_rsp_valid`` are low. The ring keeps
       forwarding, and answers frames for this node with status 0x01.
   * - ``ring_rst_n`` alone
     - The ring node drops the frame it holds, and ``ring_out_valid`` is low.
       The core keeps its session, grants and registers. An access in the
       crossing is either performed whole or not at all, and never twice.
   * - both
     - as both of the above

After ``core_rst_n`` rises, ``mbox_req_ready`` can rise from the third
rising edge of ``core_clk`` on, and the hash unit asks for 12 TRNG words.
After ``ring_rst_n`` rises, the ring node takes bytes from the third rising
edge of ``ring_clk`` on.

Test mode
---------

While ``test_mode`` is high every enable and ``tapb_psel`` and
``tapb_penable`` are low, both functional reset synchronizers are held in
reset, and the flip-flops take their reset directly from ``core_rst_n`` and
``ring_rst_n``. When ``test_mode`` falls, both synchronizers release a full
reset of their domain, so no state shifted in during test survives into
functional operation. ``scan_en`` has no effect while ``test_mode`` is low.
