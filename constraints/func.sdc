# clocks
create_clock -name core_clk -period 666.67 [get_ports core_clk]
create_clock -name link_clk -period 833.33 [get_ports link_clk]
foreach lane {0 1 2 3} {
    create_clock -name rx${lane}_clk -period 833.33 [get_ports rx${lane}_clk]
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

# core ports
source /opt/signoff/sdc.tcl
set core_inputs [get_ports {req_valid req_opcode* req_tag* req_addr* req_mask* req_wdata* rsp_ready}]
set core_outputs [get_ports {req_ready rsp_valid rsp_status* rsp_tag* rsp_data*}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 265 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 265 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# receive lanes
foreach lane {0 1 2 3} {
    set lane_inputs [get_ports "rx${lane}_data* rx${lane}_ctrl*"]
    set_input_delay -clock rx${lane}_clk -max 613.33 $lane_inputs
    set_input_delay -clock rx${lane}_clk -min 220 $lane_inputs
}

# transmit lanes
foreach lane {0 1 2 3} {
    set lane_outputs [get_ports "tx${lane}_data* tx${lane}_ctrl*"]
    set_output_delay -clock tx${lane}_clk -clock_fall -max -50 $lane_outputs
    set_output_delay -clock tx${lane}_clk -clock_fall -min 50 $lane_outputs

    # A lane's data and its forwarded clock leave on the same link_clk edge. Setup and hold are both
    # checked against that one falling edge of txN_clk, which makes the window a skew limit.
    set_multicycle_path 0 -setup -from [get_clocks link_clk] -to $lane_outputs
    set_multicycle_path -1 -hold -from [get_clocks link_clk] -to $lane_outputs
}

# resets and scan
set raw_resets [get_ports {core_rst_n link_rst_n rx*_rst_n}]
set scan_inputs [get_ports {scan_en scan_in*}]

# The raw resets are asynchronous and reach only the two-flop reset synchronizers of their own domain.
# They are bounded at one core period, and hold is meaningless for them.
# The zero input delay only gives the bound a start point.
set_input_delay 0 -clock core_clk $raw_resets
set_max_delay 666.67 -ignore_clock_latency -from $raw_resets
set_false_path -hold -from $raw_resets

# scan_en and scan_in hold still in functional operation and move only in shift, which the shift mode
# times. They are bounded at one shift period so that scan_en settles between the last shift and capture.
set_input_delay 0 -clock core_clk $scan_inputs
set_max_delay 10000 -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs

# scan_out is read by the tester only in shift.
set_max_delay 10000 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# clock domain crossings
set sync_inputs [get_pins *sync.meta*/D]
set tx_words [get_cells *u_tx_fifo.g_entry*.word*]
set rx_words [get_cells *u_rx_fifo.g_entry*.word*]

# Every synchronizer first stage takes a signal of another clock (Gray pointers, reset stop flags and
# synchronized domain resets). The bound of one core period, the shortest in the design, keeps the
# bits of a Gray pointer within one step of each other. Hold across asynchronous clocks is meaningless.
set_max_delay 666.67 -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs

# A lane FIFO word is written in one clock and read in the other only after the write pointer has
# passed its synchronizer, two read cycles later at least. One core period bounds the read path.
set_max_delay 666.67 -ignore_clock_latency -from $tx_words -to [get_clocks link_clk]
set_false_path -hold -from $tx_words -to [get_clocks link_clk]
set_max_delay 666.67 -ignore_clock_latency -from $rx_words -to [get_clocks core_clk]
set_false_path -hold -from $rx_words -to [get_clocks core_clk]
