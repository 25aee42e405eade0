# STAGES AFTER PLACEMENT
# Included by the Makefile after its stamp rules, whose hashes and stamps these
# stages use in the same way.
VIEWS := $(FLOW_BUILD)/views
VIEW_FILES := $(VIEWS)/$(FLOW_BLOCK).spef $(VIEWS)/$(FLOW_BLOCK)_ss.lib $(VIEWS)/$(FLOW_BLOCK)_ff.lib \
  $(foreach mode,func shift capture,$(VIEWS)/$(FLOW_BLOCK)_$(mode).sdc) \
  $(VIEWS)/$(FLOW_BLOCK)_func_ir.rpt $(VIEWS)/$(FLOW_BLOCK)_shift_ir.rpt

cts_hash := $(call content_hash,flow/lib/*.tcl flow/stages/cts.tcl \
  blocks/$(FLOW_BLOCK)/setup.tcl blocks/$(FLOW_BLOCK)/clock.tcl blocks/$(FLOW_BLOCK)/repair.tcl constraints/*.sdc) $(shell openroad -version)
clock_report_hash := $(call content_hash,flow/lib/*.tcl scripts/clock_report.tcl \
  blocks/$(FLOW_BLOCK)/setup.tcl constraints/*.sdc) $(shell openroad -version)
global_route_hash := $(call content_hash,flow/lib/*.tcl flow/stages/global_route.tcl \
  blocks/$(FLOW_BLOCK)/setup.tcl blocks/$(FLOW_BLOCK)/repair.tcl constraints/*.sdc) $(shell openroad -version)
route_hash := $(call content_hash,flow/lib/*.tcl flow/stages/route.tcl \
  blocks/$(FLOW_BLOCK)/setup.tcl constraints/*.sdc) $(shell openroad -version)
finish_hash := $(call content_hash,flow/lib/*.tcl flow/stages/finish.tcl scripts/stream_gds.py \
  blocks/$(FLOW_BLOCK)/setup.tcl constraints/*.sdc) $(shell openroad -version) $(shell klayout -v) $(FINISH_FROM)
views_hash := $(call content_hash,flow/lib/*.tcl flow/stages/views.tcl \
  blocks/$(FLOW_BLOCK)/setup.tcl constraints/*.sdc) $(shell openroad -version)
eco_hash := $(call content_hash,flow/lib/*.tcl flow/stages/eco.tcl flow/stages/eco_route.tcl \
  blocks/$(FLOW_BLOCK)/setup.tcl blocks/$(FLOW_BLOCK)/eco.tcl blocks/$(FLOW_BLOCK)/repair.tcl constraints/*.sdc) \
  $(shell openroad -version)
eco_swap_hash := $(call content_hash,flow/lib/*.tcl flow/stages/eco_swap.tcl flow/stages/eco_swap_apply.tcl \
  blocks/$(FLOW_BLOCK)/setup.tcl blocks/$(FLOW_BLOCK)/repair.tcl constraints/*.sdc) $(shell openroad -version)

$(eval $(call stamp_rule,cts,$(cts_hash)))
$(eval $(call stamp_rule,clock_report,$(clock_report_hash)))
$(eval $(call stamp_rule,global_route,$(global_route_hash)))
$(eval $(call stamp_rule,route,$(route_hash)))
$(eval $(call stamp_rule,finish,$(finish_hash)))
$(eval $(call stamp_rule,views,$(views_hash)))
$(eval $(call stamp_rule,eco,$(eco_hash)))
$(eval $(call stamp_rule,eco_swap,$(eco_swap_hash)))

.PHONY: cts global-route route finish views eco eco-swap

cts: $(FLOW_BUILD)/4_cts.odb $(FLOW_BUILD)/reports/4_cts_clock_ss.rpt $(FLOW_BUILD)/reports/4_cts_clock_ff.rpt
global-route: $(FLOW_BUILD)/5_1_global.odb
route: $(FLOW_BUILD)/5_route.odb
finish: $(FLOW_BUILD)/6_final.gds
views: $(VIEW_FILES)
eco: $(FLOW_BUILD)/5_eco.odb
eco-swap: $(FLOW_BUILD)/5_eco_swap.odb

# CLOCK TREE
$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/3_place.odb $(STAMPS)/cts.hash
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/4_cts.log flow/stages/cts.tcl

# One corner a session, as sign-off times the tree.
$(FLOW_BUILD)/reports/4_cts_clock_%.rpt: $(FLOW_BUILD)/4_cts.odb $(STAMPS)/clock_report.hash
	@mkdir -p $(LOGS)
	CLOCK_STAGE=4_cts CLOCK_CORNER=$* $(OPENROAD) -log $(LOGS)/4_cts_clock_$*.log scripts/clock_report.tcl

# ROUTING
# Detailed routing takes hours at this size, so it starts from the saved global
# route and a change to it leaves the global route as it is.
$(FLOW_BUILD)/5_1_global.odb: $(FLOW_BUILD)/4_cts.odb $(STAMPS)/global_route.hash
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/5_1_global.log flow/stages/global_route.tcl

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/5_1_global.odb $(STAMPS)/route.hash
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/5_route.log flow/stages/route.tcl

# ECO
# Timing, slew and capacitance repair on the routed database, then one routing pass
# that routes every net again from the ECO's global route (flow/stages/eco_route.tcl).
# Each session's output is a file of its own, so that a stopped stage resumes at
# the session that did not end.
ECO_OBJECTS := $(FLOW_BUILD)/objects

$(ECO_OBJECTS)/5_eco_patched.def: $(FLOW_BUILD)/5_route.odb $(STAMPS)/eco.hash
	@mkdir -p $(LOGS)
	rm -f $(FLOW_BUILD)/5_eco.odb $(ECO_OBJECTS)/5_eco_patched.*
	$(OPENROAD) -log $(LOGS)/5_eco.log flow/stages/eco.tcl

$(FLOW_BUILD)/5_eco.odb: $(ECO_OBJECTS)/5_eco_patched.def
	$(OPENROAD) -log $(LOGS)/5_eco_route.log flow/stages/eco_route.tcl

# The ECO's own extraction, to read its result before the finish stage.
$(FLOW_BUILD)/5_eco.spef: $(FLOW_BUILD)/5_eco.odb
	EXTRACT_STAGE=5_eco $(OPENROAD) -log $(LOGS)/5_eco_extract.log flow/stages/extract.tcl

# Threshold swaps against the ECO's own extraction, where its routing pass left
# setup short; no routing follows. The finish stage starts here unless FINISH_FROM
# names another database.
$(FLOW_BUILD)/5_eco_swap.odb: $(FLOW_BUILD)/5_eco.odb $(FLOW_BUILD)/5_eco.spef $(STAMPS)/eco_swap.hash
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/5_eco_swap.log flow/stages/eco_swap.tcl
	$(OPENROAD) -log $(LOGS)/5_eco_swap_apply.log flow/stages/eco_swap_apply.tcl

# FILL, DATABASE AND GDS
# FINISH_FROM=5_route finishes the route as it stands, without the ECO, to read a
# whole sign-off of a route; its figures are the route's own.
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/$(FINISH_FROM).odb $(STAMPS)/finish.hash
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/6_finish.log flow/stages/finish.tcl

# HAND-OFF VIEWS
# The physical session writes the LEF abstract, the netlist and the parasitics,
# which the timing views read.
$(VIEWS)/$(FLOW_BLOCK).spef: $(FLOW_BUILD)/6_final.gds $(STAMPS)/views.hash
	@mkdir -p $(LOGS)
	VIEW=physical $(OPENROAD) -log $(LOGS)/6_views_physical.log flow/stages/views.tcl

$(VIEWS)/$(FLOW_BLOCK)_%.lib: $(VIEWS)/$(FLOW_BLOCK).spef
	VIEW=liberty_$* $(OPENROAD) -log $(LOGS)/6_views_liberty_$*.log flow/stages/views.tcl

$(VIEWS)/$(FLOW_BLOCK)_%.sdc: $(VIEWS)/$(FLOW_BLOCK).spef
	VIEW=sdc_$* $(OPENROAD) -log $(LOGS)/6_views_sdc_$*.log flow/stages/views.tcl

# The IR reports of both modes on the final database. The view is written even
# when the drop is over the limit. The script's exit status is kept beside it for
# final-checks, which gives the verdict without running the analysis again.
$(VIEWS)/$(FLOW_BLOCK)_func_ir.rpt: $(FLOW_BUILD)/6_final.gds
	@mkdir -p $(VIEWS) $(LOGS)
	rm -f $(VIEWS)/$(FLOW_BLOCK)_func_ir.status
	IR_STAGE=6_final scripts/functional_ir.sh > $(LOGS)/6_final_func_ir.log 2>&1 && status=0 || status=$$?; \
	echo $$status > $(VIEWS)/$(FLOW_BLOCK)_func_ir.status
	cat $(LOGS)/6_final_func_ir.log
	cp $(FLOW_BUILD)/reports/functional_ir.rpt $@

$(VIEWS)/$(FLOW_BLOCK)_shift_ir.rpt: $(FLOW_BUILD)/6_final.gds
	@mkdir -p $(VIEWS) $(LOGS)
	rm -f $(VIEWS)/$(FLOW_BLOCK)_shift_ir.status
	IR_STAGE=6_final scripts/shift_ir.sh > $(LOGS)/6_final_shift_ir.log 2>&1 && status=0 || status=$$?; \
	echo $$status > $(VIEWS)/$(FLOW_BLOCK)_shift_ir.status
	cat $(LOGS)/6_final_shift_ir.log
	cp $(FLOW_BUILD)/reports/shift_ir.rpt $@
