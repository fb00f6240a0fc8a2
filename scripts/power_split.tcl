proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "Error: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file readable $path]} {
        puts "Error: cannot read $path"
        exit 1
    }
    return $path
}

set signoff [need POWER_SIGNOFF]
set out [need POWER_OUT]
file mkdir $out

# INPUTS OF THE SIGN-OFF RUN
# The Liberty list is taken from the run's own power script, because the top's
# macro views there are copies with their clocked arcs made combinational.
set script [read [open [need_file $signoff/power/power.tcl]]]
if {![regexp -line {^set ::so::libs (\[list .*\])$} $script -> libs_expr]} {
    puts "Error: no Liberty list in $signoff/power/power.tcl"
    exit 1
}
set libs [eval [string range $libs_expr 1 end-1]]
if {[llength $libs] == 0} {
    puts "Error: empty Liberty list in $signoff/power/power.tcl"
    exit 1
}

foreach lib $libs { read_liberty [need_file $lib] }
read_db [need_file $signoff/layout/final.odb]

set spef [need_file $signoff/parasitics/TT.spef]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source [need_file $signoff/power/ports.sdc]
# The workload's activity script keeps its figures in the namespace ::so.
namespace eval ::so {}
source [need_file $signoff/activity/activity.tcl]

# CELL GROUPS
set block [ord::get_db_block]
set registers {}
set gates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        lappend gates $inst
    } elseif {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]} {
        lappend registers $inst
    }
}
if {[llength $registers] == 0} {
    puts "Error: no registers found in $signoff/layout/final.odb"
    exit 1
}

proc plain {name} { string map {\\ {}} $name }

proc is_repeater {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Walks back from a clock net to the nearest clock gate or to the root,
# remembering the answer for every net on the way.
proc source_of {net} {
    if {$net eq "NULL"} { return [list - -] }
    set key [$net getName]
    if {[info exists ::source($key)]} { return $::source($key) }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        set bterms [$net getBTerms]
        set root [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : "-"}]
        set found [list - $root]
    } else {
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set found [list [plain [$inst getName]] [lindex [source_of [[$inst findITerm CLK] getNet]] 1]]
        } elseif {[is_repeater $inst]} {
            set input [lindex [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; set iterm }] 0]
            set found [source_of [$input getNet]]
            dict set ::repeaters [plain [$inst getName]] [list {*}$found [[$inst getMaster] getName]]
        } else {
            set found [list - "[plain [$inst getName]]/[[$driver getMTerm] getName]"]
        }
    }
    set ::source($key) $found
    return $found
}

# CLOCK NETWORK
set repeaters {}
set table [open $out/clock.tsv w]
puts $table "instance\tmaster\trole\tgate\troot"
foreach inst $registers {
    lassign [source_of [[$inst findITerm CLK] getNet]] gate root
    puts $table "[plain [$inst getName]]\t[[$inst getMaster] getName]\tregister\t$gate\t$root"
}
foreach inst $gates {
    lassign [source_of [[$inst findITerm CLK] getNet]] upstream root
    puts $table "[plain [$inst getName]]\t[[$inst getMaster] getName]\tgate\t$upstream\t$root"
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {![string match -nocase *clk* [[$iterm getMTerm] getName]]} continue
        lassign [source_of [$iterm getNet]] gate root
        puts $table "[plain [$inst getName]]/[[$iterm getMTerm] getName]\t[[$inst getMaster] getName]\tmacro_clock\t$gate\t$root"
    }
}
dict for {name found} $repeaters {
    lassign $found gate root master
    puts $table "$name\t$master\t[expr {$gate eq "-" ? "root_tree" : "gated_tree"}]\t$gate\t$root"
}
close $table

# POWER
proc write_power {path} {
    set table [open $path w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach inst [sta::network_leaf_instances] {
        set cell [get_property $inst ref_name]
        if {[string match FILLER* $cell] || [string match TAPCELL* $cell]} continue
        puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    }
    close $table
}

write_power $out/power_full.tsv

# Only the toggle rate is cleared. The static probability stays, so that the
# state-dependent leakage and internal power tables see the same states. It is
# read from the workload's table, because asking the timer for a pin's
# activity after a change propagates all activity again.
set register_names {}
foreach inst $registers { dict set register_names [plain [$inst getName]] 1 }
set cleared 0
foreach inst [sta::network_leaf_instances] {
    if {![dict exists $register_names [string map {\\ {}} [get_full_name $inst]]]} continue
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {[get_property $pin lib_pin_name] eq "CLK"} continue
        set key [string map {\\ {} / .} [get_full_name $pin]]
        if {![info exists ::so::activity($key)]} {
            puts "Error: the workload gives no activity for $key"
            exit 1
        }
        sta::set_power_pin_activity $pin 0 [lindex $::so::activity($key) 1]
        incr cleared
    }
}
puts "CLEARED $cleared"

write_power $out/power_clock_only.tsv
puts "REGISTERS [llength $registers] GATES [llength $gates]"
puts "DONE"
