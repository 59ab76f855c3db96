# Release 1.2: power recovery at 1.05 GHz
#
# Release 1.1's function with its workload power recovered, on 1.0's outlines and pins. The
# baseline is release 1.1 measured where its tile stands in the 16-tile top's bench.

LP := build/lp
LP_BASE := $(LP)/base
LP_TILE_INDICES := 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15
LP_PROBE_JOBS ?= 3

.PHONY: lp-base-design lp-base-probes

# Baseline: 1.1's tile tested in the 16-tile bench, one description for each instance
lp-base-design: $(addprefix $(LP_BASE)/tile_,$(addsuffix /gpp_tile.json,$(LP_TILE_INDICES)))

$(LP_BASE)/tile_%/gpp_tile.json: $(ECO1)/sources.done scripts/eco_design.py
	python3 scripts/eco_design.py --sources $(ECO1_SOURCES) --out $(@D) --tile-in-top 'dut.g_tile[$*].u_tile'

# Power of every instance on 1.1's layout, each from sign-off's power item alone
lp-base-probes: $(addprefix $(LP_BASE)/probe_,$(addsuffix /report.json,$(LP_TILE_INDICES)))

$(LP_BASE)/probe_%/report.json: $(LP_BASE)/tile_%/gpp_tile.json eco1-views eco1-gds
	$(SIGNOFF) run signoff/gpp_tile_11_inplace.toml -D tile=$* --only power -j $(LP_PROBE_JOBS) --out $(@D) >$(@D).log 2>&1 || \
		{ tail -5 $(@D).log; exit 1; }

# Sources: 1.1's copy with eco/lp.patch, which touches rtl/ only
LP_SOURCES := $(LP)/src
LP_PATCH := eco/lp.patch
LP_TILE := $(LP)/flow_tile
LP_TOP := $(LP)/flow_top
LP_CHECKS := $(LP)/checks
LP_HANDOFF := $(LP)/handoff
LP_TILE_RTL = $(addprefix $(LP_SOURCES)/,$(TILE_RTL))
LP_TOP_RTL = $(addprefix $(LP_SOURCES)/,$(TOP_RTL))

# The tile is measured where it stands in the 16-tile bench, at its busiest instance (tile 14, run
# lp-probe-1)
LP_TILE_INSTANCE := dut.g_tile[14].u_tile

.PHONY: lp-sources lp-design

lp-sources: $(LP)/sources.done

$(LP)/sources.done: $(ECO1)/sources.done $(LP_PATCH) scripts/eco_design.py Makefile.lp.mk
	rm -rf $(LP)/src.new
	mkdir -p $(LP)/src.new $(LP_SOURCES)
	cp -r $(addprefix $(ECO1_SOURCES)/,$(ECO1_COPIED)) $(LP)/src.new/
	patch -p1 -s -d $(LP)/src.new <$(LP_PATCH)
	rsync -rc --delete --exclude build $(LP)/src.new/ $(LP_SOURCES)/
	rm -rf $(LP)/src.new
	python3 scripts/eco_design.py --sources $(LP_SOURCES) --out $(LP) --tile-in-top '$(LP_TILE_INSTANCE)'
	touch $@

lp-design: $(LP)/sources.done

$(sort $(LP_TILE_RTL) $(LP_TOP_RTL)): $(LP)/sources.done ;

# The RTL's assertions on every run of the top's bench, and each gated group's assertion seen to
# fire when its gate opens a cycle late
.PHONY: lp-assertions lp-assertions-bad

lp-assertions: $(LP)/sources.done
	cd $(LP_SOURCES) && ASSERT_OUT=build/assertions scripts/assertions.sh

lp-assertions-bad: $(LP)/sources.done
	cd $(LP_SOURCES) && python3 scripts/gate_assertions_bad.py --out build/gate_assertions_bad

# Layout rules of either level, with the release's variables. The tile keeps 1.0's outline and
# pins, and the top is held to 1.0's placed floorplan.
LP_TILE_VARS = GPP_RELEASE=1.2 TILE_BUILD=$(LP_TILE) TILE_RTL="$(LP_TILE_RTL)" \
	TILE_LIMITS=signoff/gpp_tile_lp.limits.toml TILE_CHECK_FLAGS="--reference $(TILE_BUILD)/place.def"
LP_TOP_VARS = GPP_RELEASE=1.2 TOP_BUILD=$(LP_TOP) TOP_RTL="$(LP_TOP_RTL)" \
	TOP_TILE_VIEW_DIR=$(LP_TILE)/views TOP_TILE_GDS=$(LP_TILE)/final.gds \
	TOP_CHECK_FLAGS="--reference $(TOP_BUILD)/place.def"

lp-tile-%: $(LP)/sources.done
	$(MAKE) --no-print-directory tile-$* $(LP_TILE_VARS)

# The floorplan check holds the 1.2 tile to 1.0's placed tile
lp-tile-check lp-tile-check-bad: $(TILE_BUILD)/place.def

lp-top-%: $(LP)/sources.done
	$(MAKE) --no-print-directory top-$* $(LP_TOP_VARS)

# The tile's abstract must be 1.0's, byte for byte, so that the top's floorplan stands
LP_CHECK_VARS = GPP_RELEASE=1.2 CHECKS=$(LP_CHECKS) CHECK_TILE_BUILD=$(LP_TILE) CHECK_TOP_BUILD=$(LP_TOP) \
	TILE_SCAN_FLAGS="--balanced 0,1" TOP_SCAN_FLAGS="--balanced 0,1 --balanced 2,3,4,5"

.PHONY: lp-lef-compare lp-lef-compare-placed lp-lock lp-tile-function lp-top-function lp-early lp-checks \
	lp-xcheck lp-own-checks handoff-lp lp-doc-images

lp-lef-compare: $(TILE_BUILD)/views/gpp_tile.lef lp-tile-views
	cmp $< $(LP_TILE)/views/gpp_tile.lef
	@echo "the 1.2 tile LEF equals 1.0's"

# CI compares the placed tiles' abstracts, which carry the same outline and pins
lp-lef-compare-placed: $(TILE_BUILD)/views_placed/gpp_tile.lef lp-tile-views-placed
	cmp $< $(LP_TILE)/views_placed/gpp_tile.lef
	@echo "the placed 1.2 tile's LEF equals the placed 1.0 tile's"

# Sign-off's checks that need no layout, and the placed tile's early checks
lp-lock: lp-design
	$(SIGNOFF) run signoff/gpp_tile_lp.toml --only lock --out $(CI_OUT)/tile_lp_lock
	$(SIGNOFF) run signoff/gpp_top_lp.toml --only lock --out $(CI_OUT)/top_lp_lock

lp-tile-function: lp-design
	$(SIGNOFF) run signoff/gpp_tile_lp.toml --only $(TILE_FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(CI_OUT)/tile_lp_function

lp-top-function: lp-design
	$(SIGNOFF) run signoff/gpp_top_lp.toml --only $(TOP_FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(CI_OUT)/top_lp_function

lp-early: lp-design lp-tile-place
	$(SIGNOFF) run signoff/gpp_tile_lp.toml --early $(LP_TILE)/place.def --out build/signoff_early_tile_lp

# The project's own checks on 1.2, with its routed tile and top
lp-checks:
	$(MAKE) --no-print-directory checks check-bad $(LP_CHECK_VARS)

lp-xcheck: $(LP)/sources.done
	cd $(LP_SOURCES) && XCHECK_OUT=build/xcheck scripts/xcheck.sh

lp-own-checks: lp-lef-compare lp-checks lp-xcheck lp-assertions lp-assertions-bad
	$(MAKE) --no-print-directory tile-check tile-check-bad tile-equivalence $(LP_TILE_VARS)
	$(MAKE) --no-print-directory top-check top-equivalence $(LP_TOP_VARS)

# Hand-off of 1.2, gathered as 1.0's is, from the release's builds and own checks, with the top's
# TT Liberty as well, written from the same routed top in a session of its own
handoff-lp: $(LP)/sources.done
	$(MAKE) --no-print-directory handoff $(LP_TOP)/views/gpp_top_tt.lib $(LP_TILE_VARS) $(LP_TOP_VARS) \
		CHECKS=$(LP_CHECKS) CHECK_TILE_BUILD=$(LP_TILE) CHECK_TOP_BUILD=$(LP_TOP) HANDOFF=$(LP_HANDOFF)
	cp $(LP_TILE)/final.gds $(LP_HANDOFF)/gpp_tile.gds
	cp $(LP_TOP)/views/gpp_top_tt.lib $(LP_HANDOFF)/
	ls -l $(LP_HANDOFF) $(LP_HANDOFF)/timing

# Pictures of 1.2's routed levels for the documents, drawn as 1.0's are
lp-doc-images: doc/images/lp_tile_final.png doc/images/lp_top_final.png

doc/images/lp_tile_final.png: $(LP_TILE)/final.def flow/tile/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=$(DOC_IMAGE_RESOLUTION_TILE) \
		openroad -exit flow/tile/image.tcl >$(LP)/doc_image_tile.log 2>&1

doc/images/lp_top_final.png: $(LP_TOP)/final.def flow/top/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=$(DOC_IMAGE_RESOLUTION_TOP) \
		TILE_LEF=$(LP_TILE)/views/gpp_tile.lef TILE_LIB_SS=$(LP_TILE)/views/gpp_tile_ss.lib \
		TILE_LIB_FF=$(LP_TILE)/views/gpp_tile_ff.lib \
		openroad -exit flow/top/image.tcl >$(LP)/doc_image_top.log 2>&1

# Power of every instance of the 1.2 tile, each from sign-off's power item alone
LP_PROBE := $(LP)/probe

.PHONY: lp-probes
lp-probes: $(addprefix $(LP_PROBE)/probe_,$(addsuffix /report.json,$(LP_TILE_INDICES)))

$(LP_PROBE)/tile_%/gpp_tile.json: $(LP)/sources.done scripts/eco_design.py
	python3 scripts/eco_design.py --sources $(LP_SOURCES) --out $(@D) --tile-in-top 'dut.g_tile[$*].u_tile'

$(LP_PROBE)/probe_%/report.json: $(LP_PROBE)/tile_%/gpp_tile.json $(LP_TILE)/final.def $(LP_TILE)/final.gds
	$(SIGNOFF) run signoff/gpp_tile_lp_probe.toml -D tile=$* --only power -j $(LP_PROBE_JOBS) --out $(@D) >$(@D).log 2>&1 || \
		{ tail -5 $(@D).log; exit 1; }
