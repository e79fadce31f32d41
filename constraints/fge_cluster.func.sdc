create_clock -name clk -period 888.9 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode: scan shift is off
set_case_analysis 0 [get_ports scan_en]

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAMs are seen only when the tiles are timed flat from their netlists.
# fakeram_256x64 has a typical view only, so it then takes twice the derate.
set srams [get_lib_cells -quiet */fakeram_256x64]
if {[llength $srams]} {
    set_timing_derate -early -cell_delay 0.90 $srams
    set_timing_derate -late -cell_delay 1.10 $srams
}

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
# The flat timing check (scripts/flat_timing.tcl) reads this file twice:
# first for the clocks alone (port_reference_measure set, where the reading
# stops with the error below), then with the register that it names in
# port_reference, the top's own register nearest the mean of the top's
# registers, since flat the tiles' registers would outnumber the top's in
# the mean. Sign-off names neither.
if {[info exists ::port_reference_measure]} {
    error "port budgets left out"
}
if {[info exists ::port_reference(clk)]} {
    set outside [list -clock clk -reference_pin [get_pins $::port_reference(clk)]]
} else {
    set outside [at_mean_arrival clk]
}

# atom and configuration stream, from the charge-spread engine
set atom_inputs [get_ports {atom_in_tdata[*] atom_in_tvalid}]
set_input_delay {*}$outside -max 400 $atom_inputs
set_input_delay {*}$outside -min 0 $atom_inputs
set_output_delay {*}$outside -max 400 [get_ports atom_in_tready]
set_output_delay {*}$outside -min 0 [get_ports atom_in_tready]

# grid load stream
set grid_inputs [get_ports {grid_in_tdata[*] grid_in_tuser[*] grid_in_tdest[*] grid_in_tvalid}]
set_input_delay {*}$outside -max 350 $grid_inputs
set_input_delay {*}$outside -min 0 $grid_inputs
set_output_delay {*}$outside -max 350 [get_ports grid_in_tready]
set_output_delay {*}$outside -min 0 [get_ports grid_in_tready]

# force stream, to the integrator
set force_outputs [get_ports {force_out_tdata[*] force_out_tvalid}]
set_output_delay {*}$outside -max 440 $force_outputs
set_output_delay {*}$outside -min 0 $force_outputs
set_input_delay {*}$outside -max 440 [get_ports force_out_tready]
set_input_delay {*}$outside -min 0 [get_ports force_out_tready]

# reset and scan
set control_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 400 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 440 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
