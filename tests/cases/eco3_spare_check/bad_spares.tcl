# Bad ECO layout for the spare check

set block [ord::get_db_block]

# Put one input of a used spare back on its tie net
set used [$block findInst spare_34_AO22x1_10]
set input [$used findITerm B1]
$input disconnect
$input connect [$block findNet spare_34_tie_gates]

# Let a free spare drive a function net
foreach inst [$block getInsts] {
  if {[string match spare_35_INVx2_* [$inst getName]]} { set free $inst }
}
set output [$free findITerm Y]
$output connect [[[$block findInst spare_34_NOR2x1_13] findITerm Y] getNet]

# Name a spare that the layout does not hold
set listing [open $env(CHECK_SPARES_USED)]
set text [read $listing]
close $listing
set copy [file join [file dirname $env(CHECK_SPARES_USED)] spares_used_bad.tsv]
set listing [open $copy w]
puts -nonewline $listing "${text}extra\tNAND2x1\tspare_99_NAND2x1_0\t0\t0\t\n"
close $listing
set env(CHECK_SPARES_USED) $copy
