# ----------------------------------------------------------------------------
# faults.mk : planted RTL faults that the testbench must catch
# ----------------------------------------------------------------------------

BUILD       ?= build
FAULT_BUILD ?= $(BUILD)/faults
FAULT_DIR   ?= tests/faults

# ============================================================================
# Faults and the run that must fail on each
# ============================================================================

FAULTS ?= \
  end_header_waits:empty \
  free_after_last_read:spacing \
  free_before_last_read:overflow \
  busy_bank_store:overflow \
  own_tag_skipped:overflow \
  band_release_skipped:partial \
  drop_uncounted:overflow \
  marker_ignored:restart \
  band_count_live:partial \
  band_permission_live:partial \
  tile_offset_bit4:config \
  tile_azimuth_reset:reset \
  tile_pointer_start:workload \
  sram_gate_no_band:partial \
  sram_gate_no_write:workload \
  sram_gate_no_own:repeat \
  sram_gate_late:spacing

fault_name = $(word 1,$(subst :, ,$(1)))
fault_run  = $(word 2,$(subst :, ,$(1)))

FAULT_TARGETS := $(foreach fault,$(FAULTS),fault-$(call fault_name,$(fault)))

# ============================================================================
# Runs
# ============================================================================

# A fault counts as caught only when its patch applies, the bench builds and
# the run ends in BENCH FAIL. A build or patch failure fails the target.
# $(call plant,NAME,RUN)
define plant
.PHONY: fault-$(1)
fault-$(1):
	@test -n "$(2)" || { echo "fault $(1): no bench run given" >&2; exit 1; }
	@test -f $(FAULT_DIR)/$(1).patch || { echo "fault $(1): no $(FAULT_DIR)/$(1).patch" >&2; exit 1; }
	@rm -rf $(FAULT_BUILD)/$(1)
	@mkdir -p $(FAULT_BUILD)/$(1)/rtl
	@cp rtl/*.sv $(FAULT_BUILD)/$(1)/rtl/
	@patch -s -d $(FAULT_BUILD)/$(1) -p1 < $(FAULT_DIR)/$(1).patch \
	  || { echo "fault $(1): patch does not apply" >&2; exit 1; }
	@if BENCH_BUILD=$(abspath $(FAULT_BUILD)/$(1))/tb bash tb/run_bench.sh -r $(FAULT_BUILD)/$(1)/rtl $(2) \
	      > $(FAULT_BUILD)/$(1)/bench.txt 2>&1; then \
	  echo "fault $(1): run $(2) passes, not caught" >&2; exit 1; \
	fi
	@if ! grep -qE '^$(2) +[0-9]+ +[0-9.]+ +FAIL' $(FAULT_BUILD)/$(1)/bench.txt; then \
	  tail -5 $(FAULT_BUILD)/$(1)/bench.txt >&2; \
	  echo "fault $(1): run $(2) did not complete, see $(FAULT_BUILD)/$(1)/bench.txt" >&2; exit 1; \
	fi
	@printf "fault %-22s caught by %-9s %s\n" $(1) $(2) \
	  "$$$$(grep -m1 -o 'BENCH FAIL.*' $(FAULT_BUILD)/$(1)/tb/window*/$(2).log | cut -c12-110)"
endef

$(foreach fault,$(FAULTS),$(eval $(call plant,$(call fault_name,$(fault)),$(call fault_run,$(fault)))))

.PHONY: faults
faults:
	@failed=0; \
	for target in $(FAULT_TARGETS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target FAULTS="$(FAULTS)" || failed=1; \
	done; \
	exit $$failed
