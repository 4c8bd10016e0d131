make signoff from a clean checkout (run F)
==========================================

Run F is ``make signoff`` in a fresh clone of commit ``343b213`` with an
empty build folder, on twelve threads, started at 00:39 and left to run
without any change to its checkout. Its ECO stage is the one with the load
pins in the estimates, the detour ratios, held cells during legalisation and
repair by sizing and buffering only (``runs/eco_stage.rst``); it has no
single-register skew, which came later (``728c004``).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis
     - 00:43
     - ``1_synth.odb`` the same file as run D's
   * - floorplan and placement
     - 00:52
     - ``3_place.odb`` the same file as run D's
   * - tree
     - 00:59
     - ``4_cts.odb`` the same file as run D's
   * - global route
     - 01:04
     - same guides as run D (``route.guide`` the same file); the database
       differs from run D's in 991 bytes of its 47 MB
   * - detailed route, finishing
     - 02:18
     - ``5_route.odb`` and ``6_final.odb`` the same files as run D's; sign-off's
       extraction the same apart from its date line
   * - ECO stage
     - 03:21
     - before -0.561 ns (TNS -17.39 ns), hold -0.118 ns; rounds -0.164 ns
       (TNS -0.434 ns), hold +0.007 ns in the stage's view; 965 nets touched;
       no antenna net left after three rounds
   * - views, clock report, sign-off and own checks
     - see below
     - 

The ECO stage gave the same figures, round for round, as the trial of the
same commit on a copy of run D's routed design (``runs/eco_stage.rst``), and
sign-off read the same slack on both (-0.14767 ns, 7 endpoints, 0.485 ns in
all). The flow at a pinned thread count repeats itself here from synthesis
to the ECO stage.

Sign-off
--------

``signoff run signoff/dau.toml --record`` of ``make signoff-checks``:

.. list-table:: Run F's sign-off (commit ``343b213``), checks ended when this was written
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -0.14767 ns at the slow corner, 7 of 11,444 endpoints (0.485 ns
       in all), ``u_hash/u_sha256/earlier_q[20]`` to ``word_q[31]``; hold
       passes: +0.008 ns (fast), +0.029 ns (typical), +0.037 ns (slow), in
       both modes. The check also failed the old pending row for hold, under
       which nothing failed.
   * - antenna
     - passes; the check failed the old pending row for one net, under which
       nothing failed
   * - rebuilt
     - open by construction: the committed views were run B's (0 of 5 items)
   * - design, size, structure, crossings, placement, equiv, bench, grid,
       coverage, macros, parasitics, electrical, corners, routing, clocks,
       constrained, exceptions, sdc, gatesim, mutants (survivors 6 and 13),
       rtl, power, lvs, ir
     - pass
   * - drc
     - passes (3 of 3 items, 6,823 s)
   * - goals
     - passes (5 of 5), the frozen outline included
   * - faults
     - passes (7 of 7 planted faults caught)

Verdict: **SIGNOFF FAIL**, 27 checks passed; failed ``antenna`` (the old
pending row only) and ``slack`` (setup, and the old hold row); open
``rebuilt``. ``--record`` wrote ``runs/signoff.csv`` (setup -0.147669 ns,
hold +0.008428 ns, cell area 796,975 um2), committed with this record.
``make signoff`` ended with exit status 2 at 05:30, since the sign-off
command and the hashing-power check failed.

Own checks of ``make signoff-checks``: no TopMetal2 shape, floorplan passes
(53.00% of the core without placement buffers), no unknown output after
reset, 9 scan chains flushed with no enable rise on exit, 5,421 of 5,453
flops gated (99.41%), idle power 3.82% and hashing power 43.19% of full load
(a miss, against 40%).

Trial of ``728c004``
--------------------

The ECO stage of ``728c004`` ran on a copy of run D's routed design, the same
database as run F's (``runs/eco_stage.rst``). Its views are the committed
ones. ``signoff run signoff/dau.toml`` (without ``--record``: it is not a
clean run) on it, with the pending rows of that time, read:

.. list-table:: Sign-off of the trial of ``728c004``, checks ended when this was written
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +0.040 ns (func, slow), hold +0.008 ns (fast), +0.028 ns
       (typical), +0.036 ns (slow), both modes; only the old pending rows for
       setup and hold failed, as nothing failed under them
   * - antenna
     - passes; only the old pending row failed
   * - rebuilt
     - the five views equal the committed ones (they are the same files);
       only the old pending row failed
   * - every other check that had ended (design, size, structure, crossings,
       placement, bench, equiv, grid, coverage, macros, parasitics,
       electrical, corners, routing, clocks, constrained, exceptions, sdc,
       gatesim, mutants, rtl, power, lvs, ir)
     - pass
   * - drc, faults
     - had not ended when this record was written

Own checks on the trial: no TopMetal2 shape, no unknown output after reset,
9 scan chains flushed with no enable rise on exit, 99.41% of flops gated;
floorplan passes; idle power 3.82% and hashing power 43.29% of full load (a miss, against 40%).

SHA-256 of the trial's views (``make views`` of ``728c004``; the GDS and
SPEF are written without dates, ``doc/views.rst``):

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

A clean ``make signoff`` of ``728c004`` or of a later commit that changes no
view source must give these sums and pass ``rebuilt``; that run has not been
made.
