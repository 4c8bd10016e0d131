First placement of the real RTL
===============================

This run placed the first synthesis (41,374 logic cells, four elements) in
the outline of 1763.52 x 1175.58 um with the SRAM stack and band of the plan.
The band between ``u_mem_t1`` and ``u_mem_t0`` is 563 um tall and the placed
cell density over it is 55.7%. Global placement took 267 s at 0.79 GB on four
threads.

Timing was read at the slow corner with ideal clocks, the functional SDC and
placement parasitics (``flow/figures.tcl``)::

    figures: WNS -1.230 ns, TNS -44.40 ns, hold -0.393 ns (func mode, worst of slow and fast)
    u_mont/u_acc/carry[16]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.73    7.96   -1.23 (VIOLATED)

Diagnosis
---------

109 endpoints failed. The worst groups were:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst slack (ns)
   * - ``u_mont/u_acc/carry``
     - 17
     - -1.23
   * - ``u_mont/u_acc/word``
     - 12
     - -0.91
   * - ``u_mont/u_acc/sum``
     - 26
     - -0.76
   * - ``u_hash/u_sha256/partial_q``
     - 4
     - -0.28
   * - ``u_hash/g_state``
     - 48
     - -0.27

The worst path starts at ``u_mont/first_p[6]``, selects ``carry_in``, and runs
through 45 levels of NAND, NOR and AOI cells of the 17-bit low add and the
carry-select of the upper bits into ``carry[16]``. It is the column-carry loop
of the accumulator, which the plan requires to close in one cycle. At 7.96 ns
of arrival, sizing and buffering cannot recover 1.23 ns, which the clock-tree
stage confirmed: setup repair ran 1,100 iterations at -1.31 ns without gain
and was stopped.

Fix
---

The loop is an RTL matter (a faster adder structure for the low add and the
select, or a different split of the sum). The flow carries on with whatever
RTL is in ``rtl/`` and records the placed slack of the loop in each run.
