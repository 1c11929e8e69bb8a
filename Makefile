# Cicely-FRE build: RTL to placed database, sign-off runs and models

BUILD_DIR ?= build/fre
THREADS ?= 4
QUEUE_DEPTH ?= 6
OPENROAD = openroad -no_init -exit -threads $(THREADS)
export BUILD_DIR THREADS QUEUE_DEPTH
export TMPDIR = /tmp

RTL = $(shell cat flow/rtl_files.txt 2>/dev/null)
SDC = $(wildcard flow/sdc/*.sdc)

.PHONY: all synth floorplan pdn place check-floorplan drop early bench ci model signoff clean FORCE

all: place

# stamps follow the content of each stage's inputs
$(BUILD_DIR)/stamps/synth: FORCE
	@scripts/stamp.sh $@ $(RTL) flow/rtl_files.txt flow/synth.tcl Makefile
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

check-floorplan: $(BUILD_DIR)/4_place.odb
	$(OPENROAD) -log $(BUILD_DIR)/logs/check_floorplan.log flow/check_floorplan.tcl

drop: $(BUILD_DIR)/3_pdn.odb
	/usr/bin/python3 scripts/ir_drop.py $(BUILD_DIR)/3_pdn.odb

# sign-off runs
bench:
	signoff run signoff/fre.toml --only lock,design,bench

early: $(BUILD_DIR)/4_place.odb
	signoff run signoff/fre.toml --early $(BUILD_DIR)/4_place.odb

model:
	$(MAKE) -C model

ci:
	signoff run signoff/fre.toml --only lock,design,bench,mutants
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) early

clean:
	rm -rf $(BUILD_DIR)
