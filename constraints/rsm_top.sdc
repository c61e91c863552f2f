# times in ps, loads in fF

# mode
# the flow reads this file without a mode and leaves scan_en and scan_mode free,
# so that shift paths also get hold repair; sign-off names func or shift, and
# the hand-off timing models are written in model
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}

# revision B port budgets, used by scripts/check_revb_ports.tcl
set rec_budget 500
set rpt_budget 560
if {[info exists ::rsm_rec_budget]} {
  set rec_budget $::rsm_rec_budget
}
if {[info exists ::rsm_rpt_budget]} {
  set rpt_budget $::rsm_rpt_budget
}

# clocks
if {$mode eq "shift"} {
  set core_period 10000
  set cfg_period 10000
} else {
  set core_period 1250
  set cfg_period 2500
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

if {$mode eq "shift"} {
  set_clock_uncertainty -setup 75 [get_clocks {core_clk cfg_clk}]
} else {
  set_clock_uncertainty -setup 40 [get_clocks core_clk]
  set_clock_uncertainty -setup 75 [get_clocks cfg_clk]
}
set_clock_uncertainty -hold 10 [get_clocks {core_clk cfg_clk}]

# test mode pins
# func holds both at 0, as the specification's func mode states.
# shift holds scan_mode at 1 and leaves scan_en free, so that scan_en is timed
# as an input with the shift budget at every scan flop's SE pin and every clock
# gate's test enable, and the gates pass the clock to their registers. The
# tester holds both reset pins released through shift and the turns of
# scan_en (Integration notes, Test), so that the synchronizers' test bypass
# keeps the internal resets released in this mode.
# model, for the hand-off timing models, holds scan_mode at 0 only, so that the
# models carry scan_en's arcs beside the functional ones
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports {core_rst_n cfg_rst_n}]
} elseif {$mode eq "model"} {
  set_case_analysis 0 [get_ports scan_mode]
}

# on-chip variation
# the partitions take the same 5% as the top's cells: each has a slow, fast and
# typical view, and every partition port is a flop next to its pin, so the arcs of
# those views run through the partition's clock tree, port flops and pin legs of
# kit cells and never through a memory, whose typical-only models the partitions
# derate by 10% inside
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads; the hand-off timing models are written without the driver,
# which the chip's own timing counts
if {![info exists ::env(VIEWS_WITHOUT_DRIVER)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# record stream
set rec_in [get_ports {rec_tvalid rec_tdata[*] rec_tkeep[*] rec_tlast}]
set rec_out [get_ports rec_tready]

# report stream
set rpt_in [get_ports rpt_ready]
set rpt_out [get_ports {rpt_valid rpt_data[*]}]

# AXI4-Lite
set axil_in [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*] axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set axil_out [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid axil_rdata[*] axil_rresp[*]}]

# scan
# chain 1 is the top's cfg_clk chain, so its ports are timed to cfg_clk; the
# enable and every other chain are on core_clk
set scan_in [get_ports {scan_en scan_in[0] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set scan_out [get_ports {scan_out[0] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set cfg_scan_in [get_ports {scan_in[1]}]
set cfg_scan_out [get_ports {scan_out[1]}]

if {$mode eq "shift"} {
  set_input_delay {*}$core_outside -max 2500 [concat $rec_in $rpt_in $scan_in]
  set_input_delay {*}$core_outside -min 0 [concat $rec_in $rpt_in $scan_in]
  # scan_en also reaches the SE pins of chain 1, on cfg_clk, and is timed
  # against that clock there (see the clock crossings below)
  set_input_delay {*}$cfg_outside -max 2500 -add_delay [get_ports scan_en]
  set_input_delay {*}$cfg_outside -min 0 -add_delay [get_ports scan_en]
  set_output_delay {*}$core_outside -max 2500 [concat $rec_out $rpt_out $scan_out]
  set_output_delay {*}$core_outside -min 0 [concat $rec_out $rpt_out $scan_out]
  set_input_delay {*}$cfg_outside -max 2500 [concat $axil_in $cfg_scan_in]
  set_input_delay {*}$cfg_outside -min 0 [concat $axil_in $cfg_scan_in]
  set_output_delay {*}$cfg_outside -max 2500 [concat $axil_out $cfg_scan_out]
  set_output_delay {*}$cfg_outside -min 0 [concat $axil_out $cfg_scan_out]
} else {
  set_input_delay {*}$core_outside -max $rec_budget $rec_in
  set_input_delay {*}$core_outside -min 0 $rec_in
  set_output_delay {*}$core_outside -max $rec_budget $rec_out
  set_output_delay {*}$core_outside -min 0 $rec_out

  set_input_delay {*}$core_outside -max $rpt_budget $rpt_in
  set_input_delay {*}$core_outside -min 0 $rpt_in
  set_output_delay {*}$core_outside -max $rpt_budget $rpt_out
  set_output_delay {*}$core_outside -min 0 $rpt_out

  set_input_delay {*}$cfg_outside -max 1000 $axil_in
  set_input_delay {*}$cfg_outside -min 0 $axil_in
  set_output_delay {*}$cfg_outside -max 1000 $axil_out
  set_output_delay {*}$cfg_outside -min 0 $axil_out

  # scan data has no functional budget; it is held to the record budget so that
  # a chain end never sets the pace in shift
  set_input_delay {*}$core_outside -max 500 $scan_in
  set_input_delay {*}$core_outside -min 0 $scan_in
  set_output_delay {*}$core_outside -max 500 $scan_out
  set_output_delay {*}$core_outside -min 0 $scan_out
  set_input_delay {*}$cfg_outside -max 500 $cfg_scan_in
  set_input_delay {*}$cfg_outside -min 0 $cfg_scan_in
  set_output_delay {*}$cfg_outside -max 500 $cfg_scan_out
  set_output_delay {*}$cfg_outside -min 0 $cfg_scan_out
}

# scan enable in the flow's own mode
# scan_en is held by case analysis in func and timed at 10 ns in shift, where
# sign-off checks its setup at SS and hold at FF. The flow's mode has the
# functional clocks, so it leaves scan_en free for hold repair and drops its
# setup check, which no sign-off mode makes in one 1,250 ps cycle: repair
# would otherwise chase its fanout to every scan flop of both clocks and to
# the partitions' pins
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en]
}

# clock crossings
# every crossing between the two clocks goes through a two-flop synchronizer or is a
# bus held stable while its request crosses, so the bound only limits skew between
# bits and hold between the asynchronous clocks has no meaning. In func and the
# flow's mode the bounds start at the clocks. In shift they start at each clock's
# registers: scan_en is one tester pin with the shift budget against both clocks,
# and a bound from the clock would hold its arrival against one clock at the
# other clock's scan flops and clock gates to 1,250 ps from the pin with the
# input delay counted, while a false path would leave it unbounded. That arrival
# is timed for setup instead, with the budget, and its hold at every register is
# timed against the register's own clock
if {$mode eq "shift"} {
  set cfg_launch [all_registers -clock cfg_clk]
  set core_launch [all_registers -clock core_clk]
} else {
  set cfg_launch [get_clocks cfg_clk]
  set core_launch [get_clocks core_clk]
}
set_max_delay 1250 -ignore_clock_latency -from $cfg_launch -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# same reason in the direction back to the configuration side
set_max_delay 1250 -ignore_clock_latency -from $core_launch -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# resets
# both resets assert asynchronously and are released through their own synchronizers,
# so the pins are bounded like a crossing and carry no hold check. Where a
# synchronizer's output is used as data, one flop samples it (Design plan,
# Resets), so that its assertion is resolved there
set reset_ports [get_ports {core_rst_n cfg_rst_n}]
set_max_delay 1250 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
# the flow leaves scan_en and scan_mode free, so the synchronizers' capture bypass
# takes both reset pins to the AXI4-Lite ready outputs, a path that neither sign-off
# mode has. It is dropped there to keep repair off the configuration reset tree
if {$mode eq "flow"} {
  set_false_path -setup -from $reset_ports -to $axil_out
}
