# Eucryptite-SPEX build

SHELL := /bin/bash
.DELETE_ON_ERROR:
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_DIR ?= build/layout

include tools/synth.mk
include tools/layout.mk
include tools/netlist_sim.mk

.PHONY: test model-test docs-check stuck-bit-cases view-corners-cases port-timing-cases cell-mix-cases bump-cases scan-cases bist-svf-cases bist-tap-cases probe-corners probe-gated probe-ports probe-constant-slew probe-port-ends probe-mode-repair probe-port-hold probe-mode-paths sim bench floorplan pdn place stitch picture check-layout layout-cases check-final bumps \
  equivalence-placed equivalence-final early signoff-front ci cts global-route route eco gds final routed-picture signoff views clock-report

# Model self-checks, the testbench, the documents' markup and the timing
# model checks' own cases
test: model-test bench docs-check view-corners-cases port-timing-cases cell-mix-cases bump-cases scan-cases bist-svf-cases bist-tap-cases stuck-bit-cases

# Markup of every reStructuredText document: the two cases must fail the
# check, and every document must pass it
DOCS := README.rst $(wildcard doc/*.rst runs/*.rst tools/*.rst)

docs-check:
	python3 scripts/check_docs.py --expect-fail $(wildcard tests/cases/docs/*.rst)
	python3 scripts/check_docs.py $(DOCS)

# The fast model must be faster than the slow one at every point of its
# delay, transition, pulse width and period tables, and no setup or hold
# table may equal the slow one along a row or column or be the slow one
# times one factor. Models with the slow clock-to-output, clock tree,
# constraints, one row of hold or a scaled delay and hold table must fail.
VIEW_CORNERS_CASE := python3 scripts/view_corners.py --slow tests/cases/views/slow.lib

view-corners-cases:
	$(VIEW_CORNERS_CASE) --fast tests/cases/views/fast_slow_clock.lib --expect-fail \
	  --because "miss: cell_rise of data_out from clk (rising_edge)"
	$(VIEW_CORNERS_CASE) --fast tests/cases/views/fast_slow_tree.lib --expect-fail \
	  --because "miss: cell_rise of clk from no pin (max_clock_tree_path)"
	$(VIEW_CORNERS_CASE) --fast tests/cases/views/fast_slow_constraints.lib --expect-fail \
	  --because "miss: rise_constraint of data_in from clk (hold_rising) equals the slow model's"
	$(VIEW_CORNERS_CASE) --fast tests/cases/views/fast_slow_constraints.lib --expect-fail \
	  --because "miss: rise_constraint of clk from clk (min_pulse_width)"
	$(VIEW_CORNERS_CASE) --fast tests/cases/views/fast_slow_hold_row.lib --expect-fail \
	  --because "miss: rise_constraint of data_in from clk (hold_rising) equals the slow model's"
	$(VIEW_CORNERS_CASE) --fast tests/cases/views/fast_scaled.lib --expect-fail \
	  --because "miss: cell_rise of data_out from clk (rising_edge) is the slow model's table times 0.6000"
	$(VIEW_CORNERS_CASE) --fast tests/cases/views/fast_scaled.lib --expect-fail \
	  --because "miss: rise_constraint of data_in from clk (hold_rising) is the slow model's table times 0.6500"
	$(VIEW_CORNERS_CASE) --fast tests/cases/views/fast.lib

# Sign-off leaves mutant 29 of its draw, bit 4 of the descriptor table's key
# gap stuck at 1 where it is compared with -2560, undecided. The comparison
# with a multiple of 512 reads no bit under bit 9, so the check must pass on
# bit 4 and fail on bit 9, which decides it near -2560.
stuck-bit-cases:
	python3 scripts/stuck_bit_compare.py --width 14 --less-than -2560 --bit 9 --stuck 1 --expect-fail \
	  --because "changes at 512 operand values"
	python3 scripts/stuck_bit_compare.py --width 14 --less-than -2560 --bit 4 --stuck 1

# The port check must fail, each for its own reason, on a model whose hold
# constraint breaks its budget on the rising data edge alone, one without a
# hold arc, one that lacks a pin of the abstract, one in ns, one whose clock
# arrives within the tree paths of the falling edge alone, and on budgets
# without a clock uncertainty or an output load, and pass on a model that
# meets its budgets
PORT_TIMING_CASE = python3 scripts/port_timing.py --config tests/cases/port_timing/$(1).toml \
  --sdc tests/cases/port_timing/none.sdc --corners fast

port-timing-cases:
	$(call PORT_TIMING_CASE,budgets) --views tests/cases/port_timing/rise_hold --expect-fail --because "miss: fast input hold eg_tready"
	$(call PORT_TIMING_CASE,budgets) --views tests/cases/port_timing/no_hold --expect-fail --because "eg_tready has no input hold arc"
	$(call PORT_TIMING_CASE,budgets) --views tests/cases/port_timing/dropped_pin --expect-fail --because "eg_tvalid is a pin of the abstract"
	$(call PORT_TIMING_CASE,budgets) --views tests/cases/port_timing/ns_units --expect-fail --because "units are 1ns"
	$(call PORT_TIMING_CASE,budgets) --views tests/cases/port_timing/falling_tree --expect-fail \
	  --because "lies outside the model's tree paths 220.0 to 230.0 ps"
	$(call PORT_TIMING_CASE,no_uncertainty) --views tests/cases/port_timing/good --expect-fail --because "no uncertainty for core_clk"
	$(call PORT_TIMING_CASE,no_load) --views tests/cases/port_timing/good --expect-fail --because "eg_tlast has no load"
	$(call PORT_TIMING_CASE,budgets) --views tests/cases/port_timing/good

# The bump script must read a strap written with '*' as DEF allows, and so
# give the same bumps as with every coordinate written out, and must fail on
# a bump that its strap puts within the margin of the die edge
bump-cases:
	@mkdir -p build/cases
	python3 scripts/bump_sources.py tests/cases/bumps/explicit.def build/cases/bumps_explicit.toml
	python3 scripts/bump_sources.py tests/cases/bumps/star.def build/cases/bumps_star.toml
	cmp build/cases/bumps_explicit.toml build/cases/bumps_star.toml
	rm -f build/cases/bumps_edge.toml
	python3 scripts/bump_sources.py tests/cases/bumps/edge.def build/cases/bumps_edge.toml 2>&1 | \
	  grep "lies 5.000 um from the die edge"
	test ! -e build/cases/bumps_edge.toml

# The scan checks, which the chain map and the chain order share, must fail
# each case for its own reason: a chain that changes tree twice, one that
# changes from reg to core, a latch labelled against its flops, a flop on an
# unknown tree, a latch on another leaf than the flop ahead, a latch open
# while its clock is high, a latch whose D or Q skips a flop, a core flop on
# the reg tree, an unknown cell on a clock path, a flop behind one inverter,
# a leaf that skips the test clock mux, a mux that selects the wrong clock or
# takes another input, two muxes on one tree, a clock loop, an open mux
# input, an open clock pin, two drivers on a clock net, a leaf clocked
# from tck and a clock gate whose test enable is not scan_en or test_mode,
# or is inverted. Both must pass the good chains, without and with the test clock
# muxes.
scan_case = python3 scripts/$(1) --netlist tests/cases/scan/$(2) tests/cases/scan/$(3) /dev/null \
  $(if $(4),--expect-fail --because "$(4)")

scan-cases:
	$(call scan_case,chain_map.py,good.v,two_crossings.txt,changes tree 2 times)
	$(call scan_case,chain_order.py,good.v,two_crossings.txt,changes tree 2 times)
	$(call scan_case,chain_map.py,good.v,reg_to_core.txt,passes from reg to core)
	$(call scan_case,chain_order.py,good.v,reg_to_core.txt,passes from reg to core)
	$(call scan_case,chain_map.py,good.v,wrong_label.txt,is labelled reg-core)
	$(call scan_case,chain_order.py,good.v,wrong_label.txt,is labelled reg-core)
	$(call scan_case,chain_map.py,good.v,unknown_tree.txt,clock tree tap is neither core nor reg)
	$(call scan_case,chain_order.py,good.v,unknown_tree.txt,clock tree tap is neither core nor reg)
	$(call scan_case,chain_map.py,latch_on_other_leaf.v,good.txt,is clocked from clknet_leaf_1_core)
	$(call scan_case,chain_order.py,latch_on_other_leaf.v,good.txt,is clocked from clknet_leaf_1_core)
	$(call scan_case,chain_map.py,latch_open_high.v,good.txt,is a DHLx1_ASAP7_75t_R)
	$(call scan_case,chain_order.py,latch_open_high.v,good.txt,is a DHLx1_ASAP7_75t_R)
	$(call scan_case,chain_map.py,latch_d_skips_flop.v,good.txt,not the D of lockup latch scan_lockup_0_2)
	$(call scan_case,chain_order.py,latch_d_skips_flop.v,good.txt,not the D of lockup latch scan_lockup_0_2)
	$(call scan_case,chain_map.py,latch_q_skips_flop.v,good.txt,not the scan input of the flop behind)
	$(call scan_case,chain_order.py,latch_q_skips_flop.v,good.txt,not the scan input of the flop behind)
	$(call scan_case,chain_map.py,core_on_reg_tree.v,good.txt,is on the reg tree)
	$(call scan_case,chain_order.py,core_on_reg_tree.v,good.txt,is on the reg tree)
	$(call scan_case,chain_map.py,unknown_clock_cell.v,good.txt,a cell that the trace does not know)
	$(call scan_case,chain_order.py,unknown_clock_cell.v,good.txt,a cell that the trace does not know)
	$(call scan_case,chain_map.py,inverted_clock.v,good.txt,is clocked on the other edge)
	$(call scan_case,chain_order.py,inverted_clock.v,good.txt,is clocked on the other edge)
	$(call scan_case,chain_map.py,leaf_skips_mux.v,good.txt,reaches core_clk without passing a test clock mux)
	$(call scan_case,chain_order.py,leaf_skips_mux.v,good.txt,reaches core_clk without passing a test clock mux)
	$(call scan_case,chain_map.py,mux_selects_core.v,good.txt,does not give core_clk under test_mode 0)
	$(call scan_case,chain_order.py,mux_selects_core.v,good.txt,does not give core_clk under test_mode 0)
	$(call scan_case,chain_map.py,mux_other_input.v,good.txt,reg_clock_mux takes ['scan_en')
	$(call scan_case,chain_order.py,mux_other_input.v,good.txt,reg_clock_mux takes ['scan_en')
	$(call scan_case,chain_map.py,two_core_muxes.v,good.txt,the core tree has 2 roots)
	$(call scan_case,chain_order.py,two_core_muxes.v,good.txt,the core tree has 2 roots)
	$(call scan_case,chain_map.py,clock_loop.v,good.txt,no clock root within 32 cells)
	$(call scan_case,chain_order.py,clock_loop.v,good.txt,no clock root within 32 cells)
	$(call scan_case,chain_map.py,mux_open_pin.v,good.txt,clock mux core_clock_mux leaves ['C2'] open)
	$(call scan_case,chain_order.py,mux_open_pin.v,good.txt,clock mux core_clock_mux leaves ['C2'] open)
	$(call scan_case,chain_map.py,open_clock_pin.v,good.txt,the clock path ends at an open pin)
	$(call scan_case,chain_order.py,open_clock_pin.v,good.txt,the clock path ends at an open pin)
	$(call scan_case,chain_map.py,two_clock_drivers.v,good.txt,clock net clknet_leaf_0_core has 2 drivers)
	$(call scan_case,chain_order.py,two_clock_drivers.v,good.txt,clock net clknet_leaf_0_core has 2 drivers)
	$(call scan_case,chain_map.py,tck_clock.v,good.txt,is clocked from input tck)
	$(call scan_case,chain_order.py,tck_clock.v,good.txt,is clocked from input tck)
	$(call scan_case,chain_map.py,gate_from_data.v,good.txt,takes its test enable from data_in)
	$(call scan_case,chain_order.py,gate_from_data.v,good.txt,takes its test enable from data_in)
	$(call scan_case,chain_map.py,gate_inverted.v,good.txt,takes its test enable from inverted scan_en)
	$(call scan_case,chain_order.py,gate_inverted.v,good.txt,takes its test enable from inverted scan_en)
	$(call scan_case,chain_map.py,muxed.v,good.txt)
	$(call scan_case,chain_order.py,muxed.v,good.txt)
	$(call scan_case,chain_map.py,good.v,good.txt)
	$(call scan_case,chain_order.py,good.v,good.txt)

# The BIST SVF takes each macro's fail bit from the RTL. With the PRACH and
# SRS queues' indices swapped in the top, or the halves of every queue, the
# named macro must move to its new bit. Two queues on the same bits, a
# connection that the writer cannot read and a netlist with the descriptor
# table in a queue's macro must fail, each for its own reason. Bit 5 given by
# number and by name must give the same file. The BIST_STATUS positions come
# from the TAP's capture: with done captured above the fail bits, the
# descriptor table moves to bit 4. A reversed or partial capture, a capture
# shorter than the shift, an input register that holds its flags, a second
# driver of the results and fail bits rotated into the TAP must fail.
BIST_SVF_CASES := tests/cases/bist_svf
BIST_SVF_CASE_DIR ?= build/cases/bist_svf

bist-svf-cases:
	@mkdir -p $(BIST_SVF_CASE_DIR)
	python3 scripts/bist_svf.py --rtl $(BIST_SVF_CASES)/swapped_queues/spex.sv --rtl-dir rtl \
	  --expect-fail u_queue_prach.u_low.g_256x64.u_macro $(BIST_SVF_CASE_DIR)/swapped_queues.svf
	grep "^!   bit 8 fail of u_queue_prach.u_low.g_256x64.u_macro$$" $(BIST_SVF_CASE_DIR)/swapped_queues.svf
	grep -c "TDO (FFFF5010101)" $(BIST_SVF_CASE_DIR)/swapped_queues.svf
	python3 scripts/bist_svf.py --rtl-dir $(BIST_SVF_CASES)/swapped_halves --rtl-dir rtl \
	  --expect-fail u_queue_srs.u_low.g_256x64.u_macro $(BIST_SVF_CASE_DIR)/swapped_halves.svf
	grep "^!   bit 9 fail of u_queue_srs.u_low.g_256x64.u_macro$$" $(BIST_SVF_CASE_DIR)/swapped_halves.svf
	grep -c "TDO (FFFF5010201)" $(BIST_SVF_CASE_DIR)/swapped_halves.svf
	! python3 scripts/bist_svf.py --rtl $(BIST_SVF_CASES)/overlap/spex.sv --rtl-dir rtl \
	  $(BIST_SVF_CASE_DIR)/overlap.svf 2> $(BIST_SVF_CASE_DIR)/overlap.log
	grep "bit 5 of bist_fail in spex is driven twice" $(BIST_SVF_CASE_DIR)/overlap.log
	! python3 scripts/bist_svf.py --rtl $(BIST_SVF_CASES)/concatenated/spex.sv --rtl-dir rtl \
	  $(BIST_SVF_CASE_DIR)/concatenated.svf 2> $(BIST_SVF_CASE_DIR)/concatenated.log
	grep "cannot read the connection" $(BIST_SVF_CASE_DIR)/concatenated.log
	! python3 scripts/bist_svf.py --netlist $(BIST_SVF_CASES)/netlist/wrong_cell.v \
	  $(BIST_SVF_CASE_DIR)/wrong_cell.svf 2> $(BIST_SVF_CASE_DIR)/wrong_cell.log
	grep "u_descriptor_table.u_sram.g_128x64.u_macro is fakeram_256x64, not fakeram7_128x64" \
	  $(BIST_SVF_CASE_DIR)/wrong_cell.log
	python3 scripts/bist_svf.py --netlist $(BIST_SVF_CASES)/netlist/good.v --expect-fail 5 \
	  $(BIST_SVF_CASE_DIR)/good_bit.svf
	python3 scripts/bist_svf.py --netlist $(BIST_SVF_CASES)/netlist/good.v \
	  --expect-fail u_descriptor_table.u_sram.g_128x64.u_macro $(BIST_SVF_CASE_DIR)/good_name.svf
	cmp $(BIST_SVF_CASE_DIR)/good_bit.svf $(BIST_SVF_CASE_DIR)/good_name.svf
	python3 scripts/bist_svf.py --rtl-dir $(BIST_SVF_CASES)/status_order_full --rtl-dir rtl \
	  --expect-fail u_descriptor_table.u_sram.g_128x64.u_macro $(BIST_SVF_CASE_DIR)/status_order.svf
	grep "^!   bit 4 fail of u_descriptor_table.u_sram.g_128x64.u_macro$$" $(BIST_SVF_CASE_DIR)/status_order.svf
	grep "^!   bit 11 done$$" $(BIST_SVF_CASE_DIR)/status_order.svf
	grep -c "TDO (FFFF5010810)" $(BIST_SVF_CASE_DIR)/status_order.svf
	python3 scripts/bist_svf.py --rtl-dir $(BIST_SVF_CASES)/status_order_full --rtl-dir rtl --expect-fail 4 \
	  $(BIST_SVF_CASE_DIR)/status_order_bit.svf
	cmp $(BIST_SVF_CASE_DIR)/status_order.svf $(BIST_SVF_CASE_DIR)/status_order_bit.svf
	! python3 scripts/bist_svf.py --rtl-dir $(BIST_SVF_CASES)/status_reversed --rtl-dir rtl \
	  $(BIST_SVF_CASE_DIR)/status_reversed.svf 2> $(BIST_SVF_CASE_DIR)/status_reversed.log
	grep -F "cannot follow ({<<{bist_fail}})" $(BIST_SVF_CASE_DIR)/status_reversed.log
	! python3 scripts/bist_svf.py --rtl-dir $(BIST_SVF_CASES)/status_partial --rtl-dir rtl \
	  $(BIST_SVF_CASE_DIR)/status_partial.svf 2> $(BIST_SVF_CASE_DIR)/status_partial.log
	grep -F "(bist_fail[NUM_MACROS-1:1]) is part of bist_fail" $(BIST_SVF_CASE_DIR)/status_partial.log
	! python3 scripts/bist_svf.py --rtl-dir $(BIST_SVF_CASES)/status_length --rtl-dir rtl \
	  $(BIST_SVF_CASE_DIR)/status_length.svf 2> $(BIST_SVF_CASE_DIR)/status_length.log
	grep "BIST_STATUS shifts 29 bits but captures 28" $(BIST_SVF_CASE_DIR)/status_length.log
	! python3 scripts/bist_svf.py --rtl-dir $(BIST_SVF_CASES)/sticky_fail --rtl-dir rtl \
	  $(BIST_SVF_CASE_DIR)/sticky_fail.svf 2> $(BIST_SVF_CASE_DIR)/sticky_fail.log
	grep -F "cannot follow (bist_fail | fail_in)" $(BIST_SVF_CASE_DIR)/sticky_fail.log
	! python3 scripts/bist_svf.py --rtl-dir $(BIST_SVF_CASES)/second_driver --rtl-dir rtl \
	  $(BIST_SVF_CASE_DIR)/second_driver.svf 2> $(BIST_SVF_CASE_DIR)/second_driver.log
	grep "bist_fail_q of mbist has 2 drivers" $(BIST_SVF_CASE_DIR)/second_driver.log
	! python3 scripts/bist_svf.py --rtl $(BIST_SVF_CASES)/rotated/spex.sv --rtl-dir rtl \
	  $(BIST_SVF_CASE_DIR)/rotated.svf 2> $(BIST_SVF_CASE_DIR)/rotated.log
	grep -F "(bist_fail_q[NUM_MACROS-1:6]) is part of bist_fail_q" $(BIST_SVF_CASE_DIR)/rotated.log

# The TAP's instruction codes, IR length and capture value, IDCODE and
# BIST_CTRL bits are read from its RTL. A new BIST_STATUS code and a new
# IDCODE must reach the SVF. Start and clear written from other bits than they
# are captured at, a missing or unreadable IR capture, shared or too long codes,
# a BIST_CTRL write outside its own instruction, an instruction shift register
# wider than the instruction, an IDCODE longer than its register, a BIST_CTRL
# capture without clear, a five-bit capture value, a clear not written from the
# data shift register and a TAP without an instruction register must fail.
bist-tap-cases:
	@mkdir -p $(BIST_SVF_CASE_DIR)
	python3 scripts/bist_svf.py --rtl-dir $(BIST_SVF_CASES)/status_code --rtl-dir rtl \
	  $(BIST_SVF_CASE_DIR)/status_code.svf
	test "$$(grep -c '^SIR 4 TDI (A) TDO (1) MASK (F);$$' $(BIST_SVF_CASE_DIR)/status_code.svf)" = 2
	! grep "^SIR 4 TDI (9)" $(BIST_SVF_CASE_DIR)/status_code.svf
	python3 scripts/bist_svf.py --rtl-dir $(BIST_SVF_CASES)/idcode_value --rtl-dir rtl \
	  $(BIST_SVF_CASE_DIR)/idcode_value.svf
	grep "^SDR 32 TDI (00000000) TDO (15E02001) MASK (FFFFFFFF);$$" $(BIST_SVF_CASE_DIR)/idcode_value.svf
	! python3 scripts/bist_svf.py --rtl-dir $(BIST_SVF_CASES)/control_swapped --rtl-dir rtl \
	  $(BIST_SVF_CASE_DIR)/control_swapped.svf 2> $(BIST_SVF_CASE_DIR)/control_swapped.log
	grep "BIST_CTRL writes bist_start from bit 1 but captures it at bit 0" $(BIST_SVF_CASE_DIR)/control_swapped.log
	! python3 scripts/bist_svf.py --rtl-dir $(BIST_SVF_CASES)/capture_missing --rtl-dir rtl \
	  $(BIST_SVF_CASE_DIR)/capture_missing.svf 2> $(BIST_SVF_CASE_DIR)/capture_missing.log
	grep "cannot read the IR capture value, since 0 CAPTURE_IR items load ir_shift" \
	  $(BIST_SVF_CASE_DIR)/capture_missing.log
	! python3 scripts/bist_svf.py --rtl-dir $(BIST_SVF_CASES)/capture_unreadable --rtl-dir rtl \
	  $(BIST_SVF_CASE_DIR)/capture_unreadable.svf 2> $(BIST_SVF_CASE_DIR)/capture_unreadable.log
	grep "cannot read the IR capture value: .*no value for IR_CAPTURE" $(BIST_SVF_CASE_DIR)/capture_unreadable.log
	! python3 scripts/bist_svf.py --rtl-dir $(BIST_SVF_CASES)/shared_code --rtl-dir rtl \
	  $(BIST_SVF_CASE_DIR)/shared_code.svf 2> $(BIST_SVF_CASE_DIR)/shared_code.log
	grep "BIST_CTRL and BIST_STATUS share the code 1000" $(BIST_SVF_CASE_DIR)/shared_code.log
	! python3 scripts/bist_svf.py --rtl-dir $(BIST_SVF_CASES)/code_wide --rtl-dir rtl \
	  $(BIST_SVF_CASE_DIR)/code_wide.svf 2> $(BIST_SVF_CASE_DIR)/code_wide.log
	grep "the code IR_BIST_STATUS of BIST_STATUS is 10001, longer than the IR of 4 bits" \
	  $(BIST_SVF_CASE_DIR)/code_wide.log
	! python3 scripts/bist_svf.py --rtl-dir $(BIST_SVF_CASES)/write_condition --rtl-dir rtl \
	  $(BIST_SVF_CASE_DIR)/write_condition.svf 2> $(BIST_SVF_CASE_DIR)/write_condition.log
	grep -F "the write of bist_start (dr_shift[0]) is not made at UPDATE_DR under IR_BIST_CTRL" \
	  $(BIST_SVF_CASE_DIR)/write_condition.log
	! python3 scripts/bist_svf.py --rtl-dir $(BIST_SVF_CASES)/ir_width --rtl-dir rtl \
	  $(BIST_SVF_CASE_DIR)/ir_width.svf 2> $(BIST_SVF_CASE_DIR)/ir_width.log
	grep "cannot read the IR length, since instruction has 4 bits and ir_shift 5" $(BIST_SVF_CASE_DIR)/ir_width.log
	! python3 scripts/bist_svf.py --rtl-dir $(BIST_SVF_CASES)/idcode_long --rtl-dir rtl \
	  $(BIST_SVF_CASE_DIR)/idcode_long.svf 2> $(BIST_SVF_CASE_DIR)/idcode_long.log
	grep "IDCODE_VALUE 115E01001 is longer than the IDCODE register of 32 bits" $(BIST_SVF_CASE_DIR)/idcode_long.log
	! python3 scripts/bist_svf.py --rtl-dir $(BIST_SVF_CASES)/control_missing --rtl-dir rtl \
	  $(BIST_SVF_CASE_DIR)/control_missing.svf 2> $(BIST_SVF_CASE_DIR)/control_missing.log
	grep -F "0 items of the data register select capture {bist_clear, bist_start}" \
	  $(BIST_SVF_CASE_DIR)/control_missing.log
	! python3 scripts/bist_svf.py --rtl-dir $(BIST_SVF_CASES)/status_order --rtl-dir rtl \
	  $(BIST_SVF_CASE_DIR)/status_order_cut.svf 2> $(BIST_SVF_CASE_DIR)/status_order_cut.log
	grep "cannot read the IR length, since instruction of tap is loaded from 0 registers" \
	  $(BIST_SVF_CASE_DIR)/status_order_cut.log
	! python3 scripts/bist_svf.py --rtl-dir $(BIST_SVF_CASES)/capture_wide --rtl-dir rtl \
	  $(BIST_SVF_CASE_DIR)/capture_wide.svf 2> $(BIST_SVF_CASE_DIR)/capture_wide.log
	grep "cannot read the IR capture value: .*4'b10001 does not fit in 4 bits" $(BIST_SVF_CASE_DIR)/capture_wide.log
	! python3 scripts/bist_svf.py --rtl-dir $(BIST_SVF_CASES)/write_missing --rtl-dir rtl \
	  $(BIST_SVF_CASE_DIR)/write_missing.svf 2> $(BIST_SVF_CASE_DIR)/write_missing.log
	grep "cannot read the Update-DR write of bist_clear, since 0 assignments copy it from dr_shift" \
	  $(BIST_SVF_CASE_DIR)/write_missing.log

# The SLVT count must read an instance whose connections start on the next line
cell-mix-cases:
	python3 scripts/cell_mix.py tests/cases/cell_mix/split_slvt.v | grep -q "^FAIL: SLVT share 66.67%"

model-test:
	python3 -m unittest discover -s model -p 'test_*.py' -v

BENCH_DIR ?= build/bench
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
# Every test of the bench, and the stuck-bit BIST run with its fault
BENCH_TESTS ?= $(filter-out bist_stuck,$(shell sed -n 's/^ *"\([a-z0-9_]*\)": test_.*/\1/p' $(BENCH_FILES)))
BENCH_RUNS ?= $(BENCH_TESTS) bist_stuck,+stuck_macro=fakeram7_128x64,+stuck_bit=5,+stuck_value=1 \
  bist_stuck,+stuck_macro=fakeram_256x64,+stuck_bit=5,+stuck_value=1
BENCH_MODELS := $(wildcard sim/*.sv) $(filter-out $(BENCH_FILES) tb/xcheck_tb.sv tb/scan_flush_tb.sv tb/netlist_bist_tb.sv,$(wildcard tb/*.sv))

$(BENCH_DIR)/V$(BENCH_TOP): $(RTL_FILES) $(BENCH_FILES) $(BENCH_MODELS)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -O2 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR) \
	  -o V$(BENCH_TOP) $(BENCH_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

sim: bench

bench: $(BENCH_DIR)/V$(BENCH_TOP)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  test=$${run%%,*}; arguments=$$(echo $$run | cut -s -d, -f2- | tr , ' '); \
	  log=$(BENCH_DIR)/$$(echo $$run | tr -c 'A-Za-z0-9_\n' _).log; \
	  echo "Running bench test $$test $$arguments"; \
	  if $(BENCH_DIR)/V$(BENCH_TOP) +test=$$test $$arguments > $$log 2>&1 \
	    && grep -q '^BENCH PASS' $$log; then \
	    passed=$$((passed + 1)); echo "  $$test passed"; \
	  else \
	    failed=$$((failed + 1)); echo "  $$test failed"; tail -20 $$log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Layout through placement and scan stitching
floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn: $(LAYOUT_DIR)/2_pdn.odb
place: $(LAYOUT_DIR)/3_2_global.odb
stitch: $(LAYOUT_DIR)/3_place.odb

picture: $(LAYOUT_DIR)/spex_placed.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=runs/placement.png PICTURE_WIDTH=800 \
	  LAYOUT_DIR=$(LAYOUT_DIR) openroad -no_splash -exit flow/picture.tcl

KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

check-layout: $(LAYOUT_DIR)/1_floorplan.def $(LAYOUT_DIR)/spex_placed.def $(LAYOUT_DIR)/2_pdn.def
	python3 scripts/check_layout.py --settings flow/settings.tcl --lef $(KIT_LEFS) \
	  --floorplan $(LAYOUT_DIR)/1_floorplan.def --placed $(LAYOUT_DIR)/spex_placed.def
	python3 scripts/bump_sources.py --check $(LAYOUT_DIR)/2_pdn.def signoff/spex.bumps.toml

# The scan check of the placed design must fail each stitching fault that
# tests/cases/layout/stitch_faults.py writes into a copy of the placed DEF,
# for its own reason: a chain without its lockup latch, one from reg to core,
# one that changes tree twice, a latch between flops of one tree, a latch on
# the clock of the flop behind, crossed chain ends, a skipped flop, an open
# scan input and a chain that ends on a first synchronizer stage
LAYOUT_CASE_DIR ?= build/cases/layout
layout_case = ! python3 scripts/check_layout.py --settings flow/settings.tcl --lef $(KIT_LEFS) \
  --floorplan $(LAYOUT_DIR)/1_floorplan.def --placed $(LAYOUT_CASE_DIR)/$(1).def > $(LAYOUT_CASE_DIR)/$(1).log && \
  grep -F "$(2)" $(LAYOUT_CASE_DIR)/$(1).log

layout-cases: $(LAYOUT_DIR)/spex_placed.def $(LAYOUT_DIR)/1_floorplan.def
	rm -rf $(LAYOUT_CASE_DIR)
	python3 tests/cases/layout/stitch_faults.py $(LAYOUT_DIR)/spex_placed.def $(LAYOUT_CASE_DIR)
	$(call layout_case,unlatched,but has lockup latches at [])
	$(call layout_case,reg_to_core,passes from reg to core)
	$(call layout_case,two_crossings,changes tree 2 times)
	$(call layout_case,misplaced_latch,on the same tree)
	$(call layout_case,latch_clock,not from the clock net of the flop ahead)
	$(call layout_case,crossed_ends,ends at scan_out[)
	$(call layout_case,skipped_flop,1 scan flops are on no chain)
	$(call layout_case,broken_chain,branches or breaks after)
	$(call layout_case,sync_last,ends on the first synchronizer stage)
	rm -f $(LAYOUT_CASE_DIR)/*.def

# Write the bump sources of the static drop check from the die and its grid
bumps: $(LAYOUT_DIR)/2_pdn.def
	python3 scripts/bump_sources.py $(LAYOUT_DIR)/2_pdn.def signoff/spex.bumps.toml

# The same targets on the final layout, and the SLVT share of its netlist
check-final: $(LAYOUT_DIR)/1_floorplan.def $(LAYOUT_DIR)/spex.def $(LAYOUT_DIR)/spex.v
	python3 scripts/check_layout.py --settings flow/settings.tcl --lef $(KIT_LEFS) \
	  --floorplan $(LAYOUT_DIR)/1_floorplan.def --placed $(LAYOUT_DIR)/spex.def
	python3 scripts/cell_mix.py --max-slvt $(SLVT_MAX_PERCENT) $(LAYOUT_DIR)/spex.v

equivalence-placed: $(LAYOUT_DIR)/spex_placed.v
	$(MAKE) equivalence EQ_NETLIST=$(LAYOUT_DIR)/spex_placed.v EQ_DIR=$(realpath build)/equivalence-placed

# The final netlist, with its tree, repairs and hold buffers, proved equal to
# the RTL at every port but scan_out, with scan_en held at 0, by the same job
equivalence-final: $(LAYOUT_DIR)/spex.v
	$(MAKE) equivalence EQ_NETLIST=$(LAYOUT_DIR)/spex.v EQ_DIR=$(realpath build)/equivalence-final

early: $(LAYOUT_DIR)/spex_placed.def
	signoff run signoff/spex.toml --early $< --out build/signoff/spex.early

# Clock tree, routing and the final layout
cts: $(LAYOUT_DIR)/4_cts.odb
global-route: $(LAYOUT_DIR)/5_1_grt.odb
route: $(LAYOUT_DIR)/5_route.odb
eco: $(LAYOUT_DIR)/5_2_eco.odb
gds: $(LAYOUT_DIR)/spex.gds
final: $(LAYOUT_DIR)/spex.def $(LAYOUT_DIR)/spex.v $(LAYOUT_DIR)/spex.gds

# Merge the cells' layouts into the final DEF. The kit has no layout for the
# SRAM macros, which stay black boxes.
KIT_GDS := $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

# Depend on the database, which make sees renewed, rather than on the DEF that
# the same stage writes.
$(LAYOUT_DIR)/spex.gds: $(LAYOUT_DIR)/6_final.odb flow/stream.py
	set -o pipefail; QT_QPA_PLATFORM=offscreen klayout -zz -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd def_file=$(LAYOUT_DIR)/spex.def -rd lef_files="$(KIT_LEFS)" -rd gds_files="$(KIT_GDS)" -rd out_file=$@ \
	  -rd top=spex -rd black_boxes='fakeram.*' -r flow/stream.py 2>&1 | tee $(LAYOUT_DIR)/logs/stream.log

routed-picture: $(LAYOUT_DIR)/6_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/spex.def PICTURE_PNG=runs/routed.png PICTURE_WIDTH=800 \
	  LAYOUT_DIR=$(LAYOUT_DIR) openroad -no_splash -exit flow/routed_picture.tcl

# The hand-off views beside the router's: the final netlist and GDS, the
# resolved constraints held against the modes' own, the scan chain order, the
# BIST sequence, and the timing models held against the port budgets
SCAN_CHAIN_REPORT ?= $(LAYOUT_DIR)/reports/scan_chains_cts.txt
$(LAYOUT_DIR)/reports/scan_chains_cts.txt: $(LAYOUT_DIR)/4_cts.odb

views: $(VIEWS_DIR)/spex.v $(VIEWS_DIR)/spex.gds $(VIEW_SDCS) $(VIEWS_DIR)/constraints_check.txt \
  $(VIEWS_DIR)/spex_scan_chains.txt $(VIEWS_DIR)/spex_bist.svf $(VIEWS_DIR)/port_timing.txt \
  $(VIEWS_DIR)/view_corners.txt

$(VIEWS_DIR)/spex.v $(VIEWS_DIR)/spex.gds: $(VIEWS_DIR)/%: $(LAYOUT_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/constraints_check.txt: $(VIEW_SDCS) $(VIEW_TIMINGS) scripts/check_view_sdc.py
	python3 scripts/check_view_sdc.py --timing $(VIEW_TIMING_DIR) --constraints $(VIEW_SDC_DIR) \
	  --modes $(VIEW_MODES) --report $@

$(VIEWS_DIR)/spex_scan_chains.txt: $(SCAN_CHAIN_REPORT) $(LAYOUT_DIR)/spex.v scripts/chain_order.py scripts/chain_map.py
	@mkdir -p $(@D)
	python3 scripts/chain_order.py --netlist $(LAYOUT_DIR)/spex.v $(SCAN_CHAIN_REPORT) $@

$(VIEWS_DIR)/spex_bist.svf: $(LAYOUT_DIR)/spex.v $(RTL_FILES) scripts/bist_svf.py
	@mkdir -p $(@D)
	python3 scripts/bist_svf.py $(if $(NUM_ANTENNAS),--antennas $(NUM_ANTENNAS)) --netlist $(LAYOUT_DIR)/spex.v $@

$(VIEWS_DIR)/port_timing.txt: $(VIEWS_DIR)/spex_slow.lib $(VIEWS_DIR)/spex_fast.lib $(VIEWS_DIR)/spex.lef scripts/port_timing.py \
  $(wildcard signoff/*.toml) constraints/func.sdc
	python3 scripts/port_timing.py --views $(VIEWS_DIR) --report $@

$(VIEWS_DIR)/view_corners.txt: $(VIEWS_DIR)/spex_slow.lib $(VIEWS_DIR)/spex_fast.lib scripts/view_corners.py \
  scripts/port_timing.py
	python3 scripts/view_corners.py --slow $(VIEWS_DIR)/spex_slow.lib --fast $(VIEWS_DIR)/spex_fast.lib --report $@

# Gate-level scan flush and BIST of the final netlist. Neither rebuilds the
# layout, so a missing netlist fails the run. BIST replays the SVF of the
# views, and the stuck-bit run an SVF of its own that expects the fault's bit.
.PHONY: scan-sim bist-netlist
BIST_SVF ?= $(VIEWS_DIR)/spex_bist.svf
BIST_STUCK_FAULT ?= +stuck_macro=fakeram7_128x64 +stuck_bit=5 +stuck_value=1
BIST_STUCK_EXPECT ?= u_descriptor_table.u_sram.g_128x64.u_macro

scan-sim: $(NETLIST_SIM_DIR)/cells.v
	$(MAKE) scan-replay

bist-netlist: $(NETLIST_SIM_DIR)/cells.v $(BIST_SVF)
	$(MAKE) bist-replay
	python3 scripts/bist_svf.py $(if $(NUM_ANTENNAS),--antennas $(NUM_ANTENNAS)) --netlist $(NETLIST_SIM_NETLIST) \
	  $(foreach macro,$(BIST_STUCK_EXPECT),--expect-fail $(macro)) $(NETLIST_SIM_DIR)/bist_stuck.svf
	$(call netlist_sim,netlist_bist_tb,bist_stuck,+svf=$(NETLIST_SIM_DIR)/bist_stuck.svf $(BIST_STUCK_FAULT))
	grep -q '^NETLIST BIST PASS' $(NETLIST_SIM_DIR)/bist_stuck.log
	$(MAKE) bist-each

# One stuck-bit run for each macro, named by its instance: each must set
# its own fail bit in BIST_STATUS and no other, as the SVF written for it
# expects, so that every bit of the map is seen in the final netlist.
BIST_EACH_FAULT ?= +stuck_bit=5 +stuck_value=1

.PHONY: bist-each
bist-each:
	test -f $(NETLIST_SIM_DIR)/cells.v
	test -f $(NETLIST_SIM_NETLIST)
	python3 scripts/bist_svf.py $(if $(NUM_ANTENNAS),--antennas $(NUM_ANTENNAS)) --list | \
	  grep -E '^[0-9]+ [^ ]+$$' > $(NETLIST_SIM_DIR)/bist_macros.txt
	test -s $(NETLIST_SIM_DIR)/bist_macros.txt
	while read -r bit macro; do \
	  python3 scripts/bist_svf.py $(if $(NUM_ANTENNAS),--antennas $(NUM_ANTENNAS)) --netlist $(NETLIST_SIM_NETLIST) \
	    --expect-fail $$macro $(NETLIST_SIM_DIR)/bist_each_$$bit.svf > /dev/null || exit 1; \
	  ( $(call netlist_sim,netlist_bist_tb,bist_each_$$bit,+svf=$(NETLIST_SIM_DIR)/bist_each_$$bit.svf \
	    +stuck_instance=$$macro $(BIST_EACH_FAULT)) ) > /dev/null || exit 1; \
	  grep -q '^NETLIST BIST PASS' $(NETLIST_SIM_DIR)/bist_each_$$bit.log || exit 1; \
	  echo "bist-each: $$macro stuck, BIST_STATUS bit $$bit alone set"; \
	done < $(NETLIST_SIM_DIR)/bist_macros.txt

# The flush and the BIST replay alone, on the files as they stand, with no
# prerequisite that make could rebuild: sign-off's planted faults damage the
# netlist or the SVF in a copy and run these. A missing file fails them.
.PHONY: scan-replay bist-replay
scan-replay:
	test -f $(NETLIST_SIM_DIR)/cells.v
	test -f $(NETLIST_SIM_NETLIST)
	test -f $(SCAN_CHAIN_REPORT)
	python3 scripts/chain_map.py --netlist $(NETLIST_SIM_NETLIST) $(SCAN_CHAIN_REPORT) $(NETLIST_SIM_DIR)/scan_chains.svh
	$(call netlist_sim,scan_flush_tb,scan_flush)
	grep -q '^SCAN FLUSH PASS' $(NETLIST_SIM_DIR)/scan_flush.log

bist-replay:
	test -f $(NETLIST_SIM_DIR)/cells.v
	test -f $(NETLIST_SIM_NETLIST)
	test -f $(BIST_SVF)
	$(call netlist_sim,netlist_bist_tb,bist,+svf=$(BIST_SVF))
	grep -q '^NETLIST BIST PASS' $(NETLIST_SIM_DIR)/bist.log

# The bump check alone, for the same reason
.PHONY: bump-check
bump-check:
	test -f $(LAYOUT_DIR)/2_pdn.def
	python3 scripts/bump_sources.py --check $(LAYOUT_DIR)/2_pdn.def signoff/spex.bumps.toml

# Sign-off of the testbench and the lock, as CI runs it
signoff-front:
	signoff run signoff/spex.toml --only lock,design,bench,coverage,mutants

# Run the independent checks side by side, so that CI stays near 20 minutes
ci:
	$(MAKE) --output-sync=line -j 4 test signoff-front xcheck equivalence-placed early check-layout layout-cases

# The project's own checks, then the whole sign-off of the final layout.
# SIGNOFF_ARGS=--record renews runs/signoff.csv. RELEASE=1 applies sign-off's
# release bars, under which nothing may be open and the figures are held
# against runs/signoff.csv: a release run is make signoff RELEASE=1 on a fresh
# clone. Sign-off refuses --record in a release run, so the record is renewed
# by a run of its own before it.
SIGNOFF_ARGS ?=
RELEASE ?=

signoff: final
	$(MAKE) views check-layout check-final equivalence-final xcheck scan-sim bist-netlist
	signoff run signoff/spex.toml $(if $(RELEASE),--release) $(SIGNOFF_ARGS)
