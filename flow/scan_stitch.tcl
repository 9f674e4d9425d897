# SCAN CHAINS BY LOCATION
# Chains 0 to 7 take the clk registers in eight horizontal bands from south to north, and chain 8
# the pclk registers. A chain runs east along the lower half of its band and back west along the
# upper half, so that it starts and ends near its pins on the west edge. SDFH has only QN, so every
# stage inverts the shifted data.
set core_chains 8

set scan_registers [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
    set domain [odb::dbStringProperty_find $inst scan_domain]
    if {$domain eq "NULL"} continue
    lassign [$inst getLocation] x y
    dict lappend scan_registers [$domain getValue] [list $inst $x $y]
}

proc out_and_back {registers} {
    set by_y [lsort -integer -index 2 $registers]
    set half [expr {[llength $by_y] / 2}]
    set outward [lsort -integer -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
    set back [lsort -integer -decreasing -index 1 [lrange $by_y $half end]]
    lmap entry [concat $outward $back] {lindex $entry 0}
}

set chains {}
set by_y [lsort -integer -index 2 [dict get $scan_registers clk]]
set count [llength $by_y]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [out_and_back [lrange $by_y $first $last]]
}
lappend chains [out_and_back [dict get $scan_registers pclk]]

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

set chain_file [open $::env(BUILD)/scan_chains.txt w]
set dropped_nets {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    if {![llength $members]} {
        error "scan chain $chain has no registers"
    }
    set feed [port_net "scan_in\[$chain\]"]
    foreach inst $members {
        set shift_in [$inst findITerm SI]
        $shift_in disconnect
        $shift_in connect $feed
        set feed [[$inst findITerm QN] getNet]
        puts $chain_file "$chain [$inst getName]"
    }

    # The RTL ties scan_out low. The port leaves its tie net for the last QN.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$out_port getNet]
    if {$tied ne "NULL"} {
        $out_port disconnect
        lappend dropped_nets $tied
    }
    $out_port connect $feed
}
close $chain_file

# Tie cells that drove only scan outputs go.
foreach net [lsort -unique $dropped_nets] {
    if {[llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads]} continue
    foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
}

set chain_lengths [lmap members $chains {llength $members}]
puts "scan chains: [llength $chains], lengths $chain_lengths"
