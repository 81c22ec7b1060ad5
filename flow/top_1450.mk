# ----------------------------------------------------------------------------
# top_1450.mk : top level of the 1.45 GHz grade
# ----------------------------------------------------------------------------

TOP_1450_PD        := $(BUILD)/idr_top_1450
TOP_1450_FLOW_LIB  := $(filter-out flow/lib/picture.tcl,$(sort $(wildcard flow/lib/*.tcl)))
TOP_1450_THREADS   := 4

# The grade's top is release 1.2's function, the patched RTL copy that
# make builds for release 1.2, synthesized at 689.7 ps with the grade's tile
# as a black box and laid out from the start in the same outline.
TOP_1450_SDC      := constraints/idr_clock_1450.sdc constraints/idr_top_1450.sdc constraints/idr_top_1450_func.sdc
TOP_1450_NETLIST  := $(TOP_1450_PD)/synth/idr_top.v

# The flow is timed in functional mode, with scan_en held low. The mode-less
# SDC gives scan_en a budget of 60% of the period, which the shift mode's
# 5 ns never asks for. Hold on the shift paths is still checked at the SI pins.
TOP_1450_FLOW_SDC  := constraints/idr_top_1450_func.sdc
TOP_1450_SHIFT_SDC := constraints/idr_top_1450_shift.sdc
TOP_1450_SDC_FILES := $(TOP_1450_SDC) $(SIGNOFF_HOME)/sdc.tcl

# Tile abstract and timing models from the tile's own run
TOP_1450_TILE_LEF    ?= $(TILE_1450_PD)/views/idr_tile.lef
TOP_1450_TILE_LIB_SS ?= $(TILE_1450_PD)/views/idr_tile_ss.lib
TOP_1450_TILE_LIB_FF ?= $(TILE_1450_PD)/views/idr_tile_ff.lib
TOP_1450_TILE_LIB_TT ?= $(TILE_1450_PD)/views/idr_tile_tt.lib
TOP_1450_TILE_GDS    ?= $(TILE_1450_PD)/views/idr_tile.gds
TOP_1450_TILE_VIEWS  := $(TOP_1450_TILE_LEF) $(TOP_1450_TILE_LIB_SS) $(TOP_1450_TILE_LIB_FF) $(TOP_1450_TILE_LIB_TT)

TOP_1450_SETTINGS  := threads=$(TOP_1450_THREADS) sdc=$(TOP_1450_FLOW_SDC) shift=$(TOP_1450_SHIFT_SDC)
# The stamps take the settings as text, so that other edits of this file
# rerun nothing.
TOP_1450_COMMON    := flow/idr_top_1450/setup.tcl $(TOP_1450_FLOW_LIB) \
  $(TOP_1450_SDC_FILES) $(TOP_1450_TILE_VIEWS) $(SRAM_LIB) $(SRAM_LEF) tools/tools.mk

TOP_1450_ENV = FLOW_HOME=$(FLOW_HOME) TOP_BUILD=$(TOP_1450_PD) TOP_NETLIST=$(TOP_1450_NETLIST) TOP_FINAL_STAGE=$(TOP_1450_FINAL_STAGE) \
  TOP_SDC=$(TOP_1450_FLOW_SDC) TOP_SHIFT_SDC=$(TOP_1450_SHIFT_SDC) TOP_THREADS=$(TOP_1450_THREADS) TOP_TILE_LEF=$(TOP_1450_TILE_LEF) \
  TOP_TILE_LIB_SS=$(TOP_1450_TILE_LIB_SS) TOP_TILE_LIB_FF=$(TOP_1450_TILE_LIB_FF) TOP_TILE_LIB_TT=$(TOP_1450_TILE_LIB_TT)

# $(call top_run_1450,SCRIPT,LOG,VARIABLES)
define top_run_1450
@mkdir -p $(@D)
@$(TOP_1450_ENV) $(3) $(PNR) -exit flow/idr_top_1450/$(1).tcl > $(2) 2>&1 \
  || { grep -v '^read ' $(2) | tail -20; exit 1; }
endef

# ============================================================================
# Synthesis
# ============================================================================

TOP_1450_SYNTH_INPUTS := $(ECO_TOP_RTL) $(TOP_1450_SDC) tools/synth.tcl tools/tools.mk \
  $(SIGNOFF_HOME)/sdc.tcl $(KIT_LIBS_SS) $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(SRAM_LIB) $(SRAM_LEF)

$(TOP_1450_PD)/synth/inputs.sha1: $(ECO_SRC)/patched FORCE
	$(call stamp,$(TOP_1450_SYNTH_INPUTS),$(SYNTH_VERSION) slvt_limit=$(SLVT_LIMIT))

$(TOP_1450_NETLIST): $(TOP_1450_PD)/synth/inputs.sha1
	$(call synthesize,idr_top,$(@D),$(TOP_1450_FLOW_SDC),$(ECO_TOP_RTL),,idr_tile,$(SRAM_LIB),$(SRAM_LEF))

# ============================================================================
# Stages
# ============================================================================

# Each stage starts from the previous stage's database and reruns only when
# the content of its inputs changes.
$(TOP_1450_PD)/floorplan/inputs.sha1: $(TOP_1450_NETLIST) $(TOP_1450_TILE_VIEWS) FORCE
	$(call stamp,$(TOP_1450_NETLIST) flow/idr_top_1450/floorplan.tcl flow/idr_top_1450/pdn.tcl \
	  $(TOP_1450_COMMON) $(KIT_LIBS_SS) $(KIT_LIBS_FF) $(KIT_TECH_LEF) $(KIT_CELL_LEFS),$(TOP_1450_SETTINGS))

$(TOP_1450_PD)/floorplan/idr_top.odb: $(TOP_1450_PD)/floorplan/inputs.sha1
	$(call top_run_1450,floorplan,$(@D)/floorplan.log)
	@cat $(@D)/idr_top.summary $(@D)/idr_top.macros.rpt

$(TOP_1450_PD)/place/inputs.sha1: $(TOP_1450_PD)/floorplan/idr_top.odb FORCE
	$(call stamp,$< flow/idr_top_1450/place.tcl $(TOP_1450_COMMON),$(TOP_1450_SETTINGS))

$(TOP_1450_PD)/place/idr_top.odb: $(TOP_1450_PD)/place/inputs.sha1
	$(call top_run_1450,place,$(@D)/place.log)
	@cat $(@D)/idr_top.summary $(@D)/idr_top.chains.rpt
	@head -6 $(@D)/idr_top.groups.rpt
	@grep -h 'GRT-9010\|GRT-9011' $(@D)/place.log | tail -2

$(TOP_1450_PD)/cts/inputs.sha1: $(TOP_1450_PD)/place/idr_top.odb FORCE
	$(call stamp,$< flow/idr_top_1450/cts.tcl $(TOP_1450_COMMON),$(TOP_1450_SETTINGS))

$(TOP_1450_PD)/cts/idr_top.odb: $(TOP_1450_PD)/cts/inputs.sha1
	$(call top_run_1450,cts,$(@D)/cts.log)
	@cat $(@D)/idr_top.summary $(@D)/idr_top.clock.rpt | grep -v '^  [^ ]*/clk '

$(TOP_1450_PD)/route/inputs.sha1: $(TOP_1450_PD)/cts/idr_top.odb FORCE
	$(call stamp,$< flow/idr_top_1450/route.tcl $(TOP_1450_COMMON),$(TOP_1450_SETTINGS))

$(TOP_1450_PD)/route/idr_top.odb: $(TOP_1450_PD)/route/inputs.sha1
	$(call top_run_1450,route,$(@D)/route.log)
	@cat $(@D)/idr_top.summary
	@grep -h 'GRT-9010\|GRT-9011\|overflow' $(@D)/route.log | tail -3

# The ECO stage takes the last repairs on the routed top, and may change
# nothing. Its database is the final one. Slew and load are repaired at SS,
# hold at FF and setup at SS, each corner in a session of its own, and FF is
# timed again last.
# Feeder words into the tiles with less setup than this here, in ps, get
# SLVT cells in the setup step, since flat timing reads them worse.
TOP_1450_FEEDER_MARGIN := 25

# Setup at SS that the ECO stage aims for, in ps, above 0 for flat timing
TOP_1450_SETUP_MARGIN  := 12

$(TOP_1450_PD)/eco/inputs.sha1: $(TOP_1450_PD)/route/idr_top.odb FORCE
	$(call stamp,$< flow/idr_top_1450/eco.tcl $(TOP_1450_COMMON),$(TOP_1450_SETTINGS) feeder=$(TOP_1450_FEEDER_MARGIN) setup=$(TOP_1450_SETUP_MARGIN))

$(TOP_1450_PD)/eco/idr_top.odb: $(TOP_1450_PD)/eco/inputs.sha1
	@rm -f $(@D)/idr_top.summary
	$(call top_run_1450,eco,$(@D)/eco_electrical.log,TOP_ECO_STEP=electrical)
	$(call top_run_1450,eco,$(@D)/eco_hold.log,TOP_ECO_STEP=hold)
	$(call top_run_1450,eco,$(@D)/eco_setup.log,TOP_ECO_STEP=setup TOP_FEEDER_MARGIN=$(TOP_1450_FEEDER_MARGIN) TOP_SETUP_MARGIN=$(TOP_1450_SETUP_MARGIN))
	$(call top_run_1450,eco,$(@D)/eco_check.log,TOP_ECO_STEP=check)
	@cat $(@D)/idr_top.summary

TOP_1450_FINAL_STAGE := eco
TOP_1450_FINAL       := $(TOP_1450_PD)/$(TOP_1450_FINAL_STAGE)

# ============================================================================
# Layout stream
# ============================================================================

# The final DEF with the kit's cell layouts and the tile's own GDS, by
# KLayout. The SRAM model has no layout and stays a black box.
KLAYOUT      ?= klayout
TOP_1450_KIT_LYT  := $(KIT_DIR)/KLayout/asap7.lyt
TOP_1450_KIT_GDS  := $(foreach flavor,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
TOP_1450_GDS      := $(TOP_1450_PD)/final/idr_top.gds

$(TOP_1450_PD)/final/inputs.sha1: $(TOP_1450_FINAL)/idr_top.odb $(TOP_1450_TILE_GDS) FORCE
	$(call stamp,$(TOP_1450_FINAL)/idr_top.def $(TOP_1450_TILE_GDS) $(TOP_1450_TILE_LEF) flow/lib/gds.py \
	  $(TOP_1450_KIT_GDS) $(TOP_1450_KIT_LYT),black_boxes=fakeram_256x64)

$(TOP_1450_GDS): $(TOP_1450_PD)/final/inputs.sha1
	@mkdir -p $(@D)
	@$(KLAYOUT) -zz -r flow/lib/gds.py -rd design=idr_top -rd def_file=$(TOP_1450_FINAL)/idr_top.def \
	  -rd out_file=$@ -rd technology_file=$(TOP_1450_KIT_LYT) -rd black_boxes='fakeram_256x64' \
	  -rd lef_files="$(abspath $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(SRAM_LEF) $(TOP_1450_TILE_LEF))" \
	  -rd cell_gds_files="$(TOP_1450_KIT_GDS)" -rd block_gds_files="$(TOP_1450_TILE_GDS)" \
	  > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(@D)/gds.log

# ============================================================================
# Hand-off views
# ============================================================================

# The abstract, netlist and functional SDC in one session, the shift SDC in
# another, and for each corner a timing model with its parasitics, each
# corner in a session of its own. The shift models at SS and FF read the
# parasitics of their corner and the tile's shift models.
TOP_1450_VIEW_CORNERS     := ss ff tt
TOP_1450_SHIFT_CORNERS    := ss ff
TOP_1450_SHIFT_LIBS       := $(foreach corner,$(TOP_1450_SHIFT_CORNERS),$(TOP_1450_PD)/views/idr_top_shift_$(corner).lib)
TOP_1450_TILE_SHIFT_LIB_SS ?= $(TILE_1450_PD)/views/idr_tile_shift_ss.lib
TOP_1450_TILE_SHIFT_LIB_FF ?= $(TILE_1450_PD)/views/idr_tile_shift_ff.lib
TOP_1450_VIEWS := $(TOP_1450_PD)/views/idr_top.lef $(TOP_1450_PD)/views/idr_top.v \
  $(TOP_1450_PD)/views/idr_top_func.sdc $(TOP_1450_PD)/views/idr_top_shift.sdc \
  $(foreach corner,$(TOP_1450_VIEW_CORNERS),$(TOP_1450_PD)/views/idr_top_$(corner).lib $(TOP_1450_PD)/views/idr_top_$(corner).spef) \
  $(TOP_1450_SHIFT_LIBS)

$(TOP_1450_PD)/views/inputs.sha1: $(TOP_1450_FINAL)/idr_top.odb FORCE
	$(call stamp,$< flow/idr_top_1450/views.tcl $(TOP_1450_COMMON),$(TOP_1450_SETTINGS) final=$(TOP_1450_FINAL_STAGE))

$(TOP_1450_PD)/views/idr_top.lef $(TOP_1450_PD)/views/idr_top.v $(TOP_1450_PD)/views/idr_top_func.sdc &: $(TOP_1450_PD)/views/inputs.sha1
	$(call top_run_1450,views,$(@D)/lef.log,TOP_VIEW=lef)

$(TOP_1450_PD)/views/idr_top_shift.sdc: $(TOP_1450_PD)/views/inputs.sha1
	$(call top_run_1450,views,$(@D)/shift.log,TOP_VIEW=shift)

$(TOP_1450_PD)/views/idr_top_%.lib $(TOP_1450_PD)/views/idr_top_%.spef &: $(TOP_1450_PD)/views/inputs.sha1
	$(call top_run_1450,views,$(@D)/$*.log,TOP_VIEW=$*)

$(TOP_1450_SHIFT_LIBS): $(TOP_1450_PD)/views/idr_top_shift_%.lib: $(TOP_1450_PD)/views/idr_top_%.spef $(TOP_1450_SHIFT_SDC) \
  $(TOP_1450_TILE_SHIFT_LIB_SS) $(TOP_1450_TILE_SHIFT_LIB_FF)
	$(call top_run_1450,views,$(@D)/shift_$*.log,TOP_VIEW=shift_$* \
	  TOP_TILE_LIB_SS=$(TOP_1450_TILE_SHIFT_LIB_SS) TOP_TILE_LIB_FF=$(TOP_1450_TILE_SHIFT_LIB_FF))

# ============================================================================
# Picture
# ============================================================================

# OpenROAD draws the placed top from its DEF, since it cannot read the
# router's database.
$(TOP_1450_PD)/place/idr_top.png: $(TOP_1450_PD)/place/idr_top.odb flow/idr_top_1450/picture.tcl
	@test -n "$(OPENROAD)" || { echo "top_1450.mk: tools/tools.mk defines no OPENROAD command" >&2; exit 1; }
	@FLOW_HOME=$(FLOW_HOME) TOP_TILE_LEF=$(TOP_1450_TILE_LEF) PICTURE_DEF=$(@D)/idr_top.def PICTURE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/idr_top_1450/picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -20 $(@D)/picture.log; exit 1; }

# The routed top, drawn from the final DEF, about 700 pixels tall
$(TOP_1450_PD)/views/idr_top.png: $(TOP_1450_FINAL)/idr_top.odb flow/idr_top_1450/picture.tcl
	@test -n "$(OPENROAD)" || { echo "top_1450.mk: tools/tools.mk defines no OPENROAD command" >&2; exit 1; }
	@mkdir -p $(@D)
	@FLOW_HOME=$(FLOW_HOME) TOP_TILE_LEF=$(TOP_1450_TILE_LEF) PICTURE_DEF=$(TOP_1450_FINAL)/idr_top.def PICTURE_PNG=$@ \
	  PICTURE_HEIGHT=700 QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/idr_top_1450/picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -20 $(@D)/picture.log; exit 1; }

# ============================================================================
# Targets
# ============================================================================

.PHONY: top-1450-synth top-1450-floorplan top-1450-place top-1450-cts top-1450-route top-1450-eco top-1450-gds top-1450-views
top-1450-synth:     $(TOP_1450_NETLIST)
top-1450-floorplan: $(TOP_1450_PD)/floorplan/idr_top.odb
top-1450-place:     $(TOP_1450_PD)/place/idr_top.odb $(TOP_1450_PD)/place/idr_top.png
top-1450-cts:       $(TOP_1450_PD)/cts/idr_top.odb
top-1450-route:     $(TOP_1450_PD)/route/idr_top.odb
top-1450-eco:       $(TOP_1450_PD)/eco/idr_top.odb
top-1450-gds:       $(TOP_1450_GDS)
top-1450-views:     $(TOP_1450_VIEWS) $(TOP_1450_PD)/views/idr_top.png
