DESIGN_TOP = mcfe
RTL_FILES = rtl/mcfe_pkg.sv rtl/mcfe.sv rtl/mcfe_axi.sv rtl/mcfe_clock_gate.sv rtl/mcfe_clock_invert.sv \
  rtl/mcfe_clock_mux.sv rtl/mcfe_clocks_resets.sv rtl/mcfe_join.sv rtl/mcfe_meta.sv rtl/mcfe_meta_way.sv \
  rtl/mcfe_regs.sv rtl/mcfe_req_port.sv rtl/mcfe_reset_sync.sv rtl/mcfe_rob.sv rtl/mcfe_rob_out.sv \
  rtl/mcfe_rob_state.sv rtl/mcfe_rob_store.sv rtl/mcfe_rx_fifo.sv rtl/mcfe_rx_lane.sv rtl/mcfe_sram_rf.sv \
  rtl/mcfe_sram_size.sv rtl/mcfe_sram_tag.sv rtl/mcfe_sync.sv rtl/mcfe_trim.sv rtl/mcfe_tx_lane.sv \
  rtl/mcfe_wbuf.sv

BUILD_DIR = build/flow
THREADS = 4
PLACE_THREADS = 8

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef
MACROS = fakeram7_64x28 fakeram7_64x256 fakeregfile_128x64

# slow corner, LVT first; the macros come last, since the first library sets the units
VT_LIBS = $(foreach vt,$(1),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SLOW_LIBS = $(call VT_LIBS,LVT SLVT) $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS = $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS = $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
TAP_CELL = TAPCELL_ASAP7_75t_L

# Flops without a scan twin are barred, so that every register can take a scan flop after the floorplan.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL* SDF* ICG* DFFASRHQN*

SDC_FUNC = constraints/func.sdc
SDC_SHIFT = constraints/shift.sdc
SDC_FILES = $(wildcard constraints/*.sdc constraints/*/*.sdc)

export DESIGN_TOP RTL_FILES BUILD_DIR THREADS PLATFORM_DIR SLOW_LIBS TECH_LEF CELL_LEFS MACRO_LEFS TAP_CELL
export DONT_USE_CELLS SDC_FUNC SDC_SHIFT
export SYNTH_NETLIST = $(BUILD_DIR)/synth.v
export SYNTH_STAGES = $(BUILD_DIR)/synth_stages

include tools/tools.mk

.PHONY: synth floorplan pdn scan place equivalence early check-floorplan clean model bench function ci ci-lanes ci-layout picture reset-x reset-x-netlist status-w1c bench-4state reorder-depth macro-views stitch scan-shift scan-shift-final reset-x-final signoff
.DELETE_ON_ERROR:

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
scan: $(BUILD_DIR)/scan.odb
place: $(BUILD_DIR)/place.def $(BUILD_DIR)/place_func.rpt $(BUILD_DIR)/place_shift.rpt

$(BUILD_DIR)/synth.v: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
	mkdir -p $(BUILD_DIR)
	$(call synthesize,$(BUILD_DIR)/synth.log)

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.v flow/floorplan.tcl flow/settings.tcl flow/kit.tcl
	$(call layout,flow/floorplan.tcl,$(BUILD_DIR)/floorplan.log,$(THREADS))

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/floorplan.odb flow/pdn.tcl
	$(call layout,flow/pdn.tcl,$(BUILD_DIR)/pdn.log,$(THREADS))

$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/pdn.odb flow/scan.tcl
	$(call layout,flow/scan.tcl,$(BUILD_DIR)/scan.log,$(THREADS))

$(BUILD_DIR)/place.def: $(BUILD_DIR)/scan.odb flow/place.tcl $(SDC_FILES)
	$(call layout,flow/place.tcl,$(BUILD_DIR)/place.log,$(PLACE_THREADS))

$(BUILD_DIR)/place_%.rpt: $(BUILD_DIR)/place.def flow/report.tcl $(SDC_FILES)
	MODE=$* $(call layout,flow/report.tcl,$(BUILD_DIR)/report_$*.log,$(THREADS))

# the stitched netlist, with the scan enable low and the scan outputs left out
equivalence: $(BUILD_DIR)/stitch.def
	$(call prove,$(BUILD_DIR)/equivalence,$(BUILD_DIR)/stitch.v,scan_out)

# The early run times two modes at three corners, a session on one thread each. With three cores it ends about
# three minutes ahead of the function checks in CI.
EARLY_CORES = 3

early: $(BUILD_DIR)/stitch.def $(MACRO_VIEWS)
	timeout 1800 signoff run signoff/mcfe.toml --early $(BUILD_DIR)/stitch.def --out $(BUILD_DIR)/early -j $(EARLY_CORES)

check-floorplan: $(BUILD_DIR)/place.def
	STAGE=floorplan $(call layout,scripts/check_floorplan.tcl,$(BUILD_DIR)/check_floorplan.log,$(THREADS))
	STAGE=place $(call layout,scripts/check_floorplan.tcl,$(BUILD_DIR)/check_place.log,$(THREADS))

# scan chains stitched by location on the placed database, and a shift through every chain
stitch: $(BUILD_DIR)/stitch.def

$(BUILD_DIR)/stitch.def: $(BUILD_DIR)/place.def flow/stitch.tcl $(SDC_FILES)
	$(call layout,flow/stitch.tcl,$(BUILD_DIR)/stitch.log,$(THREADS))

scan-shift: $(BUILD_DIR)/stitch.def
	scripts/scan_shift_check.sh -o $(BUILD_DIR)/scan_shift -n $(BUILD_DIR)/stitch.v -c $(BUILD_DIR)/stitch_chains.txt

# clock tree, routing and the GDS merge, outside CI for now

# fast corner, for hold
FAST_VT_LIBS = $(foreach vt,$(1),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)
FAST_LIBS = $(call FAST_VT_LIBS,LVT SLVT) $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export FAST_LIBS

CTS_THREADS = 8
ROUTE_THREADS = 8
MEASURE_THREADS = 2

# the memory macros have no drawn view, so their cells stay empty in the GDS
PYTHON_EXE ?= /opt/eda/bin/python3
GDS_FILES = $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY = fakeram7_* fakeregfile_*
export GDS_FILES GDS_ALLOW_EMPTY

.PHONY: cts route eco gds final-report targets handoff cell-growth clock-levels hold-causes

cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/stitch.def flow/cts.tcl flow/settings.tcl flow/kit.tcl $(SDC_FILES)
	$(call layout,flow/cts.tcl,$(BUILD_DIR)/cts.log,$(CTS_THREADS))

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/cts.odb flow/route.tcl flow/clock_balance.tcl flow/settings.tcl flow/kit.tcl $(SDC_FILES)
	$(call layout,flow/route.tcl,$(BUILD_DIR)/route.log,$(ROUTE_THREADS))

# repairs on extracted wires and leftover markers
$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/route.odb flow/eco.tcl flow/clock_balance.tcl flow/settings.tcl flow/kit.tcl tools/layout_hooks.tcl $(SDC_FILES)
	$(call layout,flow/eco.tcl,$(BUILD_DIR)/eco.log,$(ROUTE_THREADS))

$(BUILD_DIR)/eco.def: $(BUILD_DIR)/eco.odb
	touch -c $@

# The repaired layout's parasitics by the sign-off's extractor, then its timing at one corner and in one mode a
# session; the finishing stage trims the forwarded clocks and pads the ends short of hold from these, and a
# second round pads again from the same measurements on the first round's result.
$(BUILD_DIR)/eco.spef $(BUILD_DIR)/finish.spef: $(BUILD_DIR)/%.spef: $(BUILD_DIR)/%.def flow/extract.tcl
	STAGE=$* timeout 1800 openroad -no_splash -exit flow/extract.tcl > $(BUILD_DIR)/extract_$*.log 2>&1 || (tail -20 $(BUILD_DIR)/extract_$*.log; exit 1)

MEASURES = $(foreach mode,func shift,$(foreach corner,slow typical fast,$(BUILD_DIR)/measure_$(mode)_$(corner).txt))
MEASURES2 = $(subst measure_,measure2_,$(MEASURES))

$(BUILD_DIR)/measure_func_%.txt: $(BUILD_DIR)/eco.odb $(BUILD_DIR)/eco.spef flow/measure.tcl flow/settings.tcl $(SDC_FILES)
	STAGE=eco MODE=func CORNER=$* $(call layout,flow/measure.tcl,$(BUILD_DIR)/measure_func_$*.log,$(MEASURE_THREADS))

$(BUILD_DIR)/measure_shift_%.txt: $(BUILD_DIR)/eco.odb $(BUILD_DIR)/eco.spef flow/measure.tcl flow/settings.tcl $(SDC_FILES)
	STAGE=eco MODE=shift CORNER=$* $(call layout,flow/measure.tcl,$(BUILD_DIR)/measure_shift_$*.log,$(MEASURE_THREADS))

$(BUILD_DIR)/measure2_func_%.txt: $(BUILD_DIR)/finish.odb $(BUILD_DIR)/finish.spef flow/measure.tcl flow/settings.tcl $(SDC_FILES)
	STAGE=finish MODE=func CORNER=$* $(call layout,flow/measure.tcl,$(BUILD_DIR)/measure2_func_$*.log,$(MEASURE_THREADS))

$(BUILD_DIR)/measure2_shift_%.txt: $(BUILD_DIR)/finish.odb $(BUILD_DIR)/finish.spef flow/measure.tcl flow/settings.tcl $(SDC_FILES)
	STAGE=finish MODE=shift CORNER=$* $(call layout,flow/measure.tcl,$(BUILD_DIR)/measure2_shift_$*.log,$(MEASURE_THREADS))

$(BUILD_DIR)/finish.odb: $(BUILD_DIR)/eco.odb $(MEASURES) flow/finish.tcl flow/settings.tcl flow/kit.tcl tools/layout_hooks.tcl $(SDC_FILES)
	ROUND=1 $(call layout,flow/finish.tcl,$(BUILD_DIR)/finish.log,$(ROUTE_THREADS))

$(BUILD_DIR)/finish.def: $(BUILD_DIR)/finish.odb
	touch -c $@

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/finish.odb $(MEASURES2) flow/finish.tcl flow/settings.tcl flow/kit.tcl tools/layout_hooks.tcl $(SDC_FILES)
	ROUND=2 $(call layout,flow/finish.tcl,$(BUILD_DIR)/finish2.log,$(ROUTE_THREADS))

# The repair stage writes these beside the database. The recipe stamps them, because make would otherwise keep
# their times from before the stage and leave the GDS as it was.
$(BUILD_DIR)/final.def $(BUILD_DIR)/final.v: $(BUILD_DIR)/final.odb
	touch -c $@

# timing from extracted wires, a session for each mode and corner
FINAL_REPORTS = $(foreach mode,func shift,$(foreach corner,slow fast,$(BUILD_DIR)/final_$(mode)_$(corner).rpt))
final-report: $(FINAL_REPORTS)

$(BUILD_DIR)/final_func_%.rpt: $(BUILD_DIR)/final.odb flow/report.tcl $(SDC_FILES)
	STAGE=final MODE=func CORNER=$* $(call layout,flow/report.tcl,$(BUILD_DIR)/report_final_func_$*.log,$(THREADS))

$(BUILD_DIR)/final_shift_%.rpt: $(BUILD_DIR)/final.odb flow/report.tcl $(SDC_FILES)
	STAGE=final MODE=shift CORNER=$* $(call layout,flow/report.tcl,$(BUILD_DIR)/report_final_shift_$*.log,$(THREADS))

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def flow/gds.py
	timeout 900 $(PYTHON_EXE) flow/gds.py $(BUILD_DIR)/final.def $@ > $(BUILD_DIR)/gds.log 2>&1 || (tail -20 $(BUILD_DIR)/gds.log; exit 1)

# Clock, lane and Vt targets on the final database. Each corner has a session of its own, because with both
# loaded a forwarded clock's latency mixes them. Each session also rewrites the lane table.
targets: $(BUILD_DIR)/targets_slow.pass $(BUILD_DIR)/targets_fast.pass

# the stamp goes first, so that a failed run can't leave an older pass standing
$(BUILD_DIR)/targets_%.pass: $(BUILD_DIR)/final.odb scripts/check_targets.tcl $(SDC_FILES)
	rm -f $@
	STAGE=final CORNER=$* $(call layout,scripts/check_targets.tcl,$(BUILD_DIR)/targets_$*.log,$(THREADS))
	touch $@

# core_clk's arrival at each level of its distribution, on the final layout at SS
clock-levels: $(BUILD_DIR)/clock_levels_final_slow.rpt

$(BUILD_DIR)/clock_levels_final_%.rpt: $(BUILD_DIR)/final.odb scripts/clock_levels.tcl $(SDC_FILES)
	STAGE=final CORNER=$* $(call layout,scripts/clock_levels.tcl,$(BUILD_DIR)/clock_levels_final_$*.log,$(THREADS))

# cells added from synthesis to the final layout, by kind and by the mode and corner that caused them
# The report stays where the final layout misses the hold cell aim; the stamp goes first, so that a failed run
# can't leave an older pass standing.
cell-growth: $(BUILD_DIR)/cell_growth_final.pass

$(BUILD_DIR)/cell_growth_%.pass: $(BUILD_DIR)/%.odb $(BUILD_DIR)/synth.v scripts/cell_growth.tcl signoff/pending
	rm -f $@
	STAGE=$* $(call layout,scripts/cell_growth.tcl,$(BUILD_DIR)/cell_growth_$*.log,$(THREADS))
	touch $@

# Hold endpoints of a stage by the cause of their requirement, with the hold buffers that a later layout put in
# front of them. HOLD_STAGE and HOLD_FINAL take a database name in the build folder or a path.
HOLD_STAGE = cts_tree
HOLD_ESTIMATE = placement
HOLD_REMOVE = 0
HOLD_FINAL =
HOLD_MARGIN = 0

hold-causes:
	STAGE=$(HOLD_STAGE) ESTIMATE=$(HOLD_ESTIMATE) REMOVE_HOLD=$(HOLD_REMOVE) FINAL=$(HOLD_FINAL) HOLD_MARGIN=$(HOLD_MARGIN) \
	  $(call layout,scripts/hold_causes.tcl,$(BUILD_DIR)/hold_causes_$(basename $(notdir $(HOLD_STAGE)))_$(HOLD_ESTIMATE).log,$(THREADS))

# Hand-off views: GDS, LEF abstract, netlist, an SDC for each mode, and a Liberty model and SPEF for each corner.
# The slow session also writes the views that do not depend on the corner.
HANDOFF = $(BUILD_DIR)/handoff
HANDOFF_CORNERS = slow typical fast
TYPICAL_VT_LIBS = $(foreach vt,$(1),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
TYPICAL_LIBS = $(call TYPICAL_VT_LIBS,LVT SLVT) $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export TYPICAL_LIBS
HANDOFF_VIEWS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/mcfe_$(corner).lib $(HANDOFF)/mcfe_$(corner).spef) \
  $(HANDOFF)/mcfe.lef $(HANDOFF)/mcfe.v $(HANDOFF)/mcfe_func.sdc $(HANDOFF)/mcfe_shift.sdc $(HANDOFF)/mcfe.gds

.PHONY: handoff-check handoff-check-spoiled

handoff: $(HANDOFF_VIEWS)

$(HANDOFF)/mcfe_%.lib $(HANDOFF)/mcfe_%.spef: $(BUILD_DIR)/final.odb flow/handoff.tcl $(SDC_FILES)
	CORNER=$* MODE=func $(call layout,flow/handoff.tcl,$(BUILD_DIR)/handoff_$*.log,$(THREADS))

$(HANDOFF)/mcfe.lef $(HANDOFF)/mcfe.v $(HANDOFF)/mcfe_func.sdc: $(HANDOFF)/mcfe_slow.lib

$(HANDOFF)/mcfe_shift.sdc: $(BUILD_DIR)/final.odb flow/handoff.tcl $(SDC_FILES)
	CORNER=slow MODE=shift $(call layout,flow/handoff.tcl,$(BUILD_DIR)/handoff_shift.log,$(THREADS))

$(HANDOFF)/mcfe.gds: $(BUILD_DIR)/final.gds
	mkdir -p $(HANDOFF)
	cp $< $@

# The views against the block: each port's worst setup and hold slack from the Liberty model in a top of its own,
# against flat timing of the final database, at each corner; and the abstract's pins and obstructions against the
# layout. The tolerance is in ps.
HANDOFF_CHECK = $(BUILD_DIR)/handoff_check
HANDOFF_TOLERANCE = 2
HANDOFF_BLOCKED_LAYERS = M1 M2 M3 M4 M5 M6 M7
HANDOFF_FREE_LAYERS = M8 M9

handoff-check: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/$(corner).pass) $(HANDOFF_CHECK)/lef.pass

$(HANDOFF_CHECK)/lef.pass: $(HANDOFF)/mcfe.lef $(BUILD_DIR)/final.def scripts/check_handoff.py
	mkdir -p $(HANDOFF_CHECK)
	rm -f $@
	scripts/check_handoff.py lef --blocked "$(HANDOFF_BLOCKED_LAYERS)" --free "$(HANDOFF_FREE_LAYERS)" --report $(HANDOFF_CHECK)/lef.rpt $(BUILD_DIR)/final.def $<
	touch $@

$(HANDOFF_CHECK)/flat_%.txt: $(BUILD_DIR)/final.odb scripts/check_handoff.tcl $(SDC_FILES)
	mkdir -p $(HANDOFF_CHECK)
	CHECK_DIR=$(HANDOFF_CHECK) STEP=flat CORNER=$* $(call layout,scripts/check_handoff.tcl,$(HANDOFF_CHECK)/flat_$*.log,$(THREADS))

$(HANDOFF_CHECK)/top_%.txt: $(HANDOFF)/mcfe_%.lib $(HANDOFF)/mcfe.v $(HANDOFF_CHECK)/flat_%.txt scripts/check_handoff.tcl $(SDC_FILES)
	CHECK_DIR=$(HANDOFF_CHECK) STEP=top CORNER=$* $(call layout,scripts/check_handoff.tcl,$(HANDOFF_CHECK)/top_$*.log,$(THREADS))

# the stamp goes first, so that a failed run can't leave an older pass standing
$(HANDOFF_CHECK)/%.pass: $(HANDOFF_CHECK)/flat_%.txt $(HANDOFF_CHECK)/top_%.txt scripts/check_handoff.py
	rm -f $@
	scripts/check_handoff.py compare --tolerance $(HANDOFF_TOLERANCE) --report $(HANDOFF_CHECK)/$*.rpt $(filter %.txt,$^)
	touch $@

# The check must fail on a wrong view: copies of the slow model with 5 ps more on one output's arcs, and with one
# input's checks put against another clock, and a copy of the abstract with one pin moved to M8. Each passes only
# where the comparison fails on that port alone.
SPOIL_delay = --port sch_cmd_valid --delay 5
SPOIL_related = --port l2_req_valid --related-pin rx_clk0
SPOIL_layer = --port l2_req_valid --layer M8

handoff-check-spoiled: $(foreach spoil,delay related layer,$(HANDOFF_CHECK)/spoiled_$(spoil).fails)
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/flat_$(corner).txt $(HANDOFF_CHECK)/top_$(corner).txt) \
  $(foreach spoil,delay related,$(HANDOFF_CHECK)/spoiled_$(spoil).lib $(HANDOFF_CHECK)/top_spoiled_$(spoil).txt) \
  $(HANDOFF_CHECK)/spoiled_layer.lef

$(HANDOFF_CHECK)/spoiled_layer.lef: $(HANDOFF)/mcfe.lef scripts/check_handoff.py
	mkdir -p $(HANDOFF_CHECK)
	scripts/check_handoff.py spoil $(SPOIL_layer) $< $@

$(HANDOFF_CHECK)/spoiled_layer.fails: $(HANDOFF_CHECK)/spoiled_layer.lef $(BUILD_DIR)/final.def scripts/check_handoff.py
	rm -f $@ $(HANDOFF_CHECK)/spoiled_layer.rpt
	status=0; scripts/check_handoff.py lef --blocked "$(HANDOFF_BLOCKED_LAYERS)" --free "$(HANDOFF_FREE_LAYERS)" --report $(HANDOFF_CHECK)/spoiled_layer.rpt $(BUILD_DIR)/final.def $< > /dev/null || status=$$?; test $$status -eq 1
	grep '^FAIL' $(HANDOFF_CHECK)/spoiled_layer.rpt
	! grep '^FAIL' $(HANDOFF_CHECK)/spoiled_layer.rpt | grep -v -F 'FAIL $(word 2,$(SPOIL_layer)):'
	touch $@

$(HANDOFF_CHECK)/spoiled_%.lib: $(HANDOFF)/mcfe_slow.lib scripts/check_handoff.py
	mkdir -p $(HANDOFF_CHECK)
	scripts/check_handoff.py spoil $(SPOIL_$*) $< $@

$(HANDOFF_CHECK)/top_spoiled_%.txt: $(HANDOFF_CHECK)/spoiled_%.lib $(HANDOFF)/mcfe.v $(HANDOFF_CHECK)/flat_slow.txt scripts/check_handoff.tcl $(SDC_FILES)
	CHECK_DIR=$(HANDOFF_CHECK) STEP=top CORNER=slow MODEL=$< LABEL=spoiled_$* $(call layout,scripts/check_handoff.tcl,$(HANDOFF_CHECK)/top_spoiled_$*.log,$(THREADS))

$(HANDOFF_CHECK)/spoiled_%.fails: $(HANDOFF_CHECK)/flat_slow.txt $(HANDOFF_CHECK)/top_spoiled_%.txt scripts/check_handoff.py
	rm -f $@ $(HANDOFF_CHECK)/spoiled_$*.rpt
	status=0; scripts/check_handoff.py compare --tolerance $(HANDOFF_TOLERANCE) --report $(HANDOFF_CHECK)/spoiled_$*.rpt $(filter %.txt,$^) > /dev/null || status=$$?; test $$status -eq 1
	grep '^FAIL' $(HANDOFF_CHECK)/spoiled_$*.rpt
	! grep '^FAIL' $(HANDOFF_CHECK)/spoiled_$*.rpt | grep -v -F 'FAIL $(word 2,$(SPOIL_$*)) '
	touch $@

# layout pictures of the placed and the final block, and of the clock distribution on the final block
picture: $(BUILD_DIR)/place.png $(BUILD_DIR)/final.png $(BUILD_DIR)/final_clock.png

$(BUILD_DIR)/%.png: $(BUILD_DIR)/%.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$@ PICTURE_DEF=$< openroad -no_splash -exit flow/picture.tcl > $(BUILD_DIR)/picture_$*.log 2>&1 || (tail -20 $(BUILD_DIR)/picture_$*.log; exit 1)
	convert $@ -resize 1000x -colors 64 $@

# Highlights are drawn only in the GUI, which the offscreen platform runs without a display. The nets above the
# taps come in a picture of their own, widened to two pixels and laid over the scaled layout.
$(BUILD_DIR)/final_clock.png: $(BUILD_DIR)/final.def flow/picture_clock.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$@ PICTURE_NETS=$(BUILD_DIR)/final_clock_nets.png PICTURE_DEF=$< openroad -gui -no_settings -no_splash -exit flow/picture_clock.tcl > $(BUILD_DIR)/picture_clock.log 2>&1 || (tail -20 $(BUILD_DIR)/picture_clock.log; exit 1)
	convert $@ -resize 1000x \( $(BUILD_DIR)/final_clock_nets.png -fuzz 25% +transparent red -morphology Dilate Rectangle:2x2 -fill red -colorize 100 \) -composite -colors 64 $@

# protocol models, outside CI: each must finish within five minutes
MODEL_DIR = build/models
MODEL_THREADS = 4

model: $(MODEL_DIR)/messages.log $(MODEL_DIR)/pipeline.log

$(MODEL_DIR)/messages.log: model/messages.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_DIR)/messages.c $<
	cc -O2 -mcx16 -pthread -o $(MODEL_DIR)/messages $(MODEL_DIR)/messages.c
	timeout 300 $(MODEL_DIR)/messages > $@.tmp 2>&1 || (tail -40 $@.tmp; exit 1)
	mv $@.tmp $@

# the pipeline model checks progress with its own drain rule, so the built-in deadlock search is off
$(MODEL_DIR)/pipeline.log: model/pipeline.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $(MODEL_DIR)/pipeline.c $<
	cc -O2 -mcx16 -pthread -o $(MODEL_DIR)/pipeline $(MODEL_DIR)/pipeline.c
	timeout 300 $(MODEL_DIR)/pipeline > $@.tmp 2>&1 || (tail -40 $@.tmp; exit 1)
	mv $@.tmp $@

# testbench on the RTL, then the mutation runs
SIGNOFF_CORES = 8

bench: $(MACRO_VIEWS)
	signoff run signoff/mcfe.toml --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_CORES)

# Run-time copies of the macros' views without their own power, so that the drop analysis takes the
# specification's figure for each macro; the sign-off configuration names them.
MACRO_VIEWS = $(foreach macro,$(MACROS),build/macros/$(macro).lib)
macro-views: $(MACRO_VIEWS)

build/macros/%.lib: $(LIB_DIR)/%.lib scripts/macro_power_views.py
	mkdir -p build/macros
	scripts/macro_power_views.py $< $@

# The bench, coverage and mutants each compile a simulator build, for about ten minutes and mostly on one core,
# and the mutants' proofs and runs follow. In CI the mutants ended 16 minutes after the bench with 8 cores, 5
# minutes after with 10 and 4.5 minutes after with 12.
FUNCTION_CORES = 12

function: $(MACRO_VIEWS)
	signoff run signoff/mcfe.toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(FUNCTION_CORES)

# no control output unknown after reset, on the RTL and on the placed netlist
reset-x:
	scripts/reset_x_check.sh -o build/xcheck/rtl

# the overflow flags of STATUS set by lost beats, then writes with each byte strobe
status-w1c:
	scripts/status_w1c_check.sh -o build/status_w1c

# every bench run again in the four-state simulator, which reads sized casts as the language defines them
bench-4state:
	scripts/bench_4state.sh -o build/bench4 -j 4

# Uncompressed read streams at the round trips that 64 slots must carry, judged against full rate. The run
# stays out of the sign-off's list, which holds the twelve runs that the sign-off allows.
reorder-depth:
	status=0; \
	scripts/bench_4state.sh -o build/reorder_depth -j 1 -t +test=reorder_depth || status=$$?; \
	scripts/judge_reorder_depth.py --pending signoff/pending --runs 3 build/reorder_depth/*.log || status=1; \
	exit $$status

reset-x-netlist: $(BUILD_DIR)/place.def
	scripts/reset_x_check.sh -o build/xcheck/place -n $(BUILD_DIR)/place.v

# the routed netlist: a shift through every chain, and no unknown control output after reset
scan-shift-final: $(BUILD_DIR)/final.def
	scripts/scan_shift_check.sh -o $(BUILD_DIR)/scan_shift_final -n $(BUILD_DIR)/final.v -c $(BUILD_DIR)/stitch_chains.txt

reset-x-final: $(BUILD_DIR)/final.def
	scripts/reset_x_check.sh -o build/xcheck/final -n $(BUILD_DIR)/final.v

# The whole sign-off from the sources: every stage to the GDS, the sign-off command, then the project's own
# checks. Each runs even where an earlier one fails, and any failure fails the target.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_THREADS = 8
SIGNOFF_FLAGS =
OWN_CHECKS = check-floorplan targets cell-growth scan-shift-final reset-x-final final-report reorder-depth

signoff: $(BUILD_DIR)/final.gds $(MACRO_VIEWS)
	status=0; \
	timeout 14400 signoff run signoff/mcfe.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) -k $$check || status=1; done; \
	exit $$status

# The checks of every landing run in two lanes side by side. One holds the function checks, which bound the time.
# The other holds the four-state runs, then the flow through placement and stitching, then the checks on its
# result. With the thread counts above the two lanes stay within the machine's 15 cores. Each part writes its own
# log to build/ci, which is printed with the part's time when the part ends, and every part runs even where
# another fails.
CI_LOGS = build/ci
CI_PARTS = function bench-4state reset-x status-w1c place stitch check-floorplan equivalence early scan-shift

ci: $(MACRO_VIEWS)
	rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@status=0; \
	$(MAKE) --no-print-directory --jobs --keep-going --output-sync=target ci-lanes || status=1; \
	echo "== summary"; \
	for part in $(CI_PARTS); do cat $(CI_LOGS)/$$part.result 2>/dev/null || echo "$$part: not run"; done; \
	exit $$status

ci-lanes: ci-function ci-layout
ci-layout: ci-bench-4state ci-reset-x ci-status-w1c .WAIT ci-check-floorplan ci-equivalence ci-early ci-scan-shift
ci-stitch ci-check-floorplan: ci-place
ci-equivalence ci-early ci-scan-shift: ci-stitch

# The part's make run gets a line of its own, because make does not group the output of such a line. The second
# line prints the verdict and the log in one piece.
ci-%:
	@start=$$(date +%s); verdict=pass; \
	$(MAKE) --no-print-directory --output-sync=none $* > $(CI_LOGS)/$*.log 2>&1 || verdict=FAIL; \
	echo "$*: $$verdict after $$(( $$(date +%s) - start )) s" > $(CI_LOGS)/$*.result
	@echo "== $$(cat $(CI_LOGS)/$*.result)"; cat $(CI_LOGS)/$*.log; grep -q ': pass ' $(CI_LOGS)/$*.result

clean:
	rm -rf $(BUILD_DIR)
