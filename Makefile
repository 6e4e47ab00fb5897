SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS   ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
OPENROAD = openroad -threads $(THREADS) -no_init -exit

# The top's detailed route keeps what it frees under glibc's allocator (17 GB resident after its first
# pass, r16). On jemalloc (Debian package libjemalloc2) it gives the same result and holds 2.8 GB between
# passes, though its stubborn-tiles pass grows as before, to 47.7 GB of the machine's 48.3 GB at 8
# threads (r16, r17). The top's hold stage stays on glibc, since its router crashed under jemalloc.
JEMALLOC := /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTE_ALLOCATOR = LD_PRELOAD=$(JEMALLOC)
$(JEMALLOC):
	@echo "missing $@, from the Debian package libjemalloc2"; exit 1

# BFS_PART
PART_BUILD ?= build/bfs_part
PART_RTL   ?= $(addprefix rtl/,$(addsuffix .sv,bfs_part bfs_bank bfs_lane bfs_scanner bfs_update \
                bfs_first_set bfs_bit_select bfs_gated_reg bfs_skid bfs_sram bfs_clock_gate))
PART_FLOW  := flow/bfs_part
PART_SDC   := constraints/bfs_part_func.sdc
PART_ORFS  := $(PART_BUILD)/orfs/results/asap7/bfs_part/base
PART_LOGS  := $(PART_BUILD)/logs
PART_ENV    = PART_BUILD=$(PART_BUILD) PLATFORM_DIR=$(PLATFORM_DIR)

# Stage whose database gives the abstract views
PART_ABSTRACT ?= 5_place

# DFFHQx4 has no scan twin, so flops must map to DFFHQN for the scan stage to swap them.
# The platform assigns the list outright, so it is given on the command line.
PART_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

.PHONY: synth-part floorplan-part pdn-part scan-part place-part abstract-part check-part check-part-fails

synth-part:     $(PART_BUILD)/1_synth.v
floorplan-part: $(PART_BUILD)/2_floorplan.odb
pdn-part:       $(PART_BUILD)/3_pdn.odb
scan-part:      $(PART_BUILD)/4_scan.odb
place-part:     $(PART_BUILD)/5_place.odb
abstract-part:  $(PART_BUILD)/bfs_part.lef $(PART_BUILD)/bfs_part_slow.lib $(PART_BUILD)/bfs_part_fast.lib \
                $(PART_BUILD)/bfs_part_typical.lib

$(PART_LOGS):
	mkdir -p $@

# The flow's synthesis runs with -j1. Its rule for the netlist and the netlist's SDC is not grouped, so
# under a parallel make it ran synthesis twice at once in one folder, and one run once read the other's
# half-written memory report (JSONDecodeError in mem_dump.py).
$(PART_BUILD)/1_synth.v : $(PART_BUILD)/stamps/1_synth_v.sha | $(PART_LOGS)
	rm -rf $(PART_BUILD)/orfs
	$(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(PART_FLOW)/config.mk) \
	  WORK_HOME=$(abspath $(PART_BUILD))/orfs VERILOG_FILES="$(abspath $(PART_RTL))" \
	  DONT_USE_CELLS="$(PART_DONT_USE)" NUM_CORES=$(THREADS) synth 2>&1 | tee $(PART_LOGS)/1_synth.log
	cp $(PART_ORFS)/1_2_yosys.v $@

$(PART_BUILD)/2_floorplan.odb : $(PART_BUILD)/1_synth.v $(PART_BUILD)/stamps/2_floorplan_odb.sha
	$(PART_ENV) $(OPENROAD) $(PART_FLOW)/floorplan.tcl 2>&1 | tee $(PART_LOGS)/2_floorplan.log

$(PART_BUILD)/3_pdn.odb : $(PART_BUILD)/2_floorplan.odb $(PART_BUILD)/stamps/3_pdn_odb.sha
	$(PART_ENV) $(OPENROAD) $(PART_FLOW)/pdn.tcl 2>&1 | tee $(PART_LOGS)/3_pdn.log

$(PART_BUILD)/4_scan.odb : $(PART_BUILD)/3_pdn.odb $(PART_BUILD)/stamps/4_scan_odb.sha
	$(PART_ENV) $(OPENROAD) $(PART_FLOW)/scan.tcl 2>&1 | tee $(PART_LOGS)/4_scan.log

$(PART_BUILD)/5_place.odb : $(PART_BUILD)/4_scan.odb $(PART_BUILD)/stamps/5_place_odb.sha
	$(PART_ENV) $(OPENROAD) $(PART_FLOW)/place.tcl 2>&1 | tee $(PART_LOGS)/5_place.log

# ABSTRACT
# One session a corner, since a second corner in the session gives every view the slow clock-to-output.
$(PART_BUILD)/bfs_part.lef $(PART_BUILD)/bfs_part_slow.lib &: $(PART_BUILD)/$(PART_ABSTRACT).odb $(PART_BUILD)/stamps/bfs_part_lef.sha
	$(PART_ENV) ABSTRACT_STAGE=$(PART_ABSTRACT) CORNER=slow $(OPENROAD) $(PART_FLOW)/abstract.tcl 2>&1 | tee $(PART_LOGS)/abstract_slow.log

$(PART_BUILD)/bfs_part_fast.lib : $(PART_BUILD)/$(PART_ABSTRACT).odb $(PART_BUILD)/stamps/bfs_part_fast_lib.sha
	$(PART_ENV) ABSTRACT_STAGE=$(PART_ABSTRACT) CORNER=fast $(OPENROAD) $(PART_FLOW)/abstract.tcl 2>&1 | tee $(PART_LOGS)/abstract_fast.log

$(PART_BUILD)/bfs_part_typical.lib : $(PART_BUILD)/$(PART_ABSTRACT).odb $(PART_BUILD)/stamps/bfs_part_typical_lib.sha
	$(PART_ENV) ABSTRACT_STAGE=$(PART_ABSTRACT) CORNER=typical $(OPENROAD) $(PART_FLOW)/abstract.tcl 2>&1 | tee $(PART_LOGS)/abstract_typical.log

# PICTURE
$(PART_BUILD)/bfs_part_place.png: $(PART_BUILD)/5_place.odb $(PART_BUILD)/stamps/bfs_part_place_png.sha
	$(PART_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) $(PART_FLOW)/image.tcl 2>&1 | tee $(PART_LOGS)/5_image.log

# The routed partition, drawn in the same way
$(PART_BUILD)/bfs_part_final.png: $(PART_BUILD)/final.odb $(PART_BUILD)/stamps/bfs_part_place_png.sha
	$(PART_ENV) IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) $(PART_FLOW)/image.tcl 2>&1 | tee $(PART_LOGS)/9_image.log

.PHONY: image-part image-part-final
image-part: $(PART_BUILD)/bfs_part_place.png
image-part-final: $(PART_BUILD)/bfs_part_final.png

# CHECKS
check-part: $(PART_BUILD)/5_place.odb
	$(PART_ENV) $(OPENROAD) $(PART_FLOW)/check_floorplan.tcl

# A copy of the placed database with bank 0's frontier macro turned to R0 must fail the check
check-part-fails: $(PART_BUILD)/5_place.odb
	$(PART_ENV) $(OPENROAD) $(PART_FLOW)/break_floorplan.tcl
	if $(PART_ENV) CHECK_ODB=$(PART_BUILD)/bad/5_place.odb $(OPENROAD) $(PART_FLOW)/check_floorplan.tcl; then \
	  echo "check-part passed a rotated macro"; exit 1; \
	else echo "check-part rejects the rotated macro"; fi

# BFS_ENGINE
# The top takes the partition as its abstract. PART_VIEWS may name another folder that holds
# bfs_part.lef and bfs_part_slow.lib while the partition is rebuilt.
ENGINE_BUILD ?= build/bfs_engine
ENGINE_RTL   ?= $(filter-out rtl/bfs_part.sv,$(sort $(wildcard rtl/*.sv)))
ENGINE_FLOW  := flow/bfs_engine
ENGINE_SDC   ?= constraints/bfs_engine_func.sdc
ENGINE_ORFS  := $(ENGINE_BUILD)/orfs/results/asap7/bfs_engine/base
ENGINE_LOGS  := $(ENGINE_BUILD)/logs
PART_VIEWS   ?= $(PART_BUILD)
ENGINE_ENV    = ENGINE_BUILD=$(ENGINE_BUILD) ENGINE_SDC=$(ENGINE_SDC) PART_VIEWS=$(PART_VIEWS) \
                PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: synth-engine floorplan-engine pdn-engine scan-engine place-engine report-engine \
        image-engine image-engine-final congestion-engine

synth-engine:     $(ENGINE_BUILD)/1_synth.v
floorplan-engine: $(ENGINE_BUILD)/2_floorplan.odb
pdn-engine:       $(ENGINE_BUILD)/3_pdn.odb
scan-engine:      $(ENGINE_BUILD)/4_scan.odb
place-engine:     $(ENGINE_BUILD)/5_place.odb
image-engine:     $(ENGINE_BUILD)/bfs_engine_place.png
image-engine-final: $(ENGINE_BUILD)/bfs_engine_final.png

$(ENGINE_LOGS):
	mkdir -p $@

$(ENGINE_BUILD)/1_synth.v : $(PART_VIEWS)/bfs_part.lef $(PART_VIEWS)/bfs_part_slow.lib $(ENGINE_BUILD)/stamps/1_synth_v.sha | $(ENGINE_LOGS)
	rm -rf $(ENGINE_BUILD)/orfs
	$(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(ENGINE_FLOW)/config.mk) \
	  WORK_HOME=$(abspath $(ENGINE_BUILD))/orfs VERILOG_FILES="$(abspath $(ENGINE_RTL))" \
	  SDC_FILE=$(abspath $(ENGINE_SDC)) PART_VIEWS=$(abspath $(PART_VIEWS)) \
	  DONT_USE_CELLS="$(PART_DONT_USE)" NUM_CORES=$(THREADS) synth 2>&1 | tee $(ENGINE_LOGS)/1_synth.log
	cp $(ENGINE_ORFS)/1_2_yosys.v $@

$(ENGINE_BUILD)/2_floorplan.odb : $(ENGINE_BUILD)/1_synth.v $(ENGINE_BUILD)/stamps/2_floorplan_odb.sha
	$(ENGINE_ENV) $(OPENROAD) $(ENGINE_FLOW)/floorplan.tcl 2>&1 | tee $(ENGINE_LOGS)/2_floorplan.log

$(ENGINE_BUILD)/3_pdn.odb : $(ENGINE_BUILD)/2_floorplan.odb $(ENGINE_BUILD)/stamps/3_pdn_odb.sha
	$(ENGINE_ENV) $(OPENROAD) $(ENGINE_FLOW)/pdn.tcl 2>&1 | tee $(ENGINE_LOGS)/3_pdn.log

# The partition's flop swap serves the top unchanged. It works in the folder that PART_BUILD names.
$(ENGINE_BUILD)/4_scan.odb : $(ENGINE_BUILD)/3_pdn.odb $(ENGINE_BUILD)/stamps/4_scan_odb.sha
	$(ENGINE_ENV) PART_BUILD=$(ENGINE_BUILD) $(OPENROAD) $(PART_FLOW)/scan.tcl 2>&1 | tee $(ENGINE_LOGS)/4_scan.log

$(ENGINE_BUILD)/5_place.odb : $(ENGINE_BUILD)/4_scan.odb $(ENGINE_BUILD)/stamps/5_place_odb.sha
	$(ENGINE_ENV) $(OPENROAD) $(ENGINE_FLOW)/place.tcl 2>&1 | tee $(ENGINE_LOGS)/5_place.log

report-engine: $(ENGINE_BUILD)/5_place.odb
	$(ENGINE_ENV) $(OPENROAD) $(ENGINE_FLOW)/report.tcl 2>&1 | tee $(ENGINE_LOGS)/5_report.log

$(ENGINE_BUILD)/bfs_engine_place.png : $(ENGINE_BUILD)/5_place.odb $(ENGINE_BUILD)/stamps/bfs_engine_place_png.sha
	$(ENGINE_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) $(ENGINE_FLOW)/image.tcl 2>&1 | tee $(ENGINE_LOGS)/5_image.log

# The routed and filled top, drawn in the same way
$(ENGINE_BUILD)/bfs_engine_final.png : $(ENGINE_BUILD)/final.odb $(ENGINE_BUILD)/stamps/bfs_engine_place_png.sha
	$(ENGINE_ENV) IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) $(ENGINE_FLOW)/image.tcl 2>&1 | tee $(ENGINE_LOGS)/9_image.log

congestion-engine: $(ENGINE_BUILD)/5_place.odb
	$(ENGINE_ENV) $(OPENROAD) $(ENGINE_FLOW)/congestion.tcl 2>&1 | tee $(ENGINE_LOGS)/5_congestion.log

# CONTENT STAMPS
# A checkout lays every file anew, so a stage depends on a hash of its committed inputs and not on
# their dates. A stamp is rewritten only when that hash changes.
.PHONY: FORCE
FORCE:

$(PART_BUILD)/stamps/1_synth_v.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(PART_RTL) $(PART_FLOW)/config.mk $(PART_SDC) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PART_BUILD)/stamps/2_floorplan_odb.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(PART_FLOW)/floorplan.tcl $(PART_FLOW)/libraries.tcl $(PART_SDC) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PART_BUILD)/stamps/3_pdn_odb.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(PART_FLOW)/pdn.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PART_BUILD)/stamps/4_scan_odb.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(PART_FLOW)/scan.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PART_BUILD)/stamps/5_place_odb.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(PART_FLOW)/place.tcl $(PART_FLOW)/stitch.tcl $(PART_FLOW)/libraries.tcl scripts/spare_cells.tcl $(PART_SDC) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PART_BUILD)/stamps/bfs_part_lef.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(PART_FLOW)/abstract.tcl scripts/clock_tree_paths.tcl $(PART_SDC) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PART_BUILD)/stamps/bfs_part_fast_lib.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(PART_FLOW)/abstract.tcl scripts/clock_tree_paths.tcl $(PART_SDC) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PART_BUILD)/stamps/bfs_part_typical_lib.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(PART_FLOW)/abstract.tcl scripts/clock_tree_paths.tcl $(PART_SDC) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ENGINE_BUILD)/stamps/1_synth_v.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ENGINE_RTL) $(ENGINE_FLOW)/config.mk $(ENGINE_SDC) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ENGINE_BUILD)/stamps/2_floorplan_odb.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ENGINE_FLOW)/floorplan.tcl $(ENGINE_FLOW)/libraries.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ENGINE_BUILD)/stamps/3_pdn_odb.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ENGINE_FLOW)/pdn.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ENGINE_BUILD)/stamps/4_scan_odb.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(PART_FLOW)/scan.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ENGINE_BUILD)/stamps/5_place_odb.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ENGINE_FLOW)/place.tcl $(ENGINE_FLOW)/stitch.tcl $(ENGINE_FLOW)/libraries.tcl scripts/spare_cells.tcl $(ENGINE_SDC) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ENGINE_BUILD)/stamps/bfs_engine_place_png.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ENGINE_FLOW)/image.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PART_BUILD)/stamps/bfs_part_place_png.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(PART_FLOW)/image.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# CI
# Landing checks: the lock, the design, its bench, coverage and mutants at both levels, the partition placed with
# its floorplan check and its seen-to-fail copy, and the early sign-off of each level on what CI builds.
# The three groups are independent and run side by side.
CI_OUT := build/ci
.PHONY: ci ci-engine ci-part ci-flow

ci:
	signoff lock
	$(MAKE) -j3 --output-sync=target ci-engine ci-part ci-flow

ci-engine:
	signoff run signoff/bfs_engine.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/bfs_engine

ci-part:
	signoff run signoff/bfs_part.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/bfs_part

# CI has no routed partition, so the top reads the placed partition's views.
ci-flow:
	$(MAKE) place-part PART_ABSTRACT=5_place
	$(MAKE) abstract-part PART_ABSTRACT=5_place
	$(MAKE) synth-engine PART_ABSTRACT=5_place
	$(MAKE) check-part check-part-fails PART_ABSTRACT=5_place
	signoff run signoff/bfs_part.toml --early $(PART_BUILD)/5_place.odb --out $(CI_OUT)/bfs_part.early
	signoff run signoff/bfs_engine.toml --early $(ENGINE_BUILD)/1_synth.v --out $(CI_OUT)/bfs_engine.early

# SIGN-OFF
# Rebuilds every level to GDS from the committed files, draws both routed layouts, then runs the
# sign-off command at both levels, the project's own checks and the hand-off views. It takes hours and
# runs outside CI. Every part runs, and the target fails at the end if any part failed. The runs renew
# runs/signoff.csv, which is committed with their record. The thread counts are pinned to those of the
# runs that closed each level (r11 partition, r13 top), so that a rebuild repeats their stages.
SIGNOFF_PART_THREADS   ?= 8
SIGNOFF_ENGINE_THREADS ?= 10
.PHONY: signoff
signoff:
	$(MAKE) gds-part abstract-part image-part-final THREADS=$(SIGNOFF_PART_THREADS)
	$(MAKE) gds-engine image-engine-final THREADS=$(SIGNOFF_ENGINE_THREADS)
	status=0; \
	signoff run signoff/bfs_part.toml --record || status=1; \
	signoff run signoff/bfs_engine.toml --record || status=1; \
	$(MAKE) checks THREADS=$(SIGNOFF_ENGINE_THREADS) || status=1; \
	$(MAKE) views THREADS=$(SIGNOFF_ENGINE_THREADS) || status=1; \
	exit $$status

# BACK END AND OWN CHECKS
include flow/bfs_part/backend.mk
include flow/bfs_engine/backend.mk
include scripts/checks.mk
include scripts/views.mk
include scripts/eco.mk

# The spare inventory and the base-layer fingerprints are handed over with the views
views: eco
