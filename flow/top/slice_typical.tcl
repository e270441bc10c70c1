# Typical timing view of the placed slice

# Load the typical corner alone, as for the slice's other views
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library [concat $::env(TC_NLDM_LIB_FILES) $::env(SLICE_MACRO_LIBS)] {
    read_liberty $library
}
read_db $::env(SLICE_ODB)

# Read the slice's constraints without port drivers, which write_timing_model would add to every arc
set ::env(IBUF_VIEWS) 1
read_sdc $::env(SLICE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

file mkdir [file dirname $::env(SLICE_TYPICAL_LIB)]
write_timing_model -library_name ibuf_slice_typical $::env(SLICE_TYPICAL_LIB)
puts "Typical view of [file tail $::env(SLICE_ODB)] in $::env(SLICE_TYPICAL_LIB)"
