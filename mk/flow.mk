# ============================================================================
# mk/flow.mk    Implementation flow from RTL to placed timing
# ============================================================================

LEVEL         ?= rbf_partition
GRADE         ?=
FLOW_THREADS  ?= 8
ALLOW_MISSING ?= 0
SKIP_RULES    ?=
CORNER        ?= slow

# A grade other than the released two-lane one has build folders and flow
# settings of its own, named LEVEL_GRADE, and takes its sources from the
# grade's patched copy (see mk/grade.mk).
BUILD         ?= build
GRADE_SUFFIX  := $(if $(GRADE),_$(GRADE))
FLOW_BUILD    := $(BUILD)/$(LEVEL)$(GRADE_SUFFIX)
BLOCK         := rbf_partition
BLOCK_BUILD   := $(BUILD)/$(BLOCK)$(GRADE_SUFFIX)
GRADE_ROOT    := $(if $(GRADE),$(BUILD)/$(GRADE)/src/)
RTL_DEFINES_lanes4 := RBF_LANES=4
RTL_DEFINES_deep   := RBF_LANES=4
RTL_DEFINES_low_power := RBF_LANES=4
RTL_DEFINES   := $(RTL_DEFINES_$(GRADE))
PLATFORM_DIR  := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS        := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist

.PHONY: synth floorplan scan pdn place timing abstract check equivalence \
        picture ci-flow flow-clean

# ----------------------------------------------------------------------------
# Libraries by corner
# ----------------------------------------------------------------------------
STDCELL_slow  := sg13g2_stdcell_slow_1p08V_125C
STDCELL_fast  := sg13g2_stdcell_fast_1p32V_m40C
STDCELL_typ   := sg13g2_stdcell_typ_1p20V_25C
SRAM_slow     := slow_1p08V_125C
SRAM_fast     := fast_1p32V_m55C
SRAM_typ      := typ_1p20V_25C
CORNERS       := slow fast typ

# The partition's own views join the libraries at the top.
BLOCK_VIEWS_rbf_partition :=
BLOCK_VIEWS_gomphrena_rbf  = $(BLOCK_BUILD)/$(BLOCK)_$(1).lib
BLOCK_LEF_rbf_partition   :=
BLOCK_LEF_gomphrena_rbf   := $(BLOCK_BUILD)/$(BLOCK).lef

libs = $(PLATFORM_DIR)/lib/$(STDCELL_$(1)).lib \
       $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_$(SRAM_$(1)).lib) \
       $(call BLOCK_VIEWS_$(LEVEL),$(1))

LEF_FILES     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
                 $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                 $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef) \
                 $(BLOCK_LEF_$(LEVEL))
LIB_FILES      = $(call libs,$(CORNER))

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
RTL_PKG       := $(sort $(wildcard rtl/*_pkg.sv))
PARTITION_RTL := $(addprefix rtl/,$(addsuffix .sv,sample_writer sample_bank \
                 delay_phase_gen param_bank rotator_lane partial_accumulator \
                 rbf_partition clock_gate reset_sync))
RTL_rbf_partition := $(RTL_PKG) $(PARTITION_RTL)
RTL_gomphrena_rbf := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/*.sv)))
RTL_FILES     := $(addprefix $(GRADE_ROOT),$(RTL_$(LEVEL)))

# Settings, floorplan and back-end scripts of a grade's level come from its
# own folder where it has them, else from the level's.
level_file     = $(firstword $(wildcard flow/$(LEVEL)$(GRADE_SUFFIX)/$(1) flow/$(LEVEL)/$(1)))

# The SDC files source each other, so all of them count in the stamps.
FLOW_SDC      := constraints/$(LEVEL).sdc
SDC_FILES     := $(FLOW_SDC) $(filter-out $(FLOW_SDC),$(wildcard constraints/*.sdc))
TIMING_MODES  := flow func shift

FLOW_CLOCKS_rbf_partition := clk
FLOW_CLOCKS_gomphrena_rbf := clk cfg_clk
FLOW_CLOCKS   := $(FLOW_CLOCKS_$(LEVEL))

export LEVEL GRADE FLOW_BUILD FLOW_THREADS ALLOW_MISSING SKIP_RULES CORNER PLATFORM_DIR \
       LEF_FILES LIB_FILES RTL_FILES RTL_DEFINES FLOW_SDC

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage runs again only when the content of its inputs changes. Each stamp
# holds a sum over the input files and the words given, and is rewritten
# only when that sum moves, so make sees a new date only then.
define stamp
$(FLOW_BUILD)/stamps/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.next
	@if cmp -s $$@.next $$@; then rm $$@.next; else mv $$@.next $$@; fi
endef

FORCE:

KIT_WORDS     := $(LEF_FILES) $(call libs,slow) $(TOOL_VERSIONS)$(if $(RTL_DEFINES), $(RTL_DEFINES))
STAGE_WORDS   := $(KIT_WORDS) skip:$(SKIP_RULES) missing:$(ALLOW_MISSING)
BLOCK_INPUTS  := $(filter $(BLOCK_BUILD)/%,$(LEF_FILES) $(call libs,slow))
COMMON_TCL    := flow/common/setup.tcl $(call level_file,settings.tcl) $(BLOCK_INPUTS)

$(eval $(call stamp,synth,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(BLOCK_INPUTS),$(KIT_WORDS)))
$(eval $(call stamp,floorplan,$(FLOW_BUILD)/1_synth.v $(COMMON_TCL) \
    flow/common/floorplan.tcl flow/common/floorplan_procs.tcl $(call level_file,floorplan.tcl) \
    $(wildcard flow/common/rules_tracks.tcl flow/common/rules_clock_layers.tcl),$(STAGE_WORDS)))
$(eval $(call stamp,scan,$(FLOW_BUILD)/2_floorplan.odb $(COMMON_TCL) \
    flow/common/scan_swap.tcl flow/common/floorplan_procs.tcl,$(STAGE_WORDS)))
$(eval $(call stamp,pdn,$(FLOW_BUILD)/3_scan.odb $(COMMON_TCL) flow/common/power.tcl \
    $(wildcard flow/common/pdn.tcl),$(STAGE_WORDS)))
$(eval $(call stamp,place,$(FLOW_BUILD)/4_pdn.odb $(COMMON_TCL) $(SDC_FILES) \
    flow/common/place.tcl flow/common/scan_stitch.tcl flow/common/floorplan_procs.tcl \
    $(wildcard flow/common/rules_padding.tcl flow/common/rules_clock_layers.tcl flow/common/spares.tcl),$(STAGE_WORDS)))
$(foreach mode,$(TIMING_MODES),$(eval $(call stamp,timing_$(mode),$(FLOW_BUILD)/5_place.odb \
    $(COMMON_TCL) $(SDC_FILES) flow/common/timing.tcl,$(STAGE_WORDS))))
$(eval $(call stamp,check,$(FLOW_BUILD)/5_place.odb $(COMMON_TCL) $(SDC_FILES) \
    flow/common/flow_checks.tcl,$(STAGE_WORDS)))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# $(call stage,script,log,words) runs one layout script with its log.
define stage
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@echo "$(LEVEL): $(2)"
	@$(call layout,flow/common/$(1).tcl,$(FLOW_BUILD)/logs/$(2).log,$(3)) \
	  || { tail -n 25 $(FLOW_BUILD)/logs/$(2).log; exit 1; }
endef

synth:     $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
scan:      $(FLOW_BUILD)/3_scan.odb
pdn:       $(FLOW_BUILD)/4_pdn.odb
place:     $(FLOW_BUILD)/5_place.odb
timing:    $(foreach mode,$(TIMING_MODES),$(FLOW_BUILD)/reports/timing_$(mode)/figures.txt)
check:     $(FLOW_BUILD)/reports/flow_checks.txt

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/stamps/synth.sha
	@test -f $(FLOW_SDC) || { echo "flow: no constraints for $(LEVEL)"; exit 1; }
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@echo "$(LEVEL): 1_synth"
	@$(call synthesize,$(FLOW_BUILD)/logs/1_synth.log) \
	  || { tail -n 25 $(FLOW_BUILD)/logs/1_synth.log; exit 1; }

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/stamps/floorplan.sha
	$(call stage,floorplan,2_floorplan)

$(FLOW_BUILD)/3_scan.odb: $(FLOW_BUILD)/stamps/scan.sha
	$(call stage,scan_swap,3_scan)

$(FLOW_BUILD)/4_pdn.odb: $(FLOW_BUILD)/stamps/pdn.sha
	$(call stage,power,4_pdn)

$(FLOW_BUILD)/5_place.odb: $(FLOW_BUILD)/stamps/place.sha
	$(call stage,place,5_place)

$(FLOW_BUILD)/5_place.def $(FLOW_BUILD)/5_place.v: $(FLOW_BUILD)/5_place.odb

$(FLOW_BUILD)/reports/timing_%/figures.txt: $(FLOW_BUILD)/stamps/timing_%.sha
	$(call stage,timing,5_timing_$*,TIMING_MODE=$*)

$(FLOW_BUILD)/reports/flow_checks.txt: $(FLOW_BUILD)/stamps/check.sha
	$(call stage,flow_checks,5_checks)

$(FLOW_BUILD)/5_place_compare.v: $(FLOW_BUILD)/5_place.odb flow/common/compare_netlist.tcl $(COMMON_TCL)
	$(call stage,compare_netlist,5_compare)

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------
# Each corner's timing view is written in a session of its own, so that no
# other corner's delays leak into it. The views SDC leaves out the driving
# cells, which would be counted into every arc.
# The views come from the final routed database unless ABSTRACT_STAGE names
# an earlier one, such as 5_place for a first build of the top.
VIEWS_SDC     := constraints/$(BLOCK)_views.sdc
BLOCK_VIEWS   := $(BLOCK_BUILD)/$(BLOCK).lef $(foreach corner,$(CORNERS),$(BLOCK_BUILD)/$(BLOCK)_$(corner).lib)
ABSTRACT_STAGE ?= 8_final
ABSTRACT_ODB  := $(FLOW_BUILD)/$(ABSTRACT_STAGE).odb

abstract: $(BLOCK_VIEWS)

ifeq ($(LEVEL),$(BLOCK))
$(FLOW_BUILD)/$(BLOCK).lef: $(ABSTRACT_ODB) $(VIEWS_SDC) flow/common/abstract.tcl $(COMMON_TCL)
	$(call stage,abstract,10_abstract_lef,VIEW=lef ABSTRACT_STAGE=$(ABSTRACT_STAGE) FLOW_SDC=$(VIEWS_SDC))

$(FLOW_BUILD)/$(BLOCK)_%.lib: $(ABSTRACT_ODB) $(VIEWS_SDC) flow/common/abstract.tcl $(COMMON_TCL)
	$(call stage,abstract,10_abstract_$*,VIEW=lib ABSTRACT_STAGE=$(ABSTRACT_STAGE) CORNER=$* \
	  LIB_FILES="$(call libs,$*)" FLOW_SDC=$(VIEWS_SDC))
else
# The top asks the partition's own build for its views each time, and that
# build decides by its stamps whether anything is stale.
$(BLOCK_VIEWS): FORCE
	@$(MAKE) --no-print-directory LEVEL=$(BLOCK) $@
endif

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
equivalence: $(FLOW_BUILD)/equivalence/pass

$(FLOW_BUILD)/equivalence/pass: $(FLOW_BUILD)/5_place_compare.v $(FLOW_BUILD)/1_synth.v $(RTL_FILES)
	@echo "$(LEVEL): equivalence"
	$(check_equivalence)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# The open placer draws each picture of a level from its final DEF: the
# partition with its clock trunk and SRAMs marked, the whole top, and a crop
# of the top's strip with the partitions' edges above it (PICTURE_AREA,
# x0 y0 x1 y1 in um, moves the crop). It writes full colour, so each
# picture is cut to a palette, which keeps it to a few hundred kB.
# No picture names the DEF as a prerequisite, because make would then
# follow the stage rules behind it and could start a stage. The pictures
# are drawn again at each call and fail where the DEF is missing.
PICTURE_DIR     ?= $(FLOW_BUILD)/reports
PICTURE_COLOURS ?= 64
PICTURE_AREA    ?=
PICTURE_DEF     := $(FLOW_BUILD)/final.def

# Each picture is name:view:um per pixel
picture_field = $(word $(1),$(subst :, ,$(2)))
PICTURE_NAME    ?= $(LEVEL)$(GRADE_SUFFIX)
PICTURES_rbf_partition := $(PICTURE_NAME)_routed:partition:1.25
PICTURES_gomphrena_rbf := $(PICTURE_NAME)_routed:level:8 $(PICTURE_NAME)_strip:strip:0.5

define draw_picture
	@echo "$(LEVEL): picture $(1)"
	@QT_QPA_PLATFORM=offscreen PICTURE_VIEW=$(2) PICTURE_RESOLUTION=$(3) \
	  PICTURE_DEF=$(PICTURE_DEF) PICTURE_FILE=$(FLOW_BUILD)/logs/picture_$(1).png PICTURE_AREA="$(PICTURE_AREA)" \
	  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/common/picture.tcl \
	  > $(FLOW_BUILD)/logs/picture_$(1).log 2>&1 \
	  || { tail -n 5 $(FLOW_BUILD)/logs/picture_$(1).log; exit 1; }
	@magick $(FLOW_BUILD)/logs/picture_$(1).png -colors $(PICTURE_COLOURS) PNG8:$(PICTURE_DIR)/$(1).png
	@echo "    $(PICTURE_DIR)/$(1).png, $$(stat -c %s $(PICTURE_DIR)/$(1).png) bytes"

endef

picture:
	@test -f $(PICTURE_DEF) || { echo "picture: no routed DEF $(PICTURE_DEF)"; exit 1; }
	@mkdir -p $(PICTURE_DIR) $(FLOW_BUILD)/logs
	$(foreach picture,$(PICTURES_$(LEVEL)),$(call draw_picture,$(call picture_field,1,$(picture)),$(call picture_field,2,$(picture)),$(call picture_field,3,$(picture))))

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
# The partition through global placement, its checks, and the equivalence
# of its placed netlist with the RTL. No script may be left out here.
ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory LEVEL=$(BLOCK) SKIP_RULES= ALLOW_MISSING=0 \
	  place check equivalence || exit 1; \
	echo "ci-flow: $$(( $$(date +%s) - start )) s"

flow-clean:
	rm -rf $(FLOW_BUILD)
