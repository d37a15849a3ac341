source [file join [file dirname [info script]] .. scripts read_layout.tcl]

set out_dir $::env(VIEWS_DIR)
set view $::env(VIEW)
set name $::env(VIEW_NAME)
file mkdir $out_dir

# ABSTRACT AND NETLIST

# Neither writer takes a cell name. Views named apart from the design get the
# macro renamed in both files by scripts/view_names.py afterwards.
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$name.lef
  write_verilog $out_dir/$name.v
  exit 0
}

# TIMING MODEL

# One corner is loaded in each session, so that the fast view does not take
# the slow corner's delays.
set lib_key "[string toupper $view]_LIB_FILES"
if {![info exists ::env($lib_key)]} {
  puts "FAIL views: no Liberty list $lib_key"
  exit 1
}
foreach lib $::env($lib_key) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(FINAL_SPEF)

# The model's arcs must carry the clock tree's insertion. With ideal clocks
# the parent read every pixel input and writer output about 290 ps off the
# block's own timing at SS.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set suffix [dict get {slow ss fast ff} $view]
write_timing_model -library_name ${name}_$suffix -cell_name $name $out_dir/${name}_$suffix.lib
