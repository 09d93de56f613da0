# ============================================================================
# mk/backend.mk    Clock tree, routing, finish and GDS of a level
# ============================================================================

.PHONY: cts route eco size finish gds views congestion

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Repair and timing from the clock tree on run at the slow and fast corners
# at once, so each script reads both sets of Liberty itself.
CORNER_LIBS   := LIB_FILES= SLOW_LIB_FILES="$(call libs,slow)" FAST_LIB_FILES="$(call libs,fast)"
BACKEND_WORDS := $(STAGE_WORDS) $(call libs,fast)
BACKEND_TCL   := $(COMMON_TCL) $(call level_file,backend.tcl)
RULE_TCL      := $(wildcard flow/common/rules_padding.tcl flow/common/rules_clock_layers.tcl)
CLOCK_NET_TCL := flow/common/clock_nets.tcl
CLOCK_ACCESS_TCL := flow/common/clock_access.tcl
DIODE_TCL     := flow/common/block_diodes.tcl

KLAYOUT_TECH  := $(PLATFORM_DIR)/sg13g2.lyt
CELL_GDS      := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
                 $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)
BLOCK_GDS_rbf_partition :=
BLOCK_GDS_gomphrena_rbf := $(BLOCK_BUILD)/final.gds
BLOCK_GDS     := $(BLOCK_GDS_$(LEVEL))

# The top's tree builder reads the partition's insertion delay from views of
# its own (see flow/gomphrena_rbf/cts_view.tcl). Repair and every later stage
# read the partition's views as written.
CTS_VIEWS_rbf_partition :=
CTS_VIEWS_gomphrena_rbf  = $(FLOW_BUILD)/cts_views/$(BLOCK)_$(1).lib
cts_libs       = $(filter-out $(call BLOCK_VIEWS_$(LEVEL),$(1)),$(call libs,$(1))) $(call CTS_VIEWS_$(LEVEL),$(1))
CTS_LIBS      := LIB_FILES= SLOW_LIB_FILES="$(call cts_libs,slow)" FAST_LIB_FILES="$(call cts_libs,fast)"

$(eval $(call stamp,cts,$(FLOW_BUILD)/5_place.odb $(BACKEND_TCL) $(SDC_FILES) \
    flow/common/cts.tcl $(RULE_TCL) $(call CTS_VIEWS_$(LEVEL),slow) \
    $(call CTS_VIEWS_$(LEVEL),fast),$(BACKEND_WORDS)))
$(eval $(call stamp,route,$(FLOW_BUILD)/6_cts.odb $(BACKEND_TCL) $(SDC_FILES) \
    flow/common/route.tcl $(CLOCK_NET_TCL) $(DIODE_TCL) $(RULE_TCL) $(ROUTE_HOOK),$(BACKEND_WORDS)))
$(eval $(call stamp,eco,$(FLOW_BUILD)/7_route.odb $(BACKEND_TCL) $(SDC_FILES) \
    flow/common/eco.tcl $(CLOCK_NET_TCL) $(CLOCK_ACCESS_TCL) $(DIODE_TCL) $(RULE_TCL) $(ROUTE_HOOK),$(BACKEND_WORDS)))
# Grades whose levels size cells down on the routed database before the
# finish, and the stage that the finish starts from
SIZED_GRADES  := low_power
FINISH_STAGE  := $(if $(filter $(GRADE),$(SIZED_GRADES)),7_size,7_eco)

$(eval $(call stamp,size,$(FLOW_BUILD)/7_eco.odb $(BACKEND_TCL) $(SDC_FILES) \
    flow/common/size_down.tcl flow/common/repair_procs.tcl $(CLOCK_NET_TCL) $(DIODE_TCL) $(CLOCK_ACCESS_TCL) $(RULE_TCL),$(BACKEND_WORDS)))
$(eval $(call stamp,finish,$(FLOW_BUILD)/$(FINISH_STAGE).odb $(BACKEND_TCL) $(SDC_FILES) \
    flow/common/finish.tcl,$(BACKEND_WORDS)))
$(eval $(call stamp,gds,$(FLOW_BUILD)/final.def flow/common/gds.py $(KLAYOUT_TECH) \
    $(CELL_GDS) $(BLOCK_GDS),$(LEF_FILES) $(shell klayout -v 2>/dev/null)))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
cts:    $(FLOW_BUILD)/6_cts.odb
route:  $(FLOW_BUILD)/7_route.odb
eco:    $(FLOW_BUILD)/7_eco.odb
size:   $(FLOW_BUILD)/7_size.odb
finish: $(FLOW_BUILD)/8_final.odb
gds:    $(FLOW_BUILD)/final.gds
views:  $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.sdc

$(FLOW_BUILD)/6_cts.odb: $(FLOW_BUILD)/stamps/cts.sha
	$(call stage,cts,6_cts,$(CTS_LIBS))

ifeq ($(LEVEL),gomphrena_rbf)
$(FLOW_BUILD)/cts_views/$(BLOCK)_%.lib: $(BLOCK_BUILD)/$(BLOCK)_%.lib flow/gomphrena_rbf/cts_view.tcl
	@mkdir -p $(FLOW_BUILD)/logs
	@tclsh flow/gomphrena_rbf/cts_view.tcl $< $@ > $(FLOW_BUILD)/logs/6_cts_view_$*.log 2>&1 \
	  || { cat $(FLOW_BUILD)/logs/6_cts_view_$*.log; exit 1; }
endif

$(FLOW_BUILD)/7_route.odb: $(FLOW_BUILD)/stamps/route.sha
	$(call stage,route,7_route,$(CORNER_LIBS) ROUTE_HOOK=$(ROUTE_HOOK))

# Timing repair on the routed database, then an incremental route
$(FLOW_BUILD)/7_eco.odb: $(FLOW_BUILD)/stamps/eco.sha
	$(call stage,eco,7_eco,$(CORNER_LIBS) ROUTE_HOOK=$(ROUTE_HOOK))

# Cells with spare setup slack sized down, where the grade asks for it
$(FLOW_BUILD)/7_size.odb: $(FLOW_BUILD)/stamps/size.sha
	$(call stage,size_down,7_size,$(CORNER_LIBS))

$(FLOW_BUILD)/8_final.odb: $(FLOW_BUILD)/stamps/finish.sha
	$(call stage,finish,8_finish,$(CORNER_LIBS) FINISH_STAGE=$(FINISH_STAGE))

$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.sdc: $(FLOW_BUILD)/8_final.odb ;

# The DEF is streamed with every LEF named by its full path, because the
# stream tool otherwise looks for them beside the DEF and drops the signal
# vias when it finds none.
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/stamps/gds.sha
	@echo "$(LEVEL): 9_gds"
	@klayout -b -zz -r flow/common/gds.py \
	  -rd tech=$(KLAYOUT_TECH) -rd def=$(FLOW_BUILD)/final.def -rd top=$(LEVEL) \
	  -rd lefs="$(LEF_FILES)" -rd cells="$(CELL_GDS)" -rd blocks="$(BLOCK_GDS)" -rd out=$@.next \
	  > $(FLOW_BUILD)/logs/9_gds.log 2>&1 \
	  || { tail -n 25 $(FLOW_BUILD)/logs/9_gds.log; exit 1; }
	@mv $@.next $@

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
# The placed level is judged at global route with the route stage's layer
# settings, and the worst squares are listed.
congestion: $(FLOW_BUILD)/reports/5_congestion.txt

$(FLOW_BUILD)/reports/5_congestion.txt: $(FLOW_BUILD)/5_place.odb flow/common/congestion.tcl $(BACKEND_TCL)
	$(call stage,congestion,5_congestion)

# ----------------------------------------------------------------------------
# Sign-off files
# ----------------------------------------------------------------------------
# The top's sign-off configuration reads its files from build/gomphrena_rbf.
# A top built in another folder (BUILD) is copied there for a sign-off run.
SIGNOFF_FILES := 1_synth.v final.def final.gds

.PHONY: signoff-files

ifeq ($(LEVEL),gomphrena_rbf)
ifneq ($(FLOW_BUILD),build/$(LEVEL)$(GRADE_SUFFIX))
signoff-files: $(addprefix build/$(LEVEL)$(GRADE_SUFFIX)/,$(SIGNOFF_FILES))

$(addprefix build/$(LEVEL)$(GRADE_SUFFIX)/,$(SIGNOFF_FILES)): build/$(LEVEL)$(GRADE_SUFFIX)/%: $(FLOW_BUILD)/%
	@mkdir -p $(@D)
	cp $< $@
else
signoff-files: $(addprefix $(FLOW_BUILD)/,$(SIGNOFF_FILES))
endif
endif
