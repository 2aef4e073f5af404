# asap7 units: ps and fF

# clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan enable is held low in functional mode
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
# the tile's timing views are written without drivers, because write_timing_model
# would add the clock driver's delay to every arc
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# port budgets
# a tile-to-tile path is the neighbour's register and its route to its own pin
# (A), the 8 um channel (C, 10 ps) and this tile's logic up to its first
# register (B), with A + C + B = 970 ps. an input delay is A + C and an output
# delay is C + B. the cluster stream and the chain sums take A = 190 ps, which
# leaves B = 770 ps for the compare stage and the 28-bit chain add. the
# through-bus takes the top's 500 ps port budget plus 50 ps for the top's route
# to tile 0 and from tile 7. the south buses come from register stages of the
# top's south strip, at most about 200 um of wire away (clock to output 60 ps,
# wire 130 ps, fanout buffers 40 ps, margin), so they get 400 ps each way. the
# reset comes from one top register that spans the whole row and gets 450 ps.
#
# for hold, neighbouring tiles' clock pins may lie 10 ps apart. each tile holds
# its east outputs until 20 ps after its mean clock arrival, so a west input
# changes no earlier than 10 ps after this tile's mean.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set stream_inputs [get_ports {clu_in_* sum_in_*}]
set stream_outputs [get_ports {clu_out_* sum_out_*}]
set_input_delay {*}$outside -max 200 $stream_inputs
set_input_delay {*}$outside -min 10 $stream_inputs
set_output_delay {*}$outside -max 780 $stream_outputs
set_output_delay {*}$outside -min -20 $stream_outputs

set_input_delay {*}$outside -max 550 [get_ports hit_in_*]
set_input_delay {*}$outside -min 10 [get_ports hit_in_*]
set_output_delay {*}$outside -max 550 [get_ports hit_out_*]
set_output_delay {*}$outside -min -20 [get_ports hit_out_*]

set south_inputs [get_ports {load_* res_read res_set res_pair* tile_index* scan_en scan_in*}]
set south_outputs [get_ports {res_data* scan_out*}]
set_input_delay {*}$outside -max 400 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 400 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

set_input_delay {*}$outside -max 450 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]
