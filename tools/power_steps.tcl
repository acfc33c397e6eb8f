# Power-aware steps in laypnr, sourced by every stage of a build whose
# settings ask for them (power_aware_steps), after its constraints are read.
# The area price of power is raised to 2, which also has placement keep the
# registers of one clock together and price their clock pins, and the price of
# period to 4, so that timing keeps its weight against power. The power test
# prices each net's switching from a simulation with random inputs; it lasts
# one session, so every stage sets it again.
set_opt_config -area_per_power 2 -area_per_period 4
set_power_test -vectorless
