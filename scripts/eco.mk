# ECO SPARES AND BASE LAYERS
# The spare inventory and the base-layer fingerprint of each routed level, next to its hand-off views.
# As there, the database is not a prerequisite, and a stamp of its size and date stands for it.
VIEWS_BUILD ?= build/views
ECO_LOGS     = $(VIEWS_BUILD)/logs
ECO_LEVELS  := bfs_part bfs_engine

eco_database = $(VIEWS_BUILD)/stamps/eco_$(1)_final_odb.txt
eco_sha      = $(VIEWS_BUILD)/stamps/eco_$(subst /,+,$(1)).sha

.PHONY: eco eco-spares eco-base
eco: eco-spares eco-base
eco-spares: $(foreach level,$(ECO_LEVELS),$(VIEWS_BUILD)/$(level)/$(level)_spares.txt)
eco-base: $(foreach level,$(ECO_LEVELS),$(VIEWS_BUILD)/$(level)/$(level)_base.sha256)

# STAMPS
define eco_sha_rule
$(call eco_sha,$(1)): FORCE
	@mkdir -p $$(@D)
	@sha256sum $(1) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(foreach script,scripts/spare_inventory.tcl scripts/base_fingerprint.tcl,$(eval $(call eco_sha_rule,$(script))))

# $(1) level, $(2) its build folder
define eco_level
$(call eco_database,$(1)): FORCE
	@mkdir -p $$(@D)
	@if [ ! -f $(2)/final.odb ]; then echo "FAIL make eco: missing $(2)/final.odb"; exit 1; fi
	@stat -L -c '%n %s %Y' $(2)/final.odb > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# A failed inventory leaves no table, and its FAIL lines stay in the log
$(VIEWS_BUILD)/$(1)/$(1)_spares.txt : $(call eco_database,$(1)) $(call eco_sha,scripts/spare_inventory.tcl)
	@mkdir -p $$(@D) $(ECO_LOGS)
	INVENTORY_ODB=$(2)/final.odb INVENTORY_OUT=$$@ $$(OPENROAD) scripts/spare_inventory.tcl 2>&1 \
	  | tee $(ECO_LOGS)/$(1)_spares.log

$(VIEWS_BUILD)/$(1)/$(1)_base.sha256 $(VIEWS_BUILD)/$(1)/$(1)_base.txt &: $(call eco_database,$(1)) \
    $(call eco_sha,scripts/base_fingerprint.tcl)
	@mkdir -p $$(@D) $(ECO_LOGS)
	BASE_ODB=$(2)/final.odb BASE_HASH=$(VIEWS_BUILD)/$(1)/$(1)_base.sha256 \
	  BASE_LIST=$(VIEWS_BUILD)/$(1)/$(1)_base.txt $$(OPENROAD) scripts/base_fingerprint.tcl 2>&1 \
	  | tee $(ECO_LOGS)/$(1)_base.log
endef
$(eval $(call eco_level,bfs_part,$(PART_BUILD)))
$(eval $(call eco_level,bfs_engine,$(ENGINE_BUILD)))
