TOP_BUILD ?= build/flow/cta_top
TOP_RTL_DIR ?= rtl
TOP_SLICE_ABSTRACT ?= build/flow/cta_slice/abstract
TOP_ELIG_ABSTRACT ?= build/flow/cta_elig/abstract
TOP_THREADS ?= 4

TOP_FLOW := flow/cta_top
TOP_SDC := constraints/cta_top.func.sdc
# the partitions enter synthesis as their port declarations only, and stay black boxes
TOP_VERILOG_FILES = $(addprefix $(TOP_RTL_DIR)/,cta_pkg.sv cta_sync.sv cta_reset_sync.sv cta_clock_gate.sv cta_top.sv) \
	$(wildcard $(TOP_RTL_DIR)/top_*.sv) $(TOP_BUILD)/ports/cta_slice.sv $(TOP_BUILD)/ports/cta_elig.sv
TOP_PARTITION_LEFS = $(TOP_SLICE_ABSTRACT)/cta_slice.lef $(TOP_ELIG_ABSTRACT)/cta_elig.lef
TOP_PARTITION_LIBS = $(wildcard $(TOP_SLICE_ABSTRACT)/cta_slice_ss.lib $(TOP_ELIG_ABSTRACT)/cta_elig_ss.lib)
TOP_ORFS = $(TOP_BUILD)/orfs
TOP_ORFS_RESULTS = $(TOP_ORFS)/results/asap7/cta_top/base

# stages run again when the content of their inputs changes, not their time stamps
top_sum = mkdir -p $(@D) && { md5sum $(sort $(1)) && echo '$(strip $(2))'; } > $@.next && \
	if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

TOP_OPENROAD = env TOP_BUILD=$(TOP_BUILD) TOP_FLOW=$(TOP_FLOW) TOP_SDC=$(TOP_SDC) \
	TOP_PARTITION_LEFS="$(TOP_PARTITION_LEFS)" TOP_PARTITION_LIBS="$(TOP_PARTITION_LIBS)" \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	openroad -no_init -exit -threads $(TOP_THREADS)

.PHONY: top-synth top-floorplan top-place top-congestion top-early top-clean top-force
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-place: $(TOP_BUILD)/3_place.odb
top-congestion: $(TOP_BUILD)/3_congestion.rpt

# synthesis
$(TOP_BUILD)/ports/%.sv: $(TOP_RTL_DIR)/%.sv
	mkdir -p $(@D)
	sed -n '1,/^);/p' $< > $@
	echo endmodule >> $@

TOP_SYNTH_INPUTS = $(TOP_VERILOG_FILES) $(TOP_SDC) $(TOP_FLOW)/config.mk $(TOP_PARTITION_LEFS) $(TOP_PARTITION_LIBS)

$(TOP_BUILD)/sum/synth: $(TOP_SYNTH_INPUTS) top-force
	@$(call top_sum,$(TOP_SYNTH_INPUTS),$(TOP_VERILOG_FILES))

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/sum/synth
	rm -rf $(TOP_ORFS)
	mkdir -p $(TOP_BUILD)/logs
	TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
		DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) WORK_HOME=$(abspath $(TOP_ORFS)) NUM_CORES=$(TOP_THREADS) \
		TOP_VERILOG_FILES="$(abspath $(TOP_VERILOG_FILES))" TOP_RTL_DIR=$(abspath $(TOP_RTL_DIR)) TOP_SDC=$(abspath $(TOP_SDC)) \
		TOP_PARTITION_LEFS="$(abspath $(TOP_PARTITION_LEFS))" TOP_PARTITION_LIBS="$(abspath $(TOP_PARTITION_LIBS))" \
		DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
		$(abspath $(TOP_ORFS_RESULTS))/1_2_yosys.v > $(TOP_BUILD)/logs/1_synth.log 2>&1
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(TOP_ORFS)/reports/asap7/cta_top/base/synth_stat.txt $(TOP_BUILD)/1_synth_stat.txt

# floorplan: outline, partitions, rows, taps, pins, power grid
TOP_FLOORPLAN_INPUTS = $(TOP_BUILD)/1_synth.v $(TOP_PARTITION_LEFS) \
	$(TOP_FLOW)/load.tcl $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/pdn.tcl

$(TOP_BUILD)/sum/floorplan: $(TOP_FLOORPLAN_INPUTS) top-force
	@$(call top_sum,$(TOP_FLOORPLAN_INPUTS))

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/sum/floorplan
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/2_floorplan.log $(TOP_FLOW)/floorplan.tcl > $(TOP_BUILD)/logs/2_floorplan.out 2>&1

# global placement
TOP_GLOBAL_PLACE_INPUTS = $(TOP_BUILD)/2_floorplan.odb $(TOP_SDC) $(TOP_PARTITION_LIBS) $(TOP_FLOW)/load.tcl \
	$(TOP_FLOW)/global_place.tcl

$(TOP_BUILD)/sum/global_place: $(TOP_GLOBAL_PLACE_INPUTS) top-force
	@$(call top_sum,$(TOP_GLOBAL_PLACE_INPUTS))

$(TOP_BUILD)/3_1_global_place.odb: $(TOP_BUILD)/sum/global_place
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/3_1_global_place.log $(TOP_FLOW)/global_place.tcl > $(TOP_BUILD)/logs/3_1_global_place.out 2>&1

# port buffers, electrical and timing repair, legal placement
TOP_PLACE_INPUTS = $(TOP_BUILD)/3_1_global_place.odb $(TOP_SDC) $(TOP_PARTITION_LIBS) $(TOP_FLOW)/load.tcl \
	$(TOP_FLOW)/place.tcl

$(TOP_BUILD)/sum/place: $(TOP_PLACE_INPUTS) top-force
	@$(call top_sum,$(TOP_PLACE_INPUTS))

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/sum/place
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/3_place.log $(TOP_FLOW)/place.tcl > $(TOP_BUILD)/logs/3_place.out 2>&1

# global route of the placed top: congestion and picture
TOP_CONGESTION_INPUTS = $(TOP_BUILD)/3_place.odb $(TOP_FLOW)/load.tcl $(TOP_FLOW)/congestion.tcl $(TOP_FLOW)/picture.py

$(TOP_BUILD)/sum/congestion: $(TOP_CONGESTION_INPUTS) top-force
	@$(call top_sum,$(TOP_CONGESTION_INPUTS))

$(TOP_BUILD)/3_congestion.rpt: $(TOP_BUILD)/sum/congestion
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/3_congestion.log $(TOP_FLOW)/congestion.tcl > $(TOP_BUILD)/logs/3_congestion.out 2>&1
	sed -n '/Final congestion report/,/^Total/p' $(TOP_BUILD)/logs/3_congestion.log >> $@

# constraints and taps before routing
top-early: $(TOP_BUILD)/3_place.odb
	signoff run signoff/cta_top.toml --early $(TOP_BUILD)/3_place.def

top-clean:
	rm -rf $(TOP_BUILD)

top-force:
