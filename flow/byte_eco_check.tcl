# Rule check around the byte sign ECO's nets

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
drt::check_drc -box $::env(CHECK_BOX) -output_file $::env(CHECK_REPORT) -marker_name byte_eco_check
puts "byte_eco_check: [[$block findMarkerCategory byte_eco_check] getMarkerCount] markers"
