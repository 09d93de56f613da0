# ============================================================================
# mk/antenna.mk    Strict antenna check of each top's GDS
# ============================================================================

# The kit's antenna deck counts a diode, or a driver's diffusion, on a net
# at every layer once any metal joins it, and the router's check sees no
# metal or gate inside a block's abstract. A run-time copy of the deck
# counts a diffusion at a layer only where metal up to that layer joins it
# to the gate, and reads the whole GDS, with the partitions and SRAMs, so
# the nets across a block's edge count in full. Each top's check took 13 to
# 20 minutes on three or four threads; the copy of the deck lives in the
# build.
ANTENNA_KIT_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_DECK     := $(BUILD)/antenna/strict.drc
ANTENNA_THREADS  ?= 2
ANTENNA_JOBS     ?= 6
ANTENNA_LEVELS   := gomphrena_rbf gomphrena_rbf_gain_floor gomphrena_rbf_lanes4 \
                    gomphrena_rbf_floor_status gomphrena_rbf_deep gomphrena_rbf_low_power
ANTENNA_SUMMARY  := $(BUILD)/antenna/summary.txt

# The partition build that each top is laid over
antenna_block_gomphrena_rbf              := rbf_partition
antenna_block_gomphrena_rbf_gain_floor   := rbf_partition
antenna_block_gomphrena_rbf_lanes4       := rbf_partition_lanes4
antenna_block_gomphrena_rbf_floor_status := rbf_partition_lanes4
antenna_block_gomphrena_rbf_deep         := rbf_partition_deep
antenna_block_gomphrena_rbf_low_power    := rbf_partition_low_power

ANTENNA_LEFS      = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                    $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)

.PHONY: antenna-strict antenna-strict-all

# Each level's report, the six side by side, then the summary. A report keeps the faults that
# it found; a check that could not run leaves none. The target fails
# unless every level passes.
antenna-strict-all:
	@$(MAKE) --no-print-directory -k -j $(ANTENNA_JOBS) $(foreach level,$(ANTENNA_LEVELS),$(BUILD)/antenna/$(level)/antenna.txt); \
	status=$$?; mkdir -p $(dir $(ANTENNA_SUMMARY)); : > $(ANTENNA_SUMMARY); \
	for level in $(ANTENNA_LEVELS); do \
	  report=$(BUILD)/antenna/$$level/antenna.txt; \
	  if [ -f $$report ]; then verdict=$$(sed -n 's/^verdict: //p' $$report); \
	    nets=$$(sed -n 's/^gate shapes over a limit: .*, nets: //p' $$report); \
	  else verdict=FAIL; nets="no report"; fi; \
	  printf '%-30s %-5s nets over a limit: %s\n' $$level "$${verdict:-FAIL}" "$$nets" >> $(ANTENNA_SUMMARY); \
	  [ "$$verdict" = PASS ] || status=1; \
	done; cat $(ANTENNA_SUMMARY); exit $$status

antenna-strict: $(BUILD)/antenna/$(ANTENNA_LEVEL)/antenna.txt
	@grep -qx 'verdict: PASS' $<

# The copy changes three expressions and the deck's own folder. Each must
# be found once, or the copy is no longer the check that it claims to be.
$(ANTENNA_DECK): $(ANTENNA_KIT_DECK) mk/antenna.mk
	@mkdir -p $(@D)
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(dir $(ANTENNA_KIT_DECK))'|" $< > $@.next
	@for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' \
	    "script_dir = '$(dir $(ANTENNA_KIT_DECK))'"; do \
	  count=$$(grep -cF "$$pattern" $@.next); \
	  if [ "$$count" != 1 ]; then echo "antenna: '$$pattern' found $$count times in the deck copy"; rm $@.next; exit 1; fi; \
	done
	@mv $@.next $@

$(BUILD)/antenna/%/antenna.txt: $(BUILD)/%/final.gds $(BUILD)/%/final.def $(ANTENNA_DECK) flow/check/antenna_strict.py
	@test -n "$(antenna_block_$*)" || { echo "antenna: $* is not a top that the check knows"; exit 1; }
	@mkdir -p $(@D)
	@echo "$*: strict antenna check"
	@rm -f $(@D)/antenna.lyrdb
	@klayout -b -r $(ANTENNA_DECK) -rd input=$(BUILD)/$*/final.gds -rd topcell=gomphrena_rbf \
	  -rd report=$(abspath $(@D))/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) -rd log=$(abspath $(@D))/deck.log \
	  > $(@D)/run.log 2>&1 || { tail -n 20 $(@D)/run.log; exit 1; }
	@python3 flow/check/antenna_strict.py $(@D)/antenna.lyrdb --gds $(BUILD)/$*/final.gds \
	  --def $(BUILD)/$*/final.def --block-def $(BUILD)/$(antenna_block_$*)/final.def \
	  --lef $(ANTENNA_LEFS) $(BUILD)/$(antenna_block_$*)/rbf_partition.lef > $@.next; \
	  status=$$?; cat $@.next; [ $$status -le 1 ] || exit $$status; mv $@.next $@
