# ----------------------------------------------------------------------------
# tile.mk : tile floorplan, placement, routing and views
# ----------------------------------------------------------------------------

TILE_PD        := $(BUILD)/idr_tile
TILE_FLOW_LIB  := $(filter-out flow/lib/picture.tcl,$(sort $(wildcard flow/lib/*.tcl)))
TILE_THREADS   := 4

# Placement is timed in functional mode. Hold on the shift paths is still
# checked there, at the SI pins. From the clock tree on, the shift mode joins
# for hold repair. The views for the top are written without a mode, so that
# the models keep the scan arcs for the top's shift mode. The hand-off also
# gets models of the shift mode alone.
TILE_FLOW_SDC  := constraints/idr_tile_func.sdc
TILE_SHIFT_SDC := constraints/idr_tile_shift.sdc
TILE_VIEW_SDC  := constraints/idr_tile.sdc
TILE_SDC_FILES := $(TILE_SDC) $(SIGNOFF_HOME)/sdc.tcl

# Flip-flops of the candidate broadcast register, by instance name
TILE_BROADCAST_REGISTERS := *u_broadcast*bcast_*

TILE_SETTINGS  := threads=$(TILE_THREADS) broadcast=$(TILE_BROADCAST_REGISTERS)
TILE_COMMON    := flow/idr_tile/setup.tcl $(TILE_FLOW_LIB) $(TILE_SDC_FILES) flow/tile.mk tools/tools.mk

TILE_ENV = FLOW_HOME=$(FLOW_HOME) TILE_BUILD=$(TILE_PD) TILE_NETLIST=$(TILE_NETLIST) \
  TILE_SDC=$(TILE_FLOW_SDC) TILE_SHIFT_SDC=$(TILE_SHIFT_SDC) TILE_THREADS=$(TILE_THREADS) \
  TILE_BROADCAST_REGISTERS='$(TILE_BROADCAST_REGISTERS)'

# $(call tile_run,SCRIPT,LOG,VARIABLES)
define tile_run
@mkdir -p $(@D)
@$(TILE_ENV) $(3) $(PNR) -exit flow/idr_tile/$(1).tcl > $(2) 2>&1 \
  || { grep -v '^read ' $(2) | tail -20; exit 1; }
endef

# ============================================================================
# Stages
# ============================================================================

# Each stage starts from the previous stage's database and reruns only when
# the content of its inputs changes.
$(TILE_PD)/floorplan/inputs.sha1: $(TILE_NETLIST) FORCE
	$(call stamp,$(TILE_NETLIST) flow/idr_tile/floorplan.tcl flow/idr_tile/pdn.tcl \
	  $(TILE_COMMON) $(KIT_LIBS_SS) $(KIT_LIBS_FF) $(KIT_TECH_LEF) $(KIT_CELL_LEFS),$(TILE_SETTINGS))

$(TILE_PD)/floorplan/idr_tile.odb: $(TILE_PD)/floorplan/inputs.sha1
	$(call tile_run,floorplan,$(@D)/floorplan.log)
	@cat $(@D)/idr_tile.summary

$(TILE_PD)/scan/inputs.sha1: $(TILE_PD)/floorplan/idr_tile.odb FORCE
	$(call stamp,$< flow/idr_tile/scan.tcl $(TILE_COMMON),$(TILE_SETTINGS))

$(TILE_PD)/scan/idr_tile.odb: $(TILE_PD)/scan/inputs.sha1
	$(call tile_run,scan,$(@D)/scan.log)
	@cat $(@D)/idr_tile.summary

$(TILE_PD)/global/inputs.sha1: $(TILE_PD)/scan/idr_tile.odb FORCE
	$(call stamp,$< flow/idr_tile/global.tcl $(TILE_COMMON),$(TILE_SETTINGS))

$(TILE_PD)/global/idr_tile.odb: $(TILE_PD)/global/inputs.sha1
	$(call tile_run,global,$(@D)/global.log)
	@cat $(@D)/idr_tile.summary

$(TILE_PD)/clone/inputs.sha1: $(TILE_PD)/global/idr_tile.odb FORCE
	$(call stamp,$< flow/idr_tile/clone.tcl $(TILE_COMMON),$(TILE_SETTINGS))

$(TILE_PD)/clone/idr_tile.odb: $(TILE_PD)/clone/inputs.sha1
	$(call tile_run,clone,$(@D)/clone.log)
	@cat $(@D)/idr_tile.summary $(@D)/idr_tile.clones.rpt

$(TILE_PD)/place/inputs.sha1: $(TILE_PD)/clone/idr_tile.odb FORCE
	$(call stamp,$< flow/idr_tile/place.tcl $(TILE_COMMON),$(TILE_SETTINGS))

$(TILE_PD)/place/idr_tile.odb: $(TILE_PD)/place/inputs.sha1
	$(call tile_run,place,$(@D)/place.log)
	@cat $(@D)/idr_tile.summary $(@D)/idr_tile.clones.rpt
	@grep -a -A9 'Final congestion report' $(@D)/place.log

$(TILE_PD)/cts/inputs.sha1: $(TILE_PD)/place/idr_tile.odb FORCE
	$(call stamp,$< flow/idr_tile/cts.tcl $(TILE_COMMON) $(TILE_SHIFT_SDC),$(TILE_SETTINGS))

$(TILE_PD)/cts/idr_tile.odb: $(TILE_PD)/cts/inputs.sha1
	$(call tile_run,cts,$(@D)/cts.log)
	@cat $(@D)/idr_tile.summary

$(TILE_PD)/route/inputs.sha1: $(TILE_PD)/cts/idr_tile.odb FORCE
	$(call stamp,$< flow/idr_tile/route.tcl $(TILE_COMMON) $(TILE_SHIFT_SDC),$(TILE_SETTINGS))

$(TILE_PD)/route/idr_tile.odb: $(TILE_PD)/route/inputs.sha1
	$(call tile_run,route,$(@D)/route.log)
	@cat $(@D)/idr_tile.summary

# The ECO stage takes the last repairs that sign-off calls for on the routed
# tile, and may change nothing. Its database is the final one.
$(TILE_PD)/eco/inputs.sha1: $(TILE_PD)/route/idr_tile.odb FORCE
	$(call stamp,$< flow/idr_tile/eco.tcl $(TILE_COMMON) $(TILE_SHIFT_SDC),$(TILE_SETTINGS))

$(TILE_PD)/eco/idr_tile.odb: $(TILE_PD)/eco/inputs.sha1
	$(call tile_run,eco,$(@D)/eco.log)
	@cat $(@D)/idr_tile.summary

TILE_FINAL := $(TILE_PD)/eco

# ============================================================================
# Layout stream
# ============================================================================

# The final DEF with the kit's cell layouts, by KLayout, under the layer map
# of the platform's technology file.
KLAYOUT       ?= klayout
TILE_KIT_LYT  := $(KIT_DIR)/KLayout/asap7.lyt
TILE_KIT_GDS  := $(foreach flavor,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

$(TILE_PD)/views/idr_tile.gds: $(TILE_FINAL)/idr_tile.odb flow/lib/gds.py
	@mkdir -p $(@D)
	@$(KLAYOUT) -zz -r flow/lib/gds.py -rd design=idr_tile -rd def_file=$(<D)/idr_tile.def \
	  -rd out_file=$@ -rd technology_file=$(TILE_KIT_LYT) \
	  -rd lef_files="$(KIT_TECH_LEF) $(KIT_CELL_LEFS)" -rd cell_gds_files="$(TILE_KIT_GDS)" \
	  > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(@D)/gds.log

# ============================================================================
# Picture
# ============================================================================

# OpenROAD draws the placed tile from its DEF, since it cannot read the
# router's database.
$(TILE_PD)/place/idr_tile.png: $(TILE_PD)/place/idr_tile.odb flow/lib/picture.tcl
	@test -n "$(OPENROAD)" || { echo "tile.mk: tools/tools.mk defines no OPENROAD command" >&2; exit 1; }
	@FLOW_HOME=$(FLOW_HOME) PICTURE_LEFS= PICTURE_DEF=$(@D)/idr_tile.def PICTURE_PNG=$@ \
	  PICTURE_RUDY=$(@D)/idr_tile.rudy.csv QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/lib/picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -20 $(@D)/picture.log; exit 1; }
	@grep -h '^RUDY' $(@D)/picture.log

# ============================================================================
# Views for the top
# ============================================================================

# The abstract with the final netlist, and for each corner a timing model
# with its parasitics, each corner in a session of its own. The shift models
# at SS and FF read the parasitics of their corner.
TILE_VIEW_CORNERS  := ss ff tt
TILE_SHIFT_CORNERS := ss ff
TILE_SHIFT_LIBS    := $(foreach corner,$(TILE_SHIFT_CORNERS),$(TILE_PD)/views/idr_tile_shift_$(corner).lib)
TILE_VIEWS := $(TILE_PD)/views/idr_tile.lef $(TILE_PD)/views/idr_tile.v \
  $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_PD)/views/idr_tile_$(corner).lib $(TILE_PD)/views/idr_tile_$(corner).spef) \
  $(TILE_SHIFT_LIBS)

$(TILE_PD)/views/inputs.sha1: $(TILE_FINAL)/idr_tile.odb FORCE
	$(call stamp,$< flow/idr_tile/views.tcl $(TILE_COMMON) $(TILE_SHIFT_SDC) $(KIT_LIBS_TT),$(TILE_SETTINGS))

$(TILE_PD)/views/idr_tile.lef $(TILE_PD)/views/idr_tile.v &: $(TILE_PD)/views/inputs.sha1
	$(call tile_run,views,$(@D)/lef.log,TILE_VIEW=lef TILE_SDC=$(TILE_VIEW_SDC))

$(TILE_PD)/views/idr_tile_%.lib $(TILE_PD)/views/idr_tile_%.spef: $(TILE_PD)/views/inputs.sha1
	$(call tile_run,views,$(@D)/$*.log,TILE_VIEW=$* TILE_SDC=$(TILE_VIEW_SDC))

$(TILE_SHIFT_LIBS): $(TILE_PD)/views/idr_tile_shift_%.lib: $(TILE_PD)/views/idr_tile_%.spef
	$(call tile_run,views,$(@D)/shift_$*.log,TILE_VIEW=shift_$* TILE_SDC=$(TILE_SHIFT_SDC))

# The routed tile, drawn from the final DEF, about 600 pixels tall
$(TILE_PD)/views/idr_tile.png: $(TILE_FINAL)/idr_tile.odb flow/lib/picture.tcl
	@test -n "$(OPENROAD)" || { echo "tile.mk: tools/tools.mk defines no OPENROAD command" >&2; exit 1; }
	@mkdir -p $(@D)
	@FLOW_HOME=$(FLOW_HOME) PICTURE_LEFS= PICTURE_DEF=$(<D)/idr_tile.def PICTURE_PNG=$@ \
	  PICTURE_PIXELS=600 PICTURE_HIDDEN="M1 V0" PICTURE_RUDY= QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/lib/picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -20 $(@D)/picture.log; exit 1; }

# ============================================================================
# Targets
# ============================================================================

.PHONY: tile-floorplan tile-scan tile-global tile-clone tile-place tile-cts tile-route tile-eco tile-gds tile-views
tile-floorplan: $(TILE_PD)/floorplan/idr_tile.odb
tile-scan:      $(TILE_PD)/scan/idr_tile.odb
tile-global:    $(TILE_PD)/global/idr_tile.odb
tile-clone:     $(TILE_PD)/clone/idr_tile.odb
tile-place:     $(TILE_PD)/place/idr_tile.odb $(TILE_PD)/place/idr_tile.png
tile-cts:       $(TILE_PD)/cts/idr_tile.odb
tile-route:     $(TILE_PD)/route/idr_tile.odb
tile-eco:       $(TILE_PD)/eco/idr_tile.odb $(TILE_PD)/views/idr_tile.gds
tile-gds:       $(TILE_PD)/views/idr_tile.gds
tile-views:     $(TILE_VIEWS) $(TILE_PD)/views/idr_tile.png
