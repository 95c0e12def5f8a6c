# Antenna check of a saved layout, for the count before a change.
read_db $::env(ECO_CHECK_DB)
set violations [check_antennas -report_file $::env(ECO_CHECK_REPORT)]
puts "ECO: check_antennas gives $violations violations"
