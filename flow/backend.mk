# Clock tree, routing, finishing and hand-off views

.PHONY: cts groute droute final views signoff

cts: $(BUILD)/5_cts.odb

$(BUILD)/5_cts.odb: $(call stamp,$(FLOW_DIR)/cts.tcl $(BUILD)/4_place.odb) $(COMMON)
	$(call run_openroad,5_cts,cts)

groute: $(BUILD)/6_groute.odb

$(BUILD)/6_groute.odb: $(call stamp,$(FLOW_DIR)/groute.tcl $(BUILD)/5_cts.odb) $(COMMON)
	$(call run_openroad,6_groute,groute)

droute: $(BUILD)/7_droute.odb

$(BUILD)/7_droute.odb: $(call stamp,$(FLOW_DIR)/droute.tcl $(BUILD)/6_groute.odb) $(COMMON)
	$(call run_openroad,7_droute,droute)

# Final database and GDS
# The DEF is streamed with the kit's cell GDS and the SRAM GDS. The .lyt names its LEFs relative to
# the DEF's folder, so it is written there; from elsewhere the GDS would lose its vias with only a warning.
final: $(BUILD)/final/tae.gds

$(BUILD)/final/tae.odb: $(call stamp,$(FLOW_DIR)/finish.tcl $(BUILD)/7_droute.odb) $(COMMON)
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
# The functional session of a corner writes its SPEF, which the shift session then reads.
VIEWS := func_ss func_ff shift_ss shift_ff

views: $(foreach view,$(VIEWS),$(BUILD)/views/tae_$(view).lib)

$(foreach view,$(VIEWS),$(eval $(BUILD)/views/tae_$(view).lib: export VIEW_MODE := $(word 1,$(subst _, ,$(view)))))
$(foreach view,$(VIEWS),$(eval $(BUILD)/views/tae_$(view).lib: export VIEW_CORNER := $(word 2,$(subst _, ,$(view)))))

# An explicit rule, because a pattern rule without a recipe adds no prerequisite.
$(foreach corner,ss ff,$(eval $(BUILD)/views/tae_shift_$(corner).lib: $(BUILD)/views/tae_func_$(corner).lib))

$(BUILD)/views/tae_%.lib: $(call stamp,$(FLOW_DIR)/views.tcl $(BUILD)/final/tae.odb constraints/tae_shift.sdc) $(COMMON)
	$(call run_openroad,9_views_$*,views)

# Sign-off
# Both the sign-off and the project's own checks run, and the target fails if either failed.
signoff: final views
	status=0; \
	signoff run signoff/tae.toml --out build/signoff/full || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status
