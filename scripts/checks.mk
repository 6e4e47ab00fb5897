# OWN CHECKS
# Targets of the specification that the sign-off command does not measure. Each check reads what the
# flow has built and fails when an input is missing.
CHECKS_BUILD ?= build/checks
STA          ?= sta -threads $(THREADS) -no_init -exit

# Routed and extracted levels
PART_FINAL   ?= $(PART_BUILD)/final.odb
ENGINE_FINAL ?= $(ENGINE_BUILD)/final.odb
PART_SPEF    ?= $(PART_BUILD)/final.spef
ENGINE_SPEF  ?= $(ENGINE_BUILD)/final.spef

# The final database, or else the latest stage of the flow
latest_odb = $(or $(wildcard $(1)/final.odb),$(lastword $(sort $(wildcard $(1)/[0-9]_*.odb))),$(1)/final.odb)
PART_LATEST   ?= $(call latest_odb,$(PART_BUILD))
ENGINE_LATEST ?= $(call latest_odb,$(ENGINE_BUILD))

INSERTION_CORNERS ?= SS TT FF
FLAT_MODES        ?= func shift
FLAT_CORNERS      ?= SS FF
RESET_X_RTL       ?= $(sort $(wildcard rtl/*.sv))

CHECKS := check-scan check-insertion check-flat-timing check-floorplan-targets check-reset-x check-netlist-latency
.PHONY: checks checks-fail $(CHECKS)

# Fails naming the first file of $(1) that is missing
define require
for file in $(1); do \
  if [ ! -f $$file ]; then echo "FAIL missing $$file, $(2)"; exit 1; fi; \
done
endef

# A run passes on a zero exit with a PASS line and no FAIL line in its log
define verdict
if [ $$result -ne 0 ] || ! grep -q '^PASS' $$log || grep -q '^FAIL' $$log; then \
  status=1; \
  grep -q '^FAIL' $$log || echo "FAIL no verdict in $$log"; \
fi
endef

checks:
	@failed=""; \
	for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL$$failed"; exit 1; fi; \
	echo "PASS $(CHECKS)"

# SCAN SHIFT
# Partition copies take chains 4p to 4p+3 in the order SW, NW, SE, NE. The spine's clk chains
# follow, and its fclk chain comes last.
check-scan:
	@$(call require,$(PART_LATEST) $(ENGINE_LATEST),the scan check needs the placed partition and top)
	mkdir -p $(CHECKS_BUILD)/scan
	CHECK_ODB=$(PART_LATEST) CHECK_NETLIST=$(CHECKS_BUILD)/scan/bfs_part.v $(OPENROAD) scripts/write_netlist.tcl \
	  > $(CHECKS_BUILD)/scan/bfs_part_netlist.log 2>&1 || { tail -3 $(CHECKS_BUILD)/scan/bfs_part_netlist.log; exit 1; }
	CHECK_ODB=$(ENGINE_LATEST) CHECK_NETLIST=$(CHECKS_BUILD)/scan/bfs_engine.v $(OPENROAD) scripts/write_netlist.tcl \
	  > $(CHECKS_BUILD)/scan/bfs_engine_netlist.log 2>&1 || { tail -3 $(CHECKS_BUILD)/scan/bfs_engine_netlist.log; exit 1; }
	@status=0; \
	echo "bfs_part from $(PART_LATEST)"; \
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/scan_shift.py --top bfs_part --chains 4 \
	  --netlist $(CHECKS_BUILD)/scan/bfs_part.v --work $(CHECKS_BUILD)/scan/bfs_part || status=1; \
	echo "bfs_engine from $(ENGINE_LATEST) and $(PART_LATEST)"; \
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/scan_shift.py --top bfs_engine --chains 21 \
	  --netlist $(CHECKS_BUILD)/scan/bfs_engine.v --netlist $(CHECKS_BUILD)/scan/bfs_part.v \
	  --domains 20:fclk --copies u_part_sw,u_part_nw,u_part_se,u_part_ne --work $(CHECKS_BUILD)/scan/bfs_engine || status=1; \
	exit $$status

# INSERTION DELAY AND SKEW
# Netlists are written from the routed databases, so that their names match the extracted SPEF
FLAT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PART_NETLIST=$(CHECKS_BUILD)/final/bfs_part.v \
           ENGINE_NETLIST=$(CHECKS_BUILD)/final/bfs_engine.v PART_SPEF=$(PART_SPEF) ENGINE_SPEF=$(ENGINE_SPEF)

define final_netlists
$(call require,$(PART_FINAL) $(ENGINE_FINAL) $(PART_SPEF) $(ENGINE_SPEF),the check needs both levels routed and extracted)
mkdir -p $(CHECKS_BUILD)/final
CHECK_ODB=$(PART_FINAL) CHECK_NETLIST=$(CHECKS_BUILD)/final/bfs_part.v $(OPENROAD) scripts/write_netlist.tcl \
  > $(CHECKS_BUILD)/final/bfs_part_netlist.log 2>&1 || { tail -3 $(CHECKS_BUILD)/final/bfs_part_netlist.log; exit 1; }
CHECK_ODB=$(ENGINE_FINAL) CHECK_NETLIST=$(CHECKS_BUILD)/final/bfs_engine.v $(OPENROAD) scripts/write_netlist.tcl \
  > $(CHECKS_BUILD)/final/bfs_engine_netlist.log 2>&1 || { tail -3 $(CHECKS_BUILD)/final/bfs_engine_netlist.log; exit 1; }
endef

check-insertion:
	@$(final_netlists)
	@status=0; \
	for corner in $(INSERTION_CORNERS); do \
	  log=$(CHECKS_BUILD)/final/insertion_$$corner.log; \
	  $(FLAT_ENV) CORNER=$$corner $(STA) scripts/clock_insertion.tcl > $$log 2>&1; \
	  result=$$?; \
	  grep -E '^(PASS|FAIL|  |level|spine|u_part|insertion|skew|SS|TT|FF)' $$log; \
	  $(verdict); \
	done; \
	exit $$status

# FLAT TIMING
# Setup and hold in every mode at the slow and the fast corner, across both levels
check-flat-timing:
	@$(final_netlists)
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(CHECKS_BUILD)/final/timing_$${mode}_$$corner.log; \
	    $(FLAT_ENV) MODE=$$mode CORNER=$$corner REPORT=$(CHECKS_BUILD)/final/timing_$${mode}_$$corner.rpt \
	      $(STA) scripts/flat_timing.tcl > $$log 2>&1; \
	    result=$$?; \
	    grep -E '^(PASS|FAIL|SS|FF|paths)' $$log; \
	    $(verdict); \
	  done; \
	done; \
	exit $$status

# PORT BUDGETS
# Time outside the partition on the worst setup path through each group of its ports, at SS across
# both levels. The partition's budgets were revised once from this table.
.PHONY: report-budgets
report-budgets:
	@$(final_netlists)
	$(FLAT_ENV) CORNER=SS $(STA) scripts/port_budgets.tcl > $(CHECKS_BUILD)/final/budgets.log 2>&1; \
	result=$$?; grep -E '^(PASS|FAIL|group|[a-z][a-z]_ )' $(CHECKS_BUILD)/final/budgets.log; exit $$result

# FLOORPLAN TARGETS
check-floorplan-targets:
	@$(call require,$(PART_LATEST) $(ENGINE_LATEST),the check needs a database of each level)
	PART_ODB=$(PART_LATEST) ENGINE_ODB=$(ENGINE_LATEST) $(OPENROAD) scripts/floorplan_targets.tcl

# RESET TO KNOWN OUTPUTS
# Four-state simulation of the RTL, with the SRAM and the clock gate modelled in tests/reset
RESET_X_DIR ?= $(CHECKS_BUILD)/reset_x
check-reset-x:
	@mkdir -p $(RESET_X_DIR)
	@if ! iverilog -g2012 -s bfs_reset_x_tb -o $(RESET_X_DIR)/bench.vvp tests/reset/*.sv $(RESET_X_RTL) \
	    > $(RESET_X_DIR)/compile.log 2>&1; then \
	  grep -v '^.*sorry: constant selects' $(RESET_X_DIR)/compile.log | grep -i error | head -5; \
	  echo "FAIL iverilog could not compile the RTL ($(RESET_X_DIR)/compile.log)"; exit 1; \
	fi
	@status=0; \
	log=$(RESET_X_DIR)/sim.log; \
	vvp -n $(RESET_X_DIR)/bench.vvp > $$log 2>&1; \
	result=$$?; \
	grep -E '^(PASS|FAIL)' $$log; \
	$(verdict); \
	exit $$status

# LOOKUP LATENCY ON BOTH NETLISTS
# The bench's latency test on the final netlists of both levels, linked together, in zero-delay simulation
LATENCY_LIMIT ?= 8
LATENCY_DIR   ?= $(CHECKS_BUILD)/final/latency
LATENCY_RUN    = PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/netlist_latency.py --limit $(LATENCY_LIMIT) \
                 --threads $(THREADS)

check-netlist-latency:
	@$(final_netlists)
	@$(LATENCY_RUN) --engine-netlist $(CHECKS_BUILD)/final/bfs_engine.v --part-netlist $(CHECKS_BUILD)/final/bfs_part.v \
	  --work $(LATENCY_DIR)

# FAILING INPUTS
# Each check is run on a copy of the design broken in one way, and must reject it. The target fails
# only when a check passes such a copy.
BAD_DIR         ?= $(CHECKS_BUILD)/bad
BAD_PART_PLACED ?= $(PART_BUILD)/5_place.odb
BAD_ENGINE_PLACED ?= $(ENGINE_BUILD)/5_place.odb

checks-fail:
	@$(call require,$(PART_LATEST) $(ENGINE_LATEST) $(BAD_PART_PLACED) $(BAD_ENGINE_PLACED),the bad inputs are copies of the flow's databases)
	mkdir -p $(BAD_DIR)
	BAD_DIR=$(BAD_DIR) PART_ODB=$(PART_LATEST) ENGINE_ODB=$(ENGINE_LATEST) $(OPENROAD) scripts/bad_inputs.tcl \
	  > $(BAD_DIR)/bad_inputs.log 2>&1
	for bad in scan_cut scan_enable; do \
	  CHECK_ODB=$(BAD_DIR)/bfs_part_$$bad.odb CHECK_NETLIST=$(BAD_DIR)/bfs_part_$$bad.v $(OPENROAD) \
	    scripts/write_netlist.tcl > $(BAD_DIR)/bfs_part_$$bad.log 2>&1 || exit 1; \
	done

	@# The placed levels have no clock tree, and their parasitics are estimated from placement
	CHECK_ODB=$(BAD_PART_PLACED) CHECK_SPEF=$(BAD_DIR)/bfs_part.spef \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) scripts/estimate_spef.tcl > $(BAD_DIR)/bfs_part_spef.log 2>&1
	CHECK_ODB=$(BAD_ENGINE_PLACED) CHECK_SPEF=$(BAD_DIR)/bfs_engine.spef \
	  BLOCK_LIBS="$(wildcard $(PART_BUILD)/bfs_part_typical.lib)" PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) \
	  scripts/estimate_spef.tcl > $(BAD_DIR)/bfs_engine_spef.log 2>&1

	@# An RTL copy whose writeback valid register has lost its reset
	rm -rf $(BAD_DIR)/rtl
	cp -r rtl $(BAD_DIR)/rtl
	sed -i "/^ *wb_valid *<= 1'b0;/d" $(BAD_DIR)/rtl/bfs_writeback.sv
	! cmp -s rtl/bfs_writeback.sv $(BAD_DIR)/rtl/bfs_writeback.sv

	@# A partition netlist whose lane 0 lookup valid output is left open
	@$(call require,$(PART_FINAL) $(ENGINE_FINAL),the latency check's bad input is a copy of the final netlists)
	CHECK_ODB=$(PART_FINAL) CHECK_NETLIST=$(BAD_DIR)/bfs_part_final.v $(OPENROAD) scripts/write_netlist.tcl \
	  > $(BAD_DIR)/bfs_part_final.log 2>&1
	CHECK_ODB=$(ENGINE_FINAL) CHECK_NETLIST=$(BAD_DIR)/bfs_engine_final.v $(OPENROAD) scripts/write_netlist.tcl \
	  > $(BAD_DIR)/bfs_engine_final.log 2>&1
	sed 's/\.Y(lq_valid\[0\]))/.Y())/' $(BAD_DIR)/bfs_part_final.v > $(BAD_DIR)/bfs_part_lookup_open.v
	! cmp -s $(BAD_DIR)/bfs_part_final.v $(BAD_DIR)/bfs_part_lookup_open.v

	@# A top SPEF without the first net that a standard cell drives, whose driver is then bare
	@$(call require,$(ENGINE_SPEF),the annotation check's bad input is a copy of the top's SPEF)
	rm -rf $(BAD_DIR)/one_net $(BAD_DIR)/bfs_engine_one_net.driver
	awk -v record=$(BAD_DIR)/bfs_engine_one_net.driver ' \
	  /^\*D_NET/ { inside = 1; held = ""; driver = "" } \
	  !inside { if ($$1 ~ /^\*[0-9]+$$/) name[$$1] = $$2; print; next } \
	  { held = held $$0 "\n" } \
	  $$1 == "*I" && $$3 == "O" && $$4 == "*D" && $$5 ~ /_ASAP7_75t_/ { \
	    split($$2, pin, ":"); if (name[pin[1]] ~ /^[A-Za-z0-9_]+$$/) driver = name[pin[1]] "/" pin[2] } \
	  /^\*END/ { inside = 0; if (driver != "" && !dropped) { dropped = 1; print driver > record } else printf "%s", held }' \
	  $(ENGINE_SPEF) > $(BAD_DIR)/bfs_engine_one_net.spef
	test -s $(BAD_DIR)/bfs_engine_one_net.driver

	@wrong=""; \
	echo "== check-scan on a chain cut by a tied scan input"; \
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/scan_shift.py --top bfs_part --chains 4 \
	  --netlist $(BAD_DIR)/bfs_part_scan_cut.v --work $(BAD_DIR)/scan_cut && wrong="$$wrong scan_cut"; \
	echo "== check-scan on a flop whose scan enable is tied low"; \
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/scan_shift.py --top bfs_part --chains 4 \
	  --netlist $(BAD_DIR)/bfs_part_scan_enable.v --work $(BAD_DIR)/scan_enable && wrong="$$wrong scan_enable"; \
	echo "== check-insertion on the placed levels, before the clock trees"; \
	$(MAKE) --no-print-directory check-insertion PART_FINAL=$(BAD_PART_PLACED) ENGINE_FINAL=$(BAD_ENGINE_PLACED) \
	  PART_SPEF=$(BAD_DIR)/bfs_part.spef ENGINE_SPEF=$(BAD_DIR)/bfs_engine.spef CHECKS_BUILD=$(BAD_DIR) \
	  INSERTION_CORNERS=TT && wrong="$$wrong insertion"; \
	echo "== check-flat-timing on the placed levels, before the clock trees"; \
	$(MAKE) --no-print-directory check-flat-timing PART_FINAL=$(BAD_PART_PLACED) ENGINE_FINAL=$(BAD_ENGINE_PLACED) \
	  PART_SPEF=$(BAD_DIR)/bfs_part.spef ENGINE_SPEF=$(BAD_DIR)/bfs_engine.spef CHECKS_BUILD=$(BAD_DIR) \
	  FLAT_MODES=func FLAT_CORNERS=SS && wrong="$$wrong flat_timing"; \
	echo "== check-flat-timing on a top SPEF without the net of $$(cat $(BAD_DIR)/bfs_engine_one_net.driver)"; \
	log=$(BAD_DIR)/one_net/final/timing_func_SS.log; \
	if $(MAKE) --no-print-directory check-flat-timing ENGINE_SPEF=$(BAD_DIR)/bfs_engine_one_net.spef \
	    CHECKS_BUILD=$(BAD_DIR)/one_net FLAT_MODES=func FLAT_CORNERS=SS; then \
	  wrong="$$wrong flat_annotation"; \
	elif [ "$$(grep -c '^FAIL' $$log)" != 1 ] || ! grep -qF "FAIL $$(cat $(BAD_DIR)/bfs_engine_one_net.driver) (" $$log; then \
	  echo "FAIL the flat check rejected the SPEF without its net for another reason"; \
	  wrong="$$wrong flat_annotation"; \
	fi; \
	echo "== check-floorplan-targets on SLVT cells and wider channels"; \
	$(MAKE) --no-print-directory check-floorplan-targets PART_LATEST=$(BAD_DIR)/bfs_part_slvt.odb \
	  ENGINE_LATEST=$(BAD_DIR)/bfs_engine_channel.odb && wrong="$$wrong floorplan_targets"; \
	echo "== check-reset-x on a register without reset"; \
	$(MAKE) --no-print-directory check-reset-x RESET_X_RTL="$(addprefix $(BAD_DIR)/,$(RESET_X_RTL))" \
	  RESET_X_DIR=$(BAD_DIR)/reset_x && wrong="$$wrong reset_x"; \
	echo "== check-netlist-latency on a partition whose lane 0 lookup valid is left open"; \
	$(LATENCY_RUN) --engine-netlist $(BAD_DIR)/bfs_engine_final.v --part-netlist $(BAD_DIR)/bfs_part_lookup_open.v \
	  --work $(BAD_DIR)/latency && wrong="$$wrong netlist_latency"; \
	if [ -n "$$wrong" ]; then echo "FAIL checks passed bad inputs:$$wrong"; exit 1; fi; \
	echo "PASS every check rejected its bad input"
