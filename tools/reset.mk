# ----------------------------------------------------------------------------
# reset.mk : four-state reset check in the simulator
# ----------------------------------------------------------------------------

.PHONY: reset-check reset-check-selftest

# The RTL of the released design, by default the project's rtl/
RESET_RTL ?= rtl

reset-check: $(if $(filter-out rtl,$(RESET_RTL)),$(ECO_SRC)/patched)
	SIM=$(SIM) RESET_RTL=$(RESET_RTL) bash tools/reset_xcheck.sh

reset-check-selftest: $(if $(filter-out rtl,$(RESET_RTL)),$(ECO_SRC)/patched)
	SIM=$(SIM) RESET_RTL=$(RESET_RTL) bash tools/reset_xcheck.sh -s
