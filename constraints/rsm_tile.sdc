# The flow reads this file with scan_en free, so that shift paths get hold
# repair. Sign-off sets SIGNOFF_MODE: func holds scan_en at 0 by case
# analysis, and shift times it as an input with the shift budget.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
source /opt/signoff/sdc.tcl

# core_clk
set period 1250
set setup_uncertainty 40
if {$mode eq "shift"} {
  set period 10000
  set setup_uncertainty 75
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# scan_en is held at 0 in func. In shift it is free, an input like the
# others with the shift budget, so that its paths to every scan flop's SE pin
# and every clock gate's test enable are timed, and the gates pass the clock
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The memory macros have a typical view only, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fake*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fake*]

# port environment
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
if {![info exists ::env(VIEWS_WITHOUT_DRIVER)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports core_clk]
}
set_load 5 $outputs

# The routed tile read 0.33 ns of slew at FF on the 48 loads of one select
# buffer (place4205), which design repair had passed on its estimates. As in
# the reporter, the flow limits fanout so that repair builds such nets as
# trees; sign-off sets no fanout limit.
if {$mode eq "flow"} {
  set_max_fanout 24 [current_design]
}

# Every port is a flop next to its pin on both sides of the boundary, so
# the top owns 600 ps of each cycle outside the tile.
set port_budget 600
if {$mode eq "shift"} {
  set port_budget 2500
}
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max $port_budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# The specification holds every input's minimum at the mean arrival. The
# routed tile read up to 30 ps less hold slack on port paths than the clock
# tree stage had repaired to, so the flow repairs them against 25 ps earlier.
set flow_margin [expr {$mode eq "flow" ? 25 : 0}]
set_input_delay {*}$outside -max $port_budget $inputs
set_input_delay {*}$outside -min [expr {0 - $flow_margin}] $inputs
