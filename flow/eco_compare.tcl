# Registers whose next state differs between two RTL versions
#
# Both versions are elaborated and flattened, and equiv_simple proves each
# register's next state equal where it can. What stays unproven is written
# as the register cells of the synthesized netlist, one a line, for
# flow/eco_diff.py. An unproven register that is in fact unchanged costs
# only a larger patch, and sign-off's equivalence check judges the result.
yosys -import

set design $::env(DESIGN)
set output $::env(CHANGED)

proc elaborate {name files} {
    global design
    foreach liberty $::env(LIBERTY) {
        read_liberty -lib $liberty
    }
    foreach file $files {
        read_verilog -defer -sv $file
    }
    hierarchy -check -top $design
    yosys proc
    flatten
    memory
    async2sync
    opt_clean
    yosys rename $design $name
    design -stash $name
}

elaborate gold $::env(OLD_FILES)
elaborate gate $::env(NEW_FILES)
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
tee -o [file rootname $output].log equiv_status

# Unproven bits, as register names
set handle [open [file rootname $output].log]
set status [read $handle]
close $handle
set registers {}
foreach {line signal bit} [regexp -all -inline {Unproven \$equiv \S+: \\(\S+)_gold \[(\d+)\]} $status] {
    lappend registers "$signal\[$bit\]_reg"
}
foreach {line signal} [regexp -all -inline {Unproven \$equiv \S+: \\(\S+)_gold \\} $status] {
    lappend registers "${signal}_reg"
}
if {![regexp {Of those cells \d+ are proven and (\d+) are unproven} $status line unproven]} {
    error "eco_compare: no equiv_status summary"
}
if {$unproven == 0} {
    error "eco_compare: the two versions are equivalent"
}
if {[llength $registers] != $unproven} {
    error "eco_compare: $unproven unproven cells, [llength $registers] read"
}
set handle [open $output w]
puts $handle [join [lsort -dictionary $registers] "\n"]
close $handle
puts "ECO compare: [llength $registers] registers changed"
