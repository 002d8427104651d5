# ferdinand_nfc clocks in functional mode

source [file join [file dirname [info script]] derates.sdc]
source [file join [file dirname [info script]] grade.sdc]

# Input clocks
create_clock -name clk_core -period $::nfc_core_period -waveform [list 0 $::nfc_core_high] [get_ports clk_core]
create_clock -name clk_host -period 7.518 [get_ports clk_host]

# Divided clocks
# Each generator gates its local clk_core net three times. The always-enabled
# gate passes clk_core itself. The other two kinds each carry one generated
# clock over all their gates, high for the first clk_core high phase of every
# second or fourth cycle. The clocks are defined on the gates' outputs, which
# have no arc from the enable, so their latency runs through the gate alone
# and never through the phase counter.
set half_gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *u_clock_gen*u_gate_half*]
set quarter_gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *u_clock_gen*u_gate_quarter*]
create_generated_clock -name clk_half -source [get_ports clk_core] -edges {1 2 5} \
  [get_pins -of_objects $half_gates -filter "direction == output"]
create_generated_clock -name clk_quarter -source [get_ports clk_core] -edges {1 2 9} \
  [get_pins -of_objects $quarter_gates -filter "direction == output"]

# Phase counters
# The counters are clocked from the clk_core net ahead of the gates and are
# kept out of tree balancing. On the balanced branch a counter would be clocked
# up to 5.1 ns late while its gates sit near the root, which leaves its enable
# no time against the gates' setup at 5 ns. The gates' own enable checks from the
# Liberty time it. Once the tree is built the counters get a copy of clk_core
# of their own, so that the mean arrival of clk_core, which the port budgets
# count from, is that of the balanced registers alone. The tree builder never
# sees this clock. A scan chain that leaves a counter has its lockup latch on
# the counter's clock net, and the latch takes the same copy.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set counters [get_cells {*u_clock_gen*phase[* *u_clock_gen*hold[*}]
  set counter_clocks [get_pins -of_objects $counters -filter "name == CLK"]
  set counter_lockups [get_pins -quiet -of_objects [get_nets -of_objects $counter_clocks] \
    -filter "name == GATE_N"]
  create_generated_clock -name clk_phase -source [get_ports clk_core] -divide_by 1 \
    [concat $counter_clocks $counter_lockups]
  set_clock_uncertainty -setup 0.181 [get_clocks clk_phase]
}

# Forwarded clock
# The top's generator has a fourth gate, with the half gate's enable, that
# drives clk_half_out. Its source is the clk_core port, so that its latency is
# traced through that gate to the pin; a source on the gate's own input pin
# stalls the timer's path search.
create_generated_clock -name clk_half_out -source [get_ports clk_core] -edges {1 2 5} [get_ports clk_half_out]

# Clock mux
# In functional mode the mux keeps clk_core off the clk_host tree. Case
# analysis on test_mode does that for timing, but the timer's check of the
# clock network ignores constants and would still report both clocks on every
# clk_host register, so the test input's arc is cut as well.
set_disable_timing -from A1 -to X [get_cells -filter "ref_name == sg13g2_mux2_2" *u_clock_mux*]

# Uncertainty
set_clock_uncertainty -setup 0.181 [get_clocks clk_core]
set_clock_uncertainty -setup 0.362 [get_clocks {clk_half clk_half_out}]
set_clock_uncertainty -setup 0.723 [get_clocks clk_quarter]
set_clock_uncertainty -setup 0.226 [get_clocks clk_host]
set_clock_uncertainty -hold 0.050 [all_clocks]
