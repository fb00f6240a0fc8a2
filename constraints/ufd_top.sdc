source /opt/signoff/sdc.tcl

# Mode from SIGNOFF_MODE (func or shift). Without it the flow's mode is taken:
# functional clocks with scan_en left free, so that shift paths are repaired too.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "ufd_top.sdc: unknown mode $mode"
}

# CLOCKS
set core_period [expr {$mode eq "shift" ? 10000 : 1250}]
set ring_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its own delays take twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# MODE
if {$mode eq "func"} {
  # Functional mode: every scan flop takes D and every clock gate its enable.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift mode: every scan flop takes SI and every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
# Views for the chip are written without drivers, which would count twice there.
if {![info exists ::env(SDC_WITHOUT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk clk_ring}]
}
set_load 5 [all_outputs]

# SYNDROME STREAMS
set core_clock [at_mean_arrival clk]
set stream_inputs [get_ports {syn*_valid syn*_data[*]}]
set_input_delay {*}$core_clock -max 560 $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs

# CORRECTION STREAM
set_input_delay {*}$core_clock -max 625 [get_ports corr_ready]
set_input_delay {*}$core_clock -min 0 [get_ports corr_ready]
set correction_outputs [get_ports {corr_valid corr_data[*] corr_overrun}]
set_output_delay {*}$core_clock -max 625 $correction_outputs
set_output_delay {*}$core_clock -min 0 $correction_outputs

# RING
set ring_clock [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_sdi ring_capture ring_update}]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 [get_ports ring_sdo]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_sdo]

# SCAN
# Chain 4t+c is chain c of tile t, and chains 32 to 35 are the top's own. The
# last chain of each group of four shifts on clk_ring, the others on clk. The
# budget is 40% of the shift period (4 ns) and the same share of the core
# period in the other modes.
set core_scan_inputs {}
set core_scan_outputs {}
set ring_scan_inputs {}
set ring_scan_outputs {}
for {set chain 0} {$chain < 36} {incr chain} {
  if {$chain % 4 == 3} {
    lappend ring_scan_inputs scan_in\[$chain\]
    lappend ring_scan_outputs scan_out\[$chain\]
  } else {
    lappend core_scan_inputs scan_in\[$chain\]
    lappend core_scan_outputs scan_out\[$chain\]
  }
}
set scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_clock -max $scan_budget [get_ports $core_scan_inputs]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_clock -max $scan_budget [get_ports $core_scan_outputs]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$ring_clock -max [expr {0.4 * $ring_period}] [get_ports $ring_scan_inputs]
set_input_delay {*}$ring_clock -min 0 [get_ports $ring_scan_inputs]
set_output_delay {*}$ring_clock -max [expr {0.4 * $ring_period}] [get_ports $ring_scan_outputs]
set_output_delay {*}$ring_clock -min 0 [get_ports $ring_scan_outputs]
# Both sign-off modes hold scan_en by case analysis. The flow times it only to keep its buffer
# tree within one core period, so it takes no share of the period outside.
if {$mode eq "flow"} {
  set_input_delay {*}$core_clock -max 0 [get_ports scan_en]
  set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
}

# RESETS
# rst_n and rst_ring_n are asynchronous and reach only the asserting side of
# their reset synchronizers. Each is bounded to one period of its own clock.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
# The ring reset alike.
set_max_delay -ignore_clock_latency -from [get_ports rst_ring_n] $ring_period
# No removal check on an asynchronous input: the synchronizer releases the reset.
set_false_path -hold -from [get_ports {rst_n rst_ring_n}]

# CROSSINGS
# The core and ring clocks are asynchronous and meet only at two-flop
# synchronizers and at data that a synchronized handshake holds still. Each
# crossing is bounded to one core period of wire and logic.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_ring] 1250
# Ring to core, bounded alike.
set_max_delay -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk] 1250
# No hold check between asynchronous clocks: the synchronizer or the handshake
# decides when the value is taken.
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_ring]
# Ring to core, alike.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk]
