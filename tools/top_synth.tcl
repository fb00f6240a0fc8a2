# gatesyn script of the top level. The tiles are black boxes, timed by their
# slow view where it exists, and the SRAMs are the platform's macro.
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)

# LIBRARIES
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# Flops come from DFFHQN alone, since only these have scan twins (SDFH). Clock
# gates are never inferred; the ones that the RTL instantiates are kept.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# REGISTERS
# Every RTL register keeps its own flop, name and polarity, so that the
# register-level checks pair the netlist with the RTL one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# TIES
# The boundary link inputs of the end tiles are constant. One tie cell serves
# each constant, so the layout does not get a tie cell for each tile pin.
set_tie_cells -shared

# DESIGN
read_rtl -top $::env(DESIGN_NAME) -blackbox ufd_tile {*}$::env(VERILOG_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
set_clock_latency 0 [all_clocks]

# STREAM PORTS
# The layout clocks the stream input registers ahead of the mean clock
# arrival that the ports' 560 ps budget counts from, and may put hold buffers
# before them, so the paths from the stream ports to the offset registers are
# built here for 100 ps less. The sign-off and the layout time the SDC's 560 ps.
set_input_delay -clock clk -max 660 [get_ports {syn*_valid syn*_data[*]}]

# BUILD
synthesize -stages $::env(SYNTH_STAGES)

# REPORTS
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_stat.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_register_record $reports/synth_registers.tsv
report_self_check

write_netlist $results/1_2_yosys.v
