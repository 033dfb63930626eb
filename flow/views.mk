# included anywhere in the Makefile, these rules leave its default goal alone.
view_saved_goal := $(.DEFAULT_GOAL)

VIEW_DIR = build/views
VIEW_THREADS = 3
VIEW_PNR = $(PNR_EXE) -exit -no_init -no_splash -threads $(VIEW_THREADS)
VIEW_DEF = $(FLOW_DIR)/final.def
VIEW_GDS = $(FLOW_DIR)/final.gds
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEW_RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

view_files = qrx.gds qrx.lef qrx.v grade.tcl \
  $(foreach mode,$(VIEW_MODES),qrx_$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),qrx_$(corner).lib qrx_$(corner).spef)
view_libs = $(subst _SS_,_$(1)_,$(SLOW_LIBS))
view_layout = $(addprefix $(VIEW_DIR)/,qrx.lef qrx.v readback/wrapper.v $(foreach corner,$(VIEW_CORNERS),qrx_$(corner).spef))

# each session writes its log beside the views and shows its tail on failure.
define view_session
	$(1) $(VIEW_PNR) -log $(VIEW_DIR)/$(2).log $(3) > /dev/null 2>&1 || { tail -n 20 $(VIEW_DIR)/$(2).log; exit 1; }
endef

.PHONY: views

views: $(addprefix $(VIEW_DIR)/,$(view_files)) $(VIEW_DIR)/readback.txt
	@cd $(VIEW_DIR) && sha256sum $(view_files) readback.txt > manifest.txt && cat manifest.txt

# the GDS must hold the layout of every cell that it places, not only
# references to them. the macro alone has no layout in the kit.
$(VIEW_DIR)/qrx.gds: $(VIEW_GDS)
	@mkdir -p $(@D)
	cp $< $@.part
	$(PYTHON_EXE) -c 'import re, sys, klayout.db as db; \
	  layout = db.Layout(); layout.read(sys.argv[1]); top = layout.cell("qrx"); \
	  used = [layout.cell(index) for index in top.called_cells()] if top else []; \
	  empty = [cell.name for cell in used if cell.is_empty() and not re.match(sys.argv[2], cell.name)]; \
	  print("gds: top qrx, %d cells placed, empty: %s" % (len(used), " ".join(empty) or "none")); \
	  sys.exit(0 if top and used and not empty else 1)' $@.part '$(GDS_ALLOW_EMPTY)'
	mv $@.part $@

# grade set-up, which the view SDC files source from their own folder
$(VIEW_DIR)/grade.tcl: constraints/grade.tcl
	@mkdir -p $(@D)
	cp $< $@

# abstract, netlist, read-back wrapper and extracted parasitics
$(view_layout) &: $(VIEW_DEF) scripts/views_layout.tcl
	@mkdir -p $(VIEW_DIR)
	$(call view_session,VIEW_DEF=$(VIEW_DEF) VIEW_DIR=$(VIEW_DIR) VIEW_RCX_RULES=$(VIEW_RCX_RULES) VIEW_CORNERS="$(VIEW_CORNERS)",layout,scripts/views_layout.tcl)

# the timing views are written from a copy of the functional SDC without
# its driving cells, because the model would otherwise count the port
# driver into every arc.
$(VIEW_DIR)/model.sdc: constraints/qrx_func.sdc $(VIEW_DIR)/grade.tcl
	grep -v "^set_driving_cell" $< > $@

# worst paths from scan_en in shift, to the SE pins of the flops and the
# clock gates, one session a corner
$(VIEW_DIR)/scan_enable_%.txt: $(VIEW_DIR)/qrx.v $(VIEW_DIR)/qrx_%.spef constraints/qrx_shift.sdc scripts/scan_enable_paths.tcl
	$(call view_session,PATH_CORNER=$* PATH_LIBS="$(call view_libs,$*)" PATH_NETLIST=$(VIEW_DIR)/qrx.v PATH_SPEF=$(VIEW_DIR)/qrx_$*.spef \
	  PATH_SDC=constraints/qrx_shift.sdc PATH_REPORT=$@,scan_enable_$*,scripts/scan_enable_paths.tcl)

.PHONY: scan-enable-paths
scan-enable-paths: $(VIEW_DIR)/scan_enable_SS.txt $(VIEW_DIR)/scan_enable_FF.txt
	@cat $^

# one session a corner, so that no view takes another corner's delays
$(VIEW_DIR)/qrx_%.lib: $(VIEW_DEF) $(VIEW_DIR)/qrx_%.spef $(VIEW_DIR)/model.sdc scripts/views_timing.tcl
	$(call view_session,VIEW_DEF=$(VIEW_DEF) VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$* VIEW_LIBS="$(call view_libs,$*)" VIEW_SDC=$(VIEW_DIR)/model.sdc,timing_$*,scripts/views_timing.tcl)

# constraints of each mode with the reference registers of the port budgets
# resolved on this layout
$(VIEW_DIR)/qrx_%.sdc: constraints/qrx_%.sdc $(VIEW_DIR)/qrx.v $(addprefix $(VIEW_DIR)/,$(foreach corner,$(VIEW_CORNERS),qrx_$(corner).spef)) scripts/views_sdc.tcl
	$(call view_session,VIEW_DEF=$(VIEW_DEF) VIEW_DIR=$(VIEW_DIR) VIEW_CORNERS="$(VIEW_CORNERS)" $(foreach corner,$(VIEW_CORNERS),VIEW_LIBS_$(corner)="$(call view_libs,$(corner))") VIEW_SDC=$< VIEW_SDC_OUT=$@,sdc_$*,scripts/views_sdc.tcl)

# read-back
# the block's ports are timed on the routed netlist with its parasitics, then
# through the LEF and Liberty of each corner in a wrapper, and compared. the
# tolerance, in ps, covers the delay arcs, which carry the cells' late derate
# on their wires too.
VIEW_TOLERANCE = 3
view_readback = VIEW_DIR=$(VIEW_DIR) VIEW_SDC=$(VIEW_DIR)/model.sdc
VIEW_BAD = $(VIEW_DIR)/readback/bad
VIEW_BAD_PORT = cry_cmt_valid
view_bad_corner = $(firstword $(VIEW_CORNERS))

.PRECIOUS: $(VIEW_DIR)/readback/layout_%.txt

$(VIEW_DIR)/readback/layout_%.txt: $(VIEW_DIR)/qrx.v $(VIEW_DIR)/qrx_%.spef $(VIEW_DIR)/model.sdc scripts/views_readback.tcl
	$(call view_session,$(view_readback) VIEW_READBACK=layout VIEW_REPORT=$@ VIEW_LIBS="$(call view_libs,$*)" \
	  VIEW_SPEF=$(VIEW_DIR)/qrx_$*.spef,readback/layout_$*,scripts/views_readback.tcl)

$(VIEW_DIR)/readback/abstract_%.txt: $(VIEW_DIR)/readback/layout_%.txt $(VIEW_DIR)/qrx_%.lib $(VIEW_DIR)/qrx.lef scripts/views_readback.tcl
	$(call view_session,$(view_readback) VIEW_READBACK=abstract VIEW_REPORT=$@ VIEW_LAYOUT_RESULTS=$< \
	  VIEW_LIB=$(VIEW_DIR)/qrx_$*.lib VIEW_LEF=$(VIEW_DIR)/qrx.lef VIEW_WRAPPER=$(VIEW_DIR)/readback/wrapper.v \
	  VIEW_TOLERANCE=$(VIEW_TOLERANCE),readback/abstract_$*,scripts/views_readback.tcl)

$(VIEW_DIR)/readback/constraints_%.txt: $(VIEW_DIR)/qrx_%.sdc $(VIEW_DIR)/qrx.v $(VIEW_DIR)/grade.tcl scripts/views_readback.tcl
	$(call view_session,VIEW_DIR=$(VIEW_DIR) VIEW_READBACK=constraints VIEW_REPORT=$@ VIEW_SDC=$< \
	  VIEW_LIBS="$(SLOW_LIBS)",readback/constraints_$*,scripts/views_readback.tcl)

$(VIEW_DIR)/readback.txt: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/readback/abstract_$(corner).txt) \
  $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/readback/constraints_$(mode).txt) $(VIEW_BAD)/cases.txt
	@{ echo "read-back of the views of $(VIEW_DEF), times in ps"; \
	  for corner in $(VIEW_CORNERS); do echo; echo "corner $$corner"; grep -v "^pass$$" $(VIEW_DIR)/readback/abstract_$$corner.txt; done; \
	  echo; for mode in $(VIEW_MODES); do grep -v "^pass$$" $(VIEW_DIR)/readback/constraints_$$mode.txt; done; \
	  echo; cat $(VIEW_BAD)/cases.txt; } > $@
	@cat $@

# bad cases
# a Liberty without one port, the model writer's Liberty before its delay
# arcs are derated, a LEF without pins and the mode's own SDC, which sources
# the sign-off's helper, must each fail the read-back.
define view_bad_case
	@echo "read-back of $(1), which must fail"
	@if $(2) VIEW_REPORT=$(VIEW_BAD)/$(1).txt $(VIEW_PNR) -log $(VIEW_BAD)/$(1).log scripts/views_readback.tcl > /dev/null 2>&1; then \
	  echo "the read-back passed $(1)"; exit 1; fi
	@grep -q "^FAIL .*$(3)" $(VIEW_BAD)/$(1).txt || { echo "the read-back of $(1) missed: $(3)"; exit 1; }
	@{ echo "bad case $(1), which fails:"; grep "^FAIL" $(VIEW_BAD)/$(1).txt | head -n 3; } >> $(VIEW_BAD)/cases.part
endef

$(VIEW_BAD)/cases.txt: $(VIEW_DIR)/readback/layout_$(view_bad_corner).txt $(VIEW_DIR)/qrx_$(view_bad_corner).lib \
  $(VIEW_DIR)/qrx.lef constraints/qrx_func.sdc scripts/views_readback.tcl
	@mkdir -p $(VIEW_BAD)
	@rm -f $(VIEW_BAD)/cases.part
	awk -v pin='    pin("$(VIEW_BAD_PORT)") {' '$$0 == pin {skip = 1} !skip {print} skip && $$0 == "    }" {skip = 0}' \
	  $(VIEW_DIR)/qrx_$(view_bad_corner).lib > $(VIEW_BAD)/qrx_without_$(VIEW_BAD_PORT).lib
	awk '/^  PIN / {skip = 1} !skip {print} skip && /^  END / {skip = 0}' $(VIEW_DIR)/qrx.lef > $(VIEW_BAD)/qrx_without_pins.lef
	$(call view_bad_case,liberty_without_port,$(view_readback) VIEW_READBACK=abstract \
	  VIEW_LAYOUT_RESULTS=$(VIEW_DIR)/readback/layout_$(view_bad_corner).txt VIEW_LIB=$(VIEW_BAD)/qrx_without_$(VIEW_BAD_PORT).lib \
	  VIEW_LEF=$(VIEW_DIR)/qrx.lef VIEW_WRAPPER=$(VIEW_DIR)/readback/wrapper.v VIEW_TOLERANCE=$(VIEW_TOLERANCE),port $(VIEW_BAD_PORT) is not in the Liberty)
	$(call view_bad_case,liberty_without_derates,$(view_readback) VIEW_READBACK=abstract \
	  VIEW_LAYOUT_RESULTS=$(VIEW_DIR)/readback/layout_$(view_bad_corner).txt VIEW_LIB=$(VIEW_DIR)/readback/qrx_$(view_bad_corner).model.lib \
	  VIEW_LEF=$(VIEW_DIR)/qrx.lef VIEW_WRAPPER=$(VIEW_DIR)/readback/wrapper.v VIEW_TOLERANCE=$(VIEW_TOLERANCE),clock_max is .* ps in the view)
	$(call view_bad_case,lef_without_pins,$(view_readback) VIEW_READBACK=abstract \
	  VIEW_LAYOUT_RESULTS=$(VIEW_DIR)/readback/layout_$(view_bad_corner).txt VIEW_LIB=$(VIEW_DIR)/qrx_$(view_bad_corner).lib \
	  VIEW_LEF=$(VIEW_BAD)/qrx_without_pins.lef VIEW_WRAPPER=$(VIEW_DIR)/readback/wrapper.v VIEW_TOLERANCE=$(VIEW_TOLERANCE),has no pin in the LEF)
	$(call view_bad_case,sdc_with_helper,VIEW_DIR=$(VIEW_DIR) VIEW_READBACK=constraints VIEW_SDC=constraints/qrx_func.sdc \
	  VIEW_LIBS="$(SLOW_LIBS)",sources a file outside the folder)
	@mv $(VIEW_BAD)/cases.part $@

.DEFAULT_GOAL := $(view_saved_goal)
