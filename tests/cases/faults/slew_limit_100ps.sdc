# A slew limit of 100 ps on every pin of the flat design, against the kit's
# 320 ps: the flat slew check must fail on it.
set_max_transition 100 [current_design]
