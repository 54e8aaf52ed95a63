# pnt_partition: synthesis through placement
#
# Every stage runs when the hash of its inputs changes, never on file dates,
# because each checkout is laid out anew. A stage's stamp holds that hash
# and includes the stamp of the stage before it.

PNT_PARTITION_RTL ?= rtl/pnt_sync.sv rtl/pnt_clock_gate.sv rtl/pnt_sram.sv rtl/pnt_multiply.sv \
  rtl/pnt_pipe.sv rtl/pnt_lanes.sv rtl/pnt_partition.sv

pnt_partition_build := build/pnt_partition
pnt_partition_stamps := $(pnt_partition_build)/stamps
pnt_partition_threads := 8
pnt_partition_orfs := $(pnt_partition_build)/orfs
pnt_partition_results := $(pnt_partition_orfs)/results/asap7/pnt_partition/base
pnt_partition_dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
pnt_partition_openroad := QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(pnt_partition_threads)
pnt_partition_common := flow/pnt_partition/settings.tcl flow/scripts/views.tcl

.PHONY: pnt_partition-synth pnt_partition-floorplan pnt_partition-place pnt_partition-always
.PHONY: synth floorplan place
synth: pnt_partition-synth
floorplan: pnt_partition-floorplan
place: pnt_partition-place

pnt_partition-synth: $(pnt_partition_build)/synth.v
pnt_partition-floorplan: $(pnt_partition_build)/pdn.odb
pnt_partition-place: $(pnt_partition_build)/place.odb

# synthesis
$(pnt_partition_stamps)/synth: pnt_partition-always
	@sh flow/scripts/stamp.sh $@ "$$(yosys -V) $(PNT_PARTITION_RTL) $(pnt_partition_dont_use)" \
	  $(PNT_PARTITION_RTL) flow/pnt_partition/config.mk flow/synth/map_clock_gate.tcl \
	  flow/synth/pnt_clock_gate.v flow/pnt_partition/synth_report.tcl

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
$(pnt_partition_build)/synth.v: $(pnt_partition_stamps)/synth
	rm -rf $(pnt_partition_orfs)
	mkdir -p $(pnt_partition_build)/reports $(pnt_partition_build)/logs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/pnt_partition/config.mk \
	  WORK_HOME=$(CURDIR)/$(pnt_partition_orfs) NUM_CORES=$(pnt_partition_threads) \
	  DONT_USE_CELLS="$(pnt_partition_dont_use)" \
	  PNT_PARTITION_RTL="$(abspath $(PNT_PARTITION_RTL))" synth
	cp $(pnt_partition_results)/1_2_yosys.v $@
	cp $(pnt_partition_orfs)/reports/asap7/pnt_partition/base/synth_stat.txt $(pnt_partition_build)/reports/synth_stat.txt
	$(pnt_partition_openroad) flow/pnt_partition/synth_report.tcl > $(pnt_partition_build)/logs/synth_report.log 2>&1

# OpenROAD stages: name, stage before, further inputs
define pnt_partition_stage
$(pnt_partition_stamps)/$(1): $(pnt_partition_stamps)/$(2) pnt_partition-always
	@sh flow/scripts/stamp.sh $$@ "$$$$(openroad -version)" $(pnt_partition_stamps)/$(2) \
	  $(pnt_partition_common) flow/pnt_partition/$(1).tcl $(3)

$(pnt_partition_build)/$(1).odb: $(pnt_partition_stamps)/$(1) $(4)
	mkdir -p $(pnt_partition_build)/reports $(pnt_partition_build)/logs
	$(pnt_partition_openroad) flow/pnt_partition/$(1).tcl > $(pnt_partition_build)/logs/$(1).log 2>&1 || \
	  { tail -20 $(pnt_partition_build)/logs/$(1).log; exit 1; }
endef

$(eval $(call pnt_partition_stage,floorplan,synth,,$(pnt_partition_build)/synth.v))
$(eval $(call pnt_partition_stage,macros,floorplan,,$(pnt_partition_build)/floorplan.odb))
$(eval $(call pnt_partition_stage,pins,macros,,$(pnt_partition_build)/macros.odb))
$(eval $(call pnt_partition_stage,pdn,pins,,$(pnt_partition_build)/pins.odb))
$(eval $(call pnt_partition_stage,scan,pdn,flow/scripts/scan_swap.tcl,$(pnt_partition_build)/pdn.odb))
$(eval $(call pnt_partition_stage,place,scan,constraints/pnt_partition.func.sdc flow/pnt_partition/regions.tcl flow/pnt_partition/fanout.tcl,$(pnt_partition_build)/scan.odb))

# scan chains through clock tree, routing and hand-off views
pnt_partition_scripts := flow/pnt_partition/regions.tcl flow/pnt_partition/fanout.tcl flow/pnt_partition/reports.tcl \
  constraints/pnt_partition.func.sdc

.PHONY: pnt_partition-chains pnt_partition-cts pnt_partition-grt pnt_partition-route pnt_partition-eco pnt_partition-gds
.PHONY: pnt_partition-cleanup
.PHONY: pnt_partition-views pnt_partition
pnt_partition-chains: $(pnt_partition_build)/chains.odb
pnt_partition-cts: $(pnt_partition_build)/cts.odb
pnt_partition-grt: $(pnt_partition_build)/grt.odb
pnt_partition-route: $(pnt_partition_build)/route.odb
pnt_partition-eco: $(pnt_partition_build)/eco.odb
pnt_partition-cleanup: $(pnt_partition_build)/cleanup.odb
pnt_partition-gds: $(pnt_partition_build)/final.gds
pnt_partition-views: $(pnt_partition_build)/views/pnt_partition.lef
pnt_partition: pnt_partition-gds pnt_partition-views

$(eval $(call pnt_partition_stage,chains,place,$(pnt_partition_scripts),$(pnt_partition_build)/place.odb))
$(eval $(call pnt_partition_stage,cts,chains,$(pnt_partition_scripts) flow/pnt_partition/balance.tcl flow/pnt_partition/delays.tcl,$(pnt_partition_build)/chains.odb))
$(eval $(call pnt_partition_stage,grt,cts,$(pnt_partition_scripts) flow/pnt_partition/picture.tcl flow/pnt_partition/balance.tcl flow/pnt_partition/delays.tcl,$(pnt_partition_build)/cts.odb))
$(eval $(call pnt_partition_stage,route,grt,$(pnt_partition_scripts) flow/pnt_partition/picture.tcl flow/pnt_partition/keepouts.tcl,$(pnt_partition_build)/grt.odb))
$(eval $(call pnt_partition_stage,eco,route,$(pnt_partition_scripts) flow/pnt_partition/picture.tcl flow/pnt_partition/balance.tcl flow/pnt_partition/slew.tcl,$(pnt_partition_build)/route.odb))
$(eval $(call pnt_partition_stage,cleanup,eco,$(pnt_partition_scripts) flow/scripts/eco_route.tcl flow/pnt_partition/cleanup_final.tcl flow/scripts/finish.tcl flow/pnt_partition/patches.tcl flow/pnt_partition/slew.tcl flow/pnt_partition/clock_slew.tcl,$(pnt_partition_build)/eco.odb))

# GDS: the routed DEF streamed by KLayout with the platform's layer map, the
# kit's cells merged in. The platform has no layout of the SRAM, which stays
# an empty cell, as in the platform's own flow. KLayout reads the LEF paths
# of its technology file relative to the DEF's folder.
pnt_partition_platform := $(FLOW_HOME)/platforms/asap7
pnt_partition_cell_gds := $(foreach vt,L R SL,$(pnt_partition_platform)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
pnt_partition_lefs := $(pnt_partition_platform)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(pnt_partition_platform)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(pnt_partition_platform)/lef/fakeram_256x128.lef

$(pnt_partition_stamps)/gds: $(pnt_partition_stamps)/cleanup pnt_partition-always
	@sh flow/scripts/stamp.sh $@ "$$(klayout -v) $(pnt_partition_cell_gds) $(pnt_partition_lefs)" \
	  $(pnt_partition_stamps)/cleanup

$(pnt_partition_build)/final.gds: $(pnt_partition_stamps)/gds $(pnt_partition_build)/cleanup.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(pnt_partition_platform)/KLayout/asap7.lyt \
	  --output $(pnt_partition_build)/klayout.lyt --lef-files $(pnt_partition_lefs) \
	  --reference-dir $(pnt_partition_build)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=pnt_partition \
	  -rd in_def=$(pnt_partition_build)/final.def -rd in_files="$(pnt_partition_cell_gds)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(pnt_partition_build)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(pnt_partition_build)/logs/gds.log 2>&1 || \
	  { rm -f $@; tail -20 $(pnt_partition_build)/logs/gds.log; exit 1; }

# views for the top, one session a corner
pnt_partition_views := $(addprefix $(pnt_partition_build)/views/pnt_partition,.lef .v \
  $(foreach corner,ss tt ff,_$(corner).lib _$(corner).spef _$(corner)_clock.txt))

$(pnt_partition_stamps)/views: $(pnt_partition_stamps)/cleanup pnt_partition-always
	@sh flow/scripts/stamp.sh $@ "$$(openroad -version)" $(pnt_partition_stamps)/cleanup \
	  flow/pnt_partition/settings.tcl flow/pnt_partition/views.tcl constraints/pnt_partition.func.sdc \
	  flow/scripts/clock_mean.tcl flow/scripts/model_arcs.tcl

$(pnt_partition_views) &: $(pnt_partition_stamps)/views $(pnt_partition_build)/cleanup.odb
	mkdir -p $(pnt_partition_build)/views
	for corner in SS TT FF; do \
	  CORNER=$$corner $(pnt_partition_openroad) flow/pnt_partition/views.tcl \
	    > $(pnt_partition_build)/logs/views_$$corner.log 2>&1 || \
	    { tail -20 $(pnt_partition_build)/logs/views_$$corner.log; exit 1; }; \
	done
	cp $(pnt_partition_build)/final.v $(pnt_partition_build)/views/pnt_partition.v
