# Extraction of a routed DEF in OpenROAD, for the ECO's timing sessions
#
# The layout is read from its DEF with the kit's LEFs and any blocks' abstracts, each cut layer
# gets the kit's via resistance (set_layer_rc -via in the kit's RC file, in kilohms), and the
# extraction rules' first model is extracted. The place-and-route tool's own extraction read
# about a third less capacitance on some nets of the routed top than this one (7.2 fF against
# 9.4 fF on the net after the port buffer of qin2_depth[178], run 9).

source flow/common/kit.tcl

foreach name {EXTRACT_DEF EXTRACT_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "extract: $name is not set"
  }
}

proc extract_cut_resistances {} {
  set tech [ord::get_db_tech]
  set channel [open $kit::dir/setRC.tcl r]
  set count 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> layer kilohms]} {
      set cut [$tech findLayer $layer]
      if {$cut eq "NULL"} {
        close $channel
        error "extract: the RC file names $layer, which the technology lacks"
      }
      $cut setResistance [expr {$kilohms * 1000.0}]
      incr count
    }
  }
  close $channel
  if {$count == 0} {
    error "extract: no via resistance in $kit::dir/setRC.tcl"
  }
  puts "extract: $count cut layers given the kit's via resistance"
}

kit::lef
if {[info exists ::env(EXTRACT_LEFS)]} {
  foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
  }
}
read_def $::env(EXTRACT_DEF)
extract_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit::dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
