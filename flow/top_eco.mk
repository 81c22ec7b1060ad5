# ----------------------------------------------------------------------------
# top_eco.mk : top level of the 1.35 GHz product
# ----------------------------------------------------------------------------

# The product's top is the RTL with the error flag clear patch, synthesized
# at 740.7 ps with release 1.2's tile as a black box, and laid out from the
# start with the stage scripts of the 1.45 GHz grade (flow/idr_top_1450/)
# under the product's own constraints and tile views. Release 1.1's top flow
# (flow/top.mk, flow/idr_top/) and the clear's functional ECO on its routed
# top (flow/idr_top_eco/) are no longer part of the build.
ECO_PD        := $(BUILD)/idr_top_eco
ECO_SRC       := $(ECO_PD)/src
ECO_PATCHES   := eco/rtl.patch eco/bench.patch
ECO_TOP_RTL   := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))
ECO_NETLIST   := $(ECO_PD)/synth/idr_top.v
ECO_FINAL     := $(ECO_PD)/eco
ECO_GDS       := $(ECO_PD)/final/idr_top.gds

# ============================================================================
# Patched sources
# ============================================================================

# rtl/, tb/ and model/ are copied and both patches applied, so that the
# copy is a tree that the bench script and the sign-off command read as
# they read the project's own.
ECO_SOURCES   := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.sh model/*.sv)) $(ECO_PATCHES)

$(ECO_SRC)/inputs.sha1: FORCE
	$(call stamp,$(ECO_SOURCES),)

$(ECO_SRC)/patched: $(ECO_SRC)/inputs.sha1
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb model $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply" >&2; exit 1; }; \
	done
	@find $(ECO_SRC) -name '*.orig' -delete
	@cp $< $@

$(ECO_TOP_RTL): $(ECO_SRC)/patched

.PHONY: eco-src eco-bench
eco-src: $(ECO_SRC)/patched

# The patched bench on the patched RTL, every run
eco-bench: $(ECO_SRC)/patched
	cd $(ECO_SRC) && BENCH_BUILD=$(abspath $(ECO_PD))/tb bash tb/run_bench.sh

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

# The netlist that the stages lay out, and the reference of the sign-off
# command's equiv check
$(ECO_PD)/synth/inputs.sha1: $(ECO_SRC)/patched FORCE
	$(call stamp,$(ECO_TOP_RTL) $(filter-out $(TOP_RTL) Makefile,$(TOP_SYNTH_INPUTS)),$(SYNTH_VERSION) slvt_limit=$(SLVT_LIMIT))

$(ECO_NETLIST): $(ECO_PD)/synth/inputs.sha1
	$(call synthesize,idr_top,$(@D),constraints/idr_top_func.sdc,$(ECO_TOP_RTL),,idr_tile,$(SRAM_LIB),$(SRAM_LEF))

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

# ============================================================================
# Stages
# ============================================================================

ECO_THREADS   := 4
ECO_FLOW_LIB  := $(filter-out flow/lib/picture.tcl,$(sort $(wildcard flow/lib/*.tcl)))
ECO_SETTINGS  := threads=$(ECO_THREADS) sdc=$(TOP_FLOW_SDC) shift=$(TOP_SHIFT_SDC)
ECO_COMMON    := flow/idr_top_1450/setup.tcl $(ECO_FLOW_LIB) \
  $(TOP_SDC_FILES) $(TOP_TILE_VIEWS) $(SRAM_LIB) $(SRAM_LEF) tools/tools.mk

ECO_ENV = FLOW_HOME=$(FLOW_HOME) TOP_BUILD=$(ECO_PD) TOP_NETLIST=$(ECO_NETLIST) TOP_FINAL_STAGE=eco \
  TOP_SDC=$(TOP_FLOW_SDC) TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) TOP_THREADS=$(ECO_THREADS) TOP_TILE_LEF=$(TOP_TILE_LEF) \
  TOP_TILE_LIB_SS=$(TOP_TILE_LIB_SS) TOP_TILE_LIB_FF=$(TOP_TILE_LIB_FF) TOP_TILE_LIB_TT=$(TOP_TILE_LIB_TT)

# $(call eco_run,SCRIPT,LOG,VARIABLES)
define eco_run
@mkdir -p $(@D)
@$(ECO_ENV) $(3) $(PNR) -exit flow/idr_top_1450/$(1).tcl > $(2) 2>&1 \
  || { grep -v '^read ' $(2) | tail -20; exit 1; }
endef

# Each stage starts from the previous stage's database and reruns only when
# the content of its inputs changes.
$(ECO_PD)/floorplan/inputs.sha1: $(ECO_NETLIST) $(TOP_TILE_VIEWS) FORCE
	$(call stamp,$(ECO_NETLIST) flow/idr_top_1450/floorplan.tcl flow/idr_top_1450/pdn.tcl \
	  $(ECO_COMMON) $(KIT_LIBS_SS) $(KIT_LIBS_FF) $(KIT_TECH_LEF) $(KIT_CELL_LEFS),$(ECO_SETTINGS))

$(ECO_PD)/floorplan/idr_top.odb: $(ECO_PD)/floorplan/inputs.sha1
	$(call eco_run,floorplan,$(@D)/floorplan.log)
	@cat $(@D)/idr_top.summary $(@D)/idr_top.macros.rpt

$(ECO_PD)/place/inputs.sha1: $(ECO_PD)/floorplan/idr_top.odb FORCE
	$(call stamp,$< flow/idr_top_1450/place.tcl $(ECO_COMMON),$(ECO_SETTINGS))

$(ECO_PD)/place/idr_top.odb: $(ECO_PD)/place/inputs.sha1
	$(call eco_run,place,$(@D)/place.log)
	@cat $(@D)/idr_top.summary $(@D)/idr_top.chains.rpt
	@head -6 $(@D)/idr_top.groups.rpt
	@grep -h 'GRT-9010\|GRT-9011' $(@D)/place.log | tail -2

$(ECO_PD)/cts/inputs.sha1: $(ECO_PD)/place/idr_top.odb FORCE
	$(call stamp,$< flow/idr_top_1450/cts.tcl $(ECO_COMMON),$(ECO_SETTINGS))

$(ECO_PD)/cts/idr_top.odb: $(ECO_PD)/cts/inputs.sha1
	$(call eco_run,cts,$(@D)/cts.log)
	@cat $(@D)/idr_top.summary $(@D)/idr_top.clock.rpt | grep -v '^  [^ ]*/clk '

$(ECO_PD)/route/inputs.sha1: $(ECO_PD)/cts/idr_top.odb FORCE
	$(call stamp,$< flow/idr_top_1450/route.tcl $(ECO_COMMON),$(ECO_SETTINGS))

$(ECO_PD)/route/idr_top.odb: $(ECO_PD)/route/inputs.sha1
	$(call eco_run,route,$(@D)/route.log)
	@cat $(@D)/idr_top.summary
	@grep -h 'GRT-9010\|GRT-9011\|overflow' $(@D)/route.log | tail -3

# The last repairs on the routed top, each corner in a session of its own:
# slew and load at SS, hold at FF, setup at SS, and FF timed again last.
$(ECO_FINAL)/inputs.sha1: $(ECO_PD)/route/idr_top.odb FORCE
	$(call stamp,$< flow/idr_top_1450/eco.tcl $(ECO_COMMON),$(ECO_SETTINGS))

$(ECO_FINAL)/idr_top.odb: $(ECO_FINAL)/inputs.sha1
	@rm -f $(@D)/idr_top.summary
	$(call eco_run,eco,$(@D)/eco_electrical.log,TOP_ECO_STEP=electrical)
	$(call eco_run,eco,$(@D)/eco_hold.log,TOP_ECO_STEP=hold)
	$(call eco_run,eco,$(@D)/eco_setup.log,TOP_ECO_STEP=setup)
	$(call eco_run,eco,$(@D)/eco_check.log,TOP_ECO_STEP=check)
	@cat $(@D)/idr_top.summary

$(ECO_FINAL)/idr_top.def $(ECO_FINAL)/idr_top.v: $(ECO_FINAL)/idr_top.odb

.PHONY: eco-floorplan eco-place eco-cts eco-route eco-stage
eco-floorplan: $(ECO_PD)/floorplan/idr_top.odb
eco-place:     $(ECO_PD)/place/idr_top.odb
eco-cts:       $(ECO_PD)/cts/idr_top.odb
eco-route:     $(ECO_PD)/route/idr_top.odb
eco-stage:     $(ECO_FINAL)/idr_top.odb

# ============================================================================
# Layout stream
# ============================================================================

$(ECO_PD)/final/inputs.sha1: $(ECO_FINAL)/idr_top.odb $(TOP_TILE_GDS) FORCE
	$(call stamp,$(ECO_FINAL)/idr_top.def $(TOP_TILE_GDS) $(TOP_TILE_LEF) flow/lib/gds.py \
	  $(TOP_KIT_GDS) $(TOP_KIT_LYT),black_boxes=fakeram_256x64)

$(ECO_GDS): $(ECO_PD)/final/inputs.sha1
	@mkdir -p $(@D)
	@$(KLAYOUT) -zz -r flow/lib/gds.py -rd design=idr_top -rd def_file=$(ECO_FINAL)/idr_top.def \
	  -rd out_file=$@ -rd technology_file=$(TOP_KIT_LYT) -rd black_boxes='fakeram_256x64' \
	  -rd lef_files="$(abspath $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(SRAM_LEF) $(TOP_TILE_LEF))" \
	  -rd cell_gds_files="$(TOP_KIT_GDS)" -rd block_gds_files="$(TOP_TILE_GDS)" \
	  > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(@D)/gds.log

.PHONY: eco-gds
eco-gds: $(ECO_GDS)

# ============================================================================
# Hand-off views
# ============================================================================

# The abstract, netlist and functional SDC in one session, the shift SDC in
# another, and for each corner a timing model with its parasitics, each
# corner in a session of its own. The shift models at SS and FF read the
# parasitics of their corner and the tile's shift models.
ECO_VIEWS := $(patsubst $(TOP_PD)/%,$(ECO_PD)/%,$(TOP_VIEWS))
ECO_SHIFT_LIBS := $(patsubst $(TOP_PD)/%,$(ECO_PD)/%,$(TOP_SHIFT_LIBS))

$(ECO_PD)/views/inputs.sha1: $(ECO_FINAL)/idr_top.odb FORCE
	$(call stamp,$< flow/idr_top_1450/views.tcl $(ECO_COMMON),$(ECO_SETTINGS) final=eco)

$(ECO_PD)/views/idr_top.lef $(ECO_PD)/views/idr_top.v $(ECO_PD)/views/idr_top_func.sdc &: $(ECO_PD)/views/inputs.sha1
	$(call eco_run,views,$(@D)/lef.log,TOP_VIEW=lef)

$(ECO_PD)/views/idr_top_shift.sdc: $(ECO_PD)/views/inputs.sha1
	$(call eco_run,views,$(@D)/shift.log,TOP_VIEW=shift)

$(ECO_PD)/views/idr_top_%.lib $(ECO_PD)/views/idr_top_%.spef &: $(ECO_PD)/views/inputs.sha1
	$(call eco_run,views,$(@D)/$*.log,TOP_VIEW=$*)

$(ECO_SHIFT_LIBS): $(ECO_PD)/views/idr_top_shift_%.lib: $(ECO_PD)/views/idr_top_%.spef $(TOP_SHIFT_SDC) \
  $(TOP_TILE_SHIFT_LIB_SS) $(TOP_TILE_SHIFT_LIB_FF)
	$(call eco_run,views,$(@D)/shift_$*.log,TOP_VIEW=shift_$* \
	  TOP_TILE_LIB_SS=$(TOP_TILE_SHIFT_LIB_SS) TOP_TILE_LIB_FF=$(TOP_TILE_SHIFT_LIB_FF))

# ============================================================================
# Pictures
# ============================================================================

# OpenROAD draws the placed top and the routed top from their DEFs, since it
# cannot read the router's database.
$(ECO_PD)/place/idr_top.png: $(ECO_PD)/place/idr_top.odb flow/idr_top_1450/picture.tcl
	@test -n "$(OPENROAD)" || { echo "top_eco.mk: tools/tools.mk defines no OPENROAD command" >&2; exit 1; }
	@FLOW_HOME=$(FLOW_HOME) TOP_TILE_LEF=$(TOP_TILE_LEF) PICTURE_DEF=$(@D)/idr_top.def PICTURE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/idr_top_1450/picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -20 $(@D)/picture.log; exit 1; }

$(ECO_PD)/views/idr_top.png: $(ECO_FINAL)/idr_top.odb flow/idr_top_1450/picture.tcl
	@test -n "$(OPENROAD)" || { echo "top_eco.mk: tools/tools.mk defines no OPENROAD command" >&2; exit 1; }
	@mkdir -p $(@D)
	@FLOW_HOME=$(FLOW_HOME) TOP_TILE_LEF=$(TOP_TILE_LEF) PICTURE_DEF=$(ECO_FINAL)/idr_top.def PICTURE_PNG=$@ \
	  PICTURE_HEIGHT=700 QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/idr_top_1450/picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -20 $(@D)/picture.log; exit 1; }

.PHONY: eco-views
eco-views: $(ECO_VIEWS) $(ECO_PD)/views/idr_top.png

# ============================================================================
# Equivalence
# ============================================================================

# The final netlist against the patched RTL, with the tile and SRAM black
# boxes and scan settings of release 1.1's top
ECO_EQUIV_NETLIST ?= $(ECO_FINAL)/idr_top.v
ECO_EQUIV_DIR     := $(ECO_PD)/equiv/$(notdir $(patsubst %/,%,$(dir $(ECO_EQUIV_NETLIST))))
ECO_EQUIV_RTL     := $(ECO_TOP_RTL) model/fakeram_256x64.sv

$(ECO_EQUIV_DIR).sha1: $(ECO_EQUIV_NETLIST) $(ECO_SRC)/patched FORCE
	$(call stamp,$(ECO_EQUIV_NETLIST) $(ECO_EQUIV_RTL) tools/equiv_job.tcl tools/tools.mk $(KIT_LIBS_SS),$(SYNTH_VERSION) $(EQUIV_VERSION))

$(ECO_EQUIV_DIR).pass: $(ECO_EQUIV_DIR).sha1 $(ECO_NETLIST)
	@rm -f $@
	$(call equivalence,idr_top,$(ECO_EQUIV_DIR),$(ECO_EQUIV_NETLIST),$(ECO_EQUIV_RTL),,$(ECO_PD)/synth/stages,scan_en 0,scan_out,$(TOP_BLACK_BOXES))
	@cp $< $@

.PHONY: eco-equiv
eco-equiv: $(ECO_EQUIV_DIR).pass

.PHONY: eco
eco: eco-stage eco-gds eco-views
