# Top settings for ECO 1

# Names of every cell and net that the ECO adds
set eco_prefix eco1_

# Loads that one clock-tree leaf or scan-enable leaf may take on. The
# hclk tree has ten leaves of about 11 sinks for its 107 registers, and the
# 50 new ones need five more a leaf. The clock slew at the typical corner
# has a limit of 60 ps.
set eco_clock_loads 6
set eco_enable_loads 4

# Scan chains, with the specification's bound on their length
set eco_chain_limit 600
set eco_lockup_master DLLx1_ASAP7_75t_R

# Clocks of the chains that may take new flops. The test clock keeps its
# chain to itself, because a lockup between hclk and tck has no bound.
set eco_chain_clocks {clk hclk}

# Registers that new flops may not follow or lead in a chain, because a
# synchronizer stage must feed nothing but its next stage, and take its
# scan data from its own clock
set eco_chain_skip {*_sync.stage* *_reset.stage*}
