source flow/views_common.tcl
read_views ss constraints/views.sdc

# timing model
set liberty $views/fpa_ss.lib
write_timing_model -library_name fpa_ss -cell_name fpa $liberty.tmp
check_liberty $liberty.tmp
publish $liberty
