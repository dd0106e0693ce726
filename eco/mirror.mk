# -----------------------------------------------------------------------------
# mirror.mk  Mirrored-stepping ECO from the base layout
# -----------------------------------------------------------------------------

ECO_BUILD  ?= $(PROJECT_ROOT)/build/eco
ECO_BASE   ?= $(FLOW_BUILD)/final.odb
ECO_LOGS    = $(ECO_BUILD)/logs
ECO_STAMPS  = $(ECO_BUILD)/stamps

# The base's own parasitics, where its hand-off views have been written
BASE_SPEF_SLOW ?= $(wildcard $(VIEWS_OUT)/cce_slow.spef)
BASE_SPEF_FAST ?= $(wildcard $(VIEWS_OUT)/cce_fast.spef)

.PHONY: eco-mirror

# Content stamps as the Makefile's, kept in the ECO folder
define eco_stamp
$(ECO_STAMPS)/$(1).md5: $(2) FORCE
	@mkdir -p $$(@D)
	@{ md5sum $(2) | cut -d' ' -f1; echo '$(3)'; } >$$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# =============================================================================
# Pins, port flops, repair and route
# =============================================================================
MIRROR_SETTINGS = $(EAST_PIN_RESERVE) $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN) $(ECO_DROUTE_END_ITER) $(ECO_DROUTE_UNFINISHED_END_ITER) $(MIRROR_DROUTE_UNFINISHED_END_ITER) \
                  $(ECO_ANTENNA_ROUNDS) $(ANTENNA_MARGIN) $(ROUTE_CORES)

$(eval $(call eco_stamp,mirror,$(ECO_BASE) $(BASE_SPEF_SLOW) $(BASE_SPEF_FAST) eco/mirror.tcl constraints/func_eco.sdc $(SETUP_TCL),$(MIRROR_SETTINGS)))

$(ECO_BUILD)/12_mirror.odb: $(ECO_STAMPS)/mirror.md5
	@mkdir -p $(ECO_LOGS)
	IN_DB=$(ECO_BASE) OUT_DB=$@ BASE_SPEF_SLOW=$(BASE_SPEF_SLOW) BASE_SPEF_FAST=$(BASE_SPEF_FAST) \
	    $(OPENROAD) eco/mirror.tcl 2>&1 | tee $(ECO_LOGS)/12_mirror.log >/dev/null
	@test -f $@

# =============================================================================
# Fill, DEF, netlist, parasitics and GDS
# =============================================================================
$(eval $(call eco_stamp,final,$(ECO_BUILD)/12_mirror.odb flow/final.tcl $(SETUP_TCL),))

$(ECO_BUILD)/final.odb: $(ECO_STAMPS)/final.md5
	@mkdir -p $(ECO_LOGS)
	IN_DB=$(ECO_BUILD)/12_mirror.odb OUT_DB=$@ $(OPENROAD) flow/final.tcl 2>&1 | tee $(ECO_LOGS)/final.log >/dev/null
	@test -f $@

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v: $(ECO_BUILD)/final.odb
	@test -f $@

# eco_extract CORNER: one corner a session, as for the base
define eco_extract
$(eval $(call eco_stamp,extract_$(1),$(ECO_BUILD)/final.odb flow/extract.tcl flow/setup.tcl,$(1)))
$(ECO_BUILD)/final_$(1).spef: $(ECO_STAMPS)/extract_$(1).md5
	@mkdir -p $(ECO_LOGS)
	IN_DB=$(ECO_BUILD)/final.odb CORNERS=$(1) OUT_SPEF=$$@ $(OPENROAD) flow/extract.tcl 2>&1 | tee $(ECO_LOGS)/extract_$(1).log >/dev/null
	@test -f $$@
endef

$(foreach corner,$(CORNERS),$(eval $(call eco_extract,$(corner))))

$(eval $(call eco_stamp,gds,$(ECO_BUILD)/final.def flow/gds.py $(GDS_LEFS) $(CELL_GDS) $(ADDITIONAL_GDS),))

$(ECO_BUILD)/final.gds: $(ECO_STAMPS)/gds.md5
	@mkdir -p $(ECO_LOGS)
	klayout -zz -rd in_def=$(ECO_BUILD)/final.def -rd out_gds=$@ -rd top=$(DESIGN_NAME) \
	    -rd tech_file=$(FLOW_HOME)/platforms/$(PLATFORM)/$(PLATFORM).lyt \
	    -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(CELL_GDS) $(ADDITIONAL_GDS)" \
	    -r flow/gds.py 2>&1 | tee $(ECO_LOGS)/final_gds.log

# =============================================================================
# Change count
# =============================================================================
# Fails the target over the ECO's limit of changed cells
$(ECO_BUILD)/reports/eco_count.txt: $(ECO_BASE) $(ECO_BUILD)/final.odb scripts/eco_count.tcl
	@mkdir -p $(@D)
	BASE_DB=$(ECO_BASE) ECO_DB=$(ECO_BUILD)/final.odb $(OPENROAD) scripts/eco_count.tcl >$@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

eco-mirror: $(ECO_BUILD)/final.gds $(foreach corner,$(CORNERS),$(ECO_BUILD)/final_$(corner).spef) $(ECO_BUILD)/reports/eco_count.txt

# =============================================================================
# Hand-off views
# =============================================================================
# The same set as the base's, from the ECO's final database into its own
# folder: GDS, netlist, abstract LEF, the Liberty and SPEF of each view
# corner, timed in mode func_eco, and the SDC of each mode
ECO_VIEWS_OUT = $(ECO_BUILD)/views_out
ECO_MODES     = func_eco shift

.PHONY: handoff-eco pin-table-eco

$(ECO_VIEWS_OUT)/cce.gds: $(ECO_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS_OUT)/cce.v: $(ECO_BUILD)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(eval $(call eco_stamp,abstract,$(ECO_BUILD)/final.odb flow/abstract.tcl,))

$(ECO_VIEWS_OUT)/cce.lef: $(ECO_STAMPS)/abstract.md5
	@mkdir -p $(@D) $(ECO_LOGS)
	IN_DB=$(ECO_BUILD)/final.odb OUT_LEF=$@ $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(ECO_LOGS)/abstract.log >/dev/null
	@test -f $@

# eco_views CORNER, Liberty files: one session for each corner
define eco_views
$(eval $(call eco_stamp,views_$(1),$(ECO_BUILD)/final.odb constraints/func_eco.sdc flow/views.tcl flow/setup.tcl $(2),))
$(ECO_VIEWS_OUT)/cce_$(1).lib $(ECO_VIEWS_OUT)/cce_$(1).spef &: $(ECO_STAMPS)/views_$(1).md5
	@mkdir -p $(ECO_LOGS)
	IN_DB=$(ECO_BUILD)/final.odb CORNERS=$(1) MODE=func_eco LIBRARY=cce_eco VIEWS_OUT=$(ECO_VIEWS_OUT) $(OPENROAD) flow/views.tcl 2>&1 | tee $(ECO_LOGS)/views_$(1).log >/dev/null
	@test -f $(ECO_VIEWS_OUT)/cce_$(1).lib && test -f $(ECO_VIEWS_OUT)/cce_$(1).spef
endef

$(eval $(call eco_views,slow,$(SLOW_LIB_FILES)))
$(eval $(call eco_views,typical,$(TYPICAL_LIB_FILES)))
$(eval $(call eco_views,fast,$(FAST_LIB_FILES)))

# eco_mode_sdc MODE: one session with every view corner and its SPEF
define eco_mode_sdc
$(eval $(call eco_stamp,sdc_$(1),$(ECO_BUILD)/final.odb constraints/$(1).sdc flow/mode_sdc.tcl flow/setup.tcl $(VIEW_LIB_FILES) $(call view_spefs,$(ECO_VIEWS_OUT)),))
$(ECO_VIEWS_OUT)/cce_$(1).sdc: $(ECO_STAMPS)/sdc_$(1).md5
	@mkdir -p $(ECO_LOGS)
	IN_DB=$(ECO_BUILD)/final.odb CORNERS="$(VIEW_CORNERS)" MODE=$(1) VIEWS_OUT=$(ECO_VIEWS_OUT) $(OPENROAD) flow/mode_sdc.tcl 2>&1 | tee $(ECO_LOGS)/sdc_$(1).log >/dev/null
	@test -f $$@
endef

$(foreach mode,$(ECO_MODES),$(eval $(call eco_mode_sdc,$(mode))))

ECO_HANDOFF_FILES = $(addprefix $(ECO_VIEWS_OUT)/,cce.gds cce.v cce.lef \
                      $(foreach corner,$(VIEW_CORNERS),cce_$(corner).lib cce_$(corner).spef) \
                      $(foreach mode,$(ECO_MODES),cce_$(mode).sdc))

handoff-eco: $(ECO_HANDOFF_FILES)

# =============================================================================
# Pin table
# =============================================================================
# From the ECO's final database, which must have been built (make
# eco-mirror); the target fails without it and builds nothing
PINS_DB_ECO ?= $(ECO_BUILD)/final.odb

pin-table-eco:
	$(call pin_table,$(PINS_DB_ECO),doc/pins_eco.rst,$@)
