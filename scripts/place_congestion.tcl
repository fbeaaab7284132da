# global route of a placed design, for its congestion report alone; nothing is saved
read_db $::env(PLACE_ODB)
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $::env(CONGESTION_REPORT)
