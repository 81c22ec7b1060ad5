# ----------------------------------------------------------------------------
# grade_faults.mk : release 1.1 faults on the patched sources
# ----------------------------------------------------------------------------

BUILD             ?= build
GRADE_SOURCE      ?= $(BUILD)/idr_top_eco/src
GRADE_FAULT_BUILD ?= $(BUILD)/faults_1450
GRADE_PATCH_DIR   ?= $(GRADE_FAULT_BUILD)/patches
GRADE_ORIGIN_DIR  ?= tests/faults

# ============================================================================
# Faults and the run that must fail on each
# ============================================================================

# Release 1.1's list, read from faults.mk, which must be included first
GRADE_FAULTS ?= $(FAULTS)

grade_fault_name = $(word 1,$(subst :, ,$(1)))
grade_fault_run  = $(word 2,$(subst :, ,$(1)))

GRADE_FAULT_TARGETS := $(foreach fault,$(GRADE_FAULTS),fault-1450-$(call grade_fault_name,$(fault)))
GRADE_PATCHES       := $(foreach fault,$(GRADE_FAULTS),$(GRADE_PATCH_DIR)/$(call grade_fault_name,$(fault)).patch)

# ============================================================================
# Retargeted patches
# ============================================================================

# The originals name rtl/, so their file lines are moved onto the patched
# copy. The sign-off command applies the result with -p1 from the root.
$(GRADE_PATCH_DIR)/%.patch: $(GRADE_ORIGIN_DIR)/%.patch
	@mkdir -p $(@D)
	@sed -E 's#^(---|\+\+\+) ([ab])/rtl/#\1 \2/$(GRADE_SOURCE)/rtl/#' $< > $@

.PHONY: faults-1450-patches
faults-1450-patches: $(GRADE_PATCHES)

# ============================================================================
# Runs
# ============================================================================

# Inside a copy of the patched tree the file lines lose the source folder as
# well as a/ or b/.
GRADE_STRIP := $(words a $(subst /, ,$(GRADE_SOURCE)))

# A fault counts as caught only when its patch applies, the patched bench
# builds and the run ends in BENCH FAIL.
# $(call plant_grade,NAME,RUN)
define plant_grade
.PHONY: fault-1450-$(1)
fault-1450-$(1): $(GRADE_PATCH_DIR)/$(1).patch $(GRADE_SOURCE)/patched
	@test -n "$(2)" || { echo "fault 1450 $(1): no bench run given" >&2; exit 1; }
	@rm -rf $(GRADE_FAULT_BUILD)/$(1)
	@mkdir -p $(GRADE_FAULT_BUILD)/$(1)
	@cp -r $(GRADE_SOURCE)/rtl $(GRADE_SOURCE)/tb $(GRADE_SOURCE)/model $(GRADE_FAULT_BUILD)/$(1)/
	@patch -s -p$(GRADE_STRIP) -d $(GRADE_FAULT_BUILD)/$(1) < $(GRADE_PATCH_DIR)/$(1).patch \
	  || { echo "fault 1450 $(1): patch does not apply" >&2; exit 1; }
	@if (cd $(GRADE_FAULT_BUILD)/$(1) && BENCH_BUILD=$$$$(pwd)/bench bash tb/run_bench.sh $(2) > bench.txt 2>&1); then \
	  echo "fault 1450 $(1): run $(2) passes, not caught" >&2; exit 1; \
	fi
	@if ! grep -qE '^$(2) +[0-9]+ +[0-9.]+ +FAIL' $(GRADE_FAULT_BUILD)/$(1)/bench.txt; then \
	  tail -5 $(GRADE_FAULT_BUILD)/$(1)/bench.txt >&2; \
	  echo "fault 1450 $(1): run $(2) did not complete, see $(GRADE_FAULT_BUILD)/$(1)/bench.txt" >&2; exit 1; \
	fi
	@printf "fault %-22s caught by %-9s %s\n" $(1) $(2) \
	  "$$$$(grep -m1 -o 'BENCH FAIL.*' $(GRADE_FAULT_BUILD)/$(1)/bench/window*/$(2).log | cut -c12-110)"
endef

$(foreach fault,$(GRADE_FAULTS),$(eval $(call plant_grade,$(call grade_fault_name,$(fault)),$(call grade_fault_run,$(fault)))))

# An empty list fails, because it would pass with nothing planted.
.PHONY: faults-1450
faults-1450:
	@test -n "$(GRADE_FAULT_TARGETS)" || { echo "faults-1450: no faults listed, include faults.mk first" >&2; exit 1; }
	@failed=0; \
	for target in $(GRADE_FAULT_TARGETS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target GRADE_FAULTS="$(GRADE_FAULTS)" || failed=1; \
	done; \
	exit $$failed
