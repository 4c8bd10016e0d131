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
