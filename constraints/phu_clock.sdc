# Clock and on-chip variation of every level and mode

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Transition on the clock's paths. The tree is built to keep every pin of
# it within 100 ps at SS (specification, section Clocking).
set_max_transition -clock_path 100 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
