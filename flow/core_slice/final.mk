# finishing: fill cells come from the platform; no metal fill, which the
# platform has no rules for
export USE_FILL = 0
