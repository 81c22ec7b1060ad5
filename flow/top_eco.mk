# ----------------------------------------------------------------------------
# top_eco.mk : error flag clear ECO on the routed top
# ----------------------------------------------------------------------------

# Release 1.2 keeps release 1.1's RTL, testbench and flow. The function is
# a patch of copies of the RTL and the testbench, and the layout change a
# script on release 1.1's final routed top, which make rebuilds first.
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

# The reference of the ECO's equivalence and of the sign-off command's
# equiv check. The layout keeps release 1.1's netlist with the patch.
$(ECO_PD)/synth/inputs.sha1: $(ECO_SRC)/patched FORCE
	$(call stamp,$(ECO_TOP_RTL) $(filter-out $(TOP_RTL) Makefile,$(TOP_SYNTH_INPUTS)),$(SYNTH_VERSION) slvt_limit=$(SLVT_LIMIT))

$(ECO_NETLIST): $(ECO_PD)/synth/inputs.sha1
	$(call synthesize,idr_top,$(@D),constraints/idr_top_func.sdc,$(ECO_TOP_RTL),,idr_tile,$(SRAM_LIB),$(SRAM_LEF))

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

# ============================================================================
# Start
# ============================================================================

# Release 1.1's final routed top, unchanged, which the frozen check compares
# with the ECO's result.
ECO_START_FILES := $(foreach ext,odb def v,$(ECO_PD)/start/idr_top.$(ext))

$(ECO_START_FILES) &: $(TOP_PD)/eco/idr_top.odb
	@mkdir -p $(ECO_PD)/start
	@cp $(TOP_PD)/eco/idr_top.odb $(TOP_PD)/eco/idr_top.def $(TOP_PD)/eco/idr_top.v $(ECO_PD)/start/

# ============================================================================
# Free sites
# ============================================================================

# Counted on release 1.1's final top, near the registers that the clear
# decodes, near the flags and between them
ECO_ROOM      := $(ECO_PD)/room/room.rpt

$(ECO_ROOM): $(ECO_PD)/start/idr_top.odb flow/idr_top_eco/room.tcl
	@mkdir -p $(@D)
	@ROOM_ODB=$< ROOM_REPORT=$@ $(PNR) -exit flow/idr_top_eco/room.tcl > $(@D)/room.log 2>&1 \
	  || { tail -20 $(@D)/room.log; exit 1; }
	@cat $@

.PHONY: eco-room
eco-room: $(ECO_ROOM)

# ============================================================================
# ECO stage
# ============================================================================

# $(call eco_run,STEP): one step of flow/idr_top_eco/eco.tcl in a session
define eco_run
@$(TOP_ENV) TOP_BUILD=$(ECO_PD) ECO_STEP=$(1) $(PNR) -exit flow/idr_top_eco/eco.tcl > $(ECO_FINAL)/eco_$(1).log 2>&1 \
  || { grep -v '^read ' $(ECO_FINAL)/eco_$(1).log | tail -20; exit 1; }
@grep -h '^eco:' $(ECO_FINAL)/eco_$(1).log
endef

$(ECO_FINAL)/inputs.sha1: $(ECO_PD)/start/idr_top.odb FORCE
	$(call stamp,$< flow/idr_top_eco/eco.tcl $(TOP_COMMON),$(TOP_SETTINGS))

# The patch with placement and routing, setup at SS, hold at FF, and a
# last look at SS. The hold step writes the final database.
$(ECO_FINAL)/idr_top.odb: $(ECO_FINAL)/inputs.sha1
	@mkdir -p $(@D)
	@rm -f $(@D)/idr_top.summary
	$(call eco_run,patch)
	$(call eco_run,setup)
	$(call eco_run,hold)
	$(call eco_run,check)
	@cat $(@D)/patch.line $(@D)/idr_top.summary

$(ECO_FINAL)/idr_top.def $(ECO_FINAL)/idr_top.v: $(ECO_FINAL)/idr_top.odb

.PHONY: eco-stage
eco-stage: $(ECO_FINAL)/idr_top.odb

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

# The views of the ECO'd top, written by the top's own view script from
# the ECO's final database, each corner in a session of its own.
ECO_VIEWS := $(patsubst $(TOP_PD)/%,$(ECO_PD)/%,$(TOP_VIEWS))
ECO_SHIFT_LIBS := $(patsubst $(TOP_PD)/%,$(ECO_PD)/%,$(TOP_SHIFT_LIBS))

$(ECO_PD)/views/inputs.sha1: $(ECO_FINAL)/idr_top.odb FORCE
	$(call stamp,$< flow/idr_top/views.tcl $(TOP_COMMON),$(TOP_SETTINGS) final=eco)

$(ECO_PD)/views/idr_top.lef $(ECO_PD)/views/idr_top.v $(ECO_PD)/views/idr_top_func.sdc &: $(ECO_PD)/views/inputs.sha1
	$(call top_run,views,$(@D)/lef.log,TOP_VIEW=lef TOP_BUILD=$(ECO_PD))

$(ECO_PD)/views/idr_top_shift.sdc: $(ECO_PD)/views/inputs.sha1
	$(call top_run,views,$(@D)/shift.log,TOP_VIEW=shift TOP_BUILD=$(ECO_PD))

$(ECO_PD)/views/idr_top_%.lib $(ECO_PD)/views/idr_top_%.spef &: $(ECO_PD)/views/inputs.sha1
	$(call top_run,views,$(@D)/$*.log,TOP_VIEW=$* TOP_BUILD=$(ECO_PD))

$(ECO_SHIFT_LIBS): $(ECO_PD)/views/idr_top_shift_%.lib: $(ECO_PD)/views/idr_top_%.spef $(TOP_SHIFT_SDC) \
  $(TOP_TILE_SHIFT_LIB_SS) $(TOP_TILE_SHIFT_LIB_FF)
	$(call top_run,views,$(@D)/shift_$*.log,TOP_VIEW=shift_$* TOP_BUILD=$(ECO_PD) \
	  TOP_TILE_LIB_SS=$(TOP_TILE_SHIFT_LIB_SS) TOP_TILE_LIB_FF=$(TOP_TILE_SHIFT_LIB_FF))

# ============================================================================
# Pictures
# ============================================================================

# The whole routed top, and the ECO's cells and nets over the placement
$(ECO_PD)/views/idr_top.png: $(ECO_FINAL)/idr_top.odb flow/idr_top/picture.tcl
	@test -n "$(OPENROAD)" || { echo "top_eco.mk: tools/tools.mk defines no OPENROAD command" >&2; exit 1; }
	@mkdir -p $(@D)
	@FLOW_HOME=$(FLOW_HOME) TOP_TILE_LEF=$(TOP_TILE_LEF) PICTURE_DEF=$(ECO_FINAL)/idr_top.def PICTURE_PNG=$@ \
	  PICTURE_HEIGHT=700 QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/idr_top/picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -20 $(@D)/picture.log; exit 1; }

$(ECO_PD)/views/idr_top_eco_cells.png: $(ECO_FINAL)/idr_top.odb flow/idr_top_eco/picture.tcl
	@test -n "$(OPENROAD)" || { echo "top_eco.mk: tools/tools.mk defines no OPENROAD command" >&2; exit 1; }
	@mkdir -p $(@D)
	@FLOW_HOME=$(FLOW_HOME) TOP_TILE_LEF=$(TOP_TILE_LEF) PICTURE_DEF=$(ECO_FINAL)/idr_top.def PICTURE_PNG=$@ \
	  PICTURE_HEIGHT=700 QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/idr_top_eco/picture.tcl > $(@D)/cells_picture.log 2>&1 \
	  || { tail -20 $(@D)/cells_picture.log; exit 1; }

.PHONY: eco-views
eco-views: $(ECO_VIEWS) $(ECO_PD)/views/idr_top.png $(ECO_PD)/views/idr_top_eco_cells.png

# ============================================================================
# Equivalence
# ============================================================================

# The ECO's final netlist against the patched RTL, with the same black boxes
# and scan settings as the top.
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
