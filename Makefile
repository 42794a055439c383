# ==============================================================================
# Makefile : implementation flow and checks of the BVSP unit
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD_DIR    ?= build
DESIGN_DIR   := $(BUILD_DIR)/bvsp
SDC_FILE     ?= constraints/func.sdc
ASYNC_PORTS  ?= reg_req
BENCH_CORES  ?= 6

export FLOW_HOME PLATFORM_DIR SDC_FILE ASYNC_PORTS
export TMPDIR := /tmp

# The design description lists the sources when it exists.
RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*.sv)))
export RTL_FILES

# ------------------------------------------------------------------------------
# Stage results
# ------------------------------------------------------------------------------

export SYNTH_DIR        := $(DESIGN_DIR)/synth
export SCAN_DIR         := $(DESIGN_DIR)/scan
export FLOORPLAN_DIR    := $(DESIGN_DIR)/floorplan
export PINS_DIR         := $(DESIGN_DIR)/pins
export PDN_DIR          := $(DESIGN_DIR)/pdn
export PLACE_DIR        := $(DESIGN_DIR)/place

export SYNTH_NETLIST    := $(SYNTH_DIR)/bvsp.v
export SYNTH_REPORT     := $(SYNTH_DIR)/synth.json
export SCAN_DB          := $(SCAN_DIR)/scan.odb
export FLOORPLAN_DB     := $(FLOORPLAN_DIR)/floorplan.odb
export FLOORPLAN_REPORT := $(FLOORPLAN_DIR)/floorplan.json
export PINS_DB          := $(PINS_DIR)/pins.odb
export PDN_DB           := $(PDN_DIR)/pdn.odb
export GLOBAL_DB        := $(PLACE_DIR)/global.odb
export STITCHED_DB      := $(PLACE_DIR)/stitched.odb
export PLACED_DB        := $(PLACE_DIR)/placed.odb

OPENROAD_COMMON := flow/setup.tcl flow/stage.py

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# Each stage depends on a stamp of its inputs' content and settings, which is
# rewritten only when that content changes. A stage is then rerun when its own
# inputs change, and an upstream rerun with the same result stops there.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); $(foreach name,$(2),echo "$(name)=$($(name))";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one tool into the stage's log and records its time.
define run
	@echo "== $(1)"
	@start=$$(date +%s); \
	if ! $(2) > $(@D)/$(1).log 2>&1; then tail -n 40 $(@D)/$(1).log; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(@D)/$(1).time
endef

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(SYNTH_DIR)/inputs.md5: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl flow/synth_report.py,LUMA_LANES CLOCK_PERIOD_PS)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.md5
	$(call run,synth,yosys -c flow/synth.tcl)
	@python3 flow/synth_report.py $(SYNTH_DIR)

# ------------------------------------------------------------------------------
# Scan flop swap
# ------------------------------------------------------------------------------

$(SCAN_DIR)/inputs.md5: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) flow/scan_swap.py $(OPENROAD_COMMON),)

$(SCAN_DB): $(SCAN_DIR)/inputs.md5
	$(call run,scan,openroad -python -exit flow/scan_swap.py)

# ------------------------------------------------------------------------------
# Floorplan, pins and power grid
# ------------------------------------------------------------------------------

$(FLOORPLAN_DIR)/inputs.md5: $(SCAN_DB) FORCE
	$(call stamp,$(SCAN_DB) $(SYNTH_REPORT) flow/floorplan.py $(OPENROAD_COMMON),CORE_UTILIZATION ASPECT_RATIO DIE_MARGIN_UM PIN_CHANNEL_UM MACRO_HALO_UM TAP_DISTANCE_UM)

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/inputs.md5
	$(call run,floorplan,openroad -python -exit flow/floorplan.py)

$(PINS_DIR)/inputs.md5: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) $(FLOORPLAN_REPORT) flow/pins.py $(OPENROAD_COMMON),MACRO_HALO_UM)

$(PINS_DB): $(PINS_DIR)/inputs.md5
	$(call run,pins,openroad -python -exit flow/pins.py)

$(PDN_DIR)/inputs.md5: $(PINS_DB) FORCE
	$(call stamp,$(PINS_DB) flow/pdn.tcl $(OPENROAD_COMMON),)

$(PDN_DB): $(PDN_DIR)/inputs.md5
	$(call run,pdn,openroad -exit flow/pdn.tcl)

# ------------------------------------------------------------------------------
# Placement and scan stitching
# ------------------------------------------------------------------------------

$(PLACE_DIR)/global.md5: $(PDN_DB) FORCE
	$(call stamp,$(PDN_DB) $(SDC_FILE) constraints/common.tcl flow/global_place.tcl flow/timing.tcl $(OPENROAD_COMMON),PLACE_DENSITY SIGNAL_LAYERS CLOCK_LAYERS)

$(GLOBAL_DB): $(PLACE_DIR)/global.md5
	$(call run,global_place,openroad -exit flow/global_place.tcl)

$(PLACE_DIR)/stitch.md5: $(GLOBAL_DB) FORCE
	$(call stamp,$(GLOBAL_DB) flow/scan_stitch.py $(OPENROAD_COMMON),SCAN_CHAINS SCAN_BALANCE_PCT ASYNC_PORTS)

$(STITCHED_DB): $(PLACE_DIR)/stitch.md5
	$(call run,scan_stitch,openroad -python -exit flow/scan_stitch.py)

$(PLACE_DIR)/place.md5: $(STITCHED_DB) FORCE
	$(call stamp,$(STITCHED_DB) $(SDC_FILE) constraints/common.tcl flow/place.tcl flow/timing.tcl $(OPENROAD_COMMON),SIGNAL_LAYERS CLOCK_LAYERS)

$(PLACED_DB): $(PLACE_DIR)/place.md5
	$(call run,place,openroad -exit flow/place.tcl)

$(PLACE_DIR)/placed.png: $(PLACED_DB) flow/image.py
	$(call run,image,openroad -python -exit flow/image.py $@)

# ------------------------------------------------------------------------------
# Stage targets
# ------------------------------------------------------------------------------

.PHONY: synth scan floorplan pins pdn place image
synth:     $(SYNTH_NETLIST)
scan:      $(SCAN_DB)
floorplan: $(PDN_DB)
pins:      $(PINS_DB)
pdn:       $(PDN_DB)
place:     $(PLACED_DB)
image:     $(PLACE_DIR)/placed.png

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

.PHONY: check-floorplan model bench early four-state ci clean

check-floorplan: $(PLACED_DB)
	openroad -python -exit scripts/check_floorplan.py $(PLACED_DB)

model:
	$(MAKE) -C murphi model

bench:
	signoff run signoff/bvsp.toml -j $(BENCH_CORES) --only lock,design,bench,mutants --out $(BUILD_DIR)/signoff-bench

early: $(PLACED_DB)
	signoff run signoff/bvsp.toml -j $(NUM_CORES) --early $(PLACED_DB)

four-state:
	tb/four_state/run.sh $(BUILD_DIR)/four_state

ci: bench four-state place check-floorplan early

clean:
	rm -rf $(DESIGN_DIR)
