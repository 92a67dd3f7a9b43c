TOP_BUILD ?= build/flow/cta_top
TOP_RTL_DIR ?= rtl
TOP_SLICE_ABSTRACT ?= build/flow/cta_slice/abstract
TOP_ELIG_ABSTRACT ?= build/flow/cta_elig/abstract
TOP_THREADS ?= 6

TOP_FLOW := flow/cta_top
TOP_SDC := constraints/cta_top.func.sdc
# the partitions enter synthesis as their port declarations only, and stay black boxes
TOP_VERILOG_FILES = $(addprefix $(TOP_RTL_DIR)/,cta_pkg.sv cta_sync.sv cta_reset_sync.sv cta_clock_gate.sv cta_top.sv) \
	$(wildcard $(TOP_RTL_DIR)/top_*.sv) $(TOP_BUILD)/ports/cta_slice.sv $(TOP_BUILD)/ports/cta_elig.sv
# The partitions' final views once their back end has written them. Until then the placed abstracts stand
# in, with run-time copies of their timing views that carry a partition's own tree (placed_view.py).
top_final_lef = $(wildcard $(1)/$(2)_final.lef)
top_final_lib = $(firstword $(wildcard $(addprefix $(1)/$(2)_final_,$(3).lib $(4).lib)))
top_lef = $(firstword $(call top_final_lef,$(1),$(2)) $(1)/$(2).lef)
top_lib = $(firstword $(call top_final_lib,$(1),$(2),$(3),$(4)) $(TOP_BUILD)/placed_views/$(2)_$(3).lib)
# The top reads each partition's abstract from a copy of its own, with the obstructions over the whole
# outline (abstract_lef.py), which changes only with the content, so that the routed abstract starts the
# floorplan again only where its pins differ from the placed one's.
TOP_PARTITION_LEFS = $(TOP_BUILD)/lef/cta_slice.lef $(TOP_BUILD)/lef/cta_elig.lef
TOP_PARTITION_LIBS = $(call top_lib,$(TOP_SLICE_ABSTRACT),cta_slice,ss,slow) \
	$(call top_lib,$(TOP_ELIG_ABSTRACT),cta_elig,ss,slow)
TOP_PARTITION_TIMING = $(TOP_PARTITION_LIBS) $(call top_lib,$(TOP_SLICE_ABSTRACT),cta_slice,ff,fast) \
	$(call top_lib,$(TOP_ELIG_ABSTRACT),cta_elig,ff,fast)
# A partition's new timing views (its routed views, or a swap of threshold flavours) re-time the top and
# move no cell of it, so the layout stages only need the views to exist, and the final timing runs again
# on them. A new abstract (LEF) starts the floorplan again.
TOP_SLICE_GDS ?= build/flow/cta_slice/final.gds
TOP_ELIG_GDS ?= build/flow/cta_elig/final.gds
TOP_PARTITION_GDS = $(TOP_SLICE_GDS) $(TOP_ELIG_GDS)
TOP_ORFS = $(TOP_BUILD)/orfs
TOP_TIMING_REPORTS = $(foreach mode,func shift,$(foreach corner,ss ff,$(TOP_BUILD)/reports/6_final_$(mode)_$(corner).rpt))
TOP_ORFS_RESULTS = $(TOP_ORFS)/results/asap7/cta_top/base

# stages run again when the content of their inputs changes, not their time stamps
top_sum = mkdir -p $(@D) && { md5sum $(sort $(1)) && echo '$(strip $(2))'; } > $@.next && \
	if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

TOP_OPENROAD = env TOP_BUILD=$(TOP_BUILD) TOP_FLOW=$(TOP_FLOW) TOP_SDC=$(TOP_SDC) \
	TOP_PARTITION_LEFS="$(TOP_PARTITION_LEFS)" TOP_PARTITION_LIBS="$(TOP_PARTITION_LIBS)" \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	openroad -no_init -exit -threads $(TOP_THREADS)

.PHONY: top-synth top-floorplan top-place top-congestion top-cts top-global-route top-route top-timing top-gds \
	top-picture top-gds-partial top top-early top-clean top-force
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-place: $(TOP_BUILD)/3_place.odb
top-congestion: $(TOP_BUILD)/3_congestion.rpt
top-cts: $(TOP_BUILD)/4_cts.odb
top-global-route: $(TOP_BUILD)/5_1_grt.odb
top-route: $(TOP_BUILD)/final.odb
top-timing: $(TOP_TIMING_REPORTS)
top-gds: $(TOP_BUILD)/final.gds
top-gds-partial: $(TOP_BUILD)/final_partial.gds $(TOP_BUILD)/final_partial.png
top-picture: $(TOP_BUILD)/final.png
top: top-timing top-gds top-picture

$(TOP_BUILD)/lef/cta_slice.lef: $(call top_lef,$(TOP_SLICE_ABSTRACT),cta_slice) $(TOP_FLOW)/abstract_lef.py top-force
	@mkdir -p $(@D)
	@python3 $(TOP_FLOW)/abstract_lef.py $< $@.next
	@cmp -s $@.next $@ && rm $@.next || { mv $@.next $@ && echo "top: abstract $< in use"; }

$(TOP_BUILD)/lef/cta_elig.lef: $(call top_lef,$(TOP_ELIG_ABSTRACT),cta_elig) $(TOP_FLOW)/abstract_lef.py top-force
	@mkdir -p $(@D)
	@python3 $(TOP_FLOW)/abstract_lef.py $< $@.next
	@cmp -s $@.next $@ && rm $@.next || { mv $@.next $@ && echo "top: abstract $< in use"; }

# run-time copies of the placed timing views
$(TOP_BUILD)/placed_views/cta_slice_%.lib: $(TOP_SLICE_ABSTRACT)/cta_slice_%.lib $(TOP_FLOW)/placed_view.py
	mkdir -p $(@D)
	python3 $(TOP_FLOW)/placed_view.py --corner $* $< $@

$(TOP_BUILD)/placed_views/cta_elig_%.lib: $(TOP_ELIG_ABSTRACT)/cta_elig_%.lib $(TOP_FLOW)/placed_view.py
	mkdir -p $(@D)
	python3 $(TOP_FLOW)/placed_view.py --corner $* $< $@

# synthesis
$(TOP_BUILD)/ports/%.sv: $(TOP_RTL_DIR)/%.sv
	mkdir -p $(@D)
	sed -n '1,/^);/p' $< > $@
	echo endmodule >> $@

# The platform's list, the flop without a scan twin, and the AND-OR gates of five and more inputs: their
# pins stand on neighbouring M1 columns, and after three passes of the top's detailed route AO221x1 and
# AO222x2 carried 0.47 and 0.41 markers a cell against 0.01 on buffers and inverters, 61% of the markers
# on a tenth of the cells (run cta_top_15), as in cta_elig (run cta_elig_backend_9)
TOP_SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* \
	AO221x*_ASAP7* AO222x*_ASAP7* AO32x*_ASAP7* AO322x*_ASAP7* AO33*_ASAP7* \
	OA221x*_ASAP7* OA222x*_ASAP7* OA33*_ASAP7* AOI221x*_ASAP7* AND5x*_ASAP7* OR5x*_ASAP7*

# the partitions are black boxes here, so their changing views do not start synthesis again
TOP_SYNTH_INPUTS = $(TOP_VERILOG_FILES) $(TOP_SDC) $(TOP_FLOW)/config.mk

$(TOP_BUILD)/sum/synth: $(TOP_SYNTH_INPUTS) top-force
	@$(call top_sum,$(TOP_SYNTH_INPUTS),$(TOP_VERILOG_FILES) $(TOP_SYNTH_DONT_USE))

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/sum/synth
	rm -rf $(TOP_ORFS)
	mkdir -p $(TOP_BUILD)/logs
	TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
		DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) WORK_HOME=$(abspath $(TOP_ORFS)) NUM_CORES=$(TOP_THREADS) \
		TOP_VERILOG_FILES="$(abspath $(TOP_VERILOG_FILES))" TOP_RTL_DIR=$(abspath $(TOP_RTL_DIR)) TOP_SDC=$(abspath $(TOP_SDC)) \
		TOP_PARTITION_LEFS="$(abspath $(TOP_PARTITION_LEFS))" TOP_PARTITION_LIBS="$(abspath $(wildcard $(TOP_PARTITION_LIBS)))" \
		DONT_USE_CELLS="$(TOP_SYNTH_DONT_USE)" \
		$(abspath $(TOP_ORFS_RESULTS))/1_2_yosys.v > $(TOP_BUILD)/logs/1_synth.log 2>&1
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(TOP_ORFS)/reports/asap7/cta_top/base/synth_stat.txt $(TOP_BUILD)/1_synth_stat.txt

# floorplan: outline, partitions, rows, taps, pins, power grid
TOP_FLOORPLAN_INPUTS = $(TOP_BUILD)/1_synth.v $(TOP_PARTITION_LEFS) \
	$(TOP_FLOW)/load.tcl $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/scan.tcl \
	flow/common/scan.tcl

$(TOP_BUILD)/sum/floorplan: $(TOP_FLOORPLAN_INPUTS) top-force
	@$(call top_sum,$(TOP_FLOORPLAN_INPUTS))

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/sum/floorplan
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/2_floorplan.log $(TOP_FLOW)/floorplan.tcl > $(TOP_BUILD)/logs/2_floorplan.out 2>&1

# global placement
TOP_GLOBAL_PLACE_INPUTS = $(TOP_BUILD)/2_floorplan.odb $(TOP_SDC) $(TOP_FLOW)/load.tcl $(TOP_FLOW)/global_place.tcl \
	$(TOP_FLOW)/bands.tcl

$(TOP_BUILD)/sum/global_place: $(TOP_GLOBAL_PLACE_INPUTS) top-force
	@$(call top_sum,$(TOP_GLOBAL_PLACE_INPUTS))

$(TOP_BUILD)/3_1_global_place.odb: $(TOP_BUILD)/sum/global_place | $(TOP_PARTITION_TIMING)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/3_1_global_place.log $(TOP_FLOW)/global_place.tcl > $(TOP_BUILD)/logs/3_1_global_place.out 2>&1

# port buffers, electrical and timing repair, legal placement
TOP_PLACE_INPUTS = $(TOP_BUILD)/3_1_global_place.odb $(TOP_SDC) $(TOP_FLOW)/load.tcl $(TOP_FLOW)/place.tcl \
	$(TOP_FLOW)/scan.tcl $(TOP_FLOW)/stations.tcl

$(TOP_BUILD)/sum/place: $(TOP_PLACE_INPUTS) top-force
	@$(call top_sum,$(TOP_PLACE_INPUTS))

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/sum/place | $(TOP_PARTITION_TIMING)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/3_place.log $(TOP_FLOW)/place.tcl > $(TOP_BUILD)/logs/3_place.out 2>&1

# global route of the placed top: congestion and picture
TOP_CONGESTION_INPUTS = $(TOP_BUILD)/3_place.odb $(TOP_FLOW)/load.tcl $(TOP_FLOW)/congestion.tcl $(TOP_FLOW)/route_layers.tcl \
	$(TOP_FLOW)/picture.py

$(TOP_BUILD)/sum/congestion: $(TOP_CONGESTION_INPUTS) top-force
	@$(call top_sum,$(TOP_CONGESTION_INPUTS))

$(TOP_BUILD)/3_congestion.rpt: $(TOP_BUILD)/sum/congestion
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/3_congestion.log $(TOP_FLOW)/congestion.tcl > $(TOP_BUILD)/logs/3_congestion.out 2>&1
	sed -n '/Final congestion report/,/^Total/p' $(TOP_BUILD)/logs/3_congestion.log >> $@

# H-tree and the top's own trees, then padding and repair with the tree built
TOP_CTS_INPUTS = $(TOP_BUILD)/3_place.odb $(TOP_SDC) $(TOP_FLOW)/load.tcl $(TOP_FLOW)/htree.tcl \
	$(TOP_FLOW)/cts.tcl $(TOP_FLOW)/post_cts.tcl $(TOP_FLOW)/chains.tcl $(TOP_FLOW)/returns.tcl $(TOP_FLOW)/clock_report.tcl \
	$(TOP_FLOW)/skew.tcl
# TOP_SKEW = 1 takes the landing register bands' clocks through one more buffer (skew.tcl), on trial
TOP_SKEW ?= 0

$(TOP_BUILD)/sum/cts: $(TOP_CTS_INPUTS) top-force
	@$(call top_sum,$(TOP_CTS_INPUTS),skew $(TOP_SKEW))

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/sum/cts | $(TOP_PARTITION_TIMING)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/4_1_cts.log $(TOP_FLOW)/cts.tcl > $(TOP_BUILD)/logs/4_1_cts.out 2>&1
	TOP_SKEW=$(TOP_SKEW) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/4_2_post_cts.log $(TOP_FLOW)/post_cts.tcl > $(TOP_BUILD)/logs/4_2_post_cts.out 2>&1

# global route and repair on its estimate
TOP_GRT_INPUTS = $(TOP_BUILD)/4_cts.odb $(TOP_SDC) $(TOP_FLOW)/load.tcl \
	$(TOP_FLOW)/overflow.tcl $(TOP_FLOW)/returns.tcl $(TOP_FLOW)/global_route.tcl $(TOP_FLOW)/route_layers.tcl \
	$(TOP_FLOW)/picture.py

# TOP_GRT_REPAIR = 0 hands the first route on without the repair at global route
TOP_GRT_REPAIR ?= 1
# TOP_GRT_ALLOW_OVERFLOW = 1 keeps a database whose table still shows overflow, for a bounded detailed
# route that shows which of it is real; the overflow stays in the report
TOP_GRT_ALLOW_OVERFLOW ?= 0

$(TOP_BUILD)/sum/global_route: $(TOP_GRT_INPUTS) top-force
	@$(call top_sum,$(TOP_GRT_INPUTS),repair $(TOP_GRT_REPAIR) allow $(TOP_GRT_ALLOW_OVERFLOW))

# The router's layer tables go into the overflow report. A database whose table still shows
# overflow is set aside, so that detailed routing never starts from it.
$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/sum/global_route | $(TOP_PARTITION_TIMING)
	rm -f $@ $(TOP_BUILD)/5_1_grt_overflow.odb $(TOP_BUILD)/reports/5_1_overflow.rpt
	TOP_GRT_REPAIR=$(TOP_GRT_REPAIR) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/5_1_grt.log $(TOP_FLOW)/global_route.tcl \
		> $(TOP_BUILD)/logs/5_1_grt.out 2>&1; \
	status=$$?; \
	sed -n '/Final congestion report/,/^Total/p' $(TOP_BUILD)/logs/5_1_grt.log >> $(TOP_BUILD)/reports/5_1_overflow.rpt; \
	overflow=$$(sed -n '/Final congestion report/,/^Total/p' $(TOP_BUILD)/logs/5_1_grt.log | awk '/^Total/ {last = $$NF} END {print last}'); \
	cat $(TOP_BUILD)/reports/5_1_overflow.rpt; \
	if [ $$status -eq 0 ] && [ "$$overflow" != "0" ] && [ "$(TOP_GRT_ALLOW_OVERFLOW)" = 1 ]; then \
		echo "global route: overflow $$overflow kept for a bounded detailed route"; \
	elif [ $$status -eq 0 ] && [ "$$overflow" != "0" ]; then mv $@ $(TOP_BUILD)/5_1_grt_overflow.odb; status=1; fi; \
	exit $$status

# detailed route, fill and the final database, DEF and netlist
TOP_ROUTE_INPUTS = $(TOP_BUILD)/5_1_grt.odb $(TOP_FLOW)/load.tcl $(TOP_FLOW)/detail_route.tcl $(TOP_FLOW)/fill.tcl

# the router's last pass: 16 for the hand-off, fewer for a bounded first route of an overflowing database
TOP_DROUTE_END_ITER ?= 16

$(TOP_BUILD)/sum/route: $(TOP_ROUTE_INPUTS) top-force
	@$(call top_sum,$(TOP_ROUTE_INPUTS),end_iter=$(TOP_DROUTE_END_ITER))

$(TOP_BUILD)/5_3_fill.odb: $(TOP_BUILD)/sum/route | $(TOP_PARTITION_LIBS)
	TOP_DROUTE_END_ITER=$(TOP_DROUTE_END_ITER) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/5_2_route.log $(TOP_FLOW)/detail_route.tcl \
		> $(TOP_BUILD)/logs/5_2_route.out 2>&1

# flavour swaps on the extracted parasitics, and the final database, DEF and netlist
TOP_ECO_INPUTS = $(TOP_BUILD)/5_3_fill.odb $(TOP_SDC) $(TOP_FLOW)/load.tcl $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/extract.tcl

$(TOP_BUILD)/sum/eco: $(TOP_ECO_INPUTS) top-force
	@$(call top_sum,$(TOP_ECO_INPUTS))

$(TOP_BUILD)/5_4_swapped.odb: $(TOP_BUILD)/sum/eco | $(TOP_PARTITION_TIMING)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/5_3_eco.log $(TOP_FLOW)/eco.tcl > $(TOP_BUILD)/logs/5_3_eco.out 2>&1

# larger and new cells on the swapped database, their nets routed again (eco_size.tcl), with TOP_ECO_SIZE =
# 1; TOP_ECO_END_ITER bounds the router's passes. Off by default: in run cta_top_25 its detailed route of
# the changed nets stood at 7,605 markers half way through its first pass, and the swapped database was
# handed on as the final one
TOP_ECO_SIZE ?= 0
TOP_ECO_END_ITER ?= 3
TOP_SIZE_INPUTS = $(TOP_BUILD)/5_4_swapped.odb $(TOP_SDC) $(TOP_FLOW)/load.tcl $(TOP_FLOW)/eco_size.tcl \
	$(TOP_FLOW)/extract.tcl $(TOP_FLOW)/chains.tcl $(TOP_FLOW)/eco_route.tcl $(TOP_FLOW)/eco_attempts.tcl

$(TOP_BUILD)/sum/eco_size: $(TOP_SIZE_INPUTS) top-force
	@$(call top_sum,$(TOP_SIZE_INPUTS),size $(TOP_ECO_SIZE) end_iter=$(TOP_ECO_END_ITER))

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/sum/eco_size | $(TOP_PARTITION_TIMING)
	rm -f $(TOP_BUILD)/5_4_placed.odb
	TOP_ECO_SIZE=$(TOP_ECO_SIZE) TOP_ECO_END_ITER=$(TOP_ECO_END_ITER) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/5_4_size.log \
		$(TOP_FLOW)/eco_size.tcl > $(TOP_BUILD)/logs/5_4_size.out 2>&1
	if [ -f $(TOP_BUILD)/5_4_placed.odb ]; then \
		env TOP_BUILD=$(TOP_BUILD) TOP_FLOW=$(TOP_FLOW) TOP_SDC=$(TOP_SDC) TOP_PARTITION_LEFS="$(TOP_PARTITION_LEFS)" \
		TOP_PARTITION_LIBS="$(TOP_PARTITION_LIBS)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TOP_THREADS=$(TOP_THREADS) \
		TOP_ECO_END_ITER=$(TOP_ECO_END_ITER) tclsh $(TOP_FLOW)/eco_attempts.tcl; fi

# extracted timing, one session for each mode and corner
$(TOP_BUILD)/reports/6_final_%.rpt: $(TOP_BUILD)/final.odb $(TOP_FLOW)/final_timing.tcl $(TOP_FLOW)/load.tcl \
	$(TOP_PARTITION_TIMING) constraints/cta_top.func.sdc constraints/cta_top.shift.sdc
	env TOP_MODE=$(word 1,$(subst _, ,$*)) TOP_CORNER=$(word 2,$(subst _, ,$*)) \
		$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/6_final_$*.log $(TOP_FLOW)/final_timing.tcl > $(TOP_BUILD)/logs/6_final_$*.out 2>&1

# the assembled GDS: the top's own cells and wires with the partitions' final layouts
TOP_KLAYOUT_LEFS = $(PLATFORM_LEF_DIR)/asap7_tech_1x_201209.lef $(addprefix $(PLATFORM_LEF_DIR)/asap7sc7p5t_28_,L_1x_220121a.lef \
	R_1x_220121a.lef SL_1x_220121a.lef) $(TOP_PARTITION_LEFS)
PLATFORM_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
TOP_CELL_GDS = $(addprefix $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_,L_220121a.gds R_220121a.gds SL_220121a.gds)

$(TOP_BUILD)/klayout.lyt: $(TOP_BUILD)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $@ --lef-files $(abspath $(TOP_KLAYOUT_LEFS)) --reference-dir $(abspath $(TOP_BUILD))

# def2stream.py writes the GDS; the name keeps its .gds, which tells klayout the format
top_stream = cd $(TOP_BUILD) && GDS_ALLOW_EMPTY='$(1)' klayout -zz -rd design_name=cta_top -rd in_def=final.def \
	-rd in_files="$(TOP_CELL_GDS) $(abspath $(2))" -rd seal_file="" -rd out_file=$(basename $(notdir $(3))).part.gds \
	-rd tech_file=klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > logs/$(notdir $(3)).log 2>&1 \
	|| { tail -20 logs/$(notdir $(3)).log; exit 1; }; mv $(basename $(notdir $(3))).part.gds $(notdir $(3))

# The register files have no layout in the kit, and the partitions' layouts keep them as empty cells.
TOP_GDS_EMPTY = fakeregfile_128x64|fakeregfile_64x64

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(TOP_BUILD)/klayout.lyt $(TOP_PARTITION_GDS)
	$(call top_stream,^($(TOP_GDS_EMPTY))$$,$(TOP_PARTITION_GDS),$@)

# The same merge with the partition layouts that exist so far, the others left as empty cells. It tries the
# stage before the partitions' back end has finished, and is never the hand-off GDS.
TOP_GDS_PRESENT = $(wildcard $(TOP_PARTITION_GDS))
TOP_GDS_ABSENT = $(subst $(eval) ,|,$(strip $(if $(wildcard $(TOP_SLICE_GDS)),,cta_slice) $(if $(wildcard $(TOP_ELIG_GDS)),,cta_elig)))

$(TOP_BUILD)/final_partial.gds: $(TOP_BUILD)/final.odb $(TOP_BUILD)/klayout.lyt $(TOP_GDS_PRESENT)
	$(call top_stream,^($(TOP_GDS_EMPTY)$(if $(TOP_GDS_ABSENT),|$(TOP_GDS_ABSENT)))$$,$(TOP_GDS_PRESENT),$@)

# picture of the routed top for the README
$(TOP_BUILD)/final%png: $(TOP_BUILD)/final%gds $(TOP_FLOW)/final_picture.py
	klayout -zz -r $(TOP_FLOW)/final_picture.py -rd gds=$< -rd image=$@ > $(TOP_BUILD)/logs/$(notdir $@).log 2>&1

# constraints and taps before routing
top-early: $(TOP_BUILD)/3_place.odb
	signoff run signoff/cta_top.toml --early $(TOP_BUILD)/3_place.def

top-clean:
	rm -rf $(TOP_BUILD)

top-force:
