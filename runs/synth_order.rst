Synthesis order and the SHA-256 engine
======================================

The SHA-256 round (``u_hash/u_sha256``, module ``dau_sha256``) is a
single-cycle path at 7.3 ns, so its gate mapping should not move when another
module is edited. Two ways in which a module's mapping moves with edits
elsewhere were found. The first moved the sequencer and the array controller
in these runs and is closed by a fixed counter start. The second moved the
engine by up to 1.24 ns, and the engine's own edits moved it by 2.5 ns. It is
closed for the round's adders, which are now modules of their own
(``rtl/dau_add32.sv``), and the engine's deepest round path now moves by at
most 0.04 ns (section "Round adders kept as modules").

Yosys names the cells that its passes create from one counter (``autoidx``),
and ``techmap`` and ``opt_expr`` sort a module's cells topologically with
ties broken by name (``TopoSort`` with ``compare_ptr_by_name``), comparing
names as strings. The ``abc`` pass then extracts gates in the module's cell
order. While the counter has a variable number of digits, ``$9999`` sorts
after ``$10000``, so a counter that passes a power of ten inside a module
reorders its gates, and any edit in a module synthesized earlier changes
where that happens. The flow now starts the counter at 1,000,000,000 in both
synthesis steps (``YOSYS_FLAGS`` in ``flow/config.mk``, an ORFS variable
given to every Yosys call of the stage). Every generated number has ten
digits, and name order is creation order. ORFS and its scripts are
unchanged, and the netlist is the same as before.

A shift module written with processes, placed ahead of the engine, moved the
engine's deepest round path by up to 1.24 ns on the current RTL and 1.01 ns
on the release RTL, with the fixed start exactly as without it. The engine's
RTLIL after the canonicalize step was the same as without the shift module,
so the synthesis step depends on more than the counter. Synthesizing the
engine in a Yosys run of its own, which would isolate it, was not tried.

Tools
-----

``scripts/synth_order.sh ROUNDS FOLDER`` copies the RTL to a scratch folder,
places the shift module ``tests/cases/synth_order/dau_counter_shift.sv``
first in ``dau_top`` (``ROUNDS`` rounds, none for 0), and runs
``make synth`` and ``make engine-depth`` there. Set ``DAU_REVISION`` to take the
RTL from a commit, and ``DAU_SHIFT_PARENT=hash`` to place the shift module
in ``dau_hash`` after the engine. ``make engine-depth`` runs
``scripts/engine_depth.tcl`` in OpenSTA on ``1_2_yosys.v`` with the slow
Liberty files, an ideal 7.3 ns clock and no wires. It prints the engine's
leaf cells (the 21 clock-gate cells of its sub-modules included) and the
worst arrival from the engine's registers into ``sum_q``, ``e`` and ``a``::

    engine_depth: u_hash/u_sha256 (dau_sha256$dau_top.u_hash.u_sha256) 7366 cells
    engine_depth: 1296 registers in u_hash/u_sha256
    engine_depth: sum_q 32 registers, deepest 5.567 ns (u_hash/u_sha256/word_q[7]$_DFF_P_/Q to u_hash/u_sha256/sum_q[30]$_DFF_P_/D)
    engine_depth: e     32 registers, deepest 4.884 ns (u_hash/u_sha256/e[2]$_DFF_P_/Q to u_hash/u_sha256/e[30]$_DFF_P_/D)
    engine_depth: a     32 registers, deepest 5.074 ns (u_hash/u_sha256/a[1]$_DFF_P_/Q to u_hash/u_sha256/a[31]$_DFF_P_/D)

It fails (exit 1) on a missing Liberty file, a netlist without
``u_hash/u_sha256`` and a netlist in which the ``sum_q`` registers were
renamed, all three seen on copies of run ``base``'s netlist::

    engine_depth: FAIL no Liberty file /var/cache/dau-syn-base/flow/lib/missing.lib
    engine_depth: FAIL no instance u_hash/u_sha256
    engine_depth: FAIL no sum_q registers in u_hash/u_sha256

``scripts/engine_netlist.py`` prints the ``dau_sha256`` module of
``1_2_yosys.v`` with generated names numbered in order of use and source
paths cut to the file name. Runs are compared by ``cmp`` on its output.

Runs
----

Every run below is a synthesis in a folder of its own with this commit's
flow settings, made by ``scripts/synth_order.sh``. Runs with another counter
start than 1,000,000,000 set it on the command line, for example::

    scripts/synth_order.sh 0 /var/cache/dau-syn-cross997000 YOSYS_FLAGS="-v 3 --autoidx 997000"
    DAU_REVISION=589a3b1 scripts/synth_order.sh 1 /var/cache/dau-syn-relfixE1

The counter start 1 is Yosys's own. The current RTL is ``rtl/`` at this
commit, and the release RTL is that of commit 589a3b1 (release 1.2). The
shift module's cells include its buffers.

Shift module with assignments
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first form of the shift module (commit 020fa89) was written with
continuous assignments only. With it, and with counter starts alone, the
engine came out the same in every run of one RTL:

.. list-table::
   :header-rows: 1

   * - RTL
     - Engine cells
     - ``sum_q`` (ns)
     - ``e`` (ns)
     - ``a`` (ns)
   * - current
     - 7,366
     - 5.567
     - 4.884
     - 5.074
   * - release
     - 7,311
     - 4.992
     - 5.330
     - 5.139

The release's 7,311 cells are the 7,290 instances of the ``dau_sha256``
module itself and the 21 clock-gate cells of its sub-modules.

Design cells and area are the totals of Yosys's ``stat`` in
``synth_stat.txt``.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Shift module (cells)
     - Counter start
     - Design cells
     - Area (um2)
     - Engine netlist
   * - ``base``
     - current
     - none
     - 1
     - 37,950
     - 900,556
     - as ``base``
   * - ``shift2``
     - current
     - 2 rounds, last (872)
     - 1
     - 38,822
     - 909,613
     - as ``base``
   * - ``shift5``
     - current
     - 5 rounds, last (2,735)
     - 1
     - 40,685
     - 929,643
     - as ``base``
   * - ``idx200k``
     - current
     - none
     - 200,001
     - 37,950
     - 900,556
     - as ``base``
   * - ``idx900k``
     - current
     - none
     - 900,001
     - 37,950
     - 900,556
     - as ``base``
   * - ``cross900000``
     - current
     - none
     - 900,000
     - 37,950
     - 900,556
     - as ``base``
   * - ``cross970000``
     - current
     - none
     - 970,000
     - 37,950
     - 900,556
     - as ``base``
   * - ``cross990000``
     - current
     - none
     - 990,000
     - 37,950
     - 900,556
     - as ``base``
   * - ``cross996000``
     - current
     - none
     - 996,000
     - 37,952
     - 900,997
     - as ``base``
   * - ``cross996100``
     - current
     - none
     - 996,100
     - 37,952
     - 900,997
     - as ``base``
   * - ``cross996200``
     - current
     - none
     - 996,200
     - 38,029
     - 901,332
     - as ``base``
   * - ``cross996300``
     - current
     - none
     - 996,300
     - 37,927
     - 900,626
     - as ``base``
   * - ``cross996400``
     - current
     - none
     - 996,400
     - 37,950
     - 900,556
     - as ``base``
   * - ``cross996500``
     - current
     - none
     - 996,500
     - 37,955
     - 901,871
     - as ``base``
   * - ``cross996800``
     - current
     - none
     - 996,800
     - 37,965
     - 902,004
     - as ``base``
   * - ``cross997000``
     - current
     - none
     - 997,000
     - 37,935
     - 900,657
     - as ``base``
   * - ``fix0``
     - current
     - none
     - 1,000,000,000
     - 37,950
     - 900,556
     - as ``base``
   * - ``fix2``
     - current
     - 2 rounds, last (872)
     - 1,000,000,000
     - 38,822
     - 909,613
     - as ``base``
   * - ``fix5``
     - current
     - 5 rounds, last (2,735)
     - 1,000,000,000
     - 40,685
     - 929,643
     - as ``base``
   * - ``fixcross``
     - current
     - none
     - 1,000,997,000
     - 37,950
     - 900,556
     - as ``base``
   * - ``rel0``
     - release
     - none
     - 1
     - 37,895
     - 899,406
     - as ``rel0``
   * - ``rel1``
     - release
     - 1 round, last (376)
     - 1
     - 38,271
     - 903,211
     - as ``rel0``
   * - ``rel2``
     - release
     - 2 rounds, last (872)
     - 1
     - 38,767
     - 908,463
     - as ``rel0``
   * - ``relE1``
     - release
     - 1 round, first (376)
     - 1
     - 38,271
     - 903,211
     - as ``rel0``
   * - ``relE2``
     - release
     - 2 rounds, first (908)
     - 1
     - 39,016
     - 909,261
     - as ``rel0``
   * - ``relfix0``
     - release
     - none
     - 1,000,000,000
     - 37,895
     - 899,406
     - as ``rel0``
   * - ``relfixE1``
     - release
     - 1 round, first (376)
     - 1,000,000,000
     - 38,271
     - 903,211
     - as ``rel0``
   * - ``relfixE2``
     - release
     - 2 rounds, first (908)
     - 1,000,000,000
     - 39,016
     - 909,261
     - as ``rel0``

Runs marked "last" were made with an earlier version of the script that
placed the shift module last in ``dau_top``. The canonicalize step gave the
engine the same names with the shift module first or last (``proc`` numbers
the engine's multiplexers from 542 in runs ``rel0``, ``relE1`` and
``relE2``).

Shift module with processes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shift module in ``tests/cases/synth_order`` now selects bit by bit in
``always_comb`` processes (479 cells at one round, 2,683 at four). It moved
the engine on both RTLs, and the fixed counter start gave exactly the same
engine as Yosys's own start in every pair:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Shift module
     - Counter start
     - Engine cells
     - ``sum_q`` (ns)
     - ``e`` (ns)
     - ``a`` (ns)
     - Design cells
   * - ``base``
     - current
     - none
     - 1
     - 7,366
     - 5.567
     - 4.884
     - 5.074
     - 37,950
   * - ``curP1``
     - current
     - 1 round, first
     - 1
     - 7,314
     - 5.697
     - 5.788
     - 6.312
     - 38,103
   * - ``fixP1``
     - current
     - 1 round, first
     - 1,000,000,000
     - 7,314
     - 5.697
     - 5.788
     - 6.312
     - 38,103
   * - ``rel0``
     - release
     - none
     - 1
     - 7,311
     - 4.992
     - 5.330
     - 5.139
     - 37,895
   * - ``relP1``
     - release
     - 1 round, first
     - 1
     - 7,240
     - 5.826
     - 6.185
     - 6.145
     - 38,029
   * - ``relfixP1``
     - release
     - 1 round, first
     - 1,000,000,000
     - 7,240
     - 5.826
     - 6.185
     - 6.145
     - 38,029
   * - ``relP4``
     - release
     - 4 rounds, first
     - 1
     - 7,180
     - 5.114
     - 5.592
     - 5.058
     - 40,346
   * - ``relfixP4``
     - release
     - 4 rounds, first
     - 1,000,000,000
     - 7,180
     - 5.114
     - 5.592
     - 5.058
     - 40,346
   * - ``relH1``
     - release
     - 1 round, in ``dau_hash``
     - 1
     - 7,311
     - 4.992
     - 5.330
     - 5.139
     - 38,374
   * - ``relH4``
     - release
     - 4 rounds, in ``dau_hash``
     - 1
     - 7,260
     - 5.470
     - 5.369
     - 5.629
     - 40,527
   * - ``relfixH4``
     - release
     - 4 rounds, in ``dau_hash``
     - 1,000,000,000
     - 7,260
     - 5.470
     - 5.369
     - 5.629
     - 40,527

The engine netlists of each pair compared equal, and run ``relH1`` gave the
engine of run ``rel0``. On the current RTL the deepest path into ``a``
(``fixP1``) arrives at 6.31 ns, 1.24 ns later than in run ``base``. The engine's RTLIL after the canonicalize step
of run ``relP1`` is that of run ``rel0`` apart from source attributes. In
the hash unit the shift module is the module that ``proc`` takes just ahead
of the engine, and four rounds moved the engine's multiplexer names from
542 to 926 and up, which the fixed start turns into names of ten digits with
no change in the result.

Counter passing a power of ten
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``cross997000`` shows the effect of a counter that passes 1,000,000
inside a module. The sequencer came out with one logic cell and 14 buffers
fewer than in run ``base`` from the same RTL::

    u_seq   dau_seq$dau_top.u_seq   1447   136   157   0    (base)
    u_seq   dau_seq$dau_top.u_seq   1446   136   143   0    (cross997000)

Starts of 996,500 to 997,000 moved the sequencer, and starts of 996,000 to
996,300 moved the array controller (``dau_mont``), from 37,927 to 38,029
design cells against 37,950. The sequencer is synthesized just ahead of the
engine in every pass, yet no start moved the engine. Starts of 900,000 to
990,000 and 996,400, which pass 1,000,000 elsewhere, left the design as in
run ``base``. With the counter at ten digits, run ``fixcross`` (the same
shift of 997,000 on top of 1,000,000,000) gave the design of run ``fix0``.

The fixed start changes no name, module or cell. The whole netlists of runs
``base``, ``fix0`` and ``fixcross``, with generated numbers masked and source
paths cut, compared equal, so the hierarchy, the instance names and the
clock-gate cells are as before, and the scan replacement at the floorplan
starts from the same netlist.

Round adders kept as modules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pace change of commit dbe5f04 added one register and two gate inputs to
the engine, and its synthesis (fixed counter start) went to 7,196 engine
cells with the round sum at 7.51 ns, ``e`` at 6.47 ns and ``a`` at 7.03 ns.
A trial flow on that netlist entered the tree stage's repair at -1.93 ns
(``u_hash/u_sha256/a[31]``) against -0.26 ns in release 1.2, and was stopped.
A tighter ABC target (``ABC_CLOCK_PERIOD_IN_PS`` 5,200 and 6,000) gave the
same netlist: the stock speed script does not use the target in mapping.

Each of the round's five carry-propagate adds (schedule word, round sum,
``e``, ``a`` and the feed-forward) is now an instance of ``dau_add32``, which
``SYNTH_HIERARCHICAL`` with a minimum keep size of 0 keeps as a module
through mapping, so ABC maps each adder alone. ``scripts/engine_netlist.py``
now prints the engine's module and its five adder modules. Runs ``K-*`` are
synthesis-only runs of commit b71f3fa with the shift module of processes:

.. list-table::
   :header-rows: 1

   * - Run
     - Shift module
     - Engine cells
     - ``sum_q`` (ns)
     - ``e`` (ns)
     - ``a`` (ns)
     - Adder modules
     - Engine module
   * - ``K-base``
     - none
     - 6,665
     - 4.491
     - 4.240
     - 4.405
     - as ``K-base``
     - as ``K-base``
   * - ``K-P1``
     - 1 round, first
     - 6,665
     - 4.530
     - 4.240
     - 4.376
     - as ``K-base``
     - differs
   * - ``K-P4``
     - 4 rounds, first
     - 6,701
     - 4.529
     - 4.240
     - 4.414
     - as ``K-base``
     - differs
   * - ``K-H4``
     - 4 rounds, in ``dau_hash``
     - 6,666
     - 4.530
     - 4.240
     - 4.376
     - as ``K-base``
     - differs

The five adder netlists compared equal in every run. The engine's other
logic (carry-save stages, selects, schedule reads) still moves, and with it
the deepest round path by up to 0.04 ns, against 1.24 ns with the engine
flat. Every round path now arrives 0.5 to 1.1 ns earlier than in release
1.2's netlist (4.99, 5.33 and 5.14 ns). The whole design has 33,522 logic
cells in place of 33,840 and the same area within 0.01% (898,628 um2).

Prefix halves for core_clk 6.66 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Kept alone, each adder is mapped by ABC as if its inputs arrived at the
start of the cycle, and it came out as a 15-level chain of 2.9 ns. At
placement for a 6.66 ns core clock (run M0) the round sum then failed by
0.582 ns, with ``a`` at -0.337 ns, ``e`` at -0.288 ns and the chaining word
at -0.091 ns. Written as a flat Sklansky or Kogge-Stone tree, the adder
still came out between 2.6 and 3.0 ns, because ABC rebuilds a module's
logic as a whole. ``dau_add32`` now builds the Sklansky tree by halving, and
each half is an instance of ``dau_add32`` of its own, which synthesis also
keeps. ABC then maps one combining level at a time, and the tree keeps its
five levels (an XOR, five AND-OR levels and the sum XOR). The halves' pass
through ports get buffers in ``1_2_yosys.v``, which the floorplan step
removes with the other synthesis buffers. Runs were made with
``design.json`` at 6.66 ns, and the other modules' netlists equal M0's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Chain adders (M0)
     - Prefix halves
   * - Engine cells after synthesis
     - 6,665
     - 7,325 (640 of them pass-through buffers)
   * - ``sum_q``, ``e``, ``a`` after synthesis (ns)
     - 4.491, 4.240, 4.405
     - 3.276, 3.037, 3.174
   * - ``sum_q`` slack at placement (ns)
     - -0.582
     - 0.383
   * - ``e``, ``a`` slack at placement (ns)
     - -0.288, -0.337
     - 1.192, 0.881
   * - Chaining word slack at placement (ns)
     - -0.091
     - 0.967

No run of this change went past placement, and the hashing power was not
measured again. The last failing engine endpoints at placement are
``word_q`` (-0.247 ns), on the message path from ``u_hash``, which ends in
the engine's word select.

Not checked
-----------

What else in the synthesis step carries an edit elsewhere into the engine's
logic outside the adders was not found, and synthesizing the engine in a
Yosys run of its own was not tried. The deeper round sum of trial A2 in ``runs/power.rst`` (6.51 ns
after a dummy module of 300 gates, 7,324 engine cells after one of 49
gates) was not repeated with that dummy, whose form is not recorded. The
release's round sum was measured here at 4.99 ns (run ``rel0``), not the
5.24 ns of that record, whose conditions were not repeated. Counter starts
alone were tried on the current RTL only. No run went past synthesis, so
repair buffers, setup after placement and the scan cells were not compared.
Whole netlists were compared for runs ``base``, ``fix0`` and ``fixcross``
only, and for the other runs the engine's netlist and the design totals.
