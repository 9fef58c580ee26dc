# Clock tree, routing, finishing and hand-off views

.PHONY: cts groute droute eco final views check-views signoff

cts: $(BUILD)/5_cts.odb

$(BUILD)/5_cts.odb: $(call stamp,$(FLOW_DIR)/cts.tcl $(BUILD)/4_place.odb) $(COMMON)
	$(call run_openroad,5_cts,cts)

groute: $(BUILD)/6_groute.odb

$(BUILD)/6_groute.odb: $(call stamp,$(FLOW_DIR)/groute.tcl $(BUILD)/5_cts.odb) $(COMMON)
	$(call run_openroad,6_groute,groute)

droute: $(BUILD)/7_droute_polish.odb

$(BUILD)/7_droute.odb: $(call stamp,$(FLOW_DIR)/droute.tcl $(BUILD)/6_groute.odb) $(COMMON)
	$(call run_openroad,7_droute,droute)

$(BUILD)/7_droute_polish.odb: $(call stamp,$(FLOW_DIR)/droute_polish.tcl $(BUILD)/7_droute.odb) $(COMMON)
	$(call run_openroad,7_droute_polish,droute_polish)

# ECO on the extracted route, in two rounds
# The repair and the access points come in one session and the route in a second, because the router
# keeps the access points that it has read. The second round repairs the first one's route.
eco: $(BUILD)/7_eco2.odb

$(BUILD)/7_eco_edit.odb: $(call stamp,$(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_common.tcl $(FLOW_DIR)/access_points.tcl $(BUILD)/7_droute_polish.odb) $(COMMON)
	$(call run_openroad,7_eco,eco)

$(BUILD)/7_eco.odb: $(call stamp,$(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/eco_common.tcl $(BUILD)/7_eco_edit.odb) $(COMMON)
	$(call run_openroad,7_eco_route,eco_route)

$(BUILD)/7_eco2_edit.odb: $(call stamp,$(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_common.tcl $(FLOW_DIR)/access_points.tcl $(BUILD)/7_eco.odb) $(COMMON)
	$(call run_openroad,7_eco2,eco)

$(BUILD)/7_eco2.odb: $(call stamp,$(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/eco_common.tcl $(BUILD)/7_eco2_edit.odb) $(COMMON)
	$(call run_openroad,7_eco2_route,eco_route)

$(BUILD)/7_eco2_edit.odb $(BUILD)/7_eco2.odb: private export ECO_INPUT := 7_eco
$(BUILD)/7_eco2_edit.odb $(BUILD)/7_eco2.odb: private export ECO_STAGE := 7_eco2

# Final database and GDS
# The DEF is streamed with the kit's cell GDS and the SRAM GDS. The .lyt names its LEFs relative to
# the DEF's folder, so it is written there; from elsewhere the GDS would lose its vias with only a warning.
final: $(BUILD)/final/tae.gds

$(BUILD)/final/tae.odb: $(call stamp,$(FLOW_DIR)/finish.tcl $(BUILD)/7_eco2.odb) $(COMMON)
	$(call run_openroad,8_finish,finish)

KIT := $(FLOW_HOME)/platforms/sky130hd
GDS_FILES := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds

$(BUILD)/final/tae.gds: $(call stamp,$(BUILD)/final/tae.odb)
	@echo "klayout stream"
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/sky130hd.lyt \
	    --output $(BUILD)/final/tae.lyt --reference-dir $(BUILD)/final \
	    --lef-files $(KIT)/lef/sky130_fd_sc_hd.tlef $(KIT)/lef/sky130_fd_sc_hd_merged.lef \
	    $(PLATFORM_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
	@/usr/bin/time -f "8_gds %e s" -o $(BUILD)/logs/8_gds.time \
	    klayout -zz -rd design_name=tae -rd in_def=$(BUILD)/final/tae.def -rd tech_file=$(BUILD)/final/tae.lyt \
	    -rd layer_map= -rd seal_file= -rd in_files="$(GDS_FILES)" -rd out_file=$(BUILD)/final/tae.gds \
	    -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/logs/8_gds.log 2>&1 \
	    || { rm -f $(BUILD)/final/tae.gds; tail -30 $(BUILD)/logs/8_gds.log; exit 1; }

# Hand-off views, one mode and corner a session
# The functional session of a corner writes its SPEF, which the shift session then reads. The functional
# ss session also writes the abstract and the netlist, and the ss session of each mode its SDC.
VIEWS := func_ss func_ff shift_ss shift_ff
view_files = $(BUILD)/views/tae_$(1)_$(2).lib $(if $(filter func,$(1)),$(BUILD)/views/tae_$(2).spef) \
    $(if $(filter ss,$(2)),$(BUILD)/views/tae_$(1).sdc) $(if $(filter func_ss,$(1)_$(2)),$(BUILD)/views/tae.lef $(BUILD)/views/tae.v)
VIEW_FILES := $(foreach view,$(VIEWS),$(call view_files,$(word 1,$(subst _, ,$(view))),$(word 2,$(subst _, ,$(view)))))

views: $(BUILD)/final/tae.gds $(VIEW_FILES)

# Every file of a session is a target of its rule, so a missing one reruns the session.
define view_rule
$(call view_files,$(1),$(2)) &: $(call stamp,$(FLOW_DIR)/views.tcl $(BUILD)/final/tae.odb constraints/tae_$(1).sdc) $(COMMON) \
    $(if $(filter shift,$(1)),$(BUILD)/views/tae_$(2).spef)
	$$(call run_openroad,9_views_$(1)_$(2),views)

$(call view_files,$(1),$(2)): export VIEW_MODE := $(1)
$(call view_files,$(1),$(2)): export VIEW_CORNER := $(2)
endef
$(foreach view,$(VIEWS),$(eval $(call view_rule,$(word 1,$(subst _, ,$(view))),$(word 2,$(subst _, ,$(view))))))

# Views check, every mode and corner
check-views: views
	status=0; \
	for view in $(VIEWS); do \
	    CHECK_VIEWS=$(BUILD)/views CHECK_ODB=$(BUILD)/final/tae.odb CHECK_MODE=$${view%_*} CHECK_CORNER=$${view#*_} \
	        openroad -exit -no_init -threads $(THREADS) scripts/check_views.tcl || status=1; \
	done; \
	exit $$status

# Sign-off
# Both the sign-off and the project's own checks run, and the target fails if either failed.
signoff: final views
	status=0; \
	signoff run signoff/tae.toml --out build/signoff/full || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) check-views || status=1; \
	exit $$status
