# Sancerre-VFMA: tests, the flow of both levels, sign-off and hand-off views

SHELL     := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3
CORES     ?= 4
# The flow's placement and routing give the same result only at the same thread
# count, so each level runs at one pinned count: the tile at eight, as in run
# tile-3, and the top at twelve from run top-7 on, which leaves three threads
# for the tile's sign-off beside it and shortens the top's detailed routing.
FLOW_CORES ?= 8
TOP_FLOW_CORES ?= 12

# Outline: release 1.1's by default, OUTLINE=compact for the compact derivative,
# which has its own flow settings, build folders and sign-off configurations
OUTLINE ?= release
ifeq ($(OUTLINE),compact)
  VARIANT := _compact
else ifneq ($(OUTLINE),release)
  $(error OUTLINE must be release or compact)
endif

TILE_WORK    := build/flow/tile$(VARIANT)
TOP_WORK     := build/flow/top$(VARIANT)
TILE_RESULTS := $(TILE_WORK)/results/asap7/vfma_tile/base
TOP_RESULTS  := $(TOP_WORK)/results/asap7/vfma_top/base
TOP_ECO      := $(TOP_WORK)/results/asap7/vfma_top/eco

# Yosys maps flops to DFFHQx4, which has no scan twin, and the platform sets
# DONT_USE_CELLS with a plain assignment, so the list goes on make's command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# ORFS's own steps must run one at a time: its floorplan SDC is a side product
# with no rule, which a parallel make asks for before it exists.
TILE_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/tile$(VARIANT)/config.mk WORK_HOME=$(CURDIR)/$(TILE_WORK) \
  DONT_USE_CELLS='$(DONT_USE)' NUM_CORES=$(FLOW_CORES)
TOP_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/top$(VARIANT)/config.mk WORK_HOME=$(CURDIR)/$(TOP_WORK) \
  NUM_CORES=$(TOP_FLOW_CORES) $(TOP_TILE_VIEWS)

SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants

.PHONY: test vectors model-test selftest selftest-full function function-tile function-top \
        tile-synth tile-gp tile-place tile-cts tile-route tile-final tile-views \
        top-synth top-gp top-place top-cts top-route top-final top-eco eco1 \
        early early-tile early-top tile-early-views tile-feed floorplan-check own-checks own-checks-tile own-checks-top four-state \
        top-floorplan signoff views clean eco1-paths signoff-compact views-compact outer-enables compact-checks

# CI: the README's test command. Run it with make -j4: the sign-off function
# checks of both levels, the tile flow and the top's synthesis go side by side.
test: model-test selftest function early floorplan-check compact-checks

# The compact outline's tile in CI: its floorplan check and its early sign-off
# on its placed tile. Its top needs the routed compact tile, so CI leaves it out.
compact-checks:
	$(MAKE) OUTLINE=compact floorplan-check early-tile

# Reference model and vectors
vectors:
	$(PYTHON) model/gen_vectors.py

model-test:
	$(PYTHON) model/test_model.py

# Own checks seen failing on their bad inputs. The four-state one builds the
# whole top in Icarus, so it is left to selftest-full.
SELFTEST_QUICK := fanout fanout_missing vt_mix chains floorplan_lanes clock_latency flat_timing scan_shift

selftest:
	bash scripts/selftest.sh $(SELFTEST_QUICK)

selftest-full:
	bash scripts/selftest.sh

# Bench and mutants on the RTL, both levels
function: function-tile function-top

function-tile:
	signoff run signoff/vfma_tile.toml --only $(SIGNOFF_FUNCTION) --out build/signoff/vfma_tile.function -j 3

function-top:
	signoff run signoff/vfma_top.toml --only $(SIGNOFF_FUNCTION) --out build/signoff/vfma_top.function -j 8

# Tile flow
tile-synth:
	$(TILE_ORFS) synth

tile-gp:
	$(TILE_ORFS) $(CURDIR)/$(TILE_RESULTS)/3_3_place_gp.odb

tile-place:
	$(TILE_ORFS) place

tile-cts:
	$(TILE_ORFS) cts

tile-route:
	$(TILE_ORFS) route

tile-final:
	$(TILE_ORFS) finish

# Abstract LEF and one Liberty view per corner, each from its own session
tile-views: tile-final
	CORES=$(FLOW_CORES) TILE_CONFIG=$(CURDIR)/flow/tile$(VARIANT)/config.mk TILE_WORK=$(CURDIR)/$(TILE_WORK) \
	  bash flow/tile/views.sh

# Top flow, on the tile's views
top-synth:
	$(TOP_ORFS) synth

top-floorplan:
	$(TOP_ORFS) floorplan

top-gp:
	$(TOP_ORFS) $(CURDIR)/$(TOP_RESULTS)/3_3_place_gp.odb

top-place:
	$(TOP_ORFS) place

top-cts:
	$(TOP_ORFS) cts

top-route:
	$(TOP_ORFS) route

top-final:
	$(TOP_ORFS) finish

# Post-route repair on the final extraction, as a flow variant of its own. ORFS's
# run target loses the tool's exit status, so the round's database must exist
# afterwards. The round reads the routed database; the registers behind its new
# clock leaf buffers are timed for hold with a guard band, since those nets have
# no extraction while it repairs (runs top-5 and top-7 then read -38.0 and
# -9.45 ps at FF there). A second round on the first round's own extraction
# (runs top-5 to top-7) is gone: on run top-7 its detailed route stopped with
# DRT-1231, also with nothing changed. Sign-off reads the round's database.
# eco_round SOURCE_DIR VARIANT SCRIPT
define eco_round
	mkdir -p $(TOP_WORK)/results/asap7/vfma_top/$(2)
	cp $(1)/6_final.odb $(1)/6_final.sdc $(1)/6_final.spef $(TOP_WORK)/results/asap7/vfma_top/$(2)/
	rm -f $(TOP_WORK)/results/asap7/vfma_top/$(2)/6_1_fill.odb
	$(TOP_ORFS) FLOW_VARIANT=$(2) run RUN_SCRIPT=$(3) RUN_LOG_NAME_STEM=6_eco
	test -s $(TOP_WORK)/results/asap7/vfma_top/$(2)/6_1_fill.odb
	$(TOP_ORFS) FLOW_VARIANT=$(2) do-6_report do-gds
endef

top-eco: top-final
	$(call eco_round,$(TOP_RESULTS),eco,$(CURDIR)/flow/top$(VARIANT)/eco.tcl)

# ECO 1 on release 1.0's routed top, which it builds first if it is missing.
# Its routing depends on the thread count like the flow's, so that is pinned.
TOP_ECO1 := $(TOP_WORK)/results/asap7/vfma_top/eco1
ECO_CORES ?= 8

$(TOP_ECO)/6_final.odb:
	$(MAKE) top-eco

eco1: TOP_FLOW_CORES = $(ECO_CORES)
eco1: $(TOP_ECO)/6_final.odb
	$(call eco_round,$(TOP_ECO),eco1,$(CURDIR)/eco/eco1.tcl)

# ECO 1's paths before and after, in sign-off's functional mode on the flow's
# extraction (a report: build/checks/eco1_paths_*.log)
eco1-paths:
	mkdir -p $(SIDE)
	for variant in eco eco1; do for corner in slow fast; do \
	  log=$(SIDE)/eco1_paths_$${variant}_$$corner.log; \
	  $(TOP_ORFS) FLOW_VARIANT=$$variant CORNERS=$$corner run RUN_SCRIPT=$(CURDIR)/eco/eco1_paths.tcl \
	    RUN_LOG_NAME_STEM=7_eco1_paths_$$corner > $$log 2>&1 || exit 1; \
	  grep -q 'FLW-0811' $$log || { echo "eco1-paths: no report in $$log" >&2; exit 1; }; \
	done; done

# The outer columns' stage 0 gate enables (setup at SS) and their registers'
# hold (at FF), before and after the top's post-route repair, on the flow's
# extraction (a report: build/checks*/outer_enables_*.log)
outer-enables:
	mkdir -p $(SIDE)
	for variant in base eco; do for corner in slow fast; do \
	  log=$(SIDE)/outer_enables_$${variant}_$$corner.log; \
	  $(TOP_ORFS) FLOW_VARIANT=$$variant CORNERS=$$corner run RUN_SCRIPT=$(CURDIR)/flow/top/outer_enables.tcl \
	    RUN_LOG_NAME_STEM=7_outer_enables_$$corner > $$log 2>&1 || exit 1; \
	  test $$(grep -c 'FLW-0811' $$log) -eq 4 || { echo "outer-enables: no report in $$log" >&2; exit 1; }; \
	done; done

# The tile's IR feed points, where the top's M7 straps cross its M6 pins
tile-feed:
	$(PYTHON) scripts/feed_points.py $(TOP_WORK)/tile_feed_points.txt signoff/vfma_tile$(VARIANT)_feed.toml

# The top's IR feed points, a bump array over its M9 straps
.PHONY: top-feed
top-feed:
	openroad -no_splash -python -exit scripts/bump_points.py $(TOP_RESULTS)/2_floorplan.odb signoff/vfma_top$(VARIANT)_feed.toml

# The tile's abstract at global placement, for the top's synthesis in CI,
# where no routed tile exists. The top then reads TOP_TILE_VIEWS.
TILE_EARLY := build/flow/tile_early$(VARIANT)

tile-early-views: tile-gp
	mkdir -p $(TILE_EARLY)/results $(TILE_EARLY)/views
	cp $(TILE_RESULTS)/3_3_place_gp.odb $(TILE_RESULTS)/2_floorplan.sdc $(TILE_EARLY)/results/
	$(TILE_ORFS) ABSTRACT_SOURCE=3_3_place_gp RESULTS_DIR=$(CURDIR)/$(TILE_EARLY)/results \
	  LOG_DIR=$(CURDIR)/$(TILE_EARLY)/logs REPORTS_DIR=$(CURDIR)/$(TILE_EARLY)/reports do-generate_abstract
	ln -sf ../results/vfma_tile_slow.lib $(TILE_EARLY)/views/vfma_tile_ss.lib
	ln -sf ../results/vfma_tile_slow.lib $(TILE_EARLY)/views/vfma_tile_tt.lib
	ln -sf ../results/vfma_tile_fast.lib $(TILE_EARLY)/views/vfma_tile_ff.lib

# Constraints and taps before routing, every level
early: early-tile early-top

early-tile: tile-gp
	signoff run signoff/vfma_tile$(VARIANT).toml --early $(TILE_RESULTS)/3_3_place_gp.odb -j $(CORES)

early-top: tile-early-views
	$(MAKE) top-synth TOP_TILE_VIEWS="TILE_RESULTS=$(CURDIR)/$(TILE_EARLY)/results TILE_VIEWS=$(CURDIR)/$(TILE_EARLY)/views"
	signoff run signoff/vfma_top$(VARIANT).toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(CORES)

# Floorplan and scan targets on the placed tile and the flow settings
floorplan-check: tile-gp
	$(PYTHON) scripts/check_floorplan.py --outline $(OUTLINE) --tile $(TILE_RESULTS)/3_3_place_gp.odb
	mkdir -p $(SIDE)
	! $(PYTHON) scripts/check_floorplan.py --level tile --config tests/cases/vfma_tile_utilization_bad.mk \
	  --limits signoff/vfma_tile.limits.toml --placed $(TILE_RESULTS)/3_3_place_gp.odb \
	  --floorplan $(TILE_RESULTS)/2_floorplan.odb > $(SIDE)/floorplan_utilization_bad.log 2>&1
	grep '^FAIL tile utilization' $(SIDE)/floorplan_utilization_bad.log

# The own checks on the final databases of both levels, the top's after ECO 1
TILE_FINAL := $(TILE_RESULTS)/6_final
TOP_FINAL  := $(if $(VARIANT),$(TOP_ECO),$(TOP_ECO1))/6_final
# Flat timing reads the netlists and parasitics that sign-off extracted. The kit
# has one set of RC rules, so the SS extraction serves the FF jobs too.
TILE_SIGNOFF := build/signoff/vfma_tile$(VARIANT)
TOP_SIGNOFF  := build/signoff/vfma_top$(if $(VARIANT),$(VARIANT),_eco1)
FLAT := -top $(TOP_SIGNOFF)/layout/final.v -tile $(TILE_SIGNOFF)/layout/final.v -sdc constraints/vfma_top.sdc \
  -top_spef $(TOP_SIGNOFF)/parasitics/SS.spef -tile_spef $(TILE_SIGNOFF)/parasitics/SS.spef

own-checks: own-checks-tile four-state own-checks-top

# On the tile's final database alone
own-checks-tile:
	scripts/check_fanout.tcl $(TILE_FINAL).odb
	scripts/check_vt_mix.tcl $(TILE_FINAL).odb
	scripts/check_chains.tcl $(TILE_FINAL).odb
	bash scripts/scan_shift.sh $(TILE_FINAL).odb

# On the RTL alone
four-state:
	bash scripts/four_state.sh

# On the top's final database, and flat on both levels' sign-off netlists
own-checks-top:
	scripts/check_vt_mix.tcl $(TOP_FINAL).odb
	scripts/check_chains.tcl $(TOP_FINAL).odb
	bash scripts/scan_shift.sh $(TOP_FINAL).odb
	scripts/clock_latency.tcl $(FLAT)
	scripts/flat_timing.tcl $(FLAT) -report_dir $(SIDE)/flat_timing

# Slack by pipeline cycle of the signed-off tile, from its final database and
# sign-off's extraction of it. The table is committed as runs/RUN-stage-slack.rst,
# RUN naming the tile run that the database comes from.
SLACK_RUN := tile-3
SLACK_DIR := build/tilehandoff

.PHONY: stage-slack
stage-slack:
	mkdir -p $(SLACK_DIR)
	$(TILE_ORFS) print-WC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES > $(SLACK_DIR)/libraries.txt
	STAGE_SLACK_RUN=$(SLACK_RUN) STAGE_SLACK_DIR=$(SLACK_DIR) STAGE_SLACK_THREADS=$(CORES) \
	  STAGE_SLACK_ODB=$(TILE_FINAL).odb STAGE_SLACK_PARASITICS=$(TILE_SIGNOFF)/parasitics \
	  STAGE_SLACK_LIBRARIES=$(SLACK_DIR)/libraries.txt \
	  openroad -no_splash -no_init -threads 1 -exit flow/tile/stage_slack.tcl
	cp $(SLACK_DIR)/$(SLACK_RUN)-stage-slack.rst runs/

# The whole build from a clean checkout, release 1.0 and ECO 1 on it, then the
# full sign-off of each level and of the ECO, each writing its figures to
# runs/signoff.csv for the run record, and the own checks on the ECO's database.
# What needs only the RTL or the tile runs beside the top's flow, whose twelve
# threads leave three: the four-state check from the start (one thread), the
# tile's own checks once it is routed, and the tile's sign-off at three threads
# once the top's floorplan has written the tile's IR feed points. Release 1.0's
# sign-off then runs on half of CORES beside the ECO stage (eight threads) and
# the ECO's sign-off (the other half). Their output goes to build/checks/*.out and is printed
# when they end. Every step runs, so that one run shows every miss; make fails
# at the end if any did.
SIDE := build/checks$(VARIANT)
HALF_CORES := $(shell echo $$(( ($(CORES) + 1) / 2 )))

signoff:
	mkdir -p $(SIDE)
	status=0; \
	$(MAKE) four-state > $(SIDE)/four_state.out 2>&1 & four_state=$$!; \
	$(MAKE) tile-views || status=1; \
	$(MAKE) own-checks-tile > $(SIDE)/own_checks_tile.out 2>&1 & tile_checks=$$!; \
	$(MAKE) top-floorplan tile-feed || status=1; \
	signoff run signoff/vfma_tile.toml -j 3 --record > $(SIDE)/signoff_tile.out 2>&1 & tile_signoff=$$!; \
	$(MAKE) top-eco top-feed || status=1; \
	wait $$tile_signoff || status=1; cat $(SIDE)/signoff_tile.out; \
	signoff run signoff/vfma_top.toml -j $(HALF_CORES) --record > $(SIDE)/signoff_top.out 2>&1 & top_signoff=$$!; \
	$(MAKE) eco1 || status=1; \
	signoff run signoff/vfma_top_eco1.toml -j $(HALF_CORES) --record || status=1; \
	wait $$top_signoff || status=1; cat $(SIDE)/signoff_top.out; \
	$(MAKE) -k own-checks-top || status=1; \
	wait $$tile_checks || status=1; cat $(SIDE)/own_checks_tile.out; \
	wait $$four_state || status=1; cat $(SIDE)/four_state.out; \
	exit $$status

# The compact derivative (release 2.0) from a clean checkout: its tile, its top
# with the post-route repair, the sign-off of both levels and the own checks on
# their databases, in the same order and thread counts as make signoff.
ifeq ($(OUTLINE),compact)
signoff-compact:
	mkdir -p $(SIDE)
	status=0; \
	$(MAKE) four-state > $(SIDE)/four_state.out 2>&1 & four_state=$$!; \
	$(MAKE) tile-views || status=1; \
	$(MAKE) own-checks-tile > $(SIDE)/own_checks_tile.out 2>&1 & tile_checks=$$!; \
	$(MAKE) top-floorplan tile-feed || status=1; \
	signoff run signoff/vfma_tile_compact.toml -j 3 --record > $(SIDE)/signoff_tile.out 2>&1 & tile_signoff=$$!; \
	$(MAKE) top-eco top-feed || status=1; \
	wait $$tile_signoff || status=1; cat $(SIDE)/signoff_tile.out; \
	signoff run signoff/vfma_top_compact.toml -j $(CORES) --record || status=1; \
	$(MAKE) -k own-checks-top || status=1; \
	wait $$tile_checks || status=1; cat $(SIDE)/own_checks_tile.out; \
	wait $$four_state || status=1; cat $(SIDE)/four_state.out; \
	exit $$status

views-compact: signoff-compact
	TOP_RESULTS=$(TOP_ECO) TILE_RESULTS=$(TILE_RESULTS) TILE_VIEWS=$(TILE_WORK)/views \
	  TOP_SIGNOFF=$(TOP_SIGNOFF) TILE_SIGNOFF=$(TILE_SIGNOFF) VIEWS=build/views_compact \
	  $(if $(TOP_RUN),TOP_RUN='$(TOP_RUN)') $(if $(TILE_RUN),TILE_RUN='$(TILE_RUN)') bash flow/views.sh
else
signoff-compact views-compact:
	$(MAKE) OUTLINE=compact $@
endif

# Hand-off views of both levels, from the signed-off databases (the top's after
# ECO 1), into build/views with a manifest. TOP_RUN and TILE_RUN name the runs in
# the manifest.
views: signoff
	TOP_RESULTS=$(TOP_ECO1) TILE_RESULTS=$(TILE_RESULTS) TILE_VIEWS=$(TILE_WORK)/views \
	  TOP_SIGNOFF=$(TOP_SIGNOFF) TILE_SIGNOFF=$(TILE_SIGNOFF) VIEWS=build/views \
	  $(if $(TOP_RUN),TOP_RUN='$(TOP_RUN)') $(if $(TILE_RUN),TILE_RUN='$(TILE_RUN)') bash flow/views.sh

clean:
	rm -rf build/flow build/signoff
