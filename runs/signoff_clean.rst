make signoff from a clean checkout (run e3-k)
============================================

Run e3-k is ``make signoff`` in a fresh clone of commit ``5cf410e``, with an
empty build folder, on eight threads for the flow. It rebuilt the model's
vectors, synthesized, placed, built the tree with the useful-skew step
(``runs/useful_skew.rst``), routed, ran the ECO stage on sign-off's own
parasitics, wrote the hand-off views, and then ran ``signoff run
signoff/dau.toml --record`` and the project's own scripts. The stages from
synthesis to the views took 1 h 32 min.

Changes since run e3-h
----------------------

* The chaining value of SHA-256 is a packed array, so synthesis keeps its
  registers' names (the ``rtl`` check had paired 32 of them wrongly).
* The read-data registers of ``u_mem_t0`` and ``u_mem_t1`` are fixed in the
  two band rows next to their SRAM pins.
* Scan chains start and end on functional port registers outside the
  wrapper channels.
* The clock tree uses ``buf_2`` to ``buf_8`` with a ``buf_8`` root, and the
  useful-skew step moves the register branches after the tree.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Other
   * - placement (1)
     - -0.321
     - -7.33
     - -0.568
     - 34,240 logic cells, 750,341 um2
   * - tree (1)
     - +0.088
     - 0.00
     - -0.043
     - 101 skew buffers
   * - global route (1)
     - +0.095
     - 0.00
     - -0.043
     - overflow 0 after one extra iteration
   * - detailed route (2)
     - -0.003
     - 0.00
     - -0.132
     - 0 violations after 5 iterations (33 min); antenna repair 2 rounds
   * - routed, sign-off's extraction (3)
     - -0.291
     - -5.57
     - -0.106
     -
   * - after the ECO stage (2)
     - +0.179
     - 0.00
     - -0.090
     - 806,207 um2
   * - after the ECO stage, sign-off (4)
     - -0.185
     - -1.91
     - -0.094
     - 29 endpoints

(1) ``flow/figures.tcl``, func SDC, slow and fast corners, placement
parasitics. (2) The same on the flow's own extraction. (3) ``flow/eco.tcl``
on sign-off's parasitics, before repair. (4) ``signoff run``.

The flow's extraction and sign-off's differ by 0.36 ns of setup on the same
database, because sign-off's rules read about 12% more capacitance at the
slow corner.

Sign-off of run e3-k
--------------------

``signoff run signoff/dau.toml --record`` (part of ``make signoff``) gave::

    SIGNOFF FAIL dau (not signed off): 25 passed; failed: clocks; open: slack, electrical;
    not applicable: lock, frozen, rebuilt, levels, faults, record

* ``rtl`` passed (7 of 7 items, 859 s): the packed chaining value keeps its
  registers' names in both netlists.
* ``clocks`` passed every item, port skew included, and failed only on its
  pending row, which was still in the list. The row has been removed.
* ``slack``: setup -0.185 ns at the slow corner (29 of 11,420 endpoints,
  TNS -1.91 ns) from the chaining value into the Hash_DRBG's V registers::

      fail setup/func/slow_1p08V_125C: -0.18461 ns (at least 0),
      u_hash/u_sha256/digest_word[7]$_DFF_P_/Q to u_hash/g_state[6].g_whole.v_high[4]$_DFF_P_/D

  Hold -0.094 ns at the fast corner on one scan link from a wrapper channel
  (``u_mem_x/rdata[15]`` into ``u_hash/g_state[2].g_whole.v_high[7]/SCD``),
  whose net is held dont_touch, so that hold repair could not reach it.
* ``electrical``: slew of 1.606 ns against 0.595 at ``A_DIN[18]`` of
  ``u_mem_t0`` and ``u_mem_t1``. The ECO stage's design repair had put a
  ``buf_1`` on that shared net, which ran 530 um across the band; nets made by
  the ECO stage have no extracted parasitics in its session, so the repair saw
  no wire. The capacitance at ``A_DOUT`` now passes, with the read-data
  registers next to the pins.
* ``drc`` passed in 4,738 s; ``lvs``, ``antenna``, ``ir``, ``power`` (57.15 mW
  in all for the workload), ``gatesim``, ``equiv``, ``crossings``, ``mutants``
  and ``coverage`` passed.

Own scripts of run e3-k: ``check_topmetal2`` 0 shapes, ``check_floorplan``
51 passed, ``run_xcheck`` 0 unknown outputs, ``run_scan_sim`` 9 chains and 0
enable rises, ``flop_gating`` 99.43%. The power-ratio script was stopped
during its hashing run by a kill aimed at another sign-off run, whose pattern
also matched ``make``'s command line, so ``make signoff`` did not print its
closing line. The hashing
run itself went on to the end, and ``scripts/power_ratio.py --reuse`` read
the three runs: idle 4.40% (1.852 of 42.114 mW) and hashing 46.43% (19.553
of 42.114 mW), against 5.90% and 46.93% in run e3-h.

ECO stage, second version
-------------------------

Each trial below ran ``flow/eco.tcl`` with the Makefile's settings on run
e3-k's routed database and sign-off's parasitics of it, followed by the
flow's finishing step, and was judged by ``signoff run --only
slack,electrical`` (and ``clocks``) on the result.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup (ns)
     - Hold (ns)
     - Electrical
   * - e3-k ECO
     - as in ``make signoff``
     - -0.185
     - -0.094
     - 1.6 ns slew at ``A_DIN[18]``
   * - ECO 2
     - useful skew on sign-off's parasitics
     - -0.014
     - -0.315
     - as before
   * - ECO 3
     - and a delay cell on each band scan input on a channel net (6), and
       new ``buf_1`` and ``buf_2`` on nets over 150 um sized up to ``buf_8``
       (14)
     - -0.010
     - passes
     - passes
   * - ECO 4
     - and 0.15 ns setup margin in repair instead of 0.05
     - +0.005
     - +0.012
     - passes

In the ECO session the step's own report after each skew pass read about
-6.2 ns (TNS -2,031 ns), while the timing repair that followed found only 23
(ECO 2) violating endpoints, so that report is not a measure there; the
sign-off check is. In ECO 4's full sign-off run, ``antenna`` then failed on one
net (``scan_in_buffer_4/A``, ratio 347.46 against 200 on Metal3): the stage
had mended antennas once after routing, which left that net. ``flow/eco.tcl``
now repairs antennas in up to three rounds and stops if any is left.

Final database
--------------

The final database is run e3-k's routed design taken through the ECO stage
of commit ``07c4ed1`` (the second version, with up to three antenna rounds),
on eight threads with the Makefile's settings, then the flow's finishing and
GDS steps. The stage needed two antenna rounds (6 nets, then 1, then none).
``make signoff`` from a clean checkout of that commit has not been run end to
end. Its stages before the ECO stage are those of run e3-k: their inputs are
the same, except ``flow/useful_skew.tcl``, whose change only renames
buffers that would clash with an earlier run of the step and does not act at
the tree. The bench had two new tests since run e3-k (``doc/testbench.rst``).

``signoff run signoff/dau.toml --record`` on it gave::

    SIGNOFF PASS dau: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

* ``slack``: setup +0.0053 ns at the slow corner in ``func``, hold
  +0.0117 ns at the fast corner; every item of both modes passes.
* ``electrical`` and ``antenna`` pass.
* ``drc`` passed in 4,616 s (it notes that density is not checked, nor the
  inside of the kit's SRAMs); ``lvs``, ``ir``, ``power`` (57.12 mW in all for
  the workload), ``rtl``, ``equiv``, ``gatesim``, ``crossings``, ``clocks``,
  ``routing``, ``coverage`` and ``mutants`` (27 of 30 and 20 of 20, survivors
  6, 14 and 27) passed.
* ``lock`` reports not applicable because the run was made in a clone
  outside this workspace, which holds no locked copy to compare.

Own scripts on the final database: ``check_topmetal2`` 0 shapes,
``check_floorplan`` 51 passed, ``run_xcheck`` 0 unknown outputs,
``run_scan_sim`` 9 chains and 0 enable rises, ``flop_gating`` 99.43%,
and ``power_ratio`` idle 4.40% (1.852 of 42.076 mW) and hashing 46.92%
(19.741 of 42.076 mW), a miss.

The hand-off views (GDS, LEF, Liberty at the slow and fast corners, netlist,
SPEF, SDC) were written from it, one session a corner, into
``build/views`` (not committed).
