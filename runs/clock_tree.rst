Clock tree and the SRAM branch
==============================

The clock tree was built on the placement of the three-element RTL with
``CTS_CLUSTER_SIZE = 8``, ``CTS_CLUSTER_DIAMETER = 60`` and
``CTS_BUF_DISTANCE = 100``, so that no buffer drives more than the kit's
fanout limit of 8. The builder took 15 s. Timing repair then ran in
``flow/post_cts.tcl`` on the flow SDC, at both corners.

SRAM clock pins
---------------

The tree builder balances every gate under ``core_clk``, including
``u_clkrst/u_mem_icg``, through chains of ``buf_16`` delay buffers that
several gates share. As built, the SRAM clock pins came out after the
register leaves, not ahead of them::

    post_cts: SRAM clock pins -0.266 ns ahead of the registers as built
    post_cts: u_mem_icg clock moved from delaynet_30_core_clk to delaynet_39_core_clk
    post_cts: SRAM clock pins 0.451 ns ahead of the registers

``flow/post_cts.tcl`` now walks up the delay chain in front of
``u_mem_icg`` and connects the gate's clock to the net whose arrival gives a
lead of about 0.5 ns, in at most three passes. The other gates on the chain
keep their taps. Some of the balancing buffers carry hierarchical names
(``u_clkrst/u_mem_icg/delaybuf_96_core_clk``), which the first version of the
walk missed.

Repair buffer chains
--------------------

After setup and hold repair, the worst path ran through 27 ``rebuffer`` cells
in series, which setup repair had strung on a side path of the accumulator::

    u_mont/u_acc/sum[35]$_DFF_P_/D (sg13g2_sdfrbpq_1)   10.44   11.16   -0.72 (VIOLATED)
         1    0.01    0.06    0.14    7.80 ^ u_mont/u_acc/rebuffer19288/X (sg13g2_buf_1)
         ...
         1    0.00    0.04    0.10   10.83 ^ u_mont/u_acc/rebuffer19262/X (sg13g2_buf_1)

``flow/post_cts.tcl`` now removes every repair buffer that drives or follows
another one (59 of 83), then repairs setup again without buffering and hold
after it. Note that ``remove_buffers`` must get the names expanded
(``remove_buffers {*}$names``). Given one list argument, it matched nothing
and removed all 7,316 buffers of the design, the clock tree included, which
left setup at -23.6 ns in a trial.

Setup repair is capped at 2,000 iterations (``DAU_REPAIR_ITERATIONS``). On the
four-element RTL it ran 1,100 iterations at -1.31 ns on the carry loop without
gain.

Figures
-------

All at the slow corner, read by ``make clock-report`` on ``4_cts.odb``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core register insertion (min, mean, max)
     - 3.704, 3.943, 4.208 ns
   * - Core register skew
     - 0.504 ns over 5,236 registers
   * - Ring register insertion (min, mean, max)
     - 1.122, 1.172, 1.192 ns
   * - SRAM clock pins
     - 3.487 to 3.496 ns, 0.451 ns ahead of the register mean
   * - Hold buffers on SRAM inputs
     - 2
   * - Hold buffers in all
     - 227

.. list-table::
   :header-rows: 1

   * - Step (func SDC, both corners)
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - Placement, ideal clocks
     - -0.159
     - -0.53
     - -0.375
   * - Tree, first repair
     - -0.724
     - -3.63
     - 0.030
   * - Tree, chains removed and repaired again
     - -0.22
     -
     - 0.030

The remaining misses end on ``u_mont/u_acc/sum``. Their launch registers in
the elements are clocked about 0.5 ns after the accumulator's capture
registers, because both sit behind two levels of gating on branches that the
builder balances only coarsely.

Run e3-k
--------

The tree of run e3-k (``make signoff`` from a clean checkout) was built with
``buf_2`` to ``buf_8``, a ``buf_8`` root and ``buf_4`` leaves, and then moved
by the useful-skew step (``runs/useful_skew.rst``). Figures from
``make clock-report`` on its ``4_cts.odb``, at the slow corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core register insertion (min, mean, max)
     - 3.453, 3.802, 4.813 ns
   * - Core register skew, the useful skew included
     - 1.360 ns over 5,382 registers
   * - Ring register insertion (min, mean, max)
     - 0.991, 1.030, 1.044 ns
   * - SRAM clock pins
     - 3.043 to 3.399 ns, 0.543 ns ahead of the register mean
   * - Hold buffers on SRAM inputs
     - 20
   * - Tree buffers
     - 2,005 (none ``buf_16``), 148 of them for balancing, and 101 ``buf_2``
       added by the useful-skew step

``u_mem_t0`` and ``u_mem_t1`` get their clock about 0.75 ns ahead of the
register mean, the outer SRAMs 0.40 to 0.47 ns. Sign-off's ``clocks`` check
on the final layout passed every item at every corner, including port skew
(run e3-k, ``runs/signoff_clean.rst``).

Tree from the pin, buf_2 and buf_4 (run B)
-------------------------------------------

The power record (``runs/power.rst``) put 7.96 mW of the hash window and
12.96 mW of full load in the tree of run e3-k. Every tree buffer was a
``buf_8``, 145 of them balancing delay buffers in chains of up to 25, and
the clock port's ``buf_2`` driver ran 1.1 mm of wire from the south edge to
the root. Run B builds the tree from ``buf_2`` and ``buf_4`` with a ``buf_4``
root (which the builder also takes for its delay buffers) and drives each
clock from a buffer at its pin (``flow/clock_root.tcl``: ``buf_16`` for
``core_clk``, ``buf_8`` for ``ring_clk``). The trials that chose this are
tabled in ``runs/power.rst``. Placing the gates at their sinks' centroid
before the tree changed nothing, since the builder places each gated tree
from its sinks, and a delay-buffer derate of 0.5 built the same tree.

.. list-table:: The tree before and after (slow corner unless named)
   :header-rows: 1

   * - Figure
     - Run e3-k
     - Run B
   * - tree buffers after the tree stage
     - 2,108 (1,790 ``buf_8``), 145 delay, 101 skew
     - 2,264 (2,153 ``buf_4``), 220 delay, 92 skew
   * - ``core_clk`` insertion after the tree, min / mean / max (ns),
       ``flow/clock_report.tcl`` with the fitted wire values
     - 3.83 / 4.20 / 5.30
     - 4.34 / 5.06 / 5.85
   * - ``core_clk`` insertion of the final database, min / mean / max (ns),
       slow, typical and fast (``scripts/integration_figures.tcl``)
     - mean 3.09 slow, 1.94 typical, 1.28 fast
     - 3.55 / 4.32 / 5.37 slow, 2.18 / 2.66 / 3.29 typical, 1.41 / 1.73 /
       2.15 fast
   * - ``ring_clk`` insertion of the final database, mean (ns)
     -
     - 0.96 slow, 0.60 typical, 0.39 fast
   * - SRAM clock pins ahead of the mean register, final database (ns)
     -
     - 0.29 to 0.60
   * - tree power, ``workload`` / ``idle`` / ``hash`` (mW)
     - 12.96 / 1.66 / 7.96
     - 8.04 / 1.17 / 4.51
   * - setup and hold after the tree's repair (flow's estimate)
     - +0.088 ns, hold met
     - -0.02 ns, -0.01 ns

The tree draws 38% less in full load and 43% less while hashing, but its
mean insertion on the final database rose by 1.2 ns at the slow corner, away from the
2.5 ns that the chip would like. Three things hold it there. Every
``buf_4`` stage is about 40 ps slower than a ``buf_8`` stage. The SRAM
wrappers' read-data registers and the mailbox's event registers now sit
behind a second gate, and the tree builder balances every branch to the
deepest, so the 220 delay buffers lift all other branches to it. And each
gate is a ``sg13g2_slgcp_1``, the kit's only clock gate with a test enable,
which drives the wire to its subtree's root at about 0.45 ns of slew. A tree
built to the floorplan (a trunk to the band's centre, root gates at their
registers with a strong buffer beside each, and balance by structure rather
than by delay chains) was not built in this run.

The designed tree (release 1.1)
-------------------------------

``flow/clock_tree.tcl`` builds the ``core_clk`` tree from the floorplan in
``PRE_CTS_TCL``, and the tree builder now builds ``ring_clk`` alone. Every
object is found by query (the clock port, the cells with a ``GCLK`` pin, the
pins of block instances, the register clock pins). From the port to the
registers:

- the port's ``buf_16`` at the south pin (``flow/clock_root.tcl``, as
  before);
- a trunk of ``buf_16`` at most 440 um apart (``DAU_TRUNK_STEP``), north
  along the pin's column and east along the middle of the band between the
  two SRAM stacks, to the band's centre at (865, 576) um: four buffers, 330 um
  apart, over 1,321 um;
- a spine along the band's middle line: two ``buf_16`` arms a quarter of the
  core's width either side of the centre, each with two ``buf_16`` taps an
  eighth further out, at x = 231, 654, 1,076 and 1,498 um, so that every tap
  is the same wire length and the same two buffers from the centre;
- every clock gate moved to the centroid of its own loads, deepest first,
  with a driver beside its output (``buf_8``; ``buf_16`` where it drives
  SRAMs or further gates). A gate that clocks further gates feeds them in
  compact groups of at most eight, each from a buffer at the group's
  centroid (``buf_8``, ``buf_16`` where the group spans more than 300 um);
- the three root gates that clock further gates (``u_hash_icg``,
  ``u_mont_icg``, ``u_seq_icg``) from the trunk's end, the SRAM gate
  (``u_mem_icg``) from the nearer arm of the spine, and the other gates on
  ``core_clk`` (the APB filter's, the domain's, the register file's and the
  mailbox input's) from the nearest spine tap; the registers that
  ``core_clk`` clocks directly from one cluster driver a tap;
- a ``buf_8`` beside each SRAM clock pin, driven from the SRAM gate's
  ``buf_16`` (from commit ``301b1b8``; see run T1 below);
- below every driver, a register tree built by grouping: the sinks in
  compact groups of at most eight, halving the longer side of their bounding
  box, a buffer at each group's centroid (``buf_4``, or ``buf_8`` where the
  group spans more than 100 um), and those buffers grouped the same way
  until at most eight remain on the driver. Every register of a branch is
  equally deep, and no buffer drives more than the fanout limit of eight.

The SRAM clock pins sit behind one gate and two buffers, and most registers
behind two gates and at least four buffers, so the SRAM pins lead the
registers by construction; the walk up the balancing chain in
``flow/post_cts.tcl`` finds no chain and leaves them. The tree builder moves the driver of every net that it is given, so it
is given none of these nets, and ``flow/post_cts.tcl`` first puts any gate
driver that legalization moved more than 20 um back beside its gate.

Two steps of ``flow/useful_skew.tcl`` changed with the tree. Port branches
are now centred on the mean arrival of all of the clock's registers, the
reference of the port budgets (``at_mean_arrival`` in the sign-off SDC
helpers), where they were centred on the mean of the port registers; with
the stock tree the two means were the same. And a useful-skew move that
delays a gate's registers puts its ``buf_2`` cells behind the gate, between
its output and its driver, where the gate's enable has the slack that the
move would have given it, so that they switch only while the gate is open
(0.14 mW of the hash window on the estimate below, against 0.34 mW in front
of the gates in trial T-c).

Trials at the tree stage
~~~~~~~~~~~~~~~~~~~~~~~~

Each trial ran the flow's tree stage (``do-cts``, with ``flow/post_cts.tcl``
and its repair) on run H's placement (``3_place.odb`` of release 1.0), in a
build folder of its own. Runs T1 and T2 built the same placement, and their
tree-stage databases are the ones of T-e and T-f (T1's ``4_1_cts.odb`` has
the same SHA-1 as T-e's, both at twelve threads; T-f is T2's own database).
Insertion is from ``flow/clock_report.tcl`` (slow
corner, the fitted wire values, placement parasitics); power from
``scripts/tree_power.tcl``, which annotates the activity of run H's power
runs (``power-hash``, ``power-workload``, ``power-idle``) by pin name and
gives every tree buffer that those databases did not have the activity of
the net that drives it, at the typical corner with placement parasitics.
Slack is the flow's own after the tree stage's repair (both corners, flow
SDC).

.. list-table:: Tree-stage trials on run H's placement
   :header-rows: 1

   * - Trial
     - What changed
     - ``core_clk`` insertion, slow (ns)
     - Clock buffers
     - Hash / workload (mW)
     - Hash share
     - Setup / hold (ns)
   * - release 1.0's tree (run H)
     - stock tree builder, ``buf_2`` and ``buf_4``
     - 4.34 / 5.03 / 5.84
     - 2,385
     - 15.16 / 35.55
     - 42.64%
     - -0.02 / +0.01
   * - T-a
     - trunk, spine and gate drivers; the tree builder for each driver's
       net (``-clk_nets``)
     - 3.16 mean (before repair)
     - 2,336
     - 14.53 / 34.64
     - 41.93%
     - -0.41 / -0.02
   * - T-b
     - register trees by grouping in place of the tree builder
     - 1.43 / 2.81 / 3.15 (before repair)
     - 887
     - 13.08 / 31.72 (before repair)
     - 41.22%
     - not repaired
   * - T-c
     - root gates from the spine's arms
     - 2.59 mean (before repair)
     - 993
     - 13.51 / 32.35
     - 41.77%
     - -0.03 / +0.01
   * - T-d
     - buffer sizes by span; useful-skew cells behind gates
     - 2.53 mean (before repair)
     - -
     - -
     - -
     - -0.23 / -0.03
   * - T-e (run T1's tree, ``534be3f``)
     - root gates from the trunk's end; port branches centred on the mean
       of all registers
     - 1.39 / 2.47 / 3.18
     - 1,026
     - 13.56 / 33.00
     - 41.10%
     - -0.03 / -0.03
   * - T-f (run T2's tree, ``301b1b8``)
     - a ``buf_8`` beside each SRAM clock pin, the SRAM gate from the
       spine's arm
     - 1.39 / 2.47 / 3.18
     - 1,032
     - 13.57 / 33.08
     - 41.04%
     - -0.03 / -0.03
   * - T-g (trial only)
     - T-f with each leaf gate beside its group's buffer
     - 1.39 / 2.43 / 2.90
     - -
     - 13.48 / 32.96
     - 40.88%
     - +0.02 / +0.01

T-a showed what the tree builder costs below the drivers: with each net
given to it alone it still built binary trees of ``buf_4`` every 100 um,
1,776 of its own buffers for 5,389 registers, and 0.6 to 1.1 ns from a
driver to the leaf gates below a root gate. Grouping by eight (T-b) needs
720 leaf buffers and takes the mean insertion below 2.9 ns. In T-d the
ports' capture registers sat 0.7 to 1.1 ns ahead of the mean of all
registers (the one-level gates and the ungated registers are two gate stages
shallower than the hashing and multiplier registers), and the flow SDC's
port budgets, which count from the register nearest that mean, read -0.75
ns on the mailbox response path; T-e centres those branches on that mean
(about 40 ``buf_2`` in front of ten port branches).

The insertion figures marked "before repair" come from the same tree built
without the tree stage's repair and skew steps (the tree and legalization
only), which move the mean by a few tens of ps.

Tree buffers of T-e against release 1.0's tree, same placement and estimate
(mW):

.. list-table::
   :header-rows: 1

   * - Window
     - Release 1.0's tree
     - T-e
   * - ``workload``
     - 8.39
     - 6.04
   * - ``hash``
     - 4.46
     - 2.93
   * - ``idle``
     - 1.20 (total 1.40)
     - 0.73 (total 0.93)

.. list-table:: Clock buffers by kind after the tree stage
   :header-rows: 1

   * - Kind
     - Release 1.0's tree
     - T-e
   * - trunk, spine and taps (``buf_16``)
     - port buffer only
     - 1 + 4 + 2 + 4
   * - gate drivers (``buf_8``, ``buf_16``)
     - -
     - 102, 4
   * - group buffers for leaf gates (``buf_8``, ``buf_16``)
     - -
     - 4, 9
   * - register-tree buffers (``buf_4``, ``buf_8``, ``buf_16``)
     - 1,928 ``buf_4`` (tree builder, leaves included)
     - 377, 343, 7 (by grouping), 3 cluster drivers
   * - balancing delay buffers
     - 214 ``buf_4``
     - none
   * - useful-skew and port-centring ``buf_2``
     - 66
     - 127
   * - channel buffers beyond the SRAM stacks (``buf_8``)
     - 17
     - 12
   * - ``ring_clk`` (tree builder)
     - counted above
     - 18 ``buf_4``

Before and after, on the final databases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 is run H (``make signoff`` of ``9310043``), the designed tree run
T2 (``make signoff`` of ``301b1b8``), both from the same placement. Insertion
and port spread come from ``scripts/integration_figures.py`` on each run's
final database with sign-off's parasitics (``func``, midway between the
early and late arrival, 5% derates); power from each run's power check
(``scripts/power_breakdown.py`` on ``scripts/power_ratio.py``'s runs);
slack from sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run H)
     - Designed tree (run T2)
   * - ``core_clk`` insertion, min / mean / max (ns), slow
     - 3.511 / 4.215 / 5.254
     - 1.151 / 2.175 / 2.901
   * - the same, typical
     - 2.137 / 2.581 / 3.212
     - 0.739 / 1.382 / 1.827
   * - the same, fast
     - 1.370 / 1.675 / 2.098
     - 0.513 / 0.931 / 1.233
   * - ``core_clk`` skew over all registers, slow / typical / fast (ns)
     - 1.743 / 1.075 / 0.728
     - 1.751 / 1.088 / 0.721
   * - port registers against the mean, slow (ns)
     - -0.185 to +0.194
     - -0.322 to -0.012
   * - ``ring_clk`` insertion, mean (ns), slow / typical / fast
     - 0.953 / 0.591 / 0.392
     - 0.873 / 0.550 / 0.372
   * - SRAM clock pins ahead of the mean register, slow (ns)
     - 0.42 to 0.67
     - 0.28 to 0.58
   * - tree power, ``workload`` / ``idle`` / ``hash`` (mW)
     - 8.15 / 1.15 / 4.68
     - 6.08 / 0.73 / 2.97
   * - setup / hold after the tree stage's repair (flow's estimate, ns)
     - -0.02 / +0.01
     - -0.03 / -0.03
   * - setup / hold at sign-off (ns)
     - +0.040 / +0.008
     - +0.032 / +0.027

The mean insertion is 2.18 ns at the slow corner, under the aim of about
2.5 ns. Most of it is the floorplan's: the pin sits on the south edge 1.3 mm
of wire from the band's centre, and the trunk's port buffer and four
``buf_16`` take 0.81 ns to get there (run T1's worst path, sign-off's
extraction); each gate then costs about 0.3 ns with its driver, and the
hashing and multiplier registers sit behind two gates. The skew over all
registers is what it was, because the registers that ``core_clk`` clocks
directly and the one-level gates are two gate stages shallower than the
rest; the port registers among them are moved to the mean by about 40
``buf_2`` in front of their gates (``flow/useful_skew.tcl``), and the other
early registers are left early, where repair found no path that needs them
later.

Release 1.1 (run R12, the clean ``make signoff`` of ``d9dc36f``) built the
same tree database as run T2, file for file, so the figures of run T2 above
are release 1.1's. Release 1.2 (run R13, the clean ``make signoff`` of
``589a3b1``) built that tree database again. Its ECO stage sizes one leaf
buffer down (``ct_leaf_193``, ``buf_4`` to ``buf_2``), and the mean
register insertion on its final database is 2.175, 1.383 and 0.931 ns at
the slow, typical and fast corners, against 2.175, 1.382 and 0.931 ns for
release 1.1 (``doc/integration_figures.rst``).

The tree script has a limit that the hash unit's root gate already
reaches. Its driver feeds the gate groups (at most eight gates each) and
one register cluster, so the gate can take at most seven groups, 56 gates,
within the fanout limit of eight. The hash unit has 55 today. Trial A3 of
``runs/power.rst`` added six slot gates and the tree stage stopped with
nine loads on ``ct_drv_66``; the trial's fix fed the register cluster from
a group buffer, which made the unit's root-clock registers one buffer
later and cost 0.5 ns of setup on the Hash_DRBG state. A change that adds
gates under one root must give the tree another level of group buffers
there, and the flow of release 1.1 does not.

Second level of group buffers
-----------------------------

The tree script now groups the group buffers once more where they and the
register cluster would give a root gate's driver more than eight loads.
The cluster stays on the driver, so the root's own registers keep their
depth, and the leaf gates under that root are one buffer later. A root
with at most seven groups (or eight and no registers) is built as before.

Release 1.2's placed database (run R13's ``3_place.odb``) through
``do-cts`` on four threads with the new script gave a ``4_cts.odb`` with
the SHA-1 of run R13's (``201f1bdb7e3325620487fb4b18843dd882ff778b``), and
the same ``clock_tree:`` lines in the log. The unchanged script on four
threads gave the same checksum.

``tests/cases/clock_tree/crowded_root.tcl`` moves the multiplier root's 33
leaf gates under the hash root on that placement, which then clocks 88
gates in 11 groups and 88 registers. The script before the change stopped
on it:

.. code-block:: text

   clock_tree: u_clkrst/u_hash_icg/u_cell at (532, 580), 88 gates in 11 groups, 88 registers
   Error: cts.tcl, 6 clock_tree: ct_drv_93 drives 12 loads, over the fanout limit of 8

The new script completed the stage:

.. code-block:: text

   clock_tree: u_clkrst/u_hash_icg/u_cell, 11 group buffers behind 2 upper group buffers
   clock_tree: u_clkrst/u_hash_icg/u_cell at (532, 580), 88 gates in 11 groups, 88 registers
   clock_tree: core_clk, 868 buffers placed, register trees 0 1 2 buffers deep

.. list-table:: Hash root after the tree script (before the tree builder)
   :header-rows: 1

   * - Placement
     - Driver loads
     - Path to a root register
     - Largest fanout of a tree buffer
   * - run R13
     - 7 group buffers, 1 cluster
     - ``ct_drv_60``, ``ct_reg_68``, two leaf buffers
     - 8
   * - crowded root
     - 2 upper group buffers, 1 cluster
     - ``ct_drv_93``, ``ct_reg_107``, two leaf buffers
     - 8

On the crowded placement, ``flow/useful_skew.tcl`` later put ``buf_2``
stages in front of the hash root's cluster in ``4_cts.odb``, since the
edit changes the insertion that it aims at. Routing and timing of the
crowded placement were not run, as it is not a functional netlist.
