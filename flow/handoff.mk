# Hand-off: layout, views, netlists, parasitics and constraints of both levels, in build/handoff
#
# Whatever a level's stages wrote is copied as it stands. Only the top's own
# timing models and abstract are new, written from its final database one
# corner a session, as the partition's views are. Included after
# flow/pnt_partition.mk and flow/kagera_pnt.mk.

handoff_dir := build/handoff
# The partition alone can be handed off while the top is not routed yet.
handoff_levels ?= pnt_partition kagera_pnt
handoff_corners := ss tt ff
handoff_modes := func shift
handoff_openroad := QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 2

# top models and abstract
kagera_pnt_handoff := $(kagera_pnt_build)/handoff
kagera_pnt_handoff_views := $(addprefix $(kagera_pnt_handoff)/kagera_pnt,.lef \
  $(foreach corner,$(handoff_corners),_$(corner).lib _$(corner)_clock.txt))

$(kagera_pnt_stamps)/handoff: $(kagera_pnt_stamps)/final $(kagera_pnt_views_stamp) kagera_pnt-always
	@sh flow/scripts/stamp.sh $@ "$$(openroad -version) $(kagera_pnt_views_dir)" $(kagera_pnt_stamps)/final \
	  $(kagera_pnt_views_stamp) $(kagera_pnt_common) flow/handoff/views.tcl $(KAGERA_PNT_SDC) \
	  flow/scripts/model_arcs.tcl

$(kagera_pnt_handoff_views) &: $(kagera_pnt_stamps)/handoff $(kagera_pnt_build)/final.odb $(kagera_pnt_views)
	mkdir -p $(kagera_pnt_handoff) $(kagera_pnt_build)/reports $(kagera_pnt_build)/logs
	for corner in SS TT FF; do \
	  CORNER=$$corner HANDOFF_VIEWS=$(kagera_pnt_handoff) $(kagera_pnt_openroad_env) $(handoff_openroad) \
	    flow/handoff/views.tcl > $(kagera_pnt_build)/logs/handoff_$$corner.log 2>&1 || \
	    { tail -20 $(kagera_pnt_build)/logs/handoff_$$corner.log; exit 1; }; \
	done

# Files of each level, as NAME,SOURCE,LEVEL,KIND,CORNER for flow/handoff/collect.py.
# ASAP7 has one set of extraction rules, so the three SPEF files of a level
# hold one extraction: the partition's views stage writes it once a corner,
# and the top's final stage once, which is copied for each corner.
handoff_pnt_partition_entries := \
  pnt_partition.gds,$(pnt_partition_build)/final.gds,pnt_partition,gds,- \
  pnt_partition.lef,$(pnt_partition_build)/views/pnt_partition.lef,pnt_partition,lef,- \
  pnt_partition.v,$(pnt_partition_build)/views/pnt_partition.v,pnt_partition,netlist,- \
  $(foreach corner,$(handoff_corners), \
    pnt_partition_$(corner).lib,$(pnt_partition_build)/views/pnt_partition_$(corner).lib,pnt_partition,liberty,$(corner) \
    pnt_partition_$(corner).spef,$(pnt_partition_build)/views/pnt_partition_$(corner).spef,pnt_partition,spef,$(corner) \
    pnt_partition_$(corner)_clock.txt,$(pnt_partition_build)/views/pnt_partition_$(corner)_clock.txt,pnt_partition,clock,$(corner)) \
  $(foreach mode,$(handoff_modes),pnt_partition.$(mode).sdc,constraints/pnt_partition.$(mode).sdc,pnt_partition,sdc,$(mode))
handoff_pnt_partition_sources := $(pnt_partition_build)/final.gds $(pnt_partition_views) \
  $(foreach mode,$(handoff_modes),constraints/pnt_partition.$(mode).sdc)

handoff_kagera_pnt_entries := \
  kagera_pnt.gds,$(kagera_pnt_build)/final.gds,kagera_pnt,gds,- \
  kagera_pnt.lef,$(kagera_pnt_handoff)/kagera_pnt.lef,kagera_pnt,lef,- \
  kagera_pnt.v,$(kagera_pnt_build)/final.v,kagera_pnt,netlist,- \
  $(foreach corner,$(handoff_corners), \
    kagera_pnt_$(corner).lib,$(kagera_pnt_handoff)/kagera_pnt_$(corner).lib,kagera_pnt,liberty,$(corner) \
    kagera_pnt_$(corner).spef,$(kagera_pnt_build)/final.spef,kagera_pnt,spef,$(corner) \
    kagera_pnt_$(corner)_clock.txt,$(kagera_pnt_handoff)/kagera_pnt_$(corner)_clock.txt,kagera_pnt,clock,$(corner)) \
  $(foreach mode,$(handoff_modes),kagera_pnt.$(mode).sdc,constraints/kagera_pnt.$(mode).sdc,kagera_pnt,sdc,$(mode)) \
  kagera_pnt_bumps.toml,$(kagera_pnt_build)/reports/bumps.toml,kagera_pnt,bumps,-
# The final stage writes the netlist and SPEF with the database.
handoff_kagera_pnt_sources := $(kagera_pnt_build)/final.gds $(kagera_pnt_build)/final.odb \
  $(kagera_pnt_handoff_views) $(kagera_pnt_build)/reports/bumps.toml \
  $(foreach mode,$(handoff_modes),constraints/kagera_pnt.$(mode).sdc)

# A wrong level, or a top built on abstracts, stops the hand-off before
# anything is built for it.
handoff_problem := $(strip \
  $(if $(filter-out pnt_partition kagera_pnt,$(handoff_levels)),handoff_levels holds $(handoff_levels)) \
  $(if $(and $(filter kagera_pnt,$(handoff_levels)),$(filter-out routed,$(KAGERA_PNT_VIEWS_SOURCE))),\
    the top is handed off only on the routed partition's views (KAGERA_PNT_VIEWS_SOURCE is $(KAGERA_PNT_VIEWS_SOURCE))))

.PHONY: handoff
handoff: $(if $(handoff_problem),,$(foreach level,$(handoff_levels),$(handoff_$(level)_sources)))
	$(if $(handoff_problem),$(error $(handoff_problem)))
	python3 flow/handoff/collect.py $(handoff_dir) $(foreach level,$(handoff_levels),$(handoff_$(level)_entries))
