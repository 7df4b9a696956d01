# Logic that an ECO adds to the routed block, synthesized on its own: every way through it
# must fit in what the block's paths leave, here a third of the clock period (ps).
set_max_delay 400 -from [all_inputs] -to [all_outputs]
