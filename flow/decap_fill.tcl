# Hook before detailed routing: decoupling cells into the free rows
source [file join [file dirname [info script]] decap.tcl]
place_decaps
