# The flow's synthesis script with the inner stages written, as hints for eqcheck
# Words: as tools/synth.tcl; EQUIV_STAGES names the folder of the stages.
#
# The stages do not change the netlist, so this run must give the flow's netlist byte for byte
# (tools/equiv.mk compares them).

rename synthesize flow_synthesize
proc synthesize {args} {
  flow_synthesize -stages $::env(EQUIV_STAGES) {*}$args
}

source tools/synth.tcl
