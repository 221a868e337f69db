# frozen outline of the slice
# derived from the first routed pass (runs/slice_backend.rst, B2): 4,541.5 um2
# of cells, taps and banks after routing filled 58.5% of a core of
# 104.112 x 74.52 um. At 54% they need 8,410 um2, so at the same core height
# of 74.52 um (two banks stacked with their halos) the core is 112.86 um wide,
# rounded up to 113.184 um, a multiple of 0.432 um.
export DIE_AREA = 0 0 114.048 75.6
export CORE_AREA = 0.432 0.54 113.616 75.06
