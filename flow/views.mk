# ============================================================================
# views.mk: hand-off views from the final database
# ============================================================================

# Each corner is written in a session of its own, because with several
# corners loaded the timing views mix their clock-to-output delays.
VIEW_CORNERS = slow typ fast

views: $(STAMPS)/views-$(VIEWS_HASH)

$(STAMPS)/views-$(VIEWS_HASH): $(STAMPS)/finish-$(FINISH_HASH)
	rm -f $(STAMPS)/views-*
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	for corner in $(VIEW_CORNERS); do \
	  FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS) FINAL_DB=$(RESULTS)/6_final.odb \
	    openroad -no_splash -exit -threads $(NUM_CORES) flow/views.tcl \
	    > $(BUILD)/logs/views_$$corner.log 2>&1 || exit 1; \
	done
	cp $(RESULTS)/6_final.v $(VIEWS)/ewc.v
	cp $(RESULTS)/6_final.gds $(VIEWS)/ewc.gds
	cp constraints/ewc_func.sdc constraints/ewc_shift.sdc $(VIEWS)/
	touch $@

