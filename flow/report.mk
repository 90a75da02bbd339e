# Hungerford-TNR reports, run inside the flow's make environment

.PHONY: tnr-place-report
tnr-place-report:
	mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	$(OPENROAD_CMD) -no_splash -log $(LOG_DIR)/3_6_place_report.log $(TNR_SCRIPTS)/place_report.tcl
	test -s $(REPORTS_DIR)/3_place_summary.rpt
	klayout -zz -r $(TNR_SCRIPTS)/layout_png.py -rd boxes=$(REPORTS_DIR)/3_place_shapes.txt \
		-rd png=$(REPORTS_DIR)/3_place.png
	test -s $(REPORTS_DIR)/3_place.png

# Run one script in the flow's environment: make ... tnr-script SCRIPT=FILE
.PHONY: tnr-script
tnr-script:
	$(OPENROAD_CMD) -no_splash $(SCRIPT)

# Stop before detailed routing on overflow or on setup below the floor
# The overflow is the last total of the router's congestion tables.
.PHONY: tnr-route-gate
tnr-route-gate:
	@summary=$(REPORTS_DIR)/5_1_grt_summary.rpt; log=$(LOG_DIR)/5_1_grt.log; \
	test -s $$summary -a -s $$log || { echo "route gate: $$summary or $$log is missing"; exit 1; }; \
	overflow=$$(awk '$$1 == "Total" && NF >= 8 {value = $$NF} END {print value}' $$log); \
	wns=$$(awk '$$1 == "setup" && $$2 == "slow" {print $$4}' $$summary); \
	test -n "$$overflow" -a -n "$$wns" || { echo "route gate: cannot read overflow or setup slack"; exit 1; }; \
	echo "route gate: overflow $$overflow, setup WNS at SS $$wns ps, floor $(TNR_GRT_WNS_FLOOR_PS) ps"; \
	awk -v o=$$overflow -v w=$$wns -v f=$(TNR_GRT_WNS_FLOOR_PS) 'BEGIN {exit !(o == 0 && w >= f)}' || \
		{ echo "route gate: FAIL, detailed routing not started"; exit 1; }

# Picture of the routed design
.PHONY: tnr-final-picture
tnr-final-picture:
	klayout -zz -r $(TNR_SCRIPTS)/gds_png.py -rd gds=$(RESULTS_DIR)/6_final.gds -rd png=$(REPORTS_DIR)/6_final.png
	test -s $(REPORTS_DIR)/6_final.png

# Routed ECO, then the final GDS from its DEF
# With TNR_ECO_REROUTE = 1 (off by default, see flow/config.mk) the first
# step repairs with new cells and routes again; the second step swaps
# threshold flavours only.
# The router misses spacing against the nets that the first step holds, so
# its checker runs over the whole block before and after, and the nets of
# each new marker between nets are routed again, for at most three rounds.
.PHONY: tnr-eco
tnr-eco:
	mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	rm -f $(RESULTS_DIR)/7_eco.*
	if [ "$(TNR_ECO_REROUTE)" = 1 ]; then \
		TNR_ECO_CHECK_ODB=$(RESULTS_DIR)/6_final.odb TNR_ECO_CHECK_REPORT=$(REPORTS_DIR)/7_eco_check_0.rpt \
			$(OPENROAD_CMD) -no_splash -log $(LOG_DIR)/7_eco_check_0.log $(TNR_SCRIPTS)/eco_check.tcl || exit 1; \
		$(OPENROAD_CMD) -no_splash -log $(LOG_DIR)/7_eco.log $(TNR_SCRIPTS)/eco.tcl || exit 1; \
		round=1; \
		while :; do \
			TNR_ECO_CHECK_ODB=$(RESULTS_DIR)/7_eco.odb TNR_ECO_CHECK_REPORT=$(REPORTS_DIR)/7_eco_check_$$round.rpt \
				$(OPENROAD_CMD) -no_splash -log $(LOG_DIR)/7_eco_check_$$round.log $(TNR_SCRIPTS)/eco_check.tcl || exit 1; \
			status=0; \
			python3 $(TNR_SCRIPTS)/eco_markers.py $(REPORTS_DIR)/7_eco_check_0.rpt $(REPORTS_DIR)/7_eco_check_$$round.rpt \
				$(REPORTS_DIR)/7_eco_reroute_$$round.txt || status=$$?; \
			if [ $$status = 0 ]; then break; fi; \
			if [ $$status != 1 ]; then exit 1; fi; \
			if [ $$round -ge 3 ]; then echo "eco: new router markers remain after three rounds"; exit 1; fi; \
			TNR_ECO_REROUTE_FILE=$(REPORTS_DIR)/7_eco_reroute_$$round.txt \
				$(OPENROAD_CMD) -no_splash -log $(LOG_DIR)/7_eco_reroute_$$round.log $(TNR_SCRIPTS)/eco.tcl || exit 1; \
			round=$$((round + 1)); \
		done; \
	else \
		for suffix in odb sdc spef; do cp $(RESULTS_DIR)/6_final.$$suffix $(RESULTS_DIR)/7_eco.$$suffix; done; \
	fi
	test -s $(RESULTS_DIR)/7_eco.odb
	$(OPENROAD_CMD) -no_splash -log $(LOG_DIR)/7_eco_vt.log $(TNR_SCRIPTS)/eco_vt.tcl
	test -s $(RESULTS_DIR)/7_eco.def
	$(SCRIPTS_DIR)/klayout.sh -zz -rd design_name=$(DESIGN_NAME) \
		-rd in_def=$(RESULTS_DIR)/7_eco.def \
		-rd in_files="$(GDSOAS_FILES) $(WRAPPED_GDSOAS)" \
		-rd seal_file="$(SEAL_GDSOAS)" \
		-rd out_file=$(RESULTS_DIR)/7_eco.gds \
		-rd tech_file=$(OBJECTS_DIR)/klayout.lyt \
		-rd layer_map=$(GDS_LAYER_MAP) \
		-r $(UTILS_DIR)/def2stream.py > $(LOG_DIR)/7_eco_gds.log 2>&1 || { tail -20 $(LOG_DIR)/7_eco_gds.log; exit 1; }
	test -s $(RESULTS_DIR)/7_eco.gds
	klayout -zz -r $(TNR_SCRIPTS)/layout_metal_png.py -rd gds=$(RESULTS_DIR)/7_eco.gds \
		-rd png=$(REPORTS_DIR)/7_eco.png -rd width=1600
	test -s $(REPORTS_DIR)/7_eco.png
	$(OPENROAD_CMD) -no_splash -python $(TNR_SCRIPTS)/floorplan_png.py $(RESULTS_DIR)/7_eco.odb \
		$(REPORTS_DIR)/7_eco_floorplan.png 1600
	test -s $(REPORTS_DIR)/7_eco_floorplan.png

# Liberty views at each corner and the abstract LEF
.PHONY: tnr-views
tnr-views:
	for corner in slow fast; do \
		CORNERS=$$corner $(OPENROAD_CMD) -no_splash -log $(LOG_DIR)/7_views_$$corner.log $(TNR_SCRIPTS)/views.tcl || exit 1; \
		test -s $(RESULTS_DIR)/$(DESIGN_NAME)_$$corner.lib || exit 1; \
	done
	test -s $(RESULTS_DIR)/$(DESIGN_NAME).lef

# Hand-off views of the signed-off database
# TNR_FINAL_STEM names it: 7_eco for the base, 8_ghost_status for the ECO.
# Sign-off's parasitics are copied first and every later session reads the
# copies. Each Liberty view is written in a session of its own, because with
# several corners loaded the fast view would take the slow clock-to-output.
# TT takes the platform's typical libraries.
HANDOFF_DIR  ?= $(WORK_HOME)/handoff
HANDOFF_LOGS ?= $(WORK_HOME)/handoff_logs
HANDOFF_RUN  ?= signoff-e2b
export TNR_FINAL_STEM ?= 7_eco
HANDOFF_LIBS  = TYP_LIB_FILES="$(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)"
.PHONY: tnr-handoff
tnr-handoff:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	for corner in SS TT FF; do \
		cp $(TNR_HANDOFF_SPEF_DIR)/$$corner.spef $(HANDOFF_DIR)/$(DESIGN_NAME)_$$corner.spef || exit 1; \
	done
	for view in slow:SS typ:TT fast:FF; do \
		corner=$${view%:*}; label=$${view#*:}; echo "handoff: Liberty at $$label"; \
		CORNERS=$$corner $(HANDOFF_LIBS) TNR_VIEWS_DIR=$(HANDOFF_DIR) TNR_VIEWS_LABEL=$$label \
			TNR_VIEWS_SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME)_$$label.spef \
			$(OPENROAD_CMD) -no_splash -log $(HANDOFF_LOGS)/views_$$label.log $(TNR_SCRIPTS)/views.tcl > /dev/null || exit 1; \
		grep '^views:' $(HANDOFF_LOGS)/views_$$label.log; \
		test -s $(HANDOFF_DIR)/$(DESIGN_NAME)_$$label.lib || exit 1; \
	done
	test -s $(HANDOFF_DIR)/$(DESIGN_NAME).lef
	HANDOFF_DIR=$(HANDOFF_DIR) $(OPENROAD_CMD) -no_splash -log $(HANDOFF_LOGS)/netlist.log \
		$(TNR_SCRIPTS)/handoff_netlist.tcl > /dev/null
	grep '^handoff:' $(HANDOFF_LOGS)/netlist.log
	for mode in func shift capture; do \
		echo "handoff: flat constraints of $$mode"; \
		CORNERS="slow typ fast" $(HANDOFF_LIBS) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$$mode \
			$(OPENROAD_CMD) -no_splash -log $(HANDOFF_LOGS)/sdc_$$mode.log $(TNR_SCRIPTS)/handoff_sdc.tcl > /dev/null || exit 1; \
		grep '^handoff:' $(HANDOFF_LOGS)/sdc_$$mode.log; \
		test -s $(HANDOFF_DIR)/$(DESIGN_NAME)_$$mode.sdc || exit 1; \
	done
	cp $(RESULTS_DIR)/$(TNR_FINAL_STEM).gds $(HANDOFF_DIR)/$(DESIGN_NAME).gds
	klayout -zz -r $(TNR_SCRIPTS)/handoff_gds.py -rd gds=$(HANDOFF_DIR)/$(DESIGN_NAME).gds \
		-rd out=$(HANDOFF_LOGS)/gds_cells.txt
	cat $(HANDOFF_LOGS)/gds_cells.txt
	python3 $(TNR_SCRIPTS)/handoff_files.py --dir $(HANDOFF_DIR) --design $(DESIGN_NAME) --run $(HANDOFF_RUN) \
		--database $(RESULTS_DIR)/$(TNR_FINAL_STEM).odb --gds-cells $(HANDOFF_LOGS)/gds_cells.txt

# Functional ECOs on a routed database, then the GDS from the DEF
# TNR_ECO_BASE names the results folder of the database that the ECO starts
# from, which is copied to START first: the base's 7_eco for the ghost-status
# ECO, the ghost-status ECO's 8_ghost_status for the reset-and-weight ECO.
.PHONY: tnr-eco-ghost-status tnr-eco-reset-weight
tnr-eco-ghost-status: TNR_ECO_STEM = 8_ghost_status
tnr-eco-ghost-status: TNR_ECO_FROM = 7_eco
tnr-eco-ghost-status: TNR_ECO_SCRIPT = eco_ghost_status.tcl
tnr-eco-ghost-status: TNR_ECO_SIGNOFF = signoff/tnr_ghost_status.toml
tnr-eco-reset-weight: TNR_ECO_STEM = 9_reset_weight
tnr-eco-reset-weight: TNR_ECO_FROM = 8_ghost_status
tnr-eco-reset-weight: TNR_ECO_SCRIPT = eco_reset_weight.tcl
tnr-eco-reset-weight: TNR_ECO_SIGNOFF = signoff/tnr_reset_weight.toml
tnr-eco-ghost-status tnr-eco-reset-weight: $(OBJECTS_DIR)/klayout.lyt
	mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	rm -rf $(RESULTS_DIR)/$(TNR_ECO_STEM)* $(REPORTS_DIR)/$(TNR_ECO_STEM)_route_* \
		$(REPORTS_DIR)/$(TNR_ECO_STEM)_markers_* $(REPORTS_DIR)/$(TNR_ECO_STEM)_routing_* \
		$(REPORTS_DIR)/$(TNR_ECO_STEM)_check_[1-9]* $(LOG_DIR)/$(TNR_ECO_STEM)*
	for suffix in odb sdc spef; do \
		cp $(TNR_ECO_BASE)/$(TNR_ECO_FROM).$$suffix $(RESULTS_DIR)/$(TNR_ECO_FROM)_base.$$suffix || exit 1; \
	done
	# Check the start once for each database content
	cd $(RESULTS_DIR) && md5sum $(TNR_ECO_FROM)_base.odb > $(REPORTS_DIR)/$(TNR_ECO_STEM)_check_0.base.new
	if cmp -s $(REPORTS_DIR)/$(TNR_ECO_STEM)_check_0.base.new $(REPORTS_DIR)/$(TNR_ECO_STEM)_check_0.base \
		&& test -s $(REPORTS_DIR)/$(TNR_ECO_STEM)_check_0.rpt; then \
		echo "eco: router check of the start is up to date"; \
		rm $(REPORTS_DIR)/$(TNR_ECO_STEM)_check_0.base.new; \
	else \
		TNR_ECO_CHECK_ODB=$(RESULTS_DIR)/$(TNR_ECO_FROM)_base.odb TNR_ECO_CHECK_REPORT=$(REPORTS_DIR)/$(TNR_ECO_STEM)_check_0.rpt \
			$(OPENROAD_CMD) -no_splash -log $(LOG_DIR)/$(TNR_ECO_STEM)_check_0.log $(TNR_SCRIPTS)/eco_check.tcl || exit 1; \
		mv $(REPORTS_DIR)/$(TNR_ECO_STEM)_check_0.base.new $(REPORTS_DIR)/$(TNR_ECO_STEM)_check_0.base; \
	fi
	$(OPENROAD_CMD) -no_splash -log $(LOG_DIR)/$(TNR_ECO_STEM).log $(TNR_SCRIPTS)/$(TNR_ECO_SCRIPT)
	test -s $(RESULTS_DIR)/$(TNR_ECO_STEM)_route_1.odb
	TNR_OPENROAD="$(OPENROAD_CMD)" TNR_ECO_BASE=$(TNR_ECO_BASE) TNR_ECO_STEM=$(TNR_ECO_STEM) \
		TNR_ECO_START=$(TNR_ECO_FROM)_base TNR_ECO_SIGNOFF=$(TNR_ECO_SIGNOFF) sh $(TNR_SCRIPTS)/eco_rounds.sh
	test -s $(RESULTS_DIR)/$(TNR_ECO_STEM).def
	$(SCRIPTS_DIR)/klayout.sh -zz -rd design_name=$(DESIGN_NAME) \
		-rd in_def=$(RESULTS_DIR)/$(TNR_ECO_STEM).def \
		-rd in_files="$(GDSOAS_FILES) $(WRAPPED_GDSOAS)" \
		-rd seal_file="$(SEAL_GDSOAS)" \
		-rd out_file=$(RESULTS_DIR)/$(TNR_ECO_STEM).gds \
		-rd tech_file=$(OBJECTS_DIR)/klayout.lyt \
		-rd layer_map=$(GDS_LAYER_MAP) \
		-r $(UTILS_DIR)/def2stream.py > $(LOG_DIR)/$(TNR_ECO_STEM)_gds.log 2>&1 || { tail -20 $(LOG_DIR)/$(TNR_ECO_STEM)_gds.log; exit 1; }
	test -s $(RESULTS_DIR)/$(TNR_ECO_STEM).gds
