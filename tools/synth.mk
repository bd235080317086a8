# Synthesis, equivalence and simulation tools

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
POPPY ?= poppy

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR ?= $(PLATFORM_DIR)/lib/NLDM
ASAP7_LEF_DIR ?= $(PLATFORM_DIR)/lef

RTL_TOP ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACROS ?= fakeram7_2048x39 fakeram7_128x64 fakeram_256x64

# Slow corner libraries, every Vt, macros last
SYNTH_VTS ?= LVT RVT SLVT
SYNTH_CELL_LIBS ?= $(foreach vt,$(SYNTH_VTS),\
  $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SYNTH_MACRO_LIBS ?= $(foreach macro,$(MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)
SYNTH_LEFS ?= $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(ASAP7_LEF_DIR)/$(macro).lef)

# Cells that layout can't use or scan can't swap
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* DLL* DHL* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

SYNTH_DIR ?= build/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/spex.v
SYNTH_SDC ?= constraints/func.sdc
SYNTH_THREADS ?= 4
SYNTH_PARAMETERS ?= $(if $(NUM_ANTENNAS),NUM_ANTENNAS=$(NUM_ANTENNAS))
SLVT_MAX_PERCENT ?= 28

.PHONY: synth equivalence eqcheck

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl design.json
	@mkdir -p $(SYNTH_DIR)
	set -o pipefail; SYNTH_DIR=$(SYNTH_DIR) SYNTH_TOP=$(RTL_TOP) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_CELL_LIBS="$(strip $(SYNTH_CELL_LIBS))" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" \
	SYNTH_LEFS="$(strip $(SYNTH_LEFS))" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log
	set -o pipefail; python3 scripts/cell_mix.py --max-slvt $(SLVT_MAX_PERCENT) $(SYNTH_NETLIST) | tee $(SYNTH_DIR)/cell_mix.rpt

# Equivalence of a netlist with the RTL
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_DIR ?= $(realpath build)/eqcheck
EQ_LIBS ?= $(strip $(SYNTH_CELL_LIBS)) $(SYNTH_MACRO_LIBS)

equivalence: eqcheck

eqcheck: $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top $(RTL_TOP) $(foreach lib,$(EQ_LIBS),--lib $(lib)) $(foreach setting,$(SYNTH_PARAMETERS),-G $(setting)) \
	  --remove-port scan_out --findings $(EQ_DIR)/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_FILES)
	python3 scripts/strip_port.py $(EQ_NETLIST) $(EQ_DIR)/in/net.v scan_out
	cp -r $(SYNTH_DIR)/hints $(EQ_DIR)/in/hints
	cp tools/eqcheck.yaml $(EQ_DIR)/job.yaml
	echo "liberty_files: [$$(echo $(EQ_LIBS) | sed 's/ /, /g')]" >> $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml

# Simulation of the testbench
BENCH_TOP ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SIM_PLUSARGS ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["plusargs"][0])')
SIM_MODELS ?= $(wildcard sim/*.sv) $(filter-out $(BENCH_FILES) tb/xcheck_tb.sv tb/scan_flush_tb.sv tb/netlist_bist_tb.sv,$(wildcard tb/*.sv))
SIM_SEED ?= 1
SIM_DIR ?= build/sim
SIM_NETLIST ?= $(SYNTH_NETLIST)

.PHONY: sim-rtl sim-netlist

sim-rtl:
	$(POPPY) sim --top $(BENCH_TOP) --seed $(SIM_SEED) --timescale 1ns/1ps $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) $(SIM_PLUSARGS)

# Models of every kit cell but the clock gates, which sim/ has
$(SIM_DIR)/cells.v: $(SYNTH_CELL_LIBS)
	@mkdir -p $(SIM_DIR)
	$(GATESYN) models $(foreach lib,$(SYNTH_CELL_LIBS),--lib $(lib)) -o $@

sim-netlist: $(SIM_NETLIST) $(SIM_DIR)/cells.v
	$(POPPY) sim --top $(BENCH_TOP) --seed $(SIM_SEED) --timescale 1ns/1ps -nospecify $(SIM_DIR)/cells.v $(SIM_MODELS) \
	  $(SIM_NETLIST) $(BENCH_FILES) $(SIM_PLUSARGS)
