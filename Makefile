# ---------------------------------------------------------------------------
# Makefile  Build targets of sch_plane
# ---------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c

export FLOW_HOME ?= /opt/orfs/flow
BID_ENGINES  ?= 16
THREADS      := 8

# A quick placement (CI) is never reused by a timing-driven one: the mode
# is part of every layout stage's stamp.
PLACE_MODE   ?= timing
export PLACE_MODE

BUILD        := build/sch_plane
ORFS_WORK    := $(abspath build/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/sch_plane/be$(BID_ENGINES)
LOGS         := $(BUILD)/logs
STAMPS       := $(BUILD)/stamps
SCRIPTS      := flow/scripts

# OpenROAD runs with jemalloc (Debian's libjemalloc2) in place of glibc's
# malloc. Run 13's router took pin access in 7.0 minutes against run 12's
# 12.6, and peaked at 43.0 GB in its first iteration against 45.5; global
# placement gave a database equal to run 12's byte for byte, in 77 minutes
# at 3 threads against 103 at 8 (runs/route.rst, section 23). Two glibc
# arenas had cut the router's memory but slowed its pin access more than
# tenfold (runs/post_route.rst).
JEMALLOC     := /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ifeq ($(wildcard $(JEMALLOC)),)
$(error missing $(JEMALLOC): install Debian's libjemalloc2)
endif
OPENROAD     := LD_PRELOAD=$(JEMALLOC) openroad -no_init -no_splash -exit -threads $(THREADS)
# The scan stitch stage crashed once under jemalloc in CI (signal 11 in
# Tcl's TclFreeObj, after the chains and before the scan-enable tree) and
# passed when run again; under glibc it never crashed in runs 8 to 13. It
# takes under a minute, so it runs with glibc until the cause is found.
OPENROAD_GLIBC := openroad -no_init -no_splash -exit -threads $(THREADS)

# The platform overwrites DONT_USE_CELLS, so it is given on make's command
# line. DFFHQx4 has no scan twin.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS         := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
                FLOW_VARIANT=be$(BID_ENGINES) BID_ENGINES=$(BID_ENGINES) \
                NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"

# ===========================================================================
# Content stamps
# ===========================================================================

# A stage reruns when the hash of its inputs changes, whatever the dates.
# Its stamp holds that hash and the stamp of the stage before, and is
# rewritten only when the text differs. Of flow/settings.tcl, only the set
# commands of the sections that the stage reads count.
SETTINGS_SECTION = awk -v want='$(subst _, ,$(1))' 'prev ~ /^\# =+$$/ && /^\# / {title = substr($$0, 3)} {prev = $$0} title == want && /^set /' flow/settings.tcl

define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); $(3) true; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

STAGE_COMMON := $(SCRIPTS)/load.tcl flow/sdc/sch_plane_func.sdc

.PHONY: FORCE
FORCE:

# ===========================================================================
# Synthesis
# ===========================================================================

.PHONY: synth
synth: $(BUILD)/synth.v

$(STAMPS)/synth: FORCE
	$(call stamp,$@,$(sort $(wildcard rtl/*.sv)) flow/config.mk flow/sdc/sch_plane_func.sdc,echo 'BID_ENGINES=$(BID_ENGINES) $(DONT_USE)';)

$(BUILD)/synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS)
	$(ORFS) clean_synth > /dev/null
	$(ORFS) synth 2>&1 | tee $(LOGS)/synth.log > /dev/null
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/sch_plane/be$(BID_ENGINES)/synth_stat.txt $(BUILD)/synth_stat.txt
	@grep -m1 "cells$$" $(BUILD)/synth_stat.txt || true

# Cells by unit. Flat synthesis leaves the logic cells unnamed, so a
# hierarchical synthesis of the same RTL and settings is counted instead.
# It keeps every module, so it lacks the optimisation across unit borders.
UNITS_RESULTS := $(ORFS_WORK)/results/asap7/sch_plane/units

.PHONY: synth_units
synth_units:
	@mkdir -p $(LOGS)
	$(ORFS) FLOW_VARIANT=units SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 clean_synth > /dev/null
	$(ORFS) FLOW_VARIANT=units SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 synth \
	    > $(LOGS)/synth_units.log 2>&1 || { tail -5 $(LOGS)/synth_units.log; exit 1; }
	UNITS_NETLIST=$(UNITS_RESULTS)/1_2_yosys.v UNITS_REPORT=$(BUILD)/synth_units.txt \
	    yosys -q -c $(SCRIPTS)/unit_cells.tcl > $(LOGS)/unit_cells.log 2>&1 \
	    || { tail -5 $(LOGS)/unit_cells.log; exit 1; }
	@cat $(BUILD)/synth_units.txt

# ===========================================================================
# Layout stages
# ===========================================================================

# stage name, script, stage before, settings sections read, database
# before, further inputs
define layout_stage
$(STAMPS)/$(1): $(STAMPS)/$(3) FORCE
	$$(call stamp,$$@,$(SCRIPTS)/$(2) $(STAGE_COMMON) $(6) $(STAMPS)/$(3),echo 'place_mode=$$(PLACE_MODE)'; $(foreach section,Run $(4),$$(call SETTINGS_SECTION,$(section));))

$(BUILD)/$(1).odb: $(STAMPS)/$(1) | $(BUILD)/$(5)
	@mkdir -p $(LOGS)
	$(if $(filter scan_stitch,$(1)),$(OPENROAD_GLIBC),$(OPENROAD)) $(SCRIPTS)/$(2) > $(LOGS)/$(1).log 2>&1 || { tail -5 $(LOGS)/$(1).log; exit 1; }

.PHONY: $(1)
$(1): $(BUILD)/$(1).odb
endef

$(eval $(call layout_stage,floorplan,floorplan.tcl,synth,Floorplan Pins,synth.v))
$(eval $(call layout_stage,pdn,pdn.tcl,floorplan,Power_grid,floorplan.odb,$(SCRIPTS)/m8_mesh.tcl))
$(eval $(call layout_stage,tapcell,tapcell.tcl,pdn,Tap_cells,pdn.odb))
$(eval $(call layout_stage,scan_swap,scan_swap.tcl,tapcell,Scan,tapcell.odb))
$(eval $(call layout_stage,global_place,global_place.tcl,scan_swap,Placement Routing_capacity,scan_swap.odb))
$(eval $(call layout_stage,scan_stitch,scan_stitch.tcl,global_place,Scan Scan_stitch,global_place.odb))
$(eval $(call layout_stage,detail_place,detail_place.tcl,scan_stitch,Placement,scan_stitch.odb))

.PHONY: place
place: detail_place

# From the tree on, the stages time SS and FF together, and the shift repair
# reads the shift SDC.
TREE_COMMON := $(SCRIPTS)/corners.tcl flow/sdc/sch_plane_shift.sdc

$(eval $(call layout_stage,clock_tree,clock_tree.tcl,detail_place,Clock_tree Wire_parasitics Repair Scan,detail_place.odb,$(TREE_COMMON)))
$(eval $(call layout_stage,shift_repair,shift_repair.tcl,clock_tree,Wire_parasitics Repair Legalization,clock_tree.odb,$(TREE_COMMON)))
$(eval $(call layout_stage,global_route,global_route.tcl,shift_repair,Wire_parasitics Repair Routing Routing_capacity Legalization,shift_repair.odb,$(TREE_COMMON) $(SCRIPTS)/clock_nets.tcl))
$(eval $(call layout_stage,detail_route,detail_route.tcl,global_route,Routing Detailed_routing,global_route.odb,$(TREE_COMMON)))

# Timing and transition violations are fixed in post_route, which repairs
# on parasitics extracted from the routed wires and reroutes the nets that
# it changed. The ECO stage runs the same repair on its result, for the
# violations that the rerouting leaves, and reroutes those nets with the
# nets that the post-route router's markers name; it skips the router when
# the repair changes nothing and no marker is left. In both, the repair runs in a session of its own
# under glibc's malloc (repair_routed.tcl), and the router under jemalloc.
# The repair and the reports after rerouting time the func and shift modes
# together (modes.tcl).
ROUTED_REPAIR := $(TREE_COMMON) $(SCRIPTS)/repair_routed.tcl $(SCRIPTS)/modes.tcl $(SCRIPTS)/resolve_sdc.tcl $(SCRIPTS)/routed_timing.tcl $(SCRIPTS)/routed_reports.tcl $(SCRIPTS)/extract_routed.tcl $(SCRIPTS)/names.tcl $(SCRIPTS)/slew_repair.tcl
$(eval $(call layout_stage,post_route,post_route.tcl,detail_route,Repair Routing Routing_capacity Post_route Legalization,detail_route.odb,$(ROUTED_REPAIR)))
$(eval $(call layout_stage,eco,eco.tcl,post_route,Repair Routing Routing_capacity Post_route Eco Legalization,post_route.odb,$(ROUTED_REPAIR)))

.PHONY: route
route: detail_route

# ===========================================================================
# Final views
# ===========================================================================

FINAL        := $(BUILD)/final
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
VT_TAGS      := L R SL

$(STAMPS)/finish: $(STAMPS)/eco FORCE
	$(call stamp,$@,$(SCRIPTS)/finish.tcl $(SCRIPTS)/m8_mesh.tcl $(SCRIPTS)/names.tcl $(STAGE_COMMON) $(TREE_COMMON) $(STAMPS)/eco,$(foreach section,Run Finish,$(call SETTINGS_SECTION,$(section));))

$(FINAL)/6_final.odb: $(STAMPS)/finish | $(BUILD)/eco.odb
	@mkdir -p $(LOGS) $(FINAL)
	$(OPENROAD) $(SCRIPTS)/finish.tcl > $(LOGS)/finish.log 2>&1 || { tail -5 $(LOGS)/finish.log; exit 1; }
	@grep "^slack final" $(LOGS)/finish.log

# The GDS is streamed by the flow's own merge script from the final DEF,
# with a technology file whose LEF paths count from the DEF's folder.
$(FINAL)/6_final.gds: $(FINAL)/6_final.odb
	cp $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(FINAL)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(FINAL)/klayout.lyt \
	    --lef-files $(FINAL)/klayout_tech.lef $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	        $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	    --reference-dir $(FINAL)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=sch_plane \
	    -rd in_def=$(FINAL)/6_final.def \
	    -rd in_files="$(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	    -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FINAL)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/stream.log 2>&1 || { tail -5 $(LOGS)/stream.log; exit 1; }
	@if grep -q "ERROR" $(LOGS)/stream.log; then grep "ERROR" $(LOGS)/stream.log; exit 1; fi

.PHONY: finish gds
finish: $(FINAL)/6_final.odb
gds: $(FINAL)/6_final.gds

# Abstract and timing models of the block, a session for each corner
$(FINAL)/sch_plane_%.lib: $(FINAL)/6_final.odb $(SCRIPTS)/write_views.tcl
	VIEW_CORNER=$* $(OPENROAD) $(SCRIPTS)/write_views.tcl > $(LOGS)/views_$*.log 2>&1 \
	    || { tail -5 $(LOGS)/views_$*.log; exit 1; }

$(FINAL)/sch_plane.lef: $(FINAL)/sch_plane_ss.lib

.PHONY: views
views: $(FINAL)/6_final.gds $(FINAL)/sch_plane.lef $(FINAL)/sch_plane_ss.lib $(FINAL)/sch_plane_ff.lib

# ===========================================================================
# Gate-level checks
# ===========================================================================

# The checks read a netlist and the chain list in tree order that
# clock_tree writes (scan_stitch writes the first order). Each script
# exits 0 on a pass, 1 on a failure and 2 when it cannot run. finish writes
# the final netlist; gate_netlist writes one from any other database.
GATE_DATABASE := $(FINAL)/6_final.odb
NETLIST       := $(FINAL)/6_final.v
CHAINS        := $(BUILD)/scan_chains_tree.txt
OUT           := $(BUILD)/gate
RESET_WAIVERS := tests/cases/reset_waivers.txt
GATE_TESTS    := python3 -B tests/gate

$(FINAL)/6_final.v: $(FINAL)/6_final.odb

.PHONY: gate_netlist
gate_netlist:
	@mkdir -p $(OUT)
	NETLIST_DATABASE=$(GATE_DATABASE) NETLIST_FILE=$(NETLIST) openroad -no_init -no_splash -exit -threads 4 \
	    $(SCRIPTS)/write_netlist.tcl > $(OUT)/write_netlist.log 2>&1 || { tail -3 $(OUT)/write_netlist.log; exit 1; }

.PHONY: scan_shift
scan_shift: $(NETLIST)
	@mkdir -p $(OUT)
	$(GATE_TESTS)/scan_shift.py --netlist $(NETLIST) --chains $(CHAINS) --out $(OUT)/scan_shift \
	    | tee $(OUT)/scan_shift.log

.PHONY: reset_check
reset_check: $(NETLIST)
	@mkdir -p $(OUT)
	$(GATE_TESTS)/reset_check.py --netlist $(NETLIST) --out $(OUT)/reset_check \
	    $(if $(RESET_WAIVERS),--waivers $(RESET_WAIVERS)) | tee $(OUT)/reset_check.log

.PHONY: gate_checks
gate_checks: scan_shift reset_check

# The scan check must fail on a copy whose chain 5 skips a flop, naming
# that chain, and stop on a chain list with a line it cannot read.
.PHONY: scan_shift_broken
scan_shift_broken: $(NETLIST)
	@mkdir -p $(OUT)/broken
	$(GATE_TESTS)/break_netlist.py --netlist $(NETLIST) --out $(OUT)/broken/scan_chain5.v \
	    scan --chains $(CHAINS) --chain 5
	$(GATE_TESTS)/scan_shift.py --netlist $(OUT)/broken/scan_chain5.v --chains $(CHAINS) \
	    --out $(OUT)/scan_shift_broken > $(OUT)/scan_shift_broken.log; test $$? -eq 1
	grep "^scan_shift: FAIL on chains 5$$" $(OUT)/scan_shift_broken.log
	sed '3s/ flop / flip-flop /' $(CHAINS) > $(OUT)/broken/scan_chains.txt
	$(GATE_TESTS)/scan_shift.py --netlist $(NETLIST) --chains $(OUT)/broken/scan_chains.txt \
	    --out $(OUT)/scan_shift_unread > $(OUT)/scan_shift_unread.log; test $$? -eq 2
	grep "^scan_shift: cannot run: .* line 3 not understood" $(OUT)/scan_shift_unread.log
	@echo "scan_shift failed on both broken inputs, as it must"

# The reset check must fail on a copy whose egr_valid[3] register keeps its
# power-up value, naming that bit, and stop when its run times out.
.PHONY: reset_check_broken
reset_check_broken: $(NETLIST)
	@mkdir -p $(OUT)/broken
	$(GATE_TESTS)/break_netlist.py --netlist $(NETLIST) --out $(OUT)/broken/reset_egr_valid3.v \
	    reset --port 'egr_valid[3]'
	$(GATE_TESTS)/reset_check.py --netlist $(OUT)/broken/reset_egr_valid3.v \
	    --out $(OUT)/reset_check_broken $(if $(RESET_WAIVERS),--waivers $(RESET_WAIVERS)) \
	    > $(OUT)/reset_check_broken.log; test $$? -eq 1
	grep "^reset_check: output egr_valid 16 FAIL X or Z on bits 8," $(OUT)/reset_check_broken.log
	$(GATE_TESTS)/reset_check.py --netlist $(NETLIST) --out $(OUT)/reset_check_timeout --timeout 5 \
	    > $(OUT)/reset_check_timeout.log; test $$? -eq 2
	grep "^reset_check: cannot run: .* timed out" $(OUT)/reset_check_timeout.log
	@echo "reset_check failed on both broken inputs, as it must"

# ===========================================================================
# Reports and checks
# ===========================================================================

.PHONY: place_report
place_report: $(BUILD)/detail_place.odb
	@mkdir -p $(LOGS)
	$(OPENROAD) $(SCRIPTS)/report_place.tcl > $(LOGS)/place_report.log 2>&1 || { tail -5 $(LOGS)/place_report.log; exit 1; }
	@grep -E "^(tns|wns|worst slack|cells|flavours|utilization|failing|path )" $(LOGS)/place_report.log

.PHONY: layout_image
layout_image: $(BUILD)/detail_place.odb
	@mkdir -p $(LOGS)
	$(OPENROAD) $(SCRIPTS)/layout_image.tcl > $(LOGS)/layout_image.log 2>&1 || { tail -5 $(LOGS)/layout_image.log; exit 1; }
	klayout -b -r $(SCRIPTS)/layout_image.py -rd boxes_file=$(BUILD)/place_boxes.txt -rd png_file=$(BUILD)/place.png

# The routed block from its GDS: routing layers and supply straps
.PHONY: gds_image
gds_image: $(FINAL)/6_final.gds
	klayout -b -r $(SCRIPTS)/gds_image.py -rd gds_file=$< -rd png_file=$(BUILD)/route.png

.PHONY: check_floorplan
check_floorplan: $(BUILD)/detail_place.odb
	@mkdir -p $(LOGS)
	$(OPENROAD) $(SCRIPTS)/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 \
	    || { grep "^check" $(LOGS)/check_floorplan.log; exit 1; }
	@grep "^check" $(LOGS)/check_floorplan.log

# The check must fail on a settings file whose keep-out is wrong, with the
# keep-out named, and stop on a design file that is missing.
.PHONY: check_floorplan_broken
check_floorplan_broken: $(BUILD)/detail_place.odb
	@mkdir -p $(BUILD)/broken $(LOGS)
	sed 's/^set keepout_side .*/set keepout_side 30.0/' flow/settings.tcl > $(BUILD)/broken/settings.tcl
	CHECK_SETTINGS=$(BUILD)/broken/settings.tcl $(OPENROAD) $(SCRIPTS)/check_floorplan.tcl \
	    > $(LOGS)/check_floorplan_broken.log 2>&1; test $$? -eq 1
	grep "^check keepout.*FAIL" $(LOGS)/check_floorplan_broken.log
	CHECK_DESIGN=$(BUILD)/broken/missing.odb $(OPENROAD) $(SCRIPTS)/check_floorplan.tcl \
	    > $(LOGS)/check_floorplan_missing.log 2>&1; test $$? -eq 2
	grep "^check_floorplan: cannot read" $(LOGS)/check_floorplan_missing.log
	@echo "check_floorplan failed on both broken inputs, as it must"

# The guides of the clock nets above the leaves lie on M6 and M7 outside
# their pin cells. global_route stops on the same check; this target reads
# the saved database.
CLOCK_GUIDES := $(OPENROAD) $(SCRIPTS)/check_clock_guides.tcl

.PHONY: check_clock_guides
check_clock_guides: $(BUILD)/global_route.odb
	@mkdir -p $(LOGS)
	$(CLOCK_GUIDES) > $(LOGS)/check_clock_guides.log 2>&1 \
	    || { grep "^check" $(LOGS)/check_clock_guides.log; exit 1; }
	@grep "^check" $(LOGS)/check_clock_guides.log

# The check must fail on clock wires allowed on M7 alone, naming nets, and
# stop on an SDC without clocks, where it finds no clock net, and on a
# missing database.
.PHONY: check_clock_guides_broken
check_clock_guides_broken: $(BUILD)/global_route.odb
	@mkdir -p $(BUILD)/broken $(LOGS)
	CHECK_CLOCK_LAYERS=M7 $(CLOCK_GUIDES) > $(LOGS)/check_clock_guides_broken.log 2>&1; test $$? -eq 1
	grep "^check clock_guides .*FAIL .* [1-9][0-9]* nets with guides outside them {{" $(LOGS)/check_clock_guides_broken.log
	printf 'set unused 0\n' > $(BUILD)/broken/no_clocks.sdc
	CHECK_SDC=$(BUILD)/broken/no_clocks.sdc $(CLOCK_GUIDES) > $(LOGS)/check_clock_guides_no_clocks.log 2>&1; test $$? -eq 2
	grep "^check_clock_guides: no clock net above the leaves" $(LOGS)/check_clock_guides_no_clocks.log
	CHECK_DESIGN=$(BUILD)/broken/missing.odb $(CLOCK_GUIDES) > $(LOGS)/check_clock_guides_missing.log 2>&1; test $$? -eq 2
	grep "^check_clock_guides: cannot read" $(LOGS)/check_clock_guides_missing.log
	@echo "check_clock_guides failed on every broken input, as it must"

# ===========================================================================
# Final checks
# ===========================================================================

# The targets that sign-off does not measure, on the routed database: the
# SLVT share, the grade that the timer holds for each SDC and corner role,
# the derates on timed arcs, the slew limits at SS and FF on extracted
# parasitics, and the layers of the clock nets above the leaves. The grade
# reads the SDCs in a session of its own.
REPORTS      := $(BUILD)/reports
FINAL_INPUTS := CHECK_DESIGN=$(FINAL)/6_final.odb CHECK_REPORTS=$(REPORTS)
CHECK_FINAL  := $(OPENROAD) $(SCRIPTS)/check_final.tcl

# session, variables
define final_check
.PHONY: check_final_$(1)
check_final_$(1): $(FINAL)/6_final.odb
	@mkdir -p $(LOGS) $(REPORTS)
	$(FINAL_INPUTS) $(2) $(CHECK_FINAL) > $(LOGS)/check_final_$(1).log 2>&1 \
	    || { grep "^check" $(LOGS)/check_final_$(1).log; exit 1; }
	@grep "^check" $(LOGS)/check_final_$(1).log
endef

$(eval $(call final_check,grade,CHECK_ONLY="cells grade"))
$(eval $(call final_check,ss,CHECK_CORNER=ss CHECK_ONLY="slew layers arcs"))
$(eval $(call final_check,ff,CHECK_CORNER=ff CHECK_ONLY="slew arcs"))

.PHONY: check_floorplan_final
check_floorplan_final: $(FINAL)/6_final.odb
	@mkdir -p $(LOGS)
	CHECK_DESIGN=$(FINAL)/6_final.odb $(OPENROAD) $(SCRIPTS)/check_floorplan.tcl \
	    > $(LOGS)/check_floorplan_final.log 2>&1 || { grep "^check" $(LOGS)/check_floorplan_final.log; exit 1; }
	@grep "^check" $(LOGS)/check_floorplan_final.log

.PHONY: check_final
check_final: check_final_grade check_final_ss check_final_ff check_floorplan_final

# Each check must fail on a bad input, with its own line: an SLVT limit of
# 1%, an SDC copy whose slow data-cell derate is 1.10, slew limits of 10 ps
# and clock wires allowed on M7 alone. A missing database stops it.
.PHONY: check_final_broken
check_final_broken: $(FINAL)/6_final.odb
	@mkdir -p $(BUILD)/broken $(LOGS)
	sed -E 's/^(set sdc_grade\(slow\) +\{)1\.11/\11.10/' flow/sdc/sch_plane_func.sdc > $(BUILD)/broken/sch_plane_func.sdc
	! cmp -s flow/sdc/sch_plane_func.sdc $(BUILD)/broken/sch_plane_func.sdc
	$(FINAL_INPUTS) CHECK_REPORTS=$(BUILD)/broken CHECK_ONLY="cells grade" CHECK_SLVT_LIMIT=1 \
	    CHECK_GRADE_SDC=$(BUILD)/broken/sch_plane_func.sdc $(CHECK_FINAL) > $(LOGS)/check_final_broken_grade.log 2>&1; test $$? -eq 1
	grep "^check slvt_share .*FAIL" $(LOGS)/check_final_broken_grade.log
	grep "^check grade_func_slow .*FAIL.*cell_delay late data rise 1.10, not 1.11" $(LOGS)/check_final_broken_grade.log
	$(FINAL_INPUTS) CHECK_REPORTS=$(BUILD)/broken CHECK_ONLY="slew layers arcs" \
	    CHECK_SDC=$(BUILD)/broken/sch_plane_func.sdc CHECK_DATA_SLEW_LIMIT=10 CHECK_CLOCK_SLEW_LIMIT=10 \
	    CHECK_CLOCK_LAYERS=M7 $(CHECK_FINAL) > $(LOGS)/check_final_broken_ss.log 2>&1; test $$? -eq 1
	grep "^check slew_data_ss .*FAIL" $(LOGS)/check_final_broken_ss.log
	grep "^check slew_clock_ss .*FAIL" $(LOGS)/check_final_broken_ss.log
	grep "^check clock_layers .*FAIL" $(LOGS)/check_final_broken_ss.log
	grep "^check grade_arcs_slow .*FAIL.*data late arcs off 1.11" $(LOGS)/check_final_broken_ss.log
	$(FINAL_INPUTS) CHECK_DESIGN=$(BUILD)/broken/missing.odb $(CHECK_FINAL) > $(LOGS)/check_final_missing.log 2>&1; test $$? -eq 2
	grep "^check_final: cannot read" $(LOGS)/check_final_missing.log
	@echo "check_final failed on every broken input, as it must"

# The routed keep-out must fail once it is drawn larger than the one that
# the layout keeps clear.
.PHONY: check_floorplan_final_broken
check_floorplan_final_broken: $(FINAL)/6_final.odb
	@mkdir -p $(BUILD)/broken $(LOGS)
	sed 's/^set keepout_side .*/set keepout_side 100.0/' flow/settings.tcl > $(BUILD)/broken/settings_final.tcl
	CHECK_SETTINGS=$(BUILD)/broken/settings_final.tcl CHECK_DESIGN=$(FINAL)/6_final.odb \
	    $(OPENROAD) $(SCRIPTS)/check_floorplan.tcl > $(LOGS)/check_floorplan_final_broken.log 2>&1; test $$? -eq 1
	grep "^check keepout_signal .*FAIL" $(LOGS)/check_floorplan_final_broken.log
	@echo "check_floorplan failed on the larger keep-out, as it must"

# The outline follows from the scan netlist's area at the utilization
# target. The check fails on a settings file whose width was changed.
.PHONY: check_outline check_outline_broken
check_outline: $(BUILD)/scan_swap.odb
	@mkdir -p $(LOGS)
	$(OPENROAD) $(SCRIPTS)/derive_outline.tcl > $(LOGS)/check_outline.log 2>&1 \
	    || { grep "^outline" $(LOGS)/check_outline.log; exit 1; }
	@grep "^outline" $(LOGS)/check_outline.log

check_outline_broken: $(BUILD)/scan_swap.odb
	@mkdir -p $(BUILD)/broken $(LOGS)
	sed 's/^set die_width .*/set die_width 400.0/' flow/settings.tcl > $(BUILD)/broken/outline_settings.tcl
	OUTLINE_SETTINGS=$(BUILD)/broken/outline_settings.tcl $(OPENROAD) $(SCRIPTS)/derive_outline.tcl \
	    > $(LOGS)/check_outline_broken.log 2>&1; test $$? -eq 1
	grep "^outline FAIL" $(LOGS)/check_outline_broken.log
	@echo "derive_outline failed on the broken settings, as it must"

# Wire estimate against extraction, per layer and per net
.PHONY: correlate
correlate: $(FINAL)/6_final.odb
	@mkdir -p $(BUILD)/reports
	openroad -python -no_splash -exit $(SCRIPTS)/correlate_rc.py $(FINAL)/6_final.odb $(FINAL)/6_final.spef \
	    $(BUILD)/reports/correlation_layers.txt 7 > $(LOGS)/correlate_rc.log 2>&1 \
	    || { tail -5 $(LOGS)/correlate_rc.log; exit 1; }
	CORRELATE_DATABASE=$(BUILD)/global_route.odb CORRELATE_SPEF=$(FINAL)/6_final.spef \
	    CORRELATE_REPORT=$(BUILD)/reports/correlation_nets.txt \
	    $(OPENROAD) $(SCRIPTS)/correlate_estimate.tcl > $(LOGS)/correlate_estimate.log 2>&1 \
	    || { tail -5 $(LOGS)/correlate_estimate.log; exit 1; }
	@cat $(BUILD)/reports/correlation_layers.txt

# Worst routed setup paths at SS, stage by stage, on extraction and on the
# estimate of global routing. post_route writes the routed SPEF.
COMPARE := COMPARE_PATHS=$(BUILD)/reports/compare_paths.tcl $(OPENROAD) $(SCRIPTS)/compare_paths.tcl

.PHONY: compare_paths
compare_paths:
	@mkdir -p $(BUILD)/reports $(LOGS)
	@test -f $(BUILD)/detail_route.spef || { echo "compare_paths: cannot run: no routed SPEF"; exit 2; }
	COMPARE_STEP=extracted COMPARE_DATABASE=$(BUILD)/detail_route.odb COMPARE_SPEF=$(BUILD)/detail_route.spef \
	    COMPARE_REPORT=$(BUILD)/reports/paths_extracted.txt $(COMPARE) > $(LOGS)/compare_extracted.log 2>&1 \
	    || { tail -5 $(LOGS)/compare_extracted.log; exit 1; }
	COMPARE_STEP=estimated COMPARE_DATABASE=$(BUILD)/global_route.odb \
	    COMPARE_REPORT=$(BUILD)/reports/paths_estimated.txt $(COMPARE) > $(LOGS)/compare_estimated.log 2>&1 \
	    || { tail -5 $(LOGS)/compare_estimated.log; exit 1; }
	@grep -h "^slack" $(LOGS)/compare_extracted.log $(LOGS)/compare_estimated.log

# ===========================================================================
# Hand-off
# ===========================================================================

# The reports and views of the hand-off read the final database as it
# stands. finish builds it when it is missing, but it is never rebuilt for
# them once it exists, because its stamp counts every stage before it.
FINAL_READY     := $(if $(wildcard $(FINAL)/6_final.odb),,$(FINAL)/6_final.odb)
HANDOFF         := $(BUILD)/handoff
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_SDCS    := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sdc/sch_plane_$(mode)_$(corner).sdc))
STA             := sta -no_init -no_splash -exit -threads $(THREADS)

# Clock nets above the leaves with their level, wire on M6 and M7, pin
# access and strays (reports/clock_layers.rpt)
.PHONY: clock_layer_report
clock_layer_report: $(FINAL_READY)
	@mkdir -p $(LOGS) $(REPORTS)
	$(FINAL_INPUTS) CHECK_CORNER=ss CHECK_ONLY=layers $(CHECK_FINAL) > $(LOGS)/clock_layer_report.log 2>&1 \
	    || { grep "^check" $(LOGS)/clock_layer_report.log; exit 1; }
	@grep "^check" $(LOGS)/clock_layer_report.log

# Worst data and clock nets at SS and FF on the finish stage's extraction
# (reports/transitions_ss.rpt and transitions_ff.rpt). Both corners run
# even when the first fails.
.PHONY: transition_report
transition_report: $(FINAL_READY)
	@mkdir -p $(LOGS) $(REPORTS)
	status=0; for corner in ss ff; do \
	    $(FINAL_INPUTS) CHECK_CORNER=$$corner CHECK_ONLY=slew CHECK_PARASITICS=$(FINAL)/6_final.spef $(CHECK_FINAL) \
	        > $(LOGS)/transition_report_$$corner.log 2>&1 || status=1; \
	    grep "^check" $(LOGS)/transition_report_$$corner.log; \
	done; exit $$status

# With every wire below M6 taken as pin access, only M7 wire can fail a
# net once M6 alone is allowed, and the report must say so. A clock layer
# that the technology lacks stops the check.
.PHONY: clock_layer_report_broken
clock_layer_report_broken: $(FINAL_READY)
	@mkdir -p $(BUILD)/broken $(LOGS)
	$(FINAL_INPUTS) CHECK_REPORTS=$(BUILD)/broken CHECK_CORNER=ss CHECK_ONLY=layers CHECK_CLOCK_LAYERS=M6 \
	    CHECK_PIN_ACCESS_REACH=1000 $(CHECK_FINAL) > $(LOGS)/clock_layer_report_broken.log 2>&1; test $$? -eq 1
	grep "^check clock_layers .*FAIL" $(LOGS)/clock_layer_report_broken.log
	grep "^verdict FAIL" $(BUILD)/broken/clock_layers.rpt
	$(FINAL_INPUTS) CHECK_REPORTS=$(BUILD)/broken CHECK_CORNER=ss CHECK_ONLY=layers CHECK_CLOCK_LAYERS="M6 M10" \
	    $(CHECK_FINAL) > $(LOGS)/clock_layer_report_missing.log 2>&1; test $$? -eq 2
	grep "^check_final: the technology has no layer M10" $(LOGS)/clock_layer_report_missing.log
	@echo "clock_layer_report failed on both broken inputs, as it must"

# At limits of 1,000 ps for data and 10 ps for clocks the data class must
# pass and the clock class fail, each with its verdict in the report. A
# parasitics file that is missing stops the check.
.PHONY: transition_report_broken
transition_report_broken: $(FINAL_READY)
	@mkdir -p $(BUILD)/broken $(LOGS)
	$(FINAL_INPUTS) CHECK_REPORTS=$(BUILD)/broken CHECK_CORNER=ss CHECK_ONLY=slew CHECK_PARASITICS=$(FINAL)/6_final.spef \
	    CHECK_DATA_SLEW_LIMIT=1000 CHECK_CLOCK_SLEW_LIMIT=10 $(CHECK_FINAL) > $(LOGS)/transition_report_broken.log 2>&1; test $$? -eq 1
	grep "^check slew_data_ss .*PASS" $(LOGS)/transition_report_broken.log
	grep "^check slew_clock_ss .*FAIL" $(LOGS)/transition_report_broken.log
	grep "^verdict data  PASS" $(BUILD)/broken/transitions_ss.rpt
	grep "^verdict clock FAIL" $(BUILD)/broken/transitions_ss.rpt
	$(FINAL_INPUTS) CHECK_REPORTS=$(BUILD)/broken CHECK_CORNER=ss CHECK_ONLY=slew CHECK_PARASITICS=$(BUILD)/broken/missing.spef \
	    $(CHECK_FINAL) > $(LOGS)/transition_report_missing.log 2>&1; test $$? -eq 2
	grep "^check_final: cannot read .*missing.spef" $(LOGS)/transition_report_missing.log
	@echo "transition_report failed on both broken inputs, as it must"

# Setup and hold of each mode at SS, TT and FF with the grade of the
# corner's role, and the constraints of that session written back as plain
# SDC, a session each
$(HANDOFF)/sdc/sch_plane_%.sdc: $(FINAL_READY) $(SCRIPTS)/handoff_timing.tcl flow/sdc/sch_plane_func.sdc flow/sdc/sch_plane_shift.sdc
	@mkdir -p $(LOGS)
	HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) HANDOFF_DIR=$(HANDOFF) \
	    $(OPENROAD) $(SCRIPTS)/handoff_timing.tcl > $(LOGS)/handoff_timing_$*.log 2>&1 \
	    || { tail -5 $(LOGS)/handoff_timing_$*.log; exit 1; }
	@grep "^timing " $(LOGS)/handoff_timing_$*.log

.PHONY: handoff_timing
handoff_timing: $(HANDOFF_SDCS)

# Each hand-off SDC must read without a warning in a plain OpenSTA session
# on the hand-off netlist, with source refused, and the session must hold
# what the file says. With the hand-off SPEF and the sequential views that
# the report read, it must give the worst setup and hold slack of its own
# timing report.
SDC_CHECK = CHECK_SDC=$(HANDOFF)/sdc/sch_plane_$(1).sdc CHECK_NETLIST=$(HANDOFF)/sch_plane.v \
            CHECK_CORNER=$(lastword $(subst _, ,$(1))) CHECK_SPEF=$(FINAL)/6_final.spef CHECK_SEQ_DIR=$(BUILD)/liberty \
            CHECK_REPORT=$(HANDOFF)/timing/sch_plane_$(2).rpt $(STA) $(SCRIPTS)/check_handoff_sdc.tcl

.PHONY: handoff_sdc_check
handoff_sdc_check: $(HANDOFF_SDCS) $(HANDOFF)/sch_plane.v
	@mkdir -p $(LOGS)
	status=0; \
	$(foreach name,$(basename $(notdir $(HANDOFF_SDCS))),$(call SDC_CHECK,$(name:sch_plane_%=%),$(name:sch_plane_%=%)) \
	    > $(LOGS)/check_$(name).log 2>&1 || status=1; grep "^check" $(LOGS)/check_$(name).log; ) \
	exit $$status

# A copy of a hand-off SDC that sources the sign-off helper must fail, as
# must the project's own SDC, which needs the corner role, and the
# functional SDC at SS against the shift report's slack. A netlist that is
# missing stops the check.
.PHONY: handoff_sdc_check_broken
handoff_sdc_check_broken: $(HANDOFF)/sdc/sch_plane_func_ss.sdc $(HANDOFF)/sdc/sch_plane_shift_ss.sdc $(HANDOFF)/sch_plane.v
	@mkdir -p $(BUILD)/broken $(LOGS)
	sed '/^set_units/a source /opt/signoff/sdc.tcl' $(HANDOFF)/sdc/sch_plane_func_ss.sdc > $(BUILD)/broken/sch_plane_helper.sdc
	CHECK_SDC=$(BUILD)/broken/sch_plane_helper.sdc CHECK_NETLIST=$(HANDOFF)/sch_plane.v CHECK_CORNER=ss \
	    $(STA) $(SCRIPTS)/check_handoff_sdc.tcl > $(LOGS)/handoff_sdc_check_broken.log 2>&1; test $$? -eq 1
	grep "^check sdc_sch_plane_helper .*FAIL.*line 5: source is not an SDC command.*source /opt/signoff/sdc.tcl is refused" \
	    $(LOGS)/handoff_sdc_check_broken.log
	CHECK_SDC=flow/sdc/sch_plane_func.sdc CHECK_NETLIST=$(HANDOFF)/sch_plane.v CHECK_CORNER=ss \
	    $(STA) $(SCRIPTS)/check_handoff_sdc.tcl > $(LOGS)/handoff_sdc_check_project.log 2>&1; test $$? -eq 1
	grep "^check sdc_sch_plane_func .*FAIL.*SIGNOFF_ROLE is not set" $(LOGS)/handoff_sdc_check_project.log
	$(call SDC_CHECK,func_ss,shift_ss) > $(LOGS)/handoff_sdc_check_slack.log 2>&1; test $$? -eq 1
	grep "^check sdc_sch_plane_func_ss .*FAIL.*setup slack .* the report has" $(LOGS)/handoff_sdc_check_slack.log
	CHECK_SDC=flow/sdc/sch_plane_func.sdc CHECK_NETLIST=$(BUILD)/broken/missing.v CHECK_CORNER=ss \
	    $(STA) $(SCRIPTS)/check_handoff_sdc.tcl > $(LOGS)/handoff_sdc_check_missing.log 2>&1; test $$? -eq 2
	grep "^check_handoff_sdc: cannot run: cannot read .*missing.v" $(LOGS)/handoff_sdc_check_missing.log
	@echo "check_handoff_sdc failed on every broken input, as it must"

# Netlists without and with the physical cells, from the final database
$(HANDOFF)/sch_plane.v: $(FINAL_READY)
	@mkdir -p $(HANDOFF)
	$(MAKE) --no-print-directory gate_netlist NETLIST=$@ OUT=$(BUILD)/gate

$(HANDOFF)/sch_plane_physical.v: $(FINAL_READY)
	@mkdir -p $(HANDOFF)
	NETLIST_PHYSICAL=keep $(MAKE) --no-print-directory gate_netlist NETLIST=$@ OUT=$(BUILD)/gate/physical

# Everything that the chip needs from the final database in one folder,
# with a manifest of checksums and the commit that the target started
# from. The views are built and copied first. Every check then runs even
# when an earlier one fails, the manifest is written, and the target fails
# at the end if a check failed or could not run.
.PHONY: handoff
handoff: $(FINAL_READY)
	@mkdir -p $(HANDOFF)/reports $(LOGS)
	@{ git rev-parse HEAD; git diff --quiet HEAD -- flow Makefile || echo ', with uncommitted changes to the flow'; } \
	    | paste -s -d '' > $(LOGS)/handoff_commit.txt
	$(MAKE) --no-print-directory -o $(FINAL)/6_final.odb views
	$(MAKE) --no-print-directory $(HANDOFF)/sch_plane.v $(HANDOFF)/sch_plane_physical.v handoff_timing
	cp $(FINAL)/6_final.gds $(HANDOFF)/sch_plane.gds
	cp $(FINAL)/sch_plane.lef $(FINAL)/sch_plane_ss.lib $(FINAL)/sch_plane_ff.lib $(HANDOFF)/
	cp $(FINAL)/6_final.spef $(HANDOFF)/sch_plane.spef
	cp $(CHAINS) $(HANDOFF)/scan_chains.txt
	status=0; \
	$(MAKE) --no-print-directory clock_layer_report > $(LOGS)/handoff_checks.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory transition_report >> $(LOGS)/handoff_checks.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory handoff_sdc_check >> $(LOGS)/handoff_checks.log 2>&1 || status=1; \
	cp $(REPORTS)/clock_layers.rpt $(REPORTS)/transitions_ss.rpt $(REPORTS)/transitions_ff.rpt $(HANDOFF)/reports/ \
	    || status=1; \
	grep -h -E "^check |^check_[a-z_]+: cannot" $(LOGS)/handoff_checks.log > $(HANDOFF)/reports/checks.txt; \
	{ echo "# sch_plane hand-off from $(FINAL)/6_final.odb"; \
	  echo "# database sha256 $$(sha256sum < $(FINAL)/6_final.odb | cut -d' ' -f1)"; \
	  echo "# commit $$(cat $(LOGS)/handoff_commit.txt), as the target started"; \
	  echo "# written $$(date -u +%Y-%m-%dT%H:%MZ)"; \
	  ( cd $(HANDOFF) && find . -type f ! -name 'MANIFEST*' | sort | xargs sha256sum ); } > $(HANDOFF)/MANIFEST.new; \
	mv $(HANDOFF)/MANIFEST.new $(HANDOFF)/MANIFEST; \
	cat $(HANDOFF)/reports/checks.txt; \
	if [ $$status -ne 0 ]; then echo "handoff: written to $(HANDOFF), but a check failed or could not run"; fi; \
	exit $$status

.PHONY: clean_layout
clean_layout:
	rm -rf $(BUILD)/*.odb $(STAMPS)/floorplan $(STAMPS)/pdn $(STAMPS)/tapcell \
	    $(STAMPS)/scan_swap $(STAMPS)/global_place $(STAMPS)/scan_stitch $(STAMPS)/detail_place \
	    $(STAMPS)/clock_tree $(STAMPS)/shift_repair $(STAMPS)/global_route $(STAMPS)/detail_route \
	    $(STAMPS)/post_route $(STAMPS)/eco $(STAMPS)/finish $(FINAL)

# ===========================================================================
# Model, tests and continuous integration
# ===========================================================================

PYTHON_EXE ?= /opt/eda/bin/python3

SIGNOFF := signoff run signoff/sch_plane.toml -j $(THREADS)


.PHONY: model
model:
	python3 model/sch_model.py --measure
	python3 model/sch_model.py --vectors tests/cases

# Sign-off's function checks: the lock, the design's forms, every bench run,
# coverage and the mutants
.PHONY: test
test:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/test

# Sign-off from a clean checkout: every stage to GDS and the hand-off views,
# the project's own checks of what the command does not measure, and the
# command in full. It takes hours and runs outside CI. Every part runs even
# when an earlier one fails, and the target fails if any did.
.PHONY: signoff
signoff: views
	status=0; \
	$(MAKE) --no-print-directory -k check_outline check_final gate_checks || status=1; \
	$(SIGNOFF) --out build/signoff/sch_plane || status=1; \
	exit $$status

# CI places without the timing-driven passes (PLACE_MODE=quick), which is
# enough for the constraint, macro, supply, floorplan and scan checks. The
# function checks and the layout run side by side, since neither reads the
# other's results, and either failing fails CI.
.PHONY: ci ci_layout
ci:
	$(MAKE) --no-print-directory -j 2 test ci_layout

ci_layout:
	$(MAKE) --no-print-directory PLACE_MODE=quick detail_place
	$(MAKE) --no-print-directory -j 3 PLACE_MODE=quick early_check check_floorplan check_floorplan_broken

# Sign-off's constraint and tap checks on the placed block
.PHONY: early_check
early_check: $(BUILD)/detail_place.odb
	$(SIGNOFF) --early $(BUILD)/detail_place.odb --out build/signoff/early
