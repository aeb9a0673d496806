# Constraints for the stages after placement

# Read the current constraints onto the placed design
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(AX_SDC_FILE)

# Replace the copy that placement took at the floorplan
write_sdc $::env(RESULTS_DIR)/3_place.sdc
puts "Constraints written to $::env(RESULTS_DIR)/3_place.sdc"
