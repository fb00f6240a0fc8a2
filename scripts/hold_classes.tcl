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

set signoff [need HOLD_SIGNOFF]
set views [need HOLD_VIEWS]
set out [need HOLD_OUT]
set timing $signoff/timing/func/FF
file mkdir $out

# INPUTS OF THE SIGN-OFF TIMING RUN
# A hardened block's view is named by the path of the release checkout, so
# one that is gone is taken by its file name from the given views folder.
set script [read [open [need_file $timing/sta.tcl]]]
if {![regexp -line {^set ::so::libs (\[list .*\])$} $script -> libs_expr]} {
    puts "Error: no Liberty list in $timing/sta.tcl"
    exit 1
}
foreach lib [eval [string range $libs_expr 1 end-1]] {
    if {![file readable $lib]} { set lib $views/[file tail $lib] }
    read_liberty [need_file $lib]
}
read_db [need_file $signoff/layout/final.odb]

# HOLD BUFFERS
set pattern [expr {[info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : {^hold[0-9]+$}}]
set buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} { lappend buffers [$inst getName] }
}
# remove_buffers strips every buffer of the design, clock tree included, when
# it is given no instance, so an empty match stops here.
if {[llength $buffers] == 0} {
    puts "Error: no instance matches $pattern"
    exit 1
}
puts "HOLD BUFFERS [llength $buffers]"
dict set is_hold_buffer {} 0
foreach name $buffers { dict set is_hold_buffer $name 1 }

set spef [need_file $signoff/parasitics/FF.spef]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
# The sign-off wrote its effective SDC in ns and fF, which are not the
# units of the platform's Liberty.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc [need_file $timing/effective.sdc]

proc instance_of {pin} {
    if {[$pin is_top_level_port]} { return "" }
    string map {\\ {}} [get_full_name [$pin instance]]
}

proc pin_name {pin} { string map {\\ {}} [get_full_name $pin] }

# Hold buffers on a path, with the delay of each from its input to its output.
proc held {path_end} {
    set found {}
    set before {}
    foreach point [get_property $path_end points] {
        set pin [$point pin]
        set inst [instance_of $pin]
        if {[dict exists $::is_hold_buffer $inst] && $before ne ""} {
            lassign $before last_inst last_arrival
            if {$last_inst eq $inst} { lappend found $inst [expr {[$point arrival] - $last_arrival}] }
        }
        set before [list $inst [$point arrival]]
    }
    return $found
}

proc ns {seconds} { format %.5f [expr {$seconds * 1e9}] }

proc describe {path_end} {
    set points [get_property $path_end points]
    set start [lindex $points 0]
    set total 0.0
    set named {}
    foreach {inst delay} [held $path_end] {
        set total [expr {$total + $delay}]
        lappend named $inst:[ns $delay]
    }
    list [pin_name [$start pin]] [pin_name [$path_end pin]] [ns [$path_end slack]] \
        [ns [$start arrival]] [ns [$path_end source_clk_latency]] [ns [$path_end target_clk_delay]] [ns [$path_end margin]] \
        [llength $named] [ns $total] [expr {[llength $named] ? [join $named ,] : "-"}]
}

set columns "startpoint\tendpoint\tslack_ns\tstart_arrival_ns\tlaunch_clock_ns\tcapture_clock_ns\thold_time_ns\thold_buffers\tbuffer_delay_ns\tbuffers"

proc write_endpoints {path} {
    set table [open $path w]
    puts $table $::columns
    foreach path_end [sta::find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        puts $table [join [describe $path_end] \t]
    }
    close $table
}

# Follows a hold buffer's output through further hold buffers to the pins
# that the chain drives.
proc chain_loads {inst} {
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal]} continue
            set next [$load getInst]
            if {[dict exists $::is_hold_buffer [$next getName]]} {
                lappend loads {*}[chain_loads $next]
            } else {
                lappend loads "[string map {\\ {}} [$next getName]]/[[$load getMTerm] getName]"
            }
        }
        foreach bterm [[$iterm getNet] getBTerms] { lappend loads [$bterm getName] }
    }
    return $loads
}

# WITH THE HOLD BUFFERS
set table [open $out/hold_buffers.tsv w]
puts $table "buffer\tmaster\tloads"
foreach name $buffers {
    set inst [[ord::get_db_block] findInst $name]
    puts $table "$name\t[[$inst getMaster] getName]\t[join [lsort -unique [chain_loads $inst]] ,]"
}
close $table
write_endpoints $out/endpoints_with.tsv

# WITHOUT THEM
# The rejoined nets keep the parasitics of their driver's part only. The
# count of instances is checked after the removal, since a name that
# remove_buffers cannot find makes it take every buffer out.
set before [llength [[ord::get_db_block] getInsts]]
remove_buffers {*}$buffers
set removed [expr {$before - [llength [[ord::get_db_block] getInsts]]}]
if {$removed != [llength $buffers]} {
    puts "Error: $removed buffers were removed for [llength $buffers] hold buffers"
    exit 1
}
write_endpoints $out/endpoints_without.tsv
puts "DONE"
