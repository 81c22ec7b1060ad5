# ----------------------------------------------------------------------------
# scan.mk : scan shift simulation of the tile and top netlists
# ----------------------------------------------------------------------------

BUILD     ?= build
FLOW_HOME ?= /opt/orfs/flow
KIT_DIR   ?= $(FLOW_HOME)/platforms/asap7
TCLSH     ?= tclsh

# ============================================================================
# Inputs
# ============================================================================

SCAN_TILE_NETLIST ?= $(BUILD)/idr_tile/eco/idr_tile.v
SCAN_TOP_NETLIST  ?= $(BUILD)/idr_top/eco/idr_top.v
SCAN_TILE_REPORT  ?= $(BUILD)/idr_tile/cts/idr_tile.chains.rpt
SCAN_TOP_REPORT   ?= $(BUILD)/idr_top/cts/idr_top.chains.rpt
SCAN_SIM_DIR      ?= $(BUILD)/scan_sim

SCAN_TILE_CHAINS  := 4
SCAN_TOP_CHAINS   := 40

# The top's chain report lists its own chains, which start at scan_in[32].
SCAN_TOP_OWN_FIRST := 32

# Shift period in ns, taken from the shift mode of the clock constraints
SCAN_PERIOD_NS := $(shell awk '/dict get/ { for (i = 1; i < NF; i++) if ($$i == "shift") print $$(i + 1) / 1000 }' \
  constraints/idr_clock.sdc)

# ============================================================================
# Cell models
# ============================================================================

SCAN_KIT_CELLS := $(sort $(wildcard $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
SCAN_SIM_CELLS     := $(foreach flavor,R L SL,$(SCAN_SIM_DIR)/cells/cells_$(flavor).v)

# The kit has Verilog for its RVT cells only. The LVT and SLVT cells have the
# same functions, so they are copies under their own names, without a second
# set of the shared primitives. The clock gate comes from model/ instead.
$(SCAN_SIM_DIR)/cells/cells_R.v: $(SCAN_KIT_CELLS)
	@test -n "$(SCAN_KIT_CELLS)" || { echo "scan-sim: no cell models in $(KIT_DIR)/verilog/stdcell" >&2; exit 1; }
	@mkdir -p $(@D)
	@cat $^ | sed '/^module ICGx1_ASAP7_75t_R /,/^endmodule/d' > $@

$(SCAN_SIM_DIR)/cells/cells_%.v: $(SCAN_KIT_CELLS)
	@test -n "$(SCAN_KIT_CELLS)" || { echo "scan-sim: no cell models in $(KIT_DIR)/verilog/stdcell" >&2; exit 1; }
	@mkdir -p $(@D)
	@cat $^ | sed -E '/^primitive/,/^endprimitive/d; /^module ICGx1_ASAP7_75t_R /,/^endmodule/d; s/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# ============================================================================
# Steps
# ============================================================================

# $(call scan_trace,DESIGN,CHAINS,DIR,NETLISTS,REPORTS)
# Writes DIR/chains.txt and the flip-flop count DIR/flops.txt, and leaves
# DIR/trace.failed when the trace or a chain report disagrees with the
# netlist, or a flip-flop is on no chain, so that the simulation still runs.
define scan_trace
@mkdir -p $(3)
@rm -f $(3)/trace.failed
$(TCLSH) tb/scan/scan_chains.tcl -top $(1) -chains $(2) -out $(3)/chains.txt -flops $(3)/flops.txt \
  $(addprefix -report ,$(5)) $(4) > $(3)/trace.log 2>&1 || touch $(3)/trace.failed
@cat $(3)/trace.log
endef

# $(call scan_simulate,DESIGN,CHAINS,DIR,NETLISTS,CHAIN_TABLE,FLOP_COUNT)
# The passing chains must add up to the flip-flop count, which a missing
# count file fails.
define scan_simulate
@$(if $(value simulate_netlist),true,echo "scan-sim: the tools define no simulate_netlist command" >&2; false)
@mkdir -p $(3)
@printf '%s\n' $(SCAN_SIM_CELLS) model/ICGx1_ASAP7_75t_R.sv model/fakeram_256x64.sv $(4) \
  tb/scan/scan_shift_tb.sv > $(3)/sources.f
@test -n "$(SCAN_PERIOD_NS)" || { echo "scan-sim: no shift period in constraints/idr_clock.sdc" >&2; exit 1; }
$(call simulate_netlist,scan_shift_tb,$(3)/sources.f,SCAN_DESIGN=$(1) SCAN_CHAINS=$(2),+chains=$(5) +flops=$$(cat $(6)) +period_ns=$(SCAN_PERIOD_NS),$(3)) \
  > $(3)/scan.log 2>&1 || true
@grep '^SCAN' $(3)/scan.log || tail -20 $(3)/scan.log
endef

# $(call scan_verdict,DIR)
define scan_verdict
@if grep -q '^SCAN PASS' $(1)/scan.log && ! grep -q '^SCAN FAIL' $(1)/scan.log && \
    test ! -e $(1)/trace.failed; then \
  echo "scan-sim: pass, see $(1)/scan.log"; \
else \
  echo "scan-sim: FAIL, see $(1)/trace.log and $(1)/scan.log" >&2; exit 1; \
fi
endef

# ============================================================================
# Levels
# ============================================================================

.PHONY: scan-sim scan-sim-tile scan-sim-top scan-sim-selftest

scan-sim-tile: $(SCAN_SIM_CELLS)
	$(call scan_trace,idr_tile,$(SCAN_TILE_CHAINS),$(SCAN_SIM_DIR)/tile,$(SCAN_TILE_NETLIST),idr_tile=$(SCAN_TILE_REPORT))
	$(call scan_simulate,idr_tile,$(SCAN_TILE_CHAINS),$(SCAN_SIM_DIR)/tile,$(SCAN_TILE_NETLIST),$(SCAN_SIM_DIR)/tile/chains.txt,$(SCAN_SIM_DIR)/tile/flops.txt)
	$(call scan_verdict,$(SCAN_SIM_DIR)/tile)

# The top reads the tile's netlist for its eight tiles.
scan-sim-top: $(SCAN_SIM_CELLS)
	$(call scan_trace,idr_top,$(SCAN_TOP_CHAINS),$(SCAN_SIM_DIR)/top,$(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST),idr_top:$(SCAN_TOP_OWN_FIRST)=$(SCAN_TOP_REPORT) idr_tile=$(SCAN_TILE_REPORT))
	$(call scan_simulate,idr_top,$(SCAN_TOP_CHAINS),$(SCAN_SIM_DIR)/top,$(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST),$(SCAN_SIM_DIR)/top/chains.txt,$(SCAN_SIM_DIR)/top/flops.txt)
	$(call scan_verdict,$(SCAN_SIM_DIR)/top)

# Both levels run even when the tile fails.
SCAN_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

scan-sim:
	@status=0; \
	$(SCAN_MAKE) scan-sim-tile || status=1; \
	$(SCAN_MAKE) scan-sim-top || status=1; \
	exit $$status

# ============================================================================
# Self-test
# ============================================================================

# Three bad inputs must fail on the tile: a netlist copy whose first chain
# flip-flop outside the clones has its SI tied low, a chain table that makes
# chain 0 one flip-flop longer, and a netlist copy in which the chain skips
# the first clone that drives its successor's SI directly. That clone still
# loads from the chain, so only the trace and the flip-flop count fail it.
SCAN_SELFTEST_DIR := $(SCAN_SIM_DIR)/selftest

scan-sim-selftest: $(SCAN_SIM_CELLS)
	$(call scan_trace,idr_tile,$(SCAN_TILE_CHAINS),$(SCAN_SELFTEST_DIR),$(SCAN_TILE_NETLIST),)
	@test ! -e $(SCAN_SELFTEST_DIR)/trace.failed

	@mkdir -p $(SCAN_SELFTEST_DIR)/cut
	awk '/^ *SDF/ { clone = ($$2 ~ /clone/) } !done && !clone && /\.SI\(/ { done = sub(/\.SI\([^)]*\)/, ".SI(1\047b0)") } { print }' \
	  $(SCAN_TILE_NETLIST) > $(SCAN_SELFTEST_DIR)/cut/idr_tile.v
	@! cmp -s $(SCAN_TILE_NETLIST) $(SCAN_SELFTEST_DIR)/cut/idr_tile.v || { echo "scan-sim-selftest: no SI was cut" >&2; exit 1; }
	$(call scan_simulate,idr_tile,$(SCAN_TILE_CHAINS),$(SCAN_SELFTEST_DIR)/cut,$(SCAN_SELFTEST_DIR)/cut/idr_tile.v,$(SCAN_SELFTEST_DIR)/chains.txt,$(SCAN_SELFTEST_DIR)/flops.txt)

	@mkdir -p $(SCAN_SELFTEST_DIR)/long
	awk '$$1 == 0 { $$2 = $$2 + 1 } { print }' $(SCAN_SELFTEST_DIR)/chains.txt > $(SCAN_SELFTEST_DIR)/long/chains.txt
	$(call scan_simulate,idr_tile,$(SCAN_TILE_CHAINS),$(SCAN_SELFTEST_DIR)/long,$(SCAN_TILE_NETLIST),$(SCAN_SELFTEST_DIR)/long/chains.txt,$(SCAN_SELFTEST_DIR)/flops.txt)

	@mkdir -p $(SCAN_SELFTEST_DIR)/clone
	awk 'function pin(name) { return match($$0, "\\." name "\\([^)]*\\)") ? substr($$0, RSTART + length(name) + 2, RLENGTH - length(name) - 3) : "" } \
	  /^ *[A-Za-z]/ { clone = ($$1 ~ /^SDF/ && $$2 ~ /_clone[0-9]+$$/) } \
	  NR == FNR { if (clone && pin("QN") != "") q = pin("QN"); if (clone && pin("SI") != "") skip[q] = pin("SI"); next } \
	  !done && /^ *[A-Za-z]/ { flop = ($$1 ~ /^SDF/) } \
	  !done && flop && (pin("SI") in skip) { \
	    net = pin("SI"); match($$0, /\.SI\([^)]*\)/); \
	    $$0 = substr($$0, 1, RSTART - 1) ".SI(" skip[net] ")" substr($$0, RSTART + RLENGTH); done = 1 } { print }' \
	  $(SCAN_TILE_NETLIST) $(SCAN_TILE_NETLIST) > $(SCAN_SELFTEST_DIR)/clone/idr_tile.v
	@! cmp -s $(SCAN_TILE_NETLIST) $(SCAN_SELFTEST_DIR)/clone/idr_tile.v || { echo "scan-sim-selftest: no clone was taken off its chain" >&2; exit 1; }
	$(call scan_trace,idr_tile,$(SCAN_TILE_CHAINS),$(SCAN_SELFTEST_DIR)/clone,$(SCAN_SELFTEST_DIR)/clone/idr_tile.v,)
	$(call scan_simulate,idr_tile,$(SCAN_TILE_CHAINS),$(SCAN_SELFTEST_DIR)/clone,$(SCAN_SELFTEST_DIR)/clone/idr_tile.v,$(SCAN_SELFTEST_DIR)/clone/chains.txt,$(SCAN_SELFTEST_DIR)/flops.txt)

	@for case in cut:'^SCAN chain .* FAIL' long:'^SCAN chain .* FAIL' clone:'^SCAN flip-flops shifted .* FAIL'; do \
	  name=$${case%%:*}; pattern=$${case#*:}; \
	  if grep -q "$$pattern" $(SCAN_SELFTEST_DIR)/$$name/scan.log && grep -q '^SCAN FAIL' $(SCAN_SELFTEST_DIR)/$$name/scan.log; then \
	    echo "scan-sim-selftest: the $$name input fails as it must"; \
	  else \
	    echo "scan-sim-selftest: FAIL, the $$name input passed or did not run" >&2; exit 1; \
	  fi; \
	done
	@test -e $(SCAN_SELFTEST_DIR)/clone/trace.failed || { echo "scan-sim-selftest: FAIL, the trace missed the clone off its chain" >&2; exit 1; }
	@echo "scan-sim-selftest: pass"
