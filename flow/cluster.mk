PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

CLUSTER_OUT := build/fge_cluster$(if $(RUN),/$(RUN))
CLUSTER_SDC ?= constraints/fge_cluster.flow.sdc
CLUSTER_SOURCES ?= flow/cluster_power_sources.toml

# the top's own sources: those of the design less those of the tile
CLUSTER_RTL ?= $(shell $(PYTHON) -c 'import json; tile = json.load(open("designs/fge_tile.json"))["files"]; \
	print(" ".join(f for f in json.load(open("design.json"))["files"] if f not in tile))')

# Tile views from the tile flow. Without a Liberty view the top takes the
# tile as a black box from its RTL ports, and paths through its pins stay
# untimed.
CLUSTER_TILE_RTL ?= rtl/fge_tile.sv
CLUSTER_TILE_LEF ?= build/fge_tile/fge_tile.lef
CLUSTER_TILE_LIB ?= $(wildcard build/fge_tile/fge_tile_ss.lib)
CLUSTER_TILE_LIB_FF ?= $(wildcard build/fge_tile/fge_tile_ff.lib)
CLUSTER_TILE_LIB_TT ?= $(wildcard build/fge_tile/fge_tile_tt.lib)
CLUSTER_TILE_GDS ?= build/fge_tile/fge_tile.gds
CLUSTER_TILE_GRID ?= flow/tile_grid.tcl

CLUSTER_ENV = PLATFORM_DIR=$(PLATFORM_DIR) CLUSTER_BUILD=$(CLUSTER_OUT) CLUSTER_SDC=$(CLUSTER_SDC) \
	CLUSTER_RTL="$(CLUSTER_RTL)" TILE_RTL=$(CLUSTER_TILE_RTL) TILE_LEF=$(CLUSTER_TILE_LEF) \
	TILE_LIB=$(CLUSTER_TILE_LIB) TILE_LIB_FF=$(CLUSTER_TILE_LIB_FF) TILE_GRID=$(CLUSTER_TILE_GRID) PYTHON=$(PYTHON)
CLUSTER_COMMON := flow/cluster_setup.tcl $(CLUSTER_TILE_GRID) $(CLUSTER_SDC) $(CLUSTER_TILE_LIB)
CLUSTER_BOTH_CORNERS := $(CLUSTER_COMMON) $(CLUSTER_TILE_LIB_FF)

# A stage runs again only when the content of its inputs changes. Its stamp
# holds the hash of those inputs (names and contents) from its last good run.
# $(1) stage, $(2) inputs, $(3) command
define cluster_stage
	@mkdir -p $(CLUSTER_OUT)/logs
	@hash=$$(sha256sum $(2) | sha256sum | cut -d' ' -f1); \
	stamp=$(CLUSTER_OUT)/$(1).stamp; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ]; then \
		echo "cluster $(1): inputs unchanged"; \
	else \
		rm -f $$stamp; \
		echo "cluster $(1): running, log in $(CLUSTER_OUT)/logs/$(1).log"; \
		$(3) > $(CLUSTER_OUT)/logs/$(1).log 2>&1 || { tail -20 $(CLUSTER_OUT)/logs/$(1).log; exit 1; }; \
		echo $$hash > $$stamp; \
	fi
endef

.PHONY: cluster cluster-synth cluster-floorplan cluster-pdn cluster-sources cluster-place cluster-image cluster-eco2 \
	cluster-cts cluster-global-route cluster-route cluster-final cluster-eco cluster-gds cluster-route-image cluster-views cluster-layout cluster-closed cluster-eco3 cluster-eco4 cluster-eco5 cluster-eco6 cluster-eco7 cluster-eco8 cluster-eco9 clean-cluster

cluster: cluster-layout cluster-views

# the signed stage's layout, drawings and supply sources, without the views
cluster-layout: cluster-gds cluster-image cluster-route-image cluster-sources

cluster-synth:
	$(call cluster_stage,synth,design.json designs/fge_tile.json $(CLUSTER_RTL) $(CLUSTER_TILE_RTL) \
		$(CLUSTER_TILE_LIB) $(CLUSTER_SDC) flow/cluster_synth.tcl flow/merge_liberty.py,\
		$(CLUSTER_ENV) yosys -c flow/cluster_synth.tcl)

# CLUSTER_TILE_DEP= runs the top on views that are already written, while the
# tile flow runs apart
CLUSTER_TILE_DEP ?= tile-views
cluster-floorplan: cluster-synth $(CLUSTER_TILE_DEP)
	$(call cluster_stage,floorplan,$(CLUSTER_OUT)/synth.v $(CLUSTER_COMMON) $(CLUSTER_TILE_LEF) \
		flow/cluster_grid.tcl flow/cluster_floorplan.tcl,\
		$(CLUSTER_ENV) openroad -no_init -no_splash -exit flow/cluster_floorplan.tcl)

cluster-pdn: cluster-floorplan
	$(call cluster_stage,pdn,$(CLUSTER_OUT)/floorplan.odb $(CLUSTER_COMMON) flow/cluster_grid.tcl \
		flow/cluster_pdn.tcl flow/landing_stacks.tcl flow/spine_jumpers.tcl,\
		$(CLUSTER_ENV) openroad -no_init -no_splash -exit flow/cluster_pdn.tcl)

# the sign-off supply sources, a generated file kept in the repository
cluster-sources: cluster-pdn
	$(call cluster_stage,sources,$(CLUSTER_OUT)/pdn.def $(wildcard $(CLUSTER_SOURCES)) flow/cluster_grid.tcl \
		flow/bump_sources.py,\
		$(PYTHON) flow/bump_sources.py --grid flow/cluster_grid.tcl --def $(CLUSTER_OUT)/pdn.def \
		--output $(CLUSTER_SOURCES))
	@cat $(CLUSTER_OUT)/logs/sources.log

cluster-place: cluster-pdn
	$(call cluster_stage,place,$(CLUSTER_OUT)/pdn.odb $(CLUSTER_COMMON) flow/cluster_place.tcl \
		flow/cluster_scan.tcl flow/scan_swap.tcl,\
		$(CLUSTER_ENV) openroad -no_init -no_splash -exit flow/cluster_place.tcl)
	@cat $(CLUSTER_OUT)/place_report.txt

cluster-image: cluster-place
	$(call cluster_stage,image,$(CLUSTER_OUT)/place.odb flow/cluster_image.tcl,\
		$(CLUSTER_ENV) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/cluster_image.tcl)

cluster-cts: cluster-place
	$(call cluster_stage,cts,$(CLUSTER_OUT)/place.odb $(CLUSTER_BOTH_CORNERS) flow/cluster_cts.tcl flow/tile_clock.tcl,\
		$(CLUSTER_ENV) openroad -no_init -no_splash -exit flow/cluster_cts.tcl)
	@cat $(CLUSTER_OUT)/cts_report.txt

cluster-global-route: cluster-cts
	$(call cluster_stage,global_route,$(CLUSTER_OUT)/cts.odb $(CLUSTER_BOTH_CORNERS) $(CLUSTER_TILE_LEF) \
		flow/cluster_global_route.tcl flow/far_drivers.tcl,\
		$(CLUSTER_ENV) openroad -no_init -no_splash -exit flow/cluster_global_route.tcl)
	@cat $(CLUSTER_OUT)/global_route_report.txt

cluster-route: cluster-global-route
	$(call cluster_stage,route,$(CLUSTER_OUT)/global_route.odb $(CLUSTER_BOTH_CORNERS) flow/cluster_route.tcl,\
		$(CLUSTER_ENV) openroad -no_init -no_splash -exit flow/cluster_route.tcl)
	@cat $(CLUSTER_OUT)/route_report.txt

cluster-final: cluster-route
	$(call cluster_stage,final,$(CLUSTER_OUT)/route.odb $(CLUSTER_BOTH_CORNERS) flow/cluster_final.tcl flow/finish.tcl \
		flow/cluster_report.tcl flow/landing_stacks.tcl,\
		$(CLUSTER_ENV) openroad -no_init -no_splash -exit flow/cluster_final.tcl)
	@cat $(CLUSTER_OUT)/final_report.txt

# ECO round on the routed top (hold and setup repair, changed nets routed
# again); the GDS and the sign-off take its database.
CLUSTER_ECO_INPUTS := $(CLUSTER_BOTH_CORNERS) flow/cluster_eco.tcl flow/eco_round.tcl flow/eco_attempts.sh flow/finish.tcl \
	flow/cluster_report.tcl flow/cluster_grid.tcl flow/landing_stacks.tcl flow/tile_clock.tcl \
	flow/spine_jumpers.tcl flow/def_layer_shapes.py flow/detoured_nets.py flow/far_drivers.tcl

# $(1) the stage the round starts from, $(2) the round's name
define cluster_eco_round
cluster-$(2): cluster-$(1)
	$$(call cluster_stage,$(2),$$(CLUSTER_OUT)/$(1).odb $$(CLUSTER_OUT)/$(1).spef $$(CLUSTER_OUT)/$(1).def \
		$$(CLUSTER_ECO_INPUTS),\
		$$(CLUSTER_ENV) ECO_FROM=$(1) ECO_NAME=$(2) flow/eco_attempts.sh)
	@cat $$(CLUSTER_OUT)/$(2)_report.txt
endef

# Later rounds each start from the one before: a round's router can route
# kept nets again while it clears markers (r18's first round did so at
# twice one net's capacitance), and each round times and repairs the
# layout that the one before routed (runs/cluster-route.rst, ECO of r18
# and the rounds after it).
$(eval $(call cluster_eco_round,final,eco))
$(eval $(call cluster_eco_round,eco,eco2))
$(eval $(call cluster_eco_round,eco2,eco3))
$(eval $(call cluster_eco_round,eco3,eco4))
$(eval $(call cluster_eco_round,eco4,eco5))
$(eval $(call cluster_eco_round,eco5,eco6))
$(eval $(call cluster_eco_round,eco6,eco7))
$(eval $(call cluster_eco_round,eco7,eco8))
$(eval $(call cluster_eco_round,eco8,eco9))

# ECO rounds in turn until one closes timing on its own extracted
# parasitics with CLOSURE_MARGIN_PS to spare (flow/eco_closed.py), at most
# those of CLOSURE_ROUNDS; the round it stops at, closed or the last, is
# written to closed_stage.txt, and make signoff signs it. In run "clean
# rebuild" the first round read -13.1 ps of setup and -3.5 ps of hold,
# the second -2.1 / +5.5 ps and the third +2.8 / +5.5 ps, signed at +2.5 /
# +5.5 ps: the first round repairs on the placement estimate of the nets
# that it changes, and its route moves them (runs/clean-rebuild.rst).
CLOSURE_ROUNDS ?= eco eco2 eco3
CLOSURE_MARGIN_PS ?= 1.0
cluster-closed:
	@rm -f $(CLUSTER_OUT)/closed_stage.txt; \
	for round in $(CLOSURE_ROUNDS); do \
		$(MAKE) --no-print-directory cluster-$$round || exit 1; \
		status=0; $(PYTHON) flow/eco_closed.py --report $(CLUSTER_OUT)/$${round}_report.txt \
			--margin $(CLOSURE_MARGIN_PS) || status=$$?; \
		if [ $$status -eq 2 ]; then exit 1; fi; \
		echo $$round > $(CLUSTER_OUT)/closed_stage.txt; \
		if [ $$status -eq 0 ]; then break; fi; \
	done; \
	echo "cluster-closed: signed stage $$(cat $(CLUSTER_OUT)/closed_stage.txt)"

# The stage whose layout is streamed, drawn and signed: the first ECO
# round by default, and in make signoff the round that cluster-closed
# names. CLUSTER_SIGN_STAGE=final signs the final stage, and eco2 to eco9
# the later rounds, each from the one before (r18 was signed on eco9), with
# signoff's -D cluster_stage set to the same stage.
CLUSTER_SIGN_STAGE ?= eco

# GDS of the top, the tile's own GDS merged. fakeram_256x64 ships with a
# LEF and no layout, so it stays an empty cell inside the tile.
CLUSTER_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(CLUSTER_TILE_LEF)
CLUSTER_GDS_FILES := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(CLUSTER_TILE_GDS)

cluster-gds: cluster-$(CLUSTER_SIGN_STAGE)
	$(call cluster_stage,gds,$(CLUSTER_OUT)/$(CLUSTER_SIGN_STAGE).def flow/stream_gds.py $(CLUSTER_GDS_FILES),\
		$(PYTHON_EXE) flow/stream_gds.py --def $(CLUSTER_OUT)/$(CLUSTER_SIGN_STAGE).def --top fge_cluster \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(CLUSTER_LEFS)) \
		$(addprefix --gds ,$(CLUSTER_GDS_FILES)) --allow-empty 'fakeram_.*' \
		--output $(CLUSTER_OUT)/$(CLUSTER_SIGN_STAGE).gds)

cluster-route-image: cluster-$(CLUSTER_SIGN_STAGE)
	$(call cluster_stage,route_image,$(CLUSTER_OUT)/$(CLUSTER_SIGN_STAGE).def flow/image.py,\
		$(PYTHON_EXE) flow/image.py --def $(CLUSTER_OUT)/$(CLUSTER_SIGN_STAGE).def \
		--output $(CLUSTER_OUT)/fge_cluster_route.png $(CLUSTER_LEFS))

# Hand-off views of the signed top: abstract, Liberty at each corner (one
# corner a session, each on the tiles' own view of that corner), netlist,
# SPEF, SDC of both modes and GDS.
CLUSTER_VIEW_INPUTS := $(CLUSTER_OUT)/$(CLUSTER_SIGN_STAGE).odb $(CLUSTER_OUT)/$(CLUSTER_SIGN_STAGE).spef \
	flow/cluster_views.tcl flow/cluster_setup.tcl $(CLUSTER_TILE_GRID) constraints/fge_cluster.views.sdc
CLUSTER_VIEW_ENV = $(CLUSTER_ENV) TILE_LIB_TT=$(CLUSTER_TILE_LIB_TT) VIEW_STAGE=$(CLUSTER_SIGN_STAGE) \
	CLUSTER_SOURCES=$(CLUSTER_SOURCES)

cluster-views: cluster-gds cluster-sources
	$(call cluster_stage,views_ss,$(CLUSTER_VIEW_INPUTS) $(CLUSTER_TILE_LIB) flow/cluster_grid.tcl $(CLUSTER_SOURCES) \
		constraints/fge_cluster.func.sdc constraints/fge_cluster.shift.sdc,\
		$(CLUSTER_VIEW_ENV) CORNER=SS openroad -no_init -no_splash -exit flow/cluster_views.tcl)
	$(call cluster_stage,views_tt,$(CLUSTER_VIEW_INPUTS) $(CLUSTER_TILE_LIB_TT),\
		$(CLUSTER_VIEW_ENV) CORNER=TT openroad -no_init -no_splash -exit flow/cluster_views.tcl)
	$(call cluster_stage,views_ff,$(CLUSTER_VIEW_INPUTS) $(CLUSTER_TILE_LIB_FF),\
		$(CLUSTER_VIEW_ENV) CORNER=FF openroad -no_init -no_splash -exit flow/cluster_views.tcl)
	cp $(CLUSTER_OUT)/$(CLUSTER_SIGN_STAGE).gds $(CLUSTER_OUT)/fge_cluster.gds

clean-cluster:
	rm -rf $(CLUSTER_OUT)/*.stamp $(CLUSTER_OUT)/*.odb $(CLUSTER_OUT)/*.def $(CLUSTER_OUT)/synth.v \
		$(CLUSTER_OUT)/logs $(CLUSTER_OUT)/*.rpt $(CLUSTER_OUT)/*.txt $(CLUSTER_OUT)/*.png $(CLUSTER_OUT)/*.gds \
		$(CLUSTER_OUT)/*.spef $(CLUSTER_OUT)/final.v
