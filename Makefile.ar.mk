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

.PHONY: ar-design

ar-design: $(AR)/design.done

$(AR)/design.done: $(LP)/sources.done scripts/eco_design.py Makefile.ar.mk
	python3 scripts/eco_design.py --sources $(LP_SOURCES) --out $(AR) --tile-in-top '$(AR_TILE_INSTANCE)'
	touch $@

# Layout rules of either level, with the release's variables. The tile's floorplan check holds
# it to its derivation in sites and rows, and the top's holds it to both height derivations and
# to 1.0's placed column and ports, moved as placed.
AR_TILE_VARS = GPP_RELEASE=1.3 TILE_BUILD=$(AR_TILE) TILE_RTL="$(LP_TILE_RTL)" \
	TILE_LIMITS=signoff/gpp_tile_ar.limits.toml
AR_TOP_VARS = GPP_RELEASE=1.3 TOP_BUILD=$(AR_TOP) TOP_RTL="$(LP_TOP_RTL)" \
	TOP_TILE_VIEW_DIR=$(AR_TILE)/views TOP_TILE_GDS=$(AR_TILE)/final.gds \
	TOP_CHECK_FLAGS="--derive --moved-reference $(TOP_BUILD)/place.def"

ar-tile-%: $(LP)/sources.done
	$(MAKE) --no-print-directory tile-$* $(AR_TILE_VARS)

ar-top-%: $(LP)/sources.done
	$(MAKE) --no-print-directory top-$* $(AR_TOP_VARS)

# Cell area by class, against release 1.2's routed tile
AR_KIT_LEFS = $(foreach vt,L SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: ar-area
ar-area: $(LP_TILE)/final.def $(AR_TILE)/final.def
	mkdir -p $(AR_CHECKS)
	python3 scripts/area_table.py --def $(LP_TILE)/final.def $(AR_KIT_LEFS) --label "1.2 tile" --json $(AR_CHECKS)/area_tile_12.json
	python3 scripts/area_table.py --def $(AR_TILE)/final.def $(AR_KIT_LEFS) --label "1.3 tile" --json $(AR_CHECKS)/area_tile_13.json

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
