PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow
PARTITION_THREADS ?= 4
PYTHON ?= python3
export TMPDIR ?= /tmp
OPENROAD ?= openroad

# the platform's list, with the flop that has no scan twin
PARTITION_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

PARTITION_COMMON = $(addprefix $(PROJECT_ROOT)/flow/common/,setup.tcl checks.tcl run_stage.py)
PARTITION_FLOORPLAN = $(addprefix $(PROJECT_ROOT)/flow/common/,floorplan.tcl pins.tcl power.tcl scan.tcl)
PARTITION_PLACE = $(addprefix $(PROJECT_ROOT)/flow/common/,place.tcl scan.tcl reports.tcl)

.PHONY: FORCE
FORCE:

# $(1) level, $(2) prefix of its own RTL files
define partition_rules
$(1)_BUILD ?= $(FLOW_BUILD)/$(1)
$(1)_RTL ?= $(PROJECT_ROOT)/rtl
$(1)_RESULTS = $$($(1)_BUILD)/results/asap7/$(1)/base
$(1)_RTL_FILES = $$(addprefix $(PROJECT_ROOT)/rtl/,cta_pkg.sv cta_sram_128x64.sv cta_sram_64x64.sv cta_clock_gate.sv cta_sync.sv cta_reset_sync.sv) \
  $$(sort $$(wildcard $$($(1)_RTL)/$(2)_*.sv)) $$($(1)_RTL)/$(1).sv
$(1)_SDC = $(PROJECT_ROOT)/constraints/$(1).func.sdc $(PROJECT_ROOT)/constraints/$(1).shift.sdc
$(1)_ENV = LEVEL=$(1) BUILD_DIR=$$($(1)_BUILD) PROJECT_ROOT=$(PROJECT_ROOT) SYNTH_DIR=$$($(1)_RESULTS) \
  PARTITION_THREADS=$(PARTITION_THREADS)
$(1)_RUN = mkdir -p $$($(1)_BUILD) && cd $$($(1)_BUILD) && env $$($(1)_ENV) $(PYTHON) $(PROJECT_ROOT)/flow/common/run_stage.py

.PHONY: $(1)-synth $(1)-floorplan $(1)-global-place $(1)-place $(1)-views $(1)-summary $(1)
$(1)-synth: $$($(1)_RESULTS)/1_synth.odb
$(1)-floorplan: $$($(1)_BUILD)/floorplan.odb
$(1)-global-place: $$($(1)_BUILD)/global_place.odb
$(1)-place: $$($(1)_BUILD)/place.odb
$(1)-views: $$($(1)_BUILD)/abstract/$(1)_ss.lib $$($(1)_BUILD)/abstract/$(1)_ff.lib
$(1): $(1)-place $(1)-views
$(1)-summary:
	@$(PYTHON) $(PROJECT_ROOT)/flow/common/summary.py $$($(1)_BUILD)

# synthesis by ORFS, redone from scratch when the RTL or the settings change; it maps without ABC and takes
# its period from config.mk, so the constraints' loads and budgets do not enter it
$$($(1)_BUILD)/synth.sha: FORCE
	@$(PYTHON) $(PROJECT_ROOT)/flow/common/stamp.py $$@ $$($(1)_RTL_FILES) $(PROJECT_ROOT)/flow/$(1)/config.mk \
	  --text "$(PARTITION_DONT_USE)"

$$($(1)_RESULTS)/1_synth.odb: $$($(1)_BUILD)/synth.sha
	+$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
	  WORK_HOME=$$($(1)_BUILD) PROJECT_ROOT=$(PROJECT_ROOT) LEVEL_RTL=$$($(1)_RTL) NUM_CORES=$(PARTITION_THREADS) \
	  DONT_USE_CELLS="$(PARTITION_DONT_USE)" clean_synth synth
	$(PYTHON) $(PROJECT_ROOT)/flow/common/cell_count.py $$($(1)_RESULTS)/1_2_yosys.v \
	  $$($(1)_BUILD)/reports/asap7/$(1)/base/synth_stat.txt > $$($(1)_BUILD)/synth_cells.txt
	@cat $$($(1)_BUILD)/synth_cells.txt

# floorplan: outline, macros, pins, taps, grid, scan flops; the early abstract for the top
$$($(1)_BUILD)/floorplan.sha: $$($(1)_RESULTS)/1_synth.odb FORCE
	@$(PYTHON) $(PROJECT_ROOT)/flow/common/stamp.py $$@ $$($(1)_RESULTS)/1_2_yosys.v \
	  $(PROJECT_ROOT)/flow/$(1)/settings.tcl $(PROJECT_ROOT)/flow/$(1)/floorplan.tcl $(PARTITION_COMMON) $(PARTITION_FLOORPLAN)

$$($(1)_BUILD)/floorplan.odb: $$($(1)_BUILD)/floorplan.sha
	$$($(1)_RUN) floorplan $(PROJECT_ROOT)/flow/$(1)/floorplan.tcl $$@ $$($(1)_BUILD)/abstract/$(1).lef

# global placement with the chains stitched, then repair and legal placement
$$($(1)_BUILD)/place.sha: $$($(1)_BUILD)/floorplan.odb FORCE
	@$(PYTHON) $(PROJECT_ROOT)/flow/common/stamp.py $$@ $$($(1)_BUILD)/floorplan.odb $$($(1)_SDC) \
	  $(PROJECT_ROOT)/flow/$(1)/settings.tcl $(PARTITION_COMMON) $(PARTITION_PLACE)

$$($(1)_BUILD)/global_place.odb: $$($(1)_BUILD)/place.sha
	$$($(1)_RUN) global_place $(PROJECT_ROOT)/flow/common/place.tcl $$@

$$($(1)_BUILD)/place.odb: $$($(1)_BUILD)/place.sha
	$$($(1)_RUN) place $(PROJECT_ROOT)/flow/common/place.tcl $$@

# each mode's constraints alone on the stitched layout
$$($(1)_BUILD)/modes.sha: $$($(1)_BUILD)/global_place.odb FORCE
	@$(PYTHON) $(PROJECT_ROOT)/flow/common/stamp.py $$@ $$($(1)_BUILD)/global_place.odb $$($(1)_SDC) \
	  $(PARTITION_COMMON) $(PROJECT_ROOT)/flow/common/mode.tcl

$$($(1)_BUILD)/modes.checked: $$($(1)_BUILD)/modes.sha
	$$($(1)_RUN) mode_func $(PROJECT_ROOT)/flow/common/mode.tcl
	$$($(1)_RUN) mode_shift $(PROJECT_ROOT)/flow/common/mode.tcl
	touch $$@

# timing views, one session a corner
$$($(1)_BUILD)/views.sha: $$($(1)_BUILD)/place.odb FORCE
	@$(PYTHON) $(PROJECT_ROOT)/flow/common/stamp.py $$@ $$($(1)_BUILD)/place.odb $$($(1)_SDC) \
	  $(PARTITION_COMMON) $(PROJECT_ROOT)/flow/common/view.tcl

$$($(1)_BUILD)/abstract/$(1)_%.lib: $$($(1)_BUILD)/views.sha
	$$($(1)_RUN) view_$$* $(PROJECT_ROOT)/flow/common/view.tcl $$@
endef

$(eval $(call partition_rules,cta_slice,slice))
$(eval $(call partition_rules,cta_elig,elig))

.PHONY: partitions
partitions: cta_slice cta_elig

# CI: the slice through global placement, with every check of the stages
.PHONY: ci-flow
ci-flow: $(cta_slice_BUILD)/global_place.odb $(cta_slice_BUILD)/modes.checked
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_floorplan.py cta_slice $(cta_slice_BUILD)/global_place.odb

# the floorplan check, seen to fail on a slice whose first SRAM is rotated
.PHONY: check-floorplan-refuses
check-floorplan-refuses: $(cta_slice_BUILD)/global_place.odb
	LAYOUT=$< BAD_DEF=$(cta_slice_BUILD)/rotated.def $(OPENROAD) -exit -no_init $(PROJECT_ROOT)/flow/common/rotate_sram.tcl
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_floorplan.py cta_slice $(cta_slice_BUILD)/rotated.def > $(cta_slice_BUILD)/rotated.check; \
	  status=$$?; cat $(cta_slice_BUILD)/rotated.check; \
	  test $$status -eq 1 && grep -q 'MISS macro .* is R90' $(cta_slice_BUILD)/rotated.check
