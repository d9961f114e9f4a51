# gatesyn synthesis of one block at the slow corner
# Words: TOP OUT_DIR SDC THREADS FILES...

lassign $argv top out_dir sdc threads
set files [lrange $argv 4 end]
set kit_dir $::env(KIT_DIR)/lib/NLDM

# Libraries
# LVT first, as the first library sets the units. The macro's Liberty comes last.
foreach vt {LVT SLVT RVT} {
  foreach group {INVBUF AO OA SIMPLE SEQ} date {220122 211120 211120 211120 220123} {
    read_liberty [glob $kit_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib*]
  }
}
read_liberty $kit_dir/fakeregfile_64x64.lib
if {[info exists ::env(SYNTH_MACRO_LIBS)]} {
  foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
  }
}
read_lef $::env(KIT_DIR)/lef/asap7_tech_1x_201209.lef
foreach tag {L SL R} {
  read_lef $::env(KIT_DIR)/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $::env(KIT_DIR)/lef/fakeregfile_64x64.lef

# Cells
# DFFHQx4 has no scan twin, so synthesis maps every register to DFFHQN, which the layout swaps
# to SDFH. DFFASRHQN stays allowed for the reset synchronizers alone, the only registers with an
# asynchronous clear; test mode bypasses them. Clock gates stay as the RTL instantiates them.
# The weak xp cells are barred as in the platform.
set_dont_use {DFFHQx4_* DFFLQ* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Registers
# Registers keep their names and places, so that the sign-off check of the RTL can pair them,
# and store the value of the RTL, never its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count $threads
read_rtl -top $top {*}$files
read_sdc -read_dir /opt/signoff $sdc

synthesize
report_results
file mkdir $out_dir
report_cell_usage > $out_dir/$top.cells.rpt
report_checks -path_count 5 > $out_dir/$top.timing.rpt
report_estimate > $out_dir/$top.estimate.rpt
write_netlist $out_dir/$top.synth.v

# Cells by kind
array set kinds {flop 0 clock_gate 0 macro 0 buffer 0 inverter 0 logic 0}
foreach cell [get_cells *] {
  switch -glob -- [get_property $cell ref_name] {
    DFF* - SDF* { incr kinds(flop) }
    ICG* { incr kinds(clock_gate) }
    fakeregfile* { incr kinds(macro) }
    BUF* - HB* { incr kinds(buffer) }
    INV* { incr kinds(inverter) }
    default { incr kinds(logic) }
  }
}
set channel [open $out_dir/$top.counts.rpt w]
foreach kind {flop clock_gate macro buffer inverter logic} {
  puts $channel [format "%-10s %6d" $kind $kinds($kind)]
}
puts $channel [format "%-10s %6d" total [llength [get_cells *]]]
close $channel
