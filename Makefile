# Hungerford-TNR build

FLOW_HOME   ?= /opt/orfs/flow
NUM_CORES   ?= 8
BUILD       ?= build/tnr
DESIGN_JSON ?= design.json
OPENROAD    ?= openroad

RESULTS = $(BUILD)/results/asap7/tnr/base

# Yosys's ABC hangs on a long TMPDIR when TERM is unset, as it is in CI.
export TMPDIR = /tmp

# The platform sets DONT_USE_CELLS after the design configuration, so the
# list goes on the command line. DFFHQx4 has no scan twin. SDF* stays usable
# so that repair can size the scan flip-flops after the swap.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
	WORK_HOME=$(abspath $(BUILD)) \
	FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"

FLOORPLAN_ODB ?= $(RESULTS)/2_1_floorplan.odb
CHECK_FLOORPLAN = $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl

.PHONY: synth floorplan place cts route final eco views handoff check-handoff handoff-selftest signoff loop-slack scan-shift-sim \
	scan-shift-sim-selftest physical-targets physical-targets-selftest worst-paths ci-flow early check-floorplan check-floorplan-selftest synth-units clean-flow

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

PLACE_SUMMARY = $(BUILD)/reports/asap7/tnr/base/3_place_summary.rpt
place:
	$(ORFS) place
	test $(PLACE_SUMMARY) -nt $(RESULTS)/3_place.odb || $(ORFS) -f flow/report.mk tnr-place-report

# Each stage target builds the ones before it, so that a clean checkout
# goes through the place report and the route gate.
cts: place
	$(ORFS) cts

# Detailed routing starts only when the global route passes the gate.
route: cts
	$(ORFS) grt
	$(ORFS) -f flow/report.mk tnr-route-gate
	$(ORFS) route

final: route
	$(ORFS) finish
	$(ORFS) -f flow/report.mk tnr-final-picture

# The ECO reads signoff's parasitics when a run has left them.
SIGNOFF_OUT ?= build/signoff/tnr
eco: final
	$(ORFS) -f flow/report.mk tnr-eco TNR_ECO_SPEF_DIR=$(abspath $(SIGNOFF_OUT))/parasitics

# Timing views, one session a corner
views: eco
	$(ORFS) -f flow/report.mk tnr-views

# Hand-off views of the signed-off database, with sign-off's parasitics,
# then the check that reads them as the chip would. The target reads what
# make signoff left and never reruns the ECO, which would change the database.
HANDOFF_DIR     = $(BUILD)/handoff
HANDOFF_RUN    ?= signoff-e2b
HANDOFF_SCRATCH = $(BUILD)/handoff_check
CHECK_HANDOFF   = HANDOFF_DIR=$(HANDOFF_DIR) FLOW_HOME=$(FLOW_HOME) \
	$(OPENROAD) -exit -no_init -no_splash scripts/check_handoff.tcl
handoff:
	test -s $(FINAL_ODB) -a -s $(SIGNOFF_OUT)/parasitics/SS.spef || \
		{ echo "handoff: no signed-off database, run make signoff first"; exit 1; }
	$(ORFS) -f flow/report.mk tnr-handoff RESULTS_DIR=$(abspath $(RESULTS)) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
		HANDOFF_RUN=$(HANDOFF_RUN) TNR_HANDOFF_SPEF_DIR=$(abspath $(SIGNOFF_OUT))/parasitics TNR_FINAL_STEM=$(FINAL_STEM)
	$(MAKE) --no-print-directory check-handoff

check-handoff:
	HANDOFF_SCRATCH=$(HANDOFF_SCRATCH) $(CHECK_HANDOFF)

# Show that the check fails on a pin moved to the wrong edge and on a north
# budget raised from 310 to 800 ps. Both runs must fail, and the good views
# must pass.
HANDOFF_SELFTEST = $(BUILD)/handoff_selftest
handoff-selftest:
	mkdir -p $(HANDOFF_SELFTEST)
	python3 flow/scripts/handoff_move_pin.py $(HANDOFF_DIR)/tnr_top.lef raw_valid > $(HANDOFF_SELFTEST)/moved_pin.lef
	sed 's/^input_ns = \[0\.0, 0\.310\]$$/input_ns = [0.0, 0.800]/' signoff/tnr.limits.toml > $(HANDOFF_SELFTEST)/tnr.limits.toml
	grep -q '^input_ns = \[0.0, 0.800\]$$' $(HANDOFF_SELFTEST)/tnr.limits.toml
	HANDOFF_SCRATCH=$(HANDOFF_SELFTEST)/good $(CHECK_HANDOFF) > $(HANDOFF_SELFTEST)/good.log || { cat $(HANDOFF_SELFTEST)/good.log; exit 1; }
	@echo "handoff-selftest: the good views pass"
	if HANDOFF_SCRATCH=$(HANDOFF_SELFTEST)/moved_pin HANDOFF_LEF=$(HANDOFF_SELFTEST)/moved_pin.lef \
		$(CHECK_HANDOFF) > $(HANDOFF_SELFTEST)/moved_pin.log; then \
		echo "handoff-selftest: the moved pin was not caught"; exit 1; fi
	grep '^FAIL  pin_edges' $(HANDOFF_SELFTEST)/moved_pin.log
	if HANDOFF_SCRATCH=$(HANDOFF_SELFTEST)/budget \
		HANDOFF_LIMITS="$(HANDOFF_SELFTEST)/tnr.limits.toml signoff/tnr.toml" \
		$(CHECK_HANDOFF) > $(HANDOFF_SELFTEST)/budget.log; then \
		echo "handoff-selftest: the raised north budget was not caught"; exit 1; fi
	grep '^FAIL  budget_SS_setup' $(HANDOFF_SELFTEST)/budget.log
	@echo "handoff-selftest: both bad inputs fail"

# Sign-off and the project's own checks on the final layout. Every step
# runs, and the target fails if any of them does.
FINAL_STEM   ?= 7_eco
FINAL_ODB     = $(RESULTS)/$(FINAL_STEM).odb
# Sign-off refuses --release together with --record, so a release is a
# signoff run of its own on the database that make signoff recorded.
SIGNOFF_FLAGS ?= --record
FINAL_NETLIST = $(RESULTS)/$(FINAL_STEM).v
FINAL_SPEF    = $(RESULTS)/$(FINAL_STEM).spef
STITCH_LOG    = $(BUILD)/logs/asap7/tnr/base/3_3_place_gp.log
# The base is signed off first, then each ECO is built on the database before
# it and signed off with the same scripts.
signoff: eco
	@status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory signoff-ecos || status=1; \
	if [ $$status -eq 0 ]; then echo "signoff: every step passed on the base and every ECO"; else echo "signoff: a step failed"; fi; \
	exit $$status

signoff-base:
	@status=0; \
	signoff run signoff/tnr.toml -j $(NUM_CORES) -D results=$(RESULTS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory loop-slack || status=1; \
	scripts/fourstate_sim.sh || status=1; \
	$(MAKE) --no-print-directory scan-shift-sim || status=1; \
	$(MAKE) --no-print-directory physical-targets || status=1; \
	if [ $$status -eq 0 ]; then echo "signoff-base: every step passed"; else echo "signoff-base: a step failed"; fi; \
	exit $$status

loop-slack:
	for corner in slow fast; do \
		FLOW_HOME=$(FLOW_HOME) LOOP_ODB=$(FINAL_ODB) LOOP_CORNER=$$corner LOOP_SPEF=$(FINAL_SPEF) \
			$(OPENROAD) -exit -no_init -no_splash scripts/loop_slack.tcl || exit 1; \
	done

scan-shift-sim:
	scripts/scan_shift_sim $(FINAL_NETLIST) $(STITCH_LOG) $(BUILD)/scan_shift

# A chain whose last buffer is an inverter must fail.
SCAN_SELFTEST = $(BUILD)/scan_shift_selftest
scan-shift-sim-selftest:
	mkdir -p $(SCAN_SELFTEST)
	sed 's/^\( *\)BUFx2_ASAP7_75t_R scan_out_buffer_0 /\1INVx2_ASAP7_75t_R scan_out_buffer_0 /' \
		$(FINAL_NETLIST) > $(SCAN_SELFTEST)/inverted_chain.v
	grep -q 'INVx2_ASAP7_75t_R scan_out_buffer_0 ' $(SCAN_SELFTEST)/inverted_chain.v
	if scripts/scan_shift_sim $(SCAN_SELFTEST)/inverted_chain.v $(STITCH_LOG) $(SCAN_SELFTEST) \
		> $(SCAN_SELFTEST)/inverted_chain.log; then \
		cat $(SCAN_SELFTEST)/inverted_chain.log; echo "scan-shift-sim-selftest: the inverted chain was not caught"; exit 1; fi
	grep 'chain 0 .*FAIL' $(SCAN_SELFTEST)/inverted_chain.log
	@echo "scan-shift-sim-selftest: the inverted chain fails"

physical-targets:
	FLOW_HOME=$(FLOW_HOME) scripts/physical_targets $(FINAL_ODB) $(FINAL_SPEF) $(FINAL_SPEF)

# Worst paths of the final netlist with sign-off's parasitics, setup at SS
# and hold at FF, one session a mode and corner
WORST_PATHS_DIR ?= $(BUILD)/worst_paths
WORST_PATHS     ?= runs/signoff-e2b/paths.txt
WORST_PATHS_RUN ?= E2b database (7_eco.v) with the parasitics of sign-off run signoff-e2b
worst-paths:
	mkdir -p $(WORST_PATHS_DIR)
	for mode in func shift capture; do \
		for corner in SS FF; do \
			echo "worst-paths: $$mode at $$corner"; \
			FLOW_HOME=$(FLOW_HOME) PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_NETLIST=$(FINAL_NETLIST) \
				PATHS_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef PATHS_LIBERTY_COPIES=$(abspath $(SIGNOFF_OUT))/liberty \
				PATHS_REPORT=$(WORST_PATHS_DIR)/$${mode}_$$corner.txt \
				sta -no_init -no_splash -threads $(NUM_CORES) -exit scripts/worst_paths.tcl \
				> $(WORST_PATHS_DIR)/$${mode}_$$corner.log 2>&1; \
			status=$$?; grep '^worst_paths:' $(WORST_PATHS_DIR)/$${mode}_$$corner.log; \
			test $$status -eq 0 -a -s $(WORST_PATHS_DIR)/$${mode}_$$corner.txt || \
				{ grep -E '^Error' $(WORST_PATHS_DIR)/$${mode}_$$corner.log; echo "worst-paths: FAIL"; exit 1; }; \
		done; \
	done
	{ echo "# Worst paths of the $(WORST_PATHS_RUN)"; \
	  echo "# Written by make worst-paths (scripts/worst_paths.tcl, OpenSTA)"; \
	  for mode in func shift capture; do for corner in SS FF; do \
		echo; cat $(WORST_PATHS_DIR)/$${mode}_$$corner.txt; done; done; } > $(WORST_PATHS)
	@echo "worst-paths: wrote $(WORST_PATHS)"

# The placed database has no clock tree and must fail, as must a missing SPEF.
PHYSICAL_SELFTEST = $(BUILD)/physical_targets_selftest
physical-targets-selftest:
	mkdir -p $(PHYSICAL_SELFTEST)
	if scripts/physical_targets $(RESULTS)/3_place.odb $(FINAL_SPEF) $(FINAL_SPEF) \
		> $(PHYSICAL_SELFTEST)/placed.log 2>&1; then \
		cat $(PHYSICAL_SELFTEST)/placed.log; echo "physical-targets-selftest: the placed database passed"; exit 1; fi
	grep 'FAIL' $(PHYSICAL_SELFTEST)/placed.log
	if scripts/physical_targets $(FINAL_ODB) $(PHYSICAL_SELFTEST)/missing.spef $(FINAL_SPEF) \
		> $(PHYSICAL_SELFTEST)/missing.log 2>&1; then \
		cat $(PHYSICAL_SELFTEST)/missing.log; echo "physical-targets-selftest: a missing SPEF passed"; exit 1; fi
	grep 'FAIL' $(PHYSICAL_SELFTEST)/missing.log
	@echo "physical-targets-selftest: both bad inputs fail"

# CI stops after global placement, with the chains stitched.
ci-flow:
	$(ORFS) 3_3_place_gp

# The checks take the detailed placement, or else the global placement.
PLACED_ODB ?= $(firstword $(wildcard $(RESULTS)/3_place.odb) $(RESULTS)/3_3_place_gp.odb)

early:
	signoff run signoff/tnr.toml --early $(PLACED_ODB) -j $(NUM_CORES)

check-floorplan:
	FLOW_CONFIG=flow/config.mk FLOORPLAN_ODB=$(FLOORPLAN_ODB) PLACED_ODB=$(PLACED_ODB) $(CHECK_FLOORPLAN)

# Show that the check fails on a rotated macro and on a routing layer above
# M7. Both runs must fail, and the good database must pass.
SELFTEST = $(BUILD)/check-floorplan-selftest
check-floorplan-selftest:
	mkdir -p $(SELFTEST)
	PLACED_ODB=$(PLACED_ODB) OUTPUT_ODB=$(SELFTEST)/rotated_macro.odb \
		$(OPENROAD) -exit -no_init -no_splash scripts/rotate_macro.tcl
	sed 's/^export MAX_ROUTING_LAYER *= *M7$$/export MAX_ROUTING_LAYER     = M8/' flow/config.mk > $(SELFTEST)/config.mk
	grep -q '^export MAX_ROUTING_LAYER *= M8$$' $(SELFTEST)/config.mk
	FLOW_CONFIG=flow/config.mk FLOORPLAN_ODB=$(FLOORPLAN_ODB) PLACED_ODB=$(PLACED_ODB) \
		$(CHECK_FLOORPLAN) > $(SELFTEST)/good.log || { cat $(SELFTEST)/good.log; exit 1; }
	@echo "check-floorplan-selftest: the good database passes"
	if FLOW_CONFIG=flow/config.mk FLOORPLAN_ODB=$(FLOORPLAN_ODB) PLACED_ODB=$(SELFTEST)/rotated_macro.odb \
		$(CHECK_FLOORPLAN) > $(SELFTEST)/rotated_macro.log; then \
		echo "check-floorplan-selftest: the rotated macro was not caught"; exit 1; fi
	grep '^FAIL' $(SELFTEST)/rotated_macro.log
	if FLOW_CONFIG=$(SELFTEST)/config.mk FLOORPLAN_ODB=$(FLOORPLAN_ODB) PLACED_ODB=$(PLACED_ODB) \
		$(CHECK_FLOORPLAN) > $(SELFTEST)/routing_layer.log; then \
		echo "check-floorplan-selftest: MAX_ROUTING_LAYER = M8 was not caught"; exit 1; fi
	grep '^FAIL' $(SELFTEST)/routing_layer.log
	@echo "check-floorplan-selftest: both bad inputs fail"

# Cells per top-level unit, from a synthesis that keeps the hierarchy
UNITS = $(BUILD)/units
UNITS_NETLIST = $(UNITS)/results/asap7/tnr/base/1_2_yosys.v
synth-units:
	$(ORFS) WORK_HOME=$(abspath $(UNITS)) SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 synth
	yosys -q -p "read_verilog $(UNITS_NETLIST); hierarchy -top tnr_top; tee -q -o $(UNITS)/unit_stat.json stat -json"
	python3 scripts/unit_cells.py $(UNITS)/unit_stat.json tnr_top > $(UNITS)/unit_cells.txt
	cat $(UNITS)/unit_cells.txt

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects

# Functional ECOs
# The frozen RTL and bench stay as released. Each ECO's patches apply, after
# those of the ECO it is built on, to a copy that its design.json names, and
# the copy is synthesised with the same flow settings for equivalence. Only
# files whose content changed are copied, so that the flow does not redo
# synthesis for a bench change. ECO_NAME selects the ECO: ghost_status on the
# base database, reset_weight on the ghost-status database.
ECO_NAME    ?= ghost_status
ECO_DIR      = eco/$(ECO_NAME)
ECO_SOURCE   = build/eco/$(ECO_NAME)/src
ECO_BUILD    = build/eco/$(ECO_NAME)/tnr
ECO_RESULTS  = $(ECO_BUILD)/results/asap7/tnr/base

ECO_PATCHES_ghost_status = eco/ghost_status/rtl.patch eco/ghost_status/bench.patch
ECO_PATCHES_reset_weight = $(ECO_PATCHES_ghost_status) eco/reset_weight/rtl.patch eco/reset_weight/bench.patch
ECO_PATCHES  = $(ECO_PATCHES_$(ECO_NAME))

ECO_STEM_ghost_status = 8_ghost_status
ECO_STEM_reset_weight = 9_reset_weight
ECO_STEM     = $(ECO_STEM_$(ECO_NAME))

ECO_BASE_ghost_status      = $(RESULTS)
ECO_BASE_STEM_ghost_status = 7_eco
ECO_BASE_reset_weight      = build/eco/ghost_status/tnr/results/asap7/tnr/base
ECO_BASE_STEM_reset_weight = 8_ghost_status
ECO_BASE_STEM = $(ECO_BASE_STEM_$(ECO_NAME))

.PHONY: eco-source eco-synth signoff-base signoff-eco signoff-ecos
eco-source:
	test -n "$(ECO_PATCHES)" || { echo "eco-source: unknown ECO $(ECO_NAME)"; exit 1; }
	rm -rf $(ECO_SOURCE).new
	mkdir -p $(ECO_SOURCE).new
	cp -r rtl tb $(ECO_SOURCE).new/
	for patch in $(ECO_PATCHES); do \
		echo "eco-source: applying $$patch"; \
		patch -d $(ECO_SOURCE).new -p1 --forward --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	mkdir -p $(ECO_SOURCE)
	cp design.json $(ECO_SOURCE).new/
	rsync -rc --delete --itemize-changes $(ECO_SOURCE).new/ $(ECO_SOURCE)/
	rm -rf $(ECO_SOURCE).new

eco-synth: eco-source
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DIR)/design.json synth

# Each ECO starts from the database of the one before it, unchanged.
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	DESIGN_JSON=$(abspath $(ECO_DIR)/design.json) \
	WORK_HOME=$(abspath $(ECO_BUILD)) \
	FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"
ECO_BASE     ?= $(ECO_BASE_$(ECO_NAME))
ECO_FINAL     = $(ECO_RESULTS)/$(ECO_STEM)
.PHONY: eco-layout
eco-layout: eco-source
	test -s $(ECO_BASE)/$(ECO_BASE_STEM).odb || { echo "eco-layout: no $(ECO_BASE_STEM).odb in $(ECO_BASE)"; exit 1; }
	$(ECO_ORFS) -f flow/report.mk tnr-eco-$(subst _,-,$(ECO_NAME)) TNR_ECO_BASE=$(abspath $(ECO_BASE))

# Sign-off of the ECO and the project's scripts on its database
ECO_SIGNOFF_OUT ?= build/signoff/tnr_$(ECO_NAME)
signoff-eco: eco-source
	@status=0; \
	signoff run signoff/tnr_$(ECO_NAME).toml -j $(NUM_CORES) -D base=$(ECO_BASE) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory loop-slack FINAL_ODB=$(ECO_FINAL).odb FINAL_SPEF=$(ECO_FINAL).spef || status=1; \
	scripts/fourstate_sim.sh $(ECO_SOURCE) build/eco/$(ECO_NAME)/fourstate || status=1; \
	scripts/scan_shift_sim $(ECO_FINAL).v $(ECO_BUILD)/logs/asap7/tnr/base/$(ECO_STEM).log build/eco/$(ECO_NAME)/scan_shift || status=1; \
	$(MAKE) --no-print-directory physical-targets FINAL_ODB=$(ECO_FINAL).odb FINAL_SPEF=$(ECO_FINAL).spef || status=1; \
	if [ $$status -eq 0 ]; then echo "signoff-eco: every step passed on $(ECO_NAME)"; else echo "signoff-eco: a step failed on $(ECO_NAME)"; fi; \
	exit $$status

# Build and sign off every ECO in order, each on the database of the one before
ECO_CHAIN = ghost_status reset_weight
signoff-ecos:
	@status=0; \
	for name in $(ECO_CHAIN); do \
		$(MAKE) --no-print-directory ECO_NAME=$$name eco-synth eco-layout || { status=1; break; }; \
		$(MAKE) --no-print-directory ECO_NAME=$$name signoff-eco || status=1; \
	done; \
	exit $$status

# Hand-off views of the ECO database, with its sign-off's parasitics
ECO_HANDOFF_RUN ?= the ECO sign-off run
.PHONY: eco-handoff
eco-handoff:
	$(MAKE) --no-print-directory handoff BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DIR)/design.json \
		FINAL_STEM=$(ECO_STEM) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) HANDOFF_RUN="$(ECO_HANDOFF_RUN)"
