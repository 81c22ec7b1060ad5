# ----------------------------------------------------------------------------
# checks.mk : project checks beyond the sign-off command
# ----------------------------------------------------------------------------

BUILD              ?= build
FLOW_HOME          ?= /opt/orfs/flow
KIT_DIR            ?= $(FLOW_HOME)/platforms/asap7
OPENROAD           ?= openroad
VERILATOR          ?= verilator
TCLSH              ?= tclsh
STA                ?= sta
CHECK_THREADS      ?= 4

CHECK_DIR          := $(BUILD)/checks
CHECK_SELFTEST     := $(CHECK_DIR)/selftest
CHECK_CASES        := tests/cases/checks

# $(call check_kit_libs,CORNER) with CORNER one of SS, TT, FF
check_kit_libs     = $(foreach vt,RVT LVT SLVT,$(addprefix $(KIT_DIR)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib))

CHECK_SS_LIBS      := $(call check_kit_libs,SS)
CHECK_SRAM_LIB     := $(KIT_DIR)/lib/NLDM/fakeram_256x64.lib
CHECK_CELL_LEFS    := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
CHECK_SRAM_LEF     := $(KIT_DIR)/lef/fakeram_256x64.lef

CHECK_TILE_DEF     ?= $(BUILD)/idr_tile/place/idr_tile.def
CHECK_TOP_DEF      ?= $(BUILD)/idr_top/place/idr_top.def
CHECK_TILE_LEF     ?= $(BUILD)/idr_tile/views/idr_tile.lef
CHECK_TILE_NETLIST ?= $(BUILD)/idr_tile/synth/idr_tile.v
CHECK_TOP_NETLIST  ?= $(BUILD)/idr_top/synth/idr_top.v
CHECK_TILE_PLACED  ?= $(BUILD)/idr_tile/place/idr_tile.v
CHECK_TILE_FLOW    ?= $(wildcard flow/idr_tile/*.tcl flow/tile.mk)
CHECK_TOP_FLOW     ?= $(wildcard flow/idr_top/*.tcl flow/top.mk)

# Scan chains are judged once stitched, so a layout before stitching passes
# only with CHECK_CHAINS=pending.
CHECK_CHAINS       ?= expected

# Recursion goes through the makefile that make was started with, which is
# the root Makefile or this fragment alone.
CHECK_MAKE         := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

CHECK_OPENROAD     = $(OPENROAD) -threads $(CHECK_THREADS) -no_init -no_splash -exit

# $(call check_run,NAME,COMMAND): the tool log goes to $(CHECK_DIR)/NAME.log,
# the check's own lines to the terminal. No result line is a failure.
define check_run
@mkdir -p $(CHECK_DIR)
@$(2) > $(CHECK_DIR)/$(1).log 2>&1 && status=0 || status=$$?; \
grep -E '^(  |CHECK )' $(CHECK_DIR)/$(1).log || true; \
if ! grep -q '^CHECK ' $(CHECK_DIR)/$(1).log; then \
  tail -5 $(CHECK_DIR)/$(1).log; echo "CHECK $(1) FAIL none -"; status=2; \
fi; \
exit $$status
endef

# ============================================================================
# Floorplan, pins, layers and chains
# ============================================================================

floorplan_tile_command = CHECK_LEVEL=tile CHECK_DEF=$(1) CHECK_LEFS="$(CHECK_CELL_LEFS)" \
  CHECK_FLOW_FILES="$(2)" CHECK_CHAINS=$(3) $(CHECK_OPENROAD) scripts/check_floorplan.tcl
floorplan_top_command = CHECK_LEVEL=top CHECK_DEF=$(1) \
  CHECK_LEFS="$(CHECK_CELL_LEFS) $(CHECK_SRAM_LEF) $(2)" \
  CHECK_FLOW_FILES="$(3)" CHECK_CHAINS=$(4) $(CHECK_OPENROAD) scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-tile check-floorplan-top
check-floorplan-tile:
	$(call check_run,floorplan_tile,$(call floorplan_tile_command,$(CHECK_TILE_DEF),$(CHECK_TILE_FLOW),$(CHECK_CHAINS)))

check-floorplan-top:
	$(call check_run,floorplan_top,$(call floorplan_top_command,$(CHECK_TOP_DEF),$(CHECK_TILE_LEF),$(CHECK_TOP_FLOW),$(CHECK_CHAINS)))

check-floorplan:
	@status=0; \
	$(CHECK_MAKE) check-floorplan-tile || status=1; \
	$(CHECK_MAKE) check-floorplan-top || status=1; \
	exit $$status

# ============================================================================
# Stage fill
# ============================================================================

# The limit is 70% of the period. Left empty, the script's own 518 ps of
# release 1.2 applies.
CHECK_TILE_SDC         ?= constraints/idr_tile_func.sdc
CHECK_STAGE_FILL_LIMIT ?=

stage_fill_command = CHECK_DEF=$(1) CHECK_NETLIST=$(2) CHECK_LEFS="$(CHECK_CELL_LEFS)" \
  CHECK_LIBS="$(CHECK_SS_LIBS)" CHECK_SDC=$(3) CHECK_RC=$(KIT_DIR)/setRC.tcl \
  $(if $(CHECK_STAGE_FILL_LIMIT),CHECK_LIMIT=$(CHECK_STAGE_FILL_LIMIT) )$(CHECK_OPENROAD) scripts/stage_fill.tcl

.PHONY: check-stage-fill
check-stage-fill:
	$(call check_run,stage_fill,$(call stage_fill_command,$(CHECK_TILE_DEF),,$(CHECK_TILE_SDC)))

# ============================================================================
# Latency
# ============================================================================

LATENCY_DIR        := $(CHECK_DIR)/latency
LATENCY_BINARY     := $(LATENCY_DIR)/Vlatency_harness
LATENCY_HARNESS    := tests/latency/latency_pkg.sv tests/latency/latency_sram_probe.sv \
  tests/latency/latency_harness.sv
CHECK_RTL          ?= rtl
LATENCY_SOURCES    := $(LATENCY_HARNESS) $(patsubst rtl/%,$(CHECK_RTL)/%,$(sort $(wildcard rtl/*.sv))) \
  model/fakeram_256x64.sv model/ICGx1_ASAP7_75t_R.sv
LATENCY_ARGS    ?=

# The package and the probe come first, since the RTL files carry no order.
$(LATENCY_BINARY): $(LATENCY_SOURCES) tests/latency/latency_main.cpp scripts/checks.mk
	@mkdir -p $(LATENCY_DIR)
	@$(VERILATOR) --cc --exe -Wno-fatal -Wno-lint -Wno-style -O2 \
	  --top-module latency_harness -Mdir $(LATENCY_DIR)/build -o ../Vlatency_harness \
	  $(filter-out tests/latency/latency_harness.sv,$(LATENCY_SOURCES)) tests/latency/latency_harness.sv \
	  $(abspath tests/latency/latency_main.cpp) > $(LATENCY_DIR)/verilate.log 2>&1 \
	  || { tail -20 $(LATENCY_DIR)/verilate.log; exit 1; }
	@MAKEFLAGS= $(MAKE) -C $(LATENCY_DIR)/build -f Vlatency_harness.mk -j $(CHECK_THREADS) \
	  > $(LATENCY_DIR)/compile.log 2>&1 || { tail -20 $(LATENCY_DIR)/compile.log; exit 1; }

.PHONY: check-latency
check-latency:
	@$(CHECK_MAKE) $(LATENCY_BINARY) || { echo "CHECK latency FAIL none 21"; exit 2; }
	$(call check_run,latency,$(LATENCY_BINARY) $(LATENCY_ARGS))

# ============================================================================
# SLVT share
# ============================================================================

# Each file is counted alone. The flat netlists, when given, are also read
# as one design, the top with its tiles.
CHECK_SLVT_FILES   ?= $(CHECK_TILE_NETLIST) $(CHECK_TILE_DEF) $(CHECK_TOP_NETLIST) $(CHECK_TOP_DEF)
CHECK_SLVT_FLAT    ?=

.PHONY: check-slvt-share
check-slvt-share:
	$(call check_run,slvt_share,CHECK_FILES="$(CHECK_SLVT_FILES)" \
	  $(if $(CHECK_SLVT_FLAT),CHECK_FLAT_NETLISTS="$(CHECK_SLVT_FLAT)" )$(TCLSH) scripts/slvt_share.tcl)

# ============================================================================
# Clone fanout
# ============================================================================

clone_fanout_command = CHECK_DEF=$(1) CHECK_NETLIST=$(2) CHECK_LEFS="$(CHECK_CELL_LEFS)" \
  $(CHECK_OPENROAD) scripts/clone_fanout.tcl

.PHONY: check-clone-fanout
check-clone-fanout:
	$(call check_run,clone_fanout,$(call clone_fanout_command,,$(CHECK_TILE_PLACED)))

# ============================================================================
# Flat timing and clock through the hierarchy
# ============================================================================

# The router times a session of the flat block in seconds, OpenSTA alone in
# about seven minutes. OpenSTA also stops the clock behind every clock gate
# in shift mode, which the clock check then reports as unclocked registers.
CHECK_TIMER        ?= $(or $(PNR),$(STA))

# Final views of both levels. In the SPEF names % stands for the corner (ss,
# tt, ff), and the word none reads no parasitics at that level.
CHECK_FLAT_TOP_NETLIST  ?= $(BUILD)/idr_top/views/idr_top.v
CHECK_FLAT_TILE_NETLIST ?= $(BUILD)/idr_tile/views/idr_tile.v
CHECK_FLAT_TOP_SPEF     ?= $(BUILD)/idr_top/views/idr_top_%.spef
CHECK_FLAT_TILE_SPEF    ?= $(BUILD)/idr_tile/views/idr_tile_%.spef
CHECK_FLAT_MODES        ?= func constraints/idr_top_func.sdc shift constraints/idr_top_shift.sdc
CHECK_TILE_INSTANCES    ?= $(foreach index,0 1 2 3 4 5 6 7,u_tile$(index))

# The design that a flat check reads, which a self-test case may replace
FLAT_TOP_NETLIST   = $(CHECK_FLAT_TOP_NETLIST)
FLAT_TILE_NETLIST  = $(CHECK_FLAT_TILE_NETLIST)
FLAT_TOP_SPEF      = $(CHECK_FLAT_TOP_SPEF)
FLAT_TILE_SPEF     = $(CHECK_FLAT_TILE_SPEF)
FLAT_MODES         = $(CHECK_FLAT_MODES)

# $(call flat_command,SCRIPT,WORK)
flat_command = CHECK_TIMER="$(CHECK_TIMER) -threads $(CHECK_THREADS) -no_init -no_splash -exit" \
  CHECK_WORK=$(2) CHECK_MODES="$(FLAT_MODES)" CHECK_TILE_INSTANCES="$(CHECK_TILE_INSTANCES)" \
  CHECK_LIBS_SS="$(call check_kit_libs,SS) $(CHECK_SRAM_LIB)" \
  CHECK_LIBS_TT="$(call check_kit_libs,TT) $(CHECK_SRAM_LIB)" \
  CHECK_LIBS_FF="$(call check_kit_libs,FF) $(CHECK_SRAM_LIB)" \
  CHECK_LEFS="$(CHECK_CELL_LEFS) $(CHECK_SRAM_LEF)" \
  CHECK_TOP_NETLIST=$(FLAT_TOP_NETLIST) CHECK_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
  CHECK_TOP_SPEF=$(FLAT_TOP_SPEF) CHECK_TILE_SPEF=$(FLAT_TILE_SPEF) $(TCLSH) $(1)

.PHONY: check-flat-timing check-clock-flat
check-flat-timing:
	$(call check_run,flat_timing,$(call flat_command,scripts/flat_timing.tcl,$(CHECK_DIR)/flat_timing))

check-clock-flat:
	$(call check_run,clock_flat,$(call flat_command,scripts/clock_flat.tcl,$(CHECK_DIR)/clock_flat))

# ============================================================================
# IR drop of both levels
# ============================================================================

CHECK_SIGNOFF_DIR  ?= $(BUILD)/signoff
CHECK_IR_LEVELS    ?= idr_tile idr_top

.PHONY: check-ir-sum
check-ir-sum:
	$(call check_run,ir_sum,CHECK_SIGNOFF_DIR=$(CHECK_SIGNOFF_DIR) CHECK_LEVELS="$(CHECK_IR_LEVELS)" $(TCLSH) scripts/ir_sum.tcl)

# ============================================================================
# Untimed arcs
# ============================================================================

# Cells whose fast arcs the slow views lack are untimed at FF in a session
# with both corners, so none may stand in a final netlist.
CHECK_ARC_NETLISTS ?= $(BUILD)/idr_tile/eco/idr_tile.v $(BUILD)/idr_top/eco/idr_top.v

untimed_arcs_command = CHECK_WORK=$(2) CHECK_LIBS_SS="$(call check_kit_libs,SS)" \
  CHECK_LIBS_FF="$(call check_kit_libs,FF)" CHECK_NETLISTS="$(1)" \
  $(STA) -no_init -no_splash -exit scripts/untimed_arcs.tcl

.PHONY: check-untimed-arcs
check-untimed-arcs:
	$(call check_run,untimed_arcs,$(call untimed_arcs_command,$(CHECK_ARC_NETLISTS),$(CHECK_DIR)/untimed_arcs))

# ============================================================================
# Supply bumps
# ============================================================================

# The [power] sources of the top's sign-off configuration follow the die and
# the M9 straps of its floorplan DEF.
PYTHON             ?= python3
BUMP_DEF           ?= $(BUILD)/idr_top/floorplan/idr_top.def
BUMP_TOML          ?= signoff/idr_top.toml

# $(call bump_command,DEF,TOML)
bump_command = $(PYTHON) scripts/bump_sources.py --def $(1) --toml $(2)

.PHONY: bumps check-bumps
bumps:
	for toml in $(BUMP_TOML); do $(call bump_command,$(BUMP_DEF),$$toml); done

check-bumps:
	$(call check_run,bumps,for toml in $(BUMP_TOML); do $(call bump_command,$(BUMP_DEF),$$toml) --out $(CHECK_DIR)/bumps.toml --check || exit 1; done)

# ============================================================================
# All checks
# ============================================================================

# ============================================================================
# Routed nets
# ============================================================================

CHECK_TILE_ROUTED  ?= $(BUILD)/idr_tile/route/idr_tile.def
CHECK_TOP_ROUTED   ?= $(BUILD)/idr_top/route/idr_top.def

# A speed grade's suffix to the design name in its pending rows, such as _1450
CHECK_LEVEL_SUFFIX ?=

route_check_command = CHECK_DEF=$(1) CHECK_LEFS="$(2)" CHECK_PENDING=signoff/pending \
  $(if $(CHECK_LEVEL_SUFFIX),CHECK_LEVEL_SUFFIX=$(CHECK_LEVEL_SUFFIX) )$(CHECK_OPENROAD) scripts/route_check.tcl

.PHONY: check-route check-route-tile check-route-top
check-route-tile:
	$(call check_run,route_tile,$(call route_check_command,$(CHECK_TILE_ROUTED),$(CHECK_CELL_LEFS)))

check-route-top:
	$(call check_run,route_top,$(call route_check_command,$(CHECK_TOP_ROUTED),$(CHECK_CELL_LEFS) $(CHECK_SRAM_LEF) $(CHECK_TILE_LEF)))

check-route:
	@status=0; \
	$(CHECK_MAKE) check-route-tile || status=1; \
	$(CHECK_MAKE) check-route-top || status=1; \
	exit $$status

CHECK_TARGETS      := check-floorplan-tile check-floorplan-top check-stage-fill check-latency \
  check-slvt-share check-clone-fanout check-flat-timing check-clock-flat check-ir-sum \
  check-bumps check-untimed-arcs

# Every check runs even after a failure, and the summary names the failures.
.PHONY: checks
checks:
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
	  echo "== $$target"; \
	  $(CHECK_MAKE) $$target || failed="$$failed $$target"; \
	done; \
	total=$(words $(CHECK_TARGETS)); count=$$(echo $$failed | wc -w); \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; fi; \
	echo "checks: $$((total - count)) passed, $$count failed"; \
	test -z "$$failed"

# ============================================================================
# Self-test on bad inputs
# ============================================================================

# Each case runs one check on an input from tests/cases/checks. A bad input must
# end in FAIL with a figure (not "none", which means the check could not run)
# and must print the line named by its pattern. A good input must pass.
# $(call selftest_case,NAME,EXPECT,PATTERN,COMMAND)
define selftest_case
@mkdir -p $(CHECK_SELFTEST)
@$(4) > $(CHECK_SELFTEST)/$(1).log 2>&1 && status=0 || status=$$?; \
result=$$(grep '^CHECK ' $(CHECK_SELFTEST)/$(1).log | tail -1 || true); \
case "$(2):$$status:$$result" in \
  FAIL:0:*|FAIL:*" FAIL none "*) verdict=wrong ;; \
  FAIL:*" FAIL "*) verdict=right; grep -q -e '$(3)' $(CHECK_SELFTEST)/$(1).log || verdict=wrong ;; \
  PASS:0:*" PASS "*) verdict=right ;; \
  *) verdict=wrong ;; \
esac; \
printf '%-34s expect %-4s got %-40s %s\n' $(1) $(2) "$${result:-no result line}" $$verdict; \
echo $$verdict > $(CHECK_SELFTEST)/$(1).verdict
endef

SELFTEST_CASES     := floorplan-tile-good floorplan-tile-pin-east floorplan-tile-chain-cut \
  floorplan-tile-sparse floorplan-tile-unstitched floorplan-tile-pending floorplan-tile-layers \
  floorplan-top-good floorplan-top-unmirrored floorplan-top-tall floorplan-top-wide-channel floorplan-missing \
  stage-fill-good stage-fill-short clone-fanout-good clone-fanout-wide clone-fanout-none \
  slvt-share-good slvt-share-40 slvt-share-unparsed latency-limit \
  flat-timing-good flat-timing-slow flat-timing-missing clock-flat-good clock-flat-late \
  clock-flat-slew ir-sum-good ir-sum-over ir-sum-missing \
  route-unrouted bumps-good bumps-narrow untimed-arcs-good untimed-arcs-xor \
  slack-gate-good slack-gate-slew

.PHONY: checks-selftest $(addprefix selftest-,$(SELFTEST_CASES))

# The flow's gate on a routed summary within the slew and load targets, and
# on one whose worst slew is over the limit. No pending list excuses them.
slack_gate_command = CHECK_SUMMARIES="$(1)" CHECK_PENDING=/dev/null $(TCLSH) scripts/slack_gate.tcl
selftest-slack-gate-good:
	$(call selftest_case,$@,PASS,,$(call slack_gate_command,$(CHECK_CASES)/slack_gate_good/eco/idr_top.summary))
selftest-slack-gate-slew:
	$(call selftest_case,$@,FAIL,eco_slew_idr_top .*FAIL,$(call slack_gate_command,$(CHECK_CASES)/slack_gate_slew/eco/idr_top.summary))

# A placed DEF carries no wires, so every net counts as unrouted.
selftest-route-unrouted:
	$(call selftest_case,$@,FAIL,unrouted,$(call route_check_command,$(CHECK_CASES)/floorplan_tile_good.def,$(CHECK_CELL_LEFS)))

selftest-floorplan-tile-good:
	$(call selftest_case,$@,PASS,,$(call floorplan_tile_command,$(CHECK_CASES)/floorplan_tile_good.def,$(CHECK_CASES)/floorplan_tile_flow.tcl,expected))
selftest-floorplan-tile-pin-east:
	$(call selftest_case,$@,FAIL,fd_valid .east edge,$(call floorplan_tile_command,$(CHECK_CASES)/floorplan_tile_pin_east.def,$(CHECK_CASES)/floorplan_tile_flow.tcl,expected))
selftest-floorplan-tile-chain-cut:
	$(call selftest_case,$@,FAIL,chain  2  broken,$(call floorplan_tile_command,$(CHECK_CASES)/floorplan_tile_chain_cut.def,$(CHECK_CASES)/floorplan_tile_flow.tcl,expected))
selftest-floorplan-tile-sparse:
	$(call selftest_case,$@,FAIL,FAIL  placed utilization,$(call floorplan_tile_command,$(CHECK_CASES)/floorplan_tile_sparse.def,$(CHECK_CASES)/floorplan_tile_flow.tcl,expected))
selftest-floorplan-tile-unstitched:
	$(call selftest_case,$@,FAIL,FAIL  scan chains unstitched,$(call floorplan_tile_command,$(CHECK_CASES)/floorplan_tile_unstitched.def,$(CHECK_CASES)/floorplan_tile_flow.tcl,expected))
selftest-floorplan-tile-pending:
	$(call selftest_case,$@,PASS,,$(call floorplan_tile_command,$(CHECK_CASES)/floorplan_tile_unstitched.def,$(CHECK_CASES)/floorplan_tile_flow.tcl,pending))
selftest-floorplan-tile-layers:
	$(call selftest_case,$@,FAIL,FAIL  floorplan_tile_layers.tcl set_routing_layers M7,$(call floorplan_tile_command,$(CHECK_CASES)/floorplan_tile_good.def,$(CHECK_CASES)/floorplan_tile_layers.tcl,expected))
selftest-floorplan-top-good:
	$(call selftest_case,$@,PASS,,$(call floorplan_top_command,$(CHECK_CASES)/floorplan_top_good.def,$(CHECK_CASES)/floorplan_tile_abstract.lef,$(CHECK_CASES)/floorplan_top_flow.tcl,expected))
selftest-floorplan-top-unmirrored:
	$(call selftest_case,$@,FAIL,FAIL  u_tile5 R0,$(call floorplan_top_command,$(CHECK_CASES)/floorplan_top_unmirrored.def,$(CHECK_CASES)/floorplan_tile_abstract.lef,$(CHECK_CASES)/floorplan_top_flow.tcl,expected))
selftest-floorplan-top-tall:
	$(call selftest_case,$@,FAIL,FAIL  outline height/width 2.37,$(call floorplan_top_command,$(CHECK_CASES)/floorplan_top_tall.def,$(CHECK_CASES)/floorplan_tile_abstract.lef,$(CHECK_CASES)/floorplan_top_flow.tcl,expected))
selftest-floorplan-top-wide-channel:
	$(call selftest_case,$@,FAIL,FAIL  u_tile0 west of u_tile7. channel 16.00,$(call floorplan_top_command,$(CHECK_CASES)/floorplan_top_wide_channel.def,$(CHECK_CASES)/floorplan_tile_abstract.lef,$(CHECK_CASES)/floorplan_top_flow.tcl,expected))

# A check that cannot run must fail too, here with no figure at all.
selftest-floorplan-missing:
	@mkdir -p $(CHECK_SELFTEST)
	@$(call floorplan_tile_command,$(CHECK_SELFTEST)/absent.def,$(CHECK_CASES)/floorplan_tile_flow.tcl,expected) \
	  > $(CHECK_SELFTEST)/$@.log 2>&1 && status=0 || status=$$?; \
	result=$$(grep '^CHECK ' $(CHECK_SELFTEST)/$@.log | tail -1 || true); \
	case "$$status:$$result" in 0:*) verdict=wrong ;; *" FAIL none "*) verdict=right ;; *) verdict=wrong ;; esac; \
	printf '%-34s expect %-4s got %-40s %s\n' $@ FAIL "$${result:-no result line}" $$verdict; \
	echo $$verdict > $(CHECK_SELFTEST)/$@.verdict

selftest-stage-fill-good:
	$(call selftest_case,$@,PASS,,$(call stage_fill_command,,$(CHECK_CASES)/stage_fill_good.v,$(CHECK_CASES)/stage_fill.sdc))
selftest-stage-fill-short:
	$(call selftest_case,$@,FAIL,azimuth -> product .* FAIL,$(call stage_fill_command,,$(CHECK_CASES)/stage_fill_short.v,$(CHECK_CASES)/stage_fill.sdc))

selftest-clone-fanout-good:
	$(call selftest_case,$@,PASS,,$(call clone_fanout_command,,$(CHECK_CASES)/clone_fanout_good.v))
selftest-clone-fanout-wide:
	$(call selftest_case,$@,FAIL,30  u_broadcast,$(call clone_fanout_command,,$(CHECK_CASES)/clone_fanout_wide.v))
selftest-clone-fanout-none:
	$(call selftest_case,$@,FAIL,no clone,$(call clone_fanout_command,,$(CHECK_CASES)/clone_fanout_none.v))

selftest-slvt-share-good:
	$(call selftest_case,$@,PASS,,CHECK_FILES=$(CHECK_CASES)/floorplan_tile_good.def $(TCLSH) scripts/slvt_share.tcl)
selftest-slvt-share-40:
	$(call selftest_case,$@,FAIL,40.00%,CHECK_FILES=$(CHECK_CASES)/slvt_share_40.v $(TCLSH) scripts/slvt_share.tcl)

# A statement the netlist reader does not know ends the check with no figure.
selftest-slvt-share-unparsed:
	@mkdir -p $(CHECK_SELFTEST)
	@sed 's/^endmodule/  always @(posedge clk) q2 <= q;\nendmodule/' $(CHECK_CASES)/slvt_share_40.v > $(CHECK_SELFTEST)/unparsed.v
	@CHECK_FILES=$(CHECK_SELFTEST)/unparsed.v $(TCLSH) scripts/slvt_share.tcl > $(CHECK_SELFTEST)/$@.log 2>&1 && status=0 || status=$$?; \
	result=$$(grep '^CHECK ' $(CHECK_SELFTEST)/$@.log | tail -1 || true); \
	case "$$status:$$result" in 0:*) verdict=wrong ;; *" FAIL none "*) verdict=right ;; *) verdict=wrong ;; esac; \
	grep -q 'unparsed statement' $(CHECK_SELFTEST)/$@.log || verdict=wrong; \
	printf '%-34s expect %-4s got %-40s %s\n' $@ FAIL "$${result:-no result line}" $$verdict; \
	echo $$verdict > $(CHECK_SELFTEST)/$@.verdict

# The real design at a limit that it cannot meet
selftest-latency-limit:
	@$(CHECK_MAKE) $(LATENCY_BINARY) || true
	$(call selftest_case,$@,FAIL,^  latency  groups,$(LATENCY_BINARY) +limit=10)

# A check that cannot run must end as FAIL with no figure, and must name the
# cause given by its pattern.
# $(call selftest_unable,NAME,PATTERN,COMMAND)
define selftest_unable
@mkdir -p $(CHECK_SELFTEST)
@$(3) > $(CHECK_SELFTEST)/$(1).log 2>&1 && status=0 || status=$$?; \
result=$$(grep '^CHECK ' $(CHECK_SELFTEST)/$(1).log | tail -1 || true); \
case "$$status:$$result" in 0:*) verdict=wrong ;; *" FAIL none "*) verdict=right ;; *) verdict=wrong ;; esac; \
grep -q -e '$(2)' $(CHECK_SELFTEST)/$(1).log || verdict=wrong; \
printf '%-34s expect %-4s got %-40s %s\n' $(1) FAIL "$${result:-no result line}" $$verdict; \
echo $$verdict > $(CHECK_SELFTEST)/$(1).verdict
endef

# The small flat design: eight tiles of four chains with three flip-flops
# each, eight top chains of two, and one SRAM
FLAT_CASE_TARGETS  := $(addprefix selftest-,flat-timing-good flat-timing-slow flat-timing-missing \
  clock-flat-good clock-flat-late clock-flat-slew)
$(FLAT_CASE_TARGETS): FLAT_TOP_NETLIST  = $(CHECK_CASES)/flat_top.v
$(FLAT_CASE_TARGETS): FLAT_TILE_NETLIST = $(CHECK_CASES)/flat_tile.v
$(FLAT_CASE_TARGETS): FLAT_TOP_SPEF     = $(CHECK_CASES)/flat_top.spef
$(FLAT_CASE_TARGETS): FLAT_TILE_SPEF    = $(CHECK_CASES)/flat_tile.spef
$(FLAT_CASE_TARGETS): FLAT_MODES        = func $(CHECK_CASES)/flat_func.sdc shift $(CHECK_CASES)/flat_shift.sdc

# A 4 pF load on one data net of the tile
selftest-flat-timing-slow: FLAT_TILE_SPEF = $(CHECK_CASES)/flat_tile_slow.spef
selftest-flat-timing-missing: FLAT_TILE_NETLIST = $(CHECK_SELFTEST)/absent.v
# A 400 fF load on the clock net of the tile
selftest-clock-flat-late: FLAT_TILE_SPEF = $(CHECK_CASES)/flat_tile_late.spef
# A clock slew limit of 5 ps
selftest-clock-flat-slew: FLAT_MODES = func $(CHECK_CASES)/clock_slew/flat_func.sdc \
  shift $(CHECK_CASES)/clock_slew/flat_shift.sdc

selftest-flat-timing-good:
	$(call selftest_case,$@,PASS,,$(call flat_command,scripts/flat_timing.tcl,$(CHECK_SELFTEST)/$@))
selftest-flat-timing-slow:
	$(call selftest_case,$@,FAIL,setup .* FAIL u_tile0/flop_3_1/D,$(call flat_command,scripts/flat_timing.tcl,$(CHECK_SELFTEST)/$@))
selftest-flat-timing-missing:
	$(call selftest_unable,$@,missing input .*absent.v,$(call flat_command,scripts/flat_timing.tcl,$(CHECK_SELFTEST)/$@))
selftest-clock-flat-good:
	$(call selftest_case,$@,PASS,,$(call flat_command,scripts/clock_flat.tcl,$(CHECK_SELFTEST)/$@))
selftest-clock-flat-late:
	$(call selftest_case,$@,FAIL,^  func   ss .* FAIL u_tile,$(call flat_command,scripts/clock_flat.tcl,$(CHECK_SELFTEST)/$@))
selftest-clock-flat-slew:
	$(call selftest_case,$@,FAIL,over 5 ps  FAIL,$(call flat_command,scripts/clock_flat.tcl,$(CHECK_SELFTEST)/$@))

# Drops of a tile and a top run per rail, beside a partial run to be skipped
selftest-ir-sum-good:
	$(call selftest_case,$@,PASS,,CHECK_SIGNOFF_DIR=$(CHECK_CASES)/ir_sum_good $(TCLSH) scripts/ir_sum.tcl)
selftest-ir-sum-over:
	$(call selftest_case,$@,FAIL,VSS .* 3.060  FAIL,CHECK_SIGNOFF_DIR=$(CHECK_CASES)/ir_sum_over $(TCLSH) scripts/ir_sum.tcl)
selftest-ir-sum-missing:
	$(call selftest_case,$@,FAIL,VSS .* FAIL. figure missing,CHECK_SIGNOFF_DIR=$(CHECK_CASES)/ir_sum_missing $(TCLSH) scripts/ir_sum.tcl)

# Bump sources of a small DEF that holds only its die and M9 straps, against
# a configuration made from it, and with the die cut to 185 um wide, which
# drops the east column of VSS bumps
selftest-bumps-good:
	$(call selftest_case,$@,PASS,,$(call bump_command,$(CHECK_CASES)/bumps_good.def,$(CHECK_CASES)/bumps.toml) --out $(CHECK_SELFTEST)/$@.toml --check)
selftest-bumps-narrow:
	$(call selftest_case,$@,FAIL,differs from make bumps,$(call bump_command,$(CHECK_CASES)/bumps_narrow.def,$(CHECK_CASES)/bumps.toml) --out $(CHECK_SELFTEST)/$@.toml --check)

# The planted XOR is the RVT one, whose fast view carries arcs that the slow
# view lacks.
selftest-untimed-arcs-good:
	$(call selftest_case,$@,PASS,,$(call untimed_arcs_command,$(CHECK_CASES)/untimed_arcs_good.v,$(CHECK_SELFTEST)/$@))
selftest-untimed-arcs-xor:
	$(call selftest_case,$@,FAIL,XOR2x2_ASAP7_75t_R 1,$(call untimed_arcs_command,$(CHECK_CASES)/untimed_arcs_xor.v,$(CHECK_SELFTEST)/$@))

checks-selftest:
	@mkdir -p $(CHECK_SELFTEST)
	@rm -f $(CHECK_SELFTEST)/*.verdict
	@for case in $(SELFTEST_CASES); do \
	  $(CHECK_MAKE) selftest-$$case || echo wrong > $(CHECK_SELFTEST)/selftest-$$case.verdict; \
	done
	@right=$$(cat $(CHECK_SELFTEST)/*.verdict | grep -c '^right' || true); \
	wrong=$$(cat $(CHECK_SELFTEST)/*.verdict | grep -c -v '^right' || true); \
	echo "checks-selftest: $$right passed, $$wrong failed"; \
	test $$wrong -eq 0

# ============================================================================
# Cells added beyond synthesis
# ============================================================================

# The top's cells by the step that added them, and its hold cells by the
# pins that they delay, from the netlist of each stage
ADDED_CELLS_STAGES := floorplan place cts route eco
ADDED_CELLS_REPORT ?= $(BUILD)/checks/added_cells_top.rpt
ADDED_CELLS_TOP    ?= $(BUILD)/idr_top

.PHONY: report-added-cells added-cells-selftest
report-added-cells:
	@mkdir -p $(dir $(ADDED_CELLS_REPORT))
	$(PYTHON) scripts/added_cells.py --synth $(ADDED_CELLS_TOP)/synth/idr_top.v \
	  $(foreach stage,$(ADDED_CELLS_STAGES),--stage $(stage)=$(ADDED_CELLS_TOP)/$(stage)/idr_top.v) \
	  --report $(ADDED_CELLS_REPORT)

# A cell whose name gives no cause must fail the report.
added-cells-selftest:
	$(PYTHON) scripts/added_cells.py --synth $(CHECK_CASES)/added_cells_synth.v \
	  --stage place=$(CHECK_CASES)/added_cells_good.v > /dev/null
	@if $(PYTHON) scripts/added_cells.py --synth $(CHECK_CASES)/added_cells_synth.v \
	    --stage place=$(CHECK_CASES)/added_cells_unknown.v > /dev/null 2>&1; then \
	  echo "added-cells-selftest: a cell of no known cause was counted" >&2; exit 1; \
	fi
	@echo "added-cells-selftest: the planted good netlist passes and the unknown cell fails"
