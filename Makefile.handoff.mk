# Hand-off to chip integration, gathered in one folder

HANDOFF ?= build/handoff

.PHONY: handoff top-views handoff-sdc handoff-timing

# Top views: LEF abstract of the routed layout, and a Liberty model at each corner from its own
# session, from an SDC without the driving cells
TOP_VIEW_DIR = $(TOP_BUILD)/views
TOP_VIEW_SDC = $(TOP_BUILD)/gpp_top_views.sdc
TOP_VIEW_FILES = $(addprefix $(TOP_VIEW_DIR)/gpp_top,.lef _ss.lib _ff.lib)

top-views: $(TOP_VIEW_FILES)

$(TOP_VIEW_SDC): $(TOP_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< >$@

$(TOP_VIEW_DIR)/gpp_top.lef: flow/top/abstract.tcl $(TOP_FLOW) $(TOP_BUILD)/final.odb
	mkdir -p $(@D)
	export VIEW_DIR=$(@D) && $(call PNR,$<,$(TOP_BUILD),$(@D)/abstract.log,$(TOP_CPUS))

$(TOP_VIEW_DIR)/gpp_top_%.lib: flow/top/timing_model.tcl $(TOP_FLOW) $(TOP_VIEW_SDC) $(TOP_BUILD)/final.odb $(TOP_TILE_VIEWS)
	mkdir -p $(@D)
	export VIEW_DIR=$(@D) VIEW_CORNER=$* VIEW_SDC=$(TOP_VIEW_SDC) && \
	$(call PNR,$<,$(TOP_BUILD),$(@D)/timing_model_$*.log,$(TOP_CPUS))

# Constraints with every value resolved, one file a level and mode, from the clock-tree stage.
# OpenROAD reads that stage's DEF for them. The layout tool clocks the registers behind a clock
# gate whose test enable is held high, and OpenSTA does not, so in shift mode the layout tool
# picked a port reference that left every port path untimed in OpenSTA.
HANDOFF_MODES := func shift
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(TILE_BUILD)/views/gpp_tile_$(mode).sdc $(TOP_VIEW_DIR)/gpp_top_$(mode).sdc)

handoff-sdc: $(HANDOFF_SDC)

WRITE_SDC = mkdir -p $(@D) && export SDC_SETTINGS=$(1) SDC_MODE=$* SDC_DEF=$(2) SDC_FILE=$@ && \
	RESULTS_DIR=$(@D) $(if $(3),taskset -c $(3) )openroad -exit scripts/write_sdc.tcl >$(@D)/sdc_$*.log 2>&1 \
	$(call tail_on_failure,$(@D)/sdc_$*.log)

$(TILE_BUILD)/views/gpp_tile_%.sdc: scripts/write_sdc.tcl $(TILE_FLOW) $(TILE_BUILD)/cts.def
	$(call WRITE_SDC,$(TILE_SETTINGS),$(TILE_BUILD)/cts.def)

$(TOP_VIEW_DIR)/gpp_top_%.sdc: scripts/write_sdc.tcl $(TOP_FLOW) $(TOP_BUILD)/cts.def $(TOP_TILE_VIEWS)
	$(call WRITE_SDC,$(TOP_SETTINGS),$(TOP_BUILD)/cts.def,$(TOP_CPUS))

# Flat timing of the top in sta, as check-top-timing-sta runs it, with the path reports
HANDOFF_TIMING = $(CHECKS)/handoff
HANDOFF_REPORTS = $(foreach corner,ss ff,$(HANDOFF_TIMING)/flat_$(corner).txt)

handoff-timing: $(HANDOFF_REPORTS)

$(HANDOFF_TIMING)/flat_%.txt: FLAT_RUN = mkdir -p $(2) && FLAT_REPORTS=$(2)/reports RESULTS_DIR=$(2) \
	sta -exit scripts/flat_timing.tcl >$(2)/flat_$(1).log 2>&1 || { tail -n 40 $(2)/flat_$(1).log; exit 1; }
$(HANDOFF_TIMING)/flat_%.txt: scripts/flat_timing.tcl $(CHECKS)/top/flat.spef $(CHECKS)/top/flat.v $(CHECKS)/tile/level.spef
	$(call FLAT,$*,$(@D),$(TOP_SETTINGS),$(CHECK_TOP_FLAT),$(CHECKS)/top/flat.spef,gpp_tile,$(CHECKS)/tile/level.spef)

# Gathering
handoff: tile-views top-views top-gds handoff-sdc handoff-timing $(CHECKS)/tile/level.spef $(CHECKS)/top/level.spef
	mkdir -p $(HANDOFF)/timing
	cp $(TILE_BUILD)/views/gpp_tile.lef $(TILE_BUILD)/views/gpp_tile_ss.lib \
		$(TILE_BUILD)/views/gpp_tile_ff.lib $(TILE_BUILD)/views/gpp_tile_tt.lib $(HANDOFF)/
	cp $(TOP_VIEW_FILES) $(HANDOFF_SDC) $(HANDOFF)/
	cp $(TILE_BUILD)/final.v $(HANDOFF)/gpp_tile.v
	cp $(TOP_BUILD)/final.v $(HANDOFF)/gpp_top.v
	cp $(CHECKS)/tile/level.spef $(HANDOFF)/gpp_tile.spef
	cp $(CHECKS)/top/level.spef $(HANDOFF)/gpp_top.spef
	cp $(CHECKS)/top/flat.v $(HANDOFF)/gpp_top_flat.v
	cp $(CHECKS)/top/flat.spef $(HANDOFF)/gpp_top_flat.spef
	cp $(TILE_SDC) $(TOP_SDC) $(HANDOFF)/
	cp $(TOP_BUILD)/final.gds $(HANDOFF)/gpp_top.gds
	cp $(HANDOFF_REPORTS) $(HANDOFF_TIMING)/reports/*.rpt $(HANDOFF)/timing/
