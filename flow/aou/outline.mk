# frozen outline of the top
# derived from the first routed pass of the top (runs/top_backend.rst, T6):
# 5,815 um2 of cells and memories filled 57.1% of the central column. At 54%
# they need 10,769 um2, over the die height of 161.46 um (two slices of
# 75.6 um, the 10.224 um channel, rounded up to whole rows) a column 66.69 um
# wide, rounded up to 66.96 um. With the slices of flow/aou_slice/outline.mk
# (114.048 um) and two channels of 10.152 um the die is 315.36 um wide,
# 1.95 to 1.
export DIE_AREA = 0 0 315.36 161.46
export CORE_AREA = 0 0 315.36 161.46
