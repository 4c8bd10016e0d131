The 150 MHz grade
=================

The grade runs ``core_clk`` at 6.66 ns (150 MHz) at the slow corner in
``func``, with every other figure of the specification unchanged. The port
budgets stay in ns, so each port path has 0.64 ns less inside the block.
The grade is not signed off, and main keeps release 1.3 at 7.30 ns. The
changes of the attempts below are in ``runs/grade_150.patch`` (``git diff``
of the attempts' sources against main, made for this record), which applies
to main. In it the period is set once, as ``period_ns`` of ``core_clk`` in
``design.json``, which the functional SDC, synthesis's ABC target,
``make engine-depth`` and the views read, and ``signoff/dau.toml`` gets a
goal on ``period_ns`` of at most 6.66 ns.

Classes of failing endpoints are counted by ``scripts/timing_classes.tcl``
and ``scripts/timing_classes.py``. The Tcl script times one stage's database
with the flow SDC at the slow corner (placement: ideal clocks and placement
parasitics; global route: propagated clocks and the route guides' parasitics)
and writes the worst path to every failing endpoint. The Python script sorts
them by start and end point into the classes below, and gives for each
class's worst path its logic levels (cells after the start register) and wire
share (net delay over data path delay). The Python script stops with an
error on an empty file and on a path without an end point (both tried), and
on any class it does not know.

Release 1.3's flow at 6.66 ns (run M0)
--------------------------------------

Run M0 is release 1.3's flow (RTL of ``c8c3b84``, flow of ``c1c7459``) with
the period at 6.66 ns in ``constraints/dau_func.sdc`` and in ABC's target,
on eight threads, through global routing. Release
1.3's placement and global route (run R14), timed at 7.30 and at 6.66 ns, are
beside it.

.. list-table:: Failing setup endpoints at placement, slow corner (count, worst slack in ns, levels)
   :header-rows: 1

   * - Class
     - R14 at 7.30 ns
     - M0 at 6.66 ns
   * - column carry (``u_mont/u_acc``)
     - 31, -0.481, 19
     - 29, -0.515, 22
   * - controller flags (``op_flag``, ``reduce``)
     - 3, -0.402, 20
     - 3, -0.627, 24
   * - array controller, other (``product_b0``, ``q_next``)
     - 4, -0.246, 20
     - 15, -0.433, 23
   * - SHA-256 round
     - 2, -0.168, 19
     - 16, -0.582, 23
   * - hash unit, other (V and C write-back)
     - 94, -0.354, 22
     - 160, -0.535, 24
   * - SRAM read and write
     - none
     - 2, -0.160, 7
   * - ports (reset recovery through the test-mode bypass)
     - 5, -0.047, 7
     - 79, -0.158, 7
   * - all
     - 139, WNS -0.481, TNS -32.4
     - 304, WNS -0.627, TNS -56.3

.. list-table:: Failing setup endpoints at global route, slow corner (count, worst slack in ns, levels)
   :header-rows: 1

   * - Class
     - R14 at 7.30 ns
     - R14 timed at 6.66 ns
     - M0 at 6.66 ns
   * - column carry (``u_mont/u_acc``)
     - 22, -0.392, 25
     - 51, -1.032, 25
     - 29, -0.344, 26
   * - controller flags (``op_flag``, ``reduce``)
     - 3, -0.153, 21
     - 3, -0.793, 21
     - 3, -0.231, 26
   * - array controller, other (``product_b0``, ``q_next``)
     - 3, -0.318, 19
     - 21, -0.958, 19
     - 9, -0.396, 20
   * - processing elements (``g_pe[*].u_pe/x``)
     - 1, -0.185, 13
     - 9, -0.825, 13
     - 2, -0.307, 14
   * - SHA-256 round
     - 2, -0.105, 20
     - 24, -0.745, 20
     - 8, -0.367, 23
   * - hash unit, other (V and C write-back)
     - 65, -0.178, 24
     - 261, -0.818, 24
     - 35, -0.237, 19
   * - ports (reset recovery through the test-mode bypass)
     - none
     - 227, -0.399, 6
     - 11, -0.147, 7
   * - clock-gate enables (``mbox_rsp_ready`` to the response gate)
     - none
     - 2, -0.615, 3
     - none
   * - all
     - 96, WNS -0.392, TNS -11.5
     - 598, WNS -1.032, TNS -184.5
     - 97, WNS -0.396, TNS -13.2

Every class is logic. The worst path of each has 19 to 26 cells, and wire
delay is at most 1% of its data path (7% on the reset paths). The placement
estimate loses about 1.4 ns against the same netlist buffered without wires,
which is the load of the wires on the cells and the repair buffers, not
wire delay.

Release 1.3's classes are confirmed, with two corrections. The column-carry
endpoints at global route are the compressor (``g_pe[*].u_pe/x`` to
``u_acc/sum``), not the carry loop: the loop (``first_p[6]`` to
``u_acc/carry``) fails only at placement. The ports class is the test-mode
reset bypass (``core_rst_n`` through the ``u_clkrst`` mux to the registers'
``RESET_B``), which the flow SDC times on ``core_clk`` because it leaves
``test_mode`` free; sign-off times it only in ``shift`` (40 ns). No SRAM
path, scan-shift path or root clock-gate enable from the sequencer fails
at global route.

Synthesis at the 6.66 ns ABC target gave a netlist identical to release
1.3's, apart from source paths (33,522 logic cells, 684,900 um2, 52.80% of
the outline), so the gain of M0 over release 1.3's netlist timed at 6.66 ns
(WNS -1.032 to -0.396 ns at global route) is the flow's repair at the
tighter period. M0 reaches global route with no overflow and the same WNS
and endpoint count as release 1.3 at 7.30 ns (-0.396 against -0.392 ns,
97 against 96), from which release 1.3 closed by the ECO stage to
+0.133 ns.

A synthesis with ABC's target at 5.00 ns (run S5, the same RTL) wrote a
netlist identical to M0's, so the mapping does not follow the target here,
and the grade has to come from the RTL, the floorplan and the repair steps.

Run M0 was then routed and passed through the ECO stage on eight threads
(``make eco``). Detailed routing ended with no violation, and the ECO stage
entered on sign-off's extraction of the routed design at -0.271 ns of setup
(TNS -7.74 ns) and -0.025 ns of hold, against release 1.3's -0.329 ns and
+0.015 ns at 7.30 ns. After the ECO stage, sign-off (``signoff run --only
parasitics,slack,clocks,electrical`` on M0's final database, run M0-so)
passed all four checks with +0.003 ns of setup at the slow corner, on the
column-carry loop (``u_mont/first_p[6]`` to ``u_mont/u_acc/carry[11]``),
and +0.019 ns of hold. Release 1.3's RTL therefore meets setup at 6.66 ns
in these checks with no margin, and misses the grade's +0.03 ns of hold.
The other checks of sign-off were not run on M0.

Attempt A1: structure written into the RTL
------------------------------------------

The classes are logic, so the fix is in the RTL, class by class, with no
cycle added and no exception:

* Column carry (``rtl/dau_mont_acc.sv``, ``rtl/dau_mont_pe.sv``). The element sums and the accumulator's
  compressor are carry-save layers with one Kogge-Stone adder. In the loop
  stage, the low carry-out comes from a prefix network on the registered sum
  and carry, the ``first`` clear is one AND on the carry, and the all-ones
  test of the upper bits is formed from the registered sum beside it, so the
  carry-out only drives the final select. The loop stays one cycle, with no
  gate inside it.
* Controller flags (``rtl/dau_mont.sv``). The 64-bit subtract forms generate and
  propagate from the registered operands and takes ``borrow_in`` after its
  last level, so ``borrow``, ``reduce`` and ``op_flag`` are two gates after
  it.
* ``product_b0`` and ``q_next`` (``rtl/dau_mont.sv``) are held in carry-save form
  and added where they are used. The write data is selected by the
  registered ``host_ready``. That is exact only while no array write is
  pending with a host request ready, which the patch's unit bench checks
  in every cycle (it was seen to fail with ``host_ready`` forced high);
  no proof of it was run.
* Hash write-back (``rtl/dau_hash.sv``). The V update's V and C operands are loaded
  one cycle ahead into gated registers, which takes the read positions'
  fanout and the 14-word read mux out of the add.
* SHA-256 round (``rtl/dau_add32.sv``). The round adder is a Sklansky tree built from
  kept halves, so that ABC maps one combining level at a time. Written flat
  in one module, Sklansky, Kogge-Stone and Han-Carlson trees all came back
  at 2.6 to 3.0 ns; the kept halves give 2.05 ns. ``make engine-depth``
  reads the round sum, e and a at 3.28, 3.04 and 3.17 ns (release 1.3:
  4.49, 4.24 and 4.41 ns).

Each change was judged on its own at placement in a build of its own
before the three were merged. Placement alone moved the untouched classes
by up to 0.3 ns between those builds, so only the merged run A1 (eight
threads) is compared here. The unit benches (``make unit``) and sign-off's
``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` checks passed
on A1's RTL with every cycle count unchanged (``mul3072`` 12,405 cycles,
``verify3072`` 236,010); the same two mutants survive as in release 1.3
(drawn as 8 and 14). The hash unit bench checks the V update's early
operands in every write cycle, and a copy that read them from the old
position failed it.

.. list-table:: Run A1 against run M0 at 6.66 ns, slow corner
   :header-rows: 1

   * - Figure
     - M0
     - A1
   * - logic cells, flops (synthesis)
     - 33,522, 5,454
     - 33,650, 5,536
   * - utilization of the outline, density
     - 52.80%, 44.26%
     - 53.18%, 44.71%
   * - placement: WNS, TNS (ns), failing endpoints
     - -0.627, -56.3, 304
     - -1.289, -5.59, 29
   * - global route: WNS, TNS (ns), failing endpoints
     - -0.396, -13.2, 97
     - -0.349, -2.24, 17
   * - global route overflow
     - 0
     - 0

At placement, A1's worst endpoint is a 16-bit compare in the sequencer
(``read_returned`` to ``mismatch``), which the tree stage's repair mends;
at global route it is the processing element's own sum (``ab_t`` to
``x``, 11 endpoints, -0.349 ns), then the array's write data (``wdata``,
2 endpoints, -0.124 ns), ``op_flag`` (-0.049 ns) and one sequencer
clock-gate enable (-0.012 ns). Every other class passes.

Run A1 was routed and passed through the ECO stage on eight threads
(``make eco``), with no routing violation. The ECO stage entered at
-0.606 ns (TNS -6.81 ns, 62 endpoints; hold -0.067 ns, 2 endpoints), on the
sequencer's ``mismatch`` register, which its register skew mended with six
buffers. It changed fewer cells than release 1.3's ECO stage and run M0's,
and it ended with its own estimate at +0.017 ns of setup and +0.051 ns of
hold (``scripts/eco_report.tcl``):

.. list-table:: ECO stage, release 1.3 against runs M0 and A1
   :header-rows: 1

   * - Figure
     - Release 1.3 (run V13, 7.30 ns)
     - M0 (6.66 ns)
     - A1 (6.66 ns)
   * - setup at entry (ns), TNS (ns), endpoints
     - -0.329, -3.80, 47
     - -0.271, -7.74, 75
     - -0.606, -6.81, 62
   * - hold at entry (ns), endpoints
     - +0.015, 0
     - -0.025, 2
     - -0.067, 2
   * - cells added, resized
     - 187, 26
     - 342, 208
     - 314, 35
   * - sign-off setup (slow) / hold (fast), ns
     - +0.133 / +0.038
     - +0.003 / +0.019
     - -0.104 / +0.036

Sign-off on A1's final database (``signoff run --only
parasitics,slack,clocks,electrical``, run A1-so) passed ``parasitics``,
``clocks`` and ``electrical`` and failed ``slack`` on two endpoints, both
from the ``trng_valid`` input to the clock gates of C words 10 and 13
(-0.104 and -0.005 ns). The next paths are inputs too (``fuse_device_id``
to ``mbox_rsp_data``, +0.039 ns). Hold was +0.036 ns at the fast corner.

The ECO stage read the ``trng_valid`` path at +0.017 ns at its entry and
at its end, and sign-off at -0.160 ns on the same layout with the flow SDC.
The difference is the port budget's reference. The SDC counts every input
and output delay from the register whose clock arrival is nearest the mean
(``at_mean_arrival``), picked when the SDC is read. The ECO stage read it
once, before its port-branch and skew passes moved clock arrivals, so it
kept counting from 2.257 ns where the final layout's reference arrives at
2.423 ns. Every input path then lost 0.166 ns that the stage did not see.
The path itself is a weak ``o21ai_1`` driving 103 fF to the clock gate of
C word 10, which the tree script placed at its registers, 380 um from the
enable logic: the gate's setup grows with that slew to 0.49 ns.

A clean ``make signoff`` of A1's sources (run R15) was started beside A1's
routing and stopped in its final report stage, once A1's sign-off check had
failed. Its tree database was byte-identical to A1's, and its global-route
database wrote the same DEF and route guides.

Attempt A2: port budgets counted again in the ECO stage
-------------------------------------------------------

``flow/eco.tcl`` now reads the SDC again after its skew passes and after
each round's register skew, then the parasitics (a load that the SDC sets
after them is otherwise timed wrongly) and its estimates of the changed
nets, so that the port budgets count from the reference that the moved
clocks give. Run A2 is that ECO stage on A1's routed design (a copy of its
flow results, eight threads); the stages before it are A1's.

The stage now read the ``trng_valid`` path as sign-off does: -0.097 ns
after its register skew, against -0.103 ns at sign-off (run A2-so). Its
five repair rounds left the path unchanged. Whether ``repair_timing``
takes a clock-gating check as an endpoint at all was not looked up; it
changed no cell on this one. Sign-off passed ``parasitics``,
``clocks`` and ``electrical`` and failed ``slack`` on the same two
endpoints (-0.103 and -0.005 ns), with hold at +0.033 ns. The stage added
307 cells and resized 53.

Attempt A3: the clock-gate enables driven
-----------------------------------------

Since repair left the gate enables alone, after its rounds the ECO stage
now looks at the enable of every clock gate whose setup is below
its target (0.08 ns) and puts a ``buf_8`` beside the enable's driver, which
then drives the long net to the gate. Run A3 is the ECO stage of A2 with
this step, on A1's routed design again (eight threads); the patch's
``flow/eco.tcl`` is the one that A3 ran, with one comment reworded since. It drove the
enables of the gates of C words 10 and 13, and ended with its own estimate
at +0.081 ns of setup and +0.051 ns of hold.

Sign-off on A3's final database (``signoff run --only
parasitics,slack,clocks,electrical,antenna``, run A3-so) passed all five
checks:

.. list-table:: Sign-off's timing at 6.66 ns, runs A1 to A3 (slow corner setup, fast corner hold)
   :header-rows: 1

   * - Figure
     - A1
     - A2
     - A3
   * - setup (ns)
     - -0.104
     - -0.103
     - +0.091
   * - hold (ns)
     - +0.036
     - +0.033
     - +0.033
   * - ECO stage: entry setup (ns), cells added, resized
     - -0.606, 314, 35
     - -0.606, 307, 53
     - -0.606, 309, 53

A3 meets the grade's setup, with +0.091 ns against the aim of +0.05 ns,
and the grade's hold of at least +0.03 ns, in these five checks. It misses the two aims for
the ECO stage: the routed design enters at -0.606 ns (aim -0.15 ns, on the
sequencer's 16-bit ``mismatch`` compare, which the stage's register skew
mends), and the stage adds 309 cells and resizes 53, against release 1.3's
187 and 26.

A whole ``signoff run`` on A3's databases (run A3-full, from the trial's
sources with the period at 6.66 ns, started at 19:37) had passed, by
20:55, ``lock``, ``design``, ``size``, ``structure``, ``crossings``,
``antenna``, ``placement``, ``equiv``, ``parasitics``, ``electrical``,
``slack``, ``corners``, ``grid``, ``constrained``, ``clocks``,
``exceptions``, ``sdc``, ``routing``, ``lvs``, ``coverage``, ``macros``,
``power``, ``bench``, ``ir``, ``gatesim``, ``rtl`` and ``mutants``.
``rebuilt`` failed at once, since no views were built for A3, and ``drc``,
``levels``, ``goals`` and ``faults`` had not ended when this record was
written. The project's own power ratios and flop-gating count were not run
on A3.

Where the grade stands
----------------------

The grade is not signed off. A3 is a trial: its ECO stage ran on a copy of
A1's routed design, its views were not built, and no ``make signoff`` of a
commit holding ``runs/grade_150.patch`` has been run. To release the grade,
apply the patch, build the views from a run of that commit, commit them,
and run ``make signoff`` from a clean checkout, then ``--record`` and
``--release``. Two aims of the grade stay open whatever that run gives: the
routed design's entry into the ECO stage (the ``mismatch`` compare, and the
processing elements' sum at -0.349 ns at global route) and the ECO stage's
count of changed cells.
