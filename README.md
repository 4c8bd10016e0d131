# Vicunex-DAU debug authentication unit

The debug authentication unit is a hard block in IHP SG13G2 that keeps the
eight debug domains of a safety-controller SoC locked until a debugger
returns an RSASSA-PKCS1-v1_5 signature (SHA-256, exponent 65537, 1,024 to
3,072 bits) over a fresh nonce from a SHA-256 Hash_DRBG. It verifies the
signature with a radix-2^16 Montgomery multiplier array over six 64 x 64
single-port SRAMs, grants invasive, non-invasive, secure and trace enables
and cross-trigger gates per domain, and filters the debug APB bus that
passes through it. The core clock is 150 MHz (6.66 ns) from release 1.4
and 137 MHz (7.30 ns) in release 1.3, and the register ring runs at
50 MHz, asynchronous to it.

![Cells of the final layout by unit, with the six SRAMs (run R18)](runs/dau_units.png)

**Status: release 1.5 (`core_clk` 6.66 ns) is signed off.** In run R18
(`runs/signoff_R18.rst`), `signoff run signoff/dau.toml --release` ended
in **SIGNOFF PASS** with 32 checks passed, and `make signoff-checks`, with
`signoff run signoff/dau.toml --record`, ended in **SIGNOFF PASS** with
every own check passing; run R19, a clean `make signoff` of `767ae01` in
a fresh clone, passed too and repeated R18's databases and views byte for
byte. Setup is +0.109 ns at the slow corner and hold
+0.036 ns at the fast corner; hashing power is 33.55% of full load (limit
40%), idle 2.80%, and full load is 53.07 mW at 150 MHz. Release notes:
`doc/release.rst`, which also gives the state of releases 1.3 and 1.4.

Release 1.5 is built from commit `767ae01`, whose views come from run R18
(`runs/signoff_R18.rst`). It is release 1.4 with the APB filter change of
`1a687ad` (a forwarded access fails only on a lock) and the ECO stage's
split fix of `33197b5`. Release 1.4 (`a56ddcb`, run R17) and release 1.3
(`c1c7459`, run R14) stay buildable from their commits, as do releases 1.0
(`9310043`), 1.1 (`d9dc36f`) and 1.2 (`589a3b1`); their figures are in
`doc/release.rst`.

## Targets and results

Figures are from run R18 (release 1.5, commit `767ae01`, eight threads,
`core_clk` at 6.66 ns) unless the source says otherwise; release 1.4's
(run R17) are in brackets where they differ. Earlier releases' figures are
in `doc/release.rst`.

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, 150 MHz grade (release 1.5, run R18) | 6.66 ns, setup slack >= 0, hold >= +0.03 ns | +0.109 ns setup (slow), +0.036 ns hold (fast) [+0.069, +0.033] | sign-off `slack`, `goals` (`period_ns`) |
| Core clock, release 1.3 (built from `c1c7459`, run R14), signed off | 7.30 ns, setup slack >= 0 | +0.133 ns setup, +0.038 ns hold | sign-off `slack` (run R14) |
| Hold, every corner and mode | >= 0 | +0.036 ns (fast) | sign-off `slack` |
| 3,072-bit multiply x elements | <= 38,800 | 12,405 x 3 = 37,215 | bench `workload` |
| Processing elements | 3 to 6 | 3 | bench `workload` |
| Die outline, frozen | 1,993,000 to 1,994,000 um2 | 1,729.44 x 1,152.90 um, 1,993,871 um2 | sign-off `goals` |
| Routing | Metal1 to Metal5, no overflow | global route 0 overflow, detailed route and ECO route 0 violations | flow logs, sign-off `routing` |
| DRC (kit deck) | clean | pass (density and the SRAMs' insides are not checked by the deck) | sign-off `drc` |
| LVS, antennas, IR drop (3% per rail) | pass | pass; IR drop 0.10% VDD, 0.13% VSS | sign-off `lvs`, `antenna`, `ir` |
| Slew, capacitance, fanout | Liberty and SDC limits | pass | sign-off `electrical` |
| Clock-pin slew at typical, port skew at port registers | <= 150 ps; 0.5 ns of the mean | pass; port registers -0.261 to +0.071 ns of the mean (slow) [-0.358 to -0.047] | sign-off `clocks`, `doc/integration_figures.rst` |
| Lock time, `LOCK` message and ring | <= 3 cycles | 1 core cycle, 2 ring cycles | bench `locks` |
| Lock time, `test_mode` and core reset | at once | 0 cycles | bench `locks` |
| APB filter latency | <= 3 added cycles | 3, also from idle | bench `apb`, `idle` |
| Idle power / full load | <= 14% | 2.80% [2.89%] | `scripts/power_ratio.py` on the final database |
| Hashing power / full load | <= 40% | 33.55% [33.64%] | `scripts/power_ratio.py` on the final database |
| Full load (not a limit) | - | 53.07 mW at 150 MHz [53.08 mW] | sign-off `power`, `doc/power.rst` |
| Flops behind clock gates | >= 92% | 99.42% (5,504 of 5,536) | `scripts/flop_gating.sh`, final netlist |
| No TopMetal2 shape, scan chains shift clean, no X after reset, floorplan | own checks | 0 shapes; 9 chains flushed, no enable rise on exit; 0 unknown outputs; floorplan 51 of 51 | `scripts/check_topmetal2.py`, `scripts/run_scan_sim.sh`, `scripts/run_xcheck.sh`, `scripts/check_floorplan.tcl` |
| Bench coverage | 90% lines and branches | pass | sign-off `coverage` |
| Mutants caught | 85% of the draw, 70% of control | pass (survivors 7 and 14 of this draw, the mutations 6 and 13 of `doc/testbench.rst`) | sign-off `mutants` |
| Hand-off views rebuilt | equal to `views/` | pass; all nine views have the sums of `doc/release.rst` | sign-off `rebuilt`, `runs/signoff_R18.rst` |
| Clock insertion, `core_clk` mean (an aim, not a limit) | about 2.5 ns | 2.00 ns slow, 1.27 ns typical [2.16, 1.38] | `doc/integration_figures.rst` |

## Closed and open

Closed in run R18 (release 1.5): the 150 MHz grade with the APB filter
change, with every check of the sign-off command and every own check at
`core_clk` 6.66 ns, in the frozen outline, with the locked testbench.
Closed in run R14 (release 1.3): the same at 7.30 ns. The grade keeps release 1.3's latencies: a 512-bit
block takes 106 core cycles and `GET_CHALLENGE` 1,305 to 1,311 cycles
(`doc/interface.rst`).

The grade's runs, each timed by sign-off at 6.66 ns (`runs/grade_150.rst`,
`runs/signoff_R18.rst`):

| Run | Change | Sign-off setup / hold | Limiting path |
|---|---|---|---|
| M0 | release 1.3's RTL and flow, period 6.66 ns | +0.003 / +0.019 ns (hold below the grade's +0.03 ns) | column-carry loop |
| A1 | prefix and carry-save structures in the array, V update operands a cycle ahead, Sklansky round adder | -0.104 / +0.036 ns | `trng_valid` to the clock gates of C words 10 and 13 |
| A2 | A1, and the ECO stage counts the port budgets again after moving clocks | -0.103 / +0.033 ns | the same two gates |
| A3 | A2, and the ECO stage drives short clock-gate enables | +0.091 / +0.033 ns | none failing |
| R16, R17 | main at `a4c6871` and `a56ddcb`: A3, hold repaired to 0.07 ns in the ECO stage; R17 is release 1.4 | +0.069 / +0.033 ns | `u_seq/mismatch`; hold on one scan link |
| M1 | R16 with the RTL fixes T1, PE1 and B8 (patches in `runs/`), four threads, not committed | +0.121 / +0.062 ns | `fuse_device_id[55]` to `mbox_rsp_data[23]` |
| R18 | main at `767ae01`: the APB filter change and the ECO stage's split fix; release 1.5 | +0.109 / +0.036 ns | `u_mont/borrow` to `u_mont/wdata[40]`; hold on the scan link into `u_mont/first_p[1]` |

Open:

- The ECO stage misses its aims: on release 1.5's layout entry -0.440 ns
  (aim -0.15 ns) and 308 added and 28 resized cells (aim below release
  1.3's 187 and 26); `runs/eco_stage.rst`, `runs/signoff_R18.rst`.
- Run M1 (setup +0.121 ns, hold +0.062 ns, ECO entry -0.250 ns with 157
  cells added and 9 resized) is not released: its RTL is not on main, and
  a release from it needs its views and a clean `make signoff` of that
  commit.
- Release 1.5's hold margin is 6 ps over the grade's +0.03 ns on one scan
  link, which the ECO stage reads at +0.064 ns on the extraction of the
  routed design.
- Trial A2c, the hash unit's control registers on leaf gates
  (`runs/power.rst`, `runs/trial_a2c.patch`), is checked in simulation and
  synthesis only and is in no release.
- The engine's logic outside its round adders still maps differently with
  edits elsewhere, within 0.04 ns of depth (`runs/synth_order.rst`).
- Two mutants survive and cannot be seen at the ports (`doc/testbench.rst`).

No ECO or metal-change script or patch is tied to an earlier layout: the
ECO stage (`flow/eco.tcl`) is part of the flow and runs on every layout.
The patches in `runs/` are RTL trials that are in no release and stay
outside the build and CI. `runs/grade_150.patch` applies at `7bb8771`,
`runs/grade_150_seq.patch` at `c14c1e6`, `runs/grade_150_pe.patch` and
`runs/grade_150_trng.patch` at `c14c1e6` and at `a56ddcb`, and
`runs/trial_a2c.patch` at `1abd834`.

## RTL freeze

The RTL is frozen at commit `c8c3b84` (files in `rtl/`, listed in
`design.json`). The outline did not move: die 1,729.44 x 1,152.90 um
(1,993,871 um2, 1.5001:1), core 1,689.12 x 1,107.54 um, 53.11% utilization
at synthesis of run e3-k. The flow now holds this outline fixed
(`flow/outline.tcl`) and reports the utilization that synthesis gives
inside it, so an RTL change no longer moves the die. For the synthesized
netlist of run R14 (release 1.3) it reports 52.80% utilization, and its
standard cells take 44.26% of the core less the SRAMs and their halos,
against a placement density of 60% at which the build stops
(`runs/outline.rst`).

Changes since the first freeze (`b8501bf`), each with the report that gave
its reason:

| Commit | Files | Change | Reason |
|---|---|---|---|
| `48d60ee` | `rtl/dau_sha256.sv` | chaining value as a packed array, same logic | the `rtl` check paired 32 registers wrongly |
| `1bfbca5` | `rtl/dau_seq.sv`, `rtl/dau_mailbox.sv` | sequencer root gate closed while a hash runs, done pulse held on the trunk clock; mailbox clock request off while a frame waits; header, word-count and response registers on leaf gates | power record (`runs/power.rst`): sequencer root open 99.9% of the hash window, 80 mailbox flops clocked for rare changes |
| `1bfbca5` | `rtl/dau_sram.sv`, `rtl/dau_top.sv` | read-data register loads only on the edge after a read | 384 read-data flops clocked during the key writes of the hash window |
| `1bfbca5` | `rtl/dau_hash.sv` | V and C read positions on a leaf gate | 32 flops clocked in every cycle of a hash, for a move in one cycle of five |
| `dbe5f04` | `rtl/dau_sha256.sv` | two SHA-256 rounds every three core cycles: after two words in a row the engine pauses a cycle, so its round gates open in at most two of three cycles | power record (`runs/power.rst`): the engine's round registers, logic and gated trees draw most of the hash window; one round every two cycles took `GET_CHALLENGE` to 1,657 cycles, past the 1,500 in which the bench's `errors` run expects the response (`runs/hash_pace.rst`) |
| `c8c3b84` | `rtl/dau_sha256.sv`, `rtl/dau_add32.sv` | the round's five carry-propagate adds as `dau_add32` modules, which synthesis keeps | flat, the engine's round paths came out between 5.0 and 7.5 ns on small edits (`runs/synth_order.rst`) |
| `1d807f1` | `rtl/dau_mont.sv`, `rtl/dau_mont_acc.sv`, `rtl/dau_mont_pe.sv` | 150 MHz grade: carry-save element sums and compressor with one prefix adder, borrow taken after the subtract's last prefix level, `product_b0` and `q_next` in carry-save form, write data selected by the registered `host_ready`; no cycle added | run M0 at 6.66 ns (`runs/grade_150.rst`): column carry 29 endpoints at -0.515 ns, controller flags -0.627 ns and array controller 15 endpoints at -0.433 ns at placement |
| `6d2882c` | `rtl/dau_hash.sv` | 150 MHz grade: the V update's operands loaded a cycle ahead into gated registers | run M0: hash write-back 160 endpoints at -0.535 ns at placement |
| `924342c` | `rtl/dau_add32.sv`, `rtl/dau_sha256.sv` | 150 MHz grade: round adder as a Sklansky tree of kept halves | run M0: SHA-256 round 16 endpoints at -0.582 ns at placement; depth 4.49 to 3.28 ns (`runs/synth_order.rst`) |
| `ebde835` | `rtl/dau_mont.sv` | simulation assertion on the write data select (no array write due while `host_ready` is high); no logic change, the netlist is unchanged | the select of `1d807f1` is exact only under that ordering (`doc/specification.rst`, Montgomery array) |
| `1a687ad` | `rtl/dau_apb_filter.sv`, `rtl/dau_domain.sv`, `rtl/dau_top.sv` | the APB filter fails a forwarded access only on a lock (the new `lock` input, from the `LOCK` header or the synchronized `CONTROL.LOCK`), no longer on the live permissions, so a new grant that narrows the domain of an access on `tapb_*` leaves the target's `PRDATA` and `PSLVERR` | the top-level smoke test, a read and a write held on `tapb_*` across a `SIGNATURE` that removes their permission with no lock, failed 3 of 73 checks (the debugger got `PSLVERR` 1 and `PRDATA` 0 where the target answered `PSLVERR` 0 and `PRDATA` `0xc35278cd`) |

## Building

The project needs these installed tools: the `signoff` sign-off command,
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with its built-in slang
reader, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), ImageMagick (`convert`, for the pictures), Tcl (`tclsh`),
Python 3, SymbiYosys with Yices (for `make prove` only) and the IHP SG13G2
PDK in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks, the unit benches, the flow through global placement with its constraint, macro and supply checks, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make signoff` | everything from a clean checkout: the flow to GDS with the ECO stage, then `make signoff-checks` |
| `make signoff-checks` | the views and their checks, the clock report, `signoff run signoff/dau.toml --record` and the project's own checks, on the built database |
| `make place`, `make cts`, `make route`, `make final`, `make eco` | the flow by stage, each from the saved database of the stage before |
| `make views` | GDS, abstract LEF, final netlist, Liberty at the slow and fast corners, SPEF and SDC in `build/views/`, with the abstract and Liberty checks |
| `make images`, `make integration DAU_RUN=...` | the layout pictures in `runs/`, and the integration figures in `doc/integration_figures.rst` |
| `make engine-depth` | the SHA-256 engine's cells and deepest round paths after synthesis (slow corner, no wires; `runs/synth_order.rst`) |

Three scripts serve the records without a make target:
`scripts/tree_power.tcl` estimates power by group at the tree stage with the
activity of an earlier power run (`runs/power.rst`),
`scripts/probe_recover_power.tcl` estimates what cell downsizing would save
in the power windows of a final database (`runs/power.rst`), and
`scripts/eco_report.tcl` counts the ECO stage's entry endpoints and the cells
that it changed (`runs/eco_stage.rst`); each names its inputs in its header.

The flow runs on eight threads (`THREADS` in the Makefile); results repeat exactly at one thread count. `doc/` holds the specification, interface,
integration notes, views, power figures, testbench, design review and release notes;
`runs/` holds the run table (`runs/README.rst`), the run records and the
pictures; `views/` holds the committed hand-off views of release 1.5, built
from the sources of commit `33197b5` by run R18 (release 1.4's are those of
its build commit `a56ddcb`, release 1.3's those of `c1c7459`, release 1.2's
those of `589a3b1`, release 1.1's those of `d9dc36f`, release 1.0's those
of `9310043`), which sign-off compares with each rebuild.
