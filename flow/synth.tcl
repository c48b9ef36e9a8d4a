yosys -import

set build $::env(BUILD)
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "paff_top"}]
set list [expr {[info exists ::env(FILELIST)] ? $::env(FILELIST) : "rtl/board.f"}]
set output [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : "$build/synth/$top.json"}]

set defines [expr {[info exists ::env(DEFINES)] ? $::env(DEFINES) : ""}]
set parameters [expr {[info exists ::env(PARAMETERS)] ? $::env(PARAMETERS) : ""}]

read_slang -f $list --top $top -D SYNTHESIS {*}$defines {*}$parameters
hierarchy -top $top
synth_ecp5 -nowidelut -top $top -json $output
tee -o [file rootname $output].stat stat
