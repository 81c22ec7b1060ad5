# ----------------------------------------------------------------------------
# views.mk : hand-off view checks and block power
# ----------------------------------------------------------------------------

BUILD              ?= build
FLOW_HOME          ?= /opt/orfs/flow
KIT_DIR            ?= $(FLOW_HOME)/platforms/asap7
PYTHON             ?= python3
TCLSH              ?= tclsh
STA                ?= sta
OPENROAD           ?= openroad
VIEWS_THREADS      ?= 4

# $(call views_kit_libs,CORNER) with CORNER one of SS, TT, FF
views_kit_libs     = $(foreach vt,RVT LVT SLVT,$(addprefix $(KIT_DIR)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib))
VIEWS_SRAM_LIB     := $(KIT_DIR)/lib/NLDM/fakeram_256x64.lib
VIEWS_LEFS         := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) $(KIT_DIR)/lef/fakeram_256x64.lef

# ============================================================================
# Inputs
# ============================================================================

# The hand-off views and the routed DEF of each level. In the SPEF, SDC and
# Liberty names % stands for the corner.
VIEWS_TILE_DIR       ?= $(BUILD)/idr_tile/views
VIEWS_TOP_DIR        ?= $(BUILD)/idr_top/views
VIEWS_TILE_DEF       ?= $(BUILD)/idr_tile/eco/idr_tile.def
VIEWS_TOP_DEF        ?= $(BUILD)/idr_top/eco/idr_top.def
VIEWS_TILE_FLOORPLAN ?= $(BUILD)/idr_tile/floorplan/idr_tile.def
VIEWS_TOP_FLOORPLAN  ?= $(BUILD)/idr_top/floorplan/idr_top.def
VIEWS_TILE_LEF       ?= $(VIEWS_TILE_DIR)/idr_tile.lef
VIEWS_TOP_LEF        ?= $(VIEWS_TOP_DIR)/idr_top.lef
VIEWS_TILE_NETLIST   ?= $(VIEWS_TILE_DIR)/idr_tile.v
VIEWS_TOP_NETLIST    ?= $(VIEWS_TOP_DIR)/idr_top.v
VIEWS_TILE_SPEF      ?= $(VIEWS_TILE_DIR)/idr_tile_%.spef
VIEWS_TOP_SPEF       ?= $(VIEWS_TOP_DIR)/idr_top_%.spef
VIEWS_TILE_MODEL     ?= $(VIEWS_TILE_DIR)/idr_tile_%.lib
VIEWS_TOP_MODEL      ?= $(VIEWS_TOP_DIR)/idr_top_%.lib
VIEWS_TILE_SHIFT_MODEL ?= $(VIEWS_TILE_DIR)/idr_tile_shift_%.lib
VIEWS_TOP_SHIFT_MODEL  ?= $(VIEWS_TOP_DIR)/idr_top_shift_%.lib
VIEWS_TILE_INSTANCES ?= $(foreach index,0 1 2 3 4 5 6 7,u_tile$(index))

# The models are written from copies of the constraints without driving
# cells and derates, and both sides of the comparison read those copies.
VIEWS_TILE_SDC       ?= $(VIEWS_TILE_DIR)/sdc_%/idr_tile.sdc
VIEWS_TOP_SDC        ?= $(VIEWS_TOP_DIR)/sdc_%/idr_top_func.sdc
VIEWS_TILE_SHIFT_SDC ?= $(VIEWS_TILE_DIR)/sdc_shift_%/idr_tile_shift.sdc
VIEWS_TOP_SHIFT_SDC  ?= $(VIEWS_TOP_DIR)/sdc_shift_%/idr_top_shift.sdc

VIEWS_OUT            ?= $(BUILD)/views_checks

# ============================================================================
# Abstracts
# ============================================================================

# The tile routes on M1 to M5 and leaves M6 and M7 to the top, whose feeder
# crossing runs over the tiles. The top routes up to M7 and must offer its
# supply on both of its grid layers.
VIEWS_TILE_OBS_LAYERS    ?= M1 M2 M3 M4 M5
VIEWS_TILE_OPEN_LAYERS   ?= M6 M7
VIEWS_TOP_OBS_LAYERS     ?= M1 M2 M3 M4 M5 M6 M7
VIEWS_TOP_OPEN_LAYERS    ?=
VIEWS_TILE_SUPPLY_LAYERS ?=
VIEWS_TOP_SUPPLY_LAYERS  ?= M8 M9

# $(call views_run,NAME,COMMAND): the tool log goes to $(VIEWS_OUT)/NAME.log,
# the check's own lines to the terminal. No result line is a failure.
define views_run
@mkdir -p $(VIEWS_OUT)
@$(2) > $(VIEWS_OUT)/$(1).log 2>&1 && status=0 || status=$$?; \
grep -E '^(  |CHECK )' $(VIEWS_OUT)/$(1).log || true; \
if ! grep -q '^CHECK ' $(VIEWS_OUT)/$(1).log; then \
  tail -5 $(VIEWS_OUT)/$(1).log; echo "CHECK $(1) FAIL none -"; status=2; \
fi; \
exit $$status
endef

# $(call lef_command,NAME,LEF,DEF,FLOORPLAN,OBS_LAYERS,SUPPLY_LAYERS,OPEN_LAYERS)
lef_command = $(PYTHON) scripts/check_lef.py --name $(1) --lef $(2) --def $(3) \
  $(if $(4),--floorplan $(4)) --obs-layers "$(5)" --supply-layers "$(6)" --open-layers "$(7)"

.PHONY: views-lef views-lef-tile views-lef-top
views-lef-tile:
	$(call views_run,lef_tile,$(call lef_command,lef_tile,$(VIEWS_TILE_LEF),$(VIEWS_TILE_DEF),$(VIEWS_TILE_FLOORPLAN),$(VIEWS_TILE_OBS_LAYERS),$(VIEWS_TILE_SUPPLY_LAYERS),$(VIEWS_TILE_OPEN_LAYERS)))

views-lef-top:
	$(call views_run,lef_top,$(call lef_command,lef_top,$(VIEWS_TOP_LEF),$(VIEWS_TOP_DEF),$(VIEWS_TOP_FLOORPLAN),$(VIEWS_TOP_OBS_LAYERS),$(VIEWS_TOP_SUPPLY_LAYERS),$(VIEWS_TOP_OPEN_LAYERS)))

views-lef:
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-lef-tile || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-lef-top || status=1; \
	exit $$status

# ============================================================================
# Timing models
# ============================================================================

# OpenSTA takes about seven minutes for both corners of the flat top. The
# router's timer, which judges the tile and the shift mode, takes under a
# minute for either level.
VIEWS_TIMER          ?= $(STA)
VIEWS_CORNERS        ?= ss ff
VIEWS_TILE_TOLERANCE ?= 1.5
VIEWS_TOP_TOLERANCE  ?= 3.0

views_libs = CHECK_LIBS_SS="$(call views_kit_libs,SS) $(VIEWS_SRAM_LIB)" \
  CHECK_LIBS_FF="$(call views_kit_libs,FF) $(VIEWS_SRAM_LIB)" \
  CHECK_LIBS_TT="$(call views_kit_libs,TT) $(VIEWS_SRAM_LIB)"

# $(call liberty_command,LEVEL,TOP,NETLIST,SPEF,SDC,MODEL,BLOCK_NETLISTS,BLOCK_SPEFS,WORK,TOLERANCE,MODE)
liberty_command = CHECK_LEVEL=$(1) CHECK_MODE=$(or $(11),func) CHECK_TOP=$(2) CHECK_NETLIST=$(3) CHECK_SPEF=$(4) CHECK_SDC=$(5) \
  CHECK_MODEL_SS=$(subst %,ss,$(6)) CHECK_MODEL_FF=$(subst %,ff,$(6)) CHECK_MODEL_TT=$(subst %,tt,$(6)) \
  CHECK_BLOCK_NETLISTS="$(7)" CHECK_BLOCK_SPEFS="$(8)" CHECK_WORK=$(9) \
  CHECK_CORNERS="$(VIEWS_CORNERS)" CHECK_TOLERANCE=$(10) $(views_libs) CHECK_LEFS="$(VIEWS_LEFS)" \
  CHECK_TIMER="$(VIEWS_TIMER) -threads $(VIEWS_THREADS) -no_init -no_splash -exit" \
  $(TCLSH) scripts/check_liberty.tcl

# The tile against its own routed timing at its pins, the top against the
# flat block with every tile as its routed netlist and parasitics
views_tile_spefs = $(foreach instance,$(VIEWS_TILE_INSTANCES),$(instance) $(VIEWS_TILE_SPEF))

# The tile's model was written by the router's timer, whose AO32x1 delay is
# 3.6 ps above OpenSTA's on the fd_end and fd_header paths. The tile is
# therefore judged with the same timer, so that the check measures the
# model and not the difference between two timers.
views-liberty-tile views-liberty-tile-shift: VIEWS_TIMER = $(or $(PNR),$(STA))

.PHONY: views-liberty views-liberty-tile views-liberty-top views-liberty-tile-shift views-liberty-top-shift
views-liberty-tile:
	$(call views_run,liberty_tile,$(call liberty_command,tile,idr_tile,$(VIEWS_TILE_NETLIST),$(VIEWS_TILE_SPEF),$(VIEWS_TILE_SDC),$(VIEWS_TILE_MODEL),,,$(VIEWS_OUT)/liberty_tile,$(VIEWS_TILE_TOLERANCE)))

views-liberty-top:
	$(call views_run,liberty_top,$(call liberty_command,top,idr_top,$(VIEWS_TOP_NETLIST),$(VIEWS_TOP_SPEF),$(VIEWS_TOP_SDC),$(VIEWS_TOP_MODEL),$(VIEWS_TILE_NETLIST),$(views_tile_spefs),$(VIEWS_OUT)/liberty_top,$(VIEWS_TOP_TOLERANCE)))

# Shift mode: the same comparison on the shift models and constraints, with
# the same parasitics. Both levels are judged with the router's timer. With
# scan_en held high, OpenSTA left the SI checks of the kit's scan flip-flops
# unconstrained on the flat netlists and found no path to scan_out, so it
# cannot judge the scan arcs that the shift models are for.
views-liberty-top-shift: VIEWS_TIMER = $(or $(PNR),$(STA))

views-liberty-tile-shift:
	$(call views_run,liberty_tile_shift,$(call liberty_command,tile,idr_tile,$(VIEWS_TILE_NETLIST),$(VIEWS_TILE_SPEF),$(VIEWS_TILE_SHIFT_SDC),$(VIEWS_TILE_SHIFT_MODEL),,,$(VIEWS_OUT)/liberty_tile_shift,$(VIEWS_TILE_TOLERANCE),shift))

views-liberty-top-shift:
	$(call views_run,liberty_top_shift,$(call liberty_command,top,idr_top,$(VIEWS_TOP_NETLIST),$(VIEWS_TOP_SPEF),$(VIEWS_TOP_SHIFT_SDC),$(VIEWS_TOP_SHIFT_MODEL),$(VIEWS_TILE_NETLIST),$(views_tile_spefs),$(VIEWS_OUT)/liberty_top_shift,$(VIEWS_TOP_TOLERANCE),shift))

VIEWS_LIBERTY_TARGETS := views-liberty-tile views-liberty-tile-shift views-liberty-top views-liberty-top-shift

views-liberty:
	@status=0; \
	for target in $(VIEWS_LIBERTY_TARGETS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status

.PHONY: views-checks
views-checks:
	@status=0; \
	for target in views-lef-tile views-lef-top $(VIEWS_LIBERTY_TARGETS); do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status

# ============================================================================
# Block power
# ============================================================================

# Activity of the workload comes from the gate-level runs of the sign-off
# command's power check in the whole runs of each level, one of the top
# (tiles left out) and one of the tile, which is given to every tile.
POWER_TOP_ACTIVITY  ?= $(BUILD)/signoff/idr_top/activity/activity.tcl
POWER_TILE_ACTIVITY ?= $(BUILD)/signoff/idr_tile/activity/activity.tcl
POWER_CORNERS       ?= tt ss ff
POWER_SDC           ?= constraints/idr_top_func.sdc
# OpenROAD, because the router cannot set activity pin by pin. A corner takes
# about 18 minutes and 8 GB.
POWER_TIMER         ?= $(OPENROAD)

# $(call power_command,NAME,CORNERS,ACTIVITY,TILE_NETLIST): the report is
# $(VIEWS_OUT)/NAME.rpt, and ACTIVITY gives the activity settings.
power_command = CHECK_NAME=$(notdir $(1)) CHECK_CORNERS="$(2)" CHECK_WORK=$(VIEWS_OUT)/$(1) \
  CHECK_REPORT=$(VIEWS_OUT)/$(1).rpt CHECK_DIE_DEF=$(VIEWS_TOP_DEF) CHECK_SDC=$(POWER_SDC) \
  CHECK_TIMER="$(POWER_TIMER) -threads $(VIEWS_THREADS) -no_init -no_splash -exit" \
  CHECK_LEFS="$(VIEWS_LEFS)" $(views_libs) \
  CHECK_TOP_NETLIST=$(VIEWS_TOP_NETLIST) CHECK_TILE_NETLIST=$(or $(4),$(VIEWS_TILE_NETLIST)) \
  CHECK_TOP_SPEF=$(VIEWS_TOP_SPEF) CHECK_TILE_SPEF=$(VIEWS_TILE_SPEF) \
  CHECK_TILE_INSTANCES="$(VIEWS_TILE_INSTANCES)" $(3) \
  $(TCLSH) scripts/power.tcl

power_workload = CHECK_TOP_ACTIVITY=$(POWER_TOP_ACTIVITY) CHECK_TILE_ACTIVITY=$(POWER_TILE_ACTIVITY)

.PHONY: views-power
views-power:
	$(call views_run,power,$(call power_command,power,$(POWER_CORNERS),$(power_workload)))

# ============================================================================
# Idle power
# ============================================================================

# The idle block has been reset, restarted and configured on every link and
# then receives no word at all, with scan_en low. Its activity comes from a
# gate-level run of both final netlists over a window that starts
# IDLE_FIRST cycles after the restart word and lasts IDLE_CYCLES cycles.
# The period is 740 ps, as in the sign-off command's runs, because the
# simulator counts time in whole picoseconds.
IDLE_DIR           ?= $(VIEWS_OUT)/idle
IDLE_TOP_NETLIST   ?= $(VIEWS_TOP_NETLIST)
IDLE_TILE_NETLIST  ?= $(VIEWS_TILE_NETLIST)
IDLE_PERIOD_PS     ?= 740
IDLE_RESTART_EDGE  ?= 6
IDLE_FIRST         ?= 500
IDLE_CYCLES        ?= 2000
POWER_IDLE_CORNERS ?= tt

IDLE_PLUSARGS  = +period_ps=$(IDLE_PERIOD_PS) +restart_edge=$(IDLE_RESTART_EDGE) +first=$(IDLE_FIRST) +cycles=$(IDLE_CYCLES)
IDLE_FROM_PS   = $$(( ($(IDLE_RESTART_EDGE) + $(IDLE_FIRST)) * $(IDLE_PERIOD_PS) - $(IDLE_PERIOD_PS) / 4 ))
IDLE_WINDOW    = first cycle $(IDLE_FIRST) after the restart word, $(IDLE_CYCLES) cycles of $(IDLE_PERIOD_PS) ps, run $(IDLE_DIR)/idle.log

include tools/activity.mk

# The kit's RVT models under the names of all three flavours, as for the
# scan runs, and the clock gate from model/
IDLE_KIT_CELLS := $(sort $(wildcard $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
IDLE_CELLS     := $(foreach flavor,R L SL,$(IDLE_DIR)/cells/cells_$(flavor).v)

$(IDLE_DIR)/cells/cells_R.v: $(IDLE_KIT_CELLS)
	@test -n "$(IDLE_KIT_CELLS)" || { echo "idle: no cell models in $(KIT_DIR)/verilog/stdcell" >&2; exit 1; }
	@mkdir -p $(@D)
	@cat $^ | sed '/^module ICGx1_ASAP7_75t_R /,/^endmodule/d' > $@

$(IDLE_DIR)/cells/cells_%.v: $(IDLE_KIT_CELLS)
	@test -n "$(IDLE_KIT_CELLS)" || { echo "idle: no cell models in $(KIT_DIR)/verilog/stdcell" >&2; exit 1; }
	@mkdir -p $(@D)
	@cat $^ | sed -E '/^primitive/,/^endprimitive/d; /^module ICGx1_ASAP7_75t_R /,/^endmodule/d; s/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

IDLE_SOURCES := $(IDLE_CELLS) model/ICGx1_ASAP7_75t_R.sv model/fakeram_256x64.sv $(IDLE_TILE_NETLIST) \
  $(IDLE_TOP_NETLIST) tb/idle/idr_idle_tb.sv

$(IDLE_DIR)/inputs.sha1: FORCE
	$(call stamp,$(filter-out $(IDLE_CELLS),$(IDLE_SOURCES)) $(IDLE_KIT_CELLS) tools/tools.mk tools/activity.mk,$(IDLE_PLUSARGS))

$(IDLE_DIR)/idle.saif: $(IDLE_DIR)/inputs.sha1 $(IDLE_CELLS)
	@$(if $(value simulate_activity),true,echo "idle: the tools define no simulate_activity command" >&2; false)
	@printf '%s\n' $(IDLE_SOURCES) > $(IDLE_DIR)/sources.f
	$(call simulate_activity,idr_idle_tb,$(IDLE_DIR)/sources.f,$(IDLE_PLUSARGS),$(IDLE_DIR),$@,idr_idle_tb.dut,$(IDLE_FROM_PS)) \
	  > $(IDLE_DIR)/idle.log 2>&1 || { tail -20 $(IDLE_DIR)/idle.log; exit 1; }
	@grep '^IDLE' $(IDLE_DIR)/idle.log
	@grep -q '^IDLE PASS' $(IDLE_DIR)/idle.log && ! grep -q '^IDLE FAIL' $(IDLE_DIR)/idle.log

# $(call idle_activity_command,NAME,SAIF,OUT,SCOPE,CYCLES)
idle_activity_command = $(PYTHON) scripts/saif_activity.py --name $(1) --saif $(2) --scope $(or $(4),idr_idle_tb/dut) \
  --top idr_top --netlist $(IDLE_TILE_NETLIST) --netlist $(IDLE_TOP_NETLIST) \
  --cycles $(or $(5),$(IDLE_CYCLES)) --period-ps $(IDLE_PERIOD_PS) --window "$(IDLE_WINDOW)" --out $(3)

$(IDLE_DIR)/activity.tcl: $(IDLE_DIR)/idle.saif scripts/saif_activity.py
	$(call views_run,idle_activity,$(call idle_activity_command,idle_activity,$<,$@))

.PHONY: views-idle-activity views-power-idle
views-idle-activity: $(IDLE_DIR)/activity.tcl

views-power-idle: $(IDLE_DIR)/activity.tcl
	$(call views_run,power_idle,$(call power_command,power_idle,$(POWER_IDLE_CORNERS),CHECK_FLAT_ACTIVITY=$<))

# ============================================================================
# Self-test on planted views
# ============================================================================

VIEWS_SELFTEST     := $(VIEWS_OUT)/selftest

# $(call views_case,NAME,PATTERN,COMMAND): the check must end in FAIL with a
# figure, or with none where PATTERN names the cause, and must print PATTERN.
define views_case
@mkdir -p $(VIEWS_SELFTEST)
@$(3) > $(VIEWS_SELFTEST)/$(1).log 2>&1 && status=0 || status=$$?; \
result=$$(grep '^CHECK ' $(VIEWS_SELFTEST)/$(1).log | tail -1 || true); \
case "$$status:$$result" in 0:*) verdict=wrong ;; *" FAIL "*) verdict=right ;; *) verdict=wrong ;; esac; \
grep -q -e "$(2)" $(VIEWS_SELFTEST)/$(1).log || verdict=wrong; \
printf '%-28s expect FAIL got %-36s %s\n' $(1) "$${result:-no result line}" $$verdict; \
echo $$verdict > $(VIEWS_SELFTEST)/$(1).verdict
endef

# The first signal pin of the tile's abstract moved 0.216 um along its edge
$(VIEWS_SELFTEST)/moved_pin.lef: $(VIEWS_TILE_LEF)
	@mkdir -p $(@D)
	@awk '/^  PIN / { pin = $$2 } \
	  pin != "" && /USE (POWER|GROUND)/ { pin = "" } \
	  pin != "" && !done && $$1 == "RECT" { $$2 += 0.216; $$4 += 0.216; done = 1; print pin > "$@.pin" } \
	  { print }' $< > $@
	@test -s $@.pin

# $(call raise_setup_arc,PIN_PATTERN): every constraint table of the first
# setup arc of a pin whose name matches PIN_PATTERN raised by 20 ps
define raise_setup_arc
@mkdir -p $(@D)
@awk -v pattern='$(1)' '/^ *pin\("/ { if (state == 1) state = 2; if (state == 0) { pin = $$0; sub(/^ *pin\("/, "", pin); sub(/"\).*/, "", pin) } } \
  /timing\(\)/ && state == 1 { state = 2 } \
  /timing_type : setup_rising/ && state == 0 && pin ~ pattern { state = 1; print pin > "$@.pin" } \
  state == 1 && /^ *(values\(|")/ { line = $$0; text = ""; \
    while (match(line, /-?[0-9]+(\.[0-9]+)?/)) { text = text substr(line, 1, RSTART - 1) (substr(line, RSTART, RLENGTH) + 20); line = substr(line, RSTART + RLENGTH) } \
    $$0 = text line } \
  { print }' $< > $@
@test -s $@.pin
endef

# The first setup arc in the tile's slow model
$(VIEWS_SELFTEST)/edited_arc_ss.lib: $(subst %,ss,$(VIEWS_TILE_MODEL))
	$(call raise_setup_arc,.)

# The first scan input's setup arc in the tile's slow shift model
$(VIEWS_SELFTEST)/edited_shift_ss.lib: $(subst %,ss,$(VIEWS_TILE_SHIFT_MODEL))
	$(call raise_setup_arc,^scan_in)

.PHONY: views-selftest views-selftest-lef-moved views-selftest-lef-missing \
  views-selftest-liberty-edited views-selftest-liberty-shift-edited views-selftest-liberty-missing

views-selftest-lef-moved: $(VIEWS_SELFTEST)/moved_pin.lef
	$(call views_case,$@,FAIL pin $$(cat $<.pin | sed 's/[][]/./g'): DEF,$(call lef_command,lef_tile,$<,$(VIEWS_TILE_DEF),,$(VIEWS_TILE_OBS_LAYERS),,$(VIEWS_TILE_OPEN_LAYERS)))

views-selftest-lef-missing:
	$(call views_case,$@,cannot run: .*absent.def,$(call lef_command,lef_tile,$(VIEWS_TILE_LEF),$(VIEWS_SELFTEST)/absent.def,,$(VIEWS_TILE_OBS_LAYERS),,$(VIEWS_TILE_OPEN_LAYERS)))

views-selftest-liberty-edited: VIEWS_CORNERS = ss
views-selftest-liberty-edited: $(VIEWS_SELFTEST)/edited_arc_ss.lib
	$(call views_case,$@,^  $$(cat $<.pin | sed 's/[][]/./g') *ss *setup .* FAIL,$(call liberty_command,tile,idr_tile,$(VIEWS_TILE_NETLIST),$(VIEWS_TILE_SPEF),$(VIEWS_TILE_SDC),$(VIEWS_SELFTEST)/edited_arc_%.lib,,,$(VIEWS_SELFTEST)/liberty_edited,$(VIEWS_TILE_TOLERANCE)))

views-selftest-liberty-shift-edited: VIEWS_CORNERS = ss
views-selftest-liberty-shift-edited: VIEWS_TIMER = $(or $(PNR),$(STA))
views-selftest-liberty-shift-edited: $(VIEWS_SELFTEST)/edited_shift_ss.lib
	$(call views_case,$@,^  $$(cat $<.pin | sed 's/[][]/./g') *ss *setup .* FAIL,$(call liberty_command,tile,idr_tile,$(VIEWS_TILE_NETLIST),$(VIEWS_TILE_SPEF),$(VIEWS_TILE_SHIFT_SDC),$(VIEWS_SELFTEST)/edited_shift_%.lib,,,$(VIEWS_SELFTEST)/liberty_shift_edited,$(VIEWS_TILE_TOLERANCE),shift))

views-selftest-liberty-missing: VIEWS_CORNERS = ss
views-selftest-liberty-missing:
	$(call views_case,$@,cannot run: .*missing input .*absent_ss.lib,$(call liberty_command,tile,idr_tile,$(VIEWS_TILE_NETLIST),$(VIEWS_TILE_SPEF),$(VIEWS_TILE_SDC),$(VIEWS_SELFTEST)/absent_%.lib,,,$(VIEWS_SELFTEST)/liberty_missing,$(VIEWS_TILE_TOLERANCE)))

VIEWS_SELFTEST_CASES := lef-moved lef-missing liberty-edited liberty-shift-edited liberty-missing

views-selftest:
	@mkdir -p $(VIEWS_SELFTEST)
	@rm -f $(VIEWS_SELFTEST)/*.verdict
	@for case in $(VIEWS_SELFTEST_CASES); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-selftest-$$case \
	    || echo wrong > $(VIEWS_SELFTEST)/views-selftest-$$case.verdict; \
	done
	@right=$$(cat $(VIEWS_SELFTEST)/*.verdict | grep -c '^right' || true); \
	wrong=$$(cat $(VIEWS_SELFTEST)/*.verdict | grep -c -v '^right' || true); \
	echo "views-selftest: $$right passed, $$wrong failed"; \
	test $$wrong -eq 0

# ============================================================================
# Self-test of the power reports
# ============================================================================

# Each case must fail: an activity table none of whose names is a pin, an
# absent table, a tile netlist in which one hold buffer has a name of no
# known cause, and a SAIF read at a scope that it lacks, in a window of
# the wrong length, or not at all. The first and third take an OpenROAD
# session of a few minutes each up to the point of failure.
$(VIEWS_SELFTEST)/absent_names.tcl: $(IDLE_DIR)/activity.tcl
	@mkdir -p $(@D)
	@sed 's|::so::activity(|::so::activity(absent/|' $< > $@

# The netlist is read, never made here, so that a self-test cannot start
# the layout of the build it is pointed at.
$(VIEWS_SELFTEST)/renamed_hold.v: FORCE
	@mkdir -p $(@D)
	@rm -f $@.cell
	@awk '!done && $$2 ~ /^hold[0-9]+$$/ { print $$2 > "$@.cell"; sub(/ hold/, " detour"); done = 1 } { print }' \
	  $(VIEWS_TILE_NETLIST) > $@
	@test -s $@.cell

.PHONY: views-selftest-power views-selftest-power-names views-selftest-power-missing views-selftest-power-part \
  views-selftest-idle-scope views-selftest-idle-window views-selftest-idle-missing

views-selftest-power-names: $(VIEWS_SELFTEST)/absent_names.tcl
	$(call views_case,$@,cannot run: .*no name in .*absent_names.tcl is a pin,$(call power_command,selftest/power_names,tt,CHECK_FLAT_ACTIVITY=$<))

views-selftest-power-missing:
	$(call views_case,$@,cannot run: missing input .*absent_activity.tcl,$(call power_command,selftest/power_missing,tt,CHECK_FLAT_ACTIVITY=$(VIEWS_SELFTEST)/absent_activity.tcl))

views-selftest-power-part: $(VIEWS_SELFTEST)/renamed_hold.v
	$(call views_case,$@,cannot run: .*detour.* has a name of no known cause,$(call power_command,selftest/power_part,tt,$(power_workload),$<))

views-selftest-idle-scope: $(IDLE_DIR)/idle.saif
	$(call views_case,$@,cannot run: .*no INSTANCE absent,$(call idle_activity_command,idle_activity,$<,$(VIEWS_SELFTEST)/idle_scope.tcl,idr_idle_tb/absent))

views-selftest-idle-window: $(IDLE_DIR)/idle.saif
	$(call views_case,$@,cannot run: .*not 1000 cycles,$(call idle_activity_command,idle_activity,$<,$(VIEWS_SELFTEST)/idle_window.tcl,,1000))

views-selftest-idle-missing:
	$(call views_case,$@,cannot run: .*absent.saif,$(call idle_activity_command,idle_activity,$(VIEWS_SELFTEST)/absent.saif,$(VIEWS_SELFTEST)/idle_missing.tcl))

VIEWS_POWER_SELFTEST_CASES := power-missing idle-scope idle-window idle-missing power-names power-part

views-selftest-power:
	@mkdir -p $(VIEWS_SELFTEST)
	@rm -f $(addprefix $(VIEWS_SELFTEST)/views-selftest-,$(addsuffix .verdict,$(VIEWS_POWER_SELFTEST_CASES)))
	@for case in $(VIEWS_POWER_SELFTEST_CASES); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-selftest-$$case \
	    || echo wrong > $(VIEWS_SELFTEST)/views-selftest-$$case.verdict; \
	done
	@right=$$(cat $(addprefix $(VIEWS_SELFTEST)/views-selftest-,$(addsuffix .verdict,$(VIEWS_POWER_SELFTEST_CASES))) \
	  2>/dev/null | grep -c '^right' || true); \
	echo "views-selftest-power: $$right passed, $$(( $(words $(VIEWS_POWER_SELFTEST_CASES)) - right )) failed"; \
	test $$right -eq $(words $(VIEWS_POWER_SELFTEST_CASES))
