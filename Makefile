# Bodhran-GPP: build, checks and sign-off
#
# The tools behind each recipe are named in tools/. build/ may be a link to a cache folder.

include tools/tools.mk
include Makefile.tile.mk
include Makefile.top.mk
include Makefile.checks.mk
include Makefile.handoff.mk
include Makefile.eco1.mk
include Makefile.g1125.mk
include Makefile.t12.mk
include Makefile.lp.mk
include Makefile.ar.mk
include Makefile.vr.mk

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
CI_OUT := build/ci

.PHONY: all ci model model-test tile-function top-function early xcheck twelve result-times result-times-bad signoff signoff-1x-t12 signoff-1x signoff-t12 signoff-g1125 \
	signoff-g1125-lp signoff-lp signoff-ar signoff-vr signoff-g1125v signoff-t12v doc-images handoff clean

all: tile-place top-place

# Reference model and its cases
model:
	python3 model/gen_cases.py

model-test:
	python3 model/test_model.py

# Sign-off's functional checks: lock, design, bench (and mutants where the bench passes)
tile-function:
	$(SIGNOFF) run signoff/gpp_tile.toml --only $(TILE_FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(CI_OUT)/tile_function

top-function:
	$(SIGNOFF) run signoff/gpp_top.toml --only $(TOP_FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(CI_OUT)/top_function

TILE_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
TOP_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# Sign-off's early checks: the placed tile, and the top's synthesized netlist
early: tile-early top-early

# Four-state check of the top's control outputs after reset
xcheck:
	scripts/xcheck.sh

# CI: every step runs, and the summary line counts them
CI_STEPS := model-test xcheck twelve result-times result-times-bad tile-function top-function tile-place tile-check tile-check-bad tile-equivalence tile-early \
	top-place-ci top-check-ci top-early eco1-cases-check eco1-model-test eco1-tile-function eco1-top-function \
	g1125-lock g1125-tile-check g1125-early t12-lock t12-tile-function t12-top-function t12-top-check-ci t12-early \
	lp-lock lp-tile-check lp-lef-compare-placed lp-early \
	ar-lock ar-tile-check ar-tile-check-bad ar-top-check-ci ar-early \
	vr-cases-check vr-model-test vr-bench-bad vr-lock vr-tile-function vr-top-function vr-tile-check vr-early \
	g1125v-lock t12v-lock vr-weights

# CI runs one step at a time, so sign-off's checks take every core
CI_SIGNOFF_JOBS ?= $(shell nproc)

ci:
	@mkdir -p $(CI_OUT)
	@pass=0; fail=0; failed=""; \
	for step in $(CI_STEPS); do \
		echo "=== $$step"; start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS); then pass=$$((pass+1)); \
		else fail=$$((fail+1)); failed="$$failed $$step"; fi; \
		echo "--- $$step: $$(( $$(date +%s) - start )) s"; \
	done; \
	[ -z "$$failed" ] || echo "failed:$$failed"; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]

clean:
	rm -rf build/flow_tile build/flow_top build/eco1 build/g1125 build/t12 build/lp build/ar build/vr build/vr11 \
		build/g1125v build/t12v $(CI_OUT)

# The 12-tile configuration against the same cases, outside sign-off
twelve:
	scripts/twelve.sh

# Every result's cycle at the top's ports with 16 and 12 tiles, against the plan's latency rules,
# and the same check refusing a sequencer with the wrong idle cycles, outside sign-off
result-times:
	scripts/result_times.sh

result-times-bad:
	scripts/result_times_bad.sh

# Every level of every release from its sources to GDS, the ECO included, then the whole sign-off
# of each configuration, the tile first, and the project's own checks on each release. Releases
# 2.0, 1.2 and 1.3 build beside 1.x and 3.0, and the sign-off runs wait for each other, one at a
# time. This is not part of CI: it takes over three hours.
SIGNOFF_ONE = flock build/signoff.lock $(SIGNOFF)
GRADE_CPUS ?= 8-14

signoff:
	$(MAKE) --no-print-directory eco1-sources
	$(MAKE) --no-print-directory -j2 signoff-1x-t12 signoff-g1125-lp

# Releases 1.2 and 1.3 follow 2.0 on the same cores
signoff-g1125-lp:
	$(MAKE) --no-print-directory signoff-g1125
	$(MAKE) --no-print-directory signoff-lp
	$(MAKE) --no-print-directory signoff-ar
	$(MAKE) --no-print-directory signoff-vr
	$(MAKE) --no-print-directory signoff-g1125v
	$(MAKE) --no-print-directory signoff-t12v

# 1.0's tile, 1.1's tile and 1.0's placed top come first, because release 3.0 takes 1.1's tile as
# it stands and holds its floorplan to 1.0's
signoff-1x-t12:
	taskset -c $(TOP_CPUS) $(MAKE) tile-final tile-views tile-gds build/eco1/synth/gpp_tile.v eco1-tile eco1-views eco1-gds \
		top-place t12-design
	$(MAKE) --no-print-directory -j2 signoff-1x signoff-t12

signoff-1x:
	$(MAKE) tile-final tile-views tile-gds
	$(SIGNOFF_ONE) run signoff/gpp_tile.toml -j $(SIGNOFF_JOBS)
	$(MAKE) top-final top-gds top-check
	$(SIGNOFF_ONE) run signoff/gpp_top.toml -j $(SIGNOFF_JOBS)
	$(MAKE) checks check-bad xcheck twelve top-equivalence
	$(MAKE) build/eco1/synth/gpp_tile.v eco1-tile eco1-views eco1-gds
	$(SIGNOFF_ONE) run signoff/gpp_tile_eco1.toml -j $(SIGNOFF_JOBS)
	$(MAKE) eco1-top-gds
	$(SIGNOFF_ONE) run signoff/gpp_top_eco1.toml -j $(SIGNOFF_JOBS)
	$(MAKE) eco1-own-checks

signoff-g1125:
	taskset -c $(GRADE_CPUS) $(MAKE) g1125-design g1125-tile-final g1125-tile-views g1125-tile-gds
	$(SIGNOFF_ONE) run signoff/gpp_tile_1125.toml -j $(SIGNOFF_JOBS)
	$(MAKE) g1125-top-final g1125-top-gds TOP_CPUS=$(GRADE_CPUS)
	$(SIGNOFF_ONE) run signoff/gpp_top_1125.toml -j $(SIGNOFF_JOBS)
	taskset -c $(GRADE_CPUS) $(MAKE) g1125-own-checks TOP_CPUS=$(GRADE_CPUS)

signoff-lp:
	taskset -c $(GRADE_CPUS) $(MAKE) lp-design lp-tile-final lp-tile-views lp-tile-gds
	$(SIGNOFF_ONE) run signoff/gpp_tile_lp.toml -j $(SIGNOFF_JOBS)
	$(MAKE) lp-top-final lp-top-gds TOP_CPUS=$(GRADE_CPUS)
	$(SIGNOFF_ONE) run signoff/gpp_top_lp.toml -j $(SIGNOFF_JOBS)
	taskset -c $(GRADE_CPUS) $(MAKE) lp-own-checks TOP_CPUS=$(GRADE_CPUS)

signoff-ar:
	taskset -c $(GRADE_CPUS) $(MAKE) ar-design ar-tile-final ar-tile-views ar-tile-gds
	$(SIGNOFF_ONE) run signoff/gpp_tile_ar.toml -j $(SIGNOFF_JOBS)
	$(MAKE) ar-top-final ar-top-gds TOP_CPUS=$(GRADE_CPUS)
	$(SIGNOFF_ONE) run signoff/gpp_top_ar.toml -j $(SIGNOFF_JOBS)
	taskset -c $(GRADE_CPUS) $(MAKE) ar-own-checks TOP_CPUS=$(GRADE_CPUS)

# Releases 1.4, 2.1 and 3.1: the variance from the exact spread in each product. Each builds its
# tile, signs it off, builds its top, signs that off and runs its own checks:
# $(call signoff_mended,rule prefix,tile configuration,top configuration)
define signoff_mended
	taskset -c $(GRADE_CPUS) $(MAKE) $(1)-design $(1)-tile-final $(1)-tile-views $(1)-tile-gds
	$(SIGNOFF_ONE) run signoff/$(2).toml -j $(SIGNOFF_JOBS)
	$(MAKE) $(1)-top-final $(1)-top-gds TOP_CPUS=$(GRADE_CPUS)
	$(SIGNOFF_ONE) run signoff/$(3).toml -j $(SIGNOFF_JOBS)
	taskset -c $(GRADE_CPUS) $(MAKE) $(1)-own-checks TOP_CPUS=$(GRADE_CPUS)
endef

signoff-vr:
	$(call signoff_mended,vr,gpp_tile_vr,gpp_top_vr)

signoff-g1125v:
	$(call signoff_mended,g1125v,gpp_tile_1125v,gpp_top_1125v)

signoff-t12v:
	$(call signoff_mended,t12v,gpp_tile_t12v,gpp_top_t12v)

signoff-t12:
	taskset -c $(TOP_CPUS) $(MAKE) t12-top-final t12-top-gds
	$(SIGNOFF_ONE) run signoff/gpp_tile_t12.toml -j $(SIGNOFF_JOBS)
	$(SIGNOFF_ONE) run signoff/gpp_top_t12.toml -j $(SIGNOFF_JOBS)
	taskset -c $(TOP_CPUS) $(MAKE) t12-own-checks

# Small pictures for the documents, drawn from the layouts
DOC_IMAGE_RESOLUTION_TILE = 0.12
DOC_IMAGE_RESOLUTION_TOP = 0.5

doc-images: $(foreach level,tile top,$(foreach stage,place final,doc/images/$(level)_$(stage).png))

doc/images/tile_%.png: build/flow_tile/%.def flow/tile/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=$(DOC_IMAGE_RESOLUTION_TILE) \
		openroad -exit flow/tile/image.tcl >build/doc_image_tile.log 2>&1

doc/images/top_%.png: export TILE_LEF := $(TOP_TILE_LEF)
doc/images/top_%.png: export TILE_LIB_SS := $(TOP_TILE_LIB_SS)
doc/images/top_%.png: export TILE_LIB_FF := $(TOP_TILE_LIB_FF)
doc/images/top_%.png: build/flow_top/%.def flow/top/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=$(DOC_IMAGE_RESOLUTION_TOP) \
		openroad -exit flow/top/image.tcl >build/doc_image_top.log 2>&1
