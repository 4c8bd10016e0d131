ECO stage on estimated wires (run B's routed design)
====================================================

Run B's sign-off missed setup by 1.211 ns, hold by 0.072 ns, port skew by
0.179 ns, clock-pin slew by 75 ps and one SRAM input slew by 8 ps
(``runs/signoff_B.rst``). Every miss sat on a net that the ECO stage had made
or moved. ``flow/eco.tcl`` reads sign-off's extraction of the routed design,
and a net that is not in that SPEF has no wire for OpenSTA. The hold cell
that repair put on the ``fuse_device_id[37]`` input drove 195 fF that the
stage never saw, and the skew buffers in front of the V-bank gates were
legalised up to 100 um apart and arrived later than the stage assumed.

Changes
-------

- Each net whose pins changed since the routed design was read gets a wire
  of its own: the rectilinear spanning tree of its pins, with the fitted
  values per um of ``flow/layer_rc.tcl``, as a pi model at its driver and an
  Elmore delay to each load, at each of the three corners
  (``sta::set_pi_model_cmd`` and ``sta::set_elmore_cmd`` after
  ``sta::set_cmd_scene``). Nets whose cells only moved or changed size keep
  the extraction. The placement estimator cannot be used beside SPEF here:
  once it has estimates, repair stops with EST-0104 on the nets that the
  database edits leave behind.
- Repair runs in up to three rounds, each followed by legalisation, the new
  wire estimates, the sizing of new ``buf_1`` and ``buf_2`` on nets over
  150 um, and the move of each new hold cell with one far load to that load.
- Port-register branches are moved to within 0.3 ns of their clock's mean
  arrival, core_clk and ring_clk apart, both after the tree
  (``flow/post_cts.tcl``) and in the ECO stage
  (``dau_center_port_branches`` in ``flow/useful_skew.tcl``). A late branch
  moves up its balancing chain or one buffer up the tree, an early one gets
  buffers in front of its gate. Gates in the wrapper channels stay as built.
- Clock drivers whose sinks see more than 0.13 ns of slew at the typical
  corner are sized up, two steps above 0.2 ns, except in the wrapper
  channels.
- The fitted wire values cover the typical corner (1.0 / 1.12 of the slow
  capacitance).

Trials on run B's routed design
-------------------------------

Each trial ran the stage on ``base/6_final.odb`` of run B with sign-off's
extraction of it, then ``signoff run --only parasitics,slack,clocks,electrical``
on the result (slow corner figures in ns).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Port skew
     - Clock-pin slew (typical)
     - Electrical
   * - run B, ECO stage of commit ``7b364a4``
     - -1.211 (35 endpoints)
     - -0.072
     - 0.679
     - 224.8 ps, 6 pins
     - 1 pin, 0.603 against 0.595
   * - trial 1 (commit ``6984148``)
     - stopped: a channel buffer sized up was legalised out of its channel
     -
     -
     -
     -
   * - trial 2 (commit ``028da7c``)
     - -0.371 (18 endpoints)
     - +0.003
     - pass
     - pass
     - 1 pin, 0.880 against 0.595

Trial 2 read +0.152 ns of setup at its end and sign-off read -0.371 ns on
``u_mont/borrow`` to ``u_mont/op_flag``, a path whose cells the stage had not
changed except for one sized-up gate. With trial 2's final layout and the
extraction that the stage started from, the path reads -0.213 ns. The rest of
the gap was the estimate that trial 2 gave every net of a moved cell: the
spanning tree misses the detours that make the slowest nets slow. Over all
50,185 signal and clock nets of run B the estimate reads 0.84 to 0.95 of
sign-off's wire capacitance at the median, but a tenth of the nets read 5 to
44% more than the estimate, by length. The input slew on ``u_mem_t1/u_macro/A_DIN[16]`` came from a
``buf_1`` that the second round's design repair placed 370 um from its SRAM
pins, after the only sizing step. Commit ``8595124`` keeps the extraction on
nets that only moved and sizes and moves new cells after every round. It
was not tried on run B's layout; run D below is its first measure.

Run D
-----

Run D is ``make signoff`` from a clean checkout of commit ``028da7c``, the
first run with the port-branch centring after the tree and with twelve
threads. The flow reached the routed design in 72 minutes with 0 routing
violations. After the tree the flow SDC read -0.02 ns of setup and +0.01 ns
of hold, as on run B's placement. The checkout was moved forward during
detailed routing to commit ``8595124``, which changes only
``flow/eco.tcl``, so the ECO stage below is that commit's and the stages
before it are ``028da7c``'s.

.. list-table:: Run D's ECO stage (commit ``8595124``), worst of the three corners, ns
   :header-rows: 1

   * - Step
     - Setup
     - TNS
     - Hold
   * - routed design, sign-off's extraction
     - -0.561
     - -17.39
     - -0.118
   * - port branches, skew passes
     - -0.447
     - -8.32
     - -0.262
   * - round 1 (257 hold cells, 8 buffers sized up, 12 hold cells moved)
     - +0.073
     - 0
     - -0.004
   * - rounds 2 and 3
     - +0.155
     - 0
     - -0.004

The hold left is the SRAM input ``u_mem_t1/u_macro/A_DIN[43]``, whose net
runs in a wrapper channel and stays closed to repair. The stage then
stopped with one net over its antenna ratio after three rounds of
``repair_antennas`` (10, 2, 1 and 1 nets). With six rounds and 20% of ratio
margin after the first (commit ``172cde3``) the same net stayed through every
round. Commit ``a1a3795`` names such a net in the ECO report and leaves it to
sign-off's antenna check. With it, ``make signoff-checks`` ran again on run
D's routed design: the ECO stage ended at the same figures (setup
+0.155 ns, hold -0.004 ns in its own view), the views and their checks were
built, and ``signoff run --record`` started beside the own checks. When this
record was written its design-rule deck, faults and the own power-ratio
check had not ended, so the run has no verdict here. The checks that had
ended read as follows.

.. list-table:: Run D's sign-off, checks ended (commit ``a1a3795``)
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -0.358 ns at the slow corner, 13 endpoints (TNS -1.155 ns), worst
       ``u_mont/borrow`` to ``u_mont/op_flag``; hold -0.020 ns (slow) and
       -0.023 ns (typical) on the scan link from
       ``u_clkrst/u_ring_ok_core_sync/q`` to a V bank, and -0.001 ns (fast)
       at ``u_mem_t1/u_macro/A_DIN[43]``
   * - clocks
     - port skew and clock-pin slew pass at every corner
   * - electrical
     - pass
   * - antenna
     - one net, ``stack_floorplan_30_net`` at ``u_mem_r2/u_macro/A_MEN``,
       ratio 214.94 against 200
   * - rebuilt
     - fails by construction: the committed views are run B's
   * - design, size, structure, placement, crossings, grid, equiv, bench,
       macros, parasitics, corners, coverage, constrained, exceptions, sdc,
       routing, mutants, gatesim, power, rtl, ir, lvs
     - pass

The ECO stage read +0.155 ns on the path where sign-off reads -0.358 ns, on a
path whose cells it barely changed. That gap is the next thing to explain,
by printing the stage's own report of sign-off's worst paths. The antenna net
is a channel net whose buffer the stage's legalisation moved by 8.6 um, so
that it was routed again where the full channel leaves no room for a diode.
Cells that the stage does not change should stay locked during its
legalisation, so that only new and resized cells move and far fewer nets are
routed again (2,217 in run D).

The stage's model, rebuilt
--------------------------

The stage's own view of run D's result was rebuilt in a separate OpenROAD
session: run D's ECO database, sign-off's extraction of the routed design
before the stage for every net, and the stage's estimate (procedure
``dau_annotate_net`` of commit ``a1a3795``) on the 785 nets whose pins the
stage had changed. It read the stage's figures again, and showed the cause.

.. list-table:: ``u_mont/borrow`` to ``u_mont/op_flag``, slow corner, ns
   :header-rows: 1

   * - Model
     - Slack
   * - extraction before the stage, changed nets as extracted before
     - -0.277
   * - the same, changed nets estimated by ``a1a3795`` (the stage's view)
     - +0.166 (worst of all paths +0.161; the stage printed +0.155)
   * - the same, changed nets estimated with their load pins (``834cf96``)
     - -0.344
   * - sign-off, extraction of the ECO result
     - -0.358

A pi model that ``sta::set_pi_model_cmd`` sets on a driver stands for the
whole load of the net: the timer then adds no pin capacitance. The stage
gave the pi model the wire alone, so every net that it changed was read
without its load pins. On the column-carry path, four such nets carried
5.4 to 8.2 fF of load where sign-off reads 10.2 to 17.9 fF (wire and pins),
and two longer ones 17.0 and 20.3 fF against 20.3 and 23.5 fF; the path
looked 0.44 ns faster than it is. A trial with a 100 fF pi model on one driver confirmed
that the timer takes the model as the full load (``total_output_net_capacitance``
0.0995 pF, pins not added). The wire estimates themselves were close: over
the 785 nets, the estimated wire over the extracted wire is 0.89 for nets
under 20 um and 1.04 to 1.16 above (sign-off's slow SPEF counts capacitance
in units of 1.12 pF).

Commit ``834cf96`` puts the load pins' capacitance at the far end of each
pi model and into its Elmore delays, gives each net that existed before the
stage its extracted wire over its spanning tree at the start (between 0.8
and 3) as a detour factor, and holds unchanged cells in place while the
stage legalises. With the first change alone, the rebuilt view reads the
column-carry path within 14 ps of sign-off. The scan link that missed hold
reads +0.030 ns in the rebuilt view and -0.023 ns at sign-off: its capture
branch runs 45 ps later at sign-off, most of it on the clock net of
``u_hash/delaybuf_133_core_clk``, whose new route carries 51 fF where the
spanning tree gave 22 fF. That is the net the detour factor is for.

Trials on run D's routed design
-------------------------------

Each trial ran the stage of the commit named on a copy of run D's routed
design (``base/6_final.odb``) with sign-off's extraction of it, on twelve
threads, then ``do-finish`` and ``do-gds`` as the Makefile does.

.. list-table:: Trials, worst of the three corners in the stage's own view, ns
   :header-rows: 1

   * - Commit
     - Repair
     - After each round (setup / hold)
     - Sign-off
   * - ``1a4eef8`` (load pins in the estimates, detour ratios, held cells)
     - sizing, pin swaps, clones, buffer removal
     - -0.391 / 0.000, +0.004 / +0.007, -0.217 / +0.007; stopped before
       routing
     - not run
   * - ``343b213`` (repair by sizing and buffering only)
     - sizing and buffering
     - -0.164 / 0.000, then -0.164 / +0.007 in rounds 2 to 5; 965 nets
       touched (run D: 2,217), no net left over its antenna ratio after
       three rounds
     - setup -0.148 ns, 7 endpoints (TNS -0.485 ns), all in the hash
       schedule (``u_hash/u_sha256/earlier_q[20]`` to ``word_q[31]``);
       hold, clocks, electrical and antenna pass
   * - ``728c004`` (as ``343b213``, with single-register skew)
     - sizing and buffering, then nine registers skewed in round 2
     - -0.164 / 0.000, skew +0.058 / -0.064, then +0.058 / +0.007 in rounds
       2 to 5; 1,001 nets touched, no net left over its antenna ratio
     - setup +0.040 ns (func, slow), hold +0.008 ns (fast), +0.028 ns
       (typical), +0.036 ns (slow), in both modes; clocks, electrical and
       antenna pass

``signoff run --only parasitics,slack,clocks,electrical,antenna`` read the
trial of ``343b213``: its own view (-0.164 ns) was now 16 ps on the safe
side of sign-off (-0.148 ns). In the trial of ``1a4eef8`` each round's
repair read +0.02 to +0.15 ns in its own view, and the estimates after the
round then read far less: a pin swap, a clone or a removed buffer
reconnects a net, and the timer drops that net's wire until the next
estimate, so the repair took changes for gains that were only the lost
wire. With sizing and buffering only, the repair's own view and the
estimates after it agreed (-0.164 ns both), and rounds 2 to 5 found nothing
more: the schedule word's loop (``earlier_q`` and ``word_q`` launch and
capture each other's paths through a 28-stage adder) has no room for branch
skew, and its gates (``a221oi_1``, ``xnor2_1``, ``nand4_1``) have no larger
size in the library.

Single-register skew (``728c004``): after the first round, each register
whose data pin has under 0.05 ns of setup slack, whose output has time to
spare and whose data hold allows it, gets ``buf_2`` buffers in front of its
clock pin, as many as its data pin needs for 0.15 ns of slack (at most
0.45 ns, half its spare time on the output and its hold slack plus 0.05 ns).
In the trial nine registers moved: ``u_hash/u_sha256/word_q[31]`` (in
-0.164 ns, out +3.509 ns) and ``word_q[30]``, ``a[29..31]``, ``e[30..31]``,
``word_q[28]`` and ``u_mont/op_flag``. Hold repair then took the hold back
from -0.064 ns to +0.007 ns. The trial's views are the committed ones
(``views/``, stamped with ``728c004``); its full sign-off is in
``runs/signoff_F.rst`` beside run F's.

This trial is a development run: the stage ran on a copy of run D's routed
design, which run F showed to be the same database that a clean ``make
signoff`` builds. It stands in for no clean run. Its sign-off read:

.. list-table:: Trial of ``728c004``, ``signoff run --only parasitics,slack,clocks,electrical,antenna``, worst slack in ns
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow
     - +0.040
     - +0.036
   * - func
     - typical
     - +1.396
     - +0.028
   * - func
     - fast
     - +2.043
     - +0.008
   * - shift
     - slow, typical, fast
     - +19.55, +21.30, +22.26
     - +0.036, +0.028, +0.008

With the designed clock tree (runs T1 and T2)
---------------------------------------------

``scripts/eco_report.tcl`` times the routed design before the ECO stage as
the stage does (three corners, the flow SDC, sign-off's own extraction of
the routed design) and counts the violating endpoints, then compares the
cells of the stage's final database with the routed design's (fill cells
aside). Release 1.0 is run H.

.. list-table:: The ECO stage's entry and changes
   :header-rows: 1

   * - Figure
     - Run H (release 1.0)
     - Run T1 (``534be3f``)
     - Run T2 (``301b1b8``)
   * - setup at entry (ns), TNS (ns), endpoints
     - -0.561, -17.387, 132
     - -0.290, -3.939, 41
     - -0.254, -4.376, 39
   * - hold at entry (ns), TNS (ns), endpoints
     - -0.118, -2.322, 80
     - -0.099, -0.495, 16
     - -0.106, -0.557, 21
   * - cells added, resized, removed
     - 400, 105, 3
     - 213, 71, 0
     - 169, 79, 0
   * - the stage's own estimate at its end, setup / hold (ns)
     - +0.058 / +0.007
     - +0.016 / +0.050
     - +0.034 / +0.051
   * - sign-off, setup / hold (ns)
     - +0.040 / +0.008
     - -0.008 / +0.012
     - +0.032 / +0.027

The flow now reaches the routed design with a third of release 1.0's
endpoints to mend and a quarter of its total negative slack, and the stage
adds about half as many cells. What it cannot mend is one path of the hash
round: ``u_hash/u_sha256/e[6]`` to ``e[31]``, the carry chain of the
working variable ``e`` through the round's adders, which launches and
captures in the same register bank. In run T1 the stage stopped at +0.016 ns
with ``e[31]`` 0.05 ns short of balance (in +0.016 ns, out +0.108 ns), and
sign-off read -0.008 ns there. Commit ``301b1b8`` aims the stage at +0.08 ns
and counts a skew buffer as the 0.075 ns that a ``buf_2`` gives at the slow
corner (it had counted 0.10 ns); in run T2 ``e[31]`` sat at in +0.034 ns and
out +0.101 ns, half a buffer from balance, and sign-off read +0.032 ns, 8 ps
short of release 1.0's +0.040 ns. The next endpoints are
``word_q[30]`` (+0.064 ns) and ``a[30]`` and ``e[30]`` (+0.088 ns).

A trial on a copy of run T2's routed design moved a register that needs less
than one buffer's delay to a nearby leaf net of the same gate, in exchange
for one of its registers where that net was full. It found no such net for
``e[31]``: the 16 leaf nets under ``u_e_half_icg`` reach their registers
within 22 ps of each other (2.388 to 2.410 ns at the slow corner on
sign-off's extraction), so the path's margin is set by its logic and by the
5% derates on the 0.39 ns of tree that launch and capture do not share, not
by skew. The trial was not taken into the flow.

Trial T2L: the leaf driver one size down
----------------------------------------

A register that needs less than one skew buffer can still be moved by the
leaf buffer that drives its clock net. On run T2's final database,
``u_hash/u_sha256/e[31]`` sits on the net of ``ct_leaf_193``, a ``buf_4``
with eight registers. Swapped for a ``buf_2`` in a timing session on
sign-off's extraction, the net's clock came 0.04 ns later, the worst setup
slack rose from +0.032 to +0.064 ns (``e[31]`` +0.073 ns) and hold stayed
at +0.027 ns, with 0.155 ns of slew at the slow corner. The other seven
registers on the net have at least 0.196 ns of setup slack at their
outputs and 0.17 ns of hold slack at their inputs after the swap. Sizing
up cells on the path instead made it worse (``or4_2``, ``mux2_2`` or an
``sdfrbpq_2`` at either end read -0.002 to +0.009 ns), because the
path's ``a221oi``, ``nand3``, ``o21ai`` and ``xnor2`` gates come in one
size only and each larger input loads them.

The trial gives the ECO stage's register skew this step: a register whose
shift is at least 0.02 ns but rounds to no buffer has its leaf driver
swapped one size down (``buf_8`` to ``buf_4``, ``buf_4`` to ``buf_2``),
provided that every sink of that net is a register clock pin and every
other register on it has at least 0.15 ns of setup slack at its output and
0.1 ns of hold slack at its input. The stage ran on a copy of run T2's
routed design and its sign-off extraction, on four threads in place of
twelve (a local edit), with the rest of the stage unchanged. Sign-off's
``parasitics``, ``slack``, ``clocks``, ``electrical`` and ``antenna``
checks ran on its final database in a folder of their own.

.. list-table:: Run T2's ECO stage and trial T2L on the same routed design
   :header-rows: 1

   * - Figure
     - Run T2
     - Trial T2L
   * - register skew for ``e[31]``
     - no room in rounds 2 to 5 (in +0.034, out +0.101)
     - round 2 ``ct_leaf_193`` to ``buf_2`` (in +0.030, out +0.101), round
       3 one skew buffer (in +0.077, out +0.178); the stage stopped after
       round 3
   * - the stage's own estimate at its end, setup / hold (ns)
     - +0.034 / +0.051
     - +0.087 / +0.051
   * - cells added, resized, removed
     - 169, 79, 0
     - 170, 82, 0
   * - sign-off, setup / hold (ns)
     - +0.032 / +0.027
     - +0.067 / +0.028
   * - worst setup endpoint at sign-off
     - ``e[31]``
     - ``word_q[30]``, then ``word_q[28]`` and ``a[30]``

All five checks pass, ``clocks`` included. The trial gives back the setup
margin of release 1.0 (+0.040 ns) with 0.027 ns to spare and keeps the
better hold. It changes the flow, so the views must be built again from a
twelve-thread run before it can go into a release; release 1.1 is built
without it.

The step is in the flow from commit ``3fc1443``. Run T2L12 ran that
commit's ECO stage on another copy of run T2's routed design, on the
flow's twelve threads (00:10 to 00:31 including the views): it built the
same final database as trial T2L on four threads, file for file (SHA-1
``c43016ae``), and sign-off's ``parasitics``, ``slack``, ``clocks``,
``electrical`` and ``antenna`` checks read the same +0.067 ns and
+0.028 ns. Its views, stamped with ``3fc1443``, are committed in
``views/``, so that a clean ``make signoff`` of that state compares with
them. Run R13, the clean ``make signoff`` of ``589a3b1`` that makes
release 1.2, built the same final database again (SHA-1 ``c43016ae``) and
the same nine views, and sign-off read +0.067 ns setup and +0.028 ns hold
(``runs/signoff_R13.rst``).

Run T2L12's nine views, with their SHA-256 sums (the first five committed in ``views/``):

::

    2fa8009360148a5ed835bf2c155ce065d5b14aefa485ec436d8bbfa7d81cb4f8  dau_func.sdc
    71aca7a57e2b64215e38fa1157b405d4dcc5d16fa1a121c189886d433150deb9  dau_shift.sdc
    099ecd1d5c7f2cb6eb988f2f7901c8285ce28a092a67b23ccebfb3acdd9cfb7b  dau_top.gds
    3c512c82455bbe4d98106cbf3e2c55695f025cd6d84539b2f3fbf3973b708c0e  dau_top.lef
    2e71892d751a673b5a48cc7ac79a0fd6f49f404bc6b4f7acfa945dd4cf6ca703  dau_top.v
    90c7c301505385f3c3a50ec3e3c218cb32eeafb8032a0709e7096e579cc63ce9  dau_top_fast.lib
    5f15d3837349f399e798a1803e4caa0a01373854d461e37e7bb282732b8f7a41  dau_top_fast.spef
    2b489c16d44ebed3111c2805685e98868319aa5c26f4ff54b2c4f0dc63757994  dau_top_slow.lib
    ea42e961e850bb297215d70dbf75ec58e6aa5a3c2e19f7800f8bbdc9e22a7abe  dau_top_slow.spef

Release 1.3 (run V13)
---------------------

Release 1.3 runs the SHA-256 round at two rounds every three cycles and
keeps the round's adders as modules of their own, so the round paths leave
synthesis 0.5 to 1.1 ns shorter (``runs/synth_order.rst``). The ECO stage
is unchanged. Run V13 is the flow of commit ``33cb388`` on twelve threads,
and ``scripts/eco_report.tcl`` read its entry on sign-off's extraction of
the routed design and the cells that the stage changed:

.. list-table:: The ECO stage's entry and changes, release 1.2 against run V13
   :header-rows: 1

   * - Figure
     - Release 1.2 (runs T2L12, R13)
     - Run V13
   * - setup at entry (ns), TNS (ns), endpoints
     - -0.254, -4.376, 39
     - -0.329, -3.798, 47
   * - hold at entry (ns), TNS (ns), endpoints
     - -0.106, -0.557, 21
     - +0.015, 0.000, 0
   * - worst setup endpoints at entry
     - ``u_hash/u_sha256/e[31]``, ``word_q``
     - ``u_mont/op_flag``, ``u_mont/reduce``, ``u_mont/u_acc``
   * - cells added, resized, removed
     - 170, 82, 0
     - 187, 26, 0
   * - the stage's own estimate at its end, setup / hold (ns)
     - +0.087 / +0.051
     - +0.111 / +0.051
   * - sign-off, setup / hold (ns)
     - +0.067 / +0.028
     - +0.133 / +0.038
   * - worst setup endpoint at sign-off
     - ``word_q[30]``
     - ``u_mont/u_acc/carry[11]``, then ``a[31]`` at +0.163

The hash round no longer sets the margin. The worst entry endpoints are now
the array controller's flags (``op_flag`` and ``reduce``), which the stage
mended by two skew buffers each in round 2 of its register skew, and the
worst endpoint at sign-off is the array's carry path. The design enters with
no hold miss, and the hold that the stage mends is its own: the branch skew
of pass 1 put 71 buffers behind 19 gates (15 of them the hash unit's V
register gates), after which hold read -0.096 ns, and hold repair added 91
buffers in two rounds. Most of the other 187 added cells are the four
register skew buffers, ten slew and capacitance buffers, two split clock
drivers and the delay cells in front of five scan inputs, and the 26
resized cells include three clock drivers sized up to ``buf_16`` (the
stage's log in run V13). Sign-off read +0.133 ns setup and
+0.038 ns hold (``signoff run --only parasitics,slack,clocks,electrical``
on run V13's final database, all four passed), both above release 1.2's.

Release 1.4, the 150 MHz grade (run R16)
----------------------------------------

Release 1.4 times ``core_clk`` at 6.66 ns. Its array, hash V update and
SHA-256 round adder are those of run A1 (``runs/grade_150.rst``), and the
ECO stage gained three steps: it counts the port budgets again after the
register skew passes (``4275590``), drives short clock-gate enables with a
``buf_8`` and reports how many it drove (``88a0656``), and repairs hold to
0.07 ns (``8d7880e``). Run R16 is the flow of commit ``a4c6871`` on eight
threads, the thread count of the release run, and its routed design is
byte-identical to run A1's; run R17, the release run, repeated every
database of R16 byte for byte. ``scripts/eco_report.tcl`` read the entry on
sign-off's extraction of the routed design and the cells that the stage
changed:

.. list-table:: The ECO stage's entry and changes, release 1.3 against runs A1 and R16
   :header-rows: 1

   * - Figure
     - Release 1.3 (run V13, 7.30 ns)
     - A1 (6.66 ns)
     - Release 1.4 (run R16, 6.66 ns)
   * - setup at entry (ns), TNS (ns), endpoints
     - -0.329, -3.798, 47
     - -0.606, -6.807, 62
     - -0.606, -6.807, 62
   * - hold at entry (ns), TNS (ns), endpoints
     - +0.015, 0.000, 0
     - -0.067, -0.067, 2
     - -0.067, -0.067, 2
   * - worst setup endpoint at entry
     - ``u_mont/op_flag``
     - ``u_seq/mismatch``
     - ``u_seq/mismatch``
   * - cells added, resized, removed
     - 187, 26, 0
     - 314, 35, 0
     - 352, 53, 0
   * - clock-gate enables driven by the guard step
     - (no such step)
     - (no such step)
     - 2 (C words 10 and 13)
   * - the stage's own estimate at its end, setup / hold (ns)
     - +0.111 / +0.051
     - +0.017 / +0.051
     - +0.081 / +0.070
   * - sign-off, setup / hold (ns)
     - +0.133 / +0.038
     - -0.104 / +0.036
     - +0.069 / +0.033
   * - worst setup endpoint at sign-off
     - ``u_mont/u_acc/carry[11]``
     - the clock gates of C words 10 and 13 (``trng_valid``)
     - ``u_seq/mismatch``, then the C-word gate enable at +0.087

The aims for release 1.4 were an entry no worse than -0.15 ns and fewer
changed cells than release 1.3's stage. Both are missed: the entry is
-0.606 ns on the sequencer's ``mismatch`` register, which the stage mends
with six register skew buffers, and the stage adds 352 cells and resizes 53.
Of the 165 cells over release 1.3's count, the higher hold target
(0.07 ns) accounts for 43, the difference between runs A3 and R16 on the
same routed design. The other 122 were not traced to their causes one by
one; the entry has 62 failing endpoints in place of 47. The causes of
the entry and of the guard step were fixed in the RTL in runs T1, PE1 and
B8, which are not in release 1.4. With them, run M1 enters the stage at
-0.250 ns (TNS -2.179 ns, 19 endpoints; hold -0.111 ns, 2 endpoints), the
stage adds 157 cells and resizes 9, drives no gate enable, and sign-off
reads +0.121 ns setup and +0.062 ns hold (``runs/grade_150.rst``): the cell
aim is met there, the entry aim is not.
