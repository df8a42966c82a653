NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_DIR ?= constraints

PARTITIONS = fcu_tile fcu_link_select
LEVELS = $(PARTITIONS) fcu_top

# The platform sets DONT_USE_CELLS itself, so the list goes on ORFS's command
# line. DFFHQx4 is barred because it has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

PLACE_SCRIPTS = flow/floorplan.py flow/scan_replace.tcl flow/scan_stitch.tcl flow/write_view.tcl \
	flow/layout_picture.py flow/check_floorplan.py

.PHONY: all model bench ci ci-flow xcheck lanes scan-flush place layout handoff branches pin-gcells clock-power signoff own-checks goals \
	$(addprefix synth-,$(LEVELS)) $(addprefix place-,$(LEVELS)) $(addprefix layout-,$(LEVELS)) \
	$(addprefix signoff-,$(LEVELS)) FORCE

all: place

.PRECIOUS: $(BUILD)/%/synth.hash $(BUILD)/%/synth.done $(BUILD)/%/place.hash $(BUILD)/%/place.done \
	$(BUILD)/%/layout.hash $(BUILD)/%/layout.done

# CHECKS
# `make ci` is the landing check. `make model` runs the protocol models, which
# take about a minute each and stay out of CI.
ci:
	NUM_CORES=$(NUM_CORES) bash tests/ci.sh

bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(NUM_CORES) --out $(BUILD)/bench/$$level --only lock,design,bench,coverage,mutants || exit 1; \
	done

xcheck:
	tests/xcheck/run.sh

lanes:
	tests/lanes/run.sh

scan-flush:
	for level in $(LEVELS); do python3 tests/scan/flush.py $$level || exit 1; done

# PROTOCOL MODELS
# Deadlock is checked by the ring model's liveness property and the update
# lane's aging bound, so rumur's stuttering check, which every idle state
# would trip, is off.
MODEL_DIR := $(BUILD)/model
MODELS    := ring update_lane

model: $(addprefix $(MODEL_DIR)/,$(MODELS))
	@for name in $(MODELS); do \
	  echo "model $$name"; \
	  $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; status=$$?; \
	  grep -E "No error found|error\(s\) found|failed|violated|deadlock|states, " $(MODEL_DIR)/$$name.log | grep -v " thread "; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	    echo "model $$name failed, trace in $(MODEL_DIR)/$$name.log"; exit 1; \
	  fi; \
	done

$(MODEL_DIR)/%: model/murphi/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads 2 --deadlock-detection off --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread

# ORFS
# $(1) level, $(2) work folder
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(2) \
	NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE)' \
	'VERILOG_FILES=$(abspath $(RTL_FILES))' SDC_FILE=$(abspath $(SDC_DIR)/$(1).sdc)
results = $(2)/results/asap7/$(1)/base
reports = $(2)/reports/asap7/$(1)/base

# Rewrites a stamp only when the hash of its inputs changes, so that a stage
# reruns when the content of an input changes and not when its date does.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) || echo missing; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
# The elaborated design is written first, without source locations, and its
# hash stands for the RTL, so that an edit to another level's files leaves
# this level alone.
$(foreach level,$(LEVELS),$(eval synth-$(level): $(BUILD)/$(level)/synth.done))
$(foreach level,$(LEVELS),$(eval CANONICAL_$(level) = $(call results,$(level),$(BUILD)/$(level))/1_1_yosys_canonicalize.rtlil))

$(BUILD)/%/synth.hash: FORCE
	@mkdir -p $(@D)
	test -f $(SDC_DIR)/$*.sdc
	$(call orfs,$*,$(BUILD)/$*) do-yosys-canonicalize > $(BUILD)/$*/canonicalize.log
	$(call stamp,$(CANONICAL_$*) $(SDC_DIR)/$*.sdc flow/common.mk flow/$*/config.mk $(wildcard flow/$*/*.tcl),$(DONT_USE))

$(BUILD)/%/synth.done: $(BUILD)/%/synth.hash
	$(call orfs,$*,$(BUILD)/$*) do-yosys
	touch $@

# FLOORPLAN, POWER GRID AND PLACEMENT
# Every stage keeps its database under build/<level>/results. The partitions
# then write their abstracts from the placed database, one corner a session
# and with an ideal clock. The floorplan and the
# placement are separate calls, because under make -j the stages named in one
# call would run at the same time.
place: $(addprefix place-,$(LEVELS))

$(foreach level,$(LEVELS),$(eval place-$(level): $(BUILD)/$(level)/place.done))

$(BUILD)/%/place.hash: $(BUILD)/%/synth.done FORCE
	$(call stamp,$(BUILD)/$*/synth.hash $(PLACE_SCRIPTS) $(wildcard flow/$*/*.tcl) $(PARTITION_STAMPS_$*),)

# The top is placed on the partitions' final views. Placed on their placed
# views, it kept those abstracts in its database, and sign-off found the
# tile's LEF changed and the link select's cell drawn differently in the GDS.
PARTITION_STAMPS_fcu_top = $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/layout.hash)
$(BUILD)/fcu_top/place.hash: $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/layout.done)

ABSTRACT_LEFS_fcu_top = $(foreach level,$(PARTITIONS),$(call results,$(level),$(BUILD)/$(level))/$(level).lef)
VIEW_CORNERS = slow typical fast
STRAP_LAYER_fcu_tile = M5
STRAP_LAYER_fcu_link_select = M6
STRAP_LAYER_fcu_top = M9

$(BUILD)/%/place.done: $(BUILD)/%/place.hash
	python3 flow/floorplan.py $* $(call reports,$*,$(BUILD)/$*)/synth_stat.txt $(BUILD)/$*/floorplan \
		--lef $(ABSTRACT_LEFS_$*)
	$(call orfs,$*,$(BUILD)/$*) clean_floorplan clean_place
	$(call orfs,$*,$(BUILD)/$*) do-1_synth
	$(call orfs,$*,$(BUILD)/$*) run RUN_SCRIPT=$(CURDIR)/flow/scan_replace.tcl RUN_LOG_NAME_STEM=1_3_scan_replace
	$(call orfs,$*,$(BUILD)/$*) do-floorplan
	$(call orfs,$*,$(BUILD)/$*) do-place
	$(if $(filter $*,$(PARTITIONS)),for corner in $(VIEW_CORNERS); do \
		$(call orfs,$*,$(BUILD)/$*) ABSTRACT_SOURCE=3_place CORNERS=$$corner \
			run RUN_SCRIPT=$(CURDIR)/flow/write_view.tcl RUN_LOG_NAME_STEM=3_view_$$corner || exit 1; \
	done)
	openroad -no_init -no_splash -exit -python flow/layout_picture.py \
		$(call results,$*,$(BUILD)/$*)/3_place.odb $(BUILD)/$*/$*_place.png $(STRAP_LAYER_$*)
	python3 flow/check_floorplan.py $* $(call results,$*,$(BUILD)/$*)/3_place.odb
	touch $@

# CLOCK TREE, ROUTING AND GDS
# These stages read flow/<level>/layout.mk, which adds the clock tree and
# routing settings to the level's placement configuration. The last hold
# misses are repaired by an ECO on the routed database, on extracted
# parasitics, which writes the routed database that the finish reads. The clock is
# reported from the built tree and again from the extracted final layout.
# Every level then writes its views from the final layout, one corner a
# session: the partitions' for the top to be built on, the top's for the
# chip.
LAYOUT_SCRIPTS = flow/layout.mk flow/cts_pre.tcl flow/cts_post.tcl flow/hold_buffers.tcl \
	flow/hold_endpoints.tcl flow/capture_hold.tcl flow/grt_pre.tcl flow/grt_post.tcl flow/eco_extract.tcl flow/capture_session.tcl flow/eco_capture.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_retry.tcl flow/clock_report.tcl flow/write_view.tcl flow/layout_picture.py \
	flow/unique_gds_cells.py

layout = $(subst /$(1)/config.mk,/$(1)/layout.mk,$(orfs))

layout: $(addprefix layout-,$(LEVELS))

$(foreach level,$(LEVELS),$(eval layout-$(level): $(BUILD)/$(level)/layout.done))

$(BUILD)/%/layout.hash: $(BUILD)/%/place.done FORCE
	$(call stamp,$(BUILD)/$*/place.hash $(LAYOUT_SCRIPTS) $(wildcard flow/$*/*) $(LAYOUT_STAMPS_$*),)

LAYOUT_STAMPS_fcu_top = $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/layout.hash)
$(BUILD)/fcu_top/layout.hash: $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/layout.done)

$(BUILD)/%/layout.done: $(BUILD)/%/layout.hash
	$(call layout,$*,$(BUILD)/$*) clean_cts clean_route clean_finish
	$(call layout,$*,$(BUILD)/$*) do-cts
	for corner in fast slow; do \
		$(call layout,$*,$(BUILD)/$*) CORNERS=$$corner \
			run RUN_SCRIPT=$(CURDIR)/flow/capture_hold.tcl RUN_LOG_NAME_STEM=4_2_capture_hold_$$corner || exit 1; \
	done
	$(call layout,$*,$(BUILD)/$*) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl \
		CLOCK_REPORT_STAGE=4_cts RUN_LOG_NAME_STEM=4_clock_report
	$(call layout,$*,$(BUILD)/$*) do-5_1_grt
	$(call layout,$*,$(BUILD)/$*) do-5_2_route
	$(call layout,$*,$(BUILD)/$*) do-5_3_fillcell
	$(call layout,$*,$(BUILD)/$*) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	for corner in fast slow; do \
		$(call layout,$*,$(BUILD)/$*) CORNERS=$$corner \
			run RUN_SCRIPT=$(CURDIR)/flow/eco_capture.tcl RUN_LOG_NAME_STEM=5_4_eco_capture_$$corner || exit 1; \
	done
	$(call layout,$*,$(BUILD)/$*) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	for attempt in 2 3 4; do \
		[ -f $(call results,$*,$(BUILD)/$*)/5_4_eco_blocked.txt ] || break; \
		$(call layout,$*,$(BUILD)/$*) run RUN_SCRIPT=$(CURDIR)/flow/eco_retry.tcl \
			RUN_LOG_NAME_STEM=5_4_eco_retry_$$attempt || exit 1; \
	done; \
	if [ -f $(call results,$*,$(BUILD)/$*)/5_4_eco_blocked.txt ]; then \
		echo "ECO: detailed route still stopped after 4 attempts"; exit 1; fi
	$(call layout,$*,$(BUILD)/$*) do-5_route.sdc
	$(call layout,$*,$(BUILD)/$*) do-finish
	$(call layout,$*,$(BUILD)/$*) do-gds
	$(if $(filter $*,$(PARTITIONS)),klayout -zz -r flow/unique_gds_cells.py \
		-rd gds=$(call results,$*,$(BUILD)/$*)/6_final.gds -rd level=$*)
	$(call layout,$*,$(BUILD)/$*) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl \
		CLOCK_REPORT_STAGE=6_final RUN_LOG_NAME_STEM=6_clock_report
	for corner in $(VIEW_CORNERS); do \
		$(call layout,$*,$(BUILD)/$*) ABSTRACT_SOURCE=6_final CORNERS=$$corner \
			run RUN_SCRIPT=$(CURDIR)/flow/write_view.tcl RUN_LOG_NAME_STEM=6_view_$$corner || exit 1; \
	done
	openroad -no_init -no_splash -exit -python flow/layout_picture.py \
		$(call results,$*,$(BUILD)/$*)/6_final.odb $(BUILD)/$*/$*_final.png $(STRAP_LAYER_$*)
	touch $@

# HAND-OFF VIEWS
# GDS, abstract, Liberty, netlist, SPEF and SDC of every level, gathered
# under build/handoff and never committed. flow/write_handoff_timing.py
# extracts the SPEF of each corner from the final database and writes an SDC
# for each mode and corner, since the register that the port budgets count
# from is measured at each corner. It also fails a level whose Liberty views
# do not time the same pins at every corner. The partitions come first,
# because the top's SDC is read against their gathered views.
HANDOFF = $(BUILD)/handoff
HANDOFF_MODES = func shift capture

handoff: layout
	rm -rf $(HANDOFF)/work
	for level in $(LEVELS); do \
	  rm -rf $(HANDOFF)/$$level; \
	  mkdir -p $(HANDOFF)/$$level; \
	  dir=$(BUILD)/$$level/results/asap7/$$level/base; \
	  cp $$dir/6_final.gds $(HANDOFF)/$$level/$$level.gds || exit 1; \
	  cp $$dir/6_final.v $(HANDOFF)/$$level/$$level.v || exit 1; \
	  cp $$dir/$$level.lef $(foreach corner,$(VIEW_CORNERS),$$dir/$${level}_$(corner).lib) $(HANDOFF)/$$level/ || exit 1; \
	  python3 flow/write_handoff_timing.py $$level $$dir/6_final.odb $(HANDOFF) \
	    --modes "$(HANDOFF_MODES)" --threads $(NUM_CORES) || exit 1; \
	done

# CLOCK BRANCH TABLE
# The top's branch structure for the integration notes, from its final
# database, with the delays of the flat latency tables of the same build.
branches:
	openroad -no_init -no_splash -exit -python tests/flat/branches.py --db $(call results,fcu_top,$(BUILD)/fcu_top)/6_final.odb \
		--flat $(BUILD)/flat --out $(BUILD)/flat/branches.rst

# LINK SELECT PIN STRIP
# Global route usage round u_link_select's clock and first scan pins, and
# the rule of every partition clock branch net, from the top's global route
# and its final database.
pin-gcells:
	mkdir -p $(BUILD)/flat
	DB=$(call results,fcu_top,$(BUILD)/fcu_top)/5_1_grt.odb openroad -no_init -no_splash -exit \
		tests/flat/pin_gcells.tcl > $(BUILD)/flat/pin_gcells.log
	DB=$(call results,fcu_top,$(BUILD)/fcu_top)/6_final.odb openroad -no_init -no_splash -exit \
		tests/flat/pin_gcells.tcl > $(BUILD)/flat/pin_rules.log
	grep -v '^\[' $(BUILD)/flat/pin_gcells.log | grep -v _branch_net > $(BUILD)/flat/pin_gcells.txt
	grep _branch_net $(BUILD)/flat/pin_rules.log >> $(BUILD)/flat/pin_gcells.txt
	cat $(BUILD)/flat/pin_gcells.txt

# CLOCK POWER BY PART
# Splits each level's clock power from its sign-off folder into gates,
# buffers, wire and load pins, with the enable duty of every gate group.
clock-power:
	for level in $(LEVELS); do \
	  python3 tests/power/breakdown.py $$level --signoff $(BUILD)/signoff/$$level \
	    --out $(BUILD)/power/$$level.rst || exit 1; \
	done

# SIGN-OFF
# Each level is judged whole, the partitions first, since the top's check of
# its levels reads their verdicts. The project's own scripts follow, and the
# target fails unless every level says SIGNOFF PASS and every script passes.
signoff: $(addprefix signoff-,$(LEVELS))
	$(MAKE) --no-print-directory own-checks
	@failed=0; \
	for level in $(LEVELS); do \
	  verdict=$$(tail -n 1 $(BUILD)/signoff/$$level.log); \
	  echo "$$level: $$verdict"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed=1 ;; esac; \
	done; \
	exit $$failed

$(foreach level,$(LEVELS),$(eval signoff-$(level): layout-$(level)))
signoff-fcu_top: $(addprefix signoff-,$(PARTITIONS))

$(addprefix signoff-,$(LEVELS)):
	mkdir -p $(BUILD)/signoff
	signoff run signoff/$(@:signoff-%=%).toml -j $(NUM_CORES) --out $(BUILD)/signoff/$(@:signoff-%=%) \
		> $(BUILD)/signoff/$(@:signoff-%=%).log 2>&1 || true
	tail -n 1 $(BUILD)/signoff/$(@:signoff-%=%).log

# PROJECT CHECKS
# The targets that sign-off does not measure, on the final layout of every
# level: flat timing with clock insertion, skew and budget contexts, the
# physical targets and the summed drop, the scan flush on the final netlists
# and the four-state reset check. Every script runs, and the target fails if
# any of them failed.
own-checks:
	@failed=""; \
	python3 tests/flat/run.py --signoff $(BUILD)/signoff --out $(BUILD)/flat || failed="$$failed flat"; \
	python3 tests/targets/run.py --build $(BUILD) --signoff $(BUILD)/signoff --out $(BUILD)/targets \
		|| failed="$$failed targets"; \
	for level in $(LEVELS); do \
	  python3 tests/scan/flush.py $$level --stage 6_final || failed="$$failed scan_flush_$$level"; \
	done; \
	tests/xcheck/run.sh || failed="$$failed xcheck"; \
	if [ -n "$$failed" ]; then echo "project checks failed:$$failed"; exit 1; fi; \
	echo "project checks passed"

# CLOCK GOALS
# The clock balance goals of a later release, judged on figures that
# own-checks has already written into the build folder. They are not
# requirements and are not part of own-checks.
goals:
	python3 tests/targets/goals.py --build $(BUILD) --out $(BUILD)/goals

# CI FLOW
# fcu_tile from a clean folder through global placement. The check fails on
# an unconstrained endpoint, a constraint that matches nothing, an illegal
# macro or an unconnected supply, and then holds the placed tile to the
# floorplan and scan targets.
CI_WORK = $(BUILD)/ci/fcu_tile

ci-flow:
	rm -rf $(CI_WORK)
	$(call orfs,fcu_tile,$(CI_WORK)) do-yosys-canonicalize do-yosys
	python3 flow/floorplan.py fcu_tile $(call reports,fcu_tile,$(CI_WORK))/synth_stat.txt $(CI_WORK)/floorplan
	$(call orfs,fcu_tile,$(CI_WORK)) do-1_synth
	$(call orfs,fcu_tile,$(CI_WORK)) run RUN_SCRIPT=$(CURDIR)/flow/scan_replace.tcl RUN_LOG_NAME_STEM=1_3_scan_replace
	$(call orfs,fcu_tile,$(CI_WORK)) do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call orfs,fcu_tile,$(CI_WORK)) run RUN_SCRIPT=$(CURDIR)/flow/ci_check.tcl RUN_LOG_NAME_STEM=ci_check
	python3 flow/check_floorplan.py fcu_tile $(call results,fcu_tile,$(CI_WORK))/3_3_place_gp.odb
