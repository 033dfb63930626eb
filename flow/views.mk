# Included anywhere in the Makefile, these rules leave its default goal alone.
view_saved_goal := $(.DEFAULT_GOAL)

VIEW_DIR = build/views
VIEW_THREADS = 2
VIEW_PNR = $(PNR_EXE) -exit -no_init -no_splash -threads $(VIEW_THREADS)
VIEW_DEF = $(FLOW_DIR)/final.def
VIEW_GDS = $(FLOW_DIR)/final.gds
VIEW_CORNERS = SS TT FF
VIEW_RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

view_files = qrx.gds qrx.lef qrx.v qrx.spef qrx_func.sdc qrx_shift.sdc grade.tcl $(foreach corner,$(VIEW_CORNERS),qrx_$(corner).lib)
view_libs = $(subst _SS_,_$(1)_,$(SLOW_LIBS))

.PHONY: views

views: $(addprefix $(VIEW_DIR)/,$(view_files))
	@cd $(VIEW_DIR) && sha256sum $(view_files) > manifest.txt && cat manifest.txt

$(VIEW_DIR)/qrx.gds: $(VIEW_GDS)
	@mkdir -p $(@D)
	cp $< $@

# grade set-up, which the view SDC files source from their own folder
$(VIEW_DIR)/grade.tcl: constraints/grade.tcl
	@mkdir -p $(@D)
	cp $< $@

# abstract, netlist and extracted parasitics
$(VIEW_DIR)/qrx.lef $(VIEW_DIR)/qrx.v $(VIEW_DIR)/qrx.spef &: $(VIEW_DEF) scripts/views_layout.tcl
	@mkdir -p $(@D)
	VIEW_DEF=$(VIEW_DEF) VIEW_DIR=$(VIEW_DIR) VIEW_RCX_RULES=$(VIEW_RCX_RULES) \
	  $(VIEW_PNR) -log $(VIEW_DIR)/layout.log scripts/views_layout.tcl > /dev/null 2>&1 || { tail -n 20 $(VIEW_DIR)/layout.log; exit 1; }

# The timing views are written from a copy of the functional SDC without
# its driving cells, because the model would otherwise count the port
# driver into every arc.
$(VIEW_DIR)/model.sdc: constraints/qrx_func.sdc $(VIEW_DIR)/grade.tcl
	grep -v "^set_driving_cell" $< > $@

# one session a corner, so that no view takes another corner's delays
$(VIEW_DIR)/qrx_%.lib: $(VIEW_DIR)/qrx.spef $(VIEW_DIR)/model.sdc scripts/views_timing.tcl
	VIEW_DEF=$(VIEW_DEF) VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$* VIEW_LIBS="$(call view_libs,$*)" VIEW_SDC=$(VIEW_DIR)/model.sdc \
	  $(VIEW_PNR) -log $(VIEW_DIR)/timing_$*.log scripts/views_timing.tcl > /dev/null 2>&1 || { tail -n 20 $(VIEW_DIR)/timing_$*.log; exit 1; }

# constraints of each mode with the values resolved at the slow corner
$(VIEW_DIR)/qrx_%.sdc: constraints/qrx_%.sdc $(VIEW_DIR)/qrx.spef scripts/views_timing.tcl
	VIEW_DEF=$(VIEW_DEF) VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=SS VIEW_LIBS="$(SLOW_LIBS)" VIEW_SDC=$< VIEW_SDC_OUT=$@ \
	  $(VIEW_PNR) -log $(VIEW_DIR)/sdc_$*.log scripts/views_timing.tcl > /dev/null 2>&1 || { tail -n 20 $(VIEW_DIR)/sdc_$*.log; exit 1; }

.DEFAULT_GOAL := $(view_saved_goal)
