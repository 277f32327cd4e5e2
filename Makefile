# Crypto tile build

NUM_THREADS ?= 8
# Threads of the sessions that only read a final layout, whose results do not depend on them
VIEW_THREADS ?= $(NUM_THREADS)
PARTITION_VIEWS ?= 1
BUILD ?= build
# Options of each sign-off run of 'make signoff', such as --record
SIGNOFF_ARGS ?=
PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR NUM_THREADS

include tools/tools.mk tools/checks.mk

LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
STAGE := $(PYTHON) scripts/stage.py

# Levels by short name
engine := cipher_engine
dispatch := session_dispatch
top := crypto_tile
LEVELS := engine dispatch top

# Order a folder's sources: packages first, the level's top module last
ordered = $(wildcard $1/*_pkg.sv) $(filter-out %_pkg.sv $1/$2.sv,$(wildcard $1/*.sv)) $1/$2.sv
unique = $(if $1,$(firstword $1) $(call unique,$(filter-out $(firstword $1),$1)))

# Sources
cipher_engine_SOURCES := rtl/common/clock_gate.sv rtl/common/ram_256x128.sv rtl/common/ram_64x256.sv \
  rtl/common/ram_256x64.sv $(call ordered,rtl/engine,cipher_engine)
session_dispatch_SOURCES := rtl/common/clock_gate.sv rtl/common/ram_256x128.sv rtl/common/ram_256x32.sv \
  rtl/common/regfile_64x64.sv $(call ordered,rtl/dispatch,session_dispatch)
crypto_tile_SOURCES := $(call unique,$(cipher_engine_SOURCES) $(session_dispatch_SOURCES) \
  $(call ordered,rtl/top,crypto_tile))

# Macros and partitions
cipher_engine_MACROS := fakeram_256x128 fakeram7_64x256 fakeram_256x64
session_dispatch_MACROS := fakeram_256x128 fakeram7_256x32 fakeregfile_64x64
crypto_tile_MACROS :=
cipher_engine_BOXES :=
session_dispatch_BOXES :=
crypto_tile_BOXES := cipher_engine session_dispatch
# Clock gate cell that synthesis infers from register enables; the engine and the top gate by wrapper alone
session_dispatch_CLOCK_GATE := ICGx1_ASAP7_75t_R
clock_gate_setting = $(if $($1_CLOCK_GATE),CLOCK_GATE=$($1_CLOCK_GATE))

macro_libs = $(foreach macro,$($1_MACROS),$(LIB_DIR)/$(macro).lib) \
  $(if $(filter-out 0,$(PARTITION_VIEWS)),$(foreach box,$($1_BOXES),$(BUILD)/$(box)/views/$(box).slow.lib))
view_files = $(foreach box,$($1_BOXES),$(BUILD)/$(box)/views/$(box).lef \
  $(BUILD)/$(box)/views/$(box).slow.lib $(BUILD)/$(box)/views/$(box).typical.lib $(BUILD)/$(box)/views/$(box).fast.lib \
  $(BUILD)/$(box)/views/$(box).slow.latency)

# Synthesis of one level
define synth_rule
.PHONY: synth-$1
synth-$1:
	@mkdir -p $(BUILD)/$($1)
	@printf '%s\n' $($($1)_SOURCES) > $(BUILD)/$($1)/sources.f
	$(STAGE) --name $($1)/synth --stamp $(BUILD)/$($1)/synth.stamp --log $(BUILD)/$($1)/synth.log \
	  $(foreach file,$($($1)_SOURCES) $(BUILD)/$($1)/sources.f constraints/$($1).func.sdc $(TOOL_FILES) \
	    $(call macro_libs,$($1)),--input $(file)) \
	  --output $(BUILD)/$($1)/synth.v -- \
	  env DESIGN=$($1) OUT_DIR=$(BUILD)/$($1) FILE_LIST=$(BUILD)/$($1)/sources.f \
	  SDC=constraints/$($1).func.sdc MACRO_LIBS="$(call macro_libs,$($1))" BOXES="$($($1)_BOXES)" \
	  $(call clock_gate_setting,$($1)) $(SYNTHESIZE)
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rule,$(level))))

# Layout stages in order, each from the database of the one before
STAGES := floorplan scan pins power stitch place cts route eco final
previous_floorplan := synth
previous_scan := floorplan
previous_pins := scan
previous_power := pins
previous_stitch := power
previous_place := stitch
previous_cts := place
previous_route := cts
previous_eco := route
previous_final := eco
stage_input = $(if $(filter floorplan,$1),$(BUILD)/$2/synth.v,$(BUILD)/$2/$(previous_$1).odb)

# Extraction of the stages that time routed wires
eco_STAGE_FILES := flow/extract.tcl
final_STAGE_FILES := flow/extract.tcl

# Spare clusters, added at placement
place_STAGE_FILES := flow/spares.tcl flow/spare_cluster.txt

# Bus plan regions and keep-outs of the top, set before its first placement
crypto_tile_stitch_FILES := flow/bus_plan.tcl $(BUS_ROUTING)
crypto_tile_stitch_ENV := BUS_ROUTING=$(BUS_ROUTING)

# Abstract of dispatch with detailed edges, whose north and south pins lie under its M6 straps
session_dispatch_final_FILES := tools/abstract.tcl
session_dispatch_final_ENV := ABSTRACT_SCRIPT=tools/abstract.tcl

# One layout stage of one level
define layout_rule
.PHONY: $1-$2
$1-$2: $(if $(filter floorplan,$2),synth-$1,$1-$(previous_$2))
	$(STAGE) --name $($1)/$2 --stamp $(BUILD)/$($1)/$2.stamp --log $(BUILD)/$($1)/$2.log \
	  $(foreach file,$(call stage_input,$2,$($1)) flow/$2.tcl flow/common.tcl flow/levels/$($1).tcl \
	    constraints/$($1).func.sdc constraints/$($1).shift.sdc $(TOOL_FILES) $(call view_files,$($1)) \
	    $($2_STAGE_FILES) $($($1)_$2_FILES),--input $(file)) \
	  --output $(BUILD)/$($1)/$2.odb -- \
	  env LEVEL=$($1) BUILD_DIR=$(BUILD)/$($1) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $($($1)_$2_ENV) $(LAYOUT) flow/$2.tcl
endef
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call layout_rule,$(level),$(stage)))))

# Timing views of one level, one corner a session
define views_rule
.PHONY: $1-views-$2
$1-views-$2: $1-final
	$(STAGE) --name $($1)/views-$2 --stamp $(BUILD)/$($1)/views-$2.stamp --log $(BUILD)/$($1)/views-$2.log \
	  $(foreach file,$(BUILD)/$($1)/final.odb flow/views.tcl flow/common.tcl constraints/$($1).func.sdc \
	    $(TOOL_FILES),--input $(file)) \
	  --output $(BUILD)/$($1)/views/$($1).$2.lib --output $(BUILD)/$($1)/views/$($1).$2.latency -- \
	  env LEVEL=$($1) BUILD_DIR=$(BUILD)/$($1) CORNER=$2 LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT) flow/views.tcl
endef
$(foreach level,$(LEVELS),$(foreach corner,slow typical fast,$(eval $(call views_rule,$(level),$(corner)))))

# Layout stream of one level, merged with its cells and partitions
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
define gds_rule
.PHONY: $1-gds $1-views
$1-gds: $1-final $(foreach box,$($($1)_BOXES),$(filter %-gds,$(foreach level,$(LEVELS),$(if $(filter $(box),$($(level))),$(level)-gds))))
	$(STAGE) --name $($1)/gds --stamp $(BUILD)/$($1)/gds.stamp --log $(BUILD)/$($1)/gds.log \
	  $(foreach file,$(BUILD)/$($1)/final.def flow/gds.py $(foreach box,$($($1)_BOXES),$(BUILD)/$(box)/views/$(box).gds), \
	    --input $(file)) \
	  --output $(BUILD)/$($1)/views/$($1).gds -- \
	  $(KLAYOUT_PYTHON) flow/gds.py $($1) $(BUILD)/$($1)/final.def $(BUILD)/$($1)/views/$($1).gds \
	  $(foreach box,$($($1)_BOXES),$(BUILD)/$(box)/views/$(box).gds)
$1-views: $1-views-slow $1-views-typical $1-views-fast $1-gds
endef
$(foreach level,$(LEVELS),$(eval $(call gds_rule,$(level))))

# Checks of the placed design against the floorplan and scan targets
define check_rule
.PHONY: check-$1
check-$1: $1-place
	env LEVEL=$($1) BUILD_DIR=$(BUILD)/$($1) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT) flow/check_place.tcl
	$(PYTHON) scripts/check_floorplan.py $($1) $(BUILD)/$($1)
	$(PYTHON) scripts/check_scan.py $($1) $(BUILD)/$($1)
	$(PYTHON) scripts/check_cells.py $($1) $(BUILD)/$($1)
	env MACRO_LIBS="$(call macro_libs,$($1))" \
	  $(PYTHON) scripts/check_clock_gates.py $($1) $(BUILD)/$($1)
endef
$(foreach level,$(LEVELS),$(eval $(call check_rule,$(level))))

# Scan shift through every chain of a level's final layout, the partitions' chains included at the top
# No chain holds more than 500 flops (specification, "Scan and clock gating"), at the top with the partitions'
# flops on it counted.
cipher_engine_SCAN_LIMIT := 500
session_dispatch_SCAN_LIMIT := 500
crypto_tile_SCAN_LIMIT := 500
define scan_shift_rule
.PHONY: scan-shift-$1
scan-shift-$1: $1-final $(foreach box,$($($1)_BOXES),$(if $(filter $(box),$(engine)),engine,dispatch)-final)
	$(SCAN_SHIFT_SIM) --out $(BUILD)/scan_shift/$($1) --limit $($($1)_SCAN_LIMIT) $(BUILD)/$($1)/final.odb \
	  $(foreach box,$($($1)_BOXES),$(BUILD)/$(box)/final.odb)
endef
$(foreach level,$(LEVELS),$(eval $(call scan_shift_rule,$(level))))

# Four-state check after reset on the RTL of the tile
.PHONY: reset-xcheck
reset-xcheck:
	$(RESET_XCHECK) rtl crypto_tile

# Bus plan of the routed top: stations, layers and lengths
.PHONY: check-buses
check-buses: top-final
	$(PYTHON) scripts/check_buses.py $(BUILD)/$(top)

# Placed cells by kind at every level, with the hold buffers by path and by the repair that put them in
# The sessions read the final layouts as they stand, so no layout is rebuilt.
.PHONY: cell-kinds
cell-kinds:
	@for level in $(foreach level,$(LEVELS),$($(level))); do \
	  echo "cell-kinds: $$level"; \
	  env LEVEL=$$level BUILD_DIR=$(BUILD)/$$level $(LAYOUT) flow/cell_kinds.tcl > $(BUILD)/$$level/cell_kinds.log 2>&1 || \
	    { echo "cell-kinds: $$level failed, see $(BUILD)/$$level/cell_kinds.log"; exit 1; }; \
	done
	$(PYTHON) scripts/cell_kinds.py $(BUILD)

# Equivalence of the placed netlist with the RTL
# The stitch rewires the engines' scan inputs at the top, so both netlists tie them to 0 there (MODULE:WIDTH), as
# the tile's sign-off comparisons hold them.
crypto_tile_EQUIV_TIED := cipher_engine:16
define equiv_rule
.PHONY: equiv-$1
equiv-$1: $1-place
	env MACRO_LIBS="$(call macro_libs,$($1))" BOXES="$($($1)_BOXES)" EQUIV_TIED_SCAN_IN="$($($1)_EQUIV_TIED)" \
	  $(EQUIVALENCE) $($1) $(BUILD)/$($1)
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_rule,$(level))))

# Constraints and taps of the placed design, as CI judges them
define early_rule
.PHONY: early-$1
early-$1: $1-place
	signoff run signoff/$($1).toml --early $(BUILD)/$($1)/place.def --out $(BUILD)/signoff/$($1).early
endef
$(foreach level,$(LEVELS),$(eval $(call early_rule,$(level))))

# Partitions before the top, whose synthesis times them by their views
# CI synthesizes the top against the partitions as boxes without views (PARTITION_VIEWS=0), which the early
# sign-off accepts, so that it need not route both partitions first.
ifneq ($(PARTITION_VIEWS),0)
synth-top: engine-views dispatch-views
endif

# Parasitics of one level at one corner for the hand-off
# OpenROAD's extraction with the kit's rules and via resistances gives the parasitics that sign-off times. The
# layout tool's own extraction, which the flow's stages and views use, reads about 9% more capacitance.
OPENROAD ?= openroad -exit -no_init -no_splash -threads 1
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
box_lefs = $(foreach box,$($1_BOXES),$(BUILD)/$(box)/views/$(box).lef)
define parasitics_rule
.PHONY: $1-parasitics-$2
$1-parasitics-$2: $1-final
	$(STAGE) --name $($1)/parasitics-$2 --stamp $(BUILD)/$($1)/parasitics-$2.stamp \
	  --log $(BUILD)/$($1)/parasitics-$2.log \
	  $(foreach file,$(BUILD)/$($1)/final.def flow/parasitics.tcl flow/common.tcl flow/levels/$($1).tcl \
	    $(call box_lefs,$($1)),--input $(file)) \
	  --output $(BUILD)/$($1)/views/$($1).$2.spef -- \
	  env LEVEL=$($1) BUILD_DIR=$(BUILD)/$($1) CORNER=$2 $(OPENROAD) flow/parasitics.tcl
endef
$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call parasitics_rule,$(level),$(corner)))))

# Constraints of one level and mode for the hand-off, with the port budgets resolved on the routed layout
# OpenROAD reads them through the same budget procedures as sign-off's timer, on the hand-off parasitics.
define sdc_rule
.PHONY: $1-sdc-$2
$1-sdc-$2: $1-parasitics-slow $1-parasitics-fast
	$(STAGE) --name $($1)/sdc-$2 --stamp $(BUILD)/$($1)/sdc-$2.stamp --log $(BUILD)/$($1)/sdc-$2.log \
	  $(foreach file,$(BUILD)/$($1)/final.def $(BUILD)/$($1)/views/$($1).slow.spef \
	    $(BUILD)/$($1)/views/$($1).fast.spef constraints/$($1).$2.sdc flow/handoff_sdc.tcl flow/common.tcl \
	    flow/levels/$($1).tcl $(call view_files,$($1)),--input $(file)) \
	  --output $(BUILD)/$($1)/views/$($1).$2.sdc -- \
	  env LEVEL=$($1) BUILD_DIR=$(BUILD)/$($1) MODE=$2 $(OPENROAD) flow/handoff_sdc.tcl
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call sdc_rule,$(level),$(mode)))))

# Abstract of the top, whose final stage writes none
.PHONY: top-abstract
top-abstract: top-final
	$(STAGE) --name $(top)/abstract --stamp $(BUILD)/$(top)/abstract.stamp --log $(BUILD)/$(top)/abstract.log \
	  $(foreach file,$(BUILD)/$(top)/final.odb flow/abstract.tcl flow/common.tcl flow/levels/$(top).tcl \
	    $(TOOL_FILES) tools/checks.mk,--input $(file)) \
	  --output $(BUILD)/$(top)/views/$(top).lef -- \
	  env LEVEL=$(top) BUILD_DIR=$(BUILD)/$(top) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(VIEW_LAYOUT) flow/abstract.tcl

# Hand-off set of one level, gathered in its own folder with a manifest
define handoff_rule
.PHONY: handoff-$1
handoff-$1: $1-views $(foreach corner,$(HANDOFF_CORNERS),$1-parasitics-$(corner)) \
    $(foreach mode,$(HANDOFF_MODES),$1-sdc-$(mode)) $(if $(filter top,$1),top-abstract)
	$(PYTHON) scripts/handoff.py $($1) $(BUILD)/$($1) --target-prefix $1 --corners $(HANDOFF_CORNERS) \
	  --modes $(HANDOFF_MODES)
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rule,$(level))))

# Hand-off views of every level
.PHONY: handoff
handoff: $(foreach level,$(LEVELS),handoff-$(level))

# Clock insertion delay and skew of the tile, flat across its partitions, one corner a session
# The sessions read the routed views as they stand, so the prerequisites are files and no layout is rebuilt.
CLOCK_DIR := $(BUILD)/$(top)/clock
CLOCK_CORNERS := slow fast
clock_files = $(BUILD)/$(top)/views/$(top).v $(BUILD)/$(top)/views/$(top).$1.spef \
  $(foreach box,$(crypto_tile_BOXES),$(BUILD)/$(box)/views/$(box).v $(BUILD)/$(box)/views/$(box).$1.spef) \
  constraints/$(top).func.sdc flow/clock_latency.tcl flow/common.tcl flow/levels/$(top).tcl
define clock_rule
.PHONY: clock-latency-$1
clock-latency-$1: $(call clock_files,$1)
	$(STAGE) --name $(top)/clock-$1 --stamp $(CLOCK_DIR)/$1.stamp --log $(CLOCK_DIR)/$1.log \
	  $(foreach file,$(call clock_files,$1) $(TOOL_FILES) tools/checks.mk,--input $(file)) \
	  --output $(CLOCK_DIR)/$1.txt -- \
	  env LEVEL=$(top) BUILD_DIR=$(BUILD)/$(top) CORNER=$1 $(VIEW_LAYOUT) flow/clock_latency.tcl
endef
$(foreach corner,$(CLOCK_CORNERS),$(eval $(call clock_rule,$(corner))))

.PHONY: clock-latency
clock-latency: $(foreach corner,$(CLOCK_CORNERS),clock-latency-$(corner))
	$(PYTHON) scripts/clock_latency.py $(CLOCK_DIR) --corners $(CLOCK_CORNERS)

# Layout pictures of each level's final layout, the top's with its partitions drawn in
# The pictures read the routed layouts as they stand, so the prerequisites are files and no layout is rebuilt.
PICTURE_WIDTH := 800
define picture_rule
.PHONY: picture-$1
picture-$1: $(BUILD)/$($1)/final.def \
    $(foreach box,$($($1)_BOXES),$(BUILD)/$(box)/final.def $(BUILD)/$(box)/views/$(box).lef)
	@mkdir -p $(BUILD)/pictures
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $(BUILD)/$($1)/final.def $(BUILD)/pictures/$($1).png $(PICTURE_WIDTH)
endef
$(foreach level,$(LEVELS),$(eval $(call picture_rule,$(level))))

.PHONY: pictures
pictures: $(foreach level,$(LEVELS),picture-$(level))

# Flat timing of the top across its partitions, against the top on their views, one corner a session
# The sessions read the routed views as they stand, so the prerequisites are files and no layout is rebuilt.
FLAT_DIR := $(BUILD)/crypto_tile/flat
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
flat_files = $(BUILD)/crypto_tile/final.def $(BUILD)/crypto_tile/views/crypto_tile.v \
  $(BUILD)/crypto_tile/views/crypto_tile.$2.spef $(foreach box,$(crypto_tile_BOXES),$(BUILD)/$(box)/views/$(box).v \
    $(BUILD)/$(box)/views/$(box).$2.spef $(BUILD)/$(box)/views/$(box).lef $(BUILD)/$(box)/views/$(box).$2.lib) \
  $(foreach level,$(LEVELS),constraints/$($(level)).$1.sdc) flow/flat_timing.tcl flow/common.tcl \
  flow/levels/crypto_tile.tcl
define flat_rule
.PHONY: flat-timing-$1-$2
flat-timing-$1-$2: $(call flat_files,$1,$2)
	$(STAGE) --name crypto_tile/flat-$1-$2.views --stamp $(FLAT_DIR)/$1-$2.views.stamp \
	  --log $(FLAT_DIR)/$1-$2.views.log $(foreach file,$(call flat_files,$1,$2) $(TOOL_FILES),--input $(file)) \
	  --output $(FLAT_DIR)/$1-$2.views.txt -- \
	  env LEVEL=crypto_tile BUILD_DIR=$(BUILD)/crypto_tile MODE=$1 CORNER=$2 ANALYSIS=views $(LAYOUT) flow/flat_timing.tcl
	$(STAGE) --name crypto_tile/flat-$1-$2 --stamp $(FLAT_DIR)/$1-$2.stamp --log $(FLAT_DIR)/$1-$2.log \
	  $(foreach file,$(call flat_files,$1,$2) $(TOOL_FILES) $(FLAT_DIR)/$1-$2.views.txt,--input $(file)) \
	  --output $(FLAT_DIR)/$1-$2.txt -- \
	  env LEVEL=crypto_tile BUILD_DIR=$(BUILD)/crypto_tile MODE=$1 CORNER=$2 ANALYSIS=flat $(LAYOUT) flow/flat_timing.tcl
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_rule,$(mode),$(corner)))))

.PHONY: flat-timing
flat-timing: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))
	$(PYTHON) scripts/flat_timing.py $(FLAT_DIR) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS)

# Partitions' committed minimum port delays against the top as built, in both modes at both corners
# It reads the flat timing's pin reports as they stand, and fails on a missing one.
.PHONY: check-budgets
check-budgets:
	$(PYTHON) scripts/port_budgets.py --check $(FLAT_DIR) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS)

# Outline and signal pins of every level against release 1.0's, with the partition pins that moved and why
.PHONY: check-pins
check-pins: $(foreach level,$(LEVELS),$(level)-final)
	@status=0; for level in $(foreach level,$(LEVELS),$($(level))); do \
	  $(PYTHON) scripts/pin_list.py check $$level $(BUILD)/$$level/final.def signoff/pins/$$level.pins \
	    --moved signoff/pins/moved.txt || status=1; \
	done; exit $$status

# Spare clusters of every level's layout: complete, unloaded, tied off and within reach of the logic
# A spare listed in the used list must be in use, and every other spare free and on its tie net. The layouts of
# make signoff use none, so their list is empty.
.PHONY: check-spares
check-spares: $(foreach level,$(LEVELS),$(level)-final)
	@status=0; for level in $(foreach level,$(LEVELS),$($(level))); do \
	  $(PYTHON) scripts/check_spares.py $$level $(BUILD)/$$level/final.def signoff/spares_used.txt || status=1; \
	done; exit $$status

# Spare clusters of one layout against its own list of used spares, such as a metal-only change's:
# make check-spares-layout SPARES_LEVEL=session_dispatch SPARES_DEF=build/metal/session_dispatch/final.def
#   SPARES_USED=FILE
# The layout is taken as it stands, so nothing is rebuilt.
SPARES_LEVEL ?=
SPARES_DEF ?=
SPARES_USED ?=

.PHONY: check-spares-layout
check-spares-layout:
	@test -n "$(SPARES_LEVEL)" -a -n "$(SPARES_DEF)" -a -n "$(SPARES_USED)" || \
	  { echo "check-spares-layout: set SPARES_LEVEL, SPARES_DEF and SPARES_USED"; exit 1; }
	$(PYTHON) scripts/check_spares.py $(SPARES_LEVEL) $(SPARES_DEF) $(SPARES_USED)

# Release 1.2's targets that sign-off gives no figure for: hold buffers, placed cells and the top's setup margin,
# each met or listed in signoff/pending
.PHONY: release-targets
release-targets: cell-kinds flat-timing
	$(PYTHON) scripts/release_targets.py $(BUILD)

# Output port slack of every level, the flow's timer against sign-off's timing reports, one mode a session
# The sessions read the final layouts as they stand and the reports of the sign-off runs under $(BUILD)/signoff,
# so no layout is rebuilt and no sign-off check is run again.
PORT_SLACK_MODES := func shift
.PHONY: timer-correlation
timer-correlation:
	@for level in $(foreach level,$(LEVELS),$($(level))); do \
	  for mode in $(PORT_SLACK_MODES); do \
	    echo "timer-correlation: $$level $$mode"; \
	    rm -f $(BUILD)/$$level/port_slack.$$mode.txt; \
	    env LEVEL=$$level BUILD_DIR=$(BUILD)/$$level MODE=$$mode LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(VIEW_LAYOUT) \
	      flow/port_slack.tcl > $(BUILD)/$$level/port_slack.$$mode.log 2>&1 || \
	      { echo "timer-correlation: $$level $$mode failed, see $(BUILD)/$$level/port_slack.$$mode.log"; exit 1; }; \
	  done; \
	done
	$(PYTHON) scripts/timer_correlation.py $(BUILD)

# Sign-off of every level, partitions first
.PHONY: signoff
# Every check is run, and the target fails at the end if any one failed. The partitions are judged side by side,
# and the top after them, since its levels check reads their runs.
signoff: handoff
	@status=0; \
	mkdir -p $(BUILD)/signoff; \
	pids=; \
	for level in cipher_engine session_dispatch; do \
	  signoff run signoff/$$level.toml --out $(BUILD)/signoff/$$level $(SIGNOFF_ARGS) -j 6 \
	    > $(BUILD)/signoff/$$level.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(BUILD)/signoff/cipher_engine.log $(BUILD)/signoff/session_dispatch.log; \
	signoff run signoff/crypto_tile.toml --out $(BUILD)/signoff/crypto_tile $(SIGNOFF_ARGS) || status=1; \
	for target in check-engine check-dispatch check-top scan-shift-engine scan-shift-dispatch scan-shift-top \
	    reset-xcheck check-buses flat-timing check-budgets check-pins check-spares release-targets \
	    timer-correlation latency; do \
	  $(MAKE) --no-print-directory $$target || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	exit $$status

# Functional change on a routed layout, the tooling for a change after release 1.2
# flow/functional_eco.tcl reads the routed database of one level (ECO_LEVEL), gates each net of an edit list
# (ECO_EDITS: a net and its moved load pins on each line) with a new cell under a select net, places the new
# cells in free sites with every existing cell locked, and routes incrementally. The result is
# $(BUILD)/eco/<level>/eco.odb, from which the final stage runs with BUILD_DIR set to that folder. Release 1.1's
# counter change was made this way; the commit of release 1.1 holds its edit-list generator and targets.
ECO_LEVEL ?= session_dispatch
ECO_EDITS ?=
ECO_BUILD := $(BUILD)/eco/$(ECO_LEVEL)

.PHONY: functional-eco
functional-eco:
	@test -n "$(ECO_EDITS)" || { echo "functional-eco: set ECO_EDITS to an edit list"; exit 1; }
	@mkdir -p $(ECO_BUILD)
	env LEVEL=$(ECO_LEVEL) BUILD_DIR=$(ECO_BUILD) START_DB=$(BUILD)/$(ECO_LEVEL)/final.odb \
	  ECO_EDITS=$(ECO_EDITS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT) flow/functional_eco.tcl
	env LEVEL=$(ECO_LEVEL) BUILD_DIR=$(ECO_BUILD) ABSTRACT_SCRIPT=tools/abstract.tcl \
	  LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT) flow/final.tcl

# Metal-only change on a routed layout, with spare gates
# flow/metal_eco.tcl reads the routed database of one level (ECO_LEVEL), rewires pins by an edit list (ECO_EDITS:
# net, disconnect and connect lines), routes the changed nets incrementally and fails if a cell or filler differs
# from the start, or if a gate other than a spare takes up a function. The final stage then runs in
# $(BUILD)/metal/<level>. metal-eco-views writes that level's timing views there, one corner a session, with its
# stream and parasitics. metal-eco-top then puts the routed top beside it and merges its stream again: unchanged,
# or with a metal-only change of its own by a second edit list (ECO_TOP_EDITS), made on the changed views.
METAL_DIR := $(BUILD)/metal
METAL_BUILD := $(METAL_DIR)/$(ECO_LEVEL)
METAL_TOP := $(METAL_DIR)/$(top)

.PHONY: metal-eco metal-eco-views metal-eco-top
metal-eco:
	@test -n "$(ECO_EDITS)" || { echo "metal-eco: set ECO_EDITS to an edit list"; exit 1; }
	@mkdir -p $(METAL_BUILD)
	env LEVEL=$(ECO_LEVEL) BUILD_DIR=$(METAL_BUILD) START_DB=$(BUILD)/$(ECO_LEVEL)/final.odb \
	  ECO_EDITS=$(ECO_EDITS) METAL_ROUTE_SCRIPT=$(METAL_ROUTE_SCRIPT) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	  $(LAYOUT) flow/metal_eco.tcl
	env LEVEL=$(ECO_LEVEL) BUILD_DIR=$(METAL_BUILD) $($(ECO_LEVEL)_final_ENV) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	  $(LAYOUT) flow/final.tcl

metal-eco-views:
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "metal-eco-views: $(ECO_LEVEL) $$corner"; \
	  env LEVEL=$(ECO_LEVEL) BUILD_DIR=$(METAL_BUILD) CORNER=$$corner LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT) \
	    flow/views.tcl > $(METAL_BUILD)/views-$$corner.log 2>&1 && \
	  env LEVEL=$(ECO_LEVEL) BUILD_DIR=$(METAL_BUILD) CORNER=$$corner $(OPENROAD) flow/parasitics.tcl \
	    > $(METAL_BUILD)/parasitics-$$corner.log 2>&1 || \
	    { echo "metal-eco-views: $$corner failed, see the logs in $(METAL_BUILD)"; exit 1; }; \
	done
	$(KLAYOUT_PYTHON) flow/gds.py $(ECO_LEVEL) $(METAL_BUILD)/final.def $(METAL_BUILD)/views/$(ECO_LEVEL).gds

metal-eco-top:
	@mkdir -p $(METAL_TOP)/views
	@for box in $(filter-out $(ECO_LEVEL),$(crypto_tile_BOXES)); do ln -sfn $(abspath $(BUILD))/$$box $(METAL_DIR)/$$box; done
	@if [ -n "$(ECO_TOP_EDITS)" ]; then \
	  echo "metal-eco-top: $(top) with the edits of $(ECO_TOP_EDITS)"; \
	  env LEVEL=$(top) BUILD_DIR=$(METAL_TOP) START_DB=$(BUILD)/$(top)/final.odb ECO_EDITS=$(ECO_TOP_EDITS) \
	    METAL_ROUTE_SCRIPT=$(METAL_ROUTE_SCRIPT) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT) flow/metal_eco.tcl \
	    > $(METAL_TOP)/metal_eco.log 2>&1 && \
	  env LEVEL=$(top) BUILD_DIR=$(METAL_TOP) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT) flow/final.tcl \
	    > $(METAL_TOP)/final.log 2>&1 || { echo "metal-eco-top: failed, see the logs in $(METAL_TOP)"; exit 1; }; \
	  for corner in $(HANDOFF_CORNERS); do \
	    env LEVEL=$(top) BUILD_DIR=$(METAL_TOP) CORNER=$$corner $(OPENROAD) flow/parasitics.tcl \
	      > $(METAL_TOP)/parasitics-$$corner.log 2>&1 || \
	      { echo "metal-eco-top: $$corner parasitics failed, see the logs in $(METAL_TOP)"; exit 1; }; \
	  done; \
	else \
	  for file in final.def views/$(top).v $(foreach corner,$(HANDOFF_CORNERS),views/$(top).$(corner).spef); do \
	    cp $(BUILD)/$(top)/$$file $(METAL_TOP)/$$file || exit 1; \
	  done; \
	fi
	$(KLAYOUT_PYTHON) flow/gds.py $(top) $(METAL_TOP)/final.def $(METAL_TOP)/views/$(top).gds \
	  $(foreach box,$(crypto_tile_BOXES),$(METAL_DIR)/$(box)/views/$(box).gds)

# Analyses on a release build (ANALYSIS_BUILD, by default the build folder): the free-pair-first rule's gates,
# spares in reach and slack on the routed dispatch, and the setup slack of the top's south strip from its sign-off
# run
ANALYSIS_BUILD ?= $(BUILD)
FREE_PAIR := $(BUILD)/free_pair

.PHONY: free-pair-count
free-pair-count:
	@mkdir -p $(FREE_PAIR)
	$(PYTHON) scripts/pair_search_count.py $(ANALYSIS_BUILD)/$(dispatch)/final.def $(FREE_PAIR) \
	  > $(FREE_PAIR)/count.txt || { cat $(FREE_PAIR)/count.txt; exit 1; }
	@cat $(FREE_PAIR)/count.txt
	env LEVEL=$(dispatch) BUILD_DIR=$(ANALYSIS_BUILD)/$(dispatch) CELL_LISTS=$(FREE_PAIR) \
	  LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(VIEW_LAYOUT) flow/pair_search_slack.tcl > $(FREE_PAIR)/slack.log 2>&1 || \
	  { echo "free-pair-count: the slack session failed, see $(FREE_PAIR)/slack.log"; exit 1; }
	@grep -q '^pair search slack: done' $(FREE_PAIR)/slack.log || \
	  { echo "free-pair-count: the slack session did not finish, see $(FREE_PAIR)/slack.log"; exit 1; }
	@grep -E '^(endpoint|engine) ' $(FREE_PAIR)/slack.log > $(FREE_PAIR)/slack.txt
	@cat $(FREE_PAIR)/slack.txt

.PHONY: strip-slack
strip-slack:
	@mkdir -p $(BUILD)
	$(PYTHON) scripts/strip_slack.py $(ANALYSIS_BUILD)/$(top)/final.def \
	  $(ANALYSIS_BUILD)/signoff/$(top)/timing/func/SS/sta.tsv > $(BUILD)/strip_slack.txt || \
	  { cat $(BUILD)/strip_slack.txt; exit 1; }
	@cat $(BUILD)/strip_slack.txt

# Latency monitor run
.PHONY: latency
latency:
	bash tb/latency/run_latency.sh

# Protocol models, outside CI
include model/murphi/model.mk

# Project tests
include tests/tests.mk
