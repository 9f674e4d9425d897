source flow/setup.tcl

# CLOCK DOMAINS
# A register's domain is the clock port that its clock pin reaches back to, through clock gates,
# buffers and inverters.
set clock_ports {clk pclk}
set reset_ports {rst_n presetn}

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list cell $iterm]
        }
    }
    return {none {}}
}

proc clock_root {net} {
    global root_of_net
    if {[info exists root_of_net($net)]} {
        return $root_of_net($net)
    }
    set root ""
    lassign [driver_of $net] kind source
    if {$kind eq "port"} {
        set root $source
    } elseif {$kind eq "cell"} {
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set root [clock_root [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set root [clock_root [[$inst findITerm A] getNet]]
        }
    }
    set root_of_net($net) $root
    return $root
}

# CROSSING RECEIVERS
# Registers whose data comes from the other clock or from a reset port are the first stages of
# synchronizers or take held data. They stay plain flops, so no chain can start, pass or end on
# one.
proc register_domain {inst} {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
        return ""
    }
    clock_root $clock
}

proc is_register {inst} {
    regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc crosses_into {inst domain} {
    global reset_ports
    set frontier [list [[$inst findITerm D] getNet]]
    set seen {}
    for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL" || [dict exists $seen $net]} continue
            dict set seen $net 1
            lassign [driver_of $net] kind source
            if {$kind eq "port"} {
                if {$source in $reset_ports} {
                    return 1
                }
                continue
            }
            if {$kind ne "cell"} continue
            set driver [$source getInst]
            if {[is_register $driver]} {
                if {[register_domain $driver] ne $domain} {
                    return 1
                }
                continue
            }
            if {[[$driver getMaster] isBlock]} continue
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set frontier $next
    }
    return 0
}

# SWAP
# DFFHQNxN becomes SDFHxN of the same flavour, which keeps D, CLK and QN. SE goes to scan_en, and
# SI takes the D net until the chains are stitched after placement.
set scan_enable [$block findNet scan_en]
set swapped [dict create clk 0 pclk 0]
set kept_plain {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size flavour]} continue
    set domain [register_domain $inst]
    if {$domain ni $clock_ports} {
        error "register [$inst getName] has no clock from a clock port"
    }
    if {[crosses_into $inst $domain]} {
        lappend kept_plain [$inst getName]
        continue
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_${flavour}]
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect [dict get $nets D]
    odb::dbStringProperty_create $scan_inst scan_domain $domain
    dict incr swapped $domain
}
global_connect

set plain_file [open $::env(BUILD)/scan_plain.txt w]
puts $plain_file [join $kept_plain "\n"]
close $plain_file

# CHECKS
source flow/checks.tcl
check_supplies
check_constraints

# SAVE
write_db $::env(BUILD)/scan_swap.odb
write_def $::env(BUILD)/scan_swap.def

puts "STAGE SUMMARY scan_swap"
dict for {domain count} $swapped {
    puts "  scan flops  $count on $domain"
}
puts "  kept plain  [llength $kept_plain] crossing receivers, listed in scan_plain.txt"
report_setup_figures "unplaced, unbuffered"
