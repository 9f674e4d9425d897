# METAL-ONLY ECO, ROUTING SESSION
# Reads revision B's routed DEF, rewires spare cells as the patch says and routes only the nets
# whose pins changed. Every other net is turned into special wiring with its shapes as they are,
# so the router treats it as fixed and leaves it, and no cell is added, removed, moved or resized.
# The routed nets are written to a DEF from which scripts/splice_def.py takes them.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(METAL_BASE_DEF)

set block [ord::get_db_block]
set out $::env(METAL_OUT)

# PATCH
set patch [open $::env(METAL_PATCH)]
set patch_lines [split [string trim [read $patch]] "\n"]
close $patch

set touched [dict create]
set new_nets [dict create]
set taken {}
set cells_before [llength [$block getInsts]]
foreach line $patch_lines {
    if {[string match "#*" $line]} continue
    switch [lindex $line 0] {
        take {
            set inst [$block findInst [lindex $line 1]]
            if {$inst eq "NULL" || ![string match spare_* [$inst getName]]} {
                error "metal ECO: [lindex $line 1] is no spare cell of the base"
            }
            lappend taken $inst
        }
        connect {
            lassign $line kind name pin net_name
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "metal ECO: no instance $name"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "metal ECO: $name has no pin $pin"
            }
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $net_name]
                dict set new_nets $net_name $net
            }
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                if {$old eq $net} continue
                $old setDoNotTouch 0
                dict set touched [$old getName] $old
            }
            $inst setDoNotTouch 0
            $iterm disconnect
            $iterm connect $net
            dict set touched [$net getName] $net
        }
        register {}
        default {
            error "metal ECO: unknown patch line: $line"
        }
    }
}
if {[llength [$block getInsts]] != $cells_before} {
    error "metal ECO: the patch changed the number of cells"
}

# Every pin of a taken spare must now be driven or loaded by the new logic: no input may stay on a
# tie net, and the output must have loads.
foreach inst $taken {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {$net eq "NULL"} {
            if {[$iterm isInputSignal]} {
                error "metal ECO: [$inst getName]/[[$iterm getMTerm] getName] is left open"
            }
            continue
        }
        if {[$iterm isInputSignal] && [string match spare_*_tie [$net getName]]} {
            error "metal ECO: [$inst getName]/[[$iterm getMTerm] getName] is still tied"
        }
    }
}
foreach {name net} $touched {
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        }
    }
    if {$drivers != 1} {
        error "metal ECO: net $name has $drivers drivers"
    }
}
puts "patch: [llength $taken] spares taken, [dict size $new_nets] new nets, [dict size $touched] nets to route"

# HELD WIRING
# Each routed net that the patch leaves alone becomes special wiring with the same shapes, so the
# router treats it as fixed. A touched net loses its wiring and is routed again.
set held 0
set shapes 0
set shape [odb::dbShape]
set walk [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[dict exists $touched [$net getName]]} {
        odb::dbWire_destroy $wire
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $walk begin $wire
    while {[$walk next $shape]} {
        if {[$shape isVia]} {
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "held: $held nets, $shapes shapes as special wiring"

# ROUTING
set_routing_layers -signal $::env(METAL_LAYERS)
global_route -congestion_report_file $out/metal_congestion.rpt
detailed_route -output_drc $out/metal_route_drc.rpt -droute_end_iter 64 -verbose 1 \
    -bottom_routing_layer [lindex [split $::env(METAL_LAYERS) -] 0] \
    -top_routing_layer [lindex [split $::env(METAL_LAYERS) -] 1]
set report [open $out/metal_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report

set routed_file [open $out/metal_routed.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $routed_file $name
}
close $routed_file
write_def $out/metal_routed.def
puts "STAGE SUMMARY metal_route"
puts "  spares taken [llength $taken]"
puts "  nets routed  [dict size $touched]"
puts "  drc markers  $markers"
