# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name link_clk -period 10000 [get_ports link_clk]
foreach lane {0 1 2 3} {
    create_clock -name rx${lane}_clk -period 10000 [get_ports rx${lane}_clk]
}

# forwarded clocks
foreach lane {0 1 2 3} {
    create_generated_clock -name tx${lane}_clk -source [get_ports link_clk] -master_clock link_clk \
        -divide_by 1 -invert [get_ports tx${lane}_clk]
}

# propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -setup 25 [get_clocks {link_clk rx*_clk tx*_clk}]
set_clock_uncertainty -hold 8 [all_clocks]

# shift
# scan_en is 1 for the whole of this mode, so every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the cell derate.
foreach macro {fakeram7_256x34 fakeram7_256x32 fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {tx*_data* tx*_ctrl* tx*_clk rx*_data* rx*_ctrl* rx*_clk}]

# scan chains
# The tester drives scan_in and strobes scan_out at the middle of the shift cycle.
source /opt/signoff/sdc.tcl
set chain_clocks {
    core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
    link_clk link_clk rx0_clk rx1_clk rx2_clk rx3_clk
}
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    set chain_outside [at_mean_arrival [lindex $chain_clocks $chain]]
    set_input_delay {*}$chain_outside -max 5000 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$chain_outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_outside -max 5000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# functional ports
# In shift every flop takes its scan input, so the functional inputs reach no register and the functional
# outputs carry scan data that neither the spine nor the neighbor samples. They are bounded at one shift
# period, and hold is meaningless for them.
set functional_inputs [get_ports {req_valid req_opcode* req_tag* req_addr* req_mask* req_wdata* rsp_ready rx*_data* rx*_ctrl*}]
set functional_outputs [get_ports {req_ready rsp_valid rsp_status* rsp_tag* rsp_data* tx*_data* tx*_ctrl*}]
set_input_delay 0 -clock core_clk $functional_inputs
set_max_delay 10000 -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs
set_max_delay 10000 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs

# resets
set raw_resets [get_ports {core_rst_n link_rst_n rx*_rst_n}]

# The raw resets are asynchronous and reach only the two-flop reset synchronizers of their own domain.
# They keep the functional bound of one core period, and hold is meaningless for them.
# The zero input delay only gives the bounds a start point.
set_input_delay 0 -clock core_clk $raw_resets
set_max_delay 666.67 -ignore_clock_latency -from $raw_resets
set_false_path -hold -from $raw_resets

# clock domain crossings
set sync_inputs [get_pins *sync.meta*/D]
set tx_words [get_cells *u_tx_fifo.g_entry*.word*]
set rx_words [get_cells *u_rx_fifo.g_entry*.word*]

# The functional paths between the asynchronous clocks keep their functional bounds in this mode. The
# synchronizer first stages take Gray pointers, reset stop flags and synchronized domain resets.
set_max_delay 666.67 -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs

# A lane FIFO word is read in the other clock, and only after its write pointer has been synchronized.
set_max_delay 666.67 -ignore_clock_latency -from $tx_words -to [get_clocks link_clk]
set_false_path -hold -from $tx_words -to [get_clocks link_clk]
set_max_delay 666.67 -ignore_clock_latency -from $rx_words -to [get_clocks core_clk]
set_false_path -hold -from $rx_words -to [get_clocks core_clk]
