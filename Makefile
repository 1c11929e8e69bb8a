# Cicely-FRE build: RTL to placed database, sign-off runs and models

BUILD_DIR ?= build/fre
THREADS ?= 4
QUEUE_DEPTH ?= 6
OPENROAD = openroad -no_init -exit -threads $(THREADS)
export BUILD_DIR THREADS QUEUE_DEPTH
export TMPDIR = /tmp

RTL = $(shell cat flow/rtl_files.txt 2>/dev/null)
# the flow reads only its own constraints, the mode files are for sign-off
SDC = flow/sdc/fre_flow.sdc flow/sdc/fre_common.sdc flow/sdc/fre_links.sdc

# A stage that fails leaves no output behind, so the next make runs it again
# (a grid stage that wrote its database and then failed on the bump list was
# skipped by the rerun).
.DELETE_ON_ERROR:

.PHONY: check-floorplan-fault ir-final-linearity-fault all synth floorplan pdn place cts route eco eco-slew finish check-floorplan drop bumps scan-sim scan-sim-final early bench ci model signoff clean FORCE

all: place

# stamps follow the content of each stage's inputs
$(BUILD_DIR)/stamps/synth: FORCE
	@echo "QUEUE_DEPTH=$(QUEUE_DEPTH)" | scripts/stamp.sh $@ - $(RTL) flow/rtl_files.txt flow/synth.tcl
$(BUILD_DIR)/stamps/floorplan: FORCE
	@scripts/stamp.sh $@ flow/common.tcl flow/floorplan.tcl $(SDC)
$(BUILD_DIR)/stamps/pdn: FORCE
	@scripts/stamp.sh $@ flow/common.tcl flow/pdn.tcl
$(BUILD_DIR)/stamps/place: FORCE
	@scripts/stamp.sh $@ flow/common.tcl flow/scan.tcl flow/place.tcl flow/report_timing.tcl $(SDC)

# synthesis
synth: $(BUILD_DIR)/1_synth.v
$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/stamps/synth
	mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	yosys -q -l $(BUILD_DIR)/logs/1_synth.log -c flow/synth.tcl

# floorplan, grid and placement with scan
floorplan: $(BUILD_DIR)/2_floorplan.odb
$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/stamps/floorplan
	$(OPENROAD) -log $(BUILD_DIR)/logs/2_floorplan.log flow/floorplan.tcl

pdn: $(BUILD_DIR)/3_pdn.odb
$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/stamps/pdn
	$(OPENROAD) -log $(BUILD_DIR)/logs/3_pdn.log flow/pdn.tcl

place: $(BUILD_DIR)/4_place.odb
$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/3_pdn.odb $(BUILD_DIR)/stamps/place
	$(OPENROAD) -log $(BUILD_DIR)/logs/4_place.log flow/place.tcl

# clock trees, routing and finish
cts: $(BUILD_DIR)/5_cts.odb
# The clock stage also re-stitches the chains by clock leaf and writes
# 5_scan_chains.txt, the chain order of every later stage and check.
$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/4_place.odb flow/cts.tcl flow/scan.tcl flow/scan_reorder.tcl
	$(OPENROAD) -log $(BUILD_DIR)/logs/5_cts.log flow/cts.tcl

route: $(BUILD_DIR)/6_route.odb
$(BUILD_DIR)/6_route.odb: $(BUILD_DIR)/5_cts.odb flow/route.tcl
	$(OPENROAD) -log $(BUILD_DIR)/logs/6_route.log flow/route.tcl

# repair with extracted parasitics and an incremental route
eco: $(BUILD_DIR)/6_eco.odb
$(BUILD_DIR)/6_eco.odb: $(BUILD_DIR)/6_route.odb flow/eco.tcl flow/eco_leakage.tcl flow/eco_route.tcl scripts/eco_route.sh
	$(OPENROAD) -log $(BUILD_DIR)/logs/6_eco.log flow/eco.tcl
	ECO_PASS=capture $(OPENROAD) -log $(BUILD_DIR)/logs/6_eco_capture.log flow/eco.tcl
	ECO_PASS=shift $(OPENROAD) -log $(BUILD_DIR)/logs/6_eco_shift.log flow/eco.tcl
	$(OPENROAD) -log $(BUILD_DIR)/logs/6_eco_leakage.log flow/eco_leakage.tcl
	scripts/eco_route.sh

# slew guard after the ECO route: threshold swaps to a faster flavour where
# a pin lies over the slew target at SS; no wire changes
eco-slew: $(BUILD_DIR)/6_eco_slew.odb
$(BUILD_DIR)/6_eco_slew.odb: $(BUILD_DIR)/6_eco.odb flow/eco_slew.tcl
	$(OPENROAD) -log $(BUILD_DIR)/logs/6_eco_slew.log flow/eco_slew.tcl

finish: $(BUILD_DIR)/6_final.odb
$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_eco_slew.odb flow/finish.tcl scripts/def2gds.py
	$(OPENROAD) -log $(BUILD_DIR)/logs/6_final.log flow/finish.tcl

# hand-off views and the clock and cell checks on the routed database
# As for ir-final, the database is no prerequisite, and a missing file fails
# the target. The sessions run one at a time on two threads each.
VIEWS_DIR ?= $(BUILD_DIR)/views
FAULT_DIR ?= build/faults
CHECK_OPENROAD = openroad -no_init -exit -threads 2

.PHONY: views views-fault check-clocks check-clocks-fault check-cells check-cells-fault

views:
	VIEWS_DIR=$(VIEWS_DIR) $(CHECK_OPENROAD) flow/views.tcl

# A copy of the views with three bad inputs, each for a check of its own: a
# fast model written in a session with the slow corner loaded as well (its
# clock to output is then the slow one), chain 5 one flop short with a
# header that agrees, and the abstract's cmd0_credit pin moved 1 um into the
# block. The check of the views must fail on each. It needs the views and
# the session data of 'make views'.
define views_fault_tcl
set ::env(CORNERS) "ss ff"
source flow/common.tcl
read_database $$build_dir/6_final.odb
set ::clock_tree_built 1
read_sdc flow/sdc/fre_views.sdc
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $$corner $$::env(VIEW_SPEF)
}
write_timing_model -scene ff -library_name fre_ff -cell_name fre $$build_dir/views/fre_ff.lib
endef
export views_fault_tcl

views-fault:
	rm -rf $(FAULT_DIR)/views
	mkdir -p $(FAULT_DIR)/views/reports
	for file in 6_final.odb 6_final.v 6_final.gds 6_route.spef 6_eco.spef 6_eco_slew.spef 5_scan_chains.txt; do \
	  if [ -f $(BUILD_DIR)/$$file ]; then ln -s $(abspath $(BUILD_DIR))/$$file $(FAULT_DIR)/views/$$file; fi; \
	done
	cp -r $(VIEWS_DIR) $(FAULT_DIR)/views/views
	cp $(BUILD_DIR)/reports/views_*.data $(FAULT_DIR)/views/reports/
	printf '%s\n' "$$views_fault_tcl" > $(FAULT_DIR)/views/make_fault.tcl
	spef=$$(ls $(FAULT_DIR)/views/6_eco_slew.spef $(FAULT_DIR)/views/6_eco.spef $(FAULT_DIR)/views/6_route.spef 2>/dev/null | head -1); \
	BUILD_DIR=$(FAULT_DIR)/views VIEW_SPEF=$$spef $(CHECK_OPENROAD) $(FAULT_DIR)/views/make_fault.tcl
	awk '/^chain 5 / { $$NF = $$NF - 1; print; skip = 1; next } skip && !/^#/ { skip = 0; next } { print }' \
	  $(VIEWS_DIR)/fre_scan_chains.txt > $(FAULT_DIR)/views/views/fre_scan_chains.txt
	awk '/^  PIN cmd0_credit$$/ { pin = 1 } pin && /^ *RECT / { $$2 += 1; $$4 += 1; pin = 0 } { print }' \
	  $(VIEWS_DIR)/fre.lef > $(FAULT_DIR)/views/views/fre.lef
	BUILD_DIR=$(FAULT_DIR)/views VIEWS_DIR=$(FAULT_DIR)/views/views VIEWS_CHECK_ONLY=1 \
	  $(CHECK_OPENROAD) flow/views.tcl; status=$$?; report=$(FAULT_DIR)/views/reports/views.rpt; \
	if [ $$status -ne 0 ] && grep -q "^FAIL  clock to output: ff below tt below ss" $$report \
	  && grep -q "^FAIL  chains: lengths add up" $$report && grep -q "^FAIL  abstract: .* signal pins on the edge" $$report; then \
	  echo "views-fault: the view check failed on the two-corner fast model, the short chain and the moved pin, as it must"; \
	else \
	  echo "views-fault: FAIL, the view check missed a bad input"; exit 1; \
	fi

# IR maps of both modes and rails, the drop report and the bump list that
# they assume, copied into the views after 'make ir-final'. A missing or
# empty file, a map that is no PNG or a report without its verdict fails.
IR_FILES ?= $(addprefix $(BUILD_DIR)/reports/,ir_final.rpt ir_func_VDD.png ir_func_VSS.png ir_shift_VDD.png ir_shift_VSS.png)
.PHONY: views-ir
views-ir:
	@rm -rf $(VIEWS_DIR)/ir; mkdir -p $(VIEWS_DIR)/ir; status=0; \
	for file in $(IR_FILES) signoff/fre.bumps.toml; do \
	  if [ ! -s $$file ]; then \
	    echo "views-ir: FAIL, $$file is missing or empty"; status=1; continue; \
	  fi; \
	  case $$file in \
	    *.png) printf '\211PNG\r\n\032\n' | cmp -s -n 8 - $$file || { echo "views-ir: FAIL, $$file is no PNG"; status=1; continue; } ;; \
	    *.rpt) grep -Eq '^ir_drop: (PASS|FAIL)$$' $$file || { echo "views-ir: FAIL, $$file has no verdict"; status=1; continue; } ;; \
	  esac; \
	  cp $$file $(VIEWS_DIR)/ir/ && echo "views-ir: $$file"; \
	done; \
	if [ $$status -eq 0 ]; then echo "views-ir: PASS, maps, report and bumps in $(VIEWS_DIR)/ir"; else echo "views-ir: FAIL"; fi; \
	exit $$status

check-clocks:
	$(CHECK_OPENROAD) scripts/check_clocks.tcl

check-cells:
	$(CHECK_OPENROAD) scripts/check_cells.tcl

# A copy of the database whose shift tap 3 has plain buffers for its delay
# cells, so group 3 clocks about 0.75 ns early and its offset must fail. Then
# the database as built against capture constraints whose scan_en bound is
# 1.7 ns, 0.1 ns after the input delay, which the path to the shift mux
# selects must miss.
define clock_fault_tcl
read_db $$::env(BUILD_DIR)/6_final.odb
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_clocking\.u_scan_delay\.g_tap\\\[3\\\]\.g_(early|late)} [$$inst getName]]} {
    $$inst setDoNotTouch 0
    $$inst swapMaster $$buffer
    incr swapped
  }
}
if {$$swapped == 0} {
  error "no delay cells in shift tap 3"
}
puts "$$swapped delay cells of shift tap 3 made BUFx2"
write_db $$::env(FAULT_DB)
endef
export clock_fault_tcl

check-clocks-fault:
	mkdir -p $(FAULT_DIR)/clocks
	printf '%s\n' "$$clock_fault_tcl" > $(FAULT_DIR)/clocks/make_fault.tcl
	FAULT_DB=$(FAULT_DIR)/clocks/6_final.odb $(CHECK_OPENROAD) $(FAULT_DIR)/clocks/make_fault.tcl
	for spef in 6_route.spef 6_eco.spef 6_eco_slew.spef; do \
	  if [ -f $(BUILD_DIR)/$$spef ]; then ln -sf $(abspath $(BUILD_DIR))/$$spef $(FAULT_DIR)/clocks/$$spef; fi; \
	done
	BUILD_DIR=$(FAULT_DIR)/clocks $(CHECK_OPENROAD) scripts/check_clocks.tcl; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^shift offset, group 2 to 3 .* FAIL$$" $(FAULT_DIR)/clocks/reports/check_clocks.rpt; then \
	  echo "check-clocks-fault: the clock check failed on the shortened tap, as it must"; \
	else \
	  echo "check-clocks-fault: FAIL, the clock check did not find the shortened tap"; exit 1; \
	fi
	mkdir -p $(FAULT_DIR)/bound/reports
	cp flow/sdc/fre_common.sdc $(FAULT_DIR)/bound/
	sed 's/^set_max_delay 6600 -from \[get_ports scan_en\]/set_max_delay 1700 -from [get_ports scan_en]/' \
	  flow/sdc/fre_capture.sdc > $(FAULT_DIR)/bound/fre_capture.sdc
	grep -q "^set_max_delay 1700 -from" $(FAULT_DIR)/bound/fre_capture.sdc
	for file in 6_final.odb 6_route.spef 6_eco.spef 6_eco_slew.spef; do \
	  if [ -f $(BUILD_DIR)/$$file ]; then ln -sf $(abspath $(BUILD_DIR))/$$file $(FAULT_DIR)/bound/$$file; fi; \
	done
	BUILD_DIR=$(FAULT_DIR)/bound CAPTURE_SDC=$(FAULT_DIR)/bound/fre_capture.sdc $(CHECK_OPENROAD) scripts/check_clocks.tcl; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^scan_en to .* FAIL$$" $(FAULT_DIR)/bound/reports/check_clocks.rpt; then \
	  echo "check-clocks-fault: the clock check failed on a scan_en path slower than its bound, as it must"; \
	else \
	  echo "check-clocks-fault: FAIL, the clock check passed a scan_en path slower than its bound"; exit 1; \
	fi

# A copy of the database with every second RVT or LVT logic cell on its SLVT
# twin, which puts the SLVT share far over its limit.
define cell_fault_tcl
read_db $$::env(BUILD_DIR)/6_final.odb
set db [ord::get_db]
set eligible 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$$inst getMaster]
  if {[$$master getType] eq "CORE" && ![$$inst isDoNotTouch] &&
      [regexp {^(.+_ASAP7_75t_)[RL]$$} [$$master getName] -> stem]} {
    set twin [$$db findMaster $${stem}SL]
    if {$$twin ne "NULL" && [incr eligible] % 2 == 0} {
      $$inst swapMaster $$twin
      incr swapped
    }
  }
}
puts "$$swapped of $$eligible cells moved to SLVT"
write_db $$::env(FAULT_DB)
endef
export cell_fault_tcl

check-cells-fault:
	mkdir -p $(FAULT_DIR)/cells
	printf '%s\n' "$$cell_fault_tcl" > $(FAULT_DIR)/cells/make_fault.tcl
	FAULT_DB=$(FAULT_DIR)/cells/6_final.odb $(CHECK_OPENROAD) $(FAULT_DIR)/cells/make_fault.tcl
	BUILD_DIR=$(FAULT_DIR)/cells $(CHECK_OPENROAD) scripts/check_cells.tcl; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^SLVT share of standard cells .* FAIL$$" $(FAULT_DIR)/cells/reports/check_cells.rpt; then \
	  echo "check-cells-fault: the cell check failed on the SLVT copy, as it must"; \
	else \
	  echo "check-cells-fault: FAIL, the cell check did not find the SLVT cells"; exit 1; \
	fi

# The placed database with the placement stitch, then the clock stage's
# database with its re-stitched chains, which must keep each chain's flops,
# ends and group.
check-floorplan: $(BUILD_DIR)/4_place.odb $(BUILD_DIR)/5_cts.odb
	$(OPENROAD) -log $(BUILD_DIR)/logs/check_floorplan.log flow/check_floorplan.tcl
	CHECK_DB=$(BUILD_DIR)/5_cts.odb $(OPENROAD) -log $(BUILD_DIR)/logs/check_floorplan_cts.log flow/check_floorplan.tcl

# The floorplan check must fail on a re-stitched chain file with two bad
# edits: chain 5's second and third flops swapped, so two SI pins are fed
# from other flops than the file says, and chain 9's first and second flops
# swapped, so the chain no longer starts at the placed port hop.
check-floorplan-fault: $(BUILD_DIR)/5_cts.odb
	mkdir -p $(FAULT_DIR)/floorplan
	awk '/^chain / { chain = $$2; position = 0; print; next } \
	  chain != "" && NF == 1 && $$1 !~ /^#/ { position++; \
	    if ((chain == 5 && position == 2) || (chain == 9 && position == 1)) { held = $$0; next } \
	    print; if ((chain == 5 && position == 3) || (chain == 9 && position == 2)) print held; next } \
	  { print }' $(BUILD_DIR)/5_scan_chains.txt > $(FAULT_DIR)/floorplan/5_scan_chains.txt
	CHECK_DB=$(BUILD_DIR)/5_cts.odb CHAIN_FILE=$(FAULT_DIR)/floorplan/5_scan_chains.txt \
	  $(OPENROAD) -log $(FAULT_DIR)/floorplan/check.log flow/check_floorplan.tcl > /dev/null 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^FAIL .* scan flops shift in from the flop or port before them' $(FAULT_DIR)/floorplan/check.log \
	  && grep -q '^FAIL  every chain keeps its first and last flop' $(FAULT_DIR)/floorplan/check.log; then \
	  echo "check-floorplan-fault: the check failed on the swapped flops and the moved chain end, as it must"; \
	else \
	  echo "check-floorplan-fault: FAIL, the check passed a chain file with swapped flops"; exit 1; \
	fi

drop: $(BUILD_DIR)/3_pdn.odb
	/usr/bin/python3 scripts/ir_drop.py $(BUILD_DIR)/3_pdn.odb

# drop on the routed database
# The database is not a prerequisite, because a newer flow script would
# otherwise start the finish stage from here. A missing database fails the
# check.
IR_ODB ?= $(BUILD_DIR)/6_final.odb
IR_BUMPS ?= signoff/fre.bumps.toml
ir-final:
	IR_ODB=$(IR_ODB) IR_BUMPS=$(IR_BUMPS) THREADS=2 scripts/ir_final.sh

# The same check fed at one pad a rail must fail, shift included, which
# passes on the full bump list. Two pads a rail no longer fail shift once
# the solver's own power is taken out (run ir-floor-1). It reuses the
# activity of the last ir-final run when there is one.
ir-final-fault:
	BUILD_DIR=$(BUILD_DIR)/ir_fault IR_ODB=$(IR_ODB) IR_BUMPS=$(IR_BUMPS) IR_PADS=1 THREADS=2 \
	  IR_VCD_DIR=$$([ -s $(BUILD_DIR)/ir/shift.vcd ] && echo $(BUILD_DIR)/ir) scripts/ir_final.sh; status=$$?; \
	report=$(BUILD_DIR)/ir_fault/reports/ir_final.rpt; \
	if [ $$status -ne 0 ] && grep -Eq "^shift +VDD .* OVER THE LIMIT$$" $$report \
	  && grep -Eq "^shift +VSS .* OVER THE LIMIT$$" $$report; then \
	  echo "ir-final-fault: the drop check failed on one pad a rail, as it must"; \
	else \
	  echo "ir-final-fault: FAIL, the drop check did not find the missing pads"; exit 1; \
	fi

# The drop check's linearity test must fail when the half case is no half:
# the report of the last ir-final run, with the full case's voltage files in
# place of the half case's.
ir-final-linearity-fault:
	@scratch=$(BUILD_DIR)/ir_linearity_fault; rm -rf $$scratch; mkdir -p $$scratch/maps; \
	[ -s $(BUILD_DIR)/ir/func_half_VDD.csv ] || { echo "ir-final-linearity-fault: no ir-final run in $(BUILD_DIR)/ir"; exit 1; }; \
	for file in $(BUILD_DIR)/ir/*; do ln -s "$$(realpath $$file)" $$scratch/; done; \
	for net in VDD VSS; do ln -sfn "$$(realpath $(BUILD_DIR)/ir/func_$$net.csv)" $$scratch/func_half_$$net.csv; done; \
	/usr/bin/python3 scripts/ir_final.py report --work $$scratch --bumps $(IR_BUMPS) --odb $(IR_ODB) \
	  --spef "(not read)" --maps $$scratch/maps --report $$scratch/ir_final.rpt > $$scratch/report.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^  linearity VDD: .*OVER THE LIMIT" $$scratch/ir_final.rpt \
	  && grep -q "^  linearity VSS: .*OVER THE LIMIT" $$scratch/ir_final.rpt; then \
	  echo "ir-final-linearity-fault: the drop check failed on a half case that is no half, as it must"; \
	else \
	  echo "ir-final-linearity-fault: FAIL, the linearity test passed a half case that is no half"; exit 1; \
	fi

# sign-off runs
bench:
	signoff run signoff/fre.toml --only lock,design,bench

early: $(BUILD_DIR)/4_place.odb
	signoff run signoff/fre.toml --early $(BUILD_DIR)/4_place.odb

model:
	command -v rumur >/dev/null || apt-get install -y rumur
	$(MAKE) -C model check model

# CI steps, each a command of its own. Every step runs, even after one has
# failed, and the summary counts the steps whose command exited with 0 and
# those that did not, from their exit statuses; any failure fails the target.
CI_STEPS = sources-and-bench reset-sim reset-sim-fault place check-floorplan check-floorplan-fault early
.PHONY: ci-step-sources-and-bench
ci-step-sources-and-bench:
	signoff run signoff/fre.toml --only lock,design,bench,coverage,mutants

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  target=$$step; [ $$step = sources-and-bench ] && target=ci-step-$$step; \
	  echo "ci: step $$step (make $$target)"; \
	  if $(MAKE) $$target; then \
	    passed=$$((passed + 1)); echo "ci: step $$step passed"; \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$step"; echo "ci: step $$step FAILED"; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed$${failures:+ (failed:$$failures)}"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $(words $(CI_STEPS)) ]

clean:
	rm -rf $(BUILD_DIR)

# bump list for the sign-off configuration, from the power grid stage
bumps: $(BUILD_DIR)/3_pdn.odb
	{ echo "# Generated by scripts/ir_drop.py --place-bumps in the power grid stage; 'make bumps' copies it here."; cat $(BUILD_DIR)/bumps.toml; } > signoff/fre.bumps.toml

# scan shift and capture simulation through every chain
scan-sim: $(BUILD_DIR)/5_cts.odb
	scripts/scan_sim.sh

# four-state reset simulation of the RTL, and its fault runs
.PHONY: reset-sim reset-sim-fault
reset-sim:
	scripts/reset_sim.sh

reset-sim-fault:
	scripts/reset_sim.sh --fault

# scan simulation on the routed netlist
# As for the other checks of the routed database, the database is no
# prerequisite, and a missing file fails the script.
scan-sim-final:
	SCAN_DB=$(BUILD_DIR)/6_final.odb SIM_DIR=build/scan_sim_final scripts/scan_sim.sh

# four-state reset simulation on the routed netlist, and its fault runs
# As for scan-sim-final, the netlist is no prerequisite, and a missing file
# fails the script.
.PHONY: reset-sim-final reset-sim-final-fault
RESET_FINAL_DIR ?= build/reset_sim_final
reset-sim-final:
	FINAL_NETLIST=$(BUILD_DIR)/6_final.v SIM_DIR=$(RESET_FINAL_DIR) scripts/reset_sim.sh --final

reset-sim-final-fault:
	FINAL_NETLIST=$(BUILD_DIR)/6_final.v SIM_DIR=$(RESET_FINAL_DIR) scripts/reset_sim.sh --final-fault

# hold repair buffers by endpoint class, routed database against the placed one
# As for the other checks of the routed database, the databases are no
# prerequisites, and a missing file fails the script.
.PHONY: hold-classes hold-classes-fault
HOLD_REPORT ?= $(BUILD_DIR)/reports/hold_classes.rpt
hold-classes:
	REPORT=$(HOLD_REPORT) $(CHECK_OPENROAD) scripts/hold_classes.tcl

# The script must fail without the placed database, and when the routed
# database is compared with itself, so that no hold buffer is new.
hold-classes-fault:
	mkdir -p $(FAULT_DIR)/hold
	PLACE_DB=$(FAULT_DIR)/hold/missing.odb REPORT=$(FAULT_DIR)/hold/missing.rpt \
	  $(CHECK_OPENROAD) scripts/hold_classes.tcl > $(FAULT_DIR)/hold/missing.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^hold_classes: FAIL (.*/missing.odb is missing)$$" $(FAULT_DIR)/hold/missing.log; then \
	  echo "hold-classes-fault: the script failed without the placed database, as it must"; \
	else \
	  echo "hold-classes-fault: FAIL, the script ran without the placed database"; exit 1; \
	fi
	PLACE_DB=$(BUILD_DIR)/6_final.odb REPORT=$(FAULT_DIR)/hold/none.rpt \
	  $(CHECK_OPENROAD) scripts/hold_classes.tcl > $(FAULT_DIR)/hold/none.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^hold_classes: FAIL (no hold buffers" $(FAULT_DIR)/hold/none.log; then \
	  echo "hold-classes-fault: the script failed with no new hold buffers, as it must"; \
	else \
	  echo "hold-classes-fault: FAIL, the script did not stop on a database without new hold buffers"; exit 1; \
	fi

# Full sign-off from the sources: every stage, the hand-off views, the
# project's own checks and the sign-off command in every mode and corner.
# Each step runs even when an earlier one fails, and any failure fails the
# target. The own checks run one after another on two threads each, beside
# the sign-off command, and their output goes to build/signoff/own_checks.log.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
OWN_CHECKS = ir-final views views-ir scan-sim-final reset-sim reset-sim-final check-clocks check-cells hold-classes
signoff: $(BUILD_DIR)/6_final.odb
	@mkdir -p build/signoff; \
	( status=0; \
	  for step in $(OWN_CHECKS); do \
	    $(MAKE) $$step || { echo "signoff: make $$step failed"; status=1; }; \
	  done; exit $$status ) > build/signoff/own_checks.log 2>&1 & own=$$!; \
	status=0; \
	signoff run signoff/fre.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/fre || status=1; \
	wait $$own || { status=1; grep "^signoff: make" build/signoff/own_checks.log; }; \
	echo "own checks: build/signoff/own_checks.log"; \
	exit $$status
