# included anywhere in the Makefile, these rules leave its default goal alone.
own_saved_goal := $(.DEFAULT_GOAL)

OWN_DIR = $(GRADE_DIR)/own
OWN_THREADS = 2
OWN_PNR = $(PNR_EXE) -exit -no_init -no_splash -threads $(OWN_THREADS)
OWN_CLOCKS = clk reg_clk
OWN_CORNERS = SS TT FF
# a routed stage leaves the SPEF of the flow's extraction beside its DEF
own_routed = final.def 10_eco.def 9_detail_route.def

# the latest layout of the flow, routed or placed
own_stages = final.def 10_eco.def 9_detail_route.def 8_global_route.def 7_cts.def 6_detail_place.def
OWN_SOURCE ?= $(firstword $(wildcard $(addprefix $(FLOW_DIR)/,$(own_stages))))
OWN_SPEF ?= $(if $(filter $(own_routed),$(notdir $(OWN_SOURCE))),$(basename $(OWN_SOURCE)).spef)
OWN_DEF = $(OWN_DIR)/layout.def
OWN_NETLIST = $(OWN_DIR)/layout.v
OWN_SYNTH_NETLIST ?= $(SYNTH_DIR)/qrx.v
OWN_CELL_MODELS = $(OWN_DIR)/cells/asap7.v

# Liberty of a corner, named as the slow corner's
corner_libs = $(subst _SS_,_$(1)_,$(SLOW_LIBS))

# a check runs in a session of its own. it passes only on exit 0 with a
# report that ends in a pass line.
define own_check
	@mkdir -p $(OWN_DIR)
	@echo "check $(1)"
	@rm -f $(OWN_DIR)/$(1).txt
	@if $(2) CHECK_REPORT=$(OWN_DIR)/$(1).txt $(OWN_PNR) -log $(OWN_DIR)/$(1).log $(3) > /dev/null 2>&1 && \
	  tail -n 1 $(OWN_DIR)/$(1).txt | grep -q "^pass"; then \
	  tail -n 1 $(OWN_DIR)/$(1).txt; \
	else \
	  if [ -f $(OWN_DIR)/$(1).txt ]; then grep -v "^pass" $(OWN_DIR)/$(1).txt | head -n 40; else tail -n 20 $(OWN_DIR)/$(1).log; fi; \
	  echo "$(1) failed"; exit 1; \
	fi
endef

# a bad case must fail, and for each of the reasons listed.
define own_bad_case
	@mkdir -p $(OWN_DIR)/bad
	@echo "check $(1) on a bad case, which must fail"
	@if $(2) CHECK_REPORT=$(OWN_DIR)/bad/$(1).txt $(OWN_PNR) -log $(OWN_DIR)/bad/$(1).log $(3) > /dev/null 2>&1; then \
	  echo "$(1) passed a bad case"; exit 1; fi
	@for reason in $(4); do \
	  grep -q "^FAIL .*$$reason" $(OWN_DIR)/bad/$(1).txt || { echo "$(1) missed the fault $$reason"; exit 1; }; done
	@echo "$(1) failed as expected"
endef

.PHONY: own-checks own-snapshot own-clock-layers own-clock-layer-cases own-scan-enable-tree own-scan-enable-cases own-clock-tree own-clock-tree-cases own-scan-chains own-scan-icarus own-bad-cases own-final-timing own-final-timing-bad

# the layout is copied first, so that a flow run alongside can't change it
# midway. the copy takes no rule of the flow, so the checks never rebuild it.
own-snapshot:
	@mkdir -p $(OWN_DIR)
	@test -n "$(OWN_SOURCE)" || { echo "no placed or routed layout in $(FLOW_DIR)"; exit 1; }
	@cmp -s $(OWN_SOURCE) $(OWN_DEF) || cp $(OWN_SOURCE) $(OWN_DEF)
	@echo $(OWN_SOURCE) > $(OWN_DIR)/source.txt

$(OWN_DEF):
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-snapshot

$(OWN_NETLIST): $(OWN_DEF) scripts/write_netlist.tcl
	LAYOUT_DEF=$(OWN_DEF) NETLIST_OUT=$@ $(OWN_PNR) -log $(OWN_DIR)/netlist.log scripts/write_netlist.tcl > /dev/null 2>&1 || \
	  { tail -n 20 $(OWN_DIR)/netlist.log; exit 1; }

$(OWN_CELL_MODELS): scripts/cell_models.tcl
	@mkdir -p $(@D)
	tclsh scripts/cell_models.tcl $(PLATFORM_DIR)/verilog/stdcell $@

# clock trunk layers
own-clock-layers: $(OWN_DEF)
	$(call own_check,clock_layers,CHECK_DEF=$(OWN_DEF) CHECK_CLOCKS="$(OWN_CLOCKS)",scripts/check_clock_layers.tcl)

# the scan enable tree: buffers of its own only, SE pins only, every SE pin
own-scan-enable-tree: $(OWN_DEF)
	$(call own_check,scan_enable_tree,CHECK_DEF=$(OWN_DEF) CHECK_PORT=$(SCAN_ENABLE),scripts/check_scan_enable_tree.tcl)

# the same check on drawn cases, one good and one bad, which CI runs too
own-scan-enable-cases:
	$(call own_check,scan_enable_good,CHECK_DEF=tests/cases/scan_enable_good.def CHECK_PORT=scan_en,scripts/check_scan_enable_tree.tcl)
	$(call own_bad_case,scan_enable_bad,CHECK_DEF=tests/cases/scan_enable_bad.def CHECK_PORT=scan_en,scripts/check_scan_enable_tree.tcl,\
	  buffers.*load_slew7 loads.*D.of.flop_4 layout.*flop_5)

# clock tree at each corner, one session a corner
own-clock-tree: $(OWN_DEF)
	@failed=0; for corner in $(OWN_CORNERS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-clock-tree-$$corner || failed=1; done; exit $$failed

own-clock-tree-%: $(OWN_DEF)
	$(call own_check,clock_tree_$*,CHECK_DEF=$(OWN_DEF) CHECK_CORNER=$* CHECK_LIBS="$(call corner_libs,$*)" \
	  CHECK_SDC="$(SDC_FILES)" CHECK_SPEF=$(OWN_SPEF) CHECK_CLOCK_OFFSETS="$(CTS_LAUNCH_ADVANCE)",scripts/check_clock_tree.tcl)

# scan chains traced through the netlist
$(OWN_DIR)/scan/chains.txt: $(OWN_NETLIST) scripts/scan_chains.tcl
	@mkdir -p $(@D)
	tclsh scripts/scan_chains.tcl $(OWN_NETLIST) $@ > $(OWN_DIR)/scan/chains.log || { tail -n 20 $(OWN_DIR)/scan/chains.log; exit 1; }
	tail -n 1 $(OWN_DIR)/scan/chains.log

own-scan-chains: $(OWN_DIR)/scan/chains.txt

# the shift testbench in Icarus, an open simulator beside the team's
own-scan-icarus: $(OWN_DIR)/scan/chains.txt $(OWN_CELL_MODELS)
	iverilog -g2012 -s qrx_scan_tb -o $(OWN_DIR)/scan/icarus.vvp $(OWN_CELL_MODELS) sim/fakeram_256x128.v \
	  $(OWN_NETLIST) tb/scan/qrx_scan_tb.sv > $(OWN_DIR)/scan/icarus_build.log 2>&1 || { tail -n 20 $(OWN_DIR)/scan/icarus_build.log; exit 1; }
	vvp -n $(OWN_DIR)/scan/icarus.vvp $$(cat $(OWN_DIR)/scan/chains.args) > $(OWN_DIR)/scan/icarus.log 2>&1; status=$$?; \
	  grep "FAIL\|SCAN" $(OWN_DIR)/scan/icarus.log; \
	  [ $$status -eq 0 ] && tail -n 2 $(OWN_DIR)/scan/icarus.log | grep -q "SCAN PASS"

# simulator runs of the scan and reset testbenches
include tools/own_sim.mk

# clock trunk layers on drawn cases, one good and two bad, which CI runs too.
# the second bad case is a clock gate's output net, a trunk, routed on M4.
own-clock-layer-cases:
	$(call own_check,clock_layers_good,CHECK_DEF=tests/cases/clock_tree_good.def CHECK_CLOCKS=clk,scripts/check_clock_layers.tcl)
	$(call own_bad_case,clock_layers_bad,CHECK_DEF=tests/cases/clock_tree_bad.def CHECK_CLOCKS=clk,scripts/check_clock_layers.tcl,\
	  root_out.*off right_out.*routed delay_0_out.*routed)
	$(call own_bad_case,clock_layers_gate,CHECK_DEF=tests/cases/clock_gate_bad.def CHECK_CLOCKS=clk,scripts/check_clock_layers.tcl,\
	  gate_out.*off)

# the clock tree check on drawn, unrouted cases: one good, and bad ones for
# skew and SLVT share, an offset pattern that matches nothing, and a clock
# net edge over 50 ps. CI runs them too.
own-clock-tree-cases:
	$(call own_check,clock_tree_good,CHECK_DEF=tests/cases/clock_tree_good_unrouted.def CHECK_CORNER=SS CHECK_LIBS="$(SLOW_LIBS)" \
	  CHECK_SDC=tests/cases/clock_tree.sdc CHECK_SPEF=,scripts/check_clock_tree.tcl)
	$(call own_bad_case,clock_tree_bad,CHECK_DEF=tests/cases/clock_tree_bad_unrouted.def CHECK_CORNER=SS CHECK_LIBS="$(SLOW_LIBS)" \
	  CHECK_SDC=tests/cases/clock_tree.sdc CHECK_SPEF=,scripts/check_clock_tree.tcl,skew SLVT)
	$(call own_bad_case,clock_tree_slow_edge,CHECK_DEF=tests/cases/clock_tree_slow_unrouted.def CHECK_CORNER=SS CHECK_LIBS="$(SLOW_LIBS)" \
	  CHECK_SDC=tests/cases/clock_tree.sdc CHECK_SPEF=,scripts/check_clock_tree.tcl,transition)
	$(call own_bad_case,clock_tree_offset_bad,CHECK_DEF=tests/cases/clock_tree_good_unrouted.def CHECK_CORNER=SS CHECK_LIBS="$(SLOW_LIBS)" \
	  CHECK_SDC=tests/cases/clock_tree.sdc CHECK_SPEF= CHECK_CLOCK_OFFSETS=no_such_register_*,scripts/check_clock_tree.tcl,offset)

# bad cases
# a scan output gate whose other input is not test_mode must end its chain.
own-bad-cases: $(OWN_DIR)/scan/chains.txt $(OWN_CELL_MODELS)
	@mkdir -p $(OWN_DIR)/bad
	@echo "scan chain trace on a bad case, which must fail"
	@tclsh tests/cases/netlist_tie.tcl $(OWN_NETLIST) $(OWN_DIR)/bad/scan_out_gate.v scan_out_gate_5 B "1'b1" || exit 1; \
	if tclsh scripts/scan_chains.tcl $(OWN_DIR)/bad/scan_out_gate.v $(OWN_DIR)/bad/scan_out_gate.txt \
	  > $(OWN_DIR)/bad/scan_out_gate.log 2>&1; then echo "scan chain trace passed a bad case"; exit 1; fi; \
	grep -q "^FAIL chain 5: 0 scan targets" $(OWN_DIR)/bad/scan_out_gate.log || { echo "scan chain trace missed the gate off test_mode"; exit 1; }; \
	[ $$(grep -c "^FAIL" $(OWN_DIR)/bad/scan_out_gate.log) -eq 1 ] || { echo "scan chain trace failed other chains too"; exit 1; }
	@echo "scan chain trace failed as expected, on chain 5 alone"
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-clock-layer-cases
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-scan-enable-cases
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-clock-tree-cases
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-bad-simulation
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-final-timing-bad

# every own check, each run whatever the one before gave
# the flow's final timing of each mode and corner against sign-off's figures
OWN_SIGNOFF_REPORT = build/signoff/$(SIGNOFF_NAME)/report.json
OWN_TIMING_TOLERANCE = 1
OWN_TIMING = $(FLOW_DIR)/reports/final/timing.txt

own-final-timing:
	@mkdir -p $(OWN_DIR)
	@echo "check final_timing"
	@tclsh scripts/timing_against_signoff.tcl $(OWN_SIGNOFF_REPORT) $(OWN_TIMING) $(OWN_TIMING_TOLERANCE) > $(OWN_DIR)/final_timing.txt; \
	  status=$$?; cat $(OWN_DIR)/final_timing.txt; exit $$status

# the comparison must fail on a figure 2 ps off sign-off's and on a figure
# that sign-off lacks
own-final-timing-bad:
	@echo "check final_timing on a bad case, which must fail"
	@if tclsh scripts/timing_against_signoff.tcl tests/cases/final_timing_bad/report.json tests/cases/final_timing_bad/timing.txt \
	  $(OWN_TIMING_TOLERANCE) > $(OWN_DIR)/final_timing_bad.txt; then echo "final_timing passed a bad case"; exit 1; fi
	@grep -q "^FAIL setup func SS" $(OWN_DIR)/final_timing_bad.txt && grep -q "^FAIL sign-off gives no hold_slack_shift_FF_ns" $(OWN_DIR)/final_timing_bad.txt || \
	  { cat $(OWN_DIR)/final_timing_bad.txt; echo "final_timing missed a fault"; exit 1; }
	@echo "final_timing failed as expected"

own_targets = own-clock-layers own-clock-tree own-scan-enable-tree own-scan-chains own-scan-simulation own-scan-icarus own-reset-simulation own-final-timing own-bad-cases

own-checks: own-snapshot
	@echo "own checks on $(OWN_SOURCE)"
	@failed=""; for target in $(own_targets); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

.DEFAULT_GOAL := $(own_saved_goal)
