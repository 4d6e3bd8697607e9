# Global-route trial with other layer reserves on a copy of the tree's database
# Usage: DB=copy_of_cts.odb OUT=folder ADJ="M2 0.5 M3 0.4 ..." openroad -no_init -no_splash -exit scripts/grt_reserve_trial.tcl
# The flow's global route keeps a reserve of 0.10 on every layer; this trial asks how much overflow a larger reserve
# leaves. It writes only OUT/grt_congestion.rpt and the log, and no database.
foreach name {DB OUT ADJ} {
    if {![info exists ::env($name)]} { puts "grt_reserve_trial: FAIL: $name is not set"; exit 1 }
}
if {![file exists $::env(DB)]} { puts "grt_reserve_trial: FAIL: no database $::env(DB)"; exit 1 }
file mkdir $::env(OUT)
read_db $::env(DB)
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer adj} $::env(ADJ) { set_global_routing_layer_adjustment $layer $adj }
pin_access
global_route -allow_congestion -verbose -congestion_report_file [file join $::env(OUT) grt_congestion.rpt]
