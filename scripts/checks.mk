# The project's own checks, beside signoff. Each reads the latest stage that
# exists, or the sign-off layout and parasitics once a full signoff run has
# written them, and fails when an input is missing.

CHECKS_OUT := build/checks
CHECK_MODELS := $(CHECKS_OUT)/asap7_cells.v
SIGNOFF_TILE ?= build/signoff/fge_tile
SIGNOFF_CLUSTER ?= build/signoff/fge_cluster

# latest databases; the cluster's stages in flow order
CLUSTER_STAGES ?= floorplan pdn place cts route final eco eco2 eco3 eco4 eco5 eco6 eco7 eco8 eco9
TILE_DB ?= $(firstword $(wildcard $(TILE_OUT)/$(TILE_SIGN_STAGE).odb) $(lastword $(sort $(wildcard $(TILE_OUT)/[0-9]_*.odb))))
# the signed stage's database where it exists (a later round's may be left
# from a run that went on past it), else the latest
CLUSTER_DB ?= $(firstword $(wildcard $(CLUSTER_OUT)/$(CLUSTER_SIGN_STAGE).odb) \
	$(lastword $(wildcard $(foreach stage,$(CLUSTER_STAGES),$(CLUSTER_OUT)/$(stage).odb))))
TILE_ABSTRACT ?= $(TILE_OUT)/fge_tile.lef
TILE_TIMING_SS ?= $(TILE_OUT)/fge_tile_ss.lib

# Netlists and parasitics: sign-off's once they exist, else written from the
# latest database with parasitics estimated from placement.
define level_view
$(1)_FINAL := $$(wildcard $$(SIGNOFF_$(1))/layout/final.v)
$(1)_NETLIST ?= $$(if $$($(1)_FINAL),$$($(1)_FINAL),$$(CHECKS_OUT)/export/$(2).v)
$(1)_SPEF_SS ?= $$(if $$($(1)_FINAL),$$(firstword $$(wildcard $$(SIGNOFF_$(1))/parasitics/*[Ss][Ss]*.spef $$(SIGNOFF_$(1))/parasitics/*slow*.spef)),$$(CHECKS_OUT)/export/$(2).spef)
$(1)_SPEF_FF ?= $$(if $$($(1)_FINAL),$$(firstword $$(wildcard $$(SIGNOFF_$(1))/parasitics/*[Ff][Ff]*.spef $$(SIGNOFF_$(1))/parasitics/*fast*.spef)),$$(CHECKS_OUT)/export/$(2).spef)
endef
$(eval $(call level_view,TILE,fge_tile))
$(eval $(call level_view,CLUSTER,fge_cluster))
FLAT_ESTIMATED := $(if $(and $(TILE_FINAL),$(CLUSTER_FINAL)),0,1)

.PHONY: checks checks-rejects check-models scan-flush scan-flush-tile scan-flush-cluster \
	reset-x reset-x-tile reset-x-cluster flat-timing level-figures level-figures-tile \
	level-figures-cluster clock-figures clock-figures-tile clock-figures-cluster \
	m6-reservation m6-reservation-tile m6-reservation-cluster cluster-floorplan-check

# Every check, CHECK_JOBS at a time (the cluster's scan flush alone takes
# about an hour in Icarus), each to its own log, then one line each in the
# order of the list. The inputs that several checks share are made first, so
# that no two makes write them at once; a check whose input could not be
# made fails on it in its own log.
CHECK_JOBS ?= 4
CHECK_TARGETS := scan-flush-cluster scan-flush-tile reset-x-tile reset-x-cluster flat-timing \
	level-figures-tile level-figures-cluster clock-figures-tile clock-figures-cluster \
	m6-reservation-tile m6-reservation-cluster cluster-floorplan-check
CHECK_SHARED := $(CHECK_MODELS) $(TILE_NETLIST) $(CLUSTER_NETLIST)
# CHECKS_DONE names checks that ran before, in this build folder, each
# with its log and status (make signoff runs the cluster's scan flush beside
# the top's sign-off): they are not run again, and count with their status.
CHECKS_DONE ?=
checks:
	@mkdir -p $(CHECKS_OUT)/logs
	@for target in $(filter-out $(CHECKS_DONE),$(CHECK_TARGETS)); do rm -f $(CHECKS_OUT)/logs/$$target.status; done
	@$(MAKE) --no-print-directory $(CHECK_SHARED) > $(CHECKS_OUT)/logs/shared-inputs.log 2>&1 \
		|| echo "note: a shared input failed, log $(CHECKS_OUT)/logs/shared-inputs.log"
	@printf '%s\n' $(filter-out $(CHECKS_DONE),$(CHECK_TARGETS)) | xargs -P $(CHECK_JOBS) -I TARGET sh -c \
		'$(MAKE) --no-print-directory TARGET > $(CHECKS_OUT)/logs/TARGET.log 2>&1; echo $$? > $(CHECKS_OUT)/logs/TARGET.status'
	@failed=0; for target in $(CHECK_TARGETS); do \
		if [ "$$(cat $(CHECKS_OUT)/logs/$$target.status 2>/dev/null)" = 0 ]; then \
			echo "PASS $$target"; \
		else \
			echo "FAIL $$target: $$(grep -m1 'CHECK FAILED' $(CHECKS_OUT)/logs/$$target.log 2>/dev/null || tail -1 $(CHECKS_OUT)/logs/$$target.log 2>/dev/null || echo 'no log')"; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "checks: $$failed of $(words $(CHECK_TARGETS)) failed, logs in $(CHECKS_OUT)/logs"; \
	[ $$failed -eq 0 ]

$(CHECK_MODELS): scripts/cell_models.py
	$(PYTHON) scripts/cell_models.py --platform $(PLATFORM_DIR) \
		--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef --memory fakeram_256x64.v --output $@

check-models: $(CHECK_MODELS)

# netlist and placement estimate of a database
$(CHECKS_OUT)/export/fge_tile.v: $(TILE_DB) scripts/export_level.tcl
	@test -n "$(TILE_DB)" || { echo "CHECK FAILED: no tile database in $(TILE_OUT)"; exit 1; }
	@mkdir -p $(CHECKS_OUT)/export
	DATABASE=$(TILE_DB) NETLIST=$@ SPEF=$(@:.v=.spef) \
		openroad -no_init -exit scripts/export_level.tcl > $(CHECKS_OUT)/export/fge_tile.log 2>&1 \
		|| { tail -5 $(CHECKS_OUT)/export/fge_tile.log; exit 1; }
	@echo "fge_tile netlist from $(TILE_DB)"

$(CHECKS_OUT)/export/fge_cluster.v: $(CLUSTER_DB) scripts/export_level.tcl
	@test -n "$(CLUSTER_DB)" || { echo "CHECK FAILED: no cluster database in $(CLUSTER_OUT)"; exit 1; }
	@mkdir -p $(CHECKS_OUT)/export
	DATABASE=$(CLUSTER_DB) NETLIST=$@ SPEF=$(@:.v=.spef) TILE_LIB=$(TILE_TIMING_SS) \
		openroad -no_init -exit scripts/export_level.tcl > $(CHECKS_OUT)/export/fge_cluster.log 2>&1 \
		|| { tail -5 $(CHECKS_OUT)/export/fge_cluster.log; exit 1; }
	@echo "fge_cluster netlist from $(CLUSTER_DB)"

# scan flush, tile alone and the cluster with its tiles
scan-flush: scan-flush-tile scan-flush-cluster

scan-flush-tile: $(CHECK_MODELS) $(TILE_NETLIST)
	$(PYTHON) scripts/scan_flush.py --top fge_tile --netlist $(TILE_NETLIST) --models $(CHECK_MODELS) \
		--chains 4 --work $(CHECKS_OUT)/scan_flush/tile

scan-flush-cluster: $(CHECK_MODELS) $(TILE_NETLIST) $(CLUSTER_NETLIST)
	$(PYTHON) scripts/scan_flush.py --top fge_cluster --netlist $(CLUSTER_NETLIST) --netlist $(TILE_NETLIST) \
		--models $(CHECK_MODELS) --chains 16 --top-segment --work $(CHECKS_OUT)/scan_flush/cluster

# four-state reset, RTL and synthesized netlist of each level
RESET_EDGES := 3
reset-x: reset-x-tile reset-x-cluster

reset-x-tile: $(CHECK_MODELS)
	$(PYTHON) scripts/reset_x.py --top fge_tile $(addprefix --source ,$(TILE_RTL)) --models $(CHECK_MODELS) \
		--reset-edges $(RESET_EDGES) --work $(CHECKS_OUT)/reset_x/tile_rtl
	$(PYTHON) scripts/reset_x.py --top fge_tile --source $(TILE_OUT)/synth.v --models $(CHECK_MODELS) \
		--reset-edges $(RESET_EDGES) --work $(CHECKS_OUT)/reset_x/tile_synth

reset-x-cluster: $(CHECK_MODELS)
	$(PYTHON) scripts/reset_x.py --top fge_cluster $(addprefix --source ,$(CLUSTER_RTL) $(TILE_RTL)) \
		--models $(CHECK_MODELS) --reset-edges $(RESET_EDGES) --work $(CHECKS_OUT)/reset_x/cluster_rtl
	$(PYTHON) scripts/reset_x.py --top fge_cluster --source $(CLUSTER_OUT)/synth.v --source $(TILE_OUT)/synth.v \
		--models $(CHECK_MODELS) --reset-edges $(RESET_EDGES) --work $(CHECKS_OUT)/reset_x/cluster_synth

# flat timing of the cluster, one session for each mode and corner
FLAT_RUNS := func:SS func:FF shift:SS shift:FF
flat-timing: $(TILE_NETLIST) $(CLUSTER_NETLIST)
	@mkdir -p $(CHECKS_OUT)/flat_timing
	@$(if $(filter 1,$(FLAT_ESTIMATED)),echo "note: placed netlists with parasitics estimated from placement and ideal clocks";) \
	failed=0; for run in $(FLAT_RUNS); do \
		mode=$${run%:*}; corner=$${run#*:}; \
		spef_tile=$$([ $$corner = SS ] && echo $(TILE_SPEF_SS) || echo $(TILE_SPEF_FF)); \
		spef_cluster=$$([ $$corner = SS ] && echo $(CLUSTER_SPEF_SS) || echo $(CLUSTER_SPEF_FF)); \
		log=$(CHECKS_OUT)/flat_timing/$${mode}_$$corner.log; \
		MODE=$$mode CORNER=$$corner SDC=constraints/fge_cluster.$$mode.sdc \
		TILE_NETLIST=$(TILE_NETLIST) TILE_SPEF=$$spef_tile CLUSTER_NETLIST=$(CLUSTER_NETLIST) \
		CLUSTER_SPEF=$$spef_cluster CLOCKS=$(if $(filter 1,$(FLAT_ESTIMATED)),ideal,propagated) \
		ESTIMATED=$(FLAT_ESTIMATED) REPORT_DIR=$(CHECKS_OUT)/flat_timing \
		sta -no_init -no_splash -exit scripts/flat_timing.tcl > $$log 2>&1 || failed=$$((failed + 1)); \
		grep -E "^flat timing|CHECK FAILED" $$log || { echo "CHECK FAILED: $$mode $$corner gave no figures, log $$log"; failed=$$((failed + 1)); }; \
	done; \
	[ $$failed -eq 0 ]

# Utilization and SLVT share, and clock skew and insertion delay once a tree
# exists. The tile band is the floorplan check's around the 52% target. The
# specification gives no figure for the others yet, so these are the
# project's: the spine at most 70% full to leave room for the tree and hold
# repair, skew at most 5% of the 888.9 ps period, insertion at most 400 ps.
TILE_UTILIZATION := 48 56
CLUSTER_UTILIZATION := 0 70
SLVT_MAX := 25
SKEW_MAX_PS := 44
INSERTION_MAX_PS := 400
FIGURE_ENV = SLVT_MAX=$(SLVT_MAX) SKEW_MAX_PS=$(SKEW_MAX_PS) INSERTION_MAX_PS=$(INSERTION_MAX_PS)

level-figures: level-figures-tile level-figures-cluster

level-figures-tile:
	LEVEL=tile DATABASE=$(TILE_DB) FIGURES="utilization slvt" $(FIGURE_ENV) \
		UTILIZATION_MIN=$(word 1,$(TILE_UTILIZATION)) UTILIZATION_MAX=$(word 2,$(TILE_UTILIZATION)) \
		openroad -no_init -no_splash -exit scripts/check_level_figures.tcl

level-figures-cluster:
	LEVEL=cluster DATABASE=$(CLUSTER_DB) FIGURES="utilization slvt" $(FIGURE_ENV) \
		UTILIZATION_MIN=$(word 1,$(CLUSTER_UTILIZATION)) UTILIZATION_MAX=$(word 2,$(CLUSTER_UTILIZATION)) \
		openroad -no_init -no_splash -exit scripts/check_level_figures.tcl

clock-figures: clock-figures-tile clock-figures-cluster

clock-figures-tile:
	LEVEL=tile DATABASE=$(TILE_DB) FIGURES=clock $(FIGURE_ENV) SDC=constraints/fge_tile.func.sdc \
		SPEF=$(if $(TILE_FINAL),$(TILE_SPEF_SS)) \
		openroad -no_init -no_splash -exit scripts/check_level_figures.tcl

clock-figures-cluster:
	LEVEL=cluster DATABASE=$(CLUSTER_DB) FIGURES=clock $(FIGURE_ENV) SDC=constraints/fge_cluster.func.sdc \
		TILE_LIB=$(TILE_TIMING_SS) SPEF=$(if $(CLUSTER_FINAL),$(CLUSTER_SPEF_SS)) \
		openroad -no_init -no_splash -exit scripts/check_level_figures.tcl

# M6 tracks that the top reserves over the tiles
m6-reservation: m6-reservation-tile m6-reservation-cluster

m6-reservation-tile:
	LEVEL=tile TILE_DB=$(TILE_DB) TILE_LEF=$(TILE_ABSTRACT) \
		openroad -no_init -no_splash -exit scripts/check_m6_reservation.tcl

m6-reservation-cluster:
	LEVEL=cluster CLUSTER_DB=$(CLUSTER_DB) \
		openroad -no_init -no_splash -exit scripts/check_m6_reservation.tcl

# rows, mirroring, channels and track alignment of the tiles at the top
cluster-floorplan-check:
	CLUSTER_DB=$(CLUSTER_DB) openroad -no_init -no_splash -exit scripts/check_cluster_floorplan.tcl

# Each check on a spoiled input, which it must reject with the given message.
REJECTS := $(CHECKS_OUT)/rejects
OPENROAD_RUN := openroad -no_init -no_splash -exit
define expect_rejection
	! $(2) > $(REJECTS)/$(1).log 2>&1
	grep -q "$(strip $(3))" $(REJECTS)/$(1).log
	@echo "$(1): rejected, $$(grep -m1 'CHECK FAILED' $(REJECTS)/$(1).log)"
endef

.PHONY: scan-flush-rejects reset-x-rejects flat-timing-rejects flat-timing-gate-rejects \
	level-figures-rejects m6-reservation-rejects cluster-floorplan-rejects
checks-rejects: reset-x-rejects flat-timing-rejects flat-timing-gate-rejects level-figures-rejects \
	m6-reservation-rejects cluster-floorplan-rejects scan-flush-rejects

scan-flush-rejects: $(CHECK_MODELS) $(TILE_NETLIST)
	@mkdir -p $(REJECTS)
	$(PYTHON) scripts/spoil_netlist.py --netlist $(TILE_NETLIST) --top fge_tile --models $(CHECK_MODELS) \
		--scan-enable-low 100 --output $(REJECTS)/scan_enable_low.v
	$(call expect_rejection,scan_flush,$(PYTHON) scripts/scan_flush.py --top fge_tile \
		--netlist $(REJECTS)/scan_enable_low.v --models $(CHECK_MODELS) --chains 4 --work $(REJECTS)/scan_flush,\
		CHECK FAILED: chain [0-9]*: .*never arrives\|CHECK FAILED: chain [0-9]*: .*edges from scan_in)

reset-x-rejects: $(CHECK_MODELS)
	@mkdir -p $(REJECTS)
	$(PYTHON) scripts/spoil_netlist.py --netlist $(TILE_OUT)/synth.v --top fge_tile --models $(CHECK_MODELS) \
		--unknown-driver busy --output $(REJECTS)/busy_unknown.v
	$(call expect_rejection,reset_x,$(PYTHON) scripts/reset_x.py --top fge_tile --source $(REJECTS)/busy_unknown.v \
		--models $(CHECK_MODELS) --reset-edges $(RESET_EDGES) --work $(REJECTS)/reset_x,\
		CHECK FAILED: 1 of 4 control outputs unknown)

flat-timing-rejects: $(TILE_NETLIST) $(CLUSTER_NETLIST)
	@mkdir -p $(REJECTS)
	$(call expect_rejection,flat_timing,MODE=func CORNER=SS SDC=constraints/fge_cluster.func.sdc \
		TILE_NETLIST=$(TILE_NETLIST) TILE_SPEF=$(REJECTS)/missing.spef CLUSTER_NETLIST=$(CLUSTER_NETLIST) \
		CLUSTER_SPEF=$(CLUSTER_SPEF_SS) CLOCKS=ideal REPORT_DIR=$(REJECTS) sta -no_init -no_splash -exit scripts/flat_timing.tcl,\
		CHECK FAILED: no file .*missing.spef)
	# a top SPEF without its first net, which has a driver and loads
	awk 'BEGIN { cut = 0; done = 0 } /^\*D_NET/ { if (!done) { cut = 1; done = 1 } else cut = 0 } \
		!cut { print } /^\*END/ { cut = 0 }' $(CLUSTER_SPEF_SS) > $(REJECTS)/cluster_cut.spef
	$(call expect_rejection,flat_timing_cut,MODE=func CORNER=SS SDC=constraints/fge_cluster.func.sdc \
		TILE_NETLIST=$(TILE_NETLIST) TILE_SPEF=$(TILE_SPEF_SS) CLUSTER_NETLIST=$(CLUSTER_NETLIST) \
		CLUSTER_SPEF=$(REJECTS)/cluster_cut.spef CLOCKS=propagated REPORT_DIR=$(REJECTS) sta -no_init -no_splash -exit scripts/flat_timing.tcl,\
		CHECK FAILED: 1 drivers without parasitics)
	# the flow's SDC, which does not stop for the port reference
	$(call expect_rejection,flat_timing_reference,MODE=func CORNER=SS SDC=constraints/fge_cluster.flow.sdc \
		TILE_NETLIST=$(TILE_NETLIST) TILE_SPEF=$(TILE_SPEF_SS) CLUSTER_NETLIST=$(CLUSTER_NETLIST) \
		CLUSTER_SPEF=$(CLUSTER_SPEF_SS) CLOCKS=propagated REPORT_DIR=$(REJECTS) sta -no_init -no_splash -exit scripts/flat_timing.tcl,\
		CHECK FAILED: the SDC's first reading did not stop before the port budgets)

# Eight tiles of five cells: a flop, the ICG that it enables, a scan_in
# buffer, a scan flop on the gated clock and a free scan flop after it. It
# needs only the platform's Liberty, so CI can run it.
GATE_CASE := tests/cases/flat_timing
GATE_RUN = MODE=shift CORNER=SS TILE_NETLIST=$(GATE_CASE)/gated_tile.v TILE_SPEF=$(GATE_CASE)/gated_tile.spef \
	CLUSTER_NETLIST=$(GATE_CASE)/gated_cluster.v CLUSTER_SPEF=$(GATE_CASE)/gated_cluster.spef CLOCKS=ideal \
	REPORT_DIR=$(REJECTS)/flat_timing_gate
flat-timing-gate-rejects:
	@mkdir -p $(REJECTS)
	# scan_en held at the port, so no gate passes scan_clk
	$(call expect_rejection,flat_timing_gate,SDC=$(GATE_CASE)/port_held_shift.sdc $(GATE_RUN) \
		sta -no_init -no_splash -exit scripts/flat_timing.tcl,CHECK FAILED: 16 unconstrained endpoints in shift)
	grep -q "CHECK FAILED: 8 registers with no clock in shift" $(REJECTS)/flat_timing_gate.log
	# the shift SDC, which holds scan_en at the scan flops alone
	SDC=constraints/fge_cluster.shift.sdc $(GATE_RUN) sta -no_init -no_splash -exit scripts/flat_timing.tcl \
		> $(REJECTS)/flat_timing_gate_shift.log 2>&1 || { grep "CHECK FAILED" $(REJECTS)/flat_timing_gate_shift.log; exit 1; }
	grep -q "8 of 24 registers behind 8 clock gates, 16 of their endpoints timed" $(REJECTS)/flat_timing_gate_shift.log
	@echo "flat_timing_gate: passes with the shift SDC, $$(grep -m1 'behind' $(REJECTS)/flat_timing_gate_shift.log)"

# the top's ECO closure test (flow/eco_closed.py): closes only where both
# slacks meet the margin, and stops on a report that it cannot read
ECO_CLOSURE_CASES := tests/cases/eco_closure
.PHONY: eco-closure-rejects
eco-closure-rejects:
	$(PYTHON) flow/eco_closed.py --report $(ECO_CLOSURE_CASES)/closed_report.txt --margin 1.0
	for report in hold_short setup_missed; do \
		status=0; $(PYTHON) flow/eco_closed.py --report $(ECO_CLOSURE_CASES)/$${report}_report.txt --margin 1.0 \
			|| status=$$?; \
		[ $$status -eq 1 ] || { echo "eco_closed: $$report gave status $$status, 1 expected"; exit 1; }; \
	done
	for report in garbled missing; do \
		status=0; $(PYTHON) flow/eco_closed.py --report $(ECO_CLOSURE_CASES)/$${report}_report.txt --margin 1.0 \
			|| status=$$?; \
		[ $$status -eq 2 ] || { echo "eco_closed: $$report gave status $$status, 2 expected"; exit 1; }; \
	done
	@echo "eco_closed: closes on both slacks at the margin, rejects a miss of either and an unreadable report"

level-figures-rejects:
	@mkdir -p $(REJECTS)
	DATABASE=$(TILE_DB) SPOIL=slvt SPOILED_DB=$(REJECTS)/slvt.odb $(OPENROAD_RUN) scripts/spoil_databases.tcl \
		> $(REJECTS)/spoil_slvt.log 2>&1
	$(call expect_rejection,slvt,LEVEL=tile DATABASE=$(REJECTS)/slvt.odb FIGURES=slvt $(FIGURE_ENV) \
		$(OPENROAD_RUN) scripts/check_level_figures.tcl,CHECK FAILED: SLVT share)
	$(call expect_rejection,clock,LEVEL=tile DATABASE=$(TILE_OUT)/4_global_place.odb FIGURES=clock $(FIGURE_ENV) \
		SDC=constraints/fge_tile.func.sdc $(OPENROAD_RUN) scripts/check_level_figures.tcl,CHECK FAILED: .*no clock tree)

m6-reservation-rejects:
	@mkdir -p $(REJECTS)
	DATABASE=$(TILE_DB) SPOIL=m6_wire SPOILED_DB=$(REJECTS)/m6_wire.odb $(OPENROAD_RUN) scripts/spoil_databases.tcl \
		> $(REJECTS)/spoil_m6.log 2>&1
	$(call expect_rejection,m6_reservation,LEVEL=tile TILE_DB=$(REJECTS)/m6_wire.odb TILE_LEF=$(TILE_ABSTRACT) \
		$(OPENROAD_RUN) scripts/check_m6_reservation.tcl,CHECK FAILED: net .* on reserved track 3)

cluster-floorplan-rejects:
	@mkdir -p $(REJECTS)
	DATABASE=$(CLUSTER_DB) SPOIL=tile_rows SPOILED_DB=$(REJECTS)/tile_rows.odb $(OPENROAD_RUN) scripts/spoil_databases.tcl \
		> $(REJECTS)/spoil_rows.log 2>&1
	$(call expect_rejection,cluster_floorplan,CLUSTER_DB=$(REJECTS)/tile_rows.odb \
		$(OPENROAD_RUN) scripts/check_cluster_floorplan.tcl,CHECK FAILED: .*in the north row is R0)
	grep -q "CHECK FAILED: channel of 13.368 um" $(REJECTS)/cluster_floorplan.log
