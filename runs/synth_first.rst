First synthesis at four elements
================================

This run synthesized all 17 RTL files with ``ELEMENTS`` at its default of 4
(hierarchical Yosys with slang, ``ABC_AREA = 1``, ``REMOVE_ABC_BUFFERS = 1``),
so that the cells of one element could be read from the hierarchy. The counts
come from ``flow/cell_report.py`` on ``1_2_yosys.v``. Logic cells leave out
buffers and ties, as the sign-off figure ``logic_cells`` does.

.. list-table::
   :header-rows: 1

   * - Unit
     - Logic cells
     - Flops
     - Buffers and ties
   * - ``u_mont`` (array, controller, accumulator)
     - 22,824
     - 1,758
     - 1,355
   * - ``u_hash``
     - 12,483
     - 2,897
     - 666
   * - ``u_seq``
     - 2,610
     - 127
     - 133
   * - ``u_mailbox``
     - 1,273
     - 159
     - 162
   * - ``u_domain``
     - 658
     - 133
     - 37
   * - ``u_ring``
     - 392
     - 60
     - 16
   * - ``u_apb_filter``
     - 363
     - 183
     - 6
   * - ``u_regs``
     - 341
     - 37
     - 13
   * - ``u_mem_*`` (six wrappers)
     - 6 x 66
     - 6 x 64
     - 6 x 2
   * - ``u_clkrst``
     - 34
     - 12
     - 1
   * - Total
     - 41,374
     - 5,750
     - 2,411

Each of the four processing elements (``u_mont.g_pe[k].u_pe``) holds 3,914
logic cells and 232 flops, which is 15,656 cells or 38% of the block.

Outcome
-------

The count is 43% over the planned 29,000. Dropping one element takes the
block to about 37,460 cells before the digit gearbox that three elements
need, so 3 is the value nearer 29,000 and the one that the plan calls for.
The RTL still defaulted to 4 in every run recorded here.

``flow/outline.tcl`` sized the first outline from this netlist: standard cells
731,441 um2 with every flop counted as its scan twin, macros 302,935 um2, die
1763.52 x 1175.58 um, core 1723.20 x 1130.22 um, 53.11% utilization.

A later synthesis of newer RTL, still at four elements, gave 39,147 logic cells
and 5,393 flops (``u_hash`` 11,237, ``u_mont`` 22,530, ``u_seq`` 2,210,
``u_mailbox`` 986). Its outline is 1729.44 x 1152.90 um.
