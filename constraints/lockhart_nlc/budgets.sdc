# PORT ENVIRONMENT
# The chip's limits: a BUFx4 drives every input, and every port carries 5 fF.
if {![info exists without_driving_cell]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# BANDS FROM THE EQUALIZERS
set band_in [get_ports {band_in_valid[*] band_in_data[*]}]
set_input_delay {*}$outside -max 550 $band_in
set_input_delay {*}$outside -min 0 $band_in

# NOTCH SIDE: CORRECTED BANDS, RESIDUAL LINK AND STATUS STREAM
set notch_out [get_ports {corr_out_valid[*] corr_out_data[*] status_out_valid status_out_data[*]}]
set_output_delay {*}$outside -max 400 $notch_out
set_output_delay {*}$outside -min 0 $notch_out
set resid_in [get_ports {resid_in_valid resid_in_config resid_in_data[*]}]
set_input_delay {*}$outside -max 400 $resid_in
set_input_delay {*}$outside -min 0 $resid_in

# SCAN
# At sign-off the budget of scan_en is timed in the shift mode alone, since
# the functional mode and the views hold it at 0.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 400 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# ASYNCHRONOUS RESET
# rst_n may change at any time and enters the two-stage synchronizer, so it
# has no clock. Its wire to the first stage is bounded instead.
set_max_delay -ignore_clock_latency 500 -from [get_ports rst_n]
# An input with no clock has no hold requirement at the synchronizer.
set_false_path -hold -from [get_ports rst_n]
