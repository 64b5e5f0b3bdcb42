# Runs the synthesis script named by the first word with its stages kept beside the netlist,
# where the prover reads them as hints.
rename synthesize synthesize_plain
proc synthesize {args} {
  synthesize_plain {*}$args -stages [file join [file dirname $::env(SYNTH_OUT)] stages]
}

source [lindex $argv 0]
