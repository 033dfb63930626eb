# included anywhere in the Makefile, these rules leave its default goal alone.
view_saved_goal := $(.DEFAULT_GOAL)

VIEW_DIR = $(GRADE_DIR)/views
VIEW_THREADS = 3
VIEW_PNR = $(PNR_EXE) -exit -no_init -no_splash -threads $(VIEW_THREADS)
VIEW_DEF = $(FLOW_DIR)/final.def
VIEW_GDS = $(FLOW_DIR)/final.gds
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEW_BAD = $(VIEW_DIR)/readback/bad
VIEW_OPENROAD = $(OPENROAD_EXE) -exit -no_init -no_splash -threads $(VIEW_THREADS)
view_mode_corners = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))

# the functional Liberty views keep the names of earlier releases
view_lib = $(if $(filter func,$(1)),qrx_$(2).lib,qrx_$(1)_$(2).lib)

view_files = qrx.gds qrx.lef qrx.v grade.tcl \
  $(foreach case,$(view_mode_corners),qrx_$(case).sdc) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call view_lib,$(mode),$(corner)))) \
  $(foreach corner,$(VIEW_CORNERS),qrx_$(corner).spef)
view_libs = $(subst _SS_,_$(1)_,$(SLOW_LIBS))
view_layout = $(addprefix $(VIEW_DIR)/,qrx.lef qrx.v readback/wrapper.v)

# each session writes its log beside the views and shows its tail on failure.
define view_session
	$(1) $(VIEW_PNR) -log $(VIEW_DIR)/$(2).log $(3) > /dev/null 2>&1 || { tail -n 20 $(VIEW_DIR)/$(2).log; exit 1; }
endef

# the same in the open tool's session, for the steps that must read as
# sign-off reads: extraction, the SDC's references and the comparison
define view_open_session
	$(1) $(VIEW_OPENROAD) -log $(VIEW_DIR)/$(2).log $(3) > /dev/null 2>&1 || { tail -n 20 $(VIEW_DIR)/$(2).log; exit 1; }
endef

.PHONY: views

views: $(addprefix $(VIEW_DIR)/,$(view_files)) $(VIEW_DIR)/readback.txt $(VIEW_DIR)/against_signoff.txt
	@cd $(VIEW_DIR) && sha256sum $(view_files) readback.txt against_signoff.txt > manifest.txt && cat manifest.txt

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

# grade set-up, which the view SDC files source from their own folder. the
# model SDC files also source the speed grade's period.
$(VIEW_DIR)/grade.tcl $(VIEW_DIR)/speed_grade.tcl: $(VIEW_DIR)/%: constraints/%
	@mkdir -p $(@D)
	cp $< $@

# abstract, netlist and read-back wrapper
$(view_layout) &: $(VIEW_DEF) scripts/views_layout.tcl
	@mkdir -p $(VIEW_DIR)
	$(call view_session,VIEW_DEF=$(VIEW_DEF) VIEW_DIR=$(VIEW_DIR),layout,scripts/views_layout.tcl)

# parasitics by the flow's extraction. the kit's rules hold one model, so
# every corner gets the same file.
$(VIEW_DIR)/extracted.spef: $(VIEW_DEF) flow/extract.tcl
	@mkdir -p $(VIEW_DIR)
	$(call view_open_session,EXTRACT_DEF=$(VIEW_DEF) EXTRACT_SPEF=$@.part,extract,flow/extract.tcl)
	mv $@.part $@

$(VIEW_DIR)/qrx_%.spef: $(VIEW_DIR)/extracted.spef
	cp $< $@

# the timing views are written from a copy of each mode's SDC without its
# driving cells, because the model would otherwise count the port driver
# into every arc.
$(VIEW_DIR)/model_%.sdc: constraints/qrx_%.sdc $(VIEW_DIR)/grade.tcl $(VIEW_DIR)/speed_grade.tcl
	grep -v "^set_driving_cell" $< > $@

# worst paths from scan_en in shift, to the SE pins of the flops and the
# clock gates, one session a corner
$(VIEW_DIR)/scan_enable_%.txt: $(VIEW_DIR)/qrx.v $(VIEW_DIR)/qrx_%.spef constraints/qrx_shift.sdc scripts/scan_enable_paths.tcl
	$(call view_session,PATH_CORNER=$* PATH_LIBS="$(call view_libs,$*)" PATH_NETLIST=$(VIEW_DIR)/qrx.v PATH_SPEF=$(VIEW_DIR)/qrx_$*.spef \
	  PATH_SDC=constraints/qrx_shift.sdc PATH_REPORT=$@,scan_enable_$*,scripts/scan_enable_paths.tcl)

.PHONY: scan-enable-paths
scan-enable-paths: $(VIEW_DIR)/scan_enable_SS.txt $(VIEW_DIR)/scan_enable_FF.txt
	@cat $^

# one session a mode and corner, so that no view takes another corner's delays
define view_timing_rule
$(VIEW_DIR)/$(call view_lib,$(1),$(2)): $(VIEW_DEF) $(VIEW_DIR)/qrx_$(2).spef $(VIEW_DIR)/model_$(1).sdc scripts/views_timing.tcl
	$$(call view_session,VIEW_DEF=$(VIEW_DEF) VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$(2) VIEW_LIBS="$$(call view_libs,$(2))" \
	  VIEW_SDC=$(VIEW_DIR)/model_$(1).sdc VIEW_LIB=$$@,timing_$(1)_$(2),scripts/views_timing.tcl)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_timing_rule,$(mode),$(corner)))))

# constraints of each mode at each corner, with the reference registers of
# the port budgets resolved on this layout
define view_sdc_rule
$(VIEW_DIR)/qrx_$(1)_$(2).sdc: constraints/qrx_$(1).sdc $(VIEW_DIR)/qrx.v $(VIEW_DIR)/qrx_$(2).spef scripts/views_sdc.tcl
	$$(call view_open_session,VIEW_DEF=$(VIEW_DEF) VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$(2) VIEW_LIBS="$$(call view_libs,$(2))" \
	  VIEW_SDC=$$< VIEW_SDC_OUT=$$@,sdc_$(1)_$(2),scripts/views_sdc.tcl)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_sdc_rule,$(mode),$(corner)))))

# the hand-off netlist, SPEF and SDC of each mode and corner timed as the
# chip's timing reads them, against sign-off's figures of the same layout:
# the worst setup and hold slack and every path of sign-off's path reports
# within VIEW_SIGNOFF_TOLERANCE ps. at func SS the worst setup endpoints are
# timed again on sign-off's own parasitics in the same session.
VIEW_SIGNOFF_DIR = build/signoff/$(SIGNOFF_NAME)
VIEW_SIGNOFF_TOLERANCE = 1
VIEW_WIDE_ENDPOINTS = 400
view_wide = $(if $(filter func_SS,$(1)),VIEW_WIDE_SPEF=$(VIEW_SIGNOFF_DIR)/parasitics/SS.spef VIEW_WIDE_ENDPOINTS=$(VIEW_WIDE_ENDPOINTS))
view_signoff = VIEW_DIR=$(VIEW_DIR) VIEW_SIGNOFF_DIR=$(VIEW_SIGNOFF_DIR) VIEW_SIGNOFF_TOLERANCE=$(VIEW_SIGNOFF_TOLERANCE)

define view_signoff_rule
$(VIEW_DIR)/signoff/$(1)_$(2).txt: $(VIEW_DIR)/qrx.v $(VIEW_DIR)/qrx_$(2).spef $(VIEW_DIR)/qrx_$(1)_$(2).sdc scripts/views_signoff.tcl $(VIEW_SIGNOFF_DIR)/report.json
	@mkdir -p $$(@D)
	$$(call view_open_session,$$(view_signoff) VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_LIBS="$$(call view_libs,$(2))" \
	  VIEW_SPEF=$(VIEW_DIR)/qrx_$(2).spef VIEW_REPORT=$$@.part $$(call view_wide,$(1)_$(2)),signoff/$(1)_$(2),scripts/views_signoff.tcl)
	mv $$@.part $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_signoff_rule,$(mode),$(corner)))))

$(VIEW_DIR)/against_signoff.txt: $(foreach case,$(view_mode_corners),$(VIEW_DIR)/signoff/$(case).txt) $(VIEW_BAD)/signoff_cases.txt
	@{ echo "hand-off views of $(VIEW_DEF) against sign-off in $(VIEW_SIGNOFF_DIR), times in ps"; \
	  for case in $(view_mode_corners); do echo; grep -v "^pass$$" $(VIEW_DIR)/signoff/$$case.txt; done; \
	  echo; cat $(VIEW_BAD)/signoff_cases.txt; } > $@
	@cat $@

# bad case: the SPEF of the router's own extraction, the set-up of release
# 1.3, must fail the comparison at func SS.
$(VIEW_BAD)/router_extraction.spef: $(VIEW_DEF) tests/cases/router_extraction.tcl
	@mkdir -p $(@D)
	$(call view_session,VIEW_DEF=$(VIEW_DEF) VIEW_BAD_SPEF=$@.part,readback/bad/router_extraction,tests/cases/router_extraction.tcl)
	mv $@.part $@

$(VIEW_BAD)/signoff_cases.txt: $(VIEW_BAD)/router_extraction.spef $(VIEW_DIR)/qrx.v $(VIEW_DIR)/qrx_func_SS.sdc scripts/views_signoff.tcl
	@echo "comparison of the router's extraction with sign-off, which must fail"
	@if $(view_signoff) VIEW_MODE=func VIEW_CORNER=SS VIEW_LIBS="$(call view_libs,SS)" VIEW_SPEF=$< VIEW_REPORT=$(VIEW_BAD)/router_extraction.txt \
	  $(VIEW_OPENROAD) -log $(VIEW_BAD)/router_extraction.log scripts/views_signoff.tcl > /dev/null 2>&1; then \
	  echo "the comparison passed the router's extraction"; exit 1; fi
	@grep -q "^FAIL worst setup" $(VIEW_BAD)/router_extraction.txt || { echo "the comparison missed the worst setup slack"; exit 1; }
	@{ echo "bad case router_extraction, which fails:"; grep "^FAIL" $(VIEW_BAD)/router_extraction.txt | head -n 3; } > $@

# read-back
# the block's ports are timed on the routed netlist with its parasitics, then
# through the LEF and Liberty of each mode and corner in a wrapper, and
# compared. the tolerance, in ps, covers the delay arcs, which carry the
# cells' late derate on their wires too.
VIEW_TOLERANCE = 3
view_readback = VIEW_DIR=$(VIEW_DIR) VIEW_SDC=$(VIEW_DIR)/model_$(1).sdc
view_abstract = VIEW_LEF=$(VIEW_DIR)/qrx.lef VIEW_WRAPPER=$(VIEW_DIR)/readback/wrapper.v VIEW_TOLERANCE=$(VIEW_TOLERANCE)
VIEW_BAD_PORT = cry_cmt_valid
view_bad_corner = $(firstword $(VIEW_CORNERS))

# a failed read-back leaves its report as a .part file only, so that the
# next build runs it again rather than taking the report as done.
define view_readback_rule
.PRECIOUS: $(VIEW_DIR)/readback/layout_$(1)_$(2).txt

$(VIEW_DIR)/readback/layout_$(1)_$(2).txt: $(VIEW_DIR)/qrx.v $(VIEW_DIR)/qrx_$(2).spef $(VIEW_DIR)/model_$(1).sdc scripts/views_readback.tcl
	$$(call view_session,$$(call view_readback,$(1)) VIEW_READBACK=layout VIEW_REPORT=$$@.part VIEW_LIBS="$$(call view_libs,$(2))" \
	  VIEW_SPEF=$(VIEW_DIR)/qrx_$(2).spef,readback/layout_$(1)_$(2),scripts/views_readback.tcl)
	mv $$@.part $$@

$(VIEW_DIR)/readback/abstract_$(1)_$(2).txt: $(VIEW_DIR)/readback/layout_$(1)_$(2).txt $(VIEW_DIR)/$(call view_lib,$(1),$(2)) $(VIEW_DIR)/qrx.lef scripts/views_readback.tcl
	$$(call view_session,$$(call view_readback,$(1)) VIEW_READBACK=abstract VIEW_REPORT=$$@.part VIEW_LAYOUT_RESULTS=$$< \
	  VIEW_LIB=$(VIEW_DIR)/$(call view_lib,$(1),$(2)) $$(view_abstract),readback/abstract_$(1)_$(2),scripts/views_readback.tcl)
	mv $$@.part $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_readback_rule,$(mode),$(corner)))))

$(VIEW_DIR)/readback/constraints_%.txt: $(VIEW_DIR)/qrx_%.sdc $(VIEW_DIR)/qrx.v $(VIEW_DIR)/grade.tcl scripts/views_readback.tcl
	$(call view_session,VIEW_DIR=$(VIEW_DIR) VIEW_READBACK=constraints VIEW_REPORT=$@.part VIEW_SDC=$< \
	  VIEW_LIBS="$(SLOW_LIBS)",readback/constraints_$*,scripts/views_readback.tcl)
	mv $@.part $@

# the abstract's obstructions against its outline, on every routing and cut
# layer up to the highest pin layer
$(VIEW_DIR)/readback/obstructions.txt: $(VIEW_DIR)/qrx.lef scripts/views_abstract.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/views_abstract.py $< $(TECH_LEF) $@

$(VIEW_DIR)/readback.txt: $(foreach case,$(view_mode_corners),$(VIEW_DIR)/readback/abstract_$(case).txt) \
  $(foreach case,$(view_mode_corners),$(VIEW_DIR)/readback/constraints_$(case).txt) $(VIEW_DIR)/readback/obstructions.txt \
  $(VIEW_BAD)/cases.txt $(VIEW_BAD)/obstruction_cases.txt
	@{ echo "read-back of the views of $(VIEW_DEF), times in ps"; \
	  for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	    echo; echo "$$mode, corner $$corner"; grep -v "^pass$$" $(VIEW_DIR)/readback/abstract_$${mode}_$$corner.txt; done; done; \
	  echo; for case in $(view_mode_corners); do grep -v "^pass$$" $(VIEW_DIR)/readback/constraints_$$case.txt; done; \
	  echo; grep -v "^pass$$" $(VIEW_DIR)/readback/obstructions.txt; \
	  echo; cat $(VIEW_BAD)/cases.txt $(VIEW_BAD)/obstruction_cases.txt; } > $@
	@cat $@

# bad case: the abstract of release 1.4, whose obstructions stop at M7, must
# fail on the cut layers, M8 and M9
$(VIEW_BAD)/obstruction_cases.txt: $(VIEW_DIR)/qrx.lef scripts/views_abstract.py
	@mkdir -p $(@D)
	awk '/^  OBS$$/ {obs = 1; keep = 1} obs && /^    LAYER / {keep = ($$2 ~ /^M[1-7]$$/)} obs && /^  END$$/ {obs = 0; keep = 1} !obs || keep {print}' \
	  $< > $(VIEW_BAD)/qrx_signal_obstructions.lef
	@echo "read-back of the obstructions of release 1.4's abstract, which must fail"
	@if $(PYTHON_EXE) scripts/views_abstract.py $(VIEW_BAD)/qrx_signal_obstructions.lef $(TECH_LEF) $(VIEW_BAD)/signal_obstructions.txt > /dev/null; then \
	  echo "the read-back passed obstructions that stop at M7"; exit 1; fi
	@for layer in V1 M8 V8 M9; do grep -q "^FAIL layer $$layer:" $(VIEW_BAD)/signal_obstructions.txt || \
	  { echo "the read-back missed the open layer $$layer"; exit 1; }; done
	@{ echo "bad case signal_obstructions, which fails:"; grep "^FAIL layer M[89]" $(VIEW_BAD)/signal_obstructions.txt; \
	  tail -n 1 $(VIEW_BAD)/signal_obstructions.txt; } > $@

# bad cases
# a Liberty without one port, the model writer's Liberty before its delay
# arcs are derated, a LEF without pins, the mode's own SDC, which sources
# the sign-off's helper, the layout's figures without the reasons for its
# untimed ports, and the functional Liberty read against the shift timing
# of the layout must each fail the read-back. the last must fail at every
# check of scan_en and every arc to scan_out.
define view_bad_case
	@echo "read-back of $(1), which must fail"
	@if $(2) VIEW_REPORT=$(VIEW_BAD)/$(1).txt $(VIEW_PNR) -log $(VIEW_BAD)/$(1).log scripts/views_readback.tcl > /dev/null 2>&1; then \
	  echo "the read-back passed $(1)"; exit 1; fi
	@grep -q "^FAIL .*$(3)" $(VIEW_BAD)/$(1).txt || { echo "the read-back of $(1) missed: $(3)"; exit 1; }
	@{ echo "bad case $(1), which fails:"; grep "^FAIL .*$(4)" $(VIEW_BAD)/$(1).txt | head -n 3; } >> $(VIEW_BAD)/cases.part
endef

view_bad_layout = $(VIEW_DIR)/readback/layout_$(1)_$(view_bad_corner).txt
view_bad_shift = $(VIEW_BAD)/func_liberty_in_shift

$(VIEW_BAD)/cases.txt: $(call view_bad_layout,func) $(call view_bad_layout,shift) $(VIEW_DIR)/qrx_$(view_bad_corner).lib \
  $(VIEW_DIR)/qrx.lef constraints/qrx_func.sdc scripts/views_readback.tcl
	@mkdir -p $(VIEW_BAD)
	@rm -f $(VIEW_BAD)/cases.part
	awk -v pin='    pin("$(VIEW_BAD_PORT)") {' '$$0 == pin {skip = 1} !skip {print} skip && $$0 == "    }" {skip = 0}' \
	  $(VIEW_DIR)/qrx_$(view_bad_corner).lib > $(VIEW_BAD)/qrx_without_$(VIEW_BAD_PORT).lib
	awk '/^  PIN / {skip = 1} !skip {print} skip && /^  END / {skip = 0}' $(VIEW_DIR)/qrx.lef > $(VIEW_BAD)/qrx_without_pins.lef
	grep -v "^untimed " $(call view_bad_layout,func) > $(VIEW_BAD)/layout_without_reasons.txt
	$(call view_bad_case,liberty_without_port,$(call view_readback,func) VIEW_READBACK=abstract \
	  VIEW_LAYOUT_RESULTS=$(call view_bad_layout,func) VIEW_LIB=$(VIEW_BAD)/qrx_without_$(VIEW_BAD_PORT).lib \
	  VIEW_LEF=$(VIEW_DIR)/qrx.lef VIEW_WRAPPER=$(VIEW_DIR)/readback/wrapper.v VIEW_TOLERANCE=$(VIEW_TOLERANCE),port $(VIEW_BAD_PORT) is not in the Liberty)
	$(call view_bad_case,liberty_without_derates,$(call view_readback,func) VIEW_READBACK=abstract \
	  VIEW_LAYOUT_RESULTS=$(call view_bad_layout,func) VIEW_LIB=$(VIEW_DIR)/readback/qrx_$(view_bad_corner).model.lib \
	  VIEW_LEF=$(VIEW_DIR)/qrx.lef VIEW_WRAPPER=$(VIEW_DIR)/readback/wrapper.v VIEW_TOLERANCE=$(VIEW_TOLERANCE),clock_max is .* ps in the view)
	$(call view_bad_case,lef_without_pins,$(call view_readback,func) VIEW_READBACK=abstract \
	  VIEW_LAYOUT_RESULTS=$(call view_bad_layout,func) VIEW_LIB=$(VIEW_DIR)/qrx_$(view_bad_corner).lib \
	  VIEW_LEF=$(VIEW_BAD)/qrx_without_pins.lef VIEW_WRAPPER=$(VIEW_DIR)/readback/wrapper.v VIEW_TOLERANCE=$(VIEW_TOLERANCE),has no pin in the LEF)
	$(call view_bad_case,sdc_with_helper,VIEW_DIR=$(VIEW_DIR) VIEW_READBACK=constraints VIEW_SDC=constraints/qrx_func.sdc \
	  VIEW_LIBS="$(SLOW_LIBS)",sources a file outside the folder)
	$(call view_bad_case,layout_without_reasons,$(call view_readback,func) VIEW_READBACK=abstract \
	  VIEW_LAYOUT_RESULTS=$(VIEW_BAD)/layout_without_reasons.txt VIEW_LIB=$(VIEW_DIR)/qrx_$(view_bad_corner).lib $(view_abstract),is timed on neither side)
	$(call view_bad_case,func_liberty_in_shift,$(call view_readback,shift) VIEW_READBACK=abstract \
	  VIEW_LAYOUT_RESULTS=$(call view_bad_layout,shift) VIEW_LIB=$(VIEW_DIR)/qrx_$(view_bad_corner).lib $(view_abstract),scan_en setup is timed in the layout only,scan_\(en\|out\))
	@awk '$$1 == "port" && ($$2 == "scan_en" || $$2 ~ /^scan_out\[/) { \
	  split($$3 == "input" ? "setup hold" : "clock_max clock_min", kinds, " "); \
	  for (kind = 1; kind <= 2; kind++) print "FAIL " $$2 " " kinds[kind] " is timed in the layout only" }' \
	  $(call view_bad_layout,shift) > $(view_bad_shift).wanted
	@wanted=$$(wc -l < $(view_bad_shift).wanted); \
	  found=$$(grep -c -x -F -f $(view_bad_shift).wanted $(view_bad_shift).txt); \
	  other=$$(grep "^FAIL" $(view_bad_shift).txt | grep -v -x -F -f $(view_bad_shift).wanted | awk '{print $$2}' | sort -u | xargs); \
	  if [ "$$wanted" -eq 0 ] || [ "$$found" -ne "$$wanted" ]; then \
	    echo "the read-back of func_liberty_in_shift found $$found of $$wanted missing checks at scan_en and scan_out"; exit 1; fi; \
	  echo "missing checks at scan_en and arcs to scan_out: $$found of $$wanted, other faults at: $${other:-none}" >> $(VIEW_BAD)/cases.part
	@mv $(VIEW_BAD)/cases.part $@

# the read-back table of the integration notes, written from readback.txt
.PHONY: readback-table
readback-table: $(VIEW_DIR)/readback.txt scripts/readback_table.py
	@python3 scripts/readback_table.py $<

.DEFAULT_GOAL := $(view_saved_goal)
