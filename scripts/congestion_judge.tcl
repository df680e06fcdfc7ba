# Congestion judge: a global route of a placed or tree-built database with the flow's layer settings,
# to weigh a placement before the tree step. Clock nets without a tree are routed as they stand.
# usage: openroad -exit -no_init -threads 4 scripts/congestion_judge.tcl
#   env JUDGE_ODB (database), JUDGE_OUT (folder for the congestion reports), JUDGE_ITER (extra iterations)
foreach name {JUDGE_ODB JUDGE_OUT JUDGE_ITER} {
  if {![info exists ::env($name)]} { error "congestion_judge: $name is not set" }
}
read_db $::env(JUDGE_ODB)
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
set ::env(MIN_CLK_ROUTING_LAYER) M2
source /opt/orfs/flow/platforms/asap7/fastroute.tcl
source [file join [file dirname [info script]] .. flow grt_layers.tcl]
file mkdir $::env(JUDGE_OUT)
global_route -congestion_report_file $::env(JUDGE_OUT)/congestion.rpt \
  -congestion_iterations $::env(JUDGE_ITER) -congestion_report_iter_step 5 -allow_congestion -verbose
