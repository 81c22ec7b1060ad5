# ----------------------------------------------------------------------------
# Makefile : Indigobird-DR build from RTL to sign-off
# ----------------------------------------------------------------------------

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := handoff
.DELETE_ON_ERROR:

BUILD         := build
SIGNOFF       := signoff
SIGNOFF_HOME  := /opt/signoff

# ============================================================================
# Kit
# ============================================================================

FLOW_HOME     ?= /opt/orfs/flow
KIT_DIR       := $(FLOW_HOME)/platforms/asap7
KIT_VTS       := RVT LVT SLVT

# $(call kit_libs,CORNER) with CORNER one of SS, TT, FF
kit_libs = $(foreach vt,$(KIT_VTS),$(addprefix $(KIT_DIR)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib))

KIT_LIBS_SS   := $(call kit_libs,SS)
KIT_LIBS_TT   := $(call kit_libs,TT)
KIT_LIBS_FF   := $(call kit_libs,FF)
KIT_TECH_LEF  := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
KIT_CELL_LEFS := $(foreach flavor,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
SRAM_LIB      := $(KIT_DIR)/lib/NLDM/fakeram_256x64.lib
SRAM_LEF      := $(KIT_DIR)/lef/fakeram_256x64.lef

# ============================================================================
# Sources
# ============================================================================

TILE_RTL      := $(sort $(wildcard rtl/idr_tile*.sv)) rtl/idr_clock_gate.sv
TOP_RTL       := $(sort $(wildcard rtl/*.sv))
TILE_SDC      := constraints/idr_clock.sdc constraints/idr_tile.sdc constraints/idr_tile_func.sdc
TOP_SDC       := constraints/idr_clock.sdc constraints/idr_top.sdc constraints/idr_top_func.sdc

# Largest share of SLVT cells in percent, for leakage
SLVT_LIMIT    := 28

TILE_NETLIST  := $(BUILD)/idr_tile/synth/idr_tile.v
TOP_NETLIST   := $(BUILD)/idr_top/synth/idr_top.v

include tools/tools.mk

# ============================================================================
# Content stamps
# ============================================================================

# A stamp holds the sha1 of its inputs and settings, and is rewritten only when
# they change, so a step reruns on a change of content and never on a newer
# file time alone.
# $(call stamp,FILES,SETTINGS)
define stamp
@mkdir -p $(@D)
@{ sha1sum $(1); printf '%s\n' '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ============================================================================
# Synthesis
# ============================================================================

TILE_SYNTH_INPUTS := $(TILE_RTL) $(TILE_SDC) tools/synth.tcl tools/tools.mk Makefile \
  $(SIGNOFF_HOME)/sdc.tcl $(KIT_LIBS_SS) $(KIT_TECH_LEF) $(KIT_CELL_LEFS)
TOP_SYNTH_INPUTS  := $(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk Makefile \
  $(SIGNOFF_HOME)/sdc.tcl $(KIT_LIBS_SS) $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(SRAM_LIB) $(SRAM_LEF)

$(BUILD)/idr_tile/synth/inputs.sha1: FORCE
	$(call stamp,$(TILE_SYNTH_INPUTS),$(SYNTH_VERSION) slvt_limit=$(SLVT_LIMIT))

$(TILE_NETLIST): $(BUILD)/idr_tile/synth/inputs.sha1
	$(call synthesize,idr_tile,$(@D),constraints/idr_tile_func.sdc,$(TILE_RTL),,,,)

$(BUILD)/idr_top/synth/inputs.sha1: FORCE
	$(call stamp,$(TOP_SYNTH_INPUTS),$(SYNTH_VERSION) slvt_limit=$(SLVT_LIMIT))

# The tile is hardened on its own, so the top sees it as a black box.
$(TOP_NETLIST): $(BUILD)/idr_top/synth/inputs.sha1
	$(call synthesize,idr_top,$(@D),constraints/idr_top_func.sdc,$(TOP_RTL),,idr_tile,$(SRAM_LIB),$(SRAM_LEF))

.PHONY: tile-synth top-synth synth
tile-synth: $(TILE_NETLIST)
top-synth: $(TOP_NETLIST)
synth: tile-synth eco-synth

# ============================================================================
# Equivalence
# ============================================================================

# The synthesized netlist by default; a later stage's netlist by
# make tile-equiv TILE_EQUIV_NETLIST=build/idr_tile/clone/idr_tile.v
TILE_EQUIV_NETLIST ?= $(TILE_NETLIST)
TILE_EQUIV_STAGE   := $(notdir $(patsubst %/,%,$(dir $(TILE_EQUIV_NETLIST))))
TILE_EQUIV_DIR     := $(BUILD)/idr_tile/equiv/$(TILE_EQUIV_STAGE)

TILE_EQUIV_INPUTS  := $(TILE_EQUIV_NETLIST) $(TILE_RTL) $(BUILD)/idr_tile/synth/stages/ladder.txt \
  tools/equiv_job.tcl tools/tools.mk $(KIT_LIBS_SS)

$(TILE_EQUIV_DIR).sha1: $(TILE_EQUIV_NETLIST) FORCE
	$(call stamp,$(TILE_EQUIV_INPUTS),$(SYNTH_VERSION) $(EQUIV_VERSION))

# Scan is compared in functional mode, with scan_en low and the chain outputs
# left out, because the RTL has no scan chains.
$(TILE_EQUIV_DIR).pass: $(TILE_EQUIV_DIR).sha1
	@rm -f $@
	$(call equivalence,idr_tile,$(TILE_EQUIV_DIR),$(TILE_EQUIV_NETLIST),$(TILE_RTL),,$(BUILD)/idr_tile/synth/stages,scan_en 0,scan_out)
	@cp $< $@

.PHONY: tile-equiv
tile-equiv: $(TILE_EQUIV_DIR).pass

# The top is compared with the tiles and the SRAMs as black boxes: each
# tile is proved at its own level, and a macro is compared at its pins.
TOP_EQUIV_NETLIST ?= $(TOP_NETLIST)
TOP_EQUIV_STAGE   := $(notdir $(patsubst %/,%,$(dir $(TOP_EQUIV_NETLIST))))
TOP_EQUIV_DIR     := $(BUILD)/idr_top/equiv/$(TOP_EQUIV_STAGE)
TOP_BLACK_BOXES   := idr_tile fakeram_256x64

TOP_EQUIV_RTL     := $(TOP_RTL) model/fakeram_256x64.sv
TOP_EQUIV_INPUTS  := $(TOP_EQUIV_NETLIST) $(TOP_EQUIV_RTL) tools/equiv_job.tcl tools/tools.mk $(KIT_LIBS_SS)

$(TOP_EQUIV_DIR).sha1: $(TOP_EQUIV_NETLIST) FORCE
	$(call stamp,$(TOP_EQUIV_INPUTS),$(SYNTH_VERSION) $(EQUIV_VERSION))

$(TOP_EQUIV_DIR).pass: $(TOP_EQUIV_DIR).sha1
	@rm -f $@
	$(call equivalence,idr_top,$(TOP_EQUIV_DIR),$(TOP_EQUIV_NETLIST),$(TOP_EQUIV_RTL),,$(BUILD)/idr_top/synth/stages,scan_en 0,scan_out,$(TOP_BLACK_BOXES))
	@cp $< $@

.PHONY: top-equiv equiv
top-equiv: $(TOP_EQUIV_DIR).pass
equiv: tile-equiv eco-equiv

# ============================================================================
# Testbench
# ============================================================================

BENCH_MAKEFILE := $(firstword $(wildcard tb/Makefile tb/bench.mk))

.PHONY: bench
bench:
ifneq ($(BENCH_MAKEFILE),)
	$(MAKE) -f $(BENCH_MAKEFILE) bench
else
	@echo "bench: tb/ holds no makefile with a bench target" >&2; exit 1
endif

# ============================================================================
# Early sign-off
# ============================================================================

# Each level is judged on its placed DEF once there is one, else on its
# synthesized netlist.
# $(call early_input,LEVEL[,DESIGN])
early_input = $(firstword $(wildcard $(BUILD)/$(1)/place/$(or $(2),$(1)).def) $(BUILD)/$(1)/synth/$(or $(2),$(1)).v)

.PHONY: tile-early top-early eco-early early
tile-early: $(if $(wildcard $(BUILD)/idr_tile/place/idr_tile.def),,$(TILE_NETLIST))
	$(SIGNOFF) run signoff/idr_tile.toml -j $(TOOL_THREADS) --early $(call early_input,idr_tile)

# The top's early run reads the tile's timing views at every corner.
top-early: tile-views $(if $(wildcard $(BUILD)/idr_top/place/idr_top.def),,$(TOP_NETLIST))
	$(SIGNOFF) run signoff/idr_top.toml -j $(TOOL_THREADS) --early $(call early_input,idr_top)

# The 1.35 GHz product's top reads release 1.2's tile views at every corner.
eco-early: tile-views eco-src faults-1450-patches $(if $(wildcard $(BUILD)/idr_top_eco/place/idr_top.def),,$(ECO_NETLIST))
	$(SIGNOFF) run signoff/idr_top_eco.toml -j $(TOOL_THREADS) --early $(call early_input,idr_top_eco,idr_top)

# One sign-off run at a time, so the levels go in turn.
early:
	$(MAKE) tile-early
	$(MAKE) eco-early

# The grade's levels, each on its placed DEF once there is one. The top reads
# the grade tile's views and the retargeted planted faults.
.PHONY: tile-1450-early top-1450-early early-1450
tile-1450-early: eco-src $(if $(wildcard $(BUILD)/idr_tile_1450/place/idr_tile.def),,$(TILE_1450_NETLIST))
	$(SIGNOFF) run signoff/idr_tile_1450.toml -j $(TOOL_THREADS) --early $(call early_input,idr_tile_1450,idr_tile)

top-1450-early: tile-1450-views eco-src faults-1450-patches $(if $(wildcard $(BUILD)/idr_top_1450/place/idr_top.def),,$(TOP_1450_NETLIST))
	$(SIGNOFF) run signoff/idr_top_1450.toml -j $(TOOL_THREADS) --early $(call early_input,idr_top_1450,idr_top)

early-1450:
	$(MAKE) tile-1450-early
	$(MAKE) top-1450-early

# ============================================================================
# Layout
# ============================================================================

include flow/tile.mk
include flow/top.mk
include flow/top_eco.mk
include flow/tile_1450.mk
include flow/top_1450.mk
include flow/release12.mk

# The project's checks judge the 1.35 GHz product's top, laid out from the
# patched RTL with the grade's stage scripts.
CHECK_TOP_DEF           := $(ECO_PD)/place/idr_top.def
CHECK_TOP_FLOW          := $(wildcard flow/idr_top_1450/*.tcl flow/top_eco.mk)
CHECK_TOP_NETLIST       := $(ECO_NETLIST)
CHECK_FLAT_TOP_NETLIST  := $(ECO_PD)/views/idr_top.v
CHECK_FLAT_TOP_SPEF     := $(ECO_PD)/views/idr_top_%.spef
CHECK_ARC_NETLISTS      := $(BUILD)/idr_tile/eco/idr_tile.v $(ECO_FINAL)/idr_top.v
CHECK_TOP_ROUTED        := $(ECO_FINAL)/idr_top.def
CHECK_IR_LEVELS         := idr_tile idr_top_eco
CHECK_RTL               := $(ECO_SRC)/rtl
BUMP_DEF                := $(ECO_PD)/floorplan/idr_top.def
BUMP_TOML               := signoff/idr_top.toml signoff/idr_top_eco.toml
VIEWS_TOP_DIR           := $(ECO_PD)/views
VIEWS_TOP_FLOORPLAN     := $(ECO_PD)/floorplan/idr_top.def
VIEWS_TOP_DEF           := $(ECO_FINAL)/idr_top.def
POWER_TOP_ACTIVITY      := $(BUILD)/signoff/idr_top_eco/activity/activity.tcl
SCAN_TOP_NETLIST        := $(ECO_FINAL)/idr_top.v
SCAN_TOP_REPORT         := $(ECO_PD)/cts/idr_top.chains.rpt
ADDED_CELLS_TOP         := $(ECO_PD)
RESET_RTL               := $(ECO_SRC)/rtl

include scripts/checks.mk
include scripts/views.mk
include tools/reset.mk
include tb/scan/scan.mk
include flow/checks_1450.mk
include flow/period_trial.mk
include model/protocol/model.mk
include tests/faults/faults.mk
include tb/gates/gates.mk
include tests/faults/eco/eco_faults.mk
include tests/faults/grade/grade_faults.mk

# ============================================================================
# Integration
# ============================================================================

FLOW_SUMMARIES = $(foreach stage,place cts route eco,$(BUILD)/idr_tile/$(stage)/idr_tile.summary $(ECO_PD)/$(stage)/idr_top.summary)

# Negative flow slack fails unless signoff/pending names it.
.PHONY: slack-gate ci
slack-gate:
	CHECK_SUMMARIES="$(FLOW_SUMMARIES)" CHECK_PENDING=signoff/pending $(TCLSH) scripts/slack_gate.tcl

ci:
	scripts/ci.sh

# ============================================================================
# Sign-off
# ============================================================================

# Every level from RTL to GDS, ECOs included, then the sign-off command on
# each level in turn and the project's own checks. Whole runs take the lock,
# because two at once do not fit this machine's memory.
SIGNOFF_LOCK := $(BUILD)/signoff.lock

.PHONY: signoff-tile signoff-top signoff-top-eco signoff-views signoff-power signoff-checks signoff
# Each whole run records its figures in runs/signoff.csv.
signoff-tile: tile-eco tile-views
	flock $(SIGNOFF_LOCK) $(SIGNOFF) run signoff/idr_tile.toml -j $(TOOL_THREADS) --record --out $(BUILD)/signoff/idr_tile

# Release 1.1's top, which release 1.2 no longer signs off on its own
signoff-top: signoff-tile top-eco top-views top-gds
	flock $(SIGNOFF_LOCK) $(SIGNOFF) run signoff/idr_top.toml -j $(TOOL_THREADS) --record --out $(BUILD)/signoff/idr_top

# The 1.35 GHz product's top
signoff-top-eco: signoff-tile eco-src faults-1450-patches eco-synth eco-stage eco-views eco-gds
	flock $(SIGNOFF_LOCK) $(SIGNOFF) run signoff/idr_top_eco.toml -j $(TOOL_THREADS) --record --out $(BUILD)/signoff/idr_top_eco

# The hand-off views are checked against the same final layout as the whole
# runs, and beside them under make -j2, which fits the memory: a flat corner
# of the top takes about 8 GB next to the top's whole run at 30 GB. The idle
# power needs no whole run and follows the view checks. The power at TT then
# runs beside the project's checks, so make -j2 signoff grows only by the
# part of its 15 minutes that outlasts them.
signoff-views: tile-eco tile-views eco-stage eco-views
	$(MAKE) views-checks
	$(MAKE) views-power-idle

# Block power needs the activity of both whole runs. TT gives the block
# figure, and make views-power adds SS and FF at about 15 minutes a corner.
SIGNOFF_POWER_CORNERS := tt

signoff-power: signoff-top-eco
	$(MAKE) views-power POWER_CORNERS="$(SIGNOFF_POWER_CORNERS)"

signoff-checks: signoff-top-eco
	$(MAKE) checks check-route reset-check scan-sim eco-equiv eco-faults

# Result lines of the view checks and the power totals by level, in
# $(BUILD)/views_checks/summary.txt
SIGNOFF_VIEW_LOGS := $(foreach name,lef_tile lef_top liberty_tile liberty_tile_shift liberty_top liberty_top_shift \
  power power_idle,$(BUILD)/views_checks/$(name).log)

# Release 1.2 signed off again at the head, as its release run did
.PHONY: signoff-release12
signoff-release12: signoff-views signoff-power signoff-checks
	@{ grep -H '^CHECK ' $(SIGNOFF_VIEW_LOGS) | sed 's|^.*/||'; \
	  grep -E '^  [a-z]+ +(total|level) ' $(BUILD)/views_checks/power.rpt; \
	  grep -E '^  [a-z]+ +(total|level) ' $(BUILD)/views_checks/power_idle.rpt | sed 's/^/  idle/'; } \
	  | tee $(BUILD)/views_checks/summary.txt

# ============================================================================
# Sign-off of release 1.3
# ============================================================================

# The 1.45 GHz grade's two levels, each whole run recorded, with the grade's
# view checks, power and project checks, and release 1.2 rebuilt at the head
# and compared with its recorded checksums.
.PHONY: signoff-tile-1450 signoff-top-1450 signoff-views-1450 signoff-power-1450 signoff-checks-1450
signoff-tile-1450: eco-src tile-1450-eco tile-1450-views
	flock $(SIGNOFF_LOCK) $(SIGNOFF) run signoff/idr_tile_1450.toml -j $(TOOL_THREADS) --record --out $(BUILD)/signoff/idr_tile_1450

signoff-top-1450: signoff-tile-1450 eco-src faults-1450-patches top-1450-eco top-1450-views top-1450-gds
	flock $(SIGNOFF_LOCK) $(SIGNOFF) run signoff/idr_top_1450.toml -j $(TOOL_THREADS) --record --out $(BUILD)/signoff/idr_top_1450

signoff-views-1450: tile-1450-views top-1450-views
	$(MAKE) views-checks-1450
	$(MAKE) views-power-idle-1450

signoff-power-1450: signoff-top-1450
	$(MAKE) views-power-1450 POWER_CORNERS="$(SIGNOFF_POWER_CORNERS)"

signoff-checks-1450: signoff-top-1450
	$(MAKE) checks-1450 check-route-1450 reset-check-1450 scan-sim-1450 equiv-1450 faults-1450

SIGNOFF_1450_VIEW_LOGS := $(foreach name,lef_tile lef_top liberty_tile liberty_tile_shift liberty_top liberty_top_shift \
  power power_idle,$(BUILD)/views_checks_1450/$(name).log)

signoff: signoff-views-1450 signoff-power-1450 signoff-checks-1450 release12-check
	@{ grep -H '^CHECK ' $(SIGNOFF_1450_VIEW_LOGS) | sed 's|^.*/||'; \
	  grep -E '^  [a-z]+ +(total|level) ' $(BUILD)/views_checks_1450/power.rpt; \
	  grep -E '^  [a-z]+ +(total|level) ' $(BUILD)/views_checks_1450/power_idle.rpt | sed 's/^/  idle/'; } \
	  | tee $(BUILD)/views_checks_1450/summary.txt

.PHONY: place route handoff
place: tile-place eco-place
route: tile-route eco-route

# Hand-off views of both grades: GDS, LEF, Liberty per corner, netlist, SPEF
# per corner and SDC per mode, in build/idr_top_eco/views/ and
# build/idr_top_eco/final/ for 1.35 GHz, and in build/idr_top_1450/views/ and
# build/idr_top_1450/final/ for 1.45 GHz.
handoff: tile-views eco-views eco-gds tile-1450-views top-1450-views top-1450-gds
