# Release 1.3: area recovery on the 16-tile part
#
# Release 1.2's sources as make writes them, with no change, laid out afresh on a smaller tile and
# a smaller die. Its builds live in build/ar, and its layout settings (release_13.tcl at either
# level) are read only with GPP_RELEASE=1.3.

AR := build/ar
AR_TILE := $(AR)/flow_tile
AR_TOP := $(AR)/flow_top
AR_CHECKS := $(AR)/checks
AR_HANDOFF := $(AR)/handoff

# The tile is measured where it stands in the 16-tile bench, at its busiest instance, found again
# on the first routed 1.3 tile
AR_TILE_INSTANCE := dut.g_tile[14].u_tile

.PHONY: ar-design ar-bumps

ar-design: $(AR)/design.done

$(AR)/design.done: $(LP)/sources.done scripts/eco_design.py Makefile.ar.mk
	python3 scripts/eco_design.py --sources $(LP_SOURCES) --out $(AR) --tile-in-top '$(AR_TILE_INSTANCE)'
	touch $@

# Layout rules of either level, with the release's variables. The tile's floorplan check holds
# it to its derivation in sites and rows, and the top's holds it to both height derivations and
# to 1.0's placed column and ports, moved as placed.
AR_TILE_VARS = GPP_RELEASE=1.3 TILE_BUILD=$(AR_TILE) TILE_RTL="$(LP_TILE_RTL)" \
	TILE_LIMITS=signoff/gpp_tile_ar.limits.toml
AR_TOP_VIEWS = $(AR_TILE)/views
AR_TOP_REFERENCE = $(TOP_BUILD)/place.def
AR_TOP_VARS = GPP_RELEASE=1.3 TOP_BUILD=$(AR_TOP) TOP_RTL="$(LP_TOP_RTL)" \
	TOP_TILE_VIEW_DIR=$(AR_TOP_VIEWS) TOP_TILE_GDS=$(AR_TILE)/final.gds \
	TOP_CHECK_FLAGS="--derive --moved-reference $(AR_TOP_REFERENCE)"

ar-tile-%: $(LP)/sources.done
	$(MAKE) --no-print-directory tile-$* $(AR_TILE_VARS)

ar-top-%: $(LP)/sources.done
	$(MAKE) --no-print-directory top-$* $(AR_TOP_VARS)

# Cell area by class, against release 1.2's routed tile
AR_KIT_LEFS = $(foreach vt,L SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: ar-area
AR_MACRO_LEFS = $(foreach memory,$(TOP_MEMORIES),--lef $(FLOW_HOME)/platforms/asap7/lef/$(memory).lef)

ar-area: $(LP_TILE)/final.def $(AR_TILE)/final.def $(LP_TOP)/final.def $(AR_TOP)/final.def
	mkdir -p $(AR_CHECKS)
	python3 scripts/area_table.py --def $(LP_TILE)/final.def $(AR_KIT_LEFS) --label "1.2 tile" --json $(AR_CHECKS)/area_tile_12.json
	python3 scripts/area_table.py --def $(AR_TILE)/final.def $(AR_KIT_LEFS) --label "1.3 tile" --json $(AR_CHECKS)/area_tile_13.json
	python3 scripts/area_table.py --def $(LP_TOP)/final.def $(AR_KIT_LEFS) $(AR_MACRO_LEFS) --lef $(LP_TILE)/views/gpp_tile.lef \
		--label "1.2 top" --json $(AR_CHECKS)/area_top_12.json
	python3 scripts/area_table.py --def $(AR_TOP)/final.def $(AR_KIT_LEFS) $(AR_MACRO_LEFS) --lef $(AR_TILE)/views/gpp_tile.lef \
		--label "1.3 top" --json $(AR_CHECKS)/area_top_13.json

# Power of every instance of the first routed 1.3 tile, each from sign-off's power item alone
AR_PROBE := $(AR)/probe

.PHONY: ar-probes
ar-probes: $(addprefix $(AR_PROBE)/probe_,$(addsuffix /report.json,$(LP_TILE_INDICES)))

$(AR_PROBE)/tile_%/gpp_tile.json: $(LP)/sources.done scripts/eco_design.py
	python3 scripts/eco_design.py --sources $(LP_SOURCES) --out $(@D) --tile-in-top 'dut.g_tile[$*].u_tile'

$(AR_PROBE)/probe_%/report.json: $(AR_PROBE)/tile_%/gpp_tile.json $(AR_TILE)/final.def $(AR_TILE)/final.gds
	$(SIGNOFF) run signoff/gpp_tile_ar_probe.toml -D tile=$* --only power -j $(LP_PROBE_JOBS) --out $(@D) >$(@D).log 2>&1 || \
		{ tail -5 $(@D).log; exit 1; }

# Floorplan checks of either level, and their refusals: the tile one site too wide and with a
# pin off its partner's track, and the top below the column's floor, with its column moved by
# half the change in height (as a plan that scaled it would), and with a tile turned
.PHONY: ar-tile-check-bad ar-top-check-bad

ar-tile-check-bad: $(AR_TILE)/place.def
	mkdir -p $(AR_CHECKS)/bad
	sed -E -e 's/^DIEAREA \( 0 0 \) \( 53082 83430 \)/DIEAREA ( 0 0 ) ( 53136 83430 )/' \
		-e 's/^(ROW .* DO )933( BY 1 )/\1934\2/' $< >$(AR_CHECKS)/bad/tile_wide.def
	$(call REFUSE,$(MAKE) --no-print-directory tile-check $(AR_TILE_VARS) TILE_CHECK_DEF=$(AR_CHECKS)/bad/tile_wide.def \
		>$(AR_CHECKS)/bad/tile_wide.txt,a tile one site wider)
	grep -q '^FAIL: die 53.136 x 83.430' $(AR_CHECKS)/bad/tile_wide.txt
	$(MAKE) --no-print-directory tile-check-bad $(AR_TILE_VARS)

ar-top-check-bad: $(AR_TOP)/place.def
	mkdir -p $(AR_CHECKS)/bad
	sed -E 's/^DIEAREA \( 0 0 \) \( ([0-9]+) 180900 \)/DIEAREA ( 0 0 ) ( \1 179280 )/' $< >$(AR_CHECKS)/bad/top_short.def
	$(call REFUSE,$(MAKE) --no-print-directory top-check-placed $(AR_TOP_VARS) TOP_CHECK_DEF=$(AR_CHECKS)/bad/top_short.def \
		>$(AR_CHECKS)/bad/top_short.txt,a die of 179.28 um below the column's floor)
	grep -q '^FAIL: die height 179.280 um is below the column' $(AR_CHECKS)/bad/top_short.txt
	cp $< $(AR_CHECKS)/bad/column_half.def
	for memory in $$(awk '/^COMPONENTS/,/^END COMPONENTS/' $< | awk '$$3 ~ /^fakeram/ {print $$2}'); do \
		python3 scripts/shift_component.py $(AR_CHECKS)/bad/column_half.def $(AR_CHECKS)/bad/column_half.def \
			--component "$$memory" --up 675 >/dev/null || exit 1; done
	$(call REFUSE,$(MAKE) --no-print-directory top-check-placed $(AR_TOP_VARS) TOP_CHECK_DEF=$(AR_CHECKS)/bad/column_half.def \
		>$(AR_CHECKS)/bad/column_half.txt,the column moved down by half the change in height)
	grep -q '^FAIL: memories off their derived places' $(AR_CHECKS)/bad/column_half.txt
	$(MAKE) --no-print-directory top-check-bad $(AR_TOP_VARS)

# Supply feed points of the 1.3 die, written from its routed top (committed)
ar-bumps: $(AR_TOP)/final.def scripts/bump_sources.py
	{ printf '%s\n' "# Supply feed points of the 1.3 die (release 1.3), generated by" \
		"# python3 scripts/bump_sources.py --def $(AR_TOP)/final.def --die $(AR_DIE) from the" \
		"# release's routed top. Power comes from the bench run named workload." "" "[power]" \
		"# A 40 um micro-bump array over the die, VDD and VSS in a checkerboard, each bump a 16 um pad over" \
		"# the M9 straps of its net, with a point every 2 um along each strap under it."; \
		python3 scripts/bump_sources.py --def $< --die $(AR_DIE); } >signoff/gpp_top_ar.bumps.toml

AR_DIE := 725.706 180.9

# Sign-off's checks that need no layout, and the placed tile's early checks
.PHONY: ar-lock ar-tile-function ar-top-function ar-early ar-checks ar-xcheck ar-assertions ar-own-checks \
	handoff-ar ar-doc-images ar-congestion

ar-lock: ar-design
	$(SIGNOFF) run signoff/gpp_tile_ar.toml --only lock --out $(CI_OUT)/tile_ar_lock
	$(SIGNOFF) run signoff/gpp_top_ar.toml --only lock --out $(CI_OUT)/top_ar_lock

ar-tile-function: ar-design
	$(SIGNOFF) run signoff/gpp_tile_ar.toml --only $(TILE_FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(CI_OUT)/tile_ar_function

ar-top-function: ar-design
	$(SIGNOFF) run signoff/gpp_top_ar.toml --only $(TOP_FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(CI_OUT)/top_ar_function

ar-early: ar-design ar-tile-place
	$(SIGNOFF) run signoff/gpp_tile_ar.toml --early $(AR_TILE)/place.def --out build/signoff_early_tile_ar

# CI takes the 1.3 top through placement in a folder of its own, on views of the placed 1.3 tile,
# whose outline and pins are fixed at its floorplan, and holds it to CI's placed 1.0 top
AR_CI_VARS = AR_TOP=$(CI_OUT)/ar_top AR_TOP_VIEWS=$(AR_TILE)/views_placed \
	AR_TOP_REFERENCE=$(CI_TOP_BUILD)/place.def AR_CHECKS=$(CI_OUT)/ar_checks

.PHONY: ar-top-place-ci ar-top-check-ci
ar-top-place-ci: ar-tile-views-placed
	$(MAKE) --no-print-directory ar-top-place $(AR_CI_VARS)

ar-top-check-ci: ar-top-place-ci top-place-ci
	$(MAKE) --no-print-directory ar-top-check-placed ar-top-check-bad $(AR_CI_VARS)

# The project's own checks on 1.3, with its routed tile and top. The chains are balanced as in 1.2.
AR_CHECK_VARS = GPP_RELEASE=1.3 CHECKS=$(AR_CHECKS) CHECK_TILE_BUILD=$(AR_TILE) CHECK_TOP_BUILD=$(AR_TOP) \
	TILE_SCAN_FLAGS="--balanced 0,1" TOP_SCAN_FLAGS="--balanced 0,1 --balanced 2,3,4,5"

ar-checks:
	$(MAKE) --no-print-directory checks check-bad $(AR_CHECK_VARS)

ar-xcheck: $(LP)/sources.done
	cd $(LP_SOURCES) && XCHECK_OUT=build/xcheck_ar scripts/xcheck.sh

ar-assertions: $(LP)/sources.done
	cd $(LP_SOURCES) && ASSERT_OUT=build/assertions_ar scripts/assertions.sh

ar-own-checks: ar-checks ar-xcheck ar-assertions ar-tile-check-bad ar-top-check-bad
	$(MAKE) --no-print-directory tile-check tile-equivalence $(AR_TILE_VARS)
	$(MAKE) --no-print-directory top-check-placed top-check top-equivalence $(AR_TOP_VARS)

# Hand-off of 1.3, gathered as 1.2's is, with the top's TT Liberty as well
handoff-ar: $(LP)/sources.done
	$(MAKE) --no-print-directory handoff $(AR_TOP)/views/gpp_top_tt.lib $(AR_TILE_VARS) $(AR_TOP_VARS) \
		CHECKS=$(AR_CHECKS) CHECK_TILE_BUILD=$(AR_TILE) CHECK_TOP_BUILD=$(AR_TOP) HANDOFF=$(AR_HANDOFF)
	cp $(AR_TOP)/views/gpp_top_tt.lib $(AR_TILE)/final.gds $(AR_HANDOFF)/
	mv $(AR_HANDOFF)/final.gds $(AR_HANDOFF)/gpp_tile.gds
	ls -l $(AR_HANDOFF) $(AR_HANDOFF)/timing

# Pictures of 1.3's routed levels, and the congestion maps of the tile's first and final global
# route, for the documents (generated, committed)
ar-doc-images: doc/images/ar_tile_final.png doc/images/ar_top_final.png ar-congestion

doc/images/ar_tile_final.png: $(AR_TILE)/final.def flow/tile/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=$(DOC_IMAGE_RESOLUTION_TILE) \
		openroad -exit flow/tile/image.tcl >$(AR)/doc_image_tile.log 2>&1

doc/images/ar_top_final.png: $(AR_TOP)/final.def flow/top/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=$(DOC_IMAGE_RESOLUTION_TOP) \
		TILE_LEF=$(AR_TILE)/views/gpp_tile.lef TILE_LIB_SS=$(AR_TILE)/views/gpp_tile_ss.lib \
		TILE_LIB_FF=$(AR_TILE)/views/gpp_tile_ff.lib \
		openroad -exit flow/top/image.tcl >$(AR)/doc_image_top.log 2>&1

ar-congestion: $(AR_TILE)/grt.odb scripts/congestion_map.py
	python3 scripts/congestion_map.py --guide $(AR_TILE)/grt_first.guide --def $(AR_TILE)/cts.def $(AR_ROW_REGION) \
		--out doc/images/ar_tile_grt_first.png --summary doc/images/ar_tile_grt_first.txt
	python3 scripts/congestion_map.py --guide $(AR_TILE)/grt.guide --def $(AR_TILE)/grt.def $(AR_ROW_REGION) \
		--out doc/images/ar_tile_grt.png --summary doc/images/ar_tile_grt.txt

# The row pipeline: the gcells that hold the row's registers, from the input stage to the output
AR_ROW_REGION = --cells 'row pipeline=^(row_|out_row)'

