# ----------------------------------------------------------------------------
# eco_faults.mk : planted faults in the error flag clear
# ----------------------------------------------------------------------------

BUILD           ?= build
ECO_SOURCE      ?= $(BUILD)/idr_top_eco/src
ECO_FAULT_BUILD ?= $(BUILD)/eco_faults
ECO_FAULT_DIR   ?= tests/faults/eco

# ============================================================================
# Faults and the run that must fail on each
# ============================================================================

ECO_FAULTS ?= \
  clear_wins:overflow \
  clear_other_sector:overflow \
  clear_stall:stall \
  clear_late:repeat \
  clear_bits_swapped:overflow \
  clear_data_bit2:overflow \
  clear_address_alias:overflow \
  clear_writes_config:config

# A clear word ahead of the marker can only meet flags that the reset has
# just cleared, so honouring it changes nothing at the ports. The fault is
# still planted and run, and reported as a miss without failing the target.
ECO_FAULT_MISSES ?= \
  clear_before_restart:restart

eco_fault_name = $(word 1,$(subst :, ,$(1)))
eco_fault_run  = $(word 2,$(subst :, ,$(1)))

ECO_FAULT_TARGETS := $(foreach fault,$(ECO_FAULTS) $(ECO_FAULT_MISSES),eco-fault-$(call eco_fault_name,$(fault)))

# ============================================================================
# Runs
# ============================================================================

# The fault patches name the copy under build/idr_top_eco/src, so -p4 applies
# them inside a copy of it. A fault counts as caught only when its patch
# applies, the bench builds and the run ends in BENCH FAIL. A listed miss
# must still apply, build and run to its end.
# $(call plant_eco,NAME,RUN,MISS)
define plant_eco
.PHONY: eco-fault-$(1)
eco-fault-$(1): $(ECO_SOURCE)/patched
	@test -n "$(2)" || { echo "eco fault $(1): no bench run given" >&2; exit 1; }
	@test -f $(ECO_FAULT_DIR)/$(1).patch || { echo "eco fault $(1): no $(ECO_FAULT_DIR)/$(1).patch" >&2; exit 1; }
	@rm -rf $(ECO_FAULT_BUILD)/$(1)
	@mkdir -p $(ECO_FAULT_BUILD)/$(1)
	@cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/model $(ECO_FAULT_BUILD)/$(1)/
	@patch -s -p4 -d $(ECO_FAULT_BUILD)/$(1) < $(ECO_FAULT_DIR)/$(1).patch \
	  || { echo "eco fault $(1): patch does not apply" >&2; exit 1; }
	@if (cd $(ECO_FAULT_BUILD)/$(1) && BENCH_BUILD=$$$$(pwd)/bench bash tb/run_bench.sh $(2) > bench.txt 2>&1); \
	then result=0; else result=1; fi; \
	if ! grep -qE '^$(2) +[0-9]+ +[0-9.]+ +(pass|FAIL)' $(ECO_FAULT_BUILD)/$(1)/bench.txt; then \
	  tail -5 $(ECO_FAULT_BUILD)/$(1)/bench.txt >&2; \
	  echo "eco fault $(1): run $(2) did not complete, see $(ECO_FAULT_BUILD)/$(1)/bench.txt" >&2; exit 1; \
	fi; \
	if [ -n "$(3)" ]; then \
	  if [ $$$$result -eq 0 ]; then printf "fault %-22s missed by %-9s listed miss\n" $(1) $(2); \
	  else printf "fault %-22s caught by %-9s listed as a miss, move it to ECO_FAULTS\n" $(1) $(2); fi; \
	  exit 0; \
	fi; \
	if [ $$$$result -eq 0 ] || ! grep -qE '^$(2) +[0-9]+ +[0-9.]+ +FAIL' $(ECO_FAULT_BUILD)/$(1)/bench.txt; then \
	  echo "eco fault $(1): run $(2) passes, not caught" >&2; exit 1; \
	fi
	@test -n "$(3)" || printf "fault %-22s caught by %-9s %s\n" $(1) $(2) \
	  "$$$$(grep -m1 -o 'BENCH FAIL.*' $(ECO_FAULT_BUILD)/$(1)/bench/window*/$(2).log | cut -c12-110)"
endef

$(foreach fault,$(ECO_FAULTS),$(eval $(call plant_eco,$(call eco_fault_name,$(fault)),$(call eco_fault_run,$(fault)),)))
$(foreach fault,$(ECO_FAULT_MISSES),$(eval $(call plant_eco,$(call eco_fault_name,$(fault)),$(call eco_fault_run,$(fault)),miss)))

.PHONY: eco-faults
eco-faults:
	@failed=0; \
	for target in $(ECO_FAULT_TARGETS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target \
	    ECO_FAULTS="$(ECO_FAULTS)" ECO_FAULT_MISSES="$(ECO_FAULT_MISSES)" || failed=1; \
	done; \
	exit $$failed
