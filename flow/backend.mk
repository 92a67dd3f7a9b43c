BACKEND_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BACKEND_BUILD ?= $(BACKEND_ROOT)/build/flow
BACKEND_THREADS ?= 4
# the detailed router's last pass, counted from 0 (detail_route.tcl), a level's own unless set on the
# command line; each level's passes shorten as its markers fall
cta_slice_DROUTE_END_ITER = 16
cta_elig_DROUTE_END_ITER = 16
# rounds of the repair stage (repair.tcl): cta_elig's first round had not ended after two hours, its late
# passes taking half an hour each in the ports' state region (run cta_elig_backend_15), so it keeps the
# ECO's database and its markers stand in the sign-off's pending list; the slice's first round on the 7
# nets of run cta_slice_backend_18's 9 markers read 180, 77 and 81 markers in its first passes and was
# stopped, so the slice keeps its ECO's database too
cta_slice_REPAIR_ROUNDS = 0
cta_elig_REPAIR_ROUNDS = 0
BACKEND_PYTHON ?= python3
# ECO_NEW_CELLS = 0 keeps the ECO to its flavour swaps (eco.tcl), a level's own unless set on the command
# line: cta_elig's new cells' route did not converge in the ports' state region (run cta_elig_backend_14)
cta_slice_ECO_NEW_CELLS = 1
cta_elig_ECO_NEW_CELLS = 0
ASAP7 = $(FLOW_HOME)/platforms/asap7

# the synthesis list; the stages below free the hold cells themselves where they need them
BACKEND_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

BACKEND_COMMON = $(addprefix $(BACKEND_ROOT)/flow/common/,setup.tcl checks.tcl reports.tcl run_stage.py)
BACKEND_CELL_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
BACKEND_CELL_GDS = $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: BACKEND_FORCE
BACKEND_FORCE:

# $(1) level, $(2) its SRAM
define backend_rules
$(1)_BACKEND = $(BACKEND_BUILD)/$(1)
$(1)_BACKEND_SDC = $(BACKEND_ROOT)/constraints/$(1).func.sdc $(BACKEND_ROOT)/constraints/$(1).shift.sdc
$(1)_BACKEND_RUN = mkdir -p $$($(1)_BACKEND) && cd $$($(1)_BACKEND) && env LEVEL=$(1) BUILD_DIR=$$($(1)_BACKEND) \
  PROJECT_ROOT=$(BACKEND_ROOT) PARTITION_THREADS=$(BACKEND_THREADS) DONT_USE="$(BACKEND_DONT_USE)" \
  ECO_NEW_CELLS=$(or $(ECO_NEW_CELLS),$($(1)_ECO_NEW_CELLS)) \
  DROUTE_END_ITER=$(or $(DROUTE_END_ITER),$($(1)_DROUTE_END_ITER)) \
  REPAIR_ROUNDS=$(or $(REPAIR_ROUNDS),$($(1)_REPAIR_ROUNDS)) \
  $(BACKEND_PYTHON) $(BACKEND_ROOT)/flow/common/run_stage.py

.PHONY: $(1)-cts $(1)-global-route $(1)-route $(1)-eco $(1)-repair $(1)-final $(1)-report $(1)-gds $(1)-final-views $(1)-picture $(1)-backend
$(1)-cts: $$($(1)_BACKEND)/cts.odb
$(1)-global-route: $$($(1)_BACKEND)/global_route.odb
$(1)-route: $$($(1)_BACKEND)/route.odb
$(1)-eco: $$($(1)_BACKEND)/eco.odb
$(1)-repair: $$($(1)_BACKEND)/repair.odb
$(1)-final: $$($(1)_BACKEND)/final.odb
$(1)-report: $$($(1)_BACKEND)/reports/final_func.clock $$($(1)_BACKEND)/reports/final_shift.clock
$(1)-gds: $$($(1)_BACKEND)/final.gds
$(1)-picture: $$($(1)_BACKEND)/final.png
$(1)-final-views: $$($(1)_BACKEND)/abstract/$(1)_final_ss.lib $$($(1)_BACKEND)/abstract/$(1)_final_tt.lib \
  $$($(1)_BACKEND)/abstract/$(1)_final_ff.lib \
  $$($(1)_BACKEND)/abstract/$(1)_final.lef
$(1)-backend: $(1)-report $(1)-gds $(1)-final-views

# clock tree with the SRAMs on the register tree, then repair at both corners
$$($(1)_BACKEND)/cts.sha: $$($(1)_BACKEND)/place.odb BACKEND_FORCE
	@$(BACKEND_PYTHON) $(BACKEND_ROOT)/flow/common/stamp.py $$@ $$< $$($(1)_BACKEND_SDC) \
	  $(BACKEND_ROOT)/flow/$(1)/settings.tcl $(BACKEND_COMMON) $(BACKEND_ROOT)/flow/common/clock.tcl \
	  $(BACKEND_ROOT)/flow/common/cts.tcl --text "$(BACKEND_DONT_USE)"

$$($(1)_BACKEND)/cts.odb: $$($(1)_BACKEND)/cts.sha
	$$($(1)_BACKEND_RUN) cts $(BACKEND_ROOT)/flow/common/cts.tcl $$@

# global route, judged before the detailed router starts
$$($(1)_BACKEND)/global_route.sha: $$($(1)_BACKEND)/cts.odb BACKEND_FORCE
	@$(BACKEND_PYTHON) $(BACKEND_ROOT)/flow/common/stamp.py $$@ $$< $$($(1)_BACKEND_SDC) \
	  $(BACKEND_ROOT)/flow/$(1)/settings.tcl $(BACKEND_COMMON) $(BACKEND_ROOT)/flow/common/global_route.tcl \
	  --text "$(BACKEND_DONT_USE) $(BACKEND_THREADS)"

$$($(1)_BACKEND)/global_route.odb: $$($(1)_BACKEND)/global_route.sha
	$$($(1)_BACKEND_RUN) global_route $(BACKEND_ROOT)/flow/common/global_route.tcl $$@

# detailed route and fill
$$($(1)_BACKEND)/route.sha: $$($(1)_BACKEND)/global_route.odb BACKEND_FORCE
	@$(BACKEND_PYTHON) $(BACKEND_ROOT)/flow/common/stamp.py $$@ $$< \
	  $(BACKEND_ROOT)/flow/$(1)/settings.tcl $(BACKEND_COMMON) $(BACKEND_ROOT)/flow/common/detail_route.tcl \
	  --text "$(BACKEND_THREADS) end_iter=$(or $(DROUTE_END_ITER),$($(1)_DROUTE_END_ITER))"

$$($(1)_BACKEND)/route.odb: $$($(1)_BACKEND)/route.sha
	$$($(1)_BACKEND_RUN) route $(BACKEND_ROOT)/flow/common/detail_route.tcl $$@

# the last repairs on the routed database
$$($(1)_BACKEND)/eco.sha: $$($(1)_BACKEND)/route.odb BACKEND_FORCE
	@$(BACKEND_PYTHON) $(BACKEND_ROOT)/flow/common/stamp.py $$@ $$< $$($(1)_BACKEND_SDC) \
	  $(BACKEND_ROOT)/flow/$(1)/settings.tcl $(BACKEND_COMMON) $(BACKEND_ROOT)/flow/common/eco.tcl \
	  $(BACKEND_ROOT)/flow/common/eco_shift.tcl $(BACKEND_ROOT)/flow/common/eco_route.tcl \
	  --text "$(BACKEND_DONT_USE) $(BACKEND_THREADS) new cells $(or $(ECO_NEW_CELLS),$($(1)_ECO_NEW_CELLS))"

$$($(1)_BACKEND)/eco.odb: $$($(1)_BACKEND)/eco.sha
	$$($(1)_BACKEND_RUN) eco $(BACKEND_ROOT)/flow/common/eco.tcl $$@

# a second round of the last repairs on the final database, against the sign-off run's parasitics; the
# stages after it follow the new database's content
.PHONY: $(1)-eco-signoff
$(1)-eco-signoff:
	$$(if $$(wildcard $(BACKEND_ROOT)/build/signoff/$(1)/parasitics/SS.spef),,$$(error no sign-off parasitics of $(1)))
	cd $$($(1)_BACKEND) && env ECO_INPUT=$$($(1)_BACKEND)/final.odb \
	  ECO_PARASITICS=$(BACKEND_ROOT)/build/signoff/$(1)/parasitics LEVEL=$(1) BUILD_DIR=$$($(1)_BACKEND) \
	  PROJECT_ROOT=$(BACKEND_ROOT) PARTITION_THREADS=$(BACKEND_THREADS) DONT_USE="$(BACKEND_DONT_USE)" \
	  ECO_NEW_CELLS=$(or $(ECO_NEW_CELLS),$($(1)_ECO_NEW_CELLS)) DROUTE_END_ITER=$(or $(DROUTE_END_ITER),$($(1)_DROUTE_END_ITER)) \
	  $(BACKEND_PYTHON) $(BACKEND_ROOT)/flow/common/run_stage.py eco_signoff $(BACKEND_ROOT)/flow/common/eco.tcl \
	  $$($(1)_BACKEND)/eco.odb
	$$(MAKE) --no-print-directory -f $(BACKEND_ROOT)/Makefile -C $(BACKEND_ROOT) $(1)-backend

# the router's last markers: their nets routed again on the routed database (repair.tcl)
$$($(1)_BACKEND)/repair.sha: $$($(1)_BACKEND)/eco.odb BACKEND_FORCE
	@$(BACKEND_PYTHON) $(BACKEND_ROOT)/flow/common/stamp.py $$@ $$< $$($(1)_BACKEND)/reports/eco_final.drc \
	  $(BACKEND_ROOT)/flow/$(1)/settings.tcl $(BACKEND_COMMON) $(BACKEND_ROOT)/flow/common/repair.tcl \
	  $(BACKEND_ROOT)/flow/common/repair_round.tcl $(BACKEND_ROOT)/flow/common/markers.tcl \
	  $(BACKEND_ROOT)/flow/common/eco_route.tcl \
	  --text "$(BACKEND_THREADS) rounds $(or $(REPAIR_ROUNDS),$($(1)_REPAIR_ROUNDS))"

$$($(1)_BACKEND)/repair.odb: $$($(1)_BACKEND)/repair.sha
	$$($(1)_BACKEND_RUN) repair $(BACKEND_ROOT)/flow/common/repair.tcl $$@

# final database, DEF, netlist and parasitics
$$($(1)_BACKEND)/final.sha: $$($(1)_BACKEND)/repair.odb BACKEND_FORCE
	@$(BACKEND_PYTHON) $(BACKEND_ROOT)/flow/common/stamp.py $$@ $$< $(BACKEND_COMMON) \
	  $(BACKEND_ROOT)/flow/common/finish.tcl

$$($(1)_BACKEND)/final.odb $$($(1)_BACKEND)/final.def $$($(1)_BACKEND)/final.spef &: $$($(1)_BACKEND)/final.sha
	$$($(1)_BACKEND_RUN) final $(BACKEND_ROOT)/flow/common/finish.tcl $$($(1)_BACKEND)/final.odb \
	  $$($(1)_BACKEND)/final.def $$($(1)_BACKEND)/final.v $$($(1)_BACKEND)/final.spef

# routed timing, one session a mode
$$($(1)_BACKEND)/reports/final_%.clock: $$($(1)_BACKEND)/final.odb $$($(1)_BACKEND)/final.spef \
  $(BACKEND_ROOT)/constraints/$(1).%.sdc $(BACKEND_ROOT)/flow/common/timing_final.tcl $(BACKEND_ROOT)/flow/common/clock.tcl
	$$($(1)_BACKEND_RUN) timing_$$* $(BACKEND_ROOT)/flow/common/timing_final.tcl $$@

# stream with the platform's layer map; the LEF paths of the technology file count from the DEF's folder
$$($(1)_BACKEND)/final.gds: $$($(1)_BACKEND)/final.def
	$(BACKEND_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	  --output $$($(1)_BACKEND)/final.lyt --lef-files $(BACKEND_CELL_LEFS) $(ASAP7)/lef/$(2).lef \
	  --reference-dir $$($(1)_BACKEND)
	cd $$($(1)_BACKEND) && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=final.def \
	  -rd in_files="$(BACKEND_CELL_GDS)" -rd seal_file= -rd out_file=final.part.gds -rd tech_file=final.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > logs/gds.log 2>&1 || { tail -20 logs/gds.log; exit 1; }
	mv $$($(1)_BACKEND)/final.part.gds $$@

# the routed layout as a picture
$$($(1)_BACKEND)/final.png: $$($(1)_BACKEND)/final.gds $(BACKEND_ROOT)/flow/common/picture.py
	klayout -zz -r $(BACKEND_ROOT)/flow/common/picture.py -rd gds=$$< -rd image=$$@ > $$($(1)_BACKEND)/logs/picture.log 2>&1

# abstract and timing views of the routed partition, each in a session of its own
$$($(1)_BACKEND)/abstract/$(1)_final_%.lib: $$($(1)_BACKEND)/final.odb $$($(1)_BACKEND)/final.spef \
  $(BACKEND_ROOT)/constraints/$(1).func.sdc $(BACKEND_ROOT)/flow/common/views_final.tcl
	$$($(1)_BACKEND_RUN) view_final_$$* $(BACKEND_ROOT)/flow/common/views_final.tcl $$@

$$($(1)_BACKEND)/abstract/$(1)_final.lef: $$($(1)_BACKEND)/final.odb $(BACKEND_ROOT)/flow/common/views_final.tcl
	$$($(1)_BACKEND_RUN) view_final_lef $(BACKEND_ROOT)/flow/common/views_final.tcl $$@
endef

$(eval $(call backend_rules,cta_slice,fakeregfile_128x64))
$(eval $(call backend_rules,cta_elig,fakeregfile_64x64))

.PHONY: partitions-backend
partitions-backend: cta_slice-backend cta_elig-backend
