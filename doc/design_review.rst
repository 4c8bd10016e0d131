Design review
=============

The plan in :doc:`specification` was reviewed before any design work by
working concrete cases through it and recomputing its budgets. Findings R1
to R9 came from that review and P1 to P6 from a second reading of the plan
against :doc:`interface`. Each fix is already part of the specification.
The last column names the test or run that covers the finding, and the
results measured so far follow the table. P7, P8 and P12 to P15 were found by the runs.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - With the elements skewed by one cycle, the carry out of element 3 for a
       word arrives three cycles after element 0 needs it. A row advances one
       digit a cycle and a 3,072-bit multiply takes about 36,900 cycles
       against 9,700.
     - No skew. Each element forms x_k = t + a b + q n one stage early, the
       four sums are compressed into one value of about 82 bits, and the loop
       adds the 18-bit carry with carry select over the upper bits. The
       accumulator slices sit together at the band centre.
     - Bench run ``workload`` (``FIGURE mul3072_cycles`` within the scaled
       limit, bit-exact). Placed timing of the carry loop at the slow corner
       in ``runs/``.
   * - R2
     - serious
     - The macro stack left a band of 389 x 784 um (305,000 um^2) for 255,000
       to 294,000 um^2 of array cells, over 84% before registers and buses.
     - Full-width band between ``u_mem_t0`` and ``u_mem_t1``, 30 um wrapper
       channels and strips, west and east logic at the band ends. As a fallback,
       ``u_mem_s`` and ``u_mem_r2`` are turned into the corners.
     - Band density and global-route overflow of the first placed run, with
       the layout picture, in ``runs/``. The floorplan check in CI.
   * - R3
     - serious
     - A tester shifts in a grant state and lowers ``test_mode``, or shifts
       with ``scan_en`` high and ``test_mode`` low. The enables rise with no
       signature.
     - Reset synchronizers held asserted in test mode, flop resets follow
       the pins, a falling ``test_mode`` releases a full reset, ``scan_en``
       used only under ``test_mode``, enables forced low.
     - Bench run ``testmode``. The scan shift simulation that shifts in a
       grant state.
   * - R4
     - serious
     - Ring node and APB filter behind root gates with registered enables. A
       ring byte that finds the gate closed is lost, and the first APB
       access after sleep takes 4 added cycles.
     - Input stages ungated or on leaf gates enabled in the same cycle, which
       wake their unit.
     - Bench runs ``idle`` and ``apb`` (first frame and first access after
       idle).
   * - R5
     - serious
     - A toggle handshake spans two independent resets. A core reset alone
       loses or replays an access, and a ring reset alone invents one.
     - Four-phase handshake idle at zero, handshake flops reset by either
       domain's synchronized reset, "core in reset" answer, minimum reset
       length of 3 ring cycles.
     - Bench run ``resets`` (two seeds).
   * - R6
     - minor
     - A ring lock that passes the handshake and the register write takes 4
       or 5 core cycles.
     - Lock time counted in the clock of its path. The ring lock has a
       synchronizer of its own and clears the permission registers directly
       within 3 ring cycles.
     - Bench run ``locks``.
   * - R7
     - minor
     - Multiply 1 wrote S R only into ``u_mem_s``, but multiply 2 squares
       ``u_mem_x``.
     - The final pass of multiply 1 writes both memories.
     - Bench run ``sessions`` (1,024 to 3,008 bits) and run ``workload``
       (3,072 bits) against the model. The array's unit bench.
   * - R8
     - minor
     - The unit table left out about 1,200 tie cells and undercounted the
       hash unit, so the total is nearer 32,000 than 29,000.
     - Hash unit budgeted at 8,000 cells and wrappers at 1,800. The compared
       count is ``logic_cells``, and the first synthesis sets ``ELEMENTS`` to 3
       or 4, whichever is nearer 29,000.
     - Cell count of the first synthesis by unit and per element in
       ``runs/``.
   * - R9
     - minor
     - A core sized at 1.5:1 and inset by 20 um gives a die of 1.48:1.
     - Die at 1.5:1, core is the die less 20 um on each side.
     - The floorplan check (aspect ratio and utilization).
   * - P1
     - serious
     - ``MOD_LEN`` changed over the ring after the key check makes the array
       use a truncated modulus, which an attacker can factor.
     - ``MOD_LEN`` is copied into the session at ``LOAD_KEY`` and only that
       copy is used.
     - Bench run ``errors`` (``MOD_LEN`` changed after ``LOAD_KEY``).
   * - P2
     - serious
     - In test mode the target APB outputs stay live, so scan can drive
       accesses into locked domains.
     - ``tapb_psel`` and ``tapb_penable`` forced low in test mode and until the
       functional reset after it has ended.
     - Bench runs ``testmode`` and ``apb``. The scan shift simulation.
   * - P3
     - serious
     - Leaving test mode can pulse the enables high with scanned-in values,
       because the output mask opens before the permission flops clear.
     - The mask also uses the core reset synchronizer's output taken ahead of
       the test reset multiplexer.
     - The mask in the RTL, the scan shift simulation on the netlist, bench
       run ``testmode``.
   * - P4
     - serious
     - A ring reset during a register write can store a corrupted value in the
       core, because the payload flops are reset while they capture.
     - Crossing payload flops have no reset. The other domain's reset is
       applied synchronously to the handshake flops and held until request
       and acknowledge are low.
     - Bench run ``resets`` (reset in every cycle of a crossing). The
       crossing's unit bench.
   * - P5
     - minor
     - The outcome of a lock during a forwarded APB access was undefined.
     - A started target transfer is held until ``tapb_pready`` and the
       debugger gets ``PSLVERR`` and zero data. An approved access that has
       not started is cancelled. Only a lock does this: a new grant that
       removes the permission of a forwarded access leaves its answer to the
       target.
     - Bench run ``apb``. The filter's unit bench (``tests/unit/ctrl``,
       ``apb_tb``): a lock in each cycle from forwarding to ``tapb_pready``,
       a lock followed by a new grant, and a narrower grant without a lock
       in each of those cycles. The top-level smoke test
       (``tests/unit/top``): a forwarded read and a forwarded write held on
       ``tapb_*`` across a ``SIGNATURE`` that removes their permission.
   * - P6
     - serious
     - With the filter's second stage on the root gate, the first APB access
       after idle takes 4 added cycles.
     - The second stage and the filter control sit on leaf gates enabled by
       the captured select.
     - Bench runs ``apb`` and ``idle`` (latency from idle).
   * - P7
     - serious
     - The stack blocks Metal1 to Metal4 over its whole width, and Metal5,
       the only layer allowed over the macros, runs horizontally. The buses of
       ``u_mem_s``, ``u_mem_n``, ``u_mem_x`` and ``u_mem_r2`` therefore have
       no vertical path to the band and must run along 30 um channels to the
       stack ends, which hold too few horizontal tracks.
     - Fixed in the flow. Region fences had not kept band cells out of the
       channels, and 626 nets ran from a channel to a pin inside the stack's
       columns, with no legal path in their bounding box. Each outer
       wrapper's cells are now placed by their SRAM pins, the rest of the
       channel is filled with fixed filler cells, and every net that leaves a
       channel is split by a buffer beyond the nearer stack end
       (``flow/stack_nets.tcl``). The memory latency is unchanged.
     - Global route of runs e3-f, e3-h and e3-k: no overflow after one to
       four extra iterations (``runs/channels.rst``). Earlier attempts in
       ``runs/global_route.rst`` and ``runs/grt_columns.rst``.
   * - P8
     - minor
     - The hash unit holds about 2,550 flops (V and C, the schedule, the
       working variables, the chaining value and the nonce), so it cannot fit
       the 8,000 cells planned for it.
     - Accepted. The block's count is compared as ``logic_cells`` against
       the specification's ceiling, and three elements keep it nearest the
       planned 29,000.
     - First synthesis and later counts in ``runs/synth_first.rst``.
   * - P9
     - serious
     - While hashing alone the standard cells drew 46.92% of full load
       against 40% (run e3-k): the sequencer's root gate stayed open while
       it waited for the hash, the SRAM read-data registers loaded during the
       key writes, event registers sat on root clocks, and the tree was all
       ``buf_8`` with 145 balancing buffers.
     - Sequencer wait gating with the done pulse held on the trunk clock,
       read-data and event-register leaf gates, a clock buffer at each pin
       and a ``buf_2``/``buf_4`` tree (:doc:`specification`, clock gating).
       From release 1.3 the SHA-256 engine runs two rounds every three core
       cycles (``dbe5f04``), so its round gates open at two thirds of the
       rate; each round stays a one-cycle path, with no timing exception.
     - Power checks of run B, ``runs/power.rst``; ``scripts/power_ratio.py``
       in ``make signoff``; the round-gate assertion of the hash unit bench
       (:doc:`testbench`, hash unit bench) and ``runs/hash_pace.rst`` for
       the latencies.
   * - P10
     - minor
     - The flow's placement estimate read 0.44 ns better than sign-off on
       the same layout, so the tree and its repair aimed at a figure that
       sign-off does not read.
     - Wire values fitted to sign-off's extraction (``flow/layer_rc.tcl``),
       used by the ECO stage and the reports. In every stage they gave a
       worse tree stage (run C), so placement and the tree keep the
       platform's values.
     - ``runs/parasitics.rst``, runs B and C.
   * - P11
     - serious
     - Run B's sign-off missed setup, hold, port skew and clock and SRAM
       input slew, each on a net that the ECO stage had made or moved: with
       sign-off's SPEF loaded, new nets had no wire.
     - The ECO stage gives every net whose pins it changed a spanning-tree
       wire at each corner, with its load pins and its extracted detour
       (``834cf96``: the pi models had carried the wire alone), repairs by
       sizing and buffering only in up to five rounds (``343b213``), holds
       unchanged cells during legalisation, skews single registers that
       sizing leaves short (``728c004``), centres port-register branches,
       sizes up slow clock drivers and moves far hold cells to their loads
       (``flow/eco.tcl``, ``flow/useful_skew.tcl``).
     - ``runs/eco_stage.rst``, trials on run B's and run D's routed designs;
       runs F and H (``runs/signoff_F.rst``, ``runs/signoff_H.rst``).
   * - P12
     - serious
     - The tree builder's ``core_clk`` tree reached a mean register
       insertion of 4.22 ns at the slow corner (run H) against the chip's
       aim of about 2.5 ns: it balanced every gated branch to the deepest
       with 214 delay buffers, which drew 1.34 mW of the hash window, and
       the 5% derates on that insertion took margin from every path.
     - A tree designed from the floorplan (``flow/clock_tree.tcl``): a
       ``buf_16`` trunk from the pin to the band's centre, a balanced
       spine, gates at their loads with a driver each, register trees
       built by grouping eight at a time, balance by the depth of each
       branch. The tree builder builds ``ring_clk`` only.
     - ``runs/clock_tree.rst`` (trials T-a to T-g at the tree stage), runs
       T1, T2, R12 and R13 (``runs/signoff_T1.rst``, ``runs/signoff_T2.rst``,
       ``runs/signoff_R12.rst``, ``runs/signoff_R13.rst``).
   * - P13
     - serious
     - The SHA-256 engine's round paths came out of synthesis between 5.0
       and 7.5 ns at the slow corner before wiring, with the same RTL in the
       engine and an edit elsewhere, or with a small edit in the engine
       itself. The round is a one-cycle path at 7.3 ns, and the deep
       mappings read -0.70 ns before the ECO stage (trial A2) and entered
       the tree stage's repair at -1.93 ns (a trial of ``dbe5f04``).
     - Each of the round's five carry-propagate adds is a ``dau_add32``
       module, which synthesis keeps (``c8c3b84``), and Yosys's name
       counter starts at a fixed ten-digit value (``flow/config.mk``).
       ``make engine-depth`` reports the engine's cells and deepest round
       paths after synthesis.
     - ``runs/synth_order.rst`` (runs ``K-*``), run V13 and the release run.
   * - P14
     - serious
     - Timed at 6.66 ns (a 150 MHz grade), release 1.3's global-route
       database reads -1.03 ns. Synthesis maps each kept module on its own,
       as if its inputs arrived at the clock edge, so wide adds come out as
       chains (the round adder 3.9 ns in 15 levels), and ABC's target does
       not change the mapping (7.30, 6.66 and 5.00 ns gave one netlist).
       Inputs keep 2.6 ns of the period into clock-gate enables whose gates
       sit at their registers.
     - Release 1.4. The RTL takes the structure (carry-save layers and
       prefix adders in the array, the V update's operands a cycle ahead,
       the round adder as a Sklansky tree of kept halves; ``1d807f1``,
       ``6d2882c``, ``924342c``), the ECO stage counts the port budgets
       again after it moves clocks, drives short clock-gate enables and
       repairs hold to 0.07 ns. Inputs into gate enables, the element sum
       and the sequencer's compare are fixed at their causes in run M1,
       which is not in a release.
     - Run R17 (release 1.4, ``runs/signoff_R17.rst``); ``runs/grade_150.rst``
       (runs M0, S5, A1 to A3, R16, M1, M2).
   * - P15
     - moderate
     - The 150 MHz array controller selects its write data by the
       registered ``host_ready`` (``1d807f1``), since ``host_valid`` arrives
       late. In a cycle with ``host_ready`` high and a T word or a result
       word due, the array would write the host's word.
     - The controller holds ``host_ready`` only in ``IDLE``, leaves
       ``FINISH`` only after the last result word, and clears its write
       pipelines on an abort (:doc:`specification`, Montgomery array). An
       assertion in ``dau_mont`` stops every RTL simulation in such a cycle
       (``ebde835``).
     - ``make prove`` (k-induction of ``dau_mont`` at four and three
       elements, :doc:`testbench`), and every RTL simulation: the unit
       benches, the smoke test, sign-off's ``bench``, ``coverage`` and
       ``mutants``. A scratch copy with ``host_ready`` forced high failed
       sign-off's bench on the assertion.

Results so far
--------------

.. list-table::
   :header-rows: 1
   :widths: 8 60 32

   * - No.
     - Measured
     - Source
   * - R1
     - ``FIGURE mul3072_cycles 12405`` at three elements (product 37,215
       against 38,800), results bit-exact. The carry loop has slack at three
       elements with the speed script after placement.
     - bench ``workload``, ``runs/place_speed_script.rst``
   * - R2
     - Band density 55.7% at placement (run e3-a). Global routing of runs
       e3-h and e3-k ends with no overflow (see P7).
     - ``runs/place_first.rst``, ``runs/channels.rst``
   * - R3, P2, P3
     - ``testmode`` passes. The scan shift simulation on the final netlist
       of run e3-k (after the ECO stage) flushes all nine chains and sees no
       enable, ``tapb_psel`` or ``tapb_penable`` rise after a grant state is
       shifted in.
     - bench ``testmode``, ``scripts/run_scan_sim.sh``
   * - R4, P6
     - The first ring frame after idle is forwarded, and the APB filter adds
       3 cycles, from idle as well (``apb_added_cycles 3``).
     - bench ``idle`` and ``apb``
   * - R5, P4
     - Both reset runs pass. The ring unit bench sweeps each reset alone and
       both together over a register write (125 trials each) with no lost,
       repeated, invented or corrupted access.
     - bench ``resets``, ``tests/unit/ctrl/run.sh``
   * - R6
     - Enables low 1 core cycle after a ``LOCK`` header, 2 ring cycles after
       a ring lock, at once for ``test_mode`` and the core reset.
     - bench ``locks``
   * - R7
     - Sessions at 1,024, 1,088, 2,048 and 3,008 bits and the 3,072-bit
       workload pass against the model. The array's unit bench runs the
       19-multiply chain at three and four elements.
     - bench ``sessions`` and ``workload``, ``tests/unit/mont/run.sh``
   * - R8
     - 41,374 logic cells at four elements (3,914 per element), so
       ``ELEMENTS`` is 3. The synthesis of run e3-k counts 34,240.
     - ``runs/synth_first.rst``
   * - R9
     - Die 1,729.44 x 1,152.90 um (1.5001:1), core utilization 53.11% at
       synthesis (run e3-k).
     - ``scripts/check_floorplan.tcl``
   * - P1
     - A ``MOD_LEN`` write after ``LOAD_KEY`` leaves the session's length
       unchanged.
     - bench ``errors``
   * - P5
     - An access held by the target across a lock ends with ``PSLVERR`` and
       zero data.
     - bench ``apb``

   * - P9
     - Hashing at 43.29% of full load and idle at 3.82% on run H's final
       database (43.38% and 3.89% in run B, 46.92% and 4.40% in run e3-k).
       The tree draws 8.15, 1.15 and 4.68 mW in the workload, idle and hash
       windows (run e3-k: 12.96, 1.66 and 7.96). With the designed tree
       (P12), release 1.1 (run R12) reads 40.91% and 2.81% on its final
       database, the tree 2.97 mW of the hash window. Still a miss, pending.
       Two RTL trials, measured before the ECO stage against 40.78% for
       release 1.1 there: control registers on leaf gates (A2) 40.37%,
       working variables in place (A3) 41.95%; neither merged. Release 1.2
       (run R13) reads 40.90% and 2.81%. Trial A2b (A2 with ``position``
       gated) reads 40.14% before the ECO stage, on a die that the flow
       sized below the frozen outline. A probe of cell downsizing on
       release 1.1's final database raised the share from 41.34% to 41.58%
       on its own estimate.
     - ``runs/power.rst``, ``doc/power.rst``, ``runs/signoff_R12.rst``,
       ``runs/signoff_R13.rst``
   * - P10
     - The fitted values read within 8 ps of sign-off at placement on run
       e3-k's layout. Run C, with them in every stage, reached -0.67 ns
       after its tree against run B's -0.40 ns.
     - ``runs/parasitics.rst``
   * - P11
     - On run B's routed design the second trial of the new ECO stage
       passed hold (+0.003 ns), port skew and clock-pin slew at sign-off,
       and left setup at -0.371 ns and one SRAM input at 0.880 ns of slew.
       In run D, the first full run with the stage, port skew, clock-pin
       slew and electrical pass, and setup -0.358 ns, hold -0.023 ns and one
       antenna net stay open. The stage's own view of run D was rebuilt and
       read +0.166 ns where sign-off read -0.358 ns, because its pi models
       left out the load pins; with them it reads -0.344 ns. Run F (clean
       ``make signoff`` of ``343b213``) passes hold (+0.008 ns), clocks,
       electrical and antenna, and misses setup by 0.148 ns in the hash
       schedule. The trial of ``728c004`` on the same routed design passes
       setup (+0.040 ns) and hold (+0.008 ns), and run H (clean ``make
       signoff`` of ``9310043``, with the stage of ``728c004``) built the
       same database and read the same figures at sign-off.
     - ``runs/eco_stage.rst``, ``runs/signoff_F.rst``, ``runs/signoff_H.rst``
   * - P12
     - ``core_clk`` mean register insertion 2.18 ns at the slow corner on
       release 1.1's final database (run R12; run H 4.22 ns), SRAM clock
       pins 0.28 to 0.58 ns ahead of the mean; no balancing delay buffer.
       The ECO stage meets 39 setup endpoints at entry against run H's 132.
       Release 1.1 signs off at +0.032 ns setup and +0.027 ns hold (release
       1.0: +0.040 and +0.008 ns); trial T2L, the leaf clock driver of
       ``e[31]`` one size down, reads +0.067 ns setup on run T2's routed
       design. It is in the ECO stage from ``3fc1443``, and release 1.2
       (run R13, clean ``make signoff`` of ``589a3b1``) signs off at
       +0.067 ns setup and +0.028 ns hold with the same tree.
     - ``runs/clock_tree.rst``, ``runs/eco_stage.rst``,
       ``runs/signoff_R12.rst``, ``runs/signoff_R13.rst``

All bench figures are from the sign-off bench check of this commit's RTL.
