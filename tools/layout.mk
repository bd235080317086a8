# Layout and four-state simulation tools

LAYPNR ?= laypnr
POPPY ?= poppy

LAYOUT_DIR ?= build/layout
LAYOUT_LOGS := $(LAYOUT_DIR)/logs
LAYOUT_HASHES := $(LAYOUT_DIR)/hash
FUNC_SDC ?= constraints/func.sdc
LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(SYNTH_NETLIST) FUNC_SDC=$(FUNC_SDC) LAYOUT_DIR=$(LAYOUT_DIR)

# A stage is redone when the content of an input changes, not its date: each
# input has a hash file that is rewritten only when the hash differs.
hashed = $(patsubst %,$(LAYOUT_HASHES)/%.sha,$(1))

$(LAYOUT_HASHES)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

LAYOUT_COMMON := flow/settings.tcl $(wildcard constraints/*.sdc)

# Run one stage of the layout, logging it
define layout_stage
	@mkdir -p $(LAYOUT_LOGS)
	set -o pipefail; $(LAYOUT_ENV) $(LAYPNR) -exit flow/$(1).tcl 2>&1 | tee $(LAYOUT_LOGS)/$(1).log
endef

$(LAYOUT_DIR)/1_floorplan.odb: $(call hashed,flow/floorplan.tcl $(LAYOUT_COMMON) $(SYNTH_NETLIST))
	$(call layout_stage,floorplan)

$(LAYOUT_DIR)/2_pdn.odb: $(call hashed,flow/pdn.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/1_floorplan.odb)
	$(call layout_stage,pdn)

$(LAYOUT_DIR)/3_1_scan.odb: $(call hashed,flow/scan_swap.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/2_pdn.odb)
	$(call layout_stage,scan_swap)

$(LAYOUT_DIR)/3_2_global.odb: $(call hashed,flow/place.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/3_1_scan.odb)
	$(call layout_stage,place)

$(LAYOUT_DIR)/3_place.odb: $(call hashed,flow/scan_stitch.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/3_2_global.odb)
	$(call layout_stage,scan_stitch)

# Clock tree, routing and the final views, at the slow and fast corners of every mode
ROUTED_COMMON := flow/corners.tcl $(LAYOUT_COMMON)

$(LAYOUT_DIR)/4_cts.odb: $(call hashed,flow/cts.tcl flow/scan_reorder.tcl $(ROUTED_COMMON) $(LAYOUT_DIR)/3_place.odb)
	$(call layout_stage,cts)

$(LAYOUT_DIR)/5_1_grt.odb: $(call hashed,flow/global_route.tcl $(ROUTED_COMMON) $(LAYOUT_DIR)/4_cts.odb)
	$(call layout_stage,global_route)

$(LAYOUT_DIR)/5_route.odb: $(call hashed,flow/route.tcl $(ROUTED_COMMON) $(LAYOUT_DIR)/5_1_grt.odb)
	$(call layout_stage,route)

$(LAYOUT_DIR)/5_2_eco.odb: $(call hashed,flow/eco.tcl $(ROUTED_COMMON) $(LAYOUT_DIR)/5_route.odb)
	$(call layout_stage,eco)

$(LAYOUT_DIR)/6_final.odb: $(call hashed,flow/finish.tcl $(ROUTED_COMMON) $(LAYOUT_DIR)/5_2_eco.odb)
	$(call layout_stage,finish)

# Clock tree report of every saved stage from the tree on. It rebuilds no
# stage, and fails when none of them has been built.
CLOCK_REPORT_STAGES ?= 4_cts 5_1_grt 5_2_eco 6_final

clock-report:
	@mkdir -p $(LAYOUT_LOGS)
	@reported=0; \
	for stage in $(CLOCK_REPORT_STAGES); do \
	  test -f $(LAYOUT_DIR)/$$stage.odb || continue; \
	  echo "Clock tree report of $$stage"; \
	  set -o pipefail; $(LAYOUT_ENV) CLOCK_REPORT_STAGE=$$stage $(LAYPNR) -exit flow/clock_report.tcl 2>&1 \
	    | tee $(LAYOUT_LOGS)/clock_report_$$stage.log || exit 1; \
	  reported=$$((reported + 1)); \
	done; \
	test $$reported -gt 0 || { echo "no database of $(CLOCK_REPORT_STAGES) in $(LAYOUT_DIR)"; exit 1; }

# Hand-off views of the final layout, each corner in a session of its own
VIEWS_DIR := $(LAYOUT_DIR)/views

define layout_view
	@mkdir -p $(LAYOUT_LOGS)
	set -o pipefail; $(LAYOUT_ENV) VIEW_CORNER=$(1) $(LAYPNR) -exit flow/views.tcl 2>&1 | tee $(LAYOUT_LOGS)/views_$(1).log
endef

$(VIEWS_DIR)/spex_slow.lib: $(call hashed,flow/views.tcl $(ROUTED_COMMON) $(LAYOUT_DIR)/6_final.odb)
	$(call layout_view,slow)

$(VIEWS_DIR)/spex_fast.lib: $(call hashed,flow/views.tcl $(ROUTED_COMMON) $(LAYOUT_DIR)/6_final.odb)
	$(call layout_view,fast)

$(VIEWS_DIR)/spex.lef $(VIEWS_DIR)/spex_slow.spef $(VIEWS_DIR)/spex_slow_clock_arrival.txt: $(VIEWS_DIR)/spex_slow.lib
$(VIEWS_DIR)/spex_fast.spef $(VIEWS_DIR)/spex_fast_clock_arrival.txt: $(VIEWS_DIR)/spex_fast.lib

views: $(VIEWS_DIR)/spex_slow.lib $(VIEWS_DIR)/spex_fast.lib

# Constraints of every mode with the port budgets resolved to their reference
# registers. One session reads the mode's own files and writes them resolved,
# and another times the layout again with the written file alone.
VIEW_MODES := $(shell sed -n 's/^set modes {\(.*\)}$$/\1/p' flow/corners.tcl)
VIEW_SDC_DIR := $(VIEWS_DIR)/constraints
VIEW_TIMING_DIR := $(LAYOUT_DIR)/reports/view_sdc
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEW_SDC_DIR)/spex_$(mode).sdc)
VIEW_WRITTEN_TIMINGS := $(foreach mode,$(VIEW_MODES),$(VIEW_TIMING_DIR)/$(mode)_written.txt)
VIEW_TIMINGS := $(VIEW_WRITTEN_TIMINGS:_written.txt=_source.txt) $(VIEW_WRITTEN_TIMINGS)
VIEW_SDC_INPUTS := flow/view_sdc.tcl $(ROUTED_COMMON) $(LAYOUT_DIR)/6_final.odb $(VIEWS_DIR)/spex_slow.spef

define view_sdc
	@mkdir -p $(LAYOUT_LOGS)
	set -o pipefail; $(LAYOUT_ENV) VIEW_MODE=$(1) $(3) $(LAYPNR) -exit flow/view_sdc.tcl 2>&1 \
	  | tee $(LAYOUT_LOGS)/view_sdc_$(1)_$(2).log
endef

$(VIEW_SDC_DIR)/spex_%.sdc $(VIEW_TIMING_DIR)/%_source.txt: $(call hashed,$(VIEW_SDC_INPUTS))
	$(call view_sdc,$*,source)

$(VIEW_WRITTEN_TIMINGS): $(VIEW_TIMING_DIR)/%_written.txt: $(call hashed,$(VIEW_SDC_INPUTS) $(VIEW_SDC_DIR)/spex_%.sdc)
	$(call view_sdc,$*,written,VIEW_SDC=$(VIEW_SDC_DIR)/spex_$*.sdc)

$(LAYOUT_DIR)/1_floorplan.def: $(LAYOUT_DIR)/1_floorplan.odb
$(LAYOUT_DIR)/2_pdn.def: $(LAYOUT_DIR)/2_pdn.odb
$(LAYOUT_DIR)/spex_placed.def $(LAYOUT_DIR)/spex_placed.v: $(LAYOUT_DIR)/3_place.odb
$(LAYOUT_DIR)/4_cts.def: $(LAYOUT_DIR)/4_cts.odb
$(LAYOUT_DIR)/5_1_grt.def: $(LAYOUT_DIR)/5_1_grt.odb
$(LAYOUT_DIR)/5_route.def: $(LAYOUT_DIR)/5_route.odb
$(LAYOUT_DIR)/5_2_eco.def: $(LAYOUT_DIR)/5_2_eco.odb
$(LAYOUT_DIR)/spex.def $(LAYOUT_DIR)/spex.v: $(LAYOUT_DIR)/6_final.odb

# Four-state reset check of the control outputs
XCHECK_DIR ?= build/xcheck
XCHECK_FILES ?= $(wildcard sim/*.sv) $(RTL_FILES) tb/xcheck_tb.sv

xcheck: $(XCHECK_FILES)
	@mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_FILES) > $(XCHECK_DIR)/files.f
	set -o pipefail; $(POPPY) sim -f $(XCHECK_DIR)/files.f --top xcheck_tb --seed 1 2>&1 | tee $(XCHECK_DIR)/xcheck.log

# Probes of the flow's timer on the final layout, run by hand (runs/four_antennas.rst,
# probes P9 and P10). Each session writes reports/probe_*_LABEL.txt. They
# rebuild no stage, and fail when the final database is missing.
# Each run is LABEL|CORNERS|PARASITICS, with + between the corners
PROBE_CORNER_RUNS := A|slow+fast|extract B|fast|spef_first C|slow+fast|spef_first

probe-corners:
	@test -f $(LAYOUT_DIR)/6_final.odb || { echo "no $(LAYOUT_DIR)/6_final.odb"; exit 1; }
	@mkdir -p $(LAYOUT_LOGS)
	@for run in $(foreach run,$(PROBE_CORNER_RUNS),'$(run)'); do \
	  IFS='|' read -r label corners parasitics <<< "$${run//+/ }"; \
	  echo "Probe $$label: corners $$corners, parasitics $$parasitics"; \
	  set -o pipefail; $(LAYOUT_ENV) PROBE_CORNERS="$$corners" PROBE_PARASITICS=$$parasitics PROBE_LABEL=$$label \
	    $(LAYPNR) -exit flow/probe_corners.tcl 2>&1 | tee $(LAYOUT_LOGS)/probe_corners_$$label.log > /dev/null || exit 1; \
	done

probe-gated:
	@test -f $(LAYOUT_DIR)/6_final.odb || { echo "no $(LAYOUT_DIR)/6_final.odb"; exit 1; }
	@mkdir -p $(LAYOUT_LOGS)
	set -o pipefail; $(LAYOUT_ENV) PROBE_LABEL=final $(LAYPNR) -exit flow/probe_gated.tcl 2>&1 \
	  | tee $(LAYOUT_LOGS)/probe_gated.log > /dev/null

# The worst paths from the ports in PROBE_PORTS at one corner, on the views'
# parasitics (runs/four_antennas.rst, probe P11): setup at the slow corner, or
# with PROBE_CORNER=fast PROBE_CHECK=min hold at the fast one
PROBE_PORTS ?= fe_tx_ready eg_tready
PROBE_CORNER ?= slow
PROBE_CHECK ?= max
probe-ports:
	@test -f $(LAYOUT_DIR)/6_final.odb || { echo "no $(LAYOUT_DIR)/6_final.odb"; exit 1; }
	@mkdir -p $(LAYOUT_LOGS)
	set -o pipefail; $(LAYOUT_ENV) PROBE_LABEL=$(PROBE_CORNER)_$(PROBE_CHECK) PROBE_PORTS="$(PROBE_PORTS)" \
	  PROBE_CORNER=$(PROBE_CORNER) PROBE_CHECK=$(PROBE_CHECK) $(LAYPNR) -exit flow/probe_ports.tcl 2>&1 \
	  | tee $(LAYOUT_LOGS)/probe_ports_$(PROBE_CORNER)_$(PROBE_CHECK).log > /dev/null

# Slew on the trees of test_mode, scan_en and the BIST select registers,
# which case analysis holds in the functional mode, as the timer keeps it and
# as its delay calculator gives it (runs/four_antennas.rst, probe P13)
probe-constant-slew:
	@test -f $(LAYOUT_DIR)/6_final.odb || { echo "no $(LAYOUT_DIR)/6_final.odb"; exit 1; }
	@mkdir -p $(LAYOUT_LOGS)
	set -o pipefail; $(LAYOUT_ENV) PROBE_CORNER=$(PROBE_CORNER) $(LAYPNR) -exit flow/probe_constant_slew.tcl 2>&1 \
	  | tee $(LAYOUT_LOGS)/probe_constant_slew_$(PROBE_CORNER).log | grep -v '^\[\|^read '

# The ends of one input port at one corner, with the slack of the paths
# behind them, and the worst paths that start elsewhere
# (runs/four_antennas.rst, probe P14)
PROBE_PORT ?= eg_tready
probe-port-ends:
	@test -f $(LAYOUT_DIR)/6_final.odb || { echo "no $(LAYOUT_DIR)/6_final.odb"; exit 1; }
	@mkdir -p $(LAYOUT_LOGS)
	set -o pipefail; $(LAYOUT_ENV) PROBE_PORT=$(PROBE_PORT) PROBE_CORNER=$(PROBE_CORNER) $(LAYPNR) -exit flow/probe_port_ends.tcl 2>&1 \
	  | tee $(LAYOUT_LOGS)/probe_port_ends_$(PROBE_PORT)_$(PROBE_CORNER).log | grep -v '^\[\|^read '

# Electrical repair with a tighter slew limit in one mode alone, to see which
# modes' slews it reads (runs/four_antennas.rst, probe P15)
PROBE_LIMIT_MODE ?= scan_shift
PROBE_LIMIT ?= 150
PROBE_PIN ?= _144000_/A1
probe-mode-repair:
	@test -f $(LAYOUT_DIR)/6_final.odb || { echo "no $(LAYOUT_DIR)/6_final.odb"; exit 1; }
	@mkdir -p $(LAYOUT_LOGS)
	set -o pipefail; $(LAYOUT_ENV) PROBE_LIMIT_MODE=$(PROBE_LIMIT_MODE) PROBE_LIMIT=$(PROBE_LIMIT) PROBE_PIN=$(PROBE_PIN) \
	  $(LAYPNR) -exit flow/probe_mode_repair.tcl 2>&1 \
	  | tee $(LAYOUT_LOGS)/probe_mode_repair_$(PROBE_LIMIT_MODE).log | grep -v '^\[\|^read '

# Input hold of one port as the views' session times it, with 0 and 20 ps on
# the pin (runs/four_antennas.rst, probe P16)
probe-port-hold:
	@test -f $(LAYOUT_DIR)/6_final.odb || { echo "no $(LAYOUT_DIR)/6_final.odb"; exit 1; }
	@mkdir -p $(LAYOUT_LOGS)
	set -o pipefail; $(LAYOUT_ENV) PROBE_PORT=$(PROBE_PORT) $(LAYPNR) -exit flow/probe_port_hold.tcl 2>&1 \
	  | tee $(LAYOUT_LOGS)/probe_port_hold_$(PROBE_PORT).log | grep -v '^\[\|^read '

# The worst setup path at SS and hold path at FF from given registers or
# ports in one mode, on the final layout (runs/port_defects.rst, probe P17)
PROBE_MODE ?= bist
PROBE_FROM_CELLS ?= *bist_q[0]*
PROBE_FROM_PORTS ?=
probe-mode-paths:
	@test -f $(LAYOUT_DIR)/6_final.odb || { echo "no $(LAYOUT_DIR)/6_final.odb"; exit 1; }
	@mkdir -p $(LAYOUT_LOGS)
	set -o pipefail; $(LAYOUT_ENV) PROBE_MODE='$(PROBE_MODE)' PROBE_FROM_CELLS='$(PROBE_FROM_CELLS)' \
	  PROBE_FROM_PORTS='$(PROBE_FROM_PORTS)' $(LAYPNR) -exit flow/probe_mode_paths.tcl 2>&1 \
	  | tee $(LAYOUT_LOGS)/probe_mode_paths_$(PROBE_MODE).log | grep -v '^\[\|^read '
