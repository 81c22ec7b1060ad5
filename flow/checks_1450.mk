# ----------------------------------------------------------------------------
# checks_1450.mk : project checks on the 1.45 GHz grade
# ----------------------------------------------------------------------------

# The checks start make again on release 1.2's own targets, with the grade's
# files and limits as command-line variables, so that release 1.2's settings
# and results stay as they are. Note that make also exports those variables
# to the scripts, which is how the slack gate and the reset check receive
# theirs.

CHECKS_1450_DIR      ?= $(BUILD)/checks_1450
VIEWS_1450_OUT       ?= $(BUILD)/views_checks_1450
SCAN_1450_DIR        ?= $(BUILD)/scan_sim_1450
RESET_1450_DIR       ?= $(BUILD)/reset_check_1450
EQUIV_1450_TILE_DIR  ?= $(TILE_1450_PD)/equiv
EQUIV_1450_TOP_DIR   ?= $(TOP_1450_PD)/equiv
SIGNOFF_1450_DIR     ?= $(BUILD)/signoff

CHECKS_1450_FLAGS    := --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# ============================================================================
# Grade
# ============================================================================

# Stage fill limit, 70% of 689.7 ps
STAGE_FILL_1450_PS   := 482.8
LEVEL_1450_SUFFIX    := _1450

TILE_1450_PLACED_DEF := $(TILE_1450_PD)/place/idr_tile.def
TOP_1450_PLACED_DEF  := $(TOP_1450_PD)/place/idr_top.def
TILE_1450_FINAL_DEF  := $(TILE_1450_FINAL)/idr_tile.def
TOP_1450_FINAL_DEF   := $(TOP_1450_FINAL)/idr_top.def
TILE_1450_FINAL_V    := $(TILE_1450_FINAL)/idr_tile.v
TOP_1450_FINAL_V     := $(TOP_1450_FINAL)/idr_top.v
TILE_1450_VIEWS_DIR  := $(TILE_1450_PD)/views
TOP_1450_VIEWS_DIR   := $(TOP_1450_PD)/views

# ============================================================================
# Project checks
# ============================================================================

# Floorplan, stage fill and clone fan-out read the placed layouts, as in
# release 1.2. The SLVT share counts the final netlists and DEFs of both
# levels, and the two netlists together as the flat block.
CHECKS_1450_SETTINGS = CHECK_DIR=$(CHECKS_1450_DIR) \
  CHECK_TILE_DEF=$(TILE_1450_PLACED_DEF) CHECK_TOP_DEF=$(TOP_1450_PLACED_DEF) \
  CHECK_TILE_LEF=$(TILE_1450_VIEWS_DIR)/idr_tile.lef CHECK_TILE_PLACED=$(TILE_1450_PD)/place/idr_tile.v \
  CHECK_TILE_FLOW="$(wildcard flow/idr_tile_1450/*.tcl flow/tile_1450.mk)" \
  CHECK_TOP_FLOW="$(wildcard flow/idr_top_1450/*.tcl flow/top_1450.mk)" \
  CHECK_TILE_SDC=$(TILE_1450_FLOW_SDC) CHECK_STAGE_FILL_LIMIT=$(STAGE_FILL_1450_PS) \
  CHECK_RTL=$(ECO_SRC)/rtl \
  CHECK_SLVT_FILES="$(TILE_1450_FINAL_V) $(TILE_1450_FINAL_DEF) $(TOP_1450_FINAL_V) $(TOP_1450_FINAL_DEF)" \
  CHECK_SLVT_FLAT="$(TOP_1450_FINAL_V) $(TILE_1450_FINAL_V)" \
  CHECK_FLAT_TOP_NETLIST=$(TOP_1450_VIEWS_DIR)/idr_top.v CHECK_FLAT_TILE_NETLIST=$(TILE_1450_VIEWS_DIR)/idr_tile.v \
  CHECK_FLAT_TOP_SPEF=$(TOP_1450_VIEWS_DIR)/idr_top_%.spef CHECK_FLAT_TILE_SPEF=$(TILE_1450_VIEWS_DIR)/idr_tile_%.spef \
  CHECK_FLAT_MODES="func $(TOP_1450_FLOW_SDC) shift $(TOP_1450_SHIFT_SDC)" \
  CHECK_SIGNOFF_DIR=$(SIGNOFF_1450_DIR) CHECK_IR_LEVELS="idr_tile_1450 idr_top_1450" \
  BUMP_DEF=$(TOP_1450_PD)/floorplan/idr_top.def BUMP_TOML=signoff/idr_top_1450.toml \
  CHECK_ARC_NETLISTS="$(TILE_1450_FINAL_V) $(TOP_1450_FINAL_V)" \
  CHECK_TILE_ROUTED=$(TILE_1450_FINAL_DEF) CHECK_TOP_ROUTED=$(TOP_1450_FINAL_DEF) \
  CHECK_LEVEL_SUFFIX=$(LEVEL_1450_SUFFIX)

.PHONY: checks-1450 check-route-1450
checks-1450:
	@$(MAKE) $(CHECKS_1450_FLAGS) checks $(CHECKS_1450_SETTINGS)

check-route-1450:
	@$(MAKE) $(CHECKS_1450_FLAGS) check-route $(CHECKS_1450_SETTINGS)

# One check on the grade, such as make check-ir-sum-1450
check-%-1450:
	@$(MAKE) $(CHECKS_1450_FLAGS) check-$* $(CHECKS_1450_SETTINGS)

# ============================================================================
# Flow slack
# ============================================================================

# The summaries are named after the module, so the suffix keeps release
# 1.2's pending rows from excusing the grade.
SUMMARIES_1450 = $(foreach stage,place cts route eco,$(TILE_1450_PD)/$(stage)/idr_tile.summary \
  $(TOP_1450_PD)/$(stage)/idr_top.summary)

.PHONY: slack-gate-1450
slack-gate-1450:
	@$(MAKE) $(CHECKS_1450_FLAGS) slack-gate FLOW_SUMMARIES="$(SUMMARIES_1450)" \
	  CHECK_LEVEL_SUFFIX=$(LEVEL_1450_SUFFIX)

# ============================================================================
# Views and power
# ============================================================================

# The SDC copies that the grade's models were written from
VIEWS_1450_SETTINGS = VIEWS_OUT=$(VIEWS_1450_OUT) \
  VIEWS_TILE_DIR=$(TILE_1450_VIEWS_DIR) VIEWS_TOP_DIR=$(TOP_1450_VIEWS_DIR) \
  VIEWS_TILE_DEF=$(TILE_1450_FINAL_DEF) VIEWS_TOP_DEF=$(TOP_1450_FINAL_DEF) \
  VIEWS_TILE_FLOORPLAN=$(TILE_1450_PD)/floorplan/idr_tile.def VIEWS_TOP_FLOORPLAN=$(TOP_1450_PD)/floorplan/idr_top.def \
  VIEWS_TILE_SDC=$(TILE_1450_VIEWS_DIR)/sdc_%/$(notdir $(TILE_1450_VIEW_SDC)) \
  VIEWS_TOP_SDC=$(TOP_1450_VIEWS_DIR)/sdc_%/$(notdir $(TOP_1450_FLOW_SDC)) \
  VIEWS_TILE_SHIFT_SDC=$(TILE_1450_VIEWS_DIR)/sdc_shift_%/$(notdir $(TILE_1450_SHIFT_SDC)) \
  VIEWS_TOP_SHIFT_SDC=$(TOP_1450_VIEWS_DIR)/sdc_shift_%/$(notdir $(TOP_1450_SHIFT_SDC)) \
  POWER_SDC=$(TOP_1450_FLOW_SDC)

# TT unless POWER_CORNERS is given to make, since views.mk's own default
# holds all three corners
POWER_1450_CORNERS   = $(if $(filter command line,$(origin POWER_CORNERS)),$(POWER_CORNERS),tt)
POWER_1450_ACTIVITY  = POWER_TOP_ACTIVITY=$(SIGNOFF_1450_DIR)/idr_top_1450/activity/activity.tcl \
  POWER_TILE_ACTIVITY=$(SIGNOFF_1450_DIR)/idr_tile_1450/activity/activity.tcl

# The sign-off command's runs clock at the period in whole picoseconds, which
# is 740 ps for release 1.2 and would be 690 ps for the grade. The idle bench
# refuses 690 ps, because its window starts a quarter period before an edge
# and so needs a period divisible by 4 ps. The idle run therefore clocks at
# 688 ps, the nearest such period to 689.7 ps, and the grade's idle power
# reads about 0.25% high.
IDLE_1450_PERIOD_PS := 688

.PHONY: views-checks-1450 views-power-1450 views-power-idle-1450
views-checks-1450:
	@$(MAKE) $(CHECKS_1450_FLAGS) views-checks $(VIEWS_1450_SETTINGS)

views-power-1450:
	@$(MAKE) $(CHECKS_1450_FLAGS) views-power $(VIEWS_1450_SETTINGS) \
	  POWER_CORNERS="$(POWER_1450_CORNERS)" $(POWER_1450_ACTIVITY)

views-power-idle-1450:
	@$(MAKE) $(CHECKS_1450_FLAGS) views-power-idle $(VIEWS_1450_SETTINGS) IDLE_PERIOD_PS=$(IDLE_1450_PERIOD_PS)

# ============================================================================
# Scan shift and reset
# ============================================================================

# Shift period in ns from the grade's clock constraints
SCAN_1450_PERIOD_NS := $(shell awk '/dict get/ { for (i = 1; i < NF; i++) if ($$i == "shift") print $$(i + 1) / 1000 }' \
  constraints/idr_clock_1450.sdc)

.PHONY: scan-sim-1450 reset-check-1450
scan-sim-1450:
	@$(MAKE) $(CHECKS_1450_FLAGS) scan-sim SCAN_SIM_DIR=$(SCAN_1450_DIR) \
	  SCAN_TILE_NETLIST=$(TILE_1450_FINAL_V) SCAN_TOP_NETLIST=$(TOP_1450_FINAL_V) \
	  SCAN_TILE_REPORT=$(TILE_1450_PD)/cts/idr_tile.chains.rpt SCAN_TOP_REPORT=$(TOP_1450_PD)/cts/idr_top.chains.rpt \
	  SCAN_PERIOD_NS=$(SCAN_1450_PERIOD_NS)

# The grade has release 1.2's patched RTL, so only the output folder moves.
reset-check-1450:
	@$(MAKE) $(CHECKS_1450_FLAGS) reset-check RESET_RTL=$(ECO_SRC)/rtl RESET_BUILD=$(abspath $(RESET_1450_DIR))

# ============================================================================
# Equivalence
# ============================================================================

# Release 1.2's rules give the checker release 1.2's synthesis stages as
# hints, so the grade has rules of its own that name the grade's stages.
# The netlists are read, never made here.
EQUIV_1450_TILE_NETLIST ?= $(TILE_1450_FINAL_V)
EQUIV_1450_TILE_STAGES  := $(TILE_1450_PD)/synth/stages
EQUIV_1450_TILE_RUN     := $(EQUIV_1450_TILE_DIR)/$(notdir $(patsubst %/,%,$(dir $(EQUIV_1450_TILE_NETLIST))))

$(EQUIV_1450_TILE_RUN).sha1: $(EQUIV_1450_TILE_NETLIST) FORCE
	$(call stamp,$(EQUIV_1450_TILE_NETLIST) $(TILE_RTL) $(EQUIV_1450_TILE_STAGES)/ladder.txt \
	  tools/equiv_job.tcl tools/tools.mk $(KIT_LIBS_SS),$(SYNTH_VERSION) $(EQUIV_VERSION))

$(EQUIV_1450_TILE_RUN).pass: $(EQUIV_1450_TILE_RUN).sha1
	@rm -f $@
	$(call equivalence,idr_tile,$(EQUIV_1450_TILE_RUN),$(EQUIV_1450_TILE_NETLIST),$(TILE_RTL),,$(EQUIV_1450_TILE_STAGES),scan_en 0,scan_out)
	@cp $< $@

# The top against the patched RTL with the tiles and SRAMs as black boxes
EQUIV_1450_TOP_NETLIST  ?= $(TOP_1450_FINAL_V)
EQUIV_1450_TOP_STAGES   := $(TOP_1450_PD)/synth/stages
EQUIV_1450_TOP_RTL      := $(ECO_TOP_RTL) model/fakeram_256x64.sv
EQUIV_1450_TOP_RUN      := $(EQUIV_1450_TOP_DIR)/$(notdir $(patsubst %/,%,$(dir $(EQUIV_1450_TOP_NETLIST))))

$(EQUIV_1450_TOP_RUN).sha1: $(EQUIV_1450_TOP_NETLIST) $(ECO_SRC)/patched FORCE
	$(call stamp,$(EQUIV_1450_TOP_NETLIST) $(EQUIV_1450_TOP_RTL) $(EQUIV_1450_TOP_STAGES)/ladder.txt \
	  tools/equiv_job.tcl tools/tools.mk $(KIT_LIBS_SS),$(SYNTH_VERSION) $(EQUIV_VERSION))

$(EQUIV_1450_TOP_RUN).pass: $(EQUIV_1450_TOP_RUN).sha1
	@rm -f $@
	$(call equivalence,idr_top,$(EQUIV_1450_TOP_RUN),$(EQUIV_1450_TOP_NETLIST),$(EQUIV_1450_TOP_RTL),,$(EQUIV_1450_TOP_STAGES),scan_en 0,scan_out,$(TOP_BLACK_BOXES))
	@cp $< $@

# Both levels run even when the tile fails.
.PHONY: equiv-1450 equiv-1450-tile equiv-1450-top
equiv-1450-tile: $(EQUIV_1450_TILE_RUN).pass
equiv-1450-top: $(EQUIV_1450_TOP_RUN).pass

equiv-1450:
	@status=0; \
	$(MAKE) $(CHECKS_1450_FLAGS) equiv-1450-tile || status=1; \
	$(MAKE) $(CHECKS_1450_FLAGS) equiv-1450-top || status=1; \
	exit $$status
