# ----------------------------------------------------------------------------
# gates.mk : tile clock gates against the words they clock
# ----------------------------------------------------------------------------
#
# make -f tb/gates/gates.mk gates            the check on rtl/
# make -f tb/gates/gates.mk gates-selftest   a held-open gate must fail it

BUILD       ?= build
GATES_BUILD ?= $(BUILD)/gates
GATES_SEED  ?= 1

ifeq ($(origin simulate_netlist),undefined)
include tools/tools.mk
endif

# ============================================================================
# Steps
# ============================================================================

# $(call gates_simulate,RTL_DIR,DIR)
# Leaves the simulator's exit code in DIR/status, so that a run that fails
# still reaches the verdict.
define gates_simulate
@$(if $(value simulate_netlist),true,echo "gates: the tools define no simulate_netlist command" >&2; false)
@ls $(1)/idr_tile.sv $(1)/idr_clock_gate.sv > /dev/null || { echo "gates: no tile RTL in $(1)" >&2; exit 1; }
@mkdir -p $(2)
@printf '%s\n' model/ICGx1_ASAP7_75t_R.sv $(1)/idr_clock_gate.sv $(1)/idr_tile*.sv \
  tb/gates/idr_gates_tb.sv > $(2)/sources.f
@rm -f $(2)/status
{ $(call simulate_netlist,idr_gates_tb,$(2)/sources.f,,+seed=$(GATES_SEED),$(2)) \
  > $(2)/gates.log 2>&1 && status=0 || status=$$?; }; echo $$status > $(2)/status
endef

# ============================================================================
# Check
# ============================================================================

.PHONY: gates gates-selftest

gates:
	$(call gates_simulate,rtl,$(GATES_BUILD)/rtl)
	@grep '^GATES' $(GATES_BUILD)/rtl/gates.log || tail -20 $(GATES_BUILD)/rtl/gates.log
	@if [ "$$(cat $(GATES_BUILD)/rtl/status)" = 0 ] && grep -q '^GATES PASS' $(GATES_BUILD)/rtl/gates.log && \
	    ! grep -q 'GATES FAIL' $(GATES_BUILD)/rtl/gates.log; then \
	  echo "gates: pass, see $(GATES_BUILD)/rtl/gates.log"; \
	else \
	  echo "gates: FAIL, see $(GATES_BUILD)/rtl/gates.log" >&2; exit 1; \
	fi

# ============================================================================
# Self-test
# ============================================================================

# The first sort register clocked on every cycle costs power only, so the
# bench passes with it. The check must name that gate and fail.
GATES_SELFTEST_DIR := $(GATES_BUILD)/sort1_open

gates-selftest:
	@rm -rf $(GATES_SELFTEST_DIR)
	@mkdir -p $(GATES_SELFTEST_DIR)/rtl
	@cp rtl/*.sv $(GATES_SELFTEST_DIR)/rtl/
	@patch -s -d $(GATES_SELFTEST_DIR) -p1 < tb/gates/sort1_gate_open.patch \
	  || { echo "gates-selftest: sort1_gate_open.patch does not apply" >&2; exit 1; }
	$(call gates_simulate,$(GATES_SELFTEST_DIR)/rtl,$(GATES_SELFTEST_DIR))
	@grep -E 'cycles open without|^GATES (edges|PASS)|GATES FAIL' $(GATES_SELFTEST_DIR)/gates.log \
	  || tail -20 $(GATES_SELFTEST_DIR)/gates.log
	@if [ "$$(cat $(GATES_SELFTEST_DIR)/status)" != 0 ] && \
	    grep -q 'GATES u_sort.u_sort1_gate open without a valid word' $(GATES_SELFTEST_DIR)/gates.log && \
	    grep -q 'GATES FAIL' $(GATES_SELFTEST_DIR)/gates.log; then \
	  echo "gates-selftest: the held-open sort1 gate fails as it must"; \
	else \
	  echo "gates-selftest: FAIL, the held-open sort1 gate passed or did not run" >&2; exit 1; \
	fi
