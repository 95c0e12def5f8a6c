# Decap cells go in before detailed routing, where the drop map is worst first, so that the router sees
# their Metal1.
analyze_power_grid -net VDD
insert_decap -target_cap $::env(HACC_DECAP_TARGET) -cells $::env(HACC_DECAP_CELLS)
global_connect

set decaps [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }] sg13g2_decap_*]]
utl::info FLW 975 "$decaps decap cells before detailed routing"
