# ============================================================================
# mk/spare_eco.mk    Release 1.3: STATUS.FLOOR in metal only on the base top
# ============================================================================

# The change is mapped onto the spare cells of the routed four-lane top (the
# base), its nets are routed on Metal2 to Metal4 with every other net held,
# and the routing is spliced into the patched DEF. Synthesis of the patched
# sources gives the netlist that equivalence compares against.
SPARE_ECO        := floor_status
SPARE_ECO_LEVEL  := gomphrena_rbf_$(SPARE_ECO)
SPARE_ECO_BUILD  := $(BUILD)/$(SPARE_ECO_LEVEL)
SPARE_ECO_BASE   := $(BUILD)/gomphrena_rbf_lanes4
# The base is read by its absolute path, which no copy rule of the top's
# sign-off files matches from the change's folder
SPARE_ECO_IN     := $(abspath $(SPARE_ECO_BASE))
SPARE_ECO_SRC    := $(SPARE_ECO_BUILD)/src
SPARE_ECO_RTL    := $(addprefix $(SPARE_ECO_SRC)/,$(RTL_gomphrena_rbf))
SPARE_ECO_LIB    := $(PLATFORM_DIR)/lib/$(STDCELL_slow).lib
SPARE_ECO_MAKE   := $(MAKE) --no-print-directory LEVEL=gomphrena_rbf GRADE=lanes4 \
                    FLOW_BUILD=$(SPARE_ECO_BUILD)
SPARE_ECO_SCRIPTS := flow/eco/floor_status.py flow/eco/netsim.py flow/eco/splice_def.py \
                    flow/common/eco_spares.tcl flow/common/eco_held_route.tcl \
                    flow/common/eco_spares_finish.tcl mk/spare_eco.mk

.PHONY: spare-eco-synth spare-eco-patch spare-eco-views

spare-eco-synth:
	@$(MAKE) --no-print-directory floor-status-src
	@$(SPARE_ECO_MAKE) RTL_FILES="$(SPARE_ECO_RTL)" $(SPARE_ECO_BUILD)/1_synth.v

spare-eco-patch:
	@$(MAKE) --no-print-directory LEVEL=gomphrena_rbf GRADE=lanes4 $(SPARE_ECO_BASE)/8_final.odb
	@$(SPARE_ECO_MAKE) $(SPARE_ECO_BUILD)/stamps/spare_eco.done

spare-eco-views: spare-eco-patch
	@$(SPARE_ECO_MAKE) -o $(SPARE_ECO_BUILD)/8_final.odb $(SPARE_ECO_BUILD)/final.gds

ifeq ($(FLOW_BUILD),$(SPARE_ECO_BUILD))
SPARE_ECO_REPORTS := $(FLOW_BUILD)/reports

$(eval $(call stamp,spare_eco,$(SPARE_ECO_IN)/8_final.odb $(SPARE_ECO_IN)/final.v $(SPARE_ECO_IN)/final.def \
    $(SPARE_ECO_SCRIPTS) $(BACKEND_TCL) $(SDC_FILES),$(BACKEND_WORDS)))

# Map, edit session, held-layer route, splice and finish, in one stage
# whose stamp covers the base and every script. It writes 8_final.odb and
# the final views, which the level's own finish rule must not rebuild.
$(FLOW_BUILD)/stamps/spare_eco.done: $(FLOW_BUILD)/stamps/spare_eco.sha
	@mkdir -p $(SPARE_ECO_REPORTS) $(FLOW_BUILD)/logs
	@rm -f $(SPARE_ECO_REPORTS)/7_eco_excluded.txt $(SPARE_ECO_REPORTS)/7_eco_kept_out.txt \
	  && touch $(SPARE_ECO_REPORTS)/7_eco_excluded.txt $(SPARE_ECO_REPORTS)/7_eco_kept_out.txt
	@for attempt in 1 2 3 4 5 6 7 8; do \
	  echo "$(SPARE_ECO): map onto the spares, attempt $$attempt"; \
	  python3 flow/eco/floor_status.py --netlist $(SPARE_ECO_IN)/final.v --def $(SPARE_ECO_IN)/final.def \
	    --liberty $(SPARE_ECO_LIB) --exclude $(SPARE_ECO_REPORTS)/7_eco_excluded.txt \
	    --edits $(SPARE_ECO_REPORTS)/7_eco_edits.tcl --report $(SPARE_ECO_REPORTS)/7_eco_map.txt \
	    > $(FLOW_BUILD)/logs/7_eco_map.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/logs/7_eco_map.log; exit 1; }; \
	  echo "$(LEVEL): 7_eco_spares"; \
	  $(call layout,flow/common/eco_spares.tcl,$(FLOW_BUILD)/logs/7_eco_spares.log,ECO_START=$(SPARE_ECO_IN)/8_final.odb \
	    ECO_EDITS=$(SPARE_ECO_REPORTS)/7_eco_edits.tcl) || { tail -n 25 $(FLOW_BUILD)/logs/7_eco_spares.log; exit 1; }; \
	  echo "$(LEVEL): 7_eco_held_route"; \
	  if $(call layout,flow/common/eco_held_route.tcl,$(FLOW_BUILD)/logs/7_eco_held_route.log,ECO_START_DEF=$(SPARE_ECO_IN)/final.def \
	    ECO_KEPT_OUT=$(SPARE_ECO_REPORTS)/7_eco_kept_out.txt); then break; fi; \
	  shut=$$(grep -o 'No access point for [^ ]*' $(FLOW_BUILD)/logs/7_eco_held_route.log | sed 's/.* //' | sed 's/\\//g'); \
	  if [ $$attempt = 8 ] || [ -z "$$shut" ]; then \
	    tail -n 25 $(FLOW_BUILD)/logs/7_eco_held_route.log; exit 1; fi; \
	  for pin in $$shut; do \
	    case $$pin in \
	      spare_*) echo "$(SPARE_ECO): the held wiring shuts in $$pin, whose spare is left out"; \
	               echo "$${pin%%/*}" >> $(SPARE_ECO_REPORTS)/7_eco_excluded.txt ;; \
	      *)       echo "$(SPARE_ECO): the old wiring shuts in $$pin, which no branch starts from"; \
	               echo "$$pin" >> $(SPARE_ECO_REPORTS)/7_eco_kept_out.txt ;; \
	    esac; \
	  done; \
	done
	@python3 flow/eco/splice_def.py --patched $(FLOW_BUILD)/7_eco_patched.def \
	  --scratch $(FLOW_BUILD)/7_eco_scratch.def --classes $(SPARE_ECO_REPORTS)/7_eco_route_classes.txt \
	  --out $(FLOW_BUILD)/7_eco_spliced.def > $(FLOW_BUILD)/logs/7_eco_splice.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/logs/7_eco_splice.log; exit 1; }
	$(call stage,eco_spares_finish,8_eco_finish,$(CORNER_LIBS))
	@touch $@
endif
