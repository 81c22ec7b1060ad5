# ----------------------------------------------------------------------------
# period_trial.mk : final views timed at another period by group
# ----------------------------------------------------------------------------

# The final views timed at another period, setup at SS and hold at FF, path
# group by group. Only the func and free periods change, in a copy of the
# constraints.
TRIAL_PERIOD       ?= 689.7
TRIAL_DIR          ?= $(BUILD)/period_trial
TRIAL_TILE_VIEWS   ?= $(BUILD)/idr_tile/views
TRIAL_TOP_VIEWS    ?= $(BUILD)/idr_top_eco/views
TRIAL_SDC_DIR      := $(TRIAL_DIR)/constraints

$(TRIAL_SDC_DIR)/idr_clock.sdc: $(wildcard constraints/*.sdc)
	@mkdir -p $(@D)
	@cp $^ $(@D)/
	@sed -i -E 's/(func|free) [0-9]+(\.[0-9]+)?/\1 $(TRIAL_PERIOD)/g' $@
	@grep -q 'func $(TRIAL_PERIOD) .*free $(TRIAL_PERIOD)' $@ \
	  || { echo "period-trial: no period dictionary in $@"; rm -f $@; exit 1; }

# $(call trial_session,CHECK,CORNER,KIT_CORNER) with the level's settings
# from its target variables; % in a file name stands for the corner.
define trial_session
@TRIAL_TOP=$(TRIAL_LEVEL_TOP) TRIAL_CHECK=$(1) TRIAL_NETLISTS="$(TRIAL_LEVEL_NETLISTS)" \
  TRIAL_LIBS="$(call check_kit_libs,$(3)) $(CHECK_SRAM_LIB) $(subst %,$(2),$(TRIAL_LEVEL_MODELS))" \
  TRIAL_LEFS="$(CHECK_CELL_LEFS) $(CHECK_SRAM_LEF) $(TRIAL_LEVEL_LEFS)" \
  TRIAL_SPEF=$(subst %,$(2),$(TRIAL_LEVEL_SPEF)) TRIAL_BLOCK_SPEFS="$(subst %,$(2),$(TRIAL_LEVEL_BLOCKS))" \
  TRIAL_SDC=$(TRIAL_LEVEL_SDC) TRIAL_REPORT=$(TRIAL_DIR)/$(TRIAL_LEVEL)_$(1)_$(2).rpt TRIAL_THREADS=$(CHECK_THREADS) \
  $(CHECK_TIMER) -threads $(CHECK_THREADS) -no_init -no_splash -exit scripts/period_trial.tcl \
  > $(TRIAL_DIR)/$(TRIAL_LEVEL)_$(1)_$(2).log 2>&1 \
  || { tail -5 $(TRIAL_DIR)/$(TRIAL_LEVEL)_$(1)_$(2).log; exit 1; }
@grep -E '^(TRIAL|  )' $(TRIAL_DIR)/$(TRIAL_LEVEL)_$(1)_$(2).log
endef

period-trial-tile: TRIAL_LEVEL          = tile
period-trial-tile: TRIAL_LEVEL_TOP      = idr_tile
period-trial-tile: TRIAL_LEVEL_NETLISTS = $(TRIAL_TILE_VIEWS)/idr_tile.v
period-trial-tile: TRIAL_LEVEL_SPEF     = $(TRIAL_TILE_VIEWS)/idr_tile_%.spef
period-trial-tile: TRIAL_LEVEL_SDC      = $(TRIAL_SDC_DIR)/idr_tile_func.sdc

period-trial-top: TRIAL_LEVEL          = top
period-trial-top: TRIAL_LEVEL_TOP      = idr_top
period-trial-top: TRIAL_LEVEL_NETLISTS = $(TRIAL_TOP_VIEWS)/idr_top.v
period-trial-top: TRIAL_LEVEL_MODELS   = $(TRIAL_TILE_VIEWS)/idr_tile_%.lib
period-trial-top: TRIAL_LEVEL_LEFS     = $(TRIAL_TILE_VIEWS)/idr_tile.lef
period-trial-top: TRIAL_LEVEL_SPEF     = $(TRIAL_TOP_VIEWS)/idr_top_%.spef
period-trial-top: TRIAL_LEVEL_SDC      = $(TRIAL_SDC_DIR)/idr_top_func.sdc

# The tile is read as its netlist here, so its LEF must stay out.
period-trial-flat: TRIAL_LEVEL          = flat
period-trial-flat: TRIAL_LEVEL_TOP      = idr_top
period-trial-flat: TRIAL_LEVEL_NETLISTS = $(TRIAL_TILE_VIEWS)/idr_tile.v $(TRIAL_TOP_VIEWS)/idr_top.v
period-trial-flat: TRIAL_LEVEL_SPEF     = $(TRIAL_TOP_VIEWS)/idr_top_%.spef
period-trial-flat: TRIAL_LEVEL_BLOCKS   = $(foreach instance,$(CHECK_TILE_INSTANCES),$(instance) $(TRIAL_TILE_VIEWS)/idr_tile_%.spef)
period-trial-flat: TRIAL_LEVEL_SDC      = $(TRIAL_SDC_DIR)/idr_top_func.sdc

.PHONY: period-trial period-trial-tile period-trial-top period-trial-flat
period-trial-tile period-trial-top period-trial-flat: $(TRIAL_SDC_DIR)/idr_clock.sdc
	$(call trial_session,setup,ss,SS)
	$(call trial_session,hold,ff,FF)

period-trial: period-trial-tile period-trial-top period-trial-flat
