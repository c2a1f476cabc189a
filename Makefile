SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := bb_band
.SECONDARY:
.DELETE_ON_ERROR:

THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
export PLATFORM_DIR

include tools/tools.mk

# sources
COMMON_RTL := $(sort $(wildcard rtl/common/*.v))
BB_BAND_RTL ?= $(sort $(wildcard rtl/band/*.v))
TOP_RTL ?= $(sort $(wildcard rtl/top/*.v))

RTL_bb_band = $(BB_BAND_RTL) $(COMMON_RTL)
MACROS_bb_band := fakeregfile_32x46 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64
BLACKBOXES_bb_band :=

RTL_isfahan_bb = $(TOP_RTL) $(COMMON_RTL)
MACROS_isfahan_bb := fakeram_256x64 fakeram_256x128
BLACKBOXES_isfahan_bb := bb_band

LEVELS := bb_band isfahan_bb
STAGES := synth floorplan scan global-place stitch place timing image clock hold global-route route final

# kit views for the GDS
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fake.*

# a stage is redone only when the content of its inputs changes. its stamp
# holds their hashes and settings, and is rewritten only when these differ.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# level, step and command; the log and the run time go to build/LEVEL/logs
define run_stage
	@mkdir -p build/$(1)/logs
	@echo "$(1) $(2)"
	@start=$$(date +%s); \
	if ! $(3) > build/$(1)/logs/$(2).log 2>&1; then \
	  tail -n 20 build/$(1)/logs/$(2).log; echo "$(1) $(2) failed, see build/$(1)/logs/$(2).log"; exit 1; \
	fi; \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee build/$(1)/logs/$(2).time
endef

layout = LEVEL=$(1) $(call pnr_run,$(2))

# the routed stages may extract their layout in an OpenROAD session of its own
EXTRACT_FLOW := flow/lib/extract.tcl flow/extract.tcl

define level_rules
build/$(1)/%: MACROS = $(MACROS_$(1))
FLOW_$(1) := flow/lib/util.tcl flow/lib/scan.tcl flow/$(1)/setup.tcl constraints/$(1)/func.sdc

# synthesis
build/$(1)/1_synth.inputs: FORCE $$(RTL_$(1)) constraints/$(1)/func.sdc tools/synth.tcl tools/tools.mk
	$$(call stamp,$$(SYNTH_LIBS) $$(SYNTH_DONT_USE) $$(SYNTH_EFFORT) $(BLACKBOXES_$(1)) $$(THREADS))
build/$(1)/1_synth.v: build/$(1)/1_synth.inputs
	$$(call run_stage,$(1),1_synth,$$(call synth_run,$(1),build/$(1)/synth,$$(RTL_$(1)),constraints/$(1)/func.sdc,$(BLACKBOXES_$(1))))
	cp build/$(1)/synth/netlist.v $$@

# floorplan: outline, rows, macros, pins, taps and power grid
build/$(1)/2_floorplan.inputs: FORCE build/$(1)/1_synth.v flow/$(1)/floorplan.tcl $$(wildcard flow/$(1)/grid.tcl) $$(FLOW_$(1)) tools/tools.mk
	$$(call stamp,$$(PLATFORM_DIR) $$(THREADS))
build/$(1)/2_floorplan.odb: build/$(1)/2_floorplan.inputs
	$$(call run_stage,$(1),2_floorplan,$$(call layout,$(1),flow/$(1)/floorplan.tcl))

# scan flop swap
build/$(1)/3_scan.inputs: FORCE build/$(1)/2_floorplan.odb flow/scan.tcl $$(FLOW_$(1)) tools/tools.mk
	$$(call stamp,$$(THREADS))
build/$(1)/3_scan.odb: build/$(1)/3_scan.inputs
	$$(call run_stage,$(1),3_scan,$$(call layout,$(1),flow/scan.tcl))

# global placement
build/$(1)/4_global_place.inputs: FORCE build/$(1)/3_scan.odb flow/global_place.tcl $$(FLOW_$(1)) tools/tools.mk
	$$(call stamp,$$(THREADS))
build/$(1)/4_global_place.odb: build/$(1)/4_global_place.inputs
	$$(call run_stage,$(1),4_global_place,$$(call layout,$(1),flow/global_place.tcl))

# scan stitching by location
build/$(1)/5_stitch.inputs: FORCE build/$(1)/4_global_place.odb flow/stitch.tcl $$(FLOW_$(1)) tools/tools.mk
	$$(call stamp,$$(THREADS))
build/$(1)/5_stitch.odb: build/$(1)/5_stitch.inputs
	$$(call run_stage,$(1),5_stitch,$$(call layout,$(1),flow/stitch.tcl))

# repair and detailed placement
build/$(1)/6_place.inputs: FORCE build/$(1)/5_stitch.odb flow/detail_place.tcl $$(FLOW_$(1)) tools/tools.mk
	$$(call stamp,$$(THREADS))
build/$(1)/6_place.odb: build/$(1)/6_place.inputs
	$$(call run_stage,$(1),6_place,$$(call layout,$(1),flow/detail_place.tcl))

# timing at SS in both modes
build/$(1)/7_timing.inputs: FORCE build/$(1)/6_place.odb flow/timing.tcl constraints/$(1)/shift.sdc $$(FLOW_$(1)) tools/tools.mk
	$$(call stamp,$$(THREADS))
build/$(1)/reports/timing_func.rpt: build/$(1)/7_timing.inputs
	@mkdir -p build/$(1)/reports
	$$(call run_stage,$(1),7_timing_func,MODE=func $$(call layout,$(1),flow/timing.tcl))
build/$(1)/reports/timing_shift.rpt: build/$(1)/7_timing.inputs
	@mkdir -p build/$(1)/reports
	$$(call run_stage,$(1),7_timing_shift,MODE=shift $$(call layout,$(1),flow/timing.tcl))

# clock tree, hold repair at FF beside SS, global and detailed routing,
# fillers and the final netlist
build/$(1)/7_clock.inputs: FORCE build/$(1)/6_place.odb flow/$(1)/clock.tcl $$(FLOW_$(1)) tools/tools.mk
	$$(call stamp,$$(THREADS))
build/$(1)/7_clock.odb: build/$(1)/7_clock.inputs
	$$(call run_stage,$(1),7_clock,$$(call layout,$(1),flow/$(1)/clock.tcl))

build/$(1)/8_hold.inputs: FORCE build/$(1)/7_clock.odb flow/hold.tcl $$(FLOW_$(1)) tools/tools.mk
	$$(call stamp,$$(THREADS))
build/$(1)/8_hold.odb: build/$(1)/8_hold.inputs
	$$(call run_stage,$(1),8_hold,$$(call layout,$(1),flow/hold.tcl))

build/$(1)/9_global_route.inputs: FORCE build/$(1)/8_hold.odb flow/global_route.tcl $$(FLOW_$(1)) tools/tools.mk
	$$(call stamp,$$(THREADS))
build/$(1)/9_global_route.odb: build/$(1)/9_global_route.inputs
	$$(call run_stage,$(1),9_global_route,$$(call layout,$(1),flow/global_route.tcl))

build/$(1)/10_route.inputs: FORCE build/$(1)/9_global_route.odb flow/detail_route.tcl $$(EXTRACT_FLOW) $$(FLOW_$(1)) tools/tools.mk
	$$(call stamp,$$(THREADS))
build/$(1)/10_route.odb: build/$(1)/10_route.inputs
	$$(call run_stage,$(1),10_route,$$(call layout,$(1),flow/detail_route.tcl))

build/$(1)/11_final.inputs: FORCE build/$(1)/10_route.odb flow/final.tcl $$(EXTRACT_FLOW) $$(FLOW_$(1)) tools/tools.mk
	$$(call stamp,$$(THREADS))
build/$(1)/11_final.odb build/$(1)/final.v &: build/$(1)/11_final.inputs
	$$(call run_stage,$(1),11_final,$$(call layout,$(1),flow/final.tcl))

# GDS: the DEF drawn by KLayout with the platform's .lyt and layer map, and
# the cells' and blocks' GDS merged in. the fake SRAMs have no layout.
GDS_LEFS_$(1) = $$(KIT_LEFS) $$(foreach macro,$$(MACROS_$(1)),$$(PLATFORM_DIR)/lef/$$(macro).lef)
GDS_CELLS_$(1) = $$(KIT_GDS)
build/$(1)/final.gds: build/$(1)/11_final.odb flow/gds.py
	$$(call run_stage,$(1),12_gds,klayout -zz -rd tech=$$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$$(GDS_LEFS_$(1))" -rd layout_def=build/$(1)/11_final.def -rd cell_gds="$$(GDS_CELLS_$(1))" \
	  -rd top=$(1) -rd allow_empty='$$(GDS_ALLOW_EMPTY)' -rd blocks='$$(GDS_BLOCKS_$(1))' -rd out=$$@ -r flow/gds.py)

# routed picture
build/$(1)/11_final.png: build/$(1)/11_final.odb flow/image.tcl scripts/small_png.py
	$$(call run_stage,$(1),final_image,LEVEL=$(1) IMAGE_DEF=build/$(1)/11_final.def IMAGE_PNG=build/$(1)/11_final_full.png QT_QPA_PLATFORM=offscreen $$(OPENROAD) -exit -no_splash flow/image.tcl)
	python3 scripts/small_png.py build/$(1)/11_final_full.png $$@ 1100

# picture of the placed layout, drawn by OpenROAD from the DEF, then shrunk
# to at most 1,100 pixels wide and written with a palette, which keeps it
# near 100 kB
build/$(1)/6_place.png: build/$(1)/6_place.odb flow/image.tcl scripts/small_png.py
	$$(call run_stage,$(1),image,LEVEL=$(1) IMAGE_DEF=build/$(1)/6_place.def IMAGE_PNG=build/$(1)/6_place_full.png QT_QPA_PLATFORM=offscreen $$(OPENROAD) -exit -no_splash flow/image.tcl)
	python3 scripts/small_png.py build/$(1)/6_place_full.png $$@ 1100

.PHONY: $(1) $(foreach stage,$(STAGES),$(1)-$(stage)) $(1)-check $(1)-equiv $(1)-final
$(1)-synth: build/$(1)/1_synth.v
$(1)-floorplan: build/$(1)/2_floorplan.odb
$(1)-scan: build/$(1)/3_scan.odb
$(1)-global-place: build/$(1)/4_global_place.odb
$(1)-stitch: build/$(1)/5_stitch.odb
$(1)-place: build/$(1)/6_place.odb
$(1)-timing: build/$(1)/reports/timing_func.rpt build/$(1)/reports/timing_shift.rpt
$(1)-image: build/$(1)/6_place.png
$(1)-clock: build/$(1)/7_clock.odb
$(1)-hold: build/$(1)/8_hold.odb
$(1)-global-route: build/$(1)/9_global_route.odb
$(1)-route: build/$(1)/10_route.odb
$(1)-final: build/$(1)/11_final.odb build/$(1)/final.gds build/$(1)/11_final.png
	@cat build/$(1)/reports/summary.txt
$(1): $(1)-timing $(1)-image
	@cat build/$(1)/reports/summary.txt
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# abstract and timing views of the routed partition, for the top: SS and FF
# for the top's flow, all three for sign-off, each corner in a session of its
# own
BAND_VIEWS := $(foreach corner,ss tt ff,build/bb_band/bb_band_$(corner).lib)
build/bb_band/8_abstract.inputs: FORCE build/bb_band/11_final.odb flow/abstract.tcl $(FLOW_bb_band) tools/tools.mk
	$(call stamp,$(THREADS))
build/bb_band/bb_band.lef $(BAND_VIEWS) &: build/bb_band/8_abstract.inputs
	$(call run_stage,bb_band,8_abstract,TIMING_VIEW=1 $(call layout,bb_band,flow/abstract.tcl))
	$(call run_stage,bb_band,8_abstract_tt,CORNER=TT TIMING_VIEW=1 $(call layout,bb_band,flow/abstract.tcl))
	$(call run_stage,bb_band,8_abstract_ff,CORNER=FF TIMING_VIEW=1 $(call layout,bb_band,flow/abstract.tcl))

.PHONY: bb_band-abstract
bb_band-abstract: build/bb_band/bb_band.lef $(BAND_VIEWS)

# congestion of the partition at global route, drawn by OpenROAD, which
# routes the DEF again. the top takes too long for that, and its congestion
# stands in reports/congestion.rpt alone.
build/bb_band/reports/congestion.png: build/bb_band/9_global_route.odb flow/congestion.tcl scripts/small_png.py
	$(call run_stage,bb_band,congestion,LEVEL=bb_band IMAGE_DEF=build/bb_band/9_global_route.def IMAGE_PNG=build/bb_band/reports/congestion_full.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/congestion.tcl)
	python3 scripts/small_png.py build/bb_band/reports/congestion_full.png $@ 1100
bb_band-global-route: build/bb_band/reports/congestion.png

# floorplan and scan targets of the placed partition
.PHONY: bb_band-check test-check-floorplan
bb_band-check: build/bb_band/6_place.odb scripts/check_floorplan.tcl
	LEVEL=bb_band CHECK_DEF=build/bb_band/6_place.def $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

# the check must fail on a placed design with the state macro turned, the
# accumulators off the east edge and a chain cut.
test-check-floorplan: build/bb_band/6_place.odb tests/cases/bad_floorplan.tcl scripts/check_floorplan.tcl
	@mkdir -p build/bb_band/tests
	LEVEL=bb_band CHECK_DEF=build/bb_band/6_place.def BAD_DEF=build/bb_band/tests/bad_floorplan.def \
	  $(OPENROAD) -exit -no_splash tests/cases/bad_floorplan.tcl
	@if LEVEL=bb_band CHECK_DEF=build/bb_band/tests/bad_floorplan.def \
	  $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl > build/bb_band/tests/bad_floorplan.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@grep "^FAIL" build/bb_band/tests/bad_floorplan.log
	@echo "check_floorplan failed the bad floorplan, as it must"

# equivalence of the placed netlist with the RTL
# the scan chains are stitched and scan_en is held low. the scan outputs are
# taken off both sides, because the RTL ties them low.
EQUIV_DIR = $(or $(realpath build),$(error build/ is missing))/bb_band/equiv
.PHONY: bb_band-equiv
bb_band-equiv: MACROS = $(MACROS_bb_band)
bb_band-equiv: build/bb_band/6_place.odb flow/netlist.tcl
	@grep -E '^[0-9a-f]{64}  ' build/bb_band/1_synth.inputs | sha256sum --quiet -c - \
	  || { echo "the RTL changed after synthesis, run make again"; exit 1; }
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in build/bb_band/logs
	LEVEL=bb_band EQUIV_NETLIST=$(EQUIV_DIR)/in/net.v $(call pnr_run,flow/netlist.tcl) > build/bb_band/logs/equiv_netlist.log 2>&1
	$(call equiv_reference,bb_band,$(EQUIV_DIR)/in/ref.v,$(RTL_bb_band)) > build/bb_band/logs/equiv_reference.log 2>&1
	cp -r build/bb_band/synth/stages $(EQUIV_DIR)/in/stages
	$(call equiv_job,bb_band,clk_core,scan_en) > $(EQUIV_DIR)/job.yaml
	$(call equiv_run,$(EQUIV_DIR),job.yaml) 2>&1 | tee $(CURDIR)/build/bb_band/logs/equiv.log

# sign-off command and continuous integration
# CHECKS are the sign-off groups that CI runs on the sources at both levels.
# The layout part takes the partition through placement, holds it to its
# floorplan, Vt and scan targets, flushes its chains, proves it equal to the
# RTL, and runs the early sign-off on the placed partition and on the top's
# synthesized netlist. The reset checks run on both levels' RTL, the code
# window check on the partition's, and each own check is shown failing on its
# bad input.
SIGNOFF ?= signoff
CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: check check-function check-layout tools-present early-bb_band early-isfahan_bb
.PHONY: check-function-bb_band check-function-isfahan_bb
check:
	$(MAKE) --output-sync=target -j 3 check-function-bb_band check-function-isfahan_bb check-layout

tools-present:
	@for command in $(TOOL_COMMANDS) $(OPENROAD) $(SIGNOFF); do \
	  command -v $$command > /dev/null || { echo "missing command: $$command"; exit 1; }; \
	done

check-function: check-function-bb_band check-function-isfahan_bb

check-function-bb_band:
	$(SIGNOFF) lock
	$(SIGNOFF) run signoff/bb_band.toml --only $(CHECKS) --out build/signoff/check-bb_band

check-function-isfahan_bb:
	$(SIGNOFF) run signoff/isfahan_bb.toml --only $(CHECKS) --out build/signoff/check-isfahan_bb

check-layout: bb_band-place bb_band-check test-check-floorplan bb_band-equiv early-bb_band early-isfahan_bb \
  test-bump-sources test-check-cells bb_band-scan-shift test-scan-shift bb_band-reset-x isfahan_bb-reset-x test-reset-x \
  bb_band-window test-bb-band-window

early-bb_band: build/bb_band/6_place.odb
	$(SIGNOFF) run signoff/bb_band.toml --early build/bb_band/6_place.def

early-isfahan_bb: build/isfahan_bb/1_synth.v
	$(SIGNOFF) run signoff/isfahan_bb.toml --early build/isfahan_bb/1_synth.v

# rules of each level's own
-include $(wildcard flow/*/rules.mk)

FORCE:
.PHONY: FORCE

# scan shift and reset simulations
# Each level's netlist is flushed in shift mode, every chain at once, and its
# RTL is reset and run with every control output watched for X. NETLIST is the
# netlist to flush, one level a call. By default it is the routed one or,
# while there is none, one written from the placed database. At the top the
# partition's netlist, BAND_NETLIST, defines the four partitions. Results go
# to CHECK_DIR/LEVEL.
CHECK_DIR ?= build
SIM_CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
SIM_CLOCK_GATE = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
macro_models = $(foreach macro,$(1),rtl/macros/$(macro).v)

level_netlist = $(or $(wildcard build/$(1)/final.v),$(CHECK_DIR)/$(1)/netlist/6_place.v)
BAND_NETLIST ?= $(call level_netlist,bb_band)
SCAN_NETLIST_bb_band = $(or $(NETLIST),$(call level_netlist,bb_band))
SCAN_NETLIST_isfahan_bb = $(or $(NETLIST),$(call level_netlist,isfahan_bb)) $(BAND_NETLIST)

$(CHECK_DIR)/%/netlist/6_place.v: build/%/6_place.odb scripts/scan_shift.tcl
	@mkdir -p $(@D)
	LEVEL=$* PLACED_DB=$< NETLIST_OUT=$@ $(call pnr_run,scripts/scan_shift.tcl) > $(@D)/6_place.log 2>&1

# chain lengths come from the stitch records, the top's chains 0 to 31 from
# the partition's, in band order
SCAN_CHAINS_bb_band := 8
SCAN_ARGS_bb_band = --stitch-log build/bb_band/logs/5_stitch.log \
  --library $(call macro_models,$(MACROS_bb_band))
SCAN_CHAINS_isfahan_bb := 37
SCAN_ARGS_isfahan_bb = --stitch-log build/isfahan_bb/logs/5_stitch.log \
  --blocks u_band_l1,u_band_l2,u_band_l5,u_band_e6 --block-stitch-log build/bb_band/logs/5_stitch.log \
  --library $(call macro_models,$(MACROS_isfahan_bb) $(MACROS_bb_band)) --define SCAN_TOP
SCAN_LOGS_bb_band := build/bb_band/logs/5_stitch.log
SCAN_LOGS_isfahan_bb := build/isfahan_bb/logs/5_stitch.log build/bb_band/logs/5_stitch.log

# the stitch records come with the stitched databases
$(foreach level,$(LEVELS),build/$(level)/logs/5_stitch.log): build/%/logs/5_stitch.log: build/%/5_stitch.odb
	@test -f $@

# level, netlists and folder
scan_shift_check = python3 scripts/scan_shift.py --top $(1) --chains $(SCAN_CHAINS_$(1)) \
  $(foreach netlist,$(2),--netlist $(netlist)) $(SCAN_ARGS_$(1)) --cells $(SIM_CELL_MODELS) \
  --testbench tb/scan_shift_tb.sv --out $(3) --simulate '$(call sim_netlist_run,scan_shift_tb,$(3)/files.f)'

# the RTL with the SRAM models and the kit's clock gate
RESET_X_RTL_bb_band = $(RTL_bb_band)
RESET_X_RTL_isfahan_bb = $(TOP_RTL) $(BB_BAND_RTL) $(COMMON_RTL)
RESET_X_MODELS_bb_band = $(call macro_models,$(MACROS_bb_band)) $(SIM_CLOCK_GATE)
RESET_X_MODELS_isfahan_bb = $(call macro_models,$(MACROS_isfahan_bb) $(MACROS_bb_band)) $(SIM_CLOCK_GATE)

# level, RTL and folder; only an exit code of 0 with the testbench's pass
# line passes
reset_x_check = mkdir -p $(3) && \
  printf '%s\n' +incdir+tb $(2) $(foreach model,$(RESET_X_MODELS_$(1)),'-v $(model)') tb/reset_x_$(1)_tb.sv > $(3)/files.f && \
  start=$$(date +%s) && \
  { $(call sim_run,reset_x_$(1)_tb,$(3)/files.f) > $(3)/sim.log 2>&1; echo "exit code $$?" >> $(3)/sim.log; } && \
  grep -E '^(unknown|fault|RESET X|exit code)' $(3)/sim.log && echo "$$(( $$(date +%s) - start )) s" && \
  grep -q '^exit code 0$$' $(3)/sim.log && grep -q '^RESET X PASS' $(3)/sim.log

define check_rules
.PHONY: $(1)-scan-shift $(1)-reset-x
$(1)-scan-shift: $$(SCAN_NETLIST_$(1)) $$(SCAN_LOGS_$(1)) scripts/scan_shift.py tb/scan_shift_tb.sv
	@echo "$(1) scan shift: $$(SCAN_NETLIST_$(1))"
	@$$(call scan_shift_check,$(1),$$(SCAN_NETLIST_$(1)),$$(CHECK_DIR)/$(1)/scan_shift)

$(1)-reset-x: $$(RESET_X_RTL_$(1)) tb/reset_x_$(1)_tb.sv tb/reset_x_unknown.svh
	@echo "$(1) reset check"
	@$$(call reset_x_check,$(1),$$(RESET_X_RTL_$(1)),$$(CHECK_DIR)/$(1)/reset_x)
endef

$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

# the shift check must fail on a partition netlist with two scan inputs of
# chain 2 swapped and one of chain 5 tied low, in simulation, and pass the
# other six chains
SCAN_BAD_DIR = $(CHECK_DIR)/bb_band/scan_shift_bad
.PHONY: test-scan-shift test-reset-x
test-scan-shift: $(SCAN_NETLIST_bb_band) $(SCAN_LOGS_bb_band) tests/cases/bad_scan_chain.py scripts/scan_shift.py tb/scan_shift_tb.sv
	@mkdir -p $(SCAN_BAD_DIR)
	python3 tests/cases/bad_scan_chain.py $(SCAN_NETLIST_bb_band) bb_band $(SCAN_BAD_DIR)/netlist.v
	@if $(call scan_shift_check,bb_band,$(SCAN_BAD_DIR)/netlist.v,$(SCAN_BAD_DIR)) > /dev/null; then \
	  echo "the scan shift check passed broken chains"; exit 1; fi
	@grep -E '^ +[25] .* FAIL fail,' $(SCAN_BAD_DIR)/report.txt
	@test $$(grep -cE '^ +[0-9]+ .* PASS pass,' $(SCAN_BAD_DIR)/report.txt) -eq 6
	@echo "the scan shift check failed chains 2 and 5 alone, as it must"

# the reset check must fail on the partition with the dump link's packet
# state left out of the reset
RESET_BAD_DIR = $(CHECK_DIR)/bb_band/reset_x_bad
test-reset-x: tests/cases/bad_reset.sh $(RESET_X_RTL_bb_band) tb/reset_x_bb_band_tb.sv
	tests/cases/bad_reset.sh $(RESET_BAD_DIR)
	@if $(call reset_x_check,bb_band,$(filter-out rtl/band/bb_dump_link.v,$(RESET_X_RTL_bb_band)) \
	  $(RESET_BAD_DIR)/bb_dump_link.v,$(RESET_BAD_DIR)); then \
	  echo "the reset check passed a dump link without its reset"; exit 1; fi
	@grep -q '^unknown: dump_valid' $(RESET_BAD_DIR)/sim.log
	@echo "the reset check failed the dump link without its reset, as it must"

# the partition's code window, driven at its ports: 300 refills of halves
# that the window does not expect must all be counted in REFILLS_DROPPED.
# RTL and folder; only an exit code of 0 with the testbench's pass line passes.
window_check = mkdir -p $(2) && \
  printf '%s\n' $(1) $(foreach model,$(RESET_X_MODELS_bb_band),'-v $(model)') tb/bb_band_window_tb.sv > $(2)/files.f && \
  start=$$(date +%s) && \
  { $(call sim_run,bb_band_window_tb,$(2)/files.f) > $(2)/sim.log 2>&1; echo "exit code $$?" >> $(2)/sim.log; } && \
  grep -E '^(fault|REFILLS_DROPPED|WINDOW|exit code)' $(2)/sim.log && echo "$$(( $$(date +%s) - start )) s" && \
  grep -q '^exit code 0$$' $(2)/sim.log && grep -q '^WINDOW PASS' $(2)/sim.log

.PHONY: bb_band-window test-bb-band-window
bb_band-window: $(RTL_bb_band) tb/bb_band_window_tb.sv
	@echo "bb_band window check"
	@$(call window_check,$(RTL_bb_band),$(CHECK_DIR)/bb_band/window)

# the window check must fail on a lane that takes a repeated refill as a
# duplicate whatever its half, and on a command unit that lets a read behind
# a waiting response be taken as done
WINDOW_BAD_DIR = $(CHECK_DIR)/bb_band/window_bad
WINDOW_READ_DIR = $(CHECK_DIR)/bb_band/window_read
test-bb-band-window: tests/cases/bad_refill_repeat.patch tests/cases/bad_read_behind_response.patch $(RTL_bb_band) \
  tb/bb_band_window_tb.sv
	@mkdir -p $(WINDOW_BAD_DIR) $(WINDOW_READ_DIR)
	cp rtl/band/bb_lane.v $(WINDOW_BAD_DIR)/bb_lane.v
	patch --batch --fuzz=0 --no-backup-if-mismatch $(WINDOW_BAD_DIR)/bb_lane.v < $<
	@if $(call window_check,$(filter-out rtl/band/bb_lane.v,$(RTL_bb_band)) $(WINDOW_BAD_DIR)/bb_lane.v,$(WINDOW_BAD_DIR)); then \
	  echo "the window check passed a lane that drops repeated refills uncounted"; exit 1; fi
	@grep '^WINDOW FAIL REFILLS_DROPPED [0-9]* for 300 unexpected refills' $(WINDOW_BAD_DIR)/sim.log
	@echo "the window check failed the lane without the repeat's half test, as it must"
	cp rtl/band/bb_command.v $(WINDOW_READ_DIR)/bb_command.v
	patch --batch --fuzz=0 --no-backup-if-mismatch $(WINDOW_READ_DIR)/bb_command.v < $(word 2,$^)
	@if $(call window_check,$(filter-out rtl/band/bb_command.v,$(RTL_bb_band)) $(WINDOW_READ_DIR)/bb_command.v,$(WINDOW_READ_DIR)); then \
	  echo "the window check passed a command unit that drops a read behind a response"; exit 1; fi
	@grep '^WINDOW FAIL 1 responses to two reads behind a held dump link' $(WINDOW_READ_DIR)/sim.log
	@echo "the window check failed the command unit that drops a read behind a response, as it must"

# sign-off
# every level from its sources to GDS, then the sign-off command on the
# partition and on the top, one whole run at a time, and the project's own
# checks of what the command does not measure
SIGNOFF_OUT := build/signoff
SIGNOFF_ARGS ?=
FLAT_CORNERS := SS FF
# clock arrival at the registers of paths across a partition's edge, as a
# distance from the mean arrival over all clk_core registers (see the
# specification, Timing margins)
PORT_SKEW_PS ?= 60

.PHONY: signoff signoff-bb_band signoff-isfahan_bb own-checks
signoff: own-checks
	@echo "signoff: both levels judged, own checks passed"

signoff-bb_band: build/bb_band/11_final.odb build/bb_band/final.gds build/bb_band/11_final.png
	$(SIGNOFF) run signoff/bb_band.toml $(SIGNOFF_ARGS)

signoff-isfahan_bb: signoff-bb_band build/isfahan_bb/11_final.odb build/isfahan_bb/final.gds build/isfahan_bb/11_final.png
	$(SIGNOFF) run signoff/isfahan_bb.toml $(SIGNOFF_ARGS)

own-checks: signoff-isfahan_bb
	$(MAKE) --no-print-directory -k floorplan-checks check-cells-bb_band check-cells-isfahan_bb \
	  bb_band-scan-shift isfahan_bb-scan-shift bb_band-reset-x isfahan_bb-reset-x bb_band-window flat-timing \
	  test-bump-sources test-check-floorplan test-check-top-floorplan test-check-cells test-scan-shift test-reset-x \
	  test-bb-band-window test-flat-timing

# the partition's floorplan targets on its placed layout, the top's on its
# routed one, where the keep-out must hold no wire
.PHONY: floorplan-checks
floorplan-checks: build/bb_band/6_place.odb build/isfahan_bb/11_final.odb
	LEVEL=bb_band CHECK_DEF=build/bb_band/6_place.def $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl
	CHECK_DEF=build/isfahan_bb/11_final.def $(OPENROAD) -exit -no_splash scripts/check_top_floorplan.tcl

# SLVT share and utilization of a level's routed layout
.PHONY: check-cells-bb_band check-cells-isfahan_bb test-check-cells
check-cells-bb_band check-cells-isfahan_bb: check-cells-%: build/%/11_final.odb scripts/check_cells.tcl
	LEVEL=$* CHECK_DEF=build/$*/11_final.def $(OPENROAD) -exit -no_splash scripts/check_cells.tcl

# the check must fail on the placed partition with its LVT cells turned SLVT
# the supply bumps in the top's configurations, against their generator; a
# copy with one feed point moved must fail
.PHONY: test-bump-sources
test-bump-sources: scripts/bump_sources.py signoff/isfahan_bb.toml signoff/isfahan_bb_eco.toml
	python3 scripts/bump_sources.py --check signoff/isfahan_bb.toml signoff/isfahan_bb_eco.toml
	@mkdir -p build/isfahan_bb/tests
	sed 's/\["M9", 29.392, 20.2\]/["M9", 29.392, 21.2]/' signoff/isfahan_bb.toml > build/isfahan_bb/tests/bad_bump_sources.toml
	@if python3 scripts/bump_sources.py --check build/isfahan_bb/tests/bad_bump_sources.toml \
	  > build/isfahan_bb/tests/bad_bump_sources.log 2>&1; then \
	  echo "bump_sources.py passed a moved feed point"; exit 1; fi
	@grep "^FAIL" build/isfahan_bb/tests/bad_bump_sources.log
	@echo "bump_sources.py failed the moved feed point, as it must"

test-check-cells: build/bb_band/6_place.odb tests/cases/slvt_heavy.tcl scripts/check_cells.tcl
	@mkdir -p build/bb_band/tests
	LEVEL=bb_band CHECK_DEF=build/bb_band/6_place.def BAD_DEF=build/bb_band/tests/slvt_heavy.def \
	  $(OPENROAD) -exit -no_splash tests/cases/slvt_heavy.tcl > build/bb_band/tests/slvt_heavy_write.log 2>&1
	@if LEVEL=bb_band CHECK_DEF=build/bb_band/tests/slvt_heavy.def \
	  $(OPENROAD) -exit -no_splash scripts/check_cells.tcl > build/bb_band/tests/slvt_heavy.log 2>&1; then \
	  echo "check_cells passed an SLVT-heavy layout"; exit 1; fi
	@grep "^FAIL SLVT" build/bb_band/tests/slvt_heavy.log
	@echo "check_cells failed the SLVT-heavy layout, as it must"

# flat timing reads the netlists and parasitics that both levels' sign-off
# runs extracted, at SS for setup and FF for hold
.PHONY: flat-timing test-flat-timing
flat_run = TOP_NETLIST=$(SIGNOFF_OUT)/isfahan_bb-base/layout/final.v \
  BAND_NETLIST=$(SIGNOFF_OUT)/bb_band-base/layout/final.v \
  TOP_SPEF=$(SIGNOFF_OUT)/isfahan_bb-base/parasitics/$(1).spef \
  BAND_SPEF=$(SIGNOFF_OUT)/bb_band-base/parasitics/$(1).spef \
  CORNER=$(1) FLAT_SDC=$(2) PORT_SKEW_PS=$(PORT_SKEW_PS) FLAT_REPORT=$(3).rpt \
  sta -exit scripts/flat_timing.tcl > $(3).log 2>&1

flat-timing:
	@mkdir -p build/flat
	@status=0; for corner in $(FLAT_CORNERS); do \
	  $(call flat_run,$$corner,constraints/isfahan_bb/func.sdc,build/flat/flat_$$corner) || status=1; \
	  grep -E "^(PASS|FAIL)" build/flat/flat_$$corner.log || { echo "flat timing at $$corner gave no verdict"; status=1; }; \
	done; exit $$status

# the check must fail when one partition's clock arrives 150 ps late
test-flat-timing: tests/cases/flat_late_partition.sdc scripts/flat_timing.tcl
	@mkdir -p build/flat
	@if $(call flat_run,FF,tests/cases/flat_late_partition.sdc,build/flat/flat_late_partition); then \
	  echo "flat timing passed a late partition clock"; exit 1; fi
	@grep -E "^FAIL (flat hold slack|port registers within)" build/flat/flat_late_partition.log
	@if grep -E "^FAIL .*(cannot be read|no timing path|no path crosses)" build/flat/flat_late_partition.log; then \
	  echo "flat timing failed for a missing input, not for the late clock"; exit 1; fi
	@echo "flat timing failed the late partition clock, as it must"

# eco revision
# The eco revision's sources are copies of rtl/, model/ and tb/ with every
# patch in eco/ applied, so that the base sources still build the frozen
# database. A patch whose context does not match exactly stops the copy. Its
# design files are the base ones with the copies' paths and the eco run
# added to the bench.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE_SOURCES := $(sort $(wildcard rtl/*/* model/* tb/*))
ECO_RTL_bb_band := $(addprefix $(ECO_SRC)/,$(BB_BAND_RTL) $(COMMON_RTL))
ECO_DESIGNS := $(ECO_SRC)/design.json $(ECO_SRC)/bb_band.json

# the design files are written with the copy, because remaking the copy
# removes them and the sign-off configurations read them without make
$(ECO_SRC)/patched: $(ECO_PATCHES) $(ECO_BASE_SOURCES) design.json designs/bb_band.json eco/design_file.py
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 eco/design_file.py design.json $(ECO_SRC)/design.json --prefix $(ECO_SRC) --run test=eco
	python3 eco/design_file.py designs/bb_band.json $(ECO_SRC)/bb_band.json --prefix $(ECO_SRC) --run test=eco
	touch $@

$(ECO_RTL_bb_band) $(ECO_DESIGNS): $(ECO_SRC)/patched ;

.PHONY: eco-sources eco-synth bb_band-eco-reset-x
eco-sources: $(ECO_SRC)/patched

# synthesis of the patched partition, with the base's libraries and settings
$(ECO_DIR)/bb_band/%: MACROS = $(MACROS_bb_band)
$(ECO_DIR)/bb_band/1_synth.inputs: FORCE $(ECO_RTL_bb_band) constraints/bb_band/func.sdc tools/synth.tcl tools/tools.mk
	$(call stamp,$(SYNTH_LIBS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(BLACKBOXES_bb_band) $(THREADS))
$(ECO_DIR)/bb_band/1_synth.v: $(ECO_DIR)/bb_band/1_synth.inputs
	$(call run_stage,eco/bb_band,1_synth,$(call synth_run,bb_band,$(ECO_DIR)/bb_band/synth,$(ECO_RTL_bb_band),constraints/bb_band/func.sdc,$(BLACKBOXES_bb_band)))
	cp $(ECO_DIR)/bb_band/synth/netlist.v $@

eco-synth: $(ECO_DIR)/bb_band/1_synth.v

# the partition's reset check on the patched RTL
bb_band-eco-reset-x: MACROS = $(MACROS_bb_band)
bb_band-eco-reset-x: $(ECO_RTL_bb_band) tb/reset_x_bb_band_tb.sv tb/reset_x_unknown.svh
	@echo "bb_band eco reset check"
	@$(call reset_x_check,bb_band,$(ECO_RTL_bb_band),$(CHECK_DIR)/eco/bb_band/reset_x)

# The copy must stop at a patch whose context has moved. The stale patch has
# one changed context line, which patch would take with its default fuzz.
ECO_TEST_SOURCES := $(ECO_DIR)/tests/stale
.PHONY: test-eco-sources test-eco-bench
test-eco-sources: tests/cases/eco_stale.patch
	@mkdir -p $(ECO_DIR)/tests
	@if $(MAKE) --no-print-directory ECO_SRC=$(ECO_TEST_SOURCES) ECO_PATCHES=$< $(ECO_TEST_SOURCES)/patched \
	  > $(ECO_DIR)/tests/stale.log 2>&1; then echo "the eco copy took a stale patch"; exit 1; fi
	@grep "^Hunk #1 FAILED" $(ECO_DIR)/tests/stale.log
	@test ! -e $(ECO_TEST_SOURCES)/patched
	@echo "the eco copy stopped at the stale patch, as it must"

# the eco run must fail on the base RTL, whose taps still follow blanked samples
ECO_TEST_BENCH := $(ECO_DIR)/tests/bench_base
test-eco-bench: $(ECO_SRC)/patched
	@mkdir -p $(ECO_TEST_BENCH)
	@printf '%s\n' +incdir+$(ECO_SRC)/tb $(addprefix $(ECO_SRC)/,model/isfahan_model_pkg.sv tb/isfahan_bb_tb_pkg.sv tb/isfahan_bb_tb.sv) \
	  $(foreach dir,top band common macros,'-y rtl/$(dir)') +libext+.v '-v $(SIM_CLOCK_GATE)' > $(ECO_TEST_BENCH)/files.f
	@$(call sim_run,isfahan_bb_tb,$(ECO_TEST_BENCH)/files.f) +test=eco +period_ns=0.9775 > $(ECO_TEST_BENCH)/eco.log 2>&1 || true
	@if [ "$$(grep -v '^- ' $(ECO_TEST_BENCH)/eco.log | tail -n 1)" = "BENCH PASS" ]; then \
	  echo "the eco run passed the base RTL"; exit 1; fi
	@grep -m 1 "^BENCH FAIL .*: dump band" $(ECO_TEST_BENCH)/eco.log
	@grep -v '^- ' $(ECO_TEST_BENCH)/eco.log | tail -n 1
	@echo "the eco run failed the base RTL, as it must"

# hand-off
# Each revision's views of both levels go to build/handoff/REVISION/LEVEL.
# Layouts, netlists and the partition's abstract and timing views are copied
# from the layout's outputs. SPEF and the top's timing model are written from
# the routed database one corner a session, and the SDC of each mode and the
# netlist with supplies over the SS parasitics. The eco revision's partition
# comes from the ECO stage, and its top is the base top around it. Run make
# with THREADS=8, as the layout was built, because the stages' stamps hold it.
HANDOFF_DIR := build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
ECO_DIR ?= build/eco
corner_name = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

# the partition of each revision: its folder and routed database, and the top's GDS
HANDOFF_BAND_base := build/bb_band
HANDOFF_BAND_eco := $(ECO_DIR)/bb_band
HANDOFF_BAND_DB_base := build/bb_band/11_final.odb
HANDOFF_BAND_DB_eco := $(ECO_DIR)/bb_band/11_final.odb
HANDOFF_TOP_GDS_base := build/isfahan_bb/final.gds
HANDOFF_TOP_GDS_eco := $(ECO_DIR)/isfahan_bb/final.gds

handoff_views = $(foreach level,$(LEVELS),$(addprefix $(HANDOFF_DIR)/$(1)/$(level)/$(level),\
  .gds .lef .v _power.v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)))

# revision, level, database, corner, view and further settings
handoff_session = LEVEL=$(2) CORNER=$(4) HANDOFF_VIEW=$(5) HANDOFF_DB=$(3) HANDOFF_OUT=$(HANDOFF_DIR)/$(1)/$(2) \
  BAND_LEF=$(HANDOFF_BAND_$(1))/bb_band.lef BAND_LIB=$(HANDOFF_BAND_$(1))/bb_band_ss.lib $(6) \
  $(PNR) -exit -no_splash -threads $(HANDOFF_THREADS) flow/handoff.tcl

# revision, level, step and command; logs and run times go to build/handoff/logs/REVISION
define handoff_step
	@mkdir -p $(HANDOFF_DIR)/logs/$(1) $(HANDOFF_DIR)/$(1)/$(2)
	@echo "hand-off $(1) $(2) $(3)"
	@start=$$(date +%s); \
	if ! $(4) > $(HANDOFF_DIR)/logs/$(1)/$(2)_$(3).log 2>&1; then \
	  tail -n 20 $(HANDOFF_DIR)/logs/$(1)/$(2)_$(3).log; echo "hand-off $(1) $(2) $(3) failed"; exit 1; \
	fi; \
	echo "$(2) $(3) $$(( $$(date +%s) - start )) s" | tee $(HANDOFF_DIR)/logs/$(1)/$(2)_$(3).time
endef

handoff_copy = @mkdir -p $(@D) && cp $< $@ && echo "hand-off $@"

# the top's timing model is written from its func constraints without the
# input drivers, because a driving cell on a clock port would be counted
# into every arc of the model
$(HANDOFF_DIR)/work/isfahan_bb_view.sdc: constraints/isfahan_bb/func.sdc
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@
	@if cmp -s $< $@; then echo "$<: no driving cell to take out"; exit 1; fi

define handoff_rules
# partition
$(HANDOFF_DIR)/$(1)/bb_band/bb_band.gds: $(HANDOFF_BAND_$(1))/final.gds
	$$(handoff_copy)
$(HANDOFF_DIR)/$(1)/bb_band/bb_band.v: $(HANDOFF_BAND_$(1))/final.v
	$$(handoff_copy)
$(HANDOFF_DIR)/$(1)/bb_band/bb_band.lef: $(HANDOFF_BAND_$(1))/bb_band.lef
	$$(handoff_copy)
$(HANDOFF_DIR)/$(1)/bb_band/bb_band_%.lib: $(HANDOFF_BAND_$(1))/bb_band_%.lib
	$$(handoff_copy)

$(HANDOFF_DIR)/$(1)/bb_band/bb_band_%.spef: $(HANDOFF_BAND_DB_$(1)) flow/handoff.tcl $$(FLOW_bb_band)
	$$(call handoff_step,$(1),bb_band,$$*,$$(call handoff_session,$(1),bb_band,$$<,$$(call corner_name,$$*),corner,\
	  TIMING_VIEW=1 HANDOFF_SDC=constraints/bb_band/func.sdc))

$(HANDOFF_DIR)/$(1)/bb_band/bb_band_func.sdc $(HANDOFF_DIR)/$(1)/bb_band/bb_band_power.v &: \
  $(HANDOFF_BAND_DB_$(1)) $(HANDOFF_DIR)/$(1)/bb_band/bb_band_ss.spef flow/handoff.tcl $$(FLOW_bb_band)
	$$(call handoff_step,$(1),bb_band,func,$$(call handoff_session,$(1),bb_band,$$<,SS,mode,\
	  MODE=func HANDOFF_SDC=constraints/bb_band/func.sdc))

$(HANDOFF_DIR)/$(1)/bb_band/bb_band_shift.sdc: \
  $(HANDOFF_BAND_DB_$(1)) $(HANDOFF_DIR)/$(1)/bb_band/bb_band_ss.spef flow/handoff.tcl $$(FLOW_bb_band) constraints/bb_band/shift.sdc
	$$(call handoff_step,$(1),bb_band,shift,$$(call handoff_session,$(1),bb_band,$$<,SS,mode,\
	  MODE=shift HANDOFF_SDC=constraints/bb_band/shift.sdc))

# top, around the revision's partition
$(HANDOFF_DIR)/$(1)/isfahan_bb/isfahan_bb.gds: $(HANDOFF_TOP_GDS_$(1))
	$$(handoff_copy)
$(HANDOFF_DIR)/$(1)/isfahan_bb/isfahan_bb.v: build/isfahan_bb/final.v
	$$(handoff_copy)

$(HANDOFF_DIR)/$(1)/isfahan_bb/isfahan_bb_%.spef $(HANDOFF_DIR)/$(1)/isfahan_bb/isfahan_bb_%.lib: \
  build/isfahan_bb/11_final.odb $(HANDOFF_BAND_$(1))/bb_band.lef $(HANDOFF_BAND_$(1))/bb_band_%.lib \
  $(HANDOFF_DIR)/work/isfahan_bb_view.sdc flow/handoff.tcl $$(FLOW_isfahan_bb)
	$$(call handoff_step,$(1),isfahan_bb,$$*,$$(call handoff_session,$(1),isfahan_bb,$$<,$$(call corner_name,$$*),corner,\
	  TIMING_VIEW=1 HANDOFF_SDC=$(HANDOFF_DIR)/work/isfahan_bb_view.sdc))

$(HANDOFF_DIR)/$(1)/isfahan_bb/isfahan_bb_func.sdc $(HANDOFF_DIR)/$(1)/isfahan_bb/isfahan_bb_power.v \
  $(HANDOFF_DIR)/$(1)/isfahan_bb/isfahan_bb.lef &: build/isfahan_bb/11_final.odb \
  $(HANDOFF_DIR)/$(1)/isfahan_bb/isfahan_bb_ss.spef $(HANDOFF_BAND_$(1))/bb_band.lef $(HANDOFF_BAND_$(1))/bb_band_ss.lib \
  flow/handoff.tcl $$(FLOW_isfahan_bb)
	$$(call handoff_step,$(1),isfahan_bb,func,$$(call handoff_session,$(1),isfahan_bb,$$<,SS,mode,\
	  MODE=func HANDOFF_SDC=constraints/isfahan_bb/func.sdc))

$(HANDOFF_DIR)/$(1)/isfahan_bb/isfahan_bb_shift.sdc: build/isfahan_bb/11_final.odb \
  $(HANDOFF_DIR)/$(1)/isfahan_bb/isfahan_bb_ss.spef $(HANDOFF_BAND_$(1))/bb_band.lef $(HANDOFF_BAND_$(1))/bb_band_ss.lib \
  flow/handoff.tcl $$(FLOW_isfahan_bb) constraints/isfahan_bb/shift.sdc
	$$(call handoff_step,$(1),isfahan_bb,shift,$$(call handoff_session,$(1),isfahan_bb,$$<,SS,mode,\
	  MODE=shift HANDOFF_SDC=constraints/isfahan_bb/shift.sdc))

.PHONY: handoff-$(1)
handoff-$(1): $$(call handoff_views,$(1))
	@du -h $$(call handoff_views,$(1))
endef

$(foreach revision,base eco,$(eval $(call handoff_rules,$(revision))))

# the ECO's changes to the partition and its figures before and after
$(HANDOFF_DIR)/eco_delta.rst: $(SIGNOFF_OUT)/bb_band-base/report.json $(SIGNOFF_OUT)/bb_band-eco/report.json scripts/eco_delta.py
	@mkdir -p $(@D)
	python3 scripts/eco_delta.py --base $< --eco $(word 2,$^) --out $@

.PHONY: handoff test-eco-delta
handoff-eco: $(HANDOFF_DIR)/eco_delta.rst
handoff: handoff-base handoff-eco

# the delta must pass a pair of reports within the limits, and fail an ECO
# report without its count of moved cells and one with 151 cells added
ECO_DELTA_CASES := $(addprefix tests/cases/eco_delta_,base.json eco.json no_moved.json over.json)
test-eco-delta: scripts/eco_delta.py $(ECO_DELTA_CASES)
	@mkdir -p $(HANDOFF_DIR)/tests
	python3 scripts/eco_delta.py --base tests/cases/eco_delta_base.json --eco tests/cases/eco_delta_eco.json \
	  --out $(HANDOFF_DIR)/tests/eco_delta.rst
	@if python3 scripts/eco_delta.py --base tests/cases/eco_delta_base.json --eco tests/cases/eco_delta_no_moved.json \
	  --out $(HANDOFF_DIR)/tests/no_moved.rst > $(HANDOFF_DIR)/tests/no_moved.log 2>&1; then \
	  echo "eco_delta passed a report without cells_moved"; exit 1; fi
	@grep "^FAIL missing figure .*cells_moved" $(HANDOFF_DIR)/tests/no_moved.log
	@test ! -e $(HANDOFF_DIR)/tests/no_moved.rst
	@if python3 scripts/eco_delta.py --base tests/cases/eco_delta_base.json --eco tests/cases/eco_delta_over.json \
	  --out $(HANDOFF_DIR)/tests/over.rst > $(HANDOFF_DIR)/tests/over.log 2>&1; then \
	  echo "eco_delta passed 151 cells added"; exit 1; fi
	@grep "^FAIL cells added: 151 over 150" $(HANDOFF_DIR)/tests/over.log
	@echo "eco_delta failed the missing figure and the added cells over the limit, as it must"

# continuous integration runs the delta's test with the other own checks
check-layout: test-eco-delta

# ECO database
# The patched netlist's change is made as a script on the routed partition.
# Its changed logic is copied into the base's final database, placed and
# routed, and the result is saved as the eco revision's routed stage. The
# base's own final and view steps then fill it and write its netlist,
# abstract and timing views. They run in build/eco/root, where build/bb_band
# is the eco revision's folder, so that both revisions take exactly the same
# steps. The top stays as it is and takes the partition's new GDS and views.
ECO_BAND := $(ECO_DIR)/bb_band
ECO_ROOT := $(ECO_DIR)/root
ECO_BAND_VIEWS := $(foreach corner,ss tt ff,$(ECO_BAND)/bb_band_$(corner).lib)
ECO_KEEPOUT := $(ECO_BAND)/keepout.txt
eco_stage = ECO_NETLIST=$(ECO_BAND)/1_synth.v ECO_KEEPOUT=$(ECO_KEEPOUT) ECO_RESULTS=$(1) $(call layout,bb_band,flow/bb_band/eco.tcl)
eco_base_step = (cd $(ECO_ROOT) && $(2) $(call layout,bb_band,$(1)))

$(ECO_ROOT)/build/bb_band:
	mkdir -p $(ECO_ROOT)/build $(ECO_BAND)
	ln -sfn $(CURDIR)/flow $(ECO_ROOT)/flow
	ln -sfn $(CURDIR)/constraints $(ECO_ROOT)/constraints
	ln -sfn $(CURDIR)/$(ECO_BAND) $@

# the frozen top's wires over the partition, in its frame, and the blockages
# around them that keep the change's wires from closing the abstract over
# them. The growth is the abstract writer's default, which flow/abstract.tcl
# keeps.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
build/isfahan_bb/over_band.inputs: FORCE build/isfahan_bb/11_final.odb flow/isfahan_bb/over_band.tcl flow/bb_band/setup.tcl \
  $(FLOW_isfahan_bb) tools/tools.mk
	$(call stamp,$(THREADS))
build/isfahan_bb/over_band.txt: build/isfahan_bb/over_band.inputs
	$(call run_stage,isfahan_bb,11_over_band,$(call layout,isfahan_bb,flow/isfahan_bb/over_band.tcl))
$(ECO_BAND)/keepout.inputs: FORCE build/isfahan_bb/over_band.txt build/bb_band/bb_band.lef scripts/band_keepout.py
	$(call stamp,$(KLAYOUT_PYTHON))
$(ECO_KEEPOUT): $(ECO_BAND)/keepout.inputs
	$(call run_stage,eco/bb_band,10_keepout,$(KLAYOUT_PYTHON) scripts/band_keepout.py --wires build/isfahan_bb/over_band.txt \
	  --abstract build/bb_band/bb_band.lef --tech-lef $(firstword $(KIT_LEFS)) --bloat-factor 10 --out $@)

$(ECO_BAND)/10_eco.inputs: FORCE build/bb_band/11_final.odb $(ECO_BAND)/1_synth.v $(ECO_KEEPOUT) flow/bb_band/eco.tcl \
  flow/lib/eco.tcl $(EXTRACT_FLOW) $(FLOW_bb_band) tools/tools.mk
	$(call stamp,$(THREADS))
$(ECO_BAND)/10_route.odb $(ECO_BAND)/equiv.v &: $(ECO_BAND)/10_eco.inputs
	$(call run_stage,eco/bb_band,10_eco,$(call eco_stage,$(ECO_BAND)))
$(ECO_BAND)/logs/10_eco.log: $(ECO_BAND)/10_route.odb
	@test -f $@

$(ECO_BAND)/11_final.inputs: FORCE $(ECO_BAND)/10_route.odb flow/final.tcl $(EXTRACT_FLOW) $(FLOW_bb_band) tools/tools.mk
	$(call stamp,$(THREADS))
$(ECO_BAND)/11_final.odb $(ECO_BAND)/final.v &: $(ECO_BAND)/11_final.inputs | $(ECO_ROOT)/build/bb_band
	$(call run_stage,eco/bb_band,11_final,$(call eco_base_step,flow/final.tcl))

$(ECO_BAND)/8_abstract.inputs: FORCE $(ECO_BAND)/11_final.odb flow/abstract.tcl $(FLOW_bb_band) tools/tools.mk
	$(call stamp,$(THREADS))
$(ECO_BAND)/bb_band.lef $(ECO_BAND_VIEWS) &: $(ECO_BAND)/8_abstract.inputs | $(ECO_ROOT)/build/bb_band
	$(call run_stage,eco/bb_band,8_abstract,$(call eco_base_step,flow/abstract.tcl,TIMING_VIEW=1))
	$(call run_stage,eco/bb_band,8_abstract_tt,$(call eco_base_step,flow/abstract.tcl,CORNER=TT TIMING_VIEW=1))
	$(call run_stage,eco/bb_band,8_abstract_ff,$(call eco_base_step,flow/abstract.tcl,CORNER=FF TIMING_VIEW=1))

$(ECO_BAND)/final.gds: $(ECO_BAND)/11_final.odb flow/gds.py
	$(call run_stage,eco/bb_band,12_gds,klayout -zz -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(GDS_LEFS_bb_band)" -rd layout_def=$(ECO_BAND)/11_final.def -rd cell_gds="$(GDS_CELLS_bb_band)" \
	  -rd top=bb_band -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd blocks='' -rd out=$@ -r flow/gds.py)

# the frozen top's own layout with the partition's ECO GDS and abstract
ECO_TOP := $(ECO_DIR)/isfahan_bb
ECO_TOP_LEFS = $(filter-out $(BAND_LEF),$(GDS_LEFS_isfahan_bb)) $(ECO_BAND)/bb_band.lef
ECO_TOP_CELLS = $(filter-out $(BAND_GDS),$(GDS_CELLS_isfahan_bb)) $(ECO_BAND)/final.gds
$(ECO_TOP)/final.gds: build/isfahan_bb/11_final.odb $(ECO_BAND)/bb_band.lef $(ECO_BAND)/final.gds flow/gds.py
	$(call run_stage,eco/isfahan_bb,12_gds,klayout -zz -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(ECO_TOP_LEFS)" -rd layout_def=build/isfahan_bb/11_final.def -rd cell_gds="$(ECO_TOP_CELLS)" \
	  -rd top=isfahan_bb -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd blocks='$(GDS_BLOCKS_isfahan_bb)' -rd out=$@ -r flow/gds.py)

# the top's timing with the ECO partition's views
$(ECO_TOP)/reports/eco_setup_slow.rpt: build/isfahan_bb/11_final.odb $(ECO_BAND)/bb_band.lef $(ECO_BAND_VIEWS) flow/isfahan_bb/eco.tcl \
  $(EXTRACT_FLOW) $(FLOW_isfahan_bb)
	$(call run_stage,eco/isfahan_bb,11_timing,BAND_LEF=$(ECO_BAND)/bb_band.lef BAND_LIB=$(ECO_BAND)/bb_band_ss.lib \
	  ECO_RESULTS=$(ECO_TOP) $(call layout,isfahan_bb,flow/isfahan_bb/eco.tcl))

.PHONY: bb_band-eco bb_band-eco-abstract isfahan_bb-eco bb_band-eco-equiv bb_band-eco-scan-shift
bb_band-eco: $(ECO_BAND)/11_final.odb $(ECO_BAND)/final.gds
	@head -n 1 $(ECO_BAND)/reports/eco_changes.rpt
	@cat $(ECO_BAND)/reports/summary.txt
bb_band-eco-abstract: $(ECO_BAND)/bb_band.lef $(ECO_BAND_VIEWS)
isfahan_bb-eco: $(ECO_TOP)/final.gds $(ECO_TOP)/reports/eco_setup_slow.rpt

# equivalence of the ECO netlist with the patched RTL, as for the base, with
# the patched synthesis's stages as hints
ECO_EQUIV_DIR = $(or $(realpath build),$(error build/ is missing))/eco/bb_band/equiv
bb_band-eco-equiv: MACROS = $(MACROS_bb_band)
bb_band-eco-equiv: $(ECO_BAND)/equiv.v
	@grep -E '^[0-9a-f]{64}  ' $(ECO_BAND)/1_synth.inputs | sha256sum --quiet -c - \
	  || { echo "the patched RTL changed after synthesis, run make again"; exit 1; }
	rm -rf $(ECO_EQUIV_DIR) && mkdir -p $(ECO_EQUIV_DIR)/in $(ECO_BAND)/logs
	cp $(ECO_BAND)/equiv.v $(ECO_EQUIV_DIR)/in/net.v
	$(call equiv_reference,bb_band,$(ECO_EQUIV_DIR)/in/ref.v,$(ECO_RTL_bb_band)) > $(ECO_BAND)/logs/equiv_reference.log 2>&1
	cp -r $(ECO_BAND)/synth/stages $(ECO_EQUIV_DIR)/in/stages
	$(call equiv_job,bb_band,clk_core,scan_en) > $(ECO_EQUIV_DIR)/job.yaml
	$(call equiv_run,$(ECO_EQUIV_DIR),job.yaml) 2>&1 | tee $(CURDIR)/$(ECO_BAND)/logs/equiv.log

# scan shift of the ECO netlist, with the chain lengths that the ECO stage
# records as the stitch step does
ECO_SCAN_LOG := $(ECO_BAND)/logs/10_eco.log
ECO_SCAN_ARGS = --stitch-log $(ECO_SCAN_LOG) --library $(call macro_models,$(MACROS_bb_band))
bb_band-eco-scan-shift: $(ECO_BAND)/final.v $(ECO_SCAN_LOG) scripts/scan_shift.py tb/scan_shift_tb.sv
	@echo "bb_band eco scan shift: $(ECO_BAND)/final.v"
	@python3 scripts/scan_shift.py --top bb_band --chains $(SCAN_CHAINS_bb_band) --netlist $(ECO_BAND)/final.v \
	  $(ECO_SCAN_ARGS) --cells $(SIM_CELL_MODELS) --testbench tb/scan_shift_tb.sv --out $(ECO_BAND)/scan_shift \
	  --simulate '$(call sim_netlist_run,scan_shift_tb,$(ECO_BAND)/scan_shift/files.f)'

# the ECO stage must stop, before it routes, when the change adds more cells
# than allowed, here 20
ECO_TEST_DIR := $(ECO_BAND)/tests
.PHONY: test-bb_band-eco test-bb_band-eco-scan-shift
test-bb_band-eco: $(ECO_BAND)/10_eco.inputs
	@mkdir -p $(ECO_TEST_DIR)/limits
	@if ECO_MAX_ADDED=20 $(call eco_stage,$(ECO_TEST_DIR)/limits) > $(ECO_TEST_DIR)/limits.log 2>&1; then \
	  echo "the ECO stage passed a change over its cell limit"; exit 1; fi
	@grep -E "over 20 and 400$$" $(ECO_TEST_DIR)/limits.log
	@if grep -q "Start detail routing" $(ECO_TEST_DIR)/limits.log; then \
	  echo "the ECO stage routed a change over its cell limit"; exit 1; fi
	@echo "the ECO stage stopped at the cell limit, as it must"

# the shift check of the ECO netlist, given the base's stitch record, must
# fail the chain that took the new registers, and that chain alone
test-bb_band-eco-scan-shift: $(ECO_BAND)/final.v $(ECO_SCAN_LOG) build/bb_band/logs/5_stitch.log scripts/scan_shift.py tb/scan_shift_tb.sv
	@mkdir -p $(ECO_TEST_DIR)
	@chain=$$(sed -n 's/^scan: the new registers follow .* on chain \([0-9]*\)$$/\1/p' $(ECO_SCAN_LOG)); \
	test -n "$$chain" || { echo "$(ECO_SCAN_LOG) names no chain for the new registers"; exit 1; }; \
	if python3 scripts/scan_shift.py --top bb_band --chains $(SCAN_CHAINS_bb_band) --netlist $(ECO_BAND)/final.v \
	  $(SCAN_ARGS_bb_band) --cells $(SIM_CELL_MODELS) --testbench tb/scan_shift_tb.sv --out $(ECO_TEST_DIR)/scan_shift \
	  --simulate '$(call sim_netlist_run,scan_shift_tb,$(ECO_TEST_DIR)/scan_shift/files.f)' > /dev/null; then \
	  echo "the scan shift check passed the ECO netlist with the base's chain lengths"; exit 1; fi; \
	grep -E "^ +$$chain .* FAIL " $(ECO_TEST_DIR)/scan_shift/report.txt; \
	test $$(grep -cE '^ +[0-9]+ .* PASS pass,' $(ECO_TEST_DIR)/scan_shift/report.txt) -eq 7; \
	echo "the scan shift check failed chain $$chain alone, as it must"

# sign-off of the eco revision
# After the base, the ECO partition and the frozen top around it are judged
# with their own configurations, and the ECO's own checks and the hand-off
# views of both revisions follow.
.PHONY: signoff-eco signoff-bb_band-eco signoff-isfahan_bb-eco
signoff-bb_band-eco: signoff-isfahan_bb eco-sources $(ECO_BAND)/11_final.odb $(ECO_BAND)/final.gds
	$(SIGNOFF) run signoff/bb_band_eco.toml $(SIGNOFF_ARGS)

signoff-isfahan_bb-eco: signoff-bb_band-eco $(ECO_TOP)/final.gds $(ECO_BAND)/bb_band.lef $(ECO_BAND_VIEWS)
	$(SIGNOFF) run signoff/isfahan_bb_eco.toml $(SIGNOFF_ARGS)

signoff-eco: signoff-isfahan_bb-eco
	$(MAKE) --no-print-directory -k bb_band-eco-equiv bb_band-eco-scan-shift bb_band-eco-reset-x \
	  test-bb_band-eco test-bb_band-eco-scan-shift test-eco-sources test-eco-bench handoff

signoff: signoff-eco
