# Implementation flow of rss_port and rss_top: make STAGE LEVEL=rss_port|rss_top
#
# Each stage runs again only when the content of its inputs has changed: its stamp under
# build/LEVEL/hash holds a hash of those inputs and is rewritten only when the hash differs.

LEVEL ?= rss_port
OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON_EXE ?= python3
THREADS := 6
# The detailed router's threads. The top's routes are most of its build, and its router held
# about 32 GB of the machine's 47 at 8 threads.
ROUTE_THREADS := $(if $(filter rss_top,$(LEVEL)),12,8)
export ROUTE_THREADS

BUILD := build/$(LEVEL)
LOGS := $(BUILD)/logs
HASH := $(BUILD)/hash
REPORTS := $(BUILD)/reports
export LEVEL
export YOSYS_MAX_THREADS := 1

RUN_OPENROAD := $(OPENROAD) -no_init -exit -threads $(THREADS)
FLOW_LOAD := flow/config.tcl flow/load.tcl build/setup/longlife.tcl
RTL_DIR ?= rtl
export RTL_DIR
RTL := $(sort $(wildcard $(RTL_DIR)/*.sv))
SDC := constraints/$(LEVEL).func.sdc
LONGLIFE := build/setup/longlife.tcl
PORT_LEF := build/rss_port/abstract/rss_port.lef
PORT_LIB := build/rss_port/abstract/rss_port_SS.lib
LEVEL_VIEWS := $(if $(filter rss_top,$(LEVEL)),$(PORT_LEF))
LEVEL_TIMING := $(if $(filter rss_top,$(LEVEL)),$(PORT_LIB))

.DELETE_ON_ERROR:
.PHONY: FORCE setup synth floorplan pdn scan place groute abstract pictures check-place check-floorplan \
  ci-place hash-width-counts ci ci-model ci-function ci-early reset-xcheck swap-check model

define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call run,LOG,COMMAND)
define run
	@mkdir -p $(LOGS)
	@echo "$(LEVEL): $(1) (log $(LOGS)/$(1).log)"
	@start=$$(date +%s); $(2) > $(LOGS)/$(1).log 2>&1 || { tail -25 $(LOGS)/$(1).log; exit 1; }; \
	  echo "$(LEVEL): $(1) took $$(( $$(date +%s) - start )) s"
endef

# Long-life set-up from the installed kit
build/setup/hash: flow/longlife.tcl FORCE
	$(stamp)
$(LONGLIFE): build/setup/hash
	@mkdir -p build/setup
	tclsh flow/longlife.tcl build/setup > build/setup/longlife.log 2>&1 || { cat build/setup/longlife.log; exit 1; }
setup: $(LONGLIFE)

# Synthesis
$(HASH)/1_synth: $(RTL) flow/synth.tcl flow/config.tcl $(LONGLIFE) FORCE
	$(stamp)
$(BUILD)/1_synth.v: $(HASH)/1_synth
	$(call run,1_synth,$(YOSYS) -c flow/synth.tcl)
synth: $(BUILD)/1_synth.v

# Floorplan, power grid and scan swap
$(HASH)/2_floorplan: $(BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_LOAD) $(LEVEL_VIEWS) FORCE
	$(stamp)
$(BUILD)/2_floorplan.odb: $(HASH)/2_floorplan
	$(call run,2_floorplan,$(RUN_OPENROAD) flow/floorplan.tcl)
floorplan: $(BUILD)/2_floorplan.odb

$(HASH)/3_pdn: $(BUILD)/2_floorplan.odb flow/pdn.tcl flow/north_pins.tcl $(FLOW_LOAD) FORCE
	$(stamp)
$(BUILD)/3_pdn.odb: $(HASH)/3_pdn
	$(call run,3_pdn,$(RUN_OPENROAD) flow/pdn.tcl)
pdn: $(BUILD)/3_pdn.odb

$(HASH)/4_scan: $(BUILD)/3_pdn.odb flow/scan.tcl $(FLOW_LOAD) FORCE
	$(stamp)
$(BUILD)/4_scan.odb: $(HASH)/4_scan
	$(call run,4_scan,$(RUN_OPENROAD) flow/scan.tcl)
scan: $(BUILD)/4_scan.odb

# Placement
$(HASH)/5_place: $(BUILD)/4_scan.odb flow/place.tcl $(FLOW_LOAD) $(SDC) $(LONGLIFE) $(LEVEL_TIMING) FORCE
	$(stamp)
$(BUILD)/5_place.odb: $(HASH)/5_place
	$(call run,5_place,$(RUN_OPENROAD) flow/place.tcl)
	$(call run,5_place_picture,$(PYTHON_EXE) flow/picture.py $(BUILD)/5_place.def $(REPORTS)/5_place.png \
	  $(addprefix --lef ,$(shell cat $(BUILD)/views.txt)))
place: $(BUILD)/5_place.odb

# Global route, to judge the floorplan
$(HASH)/6_groute: $(BUILD)/5_place.odb flow/groute.tcl $(FLOW_LOAD) FORCE
	$(stamp)
$(BUILD)/6_groute.odb: $(HASH)/6_groute
	$(call run,6_groute,$(RUN_OPENROAD) flow/groute.tcl)
	$(call run,6_groute_picture,$(PYTHON_EXE) flow/picture.py $(BUILD)/6_groute.def $(REPORTS)/6_groute.png \
	  --congestion $(REPORTS)/6_groute.gcells.csv $(addprefix --lef ,$(shell cat $(BUILD)/views.txt)))
groute: $(BUILD)/6_groute.odb

# Abstract of the placed partition for the top: LEF, and a timing model at SS in its own session
$(HASH)/abstract: $(BUILD)/5_place.odb flow/abstract.tcl $(FLOW_LOAD) $(SDC) $(LONGLIFE) FORCE
	$(stamp)
$(BUILD)/abstract/$(LEVEL).lef: $(HASH)/abstract
	$(call run,abstract_lef,ABSTRACT_VIEW=lef $(RUN_OPENROAD) flow/abstract.tcl)
	$(call run,abstract_SS,ABSTRACT_VIEW=SS $(RUN_OPENROAD) flow/abstract.tcl)
	$(call run,abstract_TT,ABSTRACT_VIEW=TT $(RUN_OPENROAD) flow/abstract.tcl)
	$(call run,abstract_FF,ABSTRACT_VIEW=FF $(RUN_OPENROAD) flow/abstract.tcl)
abstract: $(BUILD)/abstract/$(LEVEL).lef

ifeq ($(LEVEL),rss_top)
$(PORT_LEF) $(PORT_LIB) &: FORCE
	@$(MAKE) --no-print-directory LEVEL=rss_port abstract
endif

# Checks of the placed design against the floorplan, scan and CI rules
check-place: $(BUILD)/5_place.odb
	$(call run,check_place,$(RUN_OPENROAD) flow/check_place.tcl)
	@cat $(REPORTS)/check_place.rpt

check-floorplan:
	$(call run,check_floorplan,$(RUN_OPENROAD) flow/check_floorplan.tcl)
	@cat build/rss_port/reports/check_floorplan.rpt

ci-place:
	@$(MAKE) --no-print-directory LEVEL=rss_port place check-place check-floorplan

# Cell counts at each accepted hash width, from copies of the RTL with another default
HASH_WIDTHS := 96 144 288
hash-width-counts:
	@for width in $(HASH_WIDTHS); do \
	  dir=build/rss_port/hash_width/$$width; rm -rf $$dir; mkdir -p $$dir/rtl; \
	  cp rtl/*.sv $$dir/rtl/; \
	  sed -i -E "s/(HASH_WIDTH\s*=\s*)[0-9]+/\1$$width/" $$dir/rtl/*.sv; \
	  LEVEL=rss_port RTL_DIR=$$dir/rtl SYNTH_OUT=$$dir $(YOSYS) -c flow/synth.tcl > $$dir/synth.log 2>&1 \
	    || { tail -20 $$dir/synth.log; exit 1; }; \
	done
	@for width in $(HASH_WIDTHS); do \
	  printf "HASH_WIDTH %-4s " $$width; \
	  awk '/cells_without_buffers_ties|cells_total|std_cell_area/ {printf "%s %s  ", $$1, $$2} END {print ""}' \
	    build/rss_port/hash_width/$$width/1_synth.cells.rpt; \
	done

# Landing checks, the test command of the README
SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants

ci: ci-model ci-function ci-place ci-early reset-xcheck swap-check

ci-model:
	python3 -m pytest -q model/test_rss_model.py

# Both levels side by side, seven cores each
ci-function:
	@mkdir -p build/signoff
	signoff run signoff/rss_port.toml --only $(SIGNOFF_FUNCTION) -j 7 --out build/signoff/ci_rss_port \
	  > build/signoff/ci_rss_port.log 2>&1 & port=$$!; \
	signoff run signoff/rss_top.toml --only $(SIGNOFF_FUNCTION) -j 7 --out build/signoff/ci_rss_top \
	  > build/signoff/ci_rss_top.log 2>&1; top=$$?; \
	wait $$port; port=$$?; \
	cat build/signoff/ci_rss_port.log build/signoff/ci_rss_top.log; \
	test $$port -eq 0 -a $$top -eq 0

# Constraints and taps before routing: the placed partition, and the synthesized top
ci-early: ci-place
	@$(MAKE) --no-print-directory LEVEL=rss_port abstract
	@$(MAKE) --no-print-directory LEVEL=rss_top synth
	signoff run signoff/rss_port.toml --early build/rss_port/5_place.odb -j 8 --out build/signoff/early_rss_port
	signoff run signoff/rss_top.toml --early build/rss_top/1_synth.v -D port_views=abstract -j 8 --out build/signoff/early_rss_top

reset-xcheck:
	flow/reset_xcheck

# The swap stage's twin test must refuse an SLVT cell whose pin is moved by one grid step
SWAP_CHECK := build/swap_check
swap-check: $(LONGLIFE)
	@mkdir -p $(SWAP_CHECK)
	@awk '/^MACRO BUFx4f_ASAP7_75t_SL/ {inside = 1} \
	  inside && !done && $$0 ~ /RECT 0.018 0.126 0.098 0.144 ;/ {sub(/0.018 0.126 0.098 0.144/, "0.036 0.126 0.116 0.144"); done = 1} \
	  {print} END {if (!done) exit 1}' $(word 2,$(shell sed -n 's/^set ::longlife::cell_lef {\(.*\)}$$/\1/p' $(LONGLIFE))) \
	  > $(SWAP_CHECK)/moved_SL.lef || { echo "swap-check: pin of BUFx4f_ASAP7_75t_SL not found"; exit 1; }
	@LONGLIFE=$(LONGLIFE) REPAIR_LEF=$(word 2,$(shell sed -n 's/^set ::longlife::cell_lef {\(.*\)}$$/\1/p' $(LONGLIFE))) \
	  $(OPENROAD) -no_init -exit flow/swap_check.tcl > $(SWAP_CHECK)/kit.log 2>&1 || { cat $(SWAP_CHECK)/kit.log; exit 1; }
	@LONGLIFE=$(LONGLIFE) REPAIR_LEF=$(SWAP_CHECK)/moved_SL.lef \
	  $(OPENROAD) -no_init -exit flow/swap_check.tcl > $(SWAP_CHECK)/moved.log 2>&1 || { cat $(SWAP_CHECK)/moved.log; exit 1; }
	@grep '^swap check' $(SWAP_CHECK)/kit.log $(SWAP_CHECK)/moved.log
	@grep -q '^swap check: BUFx2 swapped' $(SWAP_CHECK)/kit.log && grep -q '^swap check: BUFx4f swapped' $(SWAP_CHECK)/kit.log \
	  && grep -q '^swap check: BUFx2 swapped' $(SWAP_CHECK)/moved.log && grep -q '^swap check: BUFx4f refused' $(SWAP_CHECK)/moved.log \
	  && echo "swap-check: PASS" || { echo "swap-check: FAIL"; exit 1; }

# Murphi models of the reorder rules, outside CI
model:
	model/murphi/run.sh

# Back end after placement: scan chains, clock tree, routing, final database, GDS and the
# partition's views for the top. From the clock tree on, the top reads the routed partition's views.
BACKEND := flow/backend.tcl $(FLOW_LOAD)
CELL_GDS = $(shell sed -n 's/^LONGLIFE_CELL_GDS := //p' build/setup/longlife.mk)
KLAYOUT_TECH = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
PORT_VIEWS := $(addprefix build/rss_port/views/rss_port,.lef _SS.lib _TT.lib _FF.lib)
PORT_GDS := build/rss_port/6_final.gds
BACK_VIEWS := $(if $(filter rss_top,$(LEVEL)),$(PORT_VIEWS))
BACK_GDS := $(if $(filter rss_top,$(LEVEL)),$(PORT_GDS))
PORT_CLOCK := build/rss_port/reports/6_final.clock.rpt
BACK_CLOCK := $(if $(filter rss_top,$(LEVEL)),$(PORT_CLOCK))
SHIFT_SDC := constraints/$(LEVEL).shift.sdc
.PHONY: stitch tree cts route-global route eco swap final gds views check-views backend scan-shift scan-shift-broken scan-in-reach clock-check trunk-check backend-checks

$(HASH)/5_stitch: $(BUILD)/5_place.odb flow/stitch.tcl $(BACKEND) $(SDC) $(BACK_VIEWS) FORCE
	$(stamp)
$(BUILD)/5_stitch.odb: $(HASH)/5_stitch
	$(call run,5_stitch,$(RUN_OPENROAD) flow/stitch.tcl)
stitch: $(BUILD)/5_stitch.odb

$(HASH)/6_0_tree: $(BUILD)/5_stitch.odb flow/tree.tcl $(BACKEND) $(SDC) $(BACK_VIEWS) $(BACK_CLOCK) FORCE
	$(stamp)
$(BUILD)/6_0_tree.odb: $(HASH)/6_0_tree
	$(call run,6_0_tree,$(RUN_OPENROAD) flow/tree.tcl)
tree: $(BUILD)/6_0_tree.odb

$(HASH)/6_1_cts: $(BUILD)/6_0_tree.odb flow/cts.tcl $(BACKEND) $(SDC) $(BACK_VIEWS) FORCE
	$(stamp)
$(BUILD)/6_1_cts.odb: $(HASH)/6_1_cts
	$(call run,6_1_cts,$(RUN_OPENROAD) flow/cts.tcl)
cts: $(BUILD)/6_1_cts.odb

# Clock net splits, global route and its repair, where the level is judged before the detailed
# route
$(HASH)/6_2_groute: $(BUILD)/6_1_cts.odb flow/route.tcl flow/summary.tcl flow/clock_leaf.tcl $(BACKEND) $(SDC) $(BACK_VIEWS) FORCE
	$(stamp)
$(BUILD)/6_2_groute.odb: $(HASH)/6_2_groute
	$(call run,6_2_clock,ROUTE_STEP=clock $(RUN_OPENROAD) flow/route.tcl)
	$(call run,6_2_groute,ROUTE_STEP=global $(RUN_OPENROAD) flow/route.tcl)
route-global: $(BUILD)/6_2_groute.odb

$(HASH)/6_2_route: $(BUILD)/6_2_groute.odb flow/route.tcl flow/summary.tcl flow/clock_leaf.tcl flow/trunk_guides.tcl \
  $(BACKEND) $(SDC) $(BACK_VIEWS) FORCE
	$(stamp)
$(BUILD)/6_2_route.odb: $(HASH)/6_2_route
	$(call run,6_2_route,ROUTE_STEP=detail $(RUN_OPENROAD) flow/route.tcl)
route: $(BUILD)/6_2_route.odb

# Repair on the routed level's extraction and a new detailed route. The extraction runs in a
# session of its own, since it rewrites the wires of the database it reads.
$(HASH)/6_3_eco: $(BUILD)/6_2_route.odb flow/eco.tcl flow/summary.tcl flow/clock_leaf.tcl flow/trunk_guides.tcl \
  $(BACKEND) $(SDC) $(BACK_VIEWS) FORCE
	$(stamp)
$(BUILD)/6_3_eco.odb: $(HASH)/6_3_eco
	$(call run,6_3_eco_extract,ECO_STEP=extract $(RUN_OPENROAD) flow/eco.tcl)
	$(call run,6_3_eco,ECO_STEP=repair $(RUN_OPENROAD) flow/eco.tcl)
eco: $(BUILD)/6_3_eco.odb

# Flavour ECO on the routed level: swaps in place, no wire changes, func mode then shift mode
$(HASH)/6_4_swap: $(BUILD)/6_3_eco.odb flow/swap.tcl flow/summary.tcl $(BACKEND) $(SDC) $(SHIFT_SDC) $(BACK_VIEWS) FORCE
	$(stamp)
$(BUILD)/6_4_swap.odb: $(HASH)/6_4_swap
	$(call run,6_4_swap_func,SWAP_MODE=func $(RUN_OPENROAD) flow/swap.tcl)
	$(call run,6_4_swap_shift,SWAP_MODE=shift $(RUN_OPENROAD) flow/swap.tcl)
swap: $(BUILD)/6_4_swap.odb

# Final database, DEF, netlist and SPEF, then timing of both modes at SS and FF
$(HASH)/6_final: $(BUILD)/6_4_swap.odb flow/final.tcl flow/timing.tcl $(BACKEND) $(SDC) $(SHIFT_SDC) \
  $(BACK_VIEWS) FORCE
	$(stamp)
$(BUILD)/6_final.odb: $(HASH)/6_final
	$(call run,6_final,$(RUN_OPENROAD) flow/final.tcl)
	$(call run,6_final_func,MODE=func $(RUN_OPENROAD) flow/timing.tcl)
	$(call run,6_final_shift,MODE=shift $(RUN_OPENROAD) flow/timing.tcl)
final: $(BUILD)/6_final.odb

# GDS from the final DEF, the kit's cell layouts and, at the top, the partition's GDS
$(HASH)/6_final_gds: $(BUILD)/6_final.odb flow/gds.py $(BACK_GDS) FORCE
	$(stamp)
$(BUILD)/6_final.gds: $(HASH)/6_final_gds
	$(call run,6_final_gds,$(PYTHON_EXE) flow/gds.py --def $(BUILD)/6_final.def --top $(LEVEL) \
	  --tech $(KLAYOUT_TECH) $(addprefix --lef ,$(shell cat $(BUILD)/views.txt)) $(addprefix --gds ,$(CELL_GDS)) \
	  $(if $(BACK_GDS),--block rss_port=$(PORT_GDS)) --allow-empty 'fake.*' --out $@)
gds: $(BUILD)/6_final.gds

# Views of the routed level: abstract LEF with copies of the GDS, netlist and SPEF, the SDC of
# each mode, and a timing model per corner with the long-life derates, each in a session of its
# own. The abstract is then held to the level's database.
$(HASH)/views: $(BUILD)/6_final.odb $(BUILD)/6_final.gds flow/views.tcl $(BACKEND) $(SDC) $(SHIFT_SDC) \
  $(BACK_VIEWS) FORCE
	$(stamp)
$(BUILD)/views/$(LEVEL).lef: $(HASH)/views
	$(call run,views_lef,VIEW=lef $(RUN_OPENROAD) flow/views.tcl)
	$(call run,views_func,VIEW=func $(RUN_OPENROAD) flow/views.tcl)
	$(call run,views_shift,VIEW=shift $(RUN_OPENROAD) flow/views.tcl)
	$(call run,views_SS,VIEW=SS $(RUN_OPENROAD) flow/views.tcl)
	$(call run,views_TT,VIEW=TT $(RUN_OPENROAD) flow/views.tcl)
	$(call run,views_FF,VIEW=FF $(RUN_OPENROAD) flow/views.tcl)
views: check-views

check-views: $(BUILD)/views/$(LEVEL).lef
	$(call run,check_views,$(RUN_OPENROAD) flow/check_views.tcl)
	@tail -1 $(LOGS)/check_views.log

# Port timing of the level's Liberty models against the routed level at each corner, flat at the
# top: the model alone, the model with the long-life cell derates applied as a parent level
# applies them, and the routed netlists with their parasitics
.PHONY: views-compare
views-compare: $(BUILD)/views/$(LEVEL).lef
	@mkdir -p $(LOGS); rm -f $(REPORTS)/views_compare.*
	@for corner in SS TT FF; do for side in model derated block; do \
	  log=$(LOGS)/views_compare_$${corner}_$$side.log; echo "$(LEVEL): views_compare $$corner $$side (log $$log)"; \
	  CORNER=$$corner SIDE=$$side $(RUN_STA) flow/views_compare.tcl > $$log 2>&1 || { tail -25 $$log; exit 1; }; \
	done; done
	@tclsh flow/views_compare.tcl > $(LOGS)/views_compare.log 2>&1; status=$$?; cat $(LOGS)/views_compare.log; exit $$status

ifeq ($(LEVEL),rss_top)
$(PORT_VIEWS) &: FORCE
	@$(MAKE) --no-print-directory LEVEL=rss_port build/rss_port/views/rss_port.lef
$(PORT_GDS): FORCE
	@$(MAKE) --no-print-directory LEVEL=rss_port gds
$(PORT_CLOCK): FORCE
	@$(MAKE) --no-print-directory LEVEL=rss_port clock-check
endif

backend: gds views

# Checks of the routed level: a scan shift through every chain, clock insertion and skew
# against the specification, and the clock trunk's share on the clock layers
# $(call check,LOG,KEYS,COMMAND) runs a check under its time-out and prints one verdict for each
# of its keys (PASS, MISS, or FAIL when it could not judge), which build/own_checks keeps for
# make signoff. Each key is the check's row in signoff/pending.
CHECK_TIMEOUT := 7200
CHECK_THREADS := 4
RUN_CHECK_OPENROAD := $(OPENROAD) -no_init -exit -threads $(CHECK_THREADS)
export CHECK_TIMEOUT
define check
	@flow/own_check run $(LOGS)/$(1).log "$(2)" $(3)
endef

scan-shift: $(BUILD)/6_final.odb $(if $(filter rss_top,$(LEVEL)),build/rss_port/6_final.odb)
	$(call check,scan_shift,scan-shift-$(LEVEL),flow/scan_shift)

# The same simulation on a copy of the netlist with one scan flop's SI tied low must fail
BROKEN := $(BUILD)/scan_shift_broken
scan-shift-broken: $(BUILD)/6_final.odb
	@mkdir -p $(BROKEN)
	@awk '/\.SI\(/ && ++count == 100 {sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); print "// broken: " $$0 > "/dev/stderr"} {print}' \
	  $(BUILD)/6_final.v > $(BROKEN)/6_final.v 2> $(BROKEN)/broken.txt
	@test -s $(BROKEN)/broken.txt || { echo "scan-shift-broken: no SI pin to break"; exit 1; }
	@cat $(BROKEN)/broken.txt
	@if NETLIST=$(abspath $(BROKEN))/6_final.v OUT_DIR=$(abspath $(BROKEN)) flow/scan_shift > $(BROKEN)/scan_shift.log 2>&1; then \
	  echo "scan-shift-broken: the broken chain passed"; exit 1; fi
	@grep '^SCAN SHIFT\|^scan-shift' $(BROKEN)/scan_shift.log
	@grep -q '^scan-shift-$(LEVEL): MISS' $(BROKEN)/scan_shift.log

clock-check: $(BUILD)/6_final.odb
	$(call check,clock_report,clock-tree-$(LEVEL),$(RUN_CHECK_OPENROAD) flow/clock_report.tcl)

trunk-check: $(BUILD)/6_final.odb
	$(call check,trunk_layers,trunk-share-$(LEVEL),$(RUN_CHECK_OPENROAD) flow/trunk_layers.tcl)

# The partition's scan inputs reach only SI pins, which the top's func constraints rely on
scan-in-reach: $(BUILD)/6_final.odb
	$(call check,scan_in_reach,scan-in-reach-$(LEVEL),$(RUN_CHECK_OPENROAD) flow/scan_in_reach.tcl)

backend-checks: scan-shift clock-check trunk-check $(if $(filter rss_port,$(LEVEL)),scan-in-reach)

# Flat timing of the routed level in a session for each mode and corner, at the top with the
# partition copies as real hierarchy and their own parasitics, then the summary of the sessions,
# which fails every figure of a session that did not finish
STA ?= sta
RUN_STA := $(STA) -no_init -no_splash -exit -threads $(CHECK_THREADS)
FLAT_DATABASES := $(BUILD)/6_final.odb $(if $(filter rss_top,$(LEVEL)),build/rss_port/6_final.odb)
FLAT_SESSIONS := func.SS func.FF shift.SS shift.FF
.PHONY: flat-timing level-figures

flat-timing: $(FLAT_DATABASES)
	@rm -f $(REPORTS)/flat_timing.*
	@mkdir -p $(LOGS)
	@for session in $(FLAT_SESSIONS); do \
	  echo "$(LEVEL): flat_timing_$$session (log $(LOGS)/flat_timing_$$session.log)"; \
	  MODE=$${session%.*} CORNER=$${session#*.} timeout $(CHECK_TIMEOUT) $(RUN_STA) flow/flat_timing.tcl \
	    > $(LOGS)/flat_timing_$$session.log 2>&1 || echo "flat_timing_$$session: session failed, exit $$?"; \
	done
	$(call check,flat_timing,flat-timing-$(LEVEL) flat-clock-$(LEVEL) clock-transition-$(LEVEL),tclsh flow/flat_timing.tcl)

# SLVT share and utilization of the level's final database
level-figures: $(BUILD)/6_final.odb
	$(call check,level_figures,slvt-share-$(LEVEL),$(RUN_CHECK_OPENROAD) flow/level_figures.tcl)

# Floorplan and scan targets on the final database, the partition's starting utilization from
# the database that entered placement
.PHONY: check-floorplan-final reset-xcheck-netlist reset-xcheck-rtl own-checks pending-check
check-floorplan-final: $(BUILD)/6_final.odb
	$(call check,check_floorplan_final,floorplan-$(LEVEL),env FLOORPLAN_STAGE=final $(RUN_CHECK_OPENROAD) flow/check_floorplan.tcl)

# Four-state reset check of the final netlist, at the top with the partition's
reset-xcheck-netlist: $(FLAT_DATABASES)
	$(call check,reset_xcheck_netlist,reset-xcheck-$(LEVEL),flow/reset_xcheck netlist)

# The own checks of one level, each run even after another fails; the RTL's reset check goes
# with the top. Then their verdicts against signoff/pending, where each miss must have a row.
OWN_CHECKS := backend-checks level-figures flat-timing check-floorplan-final reset-xcheck-netlist
OWN_KEYS := $(foreach level,rss_port rss_top,scan-shift-$(level) clock-tree-$(level) trunk-share-$(level) \
  slvt-share-$(level) flat-timing-$(level) flat-clock-$(level) clock-transition-$(level) floorplan-$(level) reset-xcheck-$(level)) \
  scan-in-reach-rss_port reset-xcheck-rtl

own-checks:
	@$(MAKE) --no-print-directory -k LEVEL=$(LEVEL) $(OWN_CHECKS) $(if $(filter rss_top,$(LEVEL)),reset-xcheck-rtl)

reset-xcheck-rtl:
	$(call check,reset_xcheck_rtl,reset-xcheck-rtl,flow/reset_xcheck rtl)

pending-check:
	@flow/own_check pending $(OWN_KEYS)

# Both levels from a clean checkout to GDS, the project's own checks and the sign-off command at
# each level. Every step runs even after one fails. The partition's sign-off runs while the top
# is built, and the top's own checks beside its sign-off, since each only reads the routed level.
# The top's sign-off starts only once the partition's has ended: its levels check and its power
# figure read the partition's run, which is still writing when the top's backend had nothing
# to rebuild.
# The target fails if a step did, if an own check could not run, missed without a row in
# signoff/pending or passed with one.
.PHONY: signoff
SIGNOFF_THREADS := 8
PORT_SIGNOFF_THREADS := 4
signoff:
	@mkdir -p build/signoff; start=$$(date +%s); status=0; rm -rf build/own_checks; \
	$(MAKE) --no-print-directory LEVEL=rss_port backend || { echo "make signoff: rss_port backend failed"; status=1; }; \
	$(MAKE) --no-print-directory LEVEL=rss_port own-checks || echo "make signoff: rss_port own checks did not all pass"; \
	signoff run signoff/rss_port.toml -j $(PORT_SIGNOFF_THREADS) > build/signoff/rss_port.log 2>&1 & port=$$!; \
	$(MAKE) --no-print-directory LEVEL=rss_top backend || { echo "make signoff: rss_top backend failed"; status=1; }; \
	$(MAKE) --no-print-directory LEVEL=rss_top own-checks > build/signoff/rss_top.own_checks.log 2>&1 & own=$$!; \
	wait $$port || status=1; \
	signoff run signoff/rss_top.toml -j $(SIGNOFF_THREADS) > build/signoff/rss_top.log 2>&1 || status=1; \
	wait $$own || echo "make signoff: rss_top own checks did not all pass"; cat build/signoff/rss_top.own_checks.log; \
	for level in rss_port rss_top; do tail -1 build/signoff/$$level.log; done; \
	$(MAKE) --no-print-directory pending-check || status=1; \
	echo "make signoff: $$(( $$(date +%s) - start )) s"; exit $$status
