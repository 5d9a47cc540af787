# kva_top session set-up, shared by its stages

set flow_root $::env(FLOW_ROOT)
set build_dir $::env(BUILD_DIR)
set slice_views $::env(SLICE_VIEWS)
set constraints $flow_root/constraints/kva_top.func.sdc

source $flow_root/flow/common/libraries.tcl
source $flow_root/flow/common/procs.tcl

# Slice abstract and its timing views
read_lef $slice_views/kva_slice.lef
read_liberty -corner slow $slice_views/kva_slice_SS.lib
read_liberty -corner fast $slice_views/kva_slice_FF.lib
