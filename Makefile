SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
PYTHON_EXE ?= $(PYTHON)

# tile level
TILE_OUT := build/fge_tile$(if $(RUN),/$(RUN))
TILE_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/fge_tile.json"))["files"]))')
TILE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) OUT_DIR=$(TILE_OUT) DESIGN=fge_tile \
	SDC=constraints/fge_tile.flow.sdc TILE_RTL="$(TILE_RTL)"
OPENROAD_COMMON := flow/common.tcl flow/tile_grid.tcl constraints/fge_tile.flow.sdc

# A stage runs again only when the content of its inputs changes. Its stamp
# holds the hash of those inputs (names and contents) from its last good run.
# $(1) stage, $(2) inputs, $(3) command
define stage
	@mkdir -p $(TILE_OUT)/logs
	@hash=$$(sha256sum $(2) | sha256sum | cut -d' ' -f1); \
	stamp=$(TILE_OUT)/$(1).stamp; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $$stamp; \
		echo "$(1): running, log in $(TILE_OUT)/logs/$(1).log"; \
		$(3) > $(TILE_OUT)/logs/$(1).log 2>&1 || { tail -20 $(TILE_OUT)/logs/$(1).log; exit 1; }; \
		echo $$hash > $$stamp; \
	fi
endef

.PHONY: tile tile-synth tile-floorplan tile-grid tile-global-place tile-place tile-cts tile-global-route \
	tile-detail-route tile-final tile-gds tile-eco tile-image tile-views tile-check clean-tile

tile: tile-gds tile-image tile-views

tile-synth:
	$(call stage,synth,$(TILE_RTL) flow/synth.tcl flow/synth.abc flow/merge_liberty.py,\
		$(TILE_ENV) yosys -c flow/synth.tcl)

tile-floorplan: tile-synth
	$(call stage,floorplan,$(TILE_OUT)/synth.v $(OPENROAD_COMMON) flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl,\
		$(TILE_ENV) openroad -no_init -exit flow/floorplan.tcl)

tile-grid: tile-floorplan
	$(call stage,grid,$(TILE_OUT)/2_floorplan.odb $(OPENROAD_COMMON) flow/grid.tcl flow/tile_pdn.tcl,\
		$(TILE_ENV) openroad -no_init -exit flow/grid.tcl)

tile-global-place: tile-grid
	$(call stage,global_place,$(TILE_OUT)/3_grid.odb $(OPENROAD_COMMON) flow/global_place.tcl flow/scan_stitch.tcl,\
		$(TILE_ENV) openroad -no_init -exit flow/global_place.tcl)

tile-place: tile-global-place
	$(call stage,place,$(TILE_OUT)/4_global_place.odb $(OPENROAD_COMMON) flow/place.tcl flow/tile_report.tcl flow/tile_checks.tcl,\
		$(TILE_ENV) openroad -no_init -exit flow/place.tcl)

tile-cts: tile-place
	$(call stage,cts,$(TILE_OUT)/5_place.odb $(OPENROAD_COMMON) flow/cts.tcl flow/clock_arrival.tcl flow/stage_report.tcl,\
		$(TILE_ENV) openroad -no_init -exit flow/cts.tcl)

tile-global-route: tile-cts
	$(call stage,global_route,$(TILE_OUT)/6_cts.odb $(OPENROAD_COMMON) flow/global_route.tcl flow/stage_report.tcl,\
		$(TILE_ENV) openroad -no_init -exit flow/global_route.tcl)

tile-detail-route: tile-global-route
	$(call stage,detail_route,$(TILE_OUT)/7_global_route.odb $(OPENROAD_COMMON) flow/detail_route.tcl,\
		$(TILE_ENV) openroad -no_init -exit flow/detail_route.tcl)

tile-final: tile-detail-route
	$(call stage,final,$(TILE_OUT)/8_route.odb $(OPENROAD_COMMON) flow/final.tcl flow/finish.tcl flow/stage_report.tcl,\
		$(TILE_ENV) openroad -no_init -exit flow/final.tcl)

TILE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef
TILE_GDS_LIBRARIES := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds

# The platform ships no layout of fakeram_256x64, so its LEF pins stand in.
# $(1) stage database name
define stream
	$(call stage,gds_$(1),$(TILE_OUT)/$(1).def flow/gds.py,\
		$(PYTHON_EXE) flow/gds.py --def $(TILE_OUT)/$(1).def --output $(TILE_OUT)/$(1).gds \
		--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(TILE_LEFS)) \
		$(addprefix --gds ,$(TILE_GDS_LIBRARIES)) --allow-empty 'fakeram_256x64')
endef

# The stage whose layout is streamed, drawn, modelled and signed (signoff's
# -D tile_stage): the final stage's. The ECO stage (TILE_SIGN_STAGE=10_eco)
# stopped on the tile of the 3.36 um M5 grid with DRT-1231 (no access point
# for a scan flop's SE pin) in its third router pass.
TILE_SIGN_STAGE ?= 9_final
TILE_SIGN_TARGET := $(if $(filter 10_eco,$(TILE_SIGN_STAGE)),tile-eco,tile-final)

tile-gds: $(TILE_SIGN_TARGET)
	$(call stream,$(TILE_SIGN_STAGE))

# Repair of the last timing misses on the routed tile (hold, slew), on the
# final stage's parasitics: new and resized cells only, their nets routed
# again, fill. Its first run, on the tile of run "tile, new grid" after an
# extraction on the routed database, ran away (442,692 markers at 30%,
# 18 GB, runs/tile-route-grid.rst); it now reads the final stage's SPEF.
tile-eco: tile-final
	$(call stage,eco,$(TILE_OUT)/9_final.odb $(TILE_OUT)/9_final.spef $(OPENROAD_COMMON) flow/eco.tcl flow/eco_round.tcl \
		flow/finish.tcl flow/stage_report.tcl,\
		$(TILE_ENV) openroad -no_init -exit flow/eco.tcl)

tile-image: tile-gds
	$(call stage,image,$(TILE_OUT)/$(TILE_SIGN_STAGE).def flow/image.py,\
		$(PYTHON_EXE) flow/image.py --def $(TILE_OUT)/$(TILE_SIGN_STAGE).def --output $(TILE_OUT)/fge_tile_route.png $(TILE_LEFS))

# Hand-off views of the routed tile: abstract, Liberty at each corner (one
# corner a session), netlist, SPEF, SDC and GDS.
TILE_VIEW_STAGE ?= $(TILE_SIGN_STAGE)
VIEW_INPUTS := $(TILE_OUT)/$(TILE_VIEW_STAGE).odb flow/views.tcl constraints/fge_tile.views.sdc
VIEW_ENV = $(TILE_ENV) VIEW_STAGE=$(TILE_VIEW_STAGE)

.PHONY: views
views: tile-views

tile-views: tile-gds
	$(call stage,views_ss,$(VIEW_INPUTS) flow/abstract_obstructions.py flow/tile_grid.tcl,\
		$(VIEW_ENV) CORNER=SS openroad -no_init -exit flow/views.tcl)
	$(call stage,views_tt,$(VIEW_INPUTS),$(VIEW_ENV) CORNER=TT openroad -no_init -exit flow/views.tcl)
	$(call stage,views_ff,$(VIEW_INPUTS),$(VIEW_ENV) CORNER=FF openroad -no_init -exit flow/views.tcl)
	cp $(TILE_OUT)/$(TILE_VIEW_STAGE).gds $(TILE_OUT)/fge_tile.gds

# the checks alone, on the placed database
tile-check: tile-place
	$(TILE_ENV) openroad -no_init -exit flow/check.tcl 2>&1 | tee $(TILE_OUT)/logs/check.log

clean-tile:
	rm -rf $(TILE_OUT)/*.stamp $(TILE_OUT)/*.odb $(TILE_OUT)/*.def $(TILE_OUT)/*.gds $(TILE_OUT)/*.png $(TILE_OUT)/synth.v $(TILE_OUT)/logs $(TILE_OUT)/reports

include flow/cluster.mk
include scripts/checks.mk

# reference model (Python) self-test and cases
.PHONY: cases reference-model-test
cases:
	$(PYTHON) model/gen_cases.py

reference-model-test:
	$(PYTHON) -m pytest -q model/test_model.py
	$(PYTHON) model/fge_model.py --check tests/cases/*.events.hex

# signoff's function groups at both levels, each in its own folder
.PHONY: function-tile function-cluster
function-tile:
	signoff run signoff/fge_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function_tile

function-cluster:
	signoff run signoff/fge_cluster.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function_cluster

# constraints and taps before routing
.PHONY: early-tile early-cluster
early-tile: tile-global-place
	signoff run signoff/fge_tile.toml --early $(TILE_OUT)/4_global_place.odb -j 4 --out build/signoff/early_tile

early-cluster: cluster-synth
	signoff run signoff/fge_cluster.toml --early $(CLUSTER_OUT)/synth.v -j 4 --out build/signoff/early_cluster

# floorplan and scan targets of the tile, and the same check on a spoiled copy
.PHONY: floorplan-check floorplan-check-rejects
floorplan-check: tile-global-place
	TILE_DB=$(TILE_OUT)/4_global_place.odb openroad -no_init -exit scripts/check_tile_floorplan.tcl

floorplan-check-rejects: tile-global-place
	TILE_DB=$(TILE_OUT)/4_global_place.odb SPOILED_DB=$(TILE_OUT)/spoiled.odb \
		openroad -no_init -exit scripts/spoil_tile_floorplan.tcl > $(TILE_OUT)/logs/spoil.log 2>&1
	! TILE_DB=$(TILE_OUT)/spoiled.odb openroad -no_init -exit scripts/check_tile_floorplan.tcl \
		> $(TILE_OUT)/logs/spoiled_check.log 2>&1
	grep -q "CHECK FAILED: .*sram.memory" $(TILE_OUT)/logs/spoiled_check.log
	@echo "floorplan check rejects a turned west SRAM"

# every landing
.PHONY: ci
ci:
	scripts/ci.sh

# both levels through placement; the top reads the tile's views, so the
# tile is built in a make of its own first
.PHONY: place-all
place-all:
	$(MAKE) tile
	$(MAKE) cluster

# Every level to GDS, the sign-off of each level and the project's own
# checks. It takes hours and runs outside CI; every step runs even when an
# earlier sign-off fails, and the target fails if any of them did. The top
# takes ECO rounds until one closes timing (cluster-closed), and that round
# is signed. The tile's sign-off runs beside the top's build, and ends
# before the top's sign-off starts, because the top counts each tile with
# the power of the tile's own run: with the two sign-offs side by side, the
# top's power group read the tile's folder while the tile's run had emptied
# it, and counted every tile at 0 W. The top's views and the cluster's scan
# flush (about an hour in Icarus, on the netlist written from the signed
# database) run beside the top's sign-off; the other checks read the
# sign-off's netlists and parasitics, and follow it.
# SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff:
	$(MAKE) tile
	@mkdir -p build/signoff build/checks/logs
	@status=0; \
	signoff run signoff/fge_tile.toml -j 8 -D tile_stage=$(TILE_SIGN_STAGE) $(SIGNOFF_ARGS) \
		--out build/signoff/fge_tile > build/signoff/fge_tile.log 2>&1 & tile_signoff=$$!; \
	built=0; $(MAKE) cluster-closed || built=1; \
	stage=$$(cat $(CLUSTER_OUT)/closed_stage.txt 2>/dev/null || true); \
	if [ $$built = 0 ]; then $(MAKE) cluster-layout CLUSTER_SIGN_STAGE=$$stage || built=1; fi; \
	wait $$tile_signoff || status=1; \
	cat build/signoff/fge_tile.log; \
	if [ $$built = 1 ]; then exit 1; fi; \
	$(MAKE) cluster-views CLUSTER_SIGN_STAGE=$$stage > build/signoff/fge_cluster_views.log 2>&1 & views=$$!; \
	rm -f build/checks/logs/scan-flush-cluster.status; \
	{ flushed=0; $(MAKE) --no-print-directory scan-flush-cluster CLUSTER_SIGN_STAGE=$$stage \
		SIGNOFF_CLUSTER=build/signoff/fge_cluster.unused > build/checks/logs/scan-flush-cluster.log 2>&1 \
		|| flushed=$$?; echo $$flushed > build/checks/logs/scan-flush-cluster.status; } & flush=$$!; \
	signoff run signoff/fge_cluster.toml -j 8 -D cluster_stage=$$stage $(SIGNOFF_ARGS) \
		--out build/signoff/fge_cluster || status=1; \
	wait $$views || { status=1; tail -20 build/signoff/fge_cluster_views.log; }; \
	wait $$flush || true; \
	$(MAKE) checks CLUSTER_SIGN_STAGE=$$stage CHECKS_DONE=scan-flush-cluster || status=1; \
	echo "signoff: top signed at stage $$stage"; \
	exit $$status

# Trials of the clock stage on the placed database of the signed run, each
# with its global route, in build/clock_tile/NAME or build/clock_cluster/NAME
# (runs/tile-clock-trials.rst, runs/cluster-clock-trials.rst). CLOCK_TRIAL
# names the trial.
CLOCK_TRIAL ?=
.PHONY: tile-clock-trial cluster-clock-trial
tile-clock-trial:
	@test -n "$(CLOCK_TRIAL)" || { echo "tile-clock-trial: CLOCK_TRIAL names the trial"; exit 1; }
	@test -f $(TILE_OUT)/5_place.odb || { echo "tile-clock-trial: no placed tile $(TILE_OUT)/5_place.odb"; exit 1; }
	mkdir -p build/clock_tile/$(CLOCK_TRIAL)
	cp $(TILE_OUT)/5_place.odb build/clock_tile/$(CLOCK_TRIAL)/
	$(TILE_ENV) OUT_DIR=build/clock_tile/$(CLOCK_TRIAL) CLOCK_TRIAL=$(CLOCK_TRIAL) \
		openroad -no_init -exit flow/tile_clock_trial.tcl > build/clock_tile/$(CLOCK_TRIAL)/cts.log 2>&1
	$(TILE_ENV) OUT_DIR=build/clock_tile/$(CLOCK_TRIAL) \
		openroad -no_init -exit flow/tile_clock_trial_route.tcl > build/clock_tile/$(CLOCK_TRIAL)/global_route.log 2>&1
	cat build/clock_tile/$(CLOCK_TRIAL)/reports/cts_clock.rpt build/clock_tile/$(CLOCK_TRIAL)/reports/global_route_clock.rpt

cluster-clock-trial:
	@test -n "$(CLOCK_TRIAL)" || { echo "cluster-clock-trial: CLOCK_TRIAL names the trial"; exit 1; }
	@test -f $(CLUSTER_OUT)/place.odb || { echo "cluster-clock-trial: no placed top $(CLUSTER_OUT)/place.odb"; exit 1; }
	mkdir -p build/clock_cluster/$(CLOCK_TRIAL)
	$(CLUSTER_ENV) CLOCK_TRIAL=$(CLOCK_TRIAL) openroad -no_init -no_splash -exit flow/cluster_clock_trial.tcl \
		> build/clock_cluster/$(CLOCK_TRIAL)/cts.log 2>&1
	$(CLUSTER_ENV) CLUSTER_BUILD=build/clock_cluster/$(CLOCK_TRIAL) openroad -no_init -no_splash -exit \
		flow/cluster_clock_trial_route.tcl > build/clock_cluster/$(CLOCK_TRIAL)/global_route.log 2>&1
	cat build/clock_cluster/$(CLOCK_TRIAL)/cts_report.txt build/clock_cluster/$(CLOCK_TRIAL)/global_route_report.txt

# The project's own drop trial of a tile grid on a placed tile
# (runs/tile-ir-trial.rst): TRIAL_GRID="via_row_pitch 6.144 ..." overrides
# flow/tile_grid.tcl, TRIAL_POWER names a sign-off power table.
TRIAL_POWER ?= build/signoff/fge_tile/power/instances.tsv
.PHONY: tile-ir-trial
tile-ir-trial:
	@test -f $(TRIAL_POWER) || { echo "tile-ir-trial: no power table $(TRIAL_POWER)"; exit 1; }
	PLATFORM_DIR=$(PLATFORM_DIR) TRIAL_POWER=$(TRIAL_POWER) TRIAL_OUT=build/ir_trial/$(or $(TRIAL_NAME),trial) \
		TRIAL_GRID="$(TRIAL_GRID)" openroad -no_init -exit flow/ir_trial.tcl 2>&1 | tee build/ir_trial/$(or $(TRIAL_NAME),trial).log \
		| grep -E "TRIAL|Percentage|via rows|extra M5"

# The project's own drop trial of the cluster grid (runs/cluster-ir.rst):
# CLUSTER_TRIAL_ODB names a cluster database with its grid (a run's pdn.odb,
# or a placed one), CLUSTER_TRIAL_POWER optionally a sign-off power table of
# the top; each tile counts TILE_MW. TRIAL_MASTER_MEAN=1 gives the cells
# that the table does not name their master's mean power in it.
CLUSTER_TRIAL_ODB ?= build/fge_cluster/pdn.odb
CLUSTER_TRIAL_POWER ?=
TRIAL_MASTER_MEAN ?= 0
TILE_MW ?= 42.914
.PHONY: cluster-ir-trial
cluster-ir-trial:
	@test -f $(CLUSTER_TRIAL_ODB) || { echo "cluster-ir-trial: no database $(CLUSTER_TRIAL_ODB)"; exit 1; }
	@mkdir -p build/ir_trial
	PLATFORM_DIR=$(PLATFORM_DIR) TRIAL_ODB=$(CLUSTER_TRIAL_ODB) TRIAL_POWER=$(CLUSTER_TRIAL_POWER) TRIAL_MASTER_MEAN=$(TRIAL_MASTER_MEAN) TILE_MW=$(TILE_MW) \
		TRIAL_OUT=build/ir_trial/$(or $(TRIAL_NAME),cluster) openroad -no_init -exit flow/cluster_ir_trial.tcl 2>&1 \
		| tee build/ir_trial/$(or $(TRIAL_NAME),cluster).log | grep -E "TRIAL|Percentage"

# The same trial on a changed grid (runs/cluster-ir.rst, The M9 straps):
# the supply wires of CLUSTER_TRIAL_ODB are taken off, the supply stage
# draws the grid of TRIAL_CLUSTER_GRID (a copy of flow/cluster_grid.tcl with
# other settings) on the same cells, its supply points are generated, and
# the trial solves it. The supply stage's script is taken with its grid
# settings file swapped for the trial's, and nothing else changed.
TRIAL_CLUSTER_GRID ?= flow/cluster_grid.tcl
.PHONY: cluster-grid-trial
cluster-grid-trial:
	@test -f $(CLUSTER_TRIAL_ODB) || { echo "cluster-grid-trial: no database $(CLUSTER_TRIAL_ODB)"; exit 1; }
	@test -f $(TRIAL_CLUSTER_GRID) || { echo "cluster-grid-trial: no grid settings $(TRIAL_CLUSTER_GRID)"; exit 1; }
	@rm -rf build/ir_trial/$(or $(TRIAL_NAME),grid) && mkdir -p build/ir_trial/$(or $(TRIAL_NAME),grid)
	STRIP_IN=$(CLUSTER_TRIAL_ODB) STRIP_OUT=build/ir_trial/$(or $(TRIAL_NAME),grid)/floorplan.odb \
		openroad -no_init -no_splash -exit flow/strip_supply.tcl > build/ir_trial/$(or $(TRIAL_NAME),grid)/strip.log 2>&1
	sed 's|^source flow/cluster_grid.tcl$$|source $(TRIAL_CLUSTER_GRID)|' flow/cluster_pdn.tcl > build/ir_trial/$(or $(TRIAL_NAME),grid)/pdn.tcl
	@grep -q '^source $(TRIAL_CLUSTER_GRID)$$' build/ir_trial/$(or $(TRIAL_NAME),grid)/pdn.tcl || \
		{ echo "cluster-grid-trial: flow/cluster_pdn.tcl does not source flow/cluster_grid.tcl on a line of its own"; exit 1; }
	$(CLUSTER_ENV) CLUSTER_BUILD=build/ir_trial/$(or $(TRIAL_NAME),grid) openroad -no_init -no_splash -exit \
		build/ir_trial/$(or $(TRIAL_NAME),grid)/pdn.tcl > build/ir_trial/$(or $(TRIAL_NAME),grid)/pdn.log 2>&1
	$(PYTHON) flow/bump_sources.py --grid $(TRIAL_CLUSTER_GRID) --def build/ir_trial/$(or $(TRIAL_NAME),grid)/pdn.def \
		--output build/ir_trial/$(or $(TRIAL_NAME),grid)/sources.toml
	PLATFORM_DIR=$(PLATFORM_DIR) TRIAL_ODB=build/ir_trial/$(or $(TRIAL_NAME),grid)/pdn.odb TRIAL_POWER=$(CLUSTER_TRIAL_POWER) \
		TRIAL_MASTER_MEAN=$(TRIAL_MASTER_MEAN) TILE_MW=$(TILE_MW) TRIAL_CLUSTER_GRID=$(TRIAL_CLUSTER_GRID) TRIAL_SOURCES=build/ir_trial/$(or $(TRIAL_NAME),grid)/sources.toml \
		TRIAL_OUT=build/ir_trial/$(or $(TRIAL_NAME),grid) openroad -no_init -exit flow/cluster_ir_trial.tcl 2>&1 \
		| tee build/ir_trial/$(or $(TRIAL_NAME),grid)/trial.log | grep -E "TRIAL|Percentage"
