# -----------------------------------------------------------------------------
# Makefile  Build of the cce block
# -----------------------------------------------------------------------------

PROJECT_ROOT := $(CURDIR)
include flow/config.mk

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c

# =============================================================================
# Physical flow
# =============================================================================

FLOW_LOGS   = $(FLOW_BUILD)/logs
FLOW_STAMPS = $(FLOW_BUILD)/stamps
OPENROAD    = openroad -no_init -no_splash -exit
ORFS        = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(FLOW_BUILD)/orfs
ORFS_RESULT = $(FLOW_BUILD)/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base

SRAM_VIEWS  = $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS)
SETUP_TCL   = flow/setup.tcl flow/geometry.tcl
FLOW_SDC    = flow/flow.sdc constraints/func.sdc

export PROJECT_ROOT FLOW_BUILD VIEWS_DIR

.PHONY: synth floorplan place dplace cts groute droute eco final handoff pin-tables pin-table-base signoff check-floorplan check-flow check-clock placement-spread route-cut sram-read-paths check-scan power-sources flow-image clean-flow FORCE

# Content stamps: a stage reruns only when the hash of its inputs and
# settings changes, whatever the files' dates
define stamp
$(FLOW_STAMPS)/$(1).md5: $(2) FORCE
	@mkdir -p $$(@D)
	@{ md5sum $(2) | cut -d' ' -f1; echo '$(3)'; } >$$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# -----------------------------------------------------------------------------
# SRAM views
# -----------------------------------------------------------------------------
$(eval $(call stamp,views,flow/sram_views.sh,$(SRAM_MACROS)))

$(SRAM_VIEWS) &: $(FLOW_STAMPS)/views.md5
	flow/sram_views.sh $(VIEWS_DIR)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
SYNTH_SETTINGS = $(RTL_FILES) $(SYNTH_HDL_FRONTEND) $(SYNTH_HIERARCHICAL) $(ABC_AREA) $(ADDER_MAP_FILE) $(SYNTH_ARGS) $(ABC_CLOCK_PERIOD_IN_PS)

$(eval $(call stamp,synth,$(RTL_FILES) $(SRAM_VIEWS),$(SYNTH_SETTINGS)))

$(FLOW_BUILD)/1_synth.v: $(FLOW_STAMPS)/synth.md5
	@mkdir -p $(FLOW_LOGS)
	$(ORFS) clean_synth >/dev/null
	$(ORFS) do-yosys-canonicalize do-yosys >$(FLOW_LOGS)/1_synth.log 2>&1
	cp $(ORFS_RESULT)/1_2_yosys.v $@

synth: $(FLOW_BUILD)/1_synth.v

# -----------------------------------------------------------------------------
# Floorplan, macros, pins, taps and grid
# -----------------------------------------------------------------------------
# stage NAME, database in, database out, scripts and other inputs, settings
define stage
$(eval $(call stamp,$(1),$(2) $(4) $(SETUP_TCL) flow/$(1).tcl,$(5)))
$(FLOW_BUILD)/$(3): $(FLOW_STAMPS)/$(1).md5
	@mkdir -p $(FLOW_LOGS)
	IN_DB=$(2) OUT_DB=$$@ $(OPENROAD) flow/$(1).tcl 2>&1 | tee $(FLOW_LOGS)/$(basename $(3)).log >/dev/null
	@test -f $$@
endef

$(eval $(call stage,floorplan,$(FLOW_BUILD)/1_synth.v,2_floorplan.odb,$(SRAM_VIEWS) $(FLOW_SDC),$(CORE_WIDTH) $(CORE_HEIGHT) $(MACRO_EDGE_GAP) $(MACRO_CHANNEL_MIN) $(NORTH_BAND) $(MIDDLE_CHANNEL_MIN)))
$(eval $(call stage,macros,$(FLOW_BUILD)/2_floorplan.odb,3_macros.odb,,$(MACRO_EDGE_GAP) $(MACRO_CHANNEL_MIN) $(MACRO_HALO) $(MACRO_PIN_CLEARANCE) $(NORTH_BAND) $(MOUTH_DEPTH)))
$(eval $(call stage,pins,$(FLOW_BUILD)/3_macros.odb,4_pins.odb,,$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)))
$(eval $(call stage,tapcells,$(FLOW_BUILD)/4_pins.odb,5_tapcells.odb,,$(MACRO_HALO)))
$(eval $(call stage,pdn,$(FLOW_BUILD)/5_tapcells.odb,6_pdn.odb,,))

floorplan: $(FLOW_BUILD)/6_pdn.odb

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
$(eval $(call stage,gplace,$(FLOW_BUILD)/6_pdn.odb,7_gplace.odb,$(FLOW_SDC) flow/scan_chains.tcl,$(PLACE_DENSITY) $(WEST_END_WIDTH) $(WEST_END_DENSITY) $(BAND_WEST_DENSITY) $(BAND_EAST_DENSITY) $(UPPER_CHANNEL_DENSITY) $(RING_HOLD_AT_PLACE) $(RING_CORNER_WIDTH) $(RING_CORNER_HEIGHT) $(RING_CORNER_DENSITY) $(MIDDLE_LIMIT_BOXES) $(HOLD_SLACK_MARGIN) $(SETUP_SLACK_MARGIN) $(MIDDLE_DENSITY_MAX) $(SYMBOL_FLOP_SPAN) $(MACRO_HALO)))
$(eval $(call stage,dplace,$(FLOW_BUILD)/7_gplace.odb,8_dplace.odb,$(FLOW_SDC),$(SETUP_SLACK_MARGIN) $(PIN_ACCESS_PADDING) $(PIN_ACCESS_MASTERS)))

# report MODE
define report
$(eval $(call stamp,timing_$(1),$(FLOW_BUILD)/8_dplace.odb constraints/$(1).sdc flow/report_timing.tcl flow/setup.tcl,))
$(FLOW_BUILD)/reports/timing_$(1).rpt: $(FLOW_STAMPS)/timing_$(1).md5
	@mkdir -p $$(@D)
	IN_DB=$(FLOW_BUILD)/8_dplace.odb MODE=$(1) REPORT=$$@ $(OPENROAD) flow/report_timing.tcl >$(FLOW_LOGS)/timing_$(1).log 2>&1
	head -3 $$@
endef

$(eval $(call report,func))
$(eval $(call report,shift))

place: $(FLOW_BUILD)/7_gplace.odb

dplace: $(FLOW_BUILD)/reports/timing_func.rpt $(FLOW_BUILD)/reports/timing_shift.rpt

# -----------------------------------------------------------------------------
# Clock tree and global route
# -----------------------------------------------------------------------------
$(eval $(call stage,cts,$(FLOW_BUILD)/8_dplace.odb,9_cts.odb,$(FLOW_SDC) flow/scan_restitch.tcl flow/clock_balance.tcl,$(GATE_CELL) $(GATE_SINKS_MAX) $(GATE_SPAN_MAX) $(GATE_BUFFER_CELL) $(GROUP_BUFFER_SIZING) $(CTS_ARGS) $(REGISTER_DELAY_CELL) $(LEAF_SINKS_MAX) $(LEAF_SPAN_MAX) $(TAP_LEAVES_MAX) $(TAP_SPAN_MAX) $(TRUNK_TAPS_MAX) $(TRUNK_SPAN_MAX) $(TRUNK_LENGTH_MAX) $(CLOCK_WINDOW) $(SCAN_RESTITCH) $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN) $(PIN_ACCESS_PADDING) $(PIN_ACCESS_MASTERS)))
$(eval $(call stage,groute,$(FLOW_BUILD)/9_cts.odb,10_groute.odb,$(FLOW_SDC) flow/clock_balance.tcl,$(CLOCK_BALANCE_AT_GROUTE) $(CLOCK_WINDOW) $(REGISTER_DELAY_CELL) $(GRT_LAYER_ADJUST) $(GRT_REGION_ADJUST) $(GRT_ITERATIONS) $(ANTENNA_MARGIN) $(PIN_ACCESS_PADDING) $(PIN_ACCESS_MASTERS)))

cts: $(FLOW_BUILD)/9_cts.odb

groute: $(FLOW_BUILD)/10_groute.odb

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
$(eval $(call stage,droute,$(FLOW_BUILD)/10_groute.odb,11_droute.odb,$(FLOW_SDC),$(DROUTE_END_ITER) $(DROUTE_ANTENNA_ROUNDS) $(DROUTE_REPORT_STEP) $(ANTENNA_MARGIN) $(ROUTE_CORES)))

droute: $(FLOW_BUILD)/11_droute.odb

# -----------------------------------------------------------------------------
# Extraction and timing ECO
# -----------------------------------------------------------------------------
# extract CORNER: the routed wires' parasitics, one corner a session
define extract
$(eval $(call stamp,extract_$(1),$(FLOW_BUILD)/11_droute.odb flow/extract.tcl flow/setup.tcl,$(1)))
$(FLOW_BUILD)/11_droute_$(1).spef: $(FLOW_STAMPS)/extract_$(1).md5
	@mkdir -p $(FLOW_LOGS)
	IN_DB=$(FLOW_BUILD)/11_droute.odb CORNERS=$(1) OUT_SPEF=$$@ $(OPENROAD) flow/extract.tcl 2>&1 | tee $(FLOW_LOGS)/11_extract_$(1).log >/dev/null
	@test -f $$@
endef

$(eval $(call extract,slow))
$(eval $(call extract,fast))

export SPEF_SLOW = $(FLOW_BUILD)/11_droute_slow.spef
export SPEF_FAST = $(FLOW_BUILD)/11_droute_fast.spef

$(eval $(call stage,eco,$(FLOW_BUILD)/11_droute.odb,12_eco.odb,$(FLOW_SDC) $(SPEF_SLOW) $(SPEF_FAST) flow/clock_balance.tcl flow/clock_routed.tcl,$(CLOCK_ROUTED_ROUNDS) $(CLOCK_ROUTED_GAIN) $(REROUTE_SLEW_MIN) $(SPLIT_DETOUR_MIN) $(SPLIT_SPAN) $(SPLIT_BUFFER_CELL) $(ANTENNA_DIODE_RATIO_MAX) $(ANTENNA_DIODE_AVOID) $(ANTENNA_DIODE_WIRE_MAX) $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN) $(HOLD_DELAY_CELL) $(HOLD_DELAY_SETUP_MIN) $(ECO_DROUTE_END_ITER) $(ECO_DROUTE_UNFINISHED_END_ITER) $(DROUTE_ANTENNA_ROUNDS) $(DROUTE_REPORT_STEP) $(ANTENNA_MARGIN) $(ROUTE_CORES) $(PIN_ACCESS_PADDING) $(PIN_ACCESS_MASTERS)))

eco: $(FLOW_BUILD)/12_eco.odb

# -----------------------------------------------------------------------------
# Fill, GDS and hand-off views
# -----------------------------------------------------------------------------
$(eval $(call stage,final,$(FLOW_BUILD)/12_eco.odb,final.odb,,))

$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v: $(FLOW_BUILD)/final.odb
	@test -f $@

KIT_LEF_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)/lef
GDS_LEFS    = $(KIT_LEF_DIR)/sky130_fd_sc_hd.tlef $(KIT_LEF_DIR)/sky130_fd_sc_hd_merged.lef $(ADDITIONAL_LEFS)
CELL_GDS    = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds

$(eval $(call stamp,gds,$(FLOW_BUILD)/final.def flow/gds.py $(GDS_LEFS) $(CELL_GDS) $(ADDITIONAL_GDS),))

$(FLOW_BUILD)/final.gds: $(FLOW_STAMPS)/gds.md5
	klayout -zz -rd in_def=$(FLOW_BUILD)/final.def -rd out_gds=$@ -rd top=$(DESIGN_NAME) \
	    -rd tech_file=$(FLOW_HOME)/platforms/$(PLATFORM)/$(PLATFORM).lyt \
	    -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(CELL_GDS) $(ADDITIONAL_GDS)" \
	    -r flow/gds.py 2>&1 | tee $(FLOW_LOGS)/final_gds.log

# Hand-off folder: GDS, netlist, abstract LEF, the Liberty and SPEF of each
# view corner (ss, tt and ff) and the SDC of each mode. The mirrored
# stepping writes the same set into its own folder (eco/mirror.mk).
VIEWS_OUT = $(FLOW_BUILD)/views_out
MODES     = func shift

$(VIEWS_OUT)/cce.gds: $(FLOW_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/cce.v: $(FLOW_BUILD)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(eval $(call stamp,abstract,$(FLOW_BUILD)/final.odb flow/abstract.tcl,))

$(VIEWS_OUT)/cce.lef: $(FLOW_STAMPS)/abstract.md5
	@mkdir -p $(@D)
	IN_DB=$(FLOW_BUILD)/final.odb OUT_LEF=$@ $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(FLOW_LOGS)/abstract.log >/dev/null
	@test -f $@

# views CORNER, Liberty files: one session for each corner, timed in mode func
define views
$(eval $(call stamp,views_$(1),$(FLOW_BUILD)/final.odb constraints/func.sdc flow/views.tcl flow/setup.tcl $(2),))
$(VIEWS_OUT)/cce_$(1).lib $(VIEWS_OUT)/cce_$(1).spef &: $(FLOW_STAMPS)/views_$(1).md5
	@mkdir -p $(FLOW_LOGS)
	IN_DB=$(FLOW_BUILD)/final.odb CORNERS=$(1) MODE=func VIEWS_OUT=$(VIEWS_OUT) $(OPENROAD) flow/views.tcl 2>&1 | tee $(FLOW_LOGS)/views_$(1).log >/dev/null
	@test -f $(VIEWS_OUT)/cce_$(1).lib && test -f $(VIEWS_OUT)/cce_$(1).spef
endef

$(eval $(call views,slow,$(SLOW_LIB_FILES)))
$(eval $(call views,typical,$(TYPICAL_LIB_FILES)))
$(eval $(call views,fast,$(FAST_LIB_FILES)))

# Every view corner's Liberty files, and its SPEF in a hand-off folder
VIEW_LIB_FILES = $(sort $(SLOW_LIB_FILES) $(TYPICAL_LIB_FILES) $(FAST_LIB_FILES))
view_spefs     = $(foreach corner,$(VIEW_CORNERS),$(1)/cce_$(corner).spef)

# mode_sdc MODE: one session with every view corner and its SPEF
define mode_sdc
$(eval $(call stamp,sdc_$(1),$(FLOW_BUILD)/final.odb constraints/$(1).sdc flow/mode_sdc.tcl flow/setup.tcl $(VIEW_LIB_FILES) $(call view_spefs,$(VIEWS_OUT)),))
$(VIEWS_OUT)/cce_$(1).sdc: $(FLOW_STAMPS)/sdc_$(1).md5
	@mkdir -p $(FLOW_LOGS)
	IN_DB=$(FLOW_BUILD)/final.odb CORNERS="$(VIEW_CORNERS)" MODE=$(1) VIEWS_OUT=$(VIEWS_OUT) $(OPENROAD) flow/mode_sdc.tcl 2>&1 | tee $(FLOW_LOGS)/sdc_$(1).log >/dev/null
	@test -f $$@
endef

$(foreach mode,$(MODES),$(eval $(call mode_sdc,$(mode))))

final: $(FLOW_BUILD)/final.gds

HANDOFF_FILES = $(addprefix $(VIEWS_OUT)/,cce.gds cce.v cce.lef \
                  $(foreach corner,$(VIEW_CORNERS),cce_$(corner).lib cce_$(corner).spef) \
                  $(foreach mode,$(MODES),cce_$(mode).sdc))

handoff: $(HANDOFF_FILES)

# -----------------------------------------------------------------------------
# Pin tables of the integration notes
# -----------------------------------------------------------------------------
# Each table is read from a database that a build has made: the target
# fails when the database is missing, and never builds one
PINS_DB_BASE ?= $(FLOW_BUILD)/4_pins.odb

# pin_table DATABASE, RST file, target
define pin_table
@test -f $(1) || { echo "$(3): no database $(1); build it first" >&2; exit 1; }
IN_DB=$(1) OUT=$(2) TARGET=$(3) $(OPENROAD) scripts/pin_table.tcl
endef

pin-tables: pin-table-base pin-table-eco

pin-table-base:
	$(call pin_table,$(PINS_DB_BASE),doc/pins_base.rst,$@)

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
check-floorplan: $(FLOW_BUILD)/7_gplace.odb
	IN_DB=$< $(OPENROAD) scripts/check_floorplan.tcl

check-flow: $(FLOW_BUILD)/7_gplace.odb
	IN_DB=$< MODE=func $(OPENROAD) scripts/check_flow.tcl
	IN_DB=$< MODE=shift $(OPENROAD) scripts/check_flow.tcl

# Spread of each unit and the signal nets that cross each vertical line
placement-spread: $(FLOW_BUILD)/7_gplace.odb
	IN_DB=$< REPORT=$(FLOW_BUILD)/reports/placement_spread.txt $(OPENROAD) scripts/placement_spread.tcl
	cat $(FLOW_BUILD)/reports/placement_spread.txt

# Insertion and skew of core_clk at the slow corner, limits in ns. Without
# CLOCK_SPEF a routed database is timed on its global route.
CLOCK_DB      ?= $(FLOW_BUILD)/9_cts.odb
CLOCK_SPEF    ?=
CLOCK_LATENCY ?= 3.5
CLOCK_SKEW    ?= 0.6

check-clock: $(CLOCK_DB)
	IN_DB=$< SPEF=$(CLOCK_SPEF) MAX_LATENCY=$(CLOCK_LATENCY) MAX_SKEW=$(CLOCK_SKEW) $(OPENROAD) scripts/check_clock.tcl

# Worst read path of each SRAM at ss on the routed layout's extracted SPEF
# (estimates: typical-only SRAM views), written to the reports folder
sram-read-paths: $(FLOW_BUILD)/final.odb
	IN_DB=$< SPEF=$(VIEWS_OUT)/cce_slow.spef REPORT=$(FLOW_BUILD)/reports/sram_read_paths.txt \
	    $(OPENROAD) flow/sram_read_paths.tcl
	cat $(FLOW_BUILD)/reports/sram_read_paths.txt

# Guide use across the middle channel's vertical lines at global route
route-cut: $(FLOW_BUILD)/10_groute.odb
	IN_DB=$< $(OPENROAD) scripts/route_cut.tcl

# Scan shift through every chain of the final netlist
check-scan: $(FLOW_BUILD)/final.v
	tests/scan_shift/run.sh $< $(FLOW_BUILD)/reports/scan_chains.txt $(FLOW_BUILD)/scan_shift

# Feed points of the [power] section, from the grid stage
power-sources: $(FLOW_BUILD)/6_pdn.odb
	IN_DB=$< $(OPENROAD) scripts/power_sources.tcl

layout-image: $(FLOW_BUILD)/final.gds
	GDS=$< IMAGE=runs/cce_routed.png klayout -zz -r flow/layout_image.py

flow-image: $(FLOW_BUILD)/8_dplace.odb
	IN_DB=$< BOXES=$(FLOW_BUILD)/8_dplace.boxes $(OPENROAD) flow/image.tcl
	BOXES=$(FLOW_BUILD)/8_dplace.boxes IMAGE=runs/cce_place.png klayout -zz -r flow/image.py

clean-flow:
	rm -rf $(FLOW_BUILD)

# =============================================================================
# Project checks
# =============================================================================
.PHONY: test model-test check-reset check-sample-port check-pilot-write

model-test:
	python3 model/test_model.py

check-reset:
	tests/reset_x/run.sh

# SAMPLE_PORT_ARGS widens the sweeps, e.g. +first_delay=1192 +last_delay=1242
SAMPLE_PORT_ARGS ?=

check-sample-port:
	tests/sample_port/run.sh rtl $(SAMPLE_PORT_ARGS)

check-pilot-write:
	tests/pilot_write/run.sh

test:
	signoff run signoff/cce.toml --only lock,design,bench

# -----------------------------------------------------------------------------
# Whole sign-off
# -----------------------------------------------------------------------------
# Every check of the command, then the project's own checks on the same
# layout. Each runs even when an earlier one fails, and the target fails at
# the end if any did. The base's sign-off runs beside the project's checks
# and the mirrored-stepping ECO, which need only the base's final database
# and views, and its output is printed when it ends. SIGNOFF_ARGS passes
# options to both sign-off runs (--record renews runs/signoff.csv).
SIGNOFF_OUT  = build/signoff/cce
SIGNOFF_ARGS ?=

signoff: final handoff
	@status=0; mkdir -p build/signoff; \
	signoff run signoff/cce.toml $(SIGNOFF_ARGS) >build/signoff/cce.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-clock CLOCK_DB=$(FLOW_BUILD)/final.odb CLOCK_SPEF=$(VIEWS_OUT)/cce_slow.spef || status=1; \
	$(MAKE) --no-print-directory check-scan || status=1; \
	$(MAKE) --no-print-directory check-reset || status=1; \
	$(MAKE) --no-print-directory eco-mirror || status=1; \
	wait $$base || status=1; \
	cat build/signoff/cce.log; \
	signoff run signoff/cce_eco.toml $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Mirrored-stepping ECO
# -----------------------------------------------------------------------------
include eco/mirror.mk
