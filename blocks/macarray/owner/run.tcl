# Run the owner's straps on a routed database: OWNER_IN and OWNER_OUT name the databases
# The straps are hdrparse's owner script, since both blocks have the kit's stock grid and one rule serves them.
set input [expr {[info exists env(OWNER_IN)] ? $env(OWNER_IN) : [lindex $argv 0]}]
set output [expr {[info exists env(OWNER_OUT)] ? $env(OWNER_OUT) : [lindex $argv 1]}]
if {$input eq "" || $output eq ""} { error "usage: OWNER_IN=IN.odb OWNER_OUT=OUT.odb openroad -exit -no_init run.tcl" }
if {[file normalize $input] eq [file normalize $output]} { error "owner straps: the output would overwrite $input" }

read_db $input
source [file join [file dirname [info script]] .. .. hdrparse owner straps.tcl]
file mkdir [file dirname $output]
write_db $output
set summary [open [file rootname $output].straps.tsv w]
foreach {key value} $owner_summary { puts $summary "$key\t$value" }
close $summary
