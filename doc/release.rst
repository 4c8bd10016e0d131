Release notes
=============

Each release is named by the commit that it is built from and the commit
that records its sign-off run. Release 1.0 can still be built from its own
commit.

Release 1.5
-----------

Release 1.5 of ``dau_top`` is release 1.4 with one RTL change and one fix
to the ECO stage, at the same 150 MHz grade (``core_clk`` 6.66 ns) and with
every other figure of the specification held. It is built from commit
``767ae01`` and recorded by commit ``fdea14d``.
The views' headers name ``33197b5``, the last commit that changed what
they are built from.

What changed against release 1.4:

- the APB filter fails a forwarded access only on a lock, no longer on the
  live permissions, so a ``SIGNATURE`` that narrows the grant while an
  access waits on ``tapb_*`` leaves the target's ``PRDATA`` and
  ``PSLVERR`` (``1a687ad``; :doc:`interface`, debug APB filter);
- the ECO stage repeats its clock-buffer split until no clock net drives
  more than eight loads (``33197b5``); on the new layout one split had left
  ``ct_reg_124`` with nine;
- signal pins, which the flow places from the placement, moved along
  their edges, most on the south edge (the clock, reset, mode and ring
  pins), on the same edges and layers (:doc:`integration_figures`), and
  the mean ``core_clk`` insertion at the registers is 0.161 ns shorter
  (:doc:`integration`, hand-off views).

Run R18 made the release figures: the ECO stage, ``make views`` and
``make signoff-checks`` in the working checkout on eight threads, with
``signoff run signoff/dau.toml --release`` beside it
(``runs/signoff_R18.rst``). Its placement, tree and routed databases come
from a rebuild of every stage from synthesis in the same checkout (run
R18a). Run R19, ``make signoff`` in a fresh clone of ``767ae01``, ended in
**SIGNOFF PASS** with every own check passing and repeated R18's
databases, views and figures byte for byte.

What is signed off
~~~~~~~~~~~~~~~~~~

``signoff run signoff/dau.toml --release`` of run R18 ended in **SIGNOFF
PASS** with 32 checks passed (``frozen`` and ``levels`` not applicable).
It ran beside the ``--record`` run of the same database, so its
``record`` check compared the figures with release 1.4's row of
``runs/signoff.csv``; all 31 lay within 2%. ``make signoff-checks`` ended
in **SIGNOFF PASS** with every own check passing, and its ``--record`` run
wrote release 1.5's row. The ``period_ns`` goal holds ``core_clk`` at no
more than 6.66 ns. Signed off are:

- the RTL against the specification's testbench, its coverage and mutants,
  and the netlist against the RTL (``bench``, ``coverage``, ``mutants``,
  ``rtl``, ``equiv``, ``gatesim``);
- timing in ``func`` and ``shift`` at the slow, typical and fast corners
  with sign-off's own extraction: setup +0.109 ns at the slow corner, hold
  +0.036 ns at the fast corner; clocks, port budgets, electrical limits,
  constraints and exceptions;
- the layout: placement and macros, the power grid and IR drop (0.10% on
  VDD, 0.13% on VSS), routing, antennas, the kit's DRC deck, LVS, and the
  frozen outline of 1,729.44 x 1,152.90 um;
- the planted faults of ``signoff/dau.toml`` and the committed views, which
  equal the rebuilt ones.

The project's own checks on run R18 passed: no TopMetal2 shape, floorplan
51 of 51, xcheck 21 of 21 with no unknown control output after reset,
scan 26 of 26 (nine chains, no enable rise on exit), 99.42% of flops
behind clock gates (5,504 of 5,536), idle power 2.80% and hashing power
33.55% of full load (:doc:`power`).

.. list-table:: Release 1.5 against release 1.4
   :header-rows: 1

   * - Figure
     - Release 1.4 (run R17)
     - Release 1.5 (run R18)
   * - setup at the slow corner, hold at the fast corner (ns)
     - +0.069, +0.033
     - +0.109, +0.036
   * - ECO stage: entry setup (ns), cells added, resized
     - -0.606, 352, 53
     - -0.440, 308, 28
   * - ``core_clk`` mean register insertion, slow / typical / fast (ns)
     - 2.163 / 1.375 / 0.927
     - 2.002 / 1.270 / 0.851
   * - port registers against the mean, slow corner (ns)
     - -0.358 to -0.047
     - -0.261 to +0.071
   * - full load (mW): standard cells, SRAMs
     - 36.61, 16.48
     - 36.59, 16.48
   * - idle and hashing power, share of full load
     - 2.89%, 33.64%
     - 2.80%, 33.55%
   * - utilization at synthesis in the frozen outline
     - 53.18%
     - 53.14%

What stays open
~~~~~~~~~~~~~~~

- The ECO stage's aims from release 1.4 are still missed: entry -0.440 ns
  against -0.15 ns, and 308 added and 28 resized cells against release
  1.3's 187 and 26 (``runs/eco_stage.rst``).
- Run M1 (the RTL fixes T1, PE1 and B8, ``runs/grade_150.rst``) is not on
  main and not released.
- The hold margin is 6 ps over the grade's +0.03 ns, on the scan link into
  ``u_mont/first_p[1]``; the ECO stage reads +0.064 ns on the extraction of
  the routed design.

Views
~~~~~

The LEF, both Liberty files and both SDC files are committed in ``views/``
(from commit ``767ae01``), and the sign-off command's ``rebuilt`` check
compares them with each rebuild. Run R18 gave these SHA-256 sums:

.. code-block:: text

   9759a431a756a5788714abb8e05d803327c42e148aaa56d687bb28bf40733b39  dau_func.sdc
   20be71f4576100c0f19bb4531cdab88f7bdaf7f8705fdd3c80ee845540411f5b  dau_shift.sdc
   3613410be972018edbee9088aa5a7930af49d559c235d9b595ceb371bff8b329  dau_top.gds
   e560f14e3cf53c792f435d5d601d879910c25c6d5f893bcd9dbcbacb2bb78ea0  dau_top.lef
   3d39269e0d7518107e8d45e7529113deca2174ab902d87eb8c8c3eb8095fc1fa  dau_top.v
   ecbe212d5fb3674212799eae91e5b9166b57e79a5b8ea65bfa6652f7855681e6  dau_top_fast.lib
   acfa82e4d1697c91fa9bb122c298fe42df0ec7de5c466359ad417f95a4e82145  dau_top_fast.spef
   a0c7a0557d6b029e1f58df436a2acd30b3208db620f7c1b8e1a4f0adf75ec934  dau_top_slow.lib
   bc86e8f13326fc70159032d0ea9da4945525bfbed4b90f2a5219f02220f5def7  dau_top_slow.spef

The timing models change with the netlist: a chip must run its timing
again with them. Release 1.4's known weaknesses below still hold, except
the margins, which are those above.

Release 1.4
-----------

Release 1.4 of ``dau_top`` is the 150 MHz grade: ``core_clk`` at 6.66 ns
in ``func``, with every other figure of the specification held (ring
20 ns, shift 40 ns, uncertainty 220 and 50 ps, port budgets in ns,
latencies in cycles, three processing elements, the frozen outline, the
locked limits and testbench). It is built from commit ``a56ddcb`` and
recorded by commit ``13da360``. The last commit that changed what the
views are built from is ``254d6ec``, which the views' headers name; the
views were committed from run R16 in ``a4c6871``, and the commits after it
add records and documents only.

What changed against release 1.3, one commit each (README, RTL freeze):

- the period in one place (``design.json``, read by the SDC, synthesis and
  the views; ``36e675f``) and the ``period_ns`` goal at 6.66 ns
  (``c14c1e6``);
- the Montgomery array's prefix carry and carry-save accumulation
  (``1d807f1``), the hash unit's V update with its operands a cycle ahead
  (``6d2882c``) and a Sklansky SHA-256 round adder (``924342c``);
- the ECO stage counts the port budgets again after its register skew
  passes (``4275590``), drives short clock-gate enables and reports how
  many it drove (``88a0656``), and repairs hold to 0.07 ns (``8d7880e``);
- an assertion on the array's host port in every RTL simulation
  (``ebde835``) and its proof by k-induction, ``make prove`` (``4fc1825``).

Run R17 made the release figures: ``make signoff`` in a fresh clone of
``a56ddcb`` with an empty build folder, on eight threads (the Makefile's
``THREADS``), with no change to its checkout, followed in the same clone by
``signoff run signoff/dau.toml --release`` (``runs/signoff_R17.rst``).

What is signed off
~~~~~~~~~~~~~~~~~~

``signoff run signoff/dau.toml --record`` of run R17 ended in **SIGNOFF
PASS** with 30 checks passed, and ``signoff run signoff/dau.toml
--release`` after it was ended by a machine stop before its verdict (its
``record`` check compares every figure with ``runs/signoff.csv``, and it
plants the release-only fault too), so release 1.4 has no release verdict. The ``period_ns`` goal of ``signoff/dau.toml``
holds ``core_clk`` at no more than 6.66 ns. Signed off are:

- the RTL against the specification's testbench, its coverage and mutants,
  and the netlist against the RTL (``bench``, ``coverage``, ``mutants``,
  ``rtl``, ``equiv``, ``gatesim``);
- timing in ``func`` and ``shift`` at the slow, typical and fast corners
  with sign-off's own extraction, ``core_clk`` at 6.66 ns: setup +0.069 ns
  at the slow corner, hold +0.033 ns at the fast corner; clocks, port
  budgets, electrical limits, constraints and exceptions;
- the layout: placement and macros, the power grid and IR drop (0.10% on
  VDD, 0.13% on VSS), routing, antennas, the kit's DRC deck, LVS, and the
  frozen outline of 1,729.44 x 1,152.90 um;
- the planted faults of ``signoff/dau.toml`` and the committed views, which
  equal the rebuilt ones.

The project's own checks on run R17 passed: no TopMetal2 shape, floorplan
as specified, no unknown control output after reset, nine scan chains that
flush with no enable rise on exit, 99.42% of flops behind clock gates
(5,504 of 5,536), idle power 2.89% and hashing power 33.64% of full load
(:doc:`power`).

.. list-table:: Release 1.4 against release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.3 (run R14, 7.30 ns)
     - Release 1.4 (run R17, 6.66 ns)
   * - setup at the slow corner, hold at the fast corner (ns)
     - +0.133, +0.038
     - +0.069, +0.033
   * - ECO stage: entry setup (ns), cells added, resized
     - -0.329, 187, 26
     - -0.606, 352, 53
   * - ``core_clk`` mean register insertion, slow / typical / fast (ns)
     - 2.161 / 1.374 / 0.925
     - 2.163 / 1.375 / 0.927
   * - port registers against the mean, slow corner (ns)
     - -0.322 to -0.019
     - -0.358 to -0.047
   * - full load (mW): standard cells, SRAMs
     - 33.16, 15.03 (137 MHz)
     - 36.61, 16.48 (150 MHz)
   * - idle and hashing power, share of full load
     - 2.85%, 34.08%
     - 2.89%, 33.64%
   * - utilization at synthesis in the frozen outline
     - 52.80%
     - 53.18%

Run R17's databases, from synthesis to the final database, are
byte-identical to those of run R16, the flow run whose views are
committed (final database SHA-1 ``81becd03``).

What stays open
~~~~~~~~~~~~~~~

- Run M1, the RTL fixes T1, PE1 and B8 merged, closes with better figures
  than release 1.4 (sign-off setup +0.121 ns, hold +0.062 ns; ECO entry
  -0.250 ns, 157 cells added and 9 resized), but it was built from a
  checkout with uncommitted patches on four threads, and it is not
  released (``runs/grade_150.rst``). Releasing it needs its RTL on main,
  views from a flow run on eight threads and a clean ``make signoff``.
- The ECO stage's aims for this release are missed: entry -0.606 ns
  against -0.15 ns, and 352 added and 53 resized cells against release
  1.3's 187 and 26 (``runs/eco_stage.rst``). Run M1 meets the cell aim and
  misses the entry aim (-0.250 ns).
- The hold margin is 3 ps over the grade's +0.03 ns on one scan link
  (``u_seq/digest_word_differs[5]`` to ``u_hash/u_sha256/digest[67]``).
  The ECO stage reads it at +0.07 ns on the extraction of the routed
  design, which its clock-driver steps have changed by then (run P-hold,
  ``runs/grade_150.rst``); a hold round on the final extraction is not in
  the flow.

Views
~~~~~

The LEF, both Liberty files and both SDC files are committed in ``views/``
(from commit ``a4c6871``), and the sign-off command's ``rebuilt`` check
compares them with each rebuild. Runs R16 and R17 gave these SHA-256 sums:

.. code-block:: text

   6ae1ec889b078c564277ea40eed968ad504f59450cf12665a4acef717e7b1111  dau_func.sdc
   7e7b5e83c653d0591cad94b04654f08838729925a5f288ac83e23da132318243  dau_shift.sdc
   623776e5bd148822b40e3a62d47e79d78ae9876351a3ad1a456a672e0e101d12  dau_top.gds
   f16683a804d126f3f5f66d8aad9323ce2e4a807067c811a6475ce4f571d65bca  dau_top.lef
   6f1dc414b0859f0bf624a9130eb5d65958dad082aa3ff5c8f054d6617abbeac3  dau_top.v
   8d46faf4094387cc07847acd2dd6450ae525401ca56e40ad1b2f6341e7ac44e3  dau_top_fast.lib
   fd67ca476396f3f56bd5f2c327c1975d999d4758c9043afe53b1c685426d97f3  dau_top_fast.spef
   ad2126b2e938237ebd69326d2be38534f5708b59a79055cf537503071420beec  dau_top_slow.lib
   3377e6cf6a4afe8c6fc7f46af98070ac5d5f9bc089b0039671b8a92381a71330  dau_top_slow.spef

The timing models change with the netlist and the period: a chip must run
its timing again with them. A chip that runs the block at 137 MHz uses
them with ``core_clk`` at 7.30 ns in its own SDC (:doc:`integration`).

Known weaknesses
~~~~~~~~~~~~~~~~

- The timing margins are thin: setup +0.069 ns at the slow corner on the
  sequencer's ``mismatch`` register, which the ECO stage mends with six
  register skew buffers, and hold +0.033 ns at the fast corner on one scan
  link.
- The hash latencies of release 1.3 hold: a 512-bit block takes 106 core
  cycles and ``GET_CHALLENGE`` 1,305 to 1,311 (:doc:`interface`).
- The sign-off ``rtl`` check proves all but 2 of 18,372 compare points;
  ``u_mont.product_sum[15]`` and ``u_mont.q_sum[15]`` rest on 20,000
  random cycles.
- ``make prove`` proves the array's host-port invariant at four and three
  elements, not in ``make unit`` or CI.
- The engine's logic outside its round adders still maps differently with
  unrelated edits, within 0.04 ns of depth (``runs/synth_order.rst``).
- The weaknesses of release 1.2 below on DRC coverage, static IR drop,
  glitch-free power and the two surviving mutants still hold; in this
  draw they are numbered 8 and 14 (:doc:`testbench`).
- No silicon exists: every figure comes from the layout and its models.

Release 1.3
-----------

Release 1.3 of ``dau_top`` is built from commit ``c1c7459`` and recorded by
commit ``ad8a344``. The SHA-256 engine runs two rounds every three core
cycles (``dbe5f04``), its five round adders are ``dau_add32`` modules kept
through synthesis (``c8c3b84``), the flow holds the frozen outline
(``flow/outline.tcl``) and the tree script can add a level of group
buffers under a crowded root gate. Macros, modes, limits and the locked
testbench are unchanged. The views are built from the sources of commit
``33cb388``. Run R14 made the figures (``runs/signoff_R14.rst``).

``make signoff`` ended in **SIGNOFF PASS** with 30 checks and every own
check passing, and ``--release`` in **SIGNOFF PASS** with 31. Setup is
+0.133 ns at the slow corner and hold +0.038 ns at the fast corner, in both
modes; hashing power is 34.08% and idle power 2.85% of full load; IR drop
0.12% on VDD and 0.14% on VSS. No item stays pending.

Views (SHA-256, runs V13 and R14):

.. code-block:: text

   6e432ae135500b9dd45044bd9eca160ca7a846147d71c4e8ae6e587a46eeadc1  dau_func.sdc
   17f0be0752ed0593971ed333cd142361e34318a7fe95859bef8578403465ceaa  dau_shift.sdc
   91a3574b17c877c452e3dd7ec266b22ae706b00a0ee5a2b71089bb9925786a11  dau_top.gds
   9a3948d47de5ae2b9e6dfa1f1de7cfd2fcfdb5de2b4e376695f1576e1b44657a  dau_top.lef
   d13658d3f8ac6076f1ca2216fa7543484f1f9a7b13f0c62fc8a4e09b1983909e  dau_top.v
   38b79caad4dbbb2a4fb75beb45271c235eec8b417be0460339371eaa250609a1  dau_top_fast.lib
   235f33e4e2afdd2312e9249b41b4bab0e5245b30574a60d7adc7122d692e4758  dau_top_fast.spef
   0814987146108d0e70c855f5a45742c40b8d143326903c770d2032d6d70e525b  dau_top_slow.lib
   1b854f386942f19091c627dd02a0297301eecf93202df311c9d555e7e8ba834c  dau_top_slow.spef

The timing models change with the netlist: a chip must run its timing
again with them. The ``core_clk`` mean insertion at the registers is
2.161 ns at the slow corner (release 1.2: 2.175 ns).

Known weaknesses: the hash latencies grew by about 35%
(:doc:`interface`); the engine's logic outside its adders still maps
differently with unrelated edits, within 0.04 ns of depth; trial A2c is not
in the release; the weaknesses of release 1.2 below on DRC coverage, static
IR drop, glitch-free power and mutants 6 and 13 still hold.

Release 1.2
-----------

Release 1.2 of ``dau_top`` is built from commit ``589a3b1`` and recorded by
commit ``a0f51f0``. It has the RTL (frozen at ``1bfbca5``), outline,
macros, modes, limits, testbench and designed clock tree of release 1.1.
What changed is the ECO stage: a register that needs less than one skew
buffer has its leaf clock driver sized one step down, where the other
registers on that leaf net have the slack to give (commit ``3fc1443``,
``runs/eco_stage.rst``). That gives back the setup margin that release 1.1
lost. The last commit that changed what the views are built from is
``3fc1443``, which the views' headers name; the commits after it add
views, records and documents only.

Run R13 made the release figures: ``make signoff`` in a fresh clone of
``589a3b1`` with an empty build folder, on twelve threads, with no change
to its checkout, followed in the same clone by ``signoff run
signoff/dau.toml --release`` (``runs/signoff_R13.rst``).

What is signed off
~~~~~~~~~~~~~~~~~~

``signoff run signoff/dau.toml --record`` of run R13 ended in **SIGNOFF
PASS** with 30 checks passed, and ``signoff run signoff/dau.toml
--release`` after it in **SIGNOFF PASS** with 31 (its ``record`` check
compares every figure with ``runs/signoff.csv``, and it plants the
release-only fault too). Signed off are:

- the RTL against the specification's testbench, its coverage and mutants,
  and the netlist against the RTL (``bench``, ``coverage``, ``mutants``,
  ``rtl``, ``equiv``, ``gatesim``);
- timing in ``func`` and ``shift`` at the slow, typical and fast corners
  with sign-off's own extraction: setup +0.067 ns at the slow corner, hold
  +0.028 ns at the fast corner; clocks, port budgets, electrical limits,
  constraints and exceptions;
- the layout: placement and macros, the power grid and IR drop, routing,
  antennas, the kit's DRC deck, LVS, and the frozen outline of
  1,729.44 x 1,152.90 um;
- the planted faults of ``signoff/dau.toml`` and the committed views, which
  equal the rebuilt ones.

The project's own checks on run R13: no TopMetal2 shape, floorplan as
specified (51 of 51), no unknown control output after reset, nine scan
chains that flush with no enable rise on exit, 99.41% of flops behind clock
gates, idle power 2.81% of full load.

Against releases 1.0 and 1.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run H)
     - Release 1.1 (run R12)
     - Release 1.2 (run R13)
   * - setup at the slow corner, hold at the fast corner (ns)
     - +0.040, +0.008
     - +0.032, +0.027
     - +0.067, +0.028
   * - cells that the ECO stage added, resized
     - 400, 105
     - 169, 79
     - 170, 82
   * - ``core_clk`` mean register insertion, slow / typical / fast (ns)
     - 4.22 / 2.58 / 1.68
     - 2.18 / 1.38 / 0.93
     - 2.18 / 1.38 / 0.93
   * - idle and hashing power, share of full load
     - 3.82%, 43.29%
     - 2.81%, 40.91%
     - 2.81%, 40.90%

Release 1.2's databases up to the routed design are the same files as
release 1.1's (placement SHA-1 ``9fbee889``, tree ``201f1bdb``, routed
``7fce22aa``). Only the ECO stage's result differs (``c43016ae``).

What stays open
~~~~~~~~~~~~~~~

- Hashing power is 40.90% of full load, against the specification's 40%
  (``signoff/pending``, :doc:`power`). The hash unit draws 11.3 mW of the
  window's 13.6 mW and is idle at full load, so only a cut in the hash unit
  moves the ratio now. The three new attempts that release 1.1 recorded
  stand (``runs/power.rst``), and a probe of cell downsizing on release
  1.1's final database raised the share. Trial A2b, after release 1.1,
  read 40.14% before the ECO stage on a die that the flow sized below the
  frozen outline. ``make signoff`` exits with an error because of this
  check, while the sign-off command passes.

Views
~~~~~

The LEF, both Liberty files and both SDC files are committed in ``views/``
at the build commit (from commit ``9df87ed``), and the sign-off command's
``rebuilt`` check compares them with each rebuild. Run R13 gave these
SHA-256 sums, the same as run T2L12:

.. code-block:: text

   2fa8009360148a5ed835bf2c155ce065d5b14aefa485ec436d8bbfa7d81cb4f8  dau_func.sdc
   71aca7a57e2b64215e38fa1157b405d4dcc5d16fa1a121c189886d433150deb9  dau_shift.sdc
   099ecd1d5c7f2cb6eb988f2f7901c8285ce28a092a67b23ccebfb3acdd9cfb7b  dau_top.gds
   3c512c82455bbe4d98106cbf3e2c55695f025cd6d84539b2f3fbf3973b708c0e  dau_top.lef
   2e71892d751a673b5a48cc7ac79a0fd6f49f404bc6b4f7acfa945dd4cf6ca703  dau_top.v
   90c7c301505385f3c3a50ec3e3c218cb32eeafb8032a0709e7096e579cc63ce9  dau_top_fast.lib
   5f15d3837349f399e798a1803e4caa0a01373854d461e37e7bb282732b8f7a41  dau_top_fast.spef
   2b489c16d44ebed3111c2805685e98868319aa5c26f4ff54b2c4f0dc63757994  dau_top_slow.lib
   ea42e961e850bb297215d70dbf75ec58e6aa5a3c2e19f7800f8bbdc9e22a7abe  dau_top_slow.spef

The GDS and SPEF carry no dates (:doc:`views`). The timing models differ
from release 1.1's by the ECO stage's changes only. The clock insertion
in their arcs is release 1.1's to within a few picoseconds
(:doc:`integration`), so a chip balanced to release 1.1 needs no new
balance, but its timing must be run again with these models.

Known weaknesses
~~~~~~~~~~~~~~~~

- The timing margins are thin: setup +0.067 ns at the slow corner and hold
  +0.028 ns at the fast corner, after the ECO stage (``runs/eco_stage.rst``).
- The mean insertion is 2.18 ns at the slow corner, near the aim of about
  2.5 ns, and the spread over all registers is 1.75 ns at the slow corner,
  as in release 1.1 (``runs/clock_tree.rst``).
- ``flow/outline.tcl`` derives the die from the synthesized area at 53%
  utilization. The release RTL gives the frozen outline, but an RTL change
  that moves the area moves the die, and only sign-off's ``goals`` check
  then stops it (trial A2b, ``runs/power.rst``).
- Synthesis of the SHA-256 engine depends on the order of Yosys's names,
  which edits in other modules move, and the round-sum adder can map
  1.4 ns deeper with the same source (``runs/power.rst``).
- The tree script takes at most 56 gates under one root gate within the
  fanout limit of eight, and the hash unit has 55 (``runs/clock_tree.rst``).
- The sign-off ``rtl`` check proves all but 2 of 18,109 compare points, as
  in releases 1.0 and 1.1; ``u_mont.product_b0[15]`` and
  ``u_mont.q_next[15]`` rest on random runs.
- The kit's DRC deck does not check density or the SRAMs' insides, and LVS
  treats the SRAMs as black boxes.
- IR drop is static, with ideal supplies on every TopMetal1 supply pin.
- The power figures come from a simulation without cell delays, so glitch
  power is left out.
- Mutants 6 and 13 of the sign-off command's draw survive; neither can be
  seen at the ports (:doc:`testbench`).
- No silicon exists: every figure comes from the layout and its models.

Release 1.1
-----------

Release 1.1 of ``dau_top`` is built from commit ``d9dc36f`` and recorded by
commit ``89f8c13``. It has release 1.0's RTL (frozen at ``1bfbca5``),
outline, macros, modes, limits and testbench. What changed is the
``core_clk`` tree, which the flow now builds from the floorplan
(``flow/clock_tree.tcl``), and the ECO stage's aim. The last commit that
changed what the views are built from is ``301b1b8``, which the views'
headers name; the commits after it add records and documents only.

Run R12 made the release figures: ``make signoff`` in a fresh clone of
``d9dc36f`` with an empty build folder, on twelve threads, with no change to
its checkout, followed in the same clone by ``signoff run signoff/dau.toml
--release`` (``runs/signoff_R12.rst``).

What is signed off
~~~~~~~~~~~~~~~~~~

``signoff run signoff/dau.toml --record`` of run R12 ended in **SIGNOFF
PASS** with 30 checks passed, and ``signoff run signoff/dau.toml
--release`` after it in **SIGNOFF PASS** with 31 (its ``record`` check compares every
figure with ``runs/signoff.csv``, and it plants the release-only fault too). Signed off are:

- the RTL against the specification's testbench, its coverage and mutants,
  and the netlist against the RTL (``bench``, ``coverage``, ``mutants``,
  ``rtl``, ``equiv``, ``gatesim``);
- timing in ``func`` and ``shift`` at the slow, typical and fast corners
  with sign-off's own extraction: setup +0.032 ns at the slow corner, hold
  +0.027 ns at the fast corner; clocks, port budgets, electrical limits,
  constraints and exceptions;
- the layout: placement and macros, the power grid and IR drop, routing,
  antennas, the kit's DRC deck, LVS, and the frozen outline of
  1,729.44 x 1,152.90 um;
- the planted faults of ``signoff/dau.toml`` and the committed views, which
  equal the rebuilt ones.

The project's own checks on run R12: no TopMetal2 shape, floorplan as
specified (51 of 51), no unknown control output after reset, nine scan
chains that flush with no enable rise on exit, 99.41% of flops behind clock
gates, idle power 2.81% of full load.

Against release 1.0:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run H)
     - Release 1.1 (run R12)
   * - ``core_clk`` mean register insertion, slow / typical / fast (ns)
     - 4.22 / 2.58 / 1.68
     - 2.18 / 1.38 / 0.93
   * - clock-tree power, ``workload`` / ``idle`` / ``hash`` (mW)
     - 8.15 / 1.15 / 4.68
     - 6.08 / 0.73 / 2.97
   * - idle and hashing power, share of full load
     - 3.82%, 43.29%
     - 2.81%, 40.91%
   * - ECO stage entry, setup / TNS / hold (ns)
     - -0.561 / -17.39 / -0.118
     - -0.254 / -4.38 / -0.106
   * - cells that the ECO stage added, resized
     - 400, 105
     - 169, 79
   * - setup at the slow corner, hold at the fast corner (ns)
     - +0.040, +0.008
     - +0.032, +0.027

What stays open
~~~~~~~~~~~~~~~

- Hashing power is 40.91% of full load, against the specification's 40%
  (``signoff/pending``, :doc:`power`). The hash unit draws 11.3 mW of the
  window's 13.6 mW and is idle at full load, so only a cut in the hash unit
  moves the ratio now. Three new attempts are recorded in
  ``runs/power.rst``: the designed tree of this release, and two RTL trials
  that read 40.37% and 41.95% before the ECO stage (40.78% for this release
  there). Neither trial is in the release.
  ``make signoff`` exits with an error because of this check, while the
  sign-off command passes.
- Setup margin is +0.032 ns, 8 ps below release 1.0's +0.040 ns, on one
  path of the hash round (``u_hash/u_sha256/e[6]`` to ``e[31]``). A
  smaller leaf buffer for that register's clock, tried on a copy of the
  routed design, gives the margin back (``runs/eco_stage.rst``); it is not
  in this release. It is in the flow from commit ``3fc1443``, and release
  1.2 carries it (+0.067 ns setup, +0.028 ns hold).

Views
~~~~~

The LEF, both Liberty files and both SDC files are committed in ``views/``
at the build commit (from commit ``bf2d187``), and the sign-off command's ``rebuilt`` check
compares them with each rebuild. Run R12 gave these SHA-256 sums, the same
as runs T2 and R11:

.. code-block:: text

   94a6676aa9850445c0846315b80d3e8e06bbc31d4d02e4ca56d25d8ad0ef5488  dau_func.sdc
   547f7026074343c58925614c36e44cba3da8ea9c3a986a8a249d776de6923313  dau_shift.sdc
   7d38364e260e5c939a36bdffe072fa7741b13f4c187b6cebfbb26e6fc4222687  dau_top.gds
   e9063aa421b05c8207e386fd207c77a723a0522f97c8f474186d634af6a4649d  dau_top.lef
   3763ce2653b1565547210d0ffee96616fc8a4ca1390d1ca2d43ea7cfbcf88d85  dau_top.v
   cb03b2220de2bd19e7221456ad88f5bfe45886dbacd2958c93093496340c5856  dau_top_fast.lib
   4051a947e10b3090e1c0cf25d8b26b6599b9ee918c8a42d96f297f9856a08f7b  dau_top_fast.spef
   b5835e992896ebc1a592f80a3bb5f6564d36c8ed0e74e5e7e798522ca5d95b2f  dau_top_slow.lib
   0e9cbef7001981088b992b5348924ed61a04efcb45cb8ee56e9c491c5a4af106  dau_top_slow.spef

The GDS and SPEF carry no dates (:doc:`views`). The timing models follow
the designed tree: the insertion in their arcs and in
``min_clock_tree_path`` and ``max_clock_tree_path`` is about half of
release 1.0's, so a chip that balanced its tree to release 1.0 must be
balanced again (:doc:`integration`).

Known weaknesses
~~~~~~~~~~~~~~~~

- The timing margins are thin: setup +0.032 ns at the slow corner and hold
  +0.027 ns at the fast corner, after the ECO stage (``runs/eco_stage.rst``).
- The mean insertion is 2.18 ns at the slow corner, near the aim of about
  2.5 ns. Most of it is the 1.3 mm from the south clock pin to the centre
  of the band between the macro rows and two gate levels above the hashing
  and multiplier registers (``runs/clock_tree.rst``). The spread over all
  registers (1.75 ns at the slow corner) is as wide as in release 1.0,
  since the ungated registers sit two gate stages higher in the tree.
- The tree script takes at most 56 gates under one root gate within the
  fanout limit of eight, and the hash unit has 55. An RTL change that adds
  leaf gates there needs another level of group buffers in the tree
  (``runs/clock_tree.rst``).
- The sign-off ``rtl`` check proves all but 2 of 18,109 compare points
  (5,429 of 5,431 register next states), as in release 1.0;
  ``u_mont.product_b0[15]`` and ``u_mont.q_next[15]`` rest on 64 random
  runs of 20,000 cycles.
- The kit's DRC deck does not check density or the SRAMs' insides, and LVS
  treats the SRAMs as black boxes.
- IR drop is static, with ideal supplies on every TopMetal1 supply pin.
- The power figures come from a simulation without cell delays, so glitch
  power is left out.
- Mutants 6 and 13 of the sign-off command's draw survive; neither can be
  seen at the ports (:doc:`testbench`).
- No silicon exists: every figure comes from the layout and its models.

Release 1.0
-----------

Release 1.0 of ``dau_top`` is built from commit ``9310043`` and recorded by
commit ``25caf6a``. What the block is built from (the RTL, the constraints,
the flow scripts, the ``Makefile``, ``design.json`` and the view scripts) is
the same in both; the commits between the two add run records, documents,
pictures and ``runs/signoff.csv`` only. The last commit that changed what
the views are built from is ``728c004``, which the views' headers name.
The RTL is frozen at ``1bfbca5``.

Run H made the release figures: ``make signoff`` in a fresh clone of
``9310043`` with an empty build folder, on twelve threads, with no change to
its checkout, followed in the same clone by ``signoff run signoff/dau.toml
--release`` (``runs/signoff_H.rst``).

What is signed off
~~~~~~~~~~~~~~~~~~

``signoff run signoff/dau.toml --record`` of run H ended in **SIGNOFF
PASS** with 30 checks passed, and ``signoff run signoff/dau.toml --release``
after it in **SIGNOFF PASS** with 31 (its ``record`` check compares every
figure with ``runs/signoff.csv``, and it plants the release-only fault too).
Signed off are:

- the RTL against the specification's testbench, its coverage and mutants,
  and the netlist against the RTL (``bench``, ``coverage``, ``mutants``,
  ``rtl``, ``equiv``, ``gatesim``);
- timing in ``func`` and ``shift`` at the slow, typical and fast corners
  with sign-off's own extraction: setup +0.040 ns at the slow corner, hold
  +0.008 ns at the fast corner; clocks, port budgets, electrical limits,
  constraints and exceptions;
- the layout: placement and macros, the power grid and IR drop (0.19% worst,
  against 3% a rail), routing, antennas, the kit's DRC deck, LVS, and the
  frozen outline of 1,729.44 x 1,152.90 um;
- the planted faults of ``signoff/dau.toml``, which show the project's own
  checks failing on bad inputs, and the committed views, which equal the
  rebuilt ones.

The project's own checks on run H: no TopMetal2 shape, floorplan as
specified, no unknown control output after reset, nine scan chains that
flush with no enable rise on exit, 99.41% of flops behind clock gates, idle
power 3.82% of full load.

What stays open
~~~~~~~~~~~~~~~

- Hashing power is 43.29% of full load, against the specification's 40%
  (``signoff/pending``, :doc:`power`). The hash unit's round registers and
  the tree under their gates draw 12.53 mW of the window's 15.37 mW. Three
  attempts are recorded in ``runs/power.rst``, the best 42.41% before the
  ECO stage (run G, not merged). ``make signoff`` exits with an error
  because of this check, while the sign-off command passes.

Views
~~~~~

``make views`` writes these into ``build/views/`` from the final database.
The LEF, both Liberty files and both SDC files are also committed in
``views/``, and the sign-off command's ``rebuilt`` check compares them with
each rebuild. Run H gave these SHA-256 sums, the same as the trial of
``728c004`` on a copy of run D's routed design, so a rebuild of this commit
at twelve threads gives them again.

.. code-block:: text

   379a7e44f348c1ca0804fe6ed72e2cbdfb19c97a38c7f9627843c3950f042558  dau_func.sdc
   0b33def60ffba312462f93b24c1ed25660bcc7cd42f0d2b272658f4e152948e3  dau_shift.sdc
   4a1ee04a29eb4b55c5be6e8799ebeaf57297ccdfa1756c7de921ac1f09eafd7a  dau_top.gds
   70fb9f55689dd67aa9fbcb695baeed8f96f8887623519a8abd864ca966e12557  dau_top.lef
   646402c29b9dd78c78f916ba750b2f57baae5cc39318f06290365f5d4cff6326  dau_top.v
   85fbd015bc2138897f0ace8a69baf57de4be3dcaa93472b67d6b4caa332fd0d8  dau_top_fast.lib
   8b7dd526095c5f75d5e1fcab5a2f36236a8b1b24db146aeb212f13a6dc5a52aa  dau_top_fast.spef
   1f7825e241f0d3724b50f71e650b9638b68e5c44a650227d1514bfcfc79dda65  dau_top_slow.lib
   77dee02e9b66f02543fce5a35e7b1a9ebc68a8df75cf17fa8bf6928397e1d6e2  dau_top_slow.spef

The GDS and SPEF carry no dates (:doc:`views`). The project commits no
netlist, GDS or SPEF: the final netlist (8.7 MB), the GDS and both SPEF
files are built by ``make views``, and their sums above identify them.

Known weaknesses
~~~~~~~~~~~~~~~~

- The timing margins are thin: setup +0.040 ns at the slow corner and hold
  +0.008 ns at the fast corner. The last setup endpoints were closed by the
  ECO stage, which sizes cells and delays the clock of single registers by
  buffers (``runs/eco_stage.rst``). The flow's own estimate reaches
  sign-off's figure only after that stage.
- The clock tree's mean insertion for ``core_clk`` is 4.22 ns at the slow
  corner, against an aim of about 2.5 ns, with balancing chains behind the
  gates. A tree designed from the floorplan has not been built
  (``runs/clock_tree.rst``). The chip balances its tree to this insertion
  (:doc:`integration`).
- The sign-off equivalence check proves all but 2 of 18,109 compare points;
  ``u_mont.product_b0[15]`` and ``u_mont.q_next[15]`` rest on 20,000 random
  cycles.
- The kit's DRC deck does not check density or the SRAMs' insides, and LVS
  treats the SRAMs as black boxes.
- IR drop is static, with ideal supplies on every TopMetal1 supply pin. The
  chip's own grid and pads come on top.
- The power figures come from a simulation without cell delays, so glitch
  power is left out.
- Mutants 6 and 13 of the sign-off command's draw survive; neither can be
  seen at the ports (:doc:`testbench`).
- No silicon exists: every figure comes from the layout and its models.
