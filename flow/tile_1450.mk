# ----------------------------------------------------------------------------
# tile_1450.mk : merger tile of the 1.45 GHz grade
# ----------------------------------------------------------------------------

TILE_1450_PD        := $(BUILD)/idr_tile_1450
TILE_1450_FLOW_LIB  := $(filter-out flow/lib/picture.tcl,$(sort $(wildcard flow/lib/*.tcl)))
TILE_1450_THREADS   := 4

# The grade's tile is release 1.2's RTL synthesized at 689.7 ps, with its own
# stage scripts and constraints, so that release 1.2's tile stays as built.
TILE_1450_SDC      := constraints/idr_clock_1450.sdc constraints/idr_tile_1450.sdc constraints/idr_tile_1450_func.sdc
TILE_1450_NETLIST  := $(TILE_1450_PD)/synth/idr_tile.v

# Placement is timed in functional mode. Hold on the shift paths is still
# checked there, at the SI pins. From the clock tree on, the shift mode joins
# for hold repair. The views for the top are written without a mode, so that
# the models keep the scan arcs for the top's shift mode. The hand-off also
# gets models of the shift mode alone.
TILE_1450_FLOW_SDC  := constraints/idr_tile_1450_func.sdc
TILE_1450_SHIFT_SDC := constraints/idr_tile_1450_shift.sdc
TILE_1450_VIEW_SDC  := constraints/idr_tile_1450.sdc
TILE_1450_SDC_FILES := $(TILE_1450_SDC) $(SIGNOFF_HOME)/sdc.tcl

# Flip-flops of the candidate broadcast register, by instance name
TILE_1450_BROADCAST_REGISTERS := *u_broadcast*bcast_*

TILE_1450_SETTINGS  := threads=$(TILE_1450_THREADS) broadcast=$(TILE_1450_BROADCAST_REGISTERS)
TILE_1450_COMMON    := flow/idr_tile_1450/setup.tcl $(TILE_1450_FLOW_LIB) $(TILE_1450_SDC_FILES) tools/tools.mk

TILE_1450_ENV = FLOW_HOME=$(FLOW_HOME) TILE_BUILD=$(TILE_1450_PD) TILE_NETLIST=$(TILE_1450_NETLIST) \
  TILE_SDC=$(TILE_1450_FLOW_SDC) TILE_SHIFT_SDC=$(TILE_1450_SHIFT_SDC) TILE_THREADS=$(TILE_1450_THREADS) \
  TILE_BROADCAST_REGISTERS='$(TILE_1450_BROADCAST_REGISTERS)'

# $(call tile_run_1450,SCRIPT,LOG,VARIABLES)
define tile_run_1450
@mkdir -p $(@D)
@$(TILE_1450_ENV) $(3) $(PNR) -exit flow/idr_tile_1450/$(1).tcl > $(2) 2>&1 \
  || { grep -v '^read ' $(2) | tail -20; exit 1; }
endef

# ============================================================================
# Synthesis
# ============================================================================

TILE_1450_SYNTH_INPUTS := $(TILE_RTL) $(TILE_1450_SDC) tools/synth.tcl tools/tools.mk \
  $(SIGNOFF_HOME)/sdc.tcl $(KIT_LIBS_SS) $(KIT_TECH_LEF) $(KIT_CELL_LEFS)

$(TILE_1450_PD)/synth/inputs.sha1: FORCE
	$(call stamp,$(TILE_1450_SYNTH_INPUTS),$(SYNTH_VERSION) slvt_limit=$(SLVT_LIMIT))

$(TILE_1450_NETLIST): $(TILE_1450_PD)/synth/inputs.sha1
	$(call synthesize,idr_tile,$(@D),$(TILE_1450_FLOW_SDC),$(TILE_RTL),,,,)

# ============================================================================
# Stages
# ============================================================================

# Each stage starts from the previous stage's database and reruns only when
# the content of its inputs changes.
$(TILE_1450_PD)/floorplan/inputs.sha1: $(TILE_1450_NETLIST) FORCE
	$(call stamp,$(TILE_1450_NETLIST) flow/idr_tile_1450/floorplan.tcl flow/idr_tile_1450/pdn.tcl \
	  $(TILE_1450_COMMON) $(KIT_LIBS_SS) $(KIT_LIBS_FF) $(KIT_TECH_LEF) $(KIT_CELL_LEFS),$(TILE_1450_SETTINGS))

$(TILE_1450_PD)/floorplan/idr_tile.odb: $(TILE_1450_PD)/floorplan/inputs.sha1
	$(call tile_run_1450,floorplan,$(@D)/floorplan.log)
	@cat $(@D)/idr_tile.summary

$(TILE_1450_PD)/scan/inputs.sha1: $(TILE_1450_PD)/floorplan/idr_tile.odb FORCE
	$(call stamp,$< flow/idr_tile_1450/scan.tcl $(TILE_1450_COMMON),$(TILE_1450_SETTINGS))

$(TILE_1450_PD)/scan/idr_tile.odb: $(TILE_1450_PD)/scan/inputs.sha1
	$(call tile_run_1450,scan,$(@D)/scan.log)
	@cat $(@D)/idr_tile.summary

$(TILE_1450_PD)/global/inputs.sha1: $(TILE_1450_PD)/scan/idr_tile.odb FORCE
	$(call stamp,$< flow/idr_tile_1450/global.tcl $(TILE_1450_COMMON),$(TILE_1450_SETTINGS))

$(TILE_1450_PD)/global/idr_tile.odb: $(TILE_1450_PD)/global/inputs.sha1
	$(call tile_run_1450,global,$(@D)/global.log)
	@cat $(@D)/idr_tile.summary

$(TILE_1450_PD)/clone/inputs.sha1: $(TILE_1450_PD)/global/idr_tile.odb FORCE
	$(call stamp,$< flow/idr_tile_1450/clone.tcl $(TILE_1450_COMMON),$(TILE_1450_SETTINGS))

$(TILE_1450_PD)/clone/idr_tile.odb: $(TILE_1450_PD)/clone/inputs.sha1
	$(call tile_run_1450,clone,$(@D)/clone.log)
	@cat $(@D)/idr_tile.summary $(@D)/idr_tile.clones.rpt

$(TILE_1450_PD)/place/inputs.sha1: $(TILE_1450_PD)/clone/idr_tile.odb FORCE
	$(call stamp,$< flow/idr_tile_1450/place.tcl $(TILE_1450_COMMON),$(TILE_1450_SETTINGS))

$(TILE_1450_PD)/place/idr_tile.odb: $(TILE_1450_PD)/place/inputs.sha1
	$(call tile_run_1450,place,$(@D)/place.log)
	@cat $(@D)/idr_tile.summary $(@D)/idr_tile.clones.rpt
	@grep -a -A9 'Final congestion report' $(@D)/place.log

$(TILE_1450_PD)/cts/inputs.sha1: $(TILE_1450_PD)/place/idr_tile.odb FORCE
	$(call stamp,$< flow/idr_tile_1450/cts.tcl $(TILE_1450_COMMON) $(TILE_1450_SHIFT_SDC),$(TILE_1450_SETTINGS))

$(TILE_1450_PD)/cts/idr_tile.odb: $(TILE_1450_PD)/cts/inputs.sha1
	$(call tile_run_1450,cts,$(@D)/cts.log)
	@cat $(@D)/idr_tile.summary

$(TILE_1450_PD)/route/inputs.sha1: $(TILE_1450_PD)/cts/idr_tile.odb FORCE
	$(call stamp,$< flow/idr_tile_1450/route.tcl $(TILE_1450_COMMON) $(TILE_1450_SHIFT_SDC),$(TILE_1450_SETTINGS))

$(TILE_1450_PD)/route/idr_tile.odb: $(TILE_1450_PD)/route/inputs.sha1
	$(call tile_run_1450,route,$(@D)/route.log)
	@cat $(@D)/idr_tile.summary

# The ECO stage takes the last repairs that sign-off calls for on the routed
# tile, and may change nothing. Its database is the final one.
$(TILE_1450_PD)/eco/inputs.sha1: $(TILE_1450_PD)/route/idr_tile.odb FORCE
	$(call stamp,$< flow/idr_tile_1450/eco.tcl $(TILE_1450_COMMON) $(TILE_1450_SHIFT_SDC),$(TILE_1450_SETTINGS))

$(TILE_1450_PD)/eco/idr_tile.odb: $(TILE_1450_PD)/eco/inputs.sha1
	$(call tile_run_1450,eco,$(@D)/eco.log)
	@cat $(@D)/idr_tile.summary

TILE_1450_FINAL := $(TILE_1450_PD)/eco

# ============================================================================
# Layout stream
# ============================================================================

# The final DEF with the kit's cell layouts, by KLayout, under the layer map
# of the platform's technology file.
KLAYOUT       ?= klayout
TILE_1450_KIT_LYT  := $(KIT_DIR)/KLayout/asap7.lyt
TILE_1450_KIT_GDS  := $(foreach flavor,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

$(TILE_1450_PD)/views/idr_tile.gds: $(TILE_1450_FINAL)/idr_tile.odb flow/lib/gds.py
	@mkdir -p $(@D)
	@$(KLAYOUT) -zz -r flow/lib/gds.py -rd design=idr_tile -rd def_file=$(<D)/idr_tile.def \
	  -rd out_file=$@ -rd technology_file=$(TILE_1450_KIT_LYT) \
	  -rd lef_files="$(KIT_TECH_LEF) $(KIT_CELL_LEFS)" -rd cell_gds_files="$(TILE_1450_KIT_GDS)" \
	  > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(@D)/gds.log

# ============================================================================
# Picture
# ============================================================================

# OpenROAD draws the placed tile from its DEF, since it cannot read the
# router's database.
$(TILE_1450_PD)/place/idr_tile.png: $(TILE_1450_PD)/place/idr_tile.odb flow/lib/picture.tcl
	@test -n "$(OPENROAD)" || { echo "tile_1450.mk: tools/tools.mk defines no OPENROAD command" >&2; exit 1; }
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
TILE_1450_VIEW_CORNERS  := ss ff tt
TILE_1450_SHIFT_CORNERS := ss ff
TILE_1450_SHIFT_LIBS    := $(foreach corner,$(TILE_1450_SHIFT_CORNERS),$(TILE_1450_PD)/views/idr_tile_shift_$(corner).lib)
TILE_1450_VIEWS := $(TILE_1450_PD)/views/idr_tile.lef $(TILE_1450_PD)/views/idr_tile.v \
  $(foreach corner,$(TILE_1450_VIEW_CORNERS),$(TILE_1450_PD)/views/idr_tile_$(corner).lib $(TILE_1450_PD)/views/idr_tile_$(corner).spef) \
  $(TILE_1450_SHIFT_LIBS)

$(TILE_1450_PD)/views/inputs.sha1: $(TILE_1450_FINAL)/idr_tile.odb FORCE
	$(call stamp,$< flow/idr_tile_1450/views.tcl $(TILE_1450_COMMON) $(TILE_1450_SHIFT_SDC) $(KIT_LIBS_TT),$(TILE_1450_SETTINGS))

$(TILE_1450_PD)/views/idr_tile.lef $(TILE_1450_PD)/views/idr_tile.v &: $(TILE_1450_PD)/views/inputs.sha1
	$(call tile_run_1450,views,$(@D)/lef.log,TILE_VIEW=lef TILE_SDC=$(TILE_1450_VIEW_SDC))

$(TILE_1450_PD)/views/idr_tile_%.lib $(TILE_1450_PD)/views/idr_tile_%.spef: $(TILE_1450_PD)/views/inputs.sha1
	$(call tile_run_1450,views,$(@D)/$*.log,TILE_VIEW=$* TILE_SDC=$(TILE_1450_VIEW_SDC))

$(TILE_1450_SHIFT_LIBS): $(TILE_1450_PD)/views/idr_tile_shift_%.lib: $(TILE_1450_PD)/views/idr_tile_%.spef
	$(call tile_run_1450,views,$(@D)/shift_$*.log,TILE_VIEW=shift_$* TILE_SDC=$(TILE_1450_SHIFT_SDC))

# The routed tile, drawn from the final DEF, about 600 pixels tall
$(TILE_1450_PD)/views/idr_tile.png: $(TILE_1450_FINAL)/idr_tile.odb flow/lib/picture.tcl
	@test -n "$(OPENROAD)" || { echo "tile_1450.mk: tools/tools.mk defines no OPENROAD command" >&2; exit 1; }
	@mkdir -p $(@D)
	@FLOW_HOME=$(FLOW_HOME) PICTURE_LEFS= PICTURE_DEF=$(<D)/idr_tile.def PICTURE_PNG=$@ \
	  PICTURE_PIXELS=600 PICTURE_HIDDEN="M1 V0" PICTURE_RUDY= QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/lib/picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -20 $(@D)/picture.log; exit 1; }

# ============================================================================
# Targets
# ============================================================================

.PHONY: tile-1450-synth tile-1450-floorplan tile-1450-scan tile-1450-global tile-1450-clone tile-1450-place tile-1450-cts tile-1450-route tile-1450-eco tile-1450-gds tile-1450-views
tile-1450-synth:     $(TILE_1450_NETLIST)
tile-1450-floorplan: $(TILE_1450_PD)/floorplan/idr_tile.odb
tile-1450-scan:      $(TILE_1450_PD)/scan/idr_tile.odb
tile-1450-global:    $(TILE_1450_PD)/global/idr_tile.odb
tile-1450-clone:     $(TILE_1450_PD)/clone/idr_tile.odb
tile-1450-place:     $(TILE_1450_PD)/place/idr_tile.odb $(TILE_1450_PD)/place/idr_tile.png
tile-1450-cts:       $(TILE_1450_PD)/cts/idr_tile.odb
tile-1450-route:     $(TILE_1450_PD)/route/idr_tile.odb
tile-1450-eco:       $(TILE_1450_PD)/eco/idr_tile.odb $(TILE_1450_PD)/views/idr_tile.gds
tile-1450-gds:       $(TILE_1450_PD)/views/idr_tile.gds
tile-1450-views:     $(TILE_1450_VIEWS) $(TILE_1450_PD)/views/idr_tile.png
