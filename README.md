# Vicunex-DAU debug authentication unit

The debug authentication unit is a hard block in IHP SG13G2 that keeps the
eight debug domains of a safety-controller SoC locked until a debugger
returns an RSASSA-PKCS1-v1_5 signature (SHA-256, exponent 65537, 1,024 to
3,072 bits) over a fresh nonce from a SHA-256 Hash_DRBG. It verifies the
signature with a radix-2^16 Montgomery multiplier array over six 64 x 64
single-port SRAMs, grants invasive, non-invasive, secure and trace enables
and cross-trigger gates per domain, and filters the debug APB bus that
passes through it. The core clock is 137 MHz (7.30 ns) and the register
ring runs at 50 MHz, asynchronous to it.

![Routed block after the ECO stage (run e3-k)](runs/dau_routed.png)

**Status: not signed off.** Hashing power is 46.9% of full load against the
specification's 40% (`scripts/power_ratio.py` on the final database).

`make signoff` ran from a clean checkout of commit `5cf410e` (run e3-k,
`runs/signoff_clean.rst`) through synthesis, placement, the clock tree,
routing, the ECO stage, the hand-off views, `signoff run signoff/dau.toml
--record` and five of the project's six scripts. Its sign-off verdict was
SIGNOFF FAIL: 25 checks passed, `slack` and `electrical` stayed open on the
pending list (setup -0.185 ns, hold -0.094 ns, 1.6 ns of slew at two SRAM
inputs), and `clocks` failed only because its pending row had been left in
place after the port skew was fixed. The power-ratio script of that run was
stopped in its hashing run by a kill aimed at another run; the hashing run
went on to the end, and the three power runs were read with
`scripts/power_ratio.py --reuse`.

The ECO stage was then improved (useful skew on sign-off's parasitics, delay
cells on scan links out of the wrapper channels, sized-up buffers on long
nets, three antenna rounds) and rerun on run e3-k's routed database, as
`make eco` does (commit `07c4ed1`). `signoff run signoff/dau.toml --record`
on that final database gave **SIGNOFF PASS** (28 checks passed, 4,616 s for
DRC; `runs/signoff_clean.rst`, `runs/signoff.csv`). The run was made in a
clean clone outside this workspace, where the `lock` check has nothing to
compare and reports not applicable. `make signoff` from a clean checkout of
that commit has not been run end to end; its stages before the ECO stage are
run e3-k's, with the same inputs.

Every miss stands in `signoff/pending` with its figure. The block is one flat
level, so flat timing across a hierarchy does not apply.

## Targets and results

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at the slow corner (func), signed off | 7.30 ns, setup slack >= 0 | +0.005 ns at the slow corner with sign-off's extraction, every endpoint | e3-k with the new ECO stage, sign-off `slack` |
| Hold, every corner and mode | >= 0 | +0.012 ns (fast corner), both modes | e3-k with the new ECO stage, sign-off `slack` |
| Core clock, placed | WNS >= -0.37 ns | -0.321 ns, TNS -7.33 ns | e3-k, `flow/figures.tcl` |
| 3,072-bit multiply x elements | <= 38,800 | 12,405 x 3 = 37,215 | bench `workload` |
| Processing elements | 3 to 6 | 3 | bench `workload` |
| Logic cells | about 29,000 planned, 58,000 ceiling | 34,240 | synthesis of e3-k |
| Die aspect ratio | 1.5:1 | 1,729.44 x 1,152.90 um (1.5001:1) | `scripts/check_floorplan.tcl`, e3-k |
| Core utilization | 53% | 53.11% at synthesis, 53.25% placed without repair buffers | `flow/outline.tcl`, `scripts/check_floorplan.tcl`, e3-k |
| Routing | Metal1 to Metal5, no overflow | global route 0 overflow; detailed route 0 violations; sign-off routing and LVS pass | e3-k |
| DRC (kit deck) | clean | passes (sign-off notes that it does not check density, nor inside the SRAMs) | sign-off `drc` |
| Antennas | kit rule | passes | sign-off `antenna` |
| Slew, capacitance, fanout | Liberty and SDC limits | passes, both modes, every corner | sign-off `electrical` |
| Port skew at port registers | 0.5 ns of the mean | passes at every corner | e3-k, sign-off `clocks` |
| Lock time, `LOCK` message and ring | <= 3 cycles | 1 core cycle, 2 ring cycles | bench `locks` |
| Lock time, `test_mode` and core reset | at once | 0 cycles | bench `locks` |
| APB filter latency | <= 3 added cycles | 3, also from idle | bench `apb`, `idle` |
| Flops behind clock gates | >= 92% | 99.43% | `scripts/flop_gating.sh`, final netlist |
| Idle power / full load | <= 14% | 4.40% (1.85 of 42.08 mW, standard cells) | `scripts/power_ratio.py`, final database |
| Hashing power / full load | <= 40% | 46.92% (19.74 of 42.08 mW), a miss | `scripts/power_ratio.py`, final database |
| Static IR drop per rail | <= 3% | passes | sign-off `ir` |
| No TopMetal2 shape | 0 | 0 shapes | `scripts/check_topmetal2.py`, final GDS |
| Scan chains | 8 core + 1 ring, shift clean | 9 chains flushed, no enable rise on exit | `scripts/run_scan_sim.sh`, final netlist |
| Control outputs known after reset | no X | 0 unknown | `scripts/run_xcheck.sh` |
| Bench coverage | 90% lines and branches | 100% lines, 100% branches after the listed exclusions | sign-off `coverage` |
| Mutants caught | 85% of the draw, 70% of control | 27 of 30 (90%), 20 of 20 control | sign-off `mutants` |

What is open: hashing power against full load (`power_ratio` in
`signoff/pending`). Of the 19.74 mW while hashing, 7.97 mW is in clock buffers
and 7.70 mW in flip-flops, because the SHA-256 pipeline and working variables
are clocked in every cycle of a hash. A smaller clock tree (run e3-k) lowered
both runs alike and left the ratio near 46.5%, so closing it needs RTL work on
the hash unit's registers and gating. Mutants 6,
14 and 27 survive: 6 and 27 cannot be seen at the ports, and 14 only from
inside the design (`doc/testbench.rst`).

## RTL freeze

The RTL is frozen at commit `48d60ee` (files in `rtl/`, listed in
`design.json`). The change from the first freeze (`b8501bf`) turns the
SHA-256 chaining value into a packed array, so that synthesis keeps its
registers' names for the `rtl` check; the logic is the same. Any later change
to the RTL needs a reason from a report, a review or a failing test. The
outline did not move (run e3-k):

| Item | Value |
|---|---|
| Die | 1,729.44 x 1,152.90 um, 1,993,871 um2 (1.5001:1) |
| Core | 1,689.12 x 1,107.54 um, inset 20.16 um (x) and 22.68 um (y) |
| Core utilization with scan flops | 53.11% |

## Building

The project needs these installed tools: the `signoff` sign-off command,
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with its built-in slang
reader, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), Python 3 and the IHP SG13G2 PDK in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutants checks, the flow through global placement with its constraint, macro and supply checks, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make model` | the reference model's self-checks and the generated vectors in `tests/cases/` |
| `make place`, `make cts`, `make route`, `make final` | the flow by stage, each from the saved database of the stage before |
| `make eco` | the scripted ECO on the routed database: sign-off's own parasitics, clock-buffer splits, delay cells on scan links out of the wrapper channels, useful skew, design and timing repair, incremental routing with up to three antenna rounds |
| `make views` | GDS, abstract LEF, Liberty at the slow and fast corners, final netlist, SPEF and SDC in `build/views/` |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run signoff/dau.toml --record` and the project's own checks |

Unit benches run with `tests/unit/*/run.sh`. The block is one flat level,
so flat timing across a hierarchy does not apply.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the vector generator |
| `tests/` | generated vectors (`cases/`), unit benches and the project's own check benches |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | the ORFS configuration and Tcl hooks by stage |
| `scripts/` | the project's own sign-off scripts |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, test plan and design review |
| `runs/` | the run table, run records and layout pictures |
