# BFS_ENGINE BACK END
# Clock tree, global route with repair, detailed route, fill and the assembled GDS. The stages read the
# partition's views from PART_VIEWS and its GDS from PART_BUILD.
ENGINE_PLATFORM_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ENGINE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(PART_VIEWS)/bfs_part.lef

.PHONY: cts-engine groute-engine route-engine eco-engine hold-engine final-engine gds-engine bumps-engine

cts-engine:    $(ENGINE_BUILD)/6_cts.odb
groute-engine: $(ENGINE_BUILD)/7_groute.odb
route-engine:  $(ENGINE_BUILD)/8_route.odb
eco-engine:    $(ENGINE_BUILD)/8_eco.odb
hold-engine:   $(ENGINE_BUILD)/8_hold.odb
final-engine:  $(ENGINE_BUILD)/final.odb
gds-engine:    $(ENGINE_BUILD)/final.gds

$(ENGINE_BUILD)/6_cts.odb : $(ENGINE_BUILD)/5_place.odb $(PART_VIEWS)/bfs_part_slow.lib \
    $(PART_VIEWS)/bfs_part_fast.lib $(ENGINE_BUILD)/stamps/6_cts_odb.sha
	$(ENGINE_ENV) $(OPENROAD) $(ENGINE_FLOW)/cts.tcl 2>&1 | tee $(ENGINE_LOGS)/6_cts.log

$(ENGINE_BUILD)/7_groute.odb : $(ENGINE_BUILD)/6_cts.odb $(ENGINE_BUILD)/stamps/7_groute_odb.sha
	$(ENGINE_ENV) $(OPENROAD) $(ENGINE_FLOW)/groute.tcl 2>&1 | tee $(ENGINE_LOGS)/7_groute.log

# Detailed routing keeps to 8 threads, since at 10 its memory outgrew the machine (r16)
ENGINE_ROUTE_THREADS ?= 8
$(ENGINE_BUILD)/8_route.odb : $(ENGINE_BUILD)/7_groute.odb $(ENGINE_BUILD)/stamps/8_route_odb.sha | $(JEMALLOC)
	$(ENGINE_ENV) $(ROUTE_ALLOCATOR) openroad -threads $(ENGINE_ROUTE_THREADS) -no_init -exit $(ENGINE_FLOW)/route.tcl 2>&1 | tee $(ENGINE_LOGS)/8_route.log

# Repair on the extracted routing, with the changed nets routed again
$(ENGINE_BUILD)/8_named.odb $(ENGINE_BUILD)/8_route.spef &: $(ENGINE_BUILD)/8_route.odb $(ENGINE_BUILD)/stamps/8_named_odb.sha
	$(ENGINE_ENV) $(OPENROAD) $(ENGINE_FLOW)/extract.tcl 2>&1 | tee $(ENGINE_LOGS)/8_extract.log

$(ENGINE_BUILD)/8_eco.odb : $(ENGINE_BUILD)/8_named.odb $(ENGINE_BUILD)/8_route.spef $(ENGINE_BUILD)/stamps/8_eco_odb.sha
	$(ENGINE_ENV) $(OPENROAD) $(ENGINE_FLOW)/eco.tcl 2>&1 | tee $(ENGINE_LOGS)/8_eco.log

# Hold buffers at the last endpoints under the margin, with only the nets that they cut routed again
$(ENGINE_BUILD)/8_hold.odb : $(ENGINE_BUILD)/8_eco.odb $(ENGINE_BUILD)/8_route.spef $(ENGINE_BUILD)/stamps/8_hold_odb.sha
	$(ENGINE_ENV) $(OPENROAD) $(ENGINE_FLOW)/eco_hold.tcl 2>&1 | tee $(ENGINE_LOGS)/8_hold.log

$(ENGINE_BUILD)/final.odb $(ENGINE_BUILD)/final.def &: $(ENGINE_BUILD)/8_hold.odb $(ENGINE_BUILD)/stamps/final_odb.sha
	$(ENGINE_ENV) $(OPENROAD) $(ENGINE_FLOW)/finish.tcl 2>&1 | tee $(ENGINE_LOGS)/9_finish.log

# The partition's GDS is merged into the top's by cell name
$(ENGINE_BUILD)/final.gds : $(ENGINE_BUILD)/final.def $(PART_BUILD)/final.gds $(ENGINE_BUILD)/stamps/final_gds.sha
	klayout -zz -rd design=bfs_engine -rd def_file=$(ENGINE_BUILD)/final.def \
	  -rd lefs="$(ENGINE_LEFS)" -rd cell_gds="$(ENGINE_PLATFORM_GDS)" -rd part_gds=$(PART_BUILD)/final.gds \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd out_file=$@ \
	  -r $(ENGINE_FLOW)/gds.py 2>&1 | tee $(ENGINE_LOGS)/10_gds.log

# Feed points of the bumps, the body of the [power] table in signoff/bfs_engine.toml
bumps-engine: $(ENGINE_BUILD)/3_pdn.odb $(PART_BUILD)/5_place.odb
	$(ENGINE_ENV) PART_DB=$(PART_BUILD)/5_place.odb $(OPENROAD) $(ENGINE_FLOW)/bumps.tcl 2>&1 | tee $(ENGINE_LOGS)/bumps.log

# CONTENT STAMPS
$(ENGINE_BUILD)/stamps/6_cts_odb.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ENGINE_FLOW)/cts.tcl $(ENGINE_FLOW)/clocks.tcl $(ENGINE_FLOW)/corners.tcl $(ENGINE_SDC) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ENGINE_BUILD)/stamps/7_groute_odb.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ENGINE_FLOW)/groute.tcl $(ENGINE_FLOW)/corners.tcl $(ENGINE_SDC) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ENGINE_BUILD)/stamps/8_route_odb.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ENGINE_FLOW)/route.tcl $(ENGINE_FLOW)/libraries.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ENGINE_BUILD)/stamps/8_named_odb.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ENGINE_FLOW)/extract.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ENGINE_BUILD)/stamps/8_eco_odb.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ENGINE_FLOW)/eco.tcl $(ENGINE_FLOW)/corners.tcl $(ENGINE_SDC) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ENGINE_BUILD)/stamps/8_hold_odb.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ENGINE_FLOW)/eco_hold.tcl $(ENGINE_FLOW)/corners.tcl $(ENGINE_SDC) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ENGINE_BUILD)/stamps/final_odb.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ENGINE_FLOW)/finish.tcl $(ENGINE_FLOW)/clocks.tcl $(ENGINE_FLOW)/corners.tcl $(ENGINE_SDC) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ENGINE_BUILD)/stamps/final_gds.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ENGINE_FLOW)/gds.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
