include flow/settings.mk
include tools/tools.mk
include tools/overflow.mk
include tools/load_share.mk
include scripts/own_checks.mk
include flow/views.mk
include scripts/mutant_formal.mk
include scripts/decode_bound.mk
include scripts/bench_patches.mk

export PNR_EXE FLOW_VTS

stamps = $(FLOW_DIR)/stamps
logs = $(FLOW_DIR)/logs
reports = $(FLOW_DIR)/reports
common = flow/common.tcl
constraints = $(SDC_FILES) $(wildcard constraints/*.tcl)

# each stage runs the place-and-route tool on one script and leaves a
# database and a DEF. a stage reruns when the hash of its inputs changes.
define run_stage
	@mkdir -p $(logs) $(reports)
	@echo "stage $(1)"
	@start=$$(date +%s); \
	$(3) $(PNR_EXE) $(PNR_FLAGS) -log $(logs)/$(1).log $(2) > /dev/null 2>&1; \
	status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(logs)/$(1).time; \
	if [ $$status -ne 0 ]; then tail -n 40 $(logs)/$(1).log; echo "stage $(1) failed"; exit 1; fi
endef

.PHONY: floorplan scan pdn place cts global_route detail_route eco final gds signoff ci-flow report picture picture-route picture-final cells repair-trace clean FORCE
FORCE:

floorplan: $(FLOW_DIR)/1_floorplan.odb
scan: $(FLOW_DIR)/2_scan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
place: report
	$(call run_stage,check_placed,scripts/check_floorplan.tcl,CHECK_DEF=$(FLOW_DIR)/6_detail_place.def CHECK_CHAINS=1 CHECK_REPORT=$(reports)/check_placed.txt)

# floorplan
$(stamps)/floorplan.sha: FORCE $(NETLIST)
	@flow/hash_stamp $@ $(NETLIST) $(constraints) $(common) flow/floorplan.tcl -- \
	  $(PLATFORM_SETTINGS) $(FLOORPLAN_SETTINGS) SCAN_SWAP PNR_EXE

$(FLOW_DIR)/1_floorplan.odb: $(stamps)/floorplan.sha
	$(call run_stage,floorplan,flow/floorplan.tcl)

# scan flops
$(stamps)/scan.sha: FORCE $(FLOW_DIR)/1_floorplan.odb
	@flow/hash_stamp $@ $(FLOW_DIR)/1_floorplan.odb $(common) flow/scan_swap.tcl -- \
	  $(PLATFORM_SETTINGS) $(SCAN_SETTINGS) PNR_EXE

$(FLOW_DIR)/2_scan.odb: $(stamps)/scan.sha
	$(call run_stage,scan,flow/scan_swap.tcl)

# power grid
$(stamps)/pdn.sha: FORCE $(FLOW_DIR)/2_scan.odb
	@flow/hash_stamp $@ $(FLOW_DIR)/2_scan.odb $(common) flow/pdn.tcl -- \
	  $(PLATFORM_SETTINGS) $(PDN_SETTINGS) PNR_EXE

$(FLOW_DIR)/3_pdn.odb: $(stamps)/pdn.sha
	$(call run_stage,pdn,flow/pdn.tcl)

# global placement
$(stamps)/global_place.sha: FORCE $(FLOW_DIR)/3_pdn.odb
	@flow/hash_stamp $@ $(FLOW_DIR)/3_pdn.odb $(constraints) $(common) $(PLACE_HOOK) flow/global_place.tcl -- \
	  $(PLATFORM_SETTINGS) $(PLACE_SETTINGS) PNR_EXE

$(FLOW_DIR)/4_global_place.odb: $(stamps)/global_place.sha
	$(call run_stage,global_place,flow/global_place.tcl)

# scan chains
$(stamps)/scan_stitch.sha: FORCE $(FLOW_DIR)/4_global_place.odb
	@flow/hash_stamp $@ $(FLOW_DIR)/4_global_place.odb $(common) flow/scan_stitch.tcl flow/scan_enable_tree.tcl flow/spare_cells.tcl -- \
	  $(PLATFORM_SETTINGS) $(SCAN_SETTINGS) $(SPARE_SETTINGS) PNR_EXE

$(FLOW_DIR)/5_scan_stitch.odb: $(stamps)/scan_stitch.sha
	$(call run_stage,scan_stitch,flow/scan_stitch.tcl)

# detailed placement
$(stamps)/detail_place.sha: FORCE $(FLOW_DIR)/5_scan_stitch.odb
	@flow/hash_stamp $@ $(FLOW_DIR)/5_scan_stitch.odb $(constraints) $(common) flow/detail_place.tcl flow/scan_enable_tree.tcl -- \
	  $(PLATFORM_SETTINGS) $(PLACE_SETTINGS) $(SCAN_SETTINGS) PNR_EXE

$(FLOW_DIR)/6_detail_place.odb: $(stamps)/detail_place.sha
	$(call run_stage,detail_place,flow/detail_place.tcl)

# reports and the first global route
$(stamps)/report.sha: FORCE $(FLOW_DIR)/6_detail_place.odb
	@flow/hash_stamp $@ $(FLOW_DIR)/6_detail_place.odb $(constraints) $(common) flow/report.tcl -- \
	  $(PLATFORM_SETTINGS) $(PLACE_SETTINGS) $(REPORT_SETTINGS) PNR_EXE

$(reports)/placed_timing.txt: $(stamps)/report.sha
	$(call run_stage,report,flow/report.tcl)

report: $(reports)/placed_timing.txt

# pictures of the placed layout, its grid and its overflow map

picture: $(reports)/placed_timing.txt
	PICTURE_DEF=$(FLOW_DIR)/6_detail_place.def PICTURE_DIR=$(reports) PICTURE_CONGESTION=$(reports)/congestion.rpt \
	QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -no_init -no_splash -threads $(FLOW_THREADS) \
	  -log $(logs)/picture.log scripts/picture.tcl > /dev/null

# the same pictures after global route, with the router's overflow map
picture-route: $(FLOW_DIR)/8_global_route.odb
	@mkdir -p $(reports)/global_route
	PICTURE_DEF=$(FLOW_DIR)/8_global_route.def PICTURE_DIR=$(reports)/global_route \
	PICTURE_CONGESTION=$(reports)/global_route_congestion.rpt \
	QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -no_init -no_splash -threads $(FLOW_THREADS) \
	  -log $(logs)/picture_route.log scripts/picture.tcl > /dev/null

# the routed layout and its grid, for the run records and the README
picture-final: $(FLOW_DIR)/final.def
	@mkdir -p $(reports)/final
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_DIR=$(reports)/final \
	QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -no_init -no_splash -threads $(FLOW_THREADS) \
	  -log $(logs)/picture_final.log scripts/picture.tcl > /dev/null

# clock tree
late_scripts = $(common) flow/corners.tcl flow/timing_summary.tcl flow/clock_repair.tcl flow/hold.tcl
routed_scripts = $(late_scripts) flow/extract.tcl

$(stamps)/cts.sha: FORCE $(FLOW_DIR)/6_detail_place.odb
	@flow/hash_stamp $@ $(FLOW_DIR)/6_detail_place.odb $(constraints) $(late_scripts) $(CTS_HOOK) flow/cts.tcl flow/scan_enable_tree.tcl flow/spare_cells.tcl -- \
	  $(PLATFORM_SETTINGS) $(CTS_SETTINGS) $(SCAN_SETTINGS) PNR_EXE

$(FLOW_DIR)/7_cts.odb: private FLOW_THREADS = $(LATE_THREADS)
$(FLOW_DIR)/7_cts.odb: $(stamps)/cts.sha
	$(call run_stage,cts,flow/cts.tcl)

cts: $(FLOW_DIR)/7_cts.odb

# global route, with repair on its wires
$(stamps)/global_route.sha: FORCE $(FLOW_DIR)/7_cts.odb
	@flow/hash_stamp $@ $(FLOW_DIR)/7_cts.odb $(constraints) $(late_scripts) $(ROUTE_HOOK) flow/global_route.tcl -- \
	  $(PLATFORM_SETTINGS) $(GLOBAL_ROUTE_SETTINGS) PNR_EXE

$(FLOW_DIR)/8_global_route.odb: private FLOW_THREADS = $(LATE_THREADS)
$(FLOW_DIR)/8_global_route.odb: $(stamps)/global_route.sha
	$(call run_stage,global_route,flow/global_route.tcl)

global_route: $(FLOW_DIR)/8_global_route.odb

# detailed route
$(stamps)/detail_route.sha: FORCE $(FLOW_DIR)/8_global_route.odb
	@flow/hash_stamp $@ $(FLOW_DIR)/8_global_route.odb $(constraints) $(routed_scripts) $(ROUTE_HOOK) flow/detail_route.tcl -- \
	  $(PLATFORM_SETTINGS) $(DETAIL_ROUTE_SETTINGS) PNR_EXE

$(FLOW_DIR)/9_detail_route.odb: private FLOW_THREADS = $(LATE_THREADS)
$(FLOW_DIR)/9_detail_route.odb: $(stamps)/detail_route.sha
	$(call run_stage,detail_route,flow/detail_route.tcl)

detail_route: $(FLOW_DIR)/9_detail_route.odb

# repairs on the routed design
$(stamps)/eco.sha: FORCE $(FLOW_DIR)/9_detail_route.odb
	@flow/hash_stamp $@ $(FLOW_DIR)/9_detail_route.odb $(constraints) $(routed_scripts) $(ROUTE_HOOK) flow/vt_recover.tcl flow/trunk_jogs.tcl flow/eco.tcl -- \
	  $(PLATFORM_SETTINGS) $(ECO_SETTINGS) PNR_EXE

$(FLOW_DIR)/10_eco.odb: private FLOW_THREADS = $(LATE_THREADS)
$(FLOW_DIR)/10_eco.odb: $(stamps)/eco.sha
	$(call run_stage,eco,flow/eco.tcl)

eco: $(FLOW_DIR)/10_eco.odb

# fill, final database, DEF and netlist
$(stamps)/final.sha: FORCE $(FLOW_DIR)/10_eco.odb
	@flow/hash_stamp $@ $(FLOW_DIR)/10_eco.odb $(constraints) $(routed_scripts) flow/final.tcl -- \
	  $(PLATFORM_SETTINGS) $(FINAL_SETTINGS) PNR_EXE

$(FLOW_DIR)/final.def: private FLOW_THREADS = $(LATE_THREADS)
$(FLOW_DIR)/final.def: $(stamps)/final.sha
	$(call run_stage,final,flow/final.tcl)

# final timing of each mode at each corner, one session each
TIMING_MODES = func shift
TIMING_CORNERS = SS TT FF
TIMING_THREADS = 2
timing_case = $(subst _, ,$*)
final_timing = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(reports)/final/timing_$(mode)_$(corner).txt))

$(reports)/final/timing_%.txt: $(FLOW_DIR)/final.def flow/final_timing.tcl $(constraints)
	@mkdir -p $(@D)
	@TIMING_MODE=$(word 1,$(timing_case)) TIMING_CORNER=$(word 2,$(timing_case)) \
	  TIMING_LIBS="$(subst _SS_,_$(word 2,$(timing_case))_,$(SLOW_LIBS))" TIMING_DEF=$(FLOW_DIR)/final.def \
	  TIMING_SPEF=$(FLOW_DIR)/final.spef TIMING_SDC=constraints/qrx_$(word 1,$(timing_case)).sdc TIMING_REPORT=$@ \
	  $(OPENROAD_EXE) -exit -no_init -no_splash -threads $(TIMING_THREADS) -log $(@D)/timing_$*.log flow/final_timing.tcl \
	  > /dev/null 2>&1 || { rm -f $@; tail -n 20 $(@D)/timing_$*.log; exit 1; }

$(reports)/final/timing.txt: $(final_timing)
	cat $^ > $@

final: $(FLOW_DIR)/final.def $(reports)/final/timing.txt
	@cat $(reports)/final/timing.txt

# cells of the final layout by the step that added them
$(reports)/cell_classes.txt: $(FLOW_DIR)/final.def scripts/cell_classes.tcl
	tclsh scripts/cell_classes.tcl $< > $@.new && mv $@.new $@

# the worst setup endpoints of a stage at SS by class, with their depth and
# clock arrivals
CLASS_STAGE ?= 6_detail_place
CLASS_MARGIN ?= 0
CLASS_ENDPOINTS ?= 20000

.PHONY: path-classes
path-classes: $(FLOW_DIR)/$(CLASS_STAGE).odb
	$(call run_stage,path_classes_$(CLASS_STAGE),scripts/path_classes.tcl,CLASS_STAGE=$(CLASS_STAGE) \
	  CLASS_MARGIN=$(CLASS_MARGIN) CLASS_ENDPOINTS=$(CLASS_ENDPOINTS) CLASS_REPORT=$(reports)/path_classes_$(CLASS_STAGE).txt)
	@head -n 14 $(reports)/path_classes_$(CLASS_STAGE).txt

# the setup paths from the registers that the grade clocks ahead of the
# tree, with their clock arrivals and the worst path in full
LAUNCH_STAGE ?= 7_cts_tree
# the clock tree stage writes the tree as built, before its repair
$(FLOW_DIR)/7_cts_tree.odb: $(FLOW_DIR)/7_cts.odb ;
LAUNCH_ENDPOINTS ?= 40

.PHONY: launch-paths
launch-paths: $(FLOW_DIR)/$(LAUNCH_STAGE).odb
	$(call run_stage,launch_paths_$(LAUNCH_STAGE),scripts/launch_paths.tcl,LAUNCH_STAGE=$(LAUNCH_STAGE) \
	  LAUNCH_ENDPOINTS=$(LAUNCH_ENDPOINTS) LAUNCH_REPORT=$(reports)/launch_paths_$(LAUNCH_STAGE).txt)
	@sed -n '/worst endpoints/,+4p' $(reports)/launch_paths_$(LAUNCH_STAGE).txt

cells: $(reports)/cell_classes.txt
	@cat $<

# spare cells of the final layout, with their places and tie nets
$(reports)/spare_cells.txt: $(FLOW_DIR)/final.def scripts/spare_list.tcl
	SPARE_LAYOUT=$(FLOW_DIR)/final.def SPARE_LIST=$@ $(OPENROAD_EXE) -exit -no_init -no_splash \
	  -log $(logs)/spare_list.log scripts/spare_list.tcl > /dev/null 2>&1 || { tail -n 20 $(logs)/spare_list.log; exit 1; }

spares: $(reports)/spare_cells.txt
	@tail -n 1 $(logs)/spare_list.log
	@echo "spare list: $<"

.PHONY: spares

# repair cells of the final layout traced to their paths at SS
TRACE_THREADS = 3
repair-trace: $(FLOW_DIR)/final.def
	@mkdir -p $(reports)/repair_trace
	TRACE_LAYOUT=$(FLOW_DIR)/final.odb TRACE_SPEF=$(FLOW_DIR)/final.spef TRACE_OUT=$(reports)/repair_trace \
	  SDC_FILES=constraints/qrx_func.sdc $(PNR_EXE) -exit -no_init -no_splash -threads $(TRACE_THREADS) \
	  -log $(reports)/repair_trace/trace.log scripts/repair_trace.tcl > /dev/null 2>&1 || \
	  { tail -n 20 $(reports)/repair_trace/trace.log; exit 1; }
	@cat $(reports)/repair_trace/summary.txt

# GDS with the cells' own layouts
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def scripts/stream_gds.py
	@echo "stage gds"
	@start=$$(date +%s); \
	$(PYTHON_EXE) scripts/stream_gds.py $(GDS_TECH) $(FLOW_DIR)/final.def $(FLOW_DIR)/final_partial.gds \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(GDS_CELLS) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  > $(logs)/gds.log 2>&1 || { tail -20 $(logs)/gds.log; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" > $(logs)/gds.time
	@mv $(FLOW_DIR)/final_partial.gds $@

gds: $(FLOW_DIR)/final.gds

# the sign-off run, then the project's own checks where they exist
SIGNOFF_EXE ?= signoff
SIGNOFF_JOBS ?= 8
# --release for the release bars, --record to write the figures
SIGNOFF_FLAGS ?=

# the own checks run even when the sign-off fails, and either failure
# fails the target.
signoff: $(FLOW_DIR)/final.gds $(reports)/cell_classes.txt $(reports)/final/timing.txt
	@status=0; \
	$(SIGNOFF_EXE) run signoff/$(SIGNOFF_NAME).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# the release 1.1 targets that sign-off has no figure for: repair cells and
# the overflow of the global route. the others are goals of the sign-off.
release_target_cases = tests/cases/release_targets_bad

release-targets: $(reports)/cell_classes.txt $(reports)/route_overflow.txt
	python3 scripts/release_targets.py $(reports)/cell_classes.txt $(reports)/route_overflow.txt

# the check must fail on its bad case, on both targets
release-targets-bad:
	@mkdir -p build
	@echo "release target check on a bad case, which must fail"
	@if python3 scripts/release_targets.py $(release_target_cases)/cell_classes.txt $(release_target_cases)/overflow.txt \
	  > build/release_targets_bad.txt; then echo "release target check passed a bad case"; exit 1; fi
	@grep -q "^FAIL repair cells" build/release_targets_bad.txt && grep -q "^FAIL global route overflow" build/release_targets_bad.txt || \
	  { cat build/release_targets_bad.txt; echo "release target check missed a fault"; exit 1; }
	@echo "release target check failed as expected"

.PHONY: release-targets release-targets-bad

# a check must fail on its bad case, and for the reasons listed.
define expect_failure
	@echo "check $(1) on a bad case, which must fail"
	@if $(2) CHECK_REPORT=$(reports)/$(1).txt $(PNR_EXE) $(PNR_FLAGS) -log $(logs)/$(1).log $(3) > /dev/null 2>&1; then \
	  echo "$(1) passed a bad case"; exit 1; fi
	@for reason in $(4); do \
	  grep -q "^FAIL .*$$reason" $(reports)/$(1).txt || { echo "$(1) missed the fault $$reason"; exit 1; }; done
	@echo "$(1) failed as expected"
endef

placed_def = $(FLOW_DIR)/5_scan_stitch.def

# CI flow from synthesis to global placement, with the flow checks and the floorplan check
ci-flow: $(FLOW_DIR)/5_scan_stitch.odb
	$(call run_stage,flow_checks,flow/checks.tcl,CHECK_DEF=$(placed_def) CHECK_REPORT=$(reports)/flow_checks.txt)
	$(call run_stage,check_floorplan,scripts/check_floorplan.tcl,CHECK_DEF=$(placed_def) CHECK_CHAINS=1 CHECK_REPORT=$(reports)/check_floorplan.txt)
	$(call expect_failure,flow_checks_bad,CHECK_DEF=tests/cases/floorplan_bad.def SDC_FILES=tests/cases/unmatched.sdc,flow/checks.tcl,constraints set-up orientation supply)
	$(call expect_failure,check_floorplan_bad,CHECK_DEF=tests/cases/floorplan_bad.def CHECK_CHAINS=0,scripts/check_floorplan.tcl,orientation south pins die.area core.size spare)
	@cat $(foreach stage,floorplan scan pdn global_place scan_stitch flow_checks check_floorplan,$(logs)/$(stage).time)
	@echo "placed DEF for the early sign-off: $(placed_def)"

clean:
	rm -rf $(FLOW_DIR)

# the test command of the README
SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/qrx.toml
placed_netlist = $(FLOW_DIR)/5_scan_stitch.v

$(placed_netlist): $(FLOW_DIR)/5_scan_stitch.odb
	LAYOUT_DEF=$(placed_def) NETLIST_OUT=$@ $(OPENROAD_EXE) -exit -no_init -no_splash -threads $(FLOW_THREADS) \
	  -log $(logs)/write_netlist.log scripts/write_netlist.tcl > /dev/null

ci:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/ci_function
	$(MAKE) decode-bound
	$(MAKE) bench-patches
	$(MAKE) release-targets-bad
	$(MAKE) own-clock-layer-cases
	$(MAKE) own-scan-enable-cases
	$(MAKE) own-clock-tree-cases
	$(MAKE) ci-flow
	$(MAKE) $(placed_netlist)
	$(MAKE) equiv EQ_NETLIST=$(placed_netlist)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(placed_def) -j $(SIGNOFF_JOBS) --out build/signoff/ci_early

.PHONY: ci

# protocol models, outside CI
model:
	$(MAKE) -C model

.PHONY: model

# make alone builds the grade to its final layout and timing. the first rule
# that an include defines would be the default otherwise.
.DEFAULT_GOAL := final
