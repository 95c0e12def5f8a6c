run,date,level,stage,commit,sad_elements,wns_ns,tns_ns,hold_ns,overflow,drc,utilization_pct,cell_area_um2,note
