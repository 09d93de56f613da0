# ============================================================================
# Makefile    Gomphrena-RBF build entry
# ============================================================================

SHELL := /bin/bash

.DEFAULT_GOAL := help

# A failed step leaves no result that a later call could take as done.
.DELETE_ON_ERROR:

# The flow comes first, because other includes name its build folders in
# their rules, which make expands as it reads them.
include tools/tools.mk
include mk/flow.mk
include $(filter-out mk/flow.mk,$(sort $(wildcard mk/*.mk)))

.PHONY: help
help:
	@echo "Flow:  make synth|floorplan|scan|pdn|place|timing|check LEVEL=rbf_partition|gomphrena_rbf"
	@echo "       BUILD=folder        build folder of both levels, build by default"
	@echo "       make abstract       partition LEF and timing views for the top"
	@echo "       make equivalence    placed netlist against the RTL"
	@echo "       make picture        layout pictures of the routed level, PICTURE_DIR=folder"
	@echo "       make ci-flow        partition through placement, checks and equivalence"
	@echo "       make handoff        views of both levels of each grade and release into BUILD/handoff*"
	@echo "       GRADE=lanes4        the four-lane grade of any flow target"
	@echo "Power: make power-profile PROFILE_RUN=build/signoff/LEVEL   report in BUILD/power_profile/LEVEL.txt"
	@echo "       make power-profile-selftest                     damaged copies of the run must fail"
