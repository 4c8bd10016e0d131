The 150 MHz grade
=================

The grade runs ``core_clk`` at 6.66 ns (150 MHz) at the slow corner in
``func``, with every other figure of the specification unchanged. The port
budgets stay in ns, so each port path has 0.64 ns less inside the block.
The grade is not signed off. Main holds it since commit ``c14c1e6``, with
views from run R16 (below), and release 1.3 at 7.30 ns is built from commit
``c1c7459``. The changes of attempts A1 to A3 are also kept in
``runs/grade_150.patch`` (``git diff`` of the attempts' sources against
``7bb8771``, made for this record). The period is set once, as
``period_ns`` of ``core_clk`` in ``design.json``, which the functional SDC,
synthesis's ABC target, ``make engine-depth`` and the views read, and
``signoff/dau.toml`` has a goal on ``period_ns`` of at most 6.66 ns.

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

The element sum through kept adder modules (run PE1)
----------------------------------------------------

At A1's global route the processing elements' own sum (``ab_t`` to ``x``)
failed on 11 endpoints at -0.349 ns, against M0's 2 at -0.307 ns. Timed
stage by stage on both global-route databases (propagated clocks, route
guides' parasitics), the worst paths are (A1 first, then M0)::

                                2.126    2.126   clock network delay (propagated)
         6    0.031    0.210    0.489    2.615 ^ u_mont/g_pe[0].u_pe/ab_t[14]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                       0.428    0.003    8.423 ^ u_mont/g_pe[0].u_pe/x[32]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                1.956    8.616   clock network delay (propagated)
                                        -0.349   slack (VIOLATED)

                                2.100    2.100   clock network delay (propagated)
         7    0.041    0.272    0.520    2.620 ^ u_mont/g_pe[1].u_pe/ab_t[48]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                       0.482    0.013    8.091 ^ u_mont/g_pe[1].u_pe/x[32]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                1.687    8.347   clock network delay (propagated)
                                        -0.307   slack (VIOLATED)

The register's clock-to-output is the same in both (0.49 and 0.52 ns), and
wire delay is below 0.05 ns. A1's data path is 0.34 ns longer (5.81 ns
against 5.47 ns): 17 logic cells and 4 placement buffers (1.06 ns), against
14 cells and one buffer (0.47 ns). M0's path lost 0.29 ns to skew (its
capture clock 0.41 ns earlier, 0.13 ns of it given back as reconvergence
pessimism), A1's 0.04 ns, which hides most of the difference in the slack.

The synthesized netlists, timed in OpenSTA at the slow corner with no
wires, show the same gap before placement. The deepest ``x`` path is
4.222 ns in every A1 element (18 cells and 5 of ABC's buffers), against
3.556 to 3.863 ns in M0's. Neither keeps a prefix tree. After the
compressor's first XOR, A1's path is a chain of and-or cells (``nor3``,
``a221oi``, ``nor4``, ``o21ai``, ``a21oi``, ``a22oi`` ...) that adds one
group per cell, so ABC had turned the 4:2 compressor and the Kogge-Stone
add, written flat in one module, into a carry chain. The same element
synthesized alone with the flow's settings came out at 3.44 ns, so the
flat form also maps differently with the design around it. The cause is
the mapping of the flat adder, and neither the placement nor the
accumulator.

The element now sends the low 32 bits of the compressor's two rows through
``dau_add32``, the Sklansky tree of kept halves that the SHA-256 round
uses, and forms bit 32 from the rows' top bits and the adder's carry out.
The compressor, the registers (232 per element), the stages and every
result are unchanged. The new sum was proved equal to A1's form and to
release 1.3's four-operand add for every value of ``ab_t`` and ``qn``
(Yosys ``sat`` on miters, outside the repository); the same
proof failed on a copy that left the carry out of bit 32, and the
Montgomery unit bench failed on that copy too.

Run PE1 is this RTL on two threads, from synthesis through global route,
timed as above:

.. list-table:: Run PE1 against run A1 at 6.66 ns, slow corner
   :header-rows: 1

   * - Figure
     - A1
     - PE1
   * - ``x``, deepest path in the synthesized netlist (ns), cells
     - 4.222, 18 and 5 buffers
     - 2.560, 10 and 2 buffers
   * - products (``ab_t``, ``qn``), synthesized netlist (ns)
     - 3.205
     - 2.908
   * - logic cells, flops (synthesis)
     - 33,650, 5,536
     - 33,134, 5,536
   * - utilization of the outline
     - 53.18%
     - 53.06%
   * - placement: ``x`` worst slack (ns), failing endpoints
     - -0.526, 10
     - +0.912, 0
   * - placement: WNS, TNS (ns), failing endpoints
     - -1.289, -5.59, 29
     - -0.517, -2.43, 20
   * - global route: ``x`` worst slack (ns), failing endpoints
     - -0.349, 11
     - +0.709, 0
   * - global route: WNS, TNS (ns), failing endpoints
     - -0.349, -2.24, 17
     - -0.220, -2.94, 35
   * - global route overflow
     - 0
     - 0

The element's class is gone at both stages, and the accumulator's column
carry (``x`` to ``u_acc/sum``) passes at placement as well (+0.402 ns, A1
-0.309 ns). Other classes moved with the placement. At placement the
worst is ``op_flag`` (-0.517 ns, A1 -0.080 ns), and at global route the
hash unit's V and C write-back fails on 32 endpoints (-0.220 ns), which A1
passed. The hash unit's netlist is identical to A1's and ``op_flag``'s
deepest path is shallower after synthesis (3.408 ns, A1 3.551 ns), so
both are placement, not logic. A1 was placed on eight threads and PE1 on
two. The array controller and the engine's top module also mapped
differently with their RTL unchanged: ``make engine-depth`` reads 3.290,
3.066 and 3.229 ns, as on A1's netlist, and only the engine's buffers
differ. ``scripts/engine_netlist.py`` now takes the hash unit's
``dau_add32`` modules only, and gives 316 modules on both netlists.

On this RTL ``tests/unit/mont/run.sh`` (four and three elements) and
``make unit`` pass, and so do sign-off's ``lock``, ``design``, ``bench``,
``coverage`` and ``mutants`` checks. The bench caught 28 of 30 mutants and
20 of 20 in control logic, and the same two survive as in release 1.3,
now drawn as 7 and 14. The bench's cycle counts are unchanged
(``mul3072`` 12,405 cycles, ``verify3072`` 236,010). PE1 was not taken
through the clock tree's hold repair, routing or the ECO stage, and this
change is not in ``runs/grade_150.patch``.

The grade on main (run R16)
---------------------------

The changes of attempts A1 to A3 are on main in commits of their own:
the period in one place (``36e675f``), the array (``1d807f1``), the hash
unit (``6d2882c``), the SHA-256 round adder (``924342c``), the ECO stage's
port budgets (``4275590``) and gate enables (``88a0656``), hold repaired to
0.07 ns in the ECO stage (``8d7880e``), the host-port assertion
(``ebde835``), the period at 6.66 ns with its goal (``c14c1e6``) and the
host-port proof (``4fc1825``). The gate-enable step now reports how many
gates it drove, and the grade's aim is none.

Run R16 is the flow of these sources on eight threads, through the ECO
stage and ``make views``. Its placement, tree, routed and final base
databases are byte-identical to run A1's, and the assertion leaves the
synthesized netlist unchanged (compared without source attributes). The
ECO stage entered at -0.606 ns (TNS -6.81 ns, 62 endpoints; hold
-0.067 ns), drove the enables of the C-word 10 and 13 gates, and ended
with its own estimate at +0.081 ns of setup and +0.070 ns of hold. It added
352 cells and resized 53 (``scripts/eco_report.tcl``), 43 more than A3
because of the higher hold target. The views were committed from R16
(``a4c6871``; they name the sources of ``254d6ec``).

A whole ``signoff run`` on R16's databases from a checkout of ``a4c6871``
(run R16-so, 14 jobs, started at 01:55) had passed 28 checks by 02:36:
``rebuilt`` (the committed views equal R16's), ``lock``, ``design``,
``size``, ``structure``, ``placement``, ``crossings``, ``antenna``,
``bench``, ``equiv``, ``grid``, ``macros``, ``coverage``, ``parasitics``,
``electrical``, ``slack``, ``corners``, ``exceptions``, ``constrained``,
``clocks``, ``sdc``, ``routing``, ``gatesim``, ``mutants``, ``power``,
``ir``, ``rtl`` and ``lvs``. ``drc``, ``goals``, ``faults`` and ``levels``
had not ended when this record was written (``drc`` took 100 minutes on
A3's GDS and passed there, run A3-drc). No check had failed.

.. list-table:: Sign-off's timing at 6.66 ns, run A3 against run R16
   :header-rows: 1

   * - Figure
     - A3
     - R16
   * - setup, slow corner (ns)
     - +0.091
     - +0.069
   * - hold, fast corner (ns), worst endpoint
     - +0.033, ``u_hash/u_sha256/digest[67]`` (``SCD``)
     - +0.033, the same
   * - next hold endpoint (ns)
     - +0.047
     - +0.054
   * - ECO stage: cells added, resized
     - 309, 53
     - 352, 53

Repairing hold to 0.07 ns lifted every hold endpoint but one above
+0.05 ns. The one left is a scan link from ``u_seq/digest_word_differs[5]``
to the scan input of ``u_hash/u_sha256/digest[67]``, a short net that is
not held by the channel rules. The ECO stage reads it at +0.07 ns or more
and sign-off at +0.033 ns. Run P-hold (below) found where the two part.
Own checks on
R16's final database: flop gating 99.42% (5,504 of 5,536 flops), idle
power 2.89% and hashing power 33.64% of full load (``scripts/power_ratio.py``;
release 1.3: 2.85% and 34.08%). Full load draws 53.08 mW at 150 MHz
(standard cells 36.61 mW, SRAMs 16.48 mW), against 48.2 mW at 137 MHz in
release 1.3 (33.16 and 15.03 mW).

Clock-gate enables in setup repair
----------------------------------

``repair_timing`` does take the enable of a clock gate as an endpoint. The
check there is a setup arc of the gate's own Liberty model
(``sg13g2_slgcp_1`` is a ``clock_gating_integrated_cell``, and its
``GATE`` pin has ``setup_rising`` and ``hold_rising`` arcs to ``CLK``), not
a gating check that OpenSTA infers. On A1's global route, ``report_checks
-to`` the gate of C word 10 names a "clock gating-check end-point" whose
required time is the library's setup time (-0.135 ns), and the pin is in
the list that ``sta::endpoints`` returns. In OpenROAD's
``src/rsz/src/RepairSetup.cc``, ``RepairSetup::repairSetup`` takes its
violating endpoints from that list and filters them by slack alone, and
OpenSTA's ``Search::isEndpoint`` admits any pin with an enabled timing
check. The installed build behaves that way: in A3's ECO stage the enable
of C word 10 was repair's worst endpoint (RSZ-0094, -0.097 ns), rebuffering
failed on every driver of its path (RSZ-0075), and the gate's driver is an
``o21ai_1``, which the kit has in one size only. Why rebuffering failed was
not looked into (the log shows EST-0027 before each repair).

Fixes at the causes (runs T1, PE1 and B8)
-----------------------------------------

Three RTL changes were made on the grade's sources (``c14c1e6``), each
judged in a build of its own on two threads. None is on main: each adds
to the RTL behind R16's views, and none has been routed.

* Entropy intake (run T1, ``runs/grade_150_trng.patch``, applies to main).
  ``trng_valid`` and ``trng_data`` go into a gated register
  (``intake_word``, ``intake_valid``) before they reach the C words, so
  every C-word gate enable comes from registers. ``collect_count`` and the
  step after collection advance on the write, and ``trng_ready`` falls on
  the edge that takes the last word. Each collection takes one cycle more
  (``GET_CHALLENGE`` 1,305 cycles with the TRNG always valid, against
  1,304). At placement no input reaches a gate enable: the worst enable of
  a C-word gate is +2.478 ns (A1: +1.115 ns from ``trng_valid``). The hash
  unit bench counts the words taken in each collection and failed on a
  copy without the ready hold. The other inputs that drive gate enables
  (``dapb_psel`` +0.335 ns, ``tapb_pready`` +0.808 ns, ``mbox_rsp_ready``,
  ``mbox_req_valid``, ``ring_in_valid``, at A1's global route) were left
  as they are.
* Processing element sum (run PE1, ``runs/grade_150_pe.patch``, applies to
  main), above.
* Sequencer compare (run B8, ``runs/grade_150_seq.patch``, applies to
  ``c14c1e6``). Each returned word's eight byte compares against the
  expected word are registered on a gate opened by ``host_rvalid``, and
  ``mismatch`` takes their OR one cycle later. The last word is folded in on
  the edge that leaves ``STATE_COMPARE``, before the verdict reads
  ``mismatch``, so no cycle is added. At placement ``mismatch`` has
  +3.281 ns and the byte registers +0.325 ns (A1: ``mismatch`` -1.289 ns,
  from ``read_returned`` through the index decode and the EM select into
  the 64-bit compare). A new unit bench (``tests/unit/seq``) is in the
  patch. This change was not committed on its branch and its record is
  shorter than the others'.

On each of T1, PE1 and B8, ``make unit`` and sign-off's ``lock``,
``design``, ``bench``, ``coverage`` and ``mutants`` checks passed, with the
same two surviving mutants. Placement moved the untouched classes by up to
0.5 ns between these builds (two threads against A1's eight), so they
were merged in run M1 (main at ``78faaa7`` with the three patches' RTL, four
threads, through global route, no overflow):

.. list-table:: Failing setup endpoints at global route, slow corner, run A1 against run M1
   :header-rows: 1

   * - Class
     - A1
     - M1
   * - processing elements (``ab_t`` to ``x``)
     - 11, -0.349 ns
     - none
   * - column carry (``first_p`` to ``u_acc/word``)
     - none
     - 15, -0.270 ns, 16 levels
   * - array controller (``sub_first_p[3]`` to ``wdata``)
     - 2, -0.124 ns
     - 5, -0.292 ns, 14 levels
   * - sequencer ``mismatch``, clock-gate enables from inputs
     - 1 enable, -0.012 ns
     - none
   * - all: WNS, TNS, endpoints
     - -0.349 ns, -2.24 ns, 17
     - -0.292 ns, -1.76 ns, 20

Run M1 through the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

M1's global-route database was then routed and taken through the ECO stage
(``make eco``, four threads, the same checkout), and sign-off timed its
final database (``signoff run --only parasitics,slack,clocks,electrical``;
all four passed):

.. list-table:: The ECO stage and sign-off, release 1.3, run R16 (release 1.4) and run M1
   :header-rows: 1

   * - Figure
     - Release 1.3 (run V13, 7.30 ns)
     - R16 (6.66 ns)
     - M1 (6.66 ns)
   * - ECO entry: setup (ns), TNS (ns), endpoints
     - -0.329, -3.798, 47
     - -0.606, -6.807, 62
     - -0.250, -2.179, 19
   * - ECO entry: hold (ns), endpoints
     - +0.015, 0
     - -0.067, 2
     - -0.111, 2
   * - cells added, resized, removed
     - 187, 26, 0
     - 352, 53, 0
     - 157, 9, 0
   * - clock-gate enables driven by the guard step
     - (no such step)
     - 2
     - 0
   * - the stage's own estimate at its end, setup / hold (ns)
     - +0.111 / +0.051
     - +0.081 / +0.070
     - +0.171 / +0.071
   * - sign-off setup, slow corner (ns), worst endpoint
     - +0.133
     - +0.069, ``u_seq/mismatch``
     - +0.121, ``fuse_device_id[55]`` to ``u_mailbox/mbox_rsp_data[23]``
   * - sign-off hold, fast corner (ns), worst endpoint
     - +0.038
     - +0.033, scan link to ``digest[67]``
     - +0.062, scan link to ``digest[41]``

With the three fixes the entry improves from -0.606 to -0.250 ns, still
short of the aim of -0.15 ns, and the stage changes 166 cells, below
release 1.3's 213 (aim met), with no gate enable left for the guard step
(aim met). Sign-off reads M1 better than R16 by 52 ps of setup and 29 ps of
hold. M1 is not released: it was built on four threads from a checkout
with the three patches applied and not committed, and releasing it needs
the RTL on main in reviewed steps, views from a flow run at the release's
thread count and a clean ``make signoff`` of that commit, which did not fit
beside release 1.4's run R17. Run M2 repeated M1's flow from commit
``a56ddcb`` with the same patches on eight threads, and every database,
from synthesis to the ECO stage's final one, is byte-identical to M1's
(final SHA-1 ``72d0beaa``), so M1's figures are those of eight threads too.

Run P-hold: the hold margin on the scan link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run P-hold timed the scan link ``u_seq/digest_word_differs[5]`` to
``u_hash/u_sha256/digest[67]/SCD`` on run R16's final database in OpenROAD
sessions of its own, at the fast corner:

.. list-table:: Hold on the scan link, run R16's final database (run P-hold)
   :header-rows: 1

   * - Session
     - Hold slack (ns)
   * - fast corner alone, ``dau_shift.sdc``, sign-off's final extraction
     - +0.0332 (sign-off: +0.0332)
   * - fast corner alone, ``dau_flow.sdc``, the same extraction
     - +0.0332
   * - three corners, as the ECO stage loads them, either SDC
     - +0.0332
   * - three corners, ``dau_flow.sdc``, the extraction of the routed design
       that the ECO stage starts from
     - +0.0621

The corner set and the SDC do not cause the gap; the parasitics do. The
launch clock runs ``ct_reg_124``, ``ct_leaf_839`` to the register. In the
routed design ``ct_reg_124`` is a ``buf_8`` with eight leaf drivers on its
net (254 fF at the fast corner); the ECO stage's clock-driver steps made it
a ``buf_16`` with three (162 fF in the final extraction). On the old
extraction ``ct_leaf_839`` reads 0.161 ns, on the new one 0.129 ns, and
the launch arrives 33 ps earlier. The stage times a net whose pins it
changed on its own wire estimate (``dau_annotate_net``) and a net it did not
change on the old extraction, and in both cases it read this branch slower
than the final layout: the hold that it repaired to 0.07 ns on this link
was never there. Estimating the branch in the probe the stage's way read
+0.24 ns, so the probe did not reproduce the stage's own figure exactly.

A stage that closes hold with margin on such a branch needs the final
extraction: a second round after ``signoff run --only parasitics`` on the
ECO's result, repairing only hold, is the fix that follows from this, and
it is not in the flow. Release 1.4 keeps the +0.033 ns, above the grade's
+0.03 ns.

Where the grade stands
----------------------

Release 1.4 is the grade, signed off: run R17, ``make signoff`` from a clean
clone of ``a56ddcb`` on eight threads, ended in SIGNOFF PASS with every own
check passing, and ``--release`` after it (``runs/signoff_R17.rst``,
``doc/release.rst``). Its databases and views are run R16's, byte for byte.

Open after it:

1. Release from M1's RTL, whose run closes with better figures (setup
   +0.121 ns, hold +0.062 ns, ECO entry -0.250 ns, 157 cells added and 9
   resized, no gate enable driven). Steps: commit the RTL of
   ``runs/grade_150_trng.patch``, ``runs/grade_150_pe.patch`` and the RTL
   part of ``runs/grade_150_seq.patch`` one at a time with their freeze
   rows, design review rows and the cycle that T1 adds in
   ``doc/specification.rst`` and ``doc/interface.rst`` (M1's checkout holds
   these edits); run ``make unit`` and sign-off's ``lock``, ``design``,
   ``bench``, ``coverage`` and ``mutants`` on the merged RTL (they passed
   on M2's checkout, with the same two survivors); run the flow on eight
   threads and ``make views``, commit the views, then ``make signoff`` from
   a clean checkout and ``--release``.
2. The ECO entry aim (-0.15 ns) is missed by M1 too: its worst entry paths
   are the column carry and ``sub_first_p`` to ``wdata`` (run M1 at global
   route, above).
3. A hold round on the final extraction in the ECO stage (run P-hold).

