source [file dirname [info script]]/scan_links.tcl
hold_out_scan {links heads}
