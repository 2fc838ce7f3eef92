# ege_top constraints, ps and fF
source /opt/signoff/sdc.tcl

# Sign-off sets SIGNOFF_MODE to func or shift, and make scan-en-timing to
# scan_en. The flow runs without it: func clocks with scan_en left free, so
# that shift paths are repaired as well.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# clocks
if {$mode in {shift scan_en}} {
  set clk_period 10000
  set ring_period 10000
} else {
  set clk_period 888
  set ring_period 5000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan enable
if {$mode eq "func"} {
  # Functional mode: scan flops take D and the clock gates follow their enables.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift mode: scan flops take SI and every clock gate is held open.
  set_case_analysis 1 [get_ports scan_en]
} elseif {$mode eq "scan_en"} {
  # scan_en mode: the port is free and timed at the shift period into every
  # SE pin, flop and clock gate alike.
} elseif {![info exists ::timing_view]} {
  # The flow's own runs leave scan_en free so that shift paths get hold
  # repair. scan_en switches only while the clocks run at the shift period,
  # and its setup at that period is timed in the scan_en mode, so it is not
  # held to the 888 ps core cycle here. The timing views keep its arcs for
  # the chip.
  set_false_path -setup -from [get_ports scan_en]
}

# drive and load
# The top's timing views are written with timing_view set: write_timing_model
# would count the clock port's driver into every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# index stream
set_input_delay {*}$core_clock -max 480 [get_ports {idx_valid idx_data*}]
set_input_delay {*}$core_clock -min 0 [get_ports {idx_valid idx_data*}]
set_output_delay {*}$core_clock -max 480 [get_ports idx_ready]
set_output_delay {*}$core_clock -min 0 [get_ports idx_ready]

# AXI read ports
set axi_inputs [get_ports {axi_arready* axi_rvalid* axi_rid* axi_rdata* axi_rresp* axi_rlast*}]
set axi_outputs [get_ports {axi_arvalid* axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_rready*}]
set_input_delay {*}$core_clock -max 360 $axi_inputs
set_input_delay {*}$core_clock -min 0 $axi_inputs
set_output_delay {*}$core_clock -max 360 $axi_outputs
set_output_delay {*}$core_clock -min 0 $axi_outputs

# tile links
set_input_delay {*}$core_clock -max 400 [get_ports tile_ready*]
set_input_delay {*}$core_clock -min 0 [get_ports tile_ready*]
set tile_outputs [get_ports {tile_valid* tile_data* tile_scale* tile_poison* tile_last*}]
set_output_delay {*}$core_clock -max 400 $tile_outputs
set_output_delay {*}$core_clock -min 0 $tile_outputs

# register ring
set_input_delay {*}$ring_clock -max 2500 [get_ports {ring_in_*}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in_*}]
set_output_delay {*}$ring_clock -max 2500 [get_ports {ring_out_*}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out_*}]

# scan, half of the shifting clock's period
# Chain 7 holds the ring-domain flops, chains 0 to 6 the core flops.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max [expr {0.5 * $clk_period}] $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max [expr {0.5 * $clk_period}] $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$ring_clock -max [expr {0.5 * $ring_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_clock -max [expr {0.5 * $ring_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[7]}]

# scan_en also reaches the ring-domain flops of chain 7, whose budget counts
# from the ring_clk edge. The scan_en mode times scan_en alone, each flop
# against its own clock, so the paths between the clocks are false here and
# left to the func mode.
if {$mode eq "scan_en"} {
  set_input_delay {*}$ring_clock -max [expr {0.5 * $ring_period}] -add_delay [get_ports scan_en]
  set_input_delay {*}$ring_clock -min 0 -add_delay [get_ports scan_en]
  set_false_path -from [get_clocks clk] -to [get_clocks ring_clk]
  set_false_path -from [get_clocks ring_clk] -to [get_clocks clk]
}

# resets
# rst_n and ring_rst_n are asynchronous at the pins and reach only the reset
# synchronizers of the top and of each slice. The input delay only anchors
# them to their domain. Assertion is bounded by one cycle of its own domain,
# and removal is not checked because each synchronizer releases on its own
# clock.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay 888 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring and core crossings
# Every ring-to-core and core-to-ring path of the ring master node ends at a
# two-flop synchronizer or at a register loaded under a synchronized
# handshake, so it is bounded to one core cycle instead of being timed
# between unrelated edges.
set_max_delay 888 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold between the unrelated clocks is meaningless for the same reason.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
