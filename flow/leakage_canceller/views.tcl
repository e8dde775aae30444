# Hand-off views of the final layout

source $::env(FLOW_DIR)/config.tcl
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
set output $::env(STAGE_OUTPUT)
set design $::env(DESIGN_TOP)
set view $::env(VIEW_NAME)
set kind $::env(VIEW_KIND)

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}

# Liberty of one corner only
# A session with several corners loaded gives every model the slow clock-to-output, so each corner runs alone.
set corner $::env(VIEW_CORNER)
set directory $platform/lib/NLDM
foreach vt {L R SL} {
  read_liberty $directory/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  read_liberty $directory/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $directory/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
  }
}
foreach macro {fakeram7_256x32 fakeram_256x128} {
  read_liberty $directory/$macro.lib
}

# Final database
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1

# Write the abstract
if {$kind eq "abstract"} {
  write_abstract_lef $output/$view.lef
  exit
}

# Extract the wires of this corner
# ASAP7 has one set of extraction rules with one model, so SS, TT and FF are extracted with the same rules.
# The three files still differ in the order of the nodes of a few dozen nets and in the sixth digit of their values.
if {$kind eq "parasitics"} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $output/${view}_$corner.spef
  exit
}

read_spef $::env(VIEW_SPEF)

# Write the constraints of one mode
# write_sdc leaves out set_units, so put it back at the top, since every time is in ps.
if {$kind eq "constraints"} {
  set mode $::env(VIEW_MODE)
  read_sdc constraints/$mode.sdc
  set file $output/${view}_$mode.sdc
  write_sdc -digits 4 $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  set stream [open $file w]
  puts -nonewline $stream "set_units -time ps -capacitance fF\n$text"
  close $stream
  exit
}

# Write the timing model of this corner
# The constraints here carry no driving cell, because the writer counts the clock port's driver into every arc.
read_sdc $::env(VIEW_SDC)

# Time gate inputs one at a time, as the top's flat timing does
source $::env(TOOL_HOOKS)
time_inputs_alone
write_timing_model -library_name ${view}_$corner -cell_name $design $output/${view}_$corner.lib
