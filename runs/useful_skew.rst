Useful skew and a lighter clock tree
====================================

Cause
-----

After run e3-h's ECO stage the worst setup paths at the slow corner ran from
the SHA-256 control registers into the round sum, and from the chaining value
into the Hash_DRBG's V registers. Sign-off's report for the worst one shows
the launch clock arriving 0.40 ns after the capture clock, although both
registers sit under the hash unit's gate::

    3.1487 ^ u_hash/u_sha256/consume$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
    ...
    9.9916 ^ u_hash/u_sha256/sum_q[30]$_DFF_P_/D (sg13g2_sdfrbpq_1)
   10.0447 ^ u_hash/u_sha256/sum_q[30]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   -0.3857   slack (VIOLATED)

The tree builder balances every gated branch to one latency, and the
registers hung straight on ``hash_clk`` were padded with six ``buf_16`` delay
buffers to meet the branches behind the hash unit's own gates. Every
nanosecond of clock path after the branch point also costs 0.1 ns of slack
under sign-off's 5% derates. At the tree, the worst slack into and out of each
gated branch (``flow/useful_skew.tcl`` on run e3-h's ``4_cts.odb``) showed
branches that were short on one side with time to spare on the other::

    u_hash/u_sha256/u_sum_icg      in -0.245  out  0.605
    u_hash/g_state[4]...u_v_icg    in  0.051  out  0.842
    clkbuf_regs_3_core_clk         in  0.975  out -0.245

The tree also used ``buf_16`` for every buffer, because the builder picks the
strongest buffer when it is given no list. In the hashing run, clock buffers
drew 12.4 of the 24.5 mW in standard cells.

Fix
---

* ``flow/useful_skew.tcl``, called from ``flow/post_cts.tcl`` before timing
  repair, moves each register branch (a clock gate that drives only
  registers, or a register tree below a unit gate) toward equal slack in and
  out, in two passes. A branch is delayed by ``buf_2`` cells in front of its
  gate, by at most the hold slack into its data pins plus 50 ps, and advanced
  by tapping the balancing chain in front of it further up. Branches that
  hold registers on port paths keep their clocks, because sign-off holds
  those within 0.5 ns of their mean.
* ``CTS_ARGS`` gives the builder ``buf_2``, ``buf_4`` and ``buf_8``, with
  ``buf_8`` as the root buffer and ``buf_4`` at the leaves. The root buffer
  also serves the upper levels of every gated net and the balancing chains,
  which is why a ``buf_16`` root still left 949 ``buf_16`` in the tree.

Results
-------

All at the slow corner after ``flow/post_cts.tcl``, with placement
parasitics. Tree power is OpenSTA's clock group at the typical corner with
every gate open, so it shows only the trend.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree buffers
     - Tree power
     - Register skew
     - Mean insertion
     - Setup after repair
   * - e3-h (stock buffer choice)
     - 2,029, 2,010 of them ``buf_16``
     - 21.5 mW
     - 1.172 ns
     - 3.331 ns
     - -0.221 ns
   * - trial on e3-h, ``buf_4`` leaves only
     - 2,058, 1,815 ``buf_16``
     - 18.9 mW
     - 1.363 ns
     - 3.546 ns
     - -0.241 ns
   * - trial on e3-h, ``buf_2`` to ``buf_8`` with a ``buf_16`` root
     - 2,062, 1,025 ``buf_16``
     - 15.6 mW
     - 1.286 ns
     - 3.628 ns
     - -0.194 ns
   * - e3-j, as the last trial plus useful skew
     - 2,021, 949 ``buf_16``
     - 16.6 mW
     - 1.142 ns
     - 4.066 ns
     - +0.063 ns
   * - trial on e3-j, as e3-j with a ``buf_8`` root
     - 2,005, none ``buf_16``
     - 12.0 mW
     - 1.360 ns
     - 3.802 ns
     - +0.136 ns

Register skew here includes the skew that the step adds on purpose. In run
e3-k (``make signoff`` from a clean checkout, ``buf_8`` root) the first pass
delayed 19 branches and advanced 6, and the second pass moved 18 again::

    useful_skew: pass 1, u_hash/u_sha256/u_sum_icg/u_cell   32 registers, in -0.694 out  1.005 hold  0.261: 3 buffers later
    useful_skew: pass 1, u_hash/u_sha256/u_a_half_icg/u_cell  128 registers, in  0.189 out -0.206: 0.185 ns earlier
    worst slack max -0.24

In all, the sixteen V banks of the Hash_DRBG got four to nine ``buf_2`` in
front of their gates (most of them six), the round sum five, the message
write stage four, and three small branches one to three; 101 buffers. Six
branches were advanced by 0.12 to 0.34 ns. Setup repair then found 8 endpoints short
(worst -0.241 ns, ``u_hash/u_sha256/sum_q[31]``) and mended them with three
buffers, one resize and three pin swaps. Hold repair added 268 buffers.
The tree stage ended at +0.136 ns setup and -0.000 ns
hold on the flow SDC.

Not checked here
----------------

The trials were judged at the tree only. Power from the bench's activity and
the routed figures come from the full run that follows (``runs/signoff.rst``).
