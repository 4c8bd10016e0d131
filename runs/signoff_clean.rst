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
