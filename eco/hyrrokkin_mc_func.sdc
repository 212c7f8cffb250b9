# Hyrrokkin-MC ECO revision, functional mode (ps, fF)

# The base constraints take the core period from the environment, so the
# ECO period is set there and everything else, port budgets included,
# follows it.
set ::env(CORE_PERIOD) 809.39
source constraints/hyrrokkin_mc_func.sdc
