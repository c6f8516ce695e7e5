set top mfp
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set build $::env(BUILD_DIR)

# kit
set platform $::env(PLATFORM_DIR)
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x128 fakeram7_256x32 fakeram7_256x34 fakeregfile_128x64 fakeram_256x64}
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  lappend slow_libs \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro $macro_masters {
  lappend slow_libs $platform/lib/NLDM/$macro.lib
}
set fast_libs {}
foreach vt {RVT LVT SLVT} {
  lappend fast_libs \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz
}
foreach macro $macro_masters {
  lappend fast_libs $platform/lib/NLDM/$macro.lib
}
set func_sdc $::env(FUNC_SDC)
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

# floorplan
# The core of release 1.0 (run 18), sized from its netlist at the starting
# utilization of 62% and an aspect of 2.5, is kept for every later release;
# the floorplan check holds each netlist to those targets at this core.
set core_size {312.93 125.28}
set core_utilization 0.62
set core_aspect 2.5
set core_margin 1.08
set tap_distance 25

# pins: the south edge, alternating between two vertical layers
set pin_layers {M5 M7}
set pin_length 0.2

# macros: a channel's vertical tracks on M3, M5 and M7 carry this share of
# the pins that face it, and the rest leave over the macros on M5 and M7
set macro_channel_fill 0.6
set macro_back_gap 1.08
set macro_halo 2.16
set pins_between_tracks {fakeregfile_128x64}

# lane strip along the south edge
set lane_strip_depth 62.1
set lane_strip_cells {g_tx_lane* g_rx_lane* u_lane_tx_control* u_tx_write_pointer*}

# link engines beside the strip
set link_tx_cells {u_link_tx.*}
set link_rx_cells {u_link_rx.*}
set link_fence_density 0.6
set port_band_depth 8.1

# homes of the tracker and the response side
set tracker_cells {u_tracker.*}
set response_cells {u_rob_data.* u_local_results.*}
set home_density 0.70
set guide_regions {tracker response_side}

# power grid
set rail_width 0.018
set rail_pitch 0.54
# The macro grid reaches 1.08 um past each macro, so that the core straps
# come within the placement halo and feed the rows along the macros.
set macro_grid_halo 1.08

# placement
set place_density 0.70
# receive FIFO arrays: two tiles across each lane's pins, 5.4 um (20 rows)
# behind the core edge, which leaves the rows in front to the capture
# registers, their delay cells and the port buffers
set receive_array_columns 2
set receive_array_density 0.9
set receive_array_offset 5.4

# cells that no repair may use, in every stage after synthesis
# FAx1 as in synthesis, for the deck's V1 corner spacing at its pins
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* SDF* ICG* DHL* DLL* FAx1_*}
set max_fanout 24

# Long wires are buffered every 80 um, because an unbuffered 150 um run on the
# lower layers costs over 200 ps. A percent of the period is worth 10% of
# area, since the core has room.
set max_wire_length 80
set area_per_period 10

# threshold-voltage recovery after the ECO: each round moves cells whose setup
# slack at SS is over its threshold, and keeps a move only where the slack
# stays over the margin, above the ECO's own setup margin of 2 ps
set recovery_thresholds {200 150 110 80 60 45 35 28 22 18}
set recovery_margin 12

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set route_adjustments {M2 0.5 M3 0.4 M4 0.25 M5 0.25 M6 0.2 M7 0.2}
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# clock trees
# low-Vt clock buffers, for an insertion near 380 ps at the slow corner
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 20
# Leaves of a 20-sink cluster take a BUFx6f, against the BUFx8 that the tree
# builder chose from its list: 0.86 mW less at TT than run 21 and 12 ps less
# insertion than run 23 (runs/release_2_0.rst). A BUFx4 took 0.7 mW more off
# but put the latest core register at 386 ps, over the 380 ps target.
set cts_leaf_buffer BUFx6f_ASAP7_75t_L
set clock_gate_master ICGx4_ASAP7_75t_L
# leaves clocked over 35 ps before the latest core register get a buffer
# in front (the skew target is 60 ps, and repair and routing add some)
set lift_spread 35
set lift_buffer BUFx2_ASAP7_75t_R
set hold_margin 10
set route_hold_margin 5

# Hold repair may take the kit's delay cells, which the dont-use patterns
# above bar with the other small cells. Two of them follow each receive
# capture register (about 75 ps at the fast corner).
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set receive_hold_cells {HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set lane_leaf_buffer BUFx16f_ASAP7_75t_R

# Receive lane trees are built of SLVT cells, which take about 15% off each
# stage, since the 150 ps target leaves room for only four stages from the
# pin. Each entry gate drives its 71 registers itself, and six trunks
# share its 5.7 fF clock pins.
set receive_root_buffer BUFx16f_ASAP7_75t_SL
set receive_trunk_buffer BUFx24_ASAP7_75t_SL
set receive_trunks 6
set receive_clock_gate ICGx8DC_ASAP7_75t_SL
set receive_pointer_buffer BUFx16f_ASAP7_75t_SL

# delay cells that the forwarded clocks may take, fastest first
set forward_delay_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R
  HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}
# Macros are clocked about as early as the earliest registers (slow
# corner), and the metadata and remap macros earlier still, because only
# their read paths are long.
set macro_clock_arrival {fakeregfile_128x64 170 fakeram7_256x34 210 fakeram_256x128 260 fakeram7_256x32 260
  fakeram_256x64 260}
set macro_clock_buffer BUFx4_ASAP7_75t_L
