# the platform bars every xp cell, the delay cells among them, so hold repair
# strung up to nine BUFx2 on one input; the RVT delay cells are freed for it
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
