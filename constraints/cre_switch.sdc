# rate switch: the glitch-free mux's enables against their own link clocks, on the routed layout

# link clocks
source constraints/cre_links.sdc

# uncertainty, as in the functional modes
set_clock_uncertainty -setup 30 [get_clocks lnk5_clk]
set_clock_uncertainty -setup 60 [get_clocks lnk4_clk]
set_clock_uncertainty -hold 8 [get_clocks {lnk5_clk lnk4_clk}]

# drivers, loads and derates
# the set is read only with the routed tree, so both link clocks propagate through the mux, whose selects and
# enables are left free
set ::clock_tree_built 1
source constraints/cre_boundary.sdc

# link clock crossings and asynchronous pins, bounded as in every mode
source constraints/cre_asynchronous.sdc

# gating checks of the and-or
# The timer infers no clock gating check on this and-or, whose two halves carry a clock each, so data checks
# against each enable's own clock pin stand in for it.
foreach {enable clock_pin clock} {A2 A1 lnk5_clk B2 B1 lnk4_clk} {
  set enable_pin [get_pins u_clk_mux.u_mux/$enable]
  # the enable must be settled before its own clock rises at the and-or
  set_data_check -rise_from [get_pins u_clk_mux.u_mux/$clock_pin] -to $enable_pin -setup 0
  # the enable may change only after its own clock has fallen at the and-or
  set_data_check -fall_from [get_pins u_clk_mux.u_mux/$clock_pin] -to $enable_pin -hold 0
  # a data check compares with the clock edge at or before the launch, so a falling launch is moved on to the next
  # rising edge; a rising launch keeps that compare and fails, because it changes the enable while the clock is high
  # (both enables are falling-edge flops, and the switch simulation's pulse monitor asserts every pulse whole)
  set_multicycle_path -setup 1 -fall_from [get_clocks $clock] -to $enable_pin
  # the hold of a falling launch is against the same falling edge, one period after the data check's default
  set_multicycle_path -hold -1 -fall_from [get_clocks $clock] -to $enable_pin
}
