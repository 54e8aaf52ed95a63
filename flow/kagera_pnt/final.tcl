# kagera_pnt final database, DEF, netlist and SPEF of the repaired route, and routed timing at both corners

source flow/kagera_pnt/settings.tcl
source flow/kagera_pnt/corners.tcl
source flow/kagera_pnt/reports.tcl
source flow/scripts/finish.tcl
read_db $build/resize.odb
set block [ord::get_db_block]
set reports $build/reports
set ::clock_tree_built 1
read_sdc $::env(KAGERA_PNT_SDC)
source $platform/setRC.tcl

write_final $build

# routed timing, each corner with its own reading of the extracted parasitics
extract_corners $build/final.spef
report_parasitic_annotation -report_unannotated > $reports/final_annotation.txt
stage_reports final

# H-tree wires as routed, by net and layer
tee -file $reports/final_htree.txt -quiet \
  [list report_wire_length -net [lmap net [$block getNets] {
    expr {[string match htree_* [$net getName]] || [string match spine_feeder_* [$net getName]] ? [$net getName] : [continue]}
  }] -detailed_route -verbose]
