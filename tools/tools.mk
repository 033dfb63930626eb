# tool programs
SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck
STA_EXE ?= sta

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
DESIGN_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# slow-corner libraries
# LVT and SLVT cells, the RVT library for the gate that the clock gate wrapper
# places, and the macro last, since the first library sets the units.
ASAP7_LIB = $(PLATFORM_DIR)/lib/NLDM
SYNTH_LIBS = $(foreach vt,LVT SLVT,$(foreach kind,AO INVBUF OA SEQ SIMPLE,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_*.lib*))) \
	$(ASAP7_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	$(ASAP7_LIB)/fakeram_256x128.lib

# synthesis
# SYNTH_PARAMETERS overrides top-level parameters for a measurement run only,
# for example SYNTH_PARAMETERS=COMMIT_QUEUE_DEPTH=4 SYNTH_DIR=build/synth/depth4.
SYNTH_DIR ?= $(GRADE_DIR)/synth
SYNTH_SDC ?= constraints/qrx_func.sdc
SYNTH_THREADS ?= 3
SYNTH_PARAMETERS ?=
SYNTH_SETUP_MARGIN ?= 40
SYNTH_NO_FULL_ADDERS ?= 1
SYNTH_KEEP_HIERARCHY ?= 0
SYNTH_CLOCK_GATE_CELL ?= ICGx4_ASAP7_75t_L
SYNTH_CLOCK_GATE_MIN_BITS ?= 4
SYNTH_CLOCK_GATE_MAX_BITS ?= 64
SYNTH_INPUTS = $(DESIGN_RTL) $(SYNTH_SDC) constraints/grade.tcl constraints/speed_grade.tcl tools/synth.tcl

# The stamp changes only when the content of the inputs, the settings or the
# program does, so an edit reruns synthesis and a touch does not.
$(SYNTH_DIR)/inputs.sha256: tools-always
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS) $(SYNTH_LIBS) && \
	  echo "parameters $(SYNTH_PARAMETERS)" && \
	  echo "speed grade $(QRX_GRADE)" && \
	  echo "hierarchy $(SYNTH_KEEP_HIERARCHY)" && \
	  echo "margin $(SYNTH_SETUP_MARGIN) no_full_adders $(SYNTH_NO_FULL_ADDERS)" && \
	  echo "clock gate $(SYNTH_CLOCK_GATE_CELL) $(SYNTH_CLOCK_GATE_MIN_BITS) $(SYNTH_CLOCK_GATE_MAX_BITS)" && \
	  $(SYNTH_EXE) --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/qrx.v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_OUT=$(SYNTH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_RTL="$(DESIGN_RTL)" SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_KEEP_HIERARCHY=$(SYNTH_KEEP_HIERARCHY) SYNTH_SETUP_MARGIN=$(SYNTH_SETUP_MARGIN) SYNTH_NO_FULL_ADDERS=$(SYNTH_NO_FULL_ADDERS) \
	SYNTH_CLOCK_GATE_CELL="$(SYNTH_CLOCK_GATE_CELL)" SYNTH_CLOCK_GATE_MIN_BITS=$(SYNTH_CLOCK_GATE_MIN_BITS) SYNTH_CLOCK_GATE_MAX_BITS=$(SYNTH_CLOCK_GATE_MAX_BITS) \
	$(SYNTH_EXE) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/summary.txt

synth: $(SYNTH_DIR)/qrx.v

# timing of the synthesized netlist, slow corner, with the grade
SYNTH_TIMING_DIR ?= $(SYNTH_DIR)/timing

synth-timing: $(SYNTH_DIR)/qrx.v
	mkdir -p $(SYNTH_TIMING_DIR)
	NETLIST=$(SYNTH_DIR)/qrx.v SDC=$(SYNTH_SDC) LIBS="$(SYNTH_LIBS)" REPORTS=$(SYNTH_TIMING_DIR) \
	$(STA_EXE) -no_init -no_splash -threads $(SYNTH_THREADS) -exit scripts/synth_timing.tcl > $(SYNTH_TIMING_DIR)/sta.log 2>&1 || \
	{ tail -20 $(SYNTH_TIMING_DIR)/sta.log; exit 1; }
	cat $(SYNTH_TIMING_DIR)/summary.txt

# equivalence
# EQ_NETLIST names the netlist to prove, by default the synthesized one; the
# layout flow passes its last netlist. The check runs in the real folder with
# its inputs one level below, and only exit 0 passes.
EQ_NETLIST ?= $(SYNTH_DIR)/qrx.v
EQ_NAME ?= $(subst /,_,$(patsubst build/%.v,%,$(EQ_NETLIST)))
EQ_DIR ?= build/eq/$(EQ_NAME)
EQ_HINTS ?= $(SYNTH_DIR)/stages
EQ_REMOVED_PORTS ?= scan_out
EQ_CLOCKS ?= clk reg_clk
EQ_CONSTANTS ?= scan_en 0
EQ_WALL ?= 3600
EQ_THREADS ?= 3

equiv: $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(SYNTH_EXE) ref --top qrx $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --remove-port ,$(EQ_REMOVED_PORTS)) \
	  --threads $(EQ_THREADS) --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(DESIGN_RTL) > $(EQ_DIR)/ref.log 2>&1 || \
	  { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	tclsh tools/eqcheck_job.tcl $$(realpath $(EQ_DIR)) $(EQ_NETLIST) qrx "$(EQ_REMOVED_PORTS)" "$(EQ_CLOCKS)" \
	  "$(EQ_CONSTANTS)" $(EQ_WALL) $(EQ_THREADS) "$(SYNTH_LIBS)" $(if $(wildcard $(EQ_HINTS)),$$(realpath $(EQ_HINTS)))
	cd $$(realpath $(EQ_DIR)) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep "Verdict" run.log || tail -20 run.log; exit $$status

.PHONY: synth synth-timing equiv tools-always

# place and route
PNR_FLAGS ?= -exit -no_init -no_splash -threads $(FLOW_THREADS)

# the router's own settings for the routing stages
export ROUTE_HOOK = tools/route_hook.tcl

# the repair settings, set before global placement
export PLACE_HOOK = tools/place_hook.tcl

# the tree builder's own options
export CTS_HOOK = tools/cts_hook.tcl

# setup repair's own options: it rebuilds no cones of logic. in run r26 the
# global-route repair rebuilt 735 cones, placed their new cells up to 125 um
# from their drivers on weak gates, and left 500 nets over the transition
# limit on the routed design, which two rounds of the routed-design repair
# brought down only to 143.
export SETUP_REPAIR_OPTIONS = -skip_remap

# equivalence proofs of the surviving mutants
include tools/mutant_proofs.mk
