# ----------------------------------------------------------------------------
# tools.mk : tool commands for synthesis, layout, simulation, equivalence
# ----------------------------------------------------------------------------

# ============================================================================
# Tools
# ============================================================================

SYNTH        := gatesyn
PNR          := laypnr
SIM          := poppy
EQUIV        := eqcheck
TCLSH        := tclsh
OPENROAD     := openroad
STA          := sta

TOOL_THREADS ?= 4

SYNTH_VERSION = $(shell $(SYNTH) --version 2>&1 | head -1)
EQUIV_VERSION = $(shell $(EQUIV) --version 2>&1 | head -1)

# ============================================================================
# Synthesis
# ============================================================================

# $(call synthesize,TOP,DIR,SDC,RTL,PARAMETERS,BLACK_BOXES,MACRO_LIBS,MACRO_LEFS)
# The signoff helper that the SDC sources lies outside the project, so the
# synthesis interpreter is allowed to read its folder.
define synthesize
@mkdir -p $(2)
@$(SYNTH) tools/synth.tcl \
  -top $(1) -out $(2) -sdc $(3) -sdc_dir $(SIGNOFF_HOME) \
  -rtl "$(4)" -parameter "$(5)" -blackbox "$(6)" \
  -lib "$(KIT_LIBS_SS)" -macro_lib "$(7)" \
  -lef "$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(8)" \
  -slvt_limit $(SLVT_LIMIT) -threads $(TOOL_THREADS) > $(2)/$(1).log 2>&1 \
  || { grep -v "^safe|" $(2)/$(1).log | tail -20; exit 1; }
@grep -h "FLOW-040\|^synth.tcl:" $(2)/$(1).log
endef

# ============================================================================
# Equivalence
# ============================================================================

# $(call equivalence,TOP,DIR,NETLIST,RTL,PARAMETERS,STAGES,HOLD,REMOVED_PORTS,BLACK_BOXES)
# Only exit 0 is a proof: 1 is a difference and 2 no answer. The synthesized
# netlist is compared from power-up (mode replace). Netlists of later stages
# hold cloned registers, which the checker pairs only once the registers have
# settled, four clock ticks after power-up (mode settled).
equivalence_mode = $(if $(filter synth,$(notdir $(patsubst %/,%,$(dir $(1))))),replace,settled)

define equivalence
@mkdir -p $(dir $(2))
@work=$$($(TCLSH) tools/equiv_job.tcl -synth $(SYNTH) \
  -dir $(2) -top $(1) -netlist $(3) -rtl "$(4)" -parameter "$(5)" \
  -stages "$(6)" -hold "$(7)" -remove "$(8)" -blackbox "$(9)" -lib "$(KIT_LIBS_SS)" \
  -mode $(call equivalence_mode,$(3)) \
  -threads $(TOOL_THREADS) -budget 3600 2>$(2).job.log | tail -1) \
  || { cat $(2).job.log; exit 1; }; \
cd $$work && { $(EQUIV) --config job.yaml > run.log 2>&1 && status=0 || status=$$?; }; \
grep -h 'Verdict' run.log || tail -5 run.log; \
exit $$status
endef

# ============================================================================
# Netlist simulation
# ============================================================================

# $(call simulate_netlist,TOP,SOURCES,DEFINES,PLUSARGS,DIR)
# Four-state run of a gate-level netlist with the kit's cell models and
# without their timing checks. The simulator exits 1 on $error.
define simulate_netlist
$(SIM) sim -f $(2) --top $(1) --timescale 1ns/1ps -nospecify $(addprefix +define+,$(3)) \
  --seed 1 --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) --cache $(5)/cache $(4)
endef
