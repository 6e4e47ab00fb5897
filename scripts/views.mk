# HAND-OFF VIEWS
# The databases are not prerequisites, because their own rules would rebuild them from the working
# copy. A stamp of each level's databases (size and date) stands for them and fails on a missing one.
VIEWS_BUILD ?= build/views
VIEWS_PART   = $(VIEWS_BUILD)/bfs_part
VIEWS_ENGINE = $(VIEWS_BUILD)/bfs_engine
VIEWS_LOGS   = $(VIEWS_BUILD)/logs
VIEWS_CORNERS := slow typical fast
VIEWS_MODES   := func shift
VIEWS_ENV      = PLATFORM_DIR=$(PLATFORM_DIR)

VIEWS_PART_FILES = $(addprefix $(VIEWS_PART)/bfs_part,.gds .lef .v .spef _pins.txt _pin_groups.txt \
                     $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib) $(foreach mode,$(VIEWS_MODES),_$(mode).sdc))
VIEWS_ENGINE_FILES = $(addprefix $(VIEWS_ENGINE)/bfs_engine,.gds .lef .v .spef _pins.txt _pin_groups.txt \
                       $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib) $(foreach mode,$(VIEWS_MODES),_$(mode).sdc))

.PHONY: views views-part views-engine views-latency
views: $(VIEWS_BUILD)/views_check.txt $(VIEWS_BUILD)/latency_check.txt
views-part: $(VIEWS_PART_FILES)
views-engine: $(VIEWS_ENGINE_FILES)

# INPUTS
# Fails naming every file of $(1) that is missing
define views_require
missing=""; \
for file in $(1); do [ -f $$file ] || missing="$$missing $$file"; done; \
if [ -n "$$missing" ]; then echo "FAIL make views: missing$$missing"; exit 1; fi
endef

# The databases of each level, by size and date. The stamp is rewritten only when one changes.
VIEWS_PART_DB   = $(VIEWS_BUILD)/stamps/bfs_part_databases.txt
VIEWS_ENGINE_DB = $(VIEWS_BUILD)/stamps/bfs_engine_databases.txt

define views_databases
@mkdir -p $(@D) $(VIEWS_LOGS) $(VIEWS_PART) $(VIEWS_ENGINE)
@$(call views_require,$(1))
@stat -L -c '%n %s %Y' $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(VIEWS_PART_DB): FORCE
	$(call views_databases,$(addprefix $(PART_BUILD)/,final.odb final.spef final.gds))

$(VIEWS_ENGINE_DB): FORCE
	$(call views_databases,$(addprefix $(ENGINE_BUILD)/,final.odb final.spef final.gds))

# Scripts, SDCs and the sign-off's SDC helper, by content
views_sha = $(VIEWS_BUILD)/stamps/$(subst /,+,$(1)).sha
VIEWS_STAMPED := $(PART_FLOW)/abstract.tcl $(PART_FLOW)/libraries.tcl \
                 $(ENGINE_FLOW)/abstract.tcl $(ENGINE_FLOW)/libraries.tcl \
                 $(foreach level,bfs_part bfs_engine,$(foreach mode,$(VIEWS_MODES),constraints/$(level)_$(mode).sdc)) \
                 scripts/views_sdc.tcl scripts/views_netlist.tcl scripts/pin_order.tcl /opt/signoff/sdc.tcl \
                 scripts/clock_tree_paths.tcl scripts/clock_tree_reference.tcl scripts/flat_design.tcl \
                 scripts/write_netlist.tcl

define views_sha_rule
$(call views_sha,$(1)): FORCE
	@mkdir -p $$(@D)
	@sha256sum $(1) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(foreach file,$(VIEWS_STAMPED),$(eval $(call views_sha_rule,$(file))))

# BFS_PART TIMING AND PHYSICAL VIEWS
# The partition's own abstract flow (flow/bfs_part/abstract.tcl, as make abstract-part runs it) at the
# routed stage 8_final, whose SPEF it reads ahead of the SDC. That flow reads and writes one folder, so
# each corner runs in a folder of its own under VIEWS_BUILD that links to the routed database and its
# SPEF, and PART_BUILD is never written. One session a corner, since a second corner in the session
# gives every view the slow clock-to-output. The stage is named here and not taken from PART_ABSTRACT,
# which the Makefile sets to 5_place, backend.mk turns to 8_final only when it is not given on the
# command line, and CI gives as 5_place.
VIEWS_PART_ABSTRACT = $(VIEWS_PART_DB) $(call views_sha,$(PART_FLOW)/abstract.tcl) \
                      $(call views_sha,$(PART_FLOW)/libraries.tcl) $(call views_sha,constraints/bfs_part_func.sdc) \
                      $(call views_sha,/opt/signoff/sdc.tcl) $(call views_sha,scripts/clock_tree_paths.tcl)

define views_part_abstract
@$(call views_require,$(PART_BUILD)/final.odb $(PART_BUILD)/final.spef)
rm -rf $(VIEWS_BUILD)/abstract/$(1)
mkdir -p $(VIEWS_BUILD)/abstract/$(1)
ln -s $(abspath $(PART_BUILD)/final.odb) $(VIEWS_BUILD)/abstract/$(1)/8_final.odb
ln -s $(abspath $(PART_BUILD)/final.spef) $(VIEWS_BUILD)/abstract/$(1)/final.spef
$(VIEWS_ENV) PART_BUILD=$(VIEWS_BUILD)/abstract/$(1) ABSTRACT_STAGE=8_final CORNER=$(1) \
  $(OPENROAD) $(PART_FLOW)/abstract.tcl 2>&1 | tee $(VIEWS_LOGS)/bfs_part_$(1)_lib.log
mv $(VIEWS_BUILD)/abstract/$(1)/bfs_part_$(1).lib $(VIEWS_PART)/bfs_part_$(1).lib
endef

$(VIEWS_PART)/bfs_part.lef $(VIEWS_PART)/bfs_part_slow.lib &: $(VIEWS_PART_ABSTRACT)
	$(call views_part_abstract,slow)
	mv $(VIEWS_BUILD)/abstract/slow/bfs_part.lef $(VIEWS_PART)/bfs_part.lef
	rm -rf $(VIEWS_BUILD)/abstract/slow

$(VIEWS_PART)/bfs_part_typical.lib $(VIEWS_PART)/bfs_part_fast.lib : $(VIEWS_PART)/bfs_part_%.lib : $(VIEWS_PART_ABSTRACT)
	$(call views_part_abstract,$*)
	rm -rf $(VIEWS_BUILD)/abstract/$*

# BFS_ENGINE TIMING AND PHYSICAL VIEWS
# The same flow at the top (flow/bfs_engine/abstract.tcl), on the partition's views written above, so
# that each corner's engine view times the copies by the partition's view of that corner
VIEWS_ENGINE_ABSTRACT = $(VIEWS_ENGINE_DB) $(call views_sha,$(ENGINE_FLOW)/abstract.tcl) \
                        $(call views_sha,$(ENGINE_FLOW)/libraries.tcl) $(call views_sha,$(PART_FLOW)/libraries.tcl) \
                        $(call views_sha,constraints/bfs_engine_func.sdc) $(call views_sha,/opt/signoff/sdc.tcl) \
                        $(call views_sha,scripts/clock_tree_paths.tcl)

define views_engine_abstract
$(VIEWS_ENV) ENGINE_ODB=$(ENGINE_BUILD)/final.odb ENGINE_SPEF=$(ENGINE_BUILD)/final.spef \
  ENGINE_SDC=constraints/bfs_engine_func.sdc PART_VIEWS=$(VIEWS_PART) VIEWS_OUT=$(VIEWS_ENGINE) CORNER=$(1) \
  $(OPENROAD) $(ENGINE_FLOW)/abstract.tcl 2>&1 | tee $(VIEWS_LOGS)/bfs_engine_$(1)_lib.log
endef

$(VIEWS_ENGINE)/bfs_engine.lef $(VIEWS_ENGINE)/bfs_engine_slow.lib &: $(VIEWS_ENGINE_ABSTRACT) $(VIEWS_PART)/bfs_part_slow.lib
	$(call views_engine_abstract,slow)

$(VIEWS_ENGINE)/bfs_engine_typical.lib $(VIEWS_ENGINE)/bfs_engine_fast.lib : $(VIEWS_ENGINE)/bfs_engine_%.lib : \
    $(VIEWS_ENGINE_ABSTRACT) $(VIEWS_PART)/bfs_part_%.lib
	$(call views_engine_abstract,$*)

# BOTH LEVELS
# $(1) level, $(2) its build folder, $(3) its views folder, $(4) its database stamp, $(5) views it reads
define views_level
# The signed-off GDS, copied; the check below reads its top cell
$(3)/$(1).gds : $(4)
	@$$(call views_require,$(2)/final.gds)
	cp $(2)/final.gds $$@

# One SPEF: the kit has a single extraction rule set, so the same parasitics serve every corner
$(3)/$(1).spef : $(4)
	@$$(call views_require,$(2)/final.spef)
	cp $(2)/final.spef $$@

$(3)/$(1).v : $(4) $(call views_sha,scripts/views_netlist.tcl)
	VIEW_ODB=$(2)/final.odb VIEW_OUT=$$@ $$(OPENROAD) scripts/views_netlist.tcl 2>&1 | tee $$(VIEWS_LOGS)/$(1)_netlist.log

# The committed SDC of each mode as read on the routed level, with the budgets' reference resolved
$(3)/$(1)_func.sdc $(3)/$(1)_shift.sdc : $(3)/$(1)_%.sdc : $(4) $(call views_sha,scripts/views_sdc.tcl) \
    $(call views_sha,flow/$(1)/libraries.tcl) $(call views_sha,$(PART_FLOW)/libraries.tcl) \
    $(call views_sha,constraints/$(1)_%.sdc) $(call views_sha,/opt/signoff/sdc.tcl) $(5)
	$$(VIEWS_ENV) VIEW_LEVEL=$(1) VIEW_ODB=$(2)/final.odb VIEW_SPEF=$(2)/final.spef VIEW_SDC=constraints/$(1)_$$*.sdc \
	  PART_VIEWS=$(VIEWS_PART) VIEW_OUT=$$@ $$(OPENROAD) scripts/views_sdc.tcl 2>&1 | tee $$(VIEWS_LOGS)/$(1)_$$*_sdc.log

$(3)/$(1)_pins.txt : $(4) $(call views_sha,scripts/pin_order.tcl)
	PIN_ODB=$(2)/final.odb PIN_ORDER=$$@ $$(OPENROAD) scripts/pin_order.tcl 2>&1 | tee $$(VIEWS_LOGS)/$(1)_pins.log

$(3)/$(1)_pin_groups.txt : $(3)/$(1)_pins.txt scripts/pin_groups.py
	python3 scripts/pin_groups.py $$< > $$@
endef
$(eval $(call views_level,bfs_part,$(PART_BUILD),$(VIEWS_PART),$(VIEWS_PART_DB)))
$(eval $(call views_level,bfs_engine,$(ENGINE_BUILD),$(VIEWS_ENGINE),$(VIEWS_ENGINE_DB),\
  $(VIEWS_PART)/bfs_part_slow.lib))

# CHECK
# Each view is read back: outlines, pins against the pin order, the Liberty corners in order, the
# modes, the netlists' instances and the GDS top cells with their copies. Any miss fails the target. It
# runs on every call.
$(VIEWS_BUILD)/views_check.txt : $(VIEWS_PART_FILES) $(VIEWS_ENGINE_FILES) FORCE
	python3 scripts/views_check.py --views $(VIEWS_BUILD) --part-build $(PART_BUILD) --out $@

# CLOCK LATENCY
# The clock-tree paths of every view against the routed trees, timed at gate level with the extracted
# parasitics under the views' own settings: the SDC's input slew for a timing view and each input slew
# of the partition's tables, no source latency and no derate. The top links both levels flat. One
# session a corner.
VIEWS_LATENCY := $(VIEWS_BUILD)/latency
VIEWS_LATENCY_CORNERS := SS TT FF
VIEWS_STA = sta -threads $(THREADS) -no_init -exit
VIEWS_LATENCY_REFERENCES = $(foreach level,bfs_part bfs_engine,\
                             $(foreach corner,$(VIEWS_LATENCY_CORNERS),$(VIEWS_LATENCY)/$(level)_$(corner).txt))

views-latency: $(VIEWS_BUILD)/latency_check.txt

# Netlists written from the routed databases, whose names match the SPEF
$(VIEWS_LATENCY)/bfs_part.v : $(VIEWS_PART_DB) $(call views_sha,scripts/write_netlist.tcl)
	@mkdir -p $(@D)
	CHECK_ODB=$(PART_BUILD)/final.odb CHECK_NETLIST=$@ $(OPENROAD) scripts/write_netlist.tcl \
	  2>&1 | tee $(VIEWS_LOGS)/bfs_part_latency_netlist.log

$(VIEWS_LATENCY)/bfs_engine.v : $(VIEWS_ENGINE_DB) $(call views_sha,scripts/write_netlist.tcl)
	@mkdir -p $(@D)
	CHECK_ODB=$(ENGINE_BUILD)/final.odb CHECK_NETLIST=$@ $(OPENROAD) scripts/write_netlist.tcl \
	  2>&1 | tee $(VIEWS_LOGS)/bfs_engine_latency_netlist.log

VIEWS_LATENCY_SCRIPTS = $(call views_sha,scripts/clock_tree_reference.tcl) $(call views_sha,scripts/flat_design.tcl)

# The partition's reference is also taken at each input slew of its view's tables, which the view's
# script lists
$(VIEWS_LATENCY)/bfs_part_%.txt : $(VIEWS_LATENCY)/bfs_part.v $(VIEWS_PART_DB) $(VIEWS_LATENCY_SCRIPTS) \
    $(call views_sha,scripts/clock_tree_paths.tcl) $(call views_sha,constraints/bfs_part_func.sdc) \
    $(call views_sha,/opt/signoff/sdc.tcl)
	$(VIEWS_ENV) LEVEL=bfs_part CORNER=$* PART_NETLIST=$< PART_SPEF=$(PART_BUILD)/final.spef REFERENCE=$@ \
	  $(VIEWS_STA) scripts/clock_tree_reference.tcl > $(VIEWS_LOGS)/bfs_part_$*_latency.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(VIEWS_LOGS)/bfs_part_$*_latency.log; exit 1; }
	@grep -E '^bfs_part ' $(VIEWS_LOGS)/bfs_part_$*_latency.log

$(VIEWS_LATENCY)/bfs_engine_%.txt : $(VIEWS_LATENCY)/bfs_part.v $(VIEWS_LATENCY)/bfs_engine.v $(VIEWS_PART_DB) \
    $(VIEWS_ENGINE_DB) $(VIEWS_LATENCY_SCRIPTS) $(call views_sha,constraints/bfs_engine_func.sdc) \
    $(call views_sha,/opt/signoff/sdc.tcl)
	$(VIEWS_ENV) LEVEL=bfs_engine CORNER=$* PART_NETLIST=$(VIEWS_LATENCY)/bfs_part.v \
	  ENGINE_NETLIST=$(VIEWS_LATENCY)/bfs_engine.v PART_SPEF=$(PART_BUILD)/final.spef \
	  ENGINE_SPEF=$(ENGINE_BUILD)/final.spef REFERENCE=$@ \
	  $(VIEWS_STA) scripts/clock_tree_reference.tcl > $(VIEWS_LOGS)/bfs_engine_$*_latency.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(VIEWS_LOGS)/bfs_engine_$*_latency.log; exit 1; }
	@grep -E '^(bfs_engine |SS:|TT:|FF:)' $(VIEWS_LOGS)/bfs_engine_$*_latency.log

# It runs on every call and fails on a difference over 1 ps
$(VIEWS_BUILD)/latency_check.txt : $(VIEWS_LATENCY_REFERENCES) $(VIEWS_PART_FILES) $(VIEWS_ENGINE_FILES) FORCE
	python3 scripts/clock_tree_check.py --views $(VIEWS_BUILD) --references $(VIEWS_LATENCY) --out $@
