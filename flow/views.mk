# ============================================================================
# views.mk   Hand-off views of the routed block
# ============================================================================

.PHONY: views

VIEWS := $(IMPL)/views

# The timing views are written from the functional constraints without the
# input drive, which the model would otherwise count into every input arc.
$(VIEWS)/views.sdc: constraints/func.sdc
	@mkdir -p $(VIEWS)
	grep -v '^set_driving_cell' $< > $@

define timing_view
$(VIEWS)/argon_tq_$(1).lib: $(LAYOUT)/final.v $(VIEWS)/views.sdc flow/views.tcl
	LAYOUT_DIR=$(LAYOUT) VIEWS_DIR=$(VIEWS) CORNER=$(1) \
	    $$(call BACKEND_REPORT_RUN,$(VIEWS)/views_$(1),flow/views.tcl) \
	    || (tail -20 $(VIEWS)/views_$(1).log; exit 1)
endef
$(foreach corner,$(CORNERS),$(eval $(call timing_view,$(corner))))

$(VIEWS)/argon_tq.lef: $(VIEWS)/argon_tq_ss.lib

views: $(foreach corner,$(CORNERS),$(VIEWS)/argon_tq_$(corner).lib) $(VIEWS)/argon_tq.lef $(LAYOUT)/final.gds
	cp $(LAYOUT)/final.gds $(VIEWS)/argon_tq.gds
	cp $(LAYOUT)/final.v $(VIEWS)/argon_tq.v
	cp $(LAYOUT)/final.spef $(VIEWS)/argon_tq.spef
	cp constraints/func.sdc $(VIEWS)/argon_tq_func.sdc
	cp constraints/shift.sdc $(VIEWS)/argon_tq_shift.sdc
	@ls $(VIEWS)/argon_tq*
