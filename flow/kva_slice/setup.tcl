# kva_slice session set-up, shared by its stages

set flow_root $::env(FLOW_ROOT)
set build_dir $::env(BUILD_DIR)
set constraints $flow_root/constraints/kva_slice.func.sdc

source $flow_root/flow/common/libraries.tcl
source $flow_root/flow/common/procs.tcl
