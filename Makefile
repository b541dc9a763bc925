FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

WORK_HOME := $(CURDIR)/build/apricot
RESULTS := $(WORK_HOME)/results/asap7/apricot/base
LOGS := $(WORK_HOME)/logs/asap7/apricot/base
STAMPS := $(WORK_HOME)/stamps
# wall time and peak memory of each step, for make build-times
TIMES := $(WORK_HOME)/times
timed = mkdir -p $(TIMES) && /usr/bin/time -o $(TIMES)/$(1).txt -f '$(1) %e %M %x'
include flow/threads.mk
PYTHON_EXE ?= python3

# The platform sets DONT_USE_CELLS itself, so the list is given here.
# DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)'

# stage inputs
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SETTINGS := flow/setup.tcl
SYNTH_INPUTS := $(RTL) $(SETTINGS) flow/registers.tcl $(STAMPS)/clock_period
FLOORPLAN_INPUTS := $(STAMPS)/synth $(SETTINGS) \
  flow/io.tcl flow/scan_swap.tcl flow/macros.tcl flow/floorplan.tcl flow/pdn.tcl
GLOBAL_PLACE_INPUTS := $(STAMPS)/floorplan $(SETTINGS) flow/select_place.tcl flow/scan_stitch.tcl constraints/func.sdc
PLACE_INPUTS := $(STAMPS)/global_place $(SETTINGS) flow/supplies.tcl
CTS_INPUTS := $(STAMPS)/place $(SETTINGS) flow/cts_prepare.tcl flow/cts.tcl constraints/func.sdc
ROUTE_INPUTS := $(STAMPS)/cts $(SETTINGS)
FINAL_INPUTS := $(STAMPS)/route $(SETTINGS) flow/net_names.tcl

# A stage is redone when the content of its inputs differs from that of
# its last good run: the checkout is laid anew each session, so file
# dates mean nothing here. The tool versions and the command-line
# settings count as inputs too.
TOOLS := $(shell (openroad -version; yosys -V) 2>/dev/null | tr '\n' ' ')
# A stage's settings are the sections of flow/config.mk up to its own, so
# that a later stage's setting does not redo the earlier ones.
settings_before = awk '/^\# $(1)$$/ {exit} {print}' flow/config.mk
SECTION_AFTER_synth := floorplan
SECTION_AFTER_floorplan := placement
SECTION_AFTER_global_place := clock tree
SECTION_AFTER_place := clock tree
SECTION_AFTER_cts := routing
SECTION_AFTER_route := end
SECTION_AFTER_final := end

define run_stage
	@mkdir -p $(STAMPS) $(LOGS)
	@hash=$$( (echo '$(TOOLS) $(DONT_USE_CELLS) $(STAGE_DEPTH) $(NUM_CORES)'; $(call settings_before,$(SECTION_AFTER_$(1))); cat $(2)) | sha256sum | cut -c1-32); \
	if [ -f $(3) ] && [ "$$hash" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, $(3) kept"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  $(call timed,$(1)) $(ORFS) $(4) && echo $$hash > $(STAMPS)/$(1); \
	fi
	@test -f $(STAMPS)/$(1)
endef

.PHONY: eco eco2 eco-src eco-synth status handshake ci-function-eco report-final picture-routed picture-congestion views signoff signoff-own check-floorplan-final ci ci-function ci-bad-inputs ci-early bench picture report-place all synth floorplan global_place place cts route final gds ci-flow early \
  check-floorplan test-check-floorplan test-check-setup clean

all: place

# Synthesis takes only the clock period from the constraints.
synth:
	@mkdir -p $(STAMPS)
	@grep -m1 '^set clk_period' constraints/func.sdc > $(STAMPS)/clock_period
	$(call run_stage,synth,$(SYNTH_INPUTS),$(RESULTS)/1_synth.odb,do-yosys-canonicalize do-yosys do-1_synth)

floorplan: synth
	$(call run_stage,floorplan,$(FLOORPLAN_INPUTS),$(RESULTS)/2_floorplan.odb,do-floorplan)

# The floorplan stage hands on the constraints as they were then, so the
# current ones are laid in before placement.
global_place: floorplan
	@cmp -s constraints/func.sdc $(RESULTS)/2_floorplan.sdc || cp constraints/func.sdc $(RESULTS)/2_floorplan.sdc
	$(call run_stage,global_place,$(GLOBAL_PLACE_INPUTS),$(RESULTS)/3_3_place_gp.odb,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

place: global_place
	$(call run_stage,place,$(PLACE_INPUTS),$(RESULTS)/3_place.odb,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

cts: place
	$(call run_stage,cts,$(CTS_INPUTS),$(RESULTS)/4_cts.odb,do-cts)

route: cts
	$(call run_stage,route,$(ROUTE_INPUTS),$(RESULTS)/5_route.odb,do-route)

# The netlist's names are made unique just before it is written.
final: route
	$(call run_stage,final,$(FINAL_INPUTS),$(RESULTS)/6_final.gds,do-finish do-gds PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/net_names.tcl)

gds: final

CHECK = CHECK_PLACED=$(1) CHECK_START=$(RESULTS)/2_1_floorplan.odb CHECK_CHAINS=$(2) \
  CHECK_CONFIG=$(3) openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

CHECK_SETUP = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_setup.tcl RUN_LOG_NAME_STEM=check_setup_$(1) \
  CHECK_ODB=$(RESULTS)/$(1).odb

# CI stops after global placement.
ci-flow: global_place
	$(call CHECK_SETUP,3_3_place_gp)
	$(call CHECK,$(RESULTS)/3_3_place_gp.odb,$(WORK_HOME)/scan_chains.txt,flow/config.mk)

check-floorplan: place
	$(call CHECK_SETUP,3_place)
	$(call CHECK,$(RESULTS)/3_place.odb,$(WORK_HOME)/scan_chains.txt,flow/config.mk)

# The check is run once on a known bad chain record and settings, and
# must fail on them.
CHECK_DB ?= 3_place

PLACE_STAGE ?= place

test-check-floorplan: $(PLACE_STAGE)
	@mkdir -p build/check-floorplan
	@if $(call CHECK,$(RESULTS)/$(CHECK_DB).odb,tests/cases/bad_scan_chains.txt,tests/cases/bad_config.mk) \
	  > build/check-floorplan/bad_input.log 2>&1; then \
	  echo "check_floorplan passed a bad input (build/check-floorplan/bad_input.log)"; exit 1; \
	fi
	@grep FAIL build/check-floorplan/bad_input.log
	@echo "check_floorplan failed on the bad input, as it must"

# check_setup is run once on constraints that name a missing flop.
test-check-setup: global_place
	@mkdir -p build/check-floorplan
	@if $(call CHECK_SETUP,3_3_place_gp) APRICOT_SDC=$(CURDIR)/tests/cases/unmatched.sdc \
	  > build/check-floorplan/unmatched.log 2>&1; then \
	  echo "check_setup passed a bad input (build/check-floorplan/unmatched.log)"; exit 1; \
	fi
	@grep -A1 FAIL build/check-floorplan/unmatched.log
	@echo "check_setup failed on the bad input, as it must"

early: place
	signoff run signoff/apricot.toml -j $(NUM_CORES) --early $(RESULTS)/3_place.odb --out build/signoff-early

# path reports of the placed design: worst paths, the arbiter loop and the gate enable
report-place: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_paths.tcl RUN_LOG_NAME_STEM=paths_place \
	  REPORT_ODB=$(RESULTS)/3_place.odb REPORT_SDC=$(CURDIR)/constraints/func.sdc

# Slew, setup and hold repair on the routed database (flow/eco.tcl), with
# the parasitics that sign-off extracts from it, in the flow variant eco.
# The final report and the GDS are then made again from the repaired
# database. Its first run stopped in detailed routing (runs/eco-01.rst),
# where a 15 ps hold margin had buffered 2,377 paths that sign-off passed,
# so the margins now cover only what sign-off misses.
ECO_RESULTS := $(WORK_HOME)/results/asap7/apricot/eco
ECO_EXTRACT := build/signoff-base
# The detailed route is made again from the guides, which moves every
# path a little (route-04 lost 27.6 ps on mdr_ready from global to detailed
# routing), so the margins are wider than sign-off's misses.
ECO_HOLD_MARGIN := 5
ECO_SETUP_MARGIN := 10
# port registers later than this after the mean (ps) get their leaf buffer
# moved up the tree; the limit is 5% of the period, 58.8 ps
ECO_SKEW_LIMIT := 50

eco: gds
	@mkdir -p $(ECO_RESULTS) $(STAMPS)
	@hash=$$( (echo '$(TOOLS) $(NUM_CORES) $(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_SKEW_LIMIT)'; cat $(STAMPS)/final flow/eco.tcl flow/net_names.tcl constraints/func.sdc) | sha256sum | cut -c1-32); \
	if [ -f $(ECO_RESULTS)/6_final.gds ] && [ "$$hash" = "$$(cat $(STAMPS)/eco 2>/dev/null)" ]; then \
	  echo "eco: inputs unchanged, $(ECO_RESULTS)/6_final.gds kept"; \
	else \
	  rm -f $(STAMPS)/eco; \
	  $(call timed,eco-extract) signoff run signoff/apricot.toml -D variant=base -j $(NUM_CORES) --only parasitics --out $(ECO_EXTRACT) && \
	  $(call timed,eco) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco \
	    ECO_ODB=$(RESULTS)/6_final.odb ECO_SDC=$(CURDIR)/constraints/func.sdc ECO_OUT=$(ECO_RESULTS) \
	    ECO_SPEF_SLOW=$(CURDIR)/$(ECO_EXTRACT)/parasitics/SS.spef ECO_SPEF_FAST=$(CURDIR)/$(ECO_EXTRACT)/parasitics/FF.spef \
	    ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SKEW_LIMIT=$(ECO_SKEW_LIMIT) && \
	  cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
	  cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc && \
	  $(call timed,eco-final) $(ORFS) FLOW_VARIANT=eco do-6_report do-gds PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/net_names.tcl && \
	  echo $$hash > $(STAMPS)/eco; \
	fi
	@test -f $(STAMPS)/eco

# Second repair pass (flow/eco2.tcl) on the repaired database, with the
# parasitics that sign-off extracts from it: threshold-voltage swaps for
# setup, a repeater on each net over the slew limit, hold buffers, in the
# flow variant eco2. The first pass judges its new nets without wires, and
# eco-04d left what only the routed result showed (runs/eco-05.rst).
ECO2_RESULTS := $(WORK_HOME)/results/asap7/apricot/eco2
ECO2_EXTRACT := build/signoff-eco
ECO2_REPEATER := BUFx4f_ASAP7_75t_R
# Nets with a pin within this share of the slew limit (%) get a repeater,
# as the first pass repairs slew with a 10% margin; the detailed route
# made again moved pins' slew by up to 13 ps in eco-05a.
ECO2_SLEW_MARGIN := 10

eco2: eco
	@mkdir -p $(ECO2_RESULTS) $(STAMPS)
	@hash=$$( (echo '$(TOOLS) $(NUM_CORES) $(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(ECO2_REPEATER) $(ECO2_SLEW_MARGIN)'; cat $(STAMPS)/eco flow/eco2.tcl flow/eco_route.tcl flow/eco_reference.tcl flow/net_names.tcl constraints/func.sdc) | sha256sum | cut -c1-32); \
	if [ -f $(ECO2_RESULTS)/6_final.gds ] && [ "$$hash" = "$$(cat $(STAMPS)/eco2 2>/dev/null)" ]; then \
	  echo "eco2: inputs unchanged, $(ECO2_RESULTS)/6_final.gds kept"; \
	else \
	  rm -f $(STAMPS)/eco2; \
	  $(call timed,eco2-extract) signoff run signoff/apricot.toml -D variant=eco -j $(NUM_CORES) --only parasitics --out $(ECO2_EXTRACT) && \
	  $(call timed,eco2) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco2.tcl RUN_LOG_NAME_STEM=eco2 \
	    ECO_ODB=$(ECO_RESULTS)/6_final.odb ECO_SDC=$(CURDIR)/constraints/func.sdc ECO_OUT=$(ECO2_RESULTS) \
	    ECO_SPEF_SLOW=$(CURDIR)/$(ECO2_EXTRACT)/parasitics/SS.spef ECO_SPEF_FAST=$(CURDIR)/$(ECO2_EXTRACT)/parasitics/FF.spef \
	    ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_REPEATER=$(ECO2_REPEATER) ECO_SLEW_MARGIN=$(ECO2_SLEW_MARGIN) && \
	  cp $(RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_1_fill.sdc && \
	  cp $(RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_final.sdc && \
	  $(call timed,eco2-final) $(ORFS) FLOW_VARIANT=eco2 do-6_report do-gds PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/net_names.tcl && \
	  echo $$hash > $(STAMPS)/eco2; \
	fi
	@test -f $(STAMPS)/eco2

# ECO of the status crossing on the signed-off database. Release 1.2's
# RTL, testbench and scripts stay as they are, so that make rebuilds its
# layout (eco2). eco/status_ack.patch changes the RTL, the testbench and
# the model in a copy (build/eco/src), whose synthesis is the netlist that
# sign-off's equivalence check compares with the final one.
# eco/status_ack.tcl makes the RTL change on the routed database, in the
# flow variant status, on which the handshake reset ECO below starts. The
# copy also takes that ECO's patch, so the status variant alone was last
# signed off at commit 8b47cde.
ECO_SRC := build/eco/src
ECO_SYNTH := $(CURDIR)/build/eco/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH)/results/asap7/apricot/base/1_2_yosys.v
STATUS_RESULTS := $(WORK_HOME)/results/asap7/apricot/status

# The copy's design.json names the copy's files.
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) < eco/status_ack.patch
	patch -s -p1 -d $(ECO_SRC) < eco/handshake_reset.patch
	python3 -c 'import json, sys; root = sys.argv[1]; path = root + "/design.json"; \
	  design = json.load(open(path)); \
	  design["files"] = [root + "/" + name for name in design["files"]]; \
	  design["bench"]["files"] = [root + "/" + name for name in design["bench"]["files"]]; \
	  design["model"] = root + "/" + design["model"]; \
	  json.dump(design, open(path, "w"), indent=2)' $(ECO_SRC)

ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))

eco-synth: eco-src synth
	@mkdir -p $(ECO_SYNTH)
	@hash=$$( (echo '$(TOOLS) $(DONT_USE_CELLS) $(STAGE_DEPTH) $(NUM_CORES)'; $(call settings_before,floorplan); cat $(ECO_RTL) $(SETTINGS) flow/registers.tcl $(STAMPS)/clock_period) | sha256sum | cut -c1-32); \
	if [ -f $(ECO_SYNTH_NETLIST) ] && [ "$$hash" = "$$(cat $(ECO_SYNTH)/stamp 2>/dev/null)" ]; then \
	  echo "eco-synth: inputs unchanged, $(ECO_SYNTH_NETLIST) kept"; \
	else \
	  rm -f $(ECO_SYNTH)/stamp; \
	  $(call timed,eco-synth) $(ORFS) WORK_HOME=$(ECO_SYNTH) VERILOG_FILES='$(addprefix $(CURDIR)/,$(ECO_RTL))' \
	    do-yosys-canonicalize do-yosys && echo $$hash > $(ECO_SYNTH)/stamp; \
	fi
	@test -f $(ECO_SYNTH)/stamp

status: eco2
	@mkdir -p $(STATUS_RESULTS) $(STAMPS)
	@hash=$$( (echo '$(TOOLS) $(NUM_CORES)'; cat $(STAMPS)/eco2 eco/status_ack.tcl flow/net_names.tcl) | sha256sum | cut -c1-32); \
	if [ -f $(STATUS_RESULTS)/6_final.gds ] && [ "$$hash" = "$$(cat $(STAMPS)/status 2>/dev/null)" ]; then \
	  echo "status: inputs unchanged, $(STATUS_RESULTS)/6_final.gds kept"; \
	else \
	  rm -f $(STAMPS)/status; \
	  $(call timed,status) $(ORFS) run RUN_SCRIPT=$(CURDIR)/eco/status_ack.tcl RUN_LOG_NAME_STEM=status \
	    ECO_ODB=$(ECO2_RESULTS)/6_final.odb ECO_OUT=$(STATUS_RESULTS) && \
	  cp $(RESULTS)/6_final.sdc $(STATUS_RESULTS)/6_1_fill.sdc && \
	  cp $(RESULTS)/6_final.sdc $(STATUS_RESULTS)/6_final.sdc && \
	  $(call timed,status-final) $(ORFS) FLOW_VARIANT=status do-6_report do-gds PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/net_names.tcl && \
	  echo $$hash > $(STAMPS)/status; \
	fi
	@test -f $(STAMPS)/status

# ECO of both crossing handshakes' reset on the status ECO's database:
# eco/handshake_reset.patch (applied by eco-src after eco/status_ack.patch)
# holds the ring side one ring_clk edge longer in reset and takes the reset
# off the core's configuration acknowledge, and eco/handshake_reset.tcl
# makes the same change on the routed database in the flow variant
# handshake, which signoff/apricot_handshake.toml judges against its start.
# The new register joins scan chain 11, so the variant has its own chain
# record.
HANDSHAKE_RESULTS := $(WORK_HOME)/results/asap7/apricot/handshake
HANDSHAKE_CHAINS := $(WORK_HOME)/scan_chains_handshake.txt

handshake: status
	@mkdir -p $(HANDSHAKE_RESULTS) $(STAMPS)
	@hash=$$( (echo '$(TOOLS) $(NUM_CORES)'; cat $(STAMPS)/status eco/handshake_reset.tcl flow/eco_route.tcl flow/net_names.tcl $(WORK_HOME)/scan_chains.txt) | sha256sum | cut -c1-32); \
	if [ -f $(HANDSHAKE_RESULTS)/6_final.gds ] && [ -f $(HANDSHAKE_CHAINS) ] && [ "$$hash" = "$$(cat $(STAMPS)/handshake 2>/dev/null)" ]; then \
	  echo "handshake: inputs unchanged, $(HANDSHAKE_RESULTS)/6_final.gds kept"; \
	else \
	  rm -f $(STAMPS)/handshake; \
	  $(call timed,handshake) $(ORFS) run RUN_SCRIPT=$(CURDIR)/eco/handshake_reset.tcl RUN_LOG_NAME_STEM=handshake \
	    ECO_ODB=$(STATUS_RESULTS)/6_final.odb ECO_OUT=$(HANDSHAKE_RESULTS) \
	    ECO_CHAINS=$(WORK_HOME)/scan_chains.txt ECO_CHAINS_OUT=$(HANDSHAKE_CHAINS) && \
	  cp $(RESULTS)/6_final.sdc $(HANDSHAKE_RESULTS)/6_1_fill.sdc && \
	  cp $(RESULTS)/6_final.sdc $(HANDSHAKE_RESULTS)/6_final.sdc && \
	  $(call timed,handshake-final) $(ORFS) FLOW_VARIANT=handshake do-6_report do-gds PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/net_names.tcl && \
	  echo $$hash > $(STAMPS)/handshake; \
	fi
	@test -f $(STAMPS)/handshake

# The whole sign-off: every stage to GDS, both repair passes on the
# routed database (eco, eco2) and both ECOs (status, handshake), rebuilt
# where their inputs changed, then every check of the sign-off command in
# both modes and at every corner (signoff/apricot_handshake.toml), and the
# project's own checks of the signed-off database and the ECOs' RTL. A pass changes nothing where
# sign-off's view of its input has no miss, and the database is then
# handed on as it was routed. SIGNOFF_VARIANT=eco2 signs off release
# 1.2's layout with signoff/apricot.toml, eco the first pass alone, base
# the routed database without repair. SIGNOFF_FLAGS=--record writes the
# figures to runs/signoff.csv.
SIGNOFF_OUT := build/signoff-full
SIGNOFF_FLAGS ?=
SIGNOFF_VARIANT ?= handshake
SIGNOFF_CONFIG := $(if $(filter handshake,$(SIGNOFF_VARIANT)),signoff/apricot_handshake.toml,signoff/apricot.toml)
SIGNED := $(WORK_HOME)/results/asap7/apricot/$(SIGNOFF_VARIANT)
SIGNED_STAGE := $(if $(filter eco eco2 status handshake,$(SIGNOFF_VARIANT)),$(SIGNOFF_VARIANT),gds)
SIGNED_CHAINS := $(if $(filter handshake,$(SIGNOFF_VARIANT)),$(HANDSHAKE_CHAINS),$(WORK_HOME)/scan_chains.txt)
FINAL_ODB := $(SIGNED)/6_final.odb
FINAL_SPEF := $(SIGNED)/6_final.spef
FINAL_NETLIST := $(SIGNED)/6_final.v

signoff: $(SIGNED_STAGE) views eco-synth
	@mkdir -p build
	@passed=0; failed=0; \
	if $(call timed,signoff) signoff run $(SIGNOFF_CONFIG) -D variant=$(SIGNOFF_VARIANT) -j $(NUM_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS); then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "sign-off run failed"; fi; \
	if $(call timed,own-checks) $(MAKE) --no-print-directory signoff-own; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "own checks failed"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-own:
	@passed=0; failed=0; \
	for step in check-floorplan-final check-slvt check-idle-power check-shift check-xprop check-views-sdc-all check-handshake; do \
	  if $(MAKE) --no-print-directory $$step ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) NETLIST=$(FINAL_NETLIST) CHAINS=$(SIGNED_CHAINS); then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "$$step failed"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the floorplan and scan check on the routed database; signal wires above
# M7 are the sign-off command's routing check (top_layer)
check-floorplan-final:
	$(call CHECK,$(FINAL_ODB),$(SIGNED_CHAINS),flow/config.mk)

# hand-off views: GDS, abstract LEF, Liberty at SS, TT and FF, netlist,
# parasitics and constraints, from the signed-off database into build/views.
# Each Liberty view is written in an OpenROAD session of its own, since with
# several corners loaded the fast view takes the slow clock-to-output times.
# The views are written from the sign-off form of the func constraints
# (SIGNOFF_MODE: no flow-only hold guard or scan_en exceptions, scan_en held
# at 0) without set_driving_cell, which write_timing_model would otherwise
# count into every arc.
VIEWS := build/views
VIEWS_VARIANT := $(SIGNOFF_VARIANT)_views
VIEWS_RESULTS := $(WORK_HOME)/results/asap7/apricot/$(VIEWS_VARIANT)
VIEWS_LOGS := $(WORK_HOME)/logs/asap7/apricot/$(VIEWS_VARIANT)
# library lists by corner, left for ORFS to expand where the platform defines them
VIEWS_LIBS := SS_LIB_FILES='$$(SLOW_LIB_FILES)' FF_LIB_FILES='$$(FAST_LIB_FILES)' \
  TT_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

# one corner's Liberty and the abstract, read with that corner's parasitics
view_corner = ln -sf $(abspath $(VIEWS))/apricot_$(1).spef $(VIEWS_RESULTS)/6_views.spef && \
  $(call timed,views-$(1)) env SIGNOFF_MODE=1 $(ORFS) FLOW_VARIANT=$(VIEWS_VARIANT) ABSTRACT_SOURCE=6_views CORNERS=$(1) $(VIEWS_LIBS) do-generate_abstract && \
  cp $(VIEWS_LOGS)/generate_abstract.log $(VIEWS_LOGS)/generate_abstract_$(1).log

# One mode's hand-off SDC: its sign-off form on the signed-off database,
# written out resolved, then read alone on the final netlist, where it must
# give the same constraints and pass check_setup.
VIEWS_SDC_DIR := $(VIEWS_RESULTS)/sdc
view_sdc = mkdir -p $(VIEWS_SDC_DIR) && \
  VIEWS_LIBS_SS='$(call handoff_libs,SS)' VIEWS_LIBS_TT='$(call handoff_libs,TT)' VIEWS_LIBS_FF='$(call handoff_libs,FF)' \
  VIEWS_ODB=$(SIGNED)/6_final.odb VIEWS_SPEF=$(SIGNED)/6_final.spef VIEWS_SDC=constraints/$(1).sdc \
  VIEWS_OUT=$(VIEWS_SDC_DIR)/$(1).resolved.sdc \
  openroad -no_init -no_splash -threads 1 -exit scripts/views/resolve_sdc.tcl > $(VIEWS_SDC_DIR)/$(1).resolve.log 2>&1 && \
  python3 scripts/views/compact_sdc.py $(VIEWS_SDC_DIR)/$(1).resolved.sdc --mode $(1) --source constraints/$(1).sdc \
    --out $(VIEWS)/$(1).sdc && \
  $(MAKE) --no-print-directory check-views-sdc VIEWS_MODE=$(1)

# The hand-off SDC read alone, as the integration reads it.
VIEWS_MODE ?= func
VIEWS_CHECK_SDC ?= $(VIEWS)/$(VIEWS_MODE).sdc
VIEWS_CHECK_LOG ?= $(VIEWS_SDC_DIR)/$(VIEWS_MODE).check.log
check_views_sdc = VIEWS_LIBS='$(call handoff_libs,SS)' VIEWS_LEFS='$(HANDOFF_LEFS)' VIEWS_NETLIST=$(VIEWS)/apricot.v \
  VIEWS_SDC=$(1) VIEWS_REWRITE=$(VIEWS_SDC_DIR)/$(VIEWS_MODE).rewritten.sdc \
  openroad -no_init -no_splash -threads 1 -exit scripts/views/check_sdc.tcl

.PHONY: check-views-sdc check-views-sdc-all test-check-views-sdc
check-views-sdc-all:
	$(MAKE) --no-print-directory check-views-sdc VIEWS_MODE=func
	$(MAKE) --no-print-directory check-views-sdc VIEWS_MODE=shift

check-views-sdc:
	@mkdir -p $(VIEWS_SDC_DIR)
	@$(call check_views_sdc,$(VIEWS_CHECK_SDC)) > $(VIEWS_CHECK_LOG) 2>&1; status=$$?; \
	grep -E '^(pass|FAIL|  )' $(VIEWS_CHECK_LOG); test $$status -eq 0
	@python3 scripts/views/same_sdc.py $(VIEWS_SDC_DIR)/$(VIEWS_MODE).resolved.sdc \
	  $(VIEWS_SDC_DIR)/$(VIEWS_MODE).rewritten.sdc $(VIEWS_CHECK_SDC)

# The check once on the sign-off source itself, which the views held up to
# release 1.1 and which sources the sign-off command's file, and once on the
# hand-off SDC without ring_clk: both must fail.
test-check-views-sdc:
	@mkdir -p $(VIEWS_SDC_DIR)
	@if $(call check_views_sdc,$(CURDIR)/constraints/func.sdc) > $(VIEWS_SDC_DIR)/bad_input.log 2>&1; then \
	  echo "check-views-sdc passed a bad input ($(VIEWS_SDC_DIR)/bad_input.log)"; exit 1; \
	fi
	@grep -q 'which lies outside them' $(VIEWS_SDC_DIR)/bad_input.log || { \
	  echo "check-views-sdc failed on the bad input for another reason ($(VIEWS_SDC_DIR)/bad_input.log)"; exit 1; }
	@grep -E '^(FAIL|  )' $(VIEWS_SDC_DIR)/bad_input.log
	@grep -v ring_clk $(VIEWS)/func.sdc > $(VIEWS_SDC_DIR)/no_ring_clock.sdc
	@if $(call check_views_sdc,$(VIEWS_SDC_DIR)/no_ring_clock.sdc) > $(VIEWS_SDC_DIR)/no_ring_clock.log 2>&1; then \
	  echo "check-views-sdc passed the SDC without ring_clk ($(VIEWS_SDC_DIR)/no_ring_clock.log)"; exit 1; \
	fi
	@grep -E '^(FAIL|  )' $(VIEWS_SDC_DIR)/no_ring_clock.log | head -8
	@echo "check-views-sdc failed on both bad inputs, as it must"

views: $(SIGNED_STAGE)
	@mkdir -p $(VIEWS) $(VIEWS_RESULTS)
	rm -f $(VIEWS_RESULTS)/apricot*.lib $(VIEWS_RESULTS)/apricot.lef $(VIEWS)/func.sdc $(VIEWS)/shift.sdc
	ln -sf $(SIGNED)/6_final.odb $(VIEWS_RESULTS)/6_views.odb
	echo 'set ::clock_tree_built 1' > $(VIEWS_RESULTS)/6_views.sdc
	grep -v '^set_driving_cell' constraints/func.sdc >> $(VIEWS_RESULTS)/6_views.sdc

# The kit ships one set of extraction rules, so the flow's extraction is
# the parasitics of every corner.
	cp $(SIGNED)/6_final.spef $(VIEWS)/apricot_ss.spef
	cp $(SIGNED)/6_final.spef $(VIEWS)/apricot_tt.spef
	cp $(SIGNED)/6_final.spef $(VIEWS)/apricot_ff.spef

	$(call view_corner,ss)
	$(call view_corner,tt)
	$(call view_corner,ff)

	cp $(SIGNED)/6_final.gds $(VIEWS)/apricot.gds
	cp $(SIGNED)/6_final.v $(VIEWS)/apricot.v
	cp $(VIEWS_RESULTS)/apricot.lef $(VIEWS_RESULTS)/apricot_ss.lib $(VIEWS_RESULTS)/apricot_tt.lib \
	  $(VIEWS_RESULTS)/apricot_ff.lib $(VIEWS)/
	$(call view_sdc,func)
	$(call view_sdc,shift)
	@ls -l $(VIEWS)

# wall time and peak memory of each step of the last build of every stage
BUILD_STEPS := synth floorplan global_place place cts route final eco-extract eco eco-final \
  eco2-extract eco2 eco2-final eco-synth status status-final handshake handshake-final views-ss views-tt views-ff signoff own-checks

.PHONY: build-times
build-times:
	@mkdir -p build
	@python3 scripts/build_times.py $(WORK_HOME) --order $(BUILD_STEPS) > build/build_times.md; status=$$?; \
	cat build/build_times.md; test $$status -eq 0

# sustained standard-cell power by class (runs/power-01.rst), on the
# database, trace and windows of the last make check-idle-power
POWER_WORK := build/own/power
power-breakdown:
	python3 scripts/analysis/power_breakdown.py --odb $(POWER_WORK)/design.odb --sdc $(POWER_WORK)/design.sdc \
	  $(if $(SPEF),--spef $(SPEF)) --vcd $(POWER_WORK)/bench/sustained.vcd --out build/power-breakdown

# load and change rate of every register group of the RTL in the workload
# run's sustained window (runs/power-01.rst)
ACTIVITY := build/register-activity
register-activity:
	@mkdir -p $(ACTIVITY)
	python3 -c 'import sys; sys.path.insert(0, "scripts/own"); from common import fakeram_model; fakeram_model("$(ACTIVITY)/models")'
	verilator --binary --timing --trace --trace-underscore -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module power_top -j 2 tests/own/activity.vlt model/apricot_model_pkg.sv tests/own/icg_model.v \
	  $(ACTIVITY)/models/fakeram_256x128.v $(RTL) tb/ring_node.sv tb/apricot_tb.sv tests/own/power_top.sv \
	  --Mdir $(ACTIVITY)/obj > $(ACTIVITY)/build.log 2>&1
	cd $(ACTIVITY) && ./obj/Vpower_top +test=workload +period_ns=$$(python3 -c 'import json; print(json.load(open("$(CURDIR)/design.json"))["clocks"][0]["period_ns"])') \
	  +dump_file=workload.vcd > run.log 2>&1
	python3 scripts/analysis/register_activity.py $(ACTIVITY)/workload.vcd --log $(ACTIVITY)/run.log \
	  --output $(ACTIVITY)/activity.txt

.PHONY: power-breakdown register-activity

# The committed views are renewed only by this target, never by make views,
# so that sign-off (check rebuilt) compares them with a fresh build and
# shows when they have gone stale.
VIEWS_COMMITTED := apricot.lef apricot_ss.lib apricot_tt.lib apricot_ff.lib func.sdc shift.sdc

.PHONY: views-commit
views-commit: views
	@mkdir -p views
	cp $(addprefix $(VIEWS)/,$(VIEWS_COMMITTED)) views/

# the test command of CI: function checks, then the flow through global
# placement with its own checks and the early sign-off of that database
SIGNOFF_CI := lock,design,bench,mutants,coverage

ci:
	@passed=0; failed=0; \
	for step in ci-function ci-function-eco ci-flow ci-bad-inputs ci-early; do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "$$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run signoff/apricot.toml -j $(NUM_CORES) --only $(SIGNOFF_CI) --out build/signoff-ci

# the same checks on the RTL and testbench of the ECOs
ci-function-eco: eco-src
	signoff run signoff/apricot_handshake.toml -j $(NUM_CORES) --only design,bench,mutants,coverage --out build/signoff-ci-eco
	$(MAKE) --no-print-directory check-handshake

ci-bad-inputs: eco-src
	$(MAKE) test-check-floorplan test-check-setup CHECK_DB=3_3_place_gp PLACE_STAGE=global_place
	$(MAKE) --no-print-directory test-check-handshake

ci-early: global_place
	signoff run signoff/apricot.toml -j $(NUM_CORES) --early $(RESULTS)/3_3_place_gp.odb --out build/signoff-ci-early

bench:
	signoff run signoff/apricot.toml -j $(NUM_CORES) --only design,bench --out build/signoff-bench

# picture of the routed layout's signal layers, committed as doc/images/apricot_routed.png
picture-routed: $(SIGNED_STAGE)
	python3 scripts/gds_picture.py $(SIGNED)/6_final.gds $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  doc/images/apricot_routed.png

# M6 use at global route (the only horizontal signal layer over the macro
# row), committed as doc/images/apricot_congestion_m6.png, with the usage
# at the channel mouths on every layer in build/congestion/summary_m6.txt
picture-congestion: route
	@mkdir -p build/congestion
	CONGESTION_ODB=$(RESULTS)/5_1_grt.odb CONGESTION_OUT=build/congestion \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/congestion_map.tcl > build/congestion/map.log
	$(PYTHON_EXE) scripts/congestion_picture.py build/congestion/grid.txt $(RESULTS)/route.guide M6 \
	  doc/images/apricot_congestion_m6.png > build/congestion/summary_m6.txt
	@cat build/congestion/summary_m6.txt

# path reports of the routed design with the flow's extracted parasitics
report-final: $(SIGNED_STAGE)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_paths.tcl RUN_LOG_NAME_STEM=paths_final \
	  REPORT_ODB=$(SIGNED)/6_final.odb REPORT_SDC=$(SIGNED)/6_final.sdc \
	  REPORT_SPEF=$(SIGNED)/6_final.spef REPORT_TREE=1

# layout picture of the placed design, committed as doc/images/apricot_place.png
picture: place
	@mkdir -p build/picture
	PICTURE_ODB=$(RESULTS)/3_place.odb PICTURE_BOXES=build/picture/boxes.txt \
	  openroad -exit -no_init -no_splash scripts/layout_boxes.tcl > build/picture/boxes.log
	python3 scripts/layout_picture.py build/picture/boxes.txt doc/images/apricot_place.png

# the project's own checks: SLVT share, idle power, scan shift, four-state reset
include scripts/own/checks.mk
include scripts/handoff/handoff.mk

clean:
	rm -rf $(WORK_HOME)
