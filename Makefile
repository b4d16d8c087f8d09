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
summary     = ^(outline|macros|keep-outs|pins|scan|place|supplies|constraints|timing|clocks|route|eco|views|views check|gds|sources|floorplan check):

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

# The ECO stage repairs the routed block on its extraction and ends in the
# final database and DEF
eco_inputs = flow/routing.tcl flow/extraction.tcl flow/eco_common.tcl

$(FLOW_DIR)/eco.stamp: $(FLOW_DIR)/detail_route.odb flow/eco.tcl $(eco_inputs) $(flow_common) FORCE
	$(call stamp,$(FLOW_DIR)/detail_route.odb flow/eco.tcl $(eco_inputs) $(flow_common))

# The views of the ECO database are made by this file with FLOW_DIR set to
# the ECO's folder and ECO_VIEWS set, where final.odb is the ECO's own
ifndef ECO_VIEWS
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/eco.stamp
	$(call run_logged,$(OPENROAD) -no_init -no_splash -exit flow/eco.tcl,eco)
endif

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

views: $(hand_off) $(FLOW_DIR)/reports/views_check.txt

sources: $(FLOW_DIR)/reports/power_sources.toml

final: route gds views $(FLOW_DIR)/reports/layout.png $(FLOW_DIR)/reports/power_sources.toml \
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

ci-early: ci-flow
	$(SIGNOFF) run signoff/harlech_pcp.toml -j $(SIGNOFF_CORES) --out build/signoff/ci-early --early $(FLOW_DIR)/detail_place.odb

ci-units:
	bash tests/unit/fabric/lint.sh 1
	bash tests/unit/fabric/run.sh
	bash tests/unit/surface/run.sh
	bash tests/unit/engine/run.sh 1

ci-checks: ci-flow
	bash scripts/check_butterfly_latency.sh
	bash scripts/check_surface_loop.sh
	bash scripts/check_reset_x.sh
	bash scripts/check_scan_shift.sh --db $(FLOW_DIR)/detail_place.odb
	bash scripts/check_fifo_fill.sh

ci: ci-models ci-function ci-units ci-checks ci-early ci-eco1

# ---------------------------------------------------------------------------
# Whole sign-off
# ---------------------------------------------------------------------------

# From a clean checkout: the flow to GDS and views, the project's own checks
# on the routed design, then the whole sign-off run in both modes. The
# excerpt of its report goes to build/signoff/excerpt.rst for runs/.
SIGNOFF_OUT ?= build/signoff/harlech_pcp
SIGNOFF_RUN ?= signoff
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-checks
signoff-checks: final
	bash scripts/check_butterfly_latency.sh
	bash scripts/check_surface_loop.sh
	bash scripts/check_reset_x.sh
	bash scripts/check_scan_shift.sh --db $(FLOW_DIR)/final.odb
	bash scripts/check_fifo_fill.sh

# Release 1.0 is signed off, and the ECO of release 1.1 is built on its
# database and signed off with its own configuration and checks. The two
# halves share only the 1.0 database, so 'make -k -j2 signoff' runs them
# side by side and finishes both when one fails.
ECO_SIGNOFF_OUT ?= build/signoff/harlech_pcp_eco1
ECO_SIGNOFF_RUN ?= eco1-signoff

.PHONY: signoff-1v0
signoff: signoff-1v0 eco1-signoff

signoff-1v0: signoff-checks
	@status=0; \
	$(SIGNOFF) run signoff/harlech_pcp.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=$$?; \
	$(PYTHON) scripts/signoff_excerpt.py $(SIGNOFF_OUT)/report.json --run $(SIGNOFF_RUN) \
	    --commit "$$(git rev-parse --short HEAD 2>/dev/null || echo unknown)$$(git diff --quiet HEAD -- 2>/dev/null || echo ' with changes')" \
	    --command "signoff run signoff/harlech_pcp.toml $(SIGNOFF_ARGS)" --out build/signoff/excerpt.rst; \
	exit $$status

.PHONY: eco1-checks eco1-signoff ci-eco1

# The project's own checks on the 1.1 RTL and the ECO database, from the
# patched copy
eco1-checks: eco1
	cd $(ECO_SRC) && bash scripts/check_butterfly_latency.sh
	cd $(ECO_SRC) && bash scripts/check_surface_loop.sh
	cd $(ECO_SRC) && bash scripts/check_reset_x.sh
	cd $(ECO_SRC) && bash scripts/check_fifo_fill.sh
	cd $(ECO_SRC) && bash scripts/check_saturation.sh
	cd $(ECO_SRC) && bash scripts/check_scan_shift.sh --db ../final.odb --report ../reports/scan_chains.rpt

eco1-signoff: eco1-checks
	@status=0; \
	$(SIGNOFF) run signoff/harlech_pcp_eco1.toml -j $(SIGNOFF_CORES) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=$$?; \
	$(PYTHON) scripts/signoff_excerpt.py $(ECO_SIGNOFF_OUT)/report.json --run $(ECO_SIGNOFF_RUN) \
	    --commit "$$(git rev-parse --short HEAD 2>/dev/null || echo unknown)$$(git diff --quiet HEAD -- 2>/dev/null || echo ' with changes')" \
	    --command "signoff run signoff/harlech_pcp_eco1.toml $(SIGNOFF_ARGS)" --out build/signoff/eco1_excerpt.rst; \
	exit $$status

# The 1.1 tests on the patched copy, on every landing
ci-eco1: eco1-src
	cd $(ECO_SRC) && $(PYTHON) model/check_float.py
	cd $(ECO_SRC) && $(PYTHON) model/gen_cases.py --check
	cd $(ECO_SRC) && bash tests/unit/fabric/run.sh
	cd $(ECO_SRC) && bash tests/unit/surface/run.sh
	cd $(ECO_SRC) && bash scripts/check_saturation.sh
	$(SIGNOFF) run signoff/harlech_pcp_eco1.toml -j $(SIGNOFF_CORES) --out build/signoff/ci-eco1 --only lock,design,bench

# ---------------------------------------------------------------------------
# Release 1.1 views
# ---------------------------------------------------------------------------

# The timing model of each corner with both modes' arcs, on the SPEF that
# the corner's 1.0 rule wrote, and the abstract with antenna figures, made
# from the 1.0 abstract and the routed database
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

release11_views = $(VIEWS_DIR)/harlech_pcp.antenna.lef \
                  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/harlech_pcp.$(corner).func_shift.lib)

# Read-back of the scan arcs and antenna figures
release11_check_inputs = $(release11_views) $(VIEWS_DIR)/harlech_pcp.v $(VIEWS_DIR)/harlech_pcp.shift.sdc \
                         flow/views_check_release11.tcl $(flow_common)
release11_check_run    = CHECK_REPORT=$@.part $(OPENROAD) -no_init -no_splash -exit flow/views_check_release11.tcl

$(FLOW_DIR)/views_check_release11.stamp: $(release11_check_inputs) FORCE
	$(call stamp,$(release11_check_inputs))

$(FLOW_DIR)/reports/views_check_release11.txt: $(FLOW_DIR)/views_check_release11.stamp
	@rm -f $@ $@.part
	$(call run_logged,VIEW=lef $(release11_check_run),views_check_release11.lef)
	$(call run_logged,VIEW=slow $(release11_check_run),views_check_release11.slow)
	$(call run_logged,VIEW=fast $(release11_check_run),views_check_release11.fast)
	@mv $@.part $@
	@echo "views check: scan arcs and antenna figures read back without a fault, report in $@"

.PHONY: views-release11
views-release11: $(release11_views) $(FLOW_DIR)/reports/views_check_release11.txt

# ---------------------------------------------------------------------------
# Release 1.1: functional ECO on the routed 1.0 database
# ---------------------------------------------------------------------------

# The 1.1 RTL, model, bench, cases and documents are the 1.0 files with
# eco/harlech_pcp_1v1.patch applied, in a copy under build/. The ECO stage
# copies the changed cones of the new synthesis into the 1.0 database.
ECO_DIR       = build/eco1
ECO_SRC       = $(ECO_DIR)/src
ECO_PATCH     = eco/harlech_pcp_1v1.patch
ECO_COPY      = rtl model tb tests doc scripts design.json
ECO_BASE_RUN  = build/signoff/eco1_base
ECO_ROUTE_RUN = build/signoff/eco1_route
$(shell mkdir -p $(ECO_DIR)/reports $(ECO_DIR)/logs)
eco_copied    = $(shell find $(ECO_COPY) -type f -not -path '*/__pycache__/*' 2>/dev/null | sort)

# The views of the ECO database are made by a second make with FLOW_DIR set
# to the ECO's folder, where these rules would take the ECO database for
# the 1.0 one and build the ECO again on it
ifndef ECO_VIEWS

$(ECO_DIR)/src.stamp: $(ECO_PATCH) $(eco_copied) FORCE
	$(call stamp,$(ECO_PATCH) $(eco_copied))

$(ECO_DIR)/files.f: $(ECO_DIR)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPY) $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $(ECO_PATCH)
	sed 's|^|$(ECO_SRC)/|' $(ECO_SRC)/rtl/files.f > $@

eco_rtl = $(shell cat $(ECO_DIR)/files.f 2>/dev/null)

$(ECO_DIR)/synth.stamp: $(ECO_DIR)/files.f $(eco_rtl) flow/synth.tcl flow/settings.tcl FORCE
	$(call stamp,$(ECO_DIR)/files.f $(eco_rtl) flow/synth.tcl flow/settings.tcl,BUTTERFLIES=$(BUTTERFLIES))

# The 1.0 synthesis settings on the patched RTL
$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.stamp
	$(call run_logged,FLOW_DIR=$(ECO_DIR) RTL_LIST=$(ECO_DIR)/files.f $(YOSYS) -c flow/synth.tcl,eco1_synth)

$(ECO_DIR)/generic_old.v: $(RTL_LIST) $(rtl_files) eco/generic.tcl flow/settings.tcl
	$(call run_logged,FLOW_DIR=$(ECO_DIR) GENERIC_OUT=$@ $(YOSYS) -c eco/generic.tcl,eco1_generic_old)

$(ECO_DIR)/generic_new.v: $(ECO_DIR)/synth.stamp eco/generic.tcl
	$(call run_logged,FLOW_DIR=$(ECO_DIR) RTL_LIST=$(ECO_DIR)/files.f GENERIC_OUT=$@ $(YOSYS) -c eco/generic.tcl,eco1_generic_new)

$(ECO_DIR)/base_netlist.txt: $(FLOW_DIR)/final.odb eco/dump_netlist.tcl
	@mkdir -p $(ECO_DIR)/logs
	$(call run_logged,ECO_DUMP_DB=$< ECO_DUMP_OUT=$@ $(OPENROAD) -no_init -no_splash -exit eco/dump_base.tcl,eco1_dump)

$(ECO_DIR)/eco_edits.tcl: $(ECO_DIR)/base_netlist.txt $(ECO_DIR)/generic_old.v $(ECO_DIR)/generic_new.v $(ECO_DIR)/synth.v eco/netlist_eco.py
	$(PYTHON) eco/netlist_eco.py --base $(ECO_DIR)/base_netlist.txt --generic-old $(ECO_DIR)/generic_old.v \
	    --generic-new $(ECO_DIR)/generic_new.v --synth $(ECO_DIR)/synth.v \
	    --edits $@ --report $(ECO_DIR)/reports/eco1_plan.txt

# The sign-off's extraction of the routed 1.0 block, on which the ECO times
# every net that it leaves as it was
$(ECO_BASE_RUN)/parasitics/slow_1p08V_125C.spef: $(FLOW_DIR)/final.odb
	$(SIGNOFF) run signoff/harlech_pcp.toml -j $(SIGNOFF_CORES) --out $(ECO_BASE_RUN) --only parasitics

eco1_inputs = $(FLOW_DIR)/final.odb $(ECO_DIR)/eco_edits.tcl $(ECO_BASE_RUN)/parasitics/slow_1p08V_125C.spef \
              eco/eco1.tcl eco/eco_common.tcl flow/routing.tcl $(flow_common)

$(ECO_DIR)/eco1.stamp: $(eco1_inputs) FORCE
	$(call stamp,$(eco1_inputs))

$(ECO_DIR)/eco1_route.odb: $(ECO_DIR)/eco1.stamp
	$(call run_logged,FLOW_DIR=$(ECO_DIR) ECO_BASE=$(FLOW_DIR)/final.odb ECO_EDITS=$(ECO_DIR)/eco_edits.tcl \
	    ECO_SPEF=$(ECO_BASE_RUN)/parasitics ECO_BASE_CHAINS=$(FLOW_DIR)/reports/scan_chains.rpt \
	    $(OPENROAD) -no_init -no_splash -exit eco/eco1.tcl,eco1)

# The sign-off's extraction of the ECO database, on which the ECO's timing
# is judged and, where short, repaired once more
$(ECO_ROUTE_RUN)/parasitics/slow_1p08V_125C.spef: $(ECO_DIR)/eco1_route.odb
	$(SIGNOFF) run signoff/harlech_pcp_eco1.toml -j $(SIGNOFF_CORES) --out $(ECO_ROUTE_RUN) --only parasitics \
	    -D database=$(ECO_DIR)/eco1_route.odb

eco1_final_inputs = $(ECO_DIR)/eco1_route.odb $(ECO_ROUTE_RUN)/parasitics/slow_1p08V_125C.spef eco/eco1_final.tcl \
                    eco/eco_common.tcl flow/routing.tcl $(flow_common)

$(ECO_DIR)/eco1_final.stamp: $(eco1_final_inputs) FORCE
	$(call stamp,$(eco1_final_inputs))

$(ECO_DIR)/final.odb: $(ECO_DIR)/eco1_final.stamp
	$(call run_logged,FLOW_DIR=$(ECO_DIR) ECO_BASE_DUMP=$(ECO_DIR)/base_netlist.txt ECO_SPEF=$(ECO_ROUTE_RUN)/parasitics \
	    $(OPENROAD) -no_init -no_splash -exit eco/eco1_final.tcl,eco1_final)

endif

.PHONY: eco1 eco1-src eco1-views
eco1-src: $(ECO_DIR)/files.f

eco1: $(ECO_DIR)/final.odb
	$(MAKE) eco1-views
	$(MAKE) $(ECO_DIR)/reports/eco1_cells.png

# The layout picture with the ECO's added cells marked
$(ECO_DIR)/reports/eco1_cells.png: $(ECO_DIR)/final.gds $(ECO_DIR)/final.def $(ECO_DIR)/reports/eco1.txt eco/eco_image.py
	$(KLAYOUT) -zz -r eco/eco_image.py -rd input_file=$(ECO_DIR)/final.gds -rd def_file=$(ECO_DIR)/final.def \
	    -rd cells_file=$(ECO_DIR)/reports/eco1.txt -rd image_file=$@

# GDS, views, supply sources and timing reports of the ECO database, by the
# 1.0 rules
eco1-views:
	$(MAKE) FLOW_DIR=$(ECO_DIR) ECO_VIEWS=1 gds views views-release11 sources \
	    $(ECO_DIR)/reports/layout.png $(foreach mode,$(MODES),$(ECO_DIR)/reports/final.$(mode).timing.rpt)
