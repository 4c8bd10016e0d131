Power by unit and group while hashing
======================================

The hashing window drew 46.92% of full load on the final database of run
e3-k with the ECO stage of commit ``07c4ed1`` (19.74 of 42.08 mW, standard
cells, typical corner). This record splits that figure by unit and by
group, finds what was clocked without need, and follows the fixes through
the runs that measured them.

The split comes from sign-off's own power runs (``signoff run --only power``
for each window, as ``scripts/power_ratio.py`` starts them):
``scripts/power_classes.tcl`` sorts every instance of the final database
into a group and a unit, and ``scripts/power_breakdown.py`` adds up the
power check's per-instance table, the clock gates' open share (toggles on
``GCLK`` against ``CLK``) and the register clock pins that toggle a cycle
against the registers whose output changes. A tree buffer counts in the
unit that holds 80% of the sinks below it, else as shared.

::

    DAU_DB=build/power-hash/layout/final.odb DAU_CLASSES=build/classes.tsv \
        openroad -no_init -exit scripts/power_classes.tcl
    python3 scripts/power_breakdown.py build/classes.tsv \
        hash=build/power-hash workload=build/power-workload idle=build/power-idle

Run e3-k with the ECO stage
---------------------------

.. list-table:: Standard-cell power by group (mW, typical corner)
   :header-rows: 1

   * - Group
     - ``workload``
     - ``hash``
     - ``idle``
   * - tree buffers
     - 12.96
     - 7.96
     - 1.66
   * - clock gates
     - 0.18
     - 0.21
     - 0.03
   * - flops
     - 16.48
     - 7.70
     - 0.16
   * - combinational logic
     - 12.45
     - 3.86
     - 0.00
   * - leakage
     - 0.01
     - 0.01
     - 0.01
   * - total
     - 42.08
     - 19.74
     - 1.85

.. list-table:: The hash window by unit (mW)
   :header-rows: 1

   * - Unit
     - Tree
     - Flops
     - Logic
     - Total
   * - hash unit
     - 4.33
     - 6.04
     - 3.52
     - 14.04
   * - shared trunk
     - 2.19
     - 0
     - 0
     - 2.19
   * - mailbox
     - 0.38
     - 0.56
     - 0.02
     - 0.96
   * - sequencer
     - 0.22
     - 0.32
     - 0.07
     - 0.62
   * - array
     - 0.21
     - 0.26
     - 0.03
     - 0.51
   * - six SRAM wrappers
     - 0.30
     - 0.37
     - 0.01
     - 0.68

A scan flop whose clock pin toggles in every cycle draws about 6 uW at
137 MHz from the clock alone (44 fJ a cycle): the SRAM read-data registers,
clocked in 16.5% of the hash window's cycles with no change of data, drew
0.97 uW each. The hash window toggled 800 register clock pins a cycle while
210 registers changed value, so the clock pins alone account for about
4.8 of the 7.70 mW in flops. The clocked registers were:

.. list-table:: Register clock pins toggling a cycle in the hash window
   :header-rows: 1

   * - Registers
     - Flops
     - Gate and its open share
     - Clocked a cycle
   * - hash control (state, counters, read positions)
     - 120
     - hash root, 98.5%
     - 118
   * - SHA-256 working variables a to h
     - 256
     - two half gates, 77.6%
     - 196
   * - SHA-256 word, constant and schedule-sum registers
     - 191
     - word gate, 66.8%
     - 126
   * - sequencer and mailbox registers on the sequencer root
     - 147
     - sequencer root, 99.9%
     - 147
   * - SRAM read data
     - 384
     - array root, 16.5%
     - 63
   * - array control
     - 597
     - array root, 16.5%
     - 38
   * - others
     -
     -
     - 112

The working variables and the word registers are what the SHA-256 round
needs in this design. What was clocked without need: the sequencer's root
gate stayed open for 99.9% of the window, because the sequencer counts as
busy while it waits for a hash and the mailbox asks for its clock while a
frame waits for its response; the SRAM read-data registers loaded on every
array-clock edge during the writes of a key load; and the mailbox's
response, header and word-count registers (80 flops) and the hash unit's
read positions (32 flops) sat on root clocks for changes in a few percent of
cycles.

The 7.96 mW of tree buffers was mostly in the balancing: the tree builder
hung 140 delay buffers, all ``sg13g2_buf_8`` (its root buffer), in chains of
up to 25 ahead of the shallow branches to match the array's deep one, and
every buffer of the tree was a ``buf_8`` whose output slew stayed under
0.1 ns. The clock pin sits on the south edge 1.1 mm from the tree's root,
and the port's ``buf_2`` driver took 0.54 ns to get there. The trunk and its
chains run in every window (1.28 of the 1.85 mW while idle).

Fixes and attempts
------------------

Each fix acts on a cause above. The tree was judged first at the
clock-tree stage of run e3-k's placement, with the activity of the final
database's power runs annotated on the registers and gates by name and
propagated through the tree (``estimate_parasitics -placement``, typical
corner). On run e3-k's own tree this estimate read 19.37 and 41.23 mW
(46.98%), against 19.74 and 42.08 mW (46.92%) from the power check on the
routed design.

.. list-table:: Clock-tree trials on run e3-k's placement (estimate, mW)
   :header-rows: 1

   * - Trial
     - Tree
     - Insertion, slow (ns)
     - Tree, hash
     - Tree, workload
     - Cells, hash
     - Cells, workload
     - Ratio
   * - e3-k as built
     - buf_2 to buf_8, buf_8 root
     - 3.45 / 3.80 / 4.81
     - 7.65
     - 12.69
     - 19.37
     - 41.23
     - 46.98%
   * - X3: each gate at its sinks' centroid before the tree
     - as e3-k
     - 3.39 / 3.81 / 4.84
     - 7.60
     - 12.68
     - 19.32
     - 41.19
     - 46.90%
   * - X1: buf_2 and buf_4, buf_4 root
     - buf_2, buf_4
     - 4.05 / 4.43 / 5.41
     - 5.15
     - 8.92
     - 16.80
     - 37.25
     - 45.09%
   * - X5: X1 and a buffer at each clock pin
     - buf_2, buf_4, pin buf_16
     - 3.57 / 3.99 / 4.67
     - 5.16
     - 8.96
     - 16.89
     - 37.48
     - 45.07%
   * - X6: X5 with buf_8 allowed
     - buf_2 to buf_8, buf_4 root
     - 3.35 / 3.70 / 4.42
     - 6.14
     - 10.72
     - 17.88
     - 39.38
     - 45.40%

Moving the gates did nothing, because the tree builder places each gate's
tree from its sinks wherever the gate sits. The smaller buffers took 2.5 mW
from the hash window and 3.7 mW from the workload, so the ratio fell by
less than two points: the tree runs in both windows. X7 (X5 with
``-delay_buffer_derate 0.5``) built the same tree as X5. X5 went into the
flow (``flow/config.mk``, ``flow/clock_root.tcl``), with setup +0.05 ns and
hold +0.01 ns after the tree's repair.

The RTL fixes act on the hash window alone, and could only be measured on a
new netlist:

* the sequencer's root gate closes while a hash command runs, with the done
  pulse held on the trunk clock (``rtl/dau_seq.sv``), and the mailbox asks
  for no clock while its frame waits for the response
  (``rtl/dau_mailbox.sv``);
* each SRAM wrapper's read-data register loads on the edge after a read only
  (``rtl/dau_sram.sv``, ``rtl/dau_top.sv``);
* the mailbox's header, word-count and response registers, and the hash
  unit's V and C read positions, sit on leaf gates (``rtl/dau_mailbox.sv``,
  ``rtl/dau_hash.sv``).

Run B
-----

Run B is ``make signoff`` from a clean checkout with all of the fixes above
(RTL of commit ``1bfbca5``, flow of ``0c20484``). Its power check ran on the
routed database before the ECO stage (``signoff run --only power -D
final=build/flow/results/ihp-sg13g2/dau/base``, one run a window):

.. list-table:: Standard-cell power by group, run B before the ECO stage (mW)
   :header-rows: 1

   * - Group
     - ``workload``
     - ``hash``
     - ``idle``
   * - tree buffers
     - 8.04 (12.96)
     - 4.51 (7.96)
     - 1.17 (1.66)
   * - clock gates
     - 0.27
     - 0.22
     - 0.03
   * - flops
     - 14.77 (16.48)
     - 6.58 (7.70)
     - 0.16
   * - combinational logic
     - 12.24
     - 3.86
     - 0.00
   * - total
     - 35.33 (42.08)
     - 15.18 (19.74)
     - 1.37 (1.85)
   * - share of full load
     - 
     - 42.95% (46.92%)
     - 3.89% (4.40%)

Figures in parentheses are run e3-k's with the ECO stage. The sequencer's
root gate is now open in 55.7% of the hash window (99.9%), the SRAM
read-data registers are clocked 0.2 times a cycle (63), and the hash window
toggles 603 register clock pins a cycle (800) for the same 210 changes.

The hash unit alone draws 12.35 of the 15.18 mW (tree 2.76, flops 5.86,
logic 3.57), which is 35.0% of full load. Of its 497 clock pins a cycle, 196
are the working variables and 126 the word, constant and schedule-sum
registers, which the round needs in this design, and 118 are its control
registers, which change in every round. The rest of the window is the
shared trunk (0.90 mW), the array's control registers and tree while it
writes the key into the SRAMs (0.52 mW), the sequencer (0.44 mW) and the
mailbox (0.32 mW).

After the ECO stage the same power runs on run B's final database (the
commands of ``scripts/power_ratio.py``, each run in a folder of its own)
read 35.48 mW for full load, 1.38 mW idle (3.89%) and 15.39 mW while hashing
(43.38%). The ECO stage's 289 hold buffers and sized-up cells account for
the difference.

Attempts and what limits the figure
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Measured by
     - Hashing share
   * - tree of ``buf_2`` and ``buf_4`` with a buffer at each clock pin (X5)
     - estimate at the tree stage of run e3-k's placement
     - 45.07% (46.98% for run e3-k's tree on the same estimate)
   * - X5's tree with the sequencer's wait gating and the read-data and
       event-register gates (run B)
     - sign-off's power check of the routed database, before and after the
       ECO stage
     - 42.95%, 43.38%
   * - leaf gates for the array's, sequencer's and mailbox's registers on
       root clocks (run G, branch ``gating``)
     - sign-off's power check of the routed database, before the ECO stage
     - 42.41%

Three different attempts were measured, two of them on routed layouts with
all of their changes, and all miss 40%. Reaching 40% of run B's full load (35.48 mW) needs the hash
window to lose another 1.2 mW. The hash unit draws 12.35 mW of the window
(run B before the ECO stage), nearly all of it the SHA-256 round: 256
working-variable registers clocked in 78% of the window's cycles, 191 word,
constant and schedule-sum registers in 67%, 120 control registers in every
busy cycle, the gated subtrees under them (2.76 mW) and the round's adders.
The other 3.0 mW is the shared trunk (0.90 mW, which runs in every window),
the array's control registers and tree while the key is written into the
SRAMs (0.52 mW), the sequencer (0.44 mW) and the mailbox (0.32 mW), which
stay clocked while the key streams in. The next steps, in the order of what
they can give: a gate for the array's operation registers that stays closed
for host writes, the sequencer and mailbox clocked only for a payload word
that can move, a tree under the hash unit's gates built for its spread (the
unit covers the west third of the die), and in the end a round that clocks
fewer registers, for example working variables that stay in place and are
addressed by a rotating pointer. The first two were made as attempt 3
below, the others were not. The row ``power_ratio`` stays in
``signoff/pending`` with the figure of run B.

The sequencer's wait gating was not extended to the multiply waits. It
would lower full load, and the ratio with it would rise.

Attempt 3: leaf gates for registers on unit root clocks
-------------------------------------------------------

Commit ``45af6b1`` on branch ``gating`` (not merged) puts 211 of the
array's control registers, 54 of the sequencer's session registers and 8 of
the mailbox's frame-state registers behind five new leaf gates, each open in
every cycle in which one of its registers can load a new value
(``u_mont/u_control_gate`` for an operation and 15 edges after it,
``u_request_gate`` and ``u_host_read_gate`` for host accesses,
``u_seq/u_state_icg`` outside the idle, receive and hash-wait states and on
their events, ``u_mailbox/u_frame_icg`` on the frame's events). Unit
benches, the sign-off bench (15 of 15) and coverage (lines 100%, branches
634 of 636) pass. Mutants: 27 of 30 and 19 of 20, with two new survivors
that shorten or hold open the array's drain count, which no port shows.

In the RTL simulation of the hash window the moved registers' clock pins
fall from 35.0 to 3.7 a cycle in the array, from 30.1 to 0.4 in the
sequencer and from 4.5 to 1.4 in the mailbox group: 64 clock pins a cycle,
about 0.4 mW at 6 uW a pin, against the 1.2 mW that 40% needs.

Run G measured it on a routed layout: the branch's RTL through run B's
flow (commit ``6c93da0``) in a build folder of its own on five threads, and
sign-off's power check on the routed database before the ECO stage, as for
run B's figure of 42.95%. Twice a channel check stopped that flow on one net
that left a wrapper channel over a macro (after global and after detailed
routing), and the measurement copy turned both stops into messages. The
database after the post-route antenna repair was not written, so the figures
come from the detailed router's own database, filled and finished. Neither
changes the clocked registers that the attempt is about.

.. list-table:: Run G against run B, both before the ECO stage (standard cells, mW)
   :header-rows: 1

   * - Window
     - Run B
     - Run G
   * - workload
     - 35.33
     - 34.87
   * - idle
     - 1.37 (3.89%)
     - 1.34 (3.85%)
   * - hash
     - 15.18 (42.95%)
     - 14.79 (42.41%)

The hash window lost 0.39 mW, as the clock-pin count foretold, and full load
lost 0.46 mW with its own tree, so the ratio fell by half a point. The
branch is not merged: it misses 40% by as much as before, and its two new
mutant survivors would need tests that see the drain count.

The tree's balancing chains are the next lever. In run B's hash window
before the ECO stage, the tree builder's delay buffers draw 1.34 mW (0.50
shared, 0.44 under the hash unit's root gate, 0.41 elsewhere) and the
useful-skew buffers under the hash gates 0.31 mW, against 1.29 and 0.06 mW
at full load. Without them the ratio would read 13.52 of 33.99 mW, 39.8%,
so a tree balanced by structure, with the hash unit's gates placed for
equal insertion, would give about as much as all of the register gating
above.

Release 1.1: the designed clock tree
------------------------------------

The clock tree designed from the floorplan (``flow/clock_tree.tcl``,
``runs/clock_tree.rst``) is the first of the new attempts on the hashing
share. It was judged at the tree stage on run H's placement with
``scripts/tree_power.tcl``, which annotates the activity of run H's power
runs by pin name, gives every tree buffer that run H did not have the
activity of the net that drives it, and adds up the typical corner with
placement parasitics. On release 1.0's tree that estimate read 42.64%, and
sign-off's power check on run H's final database 43.29%.

.. list-table:: The designed tree against release 1.0's, standard cells (mW)
   :header-rows: 1

   * - Window
     - Release 1.0, run H, final database
     - Run T1, final database
     - Release 1.0's tree, tree-stage estimate
     - Trial T-e (run T1's tree), tree-stage estimate
   * - ``workload``
     - 35.51
     - 33.11
     - 35.55
     - 33.00
   * - ``hash``
     - 15.37 (43.29%)
     - 13.55 (40.93%)
     - 15.16 (42.64%)
     - 13.56 (41.10%)
   * - ``idle``
     - 1.36 (3.82%)
     - 0.93 (2.80%)
     - 1.40
     - 0.93

Run T1 is ``make signoff`` in a fresh clone of commit ``534be3f``
(``runs/signoff_T1.rst``); its figures are from ``scripts/power_ratio.py``
in that run, on the final database after the ECO stage. Run T2 (commit
``301b1b8``, a buffer beside each SRAM clock pin and the ECO stage's new
aim; ``runs/signoff_T2.rst``) read 33.18 mW for full load, 0.93 mW idle
(2.81%) and 13.58 mW while hashing (40.91%), the best figure so far. The hash window
lost 1.82 mW and full load 2.40 mW. In the hash window the tree now draws
2.94 mW (4.68 in run H), of which 1.75 mW under the hash unit's gates and
0.69 mW in the shared trunk, spine and taps; the hash unit's flops draw 5.86
and its logic 3.56 mW, as before. The hash unit is idle in the ``workload``
window (0.03 mW there), so the hashing share falls only by what the hash
window loses: 40% of run T1's full load would need 0.31 mW less in it.

One more tree trial on the same placement, T-g, put each leaf gate beside
the buffer of its group instead of at its registers, so that the long wire
from the group to the gate lies behind the gate and switches only while the
gate is open. On the estimate the hash window lost 0.10 mW and the ratio
went from 41.04% (run T2's tree, the same estimate) to 40.88%, and it was
not taken into the flow: the wires from the group buffers to the hash
unit's gates are a small part of its tree, most of which is the register
trees and the registers' own clock pins.

Release 1.1: attempts on the hash unit
--------------------------------------

The designed tree is the first of the three new attempts that the hashing
share allows. The second and third change the hash unit's RTL. Each was
built as a trial on a branch of its own from the release's commit
``d9dc36f``: the unit bench, the model check and sign-off's ``lock``,
``design``, ``bench``, ``coverage`` and ``mutants`` checks first, then the
flow to the routed, filled database on three threads (a local edit of the
thread count), and sign-off's power check on that database before the ECO
stage for each window (the ``signoff run --only power`` commands that
``scripts/power_ratio.py`` starts, given the routed database with ``-D
final=``). Run T2's routed database, which is release 1.1's, measured the
same way is the baseline.

.. list-table:: Standard cells before the ECO stage (mW, typical corner)
   :header-rows: 1

   * - Window
     - Run T2 (release 1.1)
     - Trial A2, control registers on leaf gates
     - Trial A3, working variables in place
   * - ``workload``
     - 33.080
     - 33.064
     - 33.062
   * - ``idle``
     - 0.915 (2.77%)
     - 0.941 (2.85%)
     - 0.939 (2.84%)
   * - ``hash``
     - 13.489 (40.78%)
     - 13.348 (40.37%)
     - 13.871 (41.95%)
   * - setup / hold on sign-off's extraction (ns)
     - -0.254 / -0.106
     - -0.701 / -0.257
     - -0.530 / -0.002

Run T2's final database, after the ECO stage, reads 40.91%, so the stage
adds about 0.13 points; the trials were not taken through it.

Trial A2: control registers on leaf gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Of the 88 registers on the hash unit's root clock, 37 were moved onto leaf
gates whose enables are exactly their load conditions. The message unit's
``index``, ``bytes``, ``data_done``, ``marker_done`` and ``length_armed``
(21 flops) share the gate of the previous-word register, renamed
``u_take_icg``, whose enable ``start || take`` is open in 17.0% of busy
cycles. The hash unit's ``step``, ``phase``, ``collect_count``,
``write_step`` and ``instantiated`` (16 flops) get a new gate,
``u_step_icg``, open on an accepted command, on a TRNG word and outside the
idle, collect and digest-wait states (3.96% of busy cycles). Every moved
flop keeps its reset and its next-state logic. ``produced`` and ``round``
stay on the root clock, since a shared gate would be open in 73.9% of busy
cycles. The engine's ``state`` and ``step`` were left too: a gate for them
was the 57th under the root gate and stopped the tree stage at the fanout
limit (``runs/clock_tree.rst``). ``position`` (16 flops), which can share the
gate of the word registers, was left out of the measured commit by a
mistake in the trial and should be gated in a next attempt. The unit bench (seeds 1 to 3), the model check, the top-level
unit bench, xcheck (21 outputs, none unknown) and sign-off's bench (15 of
15), coverage and mutants (the two known survivors) pass.

The unit's registers clocked a busy cycle fell from 505.2 to 472.4 in the
RTL simulation of the hash window (497.4 to 465.1 a core cycle in the
routed database's activity), and the hash window lost 0.141 mW, 0.41
points. The gating itself saved about 0.31 mW (0.163 mW in the moved
flip-flops, 0.149 mW in tree buffers). About 0.27 mW went back because the
SHA-256 engine synthesized differently although its source did not change:
7,213 cells against 7,290, with a round-sum adder about 1.4 ns deeper,
which took about 290 more repair buffers (1,113 to 1,404) and gave the
trial's worst setup path (``word_q[8]`` to ``sum_q[31]``, -0.701 ns). A
synthesis of release 1.1's RTL on three threads gives 7,290 cells, so the
difference follows from the edits in the other two files and not from the
thread count. Without it the hash window would read about 39.8% before the
ECO stage; that figure is an estimate and was not measured. Idle rose by
0.026 mW, in the ungated part of the tree, and was not traced. The ECO
stage, the sign-off checks after it and ``scripts/power_ratio.py`` were
not run on the trial. The attempt misses and was not merged.

Trial A3: working variables that stay in place
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each half of the round keeps its head register (``a``, ``e``) and puts the
older values in a ring of three 32-bit slots, each slot behind a gate of
its own. On an event of the half only the oldest slot takes the old head,
and one-hot marks, clocked with the half, select ``b``, ``c``, ``d`` and
``f``, ``g``, ``h`` from the slots. The selects of ``next_h`` and
``next_d`` are registered one cycle ahead. The registers clocked on an
event fall from 128 to 73 in the ``e`` half and 67 in the ``a`` half. The
unit bench (45 checks), the model check, the sign-off bench (15 of 15),
coverage (lines 100%, branches 99.84%) and mutants (the same two survivors)
pass. A simulation of the old and new engine side by side found no
difference at the ports or in ``a`` to ``h`` over seven seeds of 400,000
cycles. After a core reset in the middle of a hash, the unused values of
``b`` to ``h`` come back in another order until the next round starts;
the ports are the same.

The flow needed one change. The hash unit's root gate now clocks 61 gates,
whose eight group buffers and the register cluster gave the gate's driver
nine loads, and ``flow/clock_tree.tcl`` stopped at the fanout limit of
eight. The trial feeds the cluster from a group buffer in that case, which
puts the unit's 91 root-clock registers one buffer later. The tree script
of release 1.1 therefore takes at most seven gate groups under a root gate,
which any RTL that adds leaf gates to the hash unit will reach.

In the hash window the working-variable clock pins fell from 195.7 to
107.0 a cycle (497.4 to 411.6 for the whole unit), and the SHA-256 engine's
flip-flops from 5.34 to 4.74 mW. Its logic rose from 3.09 to 4.00 mW, of
which 0.67 mW is buffers: the marks and selects switch on every event and
each drives 32 to 96 multiplexer inputs, and placement added 437 buffers
(1,080 to 1,517). The hashing share rose by 1.2 points. Timing got worse
as well: the ``e`` round path is 7.07 ns against 6.68 ns, since synthesis
merged the ``f`` and ``g`` selects into the choose function ahead of the
adder (-0.377 ns into ``e``), the slot selects reach ``a`` at -0.32 ns, and
the later register cluster leaves the Hash_DRBG state at -0.530 ns. The
attempt misses and was not merged.

Probe after release 1.1: cell downsizing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lever that needs no RTL change is to downsize cells where setup slack
allows. ``scripts/probe_recover_power.tcl`` estimates it on a final
database: it reads sign-off's slow-corner extraction for timing and its
typical-corner extraction and per-pin activity for the ``hash`` and
``workload`` windows (the files that sign-off's power check writes),
reports power at the typical corner, runs ``repair_timing -recover_power
100 -setup_margin 0.1`` and reports power again with the same activity.
The resized cells keep their wires, so the figures estimate the change and
are not a layout. It was run on release 1.1's final database (run R12, two
threads, 28 December):

.. list-table:: Standard cells, typical corner (mW), same session before and after
   :header-rows: 1

   * - Window
     - Before
     - After downsizing 1,164 cells
   * - ``hash``
     - 13.580
     - 13.542 (logic 3.834 to 3.799)
   * - ``workload``
     - 32.852
     - 32.566 (logic 12.140 to 11.887)
   * - hashing share
     - 41.34%
     - 41.58%
   * - worst setup, slow corner (ns)
     - +0.03
     - +0.02

The probe reads the share 0.43 points above sign-off's 40.91% for the same
database; every net of the extraction was found, and the difference from
sign-off's own power computation was not traced, so only the before and
after figures of one session are compared. Downsizing saves 0.04 mW in the hash window but 0.29 mW at
full load, where the Montgomery unit's logic switches, so the share rises
by a quarter of a point. The lever is not taken. A downsizing limited to
the hash unit would save no more than the 0.04 mW above at this margin, a
seventh of the 0.26 mW that the share needs.

Trial A2b after release 1.1: A2 with ``position`` gated
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trial A2b takes trial A2 and moves the SHA-256 engine's write ``position``
(16 flops, loaded on ``produce``) onto the word registers' gate, with no
new gate; the rotation is written as ``(position << 1) | (position >> 15)``.
The hash unit's root gate then clocks 35 registers directly (release 88,
A2 51). The unit bench (seeds 1 to 3), the model check, xcheck and
sign-off's bench (15 of 15), coverage and mutants (the two known
survivors) pass. The flow ran to the routed, filled database on eight
threads (a local edit), and the power was measured before the ECO stage as
for A2 and A3.

.. list-table:: Trial A2b before the ECO stage (standard cells, mW, typical corner)
   :header-rows: 1

   * - Figure
     - Run T2 (release 1.1)
     - Trial A2
     - Trial A2b
   * - ``workload``
     - 33.080
     - 33.064
     - 33.237
   * - ``idle``
     - 0.915 (2.77%)
     - 0.941 (2.85%)
     - 1.030 (3.10%)
   * - ``hash``
     - 13.489 (40.78%)
     - 13.348 (40.37%)
     - 13.340 (40.14%)
   * - hash-unit registers clocked a core cycle, hash window
     - 497.4
     - 465.1
     - 459.9
   * - setup / hold on sign-off's extraction (ns)
     - -0.254 / -0.106
     - -0.701 / -0.257
     - -0.304 / +0.011

The engine's repair buffers came back to release 1.1's level (0.905 mW in
the hash window against 0.908 mW; A2 1.182 mW), and the gating saved
0.19 mW in the tree under the hash root gate and 0.22 mW in flip-flops.
The ungated part of the tree rose by 0.106 mW, 0.056 mW of it in two
always-on repeaters that the channel script added where the leaf of the
register and domain units now crosses the SRAM stack, which also explains
most of the idle rise. The share misses 40%.

The trial has a flaw that keeps it from a release as built:
``flow/outline.tcl`` sizes the die from the synthesized area at 53%
utilization, and the smaller engine gave a die of 1,723.68 x 1,149.12 um
(1,980,717 um2) in place of the frozen 1,729.44 x 1,152.90 um, which
sign-off's ``goals`` check would fail. The figures above are therefore on
a die 0.66% smaller than release 1.1's, and the effect of that on power
was not measured. The ECO stage, sign-off's other checks and
``scripts/power_ratio.py`` were not run on the trial.

Synthesis-only runs found why A2's engine synthesized 1.4 ns deeper while
its source was the same. The engine's netlist is the same after the coarse
passes; before the generic ABC call of the fine step it holds the same
8,623 gates in another order, and that order follows Yosys's name counter,
which every structural edit in a module synthesized earlier moves. With the
release's RTL unchanged, advancing the counter by a dummy module of 300
gates gave A2's deep round-sum path (6.51 ns through 40 cells), and one of
49 gates another mapping (7,324 cells). Both mappings meet 7.3 ns before
wiring, so synthesis has no reason to prefer the shallow one. The shift
form of the rotation happened to map better than the release (round sum
arriving at 4.98 ns against 5.24 ns), but any later edit ahead of the
engine can undo that. An RTL change in the hash unit therefore needs the
engine's depth checked after synthesis, and a lasting cure is a flow
change, such as synthesizing the engine on its own, that was not tried.

Where the hashing share stands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three new attempts are recorded, and all miss 40%: the designed tree
reads 40.91% on release 1.1's final database, trial A2 40.37% and trial A3
41.95% before the ECO stage (against 40.78% for release 1.1 at the same
point). The row stays in ``signoff/pending`` with release 1.1's 40.91%.
What limits the figure is the hash unit itself, which is idle at full load
and draws 11.3 of the hash window's 13.6 mW, most of it in the round's
registers and adders. Trial A2 gives about 0.3 mW where the round's
synthesis does not move; a next attempt would take A2 with ``position``
back on a gate, a tree level under the hash root gate for more gates, and
a check that the round adder synthesizes as before. Trial A2b did the
first and reached 40.14% before the ECO stage, but on a die that the flow
sized smaller than the frozen outline. Cell downsizing, probed after the
release, raises the share. Release 1.2 reads 40.90% on its final database
(run R13), and the row stays in ``signoff/pending`` with that figure.


Release 1.3: two rounds every three cycles
------------------------------------------

The lever of release 1.3 is the rate of the round, not its energy. The
specification's power limits come from the SoC's standby budget and set no
hash latency, and the SHA-256 engine was the bottleneck of the hash window
(its half gates open 77.6% of the window). The engine now produces a word
in at most two of any three cycles (commit ``dbe5f04``), so its word,
schedule, sum and half gates open at two thirds of the rate while the
energy of each round stays the same. One round every two cycles was tried
first and rejected, because ``GET_CHALLENGE`` then took 1,657 cycles and
the testbench's ``errors`` run expects its response within 1,500
(``runs/hash_pace.rst``). Each round stays a one-cycle path, with no timing
exception: the sum formed with ``word_full`` is consumed in the next cycle,
so the paths into ``sum_q``, ``e`` and ``a`` cannot take two cycles without
a new pipeline. The round's five adders are modules of their own
(``runs/synth_order.rst``), so that the round maps as a fast adder whatever
the edits around it.

Run V13 is the flow of commit ``33cb388`` on twelve threads in a clean
clone (28 December, 06:26 to 07:28 with the ECO stage, views to 07:31). Its
figures below are from sign-off's power check on the routed design before
the ECO stage and on the final database after it, each window in a run of
its own (``signoff run signoff/dau.toml --only power -D final=FOLDER``
with the window's ``power_run``, ``power_from`` and ``power_to``, as
``scripts/power_ratio.py`` sets them).
The baselines are release 1.2's routed design (run T2, the same file as run
R13's) and final database (run R13).

.. list-table:: Standard cells, typical corner (mW)
   :header-rows: 1

   * - Window
     - Release 1.2 routed
     - Run V13 routed
     - Release 1.2 final (R13)
     - Run V13 final
   * - ``workload``
     - 33.080
     - 33.039
     - 33.185
     - 33.155
   * - ``idle``
     - 0.915 (2.77%)
     - 0.932 (2.82%)
     - 0.931 (2.81%)
     - 0.944 (2.85%)
   * - ``hash``
     - 13.489 (40.78%)
     - 11.254 (34.06%)
     - 13.574 (40.90%)
     - 11.298 (34.08%)

The hashing share falls by 6.8 points, to 4.0 points inside the aim of 38%.
The windows' lengths come from the testbench's FIGURE lines (run HR0 for
release 1.2's RTL, run HR2 for this one), and power times length gives
each window's energy in the final databases:

.. list-table:: Window energy, standard cells, final database
   :header-rows: 1

   * - Window
     - Length, 1.2 / 1.3 (us)
     - Energy, 1.2 (uJ)
     - Energy, 1.3 (uJ)
   * - ``workload``
     - 1,722.641 / 1,722.867
     - 57.166
     - 57.123
   * - ``idle``
     - 50.006 / 50.005
     - 0.0466
     - 0.0472
   * - ``hash``
     - 272.611 / 349.700
     - 3.700
     - 3.951

The hash window's energy rose by 6.8% while its power fell by 16.8%. The
split by unit and group (``scripts/power_breakdown.py`` on the two final
databases) shows where it went:

.. list-table:: Hash window, final database (mW)
   :header-rows: 1

   * - Figure
     - Release 1.2 (R13)
     - Run V13
   * - hash unit: tree, flops, logic
     - 1.756, 5.857, 3.557 (11.312 with gates)
     - 1.490, 4.827, 2.775 (9.238 with gates)
   * - shared tree above the unit roots
     - 0.697
     - 0.726
   * - engine half gates open, word and sum gates open
     - 77.6%, 66.8%
     - 60.3%, 51.9%
   * - hash unit root gate open
     - 98.5%
     - 98.8%
   * - hash-unit register clock pins toggling a core cycle
     - 497.4
     - 408.1
   * - registers changing value a core cycle (all units)
     - 210
     - 166

The engine's registers and logic switch 22 to 26% less per core cycle,
which is the slower pace spread over a window 28% longer. What does not
slow down is the hash unit's control on its root clock, open in nearly
every cycle, and the sequencer and shared tree, whose power per cycle is
the same and whose energy therefore grows with the window. That part is
what the control-register gating of trial A2c (below) addresses.

Trial A2c: control-register gating at the new pace
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trial A2c makes the change of trial A2b again on the RTL of commit
``1abd834``, where the SHA-256 engine runs two rounds every three core
cycles and keeps its five carry-propagate adds as ``dau_add32`` modules.
The RTL of A2 and A2b was not kept, so it was written again from the two
records above. With the rounds slower, the unit's root-clock registers
take a larger part of the hash window than they did in release 1.1.

.. list-table:: Registers moved off the hash unit's root clock
   :header-rows: 1

   * - Registers
     - Flops
     - Gate
     - Enable
   * - ``index``, ``bytes``, ``data_done``, ``marker_done``,
       ``length_armed`` (``dau_hash_msg``)
     - 21
     - ``u_take_icg``, the previous word's gate renamed
     - ``start || take``
   * - ``step``, ``phase``, ``collect_count``, ``write_step``,
       ``instantiated`` (``dau_hash``)
     - 15
     - ``u_step_icg``, new
     - ``step_load``
   * - ``position`` (``dau_sha256``)
     - 16
     - ``u_word_icg``
     - ``produce``

``step_load`` is the load condition of its registers: an accepted command,
a TRNG word taken, and every cycle of a step other than idle and collect,
except in the hash phase, where it waits for the engine's ``done``. The
earlier records count 16 flops in this group, and the RTL declares 15.
``done`` and ``awake`` stay on the root clock, because ``done`` must clear
in the cycle after it is set, so the done pulse is now formed in a block of
its own from the same conditions. ``produce`` is raised only in the
engine's round state, where ``position`` loaded before. Every moved
register keeps its reset and next-state logic. ``produced``, ``round`` and
the engine's ``state`` and ``step`` stay on the root clock. The unit's root
clock now drives 34 flops directly, against 86 at ``1abd834`` (Yosys
``proc`` and ``flatten`` on the unit's five source files).

.. list-table:: Checks on trial A2c
   :header-rows: 1

   * - Check
     - Result
   * - hash unit bench, seeds 1 to 3
     - pass, 46 checks each; no round gate open on three consecutive
       cycles (31,110 openings a run)
   * - control, multiplier and top-level unit benches (1,024 bits)
     - pass
   * - ``make model``
     - pass
   * - ``scripts/run_xcheck.sh``
     - 21 passed, no control output unknown
   * - ``signoff run signoff/dau.toml --only
       lock,design,bench,coverage,mutants``
     - 5 passed: bench 15 of 15, coverage 8 of 8, mutants 2 of 2
   * - mutants drawn in all modules and in control logic
     - 28 of 32 and 20 of 20 caught, 2 equivalent, survivors 6 and 13 as
       before (Testbench, "Surviving mutants")

With the ``hash_done`` term taken out of ``step_load``, seed 1 of the hash
unit bench stops with ``BENCH FAIL watchdog after 200000 cycles``, so the
bench sees a lost load of these registers.

The gating was measured in the hash unit bench. A module bound to every
``dau_icg`` counted the cycles in which the unit's clock reached it with
``busy`` high and the gate's enable high. Each count was multiplied by the
flops behind the gate (from Yosys as above, plus the 32 of ``constant_q``,
which Yosys keeps as the register of the constant ROM), and the root-clock
flops count in every such cycle. The counting module is not kept in this
repository.

.. list-table:: Hash unit registers clocked a busy cycle (unit bench)
   :header-rows: 1

   * - Seed
     - ``1abd834``
     - Trial A2c
   * - 1
     - 427.5
     - 387.6
   * - 2
     - 427.2
     - 387.2
   * - 3
     - 427.4
     - 387.4

In seed 1, ``u_take_icg`` is open in 13.8% of the 14,532 busy cycles,
``u_step_icg`` in 3.7% and ``u_word_icg`` in 53.7%.

Synthesis alone was run (``make synth engine-depth`` on three CPUs, run
A2c-s). The synthesis-order record gives run ``K-base`` on the same RTL
apart from this change.

.. list-table:: Synthesis of trial A2c
   :header-rows: 1

   * - Figure
     - Run K-base
     - Run A2c-s
   * - engine cells
     - 6,665
     - 6,685
   * - deepest path into ``sum_q``, ``e``, ``a`` (ns)
     - 4.491, 4.240, 4.405
     - 4.589, 4.266, 4.344
   * - design logic cells
     - 33,522
     - 33,450
   * - design area (um2)
     - 898,628
     - 897,924
   * - clock gates in the hash unit
     - 55 (RTL)
     - 56

.. code-block:: text

   engine_depth: u_hash/u_sha256 (dau_sha256$dau_top.u_hash.u_sha256) 6685 cells
   engine_depth: sum_q 32 registers, deepest 4.589 ns (u_hash/u_sha256/consume$_DFF_PN0_/Q to u_hash/u_sha256/sum_q[31]$_DFF_P_/D)
   engine_depth: e     32 registers, deepest 4.266 ns (u_hash/u_sha256/e[1]$_DFF_P_/Q to u_hash/u_sha256/e[31]$_DFF_P_/D)
   engine_depth: a     32 registers, deepest 4.344 ns (u_hash/u_sha256/e[1]$_DFF_P_/Q to u_hash/u_sha256/a[31]$_DFF_P_/D)

The engine's round paths stay within 0.1 ns of run K-base, so the kept
adders hold the engine's mapping through this edit. Yosys's ``stat`` gives
37,067 cells in all. The 56 gates are counted in the synthesized hierarchy,
since the tree stage that prints them was not run, and the 55 of
``1abd834`` in its RTL. Seven groups of eight hold 56 gates, the most that
the tree script of release 1.1 took under one root gate with its
registers, so the second level of group buffers is not needed there yet.

The trial's RTL change is kept as ``runs/trial_a2c.patch`` (``git diff``
of the three RTL files against commit ``1abd834``, which has the RTL of
release 1.3; ``git apply runs/trial_a2c.patch`` restores it). It is not
merged, so release 1.3 does not contain it. The flow now fixes the frozen
outline (``runs/outline.rst``), so the 0.08% smaller synthesized area no
longer moves the die.
