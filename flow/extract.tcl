source [file join [file dirname [info script]] back_common.tcl]
read_db $::env(EXTRACT_DB)
extract_corner_spefs $::env(EXTRACT_STEM) $::env(EXTRACT_CORNERS)
