Run records
===========

Each run below was made with ``make`` on the RTL then in ``rtl/``, on eight
threads up to run C and on twelve from run D. Timing is the functional mode
at the worst of the slow and fast
corners, read by ``flow/figures.tcl`` with placement parasitics unless noted.
Area is standard-cell area without fill, in um2. A dash means that the run did
not reach the stage that gives the figure. Up to run e3-e the RTL
state is named by the time of its last change, because it was not yet
committed; later runs name a commit.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL state
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - e4-a
     - 19:13, four elements, 41,374 cells
     - placement
     - -1.230
     - -44.40
     - -0.393
     - -
     - -
     - 774,633
   * - e4-a tree
     - as e4-a
     - clock tree, hold repair only (trial)
     - -1.47 (1)
     - -
     - 0.03 (1)
     - -
     - -
     - -
   * - e4-b
     - 19:37, four elements, 39,147 cells
     - floorplan, stopped (STA-0562)
     - -
     - -
     - -
     - -
     - -
     - -
   * - e4-c
     - as e4-b
     - clock tree, stopped in setup repair
     - -1.366 (placed)
     - -42.43 (placed)
     - -0.402 (placed)
     - -
     - -
     - 732,758 (placed)
   * - e3-a
     - 19:55, three elements, 36,082 cells
     - global route, stopped
     - -0.22 (1)
     - -
     - 0.030
     - 5,167 (2)
     - -
     - 790,841 (tree)
   * - e3-b
     - 20:30, three elements, 35,724 cells
     - global route, stopped
     - -0.15 (1)
     - -
     - 0.03 (1)
     - 5,210 (2)
     - -
     - 697,105 (placed)
   * - e3-c
     - 20:54, three elements
     - global route with fences, stopped
     - -0.17 (1)
     - -
     - 0.03 (1)
     - 4,551 (2)
     - -
     - -
   * - e3-d
     - as e3-c, 33,938 cells
     - global route with pins beside the stack, stopped
     - -1.494 (tree)
     - -23.18 (tree)
     - 0.012 (tree)
     - 2,719 (2)
     - -
     - 827,546 (tree)

   * - e3-e
     - as e3-c
     - global route with 60 um channels, stopped
     - -1.895 (tree)
     - -30.14 (tree)
     - -0.027 (tree)
     - 2,459 (2)
     - -
     - 827,181 (tree)

   * - e3-f
     - commit b8501bf less the subtraction stage, 34,133 cells
     - global route, stopped in antenna repair
     - +0.021 (3)
     - 0.00 (3)
     - -0.103 (3)
     - 0 (4)
     - -
     - 736,960 (placed)
   * - e3-g
     - e3-f and the subtraction stage
     - clock tree
     - -0.187 (3)
     - -
     - -0.291 (3)
     - -
     - -
     - 747,431 (placed)
   * - e3-h placed
     - commit b8501bf, 34,294 cells
     - placement
     - -0.334
     - -6.50
     - -0.541
     - -
     - -
     - 750,523
   * - e3-h tree
     - as e3-h
     - clock tree
     - -0.245 (3)
     - -0.53 (3)
     - -0.010 (3)
     - -
     - -
     - -
   * - e3-h global route
     - as e3-h
     - global route and antenna repair
     - -
     - -
     - -
     - 0 (4)
     - -
     - -
   * - e3-h routed
     - as e3-h
     - detailed route, fill and GDS, before the ECO stage
     - -0.153 (5)
     - -0.61 (5)
     - -0.206 (5)
     - 0
     - 0 (6)
     - 849,473
   * - e3-h ECO
     - as e3-h
     - ECO stage, GDS, full sign-off
     - -0.214 (5), -0.386 (7)
     - -0.61 (5), -15.54 (7)
     - +0.046 (5), >= 0 (7)
     - 0
     - 0 (6)
     - 851,785
   * - e3-j placed
     - commit 48d60ee, 34,240 cells
     - placement (own folder, four threads)
     - -0.333
     - -6.85
     - -0.565
     - -
     - -
     - 750,351
   * - e3-j tree
     - commit 9ed5909 (same RTL)
     - clock tree with useful skew
     - +0.077 (3)
     - 0.00 (3)
     - -0.020 (3)
     - -
     - -
     - 822,482
   * - e3-j global route
     - as e3-j tree
     - global route and antenna repair
     - +0.140 (3)
     - 0.00 (3)
     - -0.168 (3)
     - 0 (4)
     - -
     - 823,360
   * - e3-k placed
     - commit 5cf410e, 34,240 cells, ``make signoff`` from a clean checkout
     - placement
     - -0.321
     - -7.33
     - -0.568
     - -
     - -
     - 750,341
   * - e3-k tree
     - as e3-k
     - clock tree with useful skew, ``buf_8`` root
     - +0.088 (3)
     - 0.00 (3)
     - -0.043 (3)
     - -
     - -
     - 802,834
   * - e3-k global route
     - as e3-k
     - global route and antenna repair
     - +0.095 (3)
     - 0.00 (3)
     - -0.043 (3)
     - 0 (4)
     - -
     - 803,525
   * - e3-k routed
     - as e3-k
     - detailed route, antenna rounds, fill and GDS
     - -0.003 (5), -0.291 (8)
     - 0.00 (5), -5.57 (8)
     - -0.132 (5), -0.106 (8)
     - 0
     - 0 (6)
     - 803,748
   * - e3-k ECO
     - as e3-k
     - ECO stage, views, full sign-off
     - +0.179 (5), -0.185 (7)
     - 0.00 (5), -1.91 (7)
     - -0.090 (5), -0.094 (7)
     - 0
     - 0 (6)
     - 806,207
   * - e3-k ECO 2
     - as e3-k, ECO with useful skew (trial)
     - ECO stage on e3-k's routed design, sign-off slack
     - +0.226 (5), -0.014 (7)
     - 0.00 (5), -0.01 (7)
     - -0.321 (5), -0.315 (7)
     - 0
     - 0 (6)
     - 806,797
   * - e3-k ECO 3
     - as ECO 2, scan-link delay cells and buffer sizing (trial)
     - ECO stage on e3-k's routed design, sign-off slack
     - -0.010 (7)
     - -0.01 (7)
     - >= 0 (7)
     - 0
     - 0 (6)
     - -
   * - e3-k ECO 4
     - as ECO 3, 0.15 ns setup margin (trial)
     - ECO stage on e3-k's routed design, full sign-off stopped after ``antenna`` failed
     - +0.005 (7)
     - 0.00 (7)
     - +0.012 (7)
     - 0
     - 0 (6)
     - -
   * - e3-k final
     - as ECO 4, up to three antenna rounds (commit 07c4ed1)
     - ECO stage on e3-k's routed design, GDS, full sign-off
     - +0.005 (7)
     - 0.00 (7)
     - +0.012 (7)
     - 0
     - 0 (6)
     - 807,149
   * - C tree
     - commit 6269700, fitted wire values in every stage (9)
     - clock tree, then stopped
     - -0.67 (9)
     - -3.26 (9)
     - -0.02 (1)
     - -
     - -
     - -
   * - B tree
     - commit 1bfbca5 with the fix of 6269700, ``make signoff`` from a clean checkout
     - clock tree with the pin root buffers and the buf_2/buf_4 tree
     - -0.02 (1), -0.40 (9)
     - -
     - -0.01 (1)
     - -
     - -
     - -
   * - B routed
     - as B tree
     - detailed route, two antenna rounds
     - -0.597 (8)
     - -10.87 (8)
     - -0.140 (8)
     - 0 (4)
     - 0 (6)
     - -
   * - B final
     - as B tree, ECO stage of 168cc9b, checks of 7b364a4
     - ECO stage, GDS, views, full sign-off
     - -1.211 (7)
     - -9.14 (7)
     - -0.072 (7)
     - 0
     - 0 (6)
     - 800,468
   * - B ECO trial 2
     - as B routed, ECO stage of 028da7c
     - ECO stage, sign-off of slack, clocks and electrical
     - -0.371 (7)
     - -2.27 (7)
     - +0.003 (7)
     - -
     - -
     - -
   * - D tree
     - 1bfbca5, flow of 028da7c, twelve threads
     - clock tree with port-branch centring
     - -0.02 (1)
     - -
     - +0.01 (1)
     - -
     - -
     - -
   * - D routed
     - as D tree
     - detailed route
     - -0.561 (8)
     - -17.39 (8)
     - -0.118 (8)
     - -
     - 0 (6)
     - -
   * - D final
     - as D tree, ECO stage of a1a3795
     - ECO stage, GDS, views, sign-off (not ended)
     - -0.358 (7)
     - -1.16 (7)
     - -0.023 (7)
     - -
     - -
     - -
   * - D ECO trial 343b213
     - as D routed, ECO stage of 343b213 on a copy of it
     - ECO stage, GDS, sign-off of slack, clocks, electrical, antenna
     - -0.148 (7)
     - -0.49 (7)
     - +0.008 (7)
     - -
     - -
     - -
   * - D ECO trial 728c004
     - as D routed, ECO stage of 728c004 on a copy of it
     - ECO stage, GDS, views (committed), sign-off (``runs/signoff_F.rst``)
     - +0.040 (7)
     - 0 (7)
     - +0.008 (7)
     - -
     - -
     - -
   * - F routed
     - 1bfbca5, ``make signoff`` of 343b213 from a clean checkout
     - detailed route; the same database as D routed
     - -0.561 (8)
     - -17.39 (8)
     - -0.118 (8)
     - -
     - 0 (6)
     - -
   * - F final
     - as F routed, ECO stage of 343b213
     - ECO stage, GDS, views, full sign-off (``runs/signoff_F.rst``)
     - -0.148 (7)
     - -0.49 (7)
     - +0.008 (7)
     - -
     - -
     - -
   * - H routed
     - 1bfbca5, ``make signoff`` of 9310043 from a clean checkout (release 1.0)
     - detailed route; the same database as F routed
     - -0.561 (8)
     - -17.39 (8)
     - -0.118 (8)
     - -
     - 0 (6)
     - -
   * - H final
     - as H routed, ECO stage of 728c004 (unchanged in 9310043)
     - ECO stage, GDS, views, full sign-off, SIGNOFF PASS (``runs/signoff_H.rst``)
     - +0.040 (7)
     - 0 (7)
     - +0.008 (7)
     - -
     - -
     - -
   * - T1 routed
     - 1bfbca5, ``make signoff`` of 534be3f (designed clock tree)
     - detailed route; placement the same as H's
     - -0.290 (8)
     - -3.94 (8)
     - -0.099 (8)
     - -
     - 0 (6)
     - -
   * - T1 final
     - as T1 routed
     - ECO stage, GDS, views, full sign-off, SIGNOFF FAIL on slack, antenna and rebuilt (``runs/signoff_T1.rst``)
     - -0.008 (7)
     - -0.008 (7)
     - +0.012 (7)
     - -
     - -
     - -
   * - T2 routed
     - 1bfbca5, ``make signoff`` of 301b1b8 (SRAM pin buffers, ECO aim +0.08 ns)
     - detailed route; placement the same as H's
     - -0.254 (8)
     - -4.38 (8)
     - -0.106 (8)
     - -
     - 0 (6)
     - -
   * - T2 final
     - as T2 routed
     - ECO stage, GDS, views (committed in bf2d187), full sign-off, SIGNOFF FAIL on rebuilt alone (``runs/signoff_T2.rst``)
     - +0.032 (7)
     - 0 (7)
     - +0.027 (7)
     - -
     - -
     - -
   * - T2L final
     - as T2 routed, ECO stage with the leaf driver one size down (branch trial, four threads)
     - ECO stage on a copy of T2's routed design, sign-off's parasitics, slack, clocks, electrical and antenna checks (``runs/eco_stage.rst``)
     - +0.067 (7)
     - 0 (7)
     - +0.028 (7)
     - -
     - -
     - -
   * - T2L12 final
     - as T2 routed, ECO stage of 3fc1443 (twelve threads)
     - ECO stage and views on a copy of T2's routed design (views committed), sign-off's parasitics, slack, clocks, electrical and antenna checks; the same database as T2L (``runs/eco_stage.rst``)
     - +0.067 (7)
     - 0 (7)
     - +0.028 (7)
     - -
     - -
     - -
   * - R12 routed
     - 1bfbca5, ``make signoff`` of d9dc36f (release 1.1)
     - detailed route; databases the same as T2's
     - -0.254 (8)
     - -4.38 (8)
     - -0.106 (8)
     - -
     - 0 (6)
     - -
   * - R12 final
     - as R12 routed
     - ECO stage, GDS, views (the nine sums of T2), full sign-off and ``--release``, SIGNOFF PASS (``runs/signoff_R12.rst``)
     - +0.032 (7)
     - 0 (7)
     - +0.027 (7)
     - -
     - -
     - -
   * - R13 routed
     - 1bfbca5, ``make signoff`` of 589a3b1 (release 1.2)
     - detailed route; databases the same as T2's and R12's
     - -0.254 (8)
     - -4.38 (8)
     - -0.106 (8)
     - -
     - 0 (6)
     - -
   * - R13 final
     - as R13 routed, ECO stage of 3fc1443
     - ECO stage, GDS, views (the nine sums of T2L12), full sign-off and ``--release``, SIGNOFF PASS (``runs/signoff_R13.rst``); the same final database as T2L and T2L12
     - +0.067 (7)
     - 0 (7)
     - +0.028 (7)
     - -
     - -
     - -
   * - P1
     - ad5f9d6, one round every two cycles (trial, eight threads)
     - clock tree; stopped when the bench's ``errors`` run failed on that RTL (``runs/hash_pace.rst``)
     - -
     - -
     - -
     - -
     - -
     - -
   * - P2
     - dbe5f04, engine mapped flat (trial, eight threads)
     - clock tree; repair entered at -1.93 ns and was stopped at -1.51 ns, the round's adders mapped deep (``runs/synth_order.rst``)
     - -
     - -
     - -
     - -
     - -
     - -
   * - V13 routed
     - c8c3b84 (two rounds every three cycles, round adders kept), flow of 33cb388
     - detailed route, power before the ECO stage (``runs/power.rst``)
     - -0.329 (8)
     - -3.80 (8)
     - +0.015 (8)
     - 0 (4)
     - 0 (6)
     - -
   * - V13 final
     - as V13 routed
     - ECO stage, views (committed), sign-off's parasitics, slack, clocks and electrical checks (``runs/eco_stage.rst``)
     - +0.133 (7)
     - 0 (7)
     - +0.038 (7)
     - -
     - -
     - -
   * - R14 final
     - c8c3b84, ``make signoff`` of c1c7459 (release 1.3)
     - full flow, ECO stage, views, full sign-off and ``--release``, SIGNOFF PASS and all own checks pass (``runs/signoff_R14.rst``); the same databases and views as V13
     - +0.133 (7)
     - 0 (7)
     - +0.038 (7)
     - 0 (4)
     - 0 (6)
     - -
   * - M0 global route
     - c8c3b84, flow of c1c7459 with ``core_clk`` at 6.66 ns (150 MHz grade), eight threads
     - global route (``runs/grade_150.rst``)
     - -0.396 (10)
     - -13.2 (10)
     - -
     - 0 (4)
     - -
     - -
   * - M0 final
     - as M0
     - detailed route, ECO stage, sign-off's parasitics, slack, clocks and electrical checks at 6.66 ns (``runs/grade_150.rst``)
     - +0.003 (7)
     - 0 (7)
     - +0.019 (7)
     - 0 (4)
     - 0 (6)
     - -
   * - A1 global route
     - f24bc68, 1521b05 and 4664633 (trial, not on main; ``runs/grade_150.patch``), 6.66 ns, eight threads
     - global route (``runs/grade_150.rst``)
     - -0.349 (10)
     - -2.24 (10)
     - -
     - 0 (4)
     - -
     - -
   * - A1 final
     - as A1
     - detailed route, ECO stage, sign-off's parasitics, slack, clocks and electrical checks at 6.66 ns (``runs/grade_150.rst``)
     - -0.104 (7)
     - -0.109 (7)
     - +0.036 (7)
     - 0 (4)
     - 0 (6)
     - -
   * - A2 final
     - as A1, ECO stage counting the port budgets again (``runs/grade_150.patch``)
     - ECO stage on A1's routed design, sign-off's parasitics, slack, clocks and electrical checks at 6.66 ns (``runs/grade_150.rst``)
     - -0.103 (7)
     - -0.108 (7)
     - +0.033 (7)
     - -
     - -
     - -
   * - A3 final
     - as A2, ECO stage driving short clock-gate enables (``runs/grade_150.patch``)
     - ECO stage on A1's routed design, sign-off's parasitics, slack, clocks, electrical and antenna checks at 6.66 ns (``runs/grade_150.rst``)
     - +0.091 (7)
     - 0 (7)
     - +0.033 (7)
     - -
     - -
     - -
   * - PE1 placement
     - c14c1e6 with the element sum through ``dau_add32``, 6.66 ns, two threads
     - placement (``runs/grade_150.rst``)
     - -0.517 (11)
     - -2.43 (11)
     - -
     - -
     - -
     - -
   * - PE1 global route
     - as PE1
     - global route (``runs/grade_150.rst``)
     - -0.220 (10)
     - -2.94 (10)
     - -
     - 0 (4)
     - -
     - -
   * - R16 final
     - ``a4c6871`` (the grade on main: A1's RTL, the ECO steps of A2 and A3, hold repaired to 0.07 ns), eight threads
     - whole flow, ECO stage and views; sign-off's checks on the final database (``runs/grade_150.rst``)
     - +0.069 (7)
     - 0 (7)
     - +0.033 (7)
     - 0 (4)
     - -
     - -
   * - R17 final
     - ``a56ddcb`` (release 1.4), eight threads, clean clone
     - ``make signoff`` and ``--release`` (``runs/signoff_R17.rst``); databases and views byte-identical to R16's
     - +0.069 (7)
     - 0 (7)
     - +0.033 (7)
     - 0 (4)
     - -
     - -
   * - V18 final
     - ``1a687ad`` (APB filter fails a forwarded access only on a lock), eight threads
     - whole flow, ECO stage and views (committed in ``a385ca0``; ``runs/signoff_R18.rst``)
     - -0.440 (8)
     - -11.02 (8)
     - -0.063 (8)
     - 0 (4)
     - -
     - -
   * - R18a final
     - ``a385ca0``, eight threads, every stage rebuilt from synthesis in the working checkout
     - ``make signoff-checks``, stopped after ``electrical`` failed on fanout 9 at ``ct_reg_124`` (``runs/signoff_R18.rst``); committed views byte-identical to V18's
     - -0.440 (8)
     - -11.02 (8)
     - -0.063 (8)
     - 0 (4)
     - -
     - -
   * - R18 final
     - ``767ae01`` (release 1.5: R18a's routed design, ECO stage of ``33197b5``), eight threads
     - ECO stage, views, ``make signoff-checks`` and ``--release`` (``runs/signoff_R18.rst``)
     - +0.109 (7)
     - 0 (7)
     - +0.036 (7)
     - 0 (4)
     - -
     - -
   * - R19 final
     - ``767ae01`` (release 1.5), eight threads, clean clone
     - ``make signoff`` (``runs/signoff_R18.rst``); databases and views byte-identical to R18's
     - +0.109 (7)
     - 0 (7)
     - +0.036 (7)
     - 0 (4)
     - -
     - -
   * - M1 final
     - as M1 global route, four threads
     - routed, ECO stage; sign-off's ``parasitics``, ``slack``, ``clocks``, ``electrical`` (``runs/grade_150.rst``)
     - +0.121 (7)
     - 0 (7)
     - +0.062 (7)
     - 0 (4)
     - -
     - -
   * - M2 final
     - ``a56ddcb`` with M1's RTL, eight threads
     - routed, ECO stage; every database byte-identical to M1's (final database SHA-1 ``72d0beaa``), so its figures are M1's
     - +0.121 (7)
     - 0 (7)
     - +0.062 (7)
     - 0 (4)
     - -
     - -
   * - T1 placement
     - ``c14c1e6`` with the entropy intake register (``runs/grade_150_trng.patch``), two threads
     - placement (``runs/grade_150.rst``)
     - -0.118 (11)
     - -2.01 (11)
     - -
     - -
     - -
     - -
   * - M1 global route
     - ``78faaa7`` with the RTL of T1, PE1 and B8 merged, four threads
     - global route (``runs/grade_150.rst``)
     - -0.292 (10)
     - -1.76 (10)
     - -
     - 0 (4)
     - -
     - -
   * - B8 placement
     - ``c14c1e6`` with the sequencer's byte compare registered (``runs/grade_150_seq.patch``), two threads
     - placement (``runs/grade_150.rst``)
     - -0.577 (11)
     - -5.92 (11)
     - -
     - -
     - -
     - -
   * - s3-a
     - 19:55, speed script, 33,865 cells
     - placement (own folder)
     - -1.60
     - -16.76
     - -0.40
     - -
     - -
     - -
   * - s3-b
     - 20:30, speed script, 33,865 cells
     - placement (own folder)
     - -0.74
     - -10.98
     - -0.36
     - -
     - -
     - -

Run c3-a (``grt_columns``) turned the SRAMs into columns in a build folder of
its own and stopped global routing after 12 extra iterations: post-CTS WNS
-0.74 ns and TNS -6.06 ns (flow SDC), summed overflow 16,702 after five
iterations, now horizontal over the turned macros.

Runs s3-a and s3-b were read at the slow corner only, with the script in
``place_speed_script``.

(1) As printed by ``flow/post_cts.tcl`` on the flow SDC, after repair.

(2) Summed overflow of the router's congestion report after its first five
extra iterations.

(3) ``constraints/dau_func.sdc`` with the built tree, both corners, placement
parasitics.

(4) Total overflow in the router's final congestion report, after one
(e3-h, e3-j) and four (e3-f) extra iterations.

(5) ``flow/figures.tcl`` on the flow's own extraction (OpenRCX), slow and
fast corners.

(6) Violations left by the detailed router; the kit's DRC deck is run by
sign-off (``runs/signoff.rst``).

(7) ``signoff run`` with its own extraction, slow corner for setup, every
corner for hold.

(8) ``flow/eco.tcl`` on sign-off's parasitics of the routed design, before
repair.

(9) ``constraints/dau_func.sdc`` at the slow corner with placement parasitics
from the fitted wire values of ``flow/layer_rc.tcl``.

(10) ``scripts/timing_classes.tcl`` on the global-route database with its
route guides' parasitics, flow SDC, slow corner.

(11) ``scripts/timing_classes.tcl`` on the placement database with
placement parasitics and ideal clocks, flow SDC, slow corner.

Runs B and C are recorded in ``signoff_B``, ``power`` and ``parasitics``,
and the ECO trials on run B's routed design and run D in ``eco_stage``.

Runs e3-f to e3-h are recorded in ``channels``, and run e3-h's routing, ECO
stage and sign-off in ``signoff``. Run e3-j and the trials of the tree's
buffers are recorded in ``useful_skew``, and run e3-k in
``signoff_clean``.

The pictures are from run R14, release 1.3 (the commands of ``make images``
on its databases): the placed picture (``dau_placed.png``) after placement,
which is the placement of runs D, F, H, T2, R12 and R13 (run R12's picture
has the same pixels as run H's, so the file was kept), the routed picture
(``dau_routed.png``) after the ECO stage, and the unit map
(``dau_units.png``, ``flow/image_units.tcl``) with the cells of the final
database coloured by unit. The channel nets run along the channels on
Metal3 and Metal5 and turn down beside the stack ends.

Runs HR0 to HR2 are bench runs only, on the SHA-256 engine at one round a
cycle, at one round every two cycles (rejected) and at two rounds every three
cycles, and are recorded in ``hash_pace``.

Records
-------

.. toctree::

   synth_first
   place_first
   floorplan_sdc
   clock_tree
   global_route
   grt_columns
   place_speed_script
   channels
   signoff
   useful_skew
   signoff_clean
   parasitics
   power
   signoff_B
   eco_stage
   signoff_F
   signoff_H
   signoff_T1
   signoff_T2
   signoff_R12
   signoff_R13
   signoff_R14
   hash_pace
   synth_order
   outline
   grade_150
