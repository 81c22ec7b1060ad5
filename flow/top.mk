# ----------------------------------------------------------------------------
# top.mk : top floorplan and placement
# ----------------------------------------------------------------------------

TOP_PD        := $(BUILD)/idr_top
TOP_FLOW_LIB  := $(filter-out flow/lib/picture.tcl,$(sort $(wildcard flow/lib/*.tcl)))
TOP_THREADS   := 4

# The flow is timed in functional mode, with scan_en held low. The mode-less
# SDC gives scan_en a budget of 60% of the period, which the shift mode's
# 5 ns never asks for. Hold on the shift paths is still checked at the SI pins.
TOP_FLOW_SDC  := constraints/idr_top_func.sdc
TOP_SHIFT_SDC := constraints/idr_top_shift.sdc
TOP_SDC_FILES := $(TOP_SDC) $(SIGNOFF_HOME)/sdc.tcl

# Tile abstract and timing models from the tile's own run
TOP_TILE_LEF    ?= $(TILE_PD)/views/idr_tile.lef
TOP_TILE_LIB_SS ?= $(TILE_PD)/views/idr_tile_ss.lib
TOP_TILE_LIB_FF ?= $(TILE_PD)/views/idr_tile_ff.lib
TOP_TILE_LIB_TT ?= $(TILE_PD)/views/idr_tile_tt.lib
TOP_TILE_GDS    ?= $(TILE_PD)/views/idr_tile.gds
TOP_TILE_VIEWS  := $(TOP_TILE_LEF) $(TOP_TILE_LIB_SS) $(TOP_TILE_LIB_FF) $(TOP_TILE_LIB_TT)

TOP_SETTINGS  := threads=$(TOP_THREADS) sdc=$(TOP_FLOW_SDC) shift=$(TOP_SHIFT_SDC)
# The stamps take the settings as text, so that other edits of this file
# rerun nothing.
TOP_COMMON    := flow/idr_top/setup.tcl $(TOP_FLOW_LIB) \
  $(TOP_SDC_FILES) $(TOP_TILE_VIEWS) $(SRAM_LIB) $(SRAM_LEF) tools/tools.mk

TOP_ENV = FLOW_HOME=$(FLOW_HOME) TOP_BUILD=$(TOP_PD) TOP_NETLIST=$(TOP_NETLIST) TOP_FINAL_STAGE=$(TOP_FINAL_STAGE) \
  TOP_SDC=$(TOP_FLOW_SDC) TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) TOP_THREADS=$(TOP_THREADS) TOP_TILE_LEF=$(TOP_TILE_LEF) \
  TOP_TILE_LIB_SS=$(TOP_TILE_LIB_SS) TOP_TILE_LIB_FF=$(TOP_TILE_LIB_FF) TOP_TILE_LIB_TT=$(TOP_TILE_LIB_TT)

# $(call top_run,SCRIPT,LOG,VARIABLES)
define top_run
@mkdir -p $(@D)
@$(TOP_ENV) $(3) $(PNR) -exit flow/idr_top/$(1).tcl > $(2) 2>&1 \
  || { grep -v '^read ' $(2) | tail -20; exit 1; }
endef

# ============================================================================
# Stages
# ============================================================================

# Each stage starts from the previous stage's database and reruns only when
# the content of its inputs changes.
$(TOP_PD)/floorplan/inputs.sha1: $(TOP_NETLIST) $(TOP_TILE_VIEWS) FORCE
	$(call stamp,$(TOP_NETLIST) flow/idr_top/floorplan.tcl flow/idr_top/pdn.tcl \
	  $(TOP_COMMON) $(KIT_LIBS_SS) $(KIT_LIBS_FF) $(KIT_TECH_LEF) $(KIT_CELL_LEFS),$(TOP_SETTINGS))

$(TOP_PD)/floorplan/idr_top.odb: $(TOP_PD)/floorplan/inputs.sha1
	$(call top_run,floorplan,$(@D)/floorplan.log)
	@cat $(@D)/idr_top.summary $(@D)/idr_top.macros.rpt

$(TOP_PD)/place/inputs.sha1: $(TOP_PD)/floorplan/idr_top.odb FORCE
	$(call stamp,$< flow/idr_top/place.tcl $(TOP_COMMON),$(TOP_SETTINGS))

$(TOP_PD)/place/idr_top.odb: $(TOP_PD)/place/inputs.sha1
	$(call top_run,place,$(@D)/place.log)
	@cat $(@D)/idr_top.summary $(@D)/idr_top.chains.rpt
	@head -6 $(@D)/idr_top.groups.rpt
	@grep -h 'GRT-9010\|GRT-9011' $(@D)/place.log | tail -2

$(TOP_PD)/cts/inputs.sha1: $(TOP_PD)/place/idr_top.odb FORCE
	$(call stamp,$< flow/idr_top/cts.tcl $(TOP_COMMON),$(TOP_SETTINGS))

$(TOP_PD)/cts/idr_top.odb: $(TOP_PD)/cts/inputs.sha1
	$(call top_run,cts,$(@D)/cts.log)
	@cat $(@D)/idr_top.summary $(@D)/idr_top.clock.rpt | grep -v '^  [^ ]*/clk '

$(TOP_PD)/route/inputs.sha1: $(TOP_PD)/cts/idr_top.odb FORCE
	$(call stamp,$< flow/idr_top/route.tcl $(TOP_COMMON),$(TOP_SETTINGS))

$(TOP_PD)/route/idr_top.odb: $(TOP_PD)/route/inputs.sha1
	$(call top_run,route,$(@D)/route.log)
	@cat $(@D)/idr_top.summary
	@grep -h 'GRT-9010\|GRT-9011\|overflow' $(@D)/route.log | tail -3

# The ECO stage takes the last repairs on the routed top, and may change
# nothing. Its database is the final one. Hold is repaired at FF and setup
# at SS, each corner in a session of its own, and FF is timed again last.
$(TOP_PD)/eco/inputs.sha1: $(TOP_PD)/route/idr_top.odb FORCE
	$(call stamp,$< flow/idr_top/eco.tcl $(TOP_COMMON),$(TOP_SETTINGS))

$(TOP_PD)/eco/idr_top.odb: $(TOP_PD)/eco/inputs.sha1
	@rm -f $(@D)/idr_top.summary
	$(call top_run,eco,$(@D)/eco_hold.log,TOP_ECO_STEP=hold)
	$(call top_run,eco,$(@D)/eco_setup.log,TOP_ECO_STEP=setup)
	$(call top_run,eco,$(@D)/eco_check.log,TOP_ECO_STEP=check)
	@cat $(@D)/idr_top.summary

TOP_FINAL_STAGE := eco
TOP_FINAL       := $(TOP_PD)/$(TOP_FINAL_STAGE)

# ============================================================================
# Layout stream
# ============================================================================

# The final DEF with the kit's cell layouts and the tile's own GDS, by
# KLayout. The SRAM model has no layout and stays a black box.
KLAYOUT      ?= klayout
TOP_KIT_LYT  := $(KIT_DIR)/KLayout/asap7.lyt
TOP_KIT_GDS  := $(foreach flavor,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
TOP_GDS      := $(TOP_PD)/final/idr_top.gds

$(TOP_PD)/final/inputs.sha1: $(TOP_FINAL)/idr_top.odb $(TOP_TILE_GDS) FORCE
	$(call stamp,$(TOP_FINAL)/idr_top.def $(TOP_TILE_GDS) $(TOP_TILE_LEF) flow/lib/gds.py \
	  $(TOP_KIT_GDS) $(TOP_KIT_LYT),black_boxes=fakeram_256x64)

$(TOP_GDS): $(TOP_PD)/final/inputs.sha1
	@mkdir -p $(@D)
	@$(KLAYOUT) -zz -r flow/lib/gds.py -rd design=idr_top -rd def_file=$(TOP_FINAL)/idr_top.def \
	  -rd out_file=$@ -rd technology_file=$(TOP_KIT_LYT) -rd black_boxes='fakeram_256x64' \
	  -rd lef_files="$(abspath $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(SRAM_LEF) $(TOP_TILE_LEF))" \
	  -rd cell_gds_files="$(TOP_KIT_GDS)" -rd block_gds_files="$(TOP_TILE_GDS)" \
	  > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(@D)/gds.log

# ============================================================================
# Hand-off views
# ============================================================================

# The abstract, netlist and functional SDC in one session, the shift SDC in
# another, and for each corner a timing model with its parasitics, each
# corner in a session of its own. The shift models at SS and FF read the
# parasitics of their corner and the tile's shift models.
TOP_VIEW_CORNERS     := ss ff tt
TOP_SHIFT_CORNERS    := ss ff
TOP_SHIFT_LIBS       := $(foreach corner,$(TOP_SHIFT_CORNERS),$(TOP_PD)/views/idr_top_shift_$(corner).lib)
TOP_TILE_SHIFT_LIB_SS ?= $(TILE_PD)/views/idr_tile_shift_ss.lib
TOP_TILE_SHIFT_LIB_FF ?= $(TILE_PD)/views/idr_tile_shift_ff.lib
TOP_VIEWS := $(TOP_PD)/views/idr_top.lef $(TOP_PD)/views/idr_top.v \
  $(TOP_PD)/views/idr_top_func.sdc $(TOP_PD)/views/idr_top_shift.sdc \
  $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_PD)/views/idr_top_$(corner).lib $(TOP_PD)/views/idr_top_$(corner).spef) \
  $(TOP_SHIFT_LIBS)

$(TOP_PD)/views/inputs.sha1: $(TOP_FINAL)/idr_top.odb FORCE
	$(call stamp,$< flow/idr_top/views.tcl $(TOP_COMMON),$(TOP_SETTINGS) final=$(TOP_FINAL_STAGE))

$(TOP_PD)/views/idr_top.lef $(TOP_PD)/views/idr_top.v $(TOP_PD)/views/idr_top_func.sdc &: $(TOP_PD)/views/inputs.sha1
	$(call top_run,views,$(@D)/lef.log,TOP_VIEW=lef)

$(TOP_PD)/views/idr_top_shift.sdc: $(TOP_PD)/views/inputs.sha1
	$(call top_run,views,$(@D)/shift.log,TOP_VIEW=shift)

$(TOP_PD)/views/idr_top_%.lib $(TOP_PD)/views/idr_top_%.spef &: $(TOP_PD)/views/inputs.sha1
	$(call top_run,views,$(@D)/$*.log,TOP_VIEW=$*)

$(TOP_SHIFT_LIBS): $(TOP_PD)/views/idr_top_shift_%.lib: $(TOP_PD)/views/idr_top_%.spef $(TOP_SHIFT_SDC) \
  $(TOP_TILE_SHIFT_LIB_SS) $(TOP_TILE_SHIFT_LIB_FF)
	$(call top_run,views,$(@D)/shift_$*.log,TOP_VIEW=shift_$* \
	  TOP_TILE_LIB_SS=$(TOP_TILE_SHIFT_LIB_SS) TOP_TILE_LIB_FF=$(TOP_TILE_SHIFT_LIB_FF))

# ============================================================================
# Picture
# ============================================================================

# OpenROAD draws the placed top from its DEF, since it cannot read the
# router's database.
$(TOP_PD)/place/idr_top.png: $(TOP_PD)/place/idr_top.odb flow/idr_top/picture.tcl
	@test -n "$(OPENROAD)" || { echo "top.mk: tools/tools.mk defines no OPENROAD command" >&2; exit 1; }
	@FLOW_HOME=$(FLOW_HOME) TOP_TILE_LEF=$(TOP_TILE_LEF) PICTURE_DEF=$(@D)/idr_top.def PICTURE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/idr_top/picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -20 $(@D)/picture.log; exit 1; }

# The routed top, drawn from the final DEF, about 700 pixels tall
$(TOP_PD)/views/idr_top.png: $(TOP_FINAL)/idr_top.odb flow/idr_top/picture.tcl
	@test -n "$(OPENROAD)" || { echo "top.mk: tools/tools.mk defines no OPENROAD command" >&2; exit 1; }
	@mkdir -p $(@D)
	@FLOW_HOME=$(FLOW_HOME) TOP_TILE_LEF=$(TOP_TILE_LEF) PICTURE_DEF=$(TOP_FINAL)/idr_top.def PICTURE_PNG=$@ \
	  PICTURE_HEIGHT=700 QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/idr_top/picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -20 $(@D)/picture.log; exit 1; }

# ============================================================================
# Targets
# ============================================================================

.PHONY: top-floorplan top-place top-cts top-route top-eco top-gds top-views
top-floorplan: $(TOP_PD)/floorplan/idr_top.odb
top-place:     $(TOP_PD)/place/idr_top.odb $(TOP_PD)/place/idr_top.png
top-cts:       $(TOP_PD)/cts/idr_top.odb
top-route:     $(TOP_PD)/route/idr_top.odb
top-eco:       $(TOP_PD)/eco/idr_top.odb
top-gds:       $(TOP_GDS)
top-views:     $(TOP_VIEWS) $(TOP_PD)/views/idr_top.png
