# ---------------------------------------------------------------------------
# Makefile   Synthesis and physical flow of harlech_pcp
# ---------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

# Each OpenROAD run takes THREADS cores, so runs never overlap
.NOTPARALLEL:

FLOW_DIR    ?= build/flow
RTL_LIST    ?= rtl/files.f
BUTTERFLIES ?= 1
THREADS     ?= 8
YOSYS       ?= yosys
OPENROAD    ?= openroad
MODES       ?= func shift

export FLOW_DIR RTL_LIST BUTTERFLIES THREADS

rtl_files   = $(shell cat $(RTL_LIST) 2>/dev/null)
flow_common = flow/settings.tcl flow/setup.tcl flow/checks.tcl $(wildcard constraints/*.sdc)
summary     = ^(outline|macros|keep-outs|pins|scan|place|supplies|constraints|timing|clocks|route|eco|views|views check|gds|sources|floorplan check|correlation):

.PHONY: place route gds views sources final ci-flow timing check-floorplan clean-flow FORCE
place:

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stamp holds the hashes of a stage's inputs and its settings, and is
# rewritten only when they change, so a stage reruns on a change of content
# and not on a newer time alone
define stamp
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@{ echo '$(2)'; sha256sum $(1); } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# $(1) command, $(2) log name
define run_logged
	@echo "$(2): running, log in $(FLOW_DIR)/logs/$(2).log"
	@$(1) > $(FLOW_DIR)/logs/$(2).log 2>&1 || { tail -n 30 $(FLOW_DIR)/logs/$(2).log; echo "$(2): failed"; exit 1; }
	@grep -E '$(summary)' $(FLOW_DIR)/logs/$(2).log || true
endef

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

$(FLOW_DIR)/synth.stamp: $(RTL_LIST) $(rtl_files) flow/synth.tcl flow/settings.tcl FORCE
	$(call stamp,$(RTL_LIST) $(rtl_files) flow/synth.tcl flow/settings.tcl,BUTTERFLIES=$(BUTTERFLIES))

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.stamp
	$(call run_logged,$(YOSYS) -c flow/synth.tcl,synth)

$(FLOW_DIR)/reports/synth_stat.json: $(FLOW_DIR)/synth.v

.PHONY: synth
synth: $(FLOW_DIR)/synth.v

# Report only: the same recipe with the unit boundaries kept, for the logic
# of each unit. Nothing in the flow reads its results.
units_inputs = $(RTL_LIST) $(rtl_files) flow/synth_units.tcl flow/settings.tcl

$(FLOW_DIR)/synth_units.stamp: $(units_inputs) FORCE
	$(call stamp,$(units_inputs),BUTTERFLIES=$(BUTTERFLIES))

$(FLOW_DIR)/reports/synth_units.json: $(FLOW_DIR)/synth_units.stamp
	$(call run_logged,$(YOSYS) -c flow/synth_units.tcl,synth_units)

$(FLOW_DIR)/reports/synth_units.rst: $(FLOW_DIR)/reports/synth_units.json flow/unit_table.py
	$(PYTHON) flow/unit_table.py $< --design harlech_pcp --out $@

.PHONY: units
units: $(FLOW_DIR)/reports/synth_units.rst

# ---------------------------------------------------------------------------
# OpenROAD stages
# ---------------------------------------------------------------------------

# $(1) stage, $(2) checkpoint that it reads, $(3) further inputs
define openroad_stage
$(FLOW_DIR)/$(1).stamp: $(FLOW_DIR)/$(2) flow/$(1).tcl $(flow_common) $(3) FORCE
	$$(call stamp,$(FLOW_DIR)/$(2) flow/$(1).tcl $(flow_common) $(3))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).stamp
	$$(call run_logged,$(OPENROAD) -no_init -no_splash -exit flow/$(1).tcl,$(1))

.PHONY: $(1)
$(1): $(FLOW_DIR)/$(1).odb
endef

$(eval $(call openroad_stage,floorplan,synth.v,$(FLOW_DIR)/reports/synth_stat.json))
$(eval $(call openroad_stage,scan,floorplan.odb))
$(eval $(call openroad_stage,pdn,scan.odb))
$(eval $(call openroad_stage,global_place,pdn.odb,flow/scan_stitch.tcl))
$(eval $(call openroad_stage,detail_place,global_place.odb))

$(eval $(call openroad_stage,cts,detail_place.odb,flow/clock_arrivals.tcl))
$(eval $(call openroad_stage,global_route,cts.odb,flow/clock_arrivals.tcl flow/routing.tcl))
$(eval $(call openroad_stage,detail_route,global_route.odb,flow/routing.tcl))

# The ECO stages repair the routed block on its extraction, in two rounds,
# each of which routes the block again. The second ends in the final
# database and DEF.
eco_inputs = flow/routing.tcl flow/extraction.tcl flow/eco_common.tcl

$(FLOW_DIR)/eco.stamp: $(FLOW_DIR)/detail_route.odb flow/eco.tcl $(eco_inputs) $(flow_common) FORCE
	$(call stamp,$(FLOW_DIR)/detail_route.odb flow/eco.tcl $(eco_inputs) $(flow_common))

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.stamp
	$(call run_logged,$(OPENROAD) -no_init -no_splash -exit flow/eco.tcl,eco)

$(FLOW_DIR)/eco_timing.stamp: $(FLOW_DIR)/eco.odb flow/eco_timing.tcl $(eco_inputs) $(flow_common) FORCE
	$(call stamp,$(FLOW_DIR)/eco.odb flow/eco_timing.tcl $(eco_inputs) $(flow_common))

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/eco_timing.stamp
	$(call run_logged,$(OPENROAD) -no_init -no_splash -exit flow/eco_timing.tcl,eco_timing)

$(FLOW_DIR)/final.def: $(FLOW_DIR)/final.odb

.PHONY: eco
eco: $(FLOW_DIR)/final.odb

# ---------------------------------------------------------------------------
# GDS, views and supply sources
# ---------------------------------------------------------------------------

KLAYOUT     ?= klayout
VIEWS_DIR    = $(FLOW_DIR)/views
VIEW_CORNERS = slow fast
view_inputs  = $(FLOW_DIR)/final.odb flow/views.tcl flow/extraction.tcl $(flow_common)

$(FLOW_DIR)/gds.stamp: $(FLOW_DIR)/final.def flow/stream_gds.py FORCE
	$(call stamp,$(FLOW_DIR)/final.def flow/stream_gds.py)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/gds.stamp
	$(call run_logged,$(KLAYOUT) -zz -r flow/stream_gds.py -rd def_file=$(FLOW_DIR)/final.def -rd gds_file=$@,gds)

$(FLOW_DIR)/reports/layout.png: $(FLOW_DIR)/final.gds flow/layout_image.py
	$(call run_logged,$(KLAYOUT) -zz -r flow/layout_image.py -rd input_file=$< -rd image_file=$@,layout_image)

$(FLOW_DIR)/reports/global_route.png: $(FLOW_DIR)/global_route.odb flow/layout_image.py
	$(call run_logged,$(KLAYOUT) -zz -r flow/layout_image.py -rd input_file=$(FLOW_DIR)/global_route.def -rd image_file=$@,global_route_image)

# The netlists and abstract come from one session, the SPEF and Liberty of
# each corner from a session with that corner alone, and the constraints of
# each mode from a session with both corners' SPEF
$(FLOW_DIR)/views.netlist.stamp: $(view_inputs) FORCE
	$(call stamp,$(view_inputs),VIEW=netlist)

$(VIEWS_DIR)/harlech_pcp.lef: $(FLOW_DIR)/views.netlist.stamp
	$(call run_logged,VIEW=netlist $(OPENROAD) -no_init -no_splash -exit flow/views.tcl,views.netlist)

$(VIEWS_DIR)/harlech_pcp.v $(VIEWS_DIR)/harlech_pcp.pg.v: $(VIEWS_DIR)/harlech_pcp.lef

# $(1) corner
define corner_views
$(FLOW_DIR)/views.$(1).stamp: $(view_inputs) FORCE
	$$(call stamp,$(view_inputs),VIEW=$(1))

$(VIEWS_DIR)/harlech_pcp.$(1).lib: $(FLOW_DIR)/views.$(1).stamp
	$$(call run_logged,VIEW=$(1) $(OPENROAD) -no_init -no_splash -exit flow/views.tcl,views.$(1))

$(VIEWS_DIR)/harlech_pcp.$(1).spef: $(VIEWS_DIR)/harlech_pcp.$(1).lib
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_views,$(corner))))

view_files = $(VIEWS_DIR)/harlech_pcp.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/harlech_pcp.$(corner).lib)

# $(1) mode
define mode_views
$(FLOW_DIR)/views.$(1).stamp: $(view_inputs) FORCE
	$$(call stamp,$(view_inputs),VIEW=$(1))

$(VIEWS_DIR)/harlech_pcp.$(1).sdc: $(FLOW_DIR)/views.$(1).stamp $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/harlech_pcp.$(corner).spef)
	$$(call run_logged,VIEW=$(1) $(OPENROAD) -no_init -no_splash -exit flow/views.tcl,views.$(1))
endef

$(foreach mode,$(MODES),$(eval $(call mode_views,$(mode))))

$(VIEWS_DIR)/harlech_pcp.gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@.part
	mv $@.part $@

hand_off = $(view_files) $(VIEWS_DIR)/harlech_pcp.v $(VIEWS_DIR)/harlech_pcp.pg.v $(VIEWS_DIR)/harlech_pcp.gds \
           $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/harlech_pcp.$(corner).spef) \
           $(foreach mode,$(MODES),$(VIEWS_DIR)/harlech_pcp.$(mode).sdc)

# Read-back of the views as the top reads them. VIEWS_CHECK_LEF names
# another abstract to check in place of the written one.
VIEWS_CHECK_LEF ?= $(VIEWS_DIR)/harlech_pcp.lef
views_check_inputs = $(filter-out $(VIEWS_DIR)/harlech_pcp.lef,$(hand_off)) $(VIEWS_CHECK_LEF) \
                     flow/views_check.tcl flow/views_check_gds.py $(flow_common)
views_check_run    = CHECK_LEF=$(VIEWS_CHECK_LEF) CHECK_REPORT=$@.part

$(FLOW_DIR)/views_check.stamp: $(views_check_inputs) FORCE
	$(call stamp,$(views_check_inputs),VIEWS_CHECK_LEF=$(VIEWS_CHECK_LEF))

$(FLOW_DIR)/reports/views_check.txt: $(FLOW_DIR)/views_check.stamp
	@rm -f $@ $@.part
	$(call run_logged,$(views_check_run) VIEW=lef $(OPENROAD) -no_init -no_splash -exit flow/views_check.tcl,views_check.lef)
	$(call run_logged,$(views_check_run) VIEW=slow MODE=func $(OPENROAD) -no_init -no_splash -exit flow/views_check.tcl,views_check.slow.func)
	$(call run_logged,$(views_check_run) VIEW=slow MODE=shift $(OPENROAD) -no_init -no_splash -exit flow/views_check.tcl,views_check.slow.shift)
	$(call run_logged,$(views_check_run) VIEW=fast MODE=func $(OPENROAD) -no_init -no_splash -exit flow/views_check.tcl,views_check.fast.func)
	$(call run_logged,$(views_check_run) VIEW=fast MODE=shift $(OPENROAD) -no_init -no_splash -exit flow/views_check.tcl,views_check.fast.shift)
	$(call run_logged,$(KLAYOUT) -zz -r flow/views_check_gds.py -rd gds_file=$(VIEWS_DIR)/harlech_pcp.gds \
	    -rd lef_file=$(VIEWS_CHECK_LEF) -rd report_file=$@.part,views_check.gds)
	@mv $@.part $@
	@echo "views check: every view read back without a fault, report in $@"

# The kit's density rules on the block's GDS, which holds no fill. A report
# for the chip, outside the sign-off: fill and density are left to it. The
# deck exits with an error on any broken rule, so the table judges its log.
KIT_DRC = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc

$(FLOW_DIR)/reports/density.txt: $(FLOW_DIR)/final.gds flow/density_table.py
	rm -rf $(FLOW_DIR)/density
	-$(PYTHON) $(KIT_DRC)/run_drc.py --path=$(FLOW_DIR)/final.gds --topcell=harlech_pcp --density_only \
	    --density_thr=$(THREADS) --run_dir=$(FLOW_DIR)/density > $(FLOW_DIR)/logs/density.log 2>&1
	$(PYTHON) flow/density_table.py $(FLOW_DIR)/density --out $@

.PHONY: density
density: $(FLOW_DIR)/reports/density.txt

$(FLOW_DIR)/reports/power_sources.toml: $(FLOW_DIR)/final.odb flow/power_sources.tcl flow/settings.tcl
	$(call run_logged,$(OPENROAD) -no_init -no_splash -exit flow/power_sources.tcl,power_sources)

# The pins as the top sees them, held to the committed list of release 1.1
$(FLOW_DIR)/reports/pins.txt: $(FLOW_DIR)/final.odb flow/pin_list.tcl flow/settings.tcl
	$(call run_logged,$(OPENROAD) -no_init -no_splash -exit flow/pin_list.tcl,pin_list)

# ---------------------------------------------------------------------------
# Timing reports
# ---------------------------------------------------------------------------

# $(1) stage, $(2) mode, $(3) database, $(4) further inputs
define timing_report
$(FLOW_DIR)/reports/$(1).$(2).stamp: $(FLOW_DIR)/$(3) flow/report_timing.tcl flow/clock_arrivals.tcl $(flow_common) $(4) FORCE
	$$(call stamp,$(FLOW_DIR)/$(3) flow/report_timing.tcl flow/clock_arrivals.tcl $(flow_common) $(4))

$(FLOW_DIR)/reports/$(1).$(2).timing.rpt: $(FLOW_DIR)/reports/$(1).$(2).stamp
	$$(call run_logged,STAGE=$(1) MODE=$(2) $(OPENROAD) -no_init -no_splash -exit flow/report_timing.tcl,$(1).$(2).timing)
endef

$(foreach mode,$(MODES),$(eval $(call timing_report,detail_place,$(mode),detail_place.odb)))
$(foreach mode,$(MODES),$(eval $(call timing_report,cts,$(mode),cts.odb)))
$(foreach mode,$(MODES),$(eval $(call timing_report,global_route,$(mode),global_route.odb)))
$(foreach mode,$(MODES),$(eval $(call timing_report,final,$(mode),final.odb,$(view_files))))

timing: $(foreach mode,$(MODES),$(FLOW_DIR)/reports/detail_place.$(mode).timing.rpt)

place: detail_place timing

route: eco $(FLOW_DIR)/reports/global_route.png \
       $(foreach stage,cts global_route,$(foreach mode,$(MODES),$(FLOW_DIR)/reports/$(stage).$(mode).timing.rpt))

gds: $(FLOW_DIR)/final.gds

views: $(hand_off) $(FLOW_DIR)/reports/views_check.txt views-scan

sources: $(FLOW_DIR)/reports/power_sources.toml

final: route gds views $(FLOW_DIR)/reports/layout.png $(FLOW_DIR)/reports/power_sources.toml \
       $(FLOW_DIR)/reports/pins.txt \
       $(foreach mode,$(MODES),$(FLOW_DIR)/reports/final.$(mode).timing.rpt) \
       $(FLOW_DIR)/reports/density.txt

# ---------------------------------------------------------------------------
# Checks and CI
# ---------------------------------------------------------------------------

CHECK_DB ?= $(FLOW_DIR)/detail_place.odb

check-floorplan: $(CHECK_DB)
	$(call run_logged,CHECK_DB=$(CHECK_DB) $(OPENROAD) -no_init -no_splash -exit scripts/floorplan_check.tcl,floorplan_check)

ci-flow: detail_place check-floorplan units

clean-flow:
	rm -rf $(FLOW_DIR)

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

SIGNOFF       ?= signoff
SIGNOFF_CORES ?= 8
PYTHON        ?= python3

.PHONY: ci ci-function ci-models ci-units ci-checks ci-early

ci-function:
	$(SIGNOFF) run signoff/harlech_pcp.toml -j $(SIGNOFF_CORES) --out build/signoff/ci-function --only lock,design,bench,coverage,mutants

ci-models:
	$(PYTHON) model/check_float.py
	$(PYTHON) model/gen_twiddle_rom.py --check
	$(PYTHON) model/gen_cases.py --check
	$(PYTHON) scripts/gate_binds.py tests/checks/clock_gates.txt --out tests/checks/gate_activity_bind.sv --check

ci-early: ci-flow
	$(SIGNOFF) run signoff/harlech_pcp.toml -j $(SIGNOFF_CORES) --out build/signoff/ci-early --early $(FLOW_DIR)/detail_place.odb

ci-units:
	bash tests/unit/fabric/lint.sh 1
	bash tests/unit/fabric/run.sh
	bash tests/unit/surface/run.sh
	bash tests/unit/engine/run.sh 1
	bash tests/unit/scenes/run.sh
	bash tests/unit/gates/run.sh

ci-checks: ci-flow
	bash scripts/check_butterfly_latency.sh
	bash scripts/check_surface_loop.sh
	bash scripts/check_reset_x.sh
	bash scripts/check_scan_shift.sh --db $(FLOW_DIR)/detail_place.odb
	bash scripts/check_fifo_fill.sh
	bash scripts/check_saturation.sh
	bash scripts/check_gate_activity.sh

ci: ci-models ci-function ci-units ci-checks ci-early

# ---------------------------------------------------------------------------
# Whole sign-off
# ---------------------------------------------------------------------------

# From a clean checkout: the flow to GDS and views, the project's own checks
# on the routed design, then the whole sign-off run in both modes. The
# excerpt of its report goes to build/signoff/excerpt.rst for runs/.
SIGNOFF_OUT ?= build/signoff/harlech_pcp
SIGNOFF_RUN ?= signoff
SIGNOFF_ARGS ?=

.PHONY: signoff-checks
signoff-checks: final
	bash scripts/check_butterfly_latency.sh
	bash scripts/check_surface_loop.sh
	bash scripts/check_reset_x.sh
	bash scripts/check_scan_shift.sh --db $(FLOW_DIR)/final.odb
	bash scripts/check_fifo_fill.sh
	bash scripts/check_saturation.sh
	bash scripts/check_gate_activity.sh

.PHONY: signoff
signoff: signoff-checks
	@status=0; \
	$(SIGNOFF) run signoff/harlech_pcp.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=$$?; \
	$(PYTHON) scripts/signoff_excerpt.py $(SIGNOFF_OUT)/report.json --run $(SIGNOFF_RUN) \
	    --commit "$$(git rev-parse --short HEAD 2>/dev/null || echo unknown)$$(git diff --quiet HEAD -- 2>/dev/null || echo ' with changes')" \
	    --command "signoff run signoff/harlech_pcp.toml $(SIGNOFF_ARGS)" --out build/signoff/excerpt.rst; \
	exit $$status

# Flow timing against the sign-off's on its ten worst setup endpoints,
# with the constraints read before the SPEF (the flow's stages) and after
# it (the sign-off), written to $(FLOW_DIR)/reports/correlation.rst
CORRELATION_TIMING = $(SIGNOFF_OUT)/timing/func/slow_1p08V_125C/sta.tsv
correlation_dir    = $(FLOW_DIR)/correlation

.PHONY: correlation
correlation: $(FLOW_DIR)/final.odb $(VIEWS_DIR)/harlech_pcp.slow.spef
	@mkdir -p $(correlation_dir)
	$(PYTHON) scripts/correlation_table.py endpoints $(CORRELATION_TIMING) $(correlation_dir)/endpoints.txt
	$(call run_logged,ORDER=constraints_first ENDPOINTS=$(correlation_dir)/endpoints.txt RESULT=$(correlation_dir)/constraints_first.tsv $(OPENROAD) -no_init -no_splash -exit flow/correlation.tcl,correlation.constraints_first)
	$(call run_logged,ORDER=parasitics_first ENDPOINTS=$(correlation_dir)/endpoints.txt RESULT=$(correlation_dir)/parasitics_first.tsv $(OPENROAD) -no_init -no_splash -exit flow/correlation.tcl,correlation.parasitics_first)
	$(PYTHON) scripts/correlation_table.py table $(CORRELATION_TIMING) $(correlation_dir)/constraints_first.tsv \
	    $(correlation_dir)/parasitics_first.tsv --run $(SIGNOFF_RUN) --out $(FLOW_DIR)/reports/correlation.rst

# Clock tree cells and levels of the final database
.PHONY: clock-tree
clock-tree: $(FLOW_DIR)/final.odb
	$(call run_logged,DB=$(FLOW_DIR)/final.odb RESULT=$(FLOW_DIR)/reports/clock_tree.rst $(OPENROAD) -no_init -no_splash -exit flow/clock_tree.tcl,clock_tree)

# ---------------------------------------------------------------------------
# Scan-mode timing views and antenna abstract
# ---------------------------------------------------------------------------

# The timing model of each corner with both modes' arcs, on the SPEF that
# the corner's view rule wrote, and the abstract with antenna figures, made
# from the plain abstract and the routed database
scan_view_inputs = $(FLOW_DIR)/final.odb flow/views_scan_liberty.tcl $(flow_common)

# $(1) corner
define scan_corner_views
$(FLOW_DIR)/views.$(1).scan.stamp: $(scan_view_inputs) $(VIEWS_DIR)/harlech_pcp.$(1).spef FORCE
	$$(call stamp,$(scan_view_inputs) $(VIEWS_DIR)/harlech_pcp.$(1).spef,VIEW=$(1))

$(VIEWS_DIR)/harlech_pcp.$(1).func_shift.lib: $(FLOW_DIR)/views.$(1).scan.stamp
	$$(call run_logged,VIEW=$(1) $(OPENROAD) -no_init -no_splash -exit flow/views_scan_liberty.tcl,views.$(1).scan)
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call scan_corner_views,$(corner))))

antenna_view_inputs = $(FLOW_DIR)/final.odb $(VIEWS_DIR)/harlech_pcp.lef flow/views_antenna.tcl $(flow_common)

$(FLOW_DIR)/views.antenna.stamp: $(antenna_view_inputs) FORCE
	$(call stamp,$(antenna_view_inputs),VIEW=antenna)

$(VIEWS_DIR)/harlech_pcp.antenna.lef: $(FLOW_DIR)/views.antenna.stamp
	$(call run_logged,$(OPENROAD) -no_init -no_splash -exit flow/views_antenna.tcl,views.antenna)

scan_views = $(VIEWS_DIR)/harlech_pcp.antenna.lef \
             $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/harlech_pcp.$(corner).func_shift.lib)

# Read-back of the scan arcs and antenna figures
scan_check_inputs = $(scan_views) $(VIEWS_DIR)/harlech_pcp.v $(VIEWS_DIR)/harlech_pcp.shift.sdc \
                    flow/views_check_scan.tcl $(flow_common)
scan_check_run    = CHECK_REPORT=$@.part $(OPENROAD) -no_init -no_splash -exit flow/views_check_scan.tcl

$(FLOW_DIR)/views_check_scan.stamp: $(scan_check_inputs) FORCE
	$(call stamp,$(scan_check_inputs))

$(FLOW_DIR)/reports/views_check_scan.txt: $(FLOW_DIR)/views_check_scan.stamp
	@rm -f $@ $@.part
	$(call run_logged,VIEW=lef $(scan_check_run),views_check_scan.lef)
	$(call run_logged,VIEW=slow $(scan_check_run),views_check_scan.slow)
	$(call run_logged,VIEW=fast $(scan_check_run),views_check_scan.fast)
	@mv $@.part $@
	@echo "views check: scan arcs and antenna figures read back without a fault, report in $@"

.PHONY: views-scan
views-scan: $(scan_views) $(FLOW_DIR)/reports/views_check_scan.txt

# ---------------------------------------------------------------------------
# Earlier releases
# ---------------------------------------------------------------------------

# A release is rebuilt from its own commit in a folder of its own, for
# example 'make release-1.1 RELEASE_GOAL=signoff'. Releases 1.0 and 1.2 are
# base builds 'final'; release 1.1 is the ECO 'eco1' on the 1.0 build.
RELEASE_1.0_COMMIT = a7705a9
RELEASE_1.1_COMMIT = d0b2dba
RELEASE_1.2_COMMIT = 3667675
RELEASE_1.0_GOAL   = final
RELEASE_1.1_GOAL   = eco1
RELEASE_1.2_GOAL   = final
RELEASE_GOAL      ?=

.PHONY: release-1.0 release-1.1 release-1.2
release-1.0 release-1.1 release-1.2: release-%:
	rm -rf build/release-$*/src
	mkdir -p build/release-$*/src build/release-$*/build
	git archive $(RELEASE_$*_COMMIT) | tar -x -C build/release-$*/src
	ln -sfn ../build build/release-$*/src/build
	$(MAKE) -C build/release-$*/src $(or $(RELEASE_GOAL),$(RELEASE_$*_GOAL))
