# kagera_pnt: partition views, synthesis through GDS
#
# As for the partition, a stage runs when the hash of its inputs changes,
# and its stamp includes the stamp of the stage before it.

# The top's RTL is that of design.json, with any partition source that the
# partition flow reads and design.json does not list.
kagera_pnt_design_rtl := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
KAGERA_PNT_RTL ?= $(kagera_pnt_design_rtl) $(filter-out $(kagera_pnt_design_rtl),$(PNT_PARTITION_RTL))
KAGERA_PNT_SDC ?= constraints/kagera_pnt.func.sdc

# The partition's views are its routed hand-off (routed, the default), or
# abstracts that abstract.tcl writes here from an earlier partition
# database (abstract), so that the top can start before the partition is
# routed.
KAGERA_PNT_VIEWS_SOURCE ?= routed
KAGERA_PNT_PARTITION_ODB ?= build/pnt_partition/place.odb
KAGERA_PNT_PARTITION_STAMP ?= build/pnt_partition/stamps/place
KAGERA_PNT_PARTITION_SDC ?= constraints/pnt_partition.func.sdc

kagera_pnt_build := build/kagera_pnt
kagera_pnt_stamps := $(kagera_pnt_build)/stamps
# Stages run at a fixed thread count, so that a run repeats exactly.
kagera_pnt_threads := 8
kagera_pnt_synth_threads := 4
kagera_pnt_orfs := $(kagera_pnt_build)/orfs
kagera_pnt_results := $(kagera_pnt_orfs)/results/asap7/kagera_pnt/base
kagera_pnt_dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
kagera_pnt_openroad := QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(kagera_pnt_threads)
kagera_pnt_common := flow/kagera_pnt/settings.tcl flow/kagera_pnt/views.tcl
kagera_pnt_abstracts := $(addprefix $(kagera_pnt_build)/views/pnt_partition,.lef _ss.lib _ff.lib _tt.lib \
  _ss_clock.txt _ff_clock.txt _tt_clock.txt)
ifeq ($(KAGERA_PNT_VIEWS_SOURCE),routed)
kagera_pnt_views_dir := build/pnt_partition/views
kagera_pnt_views_stamp := build/pnt_partition/stamps/views
else ifeq ($(KAGERA_PNT_VIEWS_SOURCE),abstract)
kagera_pnt_views_dir := $(kagera_pnt_build)/views
kagera_pnt_views_stamp := $(kagera_pnt_stamps)/abstract
else
$(error KAGERA_PNT_VIEWS_SOURCE is $(KAGERA_PNT_VIEWS_SOURCE), not routed or abstract)
endif
kagera_pnt_views := $(addprefix $(kagera_pnt_views_dir)/pnt_partition,.lef _ss.lib _ff.lib _tt.lib _ss_clock.txt)
kagera_pnt_openroad_env := KAGERA_PNT_VIEWS=$(kagera_pnt_views_dir) KAGERA_PNT_SDC=$(KAGERA_PNT_SDC)

.PHONY: kagera_pnt-abstract kagera_pnt-synth kagera_pnt-floorplan kagera_pnt-place kagera_pnt-always

kagera_pnt-abstract: $(kagera_pnt_abstracts)
kagera_pnt-synth: $(kagera_pnt_build)/synth.v
kagera_pnt-floorplan: $(kagera_pnt_build)/pdn.odb
kagera_pnt-place: $(kagera_pnt_build)/place.odb $(kagera_pnt_build)/reports/place.png

# partition views, one session a corner
$(kagera_pnt_stamps)/abstract: kagera_pnt-always $(KAGERA_PNT_PARTITION_STAMP)
	@sh flow/scripts/stamp.sh $@ "$$(openroad -version) $(KAGERA_PNT_PARTITION_ODB)" \
	  $(KAGERA_PNT_PARTITION_STAMP) $(KAGERA_PNT_PARTITION_SDC) $(kagera_pnt_common) \
	  flow/kagera_pnt/abstract.tcl flow/scripts/clock_mean.tcl flow/scripts/model_arcs.tcl

$(kagera_pnt_abstracts) &: $(kagera_pnt_stamps)/abstract $(KAGERA_PNT_PARTITION_ODB)
	mkdir -p $(kagera_pnt_build)/views $(kagera_pnt_build)/logs
	for corner in SS FF TT; do \
	  CORNER=$$corner PARTITION_ODB=$(KAGERA_PNT_PARTITION_ODB) PARTITION_SDC=$(KAGERA_PNT_PARTITION_SDC) \
	  KAGERA_PNT_VIEWS=$(kagera_pnt_build)/views \
	  $(kagera_pnt_openroad) flow/kagera_pnt/abstract.tcl > $(kagera_pnt_build)/logs/abstract_$$corner.log 2>&1 || \
	  { tail -20 $(kagera_pnt_build)/logs/abstract_$$corner.log; exit 1; }; \
	done

# Synthesis reads the partition as a black box, so it needs no views. The
# platform sets DONT_USE_CELLS itself, so the list goes on the command line.
$(kagera_pnt_stamps)/synth: kagera_pnt-always
	@sh flow/scripts/stamp.sh $@ "$$(yosys -V) $(KAGERA_PNT_RTL) $(kagera_pnt_dont_use)" \
	  $(KAGERA_PNT_RTL) $(KAGERA_PNT_SDC) flow/kagera_pnt/config.mk flow/synth/map_clock_gate.tcl \
	  flow/synth/pnt_clock_gate.v

# OpenSTA's netlist reader takes no parameter values on an instance, and
# the partitions are built with their defaults, so the values are dropped.
define kagera_pnt_drop_parameters
import re, sys
text = open(sys.argv[1]).read()
open(sys.argv[2], "w").write(re.sub(r"\bpnt_partition #\((?:[^()]|\([^()]*\))*\)", "pnt_partition", text))
endef
export kagera_pnt_drop_parameters

$(kagera_pnt_build)/synth.v: $(kagera_pnt_stamps)/synth
	rm -rf $(kagera_pnt_orfs)
	mkdir -p $(kagera_pnt_build)/reports $(kagera_pnt_build)/logs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/kagera_pnt/config.mk \
	  WORK_HOME=$(CURDIR)/$(kagera_pnt_orfs) NUM_CORES=$(kagera_pnt_synth_threads) \
	  DONT_USE_CELLS="$(kagera_pnt_dont_use)" \
	  KAGERA_PNT_RTL="$(abspath $(KAGERA_PNT_RTL))" KAGERA_PNT_SDC="$(abspath $(KAGERA_PNT_SDC))" \
	  $(CURDIR)/$(kagera_pnt_results)/1_2_yosys.v
	python3 -c "$$kagera_pnt_drop_parameters" $(kagera_pnt_results)/1_2_yosys.v $@
	cp $(kagera_pnt_orfs)/reports/asap7/kagera_pnt/base/synth_stat.txt $(kagera_pnt_build)/reports/synth_stat.txt

$(kagera_pnt_stamps)/synth_report: $(kagera_pnt_stamps)/synth $(kagera_pnt_views_stamp) kagera_pnt-always
	@sh flow/scripts/stamp.sh $@ "$$(openroad -version) $(kagera_pnt_views_dir)" $(kagera_pnt_stamps)/synth \
	  $(kagera_pnt_views_stamp) $(kagera_pnt_common) flow/kagera_pnt/synth_report.tcl

$(kagera_pnt_build)/reports/synth_cells.txt: $(kagera_pnt_stamps)/synth_report $(kagera_pnt_build)/synth.v \
  $(kagera_pnt_views)
	$(kagera_pnt_openroad_env) $(kagera_pnt_openroad) flow/kagera_pnt/synth_report.tcl \
	  > $(kagera_pnt_build)/logs/synth_report.log 2>&1 || \
	  { tail -20 $(kagera_pnt_build)/logs/synth_report.log; exit 1; }

# OpenROAD stages: name, stamps before, further inputs, files before
# A stage's stamp hashes its inputs, so it waits for the partition views
# among them: a parallel make would otherwise hash them before the partition
# has written them.
define kagera_pnt_stage
$(kagera_pnt_stamps)/$(1): $(addprefix $(kagera_pnt_stamps)/,$(2)) $(filter %/stamps/views %/stamps/abstract $(kagera_pnt_views),$(3)) kagera_pnt-always
	@sh flow/scripts/stamp.sh $$@ "$$$$(openroad -version) $(kagera_pnt_views_dir)" \
	  $(addprefix $(kagera_pnt_stamps)/,$(2)) $(kagera_pnt_common) flow/kagera_pnt/$(1).tcl $(3)

$(kagera_pnt_build)/$(1).odb: $(kagera_pnt_stamps)/$(1) $(4)
	mkdir -p $(kagera_pnt_build)/reports $(kagera_pnt_build)/logs
	$(kagera_pnt_openroad_env) $(kagera_pnt_openroad) flow/kagera_pnt/$(1).tcl \
	  > $(kagera_pnt_build)/logs/$(1).log 2>&1 || { tail -20 $(kagera_pnt_build)/logs/$(1).log; exit 1; }
endef

$(eval $(call kagera_pnt_stage,floorplan,synth,$(kagera_pnt_views_stamp),$(kagera_pnt_build)/synth.v \
  $(kagera_pnt_views) $(kagera_pnt_build)/reports/synth_cells.txt))
$(eval $(call kagera_pnt_stage,pins,floorplan,,$(kagera_pnt_build)/floorplan.odb))
$(eval $(call kagera_pnt_stage,pdn,pins,,$(kagera_pnt_build)/pins.odb))
$(eval $(call kagera_pnt_stage,scan,pdn,flow/scripts/scan_swap.tcl,$(kagera_pnt_build)/pdn.odb))
$(eval $(call kagera_pnt_stage,place,scan,$(KAGERA_PNT_SDC) flow/kagera_pnt/reports.tcl,$(kagera_pnt_build)/scan.odb))

# picture of the placed die
$(kagera_pnt_stamps)/image: $(kagera_pnt_stamps)/place kagera_pnt-always
	@sh flow/scripts/stamp.sh $@ "$$(openroad -version)" $(kagera_pnt_stamps)/place \
	  flow/kagera_pnt/settings.tcl flow/kagera_pnt/image.tcl

$(kagera_pnt_build)/reports/place.png: $(kagera_pnt_stamps)/image $(kagera_pnt_build)/place.odb
	$(kagera_pnt_openroad_env) $(kagera_pnt_openroad) flow/kagera_pnt/image.tcl \
	  > $(kagera_pnt_build)/logs/image.log 2>&1 || { tail -20 $(kagera_pnt_build)/logs/image.log; exit 1; }

# scan chains through clock trees, routing and GDS
kagera_pnt_back_end := flow/kagera_pnt/corners.tcl flow/kagera_pnt/bands.tcl flow/kagera_pnt/paths.tcl \
  flow/kagera_pnt/reports.tcl $(KAGERA_PNT_SDC) $(kagera_pnt_views)

.PHONY: kagera_pnt-chains kagera_pnt-htree kagera_pnt-cts kagera_pnt-grt kagera_pnt-route kagera_pnt-eco kagera_pnt-resize
.PHONY: kagera_pnt-final
.PHONY: kagera_pnt-gds
.PHONY: kagera_pnt
kagera_pnt-chains: $(kagera_pnt_build)/chains.odb
kagera_pnt-htree: $(kagera_pnt_build)/htree.odb
kagera_pnt-cts: $(kagera_pnt_build)/cts.odb
kagera_pnt-grt: $(kagera_pnt_build)/grt.odb
kagera_pnt-route: $(kagera_pnt_build)/route.odb
kagera_pnt-eco: $(kagera_pnt_build)/eco.odb
kagera_pnt-resize: $(kagera_pnt_build)/resize.odb
kagera_pnt-final: $(kagera_pnt_build)/final.odb
kagera_pnt-gds: $(kagera_pnt_build)/final.gds
kagera_pnt: kagera_pnt-gds $(kagera_pnt_build)/reports/route.png

$(eval $(call kagera_pnt_stage,chains,place,$(kagera_pnt_back_end),$(kagera_pnt_build)/place.odb))
$(eval $(call kagera_pnt_stage,htree,chains,$(kagera_pnt_back_end),$(kagera_pnt_build)/chains.odb))
$(eval $(call kagera_pnt_stage,cts,htree,$(kagera_pnt_back_end) flow/kagera_pnt/leaves.tcl,$(kagera_pnt_build)/htree.odb))
$(eval $(call kagera_pnt_stage,grt,cts,$(kagera_pnt_back_end),$(kagera_pnt_build)/cts.odb))
$(eval $(call kagera_pnt_stage,route,grt,$(kagera_pnt_back_end) flow/scripts/finish.tcl,$(kagera_pnt_build)/grt.odb))
kagera_pnt_repairs := flow/scripts/finish.tcl flow/scripts/eco_route.tcl flow/kagera_pnt/eco_steps.tcl \
  flow/kagera_pnt/eco_cleanup.tcl
$(eval $(call kagera_pnt_stage,eco,route,$(kagera_pnt_back_end) $(kagera_pnt_repairs) flow/kagera_pnt/leaves.tcl,$(kagera_pnt_build)/route.odb))
$(eval $(call kagera_pnt_stage,resize,eco,$(kagera_pnt_back_end) $(kagera_pnt_repairs) flow/kagera_pnt/leaves.tcl,$(kagera_pnt_build)/eco.odb))
$(eval $(call kagera_pnt_stage,final,resize,$(kagera_pnt_back_end) flow/scripts/finish.tcl,$(kagera_pnt_build)/resize.odb))

# picture of the routed die
$(kagera_pnt_build)/reports/route.png: $(kagera_pnt_build)/final.odb flow/scripts/picture.tcl
	PICTURE_ODB=$(kagera_pnt_build)/final.odb PICTURE_PNG=$@ PICTURE_WIDTH=1400 \
	  $(kagera_pnt_openroad) flow/scripts/picture.tcl > $(kagera_pnt_build)/logs/picture.log 2>&1 || \
	  { tail -20 $(kagera_pnt_build)/logs/picture.log; exit 1; }

# Supply bumps on the M9 straps, in the form of the sign-off's [power]
# sources, to be carried into signoff/kagera_pnt.toml whenever the mesh or
# the die changes.
.PHONY: kagera_pnt-bumps
kagera_pnt-bumps: $(kagera_pnt_build)/reports/bumps.toml

$(kagera_pnt_build)/reports/bumps.toml: $(kagera_pnt_build)/pdn.odb flow/kagera_pnt/bumps.tcl flow/kagera_pnt/settings.tcl
	mkdir -p $(kagera_pnt_build)/reports $(kagera_pnt_build)/logs
	BUMPS_ODB=$(kagera_pnt_build)/pdn.odb $(kagera_pnt_openroad) flow/kagera_pnt/bumps.tcl \
	  > $(kagera_pnt_build)/logs/bumps.log 2>&1 || { tail -20 $(kagera_pnt_build)/logs/bumps.log; exit 1; }

# GDS: the routed DEF streamed by KLayout with the kit's cells and the
# partition's own GDS merged in. The platform has no layout of the SRAM,
# which stays an empty cell inside the partition. KLayout reads the LEF
# paths of its technology file relative to the DEF's folder.
kagera_pnt_platform := $(FLOW_HOME)/platforms/asap7
kagera_pnt_gds_in := build/pnt_partition/final.gds \
  $(foreach vt,L R SL,$(kagera_pnt_platform)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
kagera_pnt_lefs := $(kagera_pnt_platform)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(kagera_pnt_platform)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(abspath $(kagera_pnt_views_dir))/pnt_partition.lef

$(kagera_pnt_stamps)/gds: $(kagera_pnt_stamps)/final $(firstword $(kagera_pnt_gds_in)) kagera_pnt-always
	@sh flow/scripts/stamp.sh $@ "$$(klayout -v) $(kagera_pnt_lefs)" $(kagera_pnt_stamps)/final \
	  $(kagera_pnt_gds_in)

$(kagera_pnt_build)/final.gds: $(kagera_pnt_stamps)/gds $(kagera_pnt_build)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(kagera_pnt_platform)/KLayout/asap7.lyt \
	  --output $(kagera_pnt_build)/klayout.lyt --lef-files $(kagera_pnt_lefs) \
	  --reference-dir $(kagera_pnt_build)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=kagera_pnt \
	  -rd in_def=$(kagera_pnt_build)/final.def -rd in_files="$(kagera_pnt_gds_in)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(kagera_pnt_build)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(kagera_pnt_build)/logs/gds.log 2>&1 || \
	  { rm -f $@; tail -20 $(kagera_pnt_build)/logs/gds.log; exit 1; }
