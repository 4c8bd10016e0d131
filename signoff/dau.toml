include = "signoff/dau.limits.toml"
design = "design.json"
patience = 4

[vars]
flow = "build/flow/results/ihp-sg13g2/dau/base"
# The routed design after the flow's ECO stage (flow/eco.tcl), which passes it on
# unchanged when it has no violation
final = "build/flow/results/ihp-sg13g2/dau/eco"
power_run = "test=workload"
power_from = "workload_start_ns"
power_to = "workload_end_ns"

[files]
synth = "$flow/1_2_yosys.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"

# The 150 MHz grade: core_clk at 6.66 ns, inside the specification's 7.30 ns
[[goal]]
figure = "period_ns"
max = 6.66

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/dau_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dau_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, and the RTL drives scan_out low until the flow stitches the chains"

[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
mode = "func"

[[crossing]]
scheme = "synchroniser"
from = ["u_domain.ring_lock_ack", "u_regs.access_ack", "u_ring.access_request", "u_ring.lock_request"]
reason = "the register ring's four-phase request and acknowledge, and the ring lock's request and acknowledge, each enter the other domain through a two-flop dau_sync (specification, clocks and resets)"

[[crossing]]
scheme = "reset"
from = ["u_clkrst.u_core_rst_sync.q", "u_clkrst.u_ring_rst_sync.q"]
reason = "each domain's synchronized reset is synchronized again into the other domain, where it clears the handshake flops, so that a reset of one side alone can neither lose, replay nor invent an access"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_error", "u_regs.access_rdata"]
to = ["u_ring.answer_status", "u_ring.answer_data"]
reason = "the register file holds the answer while access_ack is high, and the ring node loads it only after its synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring.access_wdata", "u_ring.header"]
to = ["u_regs.access_error", "u_regs.access_rdata", "u_regs.fail_count", "u_regs.mod_len", "u_regs.mul_cycles_hi"]
reason = "the ring node holds the request's header and write data while access_request is high, and the register file takes them only after its synchronized request rises"

[[timing.macro_pin]]
name = ["u_mem_*/u_macro/A_DOUT*"]
reason = "The flow platform's copy of the SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a library whose unit is the picofarad, a value written in farads; the SDC holds these pins to 0.064 pF, the end of the pin's own load tables"

[[coverage.exclude]]
module = "dau_hash_msg"
text = ["2'd2: aligned"]
reason = "dau_hash drives shift with 0, 1 or 3 only; no Hash_DRBG or blob message starts two bytes into a word"

[[coverage.exclude]]
module = "dau_mailbox"
text = ["default: begin"]
reason = "frame_state holds six named codes of eight, resets to FRAME_START and moves only between named codes"

[[coverage.exclude]]
module = "dau_ring"
text = ["default: begin"]
reason = "the node state holds six named codes of eight, resets to IDLE and moves only between named codes"

[[coverage.exclude]]
module = "dau_seq"
text = ["default: begin"]
reason = "the sequencer state holds eleven named codes of sixteen, resets to STATE_IDLE and moves only between named codes"

[[coverage.exclude]]
module = "dau_seq"
text = ["if (response_taken) begin"]
reason = "the sequencer enters STATE_RESPOND only after payload_done, which is the mailbox's FRAME_WAIT, and the mailbox leaves FRAME_WAIT only by taking the response, so response_taken is high in the first RESPOND cycle"

# Hand-off views committed in views/ against the ones that make views builds
[[rebuilt]]
committed = "views/dau_top.lef"
built = "build/views/dau_top.lef"

[[rebuilt]]
committed = "views/dau_top_*.lib"
built = "build/views/dau_top_*.lib"

[[rebuilt]]
committed = "views/dau_*.sdc"
built = "build/views/dau_*.sdc"

# Faults for the project's checks in make signoff, in the same order. Each is
# planted in the final database after the ECO stage or in the file that the check reads.

[[fault]]
name = "abstract_breaks_its_rules"
build = "cp tests/cases/views/bad_abstract.lef build/views/dau_top.lef"
command = "tclsh scripts/check_abstract.tcl build/views/dau_top.lef"
says = "FAIL other_layers"
needs = ["build/views/dau_top.lef"]

[[fault]]
name = "liberty_arc_moved_and_dropped"
build = "tclsh tests/cases/views/plant_liberty.tcl build/views/dau_top_slow.lib build/views/dau_top_slow.lib"
command = "env DAU_CORNER=slow DAU_VIEWS=build/views DAU_DB=build/flow/results/ihp-sg13g2/dau/eco/6_final.odb openroad -no_init -threads 4 -exit scripts/check_liberty_arcs.tcl"
says = "differs by"
needs = ["build/views/dau_top_slow.lib", "build/views/dau_top_slow.spef", "build/flow/results/ihp-sg13g2/dau/eco/6_final.odb"]

[[fault]]
name = "topmetal2_strap"
build = "${PYTHON_EXE:-python3} tests/cases/faults/topmetal2_strap.py build/flow/results/ihp-sg13g2/dau/eco/6_final.gds"
command = "${PYTHON_EXE:-python3} scripts/check_topmetal2.py build/flow/results/ihp-sg13g2/dau/eco/6_final.gds"
says = "FAIL TopMetal2 134/0"
needs = ["build/flow/results/ihp-sg13g2/dau/eco/6_final.gds"]

[[fault]]
name = "flipped_sram"
build = "DAU_DB=build/flow/results/ihp-sg13g2/dau/eco/6_final.odb openroad -no_init -exit tests/cases/faults/flip_sram.tcl"
command = "DAU_DB=build/flow/results/ihp-sg13g2/dau/eco/6_final.odb openroad -no_init -exit scripts/check_floorplan.tcl"
says = "FAIL orientation/u_mem_s"
needs = ["build/flow/results/ihp-sg13g2/dau/eco/6_final.odb"]

[[fault]]
name = "mailbox_unreset"
patch = "tests/cases/faults/mailbox_unreset.patch"
command = "scripts/run_xcheck.sh"
says = "FAIL after_reset mbox_req_ready"

[[fault]]
name = "scan_enable_low"
build = "DAU_DB=build/flow/results/ihp-sg13g2/dau/eco/6_final.odb openroad -no_init -exit tests/cases/faults/scan_enable_low.tcl"
command = "scripts/run_scan_sim.sh build/flow/results/ihp-sg13g2/dau/eco/6_final.odb"
says = "FAIL flush chain 3"
needs = ["build/flow/results/ihp-sg13g2/dau/eco/6_final.odb"]

[[fault]]
name = "bypassed_array_gates"
build = "DAU_DB=build/flow/results/ihp-sg13g2/dau/eco/6_final.odb openroad -no_init -exit tests/cases/faults/bypass_array_gates.tcl"
command = "scripts/flop_gating.sh build/flow/results/ihp-sg13g2/dau/eco/6_final.odb"
says = "FAIL gated_flop_pct"
needs = ["build/flow/results/ihp-sg13g2/dau/eco/6_final.odb"]

# Hash power is still over its limit, so this fault judges idle power alone
[[fault]]
name = "idle_window"
patch = "tests/cases/faults/idle_window.patch"
command = "python3 scripts/power_ratio.py --runs workload idle"
says = "FAIL idle_power_pct"
needs = ["build/flow/results/ihp-sg13g2/dau/eco/6_final.odb"]
release = true
