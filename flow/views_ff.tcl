source flow/views_common.tcl
read_views ff constraints/views.sdc

# timing model
set liberty $views/fpa_ff.lib
write_timing_model -library_name fpa_ff -cell_name fpa $liberty.tmp
check_liberty $liberty.tmp
publish $liberty
