include = ["signoff/spex.limits.toml", "signoff/spex.bumps.toml"]
design = "design.json"

# The chip divides reg_clk from core_clk, so the two keep a fixed phase
related_clocks = [["core_clk", "reg_clk"]]

# Build folders, which -D synth_dir=... -D layout_dir=... moves for a trial layout
[vars]
synth_dir = "build/synth"
layout_dir = "build/layout"

[files]
synth = "$synth_dir/spex.v"
def = "$layout_dir/spex.def"
gds = "$layout_dir/spex.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/scan_capture.sdc"]

# Port budgets beyond the specification's locked ones
[[timing.port]]
name = ["tms", "tdi"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "tdo"
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = ["td_*", "uf_*", "fe_*", "cp_*", "pu_*", "eg_*", "csr_*", "scan_*"]
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# SRAM macros, simulated by the project's own models
[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement after global placement, so the RTL only carries the scan ports with scan_out tied low"

# Registers whose next state is proved only from power-up
[[retimed]]
registers = ["u_egress_scheduler.*"]
reason = "make equivalence proves the netlist equal to the RTL from power-up, but the register-by-register comparison, which starts from arbitrary states, finds 39 next states of the egress scheduler's prefetch rings and queue choice different, in states that the one-hot rings and choice never reach"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start", "u_tap.bist_clear"]
reason = "BIST_CTRL start and clear are tck levels that a two-flop synchronizer brings into the core clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.bist_done"]
reason = "done is the last BIST status bit to change and passes a two-flop synchronizer into the tck domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.bist_fail_q", "u_mbist.bist_count"]
reason = "the fail flags and the cycle count are frozen at least one core cycle before done rises and each bit passes a two-flop synchronizer, so a BIST_STATUS capture that sees done also sees their final values"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func", "bist", "scan_capture"]
reason = "each reset is asynchronous at its pin and passes a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n is the asynchronous TAP reset of IEEE 1149.1 and clears the TAP's flops directly; tms is held high while it is released, so each flop keeps its reset value whichever tck edge first sees the release"

# Allowed structures
[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "DLLx1 lockup latches join the scan chain where it passes between the core and register-port trees"

[[allow]]
what = "constant_output"
names = ["csr_bresp", "csr_rresp"]
reason = "the register port answers every write and read with OKAY"

[[allow]]
what = "unread_input"
names = ["csr_awaddr[0]", "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]"]
reason = "registers are 32-bit words, so the register port ignores address bits 1:0"

# Power
[power]
workload = "test=workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"

# Each rail is fed at its bumps, whose places signoff/spex.bumps.toml gives
# from the die size and the supply grid.

# Faults planted in a copy of the project, each of which one of the project's
# own checks must catch. Sign-off neither traces the scan chains nor replays
# the BIST SVF nor checks the bump file against the grid, so these show in
# every whole run that the project's checks of the final netlist and of the
# bump file fail on a bad input. Each writes a new file and moves it over the
# copy's, so that no file of the build is written in place.
[[fault]]
name = "broken_scan_chain"
build = "python3 scripts/scan_fault.py --skip 5 700 --report build/layout/reports/scan_chains_cts.txt build/layout/spex.v build/layout/spex_fault.v && mv build/layout/spex_fault.v build/layout/spex.v"
command = "make scan-replay"
says = "SCAN FLUSH FAIL"
needs = ["build/layout/spex.v", "build/layout/reports/scan_chains_cts.txt", "build/netlist_sim/cells.v"]

[[fault]]
name = "wrong_bist_expectation"
build = "python3 scripts/bist_svf.py --netlist build/layout/spex.v --expect-fail u_descriptor_table.u_sram.g_128x64.u_macro build/layout/views/spex_bist_fault.svf && mv build/layout/views/spex_bist_fault.svf build/layout/views/spex_bist.svf"
command = "make bist-replay"
says = "NETLIST BIST FAIL"
needs = ["build/layout/spex.v", "build/layout/views/spex_bist.svf", "build/netlist_sim/cells.v"]

[[fault]]
name = "stale_bump"
patch = "tests/cases/faults/stale_bump.patch"
command = "make bump-check"
says = "does not match the grid"
needs = ["build/layout/2_pdn.def"]
