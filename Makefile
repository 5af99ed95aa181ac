# Genkwa-ITP build

NUM_CORES := 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
export FLOW_HOME

# Speed grade: empty for the 800 MHz block (A0, and A1 on it), 900 for the 900 MHz grade of A0.
# Outline: empty for A0's outline, compact for the compact derivative of A0 at 800 MHz.
# A grade or an outline has its own build folder; the scripts are the same, and each script change
# for one of them is kept behind a setting in the stage's environment (VARIANT_ENV).
# CLOCK_TREE=balanced selects the split and centred leaf parents, the balanced SRAM trunks and the
# routed trim on extracted wires.
GRADE ?=
OUTLINE ?=
ifneq ($(GRADE),)
ifneq ($(OUTLINE),)
$(error GRADE and OUTLINE cannot both be set)
endif
endif
ifeq ($(GRADE)$(OUTLINE),)
BUILD := build/flow
ORFS_WORK := build/orfs
VARIANT_SDC :=
VARIANT_SYNTH :=
VARIANT_ENV :=
export BUILD_DIR := $(BUILD)
export MODE_SDC_DIR := flow/constraints
else ifeq ($(GRADE),900)
BUILD := build/g900/flow
ORFS_WORK := build/g900/orfs
VARIANT_SDC := $(filter-out %_shift.sdc,$(sort $(wildcard grade/900/*.sdc)))
VARIANT_SYNTH := ABC_CLOCK_PERIOD_IN_PS=1111 SDC_FILE=$(CURDIR)/grade/900/genkwa_itp_flow.sdc
VARIANT_ENV := GRADE=900 FLOW_SDC=grade/900/genkwa_itp_flow.sdc MODE_SDC_DIR=grade/900 CLOCK_TREE=balanced
export MODE_SDC_DIR := grade/900
export BUILD_DIR := $(BUILD)
else ifeq ($(OUTLINE),compact)
# The core is 448 sites by 56 steps of 2.16 um, and the compact takes A0's netlist. Its channels plan 66% of
# their tracks, from the released block's routed channels (doc/floorplan.rst, Compact derivative).
BUILD := build/compact/flow
ORFS_WORK := build/compact/orfs
VARIANT_SDC :=
VARIANT_ENV := OUTLINE=compact CORE_WIDTH=193.536 CORE_HEIGHT=120.96 CHANNEL_TRACK_USE=0.66 \
	CLOCK_TREE=balanced CLOCK_TREE_REACH=60 CLOCK_GATE_VT=SL PLACE_DENSITY=0.72 PLACE_PADDING="1 0" \
	GRT_SLEW_MARGIN=30 MIRROR=ordered
# MIRROR=ordered: the placement and tree stages mirror cells in name order (mirror_cells in
# flow/scripts/common.tcl), since the tool's own order changes from run to run and its tree stage gave
# the compact two different databases from one placement (run r27).
# The routed trim narrows the wider of the SS and FF spreads, measured by the midpoints that the clock
# tree check takes (run r24).
# CLOCK_TRIM_ENDS=both adds a second phase on the end groups of both corners (flow/scripts/clock_balance.tcl,
# run r28).
ECO_ENV := CLOCK_TRIM=both CLOCK_TRIM_MIDPOINTS=1 CLOCK_TRIM_ENDS=both
# SRAM_CLOCK_RULE=1: the nets from each SRAM's clock pin up to the tree take the tree's spacing rule, since
# bank 1's way-1 trunk without one read more coupling from route to route (flow/scripts/cts.tcl, run r29).
CTS_ENV := SRAM_CLOCK_RULE=1
# The A1 stage's whole-die repair route runs again after a stop on a pin without an access point
# (DRT-1231), which the routed ECO stage met on this die (run r21).
# The compact's A1 keeps release 1.3's whole-die repair (A1_METHOD=repair): in four attempts the rounds
# did not end on this die within a release's time (run r29, eco/README.rst). The rounds' settings for it
# were A1_CHECK_STRIPS=8 A1_FIRST_GUIDES=incremental.
A1_ENV := A1_REPAIR_RETRIES=8 A1_METHOD=repair
export MODE_SDC_DIR := flow/constraints
export BUILD_DIR := $(BUILD)
else
$(error GRADE is empty or 900 and OUTLINE empty or compact, not $(GRADE)$(OUTLINE))
endif
VARIANT := $(or $(GRADE),$(OUTLINE))
BALANCED_TREE := $(findstring CLOCK_TREE=balanced,$(VARIANT_ENV))
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/genkwa_itp/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/genkwa_itp/base
RUN := flow/scripts/run_stage.sh

# A detailed route takes about 20 GB, so the routes of builds made side by side take turns.
ROUTE_LOCK := flock build/route.lock
OPENROAD := env BUILD_DIR=$(BUILD) NUM_CORES=$(NUM_CORES) $(VARIANT_ENV) openroad -exit -no_init -threads $(NUM_CORES)

# The platform sets its own list and would drop an addition made in flow/config.mk.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

RTL := $(sort $(wildcard rtl/*.v))
# Inputs of the layout stages and their reports. The shift mode's SDCs are read only by sign-off and the
# hand-off views (handoff.mk), so a change to them redoes no layout stage.
SDC := $(filter-out %_shift.sdc,$(sort $(wildcard flow/constraints/*.sdc)))
COMMON := flow/scripts/common.tcl flow/scripts/libraries.tcl $(SDC) $(VARIANT_SDC)

.PHONY: flow synth floorplan taps pdn scan gplace spares stitch place timing picture congestion ir do-synth \
	cts grt route spef_route eco eco-route-trial final gds spef timing_final clocks_final picture_final reserve \
	a1-synth do-a1-synth a1-eco a1-gds a1-spef a1-timing a1-record a1-picture a1

flow: place timing congestion ir picture timing_final clocks_final picture_final reserve

# Synthesis
# The compact derivative takes A0's frozen netlist as it is.
ifeq ($(OUTLINE),compact)
synth:
	@$(MAKE) --no-print-directory synth OUTLINE=
	@$(RUN) synth $(BUILD)/1_synth.v build/flow/1_synth.v -- \
		sh -c 'mkdir -p $(BUILD)/reports && cp build/flow/1_synth.v $(BUILD)/1_synth.v && \
		cp build/flow/reports/1_synth_stat.txt $(BUILD)/reports/1_synth_stat.txt'
else
# The lock keeps a build that takes this netlist from synthesizing it at the same time.
synth:
	@mkdir -p $(BUILD) && flock $(BUILD)/synth.lock $(RUN) synth $(BUILD)/1_synth.v $(RTL) flow/config.mk $(SDC) $(VARIANT_SDC) -- \
		$(MAKE) --no-print-directory do-synth NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" $(if $(GRADE),GRADE=$(GRADE))
endif

do-synth:
	rm -rf $(ORFS_WORK)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ORFS_WORK) \
		NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" $(VARIANT_SYNTH) synth
	mkdir -p $(BUILD)/reports
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD)/reports/1_synth_stat.txt

# Layout stages, each from the previous database
floorplan: synth
	@$(RUN) floorplan $(BUILD)/2_floorplan.odb $(BUILD)/1_synth.v flow/scripts/floorplan.tcl $(COMMON) -- \
		$(OPENROAD) flow/scripts/floorplan.tcl

taps: floorplan
	@$(RUN) taps $(BUILD)/3_taps.odb $(BUILD)/2_floorplan.odb flow/scripts/taps.tcl $(COMMON) -- \
		$(OPENROAD) flow/scripts/taps.tcl

pdn: taps
	@$(RUN) pdn $(BUILD)/4_pdn.odb $(BUILD)/3_taps.odb flow/scripts/pdn.tcl $(COMMON) -- \
		$(OPENROAD) flow/scripts/pdn.tcl

scan: pdn
	@$(RUN) scan $(BUILD)/5_scan.odb $(BUILD)/4_pdn.odb flow/scripts/scan.tcl $(COMMON) -- \
		$(OPENROAD) flow/scripts/scan.tcl

gplace: scan
	@$(RUN) gplace $(BUILD)/6_gplace.odb $(BUILD)/5_scan.odb flow/scripts/gplace.tcl $(COMMON) -- \
		$(OPENROAD) flow/scripts/gplace.tcl

spares: gplace
	@$(RUN) spares $(BUILD)/7_spares.odb $(BUILD)/6_gplace.odb flow/scripts/spares.tcl $(COMMON) -- \
		$(OPENROAD) flow/scripts/spares.tcl

stitch: spares
	@$(RUN) stitch $(BUILD)/8_stitch.odb $(BUILD)/7_spares.odb flow/scripts/stitch.tcl $(COMMON) -- \
		$(OPENROAD) flow/scripts/stitch.tcl

place: stitch
	@$(RUN) place $(BUILD)/9_place.odb $(BUILD)/8_stitch.odb flow/scripts/place.tcl $(COMMON) -- \
		$(OPENROAD) flow/scripts/place.tcl

# Reports on the placed block
timing: place
	@$(RUN) timing_ss $(BUILD)/logs/timing_ss.log $(BUILD)/9_place.odb flow/scripts/report_timing.tcl $(COMMON) -- \
		env CORNER=SS $(OPENROAD) flow/scripts/report_timing.tcl
	@$(RUN) timing_ff $(BUILD)/logs/timing_ff.log $(BUILD)/9_place.odb flow/scripts/report_timing.tcl $(COMMON) -- \
		env CORNER=FF $(OPENROAD) flow/scripts/report_timing.tcl
	@grep -h "^timing:" $(BUILD)/logs/timing_ss.log $(BUILD)/logs/timing_ff.log

picture: place
	@$(RUN) picture $(BUILD)/9_place.png $(BUILD)/9_place.odb flow/scripts/picture.tcl flow/scripts/picture.py flow/scripts/picture.sh -- \
		flow/scripts/picture.sh $(BUILD) 9_place

congestion: place
	@$(RUN) congestion $(BUILD)/logs/congestion.log $(BUILD)/9_place.odb flow/scripts/report_congestion.tcl $(COMMON) -- \
		$(OPENROAD) flow/scripts/report_congestion.tcl
	@grep -A12 "Final congestion report" $(BUILD)/logs/congestion.log

ir: place
	@$(RUN) ir $(BUILD)/reports/9_place_ir_VSS.csv $(BUILD)/9_place.odb flow/scripts/report_ir.tcl $(COMMON) -- \
		env CORNER=TT $(OPENROAD) flow/scripts/report_ir.tcl
	@grep -E "^ir:|Net  |Worstcase IR drop|Percentage drop|^Total  " $(BUILD)/logs/ir.log

# Tests and checks
include checks.mk

# Clock tree, routing and the final layout
cts: place
	@$(RUN) cts $(BUILD)/10_cts.odb $(BUILD)/9_place.odb flow/scripts/cts.tcl $(COMMON) -- \
		$(if $(CTS_ENV),env $(CTS_ENV)) $(OPENROAD) flow/scripts/cts.tcl
	@grep -E "^cts: (tree|repair|balance buffers|[0-9]+ tree)|^check: spare" $(BUILD)/logs/cts.log

grt: cts
	@$(RUN) grt $(BUILD)/11_grt.odb $(BUILD)/10_cts.odb flow/scripts/grt.tcl $(COMMON) -- \
		$(OPENROAD) flow/scripts/grt.tcl
	@grep -E "^Total  |^worst slack|^check: spare" $(BUILD)/logs/grt.log

route: grt
	@$(RUN) route $(BUILD)/12_route.odb $(BUILD)/11_grt.odb flow/scripts/route.tcl $(COMMON) -- \
		$(ROUTE_LOCK) $(OPENROAD) flow/scripts/route.tcl
	@grep -E "^route:" $(BUILD)/logs/route.log

spef_route: route
	@$(RUN) spef_route $(BUILD)/12_route.spef $(BUILD)/12_route.odb flow/scripts/extract.tcl $(COMMON) -- \
		env STAGE=12_route $(OPENROAD) flow/scripts/extract.tcl

eco: spef_route
	@$(RUN) eco $(BUILD)/13_eco.odb $(BUILD)/12_route.odb $(BUILD)/12_route.spef flow/scripts/eco.tcl \
		flow/scripts/eco_route.tcl $(if $(BALANCED_TREE),flow/scripts/clock_balance.tcl) $(COMMON) -- \
		$(if $(ECO_ENV),env $(ECO_ENV)) $(OPENROAD) flow/scripts/eco.tcl
	@grep -E "^eco:" $(BUILD)/logs/eco.log

# Routed ECO trial: six buffers on scan paths of a copy of a routed block, routed again
# It copies 12_route.odb and .spef from ECO_TRIAL_FROM, runs on four threads, and fails on any
# violation or when the detailed route takes longer than ECO_TRIAL_MINUTES.
ECO_TRIAL := build/ecoroute
ECO_TRIAL_FROM ?= $(BUILD)
ECO_TRIAL_CORES := 4
ECO_TRIAL_MINUTES ?= 40

eco-route-trial: $(if $(filter $(BUILD),$(ECO_TRIAL_FROM)),spef_route)
	@mkdir -p $(ECO_TRIAL)
	@if [ ! $(ECO_TRIAL_FROM) -ef $(ECO_TRIAL) ]; then \
		cp $(ECO_TRIAL_FROM)/12_route.odb $(ECO_TRIAL_FROM)/12_route.spef $(ECO_TRIAL)/; fi
	@BUILD_DIR=$(ECO_TRIAL) $(RUN) eco_route_trial $(ECO_TRIAL)/13_eco_trial.odb $(ECO_TRIAL)/12_route.odb \
		$(ECO_TRIAL)/12_route.spef flow/scripts/eco_route_trial.tcl flow/scripts/eco_route.tcl $(COMMON) -- \
		env BUILD_DIR=$(ECO_TRIAL) NUM_CORES=$(ECO_TRIAL_CORES) ECO_TRIAL_MINUTES=$(ECO_TRIAL_MINUTES) \
		timeout $$(( $(ECO_TRIAL_MINUTES) + 15 ))m openroad -exit -no_init -threads $(ECO_TRIAL_CORES) \
		flow/scripts/eco_route_trial.tcl
	@grep -E "^eco(_trial)?:" $(ECO_TRIAL)/logs/eco_route_trial.log

final: eco
	@$(RUN) final $(BUILD)/final.odb $(BUILD)/13_eco.odb flow/scripts/final.tcl flow/scripts/spare_wires.tcl $(COMMON) -- \
		$(OPENROAD) flow/scripts/final.tcl
	@grep -E "^final:|^check: spare" $(BUILD)/logs/final.log

gds: final
	@$(RUN) gds $(BUILD)/final.gds $(BUILD)/final.def flow/scripts/gds.py -- \
		$(PYTHON_EXE) flow/scripts/gds.py $(BUILD)/final.def $(BUILD)/final.gds
	@grep -E "^gds:" $(BUILD)/logs/gds.log

spef: final
	@$(RUN) spef $(BUILD)/final.spef $(BUILD)/final.odb flow/scripts/extract.tcl $(COMMON) -- \
		env STAGE=final $(OPENROAD) flow/scripts/extract.tcl

timing_final: spef
	@$(RUN) timing_final_ss $(BUILD)/logs/timing_final_ss.log $(BUILD)/final.odb $(BUILD)/final.spef \
		flow/scripts/report_timing.tcl $(COMMON) -- \
		env CORNER=SS STAGE=final SPEF=$(BUILD)/final.spef $(OPENROAD) flow/scripts/report_timing.tcl
	@$(RUN) timing_final_ff $(BUILD)/logs/timing_final_ff.log $(BUILD)/final.odb $(BUILD)/final.spef \
		flow/scripts/report_timing.tcl $(COMMON) -- \
		env CORNER=FF STAGE=final SPEF=$(BUILD)/final.spef $(OPENROAD) flow/scripts/report_timing.tcl
	@grep -h "^timing:" $(BUILD)/logs/timing_final_ss.log $(BUILD)/logs/timing_final_ff.log

clocks_final: spef
	@$(RUN) clocks_final $(BUILD)/port_clocks/FF.log $(BUILD)/final.odb $(BUILD)/final.spef scripts/port_clocks.tcl -- \
		env CHECK_SPEF_SS=$(BUILD)/final.spef CHECK_SPEF_FF=$(BUILD)/final.spef \
		scripts/report_port_clocks.sh $(BUILD)/final.odb $(CURDIR)/$(BUILD)/port_clocks
	@grep -h "^port_clocks: .*core_clk\|^port_clocks: .*fabric_clk" $(BUILD)/logs/clocks_final.log

reserve: final timing_final
	@$(RUN) reserve $(BUILD)/reports/a1_reserve.csv $(BUILD)/final.odb flow/scripts/report_reserve.tcl $(COMMON) -- \
		$(OPENROAD) flow/scripts/report_reserve.tcl
	@grep -h "^reserve:" $(BUILD)/logs/reserve.log
	@grep -h "second_valid register\|counter-fed response" $(BUILD)/logs/timing_final_ss.log

picture_final: final
	@$(RUN) picture_final $(BUILD)/final.png $(BUILD)/final.odb flow/scripts/picture.tcl flow/scripts/picture.py flow/scripts/picture.sh -- \
		flow/scripts/picture.sh $(BUILD) final

# Stage manifest: the md5 of each stage database's DEF (scripts/stage_manifest.sh), for comparing two
# builds stage by stage
.PHONY: manifest a1-manifest
manifest: final
	@BUILD_DIR=$(BUILD) $(RUN) manifest $(BUILD)/manifest.txt $(wildcard $(BUILD)/*.odb) scripts/stage_manifest.sh -- \
		scripts/stage_manifest.sh $(BUILD) $(BUILD)/manifest.txt

a1-manifest: a1-eco
	@BUILD_DIR=$(A1) $(RUN) manifest $(A1)/manifest.txt $(wildcard $(A1)/*.odb) scripts/stage_manifest.sh -- \
		scripts/stage_manifest.sh $(A1) $(A1)/manifest.txt

# Revision A1: spare and tie cells reconnected on a routed block
# On A0 (build/a1) and, with OUTLINE=compact, on the compact derivative (build/compact/a1), from the same
# patches, design description and ECO scripts. The speed grade has no revision A1.
A1 := $(if $(filter compact,$(OUTLINE)),build/compact/a1,build/a1)
A1_RTL_INPUTS := $(RTL) eco/a1_change1.patch eco/a1_change2.patch
A1_ECO := eco/a1_eco.tcl eco/a1_common.tcl eco/a1_change1.tcl eco/a1_change2.tcl eco/a1_wires.tcl eco/a1_route_held.tcl \
	eco/a1_rounds.tcl eco/a1_markers.tcl eco/a1_check.tcl eco/a1_repair.tcl flow/scripts/eco_route.tcl
A1_OPENROAD := env BUILD_DIR=$(A1) NUM_CORES=$(NUM_CORES) openroad -exit -no_init -threads $(NUM_CORES)
# Settings of the A1 stage that differ on the compact (A1_ENV, above and in eco/README.rst)
A1_ENV ?=
A1_GUARD = $(if $(GRADE),$(error revision A1 is built on A0 and on the compact, not on the $(GRADE) MHz grade))

include eco/a1.mk

# Synthesize the patched RTL again, as the reference of the equivalence check
# The compact takes the A0 revision's netlist, as the compact itself takes A0's.
ifeq ($(OUTLINE),compact)
a1-synth:
	@$(MAKE) --no-print-directory a1-synth OUTLINE=
	@mkdir -p $(A1) && BUILD_DIR=$(A1) $(RUN) a1_synth $(A1)/1_synth.v build/a1/1_synth.v -- \
		cp build/a1/1_synth.v $(A1)/1_synth.v
else
a1-synth:
	$(A1_GUARD)
	@mkdir -p $(A1) && BUILD_DIR=$(A1) flock $(A1)/synth.lock $(RUN) a1_synth $(A1)/1_synth.v $(A1_RTL_INPUTS) flow/config.mk $(SDC) -- \
		$(MAKE) --no-print-directory do-a1-synth NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)"
endif

do-a1-synth: a1-source
	rm -rf $(A1)/orfs
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(A1)/orfs \
		VERILOG_FILES="$(abspath $(sort $(wildcard $(A1_SRC)/rtl/*.v)))" \
		NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" synth
	cp $(A1)/orfs/results/asap7/genkwa_itp/base/1_2_yosys.v $(A1)/1_synth.v

# Reconnect the spares on a copy of the base's final database and route the changed nets
a1-eco: final
	$(A1_GUARD)
	@BUILD_DIR=$(A1) $(RUN) a1_eco $(A1)/final.odb $(BUILD)/final.odb $(A1_ECO) $(COMMON) -- \
		env A0_DB=$(BUILD)/final.odb $(A1_ENV) $(ROUTE_LOCK) $(A1_OPENROAD) eco/a1_eco.tcl
	@grep -E "^a1: ([0-9]+ (nets|violations|V1)|round[0-9]+: (detailed|[0-9]+ routed)|round [0-9]+: [0-9]|check |wrote)" \
		$(A1)/logs/a1_eco.log

a1-gds: a1-eco
	@BUILD_DIR=$(A1) $(RUN) gds $(A1)/final.gds $(A1)/final.def flow/scripts/gds.py -- \
		$(PYTHON_EXE) flow/scripts/gds.py $(A1)/final.def $(A1)/final.gds
	@grep -E "^gds:" $(A1)/logs/gds.log

a1-spef: a1-eco
	@BUILD_DIR=$(A1) $(RUN) spef $(A1)/final.spef $(A1)/final.odb flow/scripts/extract.tcl $(COMMON) -- \
		env STAGE=final $(A1_OPENROAD) flow/scripts/extract.tcl

a1-timing: a1-spef
	@BUILD_DIR=$(A1) $(RUN) timing_final_ss $(A1)/logs/timing_final_ss.log $(A1)/final.odb $(A1)/final.spef \
		flow/scripts/report_timing.tcl $(COMMON) -- \
		env CORNER=SS STAGE=final SPEF=$(A1)/final.spef $(A1_OPENROAD) flow/scripts/report_timing.tcl
	@BUILD_DIR=$(A1) $(RUN) timing_final_ff $(A1)/logs/timing_final_ff.log $(A1)/final.odb $(A1)/final.spef \
		flow/scripts/report_timing.tcl $(COMMON) -- \
		env CORNER=FF STAGE=final SPEF=$(A1)/final.spef $(A1_OPENROAD) flow/scripts/report_timing.tcl
	@grep -h "^timing:" $(A1)/logs/timing_final_ss.log $(A1)/logs/timing_final_ff.log

# The change record: spares used, the nets created or extended with their length, slew and slack at SS,
# and the reserve consumed on the second_valid registers (reports/a1_changes.txt in the revision's folder)
# The reference length is the plan's figure for A0's longest feed (run r09); nets longer are named.
A1_LONGEST_REFERENCE_UM := 80
a1-record: a1-timing timing_final
	@BUILD_DIR=$(A1) $(RUN) a1_record $(A1)/reports/a1_changes.txt $(A1)/final.odb $(A1)/final.spef \
		$(A1)/logs/a1_eco.log $(A1)/logs/timing_final_ss.log $(BUILD)/logs/timing_final_ss.log \
		scripts/report_a1_changes.tcl eco/a1_wires.tcl $(COMMON) -- \
		env BASE_DIR=$(BUILD) A1_LONGEST_REFERENCE_UM=$(A1_LONGEST_REFERENCE_UM) CORNER=SS $(A1_OPENROAD) \
		scripts/report_a1_changes.tcl
	@grep -E "^a1_changes: (spares|nets|reserve|  )" $(A1)/logs/a1_record.log

# The revision's layout with its changed nets and the spares used drawn over the placement
a1-picture: a1-record
	@BUILD_DIR=$(A1) $(RUN) a1_picture $(A1)/final.png $(A1)/final.odb $(A1)/reports/a1_changed_nets.txt \
		flow/scripts/picture.tcl flow/scripts/picture.py flow/scripts/picture.sh eco/a1_wires.tcl -- \
		env PICTURE_CHANGES=$(A1)/reports/a1_changed_nets.txt flow/scripts/picture.sh $(A1) final

a1: a1-synth a1-gds a1-timing a1-record a1-picture

# GDS XOR of the revisions and the hand-off views of both
# With OUTLINE=compact the XOR compares the compact's A1 with the compact, and its views go to
# build/handoff/compact_a1.
ifeq ($(OUTLINE),compact)
XOR := build/compact/xor
XOR_A0 := $(BUILD)/final.gds
XOR_A1 := $(A1)/final.gds
A1_BUILD := $(A1)
A1_HANDOFF := compact_a1
endif
include xor.mk
include handoff.mk
xor: gds a1-gds a1-record
handoff: gds timing_final a1-gds a1-timing a1-record
handoff-a0: gds timing_final
handoff-a1-inputs: a1-gds a1-timing a1-record
